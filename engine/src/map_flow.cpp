#include "map_flow.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <set>

#include "snapshot_text.h"
#include "timing.h"
#include "validate.h"

namespace eco {

std::map<std::string, std::vector<MeasuredSlack>> read_measured(const std::string& path) {
  std::map<std::string, std::vector<MeasuredSlack>> measured;
  TextFile file(path);
  std::string corner, mode;
  bool first = true;
  while (file.next()) {
    std::string_view kind = file[0];
    if (first && kind.substr(0, 10) == "celje-eco-") {
      first = false;
      file.expect_fields(2);
      if (file[1] != "1" && file[1].substr(0, 2) != "1.") file.fail("unsupported version " + file.text(1));
      continue;
    }
    first = false;
    if (kind == "scene") {
      file.expect_fields(3);
      corner = file.text(1);
      mode = file.text(2);
    } else if (kind == "endpoint") {
      file.expect_fields(4);
      measured[file.text(1)].push_back({corner, mode, file.real_or_none(2), file.real_or_none(3)});
    } else if (kind == "pin" || kind == "net" || kind == "summary") {
      continue;  // a whole timing.txt may be given
    } else {
      file.fail("unknown record '" + file.text(0) + "'");
    }
  }
  return measured;
}

RoundTrace read_trace(const std::string& path) {
  RoundTrace trace;
  TextFile file(path);
  bool first = true;
  while (file.next()) {
    std::string_view kind = file[0];
    if (first) {
      first = false;
      if (kind != "celje-eco-trace") file.fail("not a trace file");
      file.expect_fields(2);
      if (file[1] != "1" && file[1].substr(0, 2) != "1.") file.fail("unsupported version " + file.text(1));
      continue;
    }
    if (kind == "band") {
      file.expect_fields(5);
      if (file[3] != "setup" && file[3] != "hold") file.fail("band check must be setup or hold");
      trace.band[file.text(1) + " " + file.text(2) + " " + file.text(3)] = file.real(4);
    } else if (kind == "endpoint") {
      file.expect_fields(8);
      TraceEndpoint endpoint;
      endpoint.corner = file.text(1);
      endpoint.mode = file.text(2);
      endpoint.name = file.text(3);
      if (file[4] != "setup" && file[4] != "hold") file.fail("endpoint check must be setup or hold");
      endpoint.hold = file[4] == "hold";
      endpoint.slack = file.real(5);
      endpoint.start_slack = file.real_or_none(6);
      endpoint.kind = file.text(7);
      if (endpoint.kind != "failing" && endpoint.kind != "lost" && endpoint.kind != "excused")
        file.fail("endpoint kind must be failing, lost or excused");
      trace.endpoints.push_back(endpoint);
    } else if (kind == "path") {
      if (trace.endpoints.empty()) file.fail("path record before any endpoint");
      file.expect_at_least(2);
      for (size_t i = 1; i < file.size(); ++i) trace.endpoints.back().path.push_back(file.text(i));
    } else if (kind == "coupling") {
      file.expect_fields(5);
      trace.couplings.push_back({file.text(1), file.text(2), file.text(3), file.real(4)});
    } else {
      file.fail("unknown record '" + file.text(0) + "'");
    }
  }
  if (first) file.fail("empty trace file");
  return trace;
}

namespace {

// The estimate takes the driver's output slew alone, while signoff sees the
// slew at far sinks after the wire; a full-size enable net estimated within
// its 320 ps limit measured 351 ps at its sinks.
constexpr double kSlewMargin = 0.8;

// A buffer that takes a tap's load off a net sits within this of the tap
// point, so that the net sees one pin and little wire.
constexpr double kIsolationReach = 5.0;  // um
constexpr double kStubReach = 1.0;       // um, of a buffer placed to lighten a net

const double kInfinity = std::numeric_limits<double>::infinity();

// Tie value of an input left without a driver: a set or clear pin is held
// inactive, since both asserted is a state the flop does not define.
bool idle_value(const LibertyCell* cell, const std::string& pin) {
  if (!cell) return false;
  for (const LibertySequential& storage : cell->sequentials)
    for (const std::string* control : {&storage.clear, &storage.preset}) {
      if (control->empty()) continue;
      LibertyExpr parsed = parse_liberty_function(*control, cell->name);
      std::vector<std::string> variables;
      parsed.variables(variables);
      if (std::find(variables.begin(), variables.end(), pin) != variables.end())
        return parsed.evaluate({{pin, false}});
    }
  return false;
}

// WORKING MODEL
struct Sink {
  int cell = -1;         // patch cell input, or
  int input = -1;
  std::string pin;       // a block pin moved onto this signal
  std::string from_net;  // the block net it leaves
};

struct Signal {
  enum class Kind { block, fresh, constant };
  Kind kind = Kind::fresh;
  int patch = -1;
  std::string net;
  bool value = false;
  int driver = -1;  // cell driving a fresh net
  std::vector<Sink> sinks;
  std::string attach_pin;  // tap point on a block net
  bool port_read = false;  // a port's own net, read through a new buffer beside the port buffer
  // routing
  std::vector<std::pair<int64_t, int64_t>> points;  // [0] is the root
  std::vector<int> point_parent;
  std::vector<int> connection;  // route connection of each point but the root
  std::vector<int> sink_point;  // point of each sink
};

struct Cell {
  int patch = -1;
  int gate_class = -1;
  bool flop = false;
  int reg = -1;  // register of the patch
  bool timing_cell = false;
  std::string master;
  std::vector<std::string> input_pins;
  std::string output_pin;
  std::vector<int> inputs;  // signal of each input pin
  int output = -1;
  Placement place;
  std::string instance;
  PoolCell::Source source = PoolCell::Source::spare;
  int64_t cx = 0, cy = 0;  // centre
  int64_t width = 0;       // new cells
  bool storage_inverted = false;  // flops: state = !revised register
  bool at_ideal = false;          // placed near (cx, cy), not between its pins
  double reach_um = 0;            // when above 0, placed within this of (cx, cy)
  int ordinal = -1;               // logic cells: order in its patch, the same in every pass
  bool site_only = false;         // a new cell of the fastest master, never a spare
};

struct PatchWork {
  const Patch* patch = nullptr;
  std::string name;
  bool dropped = false;
  std::vector<int> input_signal;
  std::map<std::string, int> block_signal;  // net name -> signal
  std::vector<ChangePatch::Unmapped> unmapped;
  std::vector<int> outputs_kept;            // PatchOutput indices mapped
  std::set<std::string> owned_dead;
  std::vector<std::string> register_master;
  std::vector<int> register_cell;
};

using SinkKey = std::pair<std::string, std::string>;  // "corner mode", sink pin

class Flow {
 public:
  Flow(const FlowInputs& inputs, const FlowOptions& options)
      : in_(inputs), options_(options), snapshot_(*inputs.snapshot), netlist_(*inputs.netlist) {}

  FlowResult run();

  // Estimated setup and hold slack of every patch sink, by scene and pin
  const std::map<SinkKey, std::pair<double, double>>& estimates() const { return estimates_; }
  void correct(const std::map<SinkKey, std::pair<double, double>>& corrections, double tap_margin) {
    corrections_ = corrections;
    tap_margin_ = tap_margin;
  }
  // closure-loop fixes: taps to buffer at their net, nets to route apart
  void isolate(const std::set<std::string>& taps, const std::set<std::string>& spacing) {
    isolate_taps_ = taps;
    spacing_nets_ = spacing;
  }
  // logic cells, by patch and ordinal, that a traced path ran through
  void to_sites(const std::map<std::pair<std::string, int>, std::string>& cells) { site_cells_ = cells; }
  // taps of a repeater leaf on a traced path read the tree's root instead
  void retarget(const std::map<std::string, std::string>& leaf_root) {
    retarget_ = leaf_root;
    for (const auto& item : leaf_root) early_nets_.insert(item.second);
  }

  // Patch elements of the last run, by name, with the patch that owns each
  struct Elements {
    std::map<std::string, std::pair<std::string, int>> logic;  // instance -> patch, ordinal
    std::map<std::string, std::string> logic_master;
    std::map<std::string, std::string> cells;   // instance
    std::map<std::string, std::string> tapped;  // block net that gains loads
    std::map<std::string, int> tap_loads;       // patch loads on a tapped net
    std::map<std::string, std::string> nets;    // patch net
  };
  Elements elements() const;

 private:
  // SETUP
  void prepare_library();
  void choose_new_masters();
  const LibertySet& corner_set(const std::string& corner) const;
  const LibertyCell* corner_cell(const std::string& corner, const std::string& master) const;

  // PATCH TO CELLS
  void build_patch(PatchWork& work);
  int block_signal(PatchWork& work, const std::string& net);
  int fresh_signal(int patch, const std::string& stem);
  std::string unique_net(const std::string& stem);
  std::string unique_instance(const std::string& stem);
  bool pin_on_net(const std::string& pin, const std::string& net) const;
  bool at_limit(const std::string& net, int loads = 1) const;
  std::string equivalent_net(const std::string& net, bool& inverted) const;
  struct PortSide {
    std::string net;         // the port's own net
    std::string buffer_pin;  // pin of the port buffer on it
    std::string inner_net;   // the net on the buffer's other side
    bool inverted = false;   // the port net is the complement of the net asked about
    bool inner_inverted = false;
  };
  bool port_side(const std::string& net, PortSide& side) const;
  bool is_port_net(int net) const;
  const NetRecord* net_record(const std::string& net) const { return snapshot_.net(net); }

  // DEAD CELLS
  void refresh_dead();
  void drop_patch(int patch, const std::string& reason);
  void drop_unplaced();

  // PLACEMENT AND ROUTING
  void place(const std::vector<int>& cells);
  void initial_congestion();
  void steer_regions();
  double criticality(int patch) const;
  int64_t master_width(const std::string& master, int gate_class) const;
  void route();
  void signal_points(int s);
  bool pin_place(const std::string& pin, int64_t& x, int64_t& y) const;

  // LIMITS AND TIMING
  void check_taps();
  bool check_patch_nets();
  int add_buffer(int signal, int64_t x, int64_t y);
  std::string master_for_load(int gate_class, const std::vector<Sink>& sinks, int64_t x, int64_t y,
                              const std::string& tapped = "") const;
  double added_load_delay(const std::string& net, double added) const;
  int relocate_tap(int signal, int64_t x, int64_t y);
  std::set<std::string> moved_pins() const;
  int timing_cell(int patch, int input, const std::string& master, int64_t x, int64_t y, int gate_class = -1);
  double sink_cap(const Sink& sink, const std::string& corner) const;
  double wire_tree(int s, const Scene& scene, std::vector<double>& delay) const;
  void time_all();
  bool borrow_required(const Scene& scene, const Cell& flop, PinTiming& out) const;
  void mend_hold(double room_share = 1.0);
  void upsize_for_setup();
  void replace_for_setup();
  double worst_setup(int patch) const;
  // Least setup slack that a tapped start path may keep. Below the start's
  // own WNS of the scene a tap moves the judged WNS, so that counts where
  // it is above the margin.
  double setup_floor(const Scene& scene) const {
    return scene.has_summary ? std::max(options_.setup_margin, scene.summary.wns) : options_.setup_margin;
  }

  // OUTPUT
  void emit(FlowResult& result);

  const FlowInputs& in_;
  const FlowOptions& options_;
  const Snapshot& snapshot_;
  const Netlist& netlist_;

  GateLibrary library_;
  MapCosts costs_;
  ResourcePool pool_;
  AssignOptions assign_;
  std::vector<std::string> class_master_;  // master for new cells of each class
  std::vector<int64_t> class_width_;
  std::map<std::string, int> dead_owner_;
  std::set<std::string> dead_;     // cells dead under the moves that are kept
  std::vector<bool> pool_off_;     // pool cells that may not be used

  std::vector<PatchWork> patches_;
  std::vector<Signal> signals_;
  std::vector<Cell> cells_;
  std::set<std::string> used_names_;
  int name_counter_ = 0;

  RouteLimits limits_;
  RouteResult routed_;
  RouteResult blocked_;  // the attempt that made patches drop, for the report
  std::vector<RouteConnection> connections_;
  std::vector<int> connection_signal_;
  std::vector<double> congestion_;
  std::vector<int> cell_region_;  // part of the grid that each cell must stay in, -1 for any

  // timing of the last pass, by scene
  struct SinkSlack {
    int signal, sink;
    double setup, hold;
  };
  std::vector<std::vector<SinkSlack>> sink_slack_;
  std::vector<std::vector<double>> patch_setup_, patch_hold_;
  std::map<SinkKey, std::pair<double, double>> estimates_, corrections_;
  double tap_margin_ = 0;  // extra setup margin on tapped drivers
  std::set<std::string> isolate_taps_, spacing_nets_, early_nets_;
  std::map<std::string, std::string> retarget_;
  std::map<std::pair<std::string, int>, std::string> site_cells_;  // -> the master it had
  std::string fastest_master(int gate_class) const;
  std::vector<ReportData::Fix> fixes_;
  std::map<int, double> timing_boost_;  // patches placed again for setup
  std::vector<double> design_fanout_, design_slew_;  // tightest SDC limits seen, by scene
  std::map<std::string, int> port_buffers_;  // buffers planned on each port net
};

// SETUP
const LibertySet& Flow::corner_set(const std::string& corner) const {
  auto found = in_.corners.find(corner);
  if (found == in_.corners.end() || !found->second) throw InputError("no Liberty files for corner " + corner);
  return *found->second;
}

const LibertyCell* Flow::corner_cell(const std::string& corner, const std::string& master) const {
  return corner_set(corner).cell(master);
}

void Flow::prepare_library() {
  std::vector<std::string> keep;
  for (const InstanceRecord& instance : snapshot_.physical.instances)
    if (instance.has(kSpare)) keep.push_back(instance.master);
  std::set<std::string> dead;
  for (const Patch& patch : in_.patches->patches)
    for (const std::string& name : patch.dead_cells) {
      dead.insert(name);
      const InstanceRecord* instance = snapshot_.physical.instance(name);
      if (instance) keep.push_back(instance->master);
    }
  std::sort(keep.begin(), keep.end());
  keep.erase(std::unique(keep.begin(), keep.end()), keep.end());
  library_.build(corner_set(snapshot_.header.setup_corner), keep);
  if (library_.inverter() < 0) throw InputError("the Liberty files of the setup corner offer no inverter");

  pool_ = collect_resources(snapshot_, netlist_, library_, dead);
  limits_.margin = options_.route_margin;
  limits_.closed = closed_gcells(snapshot_.gcells, options_.keep_out);
  close_gcells(pool_, snapshot_.gcells, limits_.closed);

  // A new net has no limit record of its own. The SDC's fanout and
  // transition limits cover every signal net, so the value that most nets of
  // timing.txt carry stands for them (a limit on a few nets is a driver's own).
  design_fanout_.assign(snapshot_.scenes.size(), -1.0);
  design_slew_.assign(snapshot_.scenes.size(), -1.0);
  for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
    std::map<double, int> fanouts, slews;
    size_t nets = 0;
    for (const auto& [name, timing] : snapshot_.scenes[sc].nets) {
      const NetRecord* record = snapshot_.net(name);
      if (record && record->kind != NetKind::signal) continue;
      ++nets;
      if (!std::isnan(timing.max_fanout)) ++fanouts[timing.max_fanout];
      if (!std::isnan(timing.max_slew)) ++slews[timing.max_slew];
    }
    auto common = [&](const std::map<double, int>& counts) {
      double value = -1;
      int most = 0;
      for (const auto& [limit, count] : counts)
        if (count > most) {
          most = count;
          value = limit;
        }
      return 2 * size_t(most) > nets ? value : -1.0;
    };
    design_fanout_[sc] = common(fanouts);
    design_slew_[sc] = common(slews);
  }

