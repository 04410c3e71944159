#include <iostream>
#include <set>
#include <sstream>

#include "liberty.h"
#include "logic_check.h"
#include "netlist.h"
#include "patch_compute.h"

using namespace eco;

namespace {

const LibertySet* liberty_set = nullptr;

struct Outcome {
  PatchSet patches;
  std::vector<TargetInfo> targets;
  int paired = 0;
  int cells = 0;      // patch cells (AIG is not counted; cells come from the log)
  int rewires = 0;
  int outputs = 0;
  std::string log;
  std::string error;
};

// Replaces short cell names with the ASAP7 RVT ones
std::string expand(const std::string& text) {
  std::string out;
  std::istringstream stream(text);
  std::string line;
  while (std::getline(stream, line)) {
    size_t first = line.find_first_not_of(' ');
    if (first != std::string::npos) {
      size_t end = line.find(' ', first);
      std::string word = line.substr(first, end - first);
      static const std::set<std::string> cells = {"AND2x2", "OR2x2", "XOR2xp5", "XNOR2xp5", "INVx1", "BUFx2",
                                                  "DFFHQNx1", "AO22x1", "HB1xp67", "NAND2xp5", "NOR2xp33",
                                                  "TIELOx1", "TIEHIx1", "ICGx1", "AND3x1"};
      if (cells.count(word)) line = line.substr(0, first) + word + "_ASAP7_75t_R" + line.substr(end);
    }
    out += line + "\n";
  }
  return out;
}

Outcome run(const std::string& block_text, const std::string& revised_text, LogicOptions options = {}) {
  Outcome outcome;
  std::ostringstream log;
  options.log = &log;
  Netlist block = parse_verilog(expand(block_text), "block.v");
  Netlist revised = parse_verilog(expand(revised_text), "revised.v");
  block.bind(*liberty_set);
  revised.bind(*liberty_set);
  try {
    LogicSession session(block, revised, *liberty_set, options);
    session.match();
    outcome.targets = session.targets();
    outcome.paired = session.paired_registers();
    outcome.patches = session.compute_patch();
    const Netlist& patched = session.patched_netlist();
    outcome.cells = static_cast<int>(patched.instances.size() - block.instances.size());
    for (const Patch& patch : outcome.patches.patches) {
      outcome.rewires += static_cast<int>(patch.rewires.size());
      outcome.outputs += static_cast<int>(patch.outputs.size());
    }
  } catch (const InputError& error) {
    outcome.error = error.what();
  }
  outcome.log = log.str();
  return outcome;
}

int count_kind(const Outcome& outcome, const std::string& kind) {
  int count = 0;
  for (const TargetInfo& target : outcome.targets) count += target.kind == kind;
  return count;
}

bool has_target(const Outcome& outcome, const std::string& name) {
  for (const TargetInfo& target : outcome.targets)
    if (target.name == name) return true;
  return false;
}

void show(const char* name, const Outcome& outcome) {
  std::cout << "---- " << name << ": " << outcome.targets.size() << " targets, " << outcome.paired
            << " paired, " << outcome.cells << " cells, " << outcome.rewires << " rewires, " << outcome.outputs
            << " outputs" << (outcome.error.empty() ? "" : ", error: " + outcome.error) << "\n"
            << outcome.log;
}

// THREE-STAGE PIPELINE
const char* pipeline_block = R"(
module top (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output y;
  AND2x2 g0 (.A(a[0]), .B(b[0]), .Y(n0));
  AND2x2 g1 (.A(a[1]), .B(b[1]), .Y(n1));
  DFFHQNx1 \s1_reg[0]  (.CLK(clk), .D(n0), .QN(q0n));
  DFFHQNx1 \s1_reg[1]  (.CLK(clk), .D(n1), .QN(q1n));
  XOR2xp5 g2 (.A(q0n), .B(q1n), .Y(n2));
  DFFHQNx1 s2_reg (.CLK(clk), .D(n2), .QN(q2n));
  INVx1 g3 (.A(q2n), .Y(n3));
  DFFHQNx1 s3_reg (.CLK(clk), .D(n3), .QN(yn));
  INVx1 g4 (.A(yn), .Y(y));
endmodule
)";

// Stage 1 bit 0 becomes an OR; names as Yosys writes them
const char* pipeline_revised = R"(
module top (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output y;
  OR2x2 _1_ (.A(a[0]), .B(b[0]), .Y(_n0_));
  AND2x2 _2_ (.A(a[1]), .B(b[1]), .Y(_n1_));
  DFFHQNx1 \s1[0]$_DFF_P_  (.CLK(clk), .D(_n0_), .QN(_q0_));
  DFFHQNx1 \s1[1]$_DFF_P_  (.CLK(clk), .D(_n1_), .QN(_q1_));
  XOR2xp5 _3_ (.A(_q0_), .B(_q1_), .Y(_n2_));
  DFFHQNx1 \s2$_DFF_P_  (.CLK(clk), .D(_n2_), .QN(_q2_));
  INVx1 _4_ (.A(_q2_), .Y(_n3_));
  DFFHQNx1 \s3$_DFF_P_  (.CLK(clk), .D(_n3_), .QN(_q3_));
  INVx1 _5_ (.A(_q3_), .Y(y));
endmodule
)";

void test_pipeline() {
  Outcome outcome = run(pipeline_block, pipeline_revised);
  show("pipeline", outcome);
  CHECK(outcome.error.empty());
  CHECK(outcome.paired == 4);
  CHECK(count_kind(outcome, "changed") == 1);
  CHECK(has_target(outcome, "s1[0]$_DFF_P_"));
  CHECK(count_kind(outcome, "new") == 0 && count_kind(outcome, "dead") == 0);
  CHECK(outcome.cells == 1);
}

// Registers renamed beyond the name rules pair by signature
const char* renamed_revised = R"(
module top (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output y;
  AND2x2 _1_ (.A(a[0]), .B(b[0]), .Y(_n0_));
  AND2x2 _2_ (.A(a[1]), .B(b[1]), .Y(_n1_));
  DFFHQNx1 _10_ (.CLK(clk), .D(_n0_), .QN(_q0_));
  DFFHQNx1 _11_ (.CLK(clk), .D(_n1_), .QN(_q1_));
  XNOR2xp5 _3_ (.A(_q0_), .B(_q1_), .Y(_n2_));
  DFFHQNx1 _12_ (.CLK(clk), .D(_n2_), .QN(_q2_));
  DFFHQNx1 _13_ (.CLK(clk), .D(_q2_), .QN(_q3_));
  INVx1 _5_ (.A(_q3_), .Y(y));
endmodule
)";

void test_renamed() {
  Outcome outcome = run(pipeline_block, renamed_revised);
  show("renamed", outcome);
  CHECK(outcome.error.empty());
  CHECK(outcome.paired == 4);
  CHECK(outcome.targets.empty());
  CHECK(outcome.patches.patches.empty());
}

// INVERTED ENABLE ON A HOLD REGISTER
std::string hold_register(bool revised) {
  std::ostringstream text;
  text << "module top (clk, en, d, q, count);\n  input clk;\n  input en;\n  input [63:0] d;\n  output [63:0] q;\n"
       << "  output [1:0] count;\n";
  text << "  INVx1 ginv (.A(en), .Y(en_n));\n";
  for (int bit = 0; bit < 64; bit++) {
    // Block: q <= en ? d : q. Revision: q <= en ? q : d
    if (!revised)
      text << "  AO22x1 m" << bit << " (.A1(en), .A2(d[" << bit << "]), .B1(en_n), .B2(q[" << bit << "]), .Y(nq"
           << bit << "));\n";
    else
      text << "  AO22x1 m" << bit << " (.A1(en_n), .A2(d[" << bit << "]), .B1(en), .B2(q[" << bit << "]), .Y(nq"
           << bit << "));\n";
    text << "  DFFHQNx1 \\hold_reg[" << bit << "]  (.CLK(clk), .D(nq" << bit << "), .QN(qn" << bit << "));\n";
    text << "  INVx1 o" << bit << " (.A(qn" << bit << "), .Y(q[" << bit << "]));\n";
  }
  // A two-bit counter that counts while en is high, kept by the revision
  text << "  XOR2xp5 c0 (.A(en), .B(count[0]), .Y(c0n));\n";
  text << "  AND2x2 c1 (.A(en), .B(count[0]), .Y(carry));\n";
  text << "  XOR2xp5 c2 (.A(carry), .B(count[1]), .Y(c1n));\n";
  text << "  DFFHQNx1 \\count_reg[0]  (.CLK(clk), .D(c0n), .QN(k0));\n";
  text << "  DFFHQNx1 \\count_reg[1]  (.CLK(clk), .D(c1n), .QN(k1));\n";
  text << "  INVx1 k0i (.A(k0), .Y(count[0]));\n  INVx1 k1i (.A(k1), .Y(count[1]));\n";
  text << "endmodule\n";
  return text.str();
}

void test_inverted_enable() {
  Outcome outcome = run(hold_register(false), hold_register(true));
  show("inverted enable", outcome);
  CHECK(outcome.error.empty());
  CHECK(count_kind(outcome, "changed") == 64);
  CHECK(outcome.cells <= 2);
}

// A dont-touch net is neither tapped nor has its sinks moved
void test_dont_touch() {
  LogicOptions options;
  options.dont_touch_nets = {"en_n"};
  Outcome outcome = run(hold_register(false), hold_register(true), options);
  show("dont touch", outcome);
  CHECK(outcome.error.empty());
  bool touched = false;
  for (const Patch& patch : outcome.patches.patches) {
    for (const PatchInput& input : patch.inputs) touched = touched || input.net == "en_n";
    for (const PatchOutput& output : patch.outputs) touched = touched || output.net == "en_n";
    for (const PatchRewire& rewire : patch.rewires)
      touched = touched || rewire.from_net == "en_n" || rewire.to_net == "en_n";
  }
  CHECK(!touched);
}

// HOLD CHAIN IN FRONT OF THE TARGET
const char* chain_block = R"(
module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  XOR2xp5 g0 (.A(a), .B(b), .Y(n0));
  HB1xp67 h0 (.A(n0), .Y(n1));
  HB1xp67 h1 (.A(n1), .Y(n2));
  DFFHQNx1 r_reg (.CLK(clk), .D(n2), .QN(yn));
  INVx1 g1 (.A(yn), .Y(y));
endmodule
)";

