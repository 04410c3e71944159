#include "accept_support.h"

using namespace accept;

namespace {

long timing_cells(const Outputs& outputs) {
  auto cells = of_kind(outputs.report, "cells");
  if (cells.size() != 1 || cells[0].size() != 13 || !is_integer(cells[0][12])) return -1;
  return std::stol(cells[0][12]);
}

// The patch whose records move a pin, with every record of that patch.
std::vector<Words> patch_of_pin(const Outputs& outputs, const std::string& pin) {
  std::string patch;
  for (const auto& words : of_kind(outputs.changes, "connect"))
    if (words.size() == 4 && words[2] == pin) patch = words[1];
  std::vector<Words> found;
  for (const auto& words : outputs.changes)
    if (!patch.empty() && words.size() > 2 && words[0] != "patch" && words[1] == patch) found.push_back(words);
  return found;
}

long taken_cells(const std::vector<Words>& records) {
  long count = 0;
  for (const auto& words : records) count += words[0] == "use_spare" || words[0] == "add_cell";
  return count;
}

}  // namespace

int main() {
  return run("accept_measured_behind", [](Suite& suite, const fs::path& scratch) {
    const std::string sink = "output1/A", endpoint = "y";

    // WITHOUT MEASUREMENT
    Context plain = run_case(suite, scratch, "hold_behind");
    suite.check(differing_registers(plain).empty(), "case: no register changes, only port y");
    if (!plain.outputs.present) return;
    check_names(suite, targets_of(plain.outputs), {endpoint}, "port y is the only target");
    suite.check(!patch_of_pin(plain.outputs, sink).empty(), "the patch moves " + sink);
    std::vector<std::string> on_port;
    for (const auto& words : plain.outputs.report)
      if (words[0] == "point" && std::find(words.begin() + 4, words.end(), endpoint) != words.end())
        on_port.push_back(join(words));
    for (const auto& [instance, words] : touched(plain.outputs))
      if (words[0] == "connect" && instance.empty() && words[2] == endpoint) on_port.push_back(join(words));
    suite.check(on_port.empty(), "port y is no patch sink" + (on_port.empty() ? "" : ": " + on_port.front()));
    const Instance& buffer = plain.patched.netlist.instances.at("output1");
    suite.check(buffer.pins.count("Y") && buffer.pins.at("Y") == plain.patched.netlist.port_net.at(endpoint),
                "port y is driven from " + sink + " through the output buffer after the patch");
    check_equivalent(suite, plain);

    // FAILING HOLD AT Y
    fs::path failing = scratch / "measured_failing.txt";
    write_file(failing, "celje-eco-timing 1\nscene fast func\nendpoint y 80.000 -6.000\n");
    Context remapped = run_case(suite, scratch, "hold_behind", "revised.v", {"--measured", failing.string()}, "failing");
    if (remapped.outputs.present) {
      long before = timing_cells(plain.outputs), after = timing_cells(remapped.outputs);
      suite.check(before >= 0 && after > before, "failing hold at y: timing cells grow from " + std::to_string(before) +
                                                      " to " + std::to_string(after));
      suite.check(remapped.outputs.changes_text != plain.outputs.changes_text,
                  "failing hold at y: the change list differs from the run without --measured");
      long plain_cells = taken_cells(patch_of_pin(plain.outputs, sink));
      long remapped_cells = taken_cells(patch_of_pin(remapped.outputs, sink));
      suite.check(remapped_cells > plain_cells, "failing hold at y: the patch that moves " + sink + " takes " +
                                                    std::to_string(remapped_cells) + " cells, up from " +
                                                    std::to_string(plain_cells));
      check_equivalent(suite, remapped);
    }

    // PASSING HOLD AT Y
    fs::path passing = scratch / "measured_passing.txt";
    write_file(passing, "celje-eco-timing 1\nscene fast func\nendpoint y 80.000 12.000\n");
    Context kept = run_case(suite, scratch, "hold_behind", "revised.v", {"--measured", passing.string()}, "passing");
    if (kept.outputs.present) {
      suite.check(kept.outputs.changes_text == plain.outputs.changes_text,
                  "passing hold at y: the change list is byte for byte the one without --measured");
      suite.check(timing_cells(kept.outputs) == timing_cells(plain.outputs),
                  "passing hold at y: the timing cell count is unchanged");
    }
  });
}
