import json
import shutil
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "judge" / "compare"

ENDPOINTS = {"r1/D": (0.020, 0.010), "r2/D": (-0.005, 0.030), "out[0]": (0.100, 0.050)}


def write_run(folder, endpoints=ENDPOINTS, markers=(), slew_violators=(), opens=0, checks=None):
    folder.mkdir(parents=True)
    items = {"opens": f"{opens} of 120 signal nets open", "shorts": "0 shorts", "inside": "0 signal nets outside"}
    report = {"checks": {
        "routing": {"status": "pass" if not opens else "fail",
                    "items": [{"name": name, "status": "pass", "text": text} for name, text in items.items()]},
        "electrical": {"status": "pass", "items": [{"name": "port_buffers", "status": "pass", "text": "0 ports meet logic"}]},
        "slack": {"status": "pass", "items": []}}}
    for name, status in (checks or {}).items():
        report["checks"][name] = {"status": status, "items": [{"name": "all", "status": status, "text": ""}]}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "routing").mkdir()
    (folder / "routing" / "violations.txt").write_text("".join(f"{marker}\n" for marker in markers))
    for corner in ("slow", "fast"):
        scene = folder / "timing" / "func" / corner
        scene.mkdir(parents=True)
        rows = [f"slack\tmax\tsetup\t0\t{setup:.6f}\t{end}\tstart" for end, (setup, _) in endpoints.items()]
        rows += [f"slack\tmin\thold\t0\t{hold:.6f}\t{end}\tstart" for end, (_, hold) in endpoints.items()]
        (scene / "sta.tsv").write_text("\n".join(rows + ["end"]) + "\n")
        slew = "max slew\n\nPin Limit Slew Slack\n----\n"
        slew += "".join(f"{pin}    0.320000    0.400000   -0.080000 (VIOLATED)\n" for pin in slew_violators)
        (scene / "max_slew.rpt").write_text(slew)
        (scene / "max_capacitance.rpt").write_text("max capacitance\n\nu1/Y    23.040001    2.893573   20.146427 (MET)\n")
        (scene / "max_fanout.rpt").write_text("")


