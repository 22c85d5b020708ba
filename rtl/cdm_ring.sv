// The frame shifts right while the registered strobe is high, so the slices chain
// into one long shift register. When the strobe falls on a write or read frame
// without done, we hand a copy of the frame to the core with a four-phase request.
// A strobe rise withdraws an unanswered request, and an answer is loaded only
// while the strobe is low.
module cdm_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_din,
  input  logic        ring_stb_in,
  output logic        ring_dout,
  output logic        ring_stb_out,
  output logic        cmd_req,
  output logic [47:0] cmd_frame,
  input  logic        cmd_ack,
  input  logic [31:0] ans_data,
  input  logic        ans_ok
);

  logic        din_q;
  logic        stb_q;
  logic [47:0] frame;
  logic        armed;
  logic        ack_sync;
  logic [2:0]  command;
  logic        executable;
  logic        raise;
  logic        answer;

  // port registers
  always_ff @(posedge ring_clk) begin
    din_q <= ring_din;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stb_q <= 1'b0;
    end else begin
      stb_q <= ring_stb_in;
    end
  end

  assign ring_dout = frame[0];
  assign ring_stb_out = stb_q;

  // acknowledge from the core
  // Not reset, so that after a ring reset we still wait for an acknowledge the
  // core is holding for a command from before the reset.
  cdm_sync u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (cmd_ack),
    .q   (ack_sync)
  );

  // command decode
  assign command = frame[46:44];
  assign executable = (command == 3'd1 || command == 3'd2) && !frame[47];

  // Armed from the first strobe cycle until the frame has been looked at. While
  // the core still holds an old acknowledge we stay armed and raise later.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      armed <= 1'b0;
    end else if (stb_q) begin
      armed <= 1'b1;
    end else if (!ack_sync) begin
      armed <= 1'b0;
    end
  end

  assign raise = armed && !stb_q && !ack_sync && executable;
  assign answer = cmd_req && ack_sync && !stb_q;

  // request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cmd_req <= 1'b0;
    end else if (raise) begin
      cmd_req <= 1'b1;
    end else if (stb_q || ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // The core reads its own copy, which a ring reset leaves alone, because the
  // core may still be sampling it when the reset clears the frame.
  always_ff @(posedge ring_clk) begin
    if (raise) begin
      cmd_frame <= frame;
    end
  end

  // frame shift and answer
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame <= '0;
    end else if (stb_q) begin
      frame <= {din_q, frame[47:1]};
    end else if (answer && ans_ok) begin
      frame[47] <= 1'b1;
      if (command == 3'd2) begin
        frame[31:0] <= ans_data;
      end
    end
  end

endmodule
