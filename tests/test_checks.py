"""Each of the project's own checks passes a sound input and fails a small bad one."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "flow" / "checks"
CASES = ROOT / "tests" / "cases" / "checks"


RRE_PORTS = """
 input clk;
 input rst_n;
 input in_valid;
 input [511:0] in_data;
 input [63:0] in_byte_valid;
 input [127:0] in_header;
 output in_credit;
 output hw_valid;
 output [511:0] hw_data;
 output [63:0] hw_addr;
 output [63:0] hw_byte_en;
 input hw_credit;
 output cq_valid;
 output [127:0] cq_data;
 input cq_ready;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_write;
 input [15:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input scan_mode;
 input scan_en;
 input [31:0] scan_in;
 output [31:0] scan_out;
"""
RRE_PORT_NAMES = ("clk, rst_n, in_valid, in_data, in_byte_valid, in_header, in_credit, hw_valid, hw_data, hw_addr, "
                  "hw_byte_en, hw_credit, cq_valid, cq_data, cq_ready, reg_clk, reg_rst_n, reg_req, reg_write, "
                  "reg_addr, reg_wdata, reg_ack, reg_rdata, scan_mode, scan_en, scan_in, scan_out")


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(CHECKS / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def simulator(name):
    """Simulator command from the make include, which alone names the tool."""
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulator_commands"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    for line in result.stdout.splitlines():
        key, _, command = line.partition(" ")
        if key == name:
            return command
    pytest.fail(f"tools/checks.mk gives no {name} simulator")


# Threshold mix
def test_slvt_share_fails_on_heavy_slvt():
    code, output = run("slvt_share.py", "--def", CASES / "slvt_heavy.def")
    assert code == 1, output
    assert "slvt_share: FAIL 60.0% SLVT (3 of 5 logic cells" in output


def test_slvt_share_passes_under_limit():
    code, output = run("slvt_share.py", "--def", CASES / "slvt_heavy.def", "--limit-pct", "60")
    assert code == 0, output


def test_slvt_share_cannot_run_without_def(tmp_path):
    code, output = run("slvt_share.py", "--def", tmp_path / "missing.def")
    assert code == 2
    assert "cannot run" in output


# Long-life constraints
def test_sdc_longlife_fails_without_aging(tmp_path):
    code, output = run("sdc_longlife.py", "--netlist", CASES / "tiny_rre.v", "--sdc", CASES / "longlife_unaged.sdc",
                       "--role", "slow", "--work", tmp_path)
    assert code == 1, output
    assert "late derate 1.05 on standard cells, expected 1.1235" in output


def test_sdc_longlife_fails_on_loose_clock_transition(tmp_path):
    code, output = run("sdc_longlife.py", "--in-force", "slow", CASES / "in_force_loose_clock.sdc",
                       "--work", tmp_path)
    assert code == 1, output
    assert "clock core_clk max transition 60.0, limit 50 ps" in output


def test_sdc_longlife_fast_role_must_be_unaged(tmp_path):
    code, output = run("sdc_longlife.py", "--in-force", "fast", CASES / "in_force_loose_clock.sdc",
                       "--work", tmp_path)
    assert code == 1, output
    assert "fast: late derate 1.1235 on standard cells, expected 1.05" in output


# Scan shift
def scan_netlist(path, tied_enable=None):
    """32 chains of two scan flops behind a buffer; chain 31 on reg_clk, as in the layout."""
    lines = [f"module rre ({RRE_PORT_NAMES});", RRE_PORTS]
    for chain in range(32):
        clock = "reg_clk" if chain == 31 else "clk"
        lines.append(f" wire c{chain}_in, c{chain}_q0, c{chain}_q1;")
        lines.append(f" BUFx2_ASAP7_75t_R c{chain}_buffer (.A(scan_in[{chain}]), .Y(c{chain}_in));")
        for stage in range(2):
            source = f"c{chain}_in" if stage == 0 else f"c{chain}_q0"
            enable = "1'b0" if (chain, stage) == tied_enable else "scan_en"
            lines.append(f" SDFHx1_ASAP7_75t_L c{chain}_f{stage} (.CLK({clock}), .QN(c{chain}_q{stage}), "
                         f".D(1'b0), .SE({enable}), .SI({source}));")
        lines.append(f" assign scan_out[{chain}] = c{chain}_q1;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_scan_shift_passes_sound_chains(tmp_path):
    netlist = scan_netlist(tmp_path / "sound.v")
    code, output = run("scan_shift.py", "--netlist", netlist, "--simulator", simulator("scan"),
                       "--work", tmp_path / "work")
    assert code == 0, output
    assert "32 of 32 chains shift (64 scan flops" in output


def test_scan_shift_fails_on_flop_that_does_not_shift(tmp_path):
    netlist = scan_netlist(tmp_path / "tied.v", tied_enable=(7, 1))
    code, output = run("scan_shift.py", "--netlist", netlist, "--simulator", simulator("scan"),
                       "--work", tmp_path / "work")
    assert code == 1, output
    assert "scan_shift: FAIL 31 of 32 chains shift" in output
    assert "chain 7:" in output


def test_scan_shift_fails_on_broken_chain(tmp_path):
    netlist = scan_netlist(tmp_path / "broken.v")
    text = netlist.read_text().replace(".SI(c4_q0)", ".SI(c5_q0)")
    netlist.write_text(text)
    code, output = run("scan_shift.py", "--netlist", netlist, "--simulator", simulator("scan"),
                       "--work", tmp_path / "work")
    assert code == 1, output
    assert "chain 4 starts at scan_in[5]" in output


# Four-state simulation
def test_xprop_fails_on_unreset_valid(tmp_path):
    code, output = run("xprop.py", "--rtl-file", CASES / "rre_unreset_valid.sv", "--simulator", simulator("xprop"),
                       "--work", tmp_path)
    assert code == 1, output
    assert "control outputs unknown once reset took hold (hw_valid)" in output


# Clock wire layers
def test_clock_layers_fails_on_trunk_routed_on_m3():
    code, output = run("clock_layers.py", "--def", CASES / "clock_trunk_on_m3.def")
    assert code == 1, output
    assert "trunk net trunk_0: 4.8 um routed off M6/M7" in output
    assert "0.2 um of trunk wire off M6/M7 lies within 1 um" in output


def test_clock_layers_passes_trunk_on_m6(tmp_path):
    text = (CASES / "clock_trunk_on_m3.def").read_text().replace("ROUTED M3 ( 10200 10100 )", "ROUTED M6 ( 10200 10100 )")
    text = text.replace("NEW M6 ( 25000 10100 )", "NEW M4 ( 25000 10100 )")
    layout = tmp_path / "trunk_on_m6.def"
    layout.write_text(text)
    code, output = run("clock_layers.py", "--def", layout)
    assert code == 0, output


def test_clock_layers_fails_on_leaf_wire_on_m6():
    code, output = run("clock_layers.py", "--def", CASES / "clock_leaf_on_m6.def")
    assert code == 1, output
    assert "leaf net leaf_east: 4.00 um on M6 and above (M2 0.70, M3 2.10, M6 4.00)" in output
    assert "leaf net leaf_west: 0.14 um on M6 and above" in output
    assert "0 with 0.0 um routed off M6/M7 beyond pin access; 3 leaf nets, 16 um, 2 with 4.1 um on M6" in output


def test_clock_layers_passes_leaf_nets_below_m6(tmp_path):
    text = (CASES / "clock_leaf_on_m6.def").read_text()
    text = text.replace("NEW M6 ( 10300 10100 )", "NEW M4 ( 10300 10100 )")
    text = text.replace("NEW M6 ( 31000 10100 )", "NEW M4 ( 31000 10100 )")
    layout = tmp_path / "leaf_below_m6.def"
    layout.write_text(text)
    code, output = run("clock_layers.py", "--def", layout)
    assert code == 0, output
    assert "3 leaf nets, 16 um, 0 with 0.0 um on M6 and above" in output


def test_clock_layers_reports_each_clock_from_its_own_port():
    code, output = run("clock_layers.py", "--def", CASES / "clock_two_ports.def")
    assert code == 0, output
    rows = {tuple(line.split()[:2]): line.split()[2:] for line in output.splitlines()
            if line.startswith(("core_clk ", "reg_clk "))}
    assert rows[("core_clk", "trunk")] == "2 0.0 0.2 0.0 0.0 0.0 10.0 8.0 0.0 0.0 18.2".split()
    assert rows[("core_clk", "leaf")] == "1 0.0 4.9 2.1 0.0 0.0 0.0 0.0 0.0 0.0 7.0".split()
    assert rows[("reg_clk", "trunk")] == "1 0.0 0.0 0.0 0.0 0.0 5.1 3.9 0.0 0.0 9.0".split()
    assert rows[("reg_clk", "leaf")] == "1 0.0 0.0 0.0 4.8 0.0 0.0 0.0 0.0 0.0 4.8".split()
    assert "trunk       3       0.0       0.2" in output
    assert "clock_layers: PASS 3 trunk nets, 27 um" in output


def test_clock_layers_names_a_clock_without_nets():
    code, output = run("clock_layers.py", "--def", CASES / "clock_trunk_on_m3.def")
    assert code == 1, output
    assert "reg_clk  no net reaches port reg_clk" in output
    assert "core_clk trunk       3" in output


# Layouts made up for the clock tree and flow gate tests
def small_layout(path, flops, extra_nets=""):
    """A row of flops on one clock net behind a small buffer, placed but not routed."""
    rows = "".join(f"ROW ROW_{row} asap7sc7p5t 0 {270 * row} {'N' if row % 2 == 0 else 'FS'} DO 1000 BY 1 "
                   f"STEP 54 0 ;\n" for row in range(40))
    components = ["    - u_driver BUFx2_ASAP7_75t_R + PLACED ( 540 5400 ) N ;"]
    components += [f"    - u_flop_{index} SDFHx1_ASAP7_75t_L + PLACED ( {540 + 1080 * (index % 48)} "
                   f"{270 * (2 * (index // 48))} ) N ;" for index in range(flops)]
    loads = " ".join(f"( u_flop_{index} CLK )" for index in range(flops))
    path.write_text(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 10800 ) ;
{rows}COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5400 ) E ;
END PINS
NETS {2 + extra_nets.count(" - ")} ;
    - clk ( PIN clk ) ( u_driver A ) + USE CLOCK ;
    - clock_leaf ( u_driver Y ) {loads} + USE CLOCK ;
{extra_nets}END NETS
END DESIGN
""")
    return path


