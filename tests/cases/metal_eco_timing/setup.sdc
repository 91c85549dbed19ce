# ----------------------------------------------------------------------------
# setup.sdc : metal ECO timing case with a clock too short for the patch
# ----------------------------------------------------------------------------
create_clock -name clk -period 120
set_input_delay  50 -clock clk [get_ports din]
set_output_delay 50 -clock clk [get_ports observe]
