#include "circuit.h"

#include <algorithm>
#include <cctype>
#include <deque>
#include <map>
#include <memory>
#include <unordered_map>

namespace eco {

// COMPILED FUNCTIONS
namespace {

struct Compiler {
  const LibertyCell& cell;
  const std::string& state;
  const std::string& state_inverted;
  const std::string& where;
  CompiledFunction function;
  std::unordered_map<int, int> slot_index;

  int add_step(CompiledFunction::Op op, int first = 0, int second = 0) {
    function.steps.push_back({op, first, second});
    return static_cast<int>(function.steps.size()) - 1;
  }

  int slot_step(int slot_key) {
    auto found = slot_index.find(slot_key);
    int slot;
    if (found == slot_index.end()) {
      slot = static_cast<int>(function.slots.size());
      function.slots.push_back(slot_key);
      slot_index[slot_key] = slot;
    } else {
      slot = found->second;
    }
    return add_step(CompiledFunction::Op::slot, slot);
  }

  int compile(const LibertyExpr& expression) {
    using Op = LibertyExpr::Op;
    switch (expression.op) {
      case Op::zero:
        return add_step(CompiledFunction::Op::zero);
      case Op::one:
        return add_step(CompiledFunction::Op::one);
      case Op::variable: {
        if (!state.empty() && expression.variable == state) return slot_step(CompiledFunction::state_slot);
        if (!state_inverted.empty() && expression.variable == state_inverted)
          return add_step(CompiledFunction::Op::negate, slot_step(CompiledFunction::state_slot));
        int pin = cell.pin_index(expression.variable);
        if (pin < 0)
          throw InputError(where + ": function of cell " + cell.name + " reads " + expression.variable +
                           ", which is neither a pin nor its state");
        return slot_step(pin);
      }
      case Op::negate:
        return add_step(CompiledFunction::Op::negate, compile(expression.operands[0]));
      case Op::conjunction:
      case Op::disjunction:
      case Op::exclusive: {
        int first = compile(expression.operands[0]);
        int second = compile(expression.operands[1]);
        CompiledFunction::Op op = expression.op == Op::conjunction   ? CompiledFunction::Op::conjunction
                                  : expression.op == Op::disjunction ? CompiledFunction::Op::disjunction
                                                                     : CompiledFunction::Op::exclusive;
        return add_step(op, first, second);
      }
    }
    return add_step(CompiledFunction::Op::zero);
  }
};

LibertyExpr variable_expr(const std::string& name) {
  LibertyExpr expression;
  expression.op = LibertyExpr::Op::variable;
  expression.variable = name;
  return expression;
}

LibertyExpr binary_expr(LibertyExpr::Op op, LibertyExpr left, LibertyExpr right) {
  LibertyExpr expression;
  expression.op = op;
  expression.operands.push_back(std::move(left));
  expression.operands.push_back(std::move(right));
  return expression;
}

LibertyExpr negate_expr(LibertyExpr operand) {
  LibertyExpr expression;
  expression.op = LibertyExpr::Op::negate;
  expression.operands.push_back(std::move(operand));
  return expression;
}

// Compiled functions live as long as the process, keyed by cell and use
std::map<std::pair<const LibertyCell*, std::string>, std::unique_ptr<CompiledFunction>>& function_cache() {
  static std::map<std::pair<const LibertyCell*, std::string>, std::unique_ptr<CompiledFunction>> cache;
  return cache;
}

const CompiledFunction* cached_output_function(const LibertyCell& cell, const LibertyPin& pin) {
  auto key = std::make_pair(&cell, pin.name);
  auto& cache = function_cache();
  auto found = cache.find(key);
  if (found != cache.end()) return found->second.get();
  std::string where = cell.library ? cell.library->path : cell.name;
  LibertyExpr expression;
  if (cell.kind == CellKind::clock_gate) {
    // The gating latch is taken as transparent: GCLK = CLK & (enable | test)
    std::string clock_pin;
    std::vector<std::string> enables;
    for (const LibertyPin& other : cell.pins) {
      if (other.direction != PinDirection::input) continue;
      if (other.clock_gate_clock || (other.is_clock && clock_pin.empty())) clock_pin = other.name;
      else if (other.clock_gate_enable || other.clock_gate_test) enables.push_back(other.name);
    }
    if (clock_pin.empty() || enables.empty())
      throw InputError(where + ": clock gate " + cell.name + " has no clock or enable pin");
    LibertyExpr enable = variable_expr(enables[0]);
    for (size_t k = 1; k < enables.size(); k++)
      enable = binary_expr(LibertyExpr::Op::disjunction, std::move(enable), variable_expr(enables[k]));
    expression = binary_expr(LibertyExpr::Op::conjunction, variable_expr(clock_pin), std::move(enable));
  } else {
    expression = pin.function;
  }
  auto function = std::make_unique<CompiledFunction>(compile_function(expression, cell, "", "", where));
  const CompiledFunction* result = function.get();
  cache.emplace(key, std::move(function));
  return result;
}

}  // namespace

CompiledFunction compile_function(const LibertyExpr& expression, const LibertyCell& cell, const std::string& state,
                                  const std::string& state_inverted, const std::string& where) {
  Compiler compiler{cell, state, state_inverted, where, {}, {}};
  compiler.compile(expression);
  return std::move(compiler.function);
}

void CompiledFunction::evaluate(const uint64_t* const* inputs, int words, uint64_t* out,
                                std::vector<uint64_t>& scratch) const {
  size_t needed = steps.size() * static_cast<size_t>(words);
  if (scratch.size() < needed) scratch.resize(needed);
  for (size_t s = 0; s < steps.size(); s++) {
    uint64_t* target = scratch.data() + s * words;
    const Step& step = steps[s];
    switch (step.op) {
      case Op::slot: {
        const uint64_t* source = inputs[step.first];
        for (int w = 0; w < words; w++) target[w] = source[w];
        break;
      }
      case Op::zero:
        for (int w = 0; w < words; w++) target[w] = 0;
        break;
      case Op::one:
        for (int w = 0; w < words; w++) target[w] = ~uint64_t{0};
        break;
      case Op::negate: {
        const uint64_t* a = scratch.data() + step.first * words;
        for (int w = 0; w < words; w++) target[w] = ~a[w];
        break;
      }
      case Op::conjunction: {
        const uint64_t* a = scratch.data() + step.first * words;
        const uint64_t* b = scratch.data() + step.second * words;
        for (int w = 0; w < words; w++) target[w] = a[w] & b[w];
        break;
      }
      case Op::disjunction: {
        const uint64_t* a = scratch.data() + step.first * words;
        const uint64_t* b = scratch.data() + step.second * words;
        for (int w = 0; w < words; w++) target[w] = a[w] | b[w];
        break;
      }
      case Op::exclusive: {
        const uint64_t* a = scratch.data() + step.first * words;
        const uint64_t* b = scratch.data() + step.second * words;
        for (int w = 0; w < words; w++) target[w] = a[w] ^ b[w];
        break;
      }
    }
  }
  const uint64_t* result = scratch.data() + (steps.size() - 1) * words;
  for (int w = 0; w < words; w++) out[w] = result[w];
}

Lit CompiledFunction::build(Aig& aig, const std::vector<Lit>& inputs) const {
  std::vector<Lit> values(steps.size());
  for (size_t s = 0; s < steps.size(); s++) {
    const Step& step = steps[s];
    switch (step.op) {
      case Op::slot: values[s] = inputs[step.first]; break;
      case Op::zero: values[s] = lit_false; break;
      case Op::one: values[s] = lit_true; break;
      case Op::negate: values[s] = lit_not(values[step.first]); break;
      case Op::conjunction: values[s] = aig.make_and(values[step.first], values[step.second]); break;
      case Op::disjunction: values[s] = aig.make_or(values[step.first], values[step.second]); break;
      case Op::exclusive: values[s] = aig.make_xor(values[step.first], values[step.second]); break;
    }
  }
  return values.back();
}

// CIRCUIT
Circuit::Circuit(const Netlist& netlist_in, const std::vector<std::string>& clock_sources) : netlist(netlist_in) {
  classify();
  build_registers();
  build_macros();
  order_logic();
  trace_clocks(clock_sources);
}

int Circuit::find_port(const std::string& key) const {
  auto found = port_index_.find(key);
  return found == port_index_.end() ? no_id : found->second;
}

int Circuit::pin_of(int instance, int cell_pin) const {
  const auto& map = cell_pin_map_[instance];
  return cell_pin < 0 || cell_pin >= static_cast<int>(map.size()) ? no_id : map[cell_pin];
}

void Circuit::classify() {
  size_t instance_count = netlist.instances.size();
  role.assign(instance_count, InstanceRole::unbound);
  register_of.assign(instance_count, no_id);
  macro_of.assign(instance_count, no_id);
  evaluations_of.assign(instance_count, {});
  cell_pin_map_.assign(instance_count, {});
  for (size_t i = 0; i < instance_count; i++) {
    const NetlistInstance& instance = netlist.instances[i];
    if (instance.removed) continue;
    const LibertyCell* cell = instance.cell;
    if (!cell) {
      role[i] = InstanceRole::physical;
      continue;
    }
    auto& map = cell_pin_map_[i];
    map.assign(cell->pins.size(), no_id);
    for (int pin : instance.pins) {
      int index = cell->pin_index(netlist.pins[pin].name);
      if (index >= 0) map[index] = pin;
    }
    switch (cell->kind) {
      case CellKind::physical: role[i] = InstanceRole::physical; break;
      case CellKind::tie_high:
      case CellKind::tie_low: role[i] = InstanceRole::tie; break;
      case CellKind::flop:
      case CellKind::latch: role[i] = InstanceRole::sequential; break;
      case CellKind::macro: role[i] = InstanceRole::macro; break;
      default: role[i] = InstanceRole::combinational; break;
    }
  }

  // Net sources
  size_t net_count = netlist.nets.size();
  source.assign(net_count, NetSource::undriven);
  source_index.assign(net_count, no_id);
  source_pin.assign(net_count, no_id);
  for (size_t n = 0; n < net_count; n++) {
    if (netlist.nets[n].constant == 0) source[n] = NetSource::constant_zero;
    if (netlist.nets[n].constant == 1) source[n] = NetSource::constant_one;
  }
  auto claim = [&](int net, int pin, NetSource kind, int index) {
    if (net == no_id) return;
    if (source[net] != NetSource::undriven) {
      std::string first = source_pin[net] == no_id ? std::string("a constant") : netlist.pin_path(source_pin[net]);
      throw InputError(netlist.file + ": net " + netlist.nets[net].name + " has several drivers (" + first + " and " +
                       netlist.pin_path(pin) + ")");
    }
    source[net] = kind;
    source_pin[net] = pin;
    source_index[net] = index;
  };
  // Port keys
  std::unordered_map<std::string, int> bits_of_bus;
  for (const NetlistPort& port : netlist.ports) {
    size_t bracket = port.name.rfind('[');
    if (bracket != std::string::npos && port.name.back() == ']') bits_of_bus[port.name.substr(0, bracket)]++;
  }
  port_key.clear();
  for (size_t p = 0; p < netlist.ports.size(); p++) {
    std::string key = netlist.ports[p].name;
    size_t bracket = key.rfind('[');
    if (bracket != std::string::npos && key.substr(bracket) == "[0]" && bits_of_bus[key.substr(0, bracket)] == 1)
      key = key.substr(0, bracket);
    port_index_[key] = static_cast<int>(p);
    port_key.push_back(key);
  }

  std::vector<int> port_order(netlist.ports.size());
  for (size_t p = 0; p < port_order.size(); p++) port_order[p] = static_cast<int>(p);
  std::sort(port_order.begin(), port_order.end(),
            [&](int a, int b) { return port_key[a] < port_key[b]; });
  for (int p : port_order) {
    const NetlistPort& port = netlist.ports[p];
    if (port.direction == PinDirection::input || port.direction == PinDirection::inout) {
      input_ports.push_back(p);
      claim(port.net, port.pin, NetSource::input_port, p);
    }
    if (port.direction == PinDirection::output || port.direction == PinDirection::inout) output_ports.push_back(p);
  }
  for (size_t i = 0; i < instance_count; i++) {
    if (role[i] != InstanceRole::tie) continue;
    const LibertyCell* cell = netlist.instances[i].cell;
    for (int pin : netlist.instances[i].pins) {
      const LibertyPin* cell_pin = cell->pin(netlist.pins[pin].name);
      if (!cell_pin || cell_pin->direction != PinDirection::output) continue;
      bool one = cell_pin->has_function && cell_pin->function.op == LibertyExpr::Op::one;
      claim(netlist.pins[pin].net, pin, one ? NetSource::constant_one : NetSource::constant_zero, static_cast<int>(i));
    }
  }
}

void Circuit::build_registers() {
  std::vector<int> sequential;
  for (size_t i = 0; i < role.size(); i++)
    if (role[i] == InstanceRole::sequential) sequential.push_back(static_cast<int>(i));
  std::sort(sequential.begin(), sequential.end(),
            [&](int a, int b) { return netlist.instances[a].name < netlist.instances[b].name; });
  for (int i : sequential) {
    const NetlistInstance& instance = netlist.instances[i];
    const LibertyCell& cell = *instance.cell;
    const LibertySequential& group = cell.sequentials.front();
    std::string where = netlist.file + ":" + std::to_string(instance.line) + " (" + instance.name + ")";
    RegisterInfo info;
    info.instance = i;
    info.latch = group.latch;
    LibertyExpr next;
    if (group.latch) {
      if (group.enable.empty() || group.data_in.empty())
        throw InputError(where + ": latch cell " + cell.name + " lacks enable or data_in");
      LibertyExpr enable = parse_liberty_function(group.enable, where);
      LibertyExpr data = parse_liberty_function(group.data_in, where);
      next = binary_expr(LibertyExpr::Op::disjunction, binary_expr(LibertyExpr::Op::conjunction, enable, data),
                         binary_expr(LibertyExpr::Op::conjunction, negate_expr(enable), variable_expr(group.state)));
      info.clock = compile_function(enable, cell, "", "", where);
    } else {
      if (group.next_state.empty() || group.clocked_on.empty())
        throw InputError(where + ": flop cell " + cell.name + " lacks next_state or clocked_on");
      next = parse_liberty_function(group.next_state, where);
      if (next.op == LibertyExpr::Op::negate) {
        info.inverted = true;
        next = next.operands[0];
      }
      info.clock = compile_function(parse_liberty_function(group.clocked_on, where), cell, "", "", where);
    }
    // state: first ff variable = canonical ^ inverted
    const std::string& state = info.inverted ? group.state_inverted : group.state;
    const std::string& state_complement = info.inverted ? group.state : group.state_inverted;
    if (info.inverted && group.state_inverted.empty()) {
      // Only IQN is named: reading it gives the complement of canonical
      info.next_state = compile_function(next, cell, "", group.state, where);
    } else {
      info.next_state = compile_function(next, cell, state, state_complement, where);
    }
    if (!group.clear.empty())
      info.clear = compile_function(parse_liberty_function(group.clear, where), cell, "", "", where);
    if (!group.preset.empty())
      info.preset = compile_function(parse_liberty_function(group.preset, where), cell, "", "", where);

    info.pin_of_slot.assign(cell.pins.size(), no_id);
    for (size_t k = 0; k < cell.pins.size(); k++) info.pin_of_slot[k] = pin_of(i, static_cast<int>(k));

    for (int pin : instance.pins) {
      const LibertyPin* cell_pin = cell.pin(netlist.pins[pin].name);
      if (!cell_pin || cell_pin->direction != PinDirection::output) continue;
      RegisterInfo::Output mode = RegisterInfo::Output::zero;
      if (cell_pin->has_function) {
        CompiledFunction output =
            info.inverted && group.state_inverted.empty()
                ? compile_function(cell_pin->function, cell, "", group.state, where)
                : compile_function(cell_pin->function, cell, state, state_complement, where);
        std::vector<uint64_t> scratch;
        uint64_t values[2];
        for (int canonical = 0; canonical < 2; canonical++) {
          std::vector<uint64_t> slot_values(output.slots.size(), 0);
          std::vector<const uint64_t*> pointers;
          for (size_t k = 0; k < output.slots.size(); k++) {
            slot_values[k] = output.slots[k] == CompiledFunction::state_slot ? (canonical ? ~uint64_t{0} : 0) : 0;
          }
          for (size_t k = 0; k < output.slots.size(); k++) pointers.push_back(&slot_values[k]);
          output.evaluate(pointers.data(), 1, &values[canonical], scratch);
        }
        bool low = values[0] & 1;
        bool high = values[1] & 1;
        mode = !low && high ? RegisterInfo::Output::state
               : low && !high ? RegisterInfo::Output::complement
               : low ? RegisterInfo::Output::one : RegisterInfo::Output::zero;
        for (int slot : output.slots)
          if (slot != CompiledFunction::state_slot)
            throw InputError(where + ": output " + cell_pin->name + " of " + cell.name +
                             " reads an input pin directly, which is not supported for registers");
      }
      info.outputs.emplace_back(pin, mode);
      int net = netlist.pins[pin].net;
      if (net != no_id) {
        if (source[net] != NetSource::undriven)
          throw InputError(netlist.file + ": net " + netlist.nets[net].name + " has several drivers");
        source[net] = NetSource::register_output;
        source_index[net] = static_cast<int>(registers.size());
        source_pin[net] = pin;
      }
    }
    register_of[i] = static_cast<int>(registers.size());
    registers.push_back(std::move(info));
  }
}

void Circuit::build_macros() {
  std::vector<int> list;
  for (size_t i = 0; i < role.size(); i++)
    if (role[i] == InstanceRole::macro) list.push_back(static_cast<int>(i));
  std::sort(list.begin(), list.end(),
            [&](int a, int b) { return netlist.instances[a].name < netlist.instances[b].name; });
  for (int i : list) {
    MacroInfo info;
    info.instance = i;
    const LibertyCell& cell = *netlist.instances[i].cell;
    for (int pin : netlist.instances[i].pins) {
      const LibertyPin* cell_pin = cell.pin(netlist.pins[pin].name);
      if (!cell_pin) continue;
      if (cell_pin->direction == PinDirection::output || cell_pin->direction == PinDirection::inout) {
        info.outputs.push_back(pin);
        int net = netlist.pins[pin].net;
        if (net != no_id) {
          if (source[net] != NetSource::undriven)
            throw InputError(netlist.file + ": net " + netlist.nets[net].name + " has several drivers");
          source[net] = NetSource::macro_output;
          source_index[net] = static_cast<int>(macros.size());
          source_pin[net] = pin;
        }
      } else if (cell_pin->direction == PinDirection::input) {
        (cell_pin->is_clock ? info.clock_inputs : info.data_inputs).push_back(pin);
      }
    }
    auto by_name = [&](int a, int b) { return netlist.pins[a].name < netlist.pins[b].name; };
    std::sort(info.outputs.begin(), info.outputs.end(), by_name);
    std::sort(info.data_inputs.begin(), info.data_inputs.end(), by_name);
    std::sort(info.clock_inputs.begin(), info.clock_inputs.end(), by_name);
    macro_of[i] = static_cast<int>(macros.size());
    macros.push_back(std::move(info));
  }
}

void Circuit::order_logic() {
  // One evaluation for each output pin of a combinational cell
  std::vector<Evaluation> pending;
  for (size_t i = 0; i < role.size(); i++) {
    if (role[i] != InstanceRole::combinational) continue;
    const LibertyCell& cell = *netlist.instances[i].cell;
    for (size_t k = 0; k < cell.pins.size(); k++) {
      const LibertyPin& pin = cell.pins[k];
      if (pin.direction != PinDirection::output && pin.direction != PinDirection::inout) continue;
      if (!pin.has_function && cell.kind != CellKind::clock_gate) continue;
      int pin_id = pin_of(static_cast<int>(i), static_cast<int>(k));
      if (pin_id == no_id || netlist.pins[pin_id].net == no_id) continue;
      Evaluation evaluation;
      evaluation.instance = static_cast<int>(i);
      evaluation.function = cached_output_function(cell, pin);
      evaluation.output_net = netlist.pins[pin_id].net;
      for (int slot : evaluation.function->slots) evaluation.input_pins.push_back(pin_of(static_cast<int>(i), slot));
      int net = evaluation.output_net;
      if (source[net] != NetSource::undriven)
        throw InputError(netlist.file + ": net " + netlist.nets[net].name + " has several drivers (" +
                         (source_pin[net] == no_id ? std::string("a constant") : netlist.pin_path(source_pin[net])) +
                         " and " + netlist.pin_path(pin_id) + ")");
      source[net] = NetSource::combinational;
      source_pin[net] = pin_id;
      source_index[net] = static_cast<int>(pending.size());
      pending.push_back(std::move(evaluation));
    }
  }

  // Kahn's order over the nets that evaluations drive
  size_t count = pending.size();
  std::vector<int> waiting(count, 0);
  std::vector<std::vector<int>> users(count);
  for (size_t e = 0; e < count; e++) {
    for (int pin : pending[e].input_pins) {
      int net = net_of_pin(pin);
      if (net == no_id || source[net] != NetSource::combinational) continue;
      users[source_index[net]].push_back(static_cast<int>(e));
      waiting[e]++;
    }
  }
  std::deque<int> ready;
  for (size_t e = 0; e < count; e++)
    if (waiting[e] == 0) ready.push_back(static_cast<int>(e));
  std::vector<int> order;
  order.reserve(count);
  while (!ready.empty()) {
    int e = ready.front();
    ready.pop_front();
    order.push_back(e);
    for (int user : users[e])
      if (--waiting[user] == 0) ready.push_back(user);
  }
  if (order.size() != count) {
    std::string names;
    int shown = 0;
    for (size_t e = 0; e < count && shown < 5; e++)
      if (waiting[e] > 0) {
        names += " " + netlist.instances[pending[e].instance].name;
        shown++;
      }
    throw InputError(netlist.file + ": combinational loop through" + names);
  }
  std::vector<int> position(count);
  evaluations.clear();
  evaluations.reserve(count);
  for (size_t k = 0; k < order.size(); k++) {
    position[order[k]] = static_cast<int>(k);
    evaluations.push_back(std::move(pending[order[k]]));
  }
  for (size_t n = 0; n < source.size(); n++)
    if (source[n] == NetSource::combinational) source_index[n] = position[source_index[n]];
  for (size_t e = 0; e < evaluations.size(); e++)
    evaluations_of[evaluations[e].instance].push_back(static_cast<int>(e));
}

void Circuit::trace_clocks(const std::vector<std::string>& clock_sources) {
  size_t net_count = netlist.nets.size();
  clock_net.assign(net_count, 0);
  clock_cone_net.assign(net_count, 0);
  protected_pin.assign(netlist.pins.size(), 0);

  // Clock pins of registers, macros and clock gates
  std::vector<int> clock_pins;
  for (const RegisterInfo& info : registers)
    for (int slot : info.clock.slots)
      if (slot >= 0 && info.pin_of_slot[slot] != no_id) clock_pins.push_back(info.pin_of_slot[slot]);
  for (const MacroInfo& info : macros)
    for (int pin : info.clock_inputs) clock_pins.push_back(pin);
  for (size_t i = 0; i < role.size(); i++) {
    if (role[i] != InstanceRole::combinational || netlist.instances[i].cell->kind != CellKind::clock_gate) continue;
    for (int pin : netlist.instances[i].pins) {
      const LibertyPin* cell_pin = netlist.instances[i].cell->pin(netlist.pins[pin].name);
      if (cell_pin && (cell_pin->clock_gate_clock || cell_pin->is_clock)) clock_pins.push_back(pin);
    }
  }
  for (int pin : clock_pins) protected_pin[pin] = 1;
  for (const RegisterInfo& info : registers)
    for (const CompiledFunction* function : {&info.clear, &info.preset})
      for (int slot : function->slots)
        if (slot >= 0 && info.pin_of_slot[slot] != no_id) protected_pin[info.pin_of_slot[slot]] = 1;

  // Backward cone of the clock pins
  std::vector<int> stack;
  for (int pin : clock_pins) {
    int net = net_of_pin(pin);
    if (net != no_id && !clock_cone_net[net]) {
      clock_cone_net[net] = 1;
      stack.push_back(net);
    }
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (source[net] != NetSource::combinational) continue;
    for (int pin : evaluations[source_index[net]].input_pins) {
      int input = net_of_pin(pin);
      if (input != no_id && !clock_cone_net[input]) {
        clock_cone_net[input] = 1;
        stack.push_back(input);
      }
    }
  }

  // Sources: named, or found by walking back from each clock pin through
  // buffers, inverters and clock-gate clock pins
  std::vector<uint8_t> is_source(net_count, 0);
  if (!clock_sources.empty()) {
    for (const std::string& name : clock_sources) {
      int pin = netlist.find_pin(name);
      int net = pin != no_id ? netlist.pins[pin].net : netlist.find_net(name);
      if (net != no_id) is_source[net] = 1;
    }
  } else {
    for (int pin : clock_pins) {
      int net = net_of_pin(pin);
      while (net != no_id && source[net] == NetSource::combinational) {
        const Evaluation& evaluation = evaluations[source_index[net]];
        const LibertyCell& cell = *netlist.instances[evaluation.instance].cell;
        int next = no_id;
        if (cell.kind == CellKind::buffer || cell.kind == CellKind::inverter) {
          next = net_of_pin(evaluation.input_pins.empty() ? no_id : evaluation.input_pins[0]);
        } else if (cell.kind == CellKind::clock_gate) {
          for (int input : evaluation.input_pins) {
            const LibertyPin* cell_pin = cell.pin(netlist.pins[input].name);
            if (cell_pin && (cell_pin->clock_gate_clock || cell_pin->is_clock)) next = net_of_pin(input);
          }
        }
        if (next == no_id) break;
        net = next;
      }
      if (net != no_id && (source[net] == NetSource::input_port || source[net] == NetSource::register_output))
        is_source[net] = 1;
    }
  }
  for (size_t n = 0; n < net_count; n++)
    if (is_source[n] && clock_cone_net[n]) {
      clock_net[n] = 1;
      clock_source_nets.push_back(static_cast<int>(n));
    }

  // Forward through the cone in topological order
  for (const Evaluation& evaluation : evaluations) {
    if (!clock_cone_net[evaluation.output_net]) continue;
    for (int pin : evaluation.input_pins) {
      int net = net_of_pin(pin);
      if (net != no_id && clock_net[net]) {
        clock_net[evaluation.output_net] = 1;
        break;
      }
    }
  }

  // Cells on the clock path: every input is protected, data inputs are
  // clock-control pins
  for (const Evaluation& evaluation : evaluations) {
    if (!clock_net[evaluation.output_net]) continue;
    for (int pin : evaluation.input_pins) {
      if (pin == no_id) continue;
      protected_pin[pin] = 1;
      int net = net_of_pin(pin);
      if (net != no_id && !clock_net[net]) clock_control_pins.push_back(pin);
    }
  }
  frozen_net = clock_net;
  std::sort(clock_control_pins.begin(), clock_control_pins.end());
  clock_control_pins.erase(std::unique(clock_control_pins.begin(), clock_control_pins.end()),
                           clock_control_pins.end());
}

void Circuit::freeze(const std::vector<std::string>& nets, const std::vector<std::string>& instances) {
  for (const std::string& name : nets) {
    int net = netlist.find_net(name);
    if (net == no_id) continue;
    frozen_net[net] = 1;
    for (int pin : netlist.nets[net].pins) protected_pin[pin] = 1;
  }
  for (const std::string& name : instances) {
    int instance = netlist.find_instance(name);
    if (instance == no_id) continue;
    for (int pin : netlist.instances[instance].pins) protected_pin[pin] = 1;
  }
}

// NAMES
std::string normalise_name(const std::string& raw) {
  std::string name = raw;
  if (!name.empty() && name[0] == '\\') name.erase(0, 1);
  if (name.empty() || name[0] == '$') return "";
  size_t dollar = name.find('$');
  if (dollar != std::string::npos) name.erase(dollar);
  std::string result;
  for (char c : name) {
    char mapped = (c == '[' || c == ']' || c == '.' || c == '/' || c == '\\' || c == ':') ? '_' : c;
    if (mapped == '_' && !result.empty() && result.back() == '_') continue;
    result += mapped;
  }
  while (!result.empty() && result.back() == '_') result.pop_back();
  while (!result.empty() && result.front() == '_') result.erase(0, 1);
  // Register suffixes: x_reg, x_reg_3 and x_reg[3] all become x or x_3
  size_t position = 0;
  while ((position = result.find("_reg", position)) != std::string::npos) {
    size_t end = position + 4;
    if (end == result.size() || result[end] == '_') result.erase(position, 4);
    else position = end;
  }
  // Generated names: digits only
  bool digits = !result.empty();
  for (char c : result) digits = digits && (std::isdigit(static_cast<unsigned char>(c)) || c == '_');
  if (digits) return "";
  return result;
}

}  // namespace eco
