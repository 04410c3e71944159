#include "accept_slew.h"

using namespace accept;

namespace {

const int kBits = 8;
const int kFar = 4;
const std::vector<std::string> kTree = {"en_qn", "en_l", "en", "en_leaf_near", "en_leaf_far"};
const std::string kFarLeaf = "en_leaf_far";
const std::string kFarLeafBuffer = "en_leaf_far_buf";

std::string bank_gate(int bit) {
  char name[16];
  std::snprintf(name, sizeof name, "_2%02d_", bit);
  return name;
}

std::string far_gate(int bit) {
  char name[16];
  std::snprintf(name, sizeof name, "_3%02d_", bit);
  return name;
}

std::set<std::string> bank_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kBits; ++bit) names.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
  return names;
}

std::set<std::string> far_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kFar; ++bit) names.insert("far_q[" + std::to_string(bit) + "]$_DFF_P_");
  return names;
}

std::string net_of(const Netlist& netlist, const std::string& instance, const std::string& pin) {
  auto found = netlist.instances.find(instance);
  if (found == netlist.instances.end()) return "";
  auto net = found->second.pins.find(pin);
  return net == found->second.pins.end() ? "" : net->second;
}

// TREE BELOW A MOVED STAGE
// Block buffers and inverters whose input pin the list takes off its net
std::set<std::string> moved_stages(const Snapshot& snapshot, const std::vector<Words>& changes) {
  std::set<std::string> stages;
  for (const auto& words : of_kind(changes, "disconnect")) {
    if (words.size() != 4) continue;
    auto [instance, pin] = split_pin(words[2]);
    auto found = snapshot.netlist.instances.find(instance);
    if (found == snapshot.netlist.instances.end() || !is_repeater(snapshot.library, found->second)) continue;
    if (!cell_of(snapshot.library, found->second).is_output(pin)) stages.insert(instance);
  }
  return stages;
}

// Output nets of the stages and every net below them through the start
// block's buffers and inverters
std::set<std::string> nets_below(const Snapshot& snapshot, const std::set<std::string>& stages) {
  const Netlist& start = snapshot.netlist;
  const Library& library = snapshot.library;
  Connectivity links = connectivity(start, library);
  std::set<std::string> below;
  std::vector<std::string> frontier;
  auto output_of = [&](const Instance& instance) {
    const LibCell& cell = cell_of(library, instance);
    for (const auto& [pin, net] : instance.pins)
      if (cell.is_output(pin) && !is_constant(net) && below.insert(net).second) frontier.push_back(net);
  };
  for (const auto& stage : stages) output_of(start.instances.at(stage));
  while (!frontier.empty()) {
    std::string net = frontier.back();
    frontier.pop_back();
    for (const auto& sink : links.sinks[net]) {
      if (sink.instance.empty()) continue;
      const Instance& instance = start.instances.at(sink.instance);
      if (is_repeater(library, instance)) output_of(instance);
    }
  }
  return below;
}

// Nets in the combinational fan-in of the given pins, up to registers,
// macros and ports
std::set<std::string> fanin_cone(const Netlist& netlist, const Library& library, const std::vector<PinRef>& pins) {
  Connectivity links = connectivity(netlist, library);
  std::set<std::string> cone;
  std::vector<std::string> frontier;
  for (const auto& pin : pins) {
    std::string net = net_of(netlist, pin.instance, pin.pin);
    if (!net.empty() && cone.insert(net).second) frontier.push_back(net);
  }
  while (!frontier.empty()) {
    std::string net = frontier.back();
    frontier.pop_back();
    for (const auto& driver : links.drivers[net]) {
      if (driver.instance.empty()) continue;
      const Instance& instance = netlist.instances.at(driver.instance);
      const LibCell& cell = cell_of(library, instance);
      if (!cell.combinational()) continue;
      for (const auto& [pin, input] : instance.pins)
        if (!cell.is_output(pin) && !is_constant(input) && cone.insert(input).second) frontier.push_back(input);
    }
  }
  return cone;
}

