// ----------------------------------------------------------------------------
// cells.sv : sequential cell models for the scan shift simulation
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Model templates
// ----------------------------------------------------------------------------
`define SCAN_FLOP(name)                                               \
  module name (input CLK, input D, input SE, input SI, output QN);    \
    logic state;                                                      \
    always_ff @(posedge CLK) state <= SE ? SI : D;                    \
    assign QN = ~state;                                               \
  endmodule

`define FLOP_QN(name)                                                 \
  module name (input CLK, input D, output QN);                        \
    logic state;                                                      \
    always_ff @(posedge CLK) state <= D;                              \
    assign QN = ~state;                                               \
  endmodule

`define FLOP_Q(name)                                                  \
  module name (input CLK, input D, output Q);                         \
    logic state;                                                      \
    always_ff @(posedge CLK) state <= D;                              \
    assign Q = state;                                                 \
  endmodule

`define PHYSICAL(name)                                                \
  module name ();                                                     \
  endmodule

// The enable latch is open while CLK is low, so GCLK only passes whole
// high phases.
`define CLOCK_GATE(name)                                              \
  module name (input CLK, input ENA, input SE, output GCLK);          \
    logic enable;                                                     \
    always_latch if (!CLK) enable = ENA | SE;                         \
    assign GCLK = CLK & enable;                                       \
  endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------
`FLOP_QN(DFFHQNx1_ASAP7_75t_L)
`FLOP_QN(DFFHQNx2_ASAP7_75t_L)
`FLOP_QN(DFFHQNx3_ASAP7_75t_L)
`FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R)
`FLOP_QN(DFFHQNx1_ASAP7_75t_SL)
`FLOP_QN(DFFHQNx2_ASAP7_75t_SL)
`FLOP_QN(DFFHQNx3_ASAP7_75t_SL)
`FLOP_Q(DFFHQx4_ASAP7_75t_L)
`FLOP_Q(DFFHQx4_ASAP7_75t_R)
`FLOP_Q(DFFHQx4_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Physical cells
// ----------------------------------------------------------------------------
// Tap cells have no Liberty view, so they are listed here.
`PHYSICAL(TAPCELL_ASAP7_75t_L)
`PHYSICAL(TAPCELL_ASAP7_75t_R)
`PHYSICAL(TAPCELL_ASAP7_75t_SL)
