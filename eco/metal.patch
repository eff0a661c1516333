# Release 1.3 on release 1.2's final layout: connections only.
#
#   use  CELL MASTER           a spare cell taken into use (it must stand in the layout)
#   pin  CELL PIN REFERENCE    the pin leaves its net for the net referenced, or for none (-)
#
# References: net:NAME, a net of the layout; port:NAME, the net behind the
# port's input buffer; new:NAME, a net that the patch makes.

# STATUS READ IN CORE RESET
# error_q's next state was the inverse of eco_0215. A read access of word 0x004
# now holds it low: eco_0161 is a read access with paddr[9:6] = 0, eco_0164
# paddr[11:10] = 0, eco_0165 paddr[3:2] = 0 and eco_0162 the inverse of
# paddr[5]. Island 12.
use spare_12_nand0 NAND2x1_ASAP7_75t_L
use spare_12_nand1 NAND2x1_ASAP7_75t_L
use spare_12_nor0 NOR2x1_ASAP7_75t_L
use spare_12_ao0 AO21x1_ASAP7_75t_L
pin spare_12_nand0 A net:eco_0161
pin spare_12_nand0 B net:eco_0164
pin spare_12_nand0 Y new:metal_status_upper_n
pin spare_12_nand1 A net:eco_0165
pin spare_12_nand1 B net:eco_0162
pin spare_12_nand1 Y new:metal_status_lower_n
pin spare_12_nor0 A new:metal_status_upper_n
pin spare_12_nor0 B new:metal_status_lower_n
pin spare_12_nor0 Y new:metal_status_word
pin spare_12_ao0 A1 new:metal_status_word
pin spare_12_ao0 A2 port:paddr[4]
pin spare_12_ao0 B net:eco_0215
pin spare_12_ao0 Y new:metal_error_hold_n
pin eco_0573 A new:metal_error_hold_n

# STATUS MASK
# The RTL masks STATUS with core_up as well, because its STATUS read no longer
# faults in core reset. The netlist's read data path keeps release 1.2's own
# fault term, which zeroes a STATUS read while core_up is low, so the mask
# needs no change here; the equivalence proof holds this.

# REVISION 0x13
# Bit 0 of the revision moves from its low tie to its high tie.
pin eco_revision_0_low L -
pin eco_revision_0_high H net:eco_revision_0
