include = "signoff/woodpecker_tsr_8k60.limits.toml"
design = "designs/woodpecker_tsr_8k60.json"

[files]
synth = "build/woodpecker_tsr_8k60/synth/woodpecker_tsr_8k60.v"
def = "build/woodpecker_tsr_8k60/close/results/6_final.def"
gds = "build/woodpecker_tsr_8k60/close/results/6_final.gds"

# RELEASE 3.0 TARGETS
# The one-lane 8K60 derivative at 1.35 GHz. Standard-cell power may reach
# release 1.3's 44.38 mW times 0.55, plus 10%.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 26.9

[[goal]]
figure = "utilisation_pct"
max = 70.0

# The outline was derived from the first synthesis at 740.7 ps: the current
# SRAM pair's column (94.6 um) over a 64 um logic band sets the core height,
# 158.76 um, and 62% utilization of 7,662.9 um2 of cells and 8,730.1 um2 of
# SRAMs sets the width, 166.590 um. With 2.322 um side and 1.080 um top and
# bottom margins the die is 171.234 x 160.920 um (specification, Release 3.0
# 8K60 derivative, Outline). It is fixed from the trial on.
[[goal]]
figure = "die_area_um2"
max = 27555.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are 32-bit words, so the byte offset is unread, and no register field lies above bit 25"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tsr.u_reset.u_core_pin.first"]
modes = ["func"]
reason = "rst_n is asserted at any time and its release is synchronized to clk by a four-stage chain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_tsr.u_reset.u_apb_pin.first"]
modes = ["func"]
reason = "presetn is asserted at any time and its release is synchronized to pclk by a four-stage chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tsr.u_apb.reg_run", "u_tsr.u_cdc.cfg_ack", "u_tsr.u_cdc.cfg_req", "u_tsr.u_cdc.status_ack", "u_tsr.u_cdc.status_req", "u_tsr.u_reset.apb_logic_stage", "u_tsr.u_reset.core_logic_stage"]
reason = "run level, the four-phase request and acknowledge of both handshakes, and each domain's reset state seen by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_tsr.u_cdc.cfg_hold"]
to = ["u_tsr.u_cdc.cfg_taken"]
reason = "the configuration holding register is stable while the acknowledge is high, and clk takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tsr.u_cdc.status_hold"]
to = ["u_tsr.u_cdc.status_taken"]
reason = "the status holding register is stable while the request is high, and pclk takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tsr.u_cdc.rejected_hold"]
to = ["u_tsr.u_cdc.rejected_taken"]
reason = "the rejection count's holding register loads with the status holding register, so it is stable while the request is high, and pclk takes it only on the synchronized request"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "doc/woodpecker_tsr_8k60.pins"
built = "build/woodpecker_tsr_8k60/views/woodpecker_tsr_8k60.pins"

# FAULTS
# The APB unit's release 1.3 lines, planted as in the two-lane block.
[[fault]]
patch = "tests/faults/status_error_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_mask_copy_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_mask_core_up.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_busy_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_0x12.patch"
fails = "bench"

# STATS read data with bit 13 stuck at 0, which stats reads as 1
[[fault]]
patch = "tests/faults/stats_bit13_low.patch"
fails = "bench"

# core_up one pclk edge late, which the STATUS polls of a core reset see
[[fault]]
patch = "tests/faults/core_up_late.patch"
fails = "bench"
