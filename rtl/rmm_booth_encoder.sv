// ----------------------------------------------------------------------------
// rmm_booth_encoder.sv : radix-4 Booth digits of a pose term
// ----------------------------------------------------------------------------

// Digit d holds {negative, double, single} in bits 3d+2 .. 3d.
module rmm_booth_encoder (
  input  logic [15:0] value,
  output logic [23:0] digits
);

  logic [16:0] extended;

  assign extended = {value, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      digits[3*digit+2] = extended[2*digit+2];
      digits[3*digit+1] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit])
                        | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      digits[3*digit]   = extended[2*digit+1] ^ extended[2*digit];
    end
  end

endmodule
