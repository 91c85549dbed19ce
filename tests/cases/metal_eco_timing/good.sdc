# ----------------------------------------------------------------------------
# good.sdc : metal ECO timing case that meets every limit
# ----------------------------------------------------------------------------
create_clock -name clk -period 500
set_input_delay  50 -clock clk [get_ports din]
set_output_delay 50 -clock clk [get_ports observe]
