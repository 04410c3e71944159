#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_clock", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_clock.v";
    refusal.names = {"b_q[0]"};
    expect_refusal(suite, scratch, refusal, "moved_clock");
  });
}
