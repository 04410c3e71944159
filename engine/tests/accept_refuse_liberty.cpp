#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_refuse_liberty", [](Suite& suite, const fs::path& scratch) {
    // Snapshot whose corners no longer load the AO library.
    Refusal missing_lib;
    missing_lib.case_name = "base";
    missing_lib.edit_header = [](std::string& header) {
      const std::string library = "asap7sc7p5t_AO_RVT_";
      std::string edited;
      for (const auto& line : lines_of(header)) {
        Words words = split(line);
        Words kept;
        for (const auto& word : words)
          if (!contains(word, library)) kept.push_back(word);
        edited += join(kept) + "\n";
      }
      header = edited;
    };
    missing_lib.names = {"AO22x1_ASAP7_75t_R", "_43_", "spare_0_7"};
    expect_refusal(suite, scratch, missing_lib, "missing_library");

    // Revision that uses a cell of another threshold voltage.
    Refusal foreign_cell;
    foreign_cell.case_name = "base";
    foreign_cell.revised = "revised_cell.v";
    foreign_cell.names = {"AO22x1_ASAP7_75t_SL", "_43_"};
    expect_refusal(suite, scratch, foreign_cell, "foreign_cell");
  });
}
