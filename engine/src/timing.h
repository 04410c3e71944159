#pragma once
#include <limits>
#include <map>
#include <string>
#include <vector>

#include "liberty.h"

namespace eco {

// Arrival and slew of a pin, [rise, fall]
struct Waveform {
  double max_arrival[2] = {-std::numeric_limits<double>::infinity(), -std::numeric_limits<double>::infinity()};
  double min_arrival[2] = {std::numeric_limits<double>::infinity(), std::numeric_limits<double>::infinity()};
  double slew[2] = {0, 0};
  bool valid() const;
  void merge(const Waveform& other);  // worst of both
  void shift(double late, double early);
};

// Pin capacitance in fF, the larger of rise and fall
double input_capacitance(const LibertyCell& cell, const std::string& pin);

// Propagates `in` at pin `from` through the cell's arcs to pin `to` driving
// `load` fF. Combinational arcs follow their timing sense; clock-edge arcs
// (clock to Q) read the edge's transition. Returns false when no arc exists.
bool propagate_arc(const LibertyCell& cell, const std::string& from, const std::string& to, const Waveform& in,
                   double load, Waveform& out);

// Largest delay of any arc of the cell into `to` with the given load and input
// slew; used to charge a tapped driver for its extra load.
double worst_arc_delay(const LibertyCell& cell, const std::string& to, double input_slew, double load);

// Transition at the output for that load, worst over arcs and edges
double worst_output_slew(const LibertyCell& cell, const std::string& to, double input_slew, double load);

// ELMORE
// A routed tree rooted at node 0. Each node but the root hangs from its
// parent by a wire of resistance r (ohm) and capacitance c (fF), and carries a
// pin of capacitance pin (fF).
struct WireNode {
  int parent = -1;
  double r = 0, c = 0, pin = 0;
};

// Delay from the root to every node in ps, and the tree's total capacitance
std::vector<double> elmore_delays(const std::vector<WireNode>& tree, double& total_cap);

// Slew at the far end of a wire with Elmore delay `delay` (PERI form)
double degraded_slew(double driver_slew, double delay);

}  // namespace eco
