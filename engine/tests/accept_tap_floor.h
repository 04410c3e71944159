#ifndef ECO_ACCEPT_TAP_FLOOR_H
#define ECO_ACCEPT_TAP_FLOOR_H

#include "accept_slew.h"

// Round 1 of the tap_floor cases: a tap on sel_near, whose load sits just
// above its floor, and the same tap on sel_room, which has room to spare
namespace accept {
namespace tap_floor {

const double kMargin = 10.0;  // ps, the engine's setup margin
const std::string kNear = "sel_near";
const std::string kRoom = "sel_room";

enum class Floor { kWns, kMargin };

// START TIMING
// Setup slack of a pin at the setup corner, the worse edge of every mode
inline double start_slack(const Snapshot& snapshot, const std::string& corner, const std::string& pin) {
  std::string scene;
  double slack = 1e30;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) scene = words[1];
    double required = 0, arrival = 0;
    if (scene == corner && words[0] == "pin" && words.size() == 8 && words[1] == pin &&
        is_number(words[3], &arrival) && is_number(words[5], &required))
      slack = std::min(slack, required - arrival);
  }
  if (slack > 1e29) throw Fatal("timing.txt gives no setup slack at " + pin + " in corner " + corner);
  return slack;
}

// The start's setup WNS at the setup corner, from the summary of each mode
inline double start_wns(const Snapshot& snapshot, const std::string& corner) {
  std::string scene;
  double wns = 1e30;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) scene = words[1];
    double value = 0;
    if (scene == corner && words[0] == "summary" && words.size() == 7 && is_number(words[1], &value))
      wns = std::min(wns, value);
  }
  if (wns > 1e29) throw Fatal("timing.txt has no summary of corner " + corner);
  return wns;
}

// TAP COST
// What a load of the tapped net loses when the net gains `added` fF: the
// driver's added delay at its own input slew, and the added delay of the
// load's cell at its output load when its input slew grows by the driver's
// added slew. Worst arc and edge throughout.
struct Cost {
  std::string load;
  double start_cap = 0, added = 0;
  double driver = 0, slew_before = 0, slew_after = 0, cell = 0;
  double total() const { return driver + cell; }
};

inline double worst_delay(const Model& model, const Netlist& netlist, const std::string& instance,
                          const std::string& output, double load, const std::function<double(const Arc&)>& slew_of,
                          const std::string& only_from = "") {
  const LibPinData& out = model.liberty->pin(netlist.instances.at(instance).master, output);
  double worst = -1;
  for (const auto& arc : out.arcs) {
    if (!only_from.empty() && arc.related != only_from) continue;
    for (const auto& table : arc.delays) worst = std::max(worst, table.at(slew_of(arc), load));
  }
  if (worst < 0) throw Fatal("no delay table of " + instance + "/" + output);
  return worst;
}

inline double worst_slew(const Model& model, const Netlist& netlist, const std::string& instance,
                         const std::string& output, double load) {
  const LibPinData& out = model.liberty->pin(netlist.instances.at(instance).master, output);
  double worst = -1;
  for (const auto& arc : out.arcs) {
    double slew_in = model.pin_slew.at(instance + "/" + arc.related);
    for (const auto& table : arc.transitions) worst = std::max(worst, table.at(slew_in, load));
  }
  if (worst < 0) throw Fatal("no transition table of " + instance + "/" + output);
  return worst;
}

inline double net_load(const Model& model, const Snapshot& snapshot, const Netlist& netlist,
                       const std::vector<Words>& changes, const std::string& net) {
  SlewCheck check(model, snapshot, netlist, pin_places(snapshot, changes));
  return check.run({net}).front().load;
}

inline std::vector<Cost> tap_costs(const Model& model, const Snapshot& snapshot, const std::string& net,
                                   double added) {
  const Netlist& start = snapshot.netlist;
  Connectivity links = connectivity(start, snapshot.library);
  if (links.drivers[net].size() != 1 || links.drivers[net][0].instance.empty())
    throw Fatal(net + " has no single cell driver");
  const PinRef driver = links.drivers[net][0];
  double start_cap = net_load(model, snapshot, start, {}, net);
  auto driver_input = [&](const Arc& arc) { return model.pin_slew.at(driver.instance + "/" + arc.related); };
  double driver_delay = worst_delay(model, start, driver.instance, driver.pin, start_cap + added, driver_input) -
                        worst_delay(model, start, driver.instance, driver.pin, start_cap, driver_input);
  double slower = worst_slew(model, start, driver.instance, driver.pin, start_cap + added) -
                  worst_slew(model, start, driver.instance, driver.pin, start_cap);

  std::vector<Cost> costs;
  for (const auto& load : links.sinks[net]) {
    Cost cost;
    cost.load = load.text();
    cost.start_cap = start_cap;
    cost.added = added;
    cost.driver = driver_delay;
    cost.slew_before = model.pin_slew.at(load.text());
    cost.slew_after = cost.slew_before + slower;
    const LibCell& cell = cell_of(snapshot.library, start.instances.at(load.instance));
    for (const auto& [pin, output_net] : start.instances.at(load.instance).pins) {
      // A register's data pin has no delay arc, so only the driver counts there.
      if (!cell.combinational() || !cell.is_output(pin) || output_net.empty()) continue;
      double out_load = net_load(model, snapshot, start, {}, output_net);
      auto before = [&](const Arc&) { return cost.slew_before; };
      auto after = [&](const Arc&) { return cost.slew_after; };
      cost.cell = std::max(cost.cell, worst_delay(model, start, load.instance, pin, out_load, after, load.pin) -
                                          worst_delay(model, start, load.instance, pin, out_load, before, load.pin));
    }
    costs.push_back(cost);
  }
  if (costs.empty()) throw Fatal(net + " has no load of its own");
  return costs;
}

