# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode, both clock ports at 100 MHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports in phase. The clocks keep their
# functional names, so that each register stays in its own domain.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axil_clk -period 10000 -waveform {0 5000} [get_ports axil_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift holds the scan muxes on their scan inputs, opens the clock gates
# through their test enables and turns the SRAM enables off.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
# Streams, core reset, scan chains 0 to 14 and the enable
set_input_delay  {*}$core -min    0 [get_ports {s_det_* s_map_* m_res_* rst_n scan_en scan_in[14:0]} -filter "direction == input"]
set_input_delay  {*}$core -max 4000 [get_ports {s_det_* s_map_* m_res_* rst_n scan_en scan_in[14:0]} -filter "direction == input"]
set_output_delay {*}$core -min    0 [get_ports {s_det_* s_map_* m_res_* scan_out[14:0]} -filter "direction == output"]
set_output_delay {*}$core -max 4000 [get_ports {s_det_* s_map_* m_res_* scan_out[14:0]} -filter "direction == output"]

# ----------------------------------------------------------------------------
# axil_clk ports
# ----------------------------------------------------------------------------
# AXI4-Lite slave, its reset and scan chain 15
set_input_delay  {*}$axil -min    0 [get_ports {s_axil_* axil_rst_n scan_in[15]} -filter "direction == input"]
set_input_delay  {*}$axil -max 4000 [get_ports {s_axil_* axil_rst_n scan_in[15]} -filter "direction == input"]
set_output_delay {*}$axil -min    0 [get_ports {s_axil_* scan_out[15]} -filter "direction == output"]
set_output_delay {*}$axil -max 4000 [get_ports {s_axil_* scan_out[15]} -filter "direction == output"]