# Clock tree figures
def run_clock_tree(layout, constraints, work, *arguments, roles=("slow",)):
    """The clock tree check on a made-up layout with no macro, which is its own tree stage unless told otherwise."""
    role_arguments = [word for role in roles for word in ("--role", role)]
    return run("clock_tree.py", "--def", layout, "--sdc", constraints, "--tree-def", layout, "--macro-clock-pins", 0,
               *role_arguments, "--work", work, *arguments)


def item_verdict(output, name):
    """Verdict of one line of the check's item table."""
    lines = [line for line in output.splitlines() if line.startswith(name + " ")]
    assert len(lines) == 1, output
    return lines[0].split()[-1]


def test_clock_tree_fails_on_weak_clock_driver(tmp_path):
    layout = small_layout(tmp_path / "weak.def", flops=96)
    code, output = run_clock_tree(layout, CASES / "tiny_clock.sdc", tmp_path / "work")
    assert code == 1, output
    assert "clock_tree: FAIL worst clock pin slew" in output
    assert "placement parasitics" in output
    assert item_verdict(output, "clock pin slew, SS aged") == "FAIL"
    assert item_verdict(output, "clock pin slew, SS aged, release 1.2 target") == "FAIL"


# Flow gate
def test_flow_gate_fails_without_drc_report(tmp_path):
    code, output = run("flow_gate.py", "--def", CASES / "clock_trunk_on_m3.def", "--drc", tmp_path / "route_drc.rpt",
                       "--figures", CASES / "route_figures_negative.rpt", "--work", tmp_path)
    assert code == 2, output
    assert "router DRC report" in output and "is missing" in output