  // Classes that the pool offers cost a little less, so covers lean on spares
  costs_.class_penalty.assign(library_.classes().size(), 0.01);
  for (const PoolCell& item : pool_.cells)
    if (item.gate_class >= 0) costs_.class_penalty[item.gate_class] = 0.0;
  choose_new_masters();
}

// A new cell takes the master of its class that the block uses most, since
// the flow's own dont-use list is not in the snapshot; the block's choice
// respects it. A class that the block never uses falls back to the smallest
// area, with its width taken from the area and the row height.
void Flow::choose_new_masters() {
  std::map<std::string, int> used;
  for (const InstanceRecord& instance : snapshot_.physical.instances) ++used[instance.master];
  int64_t row_height = snapshot_.physical.sites.empty() ? 0 : snapshot_.physical.sites[0].height;
  int64_t site_width = snapshot_.physical.sites.empty() ? 1 : snapshot_.physical.sites[0].width;
  double dbu = double(snapshot_.header.dbu);

  const auto& classes = library_.classes();
  class_master_.assign(classes.size(), "");
  class_width_.assign(classes.size(), 0);
  for (size_t g = 0; g < classes.size(); ++g) {
    const LibertyCell* best = nullptr;
    int best_use = -1;
    for (const LibertyCell* cell : classes[g].masters) {
      if (cell->dont_use) continue;
      int use = used.count(cell->name) ? used[cell->name] : 0;
      bool better = false;
      if (!best) better = true;
      else if (use != best_use) better = use > best_use;
      else if (cell->area != best->area) better = cell->area < best->area;
      if (better) {
        best = cell;
        best_use = use;
      }
    }
    if (!best) continue;
    const MasterRecord* record = snapshot_.physical.master(best->name);
    int64_t width = 0;
    if (record) {
      width = record->width;
    } else if (row_height > 0 && best->area > 0) {
      double microns = best->area / (double(row_height) / dbu);
      width = int64_t(std::ceil(microns * dbu / double(site_width))) * site_width;
    }
    class_master_[g] = best->name;
    class_width_[g] = width;
  }
}

std::string Flow::unique_net(const std::string& stem) {
  std::string name = stem;
  for (int k = 1; netlist_.find_net(name) != no_id || used_names_.count(name); ++k) name = stem + "_" + std::to_string(k);
  used_names_.insert(name);
  return name;
}

std::string Flow::unique_instance(const std::string& stem) {
  std::string name = stem;
  for (int k = 1; netlist_.find_instance(name) != no_id || used_names_.count(name); ++k)
    name = stem + "_" + std::to_string(k);
  used_names_.insert(name);
  return name;
}

bool Flow::pin_on_net(const std::string& pin, const std::string& net) const {
  int id = netlist_.find_pin(pin);
  if (id == no_id || netlist_.pins[id].net == no_id) return false;
  const NetlistNet& record = netlist_.nets[netlist_.pins[id].net];
  if (record.name == net) return true;
  return std::find(record.aliases.begin(), record.aliases.end(), net) != record.aliases.end();
}

// A few more loads of about a pin's capacitance each break a limit at some scene
bool Flow::at_limit(const std::string& net, int loads) const {
  const double pin_cap = 1.0;  // fF, a typical input pin
  for (const Scene& scene : snapshot_.scenes) {
    auto found = scene.nets.find(net);
    if (found == scene.nets.end()) continue;
    const NetTiming& timing = found->second;
    if (!std::isnan(timing.max_fanout) && timing.fanout + loads > timing.max_fanout) return true;
    if (!std::isnan(timing.max_cap) && timing.load_cap + loads * pin_cap > timing.max_cap) return true;
  }
  return false;
}

bool Flow::is_port_net(int net) const {
  for (const NetlistPort& port : netlist_.ports)
    if (port.net == net) return true;
  return false;
}

// The port at the top of a net's buffer tree: the net itself when it is a
// port's own net, or the port net reached upward through buffers and
// inverters. An output port's buffer is its driver.
bool Flow::port_side(const std::string& net, PortSide& side) const {
  int current = netlist_.find_net(net);
  if (current == no_id) return false;
  std::set<std::string> moved = moved_pins();
  auto single_stage = [&](int instance) {
    const LibertyCell* cell = netlist_.instances[instance].cell;
    if (!cell || (cell->kind != CellKind::buffer && cell->kind != CellKind::inverter)) return false;
    for (int pin : netlist_.instances[instance].pins)
      if (!netlist_.drives(pin) && moved.count(netlist_.pin_path(pin))) return false;
    return true;
  };
  auto inverts = [&](int instance) { return netlist_.instances[instance].cell->kind == CellKind::inverter; };
  auto other_pin = [&](int instance, bool output) {
    for (int pin : netlist_.instances[instance].pins)
      if (netlist_.drives(pin) == output && netlist_.pins[pin].net != no_id) return pin;
    return int(no_id);
  };

  bool inverted = false;
  int stage_pin = no_id;  // input pin of the stage climbed last
  int below = no_id;      // the net that stage drives
  for (int depth = 0; depth < 6; ++depth) {
    if (is_port_net(current)) {
      side.net = netlist_.nets[current].name;
      side.inverted = inverted;
      if (stage_pin != no_id) {
        int instance = netlist_.pins[stage_pin].instance;
        side.buffer_pin = netlist_.pin_path(stage_pin);
        side.inner_net = netlist_.nets[below].name;
        side.inner_inverted = inverted != inverts(instance);
        return true;
      }

      // the net asked about is the port's own: an input port's buffer is a
      // load, an output port's its driver
      int driver = netlist_.driver(current);
      if (driver != no_id && netlist_.pins[driver].instance != no_id) {
        int instance = netlist_.pins[driver].instance;
        int input = other_pin(instance, false);
        if (!single_stage(instance) || input == no_id) return false;
        side.buffer_pin = netlist_.pin_path(driver);
        side.inner_net = netlist_.nets[netlist_.pins[input].net].name;
        side.inner_inverted = inverts(instance);
        return true;
      }
      std::vector<int> buffers;
      for (int load : netlist_.loads(current)) {
        int instance = netlist_.pins[load].instance;
        if (instance != no_id && single_stage(instance) && other_pin(instance, true) != no_id) buffers.push_back(load);
      }
      if (buffers.empty()) return false;
      std::sort(buffers.begin(), buffers.end(),
                [&](int a, int b) { return netlist_.pin_path(a) < netlist_.pin_path(b); });
      int instance = netlist_.pins[buffers[0]].instance;
      side.buffer_pin = netlist_.pin_path(buffers[0]);
      side.inner_net = netlist_.nets[netlist_.pins[other_pin(instance, true)].net].name;
      side.inner_inverted = inverts(instance);
      return true;
    }
    int driver = netlist_.driver(current);
    if (driver == no_id || netlist_.pins[driver].instance == no_id) return false;
    int instance = netlist_.pins[driver].instance;
    int input = other_pin(instance, false);
    if (!single_stage(instance) || input == no_id) return false;
    inverted = inverted != inverts(instance);
    stage_pin = input;
    below = current;
    current = netlist_.pins[input].net;
  }
  return false;
}

// Block pins that some patch takes off their net
std::set<std::string> Flow::moved_pins() const {
  std::set<std::string> moved;
  for (const Signal& signal : signals_) {
    if (signal.patch >= 0 && patches_[signal.patch].dropped) continue;
    for (const Sink& sink : signal.sinks)
      if (sink.cell < 0 && !sink.pin.empty()) moved.insert(sink.pin);
  }
  return moved;
}

// Nearest net of the same buffer tree (through buffers and inverters, up and
// down, a few levels) that is not frozen, is no port's own net and has room
// for one more load.
std::string Flow::equivalent_net(const std::string& net, bool& inverted) const {
  struct Step {
    int net;
    bool inverted;
    int depth;
  };
  int start = netlist_.find_net(net);
  if (start == no_id) return "";
  // A stage whose input a patch moves no longer carries the tree's signal,
  // and a net below it may even be driven by that patch.
  std::set<std::string> moved = moved_pins();
  auto single_stage = [&](int instance) {
    const LibertyCell* cell = netlist_.instances[instance].cell;
    if (!cell || (cell->kind != CellKind::buffer && cell->kind != CellKind::inverter)) return false;
    for (int pin : netlist_.instances[instance].pins)
      if (!netlist_.drives(pin) && moved.count(netlist_.pin_path(pin))) return false;
    return true;
  };
  std::vector<Step> queue = {{start, false, 0}};
  std::set<int> seen = {start};
  std::vector<Step> found;
  for (size_t k = 0; k < queue.size(); ++k) {
    Step step = queue[k];
    if (step.net != start) {
      const NetRecord* record = net_record(netlist_.nets[step.net].name);
      bool frozen = record && (record->frozen() || record->kind == NetKind::reset);
      if (!frozen && !is_port_net(step.net) && !at_limit(netlist_.nets[step.net].name)) found.push_back(step);
    }
    if (step.depth >= 4) continue;
    auto visit = [&](int next, bool flip) {
      if (next == no_id || seen.count(next) || netlist_.nets[next].constant >= 0) return;
      seen.insert(next);
      queue.push_back({next, step.inverted != flip, step.depth + 1});
    };
    int driver = netlist_.driver(step.net);
    if (driver != no_id && netlist_.pins[driver].instance != no_id && single_stage(netlist_.pins[driver].instance)) {
      int instance = netlist_.pins[driver].instance;
      bool flip = netlist_.instances[instance].cell->kind == CellKind::inverter;
      for (int pin : netlist_.instances[instance].pins)
        if (!netlist_.drives(pin)) visit(netlist_.pins[pin].net, flip);
    }
    for (int load : netlist_.loads(step.net)) {
      int instance = netlist_.pins[load].instance;
      if (instance == no_id || !single_stage(instance)) continue;
      bool flip = netlist_.instances[instance].cell->kind == CellKind::inverter;
      for (int pin : netlist_.instances[instance].pins)
        if (netlist_.drives(pin)) visit(netlist_.pins[pin].net, flip);
    }
  }
  if (found.empty()) return "";
  std::stable_sort(found.begin(), found.end(), [&](const Step& a, const Step& b) {
    if (a.depth != b.depth) return a.depth < b.depth;
    if (a.inverted != b.inverted) return !a.inverted;
    return netlist_.nets[a.net].name < netlist_.nets[b.net].name;
  });
  inverted = found[0].inverted;
  return netlist_.nets[found[0].net].name;
}

int Flow::block_signal(PatchWork& work, const std::string& leaf) {
  auto moved = retarget_.find(leaf);
  const std::string& net = moved == retarget_.end() ? leaf : moved->second;
  auto found = work.block_signal.find(net);
  if (found != work.block_signal.end()) return found->second;
  Signal signal;
  signal.kind = Signal::Kind::block;
  signal.patch = int(&work - patches_.data());
  signal.net = net;
  signals_.push_back(signal);
  work.block_signal[net] = int(signals_.size() - 1);
  return int(signals_.size() - 1);
}

int Flow::fresh_signal(int patch, const std::string& stem) {
  Signal signal;
  signal.kind = Signal::Kind::fresh;
  signal.patch = patch;
  signal.net = unique_net(stem);
  signals_.push_back(signal);
  return int(signals_.size() - 1);
}

// PATCH TO CELLS
void Flow::build_patch(PatchWork& work) {
  const Patch& patch = *work.patch;
  int patch_index = int(&work - patches_.data());
  const std::string stem = "eco_" + patch.name;

  // Frozen nets are never cut, tapped or loaded
  auto refuse_net = [&](const std::string& net) -> std::string {
    const NetRecord* record = net_record(net);
    if (!record) return "";
    if (record->kind == NetKind::clock) return "clock net " + net + " is never cut, tapped or loaded";
    if (record->has(kDontTouchNet)) return "dont-touch net " + net + " is never cut, tapped or loaded";
    if (record->kind == NetKind::power || record->kind == NetKind::ground) return "supply net " + net;
    return "";
  };

  // A moved sink must not sit on the clock path or on a dont-touch cell, so a
  // clock-control net keeps its function for the clock while its data loads
  // move.
  auto refuse_sink = [&](const std::string& pin) -> std::string {
    int id = netlist_.find_pin(pin);
    if (id == no_id) return "sink " + pin + " is not in the block";
    int instance = netlist_.pins[id].instance;
    if (instance == no_id) return "";
    const InstanceRecord* record = snapshot_.physical.instance(netlist_.instances[instance].name);
    if (record && record->has(kDontTouchInstance)) return "sink " + pin + " is on a dont-touch cell";
    for (int other : netlist_.instances[instance].pins) {
      if (!netlist_.drives(other) || netlist_.pins[other].net == no_id) continue;
      const NetRecord* net = net_record(netlist_.nets[netlist_.pins[other].net].name);
      if (net && (net->kind == NetKind::clock || net->has(kDontTouchNet)))
        return "sink " + pin + " is on the clock path";
    }
    return "";
  };

  // INPUTS
  // An input on a frozen net, on a net already at its fanout or capacitance
  // limit, or on a port's own net, is read from another net of its buffer
  // tree instead, in either phase; the cover absorbs a phase change. A port
  // keeps its buffer between it and any logic.
  std::vector<PatchInput> inputs = patch.inputs;
  size_t input_count = inputs.size();
  std::vector<bool> available(input_count, true);
  std::vector<bool> port_read(input_count, false);
  std::set<std::string> ports_read;
  std::vector<std::string> input_reason(input_count);
  std::vector<int> register_of_input(input_count, -1);
  for (size_t r = 0; r < patch.registers.size(); ++r)
    if (patch.registers[r].q_input < input_count) register_of_input[patch.registers[r].q_input] = int(r);
  std::set<int> port_nets;
  for (const NetlistPort& port : netlist_.ports)
    if (port.net != no_id) port_nets.insert(port.net);
  for (size_t i = 0; i < input_count; ++i) {
    if (register_of_input[i] >= 0) continue;
    const std::string net = inputs[i].net;
    std::string why = refuse_net(net);
    if (netlist_.find_net(net) == no_id) {
      why = "input net " + net + " is not in the block";
    } else if (!why.empty() || at_limit(net) || port_nets.count(netlist_.find_net(net))) {
      bool inverted = false;
      std::string other = equivalent_net(net, inverted);
      PortSide side;
      if (!other.empty()) {
        inputs[i].net = other;
        inputs[i].complement = inputs[i].complement != inverted;
        inputs[i].attach_pin.clear();
        why.clear();
      } else if (why.empty() && port_side(net, side)) {
        // Every net of the port's tree is at its limit. The port net takes a
        // new buffer beside the port buffer when it has room for it, and
        // otherwise the net behind the port buffer is tapped, where the tap's
        // buffer takes over one existing load so that no count grows.
        int planned = port_buffers_[side.net] + (ports_read.count(side.net) ? 0 : 1);
        if (!at_limit(side.net, planned)) {
          if (ports_read.insert(side.net).second) ++port_buffers_[side.net];
          inputs[i].net = side.net;
          inputs[i].complement = inputs[i].complement != side.inverted;
          inputs[i].attach_pin = side.buffer_pin;
          port_read[i] = true;
        } else if (netlist_.find_net(net) == netlist_.find_net(side.net)) {
          inputs[i].net = side.inner_net;
          inputs[i].complement = inputs[i].complement != side.inner_inverted;
          inputs[i].attach_pin.clear();
        }
      }
    }
    if (!why.empty()) {
      available[i] = false;
      input_reason[i] = why;
    }
  }

  // REGISTERS
  // A new register goes on a spare flop of its domain. The storage phase is
  // chosen so that reset gives the revised value and, where the reset leaves
  // it free, so that an output pin reads the register directly.
  // Each register may offer two storage phases (one when a reset fixes it);
  // the cover picks between them below.
  struct Storage {
    bool inverted = false;      // D loads the complement of the register
    std::string out_pin;
    bool out_inverted = false;  // the pin gives the complement of the register
  };
  std::vector<bool> register_ok(patch.registers.size(), true);
  std::vector<std::vector<Storage>> storages(patch.registers.size());
  std::vector<std::string> register_d_pin(patch.registers.size());
  std::vector<bool> raw_inverted(input_count, false);
  for (size_t i = 0; i < input_count; ++i) raw_inverted[i] = inputs[i].complement;
  work.register_master.assign(patch.registers.size(), "");
  for (size_t r = 0; r < patch.registers.size(); ++r) {
    const PatchRegister& reg = patch.registers[r];
    std::string clock_root = domain_root(netlist_, reg.clock_net);
    std::string reset_root = domain_root(netlist_, reg.reset_net);
    std::map<std::string, int> masters;
    std::map<std::string, int> presets;
    for (const PoolCell& item : pool_.cells)
      if (item.flop && item.clock_root == clock_root && item.reset_root == reset_root) {
        ++masters[item.master];
        if (item.reset_presets) ++presets[item.master];
      }
    std::string reason;
    if (masters.empty())
      reason = "no spare flop on clock net " + reg.clock_net +
               (reg.reset_net.empty() ? " without reset" : " with reset net " + reg.reset_net);
    std::string master;
    int most = 0;
    for (const auto& [name, count] : masters)
      if (count > most) {
        most = count;
        master = name;
      }
    const LibertyCell* cell = master.empty() ? nullptr : corner_cell(snapshot_.header.setup_corner, master);
    if (reason.empty() && (!cell || cell->sequentials.empty()))
      reason = "spare flop master " + master + " has no Liberty storage";
    if (reason.empty()) {
      const LibertySequential& storage = cell->sequentials[0];
      LibertyExpr next = parse_liberty_function(storage.next_state, cell->name);
      bool next_inverted = next.op == LibertyExpr::Op::negate;
      const LibertyExpr& data = next_inverted ? next.operands[0] : next;
      if (data.op != LibertyExpr::Op::variable) reason = "spare flop " + master + " has a next state that is not one pin";
      else register_d_pin[r] = data.variable;

      // the state variable holds D ^ next_inverted; reset forces it
      std::vector<bool> phases = {false, true};
      if (reason.empty() && !reg.reset_net.empty()) {
        bool has_clear = !storage.clear.empty(), has_preset = !storage.preset.empty();
        if (!has_clear && !has_preset) reason = "spare flop " + master + " has no reset";
        // Spares of one master are wired alike, to the clear or to the preset
        int presetting = presets.count(master) ? presets.at(master) : 0;
        if (presetting != 0 && presetting != most)
          reason = "spare flops " + master + " of this domain mix a reset on the clear and on the preset";
        bool state_after = presetting == most || !has_clear;
        bool loaded_after = state_after != next_inverted;
        phases = {loaded_after != reg.reset_value};
      }
      for (bool inverted : phases) {
        if (!reason.empty()) break;
        Storage best;
        for (const LibertyPin& pin : cell->pins) {
          if (pin.direction != PinDirection::output) continue;
          std::string function = pin.function_text;
          function.erase(std::remove(function.begin(), function.end(), ' '), function.end());
          bool complement;
          if (function == storage.state) complement = false;
          else if (function == storage.state_inverted || function == "!" + storage.state || function == storage.state + "'")
            complement = true;
          else continue;
          bool out_inverted = (inverted != next_inverted) != complement;
          if (best.out_pin.empty() || (best.out_inverted && !out_inverted)) best = {inverted, pin.name, out_inverted};
        }
        if (!best.out_pin.empty()) storages[r].push_back(best);
      }
      if (reason.empty() && storages[r].empty()) reason = "spare flop " + master + " has no output of its state";
    }
    if (!reason.empty()) {
      register_ok[r] = false;
      work.unmapped.push_back({reg.revised_name, reason});
      if (reg.q_input < input_count) {
        available[reg.q_input] = false;
        input_reason[reg.q_input] = "register " + reg.revised_name + ", which is unmapped";
      }
      continue;
    }
    work.register_master[r] = master;
  }

  // SUPPORT
  // Roots that read an unavailable input are left unmapped; a register whose
  // D is left unmapped makes its own output unavailable in turn.
  std::vector<std::vector<bool>> support(patch.aig.node_count());
  auto support_of = [&](uint32_t literal) -> const std::vector<bool>& { return support[literal >> 1]; };
  for (uint32_t v = 0; v < patch.aig.node_count(); ++v) {
    support[v].assign(input_count, false);
    if (v >= 1 && v <= patch.aig.input_count && v - 1 < input_count) support[v][v - 1] = true;
    if (v > patch.aig.input_count) {
      const PatchAig::And& gate = patch.aig.ands[v - patch.aig.input_count - 1];
      for (size_t i = 0; i < input_count; ++i) support[v][i] = support[gate.left >> 1][i] || support[gate.right >> 1][i];
    }
  }
  auto blocked = [&](uint32_t literal, std::string& why) {
    const std::vector<bool>& needs = support_of(literal);
    for (size_t i = 0; i < input_count; ++i)
      if (needs[i] && !available[i]) {
        why = input_reason[i];
        return true;
      }
    return false;
  };
  for (bool changed = true; changed;) {
    changed = false;
    for (size_t r = 0; r < patch.registers.size(); ++r) {
      std::string why;
      if (!register_ok[r] || !blocked(patch.registers[r].d_literal, why)) continue;
      register_ok[r] = false;
      work.unmapped.push_back({patch.registers[r].revised_name, "its D input needs " + why});
      if (patch.registers[r].q_input < input_count) {
        available[patch.registers[r].q_input] = false;
        input_reason[patch.registers[r].q_input] = "register " + patch.registers[r].revised_name + ", which is unmapped";
      }
      changed = true;
    }
  }

  // OUTPUTS AND REWIRES
  std::vector<uint32_t> roots;
  std::vector<int> root_output, root_register;
  for (size_t o = 0; o < patch.outputs.size(); ++o) {
    const PatchOutput& output = patch.outputs[o];
    std::string why = refuse_net(output.net);
    for (const std::string& sink : output.sinks) {
      if (why.empty()) why = refuse_sink(sink);
      if (why.empty() && !pin_on_net(sink, output.net)) why = "sink " + sink + " is not on net " + output.net;
    }
    std::string needs;
    if (why.empty() && blocked(output.literal, needs)) why = "needs " + needs;
    if (!why.empty()) {
      work.unmapped.push_back({output.net, why});
      continue;
    }
    work.outputs_kept.push_back(int(o));
    roots.push_back(output.literal);
    root_output.push_back(int(o));
    root_register.push_back(-1);
  }
  size_t output_roots = roots.size();
  for (size_t r = 0; r < patch.registers.size(); ++r) {
    if (!register_ok[r]) continue;
    roots.push_back(0);
    root_output.push_back(-1);
    root_register.push_back(int(r));
  }

  // MAP
  // Registers without a reset try both storage phases, one at a time, and
  // keep the phase whose cover has fewer gates.
  std::vector<uint32_t> literal_map;
  PatchAig clean = normalize_aig(patch.aig, literal_map);
  if (options_.balanced.count(work.name)) {
    std::vector<uint32_t> balance_map;
    PatchAig balanced = balance_aig(clean, balance_map);
    for (uint32_t& literal : literal_map) literal = balance_map[literal >> 1] ^ (literal & 1);
    clean = balanced;
  }
  std::vector<size_t> pick(patch.registers.size(), 0);
  auto map_with = [&]() {
    std::vector<bool> raw = raw_inverted;
    std::vector<uint32_t> mapped_roots;
    for (size_t k = 0; k < roots.size(); ++k) {
      uint32_t root = roots[k];
      if (k >= output_roots) {
        int r = root_register[k];
        const Storage& storage = storages[r][pick[r]];
        root = patch.registers[r].d_literal ^ (storage.inverted ? 1u : 0u);
        if (patch.registers[r].q_input < input_count) raw[patch.registers[r].q_input] = storage.out_inverted;
      }
      mapped_roots.push_back(literal_map[root >> 1] ^ (root & 1));
    }
    return map_aig(clean, mapped_roots, raw, library_, costs_);
  };
  MappedPatch mapped = map_with();
  for (size_t r = 0; r < patch.registers.size(); ++r) {
    if (!register_ok[r] || storages[r].size() < 2) continue;
    pick[r] = 1;
    MappedPatch other = map_with();
    if (other.gates.size() < mapped.gates.size()) mapped = other;
    else pick[r] = 0;
  }

  // SIGNALS OF THE INPUTS
  work.input_signal.assign(input_count, -1);
  for (size_t i = 0; i < input_count; ++i) {
    if (!available[i] || register_of_input[i] >= 0) continue;
    int s = block_signal(work, inputs[i].net);
    if (!inputs[i].attach_pin.empty()) signals_[s].attach_pin = inputs[i].attach_pin;
    if (port_read[i]) signals_[s].port_read = true;
    work.input_signal[i] = s;
  }

  // CELLS
  work.register_cell.assign(patch.registers.size(), -1);
  for (size_t r = 0; r < patch.registers.size(); ++r) {
    if (!register_ok[r]) continue;
    const PatchRegister& reg = patch.registers[r];
    Cell cell;
    cell.patch = patch_index;
    cell.flop = true;
    cell.reg = int(r);
    cell.master = work.register_master[r];
    cell.input_pins = {register_d_pin[r]};
    cell.output_pin = storages[r][pick[r]].out_pin;
    cell.storage_inverted = storages[r][pick[r]].inverted;
    int q = fresh_signal(patch_index, stem + "_q");
    signals_[q].driver = int(cells_.size());
    cell.output = q;
    cell.inputs = {-1};
    if (reg.q_input < input_count) work.input_signal[reg.q_input] = q;
    work.register_cell[r] = int(cells_.size());
    cells_.push_back(cell);
  }

  auto resolve = [&](const MappedSignal& mapped_signal, const std::vector<int>& gate_cells) -> int {
    switch (mapped_signal.kind) {
      case MappedSignal::Kind::net: return work.input_signal[mapped_signal.index];
      case MappedSignal::Kind::gate: return cells_[gate_cells[mapped_signal.index]].output;
      case MappedSignal::Kind::constant: {
        Signal constant;
        constant.kind = Signal::Kind::constant;
        constant.patch = patch_index;
        constant.value = mapped_signal.value;
        signals_.push_back(constant);
        return int(signals_.size() - 1);
      }
    }
    return -1;
  };

  std::vector<int> gate_cells;
  for (const MappedGate& gate : mapped.gates) {
    const GateClass& gate_class = library_.classes()[gate.gate_class];
    Cell cell;
    cell.patch = patch_index;
    cell.gate_class = gate.gate_class;
    cell.input_pins = gate_class.inputs;
    cell.output_pin = gate_class.output;
    int out = fresh_signal(patch_index, stem + "_n");
    signals_[out].driver = int(cells_.size());
    cell.output = out;
    int index = int(cells_.size());
    cells_.push_back(cell);
    for (size_t j = 0; j < gate.inputs.size(); ++j) {
      int s = resolve(gate.inputs[j], gate_cells);
      cells_[index].inputs.push_back(s);
      signals_[s].sinks.push_back({index, int(j), "", ""});
    }
    gate_cells.push_back(index);
  }

  // ROOTS
  for (size_t k = 0; k < mapped.roots.size(); ++k) {
    int s = resolve(mapped.roots[k], gate_cells);
    if (root_register[k] >= 0) {
      int flop = work.register_cell[root_register[k]];
      cells_[flop].inputs[0] = s;
      if (signals_[s].kind != Signal::Kind::constant) signals_[s].sinks.push_back({flop, 0, "", ""});
      continue;
    }
    const PatchOutput& output = patch.outputs[root_output[k]];
    if (signals_[s].kind == Signal::Kind::block && signals_[s].net == output.net) continue;
    for (const std::string& sink : output.sinks) signals_[s].sinks.push_back({-1, -1, sink, output.net});
  }

  for (const PatchRewire& rewire : patch.rewires) {
    std::string why = refuse_net(rewire.from_net);
    if (why.empty()) why = refuse_net(rewire.to_net);
    if (why.empty()) why = refuse_sink(rewire.sink);
    if (why.empty() && !pin_on_net(rewire.sink, rewire.from_net))
      why = "sink " + rewire.sink + " is not on net " + rewire.from_net;
    if (why.empty() && netlist_.find_net(rewire.to_net) == no_id) why = "net " + rewire.to_net + " is not in the block";
    if (!why.empty()) {
      work.unmapped.push_back({rewire.sink, why});
      continue;
    }
    int s = block_signal(work, rewire.to_net);
    signals_[s].sinks.push_back({-1, -1, rewire.sink, rewire.from_net});
  }
}

// DEAD CELLS
// The logic side names the cells that its whole patch set leaves without
// loads. Outputs that stay unmapped keep their old loads, and taps add new
// ones, so deadness is worked out again from the moves that are kept: a
// listed cell is dead when every load of its outputs is a dead cell too.
void Flow::refresh_dead() {
  std::set<std::string> candidates;
  for (const PatchWork& work : patches_)
    if (!work.dropped) candidates.insert(work.patch->dead_cells.begin(), work.patch->dead_cells.end());

  std::set<std::string> moved_out;       // pins that leave their nets
  std::set<std::string> tapped;          // block nets that gain loads
  for (const Signal& signal : signals_) {
    if (signal.patch < 0 || patches_[signal.patch].dropped) continue;
    for (const Sink& sink : signal.sinks)
      if (sink.cell < 0) moved_out.insert(sink.pin);
    if (signal.kind == Signal::Kind::block && !signal.sinks.empty()) tapped.insert(signal.net);
  }

  std::set<std::string> dead = candidates;
  for (bool changed = true; changed;) {
    changed = false;
    for (auto it = dead.begin(); it != dead.end();) {
      bool live = false;
      int instance = netlist_.find_instance(*it);
      if (instance == no_id) live = true;
      for (int pin : instance == no_id ? std::vector<int>() : netlist_.instances[instance].pins) {
        // A patch that moves one of its inputs keeps the cell as it wired it,
        // so the cell is neither retied nor taken into the pool.
        if (!netlist_.drives(pin) && moved_out.count(netlist_.pin_path(pin))) live = true;
        if (!netlist_.drives(pin) || netlist_.pins[pin].net == no_id) continue;
        int net = netlist_.pins[pin].net;
        if (tapped.count(netlist_.nets[net].name)) live = true;
        for (int load : netlist_.loads(net)) {
          if (load == pin || moved_out.count(netlist_.pin_path(load))) continue;
          int owner = netlist_.pins[load].instance;
          if (owner == no_id || !dead.count(netlist_.instances[owner].name)) live = true;
          // A dead reader that may not be edited keeps reading this output,
          // so the cell stays as it is rather than leave that input floating.
          const InstanceRecord* reader = owner == no_id ? nullptr : snapshot_.physical.instance(netlist_.instances[owner].name);
          if (reader && reader->has(kDontTouchInstance)) live = true;
        }
      }
      if (live) {
        it = dead.erase(it);
        changed = true;
      } else {
        ++it;
      }
    }
  }
  dead_ = dead;
  pool_off_.assign(pool_.cells.size(), false);
  for (size_t p = 0; p < pool_.cells.size(); ++p)
    if (pool_.cells[p].source == PoolCell::Source::reclaimed && !dead_.count(pool_.cells[p].instance))
      pool_off_[p] = true;
}

// PLACEMENT
bool Flow::pin_place(const std::string& pin, int64_t& x, int64_t& y) const {
  if (snapshot_.place_of(pin, x, y)) return true;
  std::string instance = pin.substr(0, pin.rfind('/'));
  const InstanceRecord* record = snapshot_.physical.instance(instance);
  if (!record) return false;
  x = record->x;
  y = record->y;
  return true;
}

void Flow::place(const std::vector<int>& cell_list) {
  if (cell_list.empty()) return;
  std::map<int, int> position;  // cell -> index in the list
  for (size_t k = 0; k < cell_list.size(); ++k) position[cell_list[k]] = int(k);

  // block anchors of a signal: tap root for block nets, moved sink pins
  auto anchors_of = [&](int s, std::vector<Anchor>& anchors) {
    const Signal& signal = signals_[s];
    if (signal.kind == Signal::Kind::block) {
      int64_t x, y;
      std::string root = signal.attach_pin;
      if (root.empty()) {
        int net = netlist_.find_net(signal.net);
        int driver = net == no_id ? no_id : netlist_.driver(net);
        if (driver != no_id) root = netlist_.pin_path(driver);
      }
      if (!root.empty() && pin_place(root, x, y)) anchors.push_back({x, y, 1.0});
    }
    for (const Sink& sink : signal.sinks) {
      int64_t x, y;
      if (sink.cell < 0 && pin_place(sink.pin, x, y)) anchors.push_back({x, y, 1.0});
    }
  };

  std::map<int, double> patch_criticality;
  for (int c : cell_list)
    if (!patch_criticality.count(cells_[c].patch)) patch_criticality[cells_[c].patch] = criticality(cells_[c].patch);

  std::vector<PlaceCell> requests(cell_list.size());
  for (size_t k = 0; k < cell_list.size(); ++k) {
    Cell& cell = cells_[cell_list[k]];
    PlaceCell& request = requests[k];
    request.name = cell.instance;
    request.gate_class = cell.gate_class;
    request.flop = cell.flop;
    request.owner_patch = cell.patch;
    if (cell.flop) {
      const PatchRegister& reg = patches_[cell.patch].patch->registers[cell.reg];
      request.clock_root = domain_root(netlist_, reg.clock_net);
      request.reset_root = domain_root(netlist_, reg.reset_net);
      request.pool_master = cell.master;
    } else if (cell.site_only) {
      request.new_master = cell.master;
      request.new_width = master_width(cell.master, cell.gate_class);
      request.site_only = true;
    } else if (cell.gate_class >= 0) {
      request.new_master = cell.timing_cell && !cell.master.empty() ? cell.master : class_master_[cell.gate_class];
      request.new_width = master_width(request.new_master, cell.gate_class);
      // a timing cell sized for its load or its delay takes only a spare of that master
      if (cell.timing_cell && !cell.master.empty()) request.pool_master = cell.master;
    }
    std::vector<int> touching = cell.inputs;
    touching.push_back(cell.output);
    if (cell.at_ideal) {
      request.anchors.push_back({cell.cx, cell.cy, 1.0});
      touching.clear();
    }
    request.reach_um = cell.reach_um;
    if (size_t(cell_list[k]) < cell_region_.size()) request.region = cell_region_[cell_list[k]];
    for (int s : touching) {
      if (s < 0) continue;
      const Signal& signal = signals_[s];
      if (signal.kind == Signal::Kind::constant) continue;
      anchors_of(s, request.anchors);
      if (signal.driver >= 0 && signal.driver != cell_list[k]) {
        auto found = position.find(signal.driver);
        if (found != position.end()) request.links.push_back({found->second, 1.0});
        else if (cells_[signal.driver].place.kind != Placement::Kind::none)
          request.anchors.push_back({cells_[signal.driver].cx, cells_[signal.driver].cy, 1.0});
      }
      for (const Sink& sink : signal.sinks) {
        if (sink.cell < 0 || sink.cell == cell_list[k]) continue;
        auto found = position.find(sink.cell);
        if (found != position.end()) request.links.push_back({found->second, 1.0});
        else if (cells_[sink.cell].place.kind != Placement::Kind::none)
          request.anchors.push_back({cells_[sink.cell].cx, cells_[sink.cell].cy, 1.0});
      }
    }
    request.timing_weight = (cell.timing_cell ? 1.0 : 0.5) + 2.0 * patch_criticality[cell.patch];
    if (timing_boost_.count(cell.patch)) request.timing_weight *= timing_boost_.at(cell.patch);
  }

  assign_.dbu = snapshot_.header.dbu;
  assign_.grid = &snapshot_.gcells;
  assign_.congestion_um = congestion_;
  // cells placed outside this list keep their resources
  assign_.pool_taken.assign(pool_.cells.size(), false);
  for (size_t p = 0; p < pool_off_.size() && p < pool_.cells.size(); ++p)
    if (pool_off_[p]) assign_.pool_taken[p] = true;
  assign_.segment_taken.assign(pool_.segments.size(), {});
  std::set<int> listed(cell_list.begin(), cell_list.end());
  for (size_t c = 0; c < cells_.size(); ++c) {
    if (listed.count(int(c))) continue;
    const Placement& placed = cells_[c].place;
    if (placed.kind == Placement::Kind::pool) assign_.pool_taken[placed.pool] = true;
    if (placed.kind == Placement::Kind::site)
      assign_.segment_taken[placed.segment].push_back({placed.x, placed.x + cells_[c].width});
  }
  std::vector<Placement> placed = assign_cells(requests, pool_, assign_);

  for (size_t k = 0; k < cell_list.size(); ++k) {
    Cell& cell = cells_[cell_list[k]];
    cell.place = placed[k];
    if (placed[k].kind == Placement::Kind::pool) {
      const PoolCell& item = pool_.cells[placed[k].pool];
      cell.instance = item.instance;
      cell.master = item.master;
      cell.source = item.source;
      cell.cx = item.x;
      cell.cy = item.y;
      cell.width = 0;
    } else if (placed[k].kind == Placement::Kind::site) {
      const FreeSegment& segment = pool_.segments[placed[k].segment];
      cell.master = requests[k].new_master;
      cell.width = requests[k].new_width;
      cell.cx = placed[k].x + cell.width / 2;
      cell.cy = segment.y + segment.height / 2;
      if (cell.instance.empty() || netlist_.find_instance(cell.instance) != no_id)
        cell.instance = unique_instance("eco_" + patches_[cell.patch].name + "_u");
    }
  }
}

// Gcells whose edges are mostly taken cost a placement some distance, so
// patch cells lean away from them before any patch net is routed.
void Flow::initial_congestion() {
  const GcellGrid& grid = snapshot_.gcells;
  congestion_.assign(size_t(grid.count_x) * grid.count_y, 0.0);
  const double full_um = 30.0;  // added at a gcell whose edges are all taken
  for (int iy = 0; iy < grid.count_y; ++iy)
    for (int ix = 0; ix < grid.count_x; ++ix) {
      double used = 0, room = 0;
      for (size_t l = 0; l < grid.layers.size(); ++l) {
        const GcellEdge& edge = grid.edge(int(l), ix, iy);
        used += edge.usage;
        room += std::floor((1.0 - options_.route_margin) * std::max(0, edge.capacity) + 1e-9);
      }
      double share = room > 0 ? used / room : 1.0;
      congestion_[size_t(iy) * grid.count_x + ix] = full_um * std::clamp((share - 0.7) / 0.3, 0.0, 1.0);
    }
}

// A cell tied through patch nets to fixed pins that all lie in one part of
// the open routing grid is kept to that part. A cell whose fixed pins lie in
// several parts cannot fit anywhere and is left free.
void Flow::steer_regions() {
  const GcellGrid& grid = snapshot_.gcells;
  RouteGrid route_grid(grid, limits_);
  assign_.region = open_regions(route_grid);
  auto region_at = [&](const std::pair<int64_t, int64_t>& point) {
    return assign_.region[size_t(grid.row(point.second)) * grid.count_x + grid.column(point.first)];
  };

  // groups of cells joined by fresh patch nets
  std::vector<int> group(cells_.size());
  for (size_t c = 0; c < cells_.size(); ++c) group[c] = int(c);
  auto root = [&](int c) {
    while (group[c] != c) c = group[c] = group[group[c]];
    return c;
  };
  auto live = [&](const Signal& signal) {
    return signal.kind != Signal::Kind::constant && !(signal.patch >= 0 && patches_[signal.patch].dropped);
  };
  for (const Signal& signal : signals_) {
    if (!live(signal) || signal.kind != Signal::Kind::fresh || signal.driver < 0) continue;
    for (const Sink& sink : signal.sinks)
      if (sink.cell >= 0) group[root(sink.cell)] = root(signal.driver);
  }

  // regions of the fixed pins of each group
  std::map<int, std::set<int>> fixed;
  for (const Signal& signal : signals_) {
    if (!live(signal) || signal.points.empty()) continue;
    std::vector<int> members;
    if (signal.kind == Signal::Kind::fresh) {
      if (signal.driver >= 0) members.push_back(signal.driver);
    } else {
      for (const Sink& sink : signal.sinks)
        if (sink.cell >= 0) members.push_back(sink.cell);
    }
    std::set<int> regions;
    if (signal.kind == Signal::Kind::block) regions.insert(region_at(signal.points[0]));
    for (size_t k = 0; k < signal.sinks.size(); ++k)
      if (signal.sinks[k].cell < 0 && signal.sink_point[k] >= 0)
        regions.insert(region_at(signal.points[signal.sink_point[k]]));
    for (int member : members) fixed[root(member)].insert(regions.begin(), regions.end());
  }

  cell_region_.assign(cells_.size(), -1);
  for (size_t c = 0; c < cells_.size(); ++c) {
    auto found = fixed.find(root(int(c)));
    if (found != fixed.end() && found->second.size() == 1) cell_region_[c] = *found->second.begin();
  }
}

// 0 for a patch with room to spare at the setup corner, up to 1 for one whose
// sinks already sit at the margin
double Flow::criticality(int patch) const {
  double worst = kInfinity;
  for (const Signal& signal : signals_) {
    if (signal.patch != patch) continue;
    for (const Sink& sink : signal.sinks) {
      if (sink.cell >= 0) continue;
      for (const Scene& scene : snapshot_.scenes) {
        if (scene.corner != snapshot_.header.setup_corner) continue;
        const PinTiming* timing = snapshot_.pin_timing(scene, sink.pin);
        if (!timing) continue;
        for (int rf = 0; rf < 2; ++rf)
          if (!std::isnan(timing->max_required[rf]) && !std::isnan(timing->max_arrival[rf]))
            worst = std::min(worst, timing->max_required[rf] - timing->max_arrival[rf]);
      }
    }
  }
  if (!std::isfinite(worst)) return 0.0;
  const double relaxed = 100.0;  // ps of slack at which position stops mattering for timing
  return std::clamp((relaxed + options_.setup_margin - worst) / relaxed, 0.0, 1.0);
}

// ROUTING
void Flow::signal_points(int s) {
  Signal& signal = signals_[s];
  signal.points.clear();
  signal.point_parent.clear();
  signal.sink_point.assign(signal.sinks.size(), -1);
  if (signal.kind == Signal::Kind::constant || signal.sinks.empty()) return;
  if (signal.patch >= 0 && patches_[signal.patch].dropped) return;

  std::vector<std::pair<int64_t, int64_t>> loads;
  std::vector<int> load_sink;
  for (size_t k = 0; k < signal.sinks.size(); ++k) {
    const Sink& sink = signal.sinks[k];
    int64_t x, y;
    if (sink.cell >= 0) {
      if (cells_[sink.cell].place.kind == Placement::Kind::none) continue;
      x = cells_[sink.cell].cx;
      y = cells_[sink.cell].cy;
    } else if (!pin_place(sink.pin, x, y)) {
      continue;
    }
    loads.push_back({x, y});
    load_sink.push_back(int(k));
  }
  if (loads.empty()) return;

  // root: the driving cell, the attach pin, or the pin of the block net
  // nearest to the loads
  std::pair<int64_t, int64_t> root;
  if (signal.kind == Signal::Kind::fresh) {
    if (signal.driver < 0 || cells_[signal.driver].place.kind == Placement::Kind::none) return;
    root = {cells_[signal.driver].cx, cells_[signal.driver].cy};
  } else {
    int64_t x, y;
    if (!signal.attach_pin.empty() && pin_place(signal.attach_pin, x, y)) {
      root = {x, y};
    } else {
      int64_t cx = 0, cy = 0;
      for (const auto& load : loads) {
        cx += load.first;
        cy += load.second;
      }
      cx /= int64_t(loads.size());
      cy /= int64_t(loads.size());
      int net = netlist_.find_net(signal.net);
      int64_t best = std::numeric_limits<int64_t>::max();
      std::set<std::string> moving;
      for (const Sink& sink : signal.sinks)
        if (sink.cell < 0) moving.insert(sink.pin);
      if (net != no_id)
        for (int pin : netlist_.nets[net].pins) {
          std::string path = netlist_.pin_path(pin);
          if (moving.count(path) || !pin_place(path, x, y)) continue;
          int64_t distance = std::llabs(x - cx) + std::llabs(y - cy);
          if (distance < best) {
            best = distance;
            root = {x, y};
          }
        }
      if (best == std::numeric_limits<int64_t>::max()) root = loads[0];
    }
  }

  signal.points.push_back(root);
  for (const auto& load : loads) signal.points.push_back(load);
  for (size_t k = 0; k < load_sink.size(); ++k) signal.sink_point[load_sink[k]] = int(k + 1);
  signal.point_parent.assign(signal.points.size(), -1);
  for (auto [parent, child] : spanning_tree(signal.points)) signal.point_parent[child] = parent;
}

void Flow::route() {
  connections_.clear();
  connection_signal_.clear();
  const GcellGrid& grid = snapshot_.gcells;
  for (size_t s = 0; s < signals_.size(); ++s) {
    signal_points(int(s));
    Signal& signal = signals_[s];
    signal.connection.assign(signal.points.size(), -1);
    for (size_t p = 1; p < signal.points.size(); ++p) {
      int parent = signal.point_parent[p];
      if (parent < 0) continue;
      RouteConnection connection;
      connection.net = signal.net;
      connection.x0 = grid.column(signal.points[parent].first);
      connection.y0 = grid.row(signal.points[parent].second);
      connection.x1 = grid.column(signal.points[p].first);
      connection.y1 = grid.row(signal.points[p].second);
      signal.connection[p] = int(connections_.size());
      connections_.push_back(connection);
      connection_signal_.push_back(int(s));
    }
  }
  RouteGrid route_grid(grid, limits_);
  RouteOptions route_options;
  route_options.seed = options_.seed;
  route_options.threads = options_.threads;
  routed_ = route_connections(route_grid, connections_, route_options);
}

// LIMITS
// A tap that breaks the fanout, capacitance or transition limit of its net,
// or slows the driver's own paths below the margin, goes through a buffer.
// The limits are judged on the load that all patches together add to the
// net, and the taps with the most load are buffered first until the rest
// fits. When the net is already at its fanout limit, each buffer also takes
// the existing load nearest to it, so the net's count does not grow.
void Flow::check_taps() {
  struct Tap {
    int signal;
    int loads;
    std::vector<double> cap;  // by scene
    std::vector<double> far;  // wire delay to the farthest new load, by scene
    double wire = 0;          // wire capacitance of the new branch, first scene
    bool isolated = false;    // relocated or behind its own buffer
  };
  auto rc_of = [&](const Scene& scene) { return snapshot_.gcells.rc.find(scene.corner); };
  auto added_cap = [&](const Signal& signal, const Scene& scene, double* wire_part = nullptr) {
    double cap = 0;
    for (const Sink& sink : signal.sinks) {
      if (sink.cell >= 0) {
        const Cell& cell = cells_[sink.cell];
        const LibertyCell* lib = cell.master.empty() ? nullptr : corner_cell(scene.corner, cell.master);
        if (lib) cap += input_capacitance(*lib, cell.input_pins[sink.input]);
      } else {
        int pin = netlist_.find_pin(sink.pin);
        if (pin != no_id && netlist_.pins[pin].instance != no_id) {
          const NetlistInstance& instance = netlist_.instances[netlist_.pins[pin].instance];
          const LibertyCell* lib = corner_cell(scene.corner, instance.master);
          if (lib) cap += input_capacitance(*lib, netlist_.pins[pin].name);
        }
      }
    }
    auto rc = rc_of(scene);
    for (size_t p = 1; p < signal.connection.size(); ++p) {
      int c = signal.connection[p];
      if (c < 0 || rc == snapshot_.gcells.rc.end()) continue;
      const RoutePath& path = routed_.paths[c];
      for (size_t l = 0; l < path.layer_length.size() && l < rc->second.size(); ++l) {
        double wire = rc->second[l].c_per_um * path.layer_length[l] / double(snapshot_.header.dbu);
        cap += wire;
        if (wire_part) *wire_part += wire;
      }
    }
    return cap;
  };

  // taps of each block net, in signal order
  std::map<std::string, std::vector<Tap>> taps;
  for (size_t s = 0; s < signals_.size(); ++s) {
    const Signal& signal = signals_[s];
    if (signal.kind != Signal::Kind::block || signal.sinks.empty() || patches_[signal.patch].dropped) continue;
    if (netlist_.find_net(signal.net) == no_id) continue;
    Tap tap{int(s), int(signal.sinks.size()), {}, {}, 0.0, false};
    for (const Scene& scene : snapshot_.scenes) {
      double wire = 0;
      tap.cap.push_back(added_cap(signal, scene, &wire));
      if (tap.far.empty()) tap.wire = wire;
      std::vector<double> delay;
      wire_tree(int(s), scene, delay);
      double far = 0;
      for (double d : delay) far = std::max(far, d);
      tap.far.push_back(far);
    }
    taps[signal.net].push_back(tap);
  }

  // After a buffer takes a tap's loads, the net sees one buffer input and
  // the wire to it
  auto charge_buffer = [&](Tap& tap, int buffer, double distance) {
    for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
      const Scene& scene = snapshot_.scenes[sc];
      const LibertyCell* lib = corner_cell(scene.corner, cells_[buffer].master);
      auto rc = rc_of(scene);
      bool known = rc != snapshot_.gcells.rc.end() && !rc->second.empty();
      double wire = known ? rc->second[0].c_per_um * distance : 0.0;
      double pin = lib ? input_capacitance(*lib, cells_[buffer].input_pins[0]) : 0.0;
      tap.cap[sc] = pin + wire;
      tap.far[sc] = known ? rc->second[0].r_per_um * distance * (wire / 2 + pin) * 1e-3 : 0.0;
    }
    tap.loads = 1;
  };

