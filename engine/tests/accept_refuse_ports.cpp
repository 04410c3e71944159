#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_ports", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_ports.v";
    refusal.names = {"parity"};
    expect_refusal(suite, scratch, refusal, "changed_ports");
  });
}
