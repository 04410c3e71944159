#pragma once
#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "liberty.h"
#include "patch.h"

namespace eco {

// GATE CLASSES
// Masters with the same pins and function form one class, so a spare NAND2x1
// and a new NAND2xp5 can stand for the same gate of a cover.
struct GateClass {
  std::vector<std::string> inputs;  // cell pin order
  std::string output;
  uint16_t truth = 0;               // input k is bit k of the row, over four variables
  CellKind kind = CellKind::combinational;
  std::vector<const LibertyCell*> masters;  // sorted by name
  std::string key() const;
};

// Class input j reads cut leaf leaf[j], inverted when bit j of negated is set.
// Two inputs may read one leaf (an AO22 with s and !s is a multiplexer).
struct GateMatch {
  int gate_class = -1;
  uint8_t leaf[4] = {0, 0, 0, 0};
  uint8_t negated = 0;
};

class GateLibrary {
 public:
  // Single-output combinational cells of up to four inputs whose function is
  // known. Cells marked dont_use are left out unless listed in keep.
  void build(const LibertySet& liberty, const std::vector<std::string>& keep = {});
  void add(const LibertyCell* cell);  // used by build and by tests
  void index();                       // fills the match table after add

  const std::vector<GateClass>& classes() const { return classes_; }
  int class_of(const std::string& master) const;
  int inverter() const { return inverter_; }
  int buffer() const { return buffer_; }
  const std::vector<GateMatch>* matches(int leaves, uint16_t truth) const;

 private:
  std::vector<GateClass> classes_;
  std::unordered_map<std::string, int> class_index_;   // by key
  std::unordered_map<std::string, int> master_class_;  // by master
  std::unordered_map<uint32_t, std::vector<GateMatch>> table_;
  int inverter_ = -1, buffer_ = -1;
};

// MAPPED PATCH
struct MappedSignal {
  enum class Kind { net, gate, constant };
  Kind kind = Kind::constant;
  int index = 0;  // patch input (its block net, raw) or gate
  bool value = false;
  bool operator==(const MappedSignal& other) const {
    return kind == other.kind && index == other.index && value == other.value;
  }
};

struct MappedGate {
  int gate_class = -1;
  std::vector<MappedSignal> inputs;  // class input order
};

struct MappedPatch {
  std::vector<MappedGate> gates;     // fanins come first
  std::vector<MappedSignal> roots;   // one for each requested literal
};

struct MapCosts {
  std::vector<double> class_penalty;  // added to a gate's unit cost, by class
};

// Removes constants and duplicate ANDs and checks that every AND reads
// earlier nodes. Literals of the old graph map through `literal_map`.
PatchAig normalize_aig(const PatchAig& aig, std::vector<uint32_t>& literal_map);

// Rebuilds every AND tree of up to `leaves` inputs as a tree of least depth,
// duplicating shared nodes where a tree needs them. literal_map[node] of the
// input AIG gives its literal in the result.
PatchAig balance_aig(const PatchAig& aig, std::vector<uint32_t>& literal_map, size_t leaves = 16);

// Cut-based cover with cuts of up to four leaves, matched against the gate
// classes with input permutations and phases. The cover minimises the number
// of gates; class_penalty breaks ties. Input i of the AIG is the raw block net
// of patch input i, inverted when raw_inverted[i] is set.
MappedPatch map_aig(const PatchAig& aig, const std::vector<uint32_t>& roots, const std::vector<bool>& raw_inverted,
                    const GateLibrary& library, const MapCosts& costs);

// Truth table of a mapped signal over the AIG inputs (up to six inputs), for tests
uint64_t mapped_truth(const MappedPatch& patch, const MappedSignal& signal, const GateLibrary& library, int inputs);
uint64_t aig_truth(const PatchAig& aig, uint32_t literal, const std::vector<bool>& raw_inverted);

}  // namespace eco
