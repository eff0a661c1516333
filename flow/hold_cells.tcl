# HOLD CELLS
# The platform bars its weak xp cells. The hold repairs get the delay cells
# HB1xp67 to HB4xp67 back, each worth several BUFx2 of hold padding; the
# tree and the port buffers keep to full-size buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