  std::set<std::string> moved = moved_pins();
  std::vector<int> added;
  for (auto& [name, list] : taps) {
    int net = netlist_.find_net(name);
    int driver = netlist_.driver(net);
    std::string driver_path = driver == no_id ? "" : netlist_.pin_path(driver);

    // A port's own net is read only through a buffer beside the port buffer
    for (Tap& tap : list) {
      Signal& signal = signals_[tap.signal];
      int64_t x, y;
      if (!signal.port_read || !pin_place(signal.attach_pin, x, y)) continue;
      int buffer = add_buffer(tap.signal, x, y);
      if (buffer < 0) continue;
      cells_[buffer].at_ideal = true;
      added.push_back(buffer);
      charge_buffer(tap, buffer, 0.0);
    }

    // Setup slack that the added load can cost the start, as {slack, delay}
    // for each load: its worst slack, and how much slower the load's own
    // cell gets when its input slew grows by `slower`. Loads on dead cells
    // and pins that a patch moves away are no longer timed there, so only
    // the other loads count.
    auto live_loads = [&](const Scene& scene, double slower) {
      std::vector<std::pair<double, double>> result;
      for (int load : netlist_.loads(net)) {
        std::string path = netlist_.pin_path(load);
        int owner = netlist_.pins[load].instance;
        if (moved.count(path) || (owner != no_id && dead_.count(netlist_.instances[owner].name))) continue;
        const PinTiming* record = snapshot_.pin_timing(scene, path);
        if (!record) record = snapshot_.pin_timing(scene, driver_path);
        double slack = kInfinity, seen_slew = 0.0;
        for (int rf = 0; rf < 2; ++rf) {
          if (record && !std::isnan(record->max_required[rf]) && !std::isnan(record->max_arrival[rf]))
            slack = std::min(slack, record->max_required[rf] - record->max_arrival[rf]);
          if (record && !std::isnan(record->slew[rf])) seen_slew = std::max(seen_slew, record->slew[rf]);
        }
        if (!std::isfinite(slack)) continue;
        double behind = 0.0;
        const LibertyCell* cell =
            owner == no_id || slower <= 0.0 ? nullptr : corner_cell(scene.corner, netlist_.instances[owner].master);
        if (cell && !cell->is_sequential())
          for (int pin : netlist_.instances[owner].pins) {
            if (!netlist_.drives(pin) || netlist_.pins[pin].net == no_id) continue;
            auto out = scene.nets.find(netlist_.nets[netlist_.pins[pin].net].name);
            if (out == scene.nets.end()) continue;
            const std::string& name = netlist_.pins[pin].name;
            behind = std::max(behind, worst_arc_delay(*cell, name, seen_slew + slower, out->second.load_cap) -
                                          worst_arc_delay(*cell, name, seen_slew, out->second.load_cap));
          }
        result.push_back({slack, behind});
      }
      return result;
    };

    std::set<size_t> long_branch;  // taps whose own wire breaks the slew limit
    auto violates = [&](const std::vector<Tap>& current) {
      long_branch.clear();
      for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
        const Scene& scene = snapshot_.scenes[sc];
        auto timing = scene.nets.find(name);
        if (timing == scene.nets.end()) continue;
        const NetTiming& limits = timing->second;
        // moved-out sinks leave other nets; only the loads added here count
        int fanout = limits.fanout;
        double cap = limits.load_cap;
        for (const Tap& tap : current) {
          fanout += tap.loads;
          cap += tap.cap[sc];
        }
        if (!std::isnan(limits.max_fanout) && fanout > limits.max_fanout) return true;
        if (!std::isnan(limits.max_cap) && cap > limits.max_cap) return true;

        // driver slew and delay with the new load
        if (driver == no_id || netlist_.pins[driver].instance == no_id) continue;
        const NetlistInstance& instance = netlist_.instances[netlist_.pins[driver].instance];
        const LibertyCell* lib = corner_cell(scene.corner, instance.master);
        if (!lib) continue;
        double input_slew = 0;
        for (int pin : instance.pins) {
          if (netlist_.drives(pin)) continue;
          const PinTiming* record = snapshot_.pin_timing(scene, netlist_.pin_path(pin));
          if (record)
            for (int rf = 0; rf < 2; ++rf)
              if (!std::isnan(record->slew[rf])) input_slew = std::max(input_slew, record->slew[rf]);
        }
        const std::string& out_pin = netlist_.pins[driver].name;
        double slew = worst_output_slew(*lib, out_pin, input_slew, cap);
        double max_slew = limits.max_slew;
        if (std::isnan(max_slew)) {
          const LibertyPin* pin = lib->pin(out_pin);
          if (pin && pin->max_transition > 0) max_slew = pin->max_transition;
        }
        if (!std::isnan(max_slew) && slew > kSlewMargin * max_slew) return true;
        // the new branch's own wire, up to its farthest load
        for (size_t k = 0; k < current.size(); ++k)
          if (!std::isnan(max_slew) && degraded_slew(slew, current[k].far[sc]) > kSlewMargin * max_slew)
            long_branch.insert(k);
        if (!long_branch.empty()) return true;
        if (scene.corner == snapshot_.header.setup_corner) {
          double extra = worst_arc_delay(*lib, out_pin, input_slew, cap) -
                         worst_arc_delay(*lib, out_pin, input_slew, limits.load_cap);
          double slower = slew - worst_output_slew(*lib, out_pin, input_slew, limits.load_cap);
          for (const auto& [slack, behind] : live_loads(scene, slower))
            if (extra + behind > 0.5 && slack - extra - behind < setup_floor(scene) + tap_margin_) return true;
        }
      }
      // a tap whose load slowed a traced endpoint is taken off the net
      if (isolate_taps_.count(name))
        for (const Tap& tap : current)
          if (!tap.isolated) return true;
      return false;
    };
    if (!violates(list)) continue;
    bool isolating = isolate_taps_.count(name) > 0;
    bool early = early_nets_.count(name) > 0;

