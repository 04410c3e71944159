#include <climits>

#include "accept_support.h"

using namespace accept;

namespace {

using Point = std::pair<long, long>;

const int kBits = 28;
const std::string kNet = "mode_qn";
const std::string kOldNet = "en";

std::string bank_cell(int bit) {
  char text[16];
  std::snprintf(text, sizeof text, "_2%02d_", bit);
  return text;
}

std::set<std::string> bank_pins() {
  std::set<std::string> pins;
  for (int bit = 0; bit < kBits; ++bit) pins.insert(bank_cell(bit) + "/A");
  return pins;
}

std::set<std::string> bank_registers() {
  std::set<std::string> names;
  for (int bit = 0; bit < kBits; ++bit) names.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
  return names;
}

std::string fixed(double value, int digits = 1) {
  char text[32];
  std::snprintf(text, sizeof text, "%.*f", digits, value);
  return text;
}

std::string short_name(const std::string& master) {
  const std::string suffix = "_ASAP7_75t_R";
  if (master.size() > suffix.size() && master.compare(master.size() - suffix.size(), suffix.size(), suffix) == 0)
    return master.substr(0, master.size() - suffix.size());
  return master;
}

// LIBERTY TABLES
std::vector<double> numbers(const std::string& list) {
  std::vector<double> values;
  std::stringstream in(list);
  std::string item;
  while (std::getline(in, item, ',')) {
    double value = 0;
    std::string trimmed = split(item).empty() ? "" : split(item)[0];
    if (!is_number(trimmed, &value)) throw Fatal("Liberty table entry not understood: " + item);
    values.push_back(value);
  }
  return values;
}

// Quoted lists of the attribute `key` inside `group`, one vector a list
std::vector<std::vector<double>> quoted_lists(const std::string& group, const std::string& key) {
  std::vector<std::vector<double>> lists;
  size_t at = group.find(key);
  if (at == std::string::npos) return lists;
  size_t stop = group.find(");", at);
  for (size_t open = group.find('"', at); open != std::string::npos && open < stop;) {
    size_t close = group.find('"', open + 1);
    if (close == std::string::npos) throw Fatal("unterminated list in Liberty table");
    lists.push_back(numbers(group.substr(open + 1, close - open - 1)));
    open = group.find('"', close + 1);
  }
  return lists;
}

struct Table {
  std::vector<double> slews, loads;
  std::vector<std::vector<double>> values;  // [slew][load]

  // Bilinear, and linear beyond the last index, as a timer reads NLDM
  double at(double slew, double load) const {
    auto locate = [](const std::vector<double>& axis, double x, size_t& low, size_t& high, double& part) {
      low = high = 0;
      part = 0;
      if (axis.size() < 2) return;
      low = 0;
      while (low + 2 < axis.size() && x > axis[low + 1]) ++low;
      high = low + 1;
      part = (x - axis[low]) / (axis[high] - axis[low]);
    };
    size_t s0, s1, l0, l1;
    double sp, lp;
    locate(slews, slew, s0, s1, sp);
    locate(loads, load, l0, l1, lp);
    double near_slew = values[s0][l0] + (values[s0][l1] - values[s0][l0]) * lp;
    double far_slew = values[s1][l0] + (values[s1][l1] - values[s1][l0]) * lp;
    return near_slew + (far_slew - near_slew) * sp;
  }
};

size_t find_group(const std::string& text, const std::string& kind, const std::string& name, size_t from) {
  for (const std::string& form : {kind + " (" + name + ")", kind + " (\"" + name + "\")", kind + "(" + name + ")"}) {
    size_t at = text.find(form, from);
    if (at != std::string::npos) return at;
  }
  return std::string::npos;
}

// One cell of the setup corner's Liberty files, with the text of its library
struct LibertyCell {
  const std::string* library = nullptr;
  std::string body;
};

class Liberty {
 public:
  explicit Liberty(const std::vector<fs::path>& files) {
    for (const auto& path : files) {
      std::string text = path.extension() == ".gz" ? read_gzip(path) : read_file(path);
      if (contains(text, "capacitive_load_unit") && !contains(text, "capacitive_load_unit (1,ff)") &&
          !contains(text, "capacitive_load_unit(1,ff)"))
        throw Fatal(path.string() + " gives capacitance in a unit other than 1 fF");
      if (contains(text, "time_unit") && !contains(text, "time_unit : \"1ps\""))
        throw Fatal(path.string() + " gives time in a unit other than 1 ps");
      texts_.push_back(std::move(text));
    }
  }