// One combinational cycle of the netlist, as the nets around it, or nothing
std::vector<std::string> combinational_cycle(const Netlist& netlist, const Library& library) {
  std::map<std::string, std::vector<std::string>> next;
  for (const auto& [name, instance] : netlist.instances) {
    const LibCell& cell = cell_of(library, instance);
    if (!cell.combinational()) continue;
    for (const auto& [pin, input] : instance.pins) {
      if (cell.is_output(pin) || is_constant(input)) continue;
      for (const auto& [out_pin, output] : instance.pins)
        if (cell.is_output(out_pin) && !is_constant(output)) next[input].push_back(output);
    }
  }
  std::map<std::string, int> state;  // 1 on the walk, 2 done
  for (const auto& [root, unused] : next) {
    if (state[root]) continue;
    std::vector<std::pair<std::string, size_t>> walk = {{root, 0}};
    state[root] = 1;
    while (!walk.empty()) {
      auto& [net, edge] = walk.back();
      const auto& outputs = next[net];
      if (edge == outputs.size()) {
        state[net] = 2;
        walk.pop_back();
        continue;
      }
      std::string target = outputs[edge++];
      if (state[target] == 1) {
        std::vector<std::string> cycle;
        bool on = false;
        for (const auto& step : walk) {
          on = on || step.first == target;
          if (on) cycle.push_back(step.first);
        }
        cycle.push_back(target);
        return cycle;
      }
      if (!state[target]) {
        state[target] = 1;
        walk.push_back({target, 0});
      }
    }
  }
  return {};
}

// What the loop and tap checks find in a replayed change list
struct Findings {
  std::set<std::string> stages;
  std::set<std::string> below;
  std::vector<std::string> cycle;
  Words far_reads;    // nets below a moved stage in the far registers' fan-in
  Words patch_reads;  // inputs of cells that the list takes on such nets
};

Findings inspect(const Snapshot& snapshot, const Netlist& patched, const std::vector<Words>& changes) {
  const Library& library = snapshot.library;
  Findings findings;
  findings.stages = moved_stages(snapshot, changes);
  findings.below = nets_below(snapshot, findings.stages);
  findings.cycle = combinational_cycle(patched, library);

  std::vector<PinRef> far_pins;
  for (const auto& name : far_registers())
    far_pins.push_back({name, cell_of(library, patched.instances.at(name)).data_pin});
  for (const auto& net : fanin_cone(patched, library, far_pins))
    if (findings.below.count(net)) findings.far_reads.push_back(net);

  for (const auto& name : taken_cells(changes)) {
    auto instance = patched.instances.find(name);
    if (instance == patched.instances.end()) continue;
    const LibCell& cell = cell_of(library, instance->second);
    for (const auto& [pin, net] : instance->second.pins)
      if (!cell.is_output(pin) && findings.below.count(net))
        findings.patch_reads.push_back(name + "/" + pin + " " + net);
  }
  return findings;
}

std::string listed(const Words& words) { return words.empty() ? "none" : join(words, 0, ", "); }

// DOCTORED LISTS
// The list with every connect record that `pick` selects moved onto `net`
std::vector<Words> redirected(const std::vector<Words>& changes, const std::string& net,
                              const std::function<bool(const Words&)>& pick, int& count) {
  std::vector<Words> result;
  count = 0;
  for (Words words : changes) {
    if (words[0] == "connect" && words.size() == 4 && pick(words)) {
      words[3] = net;
      ++count;
    }
    result.push_back(words);
  }
  return result;
}

}  // namespace

