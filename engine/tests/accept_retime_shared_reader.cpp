#include "accept_support.h"

using namespace accept;

namespace {

const std::string kDropped = "cfg_a_q$_DFF_P_";
const std::string kAdded = "cfg_b_q$_DFF_P_";
const std::string kReader = "frame_q$_DFF_P_";

// Registers whose outputs reach the data pin of `reader` through logic alone
std::set<std::string> registers_behind(const Netlist& netlist, const Library& library, const std::string& reader) {
  Connectivity links = connectivity(netlist, library);
  const Instance& instance = netlist.instances.at(reader);
  std::vector<std::string> frontier = {instance.pins.at(cell_of(library, instance).data_pin)};
  std::set<std::string> seen, found;
  while (!frontier.empty()) {
    std::string net = frontier.back();
    frontier.pop_back();
    if (!seen.insert(net).second) continue;
    for (const auto& driver : links.drivers[net]) {
      if (driver.instance.empty()) continue;
      const Instance& cell = netlist.instances.at(driver.instance);
      if (cell_of(library, cell).sequential) {
        found.insert(driver.instance);
        continue;
      }
      for (const auto& [pin, input] : cell.pins)
        if (!cell_of(library, cell).is_output(pin) && !is_constant(input)) frontier.push_back(input);
    }
  }
  return found;
}

}  // namespace

int main() {
  return run("accept_retime_shared_reader", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "retime_shared_reader");
    const Snapshot& snapshot = context.snapshot;
    const Netlist& start = snapshot.netlist;
    const Library& library = snapshot.library;

    // CASE
    suite.check(start.instances.count(kDropped) && !context.revised.instances.count(kDropped),
                "case: " + kDropped + " is in the block only");
    suite.check(context.revised.instances.count(kAdded) && !start.instances.count(kAdded),
                "case: " + kAdded + " is in the revision only");
    suite.check(registers_behind(start, library, kReader).count(kDropped) &&
                    registers_behind(context.revised, library, kReader).count(kAdded),
                "case: " + kReader + " reads " + kDropped + " in the block and " + kAdded + " in the revision");
    suite.check(differing_registers(context) == std::set<std::string>{kReader},
                "case: of the registers on both sides only " + kReader + " differs");
    if (!context.outputs.present) return;

    // RESULT
    std::string stderr_text = lower(context.run.error_text);
    suite.check(!contains(stderr_text, "retimed") && !contains(stderr_text, "unsupported"),
                "no refusal or retiming message on stderr");
    suite.check(operations(context.outputs) > 0,
                "the change list is not empty (" + std::to_string(operations(context.outputs)) + " operations)");
    check_names(suite, targets_of(context.outputs, "new"), {kAdded}, "new target is " + kAdded);
    check_names(suite, targets_of(context.outputs, "dead"), {kDropped}, "dead target is " + kDropped);
    check_names(suite, targets_of(context.outputs, "changed"), {kReader}, "changed target is " + kReader);
    suite.check(of_kind(context.outputs.changes, "unmapped").empty(), "no item is left unmapped");

    std::set<std::string> used;
    for (const auto& words : of_kind(context.outputs.changes, "use_spare"))
      if (words.size() == 4) used.insert(words[2]);
    Words holders;
    for (const auto& words : of_kind(context.outputs.changes, "register"))
      if (words.size() == 5 && words[3] == kAdded) holders.push_back(words[2]);
    bool on_spare = holders.size() == 1 && used.count(holders[0]) && snapshot.placed.count(holders[0]) &&
                    snapshot.placed.at(holders[0]).flags.count("spare") &&
                    cell_of(library, start.instances.at(holders[0])).sequential;
    suite.check(on_spare, kAdded + " is placed on one spare flop (" + join(holders, 0, ", ") + ")");
    if (on_spare) {
      const auto& pins = start.instances.at(holders[0]).pins;
      std::string clock = pins.count("CLK") ? pins.at("CLK") : "";
      suite.check(clock == start.instances.at(kDropped).pins.at("CLK"),
                  "the spare flop sits on the clock net of " + kDropped + " (" + clock + ")");
    }
    check_equivalent(suite, context);

    // RETIMED REVISION OF THE SAME BLOCK
    // The registers on a and b move behind their AND as one register, whose
    // next state is the AND of theirs.
    Refusal refusal;
    refusal.case_name = "retime_shared_reader";
    refusal.revised = "revised_retime.v";
    refusal.names = {"p_q"};
    refusal.mentions = {{"retimed"}, {"p_a_q", "p_b_q"}};
    expect_refusal(suite, scratch, refusal, "retimed");
  });
}
