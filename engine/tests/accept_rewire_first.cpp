#include "accept_support.h"

using namespace accept;

int main() {
  return run("accept_rewire_first", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "rewire_enable");
    const int bits = 24, leaves = 12;
    std::set<std::string> bank;
    for (int bit = 0; bit < bits; ++bit) bank.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
    suite.check(differing_registers(context) == bank,
                "case: the revision changes the 24 bank registers only, and the toggle bits keep en");

    // CASE: ENABLE TREES AND THE COMPLEMENT
    const Netlist& start = context.snapshot.netlist;
    Connectivity before = connectivity(start, context.snapshot.library);
    auto on = [&](const std::string& instance, const std::string& pin, const std::string& net) {
      auto found = start.instances.find(instance);
      return found != start.instances.end() && found->second.pins.count(pin) && found->second.pins.at(pin) == net;
    };
    bool trees = on("en_buf_root", "A", "en") && on("en_n_buf_root", "A", "en_n");
    for (int leaf = 0; leaf < leaves; ++leaf) {
      std::string number = std::to_string(leaf);
      trees = trees && on("en_buf" + number, "A", "en_r") && on("en_n_buf" + number, "A", "en_nr") &&
              before.sinks["en_b" + number].size() == 3 && before.sinks["en_nb" + number].size() == 2;
    }
    suite.check(trees, "case: en and en_n each reach the bank through a root buffer and 12 leaf buffers, "
                       "and every en leaf also drives a toggle bit");
    suite.check(on("_en_inv_", "A", "en_qn") && on("_en_inv_", "Y", "en") && on("_52_", "A", "en_qn"),
                "case: en_qn carries !en and also drives other logic (_52_)");
    if (!context.outputs.present) return;

    check_names(suite, targets_of(context.outputs), bank, "targets are exactly the 24 bank registers");

    // NO CELL
    std::vector<std::string> cell_records;
    for (const std::string kind : {"add_cell", "use_spare", "reclaim"})
      for (const auto& words : of_kind(context.outputs.changes, kind)) cell_records.push_back(join(words));
    suite.check(cell_records.empty(), "change list adds, takes or reclaims no cell" +
                                          (cell_records.empty() ? "" : ": " + cell_records.front()));
    auto cells = of_kind(context.outputs.report, "cells");
    bool none = cells.size() == 1 && cells[0].size() == 13;
    for (size_t field = 2; none && field < 13; field += 2) none = cells[0][field] == "0";
    suite.check(none, "report cells line counts 0 in every field (" +
                          (cells.empty() ? std::string("missing") : join(cells[0])) + ")");
    suite.check(cells_total(context.outputs) == 0, "report cells total is 0");

    // EVERY MOVED PIN LANDS ON A BLOCK NET
    std::set<std::string> moved, landed;
    for (const auto& words : of_kind(context.outputs.changes, "disconnect"))
      if (words.size() == 4) moved.insert(words[2]);
    std::vector<std::string> foreign;
    auto connects = of_kind(context.outputs.changes, "connect");
    for (const auto& words : connects) {
      if (words.size() != 4) continue;
      landed.insert(words[2]);
      if (!before.drivers.count(words[3]) || before.drivers.at(words[3]).empty()) foreign.push_back(join(words));
    }
    suite.check(!moved.empty(), "at least one pin moves (" + std::to_string(moved.size()) + ")");
    suite.check(connects.size() == moved.size(), "connect records (" + std::to_string(connects.size()) +
                                                     ") equal the moved pins (" + std::to_string(moved.size()) + ")");
    suite.check(landed == moved, "every moved pin is connected again, and no other pin is");
    suite.check(foreign.empty(), "every connect names a net that the block already drives" +
                                     (foreign.empty() ? "" : ": " + foreign.front()));
    suite.check(of_kind(context.outputs.changes, "add_net").empty(), "change list adds no net");

    check_equivalent(suite, context);
  });
}
