#include <climits>

#include "accept_support.h"

using namespace accept;

namespace {

const std::string kNet = "sel";

// Input pin capacitance in fF from the Liberty files of one corner, the
// largest of its capacitance, rise and fall values.
class PinCaps {
 public:
  void load(const std::vector<fs::path>& files) {
    for (const auto& path : files) {
      std::string text = path.extension() == ".gz" ? read_gzip(path) : read_file(path);
      if (contains(text, "capacitive_load_unit") && !contains(text, "capacitive_load_unit (1,ff)") &&
          !contains(text, "capacitive_load_unit(1,ff)"))
        throw Fatal(path.string() + " gives capacitance in a unit other than 1 fF");
      texts_.push_back(std::move(text));
    }
  }

  double of(const std::string& master, const std::string& pin) const {
    for (const auto& text : texts_) {
      size_t cell = find_group(text, "cell", master, 0);
      if (cell == std::string::npos) continue;
      size_t next_cell = text.find("cell (", cell + 1);
      size_t group = find_group(text, "pin", pin, cell);
      if (group == std::string::npos || group > next_cell) throw Fatal("no pin " + pin + " in Liberty cell " + master);
      size_t end = std::min(text.find("pin (", group + 1), next_cell);
      std::string body = text.substr(group, end - group);
      double largest = -1;
      for (const std::string key : {"capacitance", "rise_capacitance", "fall_capacitance"}) {
        for (size_t at = body.find(key); at != std::string::npos; at = body.find(key, at + 1)) {
          bool starts = at == 0 || !(std::isalnum(static_cast<unsigned char>(body[at - 1])) || body[at - 1] == '_');
          size_t colon = body.find_first_not_of(" \t", at + key.size());
          if (!starts || colon == std::string::npos || body[colon] != ':') continue;
          largest = std::max(largest, std::strtod(body.c_str() + colon + 1, nullptr));
        }
      }
      if (largest < 0) throw Fatal("no capacitance for " + master + "/" + pin);
      return largest;
    }
    throw Fatal("Liberty cell " + master + " not found");
  }

 private:
  static size_t find_group(const std::string& text, const std::string& kind, const std::string& name, size_t from) {
    for (const std::string& form : {kind + " (" + name + ")", kind + " (\"" + name + "\")", kind + "(" + name + ")"}) {
      size_t at = text.find(form, from);
      if (at != std::string::npos) return at;
    }
    return std::string::npos;
  }
  std::vector<std::string> texts_;
};

struct NetLimit {
  double load = 0, max_cap = 0;
};

// sel's start load and limit in each scene, with the Liberty files and the
// lowest wire capacitance per micron of the scene's corner
struct Scene {
  std::string corner;
  NetLimit limit;
  PinCaps caps;
  double wire_per_um = 0;
};

std::vector<Scene> read_scenes(const Snapshot& snapshot) {
  std::map<std::string, std::vector<fs::path>> corner_libs;
  for (const auto& line : lines_of(snapshot.header_text)) {
    Words words = split(line);
    if (words.empty() || words[0] != "corner") continue;
    auto lib = std::find(words.begin(), words.end(), "lib");
    for (auto it = lib == words.end() ? lib : lib + 1; it != words.end(); ++it) corner_libs[words[1]].push_back(*it);
  }
  std::map<std::string, double> wire;
  for (const auto& words : records(snapshot.folder / "gcells.txt"))
    if (words[0] == "rc" && words.size() == 5) {
      double value = std::stod(words[4]);
      wire[words[1]] = wire.count(words[1]) ? std::min(wire[words[1]], value) : value;
    }
  std::vector<Scene> scenes;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) {
      scenes.push_back({});
      scenes.back().corner = words[1];
      scenes.back().caps.load(corner_libs.at(words[1]));
      if (!wire.count(words[1])) throw Fatal("gcells.txt has no rc records of corner " + words[1]);
      scenes.back().wire_per_um = wire.at(words[1]);
    } else if (words[0] == "net" && words.size() == 8 && words[1] == kNet && !scenes.empty()) {
      if (!is_number(words[3], &scenes.back().limit.load) || !is_number(words[5], &scenes.back().limit.max_cap))
        throw Fatal("timing.txt gives no load or capacitance limit of " + kNet);
    }
  }
  for (const auto& scene : scenes)
    if (scene.limit.max_cap <= 0) throw Fatal("timing.txt has no record of " + kNet + " in a scene");
  return scenes;
}

// Pin centres of the cell LEF, by master and pin, with each master's size
struct LefPins {
  std::map<std::string, std::map<std::string, std::pair<long, long>>> pins;

