#pragma once
#include <cstdint>
#include <functional>
#include <string>
#include <unordered_map>
#include <vector>

#include "circuit.h"

namespace eco {

// Seeded random values for every model variable, followed by the
// counterexamples that SAT returned
class Patterns {
 public:
  explicit Patterns(uint64_t seed = 1, int random_words = 64);
  int words() const { return random_words_ + (extra_patterns_ + 63) / 64; }
  int patterns() const { return 64 * random_words_ + extra_patterns_; }
  // Variables are named by a stable key, so that renumbering never changes
  // their values
  void fill(uint64_t key, uint64_t* out) const;
  // Variables left out take random values
  void add_counterexample(const std::vector<std::pair<uint64_t, bool>>& values);
  int counterexamples() const { return extra_patterns_; }

 private:
  uint64_t seed_;
  int random_words_;
  int extra_patterns_ = 0;
  struct Extra {
    std::vector<uint64_t> value;
    std::vector<uint64_t> mask;
  };
  std::unordered_map<uint64_t, Extra> extra_;
  uint64_t random_word(uint64_t key, int index) const;
};

// Which model variable each cut point of a circuit reads
struct CutAssignment {
  std::vector<int> net_variable;          // per net, -1 when not a cut net
  std::vector<uint8_t> net_complement;
  std::vector<int> register_variable;     // per register: its canonical state
  std::vector<uint8_t> register_complement;
  // Free variables for undriven nets start here and are numbered per circuit
};

// Net values of one circuit for every pattern
class Simulator {
 public:
  explicit Simulator(const Circuit& circuit) : circuit_(circuit) {}
  void run(const CutAssignment& cut, const Patterns& patterns, const std::vector<uint64_t>& keys);
  int words() const { return words_; }
  const uint64_t* value(int net) const { return values_.data() + static_cast<size_t>(net) * words_; }
  const uint64_t* state(int register_index) const {
    return states_.data() + static_cast<size_t>(register_index) * words_;
  }
  const Circuit& circuit() const { return circuit_; }

  // A register function (next state, clock, clear, preset) with its pins
  // read through pin_value
  void register_function(int register_index, const CompiledFunction& function,
                         const std::function<const uint64_t*(int pin)>& pin_value, uint64_t* out) const;
  void register_function(int register_index, const CompiledFunction& function, uint64_t* out) const;

 private:
  const Circuit& circuit_;
  int words_ = 0;
  std::vector<uint64_t> values_;
  std::vector<uint64_t> states_;
  std::vector<uint64_t> zeros_;
  mutable std::vector<uint64_t> scratch_;
};

uint64_t mix64(uint64_t value);
uint64_t hash_text(const std::string& text);

}  // namespace eco
