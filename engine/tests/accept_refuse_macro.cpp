#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_macro", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_macro.v";
    refusal.names = {"ram", "fakeram7_64x25"};
    expect_refusal(suite, scratch, refusal, "changed_macro");
  });
}
