#ifndef ECO_ACCEPT_SLEW_H
#define ECO_ACCEPT_SLEW_H

#include "accept_support.h"

namespace accept {

using Point = std::pair<long, long>;

inline std::string fixed(double value, int digits = 1) {
  char text[32];
  std::snprintf(text, sizeof text, "%.*f", digits, value);
  return text;
}

inline std::string short_name(const std::string& master) {
  const std::string suffix = "_ASAP7_75t_R";
  if (master.size() > suffix.size() && master.compare(master.size() - suffix.size(), suffix.size(), suffix) == 0)
    return master.substr(0, master.size() - suffix.size());
  return master;
}

// LIBERTY GROUPS
struct Group {
  std::string type;
  Words args;
  std::map<std::string, std::string> simple;
  std::map<std::string, Words> complex;
  std::vector<Group> children;
};

class GroupParser {
 public:
  GroupParser(const std::string& text, size_t from, size_t to) : text_(text), at_(from), end_(to) {}

  Group parse() {
    Group top;
    if (!statement(top) || top.children.size() != 1) throw Fatal("Liberty group not understood");
    return top.children.front();
  }

 private:
  void skip() {
    while (at_ < end_) {
      char c = text_[at_];
      if (std::isspace(static_cast<unsigned char>(c)) || c == '\\') {
        ++at_;
      } else if (text_.compare(at_, 2, "/*") == 0) {
        size_t close = text_.find("*/", at_ + 2);
        at_ = close == std::string::npos ? end_ : close + 2;
      } else {
        break;
      }
    }
  }

  std::string token() {
    skip();
    if (at_ >= end_) throw Fatal("Liberty group ends early");
    char c = text_[at_];
    if (c == '"') {
      size_t close = text_.find('"', at_ + 1);
      std::string word = text_.substr(at_ + 1, close - at_ - 1);
      at_ = close + 1;
      return word;
    }
    if (std::strchr("(){}:;,", c)) {
      ++at_;
      return std::string(1, c);
    }
    size_t start = at_;
    while (at_ < end_ && !std::isspace(static_cast<unsigned char>(text_[at_])) && !std::strchr("(){}:;,\"", text_[at_]))
      ++at_;
    return text_.substr(start, at_ - start);
  }

  char peek() {
    skip();
    return at_ < end_ ? text_[at_] : '\0';
  }

  // One attribute or group into `parent`; false at the parent's closing brace
  bool statement(Group& parent) {
    if (peek() == '}') {
      ++at_;
      return false;
    }
    std::string name = token();
    std::string next = token();
    if (next == ":") {
      // Some kits end a simple attribute with the line instead of a semicolon.
      skip();
      size_t start = at_;
      bool quoted = false;
      while (at_ < end_ && (quoted || !std::strchr(";}\n", text_[at_]))) {
        if (text_[at_] == '"') quoted = !quoted;
        ++at_;
      }
      std::string value = text_.substr(start, at_ - start);
      value.erase(std::remove(value.begin(), value.end(), '"'), value.end());
      Words words = split(value);
      parent.simple[name] = join(words);
      if (at_ < end_ && text_[at_] == ';') ++at_;
      return true;
    }
    if (next != "(") throw Fatal("Liberty statement " + name + " not understood");
    Words args;
    for (std::string word = token(); word != ")"; word = token())
      if (word != ",") args.push_back(word);
    if (peek() == '{') {
      ++at_;
      Group group;
      group.type = name;
      group.args = args;
      while (statement(group)) {
      }
      parent.children.push_back(std::move(group));
    } else {
      if (peek() == ';') ++at_;
      parent.complex[name] = args;
    }
    return true;
  }

