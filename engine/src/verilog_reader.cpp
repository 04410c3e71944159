#include <algorithm>
#include <cctype>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>

#include "netlist.h"

namespace eco {

namespace {

// TOKENS
struct Token {
  enum class Kind { identifier, number, symbol, end };
  Kind kind = Kind::end;
  std::string text;
  bool escaped = false;
  int line = 0;
};

class Lexer {
 public:
  Lexer(const std::string& text, const std::string& file) : text_(text), file_(file) {}

  std::vector<Token> run() {
    std::vector<Token> tokens;
    while (true) {
      skip();
      Token token;
      token.line = line_;
      if (position_ >= text_.size()) {
        token.kind = Token::Kind::end;
        tokens.push_back(token);
        return tokens;
      }
      char c = text_[position_];
      if (c == '\\') {
        size_t begin = ++position_;
        while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
        token.kind = Token::Kind::identifier;
        token.text = text_.substr(begin, position_ - begin);
        token.escaped = true;
        if (token.text.empty()) fail("empty escaped identifier");
      } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_' || c == '$') {
        size_t begin = position_;
        while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) ||
                                            text_[position_] == '_' || text_[position_] == '$'))
          position_++;
        token.kind = Token::Kind::identifier;
        token.text = text_.substr(begin, position_ - begin);
      } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
        size_t begin = position_;
        while (position_ < text_.size() && (std::isdigit(static_cast<unsigned char>(text_[position_])) ||
                                            text_[position_] == '_'))
          position_++;
        if (position_ < text_.size() && text_[position_] == '\'') {
          position_++;
          if (position_ < text_.size() && (text_[position_] == 's' || text_[position_] == 'S')) position_++;
          if (position_ >= text_.size() || !std::isalpha(static_cast<unsigned char>(text_[position_])))
            fail("bad number base");
          position_++;
          while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) ||
                                              text_[position_] == '_' || text_[position_] == '?'))
            position_++;
        }
        token.kind = Token::Kind::number;
        token.text = text_.substr(begin, position_ - begin);
      } else if (c == '(' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t close = text_.find("*)", position_ + 2);
        if (close == std::string::npos) fail("unterminated attribute");
        line_ += static_cast<int>(std::count(text_.begin() + position_, text_.begin() + close, '\n'));
        position_ = close + 2;
        continue;
      } else {
        token.kind = Token::Kind::symbol;
        token.text = std::string(1, c);
        position_++;
      }
      tokens.push_back(token);
    }
  }

 private:
  const std::string& text_;
  std::string file_;
  size_t position_ = 0;
  int line_ = 1;

  [[noreturn]] void fail(const std::string& what) {
    throw InputError(file_ + ":" + std::to_string(line_) + ": " + what);
  }

  void skip() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        line_++;
        position_++;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t close = text_.find("*/", position_ + 2);
        if (close == std::string::npos) fail("unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + position_, text_.begin() + close, '\n'));
        position_ = close + 2;
      } else if (c == '`') {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else {
        break;
      }
    }
  }
};

// SYNTAX TREE
struct Expression {
  enum class Kind { name, number, concatenation, replication };
  Kind kind = Kind::name;
  std::string name;
  bool has_select = false;
  bool has_range = false;
  int msb = 0;
  int lsb = 0;
  std::vector<int> bits;  // number: 0, 1, 2 (x) or 3 (z), msb first
  int count = 1;          // replication
  std::vector<Expression> parts;
  int line = 0;
};

struct Declaration {
  PinDirection direction = PinDirection::unknown;  // unknown for wires
  bool is_port = false;
  bool has_range = false;
  int msb = 0;
  int lsb = 0;
  int supply = -1;  // supply0 / supply1
  int line = 0;
};

struct Connection {
  std::string pin;
  bool has_expression = false;
  Expression expression;
};

struct InstanceSyntax {
  std::string master;
  std::string name;
  std::vector<Connection> connections;
  int line = 0;
};

struct Module {
  std::string name;
  int line = 0;
  std::vector<std::string> port_order;
  std::map<std::string, Declaration> declarations;
  std::vector<std::string> declaration_order;
  std::vector<std::pair<Expression, Expression>> assigns;
  std::vector<InstanceSyntax> instances;
};