    bool at_limit = false;
    for (const Scene& scene : snapshot_.scenes) {
      auto timing = scene.nets.find(name);
      if (timing != scene.nets.end() && !std::isnan(timing->second.max_fanout) &&
          timing->second.fanout + 1 > timing->second.max_fanout)
        at_limit = true;
    }
    std::vector<size_t> order(list.size());
    for (size_t k = 0; k < order.size(); ++k) order[k] = k;
    std::stable_sort(order.begin(), order.end(), [&](size_t a, size_t b) { return list[a].cap[0] > list[b].cap[0]; });

    auto load_centre = [&](int s, int64_t& x, int64_t& y) {
      int64_t cx = 0, cy = 0, n = 0;
      for (size_t p = 1; p < signals_[s].points.size(); ++p) {
        cx += signals_[s].points[p].first;
        cy += signals_[s].points[p].second;
        ++n;
      }
      if (n == 0) return false;
      x = cx / n;
      y = cy / n;
      return true;
    };

    // A net that a traced path needs early keeps the tap at its own
    // driver, behind a buffer there, rather than on a later leaf.
    auto relocated = [&](size_t k, int64_t cx, int64_t cy) {
      int s = list[k].signal;
      int local = early ? -1 : relocate_tap(s, cx, cy);
      if (local < 0) return false;
      added.push_back(local);
      list[k].isolated = true;
      if (isolating) fixes_.push_back({patches_[signals_[s].patch].name, "tap_moved", name, ""});
      for (double& cap : list[k].cap) cap = 0.0;
      for (double& far : list[k].far) far = 0.0;
      list[k].loads = 0;
      return true;
    };

    // On a net at its fanout limit a buffer also takes the existing load
    // nearest to it, so the net's count does not grow.
    std::set<std::string> claimed;
    auto claim_load = [&](int buffer, int64_t x, int64_t y) {
      std::set<std::string> moving;
      for (const Sink& sink : signals_[cells_[buffer].output].sinks)
        if (sink.cell < 0) moving.insert(sink.pin);
      std::string best;
      int64_t best_distance = std::numeric_limits<int64_t>::max();
      for (int pin : netlist_.nets[net].pins) {
        if (pin == driver || netlist_.drives(pin) || netlist_.pins[pin].instance == no_id) continue;
        std::string path = netlist_.pin_path(pin);
        const InstanceRecord* record =
            snapshot_.physical.instance(netlist_.instances[netlist_.pins[pin].instance].name);
        if (moving.count(path) || claimed.count(path) || (record && record->has(kDontTouchInstance))) continue;
        int64_t px, py;
        if (!pin_place(path, px, py)) continue;
        int64_t gap = std::llabs(px - x) + std::llabs(py - y);
        if (gap < best_distance) {
          best_distance = gap;
          best = path;
        }
      }
      if (best.empty()) return false;
      claimed.insert(best);
      signals_[cells_[buffer].output].sinks.push_back({-1, -1, best, name});
      return true;
    };

    // SHARED BUFFERS ON AN ISOLATED NET
    // Taps of any patches whose tap points lie within the isolation reach
    // read the net through one buffer, as long as it meets the limits of a
    // patch net with their joint load.
    if (isolating) {
      const int buffer_class = library_.buffer();
      auto buffer_fits = [&](const std::vector<size_t>& members, int64_t x, int64_t y) {
        std::vector<Sink> loads;
        for (size_t k : members) {
          const std::vector<Sink>& sinks = signals_[list[k].signal].sinks;
          loads.insert(loads.end(), sinks.begin(), sinks.end());
        }
        std::string master = master_for_load(buffer_class, loads, x, y, name);
        const std::string& output = library_.classes()[buffer_class].output;
        for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
          const Scene& scene = snapshot_.scenes[sc];
          const LibertyCell* lib = master.empty() ? nullptr : corner_cell(scene.corner, master);
          const LibertyPin* out = lib ? lib->pin(output) : nullptr;
          if (!out) return false;
          double max_fanout = out->max_fanout, max_transition = out->max_transition;
          if (design_fanout_[sc] > 0 && (max_fanout <= 0 || design_fanout_[sc] < max_fanout))
            max_fanout = design_fanout_[sc];
          if (design_slew_[sc] > 0 && (max_transition <= 0 || design_slew_[sc] < max_transition))
            max_transition = design_slew_[sc];
          auto rc = rc_of(scene);
          double c_per_um = rc != snapshot_.gcells.rc.end() && !rc->second.empty() ? rc->second[0].c_per_um : 0.0;
          double cap = 0, far = 0;
          for (size_t k : members) {
            const auto& point = signals_[list[k].signal].points[0];
            int64_t stub = std::llabs(point.first - x) + std::llabs(point.second - y);
            cap += list[k].cap[sc] + c_per_um * double(stub) / double(snapshot_.header.dbu);
            far = std::max(far, list[k].far[sc]);
          }
          if (max_fanout > 0 && double(loads.size()) > max_fanout) return false;
          if (out->max_capacitance > 0 && cap > out->max_capacitance) return false;
          if (max_transition > 0 &&
              degraded_slew(worst_output_slew(*lib, output, 30.0, cap), far) > kSlewMargin * max_transition)
            return false;
        }
        return true;
      };

      struct Group {
        std::vector<size_t> members;
        int64_t x, y;  // tap point of the first member, where the buffer goes
        bool closed;   // moves a block pin, which stays with its own patch
      };
      std::vector<Group> groups;
      const int64_t reach = int64_t(kIsolationReach * double(snapshot_.header.dbu));
      for (size_t k : order) {
        int s = list[k].signal;
        int64_t cx = 0, cy = 0;
        if (signals_[s].port_read || !load_centre(s, cx, cy) || relocated(k, cx, cy) || buffer_class < 0) continue;
        int64_t x = signals_[s].points[0].first, y = signals_[s].points[0].second;
        bool moves_pins = false;
        for (const Sink& sink : signals_[s].sinks) moves_pins = moves_pins || sink.cell < 0;
        Group* home = nullptr;
        for (Group& group : groups) {
          if (moves_pins || home) break;
          if (group.closed || std::llabs(x - group.x) + std::llabs(y - group.y) > reach) continue;
          std::vector<size_t> trial = group.members;
          trial.push_back(k);
          if (buffer_fits(trial, group.x, group.y)) home = &group;
        }
        if (home) home->members.push_back(k);
        else groups.push_back({{k}, x, y, moves_pins});
      }

      for (const Group& group : groups) {
        // The first patch by name owns the buffer, so that the list adds its
        // net before another patch connects to it.
        size_t owner = group.members[0];
        for (size_t k : group.members)
          if (signals_[list[k].signal].patch < signals_[list[owner].signal].patch) owner = k;
        int s = list[owner].signal;
        for (size_t k : group.members) {
          if (k == owner) continue;
          Signal& member = signals_[list[k].signal];
          signals_[s].sinks.insert(signals_[s].sinks.end(), member.sinks.begin(), member.sinks.end());
          member.sinks.clear();
        }
        int buffer = add_buffer(s, group.x, group.y);
        cells_[buffer].at_ideal = true;
        cells_[buffer].reach_um = kIsolationReach;
        added.push_back(buffer);

        const std::string& owner_name = patches_[signals_[s].patch].name;
        std::string shared = std::to_string(group.members.size());
        for (size_t k : group.members) {
          std::string words;
          if (group.members.size() > 1)
            words = k == owner ? "one buffer for " + shared + " taps" : "on the buffer of " + owner_name;
          fixes_.push_back({patches_[signals_[list[k].signal].patch].name, "tap_buffer", name, words});
          list[k].isolated = true;
          for (double& cap : list[k].cap) cap = 0.0;
          for (double& far : list[k].far) far = 0.0;
          list[k].loads = 0;
        }
        Tap& first = list[group.members[0]];
        charge_buffer(first, buffer, 0.0);
        if (at_limit && claim_load(buffer, group.x, group.y)) first.loads = 0;
      }
      continue;
    }

    for (size_t k : order) {
      int s = list[k].signal;
      if (signals_[s].port_read) continue;
      // the buffer goes at the centre of the new loads
      int64_t cx = 0, cy = 0;
      if (!load_centre(s, cx, cy)) continue;
      int64_t root_x = signals_[s].points[0].first, root_y = signals_[s].points[0].second;
      if (relocated(k, cx, cy)) {
        if (!violates(list)) break;
        continue;
      }
      // A tap whose own wire is too long, or loads the net more than its
      // pins do, gets its buffer at the net. The buffer's net is then split
      // along its length like any patch net.
      bool at_root = early || long_branch.count(k) > 0 || list[k].wire > list[k].cap[0] - list[k].wire;
      int64_t bx = at_root ? root_x : cx, by = at_root ? root_y : cy;
      double distance = double(std::llabs(root_x - bx) + std::llabs(root_y - by)) / double(snapshot_.header.dbu);

      // Off the fanout limit, a buffer that loads the net at least as much
      // as the tap's single load mends nothing on the net, so the tap stays
      // as it is. The buffer is then held near its planned place, since a
      // spare further off brings its own wire.
      bool lightening = list[k].loads <= 1 && !long_branch.count(k) && !at_limit && library_.buffer() >= 0;
      if (lightening) {
        std::string master = master_for_load(library_.buffer(), signals_[s].sinks, bx, by, name);
        bool lighter = false;
        for (size_t sc = 0; sc < snapshot_.scenes.size() && !master.empty(); ++sc) {
          const LibertyCell* lib = corner_cell(snapshot_.scenes[sc].corner, master);
          auto rc = rc_of(snapshot_.scenes[sc]);
          double wire = rc != snapshot_.gcells.rc.end() && !rc->second.empty()
                            ? rc->second[0].c_per_um * (distance + kStubReach)
                            : 0.0;
          double pin = lib ? input_capacitance(*lib, library_.classes()[library_.buffer()].inputs[0]) : 0.0;
          if (pin + wire < list[k].cap[sc]) lighter = true;
        }
        if (!lighter) continue;
      }

      int buffer = add_buffer(s, bx, by);
      if (buffer < 0) continue;
      cells_[buffer].at_ideal = at_root;
      // a buffer that takes the load off the net is of no use far from it
      if (early) cells_[buffer].reach_um = kIsolationReach;
      if (lightening && !early) cells_[buffer].reach_um = kStubReach;
      added.push_back(buffer);
      list[k].isolated = true;
      charge_buffer(list[k], buffer, distance);
      if (at_limit && claim_load(buffer, cx, cy)) list[k].loads = 0;
      if (!violates(list)) break;
    }
  }
  if (!added.empty()) place(added);
}

