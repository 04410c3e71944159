#include <unistd.h>

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>

#include "changelist.h"
#include "liberty.h"
#include "map.h"
#include "map_flow.h"
#include "netlist.h"
#include "phys_check.h"
#include "snapshot.h"
#include "validate.h"

using namespace eco;
namespace fs = std::filesystem;

namespace {

uint32_t add_and(PatchAig& aig, uint32_t left, uint32_t right) {
  aig.ands.push_back({left, right});
  return PatchAig::literal(aig.node_count() - 1, false);
}

uint32_t input(int i, bool complement = false) { return PatchAig::literal(uint32_t(i + 1), complement); }

bool well_formed(const PatchAig& aig) {
  for (size_t i = 0; i < aig.ands.size(); ++i) {
    uint32_t node = aig.input_count + 1 + uint32_t(i);
    if ((aig.ands[i].left >> 1) >= node || (aig.ands[i].right >> 1) >= node) return false;
  }
  return true;
}

// SIMULATION
// Input patterns hold `words` 64-bit words for each input. Exhaustive
// patterns number row r of the truth table as bit r % 64 of word r / 64.
struct Patterns {
  size_t words = 1;
  std::vector<std::vector<uint64_t>> inputs;
};

Patterns exhaustive(uint32_t input_count) {
  Patterns patterns;
  patterns.words = input_count > 6 ? size_t(1) << (input_count - 6) : 1;
  patterns.inputs.assign(input_count, std::vector<uint64_t>(patterns.words, 0));
  for (uint32_t i = 0; i < input_count; ++i)
    for (size_t w = 0; w < patterns.words; ++w)
      for (int b = 0; b < 64; ++b)
        if (((w * 64 + b) >> i) & 1) patterns.inputs[i][w] |= 1ull << b;
  return patterns;
}

// Uniform words, then words of mostly ones and mostly zeros, because wide
// ANDs and ORs are constant under uniform patterns in all but a few rows.
Patterns random_patterns(uint32_t input_count, size_t words, uint64_t seed) {
  std::mt19937_64 random(seed);
  Patterns patterns;
  patterns.words = words;
  patterns.inputs.assign(input_count, std::vector<uint64_t>(words));
  for (size_t w = 0; w < words; ++w)
    for (auto& values : patterns.inputs) {
      uint64_t sparse = random() & random() & random() & random();
      values[w] = w % 3 == 0 ? random() : w % 3 == 1 ? ~sparse : sparse;
    }
  return patterns;
}

Patterns patterns_for(uint32_t input_count, uint64_t seed) {
  return input_count <= 16 ? exhaustive(input_count) : random_patterns(input_count, 48, seed);
}

// Node values, words for node v at v * words
std::vector<uint64_t> simulate(const PatchAig& aig, const Patterns& patterns) {
  size_t words = patterns.words;
  std::vector<uint64_t> value(size_t(aig.node_count()) * words, 0);
  for (uint32_t i = 0; i < aig.input_count; ++i)
    std::copy(patterns.inputs[i].begin(), patterns.inputs[i].end(), value.begin() + (i + 1) * words);
  for (size_t a = 0; a < aig.ands.size(); ++a) {
    size_t node = aig.input_count + 1 + a;
    uint32_t left = aig.ands[a].left, right = aig.ands[a].right;
    uint64_t left_flip = (left & 1) ? ~0ull : 0, right_flip = (right & 1) ? ~0ull : 0;
    for (size_t w = 0; w < words; ++w)
      value[node * words + w] = (value[(left >> 1) * words + w] ^ left_flip) & (value[(right >> 1) * words + w] ^ right_flip);
  }
  return value;
}

uint64_t literal_word(const std::vector<uint64_t>& value, size_t words, uint32_t literal, size_t w) {
  return value[(literal >> 1) * words + w] ^ ((literal & 1) ? ~0ull : 0);
}

// Nodes of `before` whose literal in `after` computes another function
int mismatched_nodes(const PatchAig& before, const PatchAig& after, const std::vector<uint32_t>& literal_map,
                     uint64_t seed) {
  if (literal_map.size() != before.node_count() || after.input_count != before.input_count || !well_formed(after))
    return int(before.node_count());
  Patterns patterns = patterns_for(before.input_count, seed);
  std::vector<uint64_t> old_value = simulate(before, patterns), new_value = simulate(after, patterns);
  int wrong = 0;
  for (uint32_t node = 0; node < before.node_count(); ++node) {
    if ((literal_map[node] >> 1) >= after.node_count()) {
      ++wrong;
      continue;
    }
    for (size_t w = 0; w < patterns.words; ++w)
      if (literal_word(old_value, patterns.words, 2 * node, w) !=
          literal_word(new_value, patterns.words, literal_map[node], w)) {
        ++wrong;
        break;
      }
  }
  return wrong;
}

// DEPTH AND SIZE
std::vector<int> node_depths(const PatchAig& aig) {
  std::vector<int> depth(aig.node_count(), 0);
  for (size_t a = 0; a < aig.ands.size(); ++a)
    depth[aig.input_count + 1 + a] = 1 + std::max(depth[aig.ands[a].left >> 1], depth[aig.ands[a].right >> 1]);
  return depth;
}

int depth_of(const PatchAig& aig, uint32_t literal) { return node_depths(aig)[literal >> 1]; }

int ceil_log2(int n) {
  int levels = 0;
  while ((1 << levels) < n) ++levels;
  return levels;
}

// ANDs in the fan-in cones of the given literals
std::set<uint32_t> cone(const PatchAig& aig, const std::vector<uint32_t>& roots) {
  std::set<uint32_t> seen;
  std::vector<uint32_t> stack;
  for (uint32_t root : roots) stack.push_back(root >> 1);
  while (!stack.empty()) {
    uint32_t node = stack.back();
    stack.pop_back();
    if (node <= aig.input_count || !seen.insert(node).second) continue;
    const PatchAig::And& gate = aig.ands[node - aig.input_count - 1];
    stack.push_back(gate.left >> 1);
    stack.push_back(gate.right >> 1);
  }
  return seen;
}

// Does some AND in the cone of `root` read `literal` directly?
bool cone_reads(const PatchAig& aig, uint32_t root, uint32_t literal) {
  for (uint32_t node : cone(aig, {root})) {
    const PatchAig::And& gate = aig.ands[node - aig.input_count - 1];
    if (gate.left == literal || gate.right == literal) return true;
  }
  return false;
}

std::string bytes_of(const PatchAig& aig, const std::vector<uint32_t>& literal_map) {
  std::string bytes(reinterpret_cast<const char*>(&aig.input_count), sizeof aig.input_count);
  for (const PatchAig::And& gate : aig.ands) {
    bytes.append(reinterpret_cast<const char*>(&gate.left), sizeof gate.left);
    bytes.append(reinterpret_cast<const char*>(&gate.right), sizeof gate.right);
  }
  for (uint32_t literal : literal_map) bytes.append(reinterpret_cast<const char*>(&literal), sizeof literal);
  return bytes;
}

// Ripple AND chain over inputs 0..n-1; steps[k] is the AND of inputs 0..k
PatchAig ripple_chain(int n, std::vector<uint32_t>& steps) {
  PatchAig aig;
  aig.input_count = uint32_t(n);
  steps.assign(1, input(0));
  for (int k = 1; k < n; ++k) steps.push_back(add_and(aig, steps.back(), input(k)));
  return aig;
}

// Least depth of the last node of an n-input ripple chain when every tree
// joins at most `leaves` original nodes. The leaves of a chain node's tree
// are one earlier chain node and the inputs after it (or only inputs), and a
// tree over leaves of depths d_i needs depth ceil(log2(sum 2^d_i)).
int chain_depth_bound(int n, int leaves) {
  std::vector<int> best(n, 0);  // best[k]: node over inputs 0..k
  for (int k = 1; k < n; ++k) {
    best[k] = k + 1 <= leaves ? ceil_log2(k + 1) : 1 << 30;
    for (int j = std::max(0, k - leaves + 1); j < k; ++j) {
      long weight = (1L << best[j]) + (k - j);
      int levels = 0;
      while ((1L << levels) < weight) ++levels;
      best[k] = std::min(best[k], levels);
    }
  }
  return best[n - 1];
}

PatchAig random_graph(std::mt19937& random, uint32_t inputs, int ands, bool constants) {
  PatchAig aig;
  aig.input_count = inputs;
  for (int i = 0; i < ands; ++i) {
    uint32_t nodes = aig.node_count();
    auto pick = [&]() -> uint32_t {
      if (constants && random() % 40 == 0) return random() & 1;
      // mostly recent nodes, so that chains and deep trees form
      uint32_t node = random() % 3 ? nodes - 1 - random() % std::min<uint32_t>(nodes - 1, 6) : 1 + random() % (nodes - 1);
      return PatchAig::literal(node, random() % 4 == 0);
    };
    add_and(aig, pick(), pick());
  }
  return aig;
}

// DEV BLOCK
// The snapshot of tests/cases/engine-dev with header.txt made from its
// template, loaded as the flow tests load it.
std::string read_text(const fs::path& path) {
  std::ifstream in(path, std::ios::binary);
  std::ostringstream text;
  text << in.rdbuf();
  return text.str();
}

fs::path stage_snapshot() {
  const char* home = std::getenv("FLOW_HOME");
  if (!home) {
    std::fprintf(stderr, "FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found\n");
    std::exit(1);
  }
  fs::path source = fs::path(ECO_SOURCE_DIR) / "tests/cases/engine-dev/snapshot";
  fs::path folder = fs::temp_directory_path() / ("eco-balance-" + std::to_string(getpid()));
  fs::remove_all(folder);
  fs::create_directories(folder);
  for (const auto& entry : fs::directory_iterator(source)) {
    std::string name = entry.path().filename().string();
    if (name == "header.txt.in") {
      std::string text = read_text(entry.path());
      for (size_t at; (at = text.find("${FLOW_HOME}")) != std::string::npos;) text.replace(at, 12, home);
      std::ofstream(folder / "header.txt", std::ios::binary) << text;
    } else {
      fs::copy_file(entry.path(), folder / name);
    }
  }
  return folder;
}

struct Design {
  Snapshot snapshot;
  std::map<std::string, std::unique_ptr<LibertySet>> corners;
  Netlist block;
};

void load(Design& design, const fs::path& folder) {
  design.snapshot = read_snapshot(folder.string());
  validate_snapshot(design.snapshot);
  for (const SnapshotCorner& corner : design.snapshot.header.corners) {
    auto set = std::make_unique<LibertySet>();
    for (const std::string& path : corner.libraries) set->read(path);
    design.corners[corner.name] = std::move(set);
  }
  design.block = read_verilog(design.snapshot.netlist_path());
  design.block.bind(*design.corners["slow"], {"TAPCELL_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"});
}

FlowResult run(const Design& design, const PatchSet& patches, const FlowOptions& options) {
  FlowInputs inputs;
  inputs.snapshot = &design.snapshot;
  inputs.netlist = &design.block;
  for (const auto& [name, set] : design.corners) inputs.corners[name] = set.get();
  inputs.patches = &patches;
  return run_flow(inputs, options);
}

double worst_setup(const FlowResult& result) {
  double worst = INFINITY;
  for (const auto& slack : result.slacks)
    if (!slack.hold) worst = std::min(worst, slack.estimate);
  return worst;
}

double worst_hold(const FlowResult& result) {
  double worst = INFINITY;
  for (const auto& slack : result.slacks)
    if (slack.hold) worst = std::min(worst, slack.estimate);
  return worst;
}

int cells(const FlowResult& result) { return result.spare + result.reclaimed + result.added; }

// Gate levels of the patch cells in front of a sink, counting neither
// buffers nor inverters, from the connect records of the change list
int gate_levels(const FlowResult& result, const Design& design, const std::string& sink) {
  const Netlist& block = design.block;
  const LibertySet& library = *design.corners.at("slow");
  std::map<std::string, std::string> master;  // instance
  std::map<std::string, std::string> net_of;  // INSTANCE/PIN
  for (const ChangePatch& change : result.patches) {
    for (const auto& spare : change.spares) master[spare.instance] = spare.master;
    for (const auto& cell : change.new_cells) master[cell.instance] = cell.master;
    for (const std::string& reclaimed : change.reclaims) {
      int instance = block.find_instance(reclaimed);
      if (instance >= 0) master[reclaimed] = block.instances[instance].master;
    }
    for (const auto& connect : change.connects) net_of[connect.pin] = connect.net;
  }
  std::map<std::string, std::string> driver;                 // net -> instance
  std::map<std::string, std::vector<std::string>> readings;  // instance -> input nets
  for (const auto& [pin, net] : net_of) {
    std::string instance = pin.substr(0, pin.rfind('/'));
    auto found = master.find(instance);
    if (found == master.end()) continue;
    const LibertyCell* cell = library.cell(found->second);
    const LibertyPin* port = cell ? cell->pin(pin.substr(pin.rfind('/') + 1)) : nullptr;
    if (!port) return -1;
    if (port->direction == PinDirection::output)
      driver[net] = instance;
    else
      readings[instance].push_back(net);
  }
  std::map<std::string, int> level;
  std::function<int(const std::string&)> net_level = [&](const std::string& net) -> int {
    auto found = driver.find(net);
    if (found == driver.end()) return 0;
    const std::string& instance = found->second;
    if (level.count(instance)) return level[instance];
    level[instance] = 0;  // stops a loop
    int deepest = 0;
    for (const std::string& input : readings[instance]) deepest = std::max(deepest, net_level(input));
    CellKind kind = library.cell(master[instance])->kind;
    return level[instance] = deepest + (kind == CellKind::buffer || kind == CellKind::inverter ? 0 : 1);
  };
  auto sink_net = net_of.find(sink);
  return sink_net == net_of.end() ? -1 : net_level(sink_net->second);
}

}  // namespace

