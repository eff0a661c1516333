# CLOCKS
# The core clock is taken 20% short, because the patch's cells lie in free
# sites apart from each other and their wires are long. Its ports get half a
# period for the cells of the base that their paths pass through.
create_clock -name clk -period 600 [get_ports clk]
create_clock -name stage_clock -period 600 [get_ports stage_clock*]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_groups -asynchronous -group {clk stage_clock} -group pclk

# BASE NETS
set_input_delay 370 -clock clk [get_ports {reject* weight_n* decayed_n* stage_valid_n* core_rst_n apb_up_n busy_n busy_next status_start}]
set_input_delay 2500 -clock pclk [get_ports {status_capture_n status_commit core_up_n copy_ready_n ready_n psel penable pwrite paddr* revision* prdata_next_old* error_next_old}]
set_output_delay 2500 -clock pclk [get_ports {prdata_next* error_next}]
