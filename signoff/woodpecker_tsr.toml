include = "signoff/woodpecker_tsr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/woodpecker_tsr.v"
def = "build/close/results/6_final.def"
gds = "build/close/results/6_final.gds"

# RELEASE 2.0 TARGETS
# Release 2.0 is the 1.5 GHz speed grade of release 1.3, built again from
# the RTL. The locked limits keep 1.35 GHz as the longest period allowed; the
# grade's own period is a goal. Standard-cell power may reach release 1.3's
# 44.38 mW scaled by 1.5/1.35, plus 10%.
[[goal]]
figure = "period_ns"
max = 0.6667

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 54.2

[[goal]]
figure = "utilisation_pct"
max = 70.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "666.7" }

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
to = ["u_reset.u_core_pin.first"]
modes = ["func"]
reason = "rst_n is asserted at any time and its release is synchronized to clk by a four-stage chain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_pin.first"]
modes = ["func"]
reason = "presetn is asserted at any time and its release is synchronized to pclk by a four-stage chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_run", "u_cdc.cfg_ack", "u_cdc.cfg_req", "u_cdc.status_ack", "u_cdc.status_req", "u_reset.apb_logic_stage", "u_reset.core_logic_stage"]
reason = "run level, the four-phase request and acknowledge of both handshakes, and each domain's reset state seen by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold"]
to = ["u_cdc.cfg_taken"]
reason = "the configuration holding register is stable while the acknowledge is high, and clk takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.status_taken"]
reason = "the status holding register is stable while the request is high, and pclk takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rejected_hold"]
to = ["u_cdc.rejected_taken"]
reason = "the rejection count's holding register loads with the status holding register, so it is stable while the request is high, and pclk takes it only on the synchronized request"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "doc/woodpecker_tsr.pins"
built = "build/views/woodpecker_tsr.pins"

# FAULTS
# The mutant draw reaches no line that release 1.3 changed in the APB unit,
# so each of them is planted here, and the bench must catch it.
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
