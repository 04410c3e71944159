#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_hold_enable", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "hold_enable");
    std::set<std::string> hold;
    for (int bit = 0; bit < 64; ++bit) hold.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
    suite.check(differing_registers(context) == hold, "case: the revision changes the 64 hold registers only");
    if (!context.outputs.present) return;

    check_names(suite, targets_of(context.outputs), hold, "targets are exactly the 64 hold registers");
    for (int bit = 0; bit < 4; ++bit) {
      std::string name = "cnt_q[" + std::to_string(bit) + "]$_DFF_P_";
      suite.check(!targets_of(context.outputs).count(name), "counter register " + name + " is no target");
    }
    long total = cells_total(context.outputs);
    suite.check(total >= 0 && total <= 2, "patch uses at most two cells (got " + std::to_string(total) + ")");

    // The counter shares the enable, and none of its pins may move.
    std::vector<std::string> moved;
    for (const auto& [instance, words] : touched(context.outputs))
      if (instance.rfind("cnt_q[", 0) == 0 || instance.rfind("_c", 0) == 0) moved.push_back(join(words));
    suite.check(moved.empty(), "no record names a counter cell" + (moved.empty() ? "" : ": " + moved.front()));

    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");
    check_equivalent(suite, context);
  });
}
