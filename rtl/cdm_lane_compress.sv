// Carry-save reduction of several addends to a sum and a carry word
module cdm_lane_compress #(
  parameter int ROWS  = 11,
  parameter int WIDTH = 27
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each pass replaces every full group of three rows by a sum row and a
  // carry row and keeps the rest, until two rows are left. Carries out of
  // the top bit are dropped, so sum + carry is exact modulo 2^WIDTH. With
  // three rows or more the carry word comes from the last pass, so its bit 0
  // is always 0.
  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int kept;
    level = rows;
    count = ROWS;
    for (int pass = 0; pass < ROWS; pass++) begin
      if (count > 2) begin
        next = '0;
        kept = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[kept] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
            next[kept + 1] = ((level[3 * group] & level[3 * group + 1])
                              | (level[3 * group] & level[3 * group + 2])
                              | (level[3 * group + 1] & level[3 * group + 2])) << 1;
            kept = kept + 2;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row >= count - count % 3 && row < count) begin
            next[kept] = level[row];
            kept = kept + 1;
          end
        end
        level = next;
        count = kept;
      end
    end
    sum = level[0];
    carry = level[1];
  end

endmodule
