#pragma once
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "liberty.h"

// Hand-made cells for tests that need functions but no tables
inline std::unique_ptr<eco::LibertyCell> make_cell(const std::string& name, const std::vector<std::string>& inputs,
                                                   std::function<bool(int)> function,
                                                   eco::CellKind kind = eco::CellKind::combinational) {
  auto cell = std::make_unique<eco::LibertyCell>();
  cell->name = name;
  cell->kind = kind;
  cell->area = 0.05 * double(inputs.size() + 1);
  for (const std::string& input : inputs) {
    eco::LibertyPin pin;
    pin.name = input;
    pin.direction = eco::PinDirection::input;
    pin.capacitance = 0.6;
    cell->pins.push_back(pin);
  }
  eco::LibertyPin output;
  output.name = "Y";
  output.direction = eco::PinDirection::output;
  output.has_function = true;
  output.has_truth_table = true;
  output.function_inputs = inputs;
  for (int row = 0; row < (1 << inputs.size()); ++row)
    if (function(row)) output.truth_table |= 1ull << row;
  cell->pins.push_back(output);
  for (size_t i = 0; i < cell->pins.size(); ++i) cell->pin_lookup[cell->pins[i].name] = int(i);
  return cell;
}

inline bool bit(int row, int k) { return (row >> k) & 1; }

inline std::vector<std::unique_ptr<eco::LibertyCell>> small_cells() {
  using eco::CellKind;
  std::vector<std::unique_ptr<eco::LibertyCell>> cells;
  cells.push_back(make_cell("INVx1", {"A"}, [](int r) { return !bit(r, 0); }, CellKind::inverter));
  cells.push_back(make_cell("BUFx2", {"A"}, [](int r) { return bit(r, 0); }, CellKind::buffer));
  cells.push_back(make_cell("NAND2x1", {"A", "B"}, [](int r) { return !(bit(r, 0) && bit(r, 1)); }));
  cells.push_back(make_cell("NOR2x1", {"A", "B"}, [](int r) { return !(bit(r, 0) || bit(r, 1)); }));
  cells.push_back(make_cell("AND2x2", {"A", "B"}, [](int r) { return bit(r, 0) && bit(r, 1); }));
  cells.push_back(make_cell("OR2x2", {"A", "B"}, [](int r) { return bit(r, 0) || bit(r, 1); }));
  cells.push_back(make_cell("XOR2x1", {"A", "B"}, [](int r) { return bit(r, 0) != bit(r, 1); }));
  cells.push_back(make_cell("XNOR2x1", {"A", "B"}, [](int r) { return bit(r, 0) == bit(r, 1); }));
  cells.push_back(make_cell("NAND3x1", {"A", "B", "C"}, [](int r) { return !(bit(r, 0) && bit(r, 1) && bit(r, 2)); }));
  cells.push_back(make_cell("AOI21x1", {"A1", "A2", "B"}, [](int r) { return !((bit(r, 0) && bit(r, 1)) || bit(r, 2)); }));
  cells.push_back(make_cell("OAI21x1", {"A1", "A2", "B"}, [](int r) { return !((bit(r, 0) || bit(r, 1)) && bit(r, 2)); }));
  cells.push_back(make_cell("AO22x1", {"A1", "A2", "B1", "B2"},
                            [](int r) { return (bit(r, 0) && bit(r, 1)) || (bit(r, 2) && bit(r, 3)); }));
  cells.push_back(make_cell("AOI22x1", {"A1", "A2", "B1", "B2"},
                            [](int r) { return !((bit(r, 0) && bit(r, 1)) || (bit(r, 2) && bit(r, 3))); }));
  return cells;
}
