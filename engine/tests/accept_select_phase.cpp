#include "accept_support.h"

using namespace accept;

namespace {

const int kBits = 16;
const std::string kSelect = "sel_q$_DFF_P_";

struct Finding {
  std::string key;
  bool ok = false;
  std::string what;
};

const Finding& find(const std::vector<Finding>& findings, const std::string& key) {
  for (const auto& finding : findings)
    if (finding.key == key) return finding;
  throw Fatal("no finding " + key);
}

void report(Suite& suite, const std::string& label, const std::vector<Finding>& findings) {
  for (const auto& finding : findings) suite.check(finding.ok, label + finding.what);
}

std::string listed(const Words& items, size_t most = 4) {
  Words shown(items.begin(), items.begin() + std::min(most, items.size()));
  std::string text = join(shown, 0, ", ");
  if (items.size() > most) text += " and " + std::to_string(items.size() - most) + " more";
  return text;
}

std::string register_name(int bit) { return "data_q[" + std::to_string(bit) + "]$_DFF_P_"; }

std::set<std::string> data_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kBits; ++bit) names.insert(register_name(bit));
  return names;
}

std::string cell_name(int group, int bit) {
  char name[16];
  std::snprintf(name, sizeof name, "_%d%02d_", group, bit);
  return name;
}

// "buffer" or "inverter" for a one-input combinational cell, else empty
std::string single_kind(const LibCell& cell) {
  Words inputs, outputs;
  for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
  if (!cell.combinational() || inputs.size() != 1 || outputs.size() != 1) return "";
  const ExprPtr& function = cell.pins.at(outputs[0]).function;
  if (!function) return "";
  bool follows = true, inverts = true;
  for (uint64_t value : {0ull, ~0ull}) {
    uint64_t out = evaluate(*function, [&](const std::string&) { return value; });
    follows = follows && out == value;
    inverts = inverts && out == ~value;
  }
  return follows ? "buffer" : inverts ? "inverter" : "";
}

// REPEATER TREE
struct Tree {
  std::map<std::string, int> parity;    // net and its inversions from the root
  std::map<std::string, std::string> cells;  // buffer or inverter of the tree, and its output net
};

Tree tree_of(const Netlist& netlist, const Library& library, const std::string& root) {
  Tree tree;
  Connectivity links = connectivity(netlist, library);
  std::vector<std::string> frontier = {root};
  tree.parity[root] = 0;
  while (!frontier.empty()) {
    std::string net = frontier.back();
    frontier.pop_back();
    for (const auto& sink : links.sinks[net]) {
      if (sink.instance.empty()) continue;
      const Instance& instance = netlist.instances.at(sink.instance);
      const LibCell& cell = cell_of(library, instance);
      std::string kind = single_kind(cell);
      if (kind.empty()) continue;
      for (const auto& [pin, output] : instance.pins) {
        if (!cell.is_output(pin) || tree.parity.count(output)) continue;
        tree.parity[output] = tree.parity[net] ^ (kind == "inverter" ? 1 : 0);
        tree.cells[sink.instance] = output;
        frontier.push_back(output);
      }
    }
  }
  return tree;
}

// Sink pins and ports on the nets that a cell's outputs drive
Words loads_of(const Library& library, const Netlist& netlist, Connectivity& links, const std::string& cell) {
  Words loads;
  auto found = netlist.instances.find(cell);
  if (found == netlist.instances.end()) return loads;
  for (const auto& [pin, net] : found->second.pins)
    if (cell_of(library, found->second).is_output(pin))
      for (const auto& sink : links.sinks[net]) loads.push_back(sink.text());
  return loads;
}

std::string net_at(const Netlist& netlist, const std::string& instance, const std::string& pin) {
  auto found = netlist.instances.find(instance);
  if (found == netlist.instances.end()) return "";
  auto net = found->second.pins.find(pin);
  return net == found->second.pins.end() ? "" : net->second;
}

// SHARED FINDINGS
Finding replays(const Patched& patched) {
  return {"replay", patched.violations.empty(),
          "the change list replays without breaking a rule" +
              (patched.violations.empty() ? "" : " (" + listed(patched.violations, 2) + ")")};
}

Finding equals_revision(const Context& context, const Patched& patched) {
  Comparison result = compare(patched.netlist, patched.registers, context.revised, context.snapshot.library,
                              context.snapshot.clock_ports, patched.recorded, true);
  Words problems(result.problems.begin(), result.problems.end());
  problems.insert(problems.end(), result.unmatched.begin(), result.unmatched.end());
  problems.insert(problems.end(), result.differing.begin(), result.differing.end());
  return {"equal", problems.empty(),
          "the patched block equals the revision at every compared point" +
              (problems.empty() ? "" : " (" + listed(problems) + ")")};
}

