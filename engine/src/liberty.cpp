#include "liberty.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdlib>
#include <cstring>
#include <sstream>

namespace eco {

namespace {

std::string trim(const std::string& text) {
  size_t begin = 0;
  size_t end = text.size();
  while (begin < end && std::isspace(static_cast<unsigned char>(text[begin]))) begin++;
  while (end > begin && std::isspace(static_cast<unsigned char>(text[end - 1]))) end--;
  return text.substr(begin, end - begin);
}

std::string unquote(const std::string& text) {
  std::string value = trim(text);
  if (value.size() >= 2 && value.front() == '"' && value.back() == '"')
    value = value.substr(1, value.size() - 2);
  return value;
}

// TOKENIZER AND TREE PARSER
class LibertyParser {
 public:
  LibertyParser(const std::string& text, const std::string& path)
      : text_(text), path_(path) {}

  std::unique_ptr<LibertyGroup> parse() {
    skip_blank();
    auto root = std::make_unique<LibertyGroup>();
    std::string type = word();
    if (type != "library")
      fail("expected 'library' group at the start of the file");
    parse_group_rest(*root, type);
    skip_blank();
    if (position_ < text_.size()) fail("unexpected text after the library group");
    return root;
  }

 private:
  const std::string& text_;
  std::string path_;
  size_t position_ = 0;
  int line_ = 1;

  [[noreturn]] void fail(const std::string& what) {
    std::ostringstream message;
    message << path_ << ":" << line_ << ": Liberty syntax error: " << what;
    throw InputError(message.str());
  }

  bool at_end() const { return position_ >= text_.size(); }
  char peek() const { return at_end() ? '\0' : text_[position_]; }

