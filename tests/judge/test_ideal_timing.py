import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "judge" / "ideal"
IDEAL_TIMING = ROOT / "scripts" / "judge" / "ideal_timing"
EXCUSE = ROOT / "scripts" / "judge" / "excuse"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.{suffix}"
           for flavour in ("RVT", "LVT", "SLVT")
           for group, date, suffix in (("INVBUF", "220122", "lib.gz"), ("SIMPLE", "211120", "lib.gz"), ("SEQ", "220123", "lib"))]
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"


def block_file(folder, libraries=LIBERTY, sdc=CASE / "chains.sdc"):
    path = folder / "block.cfg"
    path.write_text(f"block chains\ncorner slow {' '.join(map(str, libraries))}\ncorner fast {' '.join(map(str, libraries))}\n"
                    f"setup_corner slow\nmode func {sdc}\nworkdir {ROOT}\n")
    return path


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            mode, end, slack, verdict, *_ = line.split("\t")
            slacks[mode, end] = (float(slack), verdict)
    return slacks


class IdealTiming(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.netlist = self.folder / "chains.v"
        self.netlist.write_text(subprocess.run([sys.executable, str(CASE / "chains.py")], capture_output=True, text=True,
                                               check=True).stdout)
        self.endpoints = self.folder / "endpoints.txt"
        self.endpoints.write_text("long_end/D\nshort_end/D\nwide_end/D\n")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def ideal(self, block=None, endpoints=None):
        out = self.folder / "ideal.tsv"
        result = subprocess.run([str(IDEAL_TIMING), "--netlist", str(self.netlist), "--block", str(block or block_file(self.folder)),
                                 "--endpoints", str(endpoints or self.endpoints), "--dont-use", DONT_USE, "--out", str(out)],
                                capture_output=True, text=True, timeout=120)
        return result.returncode, result.stdout + result.stderr, out

    def test_long_chain_is_excused_and_the_others_are_not(self):
        code, log, out = self.ideal()
        self.assertEqual(code, 0, log)
        slacks = read_slacks(out)
        self.assertEqual(set(slacks), {("func", "long_end/D"), ("func", "short_end/D"), ("func", "wide_end/D")})
        long_slack, long_verdict = slacks["func", "long_end/D"]
        self.assertLess(long_slack, 0)
        self.assertEqual(long_verdict, "excused")
        for end in ("short_end/D", "wide_end/D"):
            slack, verdict = slacks["func", end]
            self.assertGreater(slack, 0, end)
            self.assertEqual(verdict, "not", end)

    def test_short_and_wide_paths_fail_as_drawn(self):
        script = self.folder / "stock.tcl"
        script.write_text("".join(f"read_liberty {lib}\n" for lib in LIBERTY) + f"read_verilog {self.netlist}\nlink_design chains\n"
                          f"read_sdc {CASE / 'chains.sdc'}\n"
                          "foreach end {long_end/D short_end/D wide_end/D} {\n"
                          "  set path [lindex [sta::find_timing_paths -path_delay max -to [get_pins $end]] 0]\n"
                          "  puts \"slack $end [expr {[$path slack] * 1e9}]\"\n}\n")
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True, timeout=60)
        slacks = {words[1]: float(words[2]) for words in (line.split() for line in result.stdout.splitlines()) if words[:1] == ["slack"]}
        self.assertEqual(set(slacks), {"long_end/D", "short_end/D", "wide_end/D"}, result.stdout + result.stderr)
        self.assertLess(slacks["short_end/D"], 0)
        self.assertLess(slacks["wide_end/D"], 0)

    def test_missing_liberty_fails(self):
        code, log, out = self.ideal(block=block_file(self.folder, [LIBRARY / "asap7sc7p5t_SIMPLE_RVT_SS_missing.lib"] + LIBERTY))
        self.assertNotEqual(code, 0)
        self.assertIn("missing", log)
        self.assertFalse(out.exists())

    def test_unknown_endpoint_fails(self):
        self.endpoints.write_text("long_end/D\nno_such_flop/D\n")
        code, log, out = self.ideal()
        self.assertNotEqual(code, 0)
        self.assertIn("no_such_flop/D", log)
        self.assertFalse(out.exists())

    def test_sdc_error_fails(self):
        sdc = self.folder / "broken.sdc"
        sdc.write_text((CASE / "chains.sdc").read_text() + "set_input_delay 0 -clock no_such_clock [get_ports d]\n")
        code, log, out = self.ideal(block=block_file(self.folder, sdc=sdc))
        self.assertNotEqual(code, 0)
        self.assertIn("SDC error", log)
        self.assertFalse(out.exists())

    def test_sdc_without_derate_fails(self):
        sdc = self.folder / "underated.sdc"
        sdc.write_text("".join(line + "\n" for line in (CASE / "chains.sdc").read_text().splitlines() if "derate" not in line))
        code, log, out = self.ideal(block=block_file(self.folder, sdc=sdc))
        self.assertNotEqual(code, 0)
        self.assertIn("derate", log)


