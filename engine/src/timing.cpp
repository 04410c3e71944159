#include "timing.h"

#include <algorithm>
#include <cmath>

namespace eco {

namespace {

const double kInfinity = std::numeric_limits<double>::infinity();

bool combinational_type(const std::string& type) {
  return type.empty() || type == "combinational" || type == "combinational_rise" || type == "combinational_fall";
}

const LibertyPin* find_pin(const LibertyCell& cell, const std::string& name) {
  auto found = cell.pin_lookup.find(name);
  if (found != cell.pin_lookup.end()) return &cell.pins[found->second];
  for (const LibertyPin& pin : cell.pins)
    if (pin.name == name) return &pin;
  return nullptr;
}

double table(const LibertyTable& values, double slew, double load) {
  return values.lookup_by_variable(slew, load, 0.0, 0.0);
}

}  // namespace

bool Waveform::valid() const {
  return std::isfinite(max_arrival[0]) || std::isfinite(max_arrival[1]);
}

void Waveform::merge(const Waveform& other) {
  for (int rf = 0; rf < 2; ++rf) {
    max_arrival[rf] = std::max(max_arrival[rf], other.max_arrival[rf]);
    min_arrival[rf] = std::min(min_arrival[rf], other.min_arrival[rf]);
    slew[rf] = std::max(slew[rf], other.slew[rf]);
  }
}

void Waveform::shift(double late, double early) {
  for (int rf = 0; rf < 2; ++rf) {
    max_arrival[rf] += late;
    min_arrival[rf] += early;
  }
}

double input_capacitance(const LibertyCell& cell, const std::string& name) {
  const LibertyPin* pin = find_pin(cell, name);
  if (!pin) return 0.0;
  return std::max({pin->capacitance, pin->rise_capacitance, pin->fall_capacitance});
}

bool propagate_arc(const LibertyCell& cell, const std::string& from, const std::string& to, const Waveform& in,
                   double load, Waveform& out) {
  const LibertyPin* pin = find_pin(cell, to);
  if (!pin) return false;
  bool found = false;
  for (const LibertyTiming& arc : pin->timings) {
    if (arc.related_pin != from) continue;
    bool edge = arc.is_clock_edge();
    if (!edge && !combinational_type(arc.timing_type)) continue;
    for (int out_rf = 0; out_rf < 2; ++out_rf) {
      const LibertyTable& delay = out_rf == 0 ? arc.cell_rise : arc.cell_fall;
      const LibertyTable& slew = out_rf == 0 ? arc.rise_transition : arc.fall_transition;
      if (delay.empty()) continue;
      for (int in_rf = 0; in_rf < 2; ++in_rf) {
        if (edge) {
          if (in_rf != (arc.timing_type == "falling_edge" ? 1 : 0)) continue;
        } else if (arc.timing_sense == "positive_unate") {
          if (in_rf != out_rf) continue;
        } else if (arc.timing_sense == "negative_unate") {
          if (in_rf == out_rf) continue;
        }
        if (!std::isfinite(in.max_arrival[in_rf])) continue;
        double value = table(delay, in.slew[in_rf], load);
        out.max_arrival[out_rf] = std::max(out.max_arrival[out_rf], in.max_arrival[in_rf] + value);
        out.min_arrival[out_rf] = std::min(out.min_arrival[out_rf], in.min_arrival[in_rf] + value);
        if (!slew.empty()) out.slew[out_rf] = std::max(out.slew[out_rf], table(slew, in.slew[in_rf], load));
        found = true;
      }
    }
  }
  return found;
}

double worst_arc_delay(const LibertyCell& cell, const std::string& to, double input_slew, double load) {
  const LibertyPin* pin = find_pin(cell, to);
  if (!pin) return 0.0;
  double worst = 0.0;
  for (const LibertyTiming& arc : pin->timings) {
    if (!arc.is_clock_edge() && !combinational_type(arc.timing_type)) continue;
    if (!arc.cell_rise.empty()) worst = std::max(worst, table(arc.cell_rise, input_slew, load));
    if (!arc.cell_fall.empty()) worst = std::max(worst, table(arc.cell_fall, input_slew, load));
  }
  return worst;
}

double worst_output_slew(const LibertyCell& cell, const std::string& to, double input_slew, double load) {
  const LibertyPin* pin = find_pin(cell, to);
  if (!pin) return 0.0;
  double worst = 0.0;
  for (const LibertyTiming& arc : pin->timings) {
    if (!arc.is_clock_edge() && !combinational_type(arc.timing_type)) continue;
    if (!arc.rise_transition.empty()) worst = std::max(worst, table(arc.rise_transition, input_slew, load));
    if (!arc.fall_transition.empty()) worst = std::max(worst, table(arc.fall_transition, input_slew, load));
  }
  return worst;
}

std::vector<double> elmore_delays(const std::vector<WireNode>& tree, double& total_cap) {
  size_t count = tree.size();
  std::vector<double> downstream(count, 0.0), delay(count, 0.0);
  // children follow their parents, so one backward pass sums the subtrees
  for (size_t i = count; i-- > 0;) {
    downstream[i] += tree[i].pin + tree[i].c;
    if (tree[i].parent >= 0) downstream[tree[i].parent] += downstream[i];
  }
  total_cap = count ? downstream[0] : 0.0;
  for (size_t i = 1; i < count; ++i) {
    const WireNode& node = tree[i];
    // ohm * fF is 1e-3 ps
    double below = downstream[i] - node.c / 2.0;
    delay[i] = delay[node.parent] + node.r * below * 1e-3;
  }
  return delay;
}

double degraded_slew(double driver_slew, double delay) {
  double wire = std::log(9.0) * delay;
  return std::sqrt(driver_slew * driver_slew + wire * wire);
}

}  // namespace eco