// Pins that do not read, after the patch, the complement of what they read before.
Words not_complemented(const Context& context, const Patched& patched, const std::vector<PinRef>& pins) {
  const Library& library = context.snapshot.library;
  Simulator before(context.snapshot.netlist, library, name_bindings(context.snapshot.netlist, library));
  Simulator after(patched.netlist, library, patched.registers);
  std::set<std::string> wrong;
  for (int round = 0; round < 64; ++round) {
    before.start(round);
    after.start(round);
    for (const auto& pin : pins)
      if (after.pin(pin.instance, pin.pin) != ~before.pin(pin.instance, pin.pin)) wrong.insert(pin.text());
  }
  if (!after.problems().empty()) wrong.insert("simulation: " + *after.problems().begin());
  return {wrong.begin(), wrong.end()};
}

std::vector<Words> with_patch_line(const std::string& patch, const std::vector<Words>& operations) {
  std::vector<Words> changes = {{"patch", patch, "targets", std::to_string(kBits), "points", "1"}};
  changes.insert(changes.end(), operations.begin(), operations.end());
  return changes;
}

// CASE 1: SWAP IN PLACE ON A SELECT TREE
struct SwapCase {
  Tree tree;
  std::set<std::string> bit_cells;
};

Finding onto_tree(const SwapCase& bank, const std::vector<Words>& changes) {
  Words outside;
  auto connects = of_kind(changes, "connect");
  for (const auto& words : connects)
    if (words.size() == 4 && !bank.tree.parity.count(words[3])) outside.push_back(words[2] + " -> " + words[3]);
  return {"tree", !connects.empty() && outside.empty(),
          "every moved pin is connected to a net of the select's tree (" + std::to_string(connects.size()) +
              " connects" + (outside.empty() ? "" : ", outside: " + listed(outside)) + ")"};
}

std::vector<Finding> swap_findings(const Context& context, const SwapCase& bank, const std::vector<Words>& changes,
                                   const Patched& patched) {
  std::vector<Finding> findings;
  findings.push_back(replays(patched));

  Words cell_records;
  for (const std::string kind : {"add_cell", "use_spare", "reclaim"})
    for (const auto& words : of_kind(changes, kind)) cell_records.push_back(join(words));
  findings.push_back({"cells", cell_records.empty(),
                      "the change list adds no cell, uses no spare and reclaims nothing" +
                          (cell_records.empty() ? "" : " (" + listed(cell_records) + ")")});

  findings.push_back(onto_tree(bank, changes));

  std::set<std::string> moved;
  for (const std::string kind : {"disconnect", "connect"})
    for (const auto& words : of_kind(changes, kind))
      if (words.size() == 4) moved.insert(words[2]);
  std::map<std::string, int> per_cell;
  Words elsewhere;
  for (const auto& pin : moved) {
    std::string instance = split_pin(pin).first;
    if (bank.bit_cells.count(instance))
      ++per_cell[instance];
    else
      elsewhere.push_back(pin);
  }
  Words uneven;
  for (const auto& cell : bank.bit_cells)
    if (per_cell[cell] != 2) uneven.push_back(cell + " " + std::to_string(per_cell[cell]));
  findings.push_back({"pins", moved.size() == 2 * kBits && uneven.empty() && elsewhere.empty(),
                      "2 pins move on every bit's cell, 32 in all (" + std::to_string(moved.size()) + " moved" +
                          (uneven.empty() ? "" : ", bits with another count: " + listed(uneven)) +
                          (elsewhere.empty() ? "" : ", off the bits: " + listed(elsewhere)) + ")"});

  Connectivity after = connectivity(patched.netlist, context.snapshot.library);
  Words unloaded;
  for (const auto& [cell, output] : bank.tree.cells)
    if (loads_of(context.snapshot.library, patched.netlist, after, cell).empty()) unloaded.push_back(cell);
  findings.push_back({"shape", unloaded.empty(),
                      "every buffer and inverter of the tree still drives a load" +
                          (unloaded.empty() ? "" : " (not: " + listed(unloaded) + ")")});

  std::vector<PinRef> bit_pins;
  for (const auto& pin : moved) {
    auto [instance, name] = split_pin(pin);
    if (bank.bit_cells.count(instance)) bit_pins.push_back({instance, name});
  }
  Words wrong = not_complemented(context, patched, bit_pins);
  findings.push_back({"phase", !bit_pins.empty() && wrong.empty(),
                      std::string("every moved pin of a bit reads the other phase of the select") +
                          (bit_pins.empty() ? " (no bit pin moved)" : "") +
                          (wrong.empty() ? "" : " (not: " + listed(wrong) + ")")});

  findings.push_back(equals_revision(context, patched));
  return findings;
}