  LefPins() {
    fs::path lef = fs::path(flow_home()) / "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef";
    std::string macro, pin;
    bool in_port = false;
    for (const auto& line : lines_of(read_file(lef))) {
      Words words = split(line);
      if (words.empty()) continue;
      if (words[0] == "MACRO" && words.size() >= 2) {
        macro = words[1];
      } else if (words[0] == "PIN" && words.size() >= 2) {
        pin = words[1];
      } else if (words[0] == "PORT") {
        in_port = true;
      } else if (words[0] == "END") {
        if (words.size() >= 2 && words[1] == pin) pin.clear();
        in_port = false;
      } else if (words[0] == "RECT" && in_port && !pin.empty() && words.size() >= 5 && !pins[macro].count(pin)) {
        double x = (std::stod(words[1]) + std::stod(words[3])) / 2, y = (std::stod(words[2]) + std::stod(words[4])) / 2;
        pins[macro][pin] = {std::lround(x * 1000), std::lround(y * 1000)};
      }
    }
  }
};

// Pin positions after the change list: spares keep their place, and the pins
// of a new cell sit at their LEF offsets on the site that add_cell gives.
std::map<std::string, std::pair<long, long>> pin_places(const Context& context) {
  static const LefPins lef;
  std::map<std::string, std::pair<long, long>> places;
  for (const auto& words : records(context.snapshot.folder / "pins.txt"))
    if (words[0] == "pin" && words.size() == 5) places[words[1]] = {std::stol(words[2]), std::stol(words[3])};
  for (const auto& words : of_kind(context.outputs.changes, "add_cell")) {
    if (words.size() != 7) continue;
    auto size = lef_size(words[3]);
    long x = std::stol(words[4]), y = std::stol(words[5]);
    std::string orient = orientation(words[6]);
    auto macro = lef.pins.find(words[3]);
    if (macro == lef.pins.end()) throw Fatal("no LEF pins of master " + words[3]);
    for (const auto& [pin, offset] : macro->second) {
      long dx = offset.first, dy = offset.second;
      if (orient == "MX" || orient == "R180") dy = size.second - dy;
      if (orient == "MY" || orient == "R180") dx = size.first - dx;
      if (orient != "R0" && orient != "MX" && orient != "MY" && orient != "R180")
        throw Fatal("add_cell orientation " + words[6] + " is not a row orientation");
      places[words[2] + "/" + pin] = {x + dx, y + dy};
    }
  }
  return places;
}

std::set<std::string> buffer_masters(const Context& context) {
  std::set<std::string> masters;
  for (const auto& [name, instance] : context.patched.netlist.instances) {
    const LibCell& cell = cell_of(context.snapshot.library, instance);
    std::vector<std::string> inputs, outputs;
    for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
    if (inputs.size() != 1 || outputs.size() != 1 || !cell.combinational()) continue;
    const ExprPtr& function = cell.pins.at(outputs[0]).function;
    if (!function) continue;
    bool follows = true;
    for (uint64_t value : {0ull, ~0ull})
      follows = follows && evaluate(*function, [&](const std::string&) { return value; }) == value;
    if (follows) masters.insert(instance.master);
  }
  return masters;
}

// Taken cells (use_spare and add_cell) that are buffers whose input is on sel.
std::vector<std::string> buffers_on_net(const Context& context) {
  std::set<std::string> buffers = buffer_masters(context);
  std::vector<std::string> found;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(context.outputs.changes, kind)) {
      if (words.size() < 4 || !buffers.count(words[3])) continue;
      auto instance = context.patched.netlist.instances.find(words[2]);
      if (instance == context.patched.netlist.instances.end()) continue;
      const LibCell& cell = cell_of(context.snapshot.library, instance->second);
      for (const auto& [pin, net] : instance->second.pins)
        if (!cell.is_output(pin) && net == kNet) found.push_back(words[2]);
    }
  return found;
}

std::string ff(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f", value);
  return text;
}

}  // namespace