// PARSER
class Parser {
 public:
  Parser(std::vector<Token> tokens, const std::string& file) : tokens_(std::move(tokens)), file_(file) {}

  std::vector<Module> run() {
    std::vector<Module> modules;
    while (peek().kind != Token::Kind::end) {
      if (is_keyword("module") || is_keyword("macromodule")) {
        modules.push_back(parse_module());
      } else {
        fail("expected 'module'");
      }
    }
    return modules;
  }

 private:
  std::vector<Token> tokens_;
  std::string file_;
  size_t position_ = 0;

  const Token& peek(size_t ahead = 0) const {
    size_t index = std::min(position_ + ahead, tokens_.size() - 1);
    return tokens_[index];
  }
  Token next() {
    Token token = peek();
    if (position_ < tokens_.size() - 1) position_++;
    return token;
  }
  bool is_symbol(const char* symbol) const {
    return peek().kind == Token::Kind::symbol && peek().text == symbol;
  }
  bool is_keyword(const char* word) const {
    return peek().kind == Token::Kind::identifier && !peek().escaped && peek().text == word;
  }
  [[noreturn]] void fail(const std::string& expected) const {
    const Token& token = peek();
    std::string found = token.kind == Token::Kind::end ? "end of file" : "'" + token.text + "'";
    throw InputError(file_ + ":" + std::to_string(token.line) + ": " + expected + ", found " + found);
  }
  void expect(const char* symbol) {
    if (!is_symbol(symbol)) fail(std::string("expected '") + symbol + "'");
    next();
  }
  std::string identifier(const char* what) {
    if (peek().kind != Token::Kind::identifier) fail(std::string("expected ") + what);
    return next().text;
  }
  int integer() {
    if (peek().kind != Token::Kind::number) fail("expected a number");
    std::string text = next().text;
    text.erase(std::remove(text.begin(), text.end(), '_'), text.end());
    if (text.find('\'') != std::string::npos) {
      Expression value = number_value(text, peek().line);
      int result = 0;
      for (int bit : value.bits) result = result * 2 + (bit == 1 ? 1 : 0);
      return result;
    }
    return std::stoi(text);
  }

  void skip_statement() {
    int depth = 0;
    while (peek().kind != Token::Kind::end) {
      if (is_symbol("(") || is_symbol("{") || is_symbol("[")) depth++;
      if (is_symbol(")") || is_symbol("}") || is_symbol("]")) depth--;
      if (is_symbol(";") && depth <= 0) {
        next();
        return;
      }
      next();
    }
  }

  void parse_range(bool& has_range, int& msb, int& lsb) {
    has_range = false;
    if (!is_symbol("[")) return;
    next();
    msb = integer();
    expect(":");
    lsb = integer();
    expect("]");
    has_range = true;
  }

