// One radix-4 step of restoring division for the edge interpolation
module cdm_lane_divide (
  input  logic [7:0] remainder_in,
  input  logic [1:0] bits,
  input  logic [7:0] divisor,
  input  logic [9:0] triple,
  output logic [1:0] quotient,
  output logic [7:0] remainder_out
);

  logic [9:0]  shifted;
  // Bits 9:8 of a trial difference are zero whenever it is taken.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] minus_one;
  logic [10:0] minus_two;
  logic [10:0] minus_three;
  /* verilator lint_on UNUSEDSIGNAL */

  // The remainder stays below the divisor, so the three trial subtractions
  // run side by side and the first one without a borrow wins.
  assign shifted = {remainder_in, bits};
  assign minus_one = {1'b0, shifted} - {3'b000, divisor};
  assign minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, triple};

  always_comb begin
    if (!minus_three[10]) begin
      quotient = 2'd3;
      remainder_out = minus_three[7:0];
    end else if (!minus_two[10]) begin
      quotient = 2'd2;
      remainder_out = minus_two[7:0];
    end else if (!minus_one[10]) begin
      quotient = 2'd1;
      remainder_out = minus_one[7:0];
    end else begin
      quotient = 2'd0;
      remainder_out = shifted[7:0];
    end
  end

endmodule
