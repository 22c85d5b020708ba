// Dispatcher. Pixel tile n and site list n meet in half n mod 2, and once both have
// ended the pair is either dropped, when one of them is bad, or taken. The descriptors
// of a taken pair are read in list order into a four-entry queue and handed, at most
// one a cycle, to a free lane with the next sequence tag. The pixel half of a pair is
// given back once every site has been handed and no lane still waits for words of it.
module cdm_dispatch
  import cdm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                pix_tile_done,
  input  logic                pix_tile_bad,
  input  logic                site_list_done,
  input  logic                site_list_bad,
  input  logic [9:0]          site_list_count,
  output logic [1:0]          pix_half_free,
  output logic [1:0]          site_half_free,
  output logic [3:0]          rd_ce,
  output logic [7:0]          rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // reserved and null bits are not passed on
  input  logic [3:0][63:0]    rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]    lane_desc_ready,
  output logic [LANES-1:0]    disp_valid,
  output logic [63:0]         disp_desc,
  output logic [TAG_BITS-1:0] disp_tag,
  output logic [8:0]          disp_site,
  output logic [7:0]          disp_tile,
  output logic                disp_half,
  input  logic [LANES-1:0]    lane_half0_pending,
  input  logic [LANES-1:0]    lane_half1_pending,
  input  logic                retire,
  output logic [7:0]          tile_count
);

  localparam int QUEUE_DEPTH = 4;

  // ended tiles and lists
  logic            pix_done_half;
  logic            site_done_half;
  logic [1:0]      pix_ended;
  logic [1:0]      pix_bad;
  logic [1:0]      site_ended;
  logic [1:0]      site_bad;
  logic [1:0][9:0] site_count;

  // pairing
  logic       active;
  logic       pair_half;
  logic       pair_ready;
  logic       pair_bad;
  logic       take;
  logic       drop;
  logic       take_empty;
  logic [9:0] pair_sites;

  assign pair_half = tile_count[0];
  assign pair_ready = pix_ended[pair_half] & site_ended[pair_half] & ~active;
  assign pair_bad = pix_bad[pair_half] | site_bad[pair_half];
  assign take = pair_ready & ~pair_bad;
  assign drop = pair_ready & pair_bad;
  assign pair_sites = site_count[pair_half];
  assign take_empty = take & (pair_sites == 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_done_half <= 1'b0;
      site_done_half <= 1'b0;
      pix_ended <= 2'b00;
      site_ended <= 2'b00;
      tile_count <= 8'd0;
    end else begin
      if (pair_ready) begin
        pix_ended[pair_half] <= 1'b0;
        site_ended[pair_half] <= 1'b0;
        tile_count <= tile_count + 8'd1;
      end
      if (pix_tile_done) begin
        pix_ended[pix_done_half] <= 1'b1;
        pix_done_half <= ~pix_done_half;
      end
      if (site_list_done) begin
        site_ended[site_done_half] <= 1'b1;
        site_done_half <= ~site_done_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pix_tile_done) begin
      pix_bad[pix_done_half] <= pix_tile_bad;
    end
    if (site_list_done) begin
      site_bad[site_done_half] <= site_list_bad;
      site_count[site_done_half] <= site_list_count;
    end
  end

  // current pair
  logic       half;
  logic [9:0] sites;
  logic [9:0] read_index;
  logic [9:0] hand_index;
  logic       hand;
  logic       hand_last;

  assign hand_last = hand & (hand_index == sites - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take) begin
      active <= ~take_empty;
    end else if (hand_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      half <= pair_half;
      sites <= pair_sites;
      disp_tile <= tile_count;
    end
  end

  // descriptor reads
  logic       read_issue;
  logic [2:0] reserved;
  logic       read_last;
  logic       read_odd;
  logic       fetch_valid;
  logic       fetch_odd;

  assign read_issue = active & (read_index != sites) & (reserved != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (take) begin
      read_index <= 10'd0;
    end else if (read_issue) begin
      read_index <= read_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ce <= 4'd0;
      read_last <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      rd_ce <= {4{read_issue}} & (4'd1 << {half, read_index[0]});
      read_last <= read_issue & (read_index == sites - 10'd1);
      fetch_valid <= (rd_ce != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      rd_addr <= read_index[8:1];
      read_odd <= read_index[0];
    end
    fetch_odd <= read_odd;
  end

  // descriptor queue
  // Bits 63:49 are reserved and bit 48 (null) is never set in a stored descriptor, so
  // the queue keeps bits 47:0 only.
  logic [QUEUE_DEPTH-1:0][47:0] queue;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_fill;
  logic [47:0]                  fetch_word;

  assign fetch_word = rd_data[{half, fetch_odd}][47:0];

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      queue[queue_write] <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_fill <= 3'd0;
      reserved <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, fetch_valid};
      queue_read <= queue_read + {1'b0, hand};
      queue_fill <= queue_fill + {2'd0, fetch_valid} - {2'd0, hand};
      reserved <= reserved + {2'd0, read_issue} - {2'd0, hand};
    end
  end

  // hand-over
  // A lane's desc_ready is still high in the cycle of its strobe, so the lane strobed
  // now is masked. The mask uses a local copy of the strobe, because disp_valid
  // drives the lanes across the die.
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] last_grant;
  logic             last_hand;
  logic [5:0]       outstanding;

  assign candidates = lane_desc_ready & ~(last_grant & {LANES{last_hand}});
  assign grant = candidates & (~candidates + 1'b1);
  assign hand = (queue_fill != 3'd0) & ~outstanding[5] & (candidates != '0);

  // The tag register starts at all ones so that the first site carries tag 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= '0;
      last_hand <= 1'b0;
      disp_tag <= '1;
      outstanding <= 6'd0;
    end else begin
      disp_valid <= hand ? grant : '0;
      last_hand <= hand;
      if (hand) begin
        disp_tag <= disp_tag + 1'b1;
      end
      outstanding <= outstanding + {5'd0, hand} - {5'd0, retire};
    end
  end

  always_ff @(posedge clk) begin
    last_grant <= grant;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hand_index <= 10'd0;
    end else if (hand) begin
      hand_index <= hand_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hand) begin
      disp_desc[47:0] <= queue[queue_read];
      disp_site <= hand_index[8:0];
      disp_half <= half;
    end
  end

  assign disp_desc[63:48] = 16'd0;

  // half ownership
  // A lane raises its pending flag a cycle or two after its strobe, so a pixel half is
  // not given back until three cycles after its last hand-over.
  logic [1:0]      drain;
  logic [1:0][1:0] settle;
  logic [1:0]      pending;
  logic [1:0]      pix_release;

  assign pending[0] = |lane_half0_pending;
  assign pending[1] = |lane_half1_pending;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pix_release[h] = drain[h] & (settle[h] == 2'd0) & ~pending[h];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 2'b00;
      settle <= '0;
      pix_half_free <= 2'b11;
      site_half_free <= 2'b11;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (hand & (half == h[0])) begin
          settle[h] <= 2'd3;
        end else if (settle[h] != 2'd0) begin
          settle[h] <= settle[h] - 2'd1;
        end

        if ((take_empty & (pair_half == h[0])) | (hand_last & (half == h[0]))) begin
          drain[h] <= 1'b1;
        end else if (pix_release[h]) begin
          drain[h] <= 1'b0;
        end

        if (pix_tile_done & (pix_done_half == h[0])) begin
          pix_half_free[h] <= 1'b0;
        end else if ((drop & (pair_half == h[0])) | pix_release[h]) begin
          pix_half_free[h] <= 1'b1;
        end

        if (site_list_done & (site_done_half == h[0])) begin
          site_half_free[h] <= 1'b0;
        end else if (((drop | take_empty) & (pair_half == h[0])) | (read_last & (half == h[0]))) begin
          site_half_free[h] <= 1'b1;
        end
      end
    end
  end

endmodule
