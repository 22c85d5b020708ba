// Ring slice stand-in that only shifts, for chains of several slices
module cdm_tb_ring_slice (
  input  logic ring_clk,
  input  logic clear,
  input  logic din,
  input  logic stb_in,
  output logic dout,
  output logic stb_out
);

  logic        din_q = 1'b0;
  logic        stb_q = 1'b0;
  logic [47:0] frame = '0;

  always @(posedge ring_clk) begin
    if (clear) begin
      din_q <= 1'b0;
      stb_q <= 1'b0;
      frame <= '0;
    end else begin
      din_q <= din;
      stb_q <= stb_in;
      if (stb_q) frame <= {din_q, frame[47:1]};
    end
  end

  assign dout = frame[0];
  assign stb_out = stb_q;

endmodule
