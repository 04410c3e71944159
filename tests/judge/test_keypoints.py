import os
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "judge"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY / name for name in ("asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                       "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                                       "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]


class KeyPoints(unittest.TestCase):
    def compare(self, gate, *extra):
        out = tempfile.mkdtemp()
        result = subprocess.run(["python3", str(ROOT / "scripts/baseline/keypoints.py"), "--gold", str(CASES / "keypoints_gold.v"),
                                 "--gate", str(CASES / gate), "--top", "pair", "--liberty", *map(str, LIBERTY), "--out", out, *extra],
                                capture_output=True, text=True)
        points = (Path(out) / "keypoints.tsv").read_text() if (Path(out) / "keypoints.tsv").exists() else ""
        return result.returncode, result.stdout + result.stderr, points

    def test_other_phase_and_structure_is_equal(self):
        code, out, points = self.compare("keypoints_same.v", "--prove")
        self.assertEqual(code, 0, out)
        self.assertIn("EQUAL", out)
        self.assertEqual(points, "")

    def test_changed_gate_gives_its_register(self):
        code, out, points = self.compare("keypoints_changed.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed\tr0$reg.cut.D\nchanged\tr2$reg.cut.D\n")
        code, out, _ = self.compare("keypoints_changed.v", "--prove")
        self.assertEqual(code, 1, out)

    def test_missing_netlist_fails(self):
        code, out, _ = self.compare("no_such_netlist.v")
        self.assertEqual(code, 2, out)


if __name__ == "__main__":
    unittest.main()
