#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_fsm", [](Suite& suite, const fs::path& scratch) {
    // One-hot recoding: a third register and a set-type reset.
    Refusal one_hot;
    one_hot.case_name = "base";
    one_hot.revised = "revised_fsm.v";
    one_hot.names = {"state_q", "state_q[0]", "state_q[1]", "state_q[2]"};
    expect_refusal(suite, scratch, one_hot, "recoded_one_hot");

    // Same two registers and resets, coded 00, 11 and 01, so only the
    // pairing can tell.
    Refusal recoded;
    recoded.case_name = "base";
    recoded.revised = "revised_fsm_code.v";
    recoded.names = {"state_q", "state_q[0]", "state_q[1]"};
    expect_refusal(suite, scratch, recoded, "recoded_same_registers");
  });
}
