#include "map.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <set>
#include <functional>
#include <limits>
#include <numeric>
#include <stdexcept>

namespace eco {

namespace {

const uint16_t kVariable[4] = {0xAAAA, 0xCCCC, 0xF0F0, 0xFF00};

uint32_t table_key(int leaves, uint16_t truth) { return (uint32_t(leaves) << 16) | truth; }

bool depends_on(uint16_t truth, int variable) {
  int shift = 1 << variable;
  uint16_t mask = kVariable[variable];
  return ((truth & mask) >> shift) != (truth & uint16_t(~mask));
}

// Drops leaves that the function ignores and renumbers the rest
uint16_t shrink(uint16_t truth, std::vector<uint32_t>& leaves) {
  std::vector<int> kept;
  for (int i = 0; i < int(leaves.size()); ++i)
    if (depends_on(truth, i)) kept.push_back(i);
  if (kept.size() == leaves.size()) return truth;
  uint16_t out = 0;
  for (int x = 0; x < 16; ++x) {
    int row = 0;
    for (int j = 0; j < int(kept.size()); ++j) row |= ((x >> j) & 1) << kept[j];
    if ((truth >> row) & 1) out |= uint16_t(1u << x);
  }
  std::vector<uint32_t> narrowed;
  for (int i : kept) narrowed.push_back(leaves[i]);
  leaves = narrowed;
  return out;
}

struct Cut {
  std::vector<uint32_t> leaves;  // sorted node ids
  uint16_t truth = 0;            // over leaves, positive phase of the node
};

bool subset(const std::vector<uint32_t>& small, const std::vector<uint32_t>& large) {
  return std::includes(large.begin(), large.end(), small.begin(), small.end());
}

}  // namespace

std::string GateClass::key() const {
  std::string text = output + "=";
  for (const std::string& input : inputs) text += input + ",";
  return text + std::to_string(truth);
}

// GATE LIBRARY
void GateLibrary::add(const LibertyCell* cell) {
  if (!cell || cell->dont_touch) return;
  if (cell->kind != CellKind::combinational && cell->kind != CellKind::buffer && cell->kind != CellKind::inverter)
    return;
  std::vector<const LibertyPin*> outputs, inputs;
  for (const LibertyPin& pin : cell->pins) {
    if (pin.direction == PinDirection::output) outputs.push_back(&pin);
    else if (pin.direction == PinDirection::input) inputs.push_back(&pin);
    else if (pin.direction == PinDirection::inout) return;
  }
  if (outputs.size() != 1) return;
  const LibertyPin* output = outputs[0];
  if (!output->has_truth_table || !output->three_state.empty()) return;
  size_t count = output->function_inputs.size();
  if (count == 0 || count > 4 || inputs.size() != count) return;

  GateClass gate;
  gate.output = output->name;
  gate.inputs = output->function_inputs;
  for (int x = 0; x < 16; ++x)
    if ((output->truth_table >> (x & ((1 << count) - 1))) & 1) gate.truth |= uint16_t(1u << x);
  gate.kind = cell->kind;
  for (int i = 0; i < int(count); ++i)
    if (!depends_on(gate.truth, i)) return;

  std::string key = gate.key();
  auto found = class_index_.find(key);
  int index;
  if (found == class_index_.end()) {
    index = int(classes_.size());
    class_index_.emplace(key, index);
    classes_.push_back(gate);
  } else {
    index = found->second;
  }
  GateClass& stored = classes_[index];
  if (std::find(stored.masters.begin(), stored.masters.end(), cell) == stored.masters.end()) {
    stored.masters.push_back(cell);
    std::sort(stored.masters.begin(), stored.masters.end(),
              [](const LibertyCell* a, const LibertyCell* b) { return a->name < b->name; });
  }
  master_class_[cell->name] = index;
}

void GateLibrary::build(const LibertySet& liberty, const std::vector<std::string>& keep) {
  // a name found twice resolves to the first library, as in LibertySet
  std::vector<const LibertyCell*> cells;
  std::set<std::string> seen;
  for (const auto& library : liberty.libraries())
    for (const auto& cell : library->cells)
      if (seen.insert(cell->name).second) cells.push_back(cell.get());
  std::sort(cells.begin(), cells.end(), [](const LibertyCell* a, const LibertyCell* b) { return a->name < b->name; });
  for (const LibertyCell* cell : cells) {
    bool kept = std::find(keep.begin(), keep.end(), cell->name) != keep.end();
    if (cell->dont_use && !kept) continue;
    add(cell);
  }
  index();
}

void GateLibrary::index() {
  // Classes in key order, so indices do not depend on library order
  std::vector<int> order(classes_.size());
  std::iota(order.begin(), order.end(), 0);
  std::sort(order.begin(), order.end(), [&](int a, int b) { return classes_[a].key() < classes_[b].key(); });
  std::vector<GateClass> sorted;
  std::vector<int> renumber(classes_.size());
  for (int i = 0; i < int(order.size()); ++i) {
    renumber[order[i]] = i;
    sorted.push_back(classes_[order[i]]);
  }
  classes_ = sorted;
  for (auto& item : class_index_) item.second = renumber[item.second];
  for (auto& item : master_class_) item.second = renumber[item.second];

  table_.clear();
  inverter_ = buffer_ = -1;
  for (int g = 0; g < int(classes_.size()); ++g) {
    const GateClass& gate = classes_[g];
    int count = int(gate.inputs.size());
    if (count == 1 && gate.truth == 0x5555 && inverter_ < 0) inverter_ = g;
    if (count == 1 && gate.truth == 0xAAAA && buffer_ < 0) buffer_ = g;

    // every map of the inputs onto 1..count leaves that uses each leaf
    int maps = 1;
    for (int j = 0; j < count; ++j) maps *= count;
    for (int code = 0; code < maps; ++code) {
      int assign[4] = {0, 0, 0, 0};
      int rest = code, used = 0, leaves = 0;
      for (int j = 0; j < count; ++j) {
        assign[j] = rest % count;
        rest /= count;
        used |= 1 << assign[j];
        leaves = std::max(leaves, assign[j] + 1);
      }
      if (used != (1 << leaves) - 1) continue;
      for (int mask = 0; mask < (1 << count); ++mask) {
        uint16_t truth = 0;
        for (int x = 0; x < 16; ++x) {
          int row = 0;
          for (int j = 0; j < count; ++j) row |= (((x >> assign[j]) ^ (mask >> j)) & 1) << j;
          if ((gate.truth >> row) & 1) truth |= uint16_t(1u << x);
        }
        bool full = true;
        for (int l = 0; l < leaves; ++l) full &= depends_on(truth, l);
        if (!full) continue;
        std::vector<GateMatch>& list = table_[table_key(leaves, truth)];
        bool seen = false;
        for (const GateMatch& match : list) seen |= match.gate_class == g;
        if (seen) continue;
        GateMatch match;
        match.gate_class = g;
        for (int j = 0; j < count; ++j) match.leaf[j] = uint8_t(assign[j]);
        match.negated = uint8_t(mask);
        list.push_back(match);
      }
    }
  }
}

int GateLibrary::class_of(const std::string& master) const {
  auto found = master_class_.find(master);
  return found == master_class_.end() ? -1 : found->second;
}

const std::vector<GateMatch>* GateLibrary::matches(int leaves, uint16_t truth) const {
  auto found = table_.find(table_key(leaves, truth));
  return found == table_.end() ? nullptr : &found->second;
}

// AIG CLEAN-UP
PatchAig normalize_aig(const PatchAig& aig, std::vector<uint32_t>& literal_map) {
  PatchAig out;
  out.input_count = aig.input_count;
  literal_map.assign(aig.node_count(), 0);
  for (uint32_t i = 1; i <= aig.input_count; ++i) literal_map[i] = PatchAig::literal(i, false);

  std::map<std::pair<uint32_t, uint32_t>, uint32_t> hashed;
  for (size_t i = 0; i < aig.ands.size(); ++i) {
    uint32_t node = aig.input_count + 1 + uint32_t(i);
    uint32_t left = aig.ands[i].left, right = aig.ands[i].right;
    if ((left >> 1) >= node || (right >> 1) >= node)
      throw std::runtime_error("patch AIG reads a later node");
    left = literal_map[left >> 1] ^ (left & 1);
    right = literal_map[right >> 1] ^ (right & 1);
    if (left > right) std::swap(left, right);
    uint32_t result;
    if (left == 0) result = 0;
    else if (left == 1) result = right;
    else if (left == right) result = left;
    else if (left == (right ^ 1)) result = 0;
    else {
      auto found = hashed.find({left, right});
      if (found != hashed.end()) {
        result = found->second;
      } else {
        uint32_t fresh = out.node_count();
        out.ands.push_back({left, right});
        result = PatchAig::literal(fresh, false);
        hashed.emplace(std::make_pair(left, right), result);
      }
    }
    literal_map[node] = result;
  }
  return out;
}

// BALANCING
// The leaves of each AND tree, collected through uncomplemented AND edges
// whatever their fanout, are paired lowest level first. Pairs are hashed, so
// trees over overlapping leaf sets share their common subtrees (the prefix
// ORs of a ripple chain become a prefix network).
PatchAig balance_aig(const PatchAig& aig, std::vector<uint32_t>& literal_map, size_t leaves) {
  PatchAig out;
  out.input_count = aig.input_count;
  std::vector<uint32_t> level(1 + aig.input_count, 0);
  std::map<std::pair<uint32_t, uint32_t>, uint32_t> hashed;
  auto make_and = [&](uint32_t left, uint32_t right) -> uint32_t {
    if (left > right) std::swap(left, right);
    if (left == 0) return 0;
    if (left == 1) return right;
    if (left == right) return left;
    if (left == (right ^ 1)) return 0;
    auto found = hashed.find({left, right});
    if (found != hashed.end()) return found->second;
    uint32_t node = out.node_count();
    out.ands.push_back({left, right});
    level.push_back(1 + std::max(level[left >> 1], level[right >> 1]));
    uint32_t literal = PatchAig::literal(node, false);
    hashed.emplace(std::make_pair(left, right), literal);
    return literal;
  };

  literal_map.assign(aig.node_count(), 0);
  for (uint32_t i = 1; i <= aig.input_count; ++i) literal_map[i] = PatchAig::literal(i, false);
  auto is_and = [&](uint32_t node) { return node > aig.input_count; };
  for (size_t i = 0; i < aig.ands.size(); ++i) {
    uint32_t node = aig.input_count + 1 + uint32_t(i);
    std::vector<uint32_t> found;  // literals of the input AIG
    std::vector<uint32_t> stack{aig.ands[i].left, aig.ands[i].right};
    while (!stack.empty()) {
      uint32_t literal = stack.back();
      stack.pop_back();
      uint32_t child = literal >> 1;
      if (!(literal & 1) && is_and(child) && found.size() + stack.size() + 2 <= leaves) {
        const PatchAig::And& gate = aig.ands[child - aig.input_count - 1];
        stack.push_back(gate.left);
        stack.push_back(gate.right);
      } else {
        found.push_back(literal);
      }
    }
    std::vector<uint32_t> operands;
    for (uint32_t literal : found) operands.push_back(literal_map[literal >> 1] ^ (literal & 1));
    std::sort(operands.begin(), operands.end());
    operands.erase(std::unique(operands.begin(), operands.end()), operands.end());
    auto later = [&](uint32_t a, uint32_t b) {
      if (level[a >> 1] != level[b >> 1]) return level[a >> 1] > level[b >> 1];
      return a > b;
    };
    std::sort(operands.begin(), operands.end(), later);
    while (operands.size() > 1) {
      uint32_t a = operands.back();
      operands.pop_back();
      uint32_t b = operands.back();
      operands.pop_back();
      uint32_t joined = make_and(a, b);
      operands.insert(std::upper_bound(operands.begin(), operands.end(), joined, later), joined);
    }
    literal_map[node] = operands.empty() ? 1 : operands[0];
  }
  return out;
}

// COVER
namespace {

struct Choice {
  double cost = std::numeric_limits<double>::infinity();
  bool inverter = false;  // take the other phase through an inverter
  int cut = -1;
  GateMatch match;
};

class Mapper {
 public:
  Mapper(const PatchAig& aig, const std::vector<bool>& raw_inverted, const GateLibrary& library, const MapCosts& costs)
      : aig_(aig), raw_inverted_(raw_inverted), library_(library), costs_(costs) {}

