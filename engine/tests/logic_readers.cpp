#include <chrono>
#include <cmath>

#include "liberty.h"
#include "logic_check.h"
#include "netlist.h"

using namespace eco;

namespace {

void check_asap7(const LibertySet& liberty) {
  const LibertyCell* nand = liberty.cell("NAND2xp5_ASAP7_75t_R");
  CHECK(nand && nand->kind == CellKind::combinational);
  if (nand) {
    const LibertyPin* y = nand->pin("Y");
    CHECK(y && y->has_truth_table && y->truth_table == 0x7);
    CHECK(y && y->function_inputs.size() == 2);
    CHECK(y && y->max_capacitance > 0);
    CHECK(y && !y->timings.empty() && !y->timings[0].cell_rise.empty());
    CHECK(nand->pin("A") && nand->pin("A")->capacitance > 0.1 && nand->pin("A")->capacitance < 5.0);
  }
  const LibertyCell* ao22 = liberty.cell("AO22x1_ASAP7_75t_R");
  CHECK(ao22 && ao22->pin("Y") && ao22->pin("Y")->function_inputs.size() == 4);

  const LibertyCell* full_adder = liberty.cell("FAx1_ASAP7_75t_R");
  CHECK(full_adder && full_adder->outputs().size() == 2);

  CHECK(liberty.cell("BUFx2_ASAP7_75t_R") && liberty.cell("BUFx2_ASAP7_75t_R")->kind == CellKind::buffer);
  CHECK(liberty.cell("HB1xp67_ASAP7_75t_R") && liberty.cell("HB1xp67_ASAP7_75t_R")->kind == CellKind::buffer);
  CHECK(liberty.cell("INVx1_ASAP7_75t_R") && liberty.cell("INVx1_ASAP7_75t_R")->kind == CellKind::inverter);
  CHECK(liberty.cell("TIEHIx1_ASAP7_75t_R") && liberty.cell("TIEHIx1_ASAP7_75t_R")->kind == CellKind::tie_high);
  CHECK(liberty.cell("TIELOx1_ASAP7_75t_R") && liberty.cell("TIELOx1_ASAP7_75t_R")->kind == CellKind::tie_low);
  CHECK(liberty.cell("ICGx1_ASAP7_75t_R") && liberty.cell("ICGx1_ASAP7_75t_R")->kind == CellKind::clock_gate);

  const LibertyCell* flop = liberty.cell("DFFHQNx1_ASAP7_75t_R");
  CHECK(flop && flop->kind == CellKind::flop);
  if (flop) {
    CHECK(flop->sequentials.size() == 1 && flop->sequentials[0].next_state == "!D");
    CHECK(flop->pin("CLK") && flop->pin("CLK")->is_clock);
    CHECK(flop->pin("D") && !flop->pin("D")->is_clock);
    bool setup = false;
    for (const LibertyTiming& timing : flop->pin("D")->timings) setup = setup || timing.is_setup();
    CHECK(setup);
  }
  const LibertyCell* reset_flop = liberty.cell("DFFASRHQNx1_ASAP7_75t_R");
  CHECK(reset_flop && reset_flop->sequentials.size() == 1 && reset_flop->sequentials[0].clear == "!SETN");

  // Units: the SS libraries are in ps and fF already
  const LibertyLibrary& first = *liberty.libraries()[0];
  CHECK(std::fabs(first.time_unit_ps - 1.0) < 1e-9);
  CHECK(std::fabs(first.default_max_transition - 320.0) < 1e-6);
}

void check_macro() {
  LibertySet liberty;
  liberty.read(logic_check::flow_home() + "/platforms/asap7/lib/NLDM/fakeram7_256x32.lib");
  const LibertyCell* ram = liberty.cell("fakeram7_256x32");
  CHECK(ram && ram->kind == CellKind::macro);
  if (!ram) return;
  CHECK(ram->pin("rd_out[31]") && ram->pin("rd_out[0]") && !ram->pin("rd_out[32]"));
  CHECK(ram->pin("addr_in[7]") && ram->pin("addr_in[7]")->direction == PinDirection::input);
  CHECK(ram->pin("clk") && ram->pin("clk")->is_clock);
  // ns and pF are converted: clk capacitance 0.025 pF is 25 fF
  CHECK(std::fabs(ram->pin("clk")->capacitance - 25.0) < 1e-6);
  const LibertyPin* out = ram->pin("rd_out[3]");
  CHECK(out && !out->timings.empty());
  if (out && !out->timings.empty()) {
    const LibertyTable& table = out->timings[0].cell_rise;
    CHECK(!table.empty() && std::fabs(table.lookup(9.0, 5.0) - 218.0) < 1e-6);
  }
}

void check_functions() {
  LibertyExpr expression = parse_liberty_function("A ^ B * C + !D'", "test");
  std::unordered_map<std::string, bool> values{{"A", true}, {"B", true}, {"C", false}, {"D", false}};
  // (A^B)*C + D = (0)*0 + 0 = 0
  CHECK(!expression.evaluate(values));
  values["C"] = true;
  values["A"] = false;
  CHECK(expression.evaluate(values));
  LibertyExpr juxtaposed = parse_liberty_function("(A B) + C'", "test");
  CHECK(juxtaposed.evaluate({{"A", true}, {"B", true}, {"C", true}}));
  CHECK(!juxtaposed.evaluate({{"A", true}, {"B", false}, {"C", true}}));
  bool thrown = false;
  try {
    parse_liberty_function("A + (B", "test");
  } catch (const InputError&) {
    thrown = true;
  }
  CHECK(thrown);
}

const char* small_netlist = R"(
// comment
module top (clk, d, q, \bus_out[1] , \bus_out[0] , y);
  input clk;
  input [3:0] d;
  output q;
  output \bus_out[1] ;
  output \bus_out[0] ;
  output [1:0] y;
  wire [3:0] d;
  wire \u1/n5 ;
  wire n7;
  wire [1:0] y;
  NAND2xp5_ASAP7_75t_R \u1/g1  (.A(d[0]), .B(d[1]), .Y(\u1/n5 ));
  INVx1_ASAP7_75t_R g2 (.A(\u1/n5 ), .Y(n7));
  DFFHQNx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(clk), .D(n7), .QN(q));
  AND2x2_ASAP7_75t_R g3 (.A(1'b1), .B(d[3]), .Y(y[1]));
  TIELOx1_ASAP7_75t_R tie (.L());
  assign \bus_out[1]  = n7;
  assign { \bus_out[0] , y[0] } = { d[2], 1'b0 };
endmodule
)";

void check_verilog(const LibertySet& liberty) {
  Netlist netlist = parse_verilog(small_netlist, "small.v");
  netlist.bind(liberty);
  CHECK(netlist.module_name == "top");
  CHECK(netlist.ports.size() == 10);
  CHECK(netlist.find_port("d[2]") != no_id);
  CHECK(netlist.find_instance("u1/g1") != no_id);
  CHECK(netlist.find_instance("q_reg$_DFF_P_") != no_id);
  int n7 = netlist.find_net("n7");
  CHECK(n7 != no_id && netlist.find_net("bus_out[1]") == n7);
  CHECK(n7 != no_id && netlist.nets[n7].name == "n7");
  int bus0 = netlist.find_net("bus_out[0]");
  CHECK(bus0 != no_id && bus0 == netlist.find_net("d[2]"));
  int y0 = netlist.find_net("y[0]");
  CHECK(y0 != no_id && netlist.nets[y0].constant == 0);
  int pin = netlist.find_pin("g3/A");
  CHECK(pin != no_id && netlist.nets[netlist.pins[pin].net].constant == 1);
  int driver = netlist.driver(netlist.find_net("u1/n5"));
  CHECK(driver != no_id && netlist.pin_path(driver) == "u1/g1/Y");
  CHECK(netlist.loads(netlist.find_net("d[0]")).size() == 1);
  CHECK(netlist.find_pin("q_reg$_DFF_P_/QN") != no_id);
  CHECK(netlist.find_pin("tie/L") != no_id && netlist.pins[netlist.find_pin("tie/L")].net == no_id);
}

template <typename Function>
bool throws_input_error(Function function, const std::string& needle) {
  try {
    function();
  } catch (const InputError& error) {
    std::string message = error.what();
    if (message.find(needle) == std::string::npos) {
      std::cerr << "message \"" << message << "\" lacks \"" << needle << "\"\n";
      return false;
    }
    return true;
  }
  return false;
}

void check_errors(const LibertySet& liberty) {
  CHECK(throws_input_error([] { parse_verilog("module m (a);\n input a;\n BUF x (.A(a)\nendmodule\n", "bad.v"); },
                           "bad.v:4"));
  CHECK(throws_input_error([] { parse_verilog("module m (a);\n input a\n wire b;\nendmodule\n", "bad2.v"); },
                           "bad2.v:3"));
  CHECK(throws_input_error(
      [&] {
        Netlist netlist = parse_verilog("module m (a);\n input a;\n NOSUCHCELL u (.A(a));\nendmodule\n", "m.v");
        netlist.bind(liberty);
      },
      "NOSUCHCELL"));
  CHECK(throws_input_error(
      [&] {
        Netlist netlist = parse_verilog("module m (a);\n input a;\n INVx1_ASAP7_75t_R u (.Q(a));\nendmodule\n", "m.v");
        netlist.bind(liberty);
      },
      "pin Q"));
  CHECK(throws_input_error([] { parse_liberty("library (x) {\n cell (a) {\n area : 1;\n", "broken.lib"); },
                           "broken.lib"));
  CHECK(throws_input_error([] { read_liberty("/nonexistent/file.lib"); }, "cannot open"));
}

}  // namespace

int main() {
  LibertySet liberty;
  auto start = std::chrono::steady_clock::now();
  for (const std::string& path : logic_check::asap7_libraries()) liberty.read(path);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::cout << "ASAP7 Liberty read in " << seconds << " s\n";
  check_asap7(liberty);
  check_macro();
  check_functions();
  check_verilog(liberty);
  check_errors(liberty);
  return logic_check::finish("logic_readers");
}
