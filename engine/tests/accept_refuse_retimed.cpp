#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_retimed", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_retime.v";
    refusal.names = {"p_q", "p_a_q", "p_b_q"};
    expect_refusal(suite, scratch, refusal, "retimed");
  });
}