  MappedPatch run(const std::vector<uint32_t>& roots) {
    enumerate_cuts();
    std::vector<double> fanout(aig_.node_count(), 0.0);
    for (const PatchAig::And& gate : aig_.ands) {
      fanout[gate.left >> 1] += 1;
      fanout[gate.right >> 1] += 1;
    }
    for (uint32_t root : roots) fanout[root >> 1] += 1;

    // Area flow first, then twice more with the references of the last cover
    std::vector<std::array<double, 2>> references(aig_.node_count());
    for (size_t v = 0; v < references.size(); ++v) references[v] = {fanout[v], fanout[v]};
    MappedPatch best;
    double best_cost = std::numeric_limits<double>::infinity();
    for (int pass = 0; pass < 3; ++pass) {
      select(references);
      MappedPatch cover = build(roots);
      double cost = 0;
      for (const MappedGate& gate : cover.gates) cost += 1.0 + penalty(gate.gate_class);
      if (cost < best_cost - 1e-9) {
        best_cost = cost;
        best = cover;
      }
      for (size_t v = 0; v < references.size(); ++v) references[v] = {fanout[v], fanout[v]};
      for (const auto& [key, count] : used_) references[key.first][key.second] = std::max(1, count);
    }
    return best;
  }

 private:
  double penalty(int gate_class) const {
    if (gate_class < 0 || gate_class >= int(costs_.class_penalty.size())) return 0.0;
    return costs_.class_penalty[gate_class];
  }

