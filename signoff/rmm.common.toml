# ----------------------------------------------------------------------------
# rmm.common.toml : sign-off settings shared by the releases and the grade
# ----------------------------------------------------------------------------
# Both clocks come from one source with rising edges together every second
# core cycle, so every path between them is timed as synchronous.
related_clocks = [["axil_clk", "clk"]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_res_tdata[20]", "m_res_tdata[21]", "m_res_tdata[22]", "m_res_tdata[23]",
          "m_res_tdata[24]", "m_res_tdata[25]", "m_res_tdata[26]", "m_res_tdata[27]",
          "m_res_tdata[28]", "m_res_tdata[29]", "m_res_tdata[30]", "m_res_tdata[31]",
          "s_axil_bresp", "s_axil_rresp"]
reason = "bits 31:20 of every result beat are zero by the result format, and every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = [
          "s_det_tdata[84]", "s_det_tdata[85]", "s_det_tdata[86]", "s_det_tdata[87]",
          "s_det_tdata[88]", "s_det_tdata[89]", "s_det_tdata[90]", "s_det_tdata[91]",
          "s_det_tdata[92]", "s_det_tdata[93]", "s_det_tdata[94]", "s_det_tdata[95]",
          "s_det_tdata[96]", "s_det_tdata[97]", "s_det_tdata[98]", "s_det_tdata[99]",
          "s_det_tdata[100]", "s_det_tdata[101]", "s_det_tdata[102]",
          "s_det_tdata[103]", "s_det_tdata[104]", "s_det_tdata[105]",
          "s_det_tdata[106]", "s_det_tdata[107]", "s_det_tdata[108]",
          "s_det_tdata[109]", "s_det_tdata[110]", "s_det_tdata[111]",
          "s_det_tdata[112]", "s_det_tdata[113]", "s_det_tdata[114]",
          "s_det_tdata[115]", "s_det_tdata[116]", "s_det_tdata[117]",
          "s_det_tdata[118]", "s_det_tdata[119]", "s_det_tdata[120]",
          "s_det_tdata[121]", "s_det_tdata[122]", "s_det_tdata[123]",
          "s_det_tdata[124]", "s_det_tdata[125]", "s_det_tdata[126]", "s_det_tdata[127]"]
reason = "bits 127:84 of a detection word carry no field and are ignored by the format"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
          "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned and the writable ones at most 16 bits wide, so address bits 1:0 and the upper data half are not read"