  Module parse_module() {
    Module module;
    module.line = peek().line;
    next();
    module.name = identifier("a module name");
    if (is_symbol("#")) {
      next();
      expect("(");
      int depth = 1;
      while (depth > 0 && peek().kind != Token::Kind::end) {
        if (is_symbol("(")) depth++;
        if (is_symbol(")")) depth--;
        next();
      }
    }
    if (is_symbol("(")) {
      next();
      PinDirection ansi_direction = PinDirection::unknown;
      bool ansi_range = false;
      int ansi_msb = 0;
      int ansi_lsb = 0;
      while (!is_symbol(")")) {
        if (is_keyword("input") || is_keyword("output") || is_keyword("inout")) {
          std::string word = next().text;
          ansi_direction = word == "input" ? PinDirection::input
                           : word == "output" ? PinDirection::output : PinDirection::inout;
          if (is_keyword("wire") || is_keyword("reg") || is_keyword("logic")) next();
          if (is_keyword("signed")) next();
          parse_range(ansi_range, ansi_msb, ansi_lsb);
        }
        std::string name = identifier("a port name");
        module.port_order.push_back(name);
        if (ansi_direction != PinDirection::unknown) {
          Declaration declaration;
          declaration.direction = ansi_direction;
          declaration.is_port = true;
          declaration.has_range = ansi_range;
          declaration.msb = ansi_msb;
          declaration.lsb = ansi_lsb;
          declaration.line = peek().line;
          declare(module, name, declaration);
        }
        if (is_symbol(",")) next();
        else if (!is_symbol(")")) fail("expected ',' or ')' in the port list");
      }
      next();
    }
    expect(";");

    while (!is_keyword("endmodule")) {
      if (peek().kind == Token::Kind::end) fail("expected 'endmodule'");
      int line = peek().line;
      if (is_keyword("input") || is_keyword("output") || is_keyword("inout") || is_keyword("wire") ||
          is_keyword("reg") || is_keyword("tri") || is_keyword("supply0") || is_keyword("supply1") ||
          is_keyword("logic")) {
        std::string word = next().text;
        Declaration declaration;
        declaration.line = line;
        if (word == "input") declaration.direction = PinDirection::input;
        else if (word == "output") declaration.direction = PinDirection::output;
        else if (word == "inout") declaration.direction = PinDirection::inout;
        else if (word == "supply0") declaration.supply = 0;
        else if (word == "supply1") declaration.supply = 1;
        declaration.is_port = declaration.direction != PinDirection::unknown;
        if (is_keyword("wire") || is_keyword("reg") || is_keyword("logic")) next();
        if (is_keyword("signed")) next();
        parse_range(declaration.has_range, declaration.msb, declaration.lsb);
        while (true) {
          std::string name = identifier("a net name");
          declare(module, name, declaration);
          if (is_symbol("=")) {
            // wire x = y;
            next();
            Expression left;
            left.kind = Expression::Kind::name;
            left.name = name;
            left.line = line;
            module.assigns.emplace_back(left, expression());
          }
          if (is_symbol(",")) {
            next();
            continue;
          }
          expect(";");
          break;
        }
      } else if (is_keyword("assign")) {
        next();
        while (true) {
          Expression left = expression();
          expect("=");
          Expression right = expression();
          module.assigns.emplace_back(std::move(left), std::move(right));
          if (is_symbol(",")) {
            next();
            continue;
          }
          expect(";");
          break;
        }
      } else if (is_keyword("parameter") || is_keyword("localparam") || is_keyword("defparam") ||
                 is_keyword("specparam") || is_keyword("timeunit") || is_keyword("timeprecision")) {
        skip_statement();
      } else if (is_keyword("always") || is_keyword("initial") || is_keyword("function") ||
                 is_keyword("task") || is_keyword("generate")) {
        fail("expected a structural netlist (cell instances and assign statements)");
      } else if (peek().kind == Token::Kind::identifier) {
        module.instances.push_back(instance());
      } else if (is_symbol(";")) {
        next();
      } else {
        fail("expected a declaration, assign or cell instance");
      }
    }
    next();
    return module;
  }

  void declare(Module& module, const std::string& name, const Declaration& declaration) {
    auto found = module.declarations.find(name);
    if (found == module.declarations.end()) {
      module.declarations[name] = declaration;
      module.declaration_order.push_back(name);
      return;
    }
    // "output x; wire x;" and the like
    Declaration& existing = found->second;
    if (declaration.direction != PinDirection::unknown) {
      existing.direction = declaration.direction;
      existing.is_port = true;
    }
    if (declaration.has_range) {
      if (existing.has_range && (existing.msb != declaration.msb || existing.lsb != declaration.lsb))
        throw InputError(file_ + ":" + std::to_string(declaration.line) + ": " + name +
                         " declared again with another range");
      existing.has_range = true;
      existing.msb = declaration.msb;
      existing.lsb = declaration.lsb;
    }
    if (declaration.supply >= 0) existing.supply = declaration.supply;
  }

