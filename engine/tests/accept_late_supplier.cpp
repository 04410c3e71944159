#include "accept_tap_single.h"

using namespace accept;

namespace {

const std::string kLate = "late_n";
const std::string kTarget = "t_q$_DFF_P_";
const int kRounds = 64;

struct Expectation {
  std::string name;
  std::string point_net;  // net now at the point
  PinRef sink;            // the point's only sink
  bool late = false;      // late_n arrives later than the sink can take
  bool copy = false;      // the patch builds the revised logic in place of reading late_n
  bool exact = true;      // late_n carries the revision's whole next state of t_q
  std::string frozen;     // dont-touch net that the revision's cone reads
};

std::string ps(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.1f ps", value);
  return text;
}

// Setup corner records of timing.txt: latest arrival and worst slack of
// each pin over its edges, and the driver pin of each net
struct SetupTiming {
  std::string corner;
  std::map<std::string, double> arrival;
  std::map<std::string, double> slack;
  std::map<std::string, std::string> driver;
};

SetupTiming read_setup_timing(const Snapshot& snapshot) {
  std::string corner;
  for (const auto& line : lines_of(snapshot.header_text)) {
    Words words = split(line);
    if (words.size() == 2 && words[0] == "setup_corner") corner = words[1];
  }
  if (corner.empty()) throw Fatal("header.txt names no setup corner");
  SetupTiming timing;
  timing.corner = corner;
  bool in_corner = false, seen = false;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) {
      in_corner = words[1] == corner;
      seen = seen || in_corner;
    } else if (in_corner && words[0] == "pin" && words.size() == 8) {
      double arrival = 0, required = 0;
      if (!is_number(words[3], &arrival)) continue;
      auto latest = timing.arrival.find(words[1]);
      timing.arrival[words[1]] = latest == timing.arrival.end() ? arrival : std::max(latest->second, arrival);
      if (!is_number(words[5], &required)) continue;
      auto worst = timing.slack.find(words[1]);
      double slack = required - arrival;
      timing.slack[words[1]] = worst == timing.slack.end() ? slack : std::min(worst->second, slack);
    } else if (in_corner && words[0] == "net" && words.size() == 8) {
      timing.driver[words[1]] = words[2];
    }
  }
  if (!seen) throw Fatal("timing.txt has no scene of the setup corner " + corner);
  return timing;
}

double driver_arrival(const SetupTiming& timing, const std::string& net) {
  auto driver = timing.driver.find(net);
  if (driver == timing.driver.end()) throw Fatal("timing.txt has no net record of " + net);
  auto arrival = timing.arrival.find(driver->second);
  if (arrival == timing.arrival.end()) throw Fatal("timing.txt gives no arrival at " + driver->second);
  return arrival->second;
}

double pin_slack(const SetupTiming& timing, const std::string& pin) {
  auto slack = timing.slack.find(pin);
  if (slack == timing.slack.end()) throw Fatal("timing.txt gives no setup slack at " + pin);
  return slack->second;
}

// Setup slack of an endpoint record at the corner, the worst of its modes
double endpoint_slack(const Snapshot& snapshot, const std::string& corner, const std::string& name) {
  std::string scene;
  double worst = 1e30;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) scene = words[1];
    double value = 0;
    if (scene == corner && words[0] == "endpoint" && words.size() == 4 && words[1] == name &&
        is_number(words[2], &value))
      worst = std::min(worst, value);
  }
  if (worst > 1e29) throw Fatal("timing.txt has no endpoint record of " + name + " in corner " + corner);
  return worst;
}

// Values of nets over the simulation rounds, with each netlist's registers
// bound by name
using Signature = std::vector<uint64_t>;

std::map<std::string, Signature> net_signatures(const Netlist& netlist, const Library& library) {
  Simulator simulator(netlist, library, name_bindings(netlist, library));
  std::map<std::string, Signature> signatures;
  for (int round = 0; round < kRounds; ++round) {
    simulator.start(round);
    for (const auto& [net, drivers] : simulator.links().drivers) signatures[net].push_back(simulator.net(net));
  }
  if (!simulator.problems().empty()) throw Fatal("netlist does not simulate: " + *simulator.problems().begin());
  return signatures;
}