int main() {
  return run("accept_tap_moved_tree", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "tap_moved_tree");
    const Snapshot& snapshot = context.snapshot;
    const Netlist& start = snapshot.netlist;
    const Library& library = snapshot.library;
    Model model = read_model(snapshot);

    // CASE
    std::set<std::string> targets = bank_registers();
    for (const auto& name : far_registers()) targets.insert(name);
    suite.check(differing_registers(context) == targets,
                "case: the revision changes the eight bank registers and the four far registers only");

    bool tree = net_of(start, "_en_inv_", "A") == "en_qn" && net_of(start, "_en_inv_", "Y") == "en_l" &&
                net_of(start, "en_root_buf", "A") == "en_l" && net_of(start, "en_root_buf", "Y") == "en" &&
                net_of(start, "en_leaf_near_buf", "A") == "en" && net_of(start, kFarLeafBuffer, "A") == "en" &&
                net_of(start, kFarLeafBuffer, "Y") == kFarLeaf;
    Connectivity start_links = connectivity(start, library);
    std::set<PinRef> leaf_sinks(start_links.sinks[kFarLeaf].begin(), start_links.sinks[kFarLeaf].end());
    std::set<PinRef> bank_pins;
    for (int bit = 0; bit < kBits; ++bit) bank_pins.insert({bank_gate(bit), "A"});
    for (int bit = 0; bit < kFar; ++bit) tree = tree && net_of(start, far_gate(bit), "A") == "go";
    suite.check(tree && leaf_sinks == bank_pins,
                "case: en_root_buf drives en from en_l, en_leaf_far_buf drives en_leaf_far from en, en_leaf_far "
                "gates the bank and nothing else, and the far gates read go");

    // en_leaf_far is the net of the tree nearest the far gates, by far
    std::map<std::string, Point> start_places = pin_places(snapshot, {});
    Point centre{0, 0};
    for (int bit = 0; bit < kFar; ++bit) {
      centre.first += start_places.at(far_gate(bit) + "/A").first;
      centre.second += start_places.at(far_gate(bit) + "/A").second;
    }
    centre = {centre.first / kFar, centre.second / kFar};
    std::map<std::string, double> nearest;
    for (const auto& net : kTree) {
      double best = 1e30;
      for (const auto* table : {&start_links.drivers, &start_links.sinks}) {
        auto pins = table->find(net);
        if (pins == table->end()) continue;
        for (const auto& pin : pins->second)
          best = std::min(best, distance_um(start_places.at(pin.text()), centre, model.dbu));
      }
      nearest[net] = best;
      suite.note(net + " comes within " + fixed(best) + " um of the far gates");
    }
    bool only_leaf = true;
    for (const auto& net : kTree)
      if (net != kFarLeaf && 2 * nearest.at(kFarLeaf) > nearest.at(net)) only_leaf = false;
    suite.check(only_leaf, "case: en_leaf_far (" + fixed(nearest.at(kFarLeaf)) +
                               " um) is within half the distance of every other net of the tree, so a relocated tap "
                               "would read it");

    // en takes one more pin, not the far gates' pins on the long wire
    double and_pin = model.liberty->pin("AND2x2_ASAP7_75t_R", "A").cap;
    double far_load = kFar * and_pin + model.c_per_um * nearest.at("en");
    int scenes = 0;
    bool room = true, tight = true;
    std::string corner;
    for (const auto& words : records(snapshot.folder / "timing.txt")) {
      if (words[0] == "scene" && words.size() == 3) corner = words[1];
      if (corner != model.corner || words[0] != "net" || words.size() != 8 || words[1] != "en") continue;
      double load = 0, max_cap = 0;
      if (!is_number(words[3], &load) || !is_number(words[5], &max_cap)) throw Fatal("timing.txt gives no cap of en");
      ++scenes;
      room = room && load + 1.0 <= max_cap;
      tight = tight && load + far_load > max_cap;
      suite.note("en at " + corner + ": " + fixed(load, 3) + " of " + fixed(max_cap, 3) + " fF, the far gates' pins "
                 "and wire add " + fixed(far_load, 3) + " fF");
    }
    suite.check(scenes > 0 && room && tight, "case: en has room for a pin but not for the far gates on the long wire");
    if (!context.outputs.present) return;

    // RESULT
    const Netlist& patched = context.patched.netlist;
    const std::vector<Words>& changes = context.outputs.changes;
    check_names(suite, targets_of(context.outputs), targets, "targets are the bank and far registers");
    suite.check(of_kind(changes, "unmapped").empty(), "no item is left unmapped");

    Findings findings = inspect(snapshot, patched, changes);
    Words stage_list(findings.stages.begin(), findings.stages.end());
    suite.check(findings.stages.count(kFarLeafBuffer) == 1,
                "the list moves the input of en_leaf_far_buf (moved stages: " + listed(stage_list) + ")");
    Words bank_touched;
    for (const auto& [instance, words] : touched(context.outputs))
      if (instance.rfind("_2", 0) == 0 || instance.rfind("hold_q[", 0) == 0) bank_touched.push_back(join(words));
    suite.check(bank_touched.empty(), "no record names a bank cell, so the bank follows en_leaf_far (" +
                                          listed(bank_touched) + ")");
    std::string feed = net_of(patched, kFarLeafBuffer, "A");
    std::set<std::string> taken = taken_cells(changes);
    Connectivity links = connectivity(patched, library);
    std::string feeder = links.drivers[feed].size() == 1 ? links.drivers[feed][0].instance : "";
    suite.check(taken.count(feeder) == 1, "en_leaf_far_buf/A reads " + (feed.empty() ? "nothing" : feed) +
                                              ", driven by a cell that the list takes (" +
                                              (feeder.empty() ? "none" : feeder) + ")");
    Words below(findings.below.begin(), findings.below.end());
    suite.note("nets below the moved stages: " + listed(below));

    for (int bit = 0; bit < kFar; ++bit) {
      PinRef pin{far_gate(bit), "A"};
      Chain chain = trace_back(patched, library, links, taken, pin);
      suite.note(pin.text() + " reads " + chain.source_net + " through " +
                 (chain.repeaters.empty() ? std::string("no repeater") : join(chain.repeaters, 0, ", ")));
    }
    std::string cycle = findings.cycle.empty() ? "" : " (" + join(findings.cycle, 0, " -> ") + ")";
    suite.check(findings.cycle.empty(), "the patched block has no combinational loop" + cycle);
    suite.check(findings.far_reads.empty(), "the far registers' logic reads no net below a moved stage (" +
                                                listed(findings.far_reads) + ")");
    suite.check(findings.patch_reads.empty(), "no cell that the list takes reads a net below a moved stage (" +
                                                  listed(findings.patch_reads) + ")");
    check_equivalent(suite, context);

    // CHECKER ON DOCTORED LISTS
    // The far gates' moved pins put straight on en_leaf_far must be reported
    // as a read below the moved stage.
    std::set<std::string> far_gates;
    for (int bit = 0; bit < kFar; ++bit) far_gates.insert(far_gate(bit));
    int count = 0;
    std::vector<Words> far_on_leaf = redirected(changes, kFarLeaf, [&](const Words& words) {
      return far_gates.count(split_pin(words[2]).first) > 0;
    }, count);
    Patched doctored = apply_changes(snapshot, context.revised, far_on_leaf);
    suite.check(count == kFar && doctored.violations.empty(),
                "checker: the list with the " + std::to_string(count) + " far gate pins on en_leaf_far replays" +
                    (doctored.violations.empty() ? "" : ": " + doctored.violations.front()));
    Findings bad = inspect(snapshot, doctored.netlist, far_on_leaf);
    suite.check(std::find(bad.far_reads.begin(), bad.far_reads.end(), kFarLeaf) != bad.far_reads.end(),
                "checker: that list is reported as reading " + listed(bad.far_reads) + " below the moved stage");

    // The new logic in front of en_leaf_far_buf reading en_leaf_far in place
    // of the tree must be reported as a loop and as a patch input below the
    // moved stage.
    std::set<std::string> front_cells;
    std::set<std::string> front = fanin_cone(patched, library, {{kFarLeafBuffer, "A"}});
    for (const auto& net : front)
      for (const auto& driver : links.drivers[net])
        if (taken.count(driver.instance)) front_cells.insert(driver.instance);
    std::vector<Words> gate_on_leaf = redirected(changes, kFarLeaf, [&](const Words& words) {
      return front_cells.count(split_pin(words[2]).first) && std::count(kTree.begin(), kTree.end(), words[3]);
    }, count);
    Patched looped = apply_changes(snapshot, context.revised, gate_on_leaf);
    Findings loop = inspect(snapshot, looped.netlist, gate_on_leaf);
    std::string loop_nets = loop.cycle.empty() ? "none" : join(loop.cycle, 0, " -> ");
    suite.check(count > 0 && !loop.cycle.empty() && !loop.patch_reads.empty(),
                "checker: " + std::to_string(count) + " input of the new logic in front of en_leaf_far_buf moved "
                "onto en_leaf_far gives the loop " + loop_nets + " and the patch input " + listed(loop.patch_reads));
  });
}
