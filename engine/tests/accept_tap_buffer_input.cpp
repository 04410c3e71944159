#include "accept_tap_single.h"

using namespace accept;

namespace {

const std::string kCase = "tap_buffer_input";
const int kBits = 20;
const double kLargeInput = 2.0;  // fF, BUFx12f and BUFx24 in the slow Liberty
const double kTolerance = 2.0;   // ps, the test's delay model against the engine's

std::string bank_pin(int bit) {
  char text[16];
  std::snprintf(text, sizeof text, "_2%02d_/A", bit);
  return text;
}

std::set<std::string> bank_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kBits; ++bit) names.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
  return names;
}

// What a buffer master would cost on the tapped net: its own delay into the
// bank at the slew of the net in the start, and the delay that its input
// adds to the net's own load (the driver's added delay and that of the
// load's cell from the slower slew)
struct Offer {
  std::string master;
  double pin = 0, slew = 0, own = 0;
  tap_floor::Cost cost;
  double added() const { return cost.total(); }
  double total() const { return own + added(); }
  std::string text() const {
    return short_name(master) + " (input " + fixed(pin, 2) + " fF): " + fixed(own) + " ps into the bank at " +
           fixed(slew) + " ps, and " + fixed(added()) + " ps on the net (" + fixed(cost.driver) + " driver, " +
           fixed(cost.cell) + " next cell)";
  }
};

double buffer_delay(const Model& model, const Snapshot& snapshot, const std::string& master, double slew,
                    double load) {
  const LibCell& cell = snapshot.library.cell(master);
  double worst = -1;
  for (const auto& pin : cell.pin_order) {
    if (!cell.is_output(pin)) continue;
    for (const auto& arc : model.liberty->pin(master, pin).arcs)
      for (const auto& table : arc.delays) worst = std::max(worst, table.at(slew, load));
  }
  if (worst < 0) throw Fatal("no delay table of " + master);
  return worst;
}

std::vector<Offer> offers(const Model& model, const Snapshot& snapshot, const std::string& net, double bank_load) {
  Connectivity links = connectivity(snapshot.netlist, snapshot.library);
  const PinRef driver = links.drivers.at(net).at(0);
  double start_cap = tap_single::net_cap(model, snapshot, snapshot.netlist, {}, net).load;
  std::vector<Offer> result;
  for (const auto& master : tap_single::offered_buffers(snapshot, model)) {
    Offer offer;
    offer.master = master;
    offer.pin = tap_single::input_cap(model, snapshot, master);
    offer.slew = tap_floor::worst_slew(model, snapshot.netlist, driver.instance, driver.pin, start_cap);
    offer.own = buffer_delay(model, snapshot, master, offer.slew, bank_load);
    for (const auto& cost : tap_floor::tap_costs(model, snapshot, net, offer.pin))
      if (cost.total() >= offer.cost.total()) offer.cost = cost;
    result.push_back(offer);
  }
  return result;
}

const Offer& find_offer(const std::vector<Offer>& list, const std::string& master) {
  for (const auto& offer : list)
    if (offer.master == master) return offer;
  throw Fatal(master + " is not among the buffer masters that the block offers");
}

// The offer of smaller input that beats `chosen` by the most: how far its
// extra own delay falls short of what `chosen`'s larger input costs the net
std::pair<const Offer*, double> worst_smaller(const std::vector<Offer>& list, const Offer& chosen) {
  const Offer* worst = nullptr;
  double excess = -1e30;
  for (const auto& offer : list) {
    if (offer.pin >= chosen.pin) continue;
    double value = (chosen.added() - offer.added()) - (offer.own - chosen.own);
    if (value > excess) excess = value, worst = &offer;
  }
  return {worst, excess};
}

std::string compare(const Offer& large, const Offer& small) {
  return short_name(large.master) + " adds " + fixed(large.added() - small.added()) + " ps more than " +
         short_name(small.master) + " on the net (" + fixed(large.added()) + " against " + fixed(small.added()) +
         ") and is " + fixed(small.own - large.own) + " ps faster into the bank (" + fixed(large.own) + " against " +
         fixed(small.own) + ")";
}