SwapCase swap_case(Suite& suite, const Context& context, const std::string& label, bool through_qn) {
  const Netlist& start = context.snapshot.netlist;
  const Library& library = context.snapshot.library;
  suite.check(differing_registers(context) == data_registers(),
              "case " + label + "the revision changes the 16 data registers only");
  SwapCase bank;
  bank.tree = tree_of(start, library, net_at(start, kSelect, "QN"));
  int sel_leaves = 0, sel_n_leaves = 0;
  for (const auto& [cell, output] : bank.tree.cells) {
    if (cell.rfind("sel_buf", 0) == 0 && cell != "sel_buf_root") ++sel_leaves;
    if (cell.rfind("sel_n_buf", 0) == 0) ++sel_n_leaves;
  }
  bool shape = bank.tree.cells.count("sel_buf_root") && bank.tree.cells.count("_sel_n_inv_") &&
               net_at(start, "_sel_n_inv_", "A") == "sel_r" && sel_leaves >= 2 && sel_n_leaves >= 2;
  suite.check(shape, "case " + label + "the select reaches the bits through a root buffer, " +
                         std::to_string(sel_leaves) + " leaf buffers and an inverter branch with " +
                         std::to_string(sel_n_leaves) + " leaf buffers of its own");
  std::string register_out = net_at(start, kSelect, "QN");
  if (through_qn)
    suite.check(net_at(start, "_sel_inv_", "A") == register_out && net_at(start, "sel_buf_root", "A") == "sel" &&
                    net_at(start, "_sel_inv_", "Y") == "sel",
                "case " + label + "sel comes from the register's QN (" + register_out +
                    ") through the inverter _sel_inv_");
  else
    suite.check(net_at(start, "sel_buf_root", "A") == register_out && register_out == "sel",
                "case " + label + "the root buffer reads the register's QN (sel) directly");
  Words misread;
  for (int bit = 0; bit < kBits; ++bit) {
    std::string gate = cell_name(2, bit);
    bank.bit_cells.insert(gate);
    std::string sel = net_at(start, gate, "A1"), sel_n = net_at(start, gate, "B1");
    bool leaf_ok = sel.rfind("sel_b", 0) == 0 && sel_n.rfind("sel_nb", 0) == 0 && bank.tree.parity.count(sel) &&
                   bank.tree.parity.count(sel_n) && bank.tree.parity.at(sel) != bank.tree.parity.at(sel_n);
    if (!leaf_ok) misread.push_back(gate);
  }
  suite.check(misread.empty(), "case " + label + "every bit's AO22 reads sel from a sel leaf and sel_n from a " +
                                   "sel_n leaf" + (misread.empty() ? "" : " (not: " + listed(misread) + ")"));
  return bank;
}

// The select pins of every bit traded inside their own cell
std::vector<Words> leaf_swap(const Netlist& start, const SwapCase& bank) {
  std::vector<Words> swap;
  for (const auto& gate : bank.bit_cells) {
    std::string sel = net_at(start, gate, "A1"), sel_n = net_at(start, gate, "B1");
    swap.push_back({"disconnect", "P1", gate + "/A1", sel});
    swap.push_back({"disconnect", "P1", gate + "/B1", sel_n});
    swap.push_back({"connect", "P1", gate + "/A1", sel_n});
    swap.push_back({"connect", "P1", gate + "/B1", sel});
  }
  return with_patch_line("P1", swap);
}

Words failing(const std::vector<Finding>& findings) {
  Words failed;
  for (const auto& finding : findings)
    if (!finding.ok) failed.push_back(finding.key);
  return failed;
}