inline std::string describe(const Cost& cost, double slack) {
  return cost.load + " at " + fixed(slack) + " ps loses " + fixed(cost.driver) + " ps in the driver and " +
         fixed(cost.cell) + " ps in its own cell (slew " + fixed(cost.slew_before) + " to " + fixed(cost.slew_after) +
         " ps), for " + fixed(cost.added, 2) + " fF on " + fixed(cost.start_cap, 2) + " fF";
}

// RESULT
inline bool is_buffer(const LibCell& cell) {
  if (!cell.combinational()) return false;
  Words inputs, outputs;
  for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
  if (inputs.size() != 1 || outputs.size() != 1) return false;
  const ExprPtr& function = cell.pins.at(outputs[0]).function;
  return function && function->kind == Expr::kVar && function->name == inputs[0];
}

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

inline long timing_cells(const Outputs& outputs) {
  auto cells = of_kind(outputs.report, "cells");
  return cells.size() == 1 && cells[0].size() == 13 && is_integer(cells[0][12]) ? std::stol(cells[0][12]) : -1;
}

inline std::string register_of(const std::string& net) {
  return "t_" + net.substr(net.find('_') + 1) + "_q$_DFF_P_";
}

// One run: the engine on a revision that taps `net`, with the checks that
// hold for either outcome
inline Context run_revision(Suite& suite, const fs::path& scratch, const std::string& name,
                            const std::string& revised, const std::string& net, const std::string& label) {
  Context context = run_case(suite, scratch, name, revised, {}, label);
  std::set<std::string> wanted = {register_of(net)};
  suite.check(differing_registers(context) == wanted, "case " + label + ": the revision changes " + *wanted.begin() +
                                                           " only, which now takes " + net + " XOR its x input");
  if (!context.outputs.present) return context;
  check_names(suite, targets_of(context.outputs), wanted, label + ": the target is " + *wanted.begin());
  suite.check(of_kind(context.outputs.changes, "unmapped").empty(), label + ": no item is left unmapped");
  check_equivalent(suite, context);
  const std::string other = net == kNear ? kRoom : kNear;
  std::vector<PinRef> elsewhere = new_loads(context.snapshot, context.patched.netlist, other);
  suite.check(elsewhere.empty(), label + ": " + other + " gains no load (" + listed(elsewhere) + ")");
  return context;
}

inline std::set<std::string> taken_cells(const Outputs& outputs) {
  std::set<std::string> cells;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(outputs.changes, kind)) cells.insert(words[2]);
  return cells;
}

