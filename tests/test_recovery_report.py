"""The recovery report passes a small sound layout and fails on bad inputs, each for its own reason."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "recovery"
CELL_AREA = "1.34136"


def report(case, *arguments, cell_area=CELL_AREA):
    command = [sys.executable, str(ROOT / "flow" / "recovery_report.py"), "--work", case / "work",
               "--netlist", case / "synth.v", "--power", case / "instances.tsv", "--cell-area-um2", cell_area,
               "--out", case / "recovery.rpt", "--csv", case / "recovery.csv", *arguments]
    result = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def copy_case(tmp_path):
    case = tmp_path / "recovery"
    shutil.copytree(CASE, case)
    return case


def add_line(path, line):
    with open(path, "a") as handle:
        handle.write(line + "\n")


def test_sound_layout_passes(tmp_path):
    case = copy_case(tmp_path)
    code, output = report(case)
    assert code == 0, output
    assert "recovery_report: PASS 6 added cells, 0.86 um2, 0.540 mW" in output
    assert "FAIL" not in output
    text = (case / "recovery.rpt").read_text()
    assert "cts         macro clock          *_buffer" in text
    assert "synthesized cells resized      1            0.29            0.38     0.410" in text
    assert "hold: port register      1      0.09     0.010" in text
    assert "place  transition, capacitance, fanout  load_slew*      1      0.09" in text
    assert "standard cells         9      1.34     1.000" in text
    assert "total,,,added cells,,6,0.86,0.540" in (case / "recovery.csv").read_text()


def test_missing_power_table_cannot_run(tmp_path):
    case = copy_case(tmp_path)
    (case / "instances.tsv").unlink()
    code, output = report(case)
    assert code == 2, output
    assert "cannot run: instance power table" in output and "is missing or empty" in output


def test_unparsed_power_line_cannot_run(tmp_path):
    case = copy_case(tmp_path)
    add_line(case / "instances.tsv", "hold3 BUFx2_ASAP7_75t_L 0.1")
    code, output = report(case)
    assert code == 2, output
    assert "instances.tsv line 14 not parsed: hold3 BUFx2_ASAP7_75t_L 0.1" in output


def test_instance_without_power_cannot_run(tmp_path):
    case = copy_case(tmp_path)
    lines = (case / "instances.tsv").read_text().splitlines()
    (case / "instances.tsv").write_text("\n".join(line for line in lines if not line.startswith("hold3")) + "\n")
    code, output = report(case)
    assert code == 2, output
    assert "1 instances of the final database have no power, first hold3" in output


def test_missing_stage_list_cannot_run(tmp_path):
    case = copy_case(tmp_path)
    (case / "work" / "instances_route.tsv").unlink()
    code, output = report(case)
    assert code == 2, output
    assert "route instance list" in output and "is missing or empty" in output


def test_unknown_prefix_fails(tmp_path):
    # A two-input cell needs no walk, and its area goes into the figure, so only the name can fail.
    case = copy_case(tmp_path)
    for stage in ("eco", "final"):
        add_line(case / "work" / f"instances_{stage}.tsv", "mystery7\tNAND2xp5_ASAP7_75t_L\tCORE\t0.058320")
    add_line(case / "instances.tsv", "mystery7\tNAND2xp5_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0")
    code, output = report(case, cell_area="1.39968")
    assert code == 1, output
    assert "FAIL 1 added cells with no known repair name: mysteryN (1, e.g. mystery7)" in output
    assert output.count("FAIL") == 1


def test_unknown_prefix_of_a_removed_cell_fails(tmp_path):
    case = copy_case(tmp_path)
    add_line(case / "work" / "instances_place.tsv", "stray4\tBUFx2_ASAP7_75t_L\tCORE\t0.087480")
    code, output = report(case)
    assert code == 1, output
    assert "FAIL 1 added cells with no known repair name: strayN (1, e.g. stray4)" in output


def test_totals_mismatch_fails(tmp_path):
    case = copy_case(tmp_path)
    code, output = report(case, cell_area="1.43")
    assert code == 1, output
    assert "FAIL standard cell area 1.34 um2 is not the layout's 1.43 um2" in output
    assert output.count("FAIL") == 1
