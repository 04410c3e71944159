#include "accept_support.h"

using namespace accept;

namespace {

const std::string kConfigPort = "cfg_in";
const std::string kConfigBuffer = "input3";
const std::string kConfigNet = "cfg_in_buf";
const std::string kFlagPort = "flag_out";
const std::vector<std::string> kReadPorts = {kConfigPort, kFlagPort};

std::string listed(const Words& words) { return words.empty() ? "none" : join(words, 0, ", "); }

std::string listed(const std::set<std::string>& names) { return listed(Words(names.begin(), names.end())); }

// Cells that a list takes from the pool or adds
std::set<std::string> taken_cells(const std::vector<Words>& changes) {
  std::set<std::string> names;
  for (const std::string kind : {"use_spare", "reclaim", "add_cell"})
    for (const auto& words : of_kind(changes, kind))
      if (words.size() > 2) names.insert(words[2]);
  return names;
}

// A one-input cell whose output follows its input
bool is_buffer(const Library& library, const Instance& instance) {
  const LibCell& cell = cell_of(library, instance);
  if (!cell.combinational()) return false;
  Words inputs, outputs;
  for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
  if (inputs.size() != 1 || outputs.size() != 1) return false;
  const ExprPtr& function = cell.pins.at(outputs[0]).function;
  return function && function->kind == Expr::kVar && function->name == inputs[0];
}

// PORT READS
struct Findings {
  Words taken_reads;  // inputs of taken cells on a port net
  Words new_loads;    // pins that the list adds to a port net
  std::map<std::string, std::set<std::string>> sources;  // block nets with a port's value that the list reads
};

Findings inspect(const Snapshot& snapshot, const Patched& patched, const std::vector<Words>& changes) {
  const Library& library = snapshot.library;
  const Netlist& start = snapshot.netlist;
  const Netlist& netlist = patched.netlist;
  Findings findings;
  std::set<std::string> port_nets;
  for (const auto& [bit, net] : start.port_net) port_nets.insert(net);

  for (const auto& name : taken_cells(changes)) {
    auto instance = netlist.instances.find(name);
    if (instance == netlist.instances.end()) continue;
    const LibCell& cell = cell_of(library, instance->second);
    for (const auto& [pin, net] : instance->second.pins)
      if (!cell.is_output(pin) && port_nets.count(net)) findings.taken_reads.push_back(name + "/" + pin + " " + net);
  }

  Connectivity before = connectivity(start, library);
  Connectivity after = connectivity(netlist, library);
  for (const auto& net : port_nets) {
    std::set<PinRef> old_pins(before.sinks[net].begin(), before.sinks[net].end());
    for (const auto& pin : after.sinks[net])
      if (!old_pins.count(pin)) findings.new_loads.push_back(net + " " + pin.text());
  }

  // Block nets that the list connects an input to, kept when they carry the
  // value of a port in either phase
  std::set<std::string> read;
  for (const auto& words : of_kind(changes, "connect")) {
    if (words.size() != 4) continue;
    auto [instance, pin] = split_pin(words[2]);
    auto found = netlist.instances.find(instance);
    if (instance.empty() || found == netlist.instances.end()) continue;
    if (!cell_of(library, found->second).is_output(pin) && before.drivers.count(words[3])) read.insert(words[3]);
  }
  Simulator simulator(netlist, library, patched.registers);
  std::map<std::pair<std::string, std::string>, std::pair<bool, bool>> agree;
  for (int round = 0; round < 64; ++round) {
    simulator.start(round);
    for (const auto& port : kReadPorts) {
      uint64_t value = simulator.pin("", port);
      for (const auto& net : read) {
        uint64_t other = simulator.net(net);
        auto& entry = agree.emplace(std::make_pair(port, net), std::make_pair(true, true)).first->second;
        entry.first = entry.first && other == value;
        entry.second = entry.second && other == ~value;
      }
    }
  }
  for (const auto& [key, entry] : agree)
    if (entry.first || entry.second) findings.sources[key.first].insert(key.second);
  return findings;
}

void check_ports(Suite& suite, const Snapshot& snapshot, const Patched& patched, const std::vector<Words>& changes,
                 const std::string& label) {
  Findings findings = inspect(snapshot, patched, changes);
  suite.check(findings.taken_reads.empty(), label + "no cell that the list takes or adds reads a port net (" +
                                                listed(findings.taken_reads) + ")");
  suite.check(findings.new_loads.empty(), label + "no port net gets a new load (" + listed(findings.new_loads) + ")");
  for (const auto& port : kReadPorts) {
    const std::set<std::string>& sources = findings.sources[port];
    suite.check(!sources.empty() && !sources.count(port),
                label + "the list reads the value of " + port + " from its buffered net, in either phase (reads " +
                    listed(sources) + ")");
  }
}

std::vector<Words> read_list(const fs::path& path) {
  std::vector<Words> changes;
  for (const auto& line : lines_of(read_file(path)))
    if (!line.empty() && line[0] != '#') changes.push_back(split(line));
  return changes;
}

}  // namespace