const char* chain_revised = R"(
module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  AND2x2 g0 (.A(a), .B(b), .Y(n0));
  DFFHQNx1 r_reg (.CLK(clk), .D(n0), .QN(yn));
  INVx1 g1 (.A(yn), .Y(y));
endmodule
)";

void test_hold_chain() {
  Outcome outcome = run(chain_block, chain_revised);
  show("hold chain", outcome);
  CHECK(outcome.error.empty());
  CHECK(count_kind(outcome, "changed") == 1);
  bool at_chain_input = false;
  bool at_register = false;
  for (const Patch& patch : outcome.patches.patches) {
    for (const PatchOutput& output : patch.outputs)
      for (const std::string& sink : output.sinks) {
        at_chain_input = at_chain_input || sink == "h0/A";
        at_register = at_register || sink == "r_reg/D";
      }
    for (const PatchRewire& rewire : patch.rewires) {
      at_chain_input = at_chain_input || rewire.sink == "h0/A";
      at_register = at_register || rewire.sink == "r_reg/D";
    }
  }
  CHECK(at_chain_input);
  CHECK(!at_register);
  CHECK(outcome.cells == 1);
}

// NEW REGISTER
const char* new_register_revised = R"(
module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  XOR2xp5 g0 (.A(a), .B(b), .Y(n0));
  DFFHQNx1 r_reg (.CLK(clk), .D(n0), .QN(yn));
  DFFHQNx1 extra_reg (.CLK(clk), .D(yn), .QN(e));
  AND2x2 g1 (.A(yn), .B(e), .Y(y));
