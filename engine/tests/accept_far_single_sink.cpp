#include "accept_slew.h"

using namespace accept;

namespace {

const PinRef kLoad{"_23_", "B"};
const std::string kNew = "s_q$_DFF_P_";
const std::string kChanged = "t_q$_DFF_P_";

}  // namespace

int main() {
  return run("accept_far_single_sink", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "far_single_sink");
    const Snapshot& snapshot = context.snapshot;
    const Netlist& start = snapshot.netlist;
    const Library& library = snapshot.library;
    Model model = read_model(snapshot);
    std::map<std::string, Point> start_places = pin_places(snapshot, {});
    suite.note("wire " + fixed(model.r_per_um, 2) + " ohm and " + fixed(model.c_per_um, 3) + " fF per um, " +
               model.corner + " corner");

    // CASE
    suite.check(differing_registers(context) == std::set<std::string>{kChanged},
                "case: " + kChanged + " is the only register of both sides that differs");
    suite.check(context.revised.instances.count(kNew) && !start.instances.count(kNew),
                "case: " + kNew + " is a register of the revision only");
    std::vector<std::string> spare_flops;
    for (const auto& [name, placed] : snapshot.placed)
      if (placed.flags.count("spare") && cell_of(library, start.instances.at(name)).sequential)
        spare_flops.push_back(name);
    double nearest_flop = 1e30;
    for (const auto& name : spare_flops)
      nearest_flop = std::min(nearest_flop, distance_um(start_places.at(name + "/QN"), start_places.at(kLoad.text()),
                                                        model.dbu));
    suite.check(spare_flops.size() == 1 && nearest_flop >= 100,
                "case: the block has one spare flop (" + join(spare_flops, 0, ", ") + "), " + fixed(nearest_flop) +
                    " um from " + kLoad.text());
    double liberty_limit = model.liberty->pin("BUFx4_ASAP7_75t_R", "Y").max_transition;
    suite.check(model.design_limit < liberty_limit, "case: the SDC limit of " + fixed(model.design_limit) +
                                                        " ps is tighter than the Liberty's " +
                                                        fixed(liberty_limit) + " ps");
    {
      std::set<std::string> signal = {"src_qn", "src", "src_r0", "src_r1", "src_r2", "c_qn", "c_loc",
                                      "t_qn",   "_t_", "_t_next_"};
      SlewCheck check(model, snapshot, start, start_places);
      double worst = 0, least = 1e30;
      for (const auto& net : check.run(signal)) {
        worst = std::max(worst, net.worst);
        least = std::min(least, net.margin);
      }
      suite.check(least >= 0, "case: the start's " + std::to_string(signal.size()) +
                                  " data nets at both ends and on the link meet the limit, worst sink " +
                                  fixed(worst) + " ps");
    }
    if (!context.outputs.present) return;

    // RESULT
    check_names(suite, targets_of(context.outputs, "new"), {kNew}, "new target is " + kNew);
    check_names(suite, targets_of(context.outputs, "changed"), {kChanged}, "changed target is " + kChanged);
    suite.check(of_kind(context.outputs.changes, "unmapped").empty(), "no item is left unmapped");
    std::string flop;
    for (const auto& words : of_kind(context.outputs.changes, "register"))
      if (words.size() == 5 && words[3] == kNew) flop = words[2];
    suite.check(!flop.empty() && std::find(spare_flops.begin(), spare_flops.end(), flop) != spare_flops.end(),
                kNew + " is placed on the spare flop" + (flop.empty() ? std::string() : " (" + flop + ")"));
    auto cells = of_kind(context.outputs.report, "cells");
    suite.note(cells.empty() ? std::string("no cells line") : join(cells[0]));

    // path from the new logic to its load
    const Netlist& patched = context.patched.netlist;
    std::set<std::string> taken = taken_cells(context.outputs.changes);
    Connectivity links = connectivity(patched, library);
    Chain chain = trace_back(patched, library, links, taken, kLoad);
    std::map<std::string, Point> places = pin_places(snapshot, context.outputs.changes);
    double span = places.count(chain.source.text()) ? distance_um(places.at(chain.source.text()),
                                                                  places.at(kLoad.text()), model.dbu)
                                                    : 0.0;
    Words path;
    for (auto it = chain.repeaters.rbegin(); it != chain.repeaters.rend(); ++it)
      path.push_back(*it + " " + short_name(patched.instances.at(*it).master));
    suite.note(kLoad.text() + " is fed from " + chain.source.text() + " through " +
               (path.empty() ? std::string("no repeater") : join(path, 0, ", ")));
    suite.check(!flop.empty() && chain.source.instance == flop,
                "the path to " + kLoad.text() + " starts at the new register's flop");
    suite.check(span >= 100, "the new register sits " + fixed(span) + " um from its only load");
    suite.check(!chain.repeaters.empty(),
                "the path carries " + std::to_string(chain.repeaters.size()) + " buffers and inverters");

    // SLEW AT EVERY SINK
    Verdict verdict = judge(model, snapshot, patched, context.outputs.changes);
    suite.check(verdict.tightest >= 0, "the change list creates or loads " + std::to_string(verdict.nets.size()) +
                                           " nets with sinks");
    for (const auto& net : verdict.nets) suite.note(describe(net));
    suite.check(verdict.failing.empty(), "every sink of the " + std::to_string(verdict.nets.size()) +
                                             " nets is within its transition limit (" +
                                             std::to_string(verdict.failing.size()) + " nets over)");
    check_equivalent(suite, context);

    // CHECKER WITHOUT THE REPEATERS
    // With every buffer and inverter of the path taken out, the flop drives
    // its load over the whole distance, and the estimate must break the
    // limit. The check is electrical, so the phase is not kept.
    if (chain.repeaters.empty()) return;
    std::set<std::string> removed(chain.repeaters.begin(), chain.repeaters.end());
    std::vector<Words> bare = without_repeaters(context.outputs.changes, patched, library, removed);
    Patched doctored = apply_changes(snapshot, context.revised, bare);
    suite.check(doctored.violations.empty(),
                "checker: the list without the path's " + std::to_string(removed.size()) + " cells still replays" +
                    (doctored.violations.empty() ? "" : ": " + doctored.violations.front()));
    const auto& load_pins = doctored.netlist.instances.at(kLoad.instance).pins;
    std::string direct = load_pins.count(kLoad.pin) ? load_pins.at(kLoad.pin) : "";
    Verdict bad = judge(model, snapshot, doctored.netlist, bare);
    const NetSlew* shown = nullptr;
    for (const auto& net : bad.nets)
      if (net.net == direct) shown = &net;
    suite.check(direct == chain.source_net && shown && shown->margin < 0,
                "checker: " + kLoad.text() + " straight on " + chain.source_net + " breaks the limit: " +
                    (shown ? describe(*shown) : std::string("net not checked")));
  });
}
