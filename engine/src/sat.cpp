#include "sat.h"

#include <cadical.hpp>

namespace eco {

AigSolver::AigSolver(const Aig& aig) : aig_(aig), solver_(std::make_unique<CaDiCaL::Solver>()) {
  // Many small incremental checks: skip elimination and the start-up
  // phases, whose cost each solve call would pay again
  for (const char* option : {"elim", "lucky", "walk", "probe", "subsume", "vivify", "ternary", "decompose"})
    solver_->set(option, 0);
  // Variable 1 is constant false (node 0)
  solver_->add(-1);
  solver_->add(0);
  next_variable_ = 1;
  node_variable_.assign(1, 1);
}

AigSolver::~AigSolver() = default;

int AigSolver::variable(Lit lit) {
  int var = node_variable_[lit_node(lit)];
  return lit_complemented(lit) ? -var : var;
}

void AigSolver::encode(uint32_t root) {
  if (encoded_.size() < aig_.size()) {
    encoded_.resize(aig_.size(), 0);
    node_variable_.resize(aig_.size(), 0);
  }
  if (root == 0 || encoded_[root]) return;
  std::vector<uint32_t> stack{root};
  while (!stack.empty()) {
    uint32_t node = stack.back();
    if (encoded_[node]) {
      stack.pop_back();
      continue;
    }
    if (aig_.is_input(node)) {
      encoded_[node] = 1;
      node_variable_[node] = ++next_variable_;
      encoded_inputs_.push_back(node);
      stack.pop_back();
      continue;
    }
    uint32_t a = lit_node(aig_.left(node));
    uint32_t b = lit_node(aig_.right(node));
    bool ready = true;
    if (a != 0 && !encoded_[a]) {
      stack.push_back(a);
      ready = false;
    }
    if (b != 0 && !encoded_[b]) {
      stack.push_back(b);
      ready = false;
    }
    if (!ready) continue;
    stack.pop_back();
    encoded_[node] = 1;
    node_variable_[node] = ++next_variable_;
    int out = node_variable_[node];
    int left = variable(aig_.left(node));
    int right = variable(aig_.right(node));
    solver_->add(-out);
    solver_->add(left);
    solver_->add(0);
    solver_->add(-out);
    solver_->add(right);
    solver_->add(0);
    solver_->add(out);
    solver_->add(-left);
    solver_->add(-right);
    solver_->add(0);
  }
}

Verdict AigSolver::solve_with(int assumption, int64_t conflict_limit) {
  calls_++;
  solver_->assume(assumption);
  if (conflict_limit >= 0) solver_->limit("conflicts", static_cast<int>(std::min<int64_t>(conflict_limit, 1 << 30)));
  int result = solver_->solve();
  if (result == 20) return Verdict::equal;
  if (result == 10) return Verdict::different;
  undecided_++;
  return Verdict::undecided;
}

Verdict AigSolver::check_equal(Lit left, Lit right, int64_t conflict_limit) {
  if (left == right) return Verdict::equal;
  encode(lit_node(left));
  encode(lit_node(right));
  // Miter variable m <-> left xor right
  int miter = ++next_variable_;
  int a = variable(left);
  int b = variable(right);
  solver_->add(-miter); solver_->add(a); solver_->add(b); solver_->add(0);
  solver_->add(-miter); solver_->add(-a); solver_->add(-b); solver_->add(0);
  solver_->add(miter); solver_->add(-a); solver_->add(b); solver_->add(0);
  solver_->add(miter); solver_->add(a); solver_->add(-b); solver_->add(0);
  return solve_with(miter, conflict_limit);
}

Verdict AigSolver::check_false(Lit lit, int64_t conflict_limit) {
  if (lit == lit_false) return Verdict::equal;
  if (lit == lit_true) return Verdict::different;
  encode(lit_node(lit));
  return solve_with(variable(lit), conflict_limit);
}

void AigSolver::add_equal(Lit left, Lit right) {
  if (left == right) return;
  encode(lit_node(left));
  encode(lit_node(right));
  int a = variable(left);
  int b = variable(right);
  solver_->add(-a); solver_->add(b); solver_->add(0);
  solver_->add(a); solver_->add(-b); solver_->add(0);
}

std::vector<std::pair<uint32_t, bool>> AigSolver::counterexample() const {
  std::vector<std::pair<uint32_t, bool>> values;
  values.reserve(encoded_inputs_.size());
  for (uint32_t node : encoded_inputs_) values.emplace_back(node, solver_->val(node_variable_[node]) > 0);
  return values;
}

}  // namespace eco
