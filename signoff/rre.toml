# Kolkata-RRE sign-off configuration
include = ["signoff/rre.limits.toml", "signoff/rre.power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/rre"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
# The typical view, which the power and IR analysis read, is a copy without power groups, so that the
# macro counts with exactly the specification's power; timing keeps the kit's view at every corner.
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$layout/macro_power/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
# The typical view, which the power and IR analysis read, is a copy without power groups, so that the
# macro counts with exactly the specification's power; timing keeps the kit's view at every corner.
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$layout/macro_power/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rre_capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 32 chains are stitched by location after global placement"

# Reserved completion fields
[[allow]]
what = "constant_output"
names = [
  "cq_data[36]", "cq_data[37]", "cq_data[38]", "cq_data[39]", "cq_data[51]", "cq_data[52]", "cq_data[53]",
  "cq_data[54]", "cq_data[55]", "cq_data[62]", "cq_data[63]", "cq_data[64]", "cq_data[65]", "cq_data[66]",
  "cq_data[67]", "cq_data[68]", "cq_data[69]", "cq_data[70]", "cq_data[71]", "cq_data[72]", "cq_data[73]",
  "cq_data[74]", "cq_data[75]", "cq_data[76]", "cq_data[77]", "cq_data[78]", "cq_data[79]", "cq_data[80]",
  "cq_data[81]", "cq_data[82]", "cq_data[83]", "cq_data[84]", "cq_data[85]", "cq_data[86]", "cq_data[87]",
  "cq_data[88]", "cq_data[89]", "cq_data[90]", "cq_data[91]", "cq_data[92]", "cq_data[93]", "cq_data[94]",
  "cq_data[95]", "cq_data[96]", "cq_data[97]", "cq_data[98]", "cq_data[99]", "cq_data[100]", "cq_data[101]",
  "cq_data[102]", "cq_data[103]", "cq_data[104]", "cq_data[105]", "cq_data[106]", "cq_data[107]",
  "cq_data[108]", "cq_data[109]", "cq_data[110]", "cq_data[111]", "cq_data[112]", "cq_data[113]",
  "cq_data[114]", "cq_data[115]", "cq_data[116]", "cq_data[117]", "cq_data[118]", "cq_data[119]",
  "cq_data[120]", "cq_data[121]", "cq_data[122]", "cq_data[123]", "cq_data[124]", "cq_data[125]",
  "cq_data[126]", "cq_data[127]"
]
reason = "reserved fields of the completion word are defined as zero"

[[allow]]
what = "constant_output"
names = [
  "hw_addr[0]", "hw_addr[1]", "hw_addr[2]", "hw_addr[3]", "hw_addr[4]", "hw_addr[5]"
]
reason = "host buffers are 64-byte aligned and every host write is a whole line, so the low address bits are zero"

[[allow]]
what = "unread_input"
names = [
  "in_header[11]", "in_header[12]", "in_header[13]", "in_header[14]", "in_header[15]", "in_header[22]",
  "in_header[23]", "in_header[24]", "in_header[25]", "in_header[26]", "in_header[27]", "in_header[28]",
  "in_header[29]", "in_header[30]", "in_header[31]", "in_header[64]", "in_header[65]", "in_header[66]",
  "in_header[67]", "in_header[68]", "in_header[69]", "in_header[70]", "in_header[71]", "in_header[72]",
  "in_header[73]", "in_header[74]", "in_header[75]", "in_header[76]", "in_header[77]", "in_header[78]",
  "in_header[79]", "in_header[80]", "in_header[81]", "in_header[82]", "in_header[83]", "in_header[84]",
  "in_header[85]", "in_header[86]", "in_header[87]", "in_header[88]", "in_header[89]", "in_header[90]",
  "in_header[91]", "in_header[92]", "in_header[93]", "in_header[94]", "in_header[95]", "in_header[96]",
  "in_header[97]", "in_header[98]", "in_header[99]", "in_header[100]", "in_header[101]", "in_header[102]",
  "in_header[103]", "in_header[104]", "in_header[105]", "in_header[106]", "in_header[107]", "in_header[108]",
  "in_header[109]", "in_header[110]", "in_header[111]", "in_header[112]", "in_header[113]", "in_header[114]",
  "in_header[115]", "in_header[116]", "in_header[117]", "in_header[118]", "in_header[119]", "in_header[120]",
  "in_header[121]", "in_header[122]", "in_header[123]", "in_header[124]", "in_header[125]", "in_header[126]",
  "in_header[127]"
]
reason = "reserved header fields are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, each through its own domain's two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes the reset pins drive the resets directly, so that the test pattern controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ready$*", "u_reg_port.read_request_toggle*", "u_reg_port.read_acknowledge_toggle*", "u_reg_port.u_open_fifo.write_gray*", "u_reg_port.u_open_fifo.read_gray*"]
reason = "single-bit levels and Gray pointers through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_open_fifo.g_entry*", "u_reg_port.read_select*", "u_reg_port.read_hold*"]
reason = "held data: open FIFO words read behind the synchronised write pointer, and the counter select and value held across the toggle handshake"

# Release 1.2 targets
# These bars are the release's own, set against release 1.1 (runs signoff-9 and signoff-10) and release 1.0
# (run signoff-8); they are not the specification's limits. The own clock tree check holds the rest.
[[goal]]
figure = "setup_slack_ns"
min = 0.0133

[[goal]]
figure = "hold_slack_ns"
min = 0.0077

[[goal]]
figure = "ir_drop_pct"
max = 1.7

[[goal]]
figure = "power_mw"
max = 72.5

[[goal]]
figure = "cell_area_um2"
max = 19500

[[goal]]
figure = "clock_power_mw"
max = 13.92

[[goal]]
figure = "clock_skew_ns"
max = 0.0697
