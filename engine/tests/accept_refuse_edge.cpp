#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_edge", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_edge.v";
    refusal.names = {"p_q"};
    expect_refusal(suite, scratch, refusal, "changed_edge");
  });
}
