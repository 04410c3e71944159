#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_fanout_limit", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "fanout_limit");
    suite.check(differing_registers(context) == std::set<std::string>{"t_q$_DFF_P_"},
                "case: the revision changes t_q only, with sel in its new function");
    suite.check(context.snapshot.max_fanout.count("sel") && context.snapshot.max_fanout.at("sel") == 8 &&
                    context.snapshot.fanout.at("sel") == 8,
                "case: net sel sits at its fanout limit of 8");
    if (!context.outputs.present) return;

    check_names(suite, targets_of(context.outputs), {"t_q$_DFF_P_"}, "t_q is the only target");
    // A buffer or inverter may hang on sel only in place of sinks it takes
    // over, and the patch logic itself never sits on sel.
    std::vector<std::string> taps;
    for (const auto& words : of_kind(context.outputs.changes, "connect")) {
      if (words.size() != 4 || words[3] != "sel") continue;
      auto instance = context.patched.netlist.instances.find(split_pin(words[2]).first);
      int inputs = 0;
      if (instance != context.patched.netlist.instances.end()) {
        const LibCell& cell = cell_of(context.snapshot.library, instance->second);
        for (const auto& pin : cell.pin_order)
          if (!cell.is_output(pin)) ++inputs;
      }
      if (inputs != 1) taps.push_back(join(words));
    }
    suite.check(taps.empty(), "patch logic reaches sel only through a buffer or inverter" +
                                  (taps.empty() ? "" : ": " + taps.front()));
    Connectivity after = connectivity(context.patched.netlist, context.snapshot.library);
    suite.check(after.sinks["sel"].size() <= 8,
                "sel keeps at most 8 sinks (has " + std::to_string(after.sinks["sel"].size()) + ")");
    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");
    check_equivalent(suite, context);
  });
}