endmodule
)";

void test_new_register() {
  Outcome outcome = run(chain_block, new_register_revised);
  show("new register", outcome);
  CHECK(outcome.error.empty());
  CHECK(count_kind(outcome, "new") == 1);
  int registers = 0;
  for (const Patch& patch : outcome.patches.patches) registers += static_cast<int>(patch.registers.size());
  CHECK(registers == 1);
  CHECK(outcome.patches.pairings.size() == 1);
}

// REFUSED CHANGES
const char* clock_block = R"(
module top (clk, clk2, a, y);
  input clk;
  input clk2;
  input a;
  output y;
  DFFHQNx1 r_reg (.CLK(clk), .D(a), .QN(y));
endmodule
)";
const char* clock_revised = R"(
module top (clk, clk2, a, y);
  input clk;
  input clk2;
  input a;
  output y;
  DFFHQNx1 r_reg (.CLK(clk2), .D(a), .QN(y));
endmodule
)";
const char* port_revised = R"(
module top (clk, a, y, z);
  input clk;
  input a;
  output y;
  output z;
  DFFHQNx1 r_reg (.CLK(clk), .D(a), .QN(y));
  INVx1 g (.A(a), .Y(z));
endmodule
)";

// A one-bit bus port written y[0] by synthesis and y by the database
void test_one_bit_bus() {
  std::string revised = chain_revised;
  size_t at = revised.find("  output y;");
  revised.replace(at, 11, "  output [0:0] y;");
  at = revised.find(".Y(y)");
  revised.replace(at, 5, ".Y(y[0])");
  Outcome outcome = run(chain_block, revised);
  CHECK(outcome.error.empty());
  CHECK(count_kind(outcome, "changed") == 1);
}

