#include "accept_support.h"

using namespace accept;

namespace {

// max arrival, min arrival, max required, min required and slew of one edge
using Times = std::array<double, 5>;

struct Timing {
  std::map<std::string, std::map<std::string, std::map<std::string, Times>>> pins;  // scene, pin, edge
  std::map<std::string, std::map<std::string, Words>> nets;                          // scene, net
  std::vector<std::string> scenes;
};

Timing read_timing(const fs::path& path) {
  Timing timing;
  std::string scene;
  for (const auto& words : records(path)) {
    if (words[0] == "scene" && words.size() == 3) {
      scene = words[1] + " " + words[2];
      timing.scenes.push_back(scene);
    } else if (words[0] == "pin" && words.size() == 8) {
      Times times{};
      for (int i = 0; i < 5; ++i)
        if (!is_number(words[3 + i], &times[i])) times[i] = std::nan("");
      timing.pins[scene][words[1]][words[2]] = times;
    } else if (words[0] == "net" && words.size() == 8) {
      timing.nets[scene][words[1]] = words;
    }
  }
  return timing;
}

const std::map<std::string, Times>& edges_of(const Timing& timing, const std::string& scene, const std::string& pin) {
  auto in_scene = timing.pins.find(scene);
  if (in_scene == timing.pins.end() || !in_scene->second.count(pin) || in_scene->second.at(pin).size() != 2)
    throw Fatal("timing.txt has no rise and fall records of " + pin + " in scene " + scene);
  for (const auto& [edge, times] : in_scene->second.at(pin))
    for (double value : times)
      if (std::isnan(value)) throw Fatal("timing.txt gives no time for " + pin + " " + edge + " in scene " + scene);
  return in_scene->second.at(pin);
}

double worst_setup(const Timing& timing, const std::string& scene, const std::string& pin) {
  double worst = 1e30;
  for (const auto& [edge, t] : edges_of(timing, scene, pin)) worst = std::min(worst, t[2] - t[0]);
  return worst;
}

double worst_hold(const Timing& timing, const std::string& scene, const std::string& pin) {
  double worst = 1e30;
  for (const auto& [edge, t] : edges_of(timing, scene, pin)) worst = std::min(worst, t[1] - t[3]);
  return worst;
}

double pick(const Timing& timing, const std::string& scene, const std::string& pin, int field, bool largest) {
  double value = largest ? -1e30 : 1e30;
  for (const auto& [edge, t] : edges_of(timing, scene, pin))
    value = largest ? std::max(value, t[field]) : std::min(value, t[field]);
  return value;
}

std::string ps(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f", value);
  return text;
}

// Nets in the combinational fan-in of a pin, up to registers, macros and ports.
std::set<std::string> fanin_nets(const Netlist& netlist, const Library& library, const PinRef& sink) {
  Connectivity links = connectivity(netlist, library);
  std::set<std::string> seen;
  std::vector<std::string> frontier{netlist.instances.at(sink.instance).pins.at(sink.pin)};
  while (!frontier.empty()) {
    std::string net = frontier.back();
    frontier.pop_back();
    if (is_constant(net) || !seen.insert(net).second) continue;
    for (const auto& driver : links.drivers[net]) {
      if (driver.instance.empty()) continue;
      const Instance& instance = netlist.instances.at(driver.instance);
      if (!cell_of(library, instance).combinational()) continue;
      for (const auto& [pin, input] : instance.pins)
        if (!cell_of(library, instance).is_output(pin)) frontier.push_back(input);
    }
  }
  return seen;
}

}  // namespace