int64_t Flow::master_width(const std::string& master, int gate_class) const {
  const MasterRecord* record = snapshot_.physical.master(master);
  if (record) return record->width;
  if (gate_class >= 0 && class_master_[gate_class] == master) return class_width_[gate_class];
  const LibertyCell* cell = corner_cell(snapshot_.header.setup_corner, master);
  if (!cell || snapshot_.physical.sites.empty()) return 0;
  const SiteRecord& site = snapshot_.physical.sites[0];
  double dbu = double(snapshot_.header.dbu);
  double microns = cell->area / (double(site.height) / dbu);
  return int64_t(std::ceil(microns * dbu / double(site.width))) * site.width;
}

// A buffer cell reading `input`, with a fresh output net and no loads yet
int Flow::timing_cell(int patch, int input, const std::string& master, int64_t x, int64_t y, int gate_class) {
  if (gate_class < 0) gate_class = library_.buffer();
  Cell cell;
  cell.patch = patch;
  cell.gate_class = gate_class;
  cell.timing_cell = true;
  cell.master = master;
  cell.input_pins = library_.classes()[gate_class].inputs;
  cell.output_pin = library_.classes()[gate_class].output;
  int index = int(cells_.size());
  int out = fresh_signal(patch, "eco_" + patches_[patch].name + "_b");
  signals_[out].driver = index;
  cell.inputs = {input};
  cell.output = out;
  cell.cx = x;
  cell.cy = y;
  cells_.push_back(cell);
  signals_[input].sinks.push_back({index, 0, "", ""});
  return index;
}

// A patch net must respect its driver's own limits (Liberty fanout,
// capacitance and transition, library defaults included), and the transition
// must hold at its far sinks too, after the wire's Elmore delay. A net that
// breaks them is split: its loads go to buffers sized for them, one for each
// group of a recursive bisection by place, and the driver then feeds the
// buffers. The wire term falls with about the 1.5th power of the group
// count, so the groups cut are the excess to the power 2/3.
bool Flow::check_patch_nets() {
  std::vector<int> added;
  size_t count = signals_.size();
  for (size_t s = 0; s < count; ++s) {
    const Signal& signal = signals_[s];
    if (signal.kind != Signal::Kind::fresh || signal.driver < 0 || signal.sinks.empty()) continue;
    if (patches_[signal.patch].dropped) continue;
    const Cell& driver = cells_[signal.driver];
    if (driver.master.empty()) continue;

    int groups = 1;
    int for_limits = 1;  // groups that the fanout and capacitance limits alone need
    int sinks = int(signal.sinks.size());
    for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
      const Scene& scene = snapshot_.scenes[sc];
      const LibertyCell* lib = corner_cell(scene.corner, driver.master);
      const LibertyPin* out = lib ? lib->pin(driver.output_pin) : nullptr;
      if (!out) continue;
      double max_fanout = out->max_fanout, max_transition = out->max_transition;
      if (design_fanout_[sc] > 0 && (max_fanout <= 0 || design_fanout_[sc] < max_fanout)) max_fanout = design_fanout_[sc];
      if (design_slew_[sc] > 0 && (max_transition <= 0 || design_slew_[sc] < max_transition))
        max_transition = design_slew_[sc];
      std::vector<double> delay;
      double cap = wire_tree(int(s), scene, delay);
      double far = 0;
      for (double d : delay) far = std::max(far, d);

      int need = 1;
      if (max_fanout > 0 && sinks > max_fanout) need = std::max(need, int(std::ceil(sinks / max_fanout)));
      if (out->max_capacitance > 0 && cap > out->max_capacitance)
        need = std::max(need, int(std::ceil(cap / out->max_capacitance)));
      for_limits = std::max(for_limits, need);
      if (max_transition > 0) {
        double limit = kSlewMargin * max_transition;
        double at_driver = worst_output_slew(*lib, driver.output_pin, 30.0, cap);
        double at_sink = degraded_slew(at_driver, far);
        if (at_sink > limit) need = std::max({need, 2, int(std::ceil(std::pow(at_sink / limit, 2.0 / 3.0)))});
      }
      groups = std::max(groups, need);
    }
    if (groups < 2) continue;

    // Loads gathered far from their driver gain nothing from a split, since
    // each group's buffer would still hang on the long trunk. They get a
    // repeater halfway along it instead, and a later pass halves again what
    // still misses.
    {
      std::vector<std::pair<int64_t, int64_t>> at;
      for (const Sink& sink : signal.sinks) {
        int64_t x = 0, y = 0;
        if (sink.cell >= 0) {
          x = cells_[sink.cell].cx;
          y = cells_[sink.cell].cy;
        } else if (!pin_place(sink.pin, x, y)) {
          continue;
        }
        at.push_back({x, y});
      }
      if (for_limits < 2 && at.size() == signal.sinks.size()) {
        int64_t cx = 0, cy = 0;
        for (const auto& [x, y] : at) {
          cx += x;
          cy += y;
        }
        cx /= int64_t(at.size());
        cy /= int64_t(at.size());
        int64_t radius = 0;
        for (const auto& [x, y] : at) radius = std::max<int64_t>(radius, std::llabs(x - cx) + std::llabs(y - cy));
        int64_t trunk = std::llabs(driver.cx - cx) + std::llabs(driver.cy - cy);
        if (trunk > 2 * radius) {
          int64_t mx = (driver.cx + cx) / 2, my = (driver.cy + cy) / 2;
          int buffer = add_buffer(int(s), mx, my);
          if (buffer >= 0) {
            cells_[buffer].at_ideal = true;
            added.push_back(buffer);
          }
          continue;
        }
      }
    }
    groups = std::min(groups, sinks);

    // recursive bisection of the loads by place, across the wider side
    std::vector<std::pair<int64_t, int64_t>> place_of(signal.sinks.size());
    for (size_t k = 0; k < signal.sinks.size(); ++k) {
      const Sink& sink = signal.sinks[k];
      if (sink.cell >= 0) {
        place_of[k] = {cells_[sink.cell].cx, cells_[sink.cell].cy};
      } else {
        int64_t x = 0, y = 0;
        pin_place(sink.pin, x, y);
        place_of[k] = {x, y};
      }
    }
    std::vector<std::vector<size_t>> parts;
    std::function<void(std::vector<size_t>, int)> bisect = [&](std::vector<size_t> members, int pieces) {
      if (pieces <= 1 || members.size() <= 1) {
        parts.push_back(std::move(members));
        return;
      }
      int64_t x0 = std::numeric_limits<int64_t>::max(), x1 = std::numeric_limits<int64_t>::min();
      int64_t y0 = x0, y1 = x1;
      for (size_t k : members) {
        x0 = std::min(x0, place_of[k].first);
        x1 = std::max(x1, place_of[k].first);
        y0 = std::min(y0, place_of[k].second);
        y1 = std::max(y1, place_of[k].second);
      }
      bool by_x = x1 - x0 >= y1 - y0;
      std::stable_sort(members.begin(), members.end(), [&](size_t a, size_t b) {
        auto pa = place_of[a], pb = place_of[b];
        return by_x ? std::make_pair(pa.first, pa.second) < std::make_pair(pb.first, pb.second)
                    : std::make_pair(pa.second, pa.first) < std::make_pair(pb.second, pb.first);
      });
      int left = pieces / 2;
      size_t cut = members.size() * size_t(left) / size_t(pieces);
      cut = std::max<size_t>(1, std::min(cut, members.size() - 1));
      bisect(std::vector<size_t>(members.begin(), members.begin() + cut), left);
      bisect(std::vector<size_t>(members.begin() + cut, members.end()), pieces - left);
    };
    std::vector<size_t> all(signal.sinks.size());
    for (size_t k = 0; k < all.size(); ++k) all[k] = k;
    bisect(all, groups);

    std::vector<Sink> loads = signals_[s].sinks;
    signals_[s].sinks.clear();
    for (const std::vector<size_t>& part : parts) {
      int64_t cx = 0, cy = 0;
      std::vector<Sink> members;
      for (size_t k : part) {
        cx += place_of[k].first;
        cy += place_of[k].second;
        members.push_back(loads[k]);
      }
      cx /= int64_t(part.size());
      cy /= int64_t(part.size());
      int buffer = timing_cell(signals_[s].patch, int(s), master_for_load(library_.buffer(), members, cx, cy), cx, cy);
      int output = cells_[buffer].output;
      for (const Sink& sink : members) {
        signals_[output].sinks.push_back(sink);
        if (sink.cell >= 0) cells_[sink.cell].inputs[sink.input] = output;
      }
      added.push_back(buffer);
    }
  }
  if (added.empty()) return false;
  place(added);
  drop_unplaced();
  return true;
}

// Puts a buffer between `signal` and all of its current loads
// A tap that loads a distant net too much reads instead a net of the same
// buffer tree near its loads, through a buffer or an inverter placed there,
// so the distant driver sees no new load. Returns the new cell, or -1 when
// no net of the tree is much nearer.
int Flow::relocate_tap(int signal, int64_t x, int64_t y) {
  struct Step {
    int net;
    bool inverted;
    int depth;
  };
  int start = netlist_.find_net(signals_[signal].net);
  if (start == no_id || library_.buffer() < 0 || library_.inverter() < 0) return -1;
  std::set<std::string> moving;
  for (const Sink& sink : signals_[signal].sinks)
    if (sink.cell < 0) moving.insert(sink.pin);
  auto nearest_pin = [&](int net) {
    int64_t best = std::numeric_limits<int64_t>::max();
    for (int pin : netlist_.nets[net].pins) {
      std::string path = netlist_.pin_path(pin);
      int64_t px, py;
      if (moving.count(path) || !pin_place(path, px, py)) continue;
      best = std::min<int64_t>(best, std::llabs(px - x) + std::llabs(py - y));
    }
    return best;
  };
  // A stage whose input a patch moves no longer carries the tree's signal,
  // and a net below it may even be driven by that patch.
  std::set<std::string> moved = moved_pins();
  auto single_stage = [&](int instance) {
    const LibertyCell* cell = netlist_.instances[instance].cell;
    if (!cell || (cell->kind != CellKind::buffer && cell->kind != CellKind::inverter)) return false;
    for (int pin : netlist_.instances[instance].pins)
      if (!netlist_.drives(pin) && moved.count(netlist_.pin_path(pin))) return false;
    return true;
  };
  std::vector<Step> queue = {{start, false, 0}};
  std::set<int> seen = {start};
  int chosen = no_id;
  bool chosen_inverted = false;
  int64_t chosen_distance = nearest_pin(start) / 2;
  for (size_t k = 0; k < queue.size(); ++k) {
    Step step = queue[k];
    if (step.net != start) {
      const NetRecord* record = net_record(netlist_.nets[step.net].name);
      bool frozen = record && (record->frozen() || record->kind == NetKind::reset);
      bool closed = frozen || is_port_net(step.net) || at_limit(netlist_.nets[step.net].name);
      int64_t distance = closed ? std::numeric_limits<int64_t>::max() : nearest_pin(step.net);
      if (distance < chosen_distance) {
        chosen = step.net;
        chosen_inverted = step.inverted;
        chosen_distance = distance;
      }
    }
    if (step.depth >= 6) continue;
    auto visit = [&](int next, bool flip) {
      if (next == no_id || seen.count(next) || netlist_.nets[next].constant >= 0) return;
      seen.insert(next);
      queue.push_back({next, step.inverted != flip, step.depth + 1});
    };
    int driver = netlist_.driver(step.net);
    if (driver != no_id && netlist_.pins[driver].instance != no_id && single_stage(netlist_.pins[driver].instance)) {
      int instance = netlist_.pins[driver].instance;
      bool flip = netlist_.instances[instance].cell->kind == CellKind::inverter;
      for (int pin : netlist_.instances[instance].pins)
        if (!netlist_.drives(pin)) visit(netlist_.pins[pin].net, flip);
    }
    for (int load : netlist_.loads(step.net)) {
      int instance = netlist_.pins[load].instance;
      if (instance == no_id || !single_stage(instance)) continue;
      bool flip = netlist_.instances[instance].cell->kind == CellKind::inverter;
      for (int pin : netlist_.instances[instance].pins)
        if (netlist_.drives(pin)) visit(netlist_.pins[pin].net, flip);
    }
  }
  if (chosen == no_id) return -1;

  signals_[signal].net = netlist_.nets[chosen].name;
  signals_[signal].attach_pin.clear();
  int gate_class = chosen_inverted ? library_.inverter() : library_.buffer();
  std::vector<Sink> loads = signals_[signal].sinks;
  signals_[signal].sinks.clear();
  int index = timing_cell(signals_[signal].patch, signal, master_for_load(gate_class, loads, x, y), x, y, gate_class);
  int out = cells_[index].output;
  signals_[out].sinks = loads;
  for (const Sink& sink : loads)
    if (sink.cell >= 0) cells_[sink.cell].inputs[sink.input] = out;
  return index;
}

// The master of a class with the least delay into the given sinks at the
// setup corner, their pin capacitance and the wire that spans them counted.
// A timing cell that takes a tap's loads is sized for them, as the stock
// repair would size it.
// Setup delay that `added` fF more on a block net costs the start paths
// through it at the setup corner: the driver's own added delay, and the
// worst added delay of a load's cell from the driver's slower slew.
double Flow::added_load_delay(const std::string& name, double added) const {
  const std::string& corner = snapshot_.header.setup_corner;
  int net = netlist_.find_net(name);
  int driver = net == no_id ? no_id : netlist_.driver(net);
  if (driver == no_id || netlist_.pins[driver].instance == no_id || added <= 0.0) return 0.0;
  const NetlistInstance& instance = netlist_.instances[netlist_.pins[driver].instance];
  const LibertyCell* lib = corner_cell(corner, instance.master);
  double worst = 0.0;
  for (const Scene& scene : snapshot_.scenes) {
    if (scene.corner != corner || !lib) continue;
    auto timing = scene.nets.find(name);
    if (timing == scene.nets.end()) continue;
    double load = timing->second.load_cap;
    double input_slew = 0;
    for (int pin : instance.pins) {
      if (netlist_.drives(pin)) continue;
      const PinTiming* record = snapshot_.pin_timing(scene, netlist_.pin_path(pin));
      if (record)
        for (int rf = 0; rf < 2; ++rf)
          if (!std::isnan(record->slew[rf])) input_slew = std::max(input_slew, record->slew[rf]);
    }
    const std::string& out_pin = netlist_.pins[driver].name;
    double extra = worst_arc_delay(*lib, out_pin, input_slew, load + added) -
                   worst_arc_delay(*lib, out_pin, input_slew, load);
    double slower = worst_output_slew(*lib, out_pin, input_slew, load + added) -
                    worst_output_slew(*lib, out_pin, input_slew, load);
    double behind = 0.0;
    for (int sink : netlist_.loads(net)) {
      int owner = netlist_.pins[sink].instance;
      const LibertyCell* cell = owner == no_id ? nullptr : corner_cell(corner, netlist_.instances[owner].master);
      const PinTiming* record = snapshot_.pin_timing(scene, netlist_.pin_path(sink));
      if (!cell || cell->is_sequential() || !record) continue;
      double seen_slew = 0.0;
      for (int rf = 0; rf < 2; ++rf)
        if (!std::isnan(record->slew[rf])) seen_slew = std::max(seen_slew, record->slew[rf]);
      for (int pin : netlist_.instances[owner].pins) {
        if (!netlist_.drives(pin) || netlist_.pins[pin].net == no_id) continue;
        auto out = scene.nets.find(netlist_.nets[netlist_.pins[pin].net].name);
        if (out == scene.nets.end()) continue;
        const std::string& pin_name = netlist_.pins[pin].name;
        behind = std::max(behind, worst_arc_delay(*cell, pin_name, seen_slew + slower, out->second.load_cap) -
                                      worst_arc_delay(*cell, pin_name, seen_slew, out->second.load_cap));
      }
    }
    worst = std::max(worst, extra + behind);
  }
  return worst;
}

// The fastest master of a class for its loads. A buffer that reads a block
// net is also charged what its input capacitance costs that net's paths,
// since a strong buffer's large input can slow the net more than the taps
// it takes off.
std::string Flow::master_for_load(int gate_class, const std::vector<Sink>& sinks, int64_t x, int64_t y,
                                  const std::string& tapped) const {
  const std::string& corner = snapshot_.header.setup_corner;
  double load = 0;
  int64_t x0 = x, x1 = x, y0 = y, y1 = y;
  for (const Sink& sink : sinks) {
    int64_t px = 0, py = 0;
    if (sink.cell >= 0) {
      const Cell& cell = cells_[sink.cell];
      const LibertyCell* lib = cell.master.empty() ? nullptr : corner_cell(corner, cell.master);
      if (lib) load += input_capacitance(*lib, cell.input_pins[sink.input]);
      px = cell.cx;
      py = cell.cy;
    } else {
      int pin = netlist_.find_pin(sink.pin);
      if (pin != no_id && netlist_.pins[pin].instance != no_id) {
        const LibertyCell* lib = corner_cell(corner, netlist_.instances[netlist_.pins[pin].instance].master);
        if (lib) load += input_capacitance(*lib, netlist_.pins[pin].name);
      }
      if (!pin_place(sink.pin, px, py)) continue;
    }
    x0 = std::min(x0, px);
    x1 = std::max(x1, px);
    y0 = std::min(y0, py);
    y1 = std::max(y1, py);
  }
  auto rc = snapshot_.gcells.rc.find(corner);
  if (rc != snapshot_.gcells.rc.end() && !rc->second.empty())
    load += rc->second[0].c_per_um * double((x1 - x0) + (y1 - y0)) / double(snapshot_.header.dbu);

  std::string choice = class_master_[gate_class];
  const LibertyCell* current = choice.empty() ? nullptr : corner_cell(corner, choice);
  const std::string& output = library_.classes()[gate_class].output;
  auto cost = [&](const LibertyCell& timed) {
    double delay = worst_arc_delay(timed, output, 30.0, load);
    if (!tapped.empty())
      for (const std::string& input : library_.classes()[gate_class].inputs)
        delay += added_load_delay(tapped, input_capacitance(timed, input));
    return delay;
  };
  double best = current ? cost(*current) : kInfinity;
  for (const LibertyCell* master : library_.classes()[gate_class].masters) {
    if (master->dont_use || !snapshot_.physical.master(master->name)) continue;
    const LibertyCell* timed = corner_cell(corner, master->name);
    if (!timed) continue;
    double delay = cost(*timed);
    if (delay < best - 0.5) {
      best = delay;
      choice = master->name;
    }
  }
  return choice;
}

