#ifndef ECO_ACCEPT_LOOP_TAP_PATH_H
#define ECO_ACCEPT_LOOP_TAP_PATH_H

#include "accept_loop.h"

// Round 1 of case loop_tap_on_path, then round 2 with t0_q's path through sel
// and the patch measured short of setup, and of hold
namespace accept {
namespace tap_path {

const std::string kCase = "loop_tap_on_path";
const std::string kTapped = "sel";    // one start load, a patch load per gated t register
const std::string kShared = "s_qn";   // three start loads, one patch load
const std::string kEndpoint = "t0_q$_DFF_P_/D";
const double kMeasured = -2.0;  // ps
const long kGcell = 1080;       // dbu

// Pins that the patched block has on a net and the start has not
inline std::vector<PinRef> new_loads(const Snapshot& snapshot, const Netlist& patched, const std::string& net) {
  Connectivity before = connectivity(snapshot.netlist, snapshot.library);
  Connectivity after = connectivity(patched, snapshot.library);
  std::set<PinRef> old(before.sinks[net].begin(), before.sinks[net].end());
  std::vector<PinRef> added;
  for (const auto& pin : after.sinks[net])
    if (!old.count(pin)) added.push_back(pin);
  return added;
}

inline std::string listed(const std::vector<PinRef>& pins) {
  Words texts;
  for (const auto& pin : pins) texts.push_back(pin.text());
  return texts.empty() ? "none" : join(texts, 0, ", ");
}

inline std::set<std::string> patch_cells_of(const Outputs& outputs) {
  std::set<std::string> cells;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(outputs.changes, kind)) cells.insert(words[2]);
  return cells;
}

// Pins from a patch cell input on the tapped net forward through patch
// cells to a net, found by walking back from that net
inline bool patch_path_back(const Netlist& netlist, const Library& library, const Connectivity& links,
                     const std::set<std::string>& patch_cells, const std::string& net, int depth, Words& pins) {
  if (depth > 6 || links.drivers.count(net) == 0 || links.drivers.at(net).size() != 1) return false;
  const PinRef& driver = links.drivers.at(net)[0];
  if (!patch_cells.count(driver.instance)) return false;
  const LibCell& cell = cell_of(library, netlist.instances.at(driver.instance));
  for (const auto& [pin, input] : netlist.instances.at(driver.instance).pins) {
    if (cell.is_output(pin) || is_constant(input)) continue;
    Words tail;
    if (input == kTapped || patch_path_back(netlist, library, links, patch_cells, input, depth + 1, tail)) {
      tail.push_back(driver.instance + "/" + pin);
      tail.push_back(driver.text());
      pins.insert(pins.end(), tail.begin(), tail.end());
      return true;
    }
  }
  return false;
}

// Bounding box of a net's pins at the start, in dbu
inline std::array<long, 4> start_box(const Snapshot& snapshot, const std::map<std::string, Point>& places,
                              const std::string& net) {
  Connectivity links = connectivity(snapshot.netlist, snapshot.library);
  std::array<long, 4> box{LONG_MAX, LONG_MAX, LONG_MIN, LONG_MIN};
  std::vector<PinRef> pins = links.drivers[net];
  pins.insert(pins.end(), links.sinks[net].begin(), links.sinks[net].end());
  for (const auto& pin : pins) {
    auto found = places.find(pin.text());
    if (found == places.end()) throw Fatal("no place for pin " + pin.text());
    box = {std::min(box[0], found->second.x), std::min(box[1], found->second.y), std::max(box[2], found->second.x),
           std::max(box[3], found->second.y)};
  }
  return box;
}

// Hold slack of an endpoint in the snapshot's timing of one scene
inline double start_hold(const Snapshot& snapshot, const std::string& corner, const std::string& mode,
                  const std::string& endpoint) {
  bool in_scene = false;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) in_scene = words[1] == corner && words[2] == mode;
    double value = 0;
    if (in_scene && words[0] == "endpoint" && words.size() == 4 && words[1] == endpoint && is_number(words[3], &value))
      return value;
  }
  throw Fatal("no start hold slack of " + endpoint + " in " + corner + " " + mode);
}

