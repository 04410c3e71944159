#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_checksum", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.edit_header = [](std::string& header) {
      size_t at = header.find("\nnetlist ");
      if (at == std::string::npos) return;
      size_t last = header.find('\n', at + 1) - 1;
      header[last] = header[last] == '0' ? '1' : '0';
    };
    refusal.names = {"netlist", "netlist.v"};
    refusal.mentions = {{"checksum", "sha256", "sha-256", "digest"}};
    expect_refusal(suite, scratch, refusal, "netlist_checksum");
  });
}
