#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_syntax", [](Suite& suite, const fs::path& scratch) {
    // The generator drops one closing parenthesis in this file.
    auto lines = lines_of(read_file(case_dir("base") / "revised_syntax.v"));
    size_t line = 0;
    for (size_t i = 0; i < lines.size(); ++i)
      if (contains(lines[i], ".B(a_q_0,")) line = i + 1;
    if (line == 0) throw Fatal("revised_syntax.v has lost its syntax error");
    Refusal refusal;
    refusal.case_name = "base";
    refusal.revised = "revised_syntax.v";
    refusal.names = {std::to_string(line)};
    refusal.mentions = {{"revised_syntax.v", "revised"}};
    expect_refusal(suite, scratch, refusal, "syntax");
  });
}
