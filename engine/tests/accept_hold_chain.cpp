#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_hold_chain", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "hold_chain");
    suite.check(differing_registers(context) == std::set<std::string>{"r_q$_DFF_P_"},
                "case: the revision changes r_q only, in front of its hold chain");
    if (!context.outputs.present) return;

    check_names(suite, targets_of(context.outputs), {"r_q$_DFF_P_"}, "r_q is the only target");

    // Only the chain input hold1/A may be rewired.
    const std::set<std::string> chain = {"hold1", "hold2", "hold3", "hold4"};
    std::vector<std::string> broken;
    for (const auto& [instance, words] : touched(context.outputs)) {
      bool chain_input = words.size() > 2 && words[2] == "hold1/A" && words[0] != "retie";
      if ((chain.count(instance) && !chain_input) || (words.size() > 2 && words[2] == "r_q$_DFF_P_/D"))
        broken.push_back(join(words));
    }
    suite.check(broken.empty(), "no record reclaims or rewires the chain past its input" +
                                    (broken.empty() ? "" : ": " + broken.front()));

    Connectivity before = connectivity(context.snapshot.netlist, context.snapshot.library);
    Connectivity after = connectivity(context.patched.netlist, context.snapshot.library);
    for (const std::string net : {"net1", "net2", "net3", "net4"}) {
      auto sorted = [](std::vector<PinRef> pins) {
        std::sort(pins.begin(), pins.end());
        return pins;
      };
      suite.check(sorted(before.sinks[net]) == sorted(after.sinks[net]) &&
                      sorted(before.drivers[net]) == sorted(after.drivers[net]),
                  "chain net " + net + " keeps its driver and sinks");
    }
    suite.check(same_function(context, {"hold1", "A"}, {"r_q$_DFF_P_", "D"}),
                "chain input hold1/A carries the revised next state of r_q");
    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");
    check_equivalent(suite, context);
  });
}