void test_refused() {
  Outcome clock = run(clock_block, clock_revised);
  CHECK(clock.error.find("clock") != std::string::npos && clock.error.find("r_reg") != std::string::npos);
  Outcome port = run(clock_block, port_revised);
  CHECK(port.error.find("port list") != std::string::npos && port.error.find("clk2") != std::string::npos);
  std::cout << "clock: " << clock.error << "\nport: " << port.error << "\n";
}

// DETERMINISM
std::string describe(const PatchSet& patches) {
  std::ostringstream text;
  for (const Patch& patch : patches.patches) {
    text << patch.name << " inputs";
    for (const PatchInput& input : patch.inputs) text << " " << input.net << (input.complement ? "-" : "+");
    text << " ands";
    for (const auto& node : patch.aig.ands) text << " " << node.left << "," << node.right;
    for (const PatchOutput& output : patch.outputs) {
      text << " output " << output.net << " " << output.literal;
      for (const std::string& sink : output.sinks) text << " " << sink;
    }
    for (const PatchRewire& rewire : patch.rewires) text << " rewire " << rewire.sink << " " << rewire.to_net;
    for (const PatchRegister& reg : patch.registers)
      text << " register " << reg.revised_name << " " << reg.d_literal << " " << reg.clock_net;
    for (const std::string& cell : patch.dead_cells) text << " dead " << cell;
    text << "\n";
  }
  return text.str();
}

void test_determinism() {
  Outcome first = run(hold_register(false), hold_register(true));
  Outcome second = run(hold_register(false), hold_register(true));
  CHECK(!describe(first.patches).empty());
  CHECK(describe(first.patches) == describe(second.patches));
  Outcome third = run(chain_block, new_register_revised);
  Outcome fourth = run(chain_block, new_register_revised);
  CHECK(describe(third.patches) == describe(fourth.patches));
  // A different seed still proves, whatever patch it finds
  LogicOptions options;
  options.seed = 7;
  Outcome seeded = run(hold_register(false), hold_register(true), options);
  CHECK(seeded.error.empty());
}

}  // namespace

int main() {
  LibertySet liberty;
  for (const std::string& path : logic_check::asap7_libraries()) liberty.read(path);
  liberty_set = &liberty;
  test_pipeline();
  test_renamed();
  test_inverted_enable();
  test_dont_touch();
  test_hold_chain();
  test_new_register();
  test_one_bit_bus();
  test_refused();
  test_determinism();
  return logic_check::finish("logic_patch");
}