int Flow::add_buffer(int signal, int64_t x, int64_t y) {
  if (library_.buffer() < 0) return -1;
  std::vector<Sink> loads = signals_[signal].sinks;
  signals_[signal].sinks.clear();
  const Signal& read = signals_[signal];
  std::string tapped = read.kind == Signal::Kind::block ? read.net : std::string();
  int index = timing_cell(read.patch, signal, master_for_load(library_.buffer(), loads, x, y, tapped), x, y);
  int out = cells_[index].output;
  signals_[out].sinks = loads;
  for (const Sink& sink : loads)
    if (sink.cell >= 0) cells_[sink.cell].inputs[sink.input] = out;
  return index;
}

// A spare flop's D is tied, so the timer gives it no required time. It
// borrows one from a register of the same clock tree and master, shifted by
// the difference of their clock arrivals.
bool Flow::borrow_required(const Scene& scene, const Cell& flop, PinTiming& out) const {
  const LibertyCell* cell = corner_cell(scene.corner, flop.master);
  if (!cell || cell->sequentials.empty()) return false;
  std::vector<std::string> clocks;
  parse_liberty_function(cell->sequentials[0].clocked_on, cell->name).variables(clocks);
  if (clocks.empty()) return false;
  const PinTiming* own_clock = snapshot_.pin_timing(scene, flop.instance + "/" + clocks[0]);
  int instance = netlist_.find_instance(flop.instance);
  int clock_pin = instance == no_id ? no_id : netlist_.find_pin(instance, clocks[0]);
  if (!own_clock || clock_pin == no_id || netlist_.pins[clock_pin].net == no_id) return false;
  std::string root = domain_root(netlist_, netlist_.nets[netlist_.pins[clock_pin].net].name);

  const PinTiming* best_required = nullptr;
  const PinTiming* best_clock = nullptr;
  int64_t best_distance = std::numeric_limits<int64_t>::max();
  for (const auto& [name, point] : snapshot_.registers) {
    const InstanceRecord* record = snapshot_.physical.instance(name);
    if (!record || record->master != flop.master || domain_root(netlist_, point.clock_net) != root) continue;
    const PinTiming* required = snapshot_.pin_timing(scene, name + "/" + flop.input_pins[0]);
    const PinTiming* clock = snapshot_.pin_timing(scene, name + "/" + clocks[0]);
    if (!required || !clock || std::isnan(required->max_required[0])) continue;
    int64_t distance = std::llabs(record->x - flop.cx) + std::llabs(record->y - flop.cy);
    if (distance < best_distance) {
      best_distance = distance;
      best_required = required;
      best_clock = clock;
    }
  }
  if (!best_required) return false;
  out = *best_required;
  for (int rf = 0; rf < 2; ++rf) {
    double late = own_clock->max_arrival[0] - best_clock->max_arrival[0];
    double early = own_clock->min_arrival[0] - best_clock->min_arrival[0];
    if (!std::isnan(late)) out.max_required[rf] += late;
    if (!std::isnan(early)) out.min_required[rf] += early;
  }
  return true;
}

// HOLD
// A sink short of hold at the hold corner gets a chain of the slowest buffer
// between its signal and itself, as long as the setup corner can afford it.
void Flow::mend_hold(double room_share) {
  const std::string& hold_corner = snapshot_.header.hold_corner;
  const std::string& setup_corner = snapshot_.header.setup_corner;
  if (library_.buffer() < 0) return;
  std::string output = library_.classes()[library_.buffer()].output;

  // Delay of each buffer at both corners. The slowest buffer mends most with
  // fewest cells, and a faster one where the sink's setup room cannot take it.
  struct Step {
    std::string master;
    double hold = 0, setup = 0;
  };
  std::vector<Step> steps;
  for (const LibertyCell* cell : library_.classes()[library_.buffer()].masters) {
    if (cell->dont_use) continue;
    const LibertyCell* hold_lib = corner_cell(hold_corner, cell->name);
    const LibertyCell* setup_lib = corner_cell(setup_corner, cell->name);
    if (!hold_lib || !setup_lib) continue;
    Step step{cell->name, worst_arc_delay(*hold_lib, output, 20.0, 1.0), worst_arc_delay(*setup_lib, output, 20.0, 1.0)};
    if (step.hold > 0) steps.push_back(step);
  }
  std::sort(steps.begin(), steps.end(), [](const Step& a, const Step& b) {
    return a.hold != b.hold ? a.hold > b.hold : a.master < b.master;
  });
  if (steps.empty()) return;

  std::map<std::pair<int, int>, double> need, room;
  for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
    const Scene& scene = snapshot_.scenes[sc];
    for (const SinkSlack& item : sink_slack_[sc]) {
      auto key = std::make_pair(item.signal, item.sink);
      // A patch path must not become the scene's worst hold path, since the
      // hold WNS is judged against the start's within its noise band
      double target = options_.hold_margin;
      if (scene.has_summary && std::isfinite(scene.summary.hold_wns)) target = std::max(target, scene.summary.hold_wns);
      if (scene.corner == hold_corner && item.hold < target) need[key] = std::max(need[key], target - item.hold);
      if (scene.corner == setup_corner) {
        auto found = room.find(key);
        double spare = room_share * (item.setup - options_.setup_margin);
        room[key] = found == room.end() ? spare : std::min(found->second, spare);
      }
    }
  }

  // later sinks of a signal first, so erasing keeps earlier indices valid
  std::vector<int> added;
  for (auto it = need.rbegin(); it != need.rend(); ++it) {
    auto [s, k] = it->first;
    auto afford = room.find(it->first);
    int count = 0;
    std::string master;
    double best_gain = 0;
    for (const Step& step : steps) {
      int cells = std::min(options_.hold_chain_limit, int(std::ceil(it->second / step.hold)));
      if (afford != room.end() && step.setup > 0)
        cells = std::min(cells, std::max(0, int(std::floor(afford->second / step.setup))));
      double gain = std::min(it->second, cells * step.hold);
      if (cells > 0 && gain > best_gain + 1e-9) {
        best_gain = gain;
        count = cells;
        master = step.master;
      }
    }
    if (count <= 0) continue;

    Sink sink = signals_[s].sinks[k];
    int64_t x, y;
    if (sink.cell >= 0) {
      x = cells_[sink.cell].cx;
      y = cells_[sink.cell].cy;
    } else if (!pin_place(sink.pin, x, y)) {
      continue;
    }
    signals_[s].sinks.erase(signals_[s].sinks.begin() + k);
    int current = s;
    for (int n = 0; n < count; ++n) {
      int cell = timing_cell(signals_[s].patch, current, master, x, y);
      added.push_back(cell);
      current = cells_[cell].output;
    }
    signals_[current].sinks.push_back(sink);
    if (sink.cell >= 0) cells_[sink.cell].inputs[sink.input] = current;
  }
  if (!added.empty()) place(added);
}

double Flow::sink_cap(const Sink& sink, const std::string& corner) const {
  if (sink.cell >= 0) {
    const Cell& cell = cells_[sink.cell];
    const LibertyCell* lib = cell.master.empty() ? nullptr : corner_cell(corner, cell.master);
    return lib ? input_capacitance(*lib, cell.input_pins[sink.input]) : 0.0;
  }
  int pin = netlist_.find_pin(sink.pin);
  if (pin == no_id || netlist_.pins[pin].instance == no_id) return 0.0;
  const LibertyCell* lib = corner_cell(corner, netlist_.instances[netlist_.pins[pin].instance].master);
  return lib ? input_capacitance(*lib, netlist_.pins[pin].name) : 0.0;
}

// Wire tree of a signal, node 0 at the root and one node per point. Returns
// its total capacitance and fills the Elmore delay to each point.
double Flow::wire_tree(int s, const Scene& scene, std::vector<double>& delay) const {
  double dbu = double(snapshot_.header.dbu);
  auto rc = snapshot_.gcells.rc.find(scene.corner);
  double via_r = 0;
  auto vias = snapshot_.gcells.via_rc.find(scene.corner);
  if (vias != snapshot_.gcells.via_rc.end() && !vias->second.empty()) {
    for (const auto& item : vias->second) via_r += item.second;
    via_r /= double(vias->second.size());
  }
  const Signal& signal = signals_[s];
  if (signal.points.empty()) {
    // no placed pins to route between: pin loads only
    double total_cap = 0;
    for (const Sink& sink : signal.sinks) total_cap += sink_cap(sink, scene.corner);
    delay.clear();
    return total_cap;
  }
  std::vector<WireNode> tree(signal.points.size());
  for (size_t p = 1; p < signal.points.size(); ++p) {
    tree[p].parent = signal.point_parent[p];
    int c = signal.connection.size() > p ? signal.connection[p] : -1;
    if (c >= 0 && rc != snapshot_.gcells.rc.end()) {
      const RoutePath& path = routed_.paths[c];
      double length = 0;
      for (size_t l = 0; l < path.layer_length.size() && l < rc->second.size(); ++l) {
        double um = path.layer_length[l] / dbu;
        tree[p].r += rc->second[l].r_per_um * um;
        tree[p].c += rc->second[l].c_per_um * um;
        length += um;
      }
      tree[p].r += via_r * path.vias;
      // pins in one gcell still need their Manhattan wire
      double direct = double(std::llabs(signal.points[p].first - signal.points[tree[p].parent].first) +
                             std::llabs(signal.points[p].second - signal.points[tree[p].parent].second)) / dbu;
      if (direct > length && !rc->second.empty()) {
        tree[p].r += rc->second[0].r_per_um * (direct - length);
        tree[p].c += rc->second[0].c_per_um * (direct - length);
      }
    }
  }
  // parents come before children in a Prim tree only by accident, so
  // renumber in breadth-first order
  std::vector<int> bfs = {0}, index(tree.size(), -1);
  index[0] = 0;
  for (size_t k = 0; k < bfs.size(); ++k)
    for (size_t p = 1; p < tree.size(); ++p)
      if (tree[p].parent == bfs[k] && index[p] < 0) {
        index[p] = int(bfs.size());
        bfs.push_back(int(p));
      }
  std::vector<WireNode> ordered;
  for (int p : bfs) {
    WireNode node = tree[p];
    node.parent = p == 0 ? -1 : index[tree[p].parent];
    ordered.push_back(node);
  }
  for (size_t k = 0; k < signal.sinks.size(); ++k) {
    int p = signal.sink_point.size() > k ? signal.sink_point[k] : -1;
    if (p >= 0 && index[p] >= 0) ordered[index[p]].pin += sink_cap(signal.sinks[k], scene.corner);
  }
  double total_cap = 0;
  std::vector<double> ordered_delay = elmore_delays(ordered, total_cap);
  delay.assign(tree.size(), 0.0);
  for (size_t p = 0; p < tree.size(); ++p)
    if (index[p] >= 0) delay[p] = ordered_delay[index[p]];
  return total_cap;
}

// TIMING
// Every scene is timed on its own: sources take the block's arrival at the
// tap pin (plus what the new load costs the driver), patch cells use the
// corner's tables, and sinks are checked against the block's required times.
void Flow::time_all() {
  size_t scenes = snapshot_.scenes.size();
  sink_slack_.assign(scenes, {});
  patch_setup_.assign(scenes, std::vector<double>(patches_.size(), kInfinity));
  patch_hold_.assign(scenes, std::vector<double>(patches_.size(), kInfinity));

  // cell order: drivers before loads, flops as sources
  std::vector<int> order, state(cells_.size(), 0);
  std::function<void(int)> visit = [&](int c) {
    if (state[c]) return;
    state[c] = 1;
    if (!cells_[c].flop)
      for (int s : cells_[c].inputs)
        if (s >= 0 && signals_[s].driver >= 0) visit(signals_[s].driver);
    order.push_back(c);
  };
  for (size_t c = 0; c < cells_.size(); ++c) visit(int(c));

  for (size_t sc = 0; sc < scenes; ++sc) {
    const Scene& scene = snapshot_.scenes[sc];
    std::vector<Waveform> driven(signals_.size());
    std::vector<std::vector<Waveform>> at_sink(signals_.size());
    std::vector<bool> done(signals_.size(), false);

    auto pin_cap = [&](const Sink& sink) { return sink_cap(sink, scene.corner); };
    auto wire = [&](int s, double& total_cap, std::vector<double>& delay) { total_cap = wire_tree(s, scene, delay); };

    auto spread = [&](int s, const Waveform& root) {
      const Signal& signal = signals_[s];
      double total = 0;
      std::vector<double> delay;
      wire(s, total, delay);
      at_sink[s].assign(signal.sinks.size(), Waveform());
      for (size_t k = 0; k < signal.sinks.size(); ++k) {
        int p = signal.sink_point.size() > k ? signal.sink_point[k] : -1;
        Waveform wave = root;
        double d = p >= 0 && p < int(delay.size()) ? delay[p] : 0.0;
        wave.shift(d, d);
        for (int rf = 0; rf < 2; ++rf) wave.slew[rf] = degraded_slew(root.slew[rf], d);
        at_sink[s][k] = wave;
      }
      done[s] = true;
      return total;
    };

    auto load_of = [&](int s) {
      double total = 0;
      std::vector<double> delay;
      if (signals_[s].points.empty()) {
        for (const Sink& sink : signals_[s].sinks) total += pin_cap(sink);
        return total;
      }
      wire(s, total, delay);
      return total;
    };

    // BLOCK SOURCES
    // every patch that taps a net loads the same driver
    std::map<std::string, double> net_extra;
    for (size_t s = 0; s < signals_.size(); ++s) {
      const Signal& signal = signals_[s];
      if (signal.kind != Signal::Kind::block || signal.sinks.empty() || patches_[signal.patch].dropped) continue;
      net_extra[signal.net] += load_of(int(s));
    }
    for (size_t s = 0; s < signals_.size(); ++s) {
      const Signal& signal = signals_[s];
      if (signal.kind != Signal::Kind::block || signal.sinks.empty()) continue;
      if (patches_[signal.patch].dropped) continue;
      std::string root_pin = signal.attach_pin;
      int net = netlist_.find_net(signal.net);
      int driver = net == no_id ? no_id : netlist_.driver(net);
      if (root_pin.empty() && driver != no_id) root_pin = netlist_.pin_path(driver);
      Waveform wave;
      const PinTiming* record = root_pin.empty() ? nullptr : snapshot_.pin_timing(scene, root_pin);
      if (record)
        for (int rf = 0; rf < 2; ++rf) {
          if (!std::isnan(record->max_arrival[rf])) wave.max_arrival[rf] = record->max_arrival[rf];
          if (!std::isnan(record->min_arrival[rf])) wave.min_arrival[rf] = record->min_arrival[rf];
          if (!std::isnan(record->slew[rf])) wave.slew[rf] = record->slew[rf];
        }
      // the driver pays for the new load
      auto timing = scene.nets.find(signal.net);
      if (driver != no_id && netlist_.pins[driver].instance != no_id && timing != scene.nets.end()) {
        const LibertyCell* lib = corner_cell(scene.corner, netlist_.instances[netlist_.pins[driver].instance].master);
        if (lib) {
          double base = timing->second.load_cap;
          double extra = net_extra[signal.net];
          double slew = std::max(wave.slew[0], wave.slew[1]);
          double cost = worst_arc_delay(*lib, netlist_.pins[driver].name, slew, base + extra) -
                        worst_arc_delay(*lib, netlist_.pins[driver].name, slew, base);
          wave.shift(std::max(0.0, cost), std::max(0.0, cost));
        }
      }
      driven[s] = wave;
      spread(int(s), wave);
    }

    // CELLS
    for (int c : order) {
      const Cell& cell = cells_[c];
      if (cell.output < 0 || cell.master.empty() || patches_[cell.patch].dropped) continue;
      const LibertyCell* lib = corner_cell(scene.corner, cell.master);
      Waveform out;
      double load = load_of(cell.output);
      if (lib && cell.flop) {
        // clock to output from the spare's own clock pin arrival
        Waveform clock;
        std::string clock_pin;
        if (!lib->sequentials.empty()) {
          LibertyExpr expression = parse_liberty_function(lib->sequentials[0].clocked_on, lib->name);
          std::vector<std::string> names;
          expression.variables(names);
          if (!names.empty()) clock_pin = names[0];
        }
        const PinTiming* record = clock_pin.empty() ? nullptr : snapshot_.pin_timing(scene, cell.instance + "/" + clock_pin);
        if (record)
          for (int rf = 0; rf < 2; ++rf) {
            if (!std::isnan(record->max_arrival[rf])) clock.max_arrival[rf] = record->max_arrival[rf];
            if (!std::isnan(record->min_arrival[rf])) clock.min_arrival[rf] = record->min_arrival[rf];
            if (!std::isnan(record->slew[rf])) clock.slew[rf] = record->slew[rf];
          }
        if (clock.valid()) propagate_arc(*lib, clock_pin, cell.output_pin, clock, load, out);
      } else if (lib) {
        for (size_t j = 0; j < cell.inputs.size(); ++j) {
          int s = cell.inputs[j];
          if (s < 0 || !done[s]) continue;
          const Signal& signal = signals_[s];
          for (size_t k = 0; k < signal.sinks.size(); ++k)
            if (signal.sinks[k].cell == c && signal.sinks[k].input == int(j))
              propagate_arc(*lib, cell.input_pins[j], cell.output_pin, at_sink[s][k], load, out);
        }
      }
      driven[cell.output] = out;
      spread(cell.output, out);
    }

    // SINK CHECKS
    for (size_t s = 0; s < signals_.size(); ++s) {
      if (!done[s]) continue;
      const Signal& signal = signals_[s];
      for (size_t k = 0; k < signal.sinks.size(); ++k) {
        const Sink& sink = signal.sinks[k];
        std::string pin = sink.pin;
        if (sink.cell >= 0) {
          if (!cells_[sink.cell].flop) continue;
          pin = cells_[sink.cell].instance + "/" + cells_[sink.cell].input_pins[0];
        }
        const PinTiming* required = snapshot_.pin_timing(scene, pin);
        PinTiming borrowed;
        if ((!required || std::isnan(required->max_required[0])) && sink.cell >= 0 &&
            borrow_required(scene, cells_[sink.cell], borrowed))
          required = &borrowed;
        const Waveform& wave = at_sink[s][k];
        if (!required || !wave.valid()) continue;
        double setup = kInfinity, hold = kInfinity;
        for (int rf = 0; rf < 2; ++rf) {
          if (!std::isnan(required->max_required[rf]) && std::isfinite(wave.max_arrival[rf]))
            setup = std::min(setup, required->max_required[rf] - wave.max_arrival[rf]);
          if (!std::isnan(required->min_required[rf]) && std::isfinite(wave.min_arrival[rf]))
            hold = std::min(hold, wave.min_arrival[rf] - required->min_required[rf]);
        }
        // what the last apply measured beyond this estimate
        auto correction = corrections_.find({scene.corner + " " + scene.mode, pin});
        if (correction != corrections_.end()) {
          setup += correction->second.first;
          hold += correction->second.second;
        }
        estimates_[{scene.corner + " " + scene.mode, pin}] = {setup, hold};
        sink_slack_[sc].push_back({int(s), int(k), setup, hold});
        int p = signal.patch;
        patch_setup_[sc][p] = std::min(patch_setup_[sc][p], setup);
        patch_hold_[sc][p] = std::min(patch_hold_[sc][p], hold);
      }
    }
  }
}

double Flow::worst_setup(int patch) const {
  double worst = kInfinity;
  for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc)
    if (snapshot_.scenes[sc].corner == snapshot_.header.setup_corner && sc < patch_setup_.size())
      worst = std::min(worst, patch_setup_[sc][patch]);
  return worst;
}

