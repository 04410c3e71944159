#pragma once
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <ostream>
#include <string>
#include <unordered_map>
#include <vector>

#include "aig.h"
#include "circuit.h"
#include "match.h"
#include "sat.h"
#include "simulate.h"

namespace eco {

// One AIG and one SAT solver for both netlists. AIG inputs are keyed by the
// stable variable names, so circuits can be rebuilt after edits and still
// share every unchanged cone.
class LogicModel {
 public:
  LogicModel(uint64_t seed, int words, int64_t conflict_limit);

  Aig aig;
  Patterns patterns;
  int64_t conflict_limit;

  uint32_t input_node(uint64_t key);
  std::vector<Lit> net_literals(const Circuit& circuit, const CutAssignment& cut, const std::vector<uint64_t>& keys);
  Lit register_literal(const Circuit& circuit, const CutAssignment& cut, const std::vector<uint64_t>& keys,
                       const std::vector<Lit>& nets, int register_index, const CompiledFunction& function);

  // Equal, different or undecided, cached by literal pair. A different
  // verdict from SAT adds its counterexample to the patterns. A limit below
  // zero means the model's own.
  Verdict check(Lit left, Lit right, int64_t limit = -1);
  int64_t sweep_limit = 2000;  // conflicts for merging internal nets
  void assume_equal(Lit left, Lit right);
  // 64 patterns of a literal's cone, with each input node's word given
  uint64_t evaluate(Lit root, const std::function<uint64_t(uint32_t node)>& input_value) const;
  uint64_t sat_calls() const { return sat_calls_; }
  uint64_t local_proofs() const { return local_proofs_; }
  int pending_counterexamples() const { return pending_; }
  void clear_pending() { pending_ = 0; }

 private:
  std::unique_ptr<AigSolver> solver_;
  uint64_t sat_calls_ = 0;
  uint64_t local_proofs_ = 0;
  std::vector<uint8_t> mark_;
  bool locally_equal(Lit left, Lit right);
  std::unordered_map<uint64_t, uint32_t> node_of_key_;
  std::unordered_map<uint32_t, uint64_t> key_of_node_;
  struct Cached {
    Verdict verdict;
    int64_t limit;
  };
  std::unordered_map<uint64_t, Cached> cache_;
  int pending_ = 0;
};

// One compared point of the combinational model
struct KeyPoint {
  enum class Kind : uint8_t { output, next_state, force_zero, force_one, clock, macro_input, macro_clock, new_register };
  Kind kind = Kind::output;
  std::string name;           // port, register or macro pin, as the revision names it
  int block_pin = no_id;      // output and macro points: the compared pin
  int block_register = no_id;
  int revised_pin = no_id;
  int revised_register = no_id;
  Lit block_literal = lit_false;
  Lit revised_literal = lit_false;
  bool patchable() const { return kind == Kind::output || kind == Kind::next_state || kind == Kind::macro_input; }
};

const char* key_point_kind_name(KeyPoint::Kind kind);

// Both circuits with their variables, literals and simulation values
struct ModelView {
  const Circuit* block = nullptr;
  const Circuit* revised = nullptr;
  const Pairing* pairing = nullptr;
  std::unique_ptr<ModelVariables> variables;
  std::vector<Lit> block_nets;
  std::vector<Lit> revised_nets;
  std::unique_ptr<Simulator> block_simulation;
  std::unique_ptr<Simulator> revised_simulation;
  std::vector<KeyPoint> key_points;

  // Simulates both circuits and builds their literals. Revised nets are
  // swept onto block nets from the inputs up: a revised net that SAT proves
  // equal to a block net takes the block net's literal, so the logic above it
  // hashes onto the block's wherever the structure agrees.
  void build(LogicModel& model, const Circuit& block_circuit, const Circuit& revised_circuit, const Pairing& pairs);
  void simulate(LogicModel& model);
  int swept = 0;  // revised nets merged by SAT

 private:
  void sweep_revised(LogicModel& model);

 public:
  // Words of a key point's block or revised side under the current patterns
  void block_words(const KeyPoint& point, uint64_t* out) const;
  void revised_words(const KeyPoint& point, uint64_t* out) const;
  // Block side with pins read through a custom reader (forced simulation)
  void block_words(const KeyPoint& point, const std::function<const uint64_t*(int pin)>& pin_value,
                   uint64_t* out) const;
};

struct KeyPointResult {
  int index;
  Verdict verdict;
};

// Compares every key point: simulation first, SAT where the values agree
// and the literals differ
std::vector<KeyPointResult> compare_key_points(LogicModel& model, ModelView& view, std::ostream* log);

// Block nets equal to each revised net (either phase), found by signature
// and confirmed by SAT where the literals differ
struct NetMatch {
  int block_net;
  bool complement;
};
std::vector<std::vector<NetMatch>> match_nets(LogicModel& model, ModelView& view, std::ostream* log,
                                              const std::vector<uint8_t>* usable_block_nets = nullptr);

}  // namespace eco