def signoff_run(folder, slacks, libraries=LIBERTY):
    """A signoff output folder with one func scene at each corner, SS being the slow one."""
    for corner, role in (("SS", "slow"), ("FF", "fast")):
        scene = folder / "timing" / "func" / corner
        scene.mkdir(parents=True)
        libs = " ".join(f'"{lib}"' for lib in libraries)
        (scene / "sta.tcl").write_text(f"set ::so::libs [list {libs}]\nset ::so::vars [list \"SIGNOFF_CORNER\" \"{corner}\" "
                                       f"\"SIGNOFF_ROLE\" \"{role}\" \"SIGNOFF_MODE\" \"func\"]\n")
        rows = [f"slack\tmax\tsetup\t0\t{slack:.6f}\t{end}\tsource/CLK" for end, slack in slacks.items()]
        (scene / "sta.tsv").write_text("\n".join(rows + ["end"]) + "\n")


class Excuse(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.netlist = self.folder / "chains.v"
        self.netlist.write_text(subprocess.run([sys.executable, str(CASE / "chains.py")], capture_output=True, text=True,
                                               check=True).stdout)
        signoff_run(self.folder / "start", {"long_end/D": 0.010, "short_end/D": 0.020, "spare_3/D": 0.050})
        # spare_3 stands for the revised short_end, as a change list records it.
        self.changes = self.folder / "changes.eco"
        self.changes.write_text("celje-eco-changes 1\nregister P1 spare_3 short_end +\nend 0\n")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def excuse(self, libraries=LIBERTY):
        out = self.folder / "excuse"
        result = subprocess.run([str(EXCUSE), "--start", str(self.folder / "start"), "--patched", str(self.folder / "patched"),
                                 "--netlist", str(self.netlist), "--block", str(block_file(self.folder, libraries)),
                                 "--pairing", str(self.changes), "--dont-use", DONT_USE, "--out", str(out)],
                                capture_output=True, text=True, timeout=120)
        return result.returncode, result.stdout + result.stderr, out / "excused.tsv"

    def test_only_the_long_chain_is_excused(self):
        signoff_run(self.folder / "patched", {"long_end/D": -0.030, "short_end/D": 0.020, "spare_3/D": -0.004})
        code, log, excused = self.excuse()
        self.assertEqual(code, 0, log)
        self.assertIn("PASS  excused", log)
        rows = [line.split("\t") for line in excused.read_text().splitlines() if not line.startswith("#")]
        self.assertEqual([row[:4] for row in rows], [["func", "SS", "setup", "long_end/D"]], log)
        self.assertIn("1 of 2 new failing setup endpoints at SS", log)

    def test_no_new_failure_times_nothing(self):
        signoff_run(self.folder / "patched", {"long_end/D": 0.005, "short_end/D": 0.020, "spare_3/D": 0.050})
        code, log, excused = self.excuse()
        self.assertEqual(code, 0, log)
        self.assertIn("no new failing setup endpoint at SS", log)
        self.assertFalse((self.folder / "excuse" / "ideal.tsv").exists())

    def test_other_libraries_than_signoff_fail(self):
        signoff_run(self.folder / "patched", {"long_end/D": -0.030, "short_end/D": 0.020, "spare_3/D": 0.050})
        code, log, excused = self.excuse(libraries=LIBERTY[:-1])
        self.assertEqual(code, 1, log)
        self.assertIn("FAIL  excused", log)
        self.assertFalse(excused.exists())

    def test_failed_ideal_timing_excuses_nothing(self):
        signoff_run(self.folder / "patched", {"long_end/D": -0.030, "short_end/D": 0.020, "spare_3/D": 0.050})
        self.netlist.write_text(self.netlist.read_text().replace("NAND2xp33_ASAP7_75t_R long_gate_7 ", "NO_SUCH_CELL long_gate_7 "))
        code, log, excused = self.excuse()
        self.assertEqual(code, 1, log)
        self.assertIn("ideal timing failed", log)
        self.assertFalse(excused.exists())


if __name__ == "__main__":
    unittest.main()
