# ----------------------------------------------------------------------------
# func.sdc : functional mode, core and AXI4-Lite clocks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# One source, rising edges together every second core cycle. Paths between
# the two clocks are timed as synchronous.
create_clock -name clk      -period  625.0 -waveform {0 312.5} [get_ports clk]
create_clock -name axil_clk -period 1250.0 -waveform {0 625.0} [get_ports axil_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, which holds the scan muxes, the clock
# gate test enables and the SRAM enable term at their functional values.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
# Detection stream
set_input_delay  {*}$core -min   0 [get_ports {s_det_tdata[*] s_det_tvalid s_det_tlast}]
set_input_delay  {*}$core -max 280 [get_ports {s_det_tdata[*] s_det_tvalid s_det_tlast}]
set_output_delay {*}$core -min   0 [get_ports s_det_tready]
set_output_delay {*}$core -max 280 [get_ports s_det_tready]

# Map stream
set_input_delay  {*}$core -min   0 [get_ports {s_map_tdata[*] s_map_tuser[*] s_map_tvalid s_map_tlast}]
set_input_delay  {*}$core -max 350 [get_ports {s_map_tdata[*] s_map_tuser[*] s_map_tvalid s_map_tlast}]
set_output_delay {*}$core -min   0 [get_ports s_map_tready]
set_output_delay {*}$core -max 350 [get_ports s_map_tready]

# Result stream
set_input_delay  {*}$core -min   0 [get_ports m_res_tready]
set_input_delay  {*}$core -max 350 [get_ports m_res_tready]
set_output_delay {*}$core -min   0 [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]
set_output_delay {*}$core -max 350 [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]

# Core reset
set_input_delay  {*}$core -min   0 [get_ports rst_n]
set_input_delay  {*}$core -max 350 [get_ports rst_n]

# Scan chains 0 to 14 and the enable
set_input_delay  {*}$core -min   0 [get_ports {scan_en scan_in[14:0]}]
set_input_delay  {*}$core -max 350 [get_ports {scan_en scan_in[14:0]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core -max 350 [get_ports {scan_out[14:0]}]

# ----------------------------------------------------------------------------
# axil_clk interfaces
# ----------------------------------------------------------------------------
# AXI4-Lite slave
set_input_delay  {*}$axil -min   0 [get_ports -filter "direction == input"  s_axil_*]
set_input_delay  {*}$axil -max 625 [get_ports -filter "direction == input"  s_axil_*]
set_output_delay {*}$axil -min   0 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axil -max 625 [get_ports -filter "direction == output" s_axil_*]

# AXI4-Lite reset
set_input_delay  {*}$axil -min   0 [get_ports axil_rst_n]
set_input_delay  {*}$axil -max 350 [get_ports axil_rst_n]

# Scan chain 15, which holds the axil_clk registers
set_input_delay  {*}$axil -min   0 [get_ports {scan_in[15]}]
set_input_delay  {*}$axil -max 350 [get_ports {scan_in[15]}]
set_output_delay {*}$axil -min   0 [get_ports {scan_out[15]}]
set_output_delay {*}$axil -max 350 [get_ports {scan_out[15]}]
