#include "accept_support.h"

using namespace accept;

namespace {

std::string without_runtime(const std::string& text) {
  std::string kept;
  for (const auto& line : lines_of(text))
    if (line.rfind("runtime ", 0) != 0) kept += line + "\n";
  return kept;
}

Words runtime_steps(const std::string& text) {
  Words steps;
  for (const auto& line : lines_of(text)) {
    Words words = split(line);
    if (words.size() >= 2 && words[0] == "runtime") steps.push_back(words[1]);
  }
  return steps;
}

}  // namespace

int main() {
  return run("accept_determinism", [](Suite& suite, const fs::path& scratch) {
    for (const std::string name : {"pipeline", "hold_enable", "base"}) {
      Prepared input = prepare(name, scratch / name);
      Run first = run_engine(input, scratch / name / "first");
      Run second = run_engine(input, scratch / name / "second");
      suite.check(first.exit_code == 0 && second.exit_code == 0, name + ": both runs exit with code 0");
      Outputs a = read_outputs(first.out);
      Outputs b = read_outputs(second.out);
      if (!suite.check(a.present && b.present, name + ": both runs write their outputs")) continue;
      suite.check(a.changes_text == b.changes_text, name + ": change lists are byte-identical");
      // Run times differ between runs by nature, so runtime records are
      // compared by step only.
      suite.check(without_runtime(a.report_text) == without_runtime(b.report_text),
                  name + ": reports are byte-identical apart from runtime records");
      suite.check(runtime_steps(a.report_text) == runtime_steps(b.report_text),
                  name + ": reports list the same runtime steps");
      suite.check(operations(a) >= 1, name + ": change list holds at least one operation");
    }
  });
}
