import os
import re
import shlex
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/checks"
TCL = shlex.split(os.environ.get("CHECK_TCL", "openroad -no_init -no_splash -exit"))
LEFS = [f"{os.environ['FLOW_HOME']}/platforms/asap7/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in "L R SL".split()]


def run(command, **variables):
    result = subprocess.run(command, cwd=ROOT, env={**os.environ, **variables}, capture_output=True, text=True)
    verdicts = re.findall(r"^(?:PASS|FAIL) .*$", result.stdout, re.M)
    return result.returncode, verdicts[-1] if verdicts else ""


def edited(text, folder, name):
    path = Path(folder) / name
    path.write_text(text)
    return str(path)


class FanoutReport(unittest.TestCase):
    def test_seventeen_sinks_fail(self):
        status, verdict = run(TCL + ["scripts/fanout_report.tcl"], CHECK_DESIGN="cpr_tile",
                              CHECK_NETLISTS=str(CASES / "fanout_tile.v"))
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL fanout: 1 registers drive more than 16 sinks.*worst 17 sinks \(first_base\)")

    def test_sixteen_sinks_pass(self):
        text = (CASES / "fanout_tile.v").read_text()
        with tempfile.TemporaryDirectory() as folder:
            netlist = edited(re.sub(r"^.* g16 .*\n", "", text, flags=re.M), folder, "fanout_tile.v")
            status, verdict = run(TCL + ["scripts/fanout_report.tcl"], CHECK_DESIGN="cpr_tile", CHECK_NETLISTS=netlist)
        self.assertEqual(status, 0)
        self.assertRegex(verdict, r"^PASS fanout: cpr_tile: worst 16 sinks")


class TileGeometry(unittest.TestCase):
    def test_wide_channel_fails(self):
        status, verdict = run(TCL + ["scripts/tile_geometry.tcl"], CHECK_DEF=str(CASES / "channels.def"),
                              CHECK_LEFS=str(CASES / "cpr_tile_block.lef"), CHECK_OUTLINE="400 200")
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL geometry: 1 channels .* widest channel 15\.00 um")

    def test_moved_outline_fails(self):
        for outline, message in [("400 200.5", r"outline 400\.000 x 200\.000 um, frozen at 400\.000 x 200\.500 um"),
                                 ("", r"CHECK_OUTLINE gives no frozen width and height")]:
            with self.subTest(outline=outline):
                status, verdict = run(TCL + ["scripts/tile_geometry.tcl"], CHECK_DEF=str(CASES / "channels.def"),
                                      CHECK_LEFS=str(CASES / "cpr_tile_block.lef"), CHECK_OUTLINE=outline)
                self.assertNotEqual(status, 0)
                self.assertRegex(verdict, r"^FAIL geometry: .*" + message)

    def test_full_row_fails_and_lighter_row_passes(self):
        status, verdict = run(TCL + ["scripts/tile_geometry.tcl"], CHECK_DEF=str(CASES / "utilization.def"),
                              CHECK_OUTLINE="7.56 2.43")
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL geometry: cpr_tile utilization 66\.0%")
        text = (CASES / "utilization.def").read_text()
        text = re.sub(r"^\s*- cell(19|20|21) .*\n", "", text, flags=re.M).replace("COMPONENTS 22", "COMPONENTS 19")
        with tempfile.TemporaryDirectory() as folder:
            status, verdict = run(TCL + ["scripts/tile_geometry.tcl"], CHECK_DEF=edited(text, folder, "utilization.def"),
                                  CHECK_OUTLINE="7.56 2.43")
        self.assertEqual(status, 0)
        self.assertRegex(verdict, r"^PASS geometry: cpr_tile utilization 57\.0%")


class SlvtShare(unittest.TestCase):
    command = [sys.executable, "scripts/slvt_share.py"] + [argument for lef in LEFS for argument in ("--lef", lef)]

    def test_tile_over_limit_fails(self):
        status, verdict = run(self.command + [str(CASES / "slvt_top.def"), str(CASES / "slvt_tile.def")])
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL slvt: cpr_tile 33\.3% over 25%; cpr \(whole\) 25\.0% SLVT of 8 cells")

    def test_missing_def_fails(self):
        status, verdict = run(self.command + [str(CASES / "absent.def")])
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL slvt: cannot read .*absent\.def")


class TimingInputs(unittest.TestCase):
    def test_missing_parasitics_fail(self):
        for script in ["clock_report.tcl", "flat_timing.tcl", "stage_table.tcl"]:
            with self.subTest(script=script):
                status, verdict = run(TCL + [f"scripts/{script}"], CHECK_CORNER="slow", CHECK_DESIGN="cpr_tile",
                                      CHECK_NETLISTS=str(CASES / "fanout_tile.v"), CHECK_SDC="constraints/cpr_tile_func.sdc",
                                      CHECK_SPEF=str(CASES / "absent.spef"), CHECK_TABLE=os.devnull)
                self.assertNotEqual(status, 0)
                self.assertRegex(verdict, r"^FAIL .*: cannot read .*absent\.spef \(CHECK_SPEF\)")


class FlatTiming(unittest.TestCase):
    inputs = {"CHECK_CORNER": "slow", "CHECK_DESIGN": "flat_top", "CHECK_NETLISTS": str(CASES / "flat_top.v"),
              "CHECK_SDC": str(CASES / "flat_top.sdc"), "CHECK_SPEF": str(CASES / "flat_top.spef")}
    handoff = (CASES / "flat_top_func_slow.sdc").read_text()

    def check(self, handoff, **changes):
        with tempfile.TemporaryDirectory() as folder:
            variables = {**self.inputs, "CHECK_PORT_SDC": edited(handoff, folder, "flat_top_func_slow.sdc")}
            for name, (old, new) in changes.items():
                text = Path(variables[name]).read_text()
                self.assertIn(old, text)
                variables[name] = edited(text.replace(old, new), folder, Path(variables[name]).name)
            return run(TCL + ["scripts/flat_timing.tcl"], **variables)

    def test_handoff_delays_pass(self):
        status, verdict = self.check(self.handoff)
        self.assertEqual(status, 0)
        self.assertRegex(verdict, r"^PASS flat slow: .*hold WNS 24\.5 ps")

    def test_lowered_input_minimum_fails(self):
        status, verdict = self.check(self.handoff.replace("set_input_delay 28.9 ", "set_input_delay 0.0 "))
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL flat slow: .*hold WNS -4\.4 ps")

    def test_constraint_delays_are_replaced(self):
        status, verdict = self.check(self.handoff, CHECK_SDC=("-min 0 [get_ports eq_*]", "-min -40 [get_ports eq_*]"))
        self.assertEqual(status, 0)
        self.assertRegex(verdict, r"^PASS flat slow: .*hold WNS 24\.5 ps")

    def test_port_without_handoff_delay_fails(self):
        status, verdict = self.check("".join(line for line in self.handoff.splitlines(True) if "dm_data" not in line))
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL flat slow: 1 ports have a delay in \S+ only \(dm_data\), 0 in")

    def test_other_corner_fails(self):
        status, verdict = self.check(self.handoff.replace("slow corner (SS)", "fast corner (FF)"))
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL flat slow: .* is written for flat_top at the fast corner, not flat_top at slow")

    def test_missing_handoff_fails(self):
        status, verdict = run(TCL + ["scripts/flat_timing.tcl"], **self.inputs)
        self.assertNotEqual(status, 0)
        self.assertEqual(verdict, "FAIL flat slow: CHECK_PORT_SDC names no file")


class FlatShift(unittest.TestCase):
    inputs = {"CHECK_MODE": "shift", "CHECK_CORNER": "slow", "CHECK_DESIGN": "flat_scan",
              "CHECK_NETLISTS": str(CASES / "flat_scan.v"), "CHECK_SDC": str(CASES / "flat_scan.sdc"),
              "CHECK_SPEF": str(CASES / "flat_scan.spef"), "CHECK_PORT_SDC": str(CASES / "flat_scan_shift_slow.sdc")}

    def check(self, **changes):
        with tempfile.TemporaryDirectory() as folder:
            variables = dict(self.inputs)
            for name, edits in changes.items():
                text = Path(variables[name]).read_text()
                for old, new in edits:
                    self.assertIn(old, text)
                    text = text.replace(old, new)
                variables[name] = edited(text, folder, Path(variables[name]).name)
            return run(TCL + ["scripts/flat_timing.tcl"], **variables)

    def test_timed_scan_enable_passes(self):
        status, verdict = self.check()
        self.assertEqual(status, 0)
        self.assertRegex(verdict, r"^PASS flat shift slow: .*hold WNS 6\.6 ps, scan_en setup 7879\.0 ps, scan_en hold 11\.3 ps$")

    def test_untimed_scan_enable_fails(self):
        held = "set_case_analysis 1 [get_ports scan_en]\n"
        cut = "set_false_path -hold -from [get_ports scan_en]\n"
        delay_lines = [line for line in Path(self.inputs["CHECK_PORT_SDC"]).read_text().splitlines(True) if "scan_en" in line]
        cases = {
            "held at 1": ("setup", {"CHECK_SDC": [("set_load", held + "set_load")]}),
            "no input delay": ("setup", {"CHECK_SDC": [("{scan_en scan_in}", "scan_in")],
                                         "CHECK_PORT_SDC": [(line, "") for line in delay_lines]}),
            "tied in the netlist": ("setup", {
                "CHECK_NETLISTS": [("BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable))",
                                    "TIEHIx1_ASAP7_75t_R enable_tie (.H(enable))")],
                "CHECK_SPEF": [("*I enable_buffer:A I\n", ""), ("2 enable_buffer:A 0.2\n", ""),
                               ("1 scan_en enable_buffer:A 20\n", ""), ("enable_buffer:Y", "enable_tie:H")]}),
            "hold cut": ("hold", {"CHECK_SDC": [("set_load", cut + "set_load")]}),
        }
        for case, (check, changes) in cases.items():
            with self.subTest(case=case):
                status, verdict = self.check(**changes)
                self.assertNotEqual(status, 0)
                self.assertEqual(verdict, f"FAIL flat shift slow: scan_en reaches no timed {check} endpoint")


class StageTable(unittest.TestCase):
    header = "cycle\tstage\tregisters\tstartpoint\tendpoint\tsetup\thold\n"

    def merge(self, slow, fast):
        with tempfile.TemporaryDirectory() as folder:
            return run([sys.executable, "scripts/stage_table.py", edited(self.header + slow, folder, "slow.tsv"),
                        edited(self.header + fast, folder, "fast.tsv")])

    def test_stage_without_path_fails(self):
        status, verdict = self.merge("0\tinput\t4\ta/QN\tb/D\t12.0\t3.0\n1\tproducts\t0\t-\t-\tnone\tnone\n",
                                     "0\tinput\t4\ta/QN\tb/D\t300.0\t1.0\n1\tproducts\t0\t-\t-\tnone\tnone\n")
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL stages: stages at cycles 1 have no path")

    def test_negative_fast_hold_fails(self):
        status, verdict = self.merge("0\tinput\t4\ta/QN\tb/D\t12.0\t3.0\n", "0\tinput\t4\ta/QN\tb/D\t300.0\t-0.5\n")
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL stages: stages at cycles 0")

    def test_positive_slacks_pass(self):
        status, verdict = self.merge("0\tinput\t4\ta/QN\tb/D\t12.0\t3.0\n", "0\tinput\t4\ta/QN\tb/D\t300.0\t1.0\n")
        self.assertEqual(status, 0)
        self.assertEqual(verdict, "PASS stages: 1 stages, worst setup 12.0 ps, worst hold 1.0 ps")


class CellClasses(unittest.TestCase):
    def classes(self, layout, *limits):
        return run([sys.executable, "scripts/cell_classes.py", "--def", layout, "--netlist", str(CASES / "cell_classes.v"),
                    "--lef", LEFS[1], *limits])

    def test_counts_pass_within_goals(self):
        status, verdict = self.classes(str(CASES / "cell_classes.def"), "--max-hold", "1", "--max-own", "3")
        self.assertEqual(status, 0)
        self.assertEqual(verdict, "PASS cell classes: 1 hold buffers, 3 own cells")

    def test_unclassed_cell_fails(self):
        text = (CASES / "cell_classes.def").read_text()
        text = text.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;\n    - mystery3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 1080 ) N ;")
        with tempfile.TemporaryDirectory() as folder:
            status, verdict = self.classes(edited(text, folder, "unclassed.def"))
        self.assertNotEqual(status, 0)
        self.assertEqual(verdict, "FAIL cell classes: 1 cells in no class, such as mystery3 (BUFx2_ASAP7_75t_R)")

    def test_hold_buffers_over_goal_fail(self):
        status, verdict = self.classes(str(CASES / "cell_classes.def"), "--max-hold", "0", "--max-own", "3")
        self.assertNotEqual(status, 0)
        self.assertEqual(verdict, "FAIL cell classes: 1 hold buffers over 0")


if __name__ == "__main__":
    unittest.main()
