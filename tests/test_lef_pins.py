"""The checks of the hand-off views pass small sound views and fail small bad ones."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks" / "lef"
TINY_DEF = CASES / "tiny.def"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def lef_pins(lef):
    return run("flow/checks/lef_pins.py", "--lef", lef, "--def", TINY_DEF)


def views_check(work, view, *arguments, def_path=TINY_DEF):
    return run("flow/views_check.py", "--def", def_path, "--work", work, view, *arguments)


# LEF pins
def test_lef_pins_passes_matching_abstract():
    code, output = lef_pins(CASES / "tiny.lef")
    assert code == 0, output
    assert "3 signal pins (north 1, west 2) and supply straps (VDD 2 M9, VSS 1 M9)" in output


def test_lef_pins_fails_on_missing_pin():
    code, output = lef_pins(CASES / "tiny_missing_pin.lef")
    assert code == 1, output
    assert "1 DEF pins missing from the LEF, first in_credit" in output


def test_lef_pins_fails_on_pin_on_wrong_side():
    code, output = lef_pins(CASES / "tiny_wrong_side.lef")
    assert code == 1, output
    assert "pin in_valid on the south edge in the LEF, west in the DEF" in output


def test_lef_pins_fails_on_pin_on_wrong_layer():
    code, output = lef_pins(CASES / "tiny_wrong_layer.lef")
    assert code == 1, output
    assert "pin in_credit on M5 in the LEF, M4 in the DEF" in output


def test_lef_pins_fails_on_missing_strap(tmp_path):
    lef = tmp_path / "one_vdd_strap.lef"
    lef.write_text((CASES / "tiny.lef").read_text().replace("        RECT  1.8 1 3.4 7 ;\n", ""))
    code, output = lef_pins(lef)
    assert code == 1, output
    assert "supply pin VDD has 1 shapes in the LEF, 2 straps in the DEF" in output


def test_lef_pins_cannot_run_without_lef(tmp_path):
    code, output = lef_pins(tmp_path / "missing.lef")
    assert code == 2, output
    assert "cannot run" in output


# Liberty
def liberty_views(slow, typical, fast):
    return ["--lib", f"slow={slow}", "--lib", f"typical={typical}", "--lib", f"fast={fast}"]


def test_views_liberty_passes_ordered_corners(tmp_path):
    code, output = views_check(tmp_path, "liberty", *liberty_views(CASES / "tiny_slow.lib", CASES / "tiny_typical.lib",
                                                                   CASES / "tiny_fast.lib"))
    assert code == 0, output
    assert "clk to in_credit 440.0 / 330.0 / 265.0 ps at slow/typical/fast, of which 380.0 / 290.0 / 240.0" in output


def test_views_liberty_fails_on_fast_view_slower_than_slow(tmp_path):
    code, output = views_check(tmp_path, "liberty", *liberty_views(CASES / "tiny_fast.lib", CASES / "tiny_typical.lib",
                                                                   CASES / "tiny_slow.lib"))
    assert code == 1, output
    assert "clk to in_credit: slow 265.0 ps is not above typical 330.0 ps" in output


def test_views_liberty_fails_without_clock_tree(tmp_path):
    text = (CASES / "tiny_slow.lib").read_text()
    start = text.index("        timing_type : min_clock_tree_path;")
    start = text.rindex("      timing () {", 0, start)
    end = text.index('    pin ("in_valid")')
    ideal = tmp_path / "ideal_slow.lib"
    ideal.write_text(text[:start] + "    }\n" + text[end:])
    code, output = views_check(tmp_path, "liberty", *liberty_views(ideal, CASES / "tiny_typical.lib",
                                                                   CASES / "tiny_fast.lib"))
    assert code == 1, output
    assert "slow: clk has no min and max clock tree path arcs" in output


# Netlist and SPEF
def test_views_netlist_fails_on_tap_cell(tmp_path):
    code, output = views_check(tmp_path, "netlist", "--netlist", CASES / "tiny_with_tap.v",
                               "--spef", CASES / "tiny.spef")
    assert code == 1, output
    assert "1 tap or filler cells in the netlist, 1 of TAPCELL_ASAP7_75t_L" in output


def test_views_netlist_passes_without_tap_cell(tmp_path):
    netlist = tmp_path / "tiny.v"
    netlist.write_text((CASES / "tiny_with_tap.v").read_text().replace("  TAPCELL_ASAP7_75t_L u_tap ();\n", ""))
    code, output = views_check(tmp_path, "netlist", "--netlist", netlist, "--spef", CASES / "tiny.spef")
    assert code == 0, output
    assert "3 ports as in the DEF, no tap or filler cell" in output


# SDC
def views_sdc(work, sdc):
    return views_check(work, "sdc", "--netlist", ROOT / "tests" / "cases" / "checks" / "tiny_rre.v", "--sdc", sdc)


def test_views_sdc_passes_standalone_constraints(tmp_path):
    code, output = views_sdc(tmp_path, CASES / "tiny_rre_func.sdc")
    assert code == 0, output


def test_views_sdc_fails_on_named_path(tmp_path):
    code, output = views_sdc(tmp_path, CASES / "names_path.sdc")
    assert code == 1, output
    assert "names_path.sdc:1: names a path or file (/work/rre/constraints/rre_common.tcl)" in output


def test_views_sdc_fails_on_sourced_file(tmp_path):
    sdc = tmp_path / "sources_file.sdc"
    sdc.write_text((CASES / "tiny_rre_func.sdc").read_text() + "source [file join $dir budgets]\n")
    code, output = views_sdc(tmp_path, sdc)
    assert code == 1, output
    assert "'source' is not an SDC command" in output


def test_views_sdc_fails_on_unconstrained_output(tmp_path):
    code, output = views_sdc(tmp_path, CASES / "unconstrained_output.sdc")
    assert code == 1, output
    assert "check_setup: 1 unconstrained endpoint, first q" in output


# GDS
def tiny_gds(path, macro_drawn):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    metal9 = layout.layer(kdb.LayerInfo(89, 0))
    top = layout.create_cell("rre")
    top.shapes(metal9).insert(kdb.Box(1800, 1000, 3400, 7000))
    macro = layout.create_cell("fakeram_256x128")
    if macro_drawn:
        macro.shapes(metal9).insert(kdb.Box(0, 0, 500, 500))
    top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(1000, 1000)))
    layout.write(str(path))
    return path


def test_views_gds_passes_empty_abstract_macro(tmp_path):
    code, output = views_check(tmp_path, "gds", "--gds", tiny_gds(tmp_path / "rre.gds", macro_drawn=False))
    assert code == 0, output
    assert "abstract macros left empty: 1 fakeram_256x128" in output


def test_views_gds_fails_on_drawn_abstract_macro(tmp_path):
    code, output = views_check(tmp_path, "gds", "--gds", tiny_gds(tmp_path / "rre.gds", macro_drawn=True))
    assert code == 1, output
    assert "fakeram_256x128 has shapes, but the kit ships no layout for it" in output
