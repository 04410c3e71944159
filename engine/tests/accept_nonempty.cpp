#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_nonempty", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "base");
    suite.check(differing_registers(context) == std::set<std::string>{"a_q[2]$_DFF_PN0_"},
                "case: the revision changes a_q[2] only");
    if (!context.outputs.present) return;
    suite.check(operations(context.outputs) >= 1,
                "change list for a differing revision holds at least one operation (has " +
                    std::to_string(operations(context.outputs)) + ")");
    check_names(suite, targets_of(context.outputs), {"a_q[2]$_DFF_PN0_"}, "a_q[2] is the only target");
    auto pairs = of_kind(context.outputs.report, "pairs");
    if (suite.check(pairs.size() == 1 && pairs[0].size() == 6, "report has a pairs line")) {
      suite.check(pairs[0][1] == "11" && pairs[0][2] == "1", "11 registers and the macro pair");
      suite.check(pairs[0][4] == "0" && pairs[0][5] == "0", "nothing is left unpaired (got " + pairs[0][4] + " and " + pairs[0][5] + ")");
    }
    check_equivalent(suite, context);
  });
}