  const std::string& text_;
  size_t at_;
  size_t end_;
};

inline size_t matching_brace(const std::string& text, size_t open) {
  int depth = 0;
  for (size_t at = open; at < text.size(); ++at) {
    if (text[at] == '{') ++depth;
    if (text[at] == '}' && --depth == 0) return at;
  }
  throw Fatal("unbalanced braces in a Liberty file");
}

inline std::vector<double> numbers(const std::string& list) {
  std::vector<double> values;
  std::stringstream in(list);
  std::string item;
  while (std::getline(in, item, ',')) {
    double value = 0;
    Words words = split(item);
    if (words.size() != 1 || !is_number(words[0], &value)) throw Fatal("Liberty table entry not understood: " + item);
    values.push_back(value);
  }
  return values;
}

// NLDM TABLES
struct Table {
  std::vector<double> slews, loads;
  std::vector<std::vector<double>> values;  // [slew][load]

  // Bilinear, and linear beyond the last index, as a timer reads NLDM
  double at(double slew, double load) const {
    auto locate = [](const std::vector<double>& axis, double x, size_t& low, double& part) {
      low = 0;
      part = 0;
      if (axis.size() < 2) return;
      while (low + 2 < axis.size() && x > axis[low + 1]) ++low;
      part = (x - axis[low]) / (axis[low + 1] - axis[low]);
    };
    size_t s0, l0;
    double sp, lp;
    locate(slews, slew, s0, sp);
    locate(loads, load, l0, lp);
    size_t s1 = std::min(s0 + 1, slews.size() - 1), l1 = std::min(l0 + 1, loads.size() - 1);
    double near_slew = values[s0][l0] + (values[s0][l1] - values[s0][l0]) * lp;
    double far_slew = values[s1][l0] + (values[s1][l1] - values[s1][l0]) * lp;
    return near_slew + (far_slew - near_slew) * sp;
  }
};

struct Arc {
  std::string related;
  std::vector<Table> transitions;
  std::vector<Table> delays;
};

struct LibPinData {
  bool output = false;
  double cap = 0;
  double max_transition = 0;  // the library default where the pin has none
  std::vector<Arc> arcs;
};

// Pins of the setup corner's cells: capacitance, transition limit and the
// output transition and delay tables of every arc
class Liberty {
 public:
  explicit Liberty(const std::vector<fs::path>& files) {
    for (const auto& path : files) {
      std::string text = path.extension() == ".gz" ? read_gzip(path) : read_file(path);
      if (contains(text, "capacitive_load_unit") && !contains(text, "capacitive_load_unit (1,ff)") &&
          !contains(text, "capacitive_load_unit(1,ff)"))
        throw Fatal(path.string() + " gives capacitance in a unit other than 1 fF");
      if (!contains(text, "time_unit : \"1ps\"")) throw Fatal(path.string() + " gives time in a unit other than 1 ps");
      texts_.push_back(std::move(text));
    }
  }

  const LibPinData& pin(const std::string& master, const std::string& name) const {
    const auto& pins = cell(master);
    auto found = pins.find(name);
    if (found == pins.end()) throw Fatal("no pin " + name + " in Liberty cell " + master);
    return found->second;
  }

  Words buffers() const {
    Words names;
    for (const auto& text : texts_)
      for (size_t at = text.find("cell (BUF"); at != std::string::npos; at = text.find("cell (BUF", at + 1))
        names.push_back(text.substr(at + 6, text.find(')', at) - at - 6));
    return names;
  }

 private:
  const std::map<std::string, LibPinData>& cell(const std::string& master) const {
    auto cached = cells_.find(master);
    if (cached != cells_.end()) return cached->second;
    for (const auto& text : texts_) {
      size_t at = text.find("cell (" + master + ")");
      if (at == std::string::npos) at = text.find("cell (\"" + master + "\")");
      if (at == std::string::npos) continue;
      size_t open = text.find('{', at);
      Group group = GroupParser(text, at, matching_brace(text, open) + 1).parse();
      return cells_[master] = read_cell(text, group);
    }
    throw Fatal("Liberty cell " + master + " not found");
  }

