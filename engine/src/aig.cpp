#include "aig.h"

#include <algorithm>

namespace eco {

Aig::Aig() {
  left_.push_back(0);
  right_.push_back(0);
  level_.push_back(0);
  table_.reserve(1 << 16);
}

uint32_t Aig::add_input() {
  left_.push_back(input_mark);
  right_.push_back(input_mark);
  level_.push_back(0);
  return size() - 1;
}

Lit Aig::make_and(Lit left, Lit right) {
  if (left > right) std::swap(left, right);
  if (left == lit_false) return lit_false;
  if (left == lit_true) return right;
  if (left == right) return left;
  if (left == lit_not(right)) return lit_false;
  uint64_t key = (static_cast<uint64_t>(left) << 32) | right;
  auto found = table_.find(key);
  if (found != table_.end()) return make_lit(found->second, false);
  uint32_t node = size();
  left_.push_back(left);
  right_.push_back(right);
  level_.push_back(1 + std::max(level_[lit_node(left)], level_[lit_node(right)]));
  table_.emplace(key, node);
  return make_lit(node, false);
}

Lit Aig::make_xor(Lit left, Lit right) {
  if (left == lit_false) return right;
  if (right == lit_false) return left;
  if (left == lit_true) return lit_not(right);
  if (right == lit_true) return lit_not(left);
  if (left == right) return lit_false;
  if (left == lit_not(right)) return lit_true;
  // Canonical polarity so that both netlists hash an XOR the same way
  bool complement = lit_complemented(left) != lit_complemented(right);
  Lit a = left & ~1u;
  Lit b = right & ~1u;
  if (a > b) std::swap(a, b);
  Lit both = make_and(a, b);
  Lit neither = make_and(lit_not(a), lit_not(b));
  Lit result = lit_not(make_or(both, neither));
  return lit_not_if(result, complement);
}

Lit Aig::make_mux(Lit select, Lit when_true, Lit when_false) {
  if (when_true == when_false) return when_true;
  return make_or(make_and(select, when_true), make_and(lit_not(select), when_false));
}

}  // namespace eco