  InstanceSyntax instance() {
    InstanceSyntax result;
    result.line = peek().line;
    result.master = next().text;
    if (is_symbol("#")) {
      next();
      expect("(");
      int depth = 1;
      while (depth > 0 && peek().kind != Token::Kind::end) {
        if (is_symbol("(")) depth++;
        if (is_symbol(")")) depth--;
        next();
      }
    }
    result.name = identifier("an instance name");
    if (is_symbol("[")) fail("expected a single instance (instance arrays are not supported)");
    expect("(");
    while (!is_symbol(")")) {
      if (!is_symbol(".")) fail("expected a named port connection '.PIN(net)' in instance " + result.name);
      next();
      Connection connection;
      connection.pin = identifier("a pin name");
      expect("(");
      if (!is_symbol(")")) {
        connection.has_expression = true;
        connection.expression = expression();
      }
      expect(")");
      result.connections.push_back(std::move(connection));
      if (is_symbol(",")) next();
      else if (!is_symbol(")")) fail("expected ',' or ')' after a connection of instance " + result.name);
    }
    next();
    expect(";");
    return result;
  }

  Expression number_value(const std::string& text, int line) {
    Expression result;
    result.kind = Expression::Kind::number;
    result.line = line;
    size_t quote = text.find('\'');
    if (quote == std::string::npos) {
      long value = std::stol(text);
      for (int k = 31; k >= 0; k--) result.bits.push_back((value >> k) & 1);
      return result;
    }
    int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
    size_t base_at = quote + 1;
    if (text[base_at] == 's' || text[base_at] == 'S') base_at++;
    char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text[base_at])));
    std::string digits = text.substr(base_at + 1);
    std::vector<int> bits;
    int per_digit = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
    if (base == 'd') {
      unsigned long long value = std::stoull(digits);
      for (int k = 0; k < 64; k++) bits.insert(bits.begin(), (value >> k) & 1);
    } else if (per_digit) {
      for (char digit : digits) {
        char lower = static_cast<char>(std::tolower(static_cast<unsigned char>(digit)));
        if (lower == 'x' || lower == 'z' || lower == '?') {
          for (int k = 0; k < per_digit; k++) bits.push_back(lower == 'x' ? 2 : 3);
          continue;
        }
        int value = std::isdigit(static_cast<unsigned char>(lower)) ? lower - '0' : lower - 'a' + 10;
        if (value >= (1 << per_digit))
          throw InputError(file_ + ":" + std::to_string(line) + ": bad digit in number " + text);
        for (int k = per_digit - 1; k >= 0; k--) bits.push_back((value >> k) & 1);
      }
    } else {
      throw InputError(file_ + ":" + std::to_string(line) + ": bad number " + text);
    }
    // Fit to the width: pad with zeros (or x/z when the top digit is x/z)
    int pad = bits.empty() ? 0 : (bits.front() >= 2 ? bits.front() : 0);
    while (static_cast<int>(bits.size()) < width) bits.insert(bits.begin(), pad);
    if (static_cast<int>(bits.size()) > width) bits.erase(bits.begin(), bits.end() - width);
    result.bits = bits;
    return result;
  }

  Expression expression() {
    Expression result;
    result.line = peek().line;
    if (is_symbol("{")) {
      next();
      Expression first = expression();
      if (is_symbol("{")) {
        // replication {N{...}}
        int count = 0;
        if (first.kind != Expression::Kind::number) fail("expected a replication count");
        for (int bit : first.bits) count = count * 2 + (bit == 1 ? 1 : 0);
        next();
        Expression inner;
        inner.kind = Expression::Kind::concatenation;
        inner.line = result.line;
        while (true) {
          inner.parts.push_back(expression());
          if (is_symbol(",")) {
            next();
            continue;
          }
          break;
        }
        expect("}");
        expect("}");
        result.kind = Expression::Kind::replication;
        result.count = count;
        result.parts.push_back(std::move(inner));
        return result;
      }
      result.kind = Expression::Kind::concatenation;
      result.parts.push_back(std::move(first));
      while (is_symbol(",")) {
        next();
        result.parts.push_back(expression());
      }
      expect("}");
      return result;
    }
    if (peek().kind == Token::Kind::number) {
      std::string text = next().text;
      text.erase(std::remove(text.begin(), text.end(), '_'), text.end());
      return number_value(text, result.line);
    }
    if (peek().kind == Token::Kind::identifier) {
      result.kind = Expression::Kind::name;
      result.name = next().text;
      if (is_symbol("[")) {
        next();
        result.has_select = true;
        result.msb = integer();
        if (is_symbol(":")) {
          next();
          result.lsb = integer();
          result.has_range = true;
        } else {
          result.lsb = result.msb;
        }
        expect("]");
      }
      return result;
    }
    fail("expected a net, constant or concatenation");
  }
};

