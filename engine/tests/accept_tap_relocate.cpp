#include <climits>

#include "accept_support.h"

using namespace accept;

namespace {

using Point = std::pair<long, long>;

const int kBits = 12;
const std::set<std::string> kRootNets = {"en_qn", "en", "en_n"};
const std::vector<std::string> kTreeNets = {"en_qn", "en", "en_n", "en_leaf"};

long manhattan(const Point& a, const Point& b) { return std::labs(a.first - b.first) + std::labs(a.second - b.second); }

std::string microns(long dbu) {
  char text[32];
  std::snprintf(text, sizeof text, "%.1f um", double(dbu) / 1000.0);
  return text;
}

std::string ff(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f fF", value);
  return text;
}

// Largest input pin capacitance of a cell in the Liberty files of one corner
double pin_cap(const std::vector<std::string>& texts, const std::string& master, const std::string& pin) {
  for (const auto& text : texts) {
    size_t cell = text.find("cell (" + master + ")");
    if (cell == std::string::npos) cell = text.find("cell (\"" + master + "\")");
    if (cell == std::string::npos) continue;
    size_t next_cell = text.find("cell (", cell + 1);
    size_t group = text.find("pin (" + pin + ")", cell);
    if (group == std::string::npos || group > next_cell) throw Fatal("no pin " + pin + " in Liberty cell " + master);
    std::string body = text.substr(group, std::min(text.find("pin (", group + 1), next_cell) - group);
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
  throw Fatal("Liberty cell " + master + " not found");
}

// Load and capacitance limit of the root nets in one scene, with the
// Liberty texts and the wire capacitance per micron of its corner
struct Scene {
  std::string corner;
  std::map<std::string, std::pair<double, double>> limits;
  std::vector<std::string> liberty;
  double wire_low = 0, wire_high = 0;
};

std::vector<Scene> read_scenes(const Snapshot& snapshot) {
  std::map<std::string, std::vector<std::string>> corner_libs;
  for (const auto& line : lines_of(snapshot.header_text)) {
    Words words = split(line);
    if (words.empty() || words[0] != "corner") continue;
    auto lib = std::find(words.begin(), words.end(), "lib");
    for (auto it = lib == words.end() ? lib : lib + 1; it != words.end(); ++it) {
      fs::path path(*it);
      corner_libs[words[1]].push_back(path.extension() == ".gz" ? read_gzip(path) : read_file(path));
    }
  }
  std::map<std::string, std::pair<double, double>> wire;
  for (const auto& words : records(snapshot.folder / "gcells.txt"))
    if (words[0] == "rc" && words.size() == 5) {
      double value = std::stod(words[4]);
      auto found = wire.find(words[1]);
      if (found == wire.end())
        wire[words[1]] = {value, value};
      else
        found->second = {std::min(found->second.first, value), std::max(found->second.second, value)};
    }
  std::vector<Scene> scenes;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) {
      if (!corner_libs.count(words[1]) || !wire.count(words[1]))
        throw Fatal("corner " + words[1] + " has no Liberty files or no rc records");
      scenes.push_back({words[1], {}, corner_libs.at(words[1]), wire.at(words[1]).first, wire.at(words[1]).second});
    } else if (words[0] == "net" && words.size() == 8 && kRootNets.count(words[1]) && !scenes.empty()) {
      double load = 0, max_cap = 0;
      if (!is_number(words[3], &load) || !is_number(words[5], &max_cap))
        throw Fatal("timing.txt gives no load or capacitance limit of " + words[1]);
      scenes.back().limits[words[1]] = {load, max_cap};
    }
  }
  if (scenes.empty()) throw Fatal("timing.txt has no scene");
  return scenes;
}

std::map<std::string, Point> pin_places(const Snapshot& snapshot) {
  std::map<std::string, Point> places;
  for (const auto& words : records(snapshot.folder / "pins.txt")) {
    if (words[0] == "pin" && words.size() == 5) places[words[1]] = {std::stol(words[2]), std::stol(words[3])};
    if (words[0] == "port" && words.size() == 6) places[words[1]] = {std::stol(words[3]), std::stol(words[4])};
  }
  return places;
}