  bool is_input(uint32_t node) const { return node >= 1 && node <= aig_.input_count; }

  uint16_t cut_truth(uint32_t node, const std::vector<uint32_t>& leaves) {
    std::map<uint32_t, uint16_t> memo;
    for (size_t i = 0; i < leaves.size(); ++i) memo[leaves[i]] = kVariable[i];
    std::function<uint16_t(uint32_t)> evaluate = [&](uint32_t v) -> uint16_t {
      auto found = memo.find(v);
      if (found != memo.end()) return found->second;
      // A cut narrowed by shrink may leave out an input that its function
      // ignores; any value serves.
      if (v <= aig_.input_count) return 0;
      const PatchAig::And& gate = aig_.ands[v - aig_.input_count - 1];
      uint16_t left = evaluate(gate.left >> 1), right = evaluate(gate.right >> 1);
      if (gate.left & 1) left = uint16_t(~left);
      if (gate.right & 1) right = uint16_t(~right);
      uint16_t value = left & right;
      memo[v] = value;
      return value;
    };
    return evaluate(node);
  }

  void enumerate_cuts() {
    const size_t limit = 24;
    cuts_.assign(aig_.node_count(), {});
    for (uint32_t v = 1; v <= aig_.input_count; ++v) cuts_[v].push_back({{v}, kVariable[0]});
    for (size_t i = 0; i < aig_.ands.size(); ++i) {
      uint32_t v = aig_.input_count + 1 + uint32_t(i);
      const PatchAig::And& gate = aig_.ands[i];
      std::vector<std::vector<uint32_t>> found;
      for (const Cut& left : cuts_[gate.left >> 1])
        for (const Cut& right : cuts_[gate.right >> 1]) {
          std::vector<uint32_t> merged;
          std::set_union(left.leaves.begin(), left.leaves.end(), right.leaves.begin(), right.leaves.end(),
                         std::back_inserter(merged));
          if (merged.size() <= 4) found.push_back(merged);
        }
      std::sort(found.begin(), found.end(), [](const auto& a, const auto& b) {
        return a.size() != b.size() ? a.size() < b.size() : a < b;
      });
      found.erase(std::unique(found.begin(), found.end()), found.end());

      std::vector<Cut>& list = cuts_[v];
      for (std::vector<uint32_t>& leaves : found) {
        bool dominated = false;
        for (const Cut& kept : list) dominated |= subset(kept.leaves, leaves);
        if (dominated) continue;
        uint16_t truth = cut_truth(v, leaves);
        truth = shrink(truth, leaves);
        if (leaves.empty()) continue;
        bool again = false;
        for (const Cut& kept : list) again |= kept.leaves == leaves;
        if (again) continue;
        list.push_back({leaves, truth});
        if (list.size() >= limit) break;
      }
      list.push_back({{v}, kVariable[0]});  // the trivial cut, for use by fanouts
    }
  }

