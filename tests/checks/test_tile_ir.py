import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SETRC = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/setRC.tcl"

# SMALL TILE
# One VDD and one VSS strap of the tile's width and height, with a buffer on every row between
# them. Each cell draws 1/264 of a strap's share of the tile's 22 mA, so the strap sees the tile's
# average load.
STRAP_WIDTH = 0.216
VDD_X, VSS_X, CELL_X = 2.70, 3.78, 3.24
ROWS = 264
CELL_WATTS = 22e-3 / 14 / ROWS * 0.7
ORIGINAL_VDD = [8.6, 30.2, 51.8]
ORIGINAL_VSS = [5.4, 27.0, 48.6, 70.2]


def um(value):
    return round(value * 1000)


def tile_def():
    lines = ["VERSION 5.8 ;", "DESIGN cpr_tile ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10800 73440 ) ;",
             "VIAS 3 ;",
             "- stack23 + VIARULE M3_M2 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ROWCOL 1 6 ;",
             "- stack34 + RECT M3 ( -92 -17 ) ( 92 17 ) + RECT V3 ( 69 -12 ) ( 87 12 ) + RECT V3 ( 17 -12 ) ( 35 12 )"
             " + RECT V3 ( -35 -12 ) ( -17 12 ) + RECT V3 ( -87 -12 ) ( -69 12 ) ;",
             "- stack45 + VIARULE M5_M4 + CUTSIZE 216 24 + LAYERS M4 V4 M5 + CUTSPACING 34 34 ;",
             "END VIAS", f"COMPONENTS {ROWS} ;"]
    for row in range(ROWS):
        lines.append(f"- cell{row} BUFx2_ASAP7_75t_R + PLACED ( {um(CELL_X - 0.135)} {1080 + 270 * row} ) N ;")
    lines += ["END COMPONENTS", "SPECIALNETS 2 ;"]
    for net, x, first, count in (("VDD", VDD_X, 1350, 132), ("VSS", VSS_X, 1080, 133)):
        lines.append(f"- {net} ( PIN {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines.append(f"  + ROUTED M5 {um(STRAP_WIDTH)} + SHAPE STRIPE ( {um(x)} 1071 ) ( {um(x)} 72369 )")
        for rail in range(count):
            y = first + 540 * rail
            lines.append(f"  NEW M2 18 + SHAPE FOLLOWPIN ( 1080 {y} ) ( 9720 {y} )")
            for layer, via in (("M2", "stack23"), ("M3", "stack34"), ("M4", "stack45")):
                lines.append(f"  NEW {layer} 0 + SHAPE STRIPE ( {um(x)} {y} ) {via}")
        lines.append("  ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def power_table():
    rows = [f"cell{row}\tBUFx2_ASAP7_75t_R\t0\t0\t0\t{CELL_WATTS}" for row in range(ROWS)]
    return "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "\n".join(rows) + "\n"


def sources(vdd_rows, vss_rows):
    points = {"VDD": [(VDD_X, y) for y in vdd_rows], "VSS": [(VSS_X, y) for y in vss_rows]}
    return "[power]\n" + "".join(f"sources.{net} = [" + ", ".join(f'["M5", {x}, {y}]' for x, y in entries) + "]\n"
                                 for net, entries in points.items())


def run(folder, *options):
    result = subprocess.run([sys.executable, "scripts/tile_ir_bound.py", "--def", str(folder / "tile.def"),
                             "--power", str(folder / "instances.tsv"), *options],
                            cwd=ROOT, capture_output=True, text=True)
    verdicts = re.findall(r"^(?:PASS|FAIL) .*$", result.stdout, re.M)
    return result.returncode, verdicts[-1] if verdicts else "", result.stdout


class TileIrBound(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.folder = Path(self.scratch.name)
        (self.folder / "tile.def").write_text(tile_def())
        (self.folder / "instances.tsv").write_text(power_table())

    def tearDown(self):
        self.scratch.cleanup()

    def test_original_mesh_fails_on_the_top_span(self):
        (self.folder / "landings.toml").write_text(sources(ORIGINAL_VDD, ORIGINAL_VSS))
        status, verdict, output = run(self.folder, "--sources", str(self.folder / "landings.toml"))
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL tile IR: VDD \d+\.\d+% .*; VDD over 0\.5%$")

        # The 20.6 um of strap above the last landing is a cantilever, so its tip drop is the sum
        # of each rail's current times its distance from the landing.
        per_um = float(re.search(r"-layer M5 -resistance (\S+)", SETRC.read_text()).group(1)) * 1000 * 0.024
        ohm_per_um = per_um / STRAP_WIDTH
        rail_current = 2 * CELL_WATTS / 0.7
        expected = sum(ohm_per_um * rail_current * (y - ORIGINAL_VDD[-1])
                       for y in (1.35 + 0.54 * rail for rail in range(132)) if y > ORIGINAL_VDD[-1])
        row = re.search(r"^VDD\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M)
        self.assertAlmostEqual(float(row.group(1)), expected * 1e3, delta=0.005 * expected * 1e3)
        self.assertGreater(expected, 0.005 * 0.7)

    def test_whole_pins_pass(self):
        status, verdict, _ = run(self.folder, "--whole-pins")
        self.assertEqual(status, 0)
        self.assertRegex(verdict, r"^PASS tile IR: VDD 0\.\d\d% .* at whole M5 pins")

    def test_feed_point_off_the_strap_fails(self):
        (self.folder / "landings.toml").write_text(sources([8.6, 30.2, 51.8], ORIGINAL_VSS).replace(
            f'["M5", {VDD_X}, 30.2]', f'["M5", {VDD_X + 0.5}, 30.2]'))
        status, verdict, _ = run(self.folder, "--sources", str(self.folder / "landings.toml"))
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL tile IR: VDD feed point \(M5, 3\.2, 30\.2\) is on no M5 strap")

    def test_missing_power_fails(self):
        (self.folder / "instances.tsv").unlink()
        status, verdict, _ = run(self.folder, "--whole-pins")
        self.assertNotEqual(status, 0)
        self.assertRegex(verdict, r"^FAIL tile IR: cannot read .*instances\.tsv")


if __name__ == "__main__":
    unittest.main()
