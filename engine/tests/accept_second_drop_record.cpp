#include "accept_support.h"

using namespace accept;

namespace {

struct Record {
  std::string revised;
  std::string phase;
};

std::map<std::string, Record> recorded_flops(const fs::path& keypoints) {
  std::map<std::string, Record> found;
  for (const auto& words : records(keypoints))
    if (words[0] == "record" && words.size() == 4) found[words[1]] = {words[2], words[3]};
  return found;
}

std::map<std::string, Binding> bindings_with(const Netlist& netlist, const Library& library,
                                             const std::map<std::string, Record>& flops) {
  std::map<std::string, Binding> bindings = name_bindings(netlist, library);
  for (const auto& [flop, record] : flops) bindings[flop] = {record.revised, record.phase == "-"};
  return bindings;
}

std::set<std::string> keys_of(const std::map<std::string, Record>& flops) {
  std::set<std::string> names;
  for (const auto& [flop, record] : flops) names.insert(flop);
  return names;
}

// What the engine must show when it pairs every flop of the first drop.
struct Pairing {
  bool ran = false;
  bool all_paired = false;
  bool only_y = false;
  std::string summary;
};

Pairing pairing_of(const Run& run, const Outputs& outputs, size_t registers) {
  Pairing result;
  result.ran = run.exit_code == 0 && !run.timed_out && outputs.present;
  if (!result.ran) {
    result.summary = "exit " + std::to_string(run.exit_code) + (outputs.present ? "" : ", no outputs");
    return result;
  }
  auto pairs = of_kind(outputs.report, "pairs");
  if (pairs.size() == 1 && pairs[0].size() == 6) {
    result.all_paired = pairs[0][1] == std::to_string(registers) && pairs[0][4] == "0" && pairs[0][5] == "0";
    result.summary = join(pairs[0]);
  }
  std::set<std::string> targets;
  for (const auto& words : of_kind(outputs.report, "target")) {
    targets.insert(join(words, 1));
    result.summary += "; target " + join(words, 1);
  }
  result.only_y = targets == std::set<std::string>{"y_q$_DFF_P_ changed"};
  return result;
}

}  // namespace