def test_flow_gate_fails_on_slack_drc_and_unrouted_net(tmp_path):
    layout = small_layout(tmp_path / "gate.def", flops=4, extra_nets="    - open_net ( u_flop_0 QN ) ( u_flop_1 D ) ;\n")
    pending = tmp_path / "pending"
    pending.write_text("flow_setup_slack   the update loop misses at SS aged\n")
    constraints = tmp_path / "stale.sdc"
    constraints.write_text((CASES / "tiny_clock.sdc").read_text() + "set_false_path -to [get_cells u_removed_register]\n")
    code, output = run("flow_gate.py", "--def", layout, "--sdc", constraints,
                       "--figures", CASES / "route_figures_negative.rpt", "--drc", CASES / "route_drc_two.rpt",
                       "--pending", pending, "--work", tmp_path / "work")
    assert code == 1, output
    assert "pending flow_setup_slack: setup WNS -12.4 ps" in output
    assert "2 router DRC violations (route_drc_two.rpt)" in output
    assert "unrouted nets, first" in output
    assert "constraints match nothing, first stale.sdc: [WARNING STA-0349] instance 'u_removed_register'" in output


def port_layout(path, delayed_buffers, output_buffer=True, late_flop=0):
    """Eight flops on one leaf; in_valid into u_flop_0, u_flop_1 onto hw_valid, scan_in[0] into u_flop_2's scan input.

    The clock of late_flop passes through a chain of extra buffers, so it arrives later than the other flops.
    scan_en reaches every scan enable and carries a delay, but is held by case analysis as in functional mode.
    hw_valid sits 50 um east of u_flop_1, which drives it through a strong buffer or else from its own output.
    """
    rows = "".join(f"ROW ROW_{row} asap7sc7p5t 0 {270 * row} {'N' if row % 2 == 0 else 'FS'} DO 1000 BY 1 "
                   f"STEP 54 0 ;\n" for row in range(40))
    components = ["    - u_driver BUFx4_ASAP7_75t_R + PLACED ( 540 5400 ) N ;"]
    components += [f"    - u_delay_{index} BUFx2_ASAP7_75t_R + PLACED ( {1620 + 1080 * index} 5400 ) N ;"
                   for index in range(delayed_buffers)]
    components += [f"    - u_flop_{index} SDFHx1_ASAP7_75t_L + PLACED ( {2700 + 1080 * index} 1080 ) N ;"
                   for index in range(8)]
    if output_buffer:
        components.append("    - u_output BUFx12f_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;")
    chain = ["clock_leaf"] + [f"clock_delay_{index}" for index in range(delayed_buffers)]
    nets = [f"    - clk ( PIN clk ) ( u_driver A ) + USE CLOCK ;",
            "    - clock_leaf ( u_driver Y ) "
            + "".join(f"( u_flop_{index} CLK ) " for index in range(8) if index != late_flop)
            + ("( u_delay_0 A ) " if delayed_buffers else f"( u_flop_{late_flop} CLK ) ") + "+ USE CLOCK ;"]
    for index in range(delayed_buffers):
        load = f"( u_delay_{index + 1} A )" if index + 1 < delayed_buffers else f"( u_flop_{late_flop} CLK )"
        nets.append(f"    - {chain[index + 1]} ( u_delay_{index} Y ) {load} + USE CLOCK ;")
    nets += ["    - in_valid ( PIN in_valid ) ( u_flop_0 D ) ;",
             "    - hw_valid ( PIN hw_valid ) ( u_output Y ) ;" if output_buffer else
             "    - hw_valid ( PIN hw_valid ) ( u_flop_1 QN ) ;",
             "    - scan_in_0 ( PIN scan_in[0] ) ( u_flop_2 SI ) ;",
             "    - scan_en ( PIN scan_en ) " + "".join(f"( u_flop_{index} SE ) " for index in range(8)) + ";",
             "    - internal ( u_flop_0 QN ) ( u_flop_1 D ) ;"]
    if output_buffer:
        nets.append("    - hw_valid_q ( u_flop_1 QN ) ( u_output A ) ;")
    pins = [("clk", "INPUT", 0, 5400), ("in_valid", "INPUT", 0, 2160), ("hw_valid", "OUTPUT", 54000, 2160),
            ("scan_in[0]", "INPUT", 27000, 10800), ("scan_en", "INPUT", 27540, 10800)]
    pin_text = "".join(f"    - {name} + NET {name.replace('[0]', '_0')} + DIRECTION {direction} + USE SIGNAL\n"
                       f"      + PORT\n        + LAYER M4 ( -12 -12 ) ( 12 12 )\n"
                       f"        + PLACED ( {x} {y} ) N ;\n" for name, direction, x, y in pins)
    path.write_text(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 10800 ) ;
{rows}COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS {len(pins)} ;
{pin_text}END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
""")
    constraints = path.with_suffix(".sdc")
    constraints.write_text((CASES / "tiny_clock.sdc").read_text()
                           + "set_case_analysis 0 [get_ports scan_en]\n"
                           + "set_input_delay 320 -clock core_clk [get_ports {in_valid scan_in[0] scan_en}]\n"
                           + "set_output_delay 360 -clock core_clk [get_ports hw_valid]\n")
    return path, constraints


def test_clock_tree_fails_on_late_port_register(tmp_path):
    layout, constraints = port_layout(tmp_path / "late.def", delayed_buffers=4)
    code, output = run_clock_tree(layout, constraints, tmp_path / "work")
    assert code == 1, output
    assert item_verdict(output, "port registers from the mean of their clock") == "FAIL"
    assert "0 pins over" in output
    assert "port registers SS 1 of 3 over, worst u_flop_0/CLK +" in output
    assert "ports with a delay west 1 in 0 out, east 0 in 1 out, north 2 in 0 out, south 0 in 0 out" in output
    assert "u_flop_3" not in output


def test_clock_tree_fails_on_late_scan_input_register(tmp_path):
    layout, constraints = port_layout(tmp_path / "late_scan.def", delayed_buffers=4, late_flop=2)
    code, output = run_clock_tree(layout, constraints, tmp_path / "work")
    assert code == 1, output
    assert "port registers SS 1 of 3 over, worst u_flop_2/CLK +" in output
    assert "slow  core_clk north       1" in output


def test_clock_tree_skips_register_behind_held_scan_enable(tmp_path):
    layout, constraints = port_layout(tmp_path / "late_enable.def", delayed_buffers=4, late_flop=3)
    code, output = run_clock_tree(layout, constraints, tmp_path / "work")
    assert "port registers SS 0 of 3 over" in output
    assert item_verdict(output, "port registers from the mean of their clock") == "pass"
    # The late flop is no port register, but it still widens the insertion spread past the release target.
    assert code == 1, output
    assert item_verdict(output, "core_clk insertion spread, SS aged, release 1.2 target") == "FAIL"
    assert "u_flop_3" not in output


def test_clock_tree_passes_balanced_port_registers(tmp_path):
    layout, constraints = port_layout(tmp_path / "balanced.def", delayed_buffers=0)
    code, output = run_clock_tree(layout, constraints, tmp_path / "work", roles=("slow", "fast"))
    assert code == 0, output
    assert "port registers SS 0 of 3 over" in output
    assert "clock trunk 0 nets and 0 cells changed since balanced.def" in output


def test_clock_tree_fails_on_slow_output_transition(tmp_path):
    layout, constraints = port_layout(tmp_path / "unbuffered.def", delayed_buffers=0, output_buffer=False)
    code, output = run_clock_tree(layout, constraints, tmp_path / "work")
    assert code == 1, output
    assert item_verdict(output, "data pin slew, SS aged") == "FAIL"
    assert "slow  worst data pin slew 118.3 ps at hw_valid, 2 of 20 data pins over 80 ps" in output
    assert "(limit 80), 2 pins over; insertion" in output
    assert "port registers SS 0 of 3 over" in output


def test_clock_tree_fails_on_data_pins_over_a_made_up_limit(tmp_path):
    limits = tmp_path / "tight.limits.toml"
    limits.write_text((ROOT / "signoff" / "rre.limits.toml").read_text().replace("max_slew_ns = 0.080",
                                                                                  "max_slew_ns = 0.001"))
    layout, constraints = port_layout(tmp_path / "balanced.def", delayed_buffers=0)
    code, output = run_clock_tree(layout, constraints, tmp_path / "work", "--limits", limits)
    assert code == 1, output
    assert "clock_tree: FAIL" in output
    assert item_verdict(output, "data pin slew, SS aged") == "FAIL"
    assert "0 pins over the limit and 0 over the target; worst data pin slew" in output and "(limit 1)" in output
    assert "data pins over 1 ps" in output


def test_clock_tree_cannot_run_without_data_limit(tmp_path):
    limits = tmp_path / "no_data.limits.toml"
    limits.write_text((ROOT / "signoff" / "rre.limits.toml").read_text().replace("max_slew_ns = 0.080\n", ""))
    code, output = run("clock_tree.py", "--def", CASES / "clock_trunk_on_m3.def", "--limits", limits,
                       "--work", tmp_path / "work")
    assert code == 2, output
    assert "has no max_slew_ns in [timing]" in output


FIGURES = """parasitics placement
utilization 61.20
clock_pins 8
slew_worst 21.40 u_flop_0/CLK
slew_over 0
slew_over_target 0
data_pins 30
data_worst 35.10 u_flop_1/QN
data_over 0
data_untimed 2 u_flop_0/SE
latency core_clk register 8 40.00 41.00 44.00 45.00
early_mean core_clk 8 40.500
macro_clock u_macro/wclk core_clk 10.00
macro_clock u_macro/rclk core_clk 12.00
period core_clk 714.00
"""


def test_figures_parser_reads_data_slew(tmp_path):
    sys.path.insert(0, str(CHECKS))
    import clock_tree
    path = tmp_path / "figures.txt"
    path.write_text(FIGURES)
    figures = clock_tree.read_figures(path)
    assert figures["data_worst"] == ["35.10", "u_flop_1/QN"]
    assert figures["periods"] == {"core_clk": 714.0}


@pytest.mark.parametrize("change", [("data_over 0", "data_over 0 12"), ("data_worst 35.10", "data_worst none"),
                                    ("data_pins 30\n", "data_pin 30\n"), ("data_over 0\n", ""),
                                    ("data_over 0", "data_over 0.5"), ("slew_over_target 0\n", ""),
                                    ("rclk core_clk 12.00", "rclk 12.00"), ("early_mean core_clk 8", "early_mean core_clk")])
def test_figures_parser_fails_on_unparsed_or_missing_line(tmp_path, change):
    sys.path.insert(0, str(CHECKS))
    import clock_tree
    path = tmp_path / "figures.txt"
    path.write_text(FIGURES.replace(*change))
    with pytest.raises(clock_tree.CannotRun):
        clock_tree.read_figures(path)


def made_up_arrivals(west_arrival):
    """98 core_clk flops at 330 and 350 ps, one more at 300 ps, port registers on three sides and one reg_clk."""
    arrivals = {f"u_core_{index}/CLK": ("core_clk", 330.0 + 20.0 * (index % 2)) for index in range(98)}
    arrivals["u_core_early/CLK"] = ("core_clk", 300.0)
    arrivals["u_west_0/CLK"] = ("core_clk", west_arrival)
    arrivals["u_east_0/CLK"] = ("core_clk", 340.0)
    arrivals["u_register_0/CLK"] = ("reg_clk", 150.0)
    arrivals["u_register_1/CLK"] = ("reg_clk", 350.0)
    sides = {"u_west_0/CLK": {"west"}, "u_east_0/CLK": {"east", "west"}, "u_register_1/CLK": {"north"}}
    return arrivals, sides


def test_port_register_window_fails_40_ps_off_the_mean():
    sys.path.insert(0, str(CHECKS))
    import clock_tree
    arrivals, sides = made_up_arrivals(west_arrival=380.0)
    periods = {"core_clk": 714.0, "reg_clk": 5000.0}
    means, rows, ranked, over = clock_tree.judge_port_registers(arrivals, sides, periods)
    assert means["core_clk"] == pytest.approx(340.0)
    assert [entry.pin for entry in over] == ["u_west_0/CLK"]
    assert over[0].offset == pytest.approx(40.0)
    assert ranked[0].pin == "u_register_1/CLK" and ranked[0].offset == pytest.approx(100.0)
    west = [row for row in rows if row[:2] == ("core_clk", "west")][0]
    assert west[2:] == (2, pytest.approx(360.0), pytest.approx(340.0), pytest.approx(380.0), pytest.approx(40.0))


def test_port_register_window_passes_30_ps_off_the_mean():
    sys.path.insert(0, str(CHECKS))
    import clock_tree
    arrivals, sides = made_up_arrivals(west_arrival=370.0)
    periods = {"core_clk": 714.0, "reg_clk": 5000.0}
    _means, _rows, ranked, over = clock_tree.judge_port_registers(arrivals, sides, periods)
    assert over == []
    assert ranked[0].pin == "u_register_1/CLK"


# Release 1.2 targets and macro clock lead, on made-up figures
def made_up_figures(tmp_path, *changes):
    sys.path.insert(0, str(CHECKS))
    import clock_tree
    text = FIGURES
    for change in changes:
        assert change[0] in text
        text = text.replace(*change)
    path = tmp_path / "figures.txt"
    path.write_text(text)
    return clock_tree, clock_tree.read_figures(path)


def test_release_targets_pass_small_figures(tmp_path):
    clock_tree, figures = made_up_figures(tmp_path)
    items = clock_tree.release_items(figures)
    assert [item.passed for item in items] == [True, True]
    assert items[1].result == "1.0 ps"


def test_release_targets_fail_on_46_ps_clock_slew(tmp_path):
    clock_tree, figures = made_up_figures(tmp_path, ("slew_worst 21.40", "slew_worst 46.00"),
                                          ("slew_over_target 0", "slew_over_target 3"))
    slew, spread = clock_tree.release_items(figures)
    assert not slew.passed and slew.result == "46.0 ps, 3 pins over"
    assert spread.passed


def test_release_targets_fail_on_86_ps_insertion_spread(tmp_path):
    clock_tree, figures = made_up_figures(tmp_path, ("44.00 45.00", "44.00 130.00"))
    slew, spread = clock_tree.release_items(figures)
    assert slew.passed
    assert not spread.passed and spread.result == "86.0 ps"


def test_macro_lead_passes_macros_ahead_of_the_registers(tmp_path):
    clock_tree, figures = made_up_figures(tmp_path)
    mean, leads, unclocked, passed = clock_tree.judge_macro_leads(figures, expected=2)
    assert mean == pytest.approx(40.5)
    assert leads == [(pytest.approx(28.5), "u_macro/rclk"), (pytest.approx(30.5), "u_macro/wclk")]
    assert unclocked == [] and passed


@pytest.mark.parametrize("changes, expected", [([("rclk core_clk 12.00", "rclk core_clk 20.00")], 2),
                                               ([("rclk core_clk 12.00", "rclk none none")], 2),
                                               ([("rclk core_clk 12.00", "rclk reg_clk 12.00")], 2),
                                               ([], 3)], ids=["short", "unclocked", "other_clock", "missing"])
def test_macro_lead_fails_short_unclocked_or_missing_pin(tmp_path, changes, expected):
    clock_tree, figures = made_up_figures(tmp_path, *changes)
    _mean, _leads, _unclocked, passed = clock_tree.judge_macro_leads(figures, expected=expected)
    assert not passed


def macro_layout(path, delayed_buffers):
    """Eight flops behind a chain of delay buffers, with one delay-line macro clocked ahead of the chain
    (u_macro_early) and one on the flops' own net (u_macro_late)."""
    rows = "".join(f"ROW ROW_{row} asap7sc7p5t 0 {270 * row} {'N' if row % 2 == 0 else 'FS'} DO 1000 BY 1 "
                   f"STEP 54 0 ;\n" for row in range(166))
    components = ["    - u_driver BUFx12f_ASAP7_75t_R + PLACED ( 9180 25920 ) N ;",
                  "    - u_macro_early fakeregfile_64x64 + FIXED ( 0 0 ) N ;",
                  "    - u_macro_late fakeregfile_64x64 + FIXED ( 30240 0 ) N ;"]
    components += [f"    - u_delay_{index} BUFx4_ASAP7_75t_R + PLACED ( {10800 + 1080 * index} 25920 ) N ;"
                   for index in range(delayed_buffers - 1)]
    components.append(f"    - u_delay_{delayed_buffers - 1} BUFx12f_ASAP7_75t_R + PLACED ( 24840 25920 ) N ;")
    components += [f"    - u_flop_{index} DFFHQNx1_ASAP7_75t_L + PLACED ( {20520 + 1080 * index} 27000 ) N ;"
                   for index in range(8)]
    chain = ["clock_root"] + [f"clock_delay_{index}" for index in range(delayed_buffers)]
    nets = ["    - clk ( PIN clk ) ( u_driver A ) + USE CLOCK ;",
            "    - clock_root ( u_driver Y ) ( u_delay_0 A ) ( u_macro_early wclk ) ( u_macro_early rclk ) + USE CLOCK ;"]
    for index in range(delayed_buffers):
        loads = (f"( u_delay_{index + 1} A )" if index + 1 < delayed_buffers else
                 "".join(f"( u_flop_{flop} CLK ) " for flop in range(8)) + "( u_macro_late wclk ) ( u_macro_late rclk )")
        nets.append(f"    - {chain[index + 1]} ( u_delay_{index} Y ) {loads} + USE CLOCK ;")
    path.write_text(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 45000 ) ;
{rows}COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5400 ) E ;
END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
""")
    return path


def test_clock_tree_fails_on_macro_clocked_with_the_registers(tmp_path):
    layout = macro_layout(tmp_path / "macros.def", delayed_buffers=6)
    code, output = run_clock_tree(layout, CASES / "tiny_clock.sdc", tmp_path / "work", "--macro-clock-pins", 4,
                                  roles=("slow", "fast"))
    assert code == 1, output
    assert "4 macro clock pins found, 4 expected; 2 lead by less than 25 ps, 0 have no core_clk arrival" in output
    leads = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[2].startswith("u_macro_"):
            leads[words[2]] = float(words[0])
    assert sorted(leads) == ["u_macro_early/rclk", "u_macro_early/wclk", "u_macro_late/rclk", "u_macro_late/wclk"]
    assert all(leads[f"u_macro_early/{pin}"] >= 25.0 for pin in ("wclk", "rclk")), output
    assert all(leads[f"u_macro_late/{pin}"] < 25.0 for pin in ("wclk", "rclk")), output
    assert item_verdict(output, "macro clock lead on the mean core_clk register, FF") == "FAIL"
    assert item_verdict(output, "clock trunk as built in the tree stage") == "pass"


# Clock trunk against the tree stage
def trunk_layout(path, repeater=False, moved=None, masters=None, leaf_buffer=False):
    """u_root drives u_left and u_right on net clock_root, and each of them drives four flops.

    repeater puts u_repeater between u_root and both branches, moved shifts a cell by one site, masters
    swaps the master of the cells that it names and leaf_buffer puts u_leaf_buffer ahead of u_left's flops.
    """
    masters = masters or {}
    places = {"u_root": (540, 5400), "u_left": (10800, 5400), "u_right": (32400, 5400)}
    cells = {"u_root": "BUFx4_ASAP7_75t_R", "u_left": "BUFx2_ASAP7_75t_R", "u_right": "BUFx2_ASAP7_75t_R"}
    if repeater:
        places["u_repeater"] = (21600, 5400)
        cells["u_repeater"] = "BUFx4_ASAP7_75t_R"
    if leaf_buffer:
        places["u_leaf_buffer"] = (11880, 5400)
        cells["u_leaf_buffer"] = "BUFx2_ASAP7_75t_R"
    for index in range(8):
        places[f"u_flop_{index}"] = (8640 + 1080 * index + (12960 if index >= 4 else 0), 1080)
        cells[f"u_flop_{index}"] = "SDFHx1_ASAP7_75t_L"
    if moved:
        places[moved] = (places[moved][0] + 54, places[moved][1])
    components = [f"    - {name} {masters.get(name, master)} + PLACED ( {places[name][0]} {places[name][1]} ) N ;"
                  for name, master in cells.items()]
    left_flops = "".join(f"( u_flop_{index} CLK ) " for index in range(4))
    right_flops = "".join(f"( u_flop_{index} CLK ) " for index in range(4, 8))
    nets = ["    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;"]
    if repeater:
        nets += ["    - clock_root ( u_root Y ) ( u_repeater A ) + USE CLOCK ;",
                 "    - clock_repeated ( u_repeater Y ) ( u_left A ) ( u_right A ) + USE CLOCK ;"]
    else:
        nets.append("    - clock_root ( u_root Y ) ( u_left A ) ( u_right A ) + USE CLOCK ;")
    if leaf_buffer:
        nets += ["    - clock_left ( u_left Y ) ( u_leaf_buffer A ) + USE CLOCK ;",
                 f"    - clock_left_buffered ( u_leaf_buffer Y ) {left_flops}+ USE CLOCK ;"]
    else:
        nets.append(f"    - clock_left ( u_left Y ) {left_flops}+ USE CLOCK ;")
    nets.append(f"    - clock_right ( u_right Y ) {right_flops}+ USE CLOCK ;")
    rows = "".join(f"ROW ROW_{row} asap7sc7p5t 0 {270 * row} {'N' if row % 2 == 0 else 'FS'} DO 1000 BY 1 "
                   f"STEP 54 0 ;\n" for row in range(40))
    path.write_text(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 10800 ) ;
{rows}COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5400 ) E ;
END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
""")
    return path


