#include "accept_slew.h"

using namespace accept;

namespace {

const int kBits = 4;
const std::set<std::string> kTree = {"mode_qn", "mode_l", "mode"};

PinRef bank_pin(int bit) { return {"_2" + std::to_string(bit) + "_", "A"}; }

std::set<std::string> bank_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kBits; ++bit) names.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
  return names;
}

}  // namespace

int main() {
  return run("accept_tap_far_branch", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "tap_far_branch");
    const Snapshot& snapshot = context.snapshot;
    const Netlist& start = snapshot.netlist;
    const Library& library = snapshot.library;
    Model model = read_model(snapshot);
    std::map<std::string, Point> start_places = pin_places(snapshot, {});
    suite.note("wire " + fixed(model.r_per_um, 2) + " ohm and " + fixed(model.c_per_um, 3) + " fF per um, " +
               model.corner + " corner");

    // CASE
    suite.check(differing_registers(context) == bank_registers(),
                "case: the revision changes the four bank registers only, and the toggle bits keep en");
    Connectivity start_links = connectivity(start, library);
    double nearest = 1e30;
    std::string nearest_pin;
    for (const auto& net : kTree) {
      std::vector<PinRef> pins = start_links.drivers[net];
      pins.insert(pins.end(), start_links.sinks[net].begin(), start_links.sinks[net].end());
      for (const auto& pin : pins)
        for (int bit = 0; bit < kBits; ++bit) {
          double gap = distance_um(start_places.at(pin.text()), start_places.at(bank_pin(bit).text()), model.dbu);
          if (gap < nearest) nearest = gap, nearest_pin = pin.text();
        }
    }
    suite.check(nearest >= 100, "case: no pin of mode's tree (" + join(Words(kTree.begin(), kTree.end()), 0, ", ") +
                                    ") comes nearer the bank than " + fixed(nearest) + " um (" + nearest_pin + ")");
    double liberty_limit = model.liberty->pin("BUFx4_ASAP7_75t_R", "Y").max_transition;
    suite.check(model.design_limit < liberty_limit, "case: the SDC limit of " + fixed(model.design_limit) +
                                                        " ps is tighter than the Liberty's " +
                                                        fixed(liberty_limit) + " ps");
    {
      std::set<std::string> signal = {"mode_qn", "mode_l", "mode",   "_busy_next_", "busy_qn", "busy_l",
                                      "busy_r0", "busy_r1", "busy_r2", "en_qn",       "en"};
      SlewCheck check(model, snapshot, start, start_places);
      double worst = 0, least = 1e30;
      for (const auto& net : check.run(signal)) {
        worst = std::max(worst, net.worst);
        least = std::min(least, net.margin);
      }
      suite.check(least >= 0, "case: the start's mode tree, busy link and en nets meet the limit, worst sink " +
                                  fixed(worst) + " ps");
    }
    if (!context.outputs.present) return;

    // RESULT
    check_names(suite, targets_of(context.outputs), bank_registers(), "targets are exactly the four bank registers");
    suite.check(of_kind(context.outputs.changes, "unmapped").empty(), "no item is left unmapped");
    std::vector<std::string> toggles;
    for (const auto& [instance, words] : touched(context.outputs))
      if (instance.rfind("_k", 0) == 0 || instance.rfind("k_q[", 0) == 0) toggles.push_back(join(words));
    suite.check(toggles.empty(), "no record names a toggle cell" + (toggles.empty() ? "" : ": " + toggles.front()));
    auto cells = of_kind(context.outputs.report, "cells");
    suite.note(cells.empty() ? std::string("no cells line") : join(cells[0]));

    // the bank pins and what feeds them
    const Netlist& patched = context.patched.netlist;
    std::set<std::string> taken = taken_cells(context.outputs.changes);
    Connectivity links = connectivity(patched, library);
    std::map<std::string, Point> places = pin_places(snapshot, context.outputs.changes);
    std::set<std::string> repeaters, sources;
    bool direct = false;
    for (int bit = 0; bit < kBits; ++bit) {
      Chain chain = trace_back(patched, library, links, taken, bank_pin(bit));
      Words path;
      for (auto it = chain.repeaters.rbegin(); it != chain.repeaters.rend(); ++it) {
        std::string place = places.count(*it + "/A")
                                ? " at " + fixed(distance_um(places.at(*it + "/A"), places.at(bank_pin(bit).text()),
                                                             model.dbu)) + " um"
                                : "";
        path.push_back(*it + " " + short_name(patched.instances.at(*it).master) + place);
      }
      suite.note(bank_pin(bit).text() + " is fed from " + chain.source_net + " through " +
                 (path.empty() ? std::string("no repeater") : join(path, 0, ", ")));
      repeaters.insert(chain.repeaters.begin(), chain.repeaters.end());
      sources.insert(chain.source_net);
      if (chain.repeaters.empty()) direct = true;
    }
    Words source_list(sources.begin(), sources.end());
    bool from_tree = true;
    for (const auto& net : sources)
      if (!kTree.count(net)) from_tree = false;
    suite.check(from_tree, "the bank reads mode's tree (" + join(source_list, 0, ", ") + ")");
    suite.check(!direct, "no bank pin sits on the tapped net itself; " + std::to_string(repeaters.size()) +
                             " buffers or inverters serve the bank");

    // SLEW AT EVERY SINK
    Verdict verdict = judge(model, snapshot, patched, context.outputs.changes);
    suite.check(verdict.tightest >= 0, "the change list creates or loads " + std::to_string(verdict.nets.size()) +
                                           " nets with sinks");
    for (const auto& net : verdict.nets) suite.note(describe(net));
    suite.check(verdict.failing.empty(), "every sink of the " + std::to_string(verdict.nets.size()) +
                                             " nets is within its transition limit (" +
                                             std::to_string(verdict.failing.size()) + " nets over)");
    check_equivalent(suite, context);

    // CHECKER WITHOUT THE BUFFERS
    // With the bank pins moved straight onto the tapped net, its driver at
    // the far corner carries the whole branch, and the estimate must break
    // the limit.
    if (repeaters.empty()) return;
    std::vector<Words> bare = without_repeaters(context.outputs.changes, patched, library, repeaters);
    Patched doctored = apply_changes(snapshot, context.revised, bare);
    suite.check(doctored.violations.empty(),
                "checker: the list without its " + std::to_string(repeaters.size()) + " bank buffers still replays" +
                    (doctored.violations.empty() ? "" : ": " + doctored.violations.front()));
    Verdict bad = judge(model, snapshot, doctored.netlist, bare);
    std::vector<std::string> over;
    for (const auto& net : bad.failing)
      if (sources.count(net.net)) over.push_back(describe(net));
    bool moved = true;
    for (int bit = 0; bit < kBits; ++bit) {
      const auto& pins = doctored.netlist.instances.at(bank_pin(bit).instance).pins;
      if (!pins.count("A") || !sources.count(pins.at("A"))) moved = false;
    }
    suite.check(moved && !over.empty(), "checker: the bank straight on " + join(source_list, 0, ", ") +
                                            " breaks the limit: " +
                                            (over.empty() ? std::string("no net over") : join(over, 0, "; ")));
  });
}