int main() {
  return run("accept_tap_total", [](Suite& suite, const fs::path& scratch) {
    std::set<std::string> all;
    for (int bit = 0; bit < 4; ++bit) all.insert("t_q[" + std::to_string(bit) + "]$_DFF_P_");

    // ALL FOUR TAPS
    Context context = run_case(suite, scratch, "tap_total");
    suite.check(differing_registers(context) == all, "case: the revision changes t_q[0] to t_q[3], each now reading sel");
    std::vector<Scene> scenes = read_scenes(context.snapshot);
    for (const auto& scene : scenes) {
      double xor_largest = 0, xor_smallest = 1e30;
      for (const std::string master : {"XOR2x1_ASAP7_75t_R", "XNOR2x1_ASAP7_75t_R", "XOR2xp5_ASAP7_75t_R",
                                       "XNOR2xp5_ASAP7_75t_R"})
        for (const std::string pin : {"A", "B"}) {
          xor_largest = std::max(xor_largest, scene.caps.of(master, pin));
          xor_smallest = std::min(xor_smallest, scene.caps.of(master, pin));
        }
      const NetLimit& limit = scene.limit;
      suite.check(limit.load < limit.max_cap, "case " + scene.corner + ": " + kNet + " meets its limit at the start (" +
                                                  ff(limit.load) + " of " + ff(limit.max_cap) + " fF)");
      suite.check(limit.load + xor_largest <= limit.max_cap,
                  "case " + scene.corner + ": one XOR pin (" + ff(xor_largest) + " fF) fits under the limit");
      suite.check(limit.load + 4 * xor_smallest > limit.max_cap,
                  "case " + scene.corner + ": four XOR pins (" + ff(4 * xor_smallest) + " fF) break the limit");
    }
    if (context.outputs.present) {
      check_names(suite, targets_of(context.outputs), all, "targets are t_q[0] to t_q[3]");
      size_t patches = of_kind(context.outputs.changes, "patch").size();
      suite.check(patches >= 2, "the targets are patched separately (" + std::to_string(patches) + " patches)");

      // BUFFER ON THE NET
      auto cells = of_kind(context.outputs.report, "cells");
      long timing = cells.size() == 1 && cells[0].size() == 13 ? std::stol(cells[0][12]) : -1;
      suite.check(timing >= 1, "report counts at least one timing cell (" + std::to_string(timing) + ")");
      std::vector<std::string> buffers = buffers_on_net(context);
      suite.check(!buffers.empty(), "a taken buffer has its input on " + kNet +
                                        (buffers.empty() ? "" : " (" + join(buffers, 0, ", ") + ")"));

      // ESTIMATED LOAD
      // Start load, the Liberty capacitance of every pin that the patches
      // put on sel, and the wire of the growth of sel's bounding box at the
      // corner's lowest capacitance per micron.
      Connectivity before = connectivity(context.snapshot.netlist, context.snapshot.library);
      Connectivity after = connectivity(context.patched.netlist, context.snapshot.library);
      std::set<PinRef> old_pins(before.sinks[kNet].begin(), before.sinks[kNet].end());
      std::vector<PinRef> added;
      for (const auto& pin : after.sinks[kNet])
        if (!old_pins.count(pin)) added.push_back(pin);
      auto places = pin_places(context);
      auto box_of = [&](const Connectivity& links) {
        std::array<long, 4> box{LONG_MAX, LONG_MAX, LONG_MIN, LONG_MIN};
        std::vector<PinRef> pins = links.sinks.at(kNet);
        pins.insert(pins.end(), links.drivers.at(kNet).begin(), links.drivers.at(kNet).end());
        for (const auto& pin : pins) {
          auto place = places.find(pin.text());
          if (place == places.end()) throw Fatal("no position for pin " + pin.text());
          box = {std::min(box[0], place->second.first), std::min(box[1], place->second.second),
                 std::max(box[2], place->second.first), std::max(box[3], place->second.second)};
        }
        return (box[2] - box[0]) + (box[3] - box[1]);
      };
      double growth_um = double(box_of(after) - box_of(before)) / 1000.0;
      for (const auto& scene : scenes) {
        double load = scene.limit.load + scene.wire_per_um * growth_um;
        for (const auto& pin : added)
          load += scene.caps.of(context.patched.netlist.instances.at(pin.instance).master, pin.pin);
        suite.check(load <= scene.limit.max_cap, scene.corner + ": estimated load of " + kNet + " with " +
                                                     std::to_string(added.size()) + " new pins is " + ff(load) +
                                                     " fF, within its limit of " + ff(scene.limit.max_cap) + " fF");
      }
      check_equivalent(suite, context);
    }

    // ONE TAP
    Context one = run_case(suite, scratch, "tap_total", "revised_one.v", {}, "one");
    suite.check(differing_registers(one) == std::set<std::string>{"t_q[0]$_DFF_P_"},
                "case one: the revision changes t_q[0] only");
    if (!one.outputs.present) return;
    check_names(suite, targets_of(one.outputs), {"t_q[0]$_DFF_P_"}, "one: t_q[0] is the only target");
    auto cells = of_kind(one.outputs.report, "cells");
    long timing = cells.size() == 1 && cells[0].size() == 13 ? std::stol(cells[0][12]) : -1;
    suite.check(timing == 0, "one: report counts no timing cell (" + std::to_string(timing) + ")");
    std::vector<std::string> buffers = buffers_on_net(one);
    suite.check(buffers.empty(), "one: no taken buffer reads " + kNet +
                                     (buffers.empty() ? "" : " (" + join(buffers, 0, ", ") + ")"));
    Connectivity after = connectivity(one.patched.netlist, one.snapshot.library);
    size_t loads = after.sinks[kNet].size();
    suite.check(loads == 7, "one: the patch taps " + kNet + " directly (7 loads, has " + std::to_string(loads) + ")");
    check_equivalent(suite, one);
  });
}