@pytest.mark.parametrize("layout, expected", [
    ({"masters": {"u_root": "BUFx12f_ASAP7_75t_L", "u_left": "BUFx4f_ASAP7_75t_SL"}}, set()),
    ({"repeater": True}, {("gained", "clock_root", "u_repeater"), ("new net", "clock_repeated", ""),
                          ("lost", "clock_root", "u_left"), ("lost", "clock_root", "u_right")}),
    ({"moved": "u_right"}, {("moved", "clock_root", "u_right")}),
    ({"masters": {"u_left": "INVx2_ASAP7_75t_R"}}, {("changed function", "clock_root", "u_left")}),
    ({"leaf_buffer": True}, {("new net", "clock_left", ""), ("gained", "clock_left", "u_leaf_buffer")}),
], ids=["resized", "repeater", "moved", "function", "leaf_buffer"])
def test_frozen_trunk_allows_resizing_only(tmp_path, layout, expected):
    sys.path.insert(0, str(CHECKS))
    import clock_tree
    tree = trunk_layout(tmp_path / "tree.def")
    checked = trunk_layout(tmp_path / "checked.def", **layout)
    tree_trunk, checked_trunk, changes = clock_tree.frozen_trunk(tree, checked, clock_tree.default_platform())
    assert sorted(tree_trunk) == ["clk", "clock_root"]
    assert {(change.change, change.net, change.cell) for change in changes} == expected


