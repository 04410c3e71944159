#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_spef", [](Suite& suite, const fs::path& scratch) {
    Refusal refusal;
    refusal.case_name = "base";
    refusal.edit_header = [](std::string& header) {
      std::string edited;
      for (const auto& line : lines_of(header)) {
        Words words = split(line);
        if (words.size() > 4 && words[0] == "corner" && words[1] == "fast" && words[2] == "spef")
          words.erase(words.begin() + 2, words.begin() + 4);
        edited += (words.empty() ? line : join(words)) + "\n";
      }
      header = edited;
    };
    refusal.names = {"fast"};
    refusal.mentions = {{"spef"}};
    expect_refusal(suite, scratch, refusal, "missing_spef");
  });
}