void check_swap_tree(Suite& suite, const fs::path& scratch) {
  const std::string name = "select_swap_tree";
  const std::string label = name + ": ";
  Context context = run_case(suite, scratch, name, "revised.v", {"--log", (scratch / (name + ".log")).string()}, name);
  const Netlist& start = context.snapshot.netlist;
  SwapCase bank = swap_case(suite, context, label, false);

  // ENGINE RESULT
  if (!context.outputs.present) {
    suite.check(false, label + "the swap checks cannot run without a change list");
  } else {
    check_names(suite, targets_of(context.outputs), data_registers(),
                label + "targets are exactly the 16 data registers");
    auto cells = of_kind(context.outputs.report, "cells");
    suite.note(label + (cells.empty() ? std::string("no cells line") : join(cells[0])));
    report(suite, label, swap_findings(context, bank, context.outputs.changes, context.patched));

    std::set<std::string> moved, pointed;
    for (const auto& words : of_kind(context.outputs.changes, "disconnect"))
      if (words.size() == 4 && bank.bit_cells.count(split_pin(words[2]).first)) moved.insert(words[2]);
    for (const auto& words : of_kind(context.outputs.report, "point"))
      for (size_t i = 4; i < words.size(); ++i) pointed.insert(words[i]);
    suite.check(!moved.empty() && moved == pointed,
                label + "the report's point lines name the moved bit pins (" + std::to_string(pointed.size()) +
                    " named, " + std::to_string(moved.size()) + " moved)");
  }

  // CHECKER ON A HAND-BUILT PATCH
  // The swap of the select pins inside every bit must pass, and the same
  // list with one pin sent to a data net must fail the tree check.
  std::vector<Words> good = leaf_swap(start, bank);
  auto findings = swap_findings(context, bank, good, apply_changes(context.snapshot, context.revised, good));
  Words failed = failing(findings);
  suite.check(failed.empty(), "checker " + label + "the in-cell swap of every bit passes every swap check" +
                                  (failed.empty() ? "" : " (fails: " + join(failed, 0, ", ") + ")"));

  std::vector<Words> bad = good;
  auto connect = std::find_if(bad.begin(), bad.end(), [](const Words& words) { return words[0] == "connect"; });
  std::string pin = (*connect)[2];
  (*connect)[3] = "a[0]";
  findings = swap_findings(context, bank, bad, apply_changes(context.snapshot, context.revised, bad));
  suite.check(!find(findings, "tree").ok, "checker " + label + "moving " + pin + " to a[0] fails the tree check (" +
                                              find(findings, "tree").what + ")");
  suite.check(!find(findings, "equal").ok, "checker " + label + "moving " + pin + " to a[0] fails equivalence");
}

// CASE 1 THROUGH QN: LEAF SWAP OR A MOVE HIGHER IN THE TREE
// Pins that a patch moves. The opened outputs and tied inputs of a reclaimed
// cell belong to its reclaim, so they are left out.
std::set<std::string> moved_pins(const std::vector<Words>& changes) {
  std::set<std::string> reclaimed, moved;
  for (const auto& words : of_kind(changes, "reclaim"))
    if (words.size() == 3) reclaimed.insert(words[2]);
  for (const std::string kind : {"disconnect", "connect", "retie"})
    for (const auto& words : of_kind(changes, kind))
      if (words.size() == 4 && (kind == "connect" || !reclaimed.count(split_pin(words[2]).first)))
        moved.insert(words[2]);
  return moved;
}

