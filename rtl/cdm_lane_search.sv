// Captured edge search in the nine segments around a reference edge
module cdm_lane_search #(
  parameter int FIRST = 0,
  parameter int LAST  = 15
) (
  input  logic [30:0]      match,
  input  logic [31:0][7:0] samples,
  input  logic [3:0]       centre,
  output logic             found,
  output logic [3:0]       offset,
  output logic [7:0]       a,
  output logic [7:0]       b
);

  // nearest first, the lower segment on a tie
  localparam int ORDER [9] = '{4, 3, 5, 2, 6, 1, 7, 0, 8};

  logic [23:0]      extended_match;
  logic [16:0]      match_by_8;
  logic [12:0]      match_by_4;
  logic [10:0]      match_by_2;
  logic [8:0]       window_match;
  logic [8:0]       select;
  logic [23:0]      hot;

  // Entry k of the extended vector stands for segment FIRST - 4 + k.
  always_comb begin
    for (int k = 0; k < 24; k++) begin
      if (FIRST - 4 + k >= FIRST && FIRST - 4 + k <= LAST) begin
        extended_match[k] = match[FIRST - 4 + k];
      end else begin
        extended_match[k] = 1'b0;
      end
    end
  end

  // Shifting by the centre lines the window up with entry 0. Each step of
  // the shifter keeps only the entries that the later steps can still reach.
  always_comb begin
    for (int k = 0; k < 17; k++) begin
      match_by_8[k] = centre[3] ? extended_match[k + 8] : extended_match[k];
    end
    for (int k = 0; k < 13; k++) begin
      match_by_4[k] = centre[2] ? match_by_8[k + 4] : match_by_8[k];
    end
    for (int k = 0; k < 11; k++) begin
      match_by_2[k] = centre[1] ? match_by_4[k + 2] : match_by_4[k];
    end
    for (int k = 0; k < 9; k++) begin
      window_match[k] = centre[0] ? match_by_2[k + 1] : match_by_2[k];
    end
  end

  // nearest crossing
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int rank = 0; rank < 9; rank++) begin
      select[ORDER[rank]] = window_match[ORDER[rank]] & !taken;
      taken = taken | window_match[ORDER[rank]];
    end
  end

  // The chosen window entry is shifted back to its segment, where it picks
  // the two samples of that segment.
  assign hot = {15'd0, select} << centre;

  always_comb begin
    logic [3:0] position;
    a = '0;
    b = '0;
    for (int k = 4; k <= 4 + LAST - FIRST; k++) begin
      a = a | ({8{hot[k]}} & samples[FIRST - 4 + k]);
      b = b | ({8{hot[k]}} & samples[FIRST - 3 + k]);
    end
    position = '0;
    for (int j = 0; j < 9; j++) begin
      position = position | ({4{select[j]}} & 4'(j));
    end
    found = |window_match;
    offset = centre + position - 4'd4;
  end

endmodule