int main() {
  return run("accept_second_drop_record", [](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "second_drop_record");
    const Library& library = context.snapshot.library;

    // CASE: THE FIRST DROP'S FLOPS AND THEIR RECORDS
    auto flops = recorded_flops(context.snapshot.folder / "keypoints.txt");
    const std::map<std::string, Record> expected = {{"spare_0_10", {"flag_q$_DFF_P_", "+"}},
                                                    {"spare_1_10", {"mode_q$_DFF_P_", "-"}}};
    bool as_expected = flops.size() == expected.size();
    for (const auto& [flop, record] : expected)
      as_expected = as_expected && flops.count(flop) && flops[flop].revised == record.revised &&
                    flops[flop].phase == record.phase;
    suite.check(as_expected, "case: keypoints.txt records spare_0_10 as flag_q (+) and spare_1_10 as mode_q (-)");
    std::set<std::string> listed;
    for (const auto& words : records(context.snapshot.folder / "keypoints.txt"))
      if (words[0] == "register" && words.size() == 4) listed.insert(words[1]);
    for (const auto& [flop, record] : flops) {
      auto placed = context.snapshot.placed.find(flop);
      suite.check(listed.count(flop) && placed != context.snapshot.placed.end() && !placed->second.flags.count("spare"),
                  "case: " + flop + " is a listed register and no longer a spare");
      auto revised = context.revised.instances.find(record.revised);
      suite.check(revised != context.revised.instances.end() && cell_of(library, revised->second).sequential,
                  "case: the revision keeps register " + record.revised);
    }

    Comparison with = compare(context.snapshot.netlist, bindings_with(context.snapshot.netlist, library, flops),
                              context.revised, library, context.snapshot.clock_ports, keys_of(flops));
    suite.check(with.problems.empty() && with.unmatched.empty() &&
                    with.differing == std::vector<std::string>{"register y_q$_DFF_P_ D"},
                "case: with the records, the revision differs from the block at y_q only (" +
                    join(with.differing, 0, ", ") + ")");
    Comparison without = compare(context.snapshot.netlist, name_bindings(context.snapshot.netlist, library),
                                 context.revised, library, context.snapshot.clock_ports);
    std::set<std::string> unmatched(without.unmatched.begin(), without.unmatched.end());
    suite.check(unmatched == std::set<std::string>{"register flag_q$_DFF_P_", "register mode_q$_DFF_P_"},
                "case: by name alone, flag_q and mode_q have no partner in the block");
    size_t revised_registers = 0;
    for (const auto& [name, instance] : context.revised.instances)
      if (cell_of(library, instance).sequential) ++revised_registers;
    if (!context.outputs.present) return;

    // PAIRING BY RECORD
    Pairing paired = pairing_of(context.run, context.outputs, revised_registers);
    suite.check(paired.all_paired, "all " + std::to_string(revised_registers) +
                                       " registers pair and none is left unpaired (" + paired.summary + ")");
    check_names(suite, targets_of(context.outputs), {"y_q$_DFF_P_"}, "y_q is the only target");
    suite.check(targets_of(context.outputs, "new").empty() && targets_of(context.outputs, "dead").empty(),
                "no target of kind new or dead");
    Words new_flops;
    for (const auto& words : context.outputs.changes) {
      if (words.size() < 4 || (words[0] != "use_spare" && words[0] != "add_cell")) continue;
      const LibCell* cell = library.find(words[3]);
      if (cell && cell->sequential) new_flops.push_back(join(words));
    }
    suite.check(new_flops.empty(), "no flop is taken or added for a register" +
                                       (new_flops.empty() ? "" : ": " + new_flops.front()));

    // The second patch must leave the first drop's registers, their
    // next-state logic and the unchanged reader of mode_q alone.
    const std::set<std::string> first_drop = {"spare_0_10", "spare_0_9", "spare_0_3", "spare_1_10",
                                              "spare_1_0",  "spare_1_4", "spare_1_6", "z_q$_DFF_P_"};
    Words moved, conflicting;
    for (const auto& [instance, words] : touched(context.outputs)) {
      if (!first_drop.count(instance)) continue;
      if (words[0] == "register" && flops.count(instance) && words[3] == flops[instance].revised &&
          words[4] == flops[instance].phase)
        continue;
      (words[0] == "register" ? conflicting : moved).push_back(join(words));
    }
    suite.check(conflicting.empty(), "no register record contradicts the snapshot's records" +
                                         (conflicting.empty() ? "" : ": " + conflicting.front()));
    suite.check(moved.empty(), "patch leaves the first drop's flops and logic untouched" +
                                   (moved.empty() ? "" : ": " + moved.front()));
    suite.check(operations(context.outputs) >= 1, "change list holds at least one operation");

    for (const auto& [flop, record] : flops) {
      if (context.patched.recorded.count(flop)) continue;
      context.patched.registers[flop] = {record.revised, record.phase == "-"};
      context.patched.recorded.insert(flop);
    }
    check_equivalent(suite, context);

    // WITHOUT THE RECORDS
    // The same snapshot with its record lines removed, or with the phase of
    // mode_q turned, must not pass the pairing checks above, so that they
    // catch a lost or garbled record.
    auto rerun = [&](const std::string& label, const std::function<std::string(const std::string&)>& edit) {
      Prepared input = prepare("second_drop_record", scratch / label);
      fs::path keypoints = input.snapshot / "keypoints.txt";
      std::string text = read_file(keypoints);
      std::string edited;
      for (const auto& line : lines_of(text)) edited += edit(line);
      if (edited == text) throw Fatal(label + ": the edit changed nothing in " + keypoints.string());
      write_file(keypoints, edited);
      Run run = run_engine(input, scratch / label / "out");
      Pairing result = pairing_of(run, read_outputs(run.out), revised_registers);
      suite.note(label + ": " + result.summary);
      return result;
    };
    Pairing lost = rerun("without_records", [](const std::string& line) {
      return line.rfind("record ", 0) == 0 ? std::string() : line + "\n";
    });
    suite.check(!(lost.ran && lost.all_paired && lost.only_y),
                "without the record lines the first drop's flops are not paired with flag_q and mode_q");
    Pairing turned = rerun("turned_phase", [](const std::string& line) {
      return (line == "record spare_1_10 mode_q$_DFF_P_ -" ? "record spare_1_10 mode_q$_DFF_P_ +" : line) + "\n";
    });
    suite.check(!(turned.ran && turned.all_paired && turned.only_y),
                "with the phase of mode_q turned, the patch no longer covers y_q alone");
  });
}
