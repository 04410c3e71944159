#include <random>

#include "map.h"
#include "phys_cells.h"
#include "phys_check.h"

using namespace eco;

namespace {

uint32_t add_and(PatchAig& aig, uint32_t left, uint32_t right) {
  aig.ands.push_back({left, right});
  return PatchAig::literal(aig.node_count() - 1, false);
}

uint32_t input(int i, bool complement = false) { return PatchAig::literal(uint32_t(i + 1), complement); }

uint64_t mask_for(int inputs) { return inputs >= 6 ? ~0ull : (1ull << (1 << inputs)) - 1; }

bool same_function(const PatchAig& aig, const MappedPatch& mapped, const GateLibrary& library,
                   const std::vector<uint32_t>& roots, const std::vector<bool>& raw) {
  bool same = true;
  for (size_t r = 0; r < roots.size(); ++r) {
    uint64_t want = aig_truth(aig, roots[r], raw) & mask_for(int(aig.input_count));
    uint64_t got = mapped_truth(mapped, mapped.roots[r], library, int(aig.input_count)) & mask_for(int(aig.input_count));
    same &= want == got;
  }
  return same;
}

}  // namespace

int main() {
  auto cells = small_cells();
  GateLibrary library;
  for (const auto& cell : cells) library.add(cell.get());
  library.index();
  CHECK(library.inverter() >= 0);
  CHECK(library.buffer() >= 0);
  CHECK(library.class_of("NAND2x1") >= 0);
  MapCosts costs;

  // SINGLE GATES
  {
    PatchAig aig;
    aig.input_count = 2;
    uint32_t out = add_and(aig, input(0), input(1));
    std::vector<bool> raw(2, false);
    MappedPatch positive = map_aig(aig, {out}, raw, library, costs);
    CHECK(positive.gates.size() == 1);
    CHECK(library.classes()[positive.gates[0].gate_class].masters[0]->name == "AND2x2");
    MappedPatch negative = map_aig(aig, {out ^ 1}, raw, library, costs);
    CHECK(negative.gates.size() == 1);
    CHECK(library.classes()[negative.gates[0].gate_class].masters[0]->name == "NAND2x1");
    CHECK(same_function(aig, negative, library, {out ^ 1}, raw));

    // NOR from an AND of complemented inputs
    uint32_t nor = add_and(aig, input(0, true), input(1, true));
    MappedPatch mapped = map_aig(aig, {nor}, raw, library, costs);
    CHECK(mapped.gates.size() == 1);
    CHECK(same_function(aig, mapped, library, {nor}, raw));
  }

  // INPUT PHASE
  // With input 0 given as the complement of its net, a NOR of the raw nets
  // covers AND(!a_raw ...) in one gate.
  {
    PatchAig aig;
    aig.input_count = 2;
    uint32_t out = add_and(aig, input(0), input(1, true));
    std::vector<bool> raw = {true, false};
    MappedPatch mapped = map_aig(aig, {out}, raw, library, costs);
    CHECK(mapped.gates.size() == 1);
    CHECK(same_function(aig, mapped, library, {out}, raw));
    MappedPatch direct = map_aig(aig, {input(0)}, raw, library, costs);
    CHECK(direct.gates.size() == 1);  // one inverter on the raw net
    MappedPatch wire = map_aig(aig, {input(1)}, raw, library, costs);
    CHECK(wire.gates.empty());
    CHECK(wire.roots[0].kind == MappedSignal::Kind::net && wire.roots[0].index == 1);
  }

  // MULTIPLEXER
  // No MUX cell in the set: an AO22 with one inverter on the select.
  {
    PatchAig aig;
    aig.input_count = 3;  // s, a, b
    uint32_t first = add_and(aig, input(0), input(1));
    uint32_t second = add_and(aig, input(0, true), input(2));
    uint32_t out = add_and(aig, first ^ 1, second ^ 1) ^ 1;
    std::vector<bool> raw(3, false);
    MappedPatch mapped = map_aig(aig, {out}, raw, library, costs);
    CHECK(mapped.gates.size() == 2);
    CHECK(same_function(aig, mapped, library, {out}, raw));
  }

  // XOR CHAIN
  {
    PatchAig aig;
    aig.input_count = 3;
    auto exclusive = [&](uint32_t a, uint32_t b) {
      uint32_t left = add_and(aig, a, b ^ 1);
      uint32_t right = add_and(aig, a ^ 1, b);
      return add_and(aig, left ^ 1, right ^ 1) ^ 1;
    };
    uint32_t out = exclusive(exclusive(input(0), input(1)), input(2));
    std::vector<bool> raw(3, false);
    MappedPatch mapped = map_aig(aig, {out}, raw, library, costs);
    CHECK(mapped.gates.size() == 2);
    CHECK(same_function(aig, mapped, library, {out}, raw));
  }

  // PENALTY STEERS THE CLASS
  {
    PatchAig aig;
    aig.input_count = 2;
    uint32_t out = add_and(aig, input(0), input(1));
    std::vector<bool> raw(2, false);
    MapCosts steer;
    steer.class_penalty.assign(library.classes().size(), 0.0);
    steer.class_penalty[library.class_of("AND2x2")] = 5.0;
    MappedPatch mapped = map_aig(aig, {out}, raw, library, steer);
    CHECK(mapped.gates.size() == 2);  // NAND2 and an inverter beat a penalised AND2
    CHECK(same_function(aig, mapped, library, {out}, raw));
  }

  // CONSTANTS AND DUPLICATES
  {
    PatchAig aig;
    aig.input_count = 2;
    uint32_t a = add_and(aig, input(0), input(1));
    uint32_t b = add_and(aig, input(1), input(0));
    uint32_t zero = add_and(aig, a, 0);
    uint32_t same = add_and(aig, a, b);
    std::vector<uint32_t> map;
    PatchAig clean = normalize_aig(aig, map);
    CHECK(clean.ands.size() == 1);
    CHECK(map[zero >> 1] == 0);
    CHECK(map[same >> 1] == map[a >> 1]);
  }

  // RANDOM GRAPHS
  std::mt19937 random(7);
  int mismatches = 0, total_gates = 0, total_ands = 0;
  for (int trial = 0; trial < 300; ++trial) {
    PatchAig aig;
    aig.input_count = 2 + random() % 5;
    int ands = 1 + random() % 25;
    for (int i = 0; i < ands; ++i) {
      uint32_t nodes = aig.node_count();
      uint32_t left = PatchAig::literal(1 + random() % (nodes - 1), random() & 1);
      uint32_t right = PatchAig::literal(1 + random() % (nodes - 1), random() & 1);
      add_and(aig, left, right);
    }
    std::vector<uint32_t> map;
    PatchAig clean = normalize_aig(aig, map);
    std::vector<uint32_t> roots;
    for (int r = 0; r < 3; ++r) {
      uint32_t old = PatchAig::literal(aig.node_count() - 1 - r % aig.ands.size(), random() & 1);
      roots.push_back(map[old >> 1] ^ (old & 1));
    }
    std::vector<bool> raw(clean.input_count);
    for (size_t i = 0; i < raw.size(); ++i) raw[i] = random() & 1;
    MappedPatch mapped = map_aig(clean, roots, raw, library, costs);
    if (!same_function(clean, mapped, library, roots, raw)) ++mismatches;
    // the old and the clean graph agree too
    for (int r = 0; r < 3; ++r) {
      uint32_t old = PatchAig::literal(aig.node_count() - 1 - r % aig.ands.size(), 0);
      uint64_t mask = mask_for(int(aig.input_count));
      if ((aig_truth(aig, old, raw) & mask) != (aig_truth(clean, map[old >> 1] ^ (old & 1), raw) & mask)) ++mismatches;
    }
    total_gates += int(mapped.gates.size());
    total_ands += int(clean.ands.size());
  }
  CHECK(mismatches == 0);
  CHECK(total_gates <= total_ands);
  std::printf("random graphs: %d ANDs covered by %d gates\n", total_ands, total_gates);

  return check_result("phys_map");
}