  void select(const std::vector<std::array<double, 2>>& references) {
    choice_.assign(aig_.node_count(), {});
    const double inverter_cost = 1.0 + penalty(library_.inverter());
    for (uint32_t v = 1; v <= aig_.input_count; ++v) {
      int raw = raw_inverted_.size() > v - 1 && raw_inverted_[v - 1] ? 1 : 0;
      choice_[v][raw].cost = 0;
      choice_[v][1 - raw].cost = inverter_cost;
      choice_[v][1 - raw].inverter = true;
    }
    for (size_t i = 0; i < aig_.ands.size(); ++i) {
      uint32_t v = aig_.input_count + 1 + uint32_t(i);
      const std::vector<Cut>& list = cuts_[v];
      for (int c = 0; c + 1 < int(list.size()); ++c) {
        const Cut& cut = list[c];
        int leaves = int(cut.leaves.size());
        for (int phase = 0; phase < 2; ++phase) {
          uint16_t truth = phase ? uint16_t(~cut.truth) : cut.truth;
          const std::vector<GateMatch>* matches = library_.matches(leaves, truth);
          if (!matches) continue;
          for (const GateMatch& match : *matches) {
            double cost = 1.0 + penalty(match.gate_class);
            int inputs = int(library_.classes()[match.gate_class].inputs.size());
            int charged = 0;  // bit 2 * leaf + phase
            for (int j = 0; j < inputs; ++j) {
              int l = match.leaf[j], leaf_phase = (match.negated >> j) & 1;
              if (charged & (1 << (2 * l + leaf_phase))) continue;
              charged |= 1 << (2 * l + leaf_phase);
              uint32_t leaf = cut.leaves[l];
              cost += choice_[leaf][leaf_phase].cost / std::max(1.0, references[leaf][leaf_phase]);
            }
            if (cost < choice_[v][phase].cost - 1e-12) {
              Choice& best = choice_[v][phase];
              best.cost = cost;
              best.inverter = false;
              best.cut = c;
              best.match = match;
            }
          }
        }
      }
      for (int phase = 0; phase < 2; ++phase) {
        double through = choice_[v][1 - phase].cost + inverter_cost;
        if (!choice_[v][1 - phase].inverter && through < choice_[v][phase].cost - 1e-12) {
          choice_[v][phase].cost = through;
          choice_[v][phase].inverter = true;
        }
      }
      if (std::isinf(choice_[v][0].cost) && std::isinf(choice_[v][1].cost))
        throw std::runtime_error("gate library cannot cover an AND node (no two-input gate)");
    }
  }

