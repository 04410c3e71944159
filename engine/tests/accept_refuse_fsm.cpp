#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_fsm", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_fsm.v";
    refusal.names = {"state_q", "state_q[0]", "state_q[1]", "state_q[2]"};
    expect_refusal(suite, scratch, refusal, "recoded_state_machine");
  });
}
