#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_clock_mux", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "clock_mux");
    std::set<std::string> data;
    for (int bit = 0; bit < 20; ++bit) data.insert("o_q[" + std::to_string(bit) + "]$_DFF_P_");
    suite.check(differing_registers(context) == data, "case: the revision inverts the bit for the 20 gates only");
    if (!context.outputs.present) return;

    // With the registers paired in the other phase the outputs are the targets.
    std::set<std::string> outputs;
    for (int bit = 0; bit < 20; ++bit) outputs.insert("o[" + std::to_string(bit) + "]");
    auto targets = targets_of(context.outputs);
    if (targets.count("o[0]")) check_names(suite, targets, outputs, "targets are the 20 outputs");
    else check_names(suite, targets, data, "targets are the 20 data registers");
    check_equivalent(suite, context);
    std::vector<PinRef> select = {{"clk_mux", "A2"}, {"clk_mux", "B2"}, {"sel_inv", "A"}};
    auto changed = changed_pins(context.snapshot.netlist, context.patched.netlist, context.patched.registers,
                                context.snapshot.library, select);
    suite.check(changed.empty(), "clock-mux select keeps its function" +
                                     (changed.empty() ? "" : ": " + join(changed, 0, ", ")));
    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");
  });
}