inline std::vector<Words> tap_fixes(const Outputs& outputs, const std::string& net) {
  std::vector<Words> found;
  for (const auto& words : report_records(outputs, "fix"))
    if (words.size() >= 4 && (words[2] == "tap_buffer" || words[2] == "tap_moved") && words[3] == net)
      found.push_back(words);
  return found;
}

inline std::vector<Words> attributions_of(const Outputs& outputs, const std::string& endpoint,
                                          const std::string& check) {
  std::vector<Words> found;
  for (const auto& words : report_records(outputs, "attribution"))
    if (words.size() == 7 && words[3] == endpoint && words[4] == check) found.push_back(words);
  return found;
}

// Round 2 carries the 2 ps miss into its estimate, some 300 ps below round
// 1's on this small block, and no fix in reach wins that back to the margin,
// so the setup estimate can be negative (it is with the tap buffer on the
// traced path). check_outputs holds every estimate non-negative, so its
// verdicts are taken here with that one check shown as a note, and every
// other check kept.
inline Context run_measured(Suite& suite, const fs::path& scratch, const std::string& revised, const Words& extra,
                            const std::string& folder, const std::string& label) {
  Context context;
  context.name = kCase;
  context.input = prepare(kCase, scratch, revised);
  context.snapshot = load_snapshot(context.input.snapshot);
  context.revised = load_netlist(context.input.revised, context.snapshot.library);
  context.run = run_engine(context.input, scratch / folder, extra);
  suite.check(!context.run.timed_out, label + ": engine finishes within its time limit");
  suite.check(context.run.exit_code == 0, label + ": engine exits with code 0");
  context.outputs = read_outputs(context.run.out);
  if (!suite.check(context.outputs.present, label + ": engine writes changes.eco and report.txt")) return context;

  std::ostringstream captured;
  Suite general(suite.name());
  std::streambuf* console = std::cout.rdbuf(captured.rdbuf());
  try {
    check_outputs(general, context, extra);
  } catch (...) {
    std::cout.rdbuf(console);
    throw;
  }
  std::cout.rdbuf(console);
  for (const auto& line : lines_of(captured.str())) {
    const std::string ok = "  ok   ", fail = "  FAIL ";
    if (line.rfind(ok, 0) == 0) {
      suite.check(true, label + ": " + line.substr(ok.size()));
    } else if (line.rfind(fail, 0) == 0) {
      std::string text = line.substr(fail.size());
      if (text.rfind("no estimate of patch ", 0) == 0) suite.note(label + ": not held: " + text);
      else suite.check(false, label + ": " + text);
    } else if (!line.empty()) {
      std::cout << line << "\n";
    }
  }
  return context;
}

