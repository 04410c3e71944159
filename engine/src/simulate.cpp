#include "simulate.h"

namespace eco {

uint64_t mix64(uint64_t value) {
  value += 0x9e3779b97f4a7c15ull;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

// PATTERNS
Patterns::Patterns(uint64_t seed, int random_words) : seed_(seed), random_words_(random_words) {}

uint64_t hash_text(const std::string& text) {
  uint64_t hash = 0xcbf29ce484222325ull;
  for (unsigned char c : text) hash = (hash ^ c) * 0x100000001b3ull;
  return mix64(hash);
}

uint64_t Patterns::random_word(uint64_t key, int index) const {
  return mix64(mix64(seed_ * 0x100000001b3ull ^ key) + static_cast<uint64_t>(index));
}

void Patterns::fill(uint64_t key, uint64_t* out) const {
  int total = words();
  for (int w = 0; w < random_words_; w++) out[w] = random_word(key, w);
  auto found = extra_.find(key);
  for (int w = random_words_; w < total; w++) {
    uint64_t word = random_word(key, w);
    if (found != extra_.end()) {
      size_t k = static_cast<size_t>(w - random_words_);
      if (k < found->second.value.size())
        word = (word & ~found->second.mask[k]) | (found->second.value[k] & found->second.mask[k]);
    }
    out[w] = word;
  }
}

void Patterns::add_counterexample(const std::vector<std::pair<uint64_t, bool>>& values) {
  int index = extra_patterns_++;
  size_t word = static_cast<size_t>(index / 64);
  uint64_t bit = uint64_t{1} << (index % 64);
  for (const auto& entry : values) {
    Extra& extra = extra_[entry.first];
    if (extra.value.size() <= word) {
      extra.value.resize(word + 1, 0);
      extra.mask.resize(word + 1, 0);
    }
    extra.mask[word] |= bit;
    if (entry.second) extra.value[word] |= bit;
  }
}

// SIMULATOR
void Simulator::run(const CutAssignment& cut, const Patterns& patterns, const std::vector<uint64_t>& keys) {
  words_ = patterns.words();
  const Netlist& netlist = circuit_.netlist;
  size_t net_count = netlist.nets.size();
  values_.assign(net_count * words_, 0);
  states_.assign(circuit_.registers.size() * words_, 0);
  zeros_.assign(words_, 0);

  std::vector<uint64_t> buffer(words_);
  for (size_t r = 0; r < circuit_.registers.size(); r++) {
    uint64_t* target = states_.data() + r * words_;
    if (cut.register_variable[r] < 0) continue;
    patterns.fill(keys[cut.register_variable[r]], target);
    if (cut.register_complement[r])
      for (int w = 0; w < words_; w++) target[w] = ~target[w];
  }
  for (size_t n = 0; n < net_count; n++) {
    uint64_t* target = values_.data() + n * words_;
    if (cut.net_variable[n] >= 0) {
      patterns.fill(keys[cut.net_variable[n]], target);
      if (cut.net_complement[n])
        for (int w = 0; w < words_; w++) target[w] = ~target[w];
    } else if (circuit_.source[n] == NetSource::constant_one) {
      for (int w = 0; w < words_; w++) target[w] = ~uint64_t{0};
    }
  }

  std::vector<const uint64_t*> inputs;
  for (const Circuit::Evaluation& evaluation : circuit_.evaluations) {
    inputs.clear();
    for (int pin : evaluation.input_pins) {
      int net = circuit_.net_of_pin(pin);
      inputs.push_back(net == no_id ? zeros_.data() : value(net));
    }
    evaluation.function->evaluate(inputs.data(), words_, values_.data() + static_cast<size_t>(evaluation.output_net) * words_,
                                  scratch_);
  }
}

void Simulator::register_function(int register_index, const CompiledFunction& function,
                                  const std::function<const uint64_t*(int pin)>& pin_value, uint64_t* out) const {
  if (function.empty()) {
    for (int w = 0; w < words_; w++) out[w] = 0;
    return;
  }
  const RegisterInfo& info = circuit_.registers[register_index];
  std::vector<const uint64_t*> inputs;
  inputs.reserve(function.slots.size());
  for (int slot : function.slots) {
    if (slot == CompiledFunction::state_slot) {
      inputs.push_back(state(register_index));
    } else {
      int pin = info.pin_of_slot[slot];
      inputs.push_back(pin == no_id ? zeros_.data() : pin_value(pin));
    }
  }
  function.evaluate(inputs.data(), words_, out, scratch_);
}

void Simulator::register_function(int register_index, const CompiledFunction& function, uint64_t* out) const {
  register_function(
      register_index, function,
      [this](int pin) {
        int net = circuit_.net_of_pin(pin);
        return net == no_id ? zeros_.data() : value(net);
      },
      out);
}

}  // namespace eco
