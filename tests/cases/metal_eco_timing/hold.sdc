# ----------------------------------------------------------------------------
# hold.sdc : metal ECO timing case whose output asks for more hold
# ----------------------------------------------------------------------------
create_clock -name clk -period 500
set_input_delay  50 -clock clk [get_ports din]
set_output_delay 50 -clock clk [get_ports observe]
set_output_delay -min -300 -clock clk [get_ports observe]