// ELABORATION
// A bit reference: net index in the builder, or a constant
struct BitRef {
  int net = no_id;
  int constant = -1;  // 0, 1; 2 for x and z, which are left unconnected
};

class Builder {
 public:
  Builder(const Module& module, const std::string& file) : module_(module), file_(file) {}

  Netlist build() {
    netlist_.module_name = module_.name;
    netlist_.file = file_;

    // Nets for every declared bit
    for (const std::string& name : module_.declaration_order) {
      const Declaration& declaration = module_.declarations.at(name);
      for (const std::string& bit : bit_names(name, declaration)) net_for(bit);
    }

    // Ports in header order
    for (const std::string& name : module_.port_order) {
      auto found = module_.declarations.find(name);
      if (found == module_.declarations.end() || !found->second.is_port)
        throw InputError(file_ + ":" + std::to_string(module_.line) + ": port " + name + " of module " +
                         module_.name + " has no input, output or inout declaration");
      for (const std::string& bit : bit_names(name, found->second)) {
        NetlistPort port;
        port.name = bit;
        port.direction = found->second.direction;
        NetlistPin pin;
        pin.instance = no_id;
        pin.name = bit;
        pin.direction = port.direction;
        pin.net = net_for(bit);
        netlist_.pins.push_back(pin);
        port.pin = static_cast<int>(netlist_.pins.size()) - 1;
        port.net = pin.net;
        netlist_.ports.push_back(port);
      }
    }

    // Supplies are constants
    for (const std::string& name : module_.declaration_order) {
      const Declaration& declaration = module_.declarations.at(name);
      if (declaration.supply < 0) continue;
      for (const std::string& bit : bit_names(name, declaration)) join(net_for(bit), constant_net(declaration.supply));
    }

    // Assigns join nets; the right-hand name is kept
    for (const auto& assign : module_.assigns) {
      std::vector<BitRef> left = bits(assign.first);
      std::vector<BitRef> right = bits(assign.second);
      if (assign.second.kind == Expression::Kind::number && right.size() > left.size())
        right.erase(right.begin(), right.end() - left.size());
      if (left.size() != right.size())
        throw InputError(file_ + ":" + std::to_string(assign.first.line) + ": assign of " +
                         std::to_string(right.size()) + " bits to " + std::to_string(left.size()) + " bits");
      for (size_t k = 0; k < left.size(); k++) {
        if (left[k].net == no_id)
          throw InputError(file_ + ":" + std::to_string(assign.first.line) + ": expected a net on the left of assign");
        if (right[k].constant == 2) continue;
        int source = right[k].net != no_id ? right[k].net : constant_net(right[k].constant);
        join(left[k].net, source);
      }
    }

    // Instances
    for (const InstanceSyntax& syntax : module_.instances) {
      if (instance_names_.count(syntax.name))
        throw InputError(file_ + ":" + std::to_string(syntax.line) + ": instance " + syntax.name + " defined twice");
      NetlistInstance instance;
      instance.name = syntax.name;
      instance.master = syntax.master;
      instance.line = syntax.line;
      int instance_id = static_cast<int>(netlist_.instances.size());
      std::set<std::string> seen;
      for (const Connection& connection : syntax.connections) {
        if (!seen.insert(connection.pin).second)
          throw InputError(file_ + ":" + std::to_string(syntax.line) + ": pin " + connection.pin +
                           " connected twice on instance " + syntax.name);
        std::vector<BitRef> refs;
        if (connection.has_expression) refs = bits(connection.expression);
        if (refs.size() <= 1) {
          int net = no_id;
          if (refs.size() == 1) net = refs[0].net != no_id ? refs[0].net : (refs[0].constant < 2 ? constant_net(refs[0].constant) : no_id);
          instance.pins.push_back(add_pin(instance_id, connection.pin, net));
        } else {
          int width = static_cast<int>(refs.size());
          for (int k = 0; k < width; k++) {
            const BitRef& ref = refs[k];
            int net = ref.net != no_id ? ref.net : (ref.constant < 2 ? constant_net(ref.constant) : no_id);
            std::string pin = connection.pin + "[" + std::to_string(width - 1 - k) + "]";
            instance.pins.push_back(add_pin(instance_id, pin, net));
          }
        }
      }
      netlist_.instances.push_back(instance);
      instance_names_.insert(syntax.name);
    }

    compact();
    return std::move(netlist_);
  }

