#pragma once
#include <cstdint>
#include <memory>
#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

#include "netlist.h"

namespace eco {

// GENERIC TREE
// Every group and attribute as written. Values keep their text with quotes
// removed; complex attributes (index_1 ("1, 2")) keep each argument.
struct LibertyGroup {
  std::string type;                 // library, cell, pin, timing, ff, ...
  std::vector<std::string> names;   // group arguments
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::pair<std::string, std::vector<std::string>>> complex_attributes;
  std::vector<std::unique_ptr<LibertyGroup>> groups;
  std::string file;
  int line = 0;

  const std::string* attribute(const std::string& name) const;
  const std::vector<std::string>* complex_attribute(const std::string& name) const;
  std::vector<const LibertyGroup*> children(const std::string& type) const;
  const LibertyGroup* child(const std::string& type, const std::string& name = "") const;
};

// BOOLEAN FUNCTIONS
// A parsed Liberty function. Variables are pin names or state names (IQ, IQN).
struct LibertyExpr {
  enum class Op { zero, one, variable, negate, conjunction, disjunction, exclusive };
  Op op = Op::zero;
  std::string variable;
  std::vector<LibertyExpr> operands;

  bool is_constant() const { return op == Op::zero || op == Op::one; }
  void variables(std::vector<std::string>& out) const;  // unique, first-seen order
  bool evaluate(const std::unordered_map<std::string, bool>& values) const;
};

// Throws InputError naming where on a syntax error.
LibertyExpr parse_liberty_function(const std::string& text, const std::string& where);

// TABLES
// Values are converted to ps (delays, transitions, constraints) and fF; each
// index is converted by its template variable.
struct LibertyTable {
  std::string template_name;
  std::vector<std::string> variables;  // variable_1, variable_2 of the template
  std::vector<double> index_1;
  std::vector<double> index_2;
  std::vector<double> values;          // index_1 major: values[i * index_2.size() + j]

  bool empty() const { return values.empty(); }
  // Bilinear interpolation, linear extrapolation outside the table. x and y
  // are matched to the variables: (transition ps, load fF) for delay tables,
  // (constrained pin transition, related pin transition) for constraints.
  double lookup(double x, double y = 0.0) const;
  double lookup_by_variable(double input_transition, double output_load,
                            double related_transition, double constrained_transition) const;
};

struct LibertyTiming {
  std::string related_pin;
  std::string timing_type;   // combinational, rising_edge, setup_rising, hold_rising, clear, ...
  std::string timing_sense;  // positive_unate, negative_unate, non_unate
  std::string when;
  LibertyTable cell_rise;
  LibertyTable cell_fall;
  LibertyTable rise_transition;
  LibertyTable fall_transition;
  LibertyTable rise_constraint;
  LibertyTable fall_constraint;

  bool is_setup() const;
  bool is_hold() const;
  bool is_clock_edge() const;  // rising_edge or falling_edge
};

// PINS
struct LibertyPin {
  std::string name;                  // bus bits expanded as name[i]
  PinDirection direction = PinDirection::unknown;
  double capacitance = 0.0;          // fF
  double rise_capacitance = 0.0;
  double fall_capacitance = 0.0;
  double max_capacitance = -1.0;     // fF, -1 when neither pin nor library gives one
  double max_transition = -1.0;      // ps
  double max_fanout = -1.0;
  double fanout_load = 1.0;
  bool is_clock = false;             // clock : true, or named in clocked_on / enable
  bool clock_gate_clock = false;
  bool clock_gate_enable = false;
  bool clock_gate_test = false;
  bool clock_gate_out = false;
  std::string function_text;         // function or state_function as written
  std::string three_state;           // three_state expression, empty if none
  bool has_function = false;
  LibertyExpr function;
  // Truth table over function_inputs (input k is bit k of the row number),
  // valid when the function reads only input pins and has at most 6 of them.
  bool has_truth_table = false;
  std::vector<std::string> function_inputs;  // in the cell's pin order
  uint64_t truth_table = 0;
  std::vector<LibertyTiming> timings;
};

// FLOPS AND LATCHES
struct LibertySequential {
  bool latch = false;
  std::string state;           // IQ
  std::string state_inverted;  // IQN
  std::string clocked_on;      // ff
  std::string clocked_on_also;
  std::string next_state;
  std::string enable;          // latch
  std::string data_in;
  std::string clear;
  std::string preset;
  std::string clear_preset_var1;
  std::string clear_preset_var2;
};

enum class CellKind {
  combinational,
  buffer,
  inverter,
  tie_high,
  tie_low,
  flop,
  latch,
  clock_gate,   // integrated clock gate
  macro,        // memory or other block without a function
  physical,     // fill, tap, decap, antenna: no signal output
};

const char* cell_kind_name(CellKind kind);

struct LibertyLibrary;

struct LibertyCell {
  std::string name;
  const LibertyLibrary* library = nullptr;
  const LibertyGroup* group = nullptr;
  double area = 0.0;
  bool dont_use = false;
  bool dont_touch = false;
  bool is_memory = false;
  std::string clock_gating_integrated_cell;  // latch_posedge, ... empty if none
  std::vector<LibertyPin> pins;
  std::vector<LibertySequential> sequentials;
  CellKind kind = CellKind::combinational;

  const LibertyPin* pin(const std::string& name) const;
  int pin_index(const std::string& name) const;
  std::vector<const LibertyPin*> inputs() const;   // in pin order, clock pins included
  std::vector<const LibertyPin*> outputs() const;
  bool is_sequential() const { return kind == CellKind::flop || kind == CellKind::latch; }
  bool is_tie() const { return kind == CellKind::tie_high || kind == CellKind::tie_low; }

  std::unordered_map<std::string, int> pin_lookup;
};

struct LibertyLibrary {
  std::string name;
  std::string path;
  double time_unit_ps = 1.0;         // one file time unit in ps
  double capacitance_unit_ff = 1.0;  // one file capacitance unit in fF
  double default_max_transition = -1.0;   // ps
  double default_max_capacitance = -1.0;  // fF
  double default_max_fanout = -1.0;
  double default_fanout_load = 1.0;
  double default_input_pin_cap = 0.0;     // fF
  std::unique_ptr<LibertyGroup> root;
  std::vector<std::unique_ptr<LibertyCell>> cells;

  const LibertyCell* cell(const std::string& name) const;
  std::unordered_map<std::string, const LibertyCell*> cell_lookup;
};

// All libraries of one corner. A cell name found in two libraries resolves to
// the first library read.
class LibertySet {
 public:
  void read(const std::string& path);  // plain or .gz; throws InputError
  void add(std::unique_ptr<LibertyLibrary> library);
  const LibertyCell* cell(const std::string& name) const;
  const std::vector<std::unique_ptr<LibertyLibrary>>& libraries() const { return libraries_; }

 private:
  std::vector<std::unique_ptr<LibertyLibrary>> libraries_;
  std::unordered_map<std::string, const LibertyCell*> cells_;
};

std::unique_ptr<LibertyLibrary> read_liberty(const std::string& path);
std::unique_ptr<LibertyLibrary> parse_liberty(const std::string& text, const std::string& path);

}  // namespace eco
