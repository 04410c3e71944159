#include <climits>

#include "accept_slew.h"

using namespace accept;

namespace {

const int kBits = 200;
const int kRegions = 16;

std::string bank_gate(int bit) {
  char text[16];
  std::snprintf(text, sizeof text, "_2%03d_", bit);
  return text;
}

std::set<std::string> bank_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kBits; ++bit) names.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
  return names;
}

}  // namespace

int main() {
  return run("accept_far_sinks", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "far_sinks");
    const Snapshot& snapshot = context.snapshot;
    const Netlist& start = snapshot.netlist;
    Model model = read_model(snapshot);
    suite.note("wire " + fixed(model.r_per_um, 2) + " ohm and " + fixed(model.c_per_um, 3) + " fF per um, " +
               model.corner + " corner");

    // CASE
    suite.check(differing_registers(context) == bank_registers(),
                "case: the revision changes the 200 bank registers only, and the toggle bits keep en");
    std::array<long, 4> box{LONG_MAX, LONG_MAX, LONG_MIN, LONG_MIN};
    std::map<std::string, Point> start_places = pin_places(snapshot, {});
    for (int bit = 0; bit < kBits; ++bit) {
      Point at = start_places.at(bank_gate(bit) + "/A");
      box = {std::min(box[0], at.first), std::min(box[1], at.second), std::max(box[2], at.first),
             std::max(box[3], at.second)};
    }
    double span_x = double(box[2] - box[0]) / model.dbu, span_y = double(box[3] - box[1]) / model.dbu;
    suite.check(span_x >= 100 && span_y >= 100, "case: the bank pins span " + fixed(span_x) + " by " + fixed(span_y) +
                                                     " um, at least 100 um each way");
    double liberty_limit = model.liberty->pin("BUFx4_ASAP7_75t_R", "Y").max_transition;
    suite.check(model.design_limit < liberty_limit, "case: the SDC limit of " + fixed(model.design_limit) +
                                                        " ps is tighter than the Liberty's " + fixed(liberty_limit) +
                                                        " ps");
    std::set<std::string> tree = {"en", "en_r"};
    for (int quadrant = 0; quadrant < 4; ++quadrant) tree.insert("en_m" + std::to_string(quadrant));
    for (int region = 0; region < kRegions; ++region) tree.insert("en_b" + std::to_string(region));
    {
      SlewCheck check(model, snapshot, start, start_places);
      double worst = 0, least = 1e30;
      for (const auto& net : check.run(tree)) {
        worst = std::max(worst, net.worst);
        least = std::min(least, net.margin);
      }
      suite.check(least >= 0, "case: the start's enable tree (" + std::to_string(tree.size()) +
                                  " nets) meets its limit, worst sink " + fixed(worst) + " ps");
    }
    if (!context.outputs.present) return;

    // RESULT
    check_names(suite, targets_of(context.outputs), bank_registers(), "targets are exactly the 200 bank registers");
    suite.check(of_kind(context.outputs.changes, "unmapped").empty(), "no item is left unmapped");
    std::vector<std::string> toggles;
    for (const auto& [instance, words] : touched(context.outputs))
      if (instance.rfind("_k", 0) == 0 || instance.rfind("k_q[", 0) == 0) toggles.push_back(join(words));
    suite.check(toggles.empty(), "no record names a toggle cell" + (toggles.empty() ? "" : ": " + toggles.front()));
    auto cells = of_kind(context.outputs.report, "cells");
    suite.note(cells.empty() ? std::string("no cells line") : join(cells[0]));

    // bank pins and the buffers that drive them
    const Netlist& patched = context.patched.netlist;
    std::set<std::string> bank_nets, bank_pins;
    for (int bit = 0; bit < kBits; ++bit) {
      bank_pins.insert(bank_gate(bit) + "/A");
      const auto& pins = patched.instances.at(bank_gate(bit)).pins;
      if (pins.count("A")) bank_nets.insert(pins.at("A"));
    }
    std::set<std::string> taken;
    for (const std::string kind : {"use_spare", "add_cell"})
      for (const auto& words : of_kind(context.outputs.changes, kind))
        if (words.size() > 3) taken.insert(words[2]);
    long buffers = 0;
    for (const auto& name : taken) {
      const LibCell& cell = cell_of(snapshot.library, patched.instances.at(name));
      Words inputs;
      for (const auto& pin : cell.pin_order)
        if (!cell.is_output(pin)) inputs.push_back(pin);
      if (inputs.size() == 1 && contains(patched.instances.at(name).master, "BUF")) ++buffers;
    }
    suite.note("bank pins hang on " + std::to_string(bank_nets.size()) + " nets; " + std::to_string(taken.size()) +
               " cells taken, " + std::to_string(buffers) + " of them buffers");
    suite.check(bank_nets.size() >= 2, "the bank pins are split over " + std::to_string(bank_nets.size()) + " nets");

    // SLEW AT EVERY SINK
    Verdict verdict = judge(model, snapshot, patched, context.outputs.changes);
    suite.check(verdict.tightest >= 0, "the change list creates or loads " + std::to_string(verdict.nets.size()) +
                                           " nets with sinks");
    if (verdict.tightest >= 0) suite.note("tightest: " + describe(verdict.nets[verdict.tightest]));
    for (const auto& net : verdict.failing) suite.note("over: " + describe(net));
    suite.check(verdict.failing.empty(), "every sink of the " + std::to_string(verdict.nets.size()) +
                                             " nets is within its transition limit (" +
                                             std::to_string(verdict.failing.size()) + " nets over)");
    check_equivalent(suite, context);

    // CHECKER ON A MERGED LIST
    // Every bank pin moved onto the net of the first bank buffer must break
    // the limit, since one driver then carries the whole bank's wire.
    std::string merged_net = bank_nets.empty() ? "" : *bank_nets.begin();
    std::vector<Words> merged = context.outputs.changes;
    for (auto& words : merged)
      if (words[0] == "connect" && words.size() == 4 && bank_pins.count(words[2])) words[3] = merged_net;
    Patched doctored = apply_changes(snapshot, context.revised, merged);
    suite.check(doctored.violations.empty(),
                "checker: the list with every bank pin on " + merged_net + " still replays" +
                    (doctored.violations.empty() ? "" : ": " + doctored.violations.front()));
    Connectivity merged_links = connectivity(doctored.netlist, snapshot.library);
    size_t merged_sinks = merged_links.sinks.count(merged_net) ? merged_links.sinks.at(merged_net).size() : 0;
    Verdict bad = judge(model, snapshot, doctored.netlist, merged);
    const NetSlew* shown = nullptr;
    for (const auto& net : bad.nets)
      if (net.net == merged_net) shown = &net;
    suite.check(merged_sinks >= kBits && !bad.failing.empty(),
                "checker: the merged list (" + std::to_string(merged_sinks) + " sinks on " + merged_net +
                    ") breaks the limit: " + (shown ? describe(*shown) : std::string("net not checked")));

    // CHECKER ON ONE STRONG BUFFER
    // The strongest buffer at the bank's centre, driving the six bank pins
    // nearest each corner of the bank, keeps its own transition within the
    // limit, so only the wire's resistance can fail it.
    std::string strongest;
    double least = 1e30;
    for (const auto& name : model.liberty->buffers()) {
      double slew = 0;
      for (const auto& arc : model.liberty->pin(name, "Y").arcs)
        for (const auto& table : arc.transitions) slew = std::max(slew, table.at(20.0, 200.0));
      if (slew < least) least = slew, strongest = name;
    }
    const std::string probe = "far_check_buffer";
    Netlist wide = start;
    wide.instances[probe] = {strongest, {{"A", "far_check_in"}, {"Y", "far_check"}}};
    std::map<std::string, Point> wide_places = start_places;
    Point middle{(box[0] + box[2]) / 2, (box[1] + box[3]) / 2};
    wide_places[probe + "/A"] = wide_places[probe + "/Y"] = middle;
    std::vector<Point> ends = {{box[0], box[1]}, {box[2], box[3]}, {box[0], box[3]}, {box[2], box[1]}};
    for (const auto& [x, y] : ends) {
      std::vector<std::pair<long, int>> nearest;
      for (int bit = 0; bit < kBits; ++bit) {
        Point at = start_places.at(bank_gate(bit) + "/A");
        nearest.push_back({std::labs(at.first - x) + std::labs(at.second - y), bit});
      }
      std::sort(nearest.begin(), nearest.end());
      for (int k = 0; k < 6; ++k) wide.instances.at(bank_gate(nearest[k].second)).pins["A"] = "far_check";
    }
    Model probe_model = model;
    probe_model.pin_slew[probe + "/A"] = 20.0;
    NetSlew wide_net = SlewCheck(probe_model, snapshot, wide, wide_places).run({"far_check"}).front();
    suite.check(wide_net.sinks == 24 && wide_net.driver_slew <= wide_net.limit && wide_net.margin < 0,
                "checker: 24 corner bank pins on one " + short_name(strongest) +
                    " at the bank's centre pass at the driver and fail at the far sinks: " + describe(wide_net));
  });
}