 private:
  const Module& module_;
  std::string file_;
  Netlist netlist_;
  std::unordered_map<std::string, int> bit_index_;
  std::vector<int> parent_;
  int constants_[2] = {no_id, no_id};
  std::set<std::string> instance_names_;

  std::vector<std::string> bit_names(const std::string& name, const Declaration& declaration) const {
    std::vector<std::string> names;
    if (!declaration.has_range) {
      names.push_back(name);
      return names;
    }
    int step = declaration.msb >= declaration.lsb ? -1 : 1;
    for (int bit = declaration.msb;; bit += step) {
      names.push_back(name + "[" + std::to_string(bit) + "]");
      if (bit == declaration.lsb) break;
    }
    return names;
  }

  int net_for(const std::string& bit) {
    auto found = bit_index_.find(bit);
    if (found != bit_index_.end()) return found->second;
    NetlistNet net;
    net.name = bit;
    netlist_.nets.push_back(net);
    int id = static_cast<int>(netlist_.nets.size()) - 1;
    parent_.push_back(id);
    bit_index_[bit] = id;
    return id;
  }

  int constant_net(int value) {
    if (constants_[value] == no_id) {
      constants_[value] = net_for(value ? "1'b1" : "1'b0");
      netlist_.nets[constants_[value]].constant = value;
    }
    return constants_[value];
  }

  int root(int net) {
    while (parent_[net] != net) {
      parent_[net] = parent_[parent_[net]];
      net = parent_[net];
    }
    return net;
  }

  // The source's root stays the representative, and constants always do
  void join(int target, int source) {
    int a = root(target);
    int b = root(source);
    if (a == b) return;
    bool a_constant = netlist_.nets[a].constant >= 0;
    bool b_constant = netlist_.nets[b].constant >= 0;
    if (a_constant && b_constant)
      throw InputError(file_ + ": assign statements tie 1'b0 to 1'b1 (through net " + netlist_.nets[target].name + ")");
    if (a_constant) std::swap(a, b);
    parent_[a] = b;
  }

  int add_pin(int instance, const std::string& name, int net) {
    NetlistPin pin;
    pin.instance = instance;
    pin.name = name;
    pin.net = net;
    netlist_.pins.push_back(pin);
    return static_cast<int>(netlist_.pins.size()) - 1;
  }

  std::vector<BitRef> bits(const Expression& expression) {
    std::vector<BitRef> result;
    switch (expression.kind) {
      case Expression::Kind::number:
        for (int bit : expression.bits) {
          BitRef ref;
          ref.constant = bit >= 2 ? 2 : bit;
          result.push_back(ref);
        }
        break;
      case Expression::Kind::concatenation:
        for (const Expression& part : expression.parts) {
          std::vector<BitRef> more = bits(part);
          result.insert(result.end(), more.begin(), more.end());
        }
        break;
      case Expression::Kind::replication:
        for (int k = 0; k < expression.count; k++) {
          std::vector<BitRef> more = bits(expression.parts[0]);
          result.insert(result.end(), more.begin(), more.end());
        }
        break;
      case Expression::Kind::name: {
        auto found = module_.declarations.find(expression.name);
        if (found == module_.declarations.end()) {
          // Implicit one-bit wire, or an escaped name such as \data[3]
          if (expression.has_select) {
            if (expression.has_range)
              throw InputError(file_ + ":" + std::to_string(expression.line) + ": part select of undeclared net " +
                               expression.name);
            BitRef ref;
            ref.net = net_for(expression.name + "[" + std::to_string(expression.msb) + "]");
            result.push_back(ref);
          } else {
            BitRef ref;
            ref.net = net_for(expression.name);
            result.push_back(ref);
          }
          break;
        }
        const Declaration& declaration = found->second;
        if (!expression.has_select) {
          for (const std::string& bit : bit_names(expression.name, declaration)) {
            BitRef ref;
            ref.net = net_for(bit);
            result.push_back(ref);
          }
          break;
        }
        if (!declaration.has_range)
          throw InputError(file_ + ":" + std::to_string(expression.line) + ": bit select of scalar net " +
                           expression.name);
        int low = std::min(declaration.msb, declaration.lsb);
        int high = std::max(declaration.msb, declaration.lsb);
        int step = expression.msb >= expression.lsb ? -1 : 1;
        for (int bit = expression.msb;; bit += step) {
          if (bit < low || bit > high)
            throw InputError(file_ + ":" + std::to_string(expression.line) + ": bit " + std::to_string(bit) +
                             " is outside " + expression.name + "[" + std::to_string(declaration.msb) + ":" +
                             std::to_string(declaration.lsb) + "]");
          BitRef ref;
          ref.net = net_for(expression.name + "[" + std::to_string(bit) + "]");
          result.push_back(ref);
          if (bit == expression.lsb) break;
        }
        break;
      }
    }
    return result;
  }