int main() {
  return run("accept_equal_slack_taps", [](Suite& suite, const fs::path& scratch) {
    const std::string late = "_04_", early = "_05_";
    const std::string late_pin = "_20_/Y", early_pin = "_21_/Y", sink_pin = "hold13/A";
    Context context = run_case(suite, scratch, "equal_slack_taps");
    suite.check(differing_registers(context) == std::set<std::string>{"t_q$_DFF_P_"},
                "case: the revision changes t_q only, which now needs a XOR b");

    // CASE: A TIE IN SLACK, NOT IN ARRIVAL
    Timing timing = read_timing(context.snapshot.folder / "timing.txt");
    suite.check(timing.scenes.size() == 2, "case: timing.txt holds the slow and fast scenes of mode func");
    for (const auto& scene : timing.scenes) {
      double setup_late = worst_setup(timing, scene, late_pin), setup_early = worst_setup(timing, scene, early_pin);
      double hold_late = worst_hold(timing, scene, late_pin), hold_early = worst_hold(timing, scene, early_pin);
      suite.check(setup_late == setup_early, "case " + scene + ": both taps have worst setup slack " +
                                                 ps(setup_early) + " (late " + ps(setup_late) + ")");
      suite.check(hold_late == hold_early, "case " + scene + ": both taps have worst hold slack " + ps(hold_early) +
                                               " (late " + ps(hold_late) + ")");
      double spread = pick(timing, scene, late_pin, 0, false) - pick(timing, scene, early_pin, 0, true);
      suite.check(spread >= 100.0, "case " + scene + ": the late tap arrives " + ps(spread) + " ps after the early one");
      const auto& nets = timing.nets[scene];
      bool same = nets.count(late) && nets.count(early);
      if (same)
        for (size_t field = 3; field < 8; ++field) same = same && nets.at(late)[field] == nets.at(early)[field];
      suite.check(same, "case " + scene + ": both tap nets have the same load, fanout and limits");
      bool alike = context.snapshot.netlist.instances.at("_20_").master ==
                   context.snapshot.netlist.instances.at("_21_").master;
      for (const std::string edge : {"r", "f"})
        alike = alike && edges_of(timing, scene, late_pin).at(edge)[4] == edges_of(timing, scene, early_pin).at(edge)[4];
      suite.check(alike, "case " + scene + ": both taps are driven by the same cell with the same slew");
    }
    const std::string setup_scene = "slow func", hold_scene = "fast func";
    double required = pick(timing, setup_scene, sink_pin, 2, false);
    double early_arrival = pick(timing, setup_scene, early_pin, 0, false);
    double late_arrival = pick(timing, setup_scene, late_pin, 0, false);
    suite.check(required - late_arrival < 0.0, "case: even a patch of no delay from the late tap misses " + sink_pin +
                                                   " (" + ps(required - late_arrival) + " ps)");
    suite.check(required - early_arrival >= 100.0,
                "case: the early tap leaves " + ps(required - early_arrival) + " ps to " + sink_pin);
    if (!context.outputs.present) return;

    // TAP CHOICE
    check_names(suite, targets_of(context.outputs), {"t_q$_DFF_P_"}, "t_q is the only target");
    Words onto_early, onto_late;
    for (const auto& words : of_kind(context.outputs.changes, "connect")) {
      if (words.size() == 4 && words[3] == early) onto_early.push_back(join(words));
      if (words.size() == 4 && words[3] == late) onto_late.push_back(join(words));
    }
    suite.check(!onto_early.empty(), "change list connects the patch to the early tap " + early);
    suite.check(onto_late.empty(), "change list connects nothing to the late tap " + late +
                                       (onto_late.empty() ? "" : ": " + onto_late.front()));
    std::set<std::string> cone = fanin_nets(context.patched.netlist, context.snapshot.library, {"hold13", "A"});
    suite.check(cone.count(early) && !cone.count(late), "the logic in front of " + sink_pin +
                                                            " reads the early tap and not the late one");

    // Only the chain input may move, as the chain belongs to t_q.
    std::vector<std::string> broken;
    for (const auto& [instance, words] : touched(context.outputs)) {
      bool chain = instance == "hold13" || instance == "hold14" || instance == "t_q$_DFF_P_";
      if (chain && !(words[0] != "retie" && words[2] == sink_pin)) broken.push_back(join(words));
    }
    suite.check(broken.empty(), "patch meets the hold chain of t_q at its input" +
                                    (broken.empty() ? "" : ": " + broken.front()));

    // SLACK ESTIMATES
    // A patch path is timed from the source's arrival to the sink's
    // required time, so the setup estimate from the early tap lies below
    // required minus arrival (the patch has delay) and above the tap's own
    // slack, which a one-gate patch cannot use up.
    std::string patch;
    for (const auto& words : of_kind(context.outputs.changes, "patch"))
      if (words.size() > 1) patch = words[1];
    double setup = 0, hold = 0;
    bool have_setup = false, have_hold = false;
    for (const auto& words : of_kind(context.outputs.report, "slack")) {
      if (words.size() != 6 || words[1] != patch || words[3] != "func") continue;
      if (words[2] == "slow" && words[4] == "setup") have_setup = is_number(words[5], &setup);
      if (words[2] == "fast" && words[4] == "hold") have_hold = is_number(words[5], &hold);
    }
    double best_room = pick(timing, setup_scene, sink_pin, 2, true) - early_arrival;
    double tap_slack = -1e30;
    for (const auto& [edge, t] : edges_of(timing, setup_scene, early_pin)) tap_slack = std::max(tap_slack, t[2] - t[0]);
    if (suite.check(have_setup, "report gives the setup estimate of patch " + patch + " at slow func")) {
      suite.check(setup < best_room, "setup estimate " + ps(setup) + " is below required minus early arrival " +
                                         ps(best_room));
      suite.check(setup > tap_slack, "setup estimate " + ps(setup) + " is above the tap's own slack " +
                                         ps(tap_slack) + ", so it is timed from the tap's arrival");
    }
    // Hold is timed the same way from the earliest source of the patch.
    Connectivity before = connectivity(context.snapshot.netlist, context.snapshot.library);
    std::set<std::string> patch_cells = context.patched.used_spares;
    patch_cells.insert(context.patched.added_cells.begin(), context.patched.added_cells.end());
    patch_cells.insert(context.patched.reclaimed.begin(), context.patched.reclaimed.end());
    double earliest = 1e30;
    Words sources;
    for (const auto& name : patch_cells) {
      const Instance& instance = context.patched.netlist.instances.at(name);
      for (const auto& [pin, net] : instance.pins) {
        if (cell_of(context.snapshot.library, instance).is_output(pin) || !before.drivers.count(net)) continue;
        const PinRef& driver = before.drivers.at(net).front();
        if (driver.instance.empty() || patch_cells.count(driver.instance)) continue;
        earliest = std::min(earliest, pick(timing, hold_scene, driver.text(), 1, false));
        sources.push_back(net);
      }
    }
    double hold_floor = earliest - pick(timing, hold_scene, sink_pin, 3, true);
    if (suite.check(have_hold, "report gives the hold estimate of patch " + patch + " at fast func") &&
        suite.check(!sources.empty(), "patch reads block nets (" + join(sources, 0, ", ") + ")"))
      suite.check(hold >= hold_floor - 0.0005, "hold estimate " + ps(hold) + " is at least the earliest source's "
                                               "minimum arrival minus minimum required " + ps(hold_floor));

    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");
    check_equivalent(suite, context);
  });
}