std::vector<Finding> move_findings(const Context& context, const SwapCase& bank, const std::vector<Words>& changes,
                                   const Patched& patched) {
  const Netlist& start = context.snapshot.netlist;
  const Library& library = context.snapshot.library;
  std::vector<Finding> findings;
  findings.push_back(replays(patched));

  Words cell_records;
  for (const std::string kind : {"add_cell", "use_spare"})
    for (const auto& words : of_kind(changes, kind)) cell_records.push_back(join(words));
  findings.push_back({"cells", cell_records.empty(),
                      "the change list adds no cell and uses no spare" +
                          (cell_records.empty() ? "" : " (" + listed(cell_records) + ")")});

  findings.push_back(onto_tree(bank, changes));

  // leaf swap or a smaller move
  std::set<std::string> moved = moved_pins(changes);
  Words reclaims;
  for (const auto& words : of_kind(changes, "reclaim"))
    if (words.size() == 3) reclaims.push_back(words[2]);
  std::map<std::string, int> per_cell;
  Words off_bits, off_tree;
  for (const auto& pin : moved) {
    std::string instance = split_pin(pin).first;
    if (bank.bit_cells.count(instance)) {
      ++per_cell[instance];
      continue;
    }
    off_bits.push_back(pin);
    if (!bank.tree.cells.count(instance)) off_tree.push_back(pin);
  }
  Words uneven;
  for (const auto& cell : bank.bit_cells)
    if (per_cell[cell] != 2) uneven.push_back(cell + " " + std::to_string(per_cell[cell]));
  bool at_leaves = moved.size() == 2 * kBits && uneven.empty() && off_bits.empty() && reclaims.empty();
  bool higher = !moved.empty() && moved.size() < 2 * kBits && off_tree.empty();
  std::string form;
  if (at_leaves)
    form = "a leaf swap, 2 on every bit's cell";
  else if (higher)
    form = "fewer than 32, all on the tree and bit cells: " + listed(Words(moved.begin(), moved.end()));
  else if (moved.empty())
    form = "no pin moved";
  else if (moved.size() < 2 * kBits)
    form = "off the tree and bit cells: " + listed(off_tree);
  else
    form = std::string("too many for a move, and no leaf swap") +
           (uneven.empty() ? "" : ", bits with another count: " + listed(uneven)) +
           (off_bits.empty() ? "" : ", off the bits: " + listed(off_bits)) +
           (reclaims.empty() ? "" : ", reclaimed: " + listed(reclaims));
  findings.push_back({"form", at_leaves || higher,
                      "the patch swaps 32 pins at the leaves or moves fewer pins of the select's tree and bits (" +
                          std::to_string(moved.size()) + " moved, " + form + ")"});

  // The replay opens a reclaimed cell's outputs, so its remaining loads sit
  // on the nets that it drove at the start.
  Connectivity after = connectivity(patched.netlist, library);
  Words outside, loaded;
  for (const auto& cell : reclaims) {
    if (!bank.tree.cells.count(cell)) outside.push_back(cell);
    std::set<std::string> loads;
    for (const auto& load : loads_of(library, start, after, cell)) loads.insert(load);
    for (const auto& load : loads_of(library, patched.netlist, after, cell)) loads.insert(load);
    if (!loads.empty()) loaded.push_back(cell + " drives " + listed(Words(loads.begin(), loads.end()), 2));
  }
  findings.push_back({"reclaim", outside.empty() && loaded.empty(),
                      "every reclaimed cell is a repeater of the select's tree with no load after the patch (" +
                          std::to_string(reclaims.size()) + " reclaimed" +
                          (outside.empty() ? "" : ", off the tree: " + listed(outside)) +
                          (loaded.empty() ? "" : ", loaded: " + listed(loaded, 2)) + ")"});

  Words unloaded;
  for (const auto& [cell, output] : bank.tree.cells)
    if (std::find(reclaims.begin(), reclaims.end(), cell) == reclaims.end() &&
        loads_of(library, patched.netlist, after, cell).empty())
      unloaded.push_back(cell);
  findings.push_back({"shape", unloaded.empty(),
                      "every buffer and inverter of the tree drives a load or is reclaimed" +
                          (unloaded.empty() ? "" : " (neither: " + listed(unloaded) + ")")});

  findings.push_back(equals_revision(context, patched));
  return findings;
}

Finding points_named(const std::vector<Words>& changes, const std::vector<Words>& report_lines) {
  std::set<std::string> moved = moved_pins(changes), pointed;
  for (const auto& words : of_kind(report_lines, "point"))
    for (size_t i = 4; i < words.size(); ++i) pointed.insert(words[i]);
  Words unnamed, unmoved;
  for (const auto& pin : moved)
    if (!pointed.count(pin)) unnamed.push_back(pin);
  for (const auto& pin : pointed)
    if (!moved.count(pin)) unmoved.push_back(pin);
  return {"points", !moved.empty() && unnamed.empty() && unmoved.empty(),
          "the report's point lines name every moved pin (" + std::to_string(pointed.size()) + " named, " +
              std::to_string(moved.size()) + " moved" + (unnamed.empty() ? "" : ", not named: " + listed(unnamed)) +
              (unmoved.empty() ? "" : ", named but not moved: " + listed(unmoved)) + ")"};
}

// Point lines for a hand-built patch, one for each net that loses pins
std::vector<Words> points_for(const Netlist& start, const std::vector<Words>& changes) {
  std::map<std::string, Words> by_net;
  for (const auto& pin : moved_pins(changes)) {
    auto [instance, name] = split_pin(pin);
    by_net[net_at(start, instance, name)].push_back(pin);
  }
  std::vector<Words> lines;
  for (const auto& [net, pins] : by_net) {
    Words line = {"point", "P1", net, std::to_string(pins.size())};
    line.insert(line.end(), pins.begin(), pins.end());
    lines.push_back(line);
  }
  return lines;
}