const Signature& signature_of(const std::map<std::string, Signature>& signatures, const std::string& net) {
  auto found = signatures.find(net);
  if (found == signatures.end()) throw Fatal("no driven net " + net);
  return found->second;
}

// Block nets that carry a signature or its complement
std::set<std::string> nets_like(const std::map<std::string, Signature>& block, const Signature& wanted) {
  std::set<std::string> nets;
  for (const auto& [net, values] : block) {
    bool same = true, inverse = true;
    for (int round = 0; round < kRounds; ++round) {
      same = same && values[round] == wanted[round];
      inverse = inverse && values[round] == ~wanted[round];
    }
    if (same || inverse) nets.insert(net);
  }
  return nets;
}

// Combinational fan-in of a net: its cells, its nets, and the nets where it
// stops (registers and ports)
struct Cone {
  std::set<std::string> cells;
  std::set<std::string> nets;
  std::set<std::string> leaves;
};

Cone cone_of(const Netlist& netlist, const Library& library, const std::string& start) {
  Connectivity links = connectivity(netlist, library);
  Cone cone;
  std::vector<std::string> frontier{start};
  while (!frontier.empty()) {
    std::string net = frontier.back();
    frontier.pop_back();
    if (is_constant(net) || !cone.nets.insert(net).second) continue;
    auto drivers = links.drivers.find(net);
    if (drivers == links.drivers.end() || drivers->second.empty()) throw Fatal("net " + net + " has no driver");
    const PinRef& driver = drivers->second.front();
    if (driver.instance.empty()) {
      cone.leaves.insert(net);
      continue;
    }
    const Instance& instance = netlist.instances.at(driver.instance);
    const LibCell& cell = cell_of(library, instance);
    if (!cell.combinational()) {
      cone.leaves.insert(net);
      continue;
    }
    cone.cells.insert(driver.instance);
    for (const auto& [pin, input] : instance.pins)
      if (!cell.is_output(pin)) frontier.push_back(input);
  }
  return cone;
}

std::string net_at(const Netlist& netlist, const PinRef& pin) {
  auto instance = netlist.instances.find(pin.instance);
  if (instance == netlist.instances.end() || !instance->second.pins.count(pin.pin)) return "";
  return instance->second.pins.at(pin.pin);
}

// The engine log's line for the point, "NET (N sinks) <- SUPPLIER, C cells"
std::string search_line(const fs::path& log, const std::string& point_net) {
  if (!fs::is_regular_file(log)) return "no log";
  for (const auto& line : lines_of(read_file(log))) {
    Words words = split(line);
    if (words.size() > 3 && words[0] == point_net && contains(line, "<-")) return join(words);
  }
  return "no search line for " + point_net;
}

bool proof_passed(const fs::path& log, std::string& line) {
  line = "no proof line";
  if (!fs::is_regular_file(log)) return false;
  for (const auto& text : lines_of(read_file(log)))
    if (text.rfind("proof:", 0) == 0) line = text;
  return contains(line, " 0 failed, 0 undecided");
}

// check_outputs holds every slack estimate non-negative, and a late net
// that is used for want of a copy must give a negative setup estimate. Such
// a run is checked by its replay, and its estimate on its own.
Context run_late(Suite& suite, const fs::path& scratch, const std::string& name, const fs::path& log) {
  Context context;
  context.name = name;
  context.input = prepare(name, scratch);
  context.snapshot = load_snapshot(context.input.snapshot);
  context.revised = load_netlist(context.input.revised, context.snapshot.library);
  context.run = run_engine(context.input, scratch / name, {"--log", log.string()});
  suite.check(!context.run.timed_out, "engine finishes within its time limit");
  suite.check(context.run.exit_code == 0, "engine exits with code 0");
  context.outputs = read_outputs(context.run.out);
  if (!suite.check(context.outputs.present, "engine writes changes.eco and report.txt")) return context;
  context.patched = apply_changes(context.snapshot, context.revised, context.outputs.changes);
  suite.check(context.patched.violations.empty(),
              "change list replays on the block without breaking a rule" +
                  (context.patched.violations.empty() ? "" : ": " + join(context.patched.violations, 0, "; ")));
  return context;
}

