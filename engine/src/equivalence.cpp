#include "equivalence.h"

#include <algorithm>
#include <unordered_set>

namespace eco {

// MODEL
LogicModel::LogicModel(uint64_t seed, int words, int64_t limit)
    : patterns(seed, words), conflict_limit(limit), solver_(std::make_unique<AigSolver>(aig)) {}

uint32_t LogicModel::input_node(uint64_t key) {
  auto found = node_of_key_.find(key);
  if (found != node_of_key_.end()) return found->second;
  uint32_t node = aig.add_input();
  node_of_key_[key] = node;
  key_of_node_[node] = key;
  return node;
}

std::vector<Lit> LogicModel::net_literals(const Circuit& circuit, const CutAssignment& cut,
                                          const std::vector<uint64_t>& keys) {
  size_t count = circuit.netlist.nets.size();
  std::vector<Lit> lits(count, lit_false);
  for (size_t n = 0; n < count; n++) {
    if (cut.net_variable[n] >= 0)
      lits[n] = make_lit(input_node(keys[cut.net_variable[n]]), cut.net_complement[n]);
    else if (circuit.source[n] == NetSource::constant_one)
      lits[n] = lit_true;
  }
  std::vector<Lit> inputs;
  for (const Circuit::Evaluation& evaluation : circuit.evaluations) {
    inputs.clear();
    for (int pin : evaluation.input_pins) {
      int net = circuit.net_of_pin(pin);
      inputs.push_back(net == no_id ? lit_false : lits[net]);
    }
    lits[evaluation.output_net] = evaluation.function->build(aig, inputs);
  }
  return lits;
}

Lit LogicModel::register_literal(const Circuit& circuit, const CutAssignment& cut, const std::vector<uint64_t>& keys,
                                 const std::vector<Lit>& nets, int register_index, const CompiledFunction& function) {
  if (function.empty()) return lit_false;
  const RegisterInfo& info = circuit.registers[register_index];
  std::vector<Lit> inputs;
  for (int slot : function.slots) {
    if (slot == CompiledFunction::state_slot) {
      inputs.push_back(make_lit(input_node(keys[cut.register_variable[register_index]]),
                                cut.register_complement[register_index]));
    } else {
      int net = circuit.net_of_pin(info.pin_of_slot[slot]);
      inputs.push_back(net == no_id ? lit_false : nets[net]);
    }
  }
  return function.build(aig, inputs);
}

Verdict LogicModel::check(Lit left, Lit right, int64_t limit) {
  if (limit < 0) limit = conflict_limit;
  if (left == right) return Verdict::equal;
  if (left == lit_not(right)) return Verdict::different;
  Lit a = std::min(left, right);
  Lit b = std::max(left, right);
  if (lit_complemented(a)) {
    a = lit_not(a);
    b = lit_not(b);
  }
  uint64_t key = (static_cast<uint64_t>(a) << 32) | b;
  auto found = cache_.find(key);
  if (found != cache_.end() && (found->second.verdict != Verdict::undecided || found->second.limit >= limit))
    return found->second.verdict;
  if (locally_equal(left, right)) {
    local_proofs_++;
    cache_[key] = {Verdict::equal, limit};
    return Verdict::equal;
  }
  // A satisfiable call assigns every variable of the solver, so a solver
  // that has grown large is replaced
  if (solver_->variables() > 200000) solver_ = std::make_unique<AigSolver>(aig);
  sat_calls_++;
  Verdict verdict = solver_->check_equal(left, right, limit);
  if (verdict == Verdict::different) {
    std::vector<std::pair<uint64_t, bool>> values;
    for (const auto& entry : solver_->counterexample()) {
      auto key_found = key_of_node_.find(entry.first);
      if (key_found != key_of_node_.end()) values.emplace_back(key_found->second, entry.second);
    }
    patterns.add_counterexample(values);
    pending_++;
  } else if (verdict == Verdict::equal) {
    solver_->add_equal(left, right);
  }
  cache_[key] = {verdict, limit};
  return verdict;
}

uint64_t LogicModel::evaluate(Lit root, const std::function<uint64_t(uint32_t node)>& input_value) const {
  std::unordered_map<uint32_t, uint64_t> value;
  value[0] = 0;
  std::vector<uint32_t> stack{lit_node(root)};
  while (!stack.empty()) {
    uint32_t node = stack.back();
    if (value.count(node)) {
      stack.pop_back();
      continue;
    }
    if (aig.is_input(node)) {
      value[node] = input_value(node);
      stack.pop_back();
      continue;
    }
    uint32_t a = lit_node(aig.left(node));
    uint32_t b = lit_node(aig.right(node));
    auto found_a = value.find(a);
    auto found_b = value.find(b);
    if (found_a == value.end() || found_b == value.end()) {
      if (found_a == value.end()) stack.push_back(a);
      if (found_b == value.end()) stack.push_back(b);
      continue;
    }
    uint64_t left = lit_complemented(aig.left(node)) ? ~found_a->second : found_a->second;
    uint64_t right = lit_complemented(aig.right(node)) ? ~found_b->second : found_b->second;
    value[node] = left & right;
    stack.pop_back();
  }
  uint64_t result = value[lit_node(root)];
  return lit_complemented(root) ? ~result : result;
}

void LogicModel::assume_equal(Lit left, Lit right) { solver_->add_equal(left, right); }

// Exact comparison over the nodes that both cones share, when the two cones
// meet within a few hundred nodes on at most 12 leaves
bool LogicModel::locally_equal(Lit left, Lit right) {
  constexpr size_t node_limit = 400;
  constexpr size_t leaf_limit = 12;
  if (mark_.size() < aig.size()) mark_.resize(aig.size(), 0);
  std::vector<uint32_t> touched;
  bool complete = true;
  for (int side = 0; side < 2 && complete; side++) {
    uint8_t bit = side == 0 ? 1 : 2;
    std::vector<uint32_t> stack{lit_node(side == 0 ? left : right)};
    size_t count = 0;
    while (!stack.empty()) {
      uint32_t node = stack.back();
      stack.pop_back();
      if (node == 0 || (mark_[node] & bit)) continue;
      if (mark_[node] == 0) touched.push_back(node);
      mark_[node] |= bit;
      if (++count > node_limit) {
        complete = false;
        break;
      }
      if (aig.is_and(node)) {
        stack.push_back(lit_node(aig.left(node)));
        stack.push_back(lit_node(aig.right(node)));
      }
    }
  }
  bool result = false;
  if (complete) {
    // Leaves: shared nodes and inputs where the private parts of the cones stop
    std::vector<uint32_t> leaves;
    std::vector<uint32_t> inner;
    std::unordered_set<uint32_t> visited;
    for (Lit root : {left, right}) {
      std::vector<uint32_t> stack{lit_node(root)};
      while (!stack.empty()) {
        uint32_t node = stack.back();
        stack.pop_back();
        if (node == 0 || !visited.insert(node).second) continue;
        bool shared = mark_[node] == 3 && node != lit_node(left) && node != lit_node(right);
        if (shared || !aig.is_and(node)) {
          leaves.push_back(node);
          continue;
        }
        inner.push_back(node);
        stack.push_back(lit_node(aig.left(node)));
        stack.push_back(lit_node(aig.right(node)));
      }
    }
    if (leaves.size() <= leaf_limit) {
      size_t words = std::max<size_t>(1, (size_t{1} << leaves.size()) / 64);
      std::unordered_map<uint32_t, std::vector<uint64_t>> value;
      value[0] = std::vector<uint64_t>(words, 0);
      for (size_t k = 0; k < leaves.size(); k++) {
        std::vector<uint64_t> column(words, 0);
        for (size_t row = 0; row < (size_t{1} << leaves.size()); row++)
          if ((row >> k) & 1) column[row / 64] |= uint64_t{1} << (row % 64);
        value[leaves[k]] = column;
      }
      std::sort(inner.begin(), inner.end());
      for (uint32_t node : inner) {
        const std::vector<uint64_t>& a = value[lit_node(aig.left(node))];
        const std::vector<uint64_t>& b = value[lit_node(aig.right(node))];
        std::vector<uint64_t> out(words);
        bool ca = lit_complemented(aig.left(node));
        bool cb = lit_complemented(aig.right(node));
        for (size_t w = 0; w < words; w++) out[w] = (ca ? ~a[w] : a[w]) & (cb ? ~b[w] : b[w]);
        value[node] = std::move(out);
      }
      const std::vector<uint64_t>& a = value[lit_node(left)];
      const std::vector<uint64_t>& b = value[lit_node(right)];
      uint64_t mask = leaves.size() >= 6 ? ~uint64_t{0} : ((uint64_t{1} << (size_t{1} << leaves.size())) - 1);
      bool flip = lit_complemented(left) != lit_complemented(right);
      result = true;
      for (size_t w = 0; w < words && result; w++) result = (((flip ? ~a[w] : a[w]) ^ b[w]) & mask) == 0;
    }
  }
  for (uint32_t node : touched) mark_[node] = 0;
  return result;
}

const char* key_point_kind_name(KeyPoint::Kind kind) {
  switch (kind) {
    case KeyPoint::Kind::output: return "output";
    case KeyPoint::Kind::next_state: return "next_state";
    case KeyPoint::Kind::force_zero: return "reset_to_0";
    case KeyPoint::Kind::force_one: return "reset_to_1";
    case KeyPoint::Kind::clock: return "clock";
    case KeyPoint::Kind::macro_input: return "macro_input";
    case KeyPoint::Kind::macro_clock: return "macro_clock";
    case KeyPoint::Kind::new_register: return "new_register";
  }
  return "unknown";
}

// VIEW
namespace {

// Clear and preset as conditions forcing the group variable to 0 and to 1
void force_literals(LogicModel& model, const Circuit& circuit, const CutAssignment& cut,
                    const std::vector<uint64_t>& keys, const std::vector<Lit>& nets, int r, Lit& zero, Lit& one) {
  const RegisterInfo& info = circuit.registers[r];
  Lit clear = model.register_literal(circuit, cut, keys, nets, r, info.clear);
  Lit preset = model.register_literal(circuit, cut, keys, nets, r, info.preset);
  bool complement = cut.register_complement[r];
  bool clear_value = info.inverted ^ complement;
  bool preset_value = !info.inverted ^ complement;
  zero = lit_false;
  one = lit_false;
  (clear_value ? one : zero) = model.aig.make_or(clear_value ? one : zero, clear);
  (preset_value ? one : zero) = model.aig.make_or(preset_value ? one : zero, preset);
}

std::string register_name(const Circuit& circuit, int r) {
  return circuit.netlist.instances[circuit.registers[r].instance].name;
}

}  // namespace

void ModelView::build(LogicModel& model, const Circuit& block_circuit, const Circuit& revised_circuit,
                      const Pairing& pairs) {
  block = &block_circuit;
  revised = &revised_circuit;
  pairing = &pairs;
  variables = std::make_unique<ModelVariables>(block_circuit, revised_circuit, pairs);
  const std::vector<uint64_t>& keys = variables->keys;
  simulate(model);
  block_nets = model.net_literals(block_circuit, variables->block_cut, keys);
  sweep_revised(model);
  key_points.clear();

  // Output ports
  for (int p : revised_circuit.output_ports) {
    const NetlistPort& port = revised_circuit.netlist.ports[p];
    int block_port = block_circuit.find_port(revised_circuit.port_key[p]);
    if (block_port == no_id) continue;
    KeyPoint point;
    point.kind = KeyPoint::Kind::output;
    point.name = port.name;
    point.block_pin = block_circuit.netlist.ports[block_port].pin;
    point.revised_pin = port.pin;
    int block_net = block_circuit.netlist.ports[block_port].net;
    point.block_literal = block_net == no_id ? lit_false : block_nets[block_net];
    point.revised_literal = port.net == no_id ? lit_false : revised_nets[port.net];
    key_points.push_back(point);
  }

  // Registers
  const CutAssignment& left_cut = variables->block_cut;
  const CutAssignment& right_cut = variables->revised_cut;
  for (const RegisterGroup& group : pairs.groups) {
    if (group.revised.empty()) continue;
    int r = group.revised[0].first;
    std::string name = register_name(revised_circuit, r);
    const RegisterInfo& right = revised_circuit.registers[r];
    if (group.block.empty()) {
      KeyPoint point;
      point.kind = KeyPoint::Kind::new_register;
      point.name = name;
      point.revised_register = r;
      point.revised_literal =
          lit_not_if(model.register_literal(revised_circuit, right_cut, keys, revised_nets, r, right.next_state),
                     right_cut.register_complement[r]);
      key_points.push_back(point);
      continue;
    }
    Lit right_next = lit_not_if(model.register_literal(revised_circuit, right_cut, keys, revised_nets, r, right.next_state),
                                right_cut.register_complement[r]);
    Lit right_zero;
    Lit right_one;
    force_literals(model, revised_circuit, right_cut, keys, revised_nets, r, right_zero, right_one);
    Lit right_clock = model.register_literal(revised_circuit, right_cut, keys, revised_nets, r, right.clock);
    for (const auto& member : group.block) {
      int b = member.first;
      const RegisterInfo& left = block_circuit.registers[b];
      KeyPoint point;
      point.name = name;
      point.block_register = b;
      point.revised_register = r;
      point.kind = KeyPoint::Kind::next_state;
      point.block_literal = lit_not_if(model.register_literal(block_circuit, left_cut, keys, block_nets, b, left.next_state),
                                       left_cut.register_complement[b]);
      point.revised_literal = right_next;
      key_points.push_back(point);

      Lit left_zero;
      Lit left_one;
      force_literals(model, block_circuit, left_cut, keys, block_nets, b, left_zero, left_one);
      if (left_zero != lit_false || right_zero != lit_false) {
        point.kind = KeyPoint::Kind::force_zero;
        point.block_literal = left_zero;
        point.revised_literal = right_zero;
        key_points.push_back(point);
      }
      if (left_one != lit_false || right_one != lit_false) {
        point.kind = KeyPoint::Kind::force_one;
        point.block_literal = left_one;
        point.revised_literal = right_one;
        key_points.push_back(point);
      }
      point.kind = KeyPoint::Kind::clock;
      point.block_literal = model.register_literal(block_circuit, left_cut, keys, block_nets, b, left.clock);
      point.revised_literal = right_clock;
      key_points.push_back(point);
    }
  }

  // Macro pins by name
  for (const MacroPair& pair : pairs.macros) {
    const MacroInfo& left = block_circuit.macros[pair.block];
    const MacroInfo& right = revised_circuit.macros[pair.revised];
    const std::string& macro_name = revised_circuit.netlist.instances[right.instance].name;
    for (bool clock : {false, true}) {
      const std::vector<int>& right_pins = clock ? right.clock_inputs : right.data_inputs;
      const std::vector<int>& left_pins = clock ? left.clock_inputs : left.data_inputs;
      for (int pin : right_pins) {
        const std::string& pin_name = revised_circuit.netlist.pins[pin].name;
        int block_pin = no_id;
        for (int candidate : left_pins)
          if (block_circuit.netlist.pins[candidate].name == pin_name) block_pin = candidate;
        if (block_pin == no_id) continue;
        KeyPoint point;
        point.kind = clock ? KeyPoint::Kind::macro_clock : KeyPoint::Kind::macro_input;
        point.name = macro_name + "/" + pin_name;
        point.block_pin = block_pin;
        point.revised_pin = pin;
        int left_net = block_circuit.netlist.pins[block_pin].net;
        int right_net = revised_circuit.netlist.pins[pin].net;
        point.block_literal = left_net == no_id ? lit_false : block_nets[left_net];
        point.revised_literal = right_net == no_id ? lit_false : revised_nets[right_net];
        key_points.push_back(point);
      }
    }
  }
}

void ModelView::sweep_revised(LogicModel& model) {
  const Circuit& circuit = *revised;
  const Simulator& left = *block_simulation;
  const Simulator& right = *revised_simulation;
  int words = left.words();
  auto signature = [&](const uint64_t* value, bool& complement) {
    complement = value[0] & 1;
    uint64_t hash = 0x51ed27;
    for (int w = 0; w < words; w++) hash = mix64(hash ^ (complement ? ~value[w] : value[w]));
    return hash;
  };
  std::unordered_set<uint32_t> block_nodes;
  std::unordered_map<uint64_t, std::vector<int>> by_signature;
  for (size_t n = 0; n < block->netlist.nets.size(); n++) {
    if (block->netlist.nets[n].pins.empty()) continue;
    block_nodes.insert(lit_node(block_nets[n]));
    bool complement;
    std::vector<int>& bucket = by_signature[signature(left.value(static_cast<int>(n)), complement)];
    if (bucket.size() < 4) bucket.push_back(static_cast<int>(n));
  }

  const CutAssignment& cut = variables->revised_cut;
  const std::vector<uint64_t>& keys = variables->keys;
  size_t count = circuit.netlist.nets.size();
  revised_nets.assign(count, lit_false);
  for (size_t n = 0; n < count; n++) {
    if (cut.net_variable[n] >= 0)
      revised_nets[n] = make_lit(model.input_node(keys[cut.net_variable[n]]), cut.net_complement[n]);
    else if (circuit.source[n] == NetSource::constant_one)
      revised_nets[n] = lit_true;
  }
  swept = 0;
  std::vector<Lit> inputs;
  for (const Circuit::Evaluation& evaluation : circuit.evaluations) {
    inputs.clear();
    for (int pin : evaluation.input_pins) {
      int net = circuit.net_of_pin(pin);
      inputs.push_back(net == no_id ? lit_false : revised_nets[net]);
    }
    Lit lit = evaluation.function->build(model.aig, inputs);
    int net = evaluation.output_net;
    if (lit_node(lit) != 0 && !block_nodes.count(lit_node(lit))) {
      bool complement;
      auto bucket = by_signature.find(signature(right.value(net), complement));
      if (bucket != by_signature.end()) {
        for (int candidate : bucket->second) {
          bool other = left.value(candidate)[0] & 1;
          bool phase = other != complement;
          const uint64_t* a = left.value(candidate);
          const uint64_t* b = right.value(net);
          bool same = true;
          for (int w = 0; w < words && same; w++) same = (phase ? ~a[w] : a[w]) == b[w];
          if (!same) continue;
          Lit want = lit_not_if(block_nets[candidate], phase);
          if (model.check(lit, want, model.sweep_limit) == Verdict::equal) {
            lit = want;
            swept++;
            break;
          }
        }
      }
    }
    revised_nets[net] = lit;
  }
}

void ModelView::simulate(LogicModel& model) {
  block_simulation = std::make_unique<Simulator>(*block);
  revised_simulation = std::make_unique<Simulator>(*revised);
  block_simulation->run(variables->block_cut, model.patterns, variables->keys);
  revised_simulation->run(variables->revised_cut, model.patterns, variables->keys);
  model.clear_pending();
}

namespace {

void side_words(const Simulator& simulator, const CutAssignment& cut, const KeyPoint& point, bool block_side,
                const std::function<const uint64_t*(int pin)>& pin_value, uint64_t* out) {
  int words = simulator.words();
  int pin = block_side ? point.block_pin : point.revised_pin;
  int r = block_side ? point.block_register : point.revised_register;
  switch (point.kind) {
    case KeyPoint::Kind::output:
    case KeyPoint::Kind::macro_input:
    case KeyPoint::Kind::macro_clock: {
      const uint64_t* value = pin_value(pin);
      for (int w = 0; w < words; w++) out[w] = value[w];
      return;
    }
    case KeyPoint::Kind::new_register:
      if (block_side || r == no_id) {
        for (int w = 0; w < words; w++) out[w] = 0;
        return;
      }
      [[fallthrough]];
    case KeyPoint::Kind::next_state: {
      const RegisterInfo& info = simulator.circuit().registers[r];
      simulator.register_function(r, info.next_state, pin_value, out);
      if (cut.register_complement[r])
        for (int w = 0; w < words; w++) out[w] = ~out[w];
      return;
    }
    case KeyPoint::Kind::clock: {
      const RegisterInfo& info = simulator.circuit().registers[r];
      simulator.register_function(r, info.clock, pin_value, out);
      return;
    }
    case KeyPoint::Kind::force_zero:
    case KeyPoint::Kind::force_one: {
      const RegisterInfo& info = simulator.circuit().registers[r];
      std::vector<uint64_t> clear(words, 0);
      std::vector<uint64_t> preset(words, 0);
      if (!info.clear.empty()) simulator.register_function(r, info.clear, pin_value, clear.data());
      if (!info.preset.empty()) simulator.register_function(r, info.preset, pin_value, preset.data());
      bool complement = cut.register_complement[r];
      bool clear_value = info.inverted ^ complement;
      bool preset_value = !info.inverted ^ complement;
      bool want = point.kind == KeyPoint::Kind::force_one;
      for (int w = 0; w < words; w++)
        out[w] = (clear_value == want ? clear[w] : 0) | (preset_value == want ? preset[w] : 0);
      return;
    }
  }
}

}  // namespace

void ModelView::block_words(const KeyPoint& point, uint64_t* out) const {
  const Simulator& simulator = *block_simulation;
  const Circuit& circuit = *block;
  std::vector<uint64_t> zeros(simulator.words(), 0);
  side_words(simulator, variables->block_cut, point, true,
             [&](int pin) {
               int net = circuit.net_of_pin(pin);
               return net == no_id ? zeros.data() : simulator.value(net);
             },
             out);
}

void ModelView::block_words(const KeyPoint& point, const std::function<const uint64_t*(int pin)>& pin_value,
                            uint64_t* out) const {
  side_words(*block_simulation, variables->block_cut, point, true, pin_value, out);
}

void ModelView::revised_words(const KeyPoint& point, uint64_t* out) const {
  const Simulator& simulator = *revised_simulation;
  const Circuit& circuit = *revised;
  std::vector<uint64_t> zeros(simulator.words(), 0);
  side_words(simulator, variables->revised_cut, point, false,
             [&](int pin) {
               int net = circuit.net_of_pin(pin);
               return net == no_id ? zeros.data() : simulator.value(net);
             },
             out);
}

// COMPARISON
std::vector<KeyPointResult> compare_key_points(LogicModel& model, ModelView& view, std::ostream* log) {
  std::vector<KeyPointResult> results;
  int words = view.block_simulation->words();
  std::vector<uint64_t> left(words);
  std::vector<uint64_t> right(words);
  int sat_checks = 0;
  for (size_t k = 0; k < view.key_points.size(); k++) {
    const KeyPoint& point = view.key_points[k];
    KeyPointResult result{static_cast<int>(k), Verdict::equal};
    if (point.kind == KeyPoint::Kind::new_register) {
      result.verdict = Verdict::different;
    } else if (point.block_literal != point.revised_literal) {
      view.block_words(point, left.data());
      view.revised_words(point, right.data());
      if (left != right) {
        result.verdict = Verdict::different;
      } else {
        sat_checks++;
        result.verdict = model.check(point.block_literal, point.revised_literal);
      }
    }
    results.push_back(result);
  }
  if (log) {
    int different = 0;
    int undecided = 0;
    for (const KeyPointResult& result : results) {
      different += result.verdict == Verdict::different;
      undecided += result.verdict == Verdict::undecided;
    }
    *log << "key points: " << results.size() << " compared, " << different << " different, " << undecided
         << " undecided, " << sat_checks << " by SAT\n";
  }
  return results;
}

// NET EQUIVALENCE
std::vector<std::vector<NetMatch>> match_nets(LogicModel& model, ModelView& view, std::ostream* log,
                                              const std::vector<uint8_t>* usable) {
  const Circuit& block = *view.block;
  const Circuit& revised = *view.revised;
  const Simulator& left = *view.block_simulation;
  const Simulator& right = *view.revised_simulation;
  int words = left.words();
  size_t block_count = block.netlist.nets.size();

  std::unordered_map<uint32_t, std::vector<int>> by_node;
  std::unordered_map<uint64_t, std::vector<int>> by_signature;
  auto signature = [&](const uint64_t* value, bool& complement) {
    complement = value[0] & 1;
    uint64_t hash = 0x51ed27;
    for (int w = 0; w < words; w++) hash = mix64(hash ^ (complement ? ~value[w] : value[w]));
    return hash;
  };
  for (size_t n = 0; n < block_count; n++) {
    if (usable && !(*usable)[n]) continue;
    if (block.netlist.nets[n].pins.empty()) continue;
    by_node[lit_node(view.block_nets[n])].push_back(static_cast<int>(n));
    bool complement;
    by_signature[signature(left.value(static_cast<int>(n)), complement)].push_back(static_cast<int>(n));
  }

  size_t revised_count = revised.netlist.nets.size();
  std::vector<std::vector<NetMatch>> result(revised_count);
  int identical = 0;
  int proved = 0;
  int refuted = 0;
  int undecided = 0;
  for (size_t n = 0; n < revised_count; n++) {
    if (revised.netlist.nets[n].pins.empty()) continue;
    Lit lit = view.revised_nets[n];
    auto add_node = [&](uint32_t node, bool phase) {
      auto found = by_node.find(node);
      if (found == by_node.end()) return false;
      for (int block_net : found->second) {
        Lit other = view.block_nets[block_net];
        result[n].push_back({block_net, (lit_complemented(other) != lit_complemented(lit)) != phase});
      }
      return true;
    };
    if (add_node(lit_node(lit), false)) {
      identical++;
      continue;
    }
    bool complement;
    uint64_t hash = signature(right.value(static_cast<int>(n)), complement);
    auto bucket = by_signature.find(hash);
    if (bucket == by_signature.end()) continue;
    int tries = 0;
    for (int block_net : bucket->second) {
      if (tries++ >= 3) break;
      Lit other = view.block_nets[block_net];
      bool other_complement = left.value(block_net)[0] & 1;
      Lit want = lit_not_if(other, other_complement != complement);
      Verdict verdict = model.check(lit, want, model.sweep_limit);
      if (verdict == Verdict::equal) {
        proved++;
        // lit == other ^ phase, so every block net on other's node matches
        bool phase = other_complement != complement;
        for (int same : by_node[lit_node(other)]) {
          Lit same_lit = view.block_nets[same];
          bool same_phase = phase != (lit_complemented(same_lit) != lit_complemented(other));
          result[n].push_back({same, same_phase});
        }
        break;
      }
      if (verdict == Verdict::different) refuted++;
      else undecided++;
    }
  }
  if (log)
    *log << "net equivalence: " << identical << " revised nets share a block literal, " << proved
         << " proved by SAT, " << refuted << " candidates refuted, " << undecided << " undecided\n";
  return result;
}

}  // namespace eco
