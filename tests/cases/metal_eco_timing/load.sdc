# ----------------------------------------------------------------------------
# load.sdc : metal ECO timing case whose spare inverter drives 200 fF
# ----------------------------------------------------------------------------
create_clock -name clk -period 500
set_input_delay  50 -clock clk [get_ports din]
set_output_delay 50 -clock clk [get_ports observe]
set_load 200 [get_nets scored]
