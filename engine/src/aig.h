#pragma once
#include <cstdint>
#include <unordered_map>
#include <vector>

namespace eco {

// A literal is 2 * node + complement. Node 0 is constant false.
using Lit = uint32_t;
constexpr Lit lit_false = 0;
constexpr Lit lit_true = 1;

inline Lit make_lit(uint32_t node, bool complement) { return 2 * node + (complement ? 1 : 0); }
inline uint32_t lit_node(Lit lit) { return lit >> 1; }
inline bool lit_complemented(Lit lit) { return lit & 1; }
inline Lit lit_not(Lit lit) { return lit ^ 1; }
inline Lit lit_not_if(Lit lit, bool condition) { return lit ^ (condition ? 1 : 0); }

// And-inverter graph with structural hashing
class Aig {
 public:
  Aig();

  uint32_t add_input();
  Lit make_and(Lit left, Lit right);
  Lit make_or(Lit left, Lit right) { return lit_not(make_and(lit_not(left), lit_not(right))); }
  Lit make_xor(Lit left, Lit right);
  Lit make_mux(Lit select, Lit when_true, Lit when_false);

  uint32_t size() const { return static_cast<uint32_t>(left_.size()); }
  bool is_input(uint32_t node) const { return node != 0 && left_[node] == input_mark; }
  bool is_and(uint32_t node) const { return node != 0 && left_[node] != input_mark; }
  Lit left(uint32_t node) const { return left_[node]; }
  Lit right(uint32_t node) const { return right_[node]; }
  uint32_t level(uint32_t node) const { return level_[node]; }

 private:
  static constexpr Lit input_mark = 0xffffffffu;
  std::vector<Lit> left_;
  std::vector<Lit> right_;
  std::vector<uint32_t> level_;
  std::unordered_map<uint64_t, uint32_t> table_;
};

}  // namespace eco