  LibertyCell cell(const std::string& master) const {
    for (const auto& text : texts_) {
      size_t at = find_group(text, "cell", master, 0);
      if (at == std::string::npos) continue;
      size_t next = text.find("cell (", at + 1);
      return {&text, text.substr(at, (next == std::string::npos ? text.size() : next) - at)};
    }
    throw Fatal("Liberty cell " + master + " not found");
  }

  Words cell_names() const {
    Words names;
    for (const auto& text : texts_)
      for (size_t at = text.find("cell ("); at != std::string::npos; at = text.find("cell (", at + 1)) {
        size_t close = text.find(')', at);
        std::string name = text.substr(at + 6, close - at - 6);
        name.erase(std::remove(name.begin(), name.end(), '"'), name.end());
        names.push_back(name);
      }
    return names;
  }

  // Largest of the pin's capacitance, rise and fall values
  double pin_cap(const std::string& master, const std::string& pin) const {
    LibertyCell found = cell(master);
    size_t group = find_group(found.body, "pin", pin, 0);
    if (group == std::string::npos) throw Fatal("no pin " + pin + " in Liberty cell " + master);
    size_t end = found.body.find("pin (", group + 1);
    std::string body = found.body.substr(group, (end == std::string::npos ? found.body.size() : end) - group);
    double largest = -1;
    for (const std::string key : {"capacitance", "rise_capacitance", "fall_capacitance"})
      for (size_t at = body.find(key); at != std::string::npos; at = body.find(key, at + 1)) {
        bool starts = at == 0 || !(std::isalnum(static_cast<unsigned char>(body[at - 1])) || body[at - 1] == '_');
        size_t colon = body.find_first_not_of(" \t", at + key.size());
        if (!starts || colon == std::string::npos || body[colon] != ':') continue;
        largest = std::max(largest, std::strtod(body.c_str() + colon + 1, nullptr));
      }
    if (largest < 0) throw Fatal("no capacitance for " + master + "/" + pin);
    return largest;
  }

  bool dont_use(const std::string& master) const {
    const std::string body = cell(master).body;
    for (size_t at = body.find("dont_use"); at != std::string::npos; at = body.find("dont_use", at + 1)) {
      Words words = split(body.substr(at + 8, body.find(';', at) - at - 8));
      if (words.size() >= 2 && words[0] == ":" && lower(words[1]) == "true") return true;
      if (words.size() == 1 && lower(words[0]) == ":true") return true;
    }
    return false;
  }

  Table table(const std::string& master, const std::string& kind) const {
    LibertyCell found = cell(master);
    const std::string& body = found.body;
    size_t at = body.find(kind + " (");
    if (at == std::string::npos) throw Fatal("no " + kind + " table in Liberty cell " + master);
    size_t open = at + kind.size() + 2;
    size_t close = body.find(')', open);
    std::string name = split(body.substr(open, close - open)).empty() ? "" : split(body.substr(open, close - open))[0];
    std::string group = body.substr(close, body.find('}', close) - close);
    auto first = quoted_lists(group, "index_1"), second = quoted_lists(group, "index_2");
    auto values = quoted_lists(group, "values");
    if (first.size() != 1 || second.size() != 1 || values.size() != first[0].size())
      throw Fatal(kind + " table of " + master + " has no index or a row count that differs from index_1");
    for (const auto& row : values)
      if (row.size() != second[0].size()) throw Fatal(kind + " table of " + master + " has a short row");

    // Axis order from the table's template
    size_t templ = find_group(*found.library, "lu_table_template", name, 0);
    if (templ == std::string::npos) throw Fatal("no lu_table_template " + name + " for " + master);
    size_t variable = found.library->find("variable_1", templ);
    Words words = split(found.library->substr(variable, found.library->find(';', variable) - variable));
    std::string axis = words.empty() ? "" : words.back();
    Table table;
    if (axis == "input_net_transition") {
      table.slews = first[0];
      table.loads = second[0];
      table.values = values;
    } else if (axis == "total_output_net_capacitance") {
      table.slews = second[0];
      table.loads = first[0];
      table.values.assign(second[0].size(), std::vector<double>(first[0].size()));
      for (size_t i = 0; i < first[0].size(); ++i)
        for (size_t j = 0; j < second[0].size(); ++j) table.values[j][i] = values[i][j];
    } else {
      throw Fatal("template " + name + " of " + master + " has variable_1 " + axis);
    }
    return table;
  }