void check_net(Suite& suite, const fs::path& scratch, const std::string& net, const std::string& revised,
               bool weak) {
  const std::string label = net + ": ";
  Context context = run_case(suite, scratch, kCase, revised, {}, net);
  const Snapshot& snapshot = context.snapshot;

  // CASE
  suite.check(differing_registers(context) == bank_registers(),
              "case " + label + "the revision changes the 20 bank registers, each now gated by " + net);
  long fanout = snapshot.fanout.count(net) ? snapshot.fanout.at(net) : -1;
  long limit = snapshot.max_fanout.count(net) ? snapshot.max_fanout.at(net) : -1;
  suite.check(fanout >= 0 && limit > 0 && fanout + kBits > limit && fanout + 1 <= limit,
              "case " + label + net + " has " + std::to_string(fanout) + " load(s) of its own and a fanout limit of " +
                  std::to_string(limit) + ", so the bank reaches it through a buffer");
  Model model = read_model(snapshot);
  Connectivity start_links = connectivity(snapshot.netlist, snapshot.library);
  if (start_links.sinks[net].size() != 1) throw Fatal(net + " has no single load of its own");
  std::string own_load = start_links.sinks[net][0].text();
  double own_slack = tap_floor::start_slack(snapshot, model.corner, own_load);
  double wns = tap_floor::start_wns(snapshot, model.corner);
  std::string slack_text = own_load + " has " + fixed(own_slack) + " ps of setup slack against the start's WNS of " +
                           fixed(wns) + " ps";
  if (weak)
    suite.check(own_slack >= wns && own_slack - wns <= 10.0, "case " + label + "the net's own load is near the " +
                                                                 "start's WNS: " + slack_text);
  else
    suite.check(own_slack - wns >= 100.0, "case " + label + "the net's own load has slack to spare: " + slack_text);
  if (!context.outputs.present) return;

  // RESULT
  check_names(suite, targets_of(context.outputs), bank_registers(), label + "targets are the 20 bank registers");
  suite.check(of_kind(context.outputs.changes, "unmapped").empty(), label + "no item is left unmapped");
  check_equivalent(suite, context);

  const Netlist& netlist = context.patched.netlist;
  std::set<std::string> taken = taken_cells(context.outputs.changes);
  std::vector<PinRef> added = tap_floor::new_loads(snapshot, netlist, net);
  bool one = added.size() == 1 && taken.count(added[0].instance) &&
             tap_floor::is_buffer(cell_of(snapshot.library, netlist.instances.at(added[0].instance)));
  suite.check(one, label + net + "'s only new load is a taken buffer (" + tap_floor::listed(added) + ")");
  if (!one) return;
  const std::string buffer = added[0].instance;
  const Instance& instance = netlist.instances.at(buffer);
  std::string output;
  for (const auto& [pin, pin_net] : instance.pins)
    if (cell_of(snapshot.library, instance).is_output(pin)) output = pin_net;
  Connectivity links = connectivity(netlist, snapshot.library);
  std::set<std::string> on_buffer;
  for (const auto& sink : links.sinks[output]) on_buffer.insert(sink.text());
  Words missing;
  for (int bit = 0; bit < kBits; ++bit)
    if (!on_buffer.count(bank_pin(bit))) missing.push_back(bank_pin(bit));
  suite.check(missing.empty() && on_buffer.size() == size_t(kBits),
              label + "the buffer " + buffer + " drives the 20 bank pins and nothing else (missing: " +
                  (missing.empty() ? std::string("none") : join(missing, 0, ", ")) + ")");

  // SIZING
  // Every offer is judged for the bank as the list wires it.
  double bank_load = tap_single::net_cap(model, snapshot, netlist, context.outputs.changes, output).load;
  std::vector<Offer> list = offers(model, snapshot, net, bank_load);
  Words table;
  for (const auto& offer : list) table.push_back(offer.text());
  suite.note(label + "bank load " + fixed(bank_load, 2) + " fF; " + join(table, 0, "; "));

  const Offer* fastest = &list.front();
  const Offer* best = &list.front();
  for (const auto& offer : list) {
    if (offer.own < fastest->own) fastest = &offer;
    if (offer.total() < best->total()) best = &offer;
  }
  suite.check(fastest->pin >= kLargeInput,
              "case " + label + "for the bank alone the fastest buffer the block offers is " +
                  short_name(fastest->master) + ", a large input of " + fixed(fastest->pin, 2) + " fF (" +
                  fastest->text() + ")");
  auto [rival, excess] = worst_smaller(list, *fastest);
  if (weak)
    suite.check(rival && excess > 4 * kTolerance,
                "case " + label + "on this weak net " + short_name(fastest->master) + " costs more than a smaller " +
                    "buffer: " + (rival ? compare(*fastest, *rival) + ", " + fixed(excess) + " ps worse" : "none"));
  else
    suite.check(excess < -4 * kTolerance,
                "case " + label + "on this strong net " + short_name(fastest->master) + " costs less than every " +
                    "smaller buffer" + (rival ? ": " + compare(*fastest, *rival) + ", " + fixed(-excess) +
                                                    " ps better against the closest" : ""));

  const Offer& chosen = find_offer(list, instance.master);
  auto [smaller, over] = worst_smaller(list, chosen);
  suite.check(!smaller || over <= kTolerance,
              label + "the buffer on " + net + " is " + short_name(chosen.master) + ", whose input does not cost " +
                  "the net more than a smaller buffer's extra delay saves" +
                  (smaller ? " (" + compare(chosen, *smaller) + ", " + fixed(over) + " ps net)" : " (none smaller)"));
  if (weak)
    suite.check(chosen.pin < kLargeInput, label + "the buffer on the weak net is not a large-input master (" +
                                              chosen.text() + ")");
  else
    suite.check(chosen.master == fastest->master,
                label + "the buffer on the strong net is the fastest for the bank, " + short_name(fastest->master) +
                    ", since its input costs the net little (" + chosen.text() + "; least in all " +
                    short_name(best->master) + ")");
}

}  // namespace

int main() {
  return run("accept_tap_buffer_input", [](Suite& suite, const fs::path& scratch) {
    check_net(suite, scratch, "sel_weak", "revised.v", true);
    check_net(suite, scratch, "sel_strong", "revised_strong.v", false);
  });
}