void check_move_tree(Suite& suite, const fs::path& scratch) {
  const std::string name = "select_swap_tree_qn";
  const std::string label = name + ": ";
  Context context = run_case(suite, scratch, name, "revised.v", {"--log", (scratch / (name + ".log")).string()}, name);
  const Netlist& start = context.snapshot.netlist;
  SwapCase bank = swap_case(suite, context, label, true);

  // ENGINE RESULT
  if (!context.outputs.present) {
    suite.check(false, label + "the swap checks cannot run without a change list");
  } else {
    check_names(suite, targets_of(context.outputs), data_registers(),
                label + "targets are exactly the 16 data registers");
    auto cells = of_kind(context.outputs.report, "cells");
    suite.note(label + (cells.empty() ? std::string("no cells line") : join(cells[0])));
    report(suite, label, move_findings(context, bank, context.outputs.changes, context.patched));
    Finding named = points_named(context.outputs.changes, context.outputs.report);
    suite.check(named.ok, label + named.what);
  }

  // CHECKER ON HAND-BUILT PATCHES
  // Both forms must pass: the leaf swap, and the root buffer moved onto the
  // register's QN with the inverter left dead and reclaimed.
  auto judge = [&](const std::vector<Words>& changes, const std::vector<Words>& report_lines) {
    auto findings = move_findings(context, bank, changes, apply_changes(context.snapshot, context.revised, changes));
    findings.push_back(points_named(changes, report_lines));
    return findings;
  };
  std::vector<Words> swap = leaf_swap(start, bank);
  Words failed = failing(judge(swap, points_for(start, swap)));
  suite.check(failed.empty(), "checker " + label + "the in-cell swap of every bit passes every check of the rule" +
                                  (failed.empty() ? "" : " (fails: " + join(failed, 0, ", ") + ")"));

  std::string register_out = net_at(start, kSelect, "QN");
  std::string root_in = net_at(start, "sel_buf_root", "A");
  std::vector<Words> move = with_patch_line(
      "P1", {{"reclaim", "P1", "_sel_inv_"},
             {"disconnect", "P1", "_sel_inv_/Y", root_in},
             {"disconnect", "P1", "sel_buf_root/A", root_in},
             {"connect", "P1", "sel_buf_root/A", register_out},
             {"retie", "P1", "_sel_inv_/A", "0"}});
  std::vector<Words> move_points = points_for(start, move);
  failed = failing(judge(move, move_points));
  suite.check(failed.empty(), "checker " + label + "moving sel_buf_root/A onto " + register_out +
                                  " and reclaiming _sel_inv_ passes every check of the rule" +
                                  (failed.empty() ? "" : " (fails: " + join(failed, 0, ", ") + ")"));

  // bad lists, each aimed at one check
  std::string spare;
  for (const auto& [instance, placed] : context.snapshot.placed)
    if (placed.flags.count("spare") && spare.empty()) spare = instance;
  if (spare.empty()) throw Fatal("case " + name + " has no spare");
  std::vector<Words> taken = move;
  taken.insert(taken.begin() + 1, {"use_spare", "P1", spare, start.instances.at(spare).master});
  auto findings = judge(taken, move_points);
  suite.check(!find(findings, "cells").ok, "checker " + label + "taking " + spare +
                                               " as well fails the cell check (" + find(findings, "cells").what + ")");

  std::vector<Words> loaded = move;
  loaded.insert(loaded.begin() + 2, {"reclaim", "P1", "sel_buf0"});
  findings = judge(loaded, move_points);
  suite.check(!find(findings, "reclaim").ok, "checker " + label + "reclaiming sel_buf0 as well fails the reclaim check (" +
                                                 find(findings, "reclaim").what + ")");
  suite.check(!find(findings, "equal").ok, "checker " + label + "reclaiming sel_buf0 as well fails equivalence");

  std::vector<Words> foreign = move;
  foreign.insert(foreign.begin() + 2, {"reclaim", "P1", cell_name(4, 0)});
  findings = judge(foreign, move_points);
  suite.check(!find(findings, "reclaim").ok, "checker " + label + "reclaiming " + cell_name(4, 0) +
                                                 " as well fails the reclaim check (" +
                                                 find(findings, "reclaim").what + ")");

  std::vector<Words> swap_and_reclaim = swap;
  swap_and_reclaim.insert(swap_and_reclaim.begin() + 1, {"reclaim", "P1", "_sel_inv_"});
  findings = judge(swap_and_reclaim, points_for(start, swap));
  suite.check(!find(findings, "form").ok, "checker " + label +
                                              "the leaf swap with _sel_inv_ reclaimed fails the form check (" +
                                              find(findings, "form").what + ")");

  std::string data_pin = register_name(0) + "/D";
  std::string data_net = net_at(start, register_name(0), "D");
  std::vector<Words> data = move;
  data.push_back({"disconnect", "P1", data_pin, data_net});
  data.push_back({"connect", "P1", data_pin, net_at(start, register_name(1), "D")});
  findings = judge(data, points_for(start, data));
  suite.check(!find(findings, "form").ok, "checker " + label + "moving " + data_pin +
                                              " as well fails the form check (" + find(findings, "form").what + ")");
  suite.check(!find(findings, "equal").ok, "checker " + label + "moving " + data_pin + " as well fails equivalence");

  // Leaving the inverter in place keeps the function, so only the shape
  // check can catch it.
  std::vector<Words> stranded = with_patch_line(
      "P1", {{"disconnect", "P1", "sel_buf_root/A", root_in}, {"connect", "P1", "sel_buf_root/A", register_out}});
  findings = judge(stranded, points_for(start, stranded));
  suite.check(!find(findings, "shape").ok, "checker " + label + "the same move with _sel_inv_ kept fails the shape " +
                                               "check (" + find(findings, "shape").what + ")");
  suite.check(find(findings, "equal").ok, "checker " + label + "the same move with _sel_inv_ kept is still equal");

  std::vector<Words> misnamed = {{"point", "P1", "sel_n", "1", "sel_n_buf0/A"}};
  findings = judge(move, misnamed);
  suite.check(!find(findings, "points").ok, "checker " + label + "a point line naming sel_n_buf0/A for the move " +
                                                "fails the point check (" + find(findings, "points").what + ")");
}