  void skip_blank() {
    while (!at_end()) {
      char c = text_[position_];
      if (c == '\n') {
        line_++;
        position_++;
      } else if (c == ' ' || c == '\t' || c == '\r' || c == '\f') {
        position_++;
      } else if (c == '\\' && position_ + 1 < text_.size() &&
                 (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
        position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t close = text_.find("*/", position_ + 2);
        if (close == std::string::npos) fail("unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + position_, text_.begin() + close, '\n'));
        position_ = close + 2;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (!at_end() && text_[position_] != '\n') position_++;
      } else {
        break;
      }
    }
  }

  static bool is_word_char(char c) {
    return !(std::isspace(static_cast<unsigned char>(c)) || c == '(' || c == ')' || c == '{' ||
             c == '}' || c == ':' || c == ';' || c == ',' || c == '"');
  }

  std::string word() {
    skip_blank();
    size_t begin = position_;
    while (!at_end() && is_word_char(text_[position_])) {
      if (text_[position_] == '\\' && position_ + 1 < text_.size() &&
          (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r'))
        break;
      position_++;
    }
    if (begin == position_) fail(std::string("expected a name, found '") + peek() + "'");
    return text_.substr(begin, position_ - begin);
  }

  std::string quoted() {
    size_t begin = ++position_;
    while (!at_end() && text_[position_] != '"') {
      if (text_[position_] == '\n') line_++;
      if (text_[position_] == '\\' && position_ + 1 < text_.size()) position_++;
      position_++;
    }
    if (at_end()) fail("unterminated string");
    std::string value = text_.substr(begin, position_ - begin);
    position_++;
    // Drop line continuations inside long strings
    std::string clean;
    clean.reserve(value.size());
    for (size_t i = 0; i < value.size(); i++) {
      if (value[i] == '\\' && i + 1 < value.size() && (value[i + 1] == '\n' || value[i + 1] == '\r')) {
        i++;
        if (value[i] == '\r' && i + 1 < value.size() && value[i + 1] == '\n') i++;
        continue;
      }
      clean += value[i];
    }
    return clean;
  }

  // Simple attribute value: a string, or raw text up to ';' or end of line
  std::string simple_value() {
    skip_blank();
    if (peek() == '"') {
      std::string value = quoted();
      skip_inline();
      if (peek() == ';') position_++;
      return value;
    }
    size_t begin = position_;
    while (!at_end() && text_[position_] != ';' && text_[position_] != '\n' && text_[position_] != '}')
      position_++;
    std::string value = trim(text_.substr(begin, position_ - begin));
    if (peek() == ';') position_++;
    if (value.empty()) fail("expected an attribute value");
    return value;
  }

  void skip_inline() {
    while (!at_end() && (text_[position_] == ' ' || text_[position_] == '\t' || text_[position_] == '\r'))
      position_++;
  }

  std::vector<std::string> arguments() {
    // after '('
    std::vector<std::string> result;
    while (true) {
      skip_blank();
      if (at_end()) fail("unterminated argument list");
      char c = peek();
      if (c == ')') {
        position_++;
        break;
      }
      if (c == ',') {
        position_++;
        continue;
      }
      if (c == '"') {
        result.push_back(quoted());
        continue;
      }
      size_t begin = position_;
      while (!at_end() && text_[position_] != ',' && text_[position_] != ')' && text_[position_] != '\n') {
        if (text_[position_] == '\\' && position_ + 1 < text_.size() &&
            (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r'))
          break;
        position_++;
      }
      std::string value = trim(text_.substr(begin, position_ - begin));
      if (value.empty() && peek() != '\\') fail("expected an argument");
      if (!value.empty()) result.push_back(value);
    }
    return result;
  }

  // Power tables are never read, so their groups are parsed and dropped
  static bool dropped(const std::string& type) {
    return type == "internal_power" || type == "leakage_power" || type == "receiver_capacitance" ||
           type == "output_current_rise" || type == "output_current_fall" ||
           type == "normalized_driver_waveform" || type == "ccsn_first_stage" ||
           type == "ccsn_last_stage";
  }

  void parse_group_rest(LibertyGroup& group, const std::string& type) {
    group.type = type;
    group.file = path_;
    group.line = line_;
    skip_blank();
    if (peek() != '(') fail("expected '(' after group name " + type);
    position_++;
    group.names = arguments();
    skip_blank();
    if (peek() != '{') fail("expected '{' to open group " + type);
    position_++;
    parse_body(group);
  }

  void parse_body(LibertyGroup& group) {
    while (true) {
      skip_blank();
      if (at_end()) fail("missing '}' for group " + group.type + " opened at line " + std::to_string(group.line));
      if (peek() == '}') {
        position_++;
        skip_inline();
        if (peek() == ';') position_++;
        return;
      }
      if (peek() == ';') {
        position_++;
        continue;
      }
      int line = line_;
      std::string name = word();
      skip_blank();
      char c = peek();
      if (c == ':') {
        position_++;
        group.attributes.emplace_back(name, simple_value());
      } else if (c == '(') {
        position_++;
        std::vector<std::string> args = arguments();
        skip_inline();
        skip_blank();
        if (peek() == '{') {
          position_++;
          auto child = std::make_unique<LibertyGroup>();
          child->type = name;
          child->names = std::move(args);
          child->file = path_;
          child->line = line;
          parse_body(*child);
          if (!dropped(name)) group.groups.push_back(std::move(child));
        } else {
          if (peek() == ';') position_++;
          group.complex_attributes.emplace_back(name, std::move(args));
        }
      } else {
        fail("expected ':' or '(' after '" + name + "'");
      }
    }
  }
};

std::string read_file(const std::string& path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) throw InputError(path + ": cannot open Liberty file");
  std::string text;
  char buffer[1 << 16];
  while (true) {
    int count = gzread(file, buffer, sizeof(buffer));
    if (count < 0) {
      gzclose(file);
      throw InputError(path + ": read error (corrupt gzip?)");
    }
    if (count == 0) break;
    text.append(buffer, count);
  }
  gzclose(file);
  return text;
}

// FUNCTION PARSER
// Precedence from tightest: postfix ' and prefix !, then ^, then & * and
// juxtaposition, then + |.
class FunctionParser {
 public:
  FunctionParser(const std::string& text, const std::string& where) : text_(text), where_(where) {}

  LibertyExpr parse() {
    LibertyExpr result = parse_or();
    skip();
    if (position_ < text_.size()) fail("unexpected '" + std::string(1, text_[position_]) + "'");
    return result;
  }

 private:
  const std::string& text_;
  std::string where_;
  size_t position_ = 0;

  [[noreturn]] void fail(const std::string& what) {
    throw InputError(where_ + ": bad function \"" + text_ + "\": " + what);
  }
  void skip() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
  }
  static bool name_char(char c) {
    return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '[' || c == ']' || c == '.' ||
           c == '$';
  }
  bool starts_operand() {
    skip();
    if (position_ >= text_.size()) return false;
    char c = text_[position_];
    return c == '(' || c == '!' || name_char(c);
  }

  static LibertyExpr combine(LibertyExpr::Op op, LibertyExpr left, LibertyExpr right) {
    LibertyExpr node;
    node.op = op;
    node.operands.push_back(std::move(left));
    node.operands.push_back(std::move(right));
    return node;
  }
  static LibertyExpr negate(LibertyExpr operand) {
    LibertyExpr node;
    node.op = LibertyExpr::Op::negate;
    node.operands.push_back(std::move(operand));
    return node;
  }

  LibertyExpr parse_or() {
    LibertyExpr left = parse_and();
    while (true) {
      skip();
      if (position_ < text_.size() && (text_[position_] == '+' || text_[position_] == '|')) {
        position_++;
        left = combine(LibertyExpr::Op::disjunction, std::move(left), parse_and());
      } else {
        return left;
      }
    }
  }
  LibertyExpr parse_and() {
    LibertyExpr left = parse_xor();
    while (true) {
      skip();
      if (position_ < text_.size() && (text_[position_] == '*' || text_[position_] == '&')) {
        position_++;
        left = combine(LibertyExpr::Op::conjunction, std::move(left), parse_xor());
      } else if (starts_operand()) {
        left = combine(LibertyExpr::Op::conjunction, std::move(left), parse_xor());
      } else {
        return left;
      }
    }
  }
  LibertyExpr parse_xor() {
    LibertyExpr left = parse_unary();
    while (true) {
      skip();
      if (position_ < text_.size() && text_[position_] == '^') {
        position_++;
        left = combine(LibertyExpr::Op::exclusive, std::move(left), parse_unary());
      } else {
        return left;
      }
    }
  }
  LibertyExpr parse_unary() {
    skip();
    if (position_ >= text_.size()) fail("expression ends early");
    LibertyExpr result;
    char c = text_[position_];
    if (c == '!') {
      position_++;
      result = negate(parse_unary());
    } else if (c == '(') {
      position_++;
      result = parse_or();
      skip();
      if (position_ >= text_.size() || text_[position_] != ')') fail("missing ')'");
      position_++;
    } else if (name_char(c)) {
      size_t begin = position_;
      while (position_ < text_.size() && name_char(text_[position_])) position_++;
      std::string name = text_.substr(begin, position_ - begin);
      if (name == "0" || name == "1'b0") {
        result.op = LibertyExpr::Op::zero;
      } else if (name == "1" || name == "1'b1") {
        result.op = LibertyExpr::Op::one;
      } else {
        result.op = LibertyExpr::Op::variable;
        result.variable = name;
      }
    } else {
      fail("unexpected '" + std::string(1, c) + "'");
    }
    while (true) {
      skip();
      if (position_ < text_.size() && text_[position_] == '\'') {
        position_++;
        result = negate(std::move(result));
      } else {
        return result;
      }
    }
  }
};

double parse_number(const std::string& text, const LibertyGroup& group, const std::string& what) {
  std::string value = unquote(text);
  char* end = nullptr;
  double number = std::strtod(value.c_str(), &end);
  if (end == value.c_str())
    throw InputError(group.file + ":" + std::to_string(group.line) + ": expected a number for " + what +
                     ", found \"" + value + "\"");
  return number;
}

std::vector<double> parse_number_list(const std::vector<std::string>& args, const LibertyGroup& group,
                                      const std::string& what) {
  std::vector<double> numbers;
  for (const std::string& arg : args) {
    std::string list = unquote(arg);
    size_t position = 0;
    while (position < list.size()) {
      while (position < list.size() && (list[position] == ',' || std::isspace(static_cast<unsigned char>(list[position])) ||
                                        list[position] == '\\'))
        position++;
      if (position >= list.size()) break;
      const char* begin = list.c_str() + position;
      char* end = nullptr;
      double number = std::strtod(begin, &end);
      if (end == begin)
        throw InputError(group.file + ":" + std::to_string(group.line) + ": bad number list in " + what);
      numbers.push_back(number);
      position += static_cast<size_t>(end - begin);
    }
  }
  return numbers;
}

// Units: "1ps", "10ps", "1ns"; capacitive_load_unit (1, ff)
double time_scale(const std::string& text) {
  std::string value = unquote(text);
  char* end = nullptr;
  double number = std::strtod(value.c_str(), &end);
  if (end == value.c_str()) number = 1.0;
  std::string unit = trim(std::string(end));
  std::transform(unit.begin(), unit.end(), unit.begin(), ::tolower);
  if (unit == "ps") return number;
  if (unit == "ns") return number * 1e3;
  if (unit == "us") return number * 1e6;
  if (unit == "fs") return number * 1e-3;
  throw InputError("unknown time_unit \"" + value + "\"");
}

double capacitance_scale(const std::vector<std::string>& args) {
  if (args.size() != 2) throw InputError("capacitive_load_unit needs two arguments");
  double number = std::strtod(unquote(args[0]).c_str(), nullptr);
  std::string unit = unquote(args[1]);
  std::transform(unit.begin(), unit.end(), unit.begin(), ::tolower);
  if (unit == "ff") return number;
  if (unit == "pf") return number * 1e3;
  if (unit == "nf") return number * 1e6;
  throw InputError("unknown capacitive_load_unit \"" + unit + "\"");
}

bool is_time_variable(const std::string& variable) {
  return variable.find("transition") != std::string::npos || variable.find("time") != std::string::npos;
}
bool is_capacitance_variable(const std::string& variable) {
  return variable.find("capacitance") != std::string::npos;
}

bool truthy(const std::string& text) {
  std::string value = unquote(text);
  return value == "true" || value == "TRUE" || value == "True";
}

PinDirection parse_direction(const std::string& text) {
  std::string value = unquote(text);
  if (value == "input") return PinDirection::input;
  if (value == "output") return PinDirection::output;
  if (value == "inout") return PinDirection::inout;
  if (value == "internal") return PinDirection::internal;
  return PinDirection::unknown;
}

struct TableTemplate {
  std::vector<std::string> variables;
  std::vector<double> index_1;
  std::vector<double> index_2;
};

// LIBRARY BUILDER
class LibraryBuilder {
 public:
  explicit LibraryBuilder(LibertyLibrary& library) : library_(library) {}

  void build() {
    const LibertyGroup& root = *library_.root;
    library_.name = root.names.empty() ? std::string() : root.names[0];
    if (const std::string* unit = root.attribute("time_unit")) {
      try {
        library_.time_unit_ps = time_scale(*unit);
      } catch (const InputError& error) {
        throw InputError(library_.path + ": " + error.what());
      }
    }
    if (const std::vector<std::string>* unit = root.complex_attribute("capacitive_load_unit")) {
      try {
        library_.capacitance_unit_ff = capacitance_scale(*unit);
      } catch (const InputError& error) {
        throw InputError(library_.path + ": " + error.what());
      }
    }
    double time = library_.time_unit_ps;
    double capacitance = library_.capacitance_unit_ff;
    if (const std::string* value = root.attribute("default_max_transition"))
      library_.default_max_transition = parse_number(*value, root, "default_max_transition") * time;
    if (const std::string* value = root.attribute("default_max_capacitance"))
      library_.default_max_capacitance = parse_number(*value, root, "default_max_capacitance") * capacitance;
    if (const std::string* value = root.attribute("default_max_fanout"))
      library_.default_max_fanout = parse_number(*value, root, "default_max_fanout");
    if (const std::string* value = root.attribute("default_fanout_load"))
      library_.default_fanout_load = parse_number(*value, root, "default_fanout_load");
    if (const std::string* value = root.attribute("default_input_pin_cap"))
      library_.default_input_pin_cap = parse_number(*value, root, "default_input_pin_cap") * capacitance;

    for (const LibertyGroup* group : root.children("lu_table_template")) {
      if (group->names.empty()) continue;
      TableTemplate entry;
      for (int k = 1; k <= 3; k++) {
        const std::string* variable = group->attribute("variable_" + std::to_string(k));
        if (variable) entry.variables.push_back(unquote(*variable));
      }
      if (auto* index = group->complex_attribute("index_1")) entry.index_1 = parse_number_list(*index, *group, "index_1");
      if (auto* index = group->complex_attribute("index_2")) entry.index_2 = parse_number_list(*index, *group, "index_2");
      templates_[group->names[0]] = std::move(entry);
    }
    for (const LibertyGroup* group : root.children("type")) {
      if (group->names.empty()) continue;
      int from = 0;
      int to = 0;
      if (const std::string* value = group->attribute("bit_from")) from = std::atoi(unquote(*value).c_str());
      if (const std::string* value = group->attribute("bit_to")) to = std::atoi(unquote(*value).c_str());
      bus_types_[group->names[0]] = {from, to};
    }

    for (const LibertyGroup* group : root.children("cell")) {
      for (const std::string& name : group->names) {
        auto cell = std::make_unique<LibertyCell>();
        cell->name = unquote(name);
        cell->library = &library_;
        cell->group = group;
        build_cell(*cell, *group);
        library_.cell_lookup.emplace(cell->name, cell.get());
        library_.cells.push_back(std::move(cell));
      }
    }
  }

 private:
  LibertyLibrary& library_;
  std::unordered_map<std::string, TableTemplate> templates_;
  std::unordered_map<std::string, std::pair<int, int>> bus_types_;

  LibertyTable build_table(const LibertyGroup& group) {
    LibertyTable table;
    table.template_name = group.names.empty() ? std::string() : unquote(group.names[0]);
    auto found = templates_.find(table.template_name);
    if (found != templates_.end()) {
      table.variables = found->second.variables;
      table.index_1 = found->second.index_1;
      table.index_2 = found->second.index_2;
    }
    if (auto* index = group.complex_attribute("index_1")) table.index_1 = parse_number_list(*index, group, "index_1");
    if (auto* index = group.complex_attribute("index_2")) table.index_2 = parse_number_list(*index, group, "index_2");
    if (auto* values = group.complex_attribute("values")) table.values = parse_number_list(*values, group, "values");
    if (table.template_name == "scalar") {
      table.index_1.clear();
      table.index_2.clear();
    }
    if (table.variables.size() < 2) table.index_2.clear();
    if (table.variables.empty()) table.index_1.clear();
    size_t expected = std::max<size_t>(1, table.index_1.size()) * std::max<size_t>(1, table.index_2.size());
    if (!table.values.empty() && table.values.size() != expected) {
      // A one-dimensional table written against a two-variable template
      if (table.values.size() == table.index_1.size() && !table.index_2.empty()) {
        table.index_2.clear();
        table.variables.resize(1);
      } else {
        throw InputError(group.file + ":" + std::to_string(group.line) + ": table " + group.type + " has " +
                         std::to_string(table.values.size()) + " values, index sizes give " +
                         std::to_string(expected));
      }
    }

    double time = library_.time_unit_ps;
    double capacitance = library_.capacitance_unit_ff;
    auto convert = [&](std::vector<double>& index, size_t variable) {
      if (variable >= table.variables.size()) return;
      double scale = 1.0;
      if (is_time_variable(table.variables[variable])) scale = time;
      else if (is_capacitance_variable(table.variables[variable])) scale = capacitance;
      for (double& value : index) value *= scale;
    };
    convert(table.index_1, 0);
    convert(table.index_2, 1);
    for (double& value : table.values) value *= time;
    return table;
  }

  void build_timing(LibertyPin& pin, const LibertyGroup& group) {
    LibertyTiming timing;
    if (const std::string* value = group.attribute("timing_type")) timing.timing_type = unquote(*value);
    else timing.timing_type = "combinational";
    if (const std::string* value = group.attribute("timing_sense")) timing.timing_sense = unquote(*value);
    if (const std::string* value = group.attribute("when")) timing.when = unquote(*value);
    for (const auto& child : group.groups) {
      const std::string& type = child->type;
      if (type == "cell_rise") timing.cell_rise = build_table(*child);
      else if (type == "cell_fall") timing.cell_fall = build_table(*child);
      else if (type == "rise_transition") timing.rise_transition = build_table(*child);
      else if (type == "fall_transition") timing.fall_transition = build_table(*child);
      else if (type == "rise_constraint") timing.rise_constraint = build_table(*child);
      else if (type == "fall_constraint") timing.fall_constraint = build_table(*child);
    }
    std::string related = group.attribute("related_pin") ? unquote(*group.attribute("related_pin")) : "";
    std::istringstream names(related);
    std::string name;
    bool any = false;
    while (names >> name) {
      LibertyTiming copy = timing;
      copy.related_pin = name;
      pin.timings.push_back(std::move(copy));
      any = true;
    }
    if (!any) pin.timings.push_back(std::move(timing));
  }

  void build_pin(LibertyCell& cell, const LibertyGroup& group, const std::string& name) {
    LibertyPin pin;
    pin.name = name;
    double time = library_.time_unit_ps;
    double capacitance = library_.capacitance_unit_ff;
    for (const auto& attribute : group.attributes) {
      const std::string& key = attribute.first;
      const std::string& value = attribute.second;
      if (key == "direction") pin.direction = parse_direction(value);
      else if (key == "capacitance") pin.capacitance = parse_number(value, group, key) * capacitance;
      else if (key == "rise_capacitance") pin.rise_capacitance = parse_number(value, group, key) * capacitance;
      else if (key == "fall_capacitance") pin.fall_capacitance = parse_number(value, group, key) * capacitance;
      else if (key == "max_capacitance") pin.max_capacitance = parse_number(value, group, key) * capacitance;
      else if (key == "max_transition") pin.max_transition = parse_number(value, group, key) * time;
      else if (key == "max_fanout") pin.max_fanout = parse_number(value, group, key);
      else if (key == "fanout_load") pin.fanout_load = parse_number(value, group, key);
      else if (key == "clock") pin.is_clock = truthy(value);
      else if (key == "clock_gate_clock_pin") pin.clock_gate_clock = truthy(value);
      else if (key == "clock_gate_enable_pin") pin.clock_gate_enable = truthy(value);
      else if (key == "clock_gate_test_pin") pin.clock_gate_test = truthy(value);
      else if (key == "clock_gate_out_pin") pin.clock_gate_out = truthy(value);
      else if (key == "function" || key == "state_function") pin.function_text = unquote(value);
      else if (key == "three_state") pin.three_state = unquote(value);
    }
    if (!pin.function_text.empty()) {
      pin.function = parse_liberty_function(
          pin.function_text, group.file + ":" + std::to_string(group.line) + " (" + cell.name + "/" + name + ")");
      pin.has_function = true;
    }
    for (const auto& child : group.groups)
      if (child->type == "timing") build_timing(pin, *child);
    cell.pin_lookup.emplace(pin.name, static_cast<int>(cell.pins.size()));
    cell.pins.push_back(std::move(pin));
  }

  void build_cell(LibertyCell& cell, const LibertyGroup& group) {
    if (const std::string* value = group.attribute("area")) cell.area = parse_number(*value, group, "area");
    if (const std::string* value = group.attribute("dont_use")) cell.dont_use = truthy(*value);
    if (const std::string* value = group.attribute("dont_touch")) cell.dont_touch = truthy(*value);
    if (const std::string* value = group.attribute("clock_gating_integrated_cell"))
      cell.clock_gating_integrated_cell = unquote(*value);
    bool has_statetable = false;

    for (const auto& child : group.groups) {
      const std::string& type = child->type;
      if (type == "pin") {
        for (const std::string& name : child->names) build_pin(cell, *child, unquote(name));
      } else if (type == "bus" || type == "bundle") {
        build_bus(cell, *child);
      } else if (type == "ff" || type == "latch") {
        LibertySequential sequential;
        sequential.latch = type == "latch";
        if (child->names.size() >= 1) sequential.state = unquote(child->names[0]);
        if (child->names.size() >= 2) sequential.state_inverted = unquote(child->names[1]);
        auto get = [&](const char* key) {
          const std::string* value = child->attribute(key);
          return value ? unquote(*value) : std::string();
        };
        sequential.clocked_on = get("clocked_on");
        sequential.clocked_on_also = get("clocked_on_also");
        sequential.next_state = get("next_state");
        sequential.enable = get("enable");
        sequential.data_in = get("data_in");
        sequential.clear = get("clear");
        sequential.preset = get("preset");
        sequential.clear_preset_var1 = get("clear_preset_var1");
        sequential.clear_preset_var2 = get("clear_preset_var2");
        cell.sequentials.push_back(std::move(sequential));
      } else if (type == "statetable") {
        has_statetable = true;
      } else if (type == "memory") {
        cell.is_memory = true;
      }
    }

    // Clock pins named by flops and latches
    std::string where = group.file + ":" + std::to_string(group.line) + " (" + cell.name + ")";
    for (const LibertySequential& sequential : cell.sequentials) {
      for (const std::string* text : {&sequential.clocked_on, &sequential.clocked_on_also, &sequential.enable}) {
        if (text->empty()) continue;
        std::vector<std::string> names;
        parse_liberty_function(*text, where).variables(names);
        for (const std::string& name : names) {
          int index = cell.pin_index(name);
          if (index >= 0) cell.pins[index].is_clock = true;
        }
      }
    }

    // Limits and loads from library defaults
    for (LibertyPin& pin : cell.pins) {
      bool drives = pin.direction == PinDirection::output || pin.direction == PinDirection::inout;
      if (drives && pin.max_capacitance < 0) pin.max_capacitance = library_.default_max_capacitance;
      if (drives && pin.max_fanout < 0) pin.max_fanout = library_.default_max_fanout;
      if (pin.max_transition < 0) pin.max_transition = library_.default_max_transition;
      if (pin.direction == PinDirection::input && pin.capacitance == 0.0 && pin.rise_capacitance == 0.0)
        pin.capacitance = library_.default_input_pin_cap;
      if (pin.rise_capacitance == 0.0) pin.rise_capacitance = pin.capacitance;
      if (pin.fall_capacitance == 0.0) pin.fall_capacitance = pin.capacitance;
    }

    // Truth tables over input pins
    std::vector<std::string> input_names;
    for (const LibertyPin& pin : cell.pins)
      if (pin.direction == PinDirection::input) input_names.push_back(pin.name);
    for (LibertyPin& pin : cell.pins) {
      if (!pin.has_function) continue;
      std::vector<std::string> used;
      pin.function.variables(used);
      bool inputs_only = true;
      for (const std::string& name : used)
        if (std::find(input_names.begin(), input_names.end(), name) == input_names.end()) inputs_only = false;
      if (!inputs_only || used.size() > 6) continue;
      for (const std::string& name : input_names)
        if (std::find(used.begin(), used.end(), name) != used.end()) pin.function_inputs.push_back(name);
      uint64_t table = 0;
      size_t rows = size_t{1} << pin.function_inputs.size();
      std::unordered_map<std::string, bool> values;
      for (size_t row = 0; row < rows; row++) {
        for (size_t k = 0; k < pin.function_inputs.size(); k++) values[pin.function_inputs[k]] = (row >> k) & 1;
        if (pin.function.evaluate(values)) table |= uint64_t{1} << row;
      }
      pin.truth_table = table;
      pin.has_truth_table = true;
    }

    classify(cell, has_statetable);
  }

  void build_bus(LibertyCell& cell, const LibertyGroup& group) {
    if (group.names.empty()) return;
    std::string base = unquote(group.names[0]);
    int from = 0;
    int to = 0;
    bool known = false;
    if (const std::string* type = group.attribute("bus_type")) {
      auto found = bus_types_.find(unquote(*type));
      if (found != bus_types_.end()) {
        from = found->second.first;
        to = found->second.second;
        known = true;
      }
    }
    if (!known)
      throw InputError(group.file + ":" + std::to_string(group.line) + ": bus " + base + " of cell " + cell.name +
                       " has no known bus_type");
    // Bus-level attributes apply to each bit, and pin groups inside override them
    int step = from <= to ? 1 : -1;
    for (int bit = from;; bit += step) {
      std::string name = base + "[" + std::to_string(bit) + "]";
      const LibertyGroup* override_group = nullptr;
      for (const auto& child : group.groups)
        if (child->type == "pin")
          for (const std::string& pin_name : child->names)
            if (unquote(pin_name) == name) override_group = child.get();
      LibertyGroup merged;
      merged.type = "pin";
      merged.file = group.file;
      merged.line = group.line;
      merged.attributes = group.attributes;
      if (override_group)
        for (const auto& attribute : override_group->attributes) merged.attributes.push_back(attribute);
      for (const auto& child : group.groups)
        if (child->type == "timing") merged.groups.push_back(clone(*child));
      if (override_group)
        for (const auto& child : override_group->groups)
          if (child->type == "timing") merged.groups.push_back(clone(*child));
      build_pin(cell, merged, name);
      if (bit == to) break;
    }
  }

  static std::unique_ptr<LibertyGroup> clone(const LibertyGroup& group) {
    auto copy = std::make_unique<LibertyGroup>();
    copy->type = group.type;
    copy->names = group.names;
    copy->attributes = group.attributes;
    copy->complex_attributes = group.complex_attributes;
    copy->file = group.file;
    copy->line = group.line;
    for (const auto& child : group.groups) copy->groups.push_back(clone(*child));
    return copy;
  }

  static void classify(LibertyCell& cell, bool has_statetable) {
    std::vector<LibertyPin*> inputs;
    std::vector<LibertyPin*> outputs;
    for (LibertyPin& pin : cell.pins) {
      if (pin.direction == PinDirection::input) inputs.push_back(&pin);
      else if (pin.direction == PinDirection::output || pin.direction == PinDirection::inout) outputs.push_back(&pin);
    }
    if (outputs.empty()) {
      cell.kind = CellKind::physical;
      return;
    }
    if (!cell.clock_gating_integrated_cell.empty()) {
      cell.kind = CellKind::clock_gate;
      return;
    }
    if (cell.is_memory) {
      cell.kind = CellKind::macro;
      return;
    }
    for (const LibertySequential& sequential : cell.sequentials) {
      cell.kind = sequential.latch ? CellKind::latch : CellKind::flop;
      return;
    }
    bool any_function = false;
    for (LibertyPin* pin : outputs) any_function = any_function || pin->has_function;
    if (!any_function || has_statetable) {
      cell.kind = CellKind::macro;
      return;
    }
    if (outputs.size() == 1 && outputs[0]->has_function && outputs[0]->function.is_constant()) {
      cell.kind = outputs[0]->function.op == LibertyExpr::Op::one ? CellKind::tie_high : CellKind::tie_low;
      return;
    }
    if (outputs.size() == 1 && inputs.size() == 1 && outputs[0]->has_truth_table &&
        outputs[0]->function_inputs.size() == 1 && outputs[0]->three_state.empty()) {
      if (outputs[0]->truth_table == 0x2) {
        cell.kind = CellKind::buffer;
        return;
      }
      if (outputs[0]->truth_table == 0x1) {
        cell.kind = CellKind::inverter;
        return;
      }
    }
    cell.kind = CellKind::combinational;
  }
};

}  // namespace

// GROUP ACCESSORS
const std::string* LibertyGroup::attribute(const std::string& name) const {
  for (const auto& entry : attributes)
    if (entry.first == name) return &entry.second;
  return nullptr;
}

const std::vector<std::string>* LibertyGroup::complex_attribute(const std::string& name) const {
  for (const auto& entry : complex_attributes)
    if (entry.first == name) return &entry.second;
  return nullptr;
}

std::vector<const LibertyGroup*> LibertyGroup::children(const std::string& child_type) const {
  std::vector<const LibertyGroup*> result;
  for (const auto& child : groups)
    if (child->type == child_type) result.push_back(child.get());
  return result;
}

const LibertyGroup* LibertyGroup::child(const std::string& child_type, const std::string& name) const {
  for (const auto& child : groups) {
    if (child->type != child_type) continue;
    if (name.empty()) return child.get();
    for (const std::string& group_name : child->names)
      if (unquote(group_name) == name) return child.get();
  }
  return nullptr;
}

// EXPRESSIONS
void LibertyExpr::variables(std::vector<std::string>& out) const {
  if (op == Op::variable) {
    if (std::find(out.begin(), out.end(), variable) == out.end()) out.push_back(variable);
    return;
  }
  for (const LibertyExpr& operand : operands) operand.variables(out);
}

bool LibertyExpr::evaluate(const std::unordered_map<std::string, bool>& values) const {
  switch (op) {
    case Op::zero:
      return false;
    case Op::one:
      return true;
    case Op::variable: {
      auto found = values.find(variable);
      return found != values.end() && found->second;
    }
    case Op::negate:
      return !operands[0].evaluate(values);
    case Op::conjunction:
      return operands[0].evaluate(values) && operands[1].evaluate(values);
    case Op::disjunction:
      return operands[0].evaluate(values) || operands[1].evaluate(values);
    case Op::exclusive:
      return operands[0].evaluate(values) != operands[1].evaluate(values);
  }
  return false;
}

LibertyExpr parse_liberty_function(const std::string& text, const std::string& where) {
  return FunctionParser(text, where).parse();
}

// TABLES
namespace {
// Position of x in an axis: segment index and fraction, extrapolating linearly
void locate(const std::vector<double>& axis, double x, size_t& index, double& fraction) {
  if (axis.size() < 2) {
    index = 0;
    fraction = 0.0;
    return;
  }
  size_t upper = std::upper_bound(axis.begin(), axis.end(), x) - axis.begin();
  if (upper == 0) upper = 1;
  if (upper >= axis.size()) upper = axis.size() - 1;
  index = upper - 1;
  double span = axis[upper] - axis[index];
  fraction = span == 0.0 ? 0.0 : (x - axis[index]) / span;
}
}  // namespace

double LibertyTable::lookup(double x, double y) const {
  if (values.empty()) return 0.0;
  if (values.size() == 1) return values[0];
  size_t columns = std::max<size_t>(1, index_2.size());
  size_t i = 0;
  size_t j = 0;
  double fx = 0.0;
  double fy = 0.0;
  locate(index_1, x, i, fx);
  if (index_2.size() < 2) {
    if (index_1.size() < 2) return values[0];
    double v0 = values[i * columns];
    double v1 = values[(i + 1) * columns];
    return v0 + (v1 - v0) * fx;
  }
  locate(index_2, y, j, fy);
  if (index_1.size() < 2) {
    double v0 = values[j];
    double v1 = values[j + 1];
    return v0 + (v1 - v0) * fy;
  }
  double v00 = values[i * columns + j];
  double v01 = values[i * columns + j + 1];
  double v10 = values[(i + 1) * columns + j];
  double v11 = values[(i + 1) * columns + j + 1];
  return v00 * (1 - fx) * (1 - fy) + v01 * (1 - fx) * fy + v10 * fx * (1 - fy) + v11 * fx * fy;
}

double LibertyTable::lookup_by_variable(double input_transition, double output_load, double related_transition,
                                        double constrained_transition) const {
  auto pick = [&](size_t k) {
    if (k >= variables.size()) return 0.0;
    const std::string& variable = variables[k];
    if (variable == "input_net_transition" || variable == "input_transition_time") return input_transition;
    if (variable == "total_output_net_capacitance") return output_load;
    if (variable == "related_pin_transition") return related_transition;
    if (variable == "constrained_pin_transition") return constrained_transition;
    if (is_capacitance_variable(variable)) return output_load;
    return input_transition;
  };
  return lookup(pick(0), pick(1));
}

bool LibertyTiming::is_setup() const {
  return timing_type == "setup_rising" || timing_type == "setup_falling" || timing_type == "recovery_rising" ||
         timing_type == "recovery_falling";
}
bool LibertyTiming::is_hold() const {
  return timing_type == "hold_rising" || timing_type == "hold_falling" || timing_type == "removal_rising" ||
         timing_type == "removal_falling";
}
bool LibertyTiming::is_clock_edge() const {
  return timing_type == "rising_edge" || timing_type == "falling_edge";
}

// CELLS AND LIBRARIES
const char* cell_kind_name(CellKind kind) {
  switch (kind) {
    case CellKind::combinational: return "combinational";
    case CellKind::buffer: return "buffer";
    case CellKind::inverter: return "inverter";
    case CellKind::tie_high: return "tie_high";
    case CellKind::tie_low: return "tie_low";
    case CellKind::flop: return "flop";
    case CellKind::latch: return "latch";
    case CellKind::clock_gate: return "clock_gate";
    case CellKind::macro: return "macro";
    case CellKind::physical: return "physical";
  }
  return "unknown";
}

const LibertyPin* LibertyCell::pin(const std::string& pin_name) const {
  int index = pin_index(pin_name);
  return index < 0 ? nullptr : &pins[index];
}

int LibertyCell::pin_index(const std::string& pin_name) const {
  auto found = pin_lookup.find(pin_name);
  return found == pin_lookup.end() ? -1 : found->second;
}

std::vector<const LibertyPin*> LibertyCell::inputs() const {
  std::vector<const LibertyPin*> result;
  for (const LibertyPin& pin : pins)
    if (pin.direction == PinDirection::input) result.push_back(&pin);
  return result;
}

std::vector<const LibertyPin*> LibertyCell::outputs() const {
  std::vector<const LibertyPin*> result;
  for (const LibertyPin& pin : pins)
    if (pin.direction == PinDirection::output || pin.direction == PinDirection::inout) result.push_back(&pin);
  return result;
}

const LibertyCell* LibertyLibrary::cell(const std::string& cell_name) const {
  auto found = cell_lookup.find(cell_name);
  return found == cell_lookup.end() ? nullptr : found->second;
}

std::unique_ptr<LibertyLibrary> parse_liberty(const std::string& text, const std::string& path) {
  auto library = std::make_unique<LibertyLibrary>();
  library->path = path;
  library->root = LibertyParser(text, path).parse();
  LibraryBuilder(*library).build();
  return library;
}

std::unique_ptr<LibertyLibrary> read_liberty(const std::string& path) {
  return parse_liberty(read_file(path), path);
}

void LibertySet::read(const std::string& path) { add(read_liberty(path)); }

void LibertySet::add(std::unique_ptr<LibertyLibrary> library) {
  for (const auto& cell : library->cells) cells_.emplace(cell->name, cell.get());
  libraries_.push_back(std::move(library));
}

const LibertyCell* LibertySet::cell(const std::string& cell_name) const {
  auto found = cells_.find(cell_name);
  return found == cells_.end() ? nullptr : found->second;
}

}  // namespace eco