  // Merge joined nets; constants keep their own name
  void compact() {
    size_t count = netlist_.nets.size();
    std::vector<int> new_index(count, no_id);
    std::vector<NetlistNet> nets;
    for (size_t k = 0; k < count; k++) {
      int representative = root(static_cast<int>(k));
      if (representative != static_cast<int>(k)) continue;
      new_index[k] = static_cast<int>(nets.size());
      nets.push_back(netlist_.nets[k]);
      nets.back().pins.clear();
    }
    for (size_t k = 0; k < count; k++) {
      int representative = root(static_cast<int>(k));
      if (representative == static_cast<int>(k)) continue;
      new_index[k] = new_index[representative];
      nets[new_index[k]].aliases.push_back(netlist_.nets[k].name);
    }
    for (size_t pin = 0; pin < netlist_.pins.size(); pin++) {
      int& net = netlist_.pins[pin].net;
      if (net == no_id) continue;
      net = new_index[net];
      nets[net].pins.push_back(static_cast<int>(pin));
    }
    for (NetlistPort& port : netlist_.ports) port.net = netlist_.pins[port.pin].net;
    netlist_.nets = std::move(nets);
    netlist_.rebuild_index();
  }
};

}  // namespace

Netlist parse_verilog(const std::string& text, const std::string& file, const std::string& top) {
  std::vector<Module> modules = Parser(Lexer(text, file).run(), file).run();
  if (modules.empty()) throw InputError(file + ": no module found");

  std::map<std::string, const Module*> by_name;
  for (const Module& module : modules) {
    if (by_name.count(module.name))
      throw InputError(file + ":" + std::to_string(module.line) + ": module " + module.name + " defined twice");
    by_name[module.name] = &module;
  }
  const Module* chosen = nullptr;
  if (!top.empty()) {
    auto found = by_name.find(top);
    if (found == by_name.end()) throw InputError(file + ": module " + top + " not found");
    chosen = found->second;
  } else {
    std::set<std::string> used;
    for (const Module& module : modules)
      for (const InstanceSyntax& instance : module.instances) used.insert(instance.master);
    for (const Module& module : modules) {
      if (used.count(module.name)) continue;
      if (chosen)
        throw InputError(file + ": several top modules (" + chosen->name + ", " + module.name +
                         "); name the top module");
      chosen = &module;
    }
    if (!chosen) throw InputError(file + ": no top module (every module is instantiated)");
  }
  for (const InstanceSyntax& instance : chosen->instances)
    if (by_name.count(instance.master))
      throw InputError(file + ":" + std::to_string(instance.line) + ": instance " + instance.name + " of module " +
                       instance.master + ": expected a flat netlist of library cells");
  return Builder(*chosen, file).build();
}

Netlist read_verilog(const std::string& path, const std::string& top) {
  std::ifstream stream(path, std::ios::binary);
  if (!stream) throw InputError(path + ": cannot open netlist");
  std::stringstream buffer;
  buffer << stream.rdbuf();
  return parse_verilog(buffer.str(), path, top);
}

}  // namespace eco
