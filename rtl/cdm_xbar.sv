// Read crossbar with its input registers, delayed grant and 16-to-1 select per lane
module cdm_xbar
  import cdm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [15:0]                 ret_valid,
  input  logic [15:0][3:0]            ret_index,
  input  logic [15:0][63:0]           ret_data,

  input  logic [15:0]                 bank_req_valid,
  input  logic [15:0][LANE_BITS-1:0]  bank_req_lane,

  output logic [LANES-1:0]            xo_valid,
  output logic [LANES-1:0][3:0]       xo_bank,
  output logic [LANES-1:0][63:0]      xo_data
);

  logic [2:0][15:0]                 grant_valid_q;
  logic [2:0][15:0][LANE_BITS-1:0]  grant_lane_q;
  logic [15:0]                      in_valid_q;
  logic [15:0][3:0]                 in_index_q;
  logic [15:0][63:0]                in_data_q;

  // grant delay, stage A to stage X
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= {grant_valid_q[1:0], bank_req_valid};
    end
    grant_lane_q <= {grant_lane_q[1:0], bank_req_lane};
  end

  // crossbar input registers (W)
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= ret_valid;
    end
    in_index_q <= ret_index;
    in_data_q <= ret_data;
  end

  // select per lane (X)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] pick;
      logic [3:0]  bank_index;
      logic [63:0] data;
      bank_index = '0;
      data = '0;
      for (int bank = 0; bank < 16; bank++) begin
        pick[bank] = grant_valid_q[2][bank] & in_valid_q[bank]
                     & (grant_lane_q[2][bank] == LANE_BITS'(lane));
        bank_index = bank_index | ({4{pick[bank]}} & in_index_q[bank]);
        data = data | ({64{pick[bank]}} & in_data_q[bank]);
      end
      if (rst) begin
        xo_valid[lane] <= 1'b0;
      end else begin
        xo_valid[lane] <= |pick;
      end
      xo_bank[lane] <= bank_index;
      xo_data[lane] <= data;
    end
  end

endmodule
