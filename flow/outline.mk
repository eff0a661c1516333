# Frozen outline, written by flow/outline.tcl from the netlist of the RTL freeze
# (98,529 cells) and kept since. Core 2:1 at 62% utilization, die 2:1 to a site.
# cells 15244.8 um2, SRAMs 17460.2 um2, 2 lanes, core 324.810 x 162.540 um
export CORE_AREA = 2.322 1.080 327.132 163.620
export DIE_AREA = 0.000 0.000 329.454 164.700
