#pragma once
#include <cstdint>
#include <string>
#include <vector>

namespace eco {

// AND-inverter graph of one patch. Node 0 is constant false. Nodes 1..inputs
// are the patch inputs in order; later nodes are two-input ANDs. A literal is
// 2 * node + complement.
struct PatchAig {
  struct And {
    uint32_t left;
    uint32_t right;
  };
  uint32_t input_count = 0;
  std::vector<And> ands;  // node input_count + 1 + i

  uint32_t node_count() const { return 1 + input_count + static_cast<uint32_t>(ands.size()); }
  static uint32_t literal(uint32_t node, bool complement) { return 2 * node + (complement ? 1 : 0); }
};

// A block net that the patch reads, in the phase the logic needs it.
struct PatchInput {
  std::string net;          // block net name; empty for a patch register's output
  bool complement = false;  // the patch input is the net's complement
  // For a tap behind a buffer tree or hold chain: the pin where the patch
  // attaches. Empty means anywhere on the net.
  std::string attach_pin;
};

// One rectification point: sink pins of one block net that the patch drives.
struct PatchOutput {
  std::string net;                 // block net whose sinks move (1'b0 or 1'b1 for tied pins)
  std::vector<std::string> sinks;  // INSTANCE/PIN, sorted; all sinks when whole_net
  bool whole_net = false;
  uint32_t literal = 0;            // AIG literal that drives them
};

// A register that only the revision has. D comes from a patch literal, Q
// becomes patch input q_input. Both are in the true phase of the value the
// revised register loads, whatever output its cell has, so a flop that only
// has QN feeds the patch through an inverter or a complemented use.
struct PatchRegister {
  std::string revised_name;
  std::string clock_net;  // block clock net of its domain
  std::string reset_net;  // block reset net, empty if none
  bool reset_value = false;  // value loaded while the reset is asserted
  uint32_t d_literal = 0;
  uint32_t q_input = 0;   // index into inputs
};

// A pin swap that costs no cell: two block nets exchanged on listed sinks, or
// a sink moved to a net or phase that the block already has.
struct PatchRewire {
  std::string sink;      // INSTANCE/PIN
  std::string from_net;
  std::string to_net;
};

struct Patch {
  std::string name;                      // P1, P2, ... in target order
  std::vector<std::string> targets;      // revised key points it mends
  PatchAig aig;
  std::vector<PatchInput> inputs;
  std::vector<PatchOutput> outputs;
  std::vector<PatchRegister> registers;
  std::vector<PatchRewire> rewires;
  std::vector<std::string> dead_cells;   // block cells that the patch leaves with no load
};

struct PatchSet {
  std::vector<Patch> patches;
  // Pairing records for the change list's register lines: block flop,
  // revised register name, phase.
  struct Pairing {
    std::string block_instance;
    std::string revised_name;
    bool complement = false;
  };
  std::vector<Pairing> pairings;
};

}  // namespace eco