// CASE 2: ONE PHASE ONLY
std::vector<PinRef> select_pins() {
  std::vector<PinRef> pins;
  for (int bit = 0; bit < kBits; ++bit) {
    pins.push_back({cell_name(2, bit), "A"});
    pins.push_back({cell_name(3, bit), "A1"});
  }
  return pins;
}

std::vector<Finding> phase_findings(const Context& context, const std::vector<Words>& changes,
                                    const Patched& patched) {
  const Library& library = context.snapshot.library;
  std::vector<Finding> findings;
  findings.push_back(replays(patched));

  // taken cells: spares, new cells and reclaimed cells that drive a load again
  Connectivity after = connectivity(patched.netlist, library);
  Words inverters, buffers, gates;
  auto sort_cell = [&](const std::string& instance) {
    auto found = patched.netlist.instances.find(instance);
    std::string kind = found == patched.netlist.instances.end() ? "" : single_kind(cell_of(library, found->second));
    (kind == "inverter" ? inverters : kind == "buffer" ? buffers : gates).push_back(instance);
  };
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(changes, kind))
      if (words.size() >= 4) sort_cell(words[2]);
  for (const auto& instance : patched.reclaimed) {
    const Instance& cell = patched.netlist.instances.at(instance);
    for (const auto& [pin, net] : cell.pins)
      if (cell_of(library, cell).is_output(pin) && !after.sinks[net].empty()) {
        sort_cell(instance);
        break;
      }
  }
  findings.push_back({"copy", gates.empty(),
                      "no gate of the revised logic is copied, every taken cell is a buffer or an inverter" +
                          (gates.empty() ? "" : " (gates: " + listed(gates) + ")")});
  findings.push_back({"inverter", inverters.size() <= 1,
                      "at most one inverter is taken (" + std::to_string(inverters.size()) + ", " +
                          std::to_string(buffers.size()) + " buffers)"});

  Words wrong = not_complemented(context, patched, select_pins());
  findings.push_back({"complement", wrong.empty(),
                      "every bit's select pins now read the complement" +
                          (wrong.empty() ? "" : " (not: " + listed(wrong) + ")")});
  findings.push_back(equals_revision(context, patched));
  return findings;
}

