#pragma once
#include <cstdint>
#include <memory>
#include <utility>
#include <vector>

#include "aig.h"

namespace CaDiCaL {
class Solver;
}

namespace eco {

enum class Verdict { equal, different, undecided };

// Incremental CaDiCaL over a growing AIG. Cones are Tseitin-encoded when a
// check first reaches them.
class AigSolver {
 public:
  explicit AigSolver(const Aig& aig);
  ~AigSolver();
  AigSolver(const AigSolver&) = delete;
  AigSolver& operator=(const AigSolver&) = delete;

  // left == right for every input assignment; a conflict limit below zero
  // means none
  Verdict check_equal(Lit left, Lit right, int64_t conflict_limit);
  // The literal can never be true
  Verdict check_false(Lit lit, int64_t conflict_limit);
  // Proven equalities help later checks
  void add_equal(Lit left, Lit right);

  // After a different verdict: the value of every encoded input node
  std::vector<std::pair<uint32_t, bool>> counterexample() const;

  uint64_t calls() const { return calls_; }
  int variables() const { return next_variable_; }
  uint64_t undecided_calls() const { return undecided_; }

 private:
  const Aig& aig_;
  std::unique_ptr<CaDiCaL::Solver> solver_;
  std::vector<uint8_t> encoded_;
  std::vector<int> node_variable_;
  std::vector<uint32_t> encoded_inputs_;
  int next_variable_ = 0;
  uint64_t calls_ = 0;
  uint64_t undecided_ = 0;

  int variable(Lit lit);
  void encode(uint32_t node);
  Verdict solve_with(int assumption, int64_t conflict_limit);
};

}  // namespace eco