  std::map<std::string, LibPinData> read_cell(const std::string& text, const Group& group) const {
    double fallback = 0;
    size_t limit = text.find("default_max_transition");
    if (limit != std::string::npos) fallback = std::strtod(text.c_str() + text.find(':', limit) + 1, nullptr);
    std::map<std::string, LibPinData> pins;
    for (const auto& child : group.children) {
      if (child.type != "pin" || child.args.size() != 1) continue;
      LibPinData& data = pins[child.args[0]];
      auto value = [&](const std::string& key) {
        auto found = child.simple.find(key);
        return found == child.simple.end() ? -1.0 : std::strtod(found->second.c_str(), nullptr);
      };
      data.output = child.simple.count("direction") && child.simple.at("direction") == "output";
      data.cap = std::max({value("capacitance"), value("rise_capacitance"), value("fall_capacitance"), 0.0});
      data.max_transition = value("max_transition") > 0 ? value("max_transition") : fallback;
      for (const auto& timing : child.children) {
        if (timing.type != "timing") continue;
        Arc arc;
        auto related = timing.simple.find("related_pin");
        arc.related = related == timing.simple.end() ? "" : related->second;
        for (const auto& table : timing.children) {
          if (table.type == "rise_transition" || table.type == "fall_transition")
            arc.transitions.push_back(read_table(text, table));
          if (table.type == "cell_rise" || table.type == "cell_fall") arc.delays.push_back(read_table(text, table));
        }
        if (!arc.transitions.empty()) data.arcs.push_back(arc);
      }
    }
    return pins;
  }

  Table read_table(const std::string& text, const Group& group) const {
    auto list = [&](const std::string& key) {
      std::vector<std::vector<double>> rows;
      auto found = group.complex.find(key);
      if (found != group.complex.end())
        for (const auto& row : found->second) rows.push_back(numbers(row));
      return rows;
    };
    auto first = list("index_1"), second = list("index_2"), values = list("values");
    if (first.size() != 1 || second.size() != 1 || values.size() != first[0].size())
      throw Fatal("NLDM table without two indices");
    std::string templ = group.args.empty() ? "" : group.args[0];
    size_t at = text.find("lu_table_template (" + templ + ")");
    if (at == std::string::npos) throw Fatal("no lu_table_template " + templ);
    size_t variable = text.find("variable_1", at);
    Words words = split(text.substr(variable, text.find(';', variable) - variable));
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
      throw Fatal("template " + templ + " has variable_1 " + axis);
    }
    return table;
  }

  std::vector<std::string> texts_;
  mutable std::map<std::string, std::map<std::string, LibPinData>> cells_;
};