 private:
  std::vector<std::string> texts_;
};

// BUFFER MODEL
struct Buffer {
  std::string master;
  long width = 0;
  Table rise, fall;
  double delay(double slew, double load) const { return std::max(rise.at(slew, load), fall.at(slew, load)); }
};

bool follows(const LibCell& cell) {
  Words inputs, outputs;
  for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
  if (inputs.size() != 1 || outputs.size() != 1 || !cell.combinational()) return false;
  const ExprPtr& function = cell.pins.at(outputs[0]).function;
  if (!function) return false;
  for (uint64_t value : {0ull, ~0ull})
    if (evaluate(*function, [&](const std::string&) { return value; }) != value) return false;
  return true;
}

// What the sizing rule needs of a case: the buffers that the block's library
// offers with a master record (the snapshot's view of the LEF) and no
// dont_use, the setup corner's Liberty, the slew on the tapped net and the
// range of wire capacitance per micron over the routing layers
struct Model {
  std::string setup_corner;
  std::shared_ptr<Liberty> liberty;
  std::map<std::string, Buffer> buffers;
  std::map<std::string, Buffer> unrecorded;
  double slew = 0;
  double wire_low = 0, wire_high = 0;
  long dbu = 0;
  std::map<std::string, Point> places;
};

Model read_model(const Snapshot& snapshot) {
  Model model;
  std::map<std::string, std::vector<fs::path>> corner_libs;
  for (const auto& line : lines_of(snapshot.header_text)) {
    Words words = split(line);
    if (words.size() == 2 && words[0] == "setup_corner") model.setup_corner = words[1];
    if (words.size() == 2 && words[0] == "dbu" && is_integer(words[1])) model.dbu = std::stol(words[1]);
    if (words.empty() || words[0] != "corner") continue;
    auto lib = std::find(words.begin(), words.end(), "lib");
    for (auto it = lib == words.end() ? lib : lib + 1; it != words.end(); ++it) corner_libs[words[1]].push_back(*it);
  }
  if (!corner_libs.count(model.setup_corner)) throw Fatal("header names no Liberty of the setup corner");
  if (model.dbu <= 0) throw Fatal("header gives no dbu");
  model.liberty = std::make_shared<Liberty>(corner_libs.at(model.setup_corner));

  for (const auto& name : model.liberty->cell_names()) {
    const LibCell* cell = snapshot.library.find(name);
    if (!cell || !follows(*cell) || model.liberty->dont_use(name)) continue;
    auto size = snapshot.master_size.find(name);
    Buffer buffer{name, size == snapshot.master_size.end() ? 0 : size->second.first,
                  model.liberty->table(name, "cell_rise"), model.liberty->table(name, "cell_fall")};
    (size == snapshot.master_size.end() ? model.unrecorded : model.buffers)[name] = buffer;
  }

  bool wire = false;
  for (const auto& words : records(snapshot.folder / "gcells.txt"))
    if (words[0] == "rc" && words.size() == 5 && words[1] == model.setup_corner) {
      double value = std::stod(words[4]);
      model.wire_low = wire ? std::min(model.wire_low, value) : value;
      model.wire_high = wire ? std::max(model.wire_high, value) : value;
      wire = true;
    }
  if (!wire) throw Fatal("gcells.txt has no rc records of corner " + model.setup_corner);

  // slew at the driver of the tapped net, the worst edge of any mode
  const Netlist& start = snapshot.netlist;
  Connectivity links = connectivity(start, snapshot.library);
  if (links.drivers[kNet].size() != 1) throw Fatal(kNet + " has no single driver");
  std::string driver = links.drivers[kNet].front().text();
  std::string corner;
  bool found = false;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) corner = words[1];
    if (words[0] == "pin" && words.size() == 8 && words[1] == driver && corner == model.setup_corner) {
      double slew = 0;
      if (!is_number(words[7], &slew)) throw Fatal("timing.txt gives no slew at " + driver);
      model.slew = found ? std::max(model.slew, slew) : slew;
      found = true;
    }
  }
  if (!found) throw Fatal("timing.txt has no slew at " + driver + " in corner " + model.setup_corner);

  for (const auto& words : records(snapshot.folder / "pins.txt"))
    if (words[0] == "pin" && words.size() == 5) model.places[words[1]] = {std::stol(words[2]), std::stol(words[3])};
  return model;
}