// An optional argument names a change list of this case, edited by hand,
// whose port reads are judged beside the engine's own list.
int main(int argc, char** argv) {
  fs::path given = argc > 1 ? fs::path(argv[1]) : fs::path();
  return run("accept_port_buffer", [&](Suite& suite, const fs::path& scratch) {
    Context context = run_case(suite, scratch, "port_buffer");
    const Snapshot& snapshot = context.snapshot;
    const Netlist& start = snapshot.netlist;
    const Library& library = snapshot.library;

    // CASE
    suite.check(differing_registers(context) == std::set<std::string>{"w_q$_DFF_P_", "y_q$_DFF_P_"},
                "case: the revision changes w_q and y_q and adds cfg_q");
    Connectivity start_links = connectivity(start, library);
    Words unbuffered;
    for (const auto& [bit, direction] : start.ports) {
      const std::string& net = start.port_net.at(bit);
      const auto& cells = direction == "input" ? start_links.sinks[net] : start_links.drivers[net];
      size_t others = direction == "input" ? 0 : start_links.sinks[net].size() - 1;
      if (cells.size() != 1 || cells[0].instance.empty() || others != 0 ||
          !is_buffer(library, start.instances.at(cells[0].instance)))
        unbuffered.push_back(bit);
    }
    auto config = start.instances.find(kConfigBuffer);
    bool config_buffer = config != start.instances.end() && config->second.master == "BUFx2_ASAP7_75t_R" &&
                         config->second.pins.count("A") && config->second.pins.at("A") == kConfigPort &&
                         config->second.pins.count("Y") && config->second.pins.at("Y") == kConfigNet;
    suite.check(unbuffered.empty() && config_buffer,
                "case: every port meets exactly one buffer and no other cell, and input3 (BUFx2) drives cfg_in_buf "
                "from cfg_in (unbuffered: " + listed(unbuffered) + ")");
    Connectivity revised_links = connectivity(context.revised, library);
    std::set<std::string> revised_reads;
    for (const auto& port : kReadPorts)
      for (const auto& pin : revised_links.sinks[port])
        if (!pin.instance.empty()) revised_reads.insert(pin.text());
    suite.check(revised_reads.count("cfg_q$_DFF_P_/D") && revised_reads.count("_43_/A"),
                "case: the revision's new register cfg_q reads cfg_in, and w_q's gate reads flag_out, straight "
                "from the port nets (" + listed(revised_reads) + ")");
    if (!context.outputs.present) return;

    // RESULT
    const std::vector<Words>& changes = context.outputs.changes;
    suite.check(targets_of(context.outputs, "new") == std::set<std::string>{"cfg_q$_DFF_P_"} &&
                    targets_of(context.outputs, "changed") == std::set<std::string>{"w_q$_DFF_P_", "y_q$_DFF_P_"},
                "targets are cfg_q (new), w_q and y_q (changed)");
    suite.check(of_kind(changes, "unmapped").empty(), "no item is left unmapped");
    Words recorded;
    for (const auto& words : of_kind(changes, "register"))
      if (words.size() == 5 && words[3] == "cfg_q$_DFF_P_") recorded.push_back(words[2]);
    suite.check(recorded.size() == 1, "cfg_q goes on one spare flop (" + listed(recorded) + ")");
    suite.note("cells the list takes or adds: " + listed(taken_cells(changes)));
    check_equivalent(suite, context);
    check_ports(suite, snapshot, context.patched, changes, "");

    // CHECKER ON A DOCTORED LIST
    // Every input that the list puts on cfg_in_buf moved onto cfg_in itself
    // must be reported.
    std::vector<Words> doctored;
    std::set<std::string> taken = taken_cells(changes);
    int moved = 0, moved_taken = 0;
    for (Words words : changes) {
      if (words[0] == "connect" && words.size() == 4 && words[3] == kConfigNet) {
        words[3] = kConfigPort;
        ++moved;
        if (taken.count(split_pin(words[2]).first)) ++moved_taken;
      }
      doctored.push_back(words);
    }
    Patched bad = apply_changes(snapshot, context.revised, doctored);
    Findings bad_findings = inspect(snapshot, bad, doctored);
    suite.check(moved > 0 && bad.violations.empty() && int(bad_findings.new_loads.size()) == moved &&
                    int(bad_findings.taken_reads.size()) == moved_taken &&
                    bad_findings.sources[kConfigPort].count(kConfigPort),
                "checker: the list with the pins that it puts on cfg_in_buf (" + std::to_string(moved) +
                    ") moved onto cfg_in replays and is reported (new loads: " + listed(bad_findings.new_loads) +
                    ", taken cells reading a port net: " + listed(bad_findings.taken_reads) + ")");

    if (given.empty()) return;
    std::vector<Words> edited = read_list(given);
    Patched replayed = apply_changes(snapshot, context.revised, edited);
    const std::string label = "given list " + given.filename().string() + ": ";
    suite.check(replayed.violations.empty(),
                label + "replays on the block without breaking a rule" +
                    (replayed.violations.empty() ? "" : " (" + join(replayed.violations, 0, "; ") + ")"));
    check_ports(suite, snapshot, replayed, edited, label);
  });
}