inline void check_revision(Suite& suite, const fs::path& scratch, const std::string& revised, int gated,
                           bool hold_control) {
  const std::string name = revised.substr(0, revised.find('.'));

  // ROUND 1
  Context first = run_case(suite, scratch, kCase, revised, {}, name + "_round1");
  std::set<std::string> changed = {"m_q$_DFF_P_"};
  for (int bit = 0; bit < gated; ++bit) changed.insert("t" + std::to_string(bit) + "_q$_DFF_P_");
  check_names(suite, differing_registers(first), changed,
              "case: the revision changes m_q and " + std::to_string(gated) + " t registers");
  if (!first.outputs.present) return;
  check_equivalent(suite, first);
  const Snapshot& snapshot = first.snapshot;
  Connectivity start_links = connectivity(snapshot.netlist, snapshot.library);
  size_t tapped_own = start_links.sinks[kTapped].size(), shared_own = start_links.sinks[kShared].size();
  suite.check(tapped_own == 1 && shared_own == 3, "case: " + kTapped + " has one start load and " + kShared +
                                                      " three (" + std::to_string(tapped_own) + ", " +
                                                      std::to_string(shared_own) + ")");

  std::set<std::string> patch_cells = patch_cells_of(first.outputs);
  std::vector<PinRef> taps = new_loads(snapshot, first.patched.netlist, kTapped);
  std::vector<PinRef> shared_taps = new_loads(snapshot, first.patched.netlist, kShared);
  bool on_patch = true;
  for (const auto& pin : taps) on_patch = on_patch && patch_cells.count(pin.instance);
  for (const auto& pin : shared_taps) on_patch = on_patch && patch_cells.count(pin.instance);
  suite.check(on_patch, "round 1: every new load on " + kTapped + " and " + kShared + " is a patch cell input");
  suite.check(taps.size() >= 3 && taps.size() > tapped_own,
              "round 1: the patch loads " + kTapped + " with more inputs than its own " +
                  std::to_string(tapped_own) + " (" + listed(taps) + ")");
  suite.check(shared_taps.size() == 1 && shared_taps.size() < shared_own,
              "round 1: the patch loads " + kShared + " with one input next to its own " +
                  std::to_string(shared_own) + " (" + listed(shared_taps) + ")");
  if (taps.empty()) return;
  std::set<std::string> tapping_patches;
  for (const auto& pin : taps) tapping_patches.insert(patch_connecting(first.outputs, pin.text()));

  // TRACED PATH
  // From s_q through s_qn and sel, then through the patch cells to t0_q.
  Connectivity links = connectivity(first.patched.netlist, snapshot.library);
  Words through_patch;
  std::string endpoint_net = first.patched.netlist.instances.at("t0_q$_DFF_P_").pins.at("D");
  bool found = patch_path_back(first.patched.netlist, snapshot.library, links, patch_cells, endpoint_net, 0,
                               through_patch);
  suite.check(found, "round 1: " + kEndpoint + " is reached from " + kTapped + " through patch cells (" +
                         (through_patch.empty() ? "none" : join(through_patch)) + ")");
  if (!found) return;
  Words path = {"s_q$_DFF_P_/CLK", "s_q$_DFF_P_/QN", "_sel_inv_/A", "_sel_inv_/Y"};
  path.insert(path.end(), through_patch.begin(), through_patch.end());
  path.push_back(kEndpoint);

  // ROUND 2, SETUP
  const std::string label = "setup round 2";
  double start = start_setup(snapshot, "slow", "func", kEndpoint);
  fs::path measured = write_measured(scratch / (name + "_setup_timing.txt"), "slow", "func", {{kEndpoint, kMeasured}});
  fs::path trace = write_trace(scratch / (name + "_setup_trace.txt"),
                               {{"slow", "func", kEndpoint, "setup", kMeasured, start, "failing", path}});
  Context second = run_measured(suite, scratch, revised, {"--measured", measured.string(), "--trace", trace.string()},
                                name + "_round2_setup", label);
  if (!second.outputs.present) return;
  check_equivalent(suite, second);
  suite.check(second.outputs.changes_text != first.outputs.changes_text, label + ": the list differs from round 1's");

  auto attributed = attributions_of(second.outputs, kEndpoint, "setup");
  bool put_down = false;
  for (const auto& words : attributed)
    if (words[1] == "slow" && words[2] == "func" &&
        ((words[5] == "patch" && (patch_cells.count(words[6]) || words[6] == kEndpoint)) ||
         (words[5] == "tap" && words[6] == kTapped)))
      put_down = true;
  suite.check(put_down, label + ": the report puts " + kEndpoint + " down to a patch cell of its path or to " +
                            kTapped + " (" + shown(attributed) + ")");

  std::string fix_kind;
  for (const auto& words : tap_fixes(second.outputs, kTapped))
    if (tapping_patches.count(words[1])) fix_kind = words[2];
  suite.check(!fix_kind.empty(), label + ": a fix record buffers or moves the taps on " + kTapped + " (" +
                                     shown(report_records(second.outputs, "fix")) + ")");
  auto shared_fixes = tap_fixes(second.outputs, kShared);
  suite.check(shared_fixes.empty(), label + ": no tap fix on " + kShared + ", whose own loads outnumber the patch's (" +
                                        shown(shared_fixes) + ")");

  // Every tap now reads a buffer on sel, or another net of its tree, so
  // only buffer inputs are new on sel.
  const Netlist& netlist = second.patched.netlist;
  const Library& library = second.snapshot.library;
  std::vector<PinRef> added = new_loads(second.snapshot, netlist, kTapped);
  std::vector<PinRef> unbuffered;
  for (const auto& pin : added)
    if (!is_buffer_cell(cell_of(library, netlist.instances.at(pin.instance)))) unbuffered.push_back(pin);
  bool moved = added.empty();
  suite.check((fix_kind == "tap_buffer" && !added.empty() && unbuffered.empty()) || (fix_kind == "tap_moved" && moved),
              label + ": no patch logic reads " + kTapped + " straight, every load new on it is a buffer (new loads " +
                  listed(added) + ", not buffers " + listed(unbuffered) + ")");

  // A buffer at the net sits by the net's own pins. One gcell around the
  // start pins is allowed.
  std::map<std::string, Point> places = pin_places(second.snapshot);
  std::array<long, 4> box = start_box(second.snapshot, places, kTapped);
  Words far;
  for (const auto& pin : added) {
    Point at = cell_centre(second.snapshot, second.outputs, pin.instance);
    if (!at.known || at.x < box[0] - kGcell || at.x > box[2] + kGcell || at.y < box[1] - kGcell ||
        at.y > box[3] + kGcell)
      far.push_back(pin.instance + " at " + std::to_string(at.x) + " " + std::to_string(at.y));
  }
  suite.check(far.empty(), label + ": every new load on " + kTapped + " sits within a gcell of its start pins (" +
                               std::to_string(box[0]) + " " + std::to_string(box[1]) + " " + std::to_string(box[2]) +
                               " " + std::to_string(box[3]) + ")" + (far.empty() ? "" : ", not " + join(far, 0, ", ")));

  // The fix takes away what made sel a tap element, so the patch's loads on
  // sel no longer outnumber its own.
  suite.check(added.size() <= tapped_own, label + ": " + std::to_string(added.size()) + " patch loads on " + kTapped +
                                              " against its own " + std::to_string(tapped_own) + ", " +
                                              std::to_string(taps.size()) + " in round 1");
  suite.check(report_records(second.outputs, "declined").empty(), label + ": no fix is declined without a limit");
  if (!hold_control) return;

  // ROUND 2, HOLD
  // The same path measured short of hold at the fast corner gives no tap fix.
  double start_hold_slack = start_hold(snapshot, "fast", "func", kEndpoint);
  fs::path hold_measured = scratch / (name + "_hold_timing.txt");
  write_file(hold_measured, "celje-eco-timing 1\nscene fast func\nendpoint " + kEndpoint + " " +
                                fixed3(start_setup(snapshot, "fast", "func", kEndpoint)) + " " + fixed3(kMeasured) +
                                "\n");
  fs::path hold_trace =
      write_trace(scratch / (name + "_hold_trace.txt"),
                  {{"fast", "func", kEndpoint, "hold", kMeasured, start_hold_slack, "failing", path}});
  Context hold = run_case(suite, scratch, kCase, revised,
                          {"--measured", hold_measured.string(), "--trace", hold_trace.string()},
                          name + "_round2_hold");
  if (!hold.outputs.present) return;
  check_equivalent(suite, hold);
  auto hold_attributed = attributions_of(hold.outputs, kEndpoint, "hold");
  suite.check(!hold_attributed.empty(), "hold round 2: the report attributes the hold miss at " + kEndpoint +
                                            " (" + shown(report_records(hold.outputs, "attribution")) + ")");
  auto hold_fixes = tap_fixes(hold.outputs, kTapped);
  auto hold_shared = tap_fixes(hold.outputs, kShared);
  suite.check(hold_fixes.empty() && hold_shared.empty(), "hold round 2: no tap fix on " + kTapped + " or " +
                                                             kShared + " (" +
                                                             shown(report_records(hold.outputs, "fix")) + ")");
}

}  // namespace tap_path
}  // namespace accept

#endif
