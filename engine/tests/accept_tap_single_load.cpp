#include "accept_tap_single.h"

using namespace accept;

namespace {

const std::string kCase = "tap_single_load";

struct Side {
  std::string name;  // near or far
  std::string revised;
  std::string net;
  PinRef load;
  std::string source;  // the load's net in the start
  std::string target;
};

Side side(const std::string& name, const std::string& revised) {
  return {name, revised, "sel_" + name, {"_t_" + name + "_gate_", "A"}, "x_" + name + "_qn",
          "t_" + name + "_q$_DFF_P_"};
}

void check_side(Suite& suite, const fs::path& scratch, const Side& side) {
  const std::string label = side.name + ": ";
  const bool near = side.name == "near";
  Context context = run_case(suite, scratch, kCase, side.revised, {}, side.name);
  const Snapshot& snapshot = context.snapshot;

  // CASE
  suite.check(differing_registers(context) == std::set<std::string>{side.target},
              "case " + label + "the revision changes " + side.target + " only");
  const auto& start_pins = snapshot.netlist.instances.at(side.load.instance).pins;
  suite.check(start_pins.count(side.load.pin) && start_pins.at(side.load.pin) == side.source,
              "case " + label + side.load.text() + " reads " + side.source + " in the start");
  if (!context.outputs.present) return;

  // RESULT
  check_names(suite, targets_of(context.outputs), {side.target}, label + "the target is " + side.target);
  suite.check(of_kind(context.outputs.changes, "unmapped").empty(), label + "no item is left unmapped");
  check_equivalent(suite, context);

  Model model = read_model(snapshot);
  tap_single::Reach reach = tap_single::reach(model, context, side.net, side.load);
  Words chain(reach.chain.repeaters.begin(), reach.chain.repeaters.end());
  suite.check(reach.reaches, label + side.load.text() + " reads " + side.net + ", straight or through taken " +
                                 "buffers only (buffers: " + (chain.empty() ? "none" : join(chain, 0, ", ")) +
                                 "; source " + reach.chain.source_net + ")");
  if (!reach.reaches) return;

  // The straight tap against the floor and against the lightest buffer
  double added = reach.straight - reach.start;
  double wns = tap_floor::start_wns(snapshot, model.corner);
  double floor = std::max(tap_floor::kMargin, wns);
  std::vector<tap_floor::Cost> costs = tap_floor::tap_costs(model, snapshot, side.net, added);
  suite.check(costs.size() == 1, "case " + label + side.net + " has one load of its own");
  const tap_floor::Cost& cost = costs.front();
  double slack = tap_floor::start_slack(snapshot, model.corner, cost.load);
  suite.check(slack >= wns && slack - cost.total() < floor,
              "case " + label + "straight on the net the tap takes " + cost.load + " below the start's WNS, so " +
                  "the floor asks for a buffer (" + tap_floor::describe(cost, slack) + "; start WNS " + fixed(wns) +
                  " ps)");

  auto [lightest, lightest_pin] = tap_single::lightest_buffer(snapshot, model);
  std::string tap_text = side.load.text() + " straight adds " + fixed(added, 3) + " fF to " + side.net + " (input " +
                         fixed(reach.load_pin, 3) + " fF and " + fixed(reach.straight_wire - reach.start_wire, 2) +
                         " um of wire)";
  std::string buffer_text = "the lightest buffer the block offers, " + short_name(lightest) + ", has an input of " +
                            fixed(lightest_pin, 3) + " fF";
  if (near)
    suite.check(lightest_pin >= added, "case " + label + "even with no stub, " + buffer_text +
                                           ", at least the tap's load: " + tap_text);
  else
    suite.check(lightest_pin < added && reach.straight_wire - reach.start_wire > 10.0,
                "case " + label + "the tap's load is far from the net, and a buffer at the net is lighter: " +
                    buffer_text + ", and " + tap_text);

  std::vector<PinRef> added_loads = tap_floor::new_loads(snapshot, context.patched.netlist, side.net);
  long timing = tap_floor::timing_cells(context.outputs);
  if (near) {
    Words onto;
    for (const auto& words : of_kind(context.outputs.changes, "connect"))
      if (words.size() == 4 && words[3] == side.net) onto.push_back(words[2]);
    suite.check(onto == Words{side.load.text()},
                label + "the change list connects " + side.load.text() + " to " + side.net + " and nothing else (" +
                    (onto.empty() ? std::string("nothing") : join(onto, 0, ", ")) + ")");
    suite.check(chain.empty(), label + side.load.text() + " reads " + side.net + " with no buffer between (" +
                                   reach.describe() + ")");
    suite.check(added_loads.size() == 1 && added_loads[0] == side.load,
                label + side.net + "'s only new load is " + side.load.text() + " (" + tap_floor::listed(added_loads) +
                    ")");
    suite.check(cells_total(context.outputs) == 0 && timing == 0,
                label + "the patch takes no cell (" + std::to_string(cells_total(context.outputs)) + ", timing " +
                    std::to_string(timing) + ")");
  } else {
    suite.check(!chain.empty(), label + side.load.text() + " reaches " + side.net + " through a buffer (" +
                                    reach.describe() + ")");
    suite.check(added_loads.size() == 1 && added_loads[0].instance == reach.buffer,
                label + side.net + "'s only new load is the buffer's input (" + tap_floor::listed(added_loads) + ")");
    suite.check(timing >= 1, label + "the cells line counts the buffer as a timing cell (" + std::to_string(timing) +
                                 ")");
    suite.check(!chain.empty() && reach.listed < reach.straight,
                label + "the buffer with its stub loads " + side.net + " less than the tap would (" +
                    reach.describe() + ")");
  }
}

}  // namespace

int main() {
  return run("accept_tap_single_load", [](Suite& suite, const fs::path& scratch) {
    check_side(suite, scratch, side("near", "revised.v"));
    check_side(suite, scratch, side("far", "revised_far.v"));
  });
}
