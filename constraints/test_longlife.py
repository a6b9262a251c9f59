#!/usr/bin/env python3
"""Self-test of longlife.py: the kit's derivation, and refusal of anything looser."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE / "longlife.py"
LIMITS = HERE.parent / "signoff/rre.limits.toml"
RTL = HERE.parent / "rtl"

PVT = {"SS": (0.63, 100), "TT": (0.7, 25), "FF": (0.77, 0)}


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


def small_kit(folder, slow_volts=0.63, cell_slew=320):
    """Liberty headers shaped like the kit's, for the cases the installed kit can't show."""
    for corner, (volts, celsius) in PVT.items():
        if corner == "SS":
            volts = slow_volts
        for family in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
            text = (f'library (small) {{\n  time_unit : "1ps";\n  nom_voltage : {volts};\n'
                    f"  nom_temperature : {celsius};\n  default_max_transition : 320;\n"
                    f"  cell (A) {{ pin (Y) {{ max_transition : {cell_slew}; }} }}\n}}\n")
            (folder / f"asap7sc7p5t_{family}_LVT_{corner}_nldm_1.lib").write_text(text)
    (folder / "fakeram_256x128.lib").write_text(
        'library (fakeram_256x128) {\n  time_unit : "1ns";\n  nom_voltage : 0.7;\n'
        "  nom_temperature : 25.000;\n  default_max_transition : 0.227;\n}\n")
    rtl = folder / "rtl"
    rtl.mkdir()
    (rtl / "wrapper.sv").write_text("module wrapper;\n  fakeram_256x128 u_macro (.clk());\nendmodule\n")
    return rtl


class LongLife(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="longlife_"))
        self.out = self.folder / "out"

    def tearDown(self):
        shutil.rmtree(self.folder)

    def read(self, role):
        return (self.out / f"longlife_{role}.tcl").read_text()

    def test_installed_kit(self):
        result = run("--out", self.out, "--limits", LIMITS, "--rtl", RTL)
        self.assertEqual(result.returncode, 0, result.stderr)
        slow, fast = self.read("slow"), self.read("fast")
        self.assertIn("set_timing_derate -late -cell_delay 1.1235\n", slow)
        self.assertIn("set_timing_derate -late -cell_delay 1.177 [get_lib_cells */fakeram_256x128]", slow)
        self.assertIn("set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeram_256x128]", slow)
        self.assertIn("set_timing_derate -late -cell_delay 1.05\n", fast)
        self.assertIn("set_timing_derate -late -cell_delay 1.1 [get_lib_cells */fakeregfile_64x64]", fast)
        self.assertIn("set_timing_derate -late -cell_delay 1.1235\n", self.read("all"))
        self.assertIn("set_max_transition 80 [current_design]", slow)
        self.assertIn("set_max_transition -clock_path 50 [all_clocks]", slow)

    def test_refuses_less_aging(self):
        result = run("--out", self.out, "--limits", LIMITS, "--rtl", RTL, "--aging-pct", 5)
        self.assertEqual(result.returncode, 1)
        self.assertIn("refused", result.stderr)
        self.assertFalse(self.out.exists())

    def test_refuses_looser_transition(self):
        for option in ["--max-transition-ps", "--clock-transition-ps"]:
            result = run("--out", self.out, "--limits", LIMITS, "--rtl", RTL, option, 100)
            self.assertEqual(result.returncode, 1, option)
            self.assertIn("looser than the specification's", result.stderr)

    def test_refuses_smaller_ocv(self):
        for option in ["--ocv-pct", "--typical-view-pct"]:
            result = run("--out", self.out, "--limits", LIMITS, "--rtl", RTL, option, 4)
            self.assertEqual(result.returncode, 1, option)

    def test_takes_tighter_setting(self):
        result = run("--out", self.out, "--limits", LIMITS, "--rtl", RTL, "--flavours", "LVT",
                     "--aging-pct", 10, "--max-transition-ps", 70)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("set_timing_derate -late -cell_delay 1.155\n", self.read("slow"))
        self.assertIn("set_max_transition 70 [current_design]", self.read("slow"))

    def test_keeps_tighter_kit_limit(self):
        rtl = small_kit(self.folder, cell_slew=45)
        result = run("--out", self.out, "--kit", self.folder, "--limits", LIMITS, "--rtl", rtl, "--flavours", "LVT")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("set_max_transition 45 [current_design]", self.read("slow"))
        self.assertIn("set_max_transition -clock_path 45 [all_clocks]", self.read("slow"))

    def test_refuses_other_grade(self):
        rtl = small_kit(self.folder, slow_volts=0.7)
        result = run("--out", self.out, "--kit", self.folder, "--limits", LIMITS, "--rtl", rtl, "--flavours", "LVT")
        self.assertEqual(result.returncode, 1)
        self.assertIn("not the long-life grade", result.stderr)


if __name__ == "__main__":
    unittest.main()
