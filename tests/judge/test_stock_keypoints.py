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


class StockKeyPoints(unittest.TestCase):
    def compare(self, revised, *extra, start="stock_start.v"):
        out = tempfile.mkdtemp()
        result = subprocess.run([str(ROOT / "scripts/baseline/stock_keypoints"), "--start", str(CASES / start),
                                 "--revised", str(CASES / revised), "--top", "pair", "--liberty", *map(str, LIBERTY),
                                 "--out", out, *extra], capture_output=True, text=True)
        points = (Path(out) / "keypoints.tsv").read_text() if (Path(out) / "keypoints.tsv").exists() else ""
        pairs = (Path(out) / "pairs.tsv").read_text() if (Path(out) / "pairs.tsv").exists() else ""
        return result.returncode, result.stdout + result.stderr, points, pairs

    def test_renamed_pointer_bit_pairs_in_its_scope(self):
        code, out, points, pairs = self.compare("stock_same.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "")
        self.assertIn("ptr.gray[1]$_DFF_P_ ptr.binary[1]$_DFF_P_ same\n", pairs)
        self.assertIn("r1$_DFF_P_ r1$_DFFE_PP_ same\n", pairs)

    def test_changed_register_alone_differs(self):
        # r1 reads r0 with the same function, so it stays equal
        code, out, points, _ = self.compare("stock_changed.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed r0$_DFF_P_\n")

    def test_unpaired_pointer_bit_spreads_until_mapped(self):
        code, out, points, _ = self.compare("stock_ambiguous.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed r3$_DFF_P_\nnew ptr.binary[1]$_DFF_P_\nnew ptr.extra$_DFF_P_\ndead ptr.gray[1]$_DFF_P_\n")
        code, out, points, _ = self.compare("stock_ambiguous.v", "--map", str(CASES / "stock_ambiguous.map"))
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "new ptr.extra$_DFF_P_\n")

    def test_register_behind_a_changed_output_port_differs(self):
        # r0 reads the port net y, so it must see the revised y and not the start's
        code, out, points, _ = self.compare("stock_port_changed.v", start="stock_port_start.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed r0$_DFF_P_\nchanged y\n")

    def test_lone_registers_cleared_alike_pair(self):
        code, out, points, pairs = self.compare("stock_reset_same.v", start="stock_reset_start.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "")
        self.assertEqual(pairs, "ctl.gray[1]$_DFF_PN0_ ctl.binary[1]$_DFF_PN0_ same\nr0$_DFF_P_ r0$_DFF_P_ same\n")

    def test_lone_registers_tied_alike_by_cell_and_literal_pair(self):
        code, out, points, pairs = self.compare("stock_reset_literal.v", start="stock_reset_start.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "")
        self.assertEqual(pairs, "ctl.gray[1]$_DFF_PN0_ ctl.binary[1]$_DFF_PN0_ same\nr0$_DFF_P_ r0$_DFF_P_ same\n")

    def test_lone_register_set_at_reset_stays_unpaired(self):
        # z reads the lone register, whose reset value differs
        code, out, points, pairs = self.compare("stock_reset_same.v", start="stock_reset_set_start.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed z\nnew ctl.binary[1]$_DFF_PN0_\ndead ctl.gray[1]$_DFF_PN1_\n")
        self.assertEqual(pairs, "r0$_DFF_P_ r0$_DFF_P_ same\n")

    def test_lone_register_set_at_reset_by_literal_ties_stays_unpaired(self):
        code, out, points, pairs = self.compare("stock_reset_literal.v", start="stock_reset_set_literal.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed z\nnew ctl.binary[1]$_DFF_PN0_\ndead ctl.gray[1]$_DFF_PN1_\n")
        self.assertEqual(pairs, "r0$_DFF_P_ r0$_DFF_P_ same\n")

    def test_lone_register_with_set_pin_on_a_net_stays_unpaired(self):
        # SETN is tied high in the start and driven by set_n in the revision
        code, out, points, pairs = self.compare("stock_reset_driven.v", start="stock_reset_start.v")
        self.assertEqual(code, 0, out)
        self.assertEqual(points, "changed z\nnew ctl.binary[1]$_DFFSR_PNN_\ndead ctl.gray[1]$_DFF_PN0_\n")
        self.assertEqual(pairs, "r0$_DFF_P_ r0$_DFF_P_ same\n")

    def test_opposite_flop_phase_is_refused(self):
        code, out, points, _ = self.compare("keypoints_changed.v", start="keypoints_gold.v")
        self.assertEqual(code, 2, out)
        self.assertIn("another variable or phase", out)
        self.assertEqual(points, "")

    def test_map_of_missing_register_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".map", delete=False) as handle:
            handle.write("ptr.gray[9]$_DFF_P_ ptr.binary[1]$_DFF_P_\n")
        code, out, points, _ = self.compare("stock_same.v", "--map", handle.name)
        self.assertEqual(code, 2, out)
        self.assertEqual(points, "")


if __name__ == "__main__":
    unittest.main()