  MappedSignal need(uint32_t node, int phase, MappedPatch& patch) {
    if (node == 0) return {MappedSignal::Kind::constant, 0, phase == 1};
    auto key = std::make_pair(node, phase);
    ++used_[key];
    auto found = signals_.find(key);
    if (found != signals_.end()) return found->second;

    MappedGate gate;
    const Choice& choice = choice_[node][phase];
    if (is_input(node) && !choice.inverter) {
      MappedSignal net{MappedSignal::Kind::net, int(node - 1), false};
      signals_[key] = net;
      return net;
    }
    if (choice.inverter) {
      gate.gate_class = library_.inverter();
      gate.inputs.push_back(need(node, 1 - phase, patch));
    } else {
      const Cut& cut = cuts_[node][choice.cut];
      const GateClass& gate_class = library_.classes()[choice.match.gate_class];
      gate.gate_class = choice.match.gate_class;
      for (size_t j = 0; j < gate_class.inputs.size(); ++j)
        gate.inputs.push_back(need(cut.leaves[choice.match.leaf[j]], (choice.match.negated >> j) & 1, patch));
    }

    MappedSignal result;
    for (size_t g = 0; g < patch.gates.size(); ++g)
      if (patch.gates[g].gate_class == gate.gate_class && patch.gates[g].inputs == gate.inputs)
        result = {MappedSignal::Kind::gate, int(g), false};
    if (result.kind != MappedSignal::Kind::gate) {
      patch.gates.push_back(gate);
      result = {MappedSignal::Kind::gate, int(patch.gates.size() - 1), false};
    }
    signals_[key] = result;
    return result;
  }