// Least-delay buffer into a load, at both ends of the wire range
struct Choice {
  std::string master;
  bool settled = false;  // the same master wins at both ends
  double pins_cap = 0;
  long span = 0;
  std::vector<std::pair<double, std::string>> ranked;  // delay at the low end
  std::string why;
};

Choice choose(const Model& model, const Netlist& netlist, const std::vector<PinRef>& sinks) {
  Choice choice;
  long x0 = LONG_MAX, y0 = LONG_MAX, x1 = LONG_MIN, y1 = LONG_MIN;
  for (const auto& sink : sinks) {
    if (sink.instance.empty()) throw Fatal("timing cell drives port " + sink.pin);
    choice.pins_cap += model.liberty->pin_cap(netlist.instances.at(sink.instance).master, sink.pin);
    auto place = model.places.find(sink.text());
    if (place == model.places.end()) throw Fatal("no position for pin " + sink.text());
    x0 = std::min(x0, place->second.first);
    y0 = std::min(y0, place->second.second);
    x1 = std::max(x1, place->second.first);
    y1 = std::max(y1, place->second.second);
  }
  if (!sinks.empty()) choice.span = (x1 - x0) + (y1 - y0);
  double span_um = double(choice.span) / double(model.dbu);
  double low = choice.pins_cap + model.wire_low * span_um, high = choice.pins_cap + model.wire_high * span_um;

  std::string best_low, best_high;
  double least_low = 1e30, least_high = 1e30;
  for (const auto& [name, buffer] : model.buffers) {
    double at_low = buffer.delay(model.slew, low), at_high = buffer.delay(model.slew, high);
    choice.ranked.push_back({at_low, name});
    if (at_low < least_low) least_low = at_low, best_low = name;
    if (at_high < least_high) least_high = at_high, best_high = name;
  }
  std::sort(choice.ranked.begin(), choice.ranked.end());
  choice.master = best_low;
  choice.settled = best_low == best_high && !best_low.empty();

  Words delays;
  for (const auto& [delay, name] : choice.ranked) delays.push_back(short_name(name) + " " + fixed(delay));
  choice.why = std::to_string(sinks.size()) + " pins of " + fixed(choice.pins_cap, 2) + " fF and " +
               fixed(span_um, 2) + " um of half-perimeter wire (" + fixed(model.wire_low * span_um, 2) + " to " +
               fixed(model.wire_high * span_um, 2) + " fF), " + fixed(low, 2) + " fF in all, at " +
               fixed(model.slew) + " ps input slew, " + model.setup_corner + " corner; ps: " + join(delays, 0, ", ");
  if (!choice.settled) choice.why += "; at the high wire end " + short_name(best_high) + " wins instead";
  return choice;
}