// PLACES
// Pin centres of the cell LEF by master and pin
struct LefPins {
  std::map<std::string, std::map<std::string, Point>> pins;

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

// Pin and port places after a change list: block cells and spares keep their
// place, and a new cell's pins sit at their LEF offsets on its site.
inline std::map<std::string, Point> pin_places(const Snapshot& snapshot, const std::vector<Words>& changes) {
  static const LefPins lef;
  std::map<std::string, Point> places;
  for (const auto& words : records(snapshot.folder / "pins.txt")) {
    if (words[0] == "pin" && words.size() == 5) places[words[1]] = {std::stol(words[2]), std::stol(words[3])};
    if (words[0] == "port" && words.size() == 6) places[words[1]] = {std::stol(words[3]), std::stol(words[4])};
  }
  for (const auto& words : of_kind(changes, "add_cell")) {
    if (words.size() != 7) continue;
    auto size = lef_size(words[3]);
    long x = std::stol(words[4]), y = std::stol(words[5]);
    std::string orient = orientation(words[6]);
    auto macro = lef.pins.find(words[3]);
    if (macro == lef.pins.end()) throw Fatal("no LEF pins of master " + words[3]);
    if (orient != "R0" && orient != "MX" && orient != "MY" && orient != "R180")
      throw Fatal("add_cell orientation " + words[6] + " is not a row orientation");
    for (const auto& [pin, offset] : macro->second) {
      long dx = offset.first, dy = offset.second;
      if (orient == "MX" || orient == "R180") dy = size.second - dy;
      if (orient == "MY" || orient == "R180") dx = size.first - dx;
      places[words[2] + "/" + pin] = {x + dx, y + dy};
    }
  }
  return places;
}

// SLEW MODEL
// Everything the check reads from the snapshot, all at the setup corner
struct Model {
  std::string corner;
  long dbu = 0;
  std::shared_ptr<Liberty> liberty;
  double r_per_um = 0, c_per_um = 0;         // mean of the routing layers
  std::map<std::string, double> pin_slew;    // worst edge and mode
  std::map<std::string, double> net_limit;   // MAX_SLEW of a block net
  double design_limit = 0;                   // the SDC's, for new nets
};

inline Model read_model(const Snapshot& snapshot) {
  Model model;
  std::map<std::string, std::vector<fs::path>> corner_libs;
  for (const auto& line : lines_of(snapshot.header_text)) {
    Words words = split(line);
    if (words.size() == 2 && words[0] == "setup_corner") model.corner = words[1];
    if (words.size() == 2 && words[0] == "dbu" && is_integer(words[1])) model.dbu = std::stol(words[1]);
    if (words.empty() || words[0] != "corner") continue;
    auto lib = std::find(words.begin(), words.end(), "lib");
    for (auto it = lib == words.end() ? lib : lib + 1; it != words.end(); ++it) corner_libs[words[1]].push_back(*it);
  }
  if (!corner_libs.count(model.corner)) throw Fatal("header names no Liberty of the setup corner");
  if (model.dbu <= 0) throw Fatal("header gives no dbu");
  model.liberty = std::make_shared<Liberty>(corner_libs.at(model.corner));

  int layers = 0;
  for (const auto& words : records(snapshot.folder / "gcells.txt"))
    if (words[0] == "rc" && words.size() == 5 && words[1] == model.corner) {
      model.r_per_um += std::stod(words[3]);
      model.c_per_um += std::stod(words[4]);
      ++layers;
    }
  if (!layers) throw Fatal("gcells.txt has no rc records of corner " + model.corner);
  model.r_per_um /= layers;
  model.c_per_um /= layers;

  std::string corner;
  for (const auto& words : records(snapshot.folder / "timing.txt")) {
    if (words[0] == "scene" && words.size() == 3) corner = words[1];
    if (corner != model.corner) continue;
    double value = 0;
    if (words[0] == "pin" && words.size() == 8 && is_number(words[7], &value)) {
      auto& slew = model.pin_slew[words[1]];
      slew = std::max(slew, value);
    } else if (words[0] == "net" && words.size() == 8 && is_number(words[6], &value)) {
      auto found = model.net_limit.find(words[1]);
      model.net_limit[words[1]] = found == model.net_limit.end() ? value : std::min(found->second, value);
      auto kind = snapshot.net_kind.find(words[1]);
      if (kind != snapshot.net_kind.end() && kind->second == "signal")
        model.design_limit = model.design_limit > 0 ? std::min(model.design_limit, value) : value;
    }
  }
  if (model.design_limit <= 0) throw Fatal("timing.txt gives no transition limit of a signal net");
  return model;
}

struct NetSlew {
  std::string net, driver, master;
  size_t sinks = 0;
  double wire_um = 0, load = 0, driver_slew = 0;
  double worst = 0, limit = 0, margin = 1e30;  // margin is the least of limit minus slew
  std::string worst_sink;
};

// Slew at every sink of the given nets: the driver's NLDM transition at its
// input slew and the net's load, widened by the Elmore delay of a
// rectilinear minimum spanning tree over the driver and sink pins (PERI,
// ln 9 for the 10 to 90 % slew of the Liberty tables). Wire is charged at
// the mean R and C of the routing layers, and vias are left out.
class SlewCheck {
 public:
  SlewCheck(const Model& model, const Snapshot& snapshot, const Netlist& netlist, std::map<std::string, Point> places)
      : model_(model), netlist_(netlist), places_(std::move(places)), links_(connectivity(netlist, snapshot.library)) {}