void check_one_phase(Suite& suite, const fs::path& scratch) {
  const std::string name = "select_one_phase";
  const std::string label = name + ": ";
  Context context = run_case(suite, scratch, name, "revised.v", {"--log", (scratch / (name + ".log")).string()}, name);
  const Netlist& start = context.snapshot.netlist;
  const Library& library = context.snapshot.library;

  // CASE
  suite.check(differing_registers(context) == data_registers(),
              "case " + label + "the revision changes the 16 data registers only");
  std::string root = net_at(start, kSelect, "QN");
  Tree tree = tree_of(start, library, root);
  bool buffers_only = !tree.cells.empty();
  for (const auto& [cell, output] : tree.cells) buffers_only = buffers_only && tree.parity.at(output) == 0;
  Words misread;
  for (int bit = 0; bit < kBits; ++bit) {
    std::string nor = net_at(start, cell_name(2, bit), "A"), ao = net_at(start, cell_name(3, bit), "A1");
    if (nor != ao || !tree.parity.count(nor) || nor == root) misread.push_back(cell_name(2, bit));
  }
  suite.check(buffers_only && tree.cells.size() >= 3,
              "case " + label + "the select tree holds buffers only (" + std::to_string(tree.cells.size()) + ")");
  suite.check(misread.empty(), "case " + label + "each bit's NOR2 and AO21 read the same leaf of the tree" +
                                   (misread.empty() ? "" : " (not: " + listed(misread) + ")"));

  std::set<std::string> nets = start.nets;
  for (const auto& [instance_name, instance] : start.instances)
    for (const auto& [pin, net] : instance.pins)
      if (!is_constant(net)) nets.insert(net);
  Simulator block(start, library, name_bindings(start, library));
  std::set<std::string> complements = nets;
  for (int round = 0; round < 64; ++round) {
    block.start(round);
    uint64_t select = block.net(root);
    for (const auto& net : nets)
      if (complements.count(net) && block.net(net) != ~select) complements.erase(net);
  }
  Words carriers(complements.begin(), complements.end());
  suite.check(carriers.empty(), "case " + label + "no net of the block carries the complement of " + root +
                                    (carriers.empty() ? "" : " (" + listed(carriers) + ")"));

  // ENGINE RESULT
  if (!context.outputs.present) {
    suite.check(false, label + "the phase checks cannot run without a change list");
  } else {
    check_names(suite, targets_of(context.outputs), data_registers(),
                label + "targets are exactly the 16 data registers");
    auto cells = of_kind(context.outputs.report, "cells");
    bool counted = cells.size() == 1 && cells[0].size() == 13 && is_integer(cells[0][10]) && is_integer(cells[0][12]);
    suite.note(label + (cells.empty() ? std::string("no cells line") : join(cells[0])));
    if (counted) suite.note(label + "timing cells " + cells[0][12]);
    suite.check(counted && std::stol(cells[0][10]) <= 1,
                label + "the report counts at most one logic cell (" +
                    (counted ? "logic " + cells[0][10] + ", timing " + cells[0][12] : std::string("no count")) + ")");
    report(suite, label, phase_findings(context, context.outputs.changes, context.patched));
  }

  // CHECKER ON A HAND-BUILT PATCH
  // One spare inverter in front of the root buffer must pass. Sending one
  // bit back to the uninverted select, or taking a NAND2 spare as well, must
  // fail the complement and copy checks.
  std::string spare, gate_spare;
  for (const auto& [instance, placed] : context.snapshot.placed) {
    if (!placed.flags.count("spare")) continue;
    const Instance& cell = start.instances.at(instance);
    std::string kind = single_kind(cell_of(library, cell));
    if (kind == "inverter" && spare.empty()) spare = instance;
    if (kind.empty() && gate_spare.empty() && cell_of(library, cell).combinational()) gate_spare = instance;
  }
  if (spare.empty() || gate_spare.empty()) throw Fatal("case " + name + " has no spare inverter or gate");
  std::string tie = net_at(start, spare, "A");
  std::vector<Words> good = with_patch_line(
      "P1", {{"use_spare", "P1", spare, start.instances.at(spare).master},
             {"add_net", "P1", "sel_eco"},
             {"disconnect", "P1", spare + "/A", tie},
             {"disconnect", "P1", "sel_buf_root/A", root},
             {"connect", "P1", spare + "/A", root},
             {"connect", "P1", spare + "/Y", "sel_eco"},
             {"connect", "P1", "sel_buf_root/A", "sel_eco"}});
  auto findings = phase_findings(context, good, apply_changes(context.snapshot, context.revised, good));
  Words failed;
  for (const auto& finding : findings)
    if (!finding.ok) failed.push_back(finding.key);
  suite.check(failed.empty(), "checker " + label + "one inverter in front of the root buffer passes every phase check" +
                                  (failed.empty() ? "" : " (fails: " + join(failed, 0, ", ") + ")"));

  std::string first = cell_name(2, 0) + "/A";
  std::vector<Words> back = good;
  back.push_back({"disconnect", "P1", first, net_at(start, cell_name(2, 0), "A")});
  back.push_back({"connect", "P1", first, root});
  findings = phase_findings(context, back, apply_changes(context.snapshot, context.revised, back));
  suite.check(!find(findings, "complement").ok,
              "checker " + label + "moving " + first + " to " + root + " fails the complement check (" +
                  find(findings, "complement").what + ")");
  suite.check(!find(findings, "equal").ok,
              "checker " + label + "moving " + first + " to " + root + " fails equivalence");

  std::vector<Words> copied = good;
  copied.insert(copied.begin() + 2, {"use_spare", "P1", gate_spare, start.instances.at(gate_spare).master});
  findings = phase_findings(context, copied, apply_changes(context.snapshot, context.revised, copied));
  suite.check(!find(findings, "copy").ok, "checker " + label + "taking " + gate_spare +
                                              " as well fails the copy check (" + find(findings, "copy").what + ")");
}

}  // namespace

int main() {
  return run("accept_select_phase", [](Suite& suite, const fs::path& scratch) {
    check_swap_tree(suite, scratch);
    check_move_tree(suite, scratch);
    check_one_phase(suite, scratch);
  });
}
