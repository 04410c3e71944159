#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_congestion", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "congestion");
    suite.check(differing_registers(context) == std::set<std::string>{"t_q$_DFF_P_"},
                "case: the revision changes t_q only");
    if (!context.outputs.present) return;
    check_names(suite, targets_of(context.outputs), {"t_q$_DFF_P_"}, "t_q is the only target");

    // Every spare and free site lies above a wall of full edges, so the
    // patch cannot be routed and the report must say where and why.
    auto blockers = of_kind(context.outputs.report, "blocker");
    suite.check(!blockers.empty(), "report names at least one blocking gcell");
    for (const auto& words : blockers) {
      if (words.size() != 9) continue;
      std::string what = join(words);
      long ix = std::atol(words[2].c_str()), iy = std::atol(words[3].c_str());
      auto edge = context.snapshot.edges.find({words[1], ix, iy});
      if (!suite.check(edge != context.snapshot.edges.end(), "blocker is an edge of gcells.txt: " + what)) continue;
      long capacity = std::atol(words[4].c_str()), usage = std::atol(words[5].c_str());
      long demand = std::atol(words[6].c_str());
      double bound = 0;
      is_number(words[8], &bound);
      suite.check(capacity == edge->second.capacity && usage == edge->second.usage,
                  "blocker capacity and usage match gcells.txt: " + what);
      suite.check(demand >= 1 && usage + demand > capacity, "blocker demand exceeds the residual capacity: " + what);
      const std::string& cause = words[7];
      bool cause_holds = (cause == "macro" && edge->second.macro > 0) ||
                         (cause == "power" && edge->second.power > 0) || (cause == "signal" && edge->second.usage > 0);
      suite.check(cause_holds, "blocker cause agrees with the edge's losses: " + what);
      suite.check(bound > 1.0, "blocker bound proves a shortfall (above 1): " + what);
    }

    auto unmapped = of_kind(context.outputs.changes, "unmapped");
    suite.check(!unmapped.empty(), "change list has an unmapped record");
    for (const auto& words : unmapped)
      suite.check(words.size() >= 4, "unmapped record gives a reason: " + join(words));
    suite.check(!of_kind(context.outputs.report, "unmapped").empty(), "report lists the unmapped item");
  });
}
