#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_pipeline", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "pipeline", "revised.v",
                               {"--baseline-cells", "12", "--baseline-logic", "10"});
    const std::set<std::string> stage1 = {"s1_q[0]$_DFF_P_", "s1_q[1]$_DFF_P_"};
    suite.check(differing_registers(context) == stage1, "case: the revision changes stage-1 registers 0 and 1 only");
    if (!context.outputs.present) return;

    // pairing
    auto pairs = of_kind(context.outputs.report, "pairs");
    if (suite.check(pairs.size() == 1 && pairs[0].size() == 6, "report has a pairs line")) {
      suite.check(pairs[0][1] == "12", "all 12 registers pair (got " + pairs[0][1] + ")");
      suite.check(pairs[0][2] == "0", "no macro pairs");
      suite.check(pairs[0][4] == "0" && pairs[0][5] == "0", "no register is left unpaired on either side (got " + pairs[0][4] + " and " + pairs[0][5] + ")");
    }

    // targets
    check_names(suite, targets_of(context.outputs), stage1, "targets are exactly s1_q[0] and s1_q[1]");
    suite.check(targets_of(context.outputs, "changed") == stage1, "both targets are of kind changed");
    for (int stage = 2; stage <= 3; ++stage)
      for (int bit = 0; bit < 4; ++bit) {
        std::string name = "s" + std::to_string(stage) + "_q[" + std::to_string(bit) + "]$_DFF_P_";
        suite.check(!targets_of(context.outputs).count(name), "downstream register " + name + " is no target");
      }

    // counts and result
    auto baseline = of_kind(context.outputs.report, "baseline");
    suite.check(baseline.size() == 1 && join(baseline[0]) == "baseline total 12 logic 10",
                "baseline line repeats the counts given on the command line");
    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");
    check_equivalent(suite, context);
  });
}