  std::vector<NetSlew> run(const std::set<std::string>& nets) {
    checked_ = nets;
    std::vector<NetSlew> results;
    for (const auto& net : nets) results.push_back(net_slew(net));
    return results;
  }

 private:
  Point place(const PinRef& pin) const {
    auto found = places_.find(pin.text());
    if (found == places_.end()) throw Fatal("no place for pin " + pin.text());
    return found->second;
  }

  // Slew at an input pin: computed where its net is one of the checked nets
  double input_slew(const PinRef& pin) {
    const std::string& net = netlist_.instances.at(pin.instance).pins.at(pin.pin);
    if (checked_.count(net)) {
      net_slew(net);
      return sink_slew_.at(pin.text());
    }
    auto found = model_.pin_slew.find(pin.text());
    if (found == model_.pin_slew.end()) throw Fatal("timing.txt gives no slew at " + pin.text());
    return found->second;
  }

  const NetSlew& net_slew(const std::string& net) {
    auto done = done_.find(net);
    if (done != done_.end()) return done->second;
    if (!busy_.insert(net).second) throw Fatal("loop through net " + net);

    auto drivers = links_.drivers.find(net);
    if (drivers == links_.drivers.end() || drivers->second.size() != 1 || drivers->second[0].instance.empty())
      throw Fatal("net " + net + " has no single cell driver");
    const PinRef driver = drivers->second[0];
    const std::vector<PinRef> sinks = links_.sinks.count(net) ? links_.sinks.at(net) : std::vector<PinRef>{};
    const std::string& master = netlist_.instances.at(driver.instance).master;
    NetSlew result;
    result.net = net;
    result.driver = driver.text();
    result.master = master;
    result.sinks = sinks.size();

    // spanning tree from the driver, in the order Prim adds its points
    std::vector<Point> points = {place(driver)};
    std::vector<double> pin_cap = {0.0};
    for (const auto& sink : sinks) {
      points.push_back(place(sink));
      pin_cap.push_back(sink.instance.empty()
                            ? 0.0
                            : model_.liberty->pin(netlist_.instances.at(sink.instance).master, sink.pin).cap);
    }
    size_t count = points.size();
    auto distance = [&](size_t a, size_t b) {
      return double(std::labs(points[a].first - points[b].first) + std::labs(points[a].second - points[b].second)) /
             double(model_.dbu);
    };
    std::vector<int> parent(count, -1);
    std::vector<double> best(count, 1e300), length(count, 0.0);
    std::vector<bool> in(count, false);
    std::vector<size_t> order;
    best[0] = 0;
    for (size_t step = 0; step < count; ++step) {
      size_t next = count;
      for (size_t i = 0; i < count; ++i)
        if (!in[i] && (next == count || best[i] < best[next])) next = i;
      in[next] = true;
      order.push_back(next);
      length[next] = best[next];
      for (size_t i = 0; i < count; ++i)
        if (!in[i] && distance(next, i) < best[i]) {
          best[i] = distance(next, i);
          parent[i] = int(next);
        }
    }

    // downstream capacitance, then Elmore delay with each segment as a pi
    std::vector<double> below(count, 0.0), elmore(count, 0.0);
    for (size_t k = count; k-- > 0;) {
      size_t i = order[k];
      below[i] += pin_cap[i];
      if (parent[i] >= 0) below[parent[i]] += below[i] + model_.c_per_um * length[i];
    }
    for (size_t i = 1; i < count; ++i) result.wire_um += length[i];
    result.load = below[0];
    for (size_t k = 1; k < count; ++k) {
      size_t i = order[k];
      double resistance = model_.r_per_um * length[i];
      // ohm * fF is 1e-3 ps
      elmore[i] = elmore[parent[i]] + resistance * (model_.c_per_um * length[i] / 2 + below[i]) * 1e-3;
    }

    // driver transition, worst arc and edge
    const LibPinData& out = model_.liberty->pin(master, driver.pin);
    if (out.arcs.empty()) throw Fatal("Liberty cell " + master + " has no transition table at " + driver.pin);
    for (const auto& arc : out.arcs) {
      double slew_in = input_slew({driver.instance, arc.related});
      for (const auto& table : arc.transitions)
        result.driver_slew = std::max(result.driver_slew, table.at(slew_in, result.load));
    }

    // limits: the driver's, the SDC's and each sink pin's own
    auto recorded = model_.net_limit.find(net);
    double net_limit = recorded == model_.net_limit.end() ? model_.design_limit : recorded->second;
    double limit = net_limit;
    if (out.max_transition > 0) limit = std::min(limit, out.max_transition);
    for (size_t k = 0; k < sinks.size(); ++k) {
      double sink_limit = limit;
      if (!sinks[k].instance.empty()) {
        double own = model_.liberty->pin(netlist_.instances.at(sinks[k].instance).master, sinks[k].pin).max_transition;
        if (own > 0) sink_limit = std::min(sink_limit, own);
      }
      double wire = std::log(9.0) * elmore[k + 1];
      double slew = std::sqrt(result.driver_slew * result.driver_slew + wire * wire);
      sink_slew_[sinks[k].text()] = slew;
      if (slew > result.worst) {
        result.worst = slew;
        result.worst_sink = sinks[k].text();
      }
      result.margin = std::min(result.margin, sink_limit - slew);
      result.limit = result.limit > 0 ? std::min(result.limit, sink_limit) : sink_limit;
    }
    busy_.erase(net);
    return done_[net] = result;
  }