// A patch still short of the setup margin is placed again with four times
// the timing weight, which pulls its cells toward their pins, and keeps the
// new places only when the estimate improves.
void Flow::replace_for_setup() {
  std::vector<int> slow;
  for (size_t p = 0; p < patches_.size(); ++p)
    if (!patches_[p].dropped && worst_setup(int(p)) < options_.setup_margin) slow.push_back(int(p));
  if (slow.empty()) return;

  std::vector<double> before;
  for (int p : slow) before.push_back(worst_setup(p));
  std::vector<Cell> kept_cells = cells_;
  std::vector<Signal> kept_signals = signals_;
  RouteResult kept_route = routed_;
  auto kept_setup = patch_setup_, kept_hold = patch_hold_;
  auto kept_slack = sink_slack_;
  auto kept_estimates = estimates_;

  std::vector<int> moved;
  for (int p : slow) timing_boost_[p] = 4.0;
  for (size_t c = 0; c < cells_.size(); ++c)
    if (timing_boost_.count(cells_[c].patch)) moved.push_back(int(c));
  place(moved);
  bool placed = true;
  for (int c : moved) placed &= cells_[c].place.kind != Placement::Kind::none;
  if (placed) {
    route();
    time_all();
  }
  bool better = placed && routed_.overflow_edges <= kept_route.overflow_edges;
  for (size_t k = 0; k < slow.size() && better; ++k) better &= worst_setup(slow[k]) >= before[k];
  if (!better) {
    cells_ = kept_cells;
    signals_ = kept_signals;
    routed_ = kept_route;
    patch_setup_ = kept_setup;
    patch_hold_ = kept_hold;
    sink_slack_ = kept_slack;
    estimates_ = kept_estimates;
  } else if (!corrections_.empty()) {
    for (int p : slow) fixes_.push_back({patches_[p].name, "nearer_site", "-", "placed again with four times the timing weight"});
  }
  timing_boost_.clear();
}

Flow::Elements Flow::elements() const {
  Elements found;
  for (const Cell& cell : cells_)
    if (!patches_[cell.patch].dropped && cell.place.kind != Placement::Kind::none) {
      found.cells.emplace(cell.instance, patches_[cell.patch].name);
      if (cell.ordinal >= 0 && !cell.flop && cell.gate_class >= 0) {
        found.logic.emplace(cell.instance, std::make_pair(patches_[cell.patch].name, cell.ordinal));
        found.logic_master.emplace(cell.instance, cell.master);
      }
    }
  for (const Signal& signal : signals_) {
    if (signal.patch < 0 || patches_[signal.patch].dropped || signal.net.empty()) continue;
    if (signal.kind == Signal::Kind::block && !signal.sinks.empty()) {
      found.tapped.emplace(signal.net, patches_[signal.patch].name);
      found.tap_loads[signal.net] += int(signal.sinks.size());
    } else if (signal.kind == Signal::Kind::fresh)
      found.nets.emplace(signal.net, patches_[signal.patch].name);
  }
  return found;
}

// The master of a class with the least delay at a moderate load, of any
// drive or flavour the flow may use
std::string Flow::fastest_master(int gate_class) const {
  const std::string& corner = snapshot_.header.setup_corner;
  std::string choice;
  double best = kInfinity;
  const auto& classes = library_.classes();
  if (gate_class < 0 || gate_class >= int(classes.size())) return choice;
  for (const LibertyCell* master : classes[gate_class].masters) {
    if (master->dont_use) continue;
    const LibertyCell* timed = corner_cell(corner, master->name);
    if (!timed || master_width(master->name, gate_class) <= 0) continue;
    double delay = worst_arc_delay(*timed, classes[gate_class].output, 30.0, 4.0);
    if (delay < best - 0.1) {
      best = delay;
      choice = master->name;
    }
  }
  return choice;
}

// SETUP
// New cells on failing paths move to the fastest master of their class.
void Flow::upsize_for_setup() {
  const std::string& corner = snapshot_.header.setup_corner;
  std::set<int> slow;
  for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
    if (snapshot_.scenes[sc].corner != corner) continue;
    for (const SinkSlack& item : sink_slack_[sc])
      if (item.setup < options_.setup_margin) slow.insert(signals_[item.signal].patch);
  }
  for (Cell& cell : cells_) {
    if (!slow.count(cell.patch) || cell.place.kind != Placement::Kind::site || cell.gate_class < 0) continue;
    const LibertyCell* current = corner_cell(corner, cell.master);
    if (!current) continue;
    double best = worst_arc_delay(*current, cell.output_pin, 30.0, 4.0);
    std::string choice = cell.master;
    for (const LibertyCell* master : library_.classes()[cell.gate_class].masters) {
      const MasterRecord* record = snapshot_.physical.master(master->name);
      if (!record || record->width != cell.width || master->dont_use) continue;  // same footprint only
      const LibertyCell* timed = corner_cell(corner, master->name);
      if (!timed) continue;
      double delay = worst_arc_delay(*timed, cell.output_pin, 30.0, 4.0);
      if (delay < best - 0.1) {
        best = delay;
        choice = master->name;
      }
    }
    if (choice != cell.master && !corrections_.empty())
      fixes_.push_back({patches_[cell.patch].name, "faster_cell", cell.instance, cell.master + " to " + choice});
    cell.master = choice;
  }
}

// OUTPUT
void Flow::emit(FlowResult& result) {
  std::vector<ChangePatch> changes(patches_.size());
  std::set<std::string> used_dead;
  for (const Cell& cell : cells_)
    if (cell.place.kind == Placement::Kind::pool && cell.source == PoolCell::Source::reclaimed)
      used_dead.insert(cell.instance);

  for (size_t p = 0; p < patches_.size(); ++p) {
    PatchWork& work = patches_[p];
    ChangePatch& change = changes[p];
    change.name = work.name;
    change.targets = int(work.patch->targets.size());
    change.points = int(work.outputs_kept.size());
    change.unmapped = work.unmapped;
    if (work.dropped) {
      change.points = 0;
      continue;
    }
    for (int o : work.outputs_kept) {
      const PatchOutput& output = work.patch->outputs[o];
      result.points.push_back({work.name, output.net, output.sinks});
    }

    // Pins moved onto existing nets, one point for each net they leave
    std::set<std::string> refused;
    for (const auto& item : work.unmapped) refused.insert(item.item);
    std::map<std::string, std::vector<std::string>> moved;
    for (const PatchRewire& rewire : work.patch->rewires)
      if (!refused.count(rewire.sink)) moved[rewire.from_net].push_back(rewire.sink);
    for (auto& [net, sinks] : moved) {
      std::sort(sinks.begin(), sinks.end());
      result.points.push_back({work.name, net, sinks});
      ++change.points;
    }
  }

  auto connected_net = [&](const std::string& instance, const std::string& pin) -> std::string {
    int index = netlist_.find_instance(instance);
    if (index == no_id) return "";
    int id = netlist_.find_pin(index, pin);
    if (id == no_id || netlist_.pins[id].net == no_id) return "";
    const NetlistNet& net = netlist_.nets[netlist_.pins[id].net];
    return net.constant >= 0 ? "" : net.name;
  };

  // CELLS
  for (const Cell& cell : cells_) {
    if (patches_[cell.patch].dropped || cell.place.kind == Placement::Kind::none) continue;
    ChangePatch& change = changes[cell.patch];
    bool fresh = cell.place.kind == Placement::Kind::site;
    if (fresh) {
      change.new_cells.push_back({cell.instance, cell.master, cell.place.x, cell.place.y, cell.place.orient});
      ++result.added;
    } else if (cell.source == PoolCell::Source::reclaimed) {
      change.reclaims.push_back(cell.instance);
      ++result.reclaimed;
    } else {
      change.spares.push_back({cell.instance, cell.master});
      ++result.spare;
    }
    if (cell.timing_cell) ++result.timing;

    auto rewire = [&](const std::string& pin, int s) {
      std::string old = fresh ? "" : connected_net(cell.instance, pin);
      if (!old.empty()) change.disconnects.push_back({cell.instance + "/" + pin, old});
      if (s < 0) return;
      const Signal& signal = signals_[s];
      if (signal.kind == Signal::Kind::constant) change.reties.push_back({cell.instance + "/" + pin, signal.value ? 1 : 0});
      else change.connects.push_back({cell.instance + "/" + pin, signal.net});
    };
    for (size_t j = 0; j < cell.input_pins.size(); ++j) rewire(cell.input_pins[j], cell.inputs[j]);
    rewire(cell.output_pin, cell.output);

    if (cell.flop) {
      const PatchRegister& reg = patches_[cell.patch].patch->registers[cell.reg];
      change.registers.push_back({cell.instance, reg.revised_name, cell.storage_inverted});
    }
  }

  // NETS AND MOVED SINKS
  for (const Signal& signal : signals_) {
    if (signal.patch < 0 || patches_[signal.patch].dropped) continue;
    ChangePatch& change = changes[signal.patch];
    bool has_pins = !signal.sinks.empty() || signal.driver >= 0;
    if (signal.kind == Signal::Kind::fresh && has_pins) change.new_nets.push_back(signal.net);
    for (const Sink& sink : signal.sinks) {
      if (sink.cell >= 0) continue;
      change.disconnects.push_back({sink.pin, sink.from_net});
      if (signal.kind == Signal::Kind::constant) change.reties.push_back({sink.pin, signal.value ? 1 : 0});
      else change.connects.push_back({sink.pin, signal.net});
    }
  }

  // UNUSED DEAD CELLS
  // They leave the netlist's function alone, so their inputs are tied and
  // their outputs freed; they cost nothing and are not counted.
  std::set<std::string> reclaimed = used_dead;
  for (const PoolCell& item : pool_.cells) {
    if (item.source != PoolCell::Source::reclaimed || used_dead.count(item.instance) || !dead_.count(item.instance))
      continue;
    auto owner = dead_owner_.find(item.instance);
    if (owner == dead_owner_.end() || patches_[owner->second].dropped) continue;
    ChangePatch& change = changes[owner->second];
    change.reclaims.push_back(item.instance);
    int index = netlist_.find_instance(item.instance);
    for (int pin : netlist_.instances[index].pins) {
      const NetlistPin& each = netlist_.pins[pin];
      if (each.net == no_id || netlist_.nets[each.net].constant >= 0) continue;
      std::string path = netlist_.pin_path(pin);
      if (netlist_.drives(pin)) change.disconnects.push_back({path, netlist_.nets[each.net].name});
      else change.reties.push_back({path, 0});
    }
    reclaimed.insert(item.instance);
  }

  // DEAD READERS OF RECLAIMED CELLS
  // A dead cell that the pool refused (a flop, a cell of several outputs)
  // stays in place, so each input whose driver was reclaimed is tied.
  for (const std::string& name : dead_) {
    auto owner = dead_owner_.find(name);
    int index = netlist_.find_instance(name);
    if (reclaimed.count(name) || index == no_id || owner == dead_owner_.end() || patches_[owner->second].dropped)
      continue;
    const NetlistInstance& reader = netlist_.instances[index];
    for (int pin : reader.pins) {
      const NetlistPin& each = netlist_.pins[pin];
      if (netlist_.drives(pin) || each.net == no_id || netlist_.nets[each.net].constant >= 0) continue;
      int driver = netlist_.driver(each.net);
      if (driver == no_id || netlist_.pins[driver].instance == no_id ||
          !reclaimed.count(netlist_.instances[netlist_.pins[driver].instance].name))
        continue;
      changes[owner->second].reties.push_back({netlist_.pin_path(pin), idle_value(reader.cell, each.name)});
    }
  }

  // PAIRING RECORDS
  // pairings of registers that the block does not hold yet (new registers
  // before mapping) are replaced by the records of the spare flops above
  if (!changes.empty())
    for (const PatchSet::Pairing& pairing : in_.patches->pairings) {
      if (netlist_.find_instance(pairing.block_instance) == no_id) continue;
      size_t home = 0;
      for (size_t p = 0; p < patches_.size(); ++p)
        if (std::find(patches_[p].patch->targets.begin(), patches_[p].patch->targets.end(), pairing.revised_name) !=
            patches_[p].patch->targets.end()) {
          home = p;
          break;
        }
      changes[home].registers.push_back({pairing.block_instance, pairing.revised_name, pairing.complement});
    }

  // REPORT PIECES
  for (size_t sc = 0; sc < snapshot_.scenes.size(); ++sc) {
    const Scene& scene = snapshot_.scenes[sc];
    for (size_t p = 0; p < patches_.size(); ++p) {
      if (patches_[p].dropped) continue;
      if (!patch_setup_.empty() && std::isfinite(patch_setup_[sc][p]))
        result.slacks.push_back({patches_[p].name, scene.corner, scene.mode, false, patch_setup_[sc][p]});
      if (!patch_hold_.empty() && std::isfinite(patch_hold_[sc][p]))
        result.slacks.push_back({patches_[p].name, scene.corner, scene.mode, true, patch_hold_[sc][p]});
    }
  }
  const RouteResult& shown = blocked_.blockers.empty() ? routed_ : blocked_;
  for (const RouteBlocker& blocker : shown.blockers)
    result.blockers.push_back({snapshot_.gcells.layers[blocker.layer].name, blocker.ix, blocker.iy, blocker.capacity,
                               blocker.usage, blocker.demand, blocker.cause, shown.lower_bound});
  for (size_t p = 0; p < patches_.size(); ++p)
    for (const auto& item : changes[p].unmapped) result.unmapped.push_back({patches_[p].name, item.item, item.reason});
  // nets that a traced endpoint's coupling names, owned by the first patch
  // that routes them
  for (const std::string& net : spacing_nets_) {
    int owner = -1;
    for (const Signal& signal : signals_) {
      if (signal.net != net || patches_[signal.patch].dropped) continue;
      if (signal.kind == Signal::Kind::block && signal.sinks.empty()) continue;
      if (owner < 0 || patches_[signal.patch].name < patches_[owner].name) owner = signal.patch;
    }
    if (owner < 0) continue;
    changes[owner].spacings.push_back(net);
    fixes_.push_back({patches_[owner].name, "spacing", net, "routed with twice the minimum spacing"});
  }
  // a cell made new is faster when its master differs, and only placed
  // again when it is the same
  for (const Cell& cell : cells_) {
    if (!cell.site_only || patches_[cell.patch].dropped || cell.place.kind != Placement::Kind::site) continue;
    const std::string& was = site_cells_.at({patches_[cell.patch].name, cell.ordinal});
    if (was == cell.master)
      fixes_.push_back({patches_[cell.patch].name, "nearer_site", cell.instance, "a new cell placed again"});
    else
      fixes_.push_back({patches_[cell.patch].name, "faster_cell", cell.instance, "a new " + cell.master + " in place of " + was});
  }
  result.fixes = fixes_;

  // ROUTES OF THE PATCH NETS
  std::vector<std::vector<int>> groups;
  for (const Signal& signal : signals_) {
    if (signal.patch < 0 || patches_[signal.patch].dropped || signal.points.empty()) continue;
    std::vector<int> group;
    for (int c : signal.connection)
      if (c >= 0) group.push_back(c);
    if (group.empty()) continue;
    NetRoute route;
    route.patch = patches_[signal.patch].name;
    route.net = signal.net;
    route.ix = snapshot_.gcells.column(signal.points[0].first);
    route.iy = snapshot_.gcells.row(signal.points[0].second);
    result.routes.push_back(route);
    groups.push_back(group);
  }
  RouteGrid route_grid(snapshot_.gcells, limits_);
  std::vector<std::vector<EdgeUse>> edges = group_edges(route_grid, routed_, groups);
  for (size_t g = 0; g < groups.size(); ++g) result.routes[g].edges = edges[g];
  result.lower_bound = shown.lower_bound;
  result.overflow_edges = shown.overflow_edges;
  result.connections = int(connections_.size());
  result.patches = changes;
}

// A dropped patch leaves every item it kept unmapped, with one reason
void Flow::drop_patch(int p, const std::string& reason) {
  PatchWork& work = patches_[p];
  if (work.dropped) return;
  work.dropped = true;
  for (int o : work.outputs_kept) work.unmapped.push_back({work.patch->outputs[o].net, reason});
  for (size_t r = 0; r < work.register_cell.size(); ++r)
    if (work.register_cell[r] >= 0) work.unmapped.push_back({work.patch->registers[r].revised_name, reason});
  for (const PatchRewire& rewire : work.patch->rewires) work.unmapped.push_back({rewire.sink, reason});
  work.outputs_kept.clear();

  // patches that read one of its nets (a shared tap buffer) go with it
  for (const Cell& cell : cells_) {
    if (patches_[cell.patch].dropped) continue;
    for (int s : cell.inputs)
      if (s >= 0 && signals_[s].patch == p && signals_[s].kind == Signal::Kind::fresh) {
        drop_patch(cell.patch, "reads a tap buffer of " + work.name + ", which is unmapped");
        break;
      }
  }
}

void Flow::drop_unplaced() {
  for (const Cell& cell : cells_)
    if (cell.place.kind == Placement::Kind::none)
      drop_patch(cell.patch, cell.place.reason.empty() ? "no place for a patch cell" : cell.place.reason);
}

FlowResult Flow::run() {
  prepare_library();

  // patches in name order, dead cells to the first patch that lists them
  std::vector<const Patch*> order;
  for (const Patch& patch : in_.patches->patches) order.push_back(&patch);
  std::sort(order.begin(), order.end(), [](const Patch* a, const Patch* b) { return a->name < b->name; });
  patches_.resize(order.size());
  for (size_t p = 0; p < order.size(); ++p) {
    patches_[p].patch = order[p];
    patches_[p].name = order[p]->name;
    for (const std::string& dead : order[p]->dead_cells)
      if (dead_owner_.emplace(dead, int(p)).second) patches_[p].owned_dead.insert(dead);
  }
  for (size_t i = 0; i < pool_.cells.size(); ++i)
    if (pool_.cells[i].source == PoolCell::Source::reclaimed) pool_.cells[i].owner_patch = dead_owner_[pool_.cells[i].instance];
  for (PatchWork& work : patches_) build_patch(work);
  std::vector<int> ordinal(patches_.size(), 0);
  for (Cell& cell : cells_) cell.ordinal = ordinal[cell.patch]++;
  for (Cell& cell : cells_)
    if (!cell.flop && cell.gate_class >= 0 && site_cells_.count({patches_[cell.patch].name, cell.ordinal})) {
      std::string master = fastest_master(cell.gate_class);
      if (master.empty()) continue;
      cell.site_only = true;
      cell.master = master;
    }
  refresh_dead();

  // PLACE AND ROUTE, MOVING CELLS AWAY FROM OVERFLOW
  std::vector<int> all(cells_.size());
  for (size_t c = 0; c < cells_.size(); ++c) all[c] = int(c);
  initial_congestion();
  place(all);
  route();
  std::vector<Cell> best_cells = cells_;
  RouteResult best_route = routed_;
  for (int round = 1; round < options_.congestion_rounds && !routed_.fits(); ++round) {
    const GcellGrid& grid = snapshot_.gcells;
    for (const RouteBlocker& blocker : routed_.blockers)
      for (int dy = -1; dy <= 1; ++dy)
        for (int dx = -1; dx <= 1; ++dx) {
          int ix = blocker.ix + dx, iy = blocker.iy + dy;
          if (ix < 0 || iy < 0 || ix >= grid.count_x || iy >= grid.count_y) continue;
          congestion_[size_t(iy) * grid.count_x + ix] += 50.0 * double(blocker.demand);
        }
    // A cut-off connection fits nowhere on the far side of its cut, however
    // crowded the near side is.
    if (std::isinf(routed_.lower_bound)) steer_regions();
    place(all);
    route();
    if (routed_.overflow_edges < best_route.overflow_edges) {
      best_cells = cells_;
      best_route = routed_;
    }
  }
  cells_ = best_cells;
  routed_ = best_route;

  // Patches whose nets still overflow after the rounds above found no
  // assignment that fits; they are left unmapped and the blockers reported.
  if (!routed_.fits()) {
    blocked_ = routed_;
    char bound[32];
    std::snprintf(bound, sizeof(bound), std::isinf(routed_.lower_bound) ? "%.0f" : "%.3f", routed_.lower_bound);
    std::string reason = "patch nets do not fit the routing capacity left, " +
                         std::to_string(routed_.overflow_edges) + " gcell edges over, lower bound on congestion " +
                         bound + " (see blocker records)";
    std::set<int> crowded;
    for (size_t c = 0; c < connections_.size(); ++c)
      if (routed_.connection_overflow[c] > 0) crowded.insert(signals_[connection_signal_[c]].patch);
    for (int p : crowded) drop_patch(p, reason);
  }

  drop_unplaced();

  // cells that dropped patches kept alive leave the pool
  refresh_dead();
  std::vector<int> evicted;
  for (size_t c = 0; c < cells_.size(); ++c)
    if (!patches_[cells_[c].patch].dropped && cells_[c].place.kind == Placement::Kind::pool &&
        pool_off_[cells_[c].place.pool])
      evicted.push_back(int(c));
  if (!evicted.empty()) {
    for (int c : evicted) cells_[c].place = Placement();
    place(evicted);
    drop_unplaced();
  }

  // LIMITS, TIMING, HOLD
  check_taps();
  route();
  for (int pass = 0; pass < 3 && check_patch_nets(); ++pass) route();
  time_all();
  replace_for_setup();
  upsize_for_setup();
  route();
  time_all();
  // spare buffers may be faster than the delay cell the count assumed, so
  // hold is mended again on the retimed patch
  // A pass whose delay cells take a patch below the setup margin (the step
  // estimate leaves out their wire and load) is undone and tried again with
  // half the setup room.
  double room_share = 1.0;
  for (int pass = 0, tries = 0; pass < 3 && tries < 6; ++tries) {
    size_t before = cells_.size();
    std::vector<double> setup_before(patches_.size());
    for (size_t p = 0; p < patches_.size(); ++p) setup_before[p] = worst_setup(int(p));
    std::vector<Cell> kept_cells = cells_;
    std::vector<Signal> kept_signals = signals_;
    RouteResult kept_route = routed_;
    auto kept_setup = patch_setup_, kept_hold = patch_hold_;
    auto kept_slack = sink_slack_;
    auto kept_estimates = estimates_;
    mend_hold(room_share);
    if (cells_.size() == before) break;
    route();
    time_all();
    bool hurt = false;
    for (size_t p = 0; p < patches_.size(); ++p) {
      if (patches_[p].dropped) continue;
      double was = setup_before[p], now = worst_setup(int(p));
      if (was >= options_.setup_margin ? now < options_.setup_margin : now < was - 0.5) hurt = true;
    }
    if (hurt) {
      cells_ = kept_cells;
      signals_ = kept_signals;
      routed_ = kept_route;
      patch_setup_ = kept_setup;
      patch_hold_ = kept_hold;
      sink_slack_ = kept_slack;
      estimates_ = kept_estimates;
      room_share /= 2;
      continue;
    }
    ++pass;
  }

  FlowResult result;
  emit(result);
  return result;
}

}  // namespace

