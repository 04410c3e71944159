import importlib.util
import os
import shutil
import subprocess
import tempfile
import unittest
from importlib.machinery import SourceFileLoader
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "judge"
SCRIPT = ROOT / "scripts" / "baseline" / "baseline"
ENGINE = Path(os.environ.get("ECO_ENGINE", ROOT / "build" / "engine" / "eco_engine"))
LIBRARY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY / name for name in ("asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                       "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                                       "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
START, REVISED = CASES / "points_start.v", CASES / "points_revised.v"
REGISTER = "DFFHQNx1_ASAP7_75t_R"


def load_script():
    loader = SourceFileLoader("baseline", str(SCRIPT))
    module = importlib.util.module_from_spec(importlib.util.spec_from_loader("baseline", loader))
    loader.exec_module(module)
    return module


baseline = load_script()
_cells = {}


def liberty_cells():
    if not _cells:
        _cells.update(baseline.scan_liberty(LIBERTY))
    return _cells


def fake_engine(folder, body):
    path = folder / "fake_engine"
    path.write_text("#!/bin/sh\n" + body)
    path.chmod(0o755)
    return str(path)


class BaselinePoint(unittest.TestCase):
    names = {"data_q[3]$_DFFE_PN0P_": "data_q[3]$reg", "_123_": "state_n$reg", "u1": "u1", "ram0": "ram0"}

    def test_register_becomes_its_cut_data_pin(self):
        self.assertEqual(baseline.baseline_point("data_q[3]$_DFFE_PN0P_", self.names), "data_q[3]$reg.cut.D")
        self.assertEqual(baseline.baseline_point("_123_", self.names), "state_n$reg.cut.D")

    def test_macro_pin(self):
        self.assertEqual(baseline.baseline_point("ram0/wd_in[3]", self.names), "ram0.wd_in[3]")
        self.assertEqual(baseline.baseline_point("core/ram1/ce_in", self.names), "core/ram1.ce_in")
        self.assertEqual(baseline.baseline_point("u1/A", {"u1": "renamed"}), "renamed.A")

    def test_output_port_bit_is_kept(self):
        self.assertEqual(baseline.baseline_point("out_im[3]", self.names), "out_im[3]")
        self.assertEqual(baseline.baseline_point("y", self.names), "y")


class NetlistNames(unittest.TestCase):
    def test_every_instance_is_normalised(self):
        names = baseline.netlist_names(START, liberty_cells())
        expected = {"u1": "u1", "data_q[3]$_DFFE_PN0P_": "data_q[3]$reg", "u2": "u2", "_123_": "state_n$reg", "u3": "u3",
                    "_124_": "count$reg", "_125_": "_125_", "u4": "u4", "u5": "u5"}
        # The instance pattern also takes the module header, which names no instance.
        self.assertEqual({name: new for name, new in names.items() if name != "points"}, expected)


class EngineCompare(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def test_engine_failure_raises_its_message(self):
        engine = fake_engine(self.folder, "echo 'eco_engine: netlist missing.v does not exist' >&2\nexit 2\n")
        with self.assertRaises(baseline.BaselineError) as caught:
            baseline.engine_compare(engine, START, REVISED, LIBERTY, self.folder / "out")
        self.assertIn("exit 2", str(caught.exception))
        self.assertIn("netlist missing.v does not exist", str(caught.exception))

    def test_unreadable_keypoint_line_raises(self):
        for line in ("renamed r1", "changed", "changed\tr1"):
            with self.subTest(line=line):
                engine = fake_engine(self.folder, 'while [ "$1" != --out ]; do shift; done\n'
                                                  f"printf 'changed r0\\n{line}\\n' > \"$2/keypoints.tsv\"\n")
                with self.assertRaises(baseline.BaselineError) as caught:
                    baseline.engine_compare(engine, START, REVISED, LIBERTY, self.folder / "out")
                self.assertIn("unreadable line", str(caught.exception))

    def test_changed_register_of_real_netlists(self):
        self.assertTrue(ENGINE.is_file(), f"no engine at {ENGINE}; build it with make engine")
        points = baseline.engine_compare(str(ENGINE), START, REVISED, LIBERTY, self.folder / "out")
        self.assertEqual(points, {"changed": ["data_q[3]$_DFFE_PN0P_"], "new": [], "dead": []})
        names = baseline.netlist_names(REVISED, liberty_cells())
        self.assertEqual([baseline.baseline_point(name, names) for name in points["changed"]], ["data_q[3]$reg.cut.D"])

    def test_same_netlists_give_no_key_point(self):
        self.assertTrue(ENGINE.is_file(), f"no engine at {ENGINE}; build it with make engine")
        points = baseline.engine_compare(str(ENGINE), START, START, LIBERTY, self.folder / "out")
        self.assertEqual(points, {"changed": [], "new": [], "dead": []})


class ConesRegisters(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = Path(tempfile.mkdtemp())
        cls.module = baseline.netlist_json(REVISED, "points", liberty_cells(), cls.folder)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def cones(self, registers):
        # The start names state_n$reg's register state_q_reg and keeps
        # data_q[3]$reg, but has a register of its own under that revised name too.
        start_names = {"data_q[3]$reg": ("data_q\\[3\\]$_DFFE_PN0P_", REGISTER), "state_q$reg": ("state_q_reg", REGISTER),
                       "u1": ("u1", "AND2x2_ASAP7_75t_R"), "count$reg": ("count_old_reg", REGISTER),
                       "count_q$reg": ("count_q_reg", REGISTER)}
        revised_names = baseline.original_names(REVISED, liberty_cells())
        return baseline.Cones(self.module, liberty_cells(), start_names, revised_names, registers)

    def test_paired_register_reads_as_its_start_register(self):
        cones = self.cones({"state_n$reg": "state_q$reg", "count$reg": "count_q$reg"})
        self.assertTrue(cones.exists("state_n$reg"))
        self.assertEqual(cones.start_names["state_n$reg"], ("state_q_reg", REGISTER))
        self.assertEqual(cones.start_names["count$reg"], ("count_q_reg", REGISTER))
        self.assertTrue(cones.exists("data_q[3]$reg"))
        self.assertEqual(cones.start_names["data_q[3]$reg"], ("data_q\\[3\\]$_DFFE_PN0P_", REGISTER))

        cones.sink("z")
        self.assertEqual(set(cones.new_cells), {"u3"})
        self.assertIn(("baseline_u3", "A", ("iterm", "state_q_reg", "QN")), cones.pins)

    def test_unpaired_register_keeps_its_own_name(self):
        cones = self.cones({})
        self.assertFalse(cones.exists("state_n$reg"))
        self.assertEqual(cones.start_names["count$reg"], ("count_old_reg", REGISTER))
        self.assertTrue(cones.exists("data_q[3]$reg"))

        cones.sink("z")
        self.assertEqual(set(cones.new_cells), {"u3", "state_n$reg"})
        self.assertNotIn("state_q_reg", {reference[1] for _, _, reference in cones.pins})

    def test_pair_with_unknown_start_register_is_ignored(self):
        cones = self.cones({"state_n$reg": "nowhere$reg"})
        self.assertFalse(cones.exists("state_n$reg"))


# A stand-in for the flow's make command: the script runs it as
# FLOW_MAKE RUN_SCRIPT=... RUN_LOG_NAME_STEM=... run, and it writes the record
# and netlists that place_repair.tcl would write.
class Unplaced(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.out = self.folder / "out"
        self.assertTrue(ENGINE.is_file(), f"no engine at {ENGINE}; build it with make engine")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_baseline(self, record, wait=0, seconds=None):
        flow = self.folder / "flow.sh"
        lines = "".join(f"printf '%s\\n' '{line}' >> \"$BASELINE_OUT/place_repair.txt\"\n" for line in record)
        # The cone netlist is the revision, so its proof is equal, and the
        # placed netlist is the start, so a proof of the wrong one differs.
        flow.write_text(f"{lines}cp {REVISED} \"$BASELINE_OUT/baseline_cone.v\"\ncp {START} \"$BASELINE_OUT/baseline.v\"\n"
                        + (f"sleep {wait}\n" if wait else ""))
        environment = dict(os.environ, **({"BASELINE_PLACE_SECONDS": str(seconds)} if seconds else {}))
        result = subprocess.run(["python3", str(SCRIPT), "--block", "points", "--change", "flip", "--odb", str(self.folder / "6_final.odb"),
                                 "--sdc", str(self.folder / "6_final.sdc"), "--start-netlist", str(START), "--revised", str(REVISED),
                                 "--top", "points", "--flow-make", f"sh {flow}", "--engine", str(ENGINE), "--out", str(self.out),
                                 "--liberty", *map(str, LIBERTY)], capture_output=True, text=True, env=environment, timeout=300)
        row = (self.out / "baseline.tsv").read_text() if (self.out / "baseline.tsv").exists() else ""
        return result.returncode, result.stdout + result.stderr, row.rstrip("\n").split("\t")

    def test_no_room_counts_the_cones_alone(self):
        code, log, row = self.run_baseline(["cone_netlist", "room\t10.0\t5.0", "placement\tno_room"])
        self.assertEqual(code, 0, log)
        block, change, cone_cells, repair, total, logic, proof, note = row
        self.assertEqual((block, change, cone_cells, repair, total, logic, proof), ("points", "flip", "1", "0", "1", "1", "equal"))
        self.assertIn("not placed", note)
        self.assertIn("10.0 um2", note)
        self.assertIn("5.0 um2", note)
        self.assertIn("the count is the cones alone", note)
        self.assertEqual((self.out / "targets.txt").read_text(), "data_q[3]$reg.cut.D\n")

    def test_legaliser_failure_counts_the_cones_alone(self):
        code, log, row = self.run_baseline(["cone_netlist", "room\t5.0\t10.0", "placement\tlegaliser_failed"])
        self.assertEqual(code, 0, log)
        block, change, cone_cells, repair, total, logic, proof, note = row
        self.assertEqual((block, change, cone_cells, repair, total, logic, proof), ("points", "flip", "1", "0", "1", "1", "equal"))
        self.assertIn("not placed", note)
        self.assertIn("the count is the cones alone", note)
        self.assertNotIn("exceed", note)

    def test_time_limit_counts_the_cones_alone(self):
        code, log, row = self.run_baseline(["cone_netlist"], wait=60, seconds=3)
        self.assertEqual(code, 0, log)
        self.assertEqual(row[2:7], ["1", "0", "1", "1", "equal"])
        self.assertIn("did not finish in 3 s", row[7])

    def test_no_cone_netlist_fails(self):
        code, log, row = self.run_baseline(["room\t10.0\t5.0", "placement\tno_room"])
        self.assertEqual(code, 2, log)
        self.assertIn("placement and repair did not finish", log)
        self.assertEqual(row, [""])

    def test_legaliser_failure_without_cone_netlist_fails(self):
        code, log, row = self.run_baseline(["room\t5.0\t10.0", "placement\tlegaliser_failed"])
        self.assertEqual(code, 2, log)
        self.assertIn("placement and repair did not finish", log)
        self.assertEqual(row, [""])

    def test_other_placement_word_fails(self):
        code, log, row = self.run_baseline(["cone_netlist", "room\t5.0\t10.0", "placement\tcrashed"])
        self.assertEqual(code, 2, log)
        self.assertIn("placement and repair did not finish", log)
        self.assertEqual(row, [""])

    def test_placed_run_without_done_fails(self):
        code, log, row = self.run_baseline(["cone_netlist", "room\t5.0\t10.0", "placement\tlegal"])
        self.assertEqual(code, 2, log)
        self.assertIn("placement and repair did not finish", log)
        self.assertEqual(row, [""])


if __name__ == "__main__":
    unittest.main()