  const Model& model_;
  const Netlist& netlist_;
  std::map<std::string, Point> places_;
  Connectivity links_;
  std::set<std::string> checked_;
  std::set<std::string> busy_;
  std::map<std::string, NetSlew> done_;
  std::map<std::string, double> sink_slew_;
};

// Nets that a change list creates or loads
inline std::set<std::string> loaded_nets(const std::vector<Words>& changes) {
  std::set<std::string> nets;
  for (const auto& words : of_kind(changes, "add_net"))
    if (words.size() == 3) nets.insert(words[2]);
  for (const auto& words : of_kind(changes, "connect"))
    if (words.size() == 4) nets.insert(words[3]);
  return nets;
}

struct Verdict {
  std::vector<NetSlew> nets;
  std::vector<NetSlew> failing;
  long tightest = -1;  // index of the net with the least margin
};

inline Verdict judge(const Model& model, const Snapshot& snapshot, const Netlist& netlist,
                     const std::vector<Words>& changes) {
  Verdict verdict;
  SlewCheck check(model, snapshot, netlist, pin_places(snapshot, changes));
  verdict.nets = check.run(loaded_nets(changes));
  for (size_t i = 0; i < verdict.nets.size(); ++i) {
    const NetSlew& net = verdict.nets[i];
    if (net.margin < 0) verdict.failing.push_back(net);
    if (net.sinks && (verdict.tightest < 0 || net.margin < verdict.nets[verdict.tightest].margin))
      verdict.tightest = long(i);
  }
  return verdict;
}

inline std::string describe(const NetSlew& net) {
  return net.net + " (" + short_name(net.master) + " " + net.driver + ", " + std::to_string(net.sinks) + " sinks, " +
         fixed(net.wire_um) + " um, " + fixed(net.load) + " fF): " + fixed(net.driver_slew) + " ps at the driver, " +
         fixed(net.worst) + " ps at " + net.worst_sink + " against " + fixed(net.limit) + " ps";
}

inline double distance_um(const Point& a, const Point& b, long dbu) {
  return double(std::labs(a.first - b.first) + std::labs(a.second - b.second)) / double(dbu);
}

// REPEATERS
// Cells that a change list takes: spares used and cells added
inline std::set<std::string> taken_cells(const std::vector<Words>& changes) {
  std::set<std::string> names;
  for (const std::string kind : {"use_spare", "add_cell"})
    for (const auto& words : of_kind(changes, kind))
      if (words.size() > 3) names.insert(words[2]);
  return names;
}

// A one-input cell whose output is its input or its complement
inline bool is_repeater(const Library& library, const Instance& instance) {
  const LibCell& cell = cell_of(library, instance);
  if (!cell.combinational()) return false;
  Words inputs, outputs;
  for (const auto& pin : cell.pin_order) (cell.is_output(pin) ? outputs : inputs).push_back(pin);
  if (inputs.size() != 1 || outputs.size() != 1) return false;
  const ExprPtr& function = cell.pins.at(outputs[0]).function;
  if (!function) return false;
  return function->kind == Expr::kVar || (function->kind == Expr::kNot && function->args[0]->kind == Expr::kVar);
}

inline std::string input_net(const Library& library, const Instance& instance) {
  const LibCell& cell = cell_of(library, instance);
  for (const auto& pin : cell.pin_order)
    if (!cell.is_output(pin) && instance.pins.count(pin)) return instance.pins.at(pin);
  return "";
}

struct Chain {
  std::vector<std::string> repeaters;  // from the load back towards the source
  std::string source_net;
  PinRef source;  // the driver of source_net
};

// Walks back from a load through the repeaters that the list takes
inline Chain trace_back(const Netlist& netlist, const Library& library, const Connectivity& links,
                        const std::set<std::string>& taken, const PinRef& load) {
  Chain chain;
  const auto& pins = netlist.instances.at(load.instance).pins;
  if (!pins.count(load.pin)) throw Fatal("load " + load.text() + " is open after the change list");
  std::string net = pins.at(load.pin);
  while (true) {
    auto drivers = links.drivers.find(net);
    if (drivers == links.drivers.end() || drivers->second.size() != 1)
      throw Fatal("net " + net + " has no single driver");
    const PinRef& driver = drivers->second[0];
    bool repeater = !driver.instance.empty() && taken.count(driver.instance) &&
                    is_repeater(library, netlist.instances.at(driver.instance));
    if (!repeater || chain.repeaters.size() > 64) {
      chain.source_net = net;
      chain.source = driver;
      return chain;
    }
    chain.repeaters.push_back(driver.instance);
    net = input_net(library, netlist.instances.at(driver.instance));
  }
}

// The change list with the given repeaters taken out and every load of
// theirs moved onto the net in front of the first of them
inline std::vector<Words> without_repeaters(const std::vector<Words>& changes, const Netlist& netlist,
                                            const Library& library, const std::set<std::string>& removed) {
  std::map<std::string, std::string> output_of, feed;
  for (const auto& name : removed) {
    const Instance& instance = netlist.instances.at(name);
    const LibCell& cell = cell_of(library, instance);
    for (const auto& [pin, net] : instance.pins)
      if (cell.is_output(pin)) output_of[name] = net;
    feed[name] = input_net(library, instance);
  }
  std::map<std::string, std::string> source;  // output net of a removed cell -> net in front of the chain
  for (const auto& [name, net] : output_of) {
    std::string at = feed[name];
    for (int depth = 0; depth < 64; ++depth) {
      std::string next;
      for (const auto& [other, out] : output_of)
        if (out == at) next = feed[other];
      if (next.empty()) break;
      at = next;
    }
    source[net] = at;
  }
  std::vector<Words> result;
  for (Words words : changes) {
    const std::string& kind = words[0];
    if ((kind == "use_spare" || kind == "add_cell") && words.size() > 2 && removed.count(words[2])) continue;
    if ((kind == "connect" || kind == "disconnect" || kind == "retie") && words.size() > 2 &&
        removed.count(split_pin(words[2]).first))
      continue;
    if (kind == "add_net" && words.size() == 3 && source.count(words[2])) continue;
    if (kind == "connect" && words.size() == 4 && source.count(words[3])) words[3] = source.at(words[3]);
    result.push_back(words);
  }
  return result;
}

}  // namespace accept

#endif
