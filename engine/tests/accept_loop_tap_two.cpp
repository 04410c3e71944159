#include "accept_loop.h"

using namespace accept;

namespace {

const std::string kCase = "loop_tap_two";
const std::string kEndpoint = "e_q$_DFF_P_/D";
const Words kTapped = {"sel", "mid"};  // in path order
const double kMeasured = -2.0;          // ps

// Pins that the patched block has on a net and the start has not
std::vector<PinRef> new_loads(const Snapshot& snapshot, const Netlist& patched, const std::string& net) {
  Connectivity before = connectivity(snapshot.netlist, snapshot.library);
  Connectivity after = connectivity(patched, snapshot.library);
  std::set<PinRef> old(before.sinks[net].begin(), before.sinks[net].end());
  std::vector<PinRef> added;
  for (const auto& pin : after.sinks[net])
    if (!old.count(pin)) added.push_back(pin);
  return added;
}

std::string listed(const std::vector<PinRef>& pins) {
  Words texts;
  for (const auto& pin : pins) texts.push_back(pin.text());
  return texts.empty() ? "none" : join(texts, 0, ", ");
}

std::set<std::string> taken_cells(const Outputs& outputs) {
  std::set<std::string> cells;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(outputs.changes, kind)) cells.insert(words[2]);
  return cells;
}

}  // namespace

int main() {
  return run("accept_loop_tap_two", [](Suite& suite, const fs::path& scratch) {
    // ROUND 1
    Context first = run_case(suite, scratch, kCase, "revised.v", {}, "round1");
    check_names(suite, differing_registers(first), {"t_q$_DFF_P_", "u_q$_DFF_P_"},
                "case: the revision changes t_q and u_q");
    if (!first.outputs.present) return;
    check_equivalent(suite, first);
    const Snapshot& snapshot = first.snapshot;
    std::set<std::string> patch_cells = taken_cells(first.outputs);

    // Both nets are tapped straight by patch logic, so that the traced path
    // runs through two tapped nets.
    std::map<std::string, std::string> tapping;  // net to the patch that taps it
    for (const auto& net : kTapped) {
      std::vector<PinRef> taps = new_loads(snapshot, first.patched.netlist, net);
      bool straight = taps.size() == 1 && patch_cells.count(taps[0].instance) &&
                      !is_buffer_cell(cell_of(snapshot.library, first.patched.netlist.instances.at(taps[0].instance)));
      suite.check(straight, "round 1: the patch taps " + net + " straight with one logic input (" + listed(taps) + ")");
      if (straight) tapping[net] = patch_connecting(first.outputs, taps[0].text());
    }
    if (tapping.size() != kTapped.size()) return;

    // MEASUREMENT OF ROUND 1
    // e_q's path from s_q runs through sel and mid, and no patch cell or
    // sink lies on it.
    Words path = {"s_q$_DFF_P_/CLK", "s_q$_DFF_P_/QN", "_sel_inv_/A", "_sel_inv_/Y", "_e_gate1_/A",
                  "_e_gate1_/Y",     "_e_gate2_/A",    "_e_gate2_/Y", kEndpoint};
    Words on_patch;
    std::set<std::string> nets_on_path;
    for (const auto& pin : path) {
      auto [instance, name] = split_pin(pin);
      if (patch_cells.count(instance) || pin == "t_q$_DFF_P_/D" || pin == "u_q$_DFF_P_/D") on_patch.push_back(pin);
      const auto& pins = first.patched.netlist.instances.at(instance).pins;
      if (pins.count(name)) nets_on_path.insert(pins.at(name));
    }
    suite.check(on_patch.empty(), "case: the traced path of " + kEndpoint + " holds no patch cell or sink (" +
                                      (on_patch.empty() ? std::string("none") : join(on_patch)) + ")");
    suite.check(nets_on_path.count(kTapped[0]) && nets_on_path.count(kTapped[1]),
                "case: the traced path runs through " + join(kTapped, 0, " and ") + " (" +
                    join(Words(nets_on_path.begin(), nets_on_path.end()), 0, ", ") + ")");
    double start = start_setup(snapshot, "slow", "func", kEndpoint);
    fs::path measured = write_measured(scratch / "round1_timing.txt", "slow", "func", {{kEndpoint, kMeasured}});
    fs::path trace = write_trace(scratch / "round1_trace.txt",
                                 {{"slow", "func", kEndpoint, "setup", kMeasured, start, "failing", path}});

    // ROUND 2
    Context second = run_case(suite, scratch, kCase, "revised.v",
                              {"--measured", measured.string(), "--trace", trace.string()}, "round2");
    if (!second.outputs.present) return;
    check_equivalent(suite, second);
    suite.check(second.outputs.changes_text != first.outputs.changes_text, "round 2: the list differs from round 1's");

    auto attributed = report_records(second.outputs, "attribution");
    bool to_tap = false;
    for (const auto& words : attributed)
      if (words.size() == 7 && words[1] == "slow" && words[2] == "func" && words[3] == kEndpoint &&
          words[4] == "setup" && words[5] == "tap" &&
          std::find(kTapped.begin(), kTapped.end(), words[6]) != kTapped.end())
        to_tap = true;
    suite.check(to_tap, "round 2: the report puts " + kEndpoint + " down to a tap on " + join(kTapped, 0, " or ") +
                            " (" + shown(attributed) + ")");

    // Each tapped net of the path gets its fix, the second as well as the
    // first, and no patch logic reads either net straight afterwards.
    auto fixes = report_records(second.outputs, "fix");
    const Netlist& netlist = second.patched.netlist;
    std::set<std::string> round2_cells = taken_cells(second.outputs);
    for (const auto& net : kTapped) {
      std::string kind;
      for (const auto& words : fixes)
        if (words.size() >= 4 && words[1] == tapping[net] && (words[2] == "tap_buffer" || words[2] == "tap_moved") &&
            words[3] == net)
          kind = words[2];
      suite.check(!kind.empty(), "round 2: a fix record of patch " + tapping[net] + " buffers or moves the tap on " +
                                     net + " (" + shown(fixes) + ")");
      std::vector<PinRef> added = new_loads(second.snapshot, netlist, net);
      std::vector<PinRef> logic;
      for (const auto& pin : added)
        if (!round2_cells.count(pin.instance) ||
            !is_buffer_cell(cell_of(second.snapshot.library, netlist.instances.at(pin.instance))))
          logic.push_back(pin);
      bool done = kind == "tap_buffer" ? !added.empty() && logic.empty() : added.empty();
      suite.check(done, "round 2: " + net + " is read by patch " +
                            std::string(kind == "tap_moved" ? "logic nowhere" : "buffers only") + " (new loads " +
                            listed(added) + ", not buffers " + listed(logic) + ")");
    }
    suite.check(report_records(second.outputs, "declined").empty(), "round 2: no fix is declined without a limit");
  });
}
