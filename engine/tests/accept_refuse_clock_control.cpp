#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_clock_control", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "clock_mux";
    refusal.revised = "revised_select.v";
    refusal.names = {"clk_mux"};
    expect_refusal(suite, scratch, refusal, "clock_control");
  });
}