def test_clock_tree_fails_on_repeater_added_after_the_tree(tmp_path):
    tree = trunk_layout(tmp_path / "tree.def")
    checked = trunk_layout(tmp_path / "repeated.def", repeater=True)
    code, output = run_clock_tree(checked, CASES / "tiny_clock.sdc", tmp_path / "work", "--tree-def", tree)
    assert code == 1, output
    assert "clock trunk: 2 trunk nets in the tree stage (tree.def), 3 in repeated.def; 2 nets and 3 cells changed" in output
    assert "  clock_root: gained u_repeater (BUFx4_ASAP7_75t_R at (21.600, 5.400) N)" in output
    assert "  clock_repeated: new net (not in the tree stage)" in output
    assert "  clock_root: lost u_left (BUFx2_ASAP7_75t_R)" in output
    assert "changed trunk cells (3): u_repeater, u_left, u_right" in output
    assert item_verdict(output, "clock trunk as built in the tree stage") == "FAIL"
    assert item_verdict(output, "clock pin slew, SS aged, release 1.2 target") == "pass"


def test_clock_tree_cannot_run_without_tree_stage(tmp_path):
    layout = trunk_layout(tmp_path / "checked.def")
    code, output = run_clock_tree(layout, CASES / "tiny_clock.sdc", tmp_path / "work",
                                  "--tree-def", tmp_path / "4_cts.def")
    assert code == 2, output
    assert "tree stage DEF" in output and "is missing or empty" in output


