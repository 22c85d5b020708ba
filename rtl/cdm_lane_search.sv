// Captured edge search in the nine segments around a reference edge
module cdm_lane_search #(
  parameter int FIRST = 0,
  parameter int LAST  = 15
) (
  input  logic [30:0]            match,
  input  logic [31:0][7:0]       samples,
  input  logic [LAST-FIRST:0]    centre,
  output logic                   found,
  output logic [3:0]             offset,
  output logic [7:0]             a,
  output logic [7:0]             b
);

  localparam int SEGMENTS = LAST - FIRST + 1;

  // nearest first, the lower segment on a tie
  localparam int DISTANCE [9] = '{0, -1, 1, -2, 2, -3, 3, -4, 4};

  logic [SEGMENTS-1:0] window_found;
  logic [SEGMENTS-1:0] hot;

  // The reference edge arrives one-hot, so the search runs for every possible
  // centre at once and the centre picks one result. This keeps the centre off
  // the front of the path, where a shifter would put it.
  always_comb begin
    logic       taken;
    logic [8:0] pick;
    hot = '0;
    for (int centre_index = 0; centre_index < SEGMENTS; centre_index++) begin
      taken = 1'b0;
      for (int rank = 0; rank < 9; rank++) begin
        if (centre_index + DISTANCE[rank] >= 0 && centre_index + DISTANCE[rank] < SEGMENTS) begin
          pick[rank] = match[FIRST + centre_index + DISTANCE[rank]] && !taken;
          taken = taken || match[FIRST + centre_index + DISTANCE[rank]];
        end else begin
          pick[rank] = 1'b0;
        end
      end
      window_found[centre_index] = taken;
      for (int rank = 0; rank < 9; rank++) begin
        if (centre_index + DISTANCE[rank] >= 0 && centre_index + DISTANCE[rank] < SEGMENTS) begin
          hot[centre_index + DISTANCE[rank]] = hot[centre_index + DISTANCE[rank]] || (pick[rank] && centre[centre_index]);
        end
      end
    end
  end

  // samples of the chosen segment
  always_comb begin
    a = '0;
    b = '0;
    offset = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      a = a | ({8{hot[segment]}} & samples[FIRST + segment]);
      b = b | ({8{hot[segment]}} & samples[FIRST + segment + 1]);
      offset = offset | ({4{hot[segment]}} & 4'(segment));
    end
    found = |(window_found & centre);
  end

endmodule
