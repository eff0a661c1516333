# Written by flow/outline.tcl (rule band) from the synthesized netlist of 48557 standard cells.
# cells 7662.9 um2, SRAMs 8730.1 um2, 1 lanes, core 166.590 x 158.760 um
export CORE_AREA = 2.322 1.080 168.912 159.840
export DIE_AREA = 0.000 0.000 171.234 160.920