// TIMING CELLS
// A taken cell with one input and one output whose output reaches a bank pin
struct TimingCell {
  std::string name, master, input_net, output_net;
  bool buffer = false;
  std::vector<PinRef> sinks;
};

std::vector<TimingCell> timing_cells(const Snapshot& snapshot, const std::vector<Words>& changes,
                                     const Patched& patched, Words& others) {
  std::set<std::string> bank = bank_pins();
  Connectivity after = connectivity(patched.netlist, snapshot.library);
  std::vector<TimingCell> found;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(changes, kind)) {
      if (words.size() < 4) continue;
      auto instance = patched.netlist.instances.find(words[2]);
      if (instance == patched.netlist.instances.end()) continue;
      const LibCell& cell = cell_of(snapshot.library, instance->second);
      Words inputs, outputs;
      for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
      bool drives_bank = false;
      TimingCell stage{words[2], instance->second.master, "", "", follows(cell), {}};
      if (inputs.size() == 1 && outputs.size() == 1 && cell.combinational()) {
        auto net_of = [&](const std::string& pin) {
          auto at = instance->second.pins.find(pin);
          return at == instance->second.pins.end() ? std::string() : at->second;
        };
        stage.input_net = net_of(inputs[0]);
        stage.output_net = net_of(outputs[0]);
        if (!stage.output_net.empty()) stage.sinks = after.sinks[stage.output_net];
        for (const auto& sink : stage.sinks)
          if (bank.count(sink.text())) drives_bank = true;
      }
      if (drives_bank)
        found.push_back(stage);
      else
        others.push_back(words[2] + " (" + instance->second.master + ")");
    }
  return found;
}

struct Finding {
  bool ok = false;
  std::string what;
};

// Each timing cell against the least-delay buffer for its own loads
std::vector<Finding> sizing_findings(const Model& model, const Snapshot& snapshot, const std::vector<Words>& changes,
                                     const Patched& patched) {
  Words others;
  std::vector<Finding> findings;
  for (const auto& stage : timing_cells(snapshot, changes, patched, others)) {
    std::string cell = stage.name + " (" + short_name(stage.master) + ")";
    if (!stage.buffer) {
      findings.push_back({false, cell + " is not a buffer, and the bank reads " + kNet + " in its own phase"});
      continue;
    }
    Choice choice = choose(model, patched.netlist, stage.sinks);
    if (!choice.settled) {
      findings.push_back({false, cell + ": the least-delay buffer depends on the wire model (" + choice.why + ")"});
      continue;
    }
    bool recorded = model.buffers.count(stage.master) > 0;
    std::string what = cell + " drives " + std::to_string(stage.sinks.size()) + " loads; expected " +
                       short_name(choice.master) + ", the least delay into " + choice.why;
    if (!recorded) what += "; " + short_name(stage.master) + " is not among the block's recorded buffer masters";
    findings.push_back({stage.master == choice.master, what});
  }
  return findings;
}

