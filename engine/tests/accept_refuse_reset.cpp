#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_reset", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_reset.v";
    refusal.names = {"a_q[3]"};
    expect_refusal(suite, scratch, refusal, "changed_reset");
  });
}