def floorplan_checker(tmp_path, rows):
    sys.path.insert(0, str(ROOT / "flow"))
    import check_floorplan
    listing = tmp_path / "floorplan.misses"
    listing.write_text("# item figure reason\n" + "".join(f"{row}\n" for row in rows))
    return check_floorplan, check_floorplan.Checker(check_floorplan.read_misses(listing))


@pytest.mark.parametrize("ok, figure, failed, listed", [
    (False, 65.5, 0, 1),
    (False, 65.6, 1, 0),
    (True, 62.0, 1, 0),
])
def test_floorplan_listed_miss_holds_its_figure(tmp_path, ok, figure, failed, listed):
    _, checker = floorplan_checker(tmp_path, ["starting_utilization 65.5 outline fixed before the repairs"])
    checker.check(ok, "starting utilization", "starting_utilization", figure)
    checker.finish()
    assert (len(checker.failures), len(checker.listed)) == (failed, listed)


def test_floorplan_unjudged_listing_fails(tmp_path):
    _, checker = floorplan_checker(tmp_path, ["placed_utilization 76.4 fixed outline"])
    checker.check(False, "starting utilization", "starting_utilization", 65.5)
    checker.finish()
    assert len(checker.failures) == 2 and not checker.listed


def test_floorplan_listing_of_unknown_item_stops(tmp_path):
    with pytest.raises(SystemExit):
        floorplan_checker(tmp_path, ["die_aspect 1.3 wider"])