// Distance from `to` to the nearest pin of `net` in the start block that is
// not among `moved`
long nearest_pin(const Connectivity& links, const std::map<std::string, Point>& places, const std::string& net,
                 const std::set<std::string>& moved, const Point& to) {
  long best = LONG_MAX;
  for (const auto* list : {&links.drivers, &links.sinks}) {
    auto found = list->find(net);
    if (found == list->end()) continue;
    for (const auto& pin : found->second) {
      if (moved.count(pin.text())) continue;
      auto place = places.find(pin.text());
      if (place == places.end()) throw Fatal("no position for pin " + pin.text());
      best = std::min(best, manhattan(place->second, to));
    }
  }
  if (best == LONG_MAX) throw Fatal("net " + net + " has no pin outside the bank");
  return best;
}

// Root net onto which the patch search rewires the bank pins, from the line
// "en_leaf (12 sinks) <- block net NET, 0 cells" of the engine log
std::string search_choice(const fs::path& log) {
  if (!fs::is_regular_file(log)) throw Fatal("engine wrote no log at " + log.string());
  for (const auto& line : lines_of(read_file(log))) {
    Words words = split(line);
    auto arrow = std::find(words.begin(), words.end(), "<-");
    if (words.empty() || words[0] != "en_leaf" || arrow == words.end() || words.end() - arrow < 4) continue;
    if (arrow[1] != "block" || arrow[2] != "net") continue;
    std::string net = arrow[3];
    if (!net.empty() && net.back() == ',') net.pop_back();
    return net;
  }
  return "";
}

std::string proof_line(const fs::path& log) {
  for (const auto& line : lines_of(read_file(log)))
    if (line.rfind("proof:", 0) == 0) return line;
  return "";
}

// A taken cell with one input and one output, and whether it inverts
struct Stage {
  std::string name;
  std::string master;
  std::string input_net, output_net;
  bool single = false;
  bool follows = false, inverts = false;
  Point centre{0, 0};
};

std::vector<Stage> taken_cells(const Context& context) {
  std::vector<Stage> stages;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(context.outputs.changes, kind)) {
      if (words.size() < 4) continue;
      Stage stage;
      stage.name = words[2];
      stage.master = words[3];
      auto size = lef_size(stage.master);
      if (kind == "use_spare") {
        auto placed = context.snapshot.placed.find(stage.name);
        if (placed == context.snapshot.placed.end()) throw Fatal("spare " + stage.name + " has no placement");
        stage.centre = {placed->second.x + size.first / 2, placed->second.y + size.second / 2};
      } else if (words.size() == 7) {
        stage.centre = {std::stol(words[4]) + size.first / 2, std::stol(words[5]) + size.second / 2};
      }
      auto instance = context.patched.netlist.instances.find(stage.name);
      if (instance != context.patched.netlist.instances.end()) {
        const LibCell& cell = cell_of(context.snapshot.library, instance->second);
        Words inputs, outputs;
        for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
        const ExprPtr* function = outputs.size() == 1 ? &cell.pins.at(outputs[0]).function : nullptr;
        if (inputs.size() == 1 && cell.combinational() && function && *function) {
          stage.single = true;
          auto net_of = [&](const std::string& pin) {
            auto found = instance->second.pins.find(pin);
            return found == instance->second.pins.end() ? std::string() : found->second;
          };
          stage.input_net = net_of(inputs[0]);
          stage.output_net = net_of(outputs[0]);
          stage.follows = stage.inverts = true;
          for (uint64_t value : {0ull, ~0ull}) {
            uint64_t out = evaluate(**function, [&](const std::string&) { return value; });
            stage.follows = stage.follows && out == value;
            stage.inverts = stage.inverts && out == ~value;
          }
        }
      }
      stages.push_back(stage);
    }
  return stages;
}