void check_case(Suite& suite, const fs::path& scratch, const Expectation& expect) {
  const std::string label = expect.name + ": ";
  fs::path log = scratch / (expect.name + ".log");
  bool used_late = expect.late && !expect.copy;
  Context context = used_late ? run_late(suite, scratch, expect.name, log)
                              : run_case(suite, scratch, expect.name, "revised.v", {"--log", log.string()},
                                         expect.name);
  const Netlist& block = context.snapshot.netlist;
  const Library& library = context.snapshot.library;

  // CASE
  suite.check(differing_registers(context) == std::set<std::string>{kTarget},
              "case " + label + "the revision changes t_q only");
  Connectivity before = connectivity(block, library);
  suite.check(before.sinks[expect.point_net] == std::vector<PinRef>{expect.sink},
              "case " + label + expect.point_net + " has the one sink " + expect.sink.text());

  auto block_values = net_signatures(block, library);
  auto revised_values = net_signatures(context.revised, library);
  std::string revised_next = net_at(context.revised, {kTarget, "D"});
  if (expect.exact) {
    std::set<std::string> carriers = nets_like(block_values, signature_of(revised_values, revised_next));
    suite.check(carriers == std::set<std::string>{kLate},
                "case " + label + "late_n is the only block net with t_q's revised next state (" +
                    join(Words(carriers.begin(), carriers.end()), 0, ", ") + ")");
  } else {
    const Signature& late = signature_of(block_values, kLate);
    const Signature& wanted = signature_of(revised_values, "_ab_");
    const Signature& select = signature_of(block_values, "c_qn");
    bool agrees = true, differs = false;
    for (int round = 0; round < kRounds; ++round) {
      agrees = agrees && ((late[round] ^ wanted[round]) & select[round]) == 0;
      differs = differs || (late[round] ^ wanted[round]) != 0;
    }
    suite.check(agrees && differs, "case " + label + "late_n equals a XOR b where c_qn is set, and only there");
    std::set<std::string> carriers = nets_like(block_values, wanted);
    suite.check(carriers.empty(), "case " + label + "no block net carries a XOR b, so a patch must build it" +
                                      (carriers.empty() ? "" : " (" + join(Words(carriers.begin(), carriers.end()),
                                                                            0, ", ") + ")"));
  }

  // The rule: late_n's arrival may exceed the point net's by the sink's
  // setup slack less 5 ps
  SetupTiming timing = read_setup_timing(context.snapshot);
  double now = driver_arrival(timing, expect.point_net);
  double then = driver_arrival(timing, kLate);
  double room = pin_slack(timing, expect.sink.text());
  double excess = then - now - (room - 5.0);
  std::string numbers = "late_n at " + ps(then) + ", " + expect.point_net + " at " + ps(now) + ", " +
                        expect.sink.text() + " slack " + ps(room);
  if (expect.late)
    suite.check(excess > 0, "case " + label + "late_n is too late for the point (" + numbers + ")");
  else
    suite.check(excess <= 0, "case " + label + "late_n is in time for the point (" + numbers + ")");

  // The revision's next state of t_q is a short cone from early registers
  Cone revised_cone = cone_of(context.revised, library, revised_next);
  Words early_leaves;
  bool early = !revised_cone.leaves.empty();
  for (const auto& leaf : revised_cone.leaves) {
    double arrival = driver_arrival(timing, leaf);
    early = early && arrival < now;
    early_leaves.push_back(leaf + " " + ps(arrival));
  }
  suite.check(early, "case " + label + "every input of the revised cone arrives before " + expect.point_net + " (" +
                         join(early_leaves, 0, ", ") + ")");
  size_t most = expect.exact ? 2 : 6;
  suite.check(revised_cone.cells.size() <= most, "case " + label + "the revised cone has " +
                                                     std::to_string(revised_cone.cells.size()) + " cells, at most " +
                                                     std::to_string(most));
  if (!expect.frozen.empty()) {
    auto flags = context.snapshot.net_flags.find(expect.frozen);
    suite.check(flags != context.snapshot.net_flags.end() && flags->second.count("dont_touch"),
                "case " + label + expect.frozen + " is dont-touch");
    suite.check(revised_cone.leaves.count(expect.frozen) > 0,
                "case " + label + "the revised cone reads " + expect.frozen);
    std::set<std::string> same = nets_like(block_values, signature_of(block_values, expect.frozen));
    suite.check(same == std::set<std::string>{expect.frozen},
                "case " + label + "no other block net carries " + expect.frozen + " in either phase (" +
                    join(Words(same.begin(), same.end()), 0, ", ") + ")");
  }
  if (!context.outputs.present) return;

  // RESULT
  check_names(suite, targets_of(context.outputs), {kTarget}, label + "t_q is the only target");
  suite.check(of_kind(context.outputs.changes, "unmapped").empty(), label + "no item is left unmapped");
  std::string proof;
  bool passed = proof_passed(log, proof);
  suite.check(passed, label + "the log shows the proof passed (" + proof + ")");

  std::string choice = search_line(log, expect.point_net);
  Words onto_late;
  for (const auto& words : of_kind(context.outputs.changes, "connect"))
    if (words.size() == 4 && words[3] == kLate) onto_late.push_back(words[2]);
  Connectivity after = connectivity(context.patched.netlist, library);
  std::set<PinRef> old_loads(before.sinks[kLate].begin(), before.sinks[kLate].end());
  Words new_loads;
  for (const auto& pin : after.sinks[kLate])
    if (!old_loads.count(pin)) new_loads.push_back(pin.text());

  // Nets of late_n's cone that are late for the point by the same measure
  Cone late_cone = cone_of(block, library, kLate);
  std::set<std::string> late_nets;
  for (const auto& net : late_cone.nets)
    if (driver_arrival(timing, net) - now > room - 5.0) late_nets.insert(net);
  Cone patched_cone = cone_of(context.patched.netlist, library, net_at(context.patched.netlist, expect.sink));
  Words read_late;
  for (const auto& net : patched_cone.nets)
    if (late_nets.count(net)) read_late.push_back(net);
  long cells = cells_total(context.outputs);

  if (expect.copy) {
    suite.check(onto_late.empty(), label + "the change list connects nothing to late_n (" +
                                       (onto_late.empty() ? choice : join(onto_late, 0, ", ") + "; " + choice) + ")");
    suite.check(new_loads.empty(), label + "late_n gets no new load" +
                                       (new_loads.empty() ? "" : " (" + join(new_loads, 0, ", ") + ")"));
    suite.check(read_late.empty(), label + "the logic in front of " + expect.sink.text() +
                                       " reads no net of late_n's cone that is late for the point" +
                                       (read_late.empty() ? "" : " (" + join(read_late, 0, ", ") + ")"));
    bool from_registers = patched_cone.leaves.count("a_qn") && patched_cone.leaves.count("b_qn");
    suite.check(from_registers, label + "the logic in front of " + expect.sink.text() + " reads a_qn and b_qn");
    suite.check(cells >= 1, label + "the patch takes the copied gates (" + std::to_string(cells) + " cells)");
  } else {
    // late_n's only start load has the start's setup WNS as its slack, so
    // the floor asks for a buffer, and one beside the sink with the same
    // wire loads late_n less, its input being smaller.
    const Snapshot& snapshot = context.snapshot;
    Model model = read_model(snapshot);
    tap_single::Reach reach = tap_single::reach(model, context, kLate, expect.sink);
    double wns = tap_floor::start_wns(snapshot, model.corner);
    auto costs = tap_floor::tap_costs(model, snapshot, kLate, reach.straight - reach.start);
    Words losses;
    bool below = !costs.empty();
    for (const auto& cost : costs) {
      double slack = endpoint_slack(snapshot, model.corner, cost.load);
      below = below && std::fabs(slack - wns) < 0.05 && cost.total() > 0.5;
      losses.push_back(cost.load + " with " + fixed(slack) + " ps of setup slack loses " + fixed(cost.driver) +
                       " ps in the driver, for " + fixed(cost.added, 2) + " fF on " + fixed(cost.start_cap, 2) + " fF");
    }
    suite.check(below, "case " + label + "late_n's only load is a register whose setup slack is the start's WNS of " +
                           fixed(wns) + " ps, so straight on late_n " + expect.sink.text() + " takes it below (" +
                           join(losses, 0, "; ") + ")");
    auto [lightest, lightest_pin] = tap_single::lightest_buffer(snapshot, model);
    suite.check(lightest_pin < reach.load_pin,
                "case " + label + "the lightest buffer the block offers, " + short_name(lightest) +
                    ", has an input of " + fixed(lightest_pin, 3) + " fF against " + fixed(reach.load_pin, 3) +
                    " fF at " + expect.sink.text() + ", so with the same wire it loads late_n less");

    Words chain(reach.chain.repeaters.begin(), reach.chain.repeaters.end());
    bool one = reach.reaches && chain.size() == 1;
    suite.check(one, label + expect.sink.text() + " reads late_n through one taken buffer (buffers: " +
                         (chain.empty() ? "none" : join(chain, 0, ", ")) + "; source " + reach.chain.source_net +
                         "; " + choice + ")");
    std::string buffer_input;
    Words fed;
    if (one) {
      const Instance& buffer = context.patched.netlist.instances.at(reach.buffer);
      buffer_input = reach.buffer + "/" + tap_single::input_pin_of(library, buffer);
      for (const auto& [pin, net] : buffer.pins)
        if (cell_of(library, buffer).is_output(pin))
          for (const auto& sink : after.sinks[net]) fed.push_back(sink.text());
    }
    suite.check(one && onto_late == Words{buffer_input},
                label + "the change list connects the buffer's input to late_n and nothing else (" +
                    (onto_late.empty() ? "nothing" : join(onto_late, 0, ", ")) + ")");
    suite.check(fed == Words{expect.sink.text()}, label + "the buffer drives " + expect.sink.text() + " alone (" +
                                                      (fed.empty() ? "nothing" : join(fed, 0, ", ")) + ")");
    long timing = tap_floor::timing_cells(context.outputs);
    suite.check(cells == 1 && timing == 1, label + "the patch takes one cell, the buffer, counted as a timing " +
                                               "cell (" + std::to_string(cells) + " cells, " +
                                               std::to_string(timing) + " timing)");
    suite.check(one && reach.listed < reach.straight,
                label + "the buffer with its stub loads late_n less than " + expect.sink.text() + " would (" +
                    reach.describe() + ")");
  }
  if (used_late) {
    const std::string& setup_corner = timing.corner;
    Words estimates;
    bool negative = false;
    for (const auto& words : of_kind(context.outputs.report, "slack")) {
      double value = 0;
      if (words.size() != 6 || words[2] != setup_corner || words[4] != "setup" || !is_number(words[5], &value))
        continue;
      estimates.push_back(words[5]);
      negative = negative || value < 0;
    }
    suite.check(negative, label + "the report's setup estimate at " + setup_corner + " is negative, as late_n is "
                                  "used anyway (" + join(estimates, 0, ", ") + ")");
  }
  check_equivalent(suite, context);
}

}  // namespace

