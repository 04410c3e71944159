#ifndef ECO_ACCEPT_TAP_SINGLE_H
#define ECO_ACCEPT_TAP_SINGLE_H

#include "accept_tap_floor.h"

// One load that a patch moves onto a block net, straight or through buffers
// that the list takes, and the load that the net carries either way
namespace accept {
namespace tap_single {

struct Reach {
  PinRef load;
  std::string net;
  Chain chain;           // taken repeaters from the load back to its source net
  bool reaches = false;  // the chain starts on the block net
  std::string buffer;    // the repeater that reads the block net, if any
  std::string buffer_master;
  double buffer_pin = 0, load_pin = 0;          // fF, setup corner
  double start = 0, listed = 0, straight = 0;   // fF on the block net
  double start_wire = 0, listed_wire = 0, straight_wire = 0;  // um

  std::string describe() const {
    std::string text = "start " + fixed(start, 3) + " fF on " + fixed(start_wire, 2) + " um";
    if (!buffer.empty())
      text += "; with " + buffer + " (" + short_name(buffer_master) + ", input " + fixed(buffer_pin, 3) + " fF) " +
              fixed(listed, 3) + " fF, " + fixed(listed - start, 3) + " fF more on " +
              fixed(listed_wire - start_wire, 2) + " um more wire";
    text += "; with " + load.text() + " (input " + fixed(load_pin, 3) + " fF) straight on the net " +
            fixed(straight, 3) + " fF, " + fixed(straight - start, 3) + " fF more on " +
            fixed(straight_wire - start_wire, 2) + " um more wire";
    return text;
  }
};

inline std::string input_pin_of(const Library& library, const Instance& instance) {
  const LibCell& cell = cell_of(library, instance);
  for (const auto& pin : cell.pin_order)
    if (!cell.is_output(pin)) return pin;
  throw Fatal("cell " + instance.master + " has no input");
}

// Cells that a Liberty file of the corner marks dont_use
inline std::set<std::string> dont_use_cells(const Snapshot& snapshot, const std::string& corner) {
  std::set<std::string> marked;
  for (const auto& line : lines_of(snapshot.header_text)) {
    Words words = split(line);
    if (words.size() < 2 || words[0] != "corner" || words[1] != corner) continue;
    auto lib = std::find(words.begin(), words.end(), "lib");
    for (auto it = lib == words.end() ? lib : lib + 1; it != words.end(); ++it) {
      fs::path path = *it;
      std::string text = path.extension() == ".gz" ? read_gzip(path) : read_file(path);
      for (size_t at = text.find("dont_use"); at != std::string::npos; at = text.find("dont_use", at + 1)) {
        Words value = split(text.substr(at + 8, text.find(';', at) - at - 8));
        if (value.size() != 2 || value[0] != ":" || lower(value[1]) != "true") continue;
        size_t cell = text.rfind("cell (", at);
        if (cell == std::string::npos) continue;
        std::string name = text.substr(cell + 6, text.find(')', cell) - cell - 6);
        name.erase(std::remove(name.begin(), name.end(), '"'), name.end());
        marked.insert(name);
      }
    }
  }
  return marked;
}

// Buffer masters open to a new cell: a master record in the snapshot, a
// one-input buffer function and no dont_use
inline Words offered_buffers(const Snapshot& snapshot, const Model& model) {
  std::set<std::string> refused = dont_use_cells(snapshot, model.corner);
  Words masters;
  for (const auto& [master, size] : snapshot.master_size) {
    const LibCell* cell = snapshot.library.find(master);
    if (cell && tap_floor::is_buffer(*cell) && !refused.count(master)) masters.push_back(master);
  }
  if (masters.empty()) throw Fatal("the block offers no buffer master");
  return masters;
}

inline double input_cap(const Model& model, const Snapshot& snapshot, const std::string& master) {
  const LibCell* cell = snapshot.library.find(master);
  if (!cell) throw Fatal("no Liberty cell " + master);
  for (const auto& pin : cell->pin_order)
    if (!cell->is_output(pin)) return model.liberty->pin(master, pin).cap;
  throw Fatal("cell " + master + " has no input");
}

// The offered buffer of least input capacitance, and that capacitance
inline std::pair<std::string, double> lightest_buffer(const Snapshot& snapshot, const Model& model) {
  std::pair<std::string, double> lightest{"", 1e30};
  for (const auto& master : offered_buffers(snapshot, model)) {
    double pin = input_cap(model, snapshot, master);
    if (pin < lightest.second) lightest = {master, pin};
  }
  return lightest;
}

struct NetCap {
  double load = 0;     // fF
  double wire_um = 0;  // rectilinear spanning tree over the driver and sinks
};

// Pins at their Liberty capacitance and wire at the mean C of the routing
// layers, as the slew check charges a net
inline NetCap net_cap(const Model& model, const Snapshot& snapshot, const Netlist& netlist,
                      const std::vector<Words>& changes, const std::string& net) {
  std::map<std::string, Point> places = pin_places(snapshot, changes);
  Connectivity links = connectivity(netlist, snapshot.library);
  std::vector<PinRef> pins = links.drivers[net];
  pins.insert(pins.end(), links.sinks[net].begin(), links.sinks[net].end());
  NetCap result;
  std::vector<Point> points;
  for (const auto& pin : pins) {
    auto place = places.find(pin.text());
    if (place == places.end()) throw Fatal("no place for pin " + pin.text());
    points.push_back(place->second);
    if (pin.instance.empty()) continue;
    const Instance& instance = netlist.instances.at(pin.instance);
    if (!cell_of(snapshot.library, instance).is_output(pin.pin))
      result.load += model.liberty->pin(instance.master, pin.pin).cap;
  }
  std::vector<bool> in(points.size(), false);
  std::vector<double> best(points.size(), 1e300);
  if (!points.empty()) best[0] = 0;
  for (size_t step = 0; step < points.size(); ++step) {
    size_t next = points.size();
    for (size_t i = 0; i < points.size(); ++i)
      if (!in[i] && (next == points.size() || best[i] < best[next])) next = i;
    in[next] = true;
    result.wire_um += best[next];
    for (size_t i = 0; i < points.size(); ++i)
      if (!in[i]) best[i] = std::min(best[i], distance_um(points[next], points[i], model.dbu));
  }
  result.load += model.c_per_um * result.wire_um;
  return result;
}

// The straight figure comes from the list with the repeaters on the load's
// path taken out and the load moved onto the net.
inline Reach reach(const Model& model, const Context& context, const std::string& net, const PinRef& load) {
  const Snapshot& snapshot = context.snapshot;
  const Netlist& netlist = context.patched.netlist;
  const std::vector<Words>& changes = context.outputs.changes;
  Reach result;
  result.load = load;
  result.net = net;
  Connectivity links = connectivity(netlist, snapshot.library);
  result.chain = trace_back(netlist, snapshot.library, links, taken_cells(changes), load);
  result.reaches = result.chain.source_net == net;
  result.load_pin = model.liberty->pin(netlist.instances.at(load.instance).master, load.pin).cap;

  NetCap start = net_cap(model, snapshot, snapshot.netlist, {}, net);
  result.start = start.load;
  result.start_wire = start.wire_um;
  NetCap listed = net_cap(model, snapshot, netlist, changes, net);
  result.listed = listed.load;
  result.listed_wire = listed.wire_um;
  if (!result.chain.repeaters.empty()) {
    result.buffer = result.chain.repeaters.back();
    const Instance& instance = netlist.instances.at(result.buffer);
    result.buffer_master = instance.master;
    result.buffer_pin = model.liberty->pin(instance.master, input_pin_of(snapshot.library, instance)).cap;
  }

  std::set<std::string> removed(result.chain.repeaters.begin(), result.chain.repeaters.end());
  std::vector<Words> straight_changes = without_repeaters(changes, netlist, snapshot.library, removed);
  Patched straight = apply_changes(snapshot, context.revised, straight_changes);
  if (!straight.violations.empty())
    throw Fatal("the list without the buffers on " + load.text() + " does not replay: " + straight.violations.front());
  NetCap direct = net_cap(model, snapshot, straight.netlist, straight_changes, net);
  result.straight = direct.load;
  result.straight_wire = direct.wire_um;
  return result;
}

}  // namespace tap_single
}  // namespace accept

#endif