  MappedPatch build(const std::vector<uint32_t>& roots) {
    MappedPatch patch;
    signals_.clear();
    used_.clear();
    for (uint32_t root : roots) patch.roots.push_back(need(root >> 1, root & 1, patch));
    return patch;
  }

  const PatchAig& aig_;
  const std::vector<bool>& raw_inverted_;
  const GateLibrary& library_;
  const MapCosts& costs_;
  std::vector<std::vector<Cut>> cuts_;
  std::vector<std::array<Choice, 2>> choice_;
  std::map<std::pair<uint32_t, int>, MappedSignal> signals_;
  std::map<std::pair<uint32_t, int>, int> used_;
};

}  // namespace

MappedPatch map_aig(const PatchAig& aig, const std::vector<uint32_t>& roots, const std::vector<bool>& raw_inverted,
                    const GateLibrary& library, const MapCosts& costs) {
  if (library.inverter() < 0) throw std::runtime_error("gate library has no inverter");
  Mapper mapper(aig, raw_inverted, library, costs);
  return mapper.run(roots);
}

// TRUTH TABLES FOR CHECKS
uint64_t aig_truth(const PatchAig& aig, uint32_t literal, const std::vector<bool>& raw_inverted) {
  const uint64_t variable[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  std::vector<uint64_t> value(aig.node_count(), 0);
  for (uint32_t i = 1; i <= aig.input_count && i <= 6; ++i)
    value[i] = variable[i - 1] ^ (raw_inverted.size() >= i && raw_inverted[i - 1] ? ~0ull : 0ull);
  for (size_t i = 0; i < aig.ands.size(); ++i) {
    const PatchAig::And& gate = aig.ands[i];
    uint64_t left = value[gate.left >> 1] ^ ((gate.left & 1) ? ~0ull : 0ull);
    uint64_t right = value[gate.right >> 1] ^ ((gate.right & 1) ? ~0ull : 0ull);
    value[aig.input_count + 1 + i] = left & right;
  }
  return value[literal >> 1] ^ ((literal & 1) ? ~0ull : 0ull);
}

uint64_t mapped_truth(const MappedPatch& patch, const MappedSignal& signal, const GateLibrary& library, int inputs) {
  const uint64_t variable[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  std::vector<uint64_t> gate_value(patch.gates.size(), 0);
  auto value_of = [&](const MappedSignal& s) -> uint64_t {
    if (s.kind == MappedSignal::Kind::constant) return s.value ? ~0ull : 0ull;
    if (s.kind == MappedSignal::Kind::net) return s.index < inputs ? variable[s.index] : 0ull;
    return gate_value[s.index];
  };
  for (size_t g = 0; g < patch.gates.size(); ++g) {
    const MappedGate& gate = patch.gates[g];
    const GateClass& gate_class = library.classes()[gate.gate_class];
    uint64_t out = 0;
    for (int bit = 0; bit < 64; ++bit) {
      int row = 0;
      for (size_t j = 0; j < gate.inputs.size(); ++j) row |= int((value_of(gate.inputs[j]) >> bit) & 1) << j;
      if ((gate_class.truth >> row) & 1) out |= 1ull << bit;
    }
    gate_value[g] = out;
  }
  return value_of(signal);
}

}  // namespace eco