int main() {
  return run("accept_late_supplier", [](Suite& suite, const fs::path& scratch) {
    const PinRef chain{"hold9", "A"};
    check_case(suite, scratch, {"late_supplier", "_t_next_", chain, true, true, true, ""});
    check_case(suite, scratch, {"late_supplier_two_cycle", "_t_next_", chain, false, false, true, ""});
    check_case(suite, scratch, {"late_supplier_frozen", "_t_next_", chain, true, false, true, "c_qn"});
    check_case(suite, scratch, {"late_supplier_mux", "_de_", {"_41_", "A"}, true, true, false, ""});

    // The two variants keep the block and differ from it in one record
    // file each: the two-cycle check in timing.txt, the dont-touch flag in
    // nets.txt.
    auto text = [](const std::string& name, const std::string& file) {
      return read_file(case_dir(name) / "snapshot" / file);
    };
    for (const std::string variant : {"late_supplier_two_cycle", "late_supplier_frozen"}) {
      bool same = text(variant, "netlist.v") == text("late_supplier", "netlist.v") &&
                  text(variant, "physical.txt") == text("late_supplier", "physical.txt") &&
                  read_file(case_dir(variant) / "revised.v") == read_file(case_dir("late_supplier") / "revised.v");
      suite.check(same, "case " + variant + ": block, placement and revision are those of late_supplier");
    }
    suite.check(text("late_supplier_frozen", "timing.txt") == text("late_supplier", "timing.txt"),
                "case late_supplier_frozen: timing.txt is that of late_supplier");
    suite.check(text("late_supplier_two_cycle", "nets.txt") == text("late_supplier", "nets.txt"),
                "case late_supplier_two_cycle: nets.txt is that of late_supplier");
  });
}