void check_case(Suite& suite, const fs::path& scratch, const std::string& name, bool leaf_near_bank) {
  const std::string label = name + ": ";
  fs::path log = scratch / (name + ".log");
  Context context = run_case(suite, scratch, name, "revised.v", {"--log", log.string()}, name);

  // CASE
  std::set<std::string> bank, bank_pins;
  for (int bit = 0; bit < kBits; ++bit) {
    bank.insert("hold_q[" + std::to_string(bit) + "]$_DFF_P_");
    char gate[16];
    std::snprintf(gate, sizeof gate, "_2%02d_/A", bit);
    bank_pins.insert(gate);
  }
  suite.check(differing_registers(context) == bank, "case " + label + "the revision changes the 12 bank registers");

  const Netlist& start = context.snapshot.netlist;
  auto on = [&](const std::string& instance, const std::string& pin, const std::string& net) {
    auto found = start.instances.find(instance);
    return found != start.instances.end() && found->second.pins.count(pin) && found->second.pins.at(pin) == net;
  };
  bool tree = on("_en_inv_", "A", "en_qn") && on("_en_inv_", "Y", "en") && on("_en_n_inv_", "A", "en") &&
              on("_en_n_inv_", "Y", "en_n") && on("en_leaf_buf", "A", "en") && on("en_leaf_buf", "Y", "en_leaf");
  for (const auto& pin : bank_pins) tree = tree && on(split_pin(pin).first, "A", "en_leaf");
  suite.check(tree, "case " + label + "en_qn, en and en_n form the root of the tree, and the leaf buffer drives "
                                      "en_leaf, which gates the bank");

  std::string chosen = search_choice(log);
  suite.check(chosen == "en_qn" || chosen == "en_n",
              "case " + label + "the patch search rewires the bank pins onto a root complement net (" +
                  (chosen.empty() ? std::string("no such log line") : chosen) + ")");
  if (chosen.empty()) chosen = "en_qn";

  // Distances from the centre of the moved bank pins, each net measured from
  // its nearest pin that stays
  Connectivity before = connectivity(start, context.snapshot.library);
  auto places = pin_places(context.snapshot);
  Point centre{0, 0};
  for (const auto& pin : bank_pins) {
    centre.first += places.at(pin).first;
    centre.second += places.at(pin).second;
  }
  centre = {centre.first / kBits, centre.second / kBits};
  std::map<std::string, long> distance;
  for (const auto& net : kTreeNets) distance[net] = nearest_pin(before, places, net, bank_pins, centre);
  long root = distance.at(chosen);
  if (leaf_near_bank) {
    suite.check(2 * distance.at("en_leaf") <= root, "case " + label + "en_leaf is " + microns(distance.at("en_leaf")) +
                                                        " from the bank, at most half of " + chosen + " (" +
                                                        microns(root) + ")");
  } else {
    Words near;
    for (const auto& net : kTreeNets)
      if (2 * distance.at(net) <= root) near.push_back(net + " " + microns(distance.at(net)));
    suite.check(near.empty(), "case " + label + "no net of the tree is within half of " + chosen + "'s " +
                                  microns(root) + " of the bank" +
                                  (near.empty() ? "" : " (" + join(near, 0, ", ") + ")"));
  }

  // The chosen net's limit takes the bank pins alone, or one buffer at the
  // bank on the long wire, but not the bank pins with their wire.
  long nearest_bank_pin = LONG_MAX;
  for (const auto& pin : bank_pins)
    nearest_bank_pin = std::min(nearest_bank_pin, nearest_pin(before, places, chosen, bank_pins, places.at(pin)));
  for (const auto& scene : read_scenes(context.snapshot)) {
    auto limit = scene.limits.find(chosen);
    if (limit == scene.limits.end()) throw Fatal("timing.txt has no record of " + chosen + " at " + scene.corner);
    double load = limit->second.first, max_cap = limit->second.second;
    double pins = kBits * pin_cap(scene.liberty, "AND2x2_ASAP7_75t_R", "A");
    double buffer =
        std::max(pin_cap(scene.liberty, "BUFx2_ASAP7_75t_R", "A"), pin_cap(scene.liberty, "BUFx4_ASAP7_75t_R", "A"));
    double short_wire = scene.wire_low * double(nearest_bank_pin) / 1000.0;
    double long_wire = scene.wire_high * double(root) / 1000.0;
    const std::string where = "case " + label + scene.corner + ": " + chosen + " ";
    suite.check(load + pins <= max_cap,
                where + "takes the 12 bank pins alone (" + ff(load + pins) + " of " + ff(max_cap) + ")");
    suite.check(load + pins + short_wire > max_cap,
                where + "breaks its limit with the bank pins and their wire (" + ff(load + pins + short_wire) + ")");
    suite.check(load + buffer + long_wire <= max_cap,
                where + "takes one buffer at the bank (" + ff(load + buffer + long_wire) + ")");
  }
  if (!context.outputs.present) return;

  // RESULT
  check_names(suite, targets_of(context.outputs), bank, label + "targets are the 12 bank registers");
  suite.check(of_kind(context.outputs.changes, "unmapped").empty(), label + "no item is left unmapped");
  std::string proof = proof_line(log);
  if (proof.empty()) proof = "no proof line";
  suite.check(contains(proof, " 0 failed, 0 undecided"), label + "the log shows the proof passed (" + proof + ")");

  Connectivity after = connectivity(context.patched.netlist, context.snapshot.library);
  std::map<std::string, Words> new_loads;
  for (const auto& net : kRootNets) {
    std::set<PinRef> old_pins(before.sinks[net].begin(), before.sinks[net].end());
    for (const auto& pin : after.sinks[net])
      if (!old_pins.count(pin)) new_loads[net].push_back(pin.text());
  }
  if (leaf_near_bank) {
    Words loaded;
    for (const auto& [net, pins] : new_loads) loaded.push_back(net + ": " + join(pins, 0, ", "));
    suite.check(new_loads.empty(), label + "en_qn, en and en_n get no new load" +
                                       (loaded.empty() ? "" : " (" + join(loaded, 0, "; ") + ")"));
  }

  std::vector<Stage> stages = taken_cells(context);
  suite.check(stages.size() == 1, label + "the patch takes exactly one cell (" + std::to_string(stages.size()) + ")");
  std::set<std::string> taken;
  for (const auto& stage : stages) taken.insert(stage.name);
  std::set<std::string> moved;
  for (const auto& words : of_kind(context.outputs.changes, "disconnect"))
    if (words.size() == 4 && !taken.count(split_pin(words[2]).first)) moved.insert(words[2]);
  check_names(suite, moved, bank_pins, label + "the moved pins are the bank gates' A pins");
  if (stages.size() != 1) {
    check_equivalent(suite, context);
    return;
  }
  const Stage& stage = stages.front();
  std::string cell = stage.name + " (" + stage.master + ")";

  Words strays;
  for (const auto& pin : bank_pins) {
    auto [instance, pin_name] = split_pin(pin);
    const auto& pins = context.patched.netlist.instances.at(instance).pins;
    if (!pins.count(pin_name) || pins.at(pin_name) != stage.output_net) strays.push_back(pin);
  }
  suite.check(stage.single && !stage.output_net.empty() && strays.empty(),
              label + "every moved pin reads the output of " + cell +
                  (strays.empty() ? "" : " (not: " + join(strays, 0, ", ") + ")"));

  if (leaf_near_bank) {
    suite.check(stage.single && stage.inverts, label + cell + " is an inverter, since en_leaf carries en and the "
                                                           "bank needs its complement");
    suite.check(stage.input_net == "en_leaf", label + cell + " reads en_leaf, the tree's net near the bank (reads " +
                                                  (stage.input_net.empty() ? std::string("nothing") : stage.input_net) +
                                                  ")");
    long gap = manhattan(stage.centre, centre);
    suite.check(2 * gap <= root, label + cell + " sits " + microns(gap) + " from the bank, within half of " + chosen +
                                     "'s " + microns(root));
  } else {
    suite.check(stage.single && stage.follows, label + cell + " is a buffer");
    suite.check(stage.input_net == chosen, label + cell + " reads " + chosen + ", the net the search chose (reads " +
                                               (stage.input_net.empty() ? std::string("nothing") : stage.input_net) +
                                               ")");
    suite.check(new_loads.size() == 1 && new_loads.count(chosen) && new_loads.at(chosen).size() == 1 &&
                    split_pin(new_loads.at(chosen).front()).first == stage.name,
                label + chosen + "'s only new load is " + cell);
  }
  check_equivalent(suite, context);
}

}  // namespace

int main() {
  return run("accept_tap_relocate", [](Suite& suite, const fs::path& scratch) {
    check_case(suite, scratch, "tap_relocate", true);
    check_case(suite, scratch, "tap_relocate_far", false);
  });
}
