#pragma once
#include <cstdint>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "aig.h"
#include "liberty.h"
#include "netlist.h"

namespace eco {

// A Liberty expression compiled to a short program. Slots name cell pins
// (index into LibertyCell::pins) or the register state (state_slot).
struct CompiledFunction {
  enum class Op : uint8_t { slot, zero, one, negate, conjunction, disjunction, exclusive };
  struct Step {
    Op op;
    int first;   // slot index for Op::slot, else a step index
    int second;
  };
  static constexpr int state_slot = -1;
  std::vector<int> slots;
  std::vector<Step> steps;  // result is the last step

  bool empty() const { return steps.empty(); }
  // Bit-parallel evaluation: inputs[k] points at the words of slot k
  void evaluate(const uint64_t* const* inputs, int words, uint64_t* out, std::vector<uint64_t>& scratch) const;
  Lit build(Aig& aig, const std::vector<Lit>& inputs) const;
};

// Compiles an expression over cell pins. State names (IQ, IQN and the like)
// map to state_slot, complemented for the second name; anything else fails.
CompiledFunction compile_function(const LibertyExpr& expression, const LibertyCell& cell,
                                  const std::string& state, const std::string& state_inverted,
                                  const std::string& where);

enum class InstanceRole : uint8_t { unbound, combinational, sequential, macro, tie, physical };

// A flop or latch. Its canonical state is the value it loads: the first ff
// variable, complemented when next_state is written negated (ASAP7 DFFHQN
// stores IQN = !D, so its canonical state is D).
struct RegisterInfo {
  int instance = no_id;
  bool latch = false;
  bool inverted = false;           // canonical state == !first ff variable
  CompiledFunction next_state;     // canonical, reads state_slot for hold
  CompiledFunction clock;          // clocked_on, or the latch enable
  CompiledFunction clear;          // first ff variable forced to 0
  CompiledFunction preset;         // first ff variable forced to 1
  // Output pins and how they read the canonical state
  enum class Output : uint8_t { state, complement, zero, one };
  std::vector<std::pair<int, Output>> outputs;  // pin id, mode
  std::vector<int> pin_of_slot;                 // pin id for each cell pin slot
};

struct MacroInfo {
  int instance = no_id;
  std::vector<int> outputs;       // pin ids
  std::vector<int> data_inputs;   // compared sinks
  std::vector<int> clock_inputs;  // compared through their clock function
};

// How a net gets its value in the combinational model
enum class NetSource : uint8_t {
  undriven,
  constant_zero,
  constant_one,
  input_port,
  combinational,
  register_output,
  macro_output,
};

// One netlist cut at its key points, with the clock network traced
class Circuit {
 public:
  // clock_sources names ports (or INSTANCE/PIN) that carry clocks; when empty
  // they are inferred
  Circuit(const Netlist& netlist, const std::vector<std::string>& clock_sources = {});

  const Netlist& netlist;

  struct Evaluation {
    int instance;
    const CompiledFunction* function;
    int output_net;
    std::vector<int> input_pins;  // pin id for each slot, no_id when unconnected
  };

  std::vector<InstanceRole> role;            // per instance
  std::vector<int> register_of;              // per instance, index into registers
  std::vector<int> macro_of;                 // per instance, index into macros
  std::vector<RegisterInfo> registers;       // in instance name order
  std::vector<MacroInfo> macros;             // in instance name order
  std::vector<Evaluation> evaluations;       // combinational outputs in topological order
  std::vector<std::vector<int>> evaluations_of;  // per instance
  std::vector<NetSource> source;             // per net
  std::vector<int> source_index;             // register, macro or port index; evaluation for combinational
  std::vector<int> source_pin;               // driving pin, no_id for constants and undriven nets
  std::vector<int> input_ports;              // port indices, name order
  std::vector<int> output_ports;             // port indices, name order

  // Clock network
  std::vector<uint8_t> clock_net;            // per net: carries a clock
  std::vector<uint8_t> clock_cone_net;       // per net: feeds a clock pin through logic
  std::vector<uint8_t> protected_pin;        // per pin: clock, clock control, set or reset
  std::vector<int> clock_control_pins;       // data pins that select or gate a clock
  std::vector<int> clock_source_nets;
  std::vector<uint8_t> frozen_net;           // per net: clock or dont-touch, never cut, tapped or loaded

  // Dont-touch nets and instances: their pins are protected and the nets frozen
  void freeze(const std::vector<std::string>& nets, const std::vector<std::string>& instances);

  // Ports by key: the bit name, with a one-bit bus written x[0] taken as x,
  // since synthesis and the database write such a port either way
  std::vector<std::string> port_key;      // per port
  int find_port(const std::string& key) const;

  // Pin value slots of an instance's cell
  int pin_of(int instance, int cell_pin) const;
  int net_of_pin(int pin) const { return pin == no_id ? no_id : netlist.pins[pin].net; }

 private:
  void classify();
  void build_registers();
  void build_macros();
  void order_logic();
  void trace_clocks(const std::vector<std::string>& clock_sources);
  std::vector<std::vector<int>> cell_pin_map_;  // per instance: pin id per cell pin
  std::unordered_map<std::string, int> port_index_;
};

// Normalised register or macro name for pairing: escapes, register suffixes
// and bus and hierarchy punctuation removed. Empty for generated names.
std::string normalise_name(const std::string& name);

}  // namespace eco
