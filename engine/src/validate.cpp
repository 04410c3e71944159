#include "validate.h"

#include "snapshot.h"

namespace eco {

void validate_snapshot(const Snapshot& snapshot) {
  const Physical& physical = snapshot.physical;
  const std::string folder = snapshot.folder + "/";

  // PHYSICAL
  for (const RowRecord& row : physical.rows) {
    bool known = false;
    for (const SiteRecord& site : physical.sites) known |= site.name == row.site;
    if (!known) throw InputError(folder + "physical.txt: row " + row.name + " uses unknown site " + row.site);
  }
  for (const InstanceRecord& instance : physical.instances)
    if (!physical.master(instance.master))
      throw InputError(folder + "physical.txt: instance " + instance.name + " has no master record for " +
                       instance.master);

  // PINS
  for (const auto& [name, place] : snapshot.pins) {
    std::string instance = name.substr(0, name.rfind('/'));
    if (!physical.instance(instance))
      throw InputError(folder + "pins.txt: pin " + name + " names no instance of physical.txt");
  }

  // GCELLS
  const GcellGrid& grid = snapshot.gcells;
  bool has_horizontal = false, has_vertical = false;
  for (const GcellLayer& layer : grid.layers) (layer.horizontal ? has_horizontal : has_vertical) = true;
  if (!has_horizontal || !has_vertical)
    throw InputError(folder + "gcells.txt: routing layers must include both directions");
  for (const SnapshotCorner& corner : snapshot.header.corners) {
    auto rc = grid.rc.find(corner.name);
    if (rc == grid.rc.end()) throw InputError(folder + "gcells.txt: no 'rc' records for corner " + corner.name);
    for (size_t l = 0; l < grid.layers.size(); ++l)
      if (l >= rc->second.size() || (rc->second[l].r_per_um == 0 && rc->second[l].c_per_um == 0))
        throw InputError(folder + "gcells.txt: no 'rc' record for corner " + corner.name + " layer " +
                         grid.layers[l].name);
  }

  // TIMING
  for (const SnapshotCorner& corner : snapshot.header.corners)
    for (const SnapshotMode& mode : snapshot.header.modes)
      if (!snapshot.scene(corner.name, mode.name))
        throw InputError(folder + "timing.txt: no scene for corner " + corner.name + " and mode " + mode.name);
  for (const Scene& scene : snapshot.scenes) {
    bool known_corner = false, known_mode = false;
    for (const SnapshotCorner& corner : snapshot.header.corners) known_corner |= corner.name == scene.corner;
    for (const SnapshotMode& mode : snapshot.header.modes) known_mode |= mode.name == scene.mode;
    if (!known_corner || !known_mode)
      throw InputError(folder + "timing.txt: scene " + scene.corner + " " + scene.mode +
                       " names a corner or mode that the header lacks");
  }

  // KEY POINTS
  for (const auto& [name, point] : snapshot.registers) {
    if (!physical.instance(name))
      throw InputError(folder + "keypoints.txt: register " + name + " names no instance of physical.txt");
    if (!point.clock_net.empty() && !snapshot.net(point.clock_net))
      throw InputError(folder + "keypoints.txt: register " + name + " clock net " + point.clock_net +
                       " is not in nets.txt");
  }
  for (const std::string& name : snapshot.macros)
    if (!physical.instance(name))
      throw InputError(folder + "keypoints.txt: macro " + name + " names no instance of physical.txt");
}

}  // namespace eco
