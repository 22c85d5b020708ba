// Reset synchronizer with timed assertion and test bypass
module cdm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first_n;
  logic second_n;
  logic async_rst;
  logic [1:0] stage;

  // asynchronous assertion, synchronous release
  // The kit cell only has QN, and RESETN forces QN high, so QN reads as an
  // active-high reset. We invert between the two cells so both are reset by RESETN.
  DFFASRHQNx1_ASAP7_75t_R u_async_0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_async_1 (
    .CLK    (clk),
    .D      (~first_n),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (second_n)
  );

  // test bypass
  assign async_rst = test_mode ? ~rst_n_in : second_n;

  // Two plain flops retime the assertion too, so every reset edge seen by the
  // domain is covered by static timing.
  always_ff @(posedge clk) begin
    stage[0] <= async_rst;
    stage[1] <= stage[0];
  end

  assign rst = stage[1];

endmodule