// Round 1 on sel_near and on sel_room. `floor` names what the near tap's load
// is held to: the start's WNS (well above the margin), or the margin where the
// start's WNS is below it.
inline void check_case(Suite& suite, const fs::path& scratch, const std::string& name, Floor floor) {
  Context near = run_revision(suite, scratch, name, "revised.v", kNear, "near");
  Context room = run_revision(suite, scratch, name, "revised_room.v", kRoom, "room");
  if (!near.outputs.present || !room.outputs.present) return;
  const Snapshot& snapshot = room.snapshot;
  Model model = read_model(snapshot);

  // CONTROL
  // sel_room's tap stays straight on the net: one new load, a patch cell
  // input that is not a buffer, and no timing cell.
  std::vector<PinRef> room_taps = new_loads(snapshot, room.patched.netlist, kRoom);
  std::set<std::string> room_cells = taken_cells(room.outputs);
  bool straight = room_taps.size() == 1 && room_cells.count(room_taps[0].instance) &&
                  !is_buffer(cell_of(snapshot.library, room.patched.netlist.instances.at(room_taps[0].instance)));
  suite.check(straight, "room: the patch taps " + kRoom + " straight with one logic input (" + listed(room_taps) + ")");
  suite.check(timing_cells(room.outputs) == 0,
              "room: the cells line counts no timing cell (" + std::to_string(timing_cells(room.outputs)) + ")");
  if (!straight) return;

  // CASE
  // The control's tap, as the engine placed it, costs sel_room this much load.
  // The nets are laid out alike, so the same tap costs sel_near as much.
  double added = net_load(model, snapshot, room.patched.netlist, room.outputs.changes, kRoom) -
                 net_load(model, snapshot, snapshot.netlist, {}, kRoom);
  double near_cap = net_load(model, snapshot, snapshot.netlist, {}, kNear);
  double room_cap = net_load(model, snapshot, snapshot.netlist, {}, kRoom);
  suite.check(std::fabs(near_cap - room_cap) < 0.01 && added > 0,
              "case: " + kNear + " and " + kRoom + " carry the same start load (" + fixed(near_cap, 3) + " and " +
                  fixed(room_cap, 3) + " fF), and the control's tap adds " + fixed(added, 3) + " fF");
  double wns = start_wns(snapshot, model.corner);
  double floor_value = std::max(kMargin, wns);
  std::vector<Cost> near_costs = tap_costs(model, snapshot, kNear, added);
  std::vector<Cost> room_costs = tap_costs(model, snapshot, kRoom, added);
  suite.check(near_costs.size() == 1 && room_costs.size() == 1, "case: each sel net has one load of its own");
  const Cost& near_cost = near_costs.front();
  const Cost& room_cost = room_costs.front();
  double near_slack = start_slack(snapshot, model.corner, near_cost.load);
  double room_slack = start_slack(snapshot, model.corner, room_cost.load);
  std::string floor_text = "floor " + fixed(floor_value) + " ps (start WNS " + fixed(wns) + " ps, margin " +
                           fixed(kMargin) + " ps)";
  if (floor == Floor::kWns) {
    suite.check(wns >= 40.0, "case: the start's setup WNS at " + model.corner + " is well above the margin (" +
                                 fixed(wns) + " ps)");
    suite.check(near_slack >= wns && near_slack - near_cost.driver < wns &&
                    near_slack - near_cost.total() > kMargin,
                "case: a straight tap would take " + kNear + "'s load below the start's WNS but not below the " +
                    "margin, by the driver's delay alone (" + describe(near_cost, near_slack) + "; " + floor_text +
                    ")");
  } else {
    suite.check(wns < kMargin, "case: the start's setup WNS at " + model.corner + " is below the margin (" +
                                   fixed(wns) + " ps)");
    suite.check(near_slack - near_cost.driver >= kMargin && near_slack - near_cost.total() < kMargin,
                "case: a straight tap would leave " + kNear + "'s load above the margin after the driver's " +
                    "delay and take it below with its own cell's (" + describe(near_cost, near_slack) + "; " +
                    floor_text + ")");
  }
  suite.check(room_slack - room_cost.total() >= floor_value,
              "case: " + kRoom + "'s load keeps its floor with the tap (" + describe(room_cost, room_slack) + "; " +
                  floor_text + ")");

  // BUFFERED TAP
  // sel_near gains only buffers, which feed the patch, and the cells line
  // counts them as timing cells.
  const Netlist& netlist = near.patched.netlist;
  Connectivity links = connectivity(netlist, snapshot.library);
  std::set<std::string> near_cells = taken_cells(near.outputs);
  std::vector<PinRef> taps = new_loads(snapshot, netlist, kNear);
  std::vector<PinRef> logic, unfed;
  for (const auto& pin : taps) {
    const Instance& instance = netlist.instances.at(pin.instance);
    const LibCell& cell = cell_of(snapshot.library, instance);
    if (!is_buffer(cell) || !near_cells.count(pin.instance)) {
      logic.push_back(pin);
      continue;
    }
    bool feeds = false;
    for (const auto& [output, net] : instance.pins)
      if (cell.is_output(output))
        for (const auto& sink : links.sinks[net]) feeds = feeds || near_cells.count(sink.instance);
    if (!feeds) unfed.push_back(pin);
  }
  suite.check(!taps.empty() && logic.empty(), "near: no patch logic reads " + kNear + " straight, only taken " +
                                                  "buffers (new loads " + listed(taps) + ", not buffers " +
                                                  listed(logic) + ")");
  suite.check(unfed.empty(), "near: every buffer on " + kNear + " drives the patch (" + listed(unfed) + " do not)");
  long timing = timing_cells(near.outputs);
  suite.check(timing >= 1, "near: the cells line counts the buffer as a timing cell (" + std::to_string(timing) + ")");
  for (const auto& words : of_kind(near.outputs.changes, "connect"))
    if (words.size() == 4 && words[3] == kNear) suite.note("near: " + join(words));
}

}  // namespace tap_floor
}  // namespace accept

#endif