// CHECKS OF ONE CASE
void check_case(Suite& suite, const fs::path& scratch, const std::string& name) {
  const std::string label = name + ": ";
  fs::path log = scratch / (name + ".log");
  Context context = run_case(suite, scratch, name, "revised.v", {"--log", log.string()}, name);
  const Snapshot& snapshot = context.snapshot;
  const Netlist& start = snapshot.netlist;
  Model model = read_model(snapshot);

  // CASE
  suite.check(differing_registers(context) == bank_registers(),
              "case " + label + "the revision changes the 28 bank registers, each now gated by " + kNet);
  long fanout = snapshot.fanout.count(kNet) ? snapshot.fanout.at(kNet) : -1;
  long limit = snapshot.max_fanout.count(kNet) ? snapshot.max_fanout.at(kNet) : -1;
  suite.check(fanout >= 0 && limit > 0 && fanout < limit && fanout + 2 >= limit && fanout + kBits > limit,
              "case " + label + kNet + " drives " + std::to_string(fanout) + " loads against a fanout limit of " +
                  std::to_string(limit) + ", so the 28 bank pins cannot all join it");

  Connectivity before = connectivity(start, snapshot.library);
  Words copies;
  {
    Simulator simulator(start, snapshot.library, name_bindings(start, snapshot.library));
    std::map<std::string, std::pair<bool, bool>> same;
    for (int round = 0; round < 64; ++round) {
      simulator.start(round);
      uint64_t value = simulator.net(kNet);
      for (const auto& [net, drivers] : before.drivers) {
        if (net == kNet || drivers.empty()) continue;
        auto& entry = same.emplace(net, std::pair<bool, bool>{true, true}).first->second;
        uint64_t other = simulator.net(net);
        entry.first = entry.first && other == value;
        entry.second = entry.second && other == ~value;
      }
    }
    for (const auto& [net, entry] : same)
      if (entry.first || entry.second) copies.push_back(net);
  }
  suite.check(copies.empty(), "case " + label + "no other net of the block carries " + kNet + " or its complement" +
                                  (copies.empty() ? "" : " (" + join(copies, 0, ", ") + ")"));

  Words offered;
  for (const auto& [master, buffer] : model.buffers) offered.push_back(short_name(master));
  suite.check(model.buffers.size() >= 4, "case " + label + "the block's library offers " +
                                             std::to_string(model.buffers.size()) +
                                             " recorded buffer drives (" + join(offered, 0, ", ") + ")");
  std::vector<PinRef> bank;
  for (const auto& pin : bank_pins()) bank.push_back({split_pin(pin).first, split_pin(pin).second});
  Choice planned = choose(model, start, bank);

  // The fastest Liberty buffer overall has no master record, so a pick from
  // the Liberty alone shows up as a wrong master.
  Model everything = model;
  everything.buffers.insert(everything.unrecorded.begin(), everything.unrecorded.end());
  Choice overall = choose(everything, start, bank);
  suite.check(overall.settled && !model.buffers.count(overall.master),
              "case " + label + "over every Liberty buffer the bank's least-delay master would be " +
                  short_name(overall.master) + " (" + fixed(overall.ranked.front().first) +
                  " ps), which has no master record in the snapshot");
  std::string smallest;
  for (const auto& [master, buffer] : model.buffers)
    if (smallest.empty() || buffer.width < model.buffers.at(smallest).width) smallest = master;
  suite.check(planned.settled && planned.master != smallest && planned.ranked.size() >= 2 &&
                  planned.ranked[1].first - planned.ranked[0].first >= 2.0,
              "case " + label + "for the whole bank the least-delay buffer is " + short_name(planned.master) +
                  ", not the smallest drive " + short_name(smallest) + ", and leads the next by at least 2 ps (" +
                  planned.why + ")");
  if (!context.outputs.present) return;

  // RESULT
  check_names(suite, targets_of(context.outputs), bank_registers(), label + "targets are the 28 bank registers");
  suite.check(of_kind(context.outputs.changes, "unmapped").empty(), label + "no item is left unmapped");
  auto cells = of_kind(context.outputs.report, "cells");
  suite.note(label + (cells.empty() ? std::string("no cells line") : join(cells[0])));
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(context.outputs.changes, kind)) suite.note(label + join(words));

  Connectivity after = connectivity(context.patched.netlist, snapshot.library);
  Words others;
  std::vector<TimingCell> stages = timing_cells(snapshot, context.outputs.changes, context.patched, others);
  std::set<std::string> outputs;
  for (const auto& stage : stages) outputs.insert(stage.output_net);
  long direct = 0;
  Words strays;
  for (const auto& pin : bank_pins()) {
    auto [instance, pin_name] = split_pin(pin);
    const auto& pins = context.patched.netlist.instances.at(instance).pins;
    std::string net = pins.count(pin_name) ? pins.at(pin_name) : "";
    if (net == kNet)
      ++direct;
    else if (!outputs.count(net))
      strays.push_back(pin + " on " + (net.empty() ? std::string("nothing") : net));
  }
  suite.check(direct < kBits, label + "the new loads are not all on " + kNet + " (" + std::to_string(direct) +
                                  " of 28 bank pins read it directly)");
  suite.check(strays.empty(), label + "every bank pin reads " + kNet + " or a timing cell" +
                                  (strays.empty() ? "" : " (not: " + join(strays, 0, ", ") + ")"));
  suite.check(!stages.empty(), label + "at least one timing cell drives bank pins (" +
                                   std::to_string(stages.size()) + ")");
  for (const auto& stage : stages)
    suite.check(stage.input_net == kNet, label + "timing cell " + stage.name + " reads " + kNet + " (reads " +
                                             (stage.input_net.empty() ? std::string("nothing") : stage.input_net) +
                                             ")");
  long fanout_after = static_cast<long>(after.sinks[kNet].size());
  suite.check(limit <= 0 || fanout_after <= limit, label + kNet + " ends with " + std::to_string(fanout_after) +
                                                       " loads, within its limit of " + std::to_string(limit));

  // SIZING
  for (const auto& finding : sizing_findings(model, snapshot, context.outputs.changes, context.patched))
    suite.check(finding.ok, label + "sizing: " + finding.what);

  // CELLS LINE
  long timing = -1, logic = -1;
  if (cells.size() == 1 && cells[0].size() == 13) {
    timing = std::stol(cells[0][12]);
    logic = std::stol(cells[0][10]);
  }
  suite.check(timing == static_cast<long>(stages.size()) && logic == static_cast<long>(others.size()),
              label + "the cells line counts the " + std::to_string(stages.size()) + " timing cell(s) as timing and " +
                  std::to_string(others.size()) + " other taken cell(s) as logic (timing " + std::to_string(timing) +
                  ", logic " + std::to_string(logic) + ")");
  check_equivalent(suite, context);

  // CHECKER ON DOCTORED LISTS
  // A new timing cell given the smallest drive, or the fastest drive that has
  // no master record, must fail the sizing check, and the same cell given the
  // expected drive must pass it.
  const TimingCell* added = nullptr;
  for (const auto& stage : stages)
    for (const auto& words : of_kind(context.outputs.changes, "add_cell"))
      if (!added && words.size() == 7 && words[2] == stage.name) added = &stage;
  if (!added) {
    suite.note(label + "no new timing cell, so no doctored list is made from this run");
    return;
  }
  auto doctored = [&](const std::string& master) {
    std::vector<Words> changes = context.outputs.changes;
    for (auto& words : changes)
      if (words[0] == "add_cell" && words.size() == 7 && words[2] == added->name) words[3] = master;
    return changes;
  };
  Choice expected = choose(model, context.patched.netlist, added->sinks);
  std::vector<std::pair<std::string, bool>> variants = {{smallest, false}, {overall.master, false}, {expected.master, true}};
  for (const auto& [master, should_pass] : variants) {
    std::vector<Words> changes = doctored(master);
    Patched patched = apply_changes(snapshot, context.revised, changes);
    std::string what = "the list with " + added->name + " as " + short_name(master);
    suite.check(patched.violations.empty(), "checker " + label + what + " still replays" +
                                                (patched.violations.empty() ? "" : ": " + patched.violations.front()));
    std::vector<Finding> findings = sizing_findings(model, snapshot, changes, patched);
    bool passed = !findings.empty();
    Words failures;
    for (const auto& finding : findings)
      if (!finding.ok) {
        passed = false;
        failures.push_back(finding.what);
      }
    if (should_pass)
      suite.check(passed, "checker " + label + what + " passes the sizing check" +
                              (failures.empty() ? "" : " (" + join(failures, 0, "; ") + ")"));
    else
      suite.check(!passed, "checker " + label + what + " fails the sizing check: " +
                               (failures.empty() ? std::string("(no failure)") : join(failures, 0, "; ")));
  }
}

}  // namespace

int main() {
  return run("accept_tap_sizing", [](Suite& suite, const fs::path& scratch) {
    check_case(suite, scratch, "tap_sizing");
    check_case(suite, scratch, "tap_sizing_new");
  });
}