// MEASURED ROUNDS
// The same inputs map the same way, so pass k, given what rounds 1..k
// measured, repeats the list of round k+1. Each round's gap between
// measurement and estimate at a patch sink is added to that sink's
// correction. With a trace, each endpoint that entered the loop is put down
// to the patch element on its worst path: a patch cell or patch sink takes
// the endpoint's deficit, a tapped block net has its taps buffered at the net
// or moved, and a routed net that couples onto the path is routed apart.
// Without a trace, a failing endpoint behind patch sinks passes its deficit
// to them, and any other one gives every tapped driver extra margin.
namespace {

struct LoopState {
  std::map<SinkKey, std::pair<double, double>> corrections;
  double collateral = 0;
  std::set<std::string> isolate, spacing, balanced;
  std::set<std::string> restructure;  // patches to try from a balanced AIG
  std::map<std::string, std::string> retarget;  // repeater leaf -> root, for taps
  std::map<std::pair<std::string, int>, std::string> site_cells;  // logic cells on traced paths
  std::vector<ReportData::Fix> fixes;
  std::vector<ReportData::Attribution> attributions;
};

// Coupling under this is left alone, since rerouting alone moves that much
constexpr double kCouplingFloor = 0.1;  // fF

// The net at the top of a chain of buffers above `net`, stopping below a
// clock, reset or dont-touch net
std::string repeater_root(const FlowInputs& inputs, const std::string& net) {
  const Netlist& netlist = *inputs.netlist;
  std::string current = net;
  for (int depth = 0; depth < 8; ++depth) {
    int id = netlist.find_net(current);
    int driver = id == no_id ? no_id : netlist.driver(id);
    if (driver == no_id || netlist.pins[driver].instance == no_id) break;
    const NetlistInstance& instance = netlist.instances[netlist.pins[driver].instance];
    if (!instance.cell || instance.cell->kind != CellKind::buffer) break;
    std::string above;
    for (int pin : instance.pins)
      if (!netlist.drives(pin) && netlist.pins[pin].net != no_id) above = netlist.nets[netlist.pins[pin].net].name;
    if (above.empty()) break;
    const NetRecord* record = inputs.snapshot->net(above);
    if (!record || record->frozen() || record->kind == NetKind::reset || netlist.nets[netlist.find_net(above)].constant >= 0)
      break;
    current = above;
  }
  return current;
}

void learn_round(const FlowInputs& inputs, const Flow& pass, const FlowResult& mapped,
                 const std::map<std::string, std::vector<MeasuredSlack>>& measured, const RoundTrace* trace,
                 LoopState& state) {
  const Netlist& netlist = *inputs.netlist;
  const auto& estimates = pass.estimates();

  // measured gap at every patch sink
  std::map<SinkKey, std::pair<double, double>> gap;
  for (const auto& [pin, items] : measured)
    for (const MeasuredSlack& item : items)
      for (const Scene& scene : inputs.snapshot->scenes) {
        if (!item.corner.empty() && (item.corner != scene.corner || item.mode != scene.mode)) continue;
        SinkKey key{scene.corner + " " + scene.mode, pin};
        auto estimate = estimates.find(key);
        if (estimate == estimates.end()) continue;
        auto& delta = gap[key];
        if (!std::isnan(item.setup)) delta.first = std::min(delta.first, item.setup - estimate->second.first);
        if (!std::isnan(item.hold)) delta.second = std::min(delta.second, item.hold - estimate->second.second);
      }
  auto add_gap = [&](const SinkKey& key, double setup, double hold) {
    auto& delta = state.corrections[key];
    delta.first += setup;
    delta.second += hold;
  };
  for (const auto& [key, delta] : gap) add_gap(key, delta.first, delta.second);

  if (!trace) {
    // Patch sinks in the combinational fan-in of an endpoint, a few levels deep
    auto sinks_behind = [&](const std::string& endpoint, const std::string& scene) {
      std::vector<std::string> found;
      int pin = netlist.find_pin(endpoint);
      if (pin == no_id || netlist.pins[pin].net == no_id) return found;
      std::vector<int> nets{netlist.pins[pin].net};
      std::set<int> seen(nets.begin(), nets.end());
      for (int level = 0; level < 12 && !nets.empty(); ++level) {
        std::vector<int> next;
        for (int net : nets) {
          int driver = netlist.driver(net);
          if (driver == no_id || netlist.pins[driver].instance == no_id) continue;
          const NetlistInstance& instance = netlist.instances[netlist.pins[driver].instance];
          if (!instance.cell || instance.cell->kind == CellKind::flop || instance.cell->kind == CellKind::latch) continue;
          for (int input : instance.pins) {
            if (netlist.drives(input) || netlist.pins[input].net == no_id) continue;
            std::string path = netlist.pin_path(input);
            if (estimates.count({scene, path})) found.push_back(path);
            if (seen.insert(netlist.pins[input].net).second) next.push_back(netlist.pins[input].net);
          }
        }
        nets.swap(next);
      }
      return found;
    };
    for (const auto& [pin, items] : measured)
      for (const MeasuredSlack& item : items)
        for (const Scene& scene : inputs.snapshot->scenes) {
          if (!item.corner.empty() && (item.corner != scene.corner || item.mode != scene.mode)) continue;
          std::string scene_name = scene.corner + " " + scene.mode;
          if (estimates.count({scene_name, pin})) continue;
          bool failing_setup = !std::isnan(item.setup) && item.setup < 0;
          bool failing_hold = !std::isnan(item.hold) && item.hold < 0;
          if (!failing_setup && !failing_hold) continue;
          std::vector<std::string> behind = sinks_behind(pin, scene_name);
          for (const std::string& sink : behind) {
            const auto& guess = estimates.at({scene_name, sink});
            const auto& known = state.corrections[{scene_name, sink}];
            if (failing_setup) add_gap({scene_name, sink}, std::min(0.0, item.setup - guess.first - known.first), 0);
            if (failing_hold) add_gap({scene_name, sink}, 0, std::min(0.0, item.hold - guess.second - known.second));
          }
          if (behind.empty() && failing_setup) state.collateral = std::max(state.collateral, -item.setup);
        }
    return;
  }

  // ATTRIBUTION OF TRACED ENDPOINTS
  Flow::Elements elements = pass.elements();
  auto net_of_pin = [&](const std::string& pin) -> std::string {
    int id = netlist.find_pin(pin);
    if (id == no_id || netlist.pins[id].net == no_id) return "";
    return netlist.nets[netlist.pins[id].net].name;
  };
  auto instance_of = [](const std::string& pin) {
    size_t slash = pin.rfind('/');
    return slash == std::string::npos ? std::string() : pin.substr(0, slash);
  };
  std::map<std::string, std::vector<const TraceCoupling*>> coupled;  // "corner victim"
  for (const TraceCoupling& item : trace->couplings)
    if (item.cap >= kCouplingFloor) coupled[item.corner + " " + item.victim].push_back(&item);

  for (const TraceEndpoint& endpoint : trace->endpoints) {
    if (endpoint.kind == "excused") continue;
    std::string scene_name = endpoint.corner + " " + endpoint.mode;
    double deficit = endpoint.slack;
    if (endpoint.kind == "lost") {
      auto band = trace->band.find(scene_name + (endpoint.hold ? " hold" : " setup"));
      double width = band == trace->band.end() ? 0.0 : band->second;
      deficit = endpoint.slack - (endpoint.start_slack - width);
    }
    deficit = std::min(deficit, 0.0);
    ReportData::Attribution found{endpoint.corner, endpoint.mode, endpoint.name, endpoint.hold ? "hold" : "setup",
                                  "none", ""};

    // patch path: the last patch sink on the path, or the endpoint itself
    std::string sink;
    std::string patch_cell;
    for (const std::string& pin : endpoint.path) {
      if (estimates.count({scene_name, pin})) sink = pin;
      std::string instance = instance_of(pin);
      if (!instance.empty() && elements.cells.count(instance)) patch_cell = instance;
    }
    if (estimates.count({scene_name, endpoint.name})) sink = endpoint.name;
    if (!sink.empty() || !patch_cell.empty()) {
      found.kind = "patch";
      found.element = patch_cell.empty() ? sink : patch_cell;
      if (!sink.empty()) {
        // the sink's own measured gap is counted above; what is left is the
        // part of the deficit that lies beyond it
        double measured_gap = endpoint.hold ? gap[{scene_name, sink}].second : gap[{scene_name, sink}].first;
        double extra = std::min(0.0, deficit - measured_gap);
        if (endpoint.hold) add_gap({scene_name, sink}, 0, extra);
        else add_gap({scene_name, sink}, extra, 0);
        // The mapper acts on the setup and hold corners alone, so a deficit
        // seen at another corner is asked of them too.
        const SnapshotHeader& header = inputs.snapshot->header;
        const std::string& acting = endpoint.hold ? header.hold_corner : header.setup_corner;
        if (endpoint.corner != acting && deficit < 0) {
          SinkKey there{acting + " " + endpoint.mode, sink};
          if (estimates.count(there)) {
            const auto& known = state.corrections[there];
            double slack = estimates.at(there).first + known.first, hold = estimates.at(there).second + known.second;
            if (endpoint.hold) add_gap(there, 0, std::min(0.0, deficit - hold));
            else add_gap(there, std::min(0.0, deficit - slack), 0);
          }
        }
      }
      if (!patch_cell.empty() && !endpoint.hold && !state.balanced.count(elements.cells.at(patch_cell)))
        state.restructure.insert(elements.cells.at(patch_cell));
      // a logic cell on the path, spare or new, becomes a new cell of the
      // fastest master of its function
      if (!endpoint.hold)
        for (const std::string& pin : endpoint.path) {
          auto cell = elements.logic.find(instance_of(pin));
          if (cell != elements.logic.end())
            state.site_cells.emplace(cell->second, elements.logic_master.at(cell->first));
        }
      // A patch input on a repeater leaf of the path reads the tree's root,
      // which arrives a stage or more earlier.
      if (!endpoint.hold)
        for (const std::string& pin : endpoint.path) {
          std::string leaf = net_of_pin(pin);
          auto owner = elements.tapped.find(leaf);
          if (leaf.empty() || owner == elements.tapped.end() || state.retarget.count(leaf)) continue;
          std::string root = repeater_root(inputs, leaf);
          if (root == leaf) continue;
          state.retarget[leaf] = root;
          state.fixes.push_back({owner->second, "tap_moved", leaf, "to the repeater root " + root});
        }
      // A tapped net of the path that carries more patch loads than start
      // loads slows its start driver too, so its taps are buffered at the net.
      if (!endpoint.hold)
        for (const std::string& pin : endpoint.path) {
          std::string net = net_of_pin(pin);
          auto loads = elements.tap_loads.find(net);
          if (net.empty() || loads == elements.tap_loads.end() || state.isolate.count(net) || state.retarget.count(net))
            continue;
          int id = netlist.find_net(net);
          if (id == no_id) continue;
          int own = 0;
          for (int member : netlist.nets[id].pins)
            if (!netlist.drives(member)) ++own;
          if (loads->second > own) state.isolate.insert(net);
        }
    }

    // tap: a net on the path that a patch loads. Every such net is
    // buffered, since the path pays for the load of each.
    if (found.kind == "none")
      for (const std::string& pin : endpoint.path) {
        std::string net = net_of_pin(pin);
        if (net.empty() || !elements.tapped.count(net)) continue;
        if (found.kind == "none") {
          found.kind = "tap";
          found.element = net;
        }
        state.isolate.insert(net);
      }

    // coupling: a routed net beside a net of the path
    if (found.kind == "none") {
      const TraceCoupling* worst = nullptr;
      for (const std::string& pin : endpoint.path) {
        std::string net = net_of_pin(pin);
        auto items = coupled.find(endpoint.corner + " " + net);
        if (net.empty() || items == coupled.end()) continue;
        for (const TraceCoupling* item : items->second)
          if (!worst || item->cap > worst->cap) worst = item;
      }
      if (worst) {
        found.kind = "coupling";
        found.element = worst->aggressor;
        state.spacing.insert(worst->aggressor);
      }
    }
    state.attributions.push_back(found);
  }
}

int cells_of(const FlowResult& result) { return result.spare + result.reclaimed + result.added; }

double patch_worst_setup(const FlowResult& result, const std::string& patch, const std::string& corner) {
  double worst = std::numeric_limits<double>::infinity();
  for (const ReportData::Slack& slack : result.slacks)
    if (slack.patch == patch && !slack.hold && slack.corner == corner) worst = std::min(worst, slack.estimate);
  return worst;
}

FlowResult run_pass(const FlowInputs& inputs, const FlowOptions& options, const LoopState& state,
                    const std::set<std::string>& balanced, Flow::Elements* elements = nullptr,
                    std::map<SinkKey, std::pair<double, double>>* estimates = nullptr) {
  FlowOptions pass_options = options;
  pass_options.measured.clear();
  pass_options.traces.clear();
  pass_options.balanced = balanced;
  Flow pass(inputs, pass_options);
  pass.correct(state.corrections, state.collateral);
  pass.isolate(state.isolate, state.spacing);
  pass.retarget(state.retarget);
  pass.to_sites(state.site_cells);
  FlowResult result = pass.run();
  if (elements) *elements = pass.elements();
  if (estimates) *estimates = pass.estimates();
  return result;
}

// A patch that a traced setup path runs through is tried from a balanced
// AIG, and keeps that cover only when its corrected estimate gains over a
// picosecond, as in the first mapping.
void decide_restructure(const FlowInputs& inputs, const FlowOptions& options, LoopState& state) {
  if (state.restructure.empty()) return;
  const std::string& corner = inputs.snapshot->header.setup_corner;
  std::set<std::string> trial = state.balanced;
  trial.insert(state.restructure.begin(), state.restructure.end());
  FlowResult without = run_pass(inputs, options, state, state.balanced);
  FlowResult with = run_pass(inputs, options, state, trial);
  for (const std::string& name : state.restructure)
    if (patch_worst_setup(with, name, corner) > patch_worst_setup(without, name, corner) + 1.0)
      state.balanced.insert(name);
  state.restructure.clear();
}

FlowResult run_rounds(const FlowInputs& inputs, const FlowOptions& options) {
  if (options.measured.empty()) {
    Flow flow(inputs, options);
    return flow.run();
  }
  if (!options.traces.empty() && options.traces.size() != options.measured.size())
    throw InputError("give one trace for every measured round, or none");

  LoopState state;
  state.balanced = options.balanced;
  FlowResult previous;
  for (size_t round = 0; round < options.measured.size(); ++round) {
    // pass `round` repeats the list that round `round + 1` measured
    FlowOptions pass_options = options;
    pass_options.measured.clear();
    pass_options.traces.clear();
    pass_options.balanced = state.balanced;
    Flow pass(inputs, pass_options);
    pass.correct(state.corrections, state.collateral);
    pass.isolate(state.isolate, state.spacing);
    pass.retarget(state.retarget);
    pass.to_sites(state.site_cells);
    previous = pass.run();
    state.attributions.clear();
    learn_round(inputs, pass, previous, options.measured[round],
                options.traces.empty() ? nullptr : &options.traces[round], state);
    decide_restructure(inputs, options, state);
  }

  FlowResult result = run_pass(inputs, options, state, state.balanced);
  for (const std::string& name : state.balanced)
    if (!options.balanced.count(name)) result.fixes.push_back({name, "restructure", "-", "mapped from a balanced AIG"});
  result.fixes.insert(result.fixes.end(), state.fixes.begin(), state.fixes.end());

  // A round may not take a list within the cell limit over it. The list of
  // the last round then stands, and the fixes are reported as declined.
  int limit = options.cell_limit;
  if (limit >= 0 && cells_of(previous) <= limit && cells_of(result) > limit) {
    FlowResult kept = previous;
    for (const ReportData::Fix& fix : result.fixes)
      kept.declined.push_back({fix.patch, fix.kind, cells_of(result), limit, fix.item + " " + fix.words});
    kept.attributions = state.attributions;
    return kept;
  }
  result.attributions = state.attributions;
  return result;
}

double worst_setup_of(const FlowResult& result, const std::string& patch, const std::string& corner) {
  double worst = std::numeric_limits<double>::infinity();
  for (const ReportData::Slack& slack : result.slacks)
    if (slack.patch == patch && !slack.hold && slack.corner == corner) worst = std::min(worst, slack.estimate);
  return worst;
}

}  // namespace

// DEPTH
// A patch that the estimate leaves short of the setup margin is mapped again
// from a balanced AIG, since a copied ripple chain keeps the depth that the
// revision's synthesis gave it. The balanced cover is kept only when it
// raises the worst estimate of every such patch. The choice is made on the
// estimate alone, so a measured pass repeats the cover that was applied.
FlowResult run_flow(const FlowInputs& inputs, const FlowOptions& options) {
  if (!inputs.snapshot || !inputs.netlist || !inputs.patches) throw std::runtime_error("run_flow needs its inputs");
  FlowOptions plain = options;
  plain.measured.clear();
  FlowResult base;
  {
    Flow flow(inputs, plain);
    base = flow.run();
  }
  const std::string& corner = inputs.snapshot->header.setup_corner;
  std::set<std::string> slow;
  for (const ChangePatch& patch : base.patches)
    if (!options.balanced.count(patch.name) && worst_setup_of(base, patch.name, corner) < options.setup_margin)
      slow.insert(patch.name);
  FlowOptions chosen = options;
  FlowResult tried;
  if (!slow.empty()) {
    FlowOptions trial = plain;
    trial.balanced.insert(slow.begin(), slow.end());
    Flow flow(inputs, trial);
    tried = flow.run();
    bool better = true;
    for (const std::string& name : slow)
      better &= worst_setup_of(tried, name, corner) > worst_setup_of(base, name, corner) + 1.0;
    if (better) chosen.balanced = trial.balanced;
    else slow.clear();
  }
  if (!chosen.measured.empty()) return run_rounds(inputs, chosen);
  return slow.empty() ? base : tried;
}

}  // namespace eco
