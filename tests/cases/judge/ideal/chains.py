#!/usr/bin/env python3
import sys

LONG_STAGES = 48
SHORT_STAGES = 14
WIDE_FANOUT = 96

# A long NAND2 chain that no cell of the library fits in the period, a short
# inverter chain that misses it only with the slow cells drawn here, and a
# flop that drives 96 inverters, one of which leads to a flop that misses the
# period unless that net is buffered.
long_nets = [f"long_{stage}" for stage in range(1, LONG_STAGES + 1)]
short_nets = [f"short_{stage}" for stage in range(1, SHORT_STAGES + 1)]
wide_nets = [f"wide_{sink}" for sink in range(1, WIDE_FANOUT + 1)]
lines = [
    "module chains (clk, d, long_q, short_q, wide_q);",
    "  input clk, d;",
    "  output long_q, short_q, wide_q;",
    "  wire long_launch, short_launch, wide_launch, long_state, short_state, wide_state;",
    f"  wire {', '.join(long_nets + short_nets + wide_nets)};",
    "",
]

previous = "long_launch"
lines.append("  DFFHQNx1_ASAP7_75t_R long_source (.CLK(clk), .D(d), .QN(long_launch));")
for stage, net in enumerate(long_nets, 1):
    lines.append(f"  NAND2xp33_ASAP7_75t_R long_gate_{stage} (.A({previous}), .B(long_launch), .Y({net}));")
    previous = net
lines.append(f"  DFFHQNx1_ASAP7_75t_R long_end (.CLK(clk), .D({previous}), .QN(long_state));")

previous = "short_launch"
lines.append("  DFFHQNx1_ASAP7_75t_R short_source (.CLK(clk), .D(d), .QN(short_launch));")
for stage, net in enumerate(short_nets, 1):
    lines.append(f"  INVxp33_ASAP7_75t_R short_gate_{stage} (.A({previous}), .Y({net}));")
    previous = net
lines.append(f"  DFFHQNx1_ASAP7_75t_R short_end (.CLK(clk), .D({previous}), .QN(short_state));")

lines.append("  DFFHQNx1_ASAP7_75t_R wide_source (.CLK(clk), .D(d), .QN(wide_launch));")
for sink, net in enumerate(wide_nets, 1):
    lines.append(f"  INVx1_ASAP7_75t_R wide_sink_{sink} (.A(wide_launch), .Y({net}));")
lines.append("  DFFHQNx1_ASAP7_75t_R wide_end (.CLK(clk), .D(wide_1), .QN(wide_state));")

lines += [
    "  BUFx2_ASAP7_75t_R long_out (.A(long_state), .Y(long_q));",
    "  BUFx2_ASAP7_75t_R short_out (.A(short_state), .Y(short_q));",
    "  BUFx2_ASAP7_75t_R wide_out (.A(wide_state), .Y(wide_q));",
    "endmodule",
]
sys.stdout.write("\n".join(lines) + "\n")