int main() {
  // SIMULATION FINDS A WRONG LITERAL
  // The function checks below rely on this comparison, so it must report a
  // flipped phase and a literal moved to another node.
  {
    std::vector<uint32_t> steps;
    PatchAig chain = ripple_chain(5, steps);
    std::vector<uint32_t> identity(chain.node_count());
    for (uint32_t node = 0; node < chain.node_count(); ++node) identity[node] = 2 * node;
    CHECK(mismatched_nodes(chain, chain, identity, 1) == 0);
    std::vector<uint32_t> flipped = identity;
    flipped[steps[3] >> 1] ^= 1;
    CHECK(mismatched_nodes(chain, chain, flipped, 1) == 1);
    std::vector<uint32_t> moved = identity;
    moved[steps[4] >> 1] = steps[3];
    CHECK(mismatched_nodes(chain, chain, moved, 1) == 1);

    std::vector<uint32_t> wide_steps;
    PatchAig wide = ripple_chain(20, wide_steps);
    std::vector<uint32_t> wide_identity(wide.node_count());
    for (uint32_t node = 0; node < wide.node_count(); ++node) wide_identity[node] = 2 * node;
    wide_identity[wide_steps[19] >> 1] = wide_steps[18];
    CHECK(mismatched_nodes(wide, wide, wide_identity, 1) == 1);
  }

  // RIPPLE AND CHAINS
  for (int n = 2; n <= 16; ++n) {
    std::vector<uint32_t> steps;
    PatchAig chain = ripple_chain(n, steps);
    CHECK(depth_of(chain, steps.back()) == n - 1);
    std::vector<uint32_t> map;
    PatchAig balanced = balance_aig(chain, map);
    CHECK(mismatched_nodes(chain, balanced, map, 11) == 0);
    int depth = depth_of(balanced, map[steps.back() >> 1]);
    if (depth != ceil_log2(n)) std::fprintf(stderr, "chain of %d inputs: depth %d, expected %d\n", n, depth, ceil_log2(n));
    CHECK(depth == ceil_log2(n));
    for (int k = 1; k < n; ++k) CHECK(depth_of(balanced, map[steps[k] >> 1]) == ceil_log2(k + 1));
  }

  // PREFIX ORS OF A 16-BIT NEGATION
  // -x = ~x + 1, so bit k is x_k XOR (x_0 | ... | x_(k-1)). The ORs ripple
  // as an AND chain of complemented inputs, one prefix for every bit.
  {
    PatchAig aig;
    aig.input_count = 16;
    std::vector<uint32_t> prefix = {0, input(0)};  // prefix[k] = x_0 | ... | x_(k-1)
    for (int k = 2; k <= 16; ++k) prefix.push_back(add_and(aig, prefix[k - 1] ^ 1, input(k - 1, true)) ^ 1);
    std::vector<uint32_t> negated = {input(0)};
    for (int k = 1; k < 16; ++k) {
      uint32_t one = add_and(aig, input(k), prefix[k] ^ 1);
      uint32_t other = add_and(aig, input(k, true), prefix[k]);
      negated.push_back(add_and(aig, one ^ 1, other ^ 1) ^ 1);
    }
    CHECK(depth_of(aig, prefix[16]) == 15);

    std::vector<uint32_t> map;
    PatchAig balanced = balance_aig(aig, map);
    CHECK(mismatched_nodes(aig, balanced, map, 12) == 0);

    // the bits against integer negation on random words
    Patterns patterns = random_patterns(16, 16, 5);
    std::vector<uint64_t> value = simulate(balanced, patterns);
    int wrong_rows = 0;
    for (size_t w = 0; w < patterns.words; ++w)
      for (int b = 0; b < 64; ++b) {
        uint32_t x = 0, got = 0;
        for (int k = 0; k < 16; ++k) {
          x |= uint32_t((patterns.inputs[k][w] >> b) & 1) << k;
          uint32_t literal = map[negated[k] >> 1] ^ (negated[k] & 1);
          got |= uint32_t((literal_word(value, patterns.words, literal, w) >> b) & 1) << k;
        }
        if (got != ((0u - x) & 0xffffu)) ++wrong_rows;
      }
    CHECK(wrong_rows == 0);

    int worst_prefix = 0, worst_bit = 0;
    std::vector<uint32_t> prefix_roots;
    for (int k = 2; k <= 16; ++k) {
      uint32_t literal = map[prefix[k] >> 1] ^ (prefix[k] & 1);
      prefix_roots.push_back(literal);
      worst_prefix = std::max(worst_prefix, depth_of(balanced, literal));
    }
    for (int k = 1; k < 16; ++k)
      worst_bit = std::max(worst_bit, depth_of(balanced, map[negated[k] >> 1] ^ (negated[k] & 1)));
    CHECK(worst_prefix <= 4);
    CHECK(worst_bit <= 6);

    // Separate trees of 2..16 leaves would take 1 + 2 + ... + 15 ANDs.
    int separate = 0;
    for (int k = 2; k <= 16; ++k) separate += k - 1;
    int shared = int(cone(balanced, prefix_roots).size());
    int total = int(balanced.ands.size());
    std::vector<uint32_t> all_roots;
    for (uint32_t node = 0; node < aig.node_count(); ++node) all_roots.push_back(map[node]);
    int reachable = int(cone(balanced, all_roots).size());
    std::printf("negation prefixes: depth %d, bits depth %d, prefix ANDs %d, separate trees %d, "
                "all ANDs %d (%d reachable, input %zu)\n",
                worst_prefix, worst_bit, shared, separate, total, reachable, aig.ands.size());
    CHECK(shared < separate);
  }

  // COMPLEMENTED EDGES STOP A TREE
  // outer = !inner & x4 & x5 & x6 & x7 with inner = x0 & x1 & x2 & x3. The
  // inner AND stays one leaf of the outer tree and is balanced on its own.
  {
    PatchAig aig;
    aig.input_count = 8;
    uint32_t inner = input(0);
    for (int k = 1; k < 4; ++k) inner = add_and(aig, inner, input(k));
    uint32_t outer = add_and(aig, inner ^ 1, input(4));
    for (int k = 5; k < 8; ++k) outer = add_and(aig, outer, input(k));

    std::vector<uint32_t> map;
    PatchAig balanced = balance_aig(aig, map);
    CHECK(mismatched_nodes(aig, balanced, map, 13) == 0);
    uint32_t inner_literal = map[inner >> 1], outer_literal = map[outer >> 1];
    CHECK(depth_of(balanced, inner_literal) == 2);
    CHECK(cone_reads(balanced, outer_literal, inner_literal ^ 1));
    CHECK(!cone_reads(balanced, outer_literal, inner_literal));
    // three ANDs for the inner tree and four for the outer one
    CHECK(cone(balanced, {outer_literal}).size() == 7);
    // inner arrives at depth 2, so the five leaves fit in depth 3
    CHECK(depth_of(balanced, outer_literal) == 3);
  }

  // SHARED INNER NODES ARE COLLECTED
  // The AND of inputs 0..4 has a second load and is still collected through
  // its uncomplemented edge, so the chain end reaches depth 3. Stopping at it
  // would leave a leaf of depth 3 and give depth 4.
  {
    PatchAig aig;
    aig.input_count = 9;
    std::vector<uint32_t> steps = {input(0)};
    for (int k = 1; k < 8; ++k) steps.push_back(add_and(aig, steps.back(), input(k)));
    uint32_t side = add_and(aig, steps[4], input(8));
    std::vector<uint32_t> map;
    PatchAig balanced = balance_aig(aig, map);
    CHECK(mismatched_nodes(aig, balanced, map, 14) == 0);
    CHECK(depth_of(balanced, map[steps[7] >> 1]) == 3);
    CHECK(depth_of(balanced, map[side >> 1]) == 3);
  }

  // LEAF BUDGET
  {
    std::vector<uint32_t> steps;
    PatchAig chain = ripple_chain(16, steps);
    std::vector<uint32_t> map;
    PatchAig four = balance_aig(chain, map, 4);
    CHECK(mismatched_nodes(chain, four, map, 15) == 0);
    int depth = depth_of(four, map[steps.back() >> 1]);
    int bound = chain_depth_bound(16, 4);
    std::printf("16-input chain with 4 leaves: depth %d, least depth with 4-leaf trees %d\n", depth, bound);
    CHECK(depth > ceil_log2(16));
    CHECK(depth >= bound);
    CHECK(chain_depth_bound(16, 16) == 4);  // the bound itself agrees with the full budget

    std::vector<uint32_t> eight_map;
    PatchAig eight = balance_aig(chain, eight_map, 8);
    CHECK(mismatched_nodes(chain, eight, eight_map, 16) == 0);
    int eight_depth = depth_of(eight, eight_map[steps.back() >> 1]);
    std::printf("16-input chain with 8 leaves: depth %d, least depth with 8-leaf trees %d\n", eight_depth,
                chain_depth_bound(16, 8));
    CHECK(eight_depth >= chain_depth_bound(16, 8));

    // two leaves make every tree one AND, so the chain keeps its depth
    std::vector<uint32_t> two_map;
    PatchAig two = balance_aig(chain, two_map, 2);
    CHECK(mismatched_nodes(chain, two, two_map, 17) == 0);
    CHECK(depth_of(two, two_map[steps.back() >> 1]) == 15);
  }

  // RANDOM GRAPHS
  // Every node keeps its function, and no node gets deeper, since the
  // original tree over the same leaves is one of the candidates.
  {
    std::mt19937 random(29);
    int wrong = 0, deeper = 0, malformed = 0, graphs = 0;
    long before_ands = 0, after_ands = 0;
    for (int trial = 0; trial < 400; ++trial) {
      bool large = trial % 4 == 3;
      uint32_t inputs = large ? 13 + random() % 28 : 1 + random() % 12;
      int ands = large ? 50 + int(random() % 300) : 1 + int(random() % 60);
      PatchAig aig = random_graph(random, inputs, ands, trial % 5 == 4);
      std::vector<uint32_t> map;
      PatchAig balanced = balance_aig(aig, map, trial % 3 == 2 ? 4 : 16);
      ++graphs;
      if (!well_formed(balanced)) {
        ++malformed;
        continue;
      }
      wrong += mismatched_nodes(aig, balanced, map, 100 + trial);
      std::vector<int> old_depth = node_depths(aig), new_depth = node_depths(balanced);
      for (uint32_t node = 0; node < aig.node_count(); ++node)
        if ((map[node] >> 1) < balanced.node_count() && new_depth[map[node] >> 1] > old_depth[node]) ++deeper;
      before_ands += long(aig.ands.size());
      after_ands += long(balanced.ands.size());
    }
    std::printf("random graphs: %d graphs, %ld ANDs in, %ld out\n", graphs, before_ands, after_ands);
    CHECK(malformed == 0);
    CHECK(wrong == 0);
    CHECK(deeper == 0);
  }

  // SAME INPUT, SAME BYTES
  {
    std::mt19937 random(31);
    int differing = 0;
    for (int trial = 0; trial < 50; ++trial) {
      PatchAig aig = random_graph(random, 4 + random() % 30, 20 + int(random() % 200), false);
      PatchAig copy = aig;
      std::vector<uint32_t> first_map, second_map;
      PatchAig first = balance_aig(aig, first_map);
      PatchAig second = balance_aig(copy, second_map);
      if (bytes_of(first, first_map) != bytes_of(second, second_map)) ++differing;
    }
    CHECK(differing == 0);
  }

  // FLOW CHOOSES BALANCING
  // A ripple AND of 14 block nets replaces the D input of r0. Its cover is a
  // chain of five AND gates, and a cover of the balanced AIG (depth 4) has at
  // most four gate levels, buffers and inverters aside.
  {
    fs::path folder = stage_snapshot();
    const std::vector<std::string> nets = {"a", "b", "c", "d", "e", "ebuf", "k0", "k1", "k2", "n1", "q0n", "y", "z", "w"};
    PatchSet ripple;
    Patch patch;
    patch.name = "P1";
    patch.targets = {"r0"};
    patch.aig.input_count = uint32_t(nets.size());
    for (const std::string& net : nets) patch.inputs.push_back({net, false, ""});
    uint32_t chain = input(0);
    for (size_t k = 1; k < nets.size(); ++k) chain = add_and(patch.aig, chain, input(int(k)));
    patch.outputs.push_back({"n2", {"r0/D"}, true, chain});
    patch.dead_cells = {"u_nor"};
    ripple.patches.push_back(patch);

    // An earlier required time at r0/D puts the ripple cover short of the
    // setup margin, and the flow then weighs a balanced cover on its own. A
    // setup margin out of reach keeps the ripple cover for reference.
    auto shifted = [&](Design& design, double shift) {
      load(design, folder);
      for (Scene& scene : design.snapshot.scenes) {
        if (scene.corner != "slow") continue;
        for (double& required : scene.pins[design.snapshot.pin_ids.at("r0/D")].max_required) required -= shift;
        scene.endpoints["r0/D"].setup_slack -= shift;
      }
    };
    auto show = [&](const char* label, const FlowResult& result, const Design& design) {
      std::printf("  %-28s setup %7.1f ps  hold %7.1f ps  %d cells  %d levels\n", label, worst_setup(result),
                  worst_hold(result), cells(result), gate_levels(result, design, "r0/D"));
    };

    // Setup alone, with hold mending off in both runs
    FlowOptions automatic, never;
    automatic.hold_margin = never.hold_margin = -1e9;
    never.setup_margin = -1e9;
    for (double shift : {150.0, 200.0}) {
      Design design;
      shifted(design, shift);
      FlowResult chosen = run(design, ripple, automatic);
      FlowResult kept = run(design, ripple, never);
      std::printf("ripple at r0/D, required %.0f ps earlier, hold mending off\n", shift);
      show("ripple cover", kept, design);
      show("flow's choice", chosen, design);
      CHECK(kept.unmapped.empty() && chosen.unmapped.empty());
      CHECK(gate_levels(kept, design, "r0/D") == 5);
      CHECK(gate_levels(chosen, design, "r0/D") <= 4);
      CHECK(worst_setup(chosen) >= worst_setup(kept));
    }

    // Default options: setup and hold against the ripple cover with its hold cells
    {
      Design design;
      shifted(design, 150.0);
      FlowOptions defaults, reference;
      reference.setup_margin = -1e9;
      FlowResult chosen = run(design, ripple, defaults);
      FlowResult kept = run(design, ripple, reference);
      std::printf("ripple at r0/D, required 150 ps earlier, default options\n");
      show("ripple cover", kept, design);
      show("flow's choice", chosen, design);
      CHECK(gate_levels(chosen, design, "r0/D") <= 4);
      CHECK(worst_setup(chosen) >= worst_setup(kept));
      CHECK(worst_hold(chosen) >= std::min(defaults.hold_margin, worst_hold(kept)));
    }

    // Named in FlowOptions::balanced, the patch is mapped from the balanced
    // AIG even where the ripple cover meets the margin.
    {
      Design design;
      load(design, folder);
      FlowOptions reference, named;
      reference.setup_margin = -1e9;
      named.balanced = {"P1"};
      FlowResult kept = run(design, ripple, reference);
      FlowResult mapped = run(design, ripple, named);
      std::printf("ripple at r0/D as built, default options\n");
      show("ripple cover", kept, design);
      show("named in balanced", mapped, design);
      CHECK(mapped.unmapped.empty());
      CHECK(gate_levels(mapped, design, "r0/D") <= 4);
    }
    fs::remove_all(folder);
  }

  return check_result("phys_balance");
}