class Compare(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.band = self.folder / "band.tsv"
        self.band.write_text("# mode\tcorner\tcheck\twns_ns\ttns_ns\n" + "".join(
            f"func\t{corner}\t{check}\t0.004\t0.010\n" for corner in ("slow", "fast") for check in ("setup", "hold")))
        write_run(self.folder / "start")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_compare(self, *extra, patched="patched"):
        result = subprocess.run([str(COMPARE), "--start", str(self.folder / "start"), "--patched", str(self.folder / patched),
                                 "--band", str(self.band), *map(str, extra)], capture_output=True, text=True)
        return result.returncode, result.stdout

    def passed_checks(self):
        return {"equiv": "pass", "frozen": "pass", "placement": "pass"}

    def test_unchanged_layout_passes(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        code, out = self.run_compare()
        self.assertEqual(code, 0, out)
        self.assertNotIn("FAIL", out)
        self.assertEqual(out.count("PASS  endpoints/"), 4)

    def test_new_failing_endpoint_fails(self):
        worse = dict(ENDPOINTS, **{"r1/D": (0.020, -0.001)})
        write_run(self.folder / "patched", endpoints=worse, checks=self.passed_checks())
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  endpoints/hold/func/fast", out)
        self.assertIn("r1/D", out)

    def test_excused_endpoint_passes(self):
        worse = dict(ENDPOINTS, **{"r1/D": (-0.002, 0.010)})
        write_run(self.folder / "patched", endpoints=worse, checks=self.passed_checks())
        excused = self.folder / "excused.tsv"
        excused.write_text("".join(f"func\t{corner}\tsetup\tr1/D\tthe revised path misses the period\n" for corner in ("slow", "fast")))
        code, out = self.run_compare("--excused", excused)
        self.assertEqual(code, 0, out)
        self.assertIn("1 excused", out)

    def test_wns_outside_band_fails(self):
        worse = dict(ENDPOINTS, **{"r2/D": (-0.010, 0.030)})
        write_run(self.folder / "patched", endpoints=worse, checks=self.passed_checks())
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  wns/setup/func/slow", out)
        self.assertIn("PASS  endpoints/setup/func/slow", out)

    def test_missing_band_line_fails(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        self.band.write_text("func\tslow\tsetup\t0.004\t0.010\n")
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("cannot judge: the noise band has no line for func fast setup", out)

    def test_cut_off_timing_fails(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        facts = self.folder / "patched" / "timing" / "func" / "fast" / "sta.tsv"
        facts.write_text(facts.read_text().replace("end\n", ""))
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("is cut off", out)

    def test_missing_patched_run_fails(self):
        code, out = self.run_compare(patched="nowhere")
        self.assertEqual(code, 1)
        self.assertNotIn("PASS", out)

    def test_unreadable_electrical_report_fails(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        (self.folder / "patched" / "timing" / "func" / "slow" / "max_fanout.rpt").write_text("u1/Y 12 oops\n")
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("cannot read", out)

    def test_new_marker_and_violator_fail(self):
        write_run(self.folder / "patched", markers=["Metal Spacing/M2: n1 and n2 at 1.000 2.000 um"],
                  slew_violators=["u7/A"], checks=self.passed_checks())
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  drc", out)
        self.assertIn("FAIL  electrical/func/slow", out)

    def test_new_open_fails(self):
        write_run(self.folder / "patched", opens=1, checks=self.passed_checks())
        code, out = self.run_compare()
        self.assertIn("FAIL  routing/opens", out)

    def test_failed_equiv_fails(self):
        write_run(self.folder / "patched", checks=dict(self.passed_checks(), equiv="fail"))
        code, out = self.run_compare()
        self.assertEqual(code, 1)
        self.assertIn("FAIL  equiv", out)

    def cell_inputs(self, total, operations=True, proved="equal"):
        changes = self.folder / "changes.txt"
        body = ["celje-eco-changes 1", "block top"] + (["use_spare P1 s1 INVx1", "connect P1 s1/A n1"] if operations else [])
        changes.write_text("\n".join(body + ["end 00"]) + "\n")
        report = self.folder / "report.txt"
        report.write_text(f"celje-eco-report 1\ncells spare 1 reclaimed 0 new 0 total {total} logic {total} timing 0\n")
        baseline = self.folder / "baseline.tsv"
        baseline.write_text(f"top\tflip\t28\t2\t30\t28\t{proved}\n")
        return "--changes", changes, "--report", report, "--baseline", baseline, "--change", "flip"

    def test_cell_bar(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        code, out = self.run_compare(*self.cell_inputs(15))
        self.assertEqual(code, 0, out)
        code, out = self.run_compare(*self.cell_inputs(16))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  cells ", out)

    def test_empty_change_list_fails(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        code, out = self.run_compare(*self.cell_inputs(0, operations=False))
        self.assertEqual(code, 1)
        self.assertIn("FAIL  changes", out)

    def test_unproved_baseline_fails(self):
        write_run(self.folder / "patched", checks=self.passed_checks())
        code, out = self.run_compare(*self.cell_inputs(5, proved="differs"))
        self.assertEqual(code, 1)
        self.assertIn("not proved equal", out)


class Band(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        write_run(self.folder / "start")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def band(self, *reruns):
        return subprocess.run([str(ROOT / "scripts" / "judge" / "band"), str(self.folder / "start"), *map(str, reruns)],
                              capture_output=True, text=True)

    def test_largest_deviation_of_the_reruns(self):
        write_run(self.folder / "one", endpoints=dict(ENDPOINTS, **{"r2/D": (-0.008, 0.030)}))
        write_run(self.folder / "two", endpoints=dict(ENDPOINTS, **{"r2/D": (-0.002, 0.030)}))
        result = self.band(self.folder / "one", self.folder / "two")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("func\tslow\tsetup\t0.003000\t0.003000", result.stdout)
        self.assertIn("func\tfast\thold\t0.000000\t0.000000", result.stdout)

    def test_missing_rerun_fails(self):
        result = self.band(self.folder / "nowhere")
        self.assertEqual(result.returncode, 1)
        self.assertEqual(result.stdout, "")


if __name__ == "__main__":
    unittest.main()
