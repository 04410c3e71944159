#include "accept_loop_tap_path.h"

using namespace accept;

// Case loop_tap_far: eight patches tap sel, four by its inverter and four by
// its own load at the other end of the floor. Round 2 traces t0_q through sel
// and its patch, so the loop isolates sel, and the taps of each end share one
// buffer there.
namespace {

const std::string kCase = "loop_tap_far";
const std::string kTapped = "sel";
const std::string kNearPin = "_sel_inv_/Y";
const std::string kFarPin = "_e_gate_/A";
const std::string kEndpoint = "t0_q$_DFF_P_/D";
const double kReach = 5.0;  // um, within which one buffer serves taps
const long kGcell = 1080;   // dbu
const double kLost = 40.0;  // ps below the start slack, measured in round 2

long gap(const Point& a, const Point& b) { return std::labs(a.x - b.x) + std::labs(a.y - b.y); }

}  // namespace

int main() {
  return run("accept_loop_tap_far", [](Suite& suite, const fs::path& scratch) {
    // ROUND 1
    Context first = run_case(suite, scratch, kCase, "revised.v", {}, "round1");
    std::set<std::string> changed = {"m_q$_DFF_P_"};
    for (int bit = 0; bit < 8; ++bit) changed.insert("t" + std::to_string(bit) + "_q$_DFF_P_");
    check_names(suite, differing_registers(first), changed, "case: the revision changes m_q and eight t registers");
    if (!first.outputs.present) return;
    check_equivalent(suite, first);
    const Snapshot& snapshot = first.snapshot;
    std::map<std::string, Point> places = pin_places(snapshot);
    Point near = places[kNearPin], far = places[kFarPin];
    suite.check(near.known && far.known && distance_um(near, far) > 2 * kReach,
                "case: " + kNearPin + " and " + kFarPin + " lie more than twice the reach apart (" +
                    std::to_string(distance_um(near, far)) + " um)");

    std::vector<PinRef> taps = tap_path::new_loads(snapshot, first.patched.netlist, kTapped);
    std::set<std::string> tapping;
    int near_taps = 0, far_taps = 0;
    for (const auto& pin : taps) {
      tapping.insert(patch_connecting(first.outputs, pin.text()));
      Point at = pin_place(snapshot, first.outputs, places, pin);
      if (gap(at, near) < gap(at, far)) ++near_taps;
      else ++far_taps;
    }
    suite.check(tapping.size() == 8, "round 1: eight patches tap " + kTapped + " (" + tap_path::listed(taps) + ")");
    suite.check(near_taps >= 2 && far_taps >= 2, "round 1: taps at both ends of " + kTapped + ", " +
                                                     std::to_string(near_taps) + " by " + kNearPin + " and " +
                                                     std::to_string(far_taps) + " by " + kFarPin);

    // TRACED PATH
    std::set<std::string> patch_cells = tap_path::patch_cells_of(first.outputs);
    Connectivity links = connectivity(first.patched.netlist, snapshot.library);
    Words through_patch;
    std::string endpoint_net = first.patched.netlist.instances.at("t0_q$_DFF_P_").pins.at("D");
    bool found = tap_path::patch_path_back(first.patched.netlist, snapshot.library, links, patch_cells, endpoint_net,
                                           0, through_patch);
    suite.check(found, "round 1: " + kEndpoint + " is reached from " + kTapped + " through patch cells");
    if (!found) return;
    Words path = {"s_q$_DFF_P_/CLK", "s_q$_DFF_P_/QN", "_sel_inv_/A", "_sel_inv_/Y"};
    path.insert(path.end(), through_patch.begin(), through_patch.end());
    path.push_back(kEndpoint);

    // ROUND 2
    // t0_q measured as lost, still above zero, so every estimate stays
    // positive and the general checks hold.
    double start = start_setup(snapshot, "slow", "func", kEndpoint);
    fs::path measured = write_measured(scratch / "far_timing.txt", "slow", "func", {{kEndpoint, start - kLost}});
    fs::path trace = write_trace(scratch / "far_trace.txt",
                                 {{"slow", "func", kEndpoint, "setup", start - kLost, start, "lost", path}});
    Context second = run_case(suite, scratch, kCase, "revised.v",
                              {"--measured", measured.string(), "--trace", trace.string()}, "round2");
    if (!second.outputs.present) return;
    check_equivalent(suite, second);

    std::set<std::string> fixed;
    for (const auto& words : tap_path::tap_fixes(second.outputs, kTapped))
      if (words[2] == "tap_buffer") fixed.insert(words[1]);
    suite.check(fixed == tapping, "round 2: a tap_buffer record on " + kTapped + " for each of the eight patches (" +
                                      shown(report_records(second.outputs, "fix")) + ")");
    suite.check(report_records(second.outputs, "declined").empty(), "round 2: no fix is declined");

    const Netlist& netlist = second.patched.netlist;
    const Library& library = second.snapshot.library;
    std::vector<PinRef> added = tap_path::new_loads(second.snapshot, netlist, kTapped);
    std::vector<PinRef> unbuffered;
    for (const auto& pin : added)
      if (!is_buffer_cell(cell_of(library, netlist.instances.at(pin.instance)))) unbuffered.push_back(pin);
    suite.check(unbuffered.empty(), "round 2: every load new on " + kTapped + " is a buffer (not buffers " +
                                        tap_path::listed(unbuffered) + ")");
    suite.check(added.size() == 2, "round 2: " + std::to_string(added.size()) + " new loads on " + kTapped +
                                       ", one buffer for each end (" + tap_path::listed(added) + ")");

    // Each buffer sits by one end's pin and drives only loads of its end.
    std::set<std::string> ends;
    Connectivity after = connectivity(netlist, library);
    for (const auto& pin : added) {
      Point at = cell_centre(second.snapshot, second.outputs, pin.instance);
      bool by_near = at.known && gap(at, near) <= kGcell, by_far = at.known && gap(at, far) <= kGcell;
      suite.check(by_near || by_far, "round 2: " + pin.instance + " at " + std::to_string(at.x) + " " +
                                         std::to_string(at.y) + " sits within a gcell of " + kNearPin + " or " +
                                         kFarPin);
      if (!by_near && !by_far) continue;
      ends.insert(by_near ? kNearPin : kFarPin);
      const Point& own = by_near ? near : far;
      const Point& other = by_near ? far : near;
      std::string out = netlist.instances.at(pin.instance).pins.at("Y");
      Words stray;
      for (const auto& load : after.sinks[out]) {
        Point place = pin_place(second.snapshot, second.outputs, places, load);
        if (!place.known || gap(place, own) >= gap(place, other)) stray.push_back(load.text());
      }
      suite.check(!after.sinks[out].empty() && stray.empty(),
                  "round 2: the loads of " + pin.instance + " lie at its own end (" +
                      tap_path::listed(after.sinks[out]) + (stray.empty() ? "" : ", not " + join(stray, 0, ", ")) +
                      ")");
    }
    suite.check(ends.size() == 2, "round 2: one buffer at each end of " + kTapped);
  });
}
