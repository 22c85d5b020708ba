// Edge location, interpolation, CD, bias and tolerance of one site. A site
// enters with start once its buffer holds all sixteen words. Its tolerance
// verdict and no_edge are ready while done is high, nine cycles later, and CD
// and bias follow with result one cycle after that. The threshold takes
// stages 1 and 2 and the four edges are found in stages 3 and 4. Every edge
// then gets one radix-4 division step in each of stages 5 to 7, and the scaled
// CD and bias are built up in carry-save form while the digits arrive, so that
// stages 8 to 10 only resolve carries.
module cdm_lane_measure (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [1:0][31:0][7:0] samples,
  input  logic [1:0][7:0]       minimum,
  input  logic [1:0][7:0]       maximum,
  input  logic [7:0]            threshold,
  input  logic [15:0]           scale,
  input  logic [16:0]           upper,
  input  logic [16:0]           lower,
  output logic                  done,
  output logic                  result,
  output logic [15:0]           cd,
  output logic [15:0]           bias,
  output logic                  out_of_tol,
  output logic                  no_edge
);

  localparam int CAPTURED  = 0;
  localparam int REFERENCE = 1;
  localparam int LEFT      = 0;
  localparam int RIGHT     = 1;
  localparam int COPIES    = 2;

  logic [10:1]                 stage;

  logic [1:0][7:0]             span;
  logic [1:0][8:0][15:0]       level_rows;
  logic [1:0][15:0]            level_sum_next;
  logic [1:0][15:0]            level_carry_next;
  logic [1:0][15:0]            level_sum;
  logic [1:0][15:0]            level_carry;

  logic [1:0][7:0]             level_low_next;
  logic [1:0][7:0]             ceiling_next;
  logic [1:0][COPIES-1:0][7:0] ceiling;
  logic [1:0][7:0]             level_low;

  logic [1:0][31:0]            above;
  logic [30:0]                 crossing;
  logic [15:0]                 left_hot;
  logic [14:0]                 right_hot;
  logic [31:0]                 captured_above;
  logic [15:0]                 reference_left;
  logic [14:0]                 reference_right;
  logic [1:0]                  reference_found;
  logic                        left_rising;

  logic [1:0]                  side_rising;
  logic [1:0][30:0]            captured_match;
  logic [1:0]                  search_found;
  logic [1:0][1:0][3:0]        position_next;
  logic [1:0][1:0][7:0]        segment_low;
  logic [1:0][1:0][7:0]        segment_high;
  logic [1:0][7:0]             reference_low;
  logic [1:0][7:0]             reference_high;
  logic [1:0][3:0]             reference_position;
  logic [1:0][1:0][7:0]        level_next;
  logic [1:0][1:0][5:0]        bits_next;
  logic [1:0][1:0]             exactable_next;
  logic [1:0][1:0][7:0]        edge_low;
  logic [1:0][1:0][7:0]        edge_high;
  logic [1:0][1:0][7:0]        edge_level;
  logic [1:0][1:0][5:0]        edge_bits;
  logic [1:0][1:0]             edge_exactable;
  logic [1:0][1:0][3:0]        position;
  logic                        missing;

  logic [1:0][1:0][1:0]        first_quotient;
  logic [1:0][1:0][7:0]        first_remainder;
  logic [1:0][1:0]             exact_next;
  logic [1:0][1:0][7:0]        divisor;
  logic [1:0][1:0][9:0]        triple;
  logic [1:0][1:0]             exact;
  logic [1:0][1:0][7:0]        remainder;
  logic [1:0][1:0][2:0]        digit;
  logic [1:0][6:0]             distance;

  logic [1:0][1:0][1:0]        step_quotient;
  logic [1:0][1:0][7:0]        step_remainder;
  logic [1:0][6:0]             upper_next;
  logic [1:0][3:0]             booth_negative;
  logic [1:0][3:0]             booth_one;
  logic [1:0][3:0]             booth_two;
  logic [1:0][3:0]             upper_negative;
  logic [1:0][3:0]             upper_one;
  logic [1:0][3:0]             upper_two;
  logic [15:0]                 scale_hold;

  logic [1:0][2:0]             second;
  logic [1:0][1:0][1:0]        third;
  logic [1:0][6:0][27:0]       early_rows;
  logic [1:0][27:0]            early_sum;
  logic [1:0][27:0]            early_carry;
  logic [1:0][5:0][27:0]       late_rows;
  logic [1:0][27:0]            product_sum_next;
  logic [1:0][27:0]            product_carry_next;
  logic [1:0][27:0]            product_sum;
  logic [1:0][27:0]            product_carry;
  logic [16:0]                 upper_sum;
  logic [16:0]                 lower_difference;

  logic [3:0][27:0]            cd_rows;
  logic [27:0]                 cd_sum;
  logic [27:0]                 cd_carry;
  logic [1:0][2:0][27:0]       bound_rows;
  logic [1:0][27:0]            bound_sum;
  logic [1:0][27:0]            bound_carry;
  logic [3:0][27:0]            bias_rows;
  logic [27:0]                 bias_sum;
  logic [27:0]                 bias_carry;
  // Only the carry out and the top bits of the low halves are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]                 cd_low_next;
  logic [12:0]                 bias_low_next;
  logic [1:0][14:0]            bound_low;
  logic [1:0][13:0]            bound_high;
  logic [1:0][13:0]            bound_high_plus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]                  cd_low;
  logic                        cd_low_carry;
  logic [13:0]                 cd_high_sum;
  logic [13:0]                 cd_high_carry;
  logic [3:0]                  bias_low;
  logic                        bias_low_carry;
  logic [15:0]                 bias_high_sum;
  logic [15:0]                 bias_high_carry;
  logic [1:0]                  bound_carry_out;
  logic [1:0]                  bound_sign;
  logic [1:0]                  bound_sign_plus;

  // The top bit of the product is zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]                 cd_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]                 bias_high;
  logic [18:0]                 cd_product;
  logic [19:0]                 bias_product;
  logic [1:0]                  beyond;
  logic                        upper_valid;
  logic                        lower_valid;

  // stage sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:1], start};
    end
  end

  assign done = stage[9];
  assign result = stage[10];

  // Registers that are read only in the stage right after they are loaded
  // take a new value in every cycle and need no enable.

  // threshold levels, scaled by 256 (stage 1)
  for (genvar image = 0; image < 2; image++) begin : g_level
    always_comb begin
      span[image] = maximum[image] - minimum[image];
      for (int k = 0; k < 8; k++) begin
        level_rows[image][k] = {8'd0, {8{threshold[k]}} & span[image]} << k;
      end
      level_rows[image][8] = {minimum[image], 8'd0};
    end

    cdm_lane_compress #(
      .ROWS  (9),
      .WIDTH (16)
    ) u_level (
      .rows  (level_rows[image]),
      .sum   (level_sum_next[image]),
      .carry (level_carry_next[image])
    );
  end

  always_ff @(posedge clk) begin
    level_sum <= level_sum_next;
    level_carry <= level_carry_next;
  end

  // threshold sample level and low byte (stage 2)
  // A sample is above the threshold when it is at least ceil(t/256), the high
  // byte of t + 255. The constant enters as a third row ahead of the adder.
  always_comb begin
    logic [15:0] row_sum;
    logic [15:0] row_carry;
    for (int image = 0; image < 2; image++) begin
      level_low_next[image] = level_sum[image][7:0] + level_carry[image][7:0];
      row_sum = level_sum[image] ^ level_carry[image] ^ 16'h00FF;
      row_carry = ((level_sum[image] & level_carry[image])
                   | ((level_sum[image] | level_carry[image]) & 16'h00FF)) << 1;
      ceiling_next[image] = 8'((row_sum + row_carry) >> 8);
    end
  end

  // Each image has two copies of the level, one per sixteen compares. A copy
  // reloads from its neighbour rather than holding, because synthesis would
  // merge copies with identical inputs.
  always_ff @(posedge clk) begin
    for (int image = 0; image < 2; image++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        ceiling[image][copy] <= stage[2] ? ceiling_next[image] : ceiling[image][(copy + COPIES - 1) % COPIES];
      end
      if (stage[2]) begin
        level_low[image] <= level_low_next[image];
      end
    end
  end

  // samples above the threshold (stage 3)
  always_comb begin
    for (int image = 0; image < 2; image++) begin
      for (int k = 0; k < 32; k++) begin
        above[image][k] = samples[image][k] >= ceiling[image][k / (32 / COPIES)];
      end
    end
    for (int i = 0; i < 31; i++) begin
      crossing[i] = above[REFERENCE][i] ^ above[REFERENCE][i + 1];
    end
  end

  // highest crossing on the left, lowest on the right
  // Each bit tests the others with its own OR tree, because a running
  // flag would become a chain through all sixteen segments.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      left_hot[i] = crossing[i] && !(|(crossing[15:0] >> (i + 1)));
    end
    for (int i = 0; i < 15; i++) begin
      right_hot[i] = crossing[16 + i] && !(|15'(crossing[30:16] << (15 - i)));
    end
  end

  // No segment between the two reference edges crosses, so sample 16 lies on
  // the upper side of the left edge and the lower side of the right one. The
  // left edge rises exactly when sample 16 is above, and the right edge falls.
  always_ff @(posedge clk) begin
    captured_above <= above[CAPTURED];
    reference_left <= left_hot;
    reference_right <= right_hot;
    reference_found <= {|crossing[30:16], |crossing[15:0]};
    left_rising <= above[REFERENCE][16];
  end

  // captured edges near the reference edges (stage 4)
  assign side_rising = {!left_rising, left_rising};

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < 31; i++) begin
        if (side_rising[side]) begin
          captured_match[side][i] = !captured_above[i] && captured_above[i + 1];
        end else begin
          captured_match[side][i] = captured_above[i] && !captured_above[i + 1];
        end
      end
    end
  end

  cdm_lane_search #(
    .FIRST (0),
    .LAST  (15)
  ) u_search_left (
    .match   (captured_match[LEFT]),
    .samples (samples[CAPTURED]),
    .centre  (reference_left),
    .found   (search_found[LEFT]),
    .offset  (position_next[CAPTURED][LEFT]),
    .a       (segment_low[CAPTURED][LEFT]),
    .b       (segment_high[CAPTURED][LEFT])
  );

  cdm_lane_search #(
    .FIRST (16),
    .LAST  (30)
  ) u_search_right (
    .match   (captured_match[RIGHT]),
    .samples (samples[CAPTURED]),
    .centre  (reference_right),
    .found   (search_found[RIGHT]),
    .offset  (position_next[CAPTURED][RIGHT]),
    .a       (segment_low[CAPTURED][RIGHT]),
    .b       (segment_high[CAPTURED][RIGHT])
  );

  // reference edge samples
  always_comb begin
    reference_low = '0;
    reference_high = '0;
    reference_position = '0;
    for (int i = 0; i < 16; i++) begin
      reference_low[LEFT] = reference_low[LEFT] | ({8{reference_left[i]}} & samples[REFERENCE][i]);
      reference_high[LEFT] = reference_high[LEFT] | ({8{reference_left[i]}} & samples[REFERENCE][i + 1]);
      reference_position[LEFT] = reference_position[LEFT] | ({4{reference_left[i]}} & 4'(i));
    end
    for (int i = 0; i < 15; i++) begin
      reference_low[RIGHT] = reference_low[RIGHT] | ({8{reference_right[i]}} & samples[REFERENCE][16 + i]);
      reference_high[RIGHT] = reference_high[RIGHT] | ({8{reference_right[i]}} & samples[REFERENCE][17 + i]);
      reference_position[RIGHT] = reference_position[RIGHT] | ({4{reference_right[i]}} & 4'(i));
    end
  end

  assign segment_low[REFERENCE] = reference_low;
  assign segment_high[REFERENCE] = reference_high;
  assign position_next[REFERENCE] = reference_position;

  // interpolation setup
  // A falling edge is handled as a rising edge of the inverted profile
  // (255 - s), whose threshold is 65280 - t. Its high byte is then 255 minus
  // the sample level, and its low byte is -t mod 256. The numerator of either
  // edge is t - 256a with the six bits below the high byte brought down.
  always_comb begin
    logic       low_nonzero;
    logic [7:0] rising_level;
    logic [5:0] falling_bits;
    for (int image = 0; image < 2; image++) begin
      low_nonzero = level_low[image] != 8'd0;
      rising_level = ceiling[image][0] - {7'd0, low_nonzero};
      falling_bits = 6'((8'd0 - level_low[image]) >> 2);
      for (int side = 0; side < 2; side++) begin
        if (side_rising[side]) begin
          level_next[image][side] = rising_level;
          bits_next[image][side] = level_low[image][7:2];
          exactable_next[image][side] = !low_nonzero;
        end else begin
          level_next[image][side] = ~ceiling[image][0];
          bits_next[image][side] = falling_bits;
          exactable_next[image][side] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int image = 0; image < 2; image++) begin
      for (int side = 0; side < 2; side++) begin
        edge_low[image][side] <= segment_low[image][side] ^ {8{!side_rising[side]}};
        edge_high[image][side] <= segment_high[image][side] ^ {8{!side_rising[side]}};
        edge_level[image][side] <= level_next[image][side];
        edge_exactable[image][side] <= exactable_next[image][side];
        position[image][side] <= position_next[image][side];
        if (stage[4]) begin
          edge_bits[image][side] <= bits_next[image][side];
        end else begin
          edge_bits[image][side] <= {edge_bits[image][side][3:0], 2'b00};
        end
      end
    end
    if (stage[4]) begin
      missing <= !(&reference_found && &search_found);
    end
  end

  // first division step (stage 5)
  // The trial 4r + bits - kd, where r is the level byte less a and d = b - a,
  // is formed straight from the three bytes, so the step does not wait for
  // the two subtractions.
  always_comb begin
    logic [9:0]  numerator;
    logic [5:0]  leading;
    // Bits 10:8 of a trial are zero whenever it is taken.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] minus_one;
    logic [11:0] minus_two;
    logic [11:0] minus_three;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int image = 0; image < 2; image++) begin
      for (int side = 0; side < 2; side++) begin
        numerator = {edge_level[image][side], edge_bits[image][side][5:4]};
        leading = 6'(edge_level[image][side] - edge_low[image][side]);
        minus_one = {2'b00, numerator} - {4'd0, edge_high[image][side]}
                    - {4'd0, edge_low[image][side]} - {3'd0, edge_low[image][side], 1'b0};
        minus_two = {2'b00, numerator} - {3'd0, edge_high[image][side], 1'b0}
                    - {3'd0, edge_low[image][side], 1'b0};
        minus_three = {2'b00, numerator} - {3'd0, edge_high[image][side], 1'b0}
                      - {4'd0, edge_high[image][side]} - {4'd0, edge_low[image][side]};
        if (!minus_three[11]) begin
          first_quotient[image][side] = 2'd3;
          first_remainder[image][side] = minus_three[7:0];
        end else if (!minus_two[11]) begin
          first_quotient[image][side] = 2'd2;
          first_remainder[image][side] = minus_two[7:0];
        end else if (!minus_one[11]) begin
          first_quotient[image][side] = 2'd1;
          first_remainder[image][side] = minus_one[7:0];
        end else begin
          first_quotient[image][side] = 2'd0;
          first_remainder[image][side] = {leading, numerator[1:0]};
        end
        exact_next[image][side] = edge_exactable[image][side] && edge_level[image][side] == edge_high[image][side];
      end
    end
  end

  // A rising edge with 256b == t lies at q = 64, where the 6-bit division
  // would overflow. Its digits are forced to 4, 0 and 0.
  always_ff @(posedge clk) begin
    for (int image = 0; image < 2; image++) begin
      for (int side = 0; side < 2; side++) begin
        if (stage[5]) begin
          divisor[image][side] <= edge_high[image][side] - edge_low[image][side];
          triple[image][side] <= {1'b0, edge_high[image][side], 1'b0} + {2'b00, edge_high[image][side]}
                                 - {1'b0, edge_low[image][side], 1'b0} - {2'b00, edge_low[image][side]};
          exact[image][side] <= exact_next[image][side];
        end
        if (stage[5]) begin
          remainder[image][side] <= first_remainder[image][side];
          digit[image][side] <= exact_next[image][side] ? 3'd4 : {1'b0, first_quotient[image][side]};
        end else begin
          remainder[image][side] <= step_remainder[image][side];
          digit[image][side] <= exact[image][side] ? 3'd0 : {1'b0, step_quotient[image][side]};
        end
      end
      distance[image] <= {{1'b1, position[image][RIGHT]} - {1'b0, position[image][LEFT]}, 2'b00};
    end
  end

  // second and third division steps (stages 6 and 7)
  // The brought-down bits shift up by two in every stage, so bits 5:4 always
  // belong to the current step.
  for (genvar image = 0; image < 2; image++) begin : g_image
    for (genvar side = 0; side < 2; side++) begin : g_side
      cdm_lane_divide u_step (
        .remainder_in  (remainder[image][side]),
        .bits          (edge_bits[image][side][5:4]),
        .divisor       (divisor[image][side]),
        .triple        (triple[image][side]),
        .quotient      (step_quotient[image][side]),
        .remainder_out (step_remainder[image][side])
      );
    end
  end

  // Raw CD in 1/64 pixel: 16*upper + 4*(second digits) + (third digits),
  // where upper = 4*(16 + right - left) + first digits. Upper is kept in
  // radix-4 Booth form for the multiplication.
  always_comb begin
    logic [8:0] window;
    for (int image = 0; image < 2; image++) begin
      upper_next[image] = distance[image] + {4'd0, digit[image][RIGHT]} - {4'd0, digit[image][LEFT]};
      window = {1'b0, upper_next[image], 1'b0};
      for (int k = 0; k < 4; k++) begin
        booth_negative[image][k] = window[2 * k + 2];
        booth_one[image][k] = window[2 * k + 1] ^ window[2 * k];
        booth_two[image][k] = (window[2 * k + 2] ^ window[2 * k + 1]) && !(window[2 * k + 1] ^ window[2 * k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_negative <= booth_negative;
    upper_one <= booth_one;
    upper_two <= booth_two;
    if (stage[5]) begin
      scale_hold <= scale;
    end
  end

  // scaled raw CDs (stage 7)
  // A left digit enters as its complement 3 - d, so every row is positive and
  // each product comes out 15 scales high. The offset cancels in the bias and
  // is taken off the CD in stage 8. The third digits are fresh from the step,
  // so they join the tree last.
  always_comb begin
    logic [16:0] magnitude;
    for (int image = 0; image < 2; image++) begin
      second[image] = {1'b0, digit[image][RIGHT][1:0]} + {1'b0, ~digit[image][LEFT][1:0]};
      for (int side = 0; side < 2; side++) begin
        third[image][side] = exact[image][side] ? 2'd0 : step_quotient[image][side];
      end
      // The +1 that completes a negated Booth row goes into the next row,
      // whose low bits are free. The top digit is never negative.
      for (int k = 0; k < 4; k++) begin
        if (upper_one[image][k]) begin
          magnitude = {1'b0, scale_hold};
        end else if (upper_two[image][k]) begin
          magnitude = {scale_hold, 1'b0};
        end else begin
          magnitude = '0;
        end
        early_rows[image][k] = ({28{upper_negative[image][k]}} ^ {11'd0, magnitude}) << (4 + 2 * k);
        if (k > 0) begin
          early_rows[image][k][2 + 2 * k] = upper_negative[image][k - 1];
        end
      end
      for (int k = 0; k < 3; k++) begin
        early_rows[image][4 + k] = {12'd0, {16{second[image][k]}} & scale_hold} << (2 + k);
      end
      late_rows[image][0] = early_sum[image];
      late_rows[image][1] = early_carry[image];
      for (int k = 0; k < 2; k++) begin
        late_rows[image][2 + k] = {12'd0, {16{third[image][RIGHT][k]}} & scale_hold} << k;
        late_rows[image][4 + k] = {12'd0, {16{!third[image][LEFT][k]}} & scale_hold} << k;
      end
    end
  end

  for (genvar image = 0; image < 2; image++) begin : g_product
    cdm_lane_compress #(
      .ROWS  (7),
      .WIDTH (28)
    ) u_early (
      .rows  (early_rows[image]),
      .sum   (early_sum[image]),
      .carry (early_carry[image])
    );

    cdm_lane_compress #(
      .ROWS  (6),
      .WIDTH (28)
    ) u_late (
      .rows  (late_rows[image]),
      .sum   (product_sum_next[image]),
      .carry (product_carry_next[image])
    );
  end

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
    upper_sum <= upper;
    lower_difference <= lower;
    upper_valid <= !upper_sum[16] && upper_sum[15:0] != 16'hFFFF;
    lower_valid <= lower_difference[16];
  end

  // CD, bias and tolerance bounds in carry-save form (stage 8)
  // The CD is the captured product less 16 scales plus one scale, and the bias
  // is the captured less the reference product. An inverted row needs a +1,
  // which enters as the carry into the low half. The bias has two inverted
  // rows, so its second +1 goes into bit 0 of the captured carry word, which
  // the tree leaves at 0. A bound is kept as the sign of the CD product less
  // 256*(nominal + tolerance + 1) or 256*(nominal - tolerance).
  always_comb begin
    cd_rows[0] = product_sum[CAPTURED];
    cd_rows[1] = product_carry[CAPTURED];
    cd_rows[2] = ~({12'd0, scale_hold} << 4);
    cd_rows[3] = {12'd0, scale_hold};
    bias_rows[0] = product_sum[CAPTURED];
    bias_rows[1] = product_carry[CAPTURED] | 28'd1;
    bias_rows[2] = ~product_sum[REFERENCE];
    bias_rows[3] = ~product_carry[REFERENCE];
    for (int bound = 0; bound < 2; bound++) begin
      bound_rows[bound][0] = cd_sum;
      bound_rows[bound][1] = cd_carry;
    end
    bound_rows[0][2] = {{3{1'b1}}, ~upper_sum, 8'd0};
    bound_rows[1][2] = {{3{lower_difference[16]}}, lower_difference, 8'd0};
  end

  cdm_lane_compress #(
    .ROWS  (4),
    .WIDTH (28)
  ) u_cd (
    .rows  (cd_rows),
    .sum   (cd_sum),
    .carry (cd_carry)
  );

  cdm_lane_compress #(
    .ROWS  (4),
    .WIDTH (28)
  ) u_bias (
    .rows  (bias_rows),
    .sum   (bias_sum),
    .carry (bias_carry)
  );

  for (genvar bound = 0; bound < 2; bound++) begin : g_bound
    cdm_lane_compress #(
      .ROWS  (3),
      .WIDTH (28)
    ) u_bound (
      .rows  (bound_rows[bound]),
      .sum   (bound_sum[bound]),
      .carry (bound_carry[bound])
    );
  end

  // The low halves are added here and the high halves in stage 9. A bound
  // needs only its sign, so both carries into its high half are tried.
  always_comb begin
    cd_low_next = {1'b0, cd_sum[13:0]} + {1'b0, cd_carry[13:0]} + 15'd1;
    bias_low_next = {1'b0, bias_sum[11:0]} + {1'b0, bias_carry[11:0]} + 13'd1;
    for (int bound = 0; bound < 2; bound++) begin
      bound_low[bound] = {1'b0, bound_sum[bound][13:0]} + {1'b0, bound_carry[bound][13:0]} + 15'd1;
      bound_high[bound] = bound_sum[bound][27:14] + bound_carry[bound][27:14];
      bound_high_plus[bound] = bound_sum[bound][27:14] + bound_carry[bound][27:14] + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    cd_low <= cd_low_next[13:8];
    cd_low_carry <= cd_low_next[14];
    cd_high_sum <= cd_sum[27:14];
    cd_high_carry <= cd_carry[27:14];
    bias_low <= bias_low_next[11:8];
    bias_low_carry <= bias_low_next[12];
    bias_high_sum <= bias_sum[27:12];
    bias_high_carry <= bias_carry[27:12];
    for (int bound = 0; bound < 2; bound++) begin
      bound_carry_out[bound] <= bound_low[bound][14];
      bound_sign[bound] <= bound_high[bound][13];
      bound_sign_plus[bound] <= bound_high_plus[bound][13];
    end
  end

  // CD, bias and tolerance (stage 9)
  assign cd_high = cd_high_sum + cd_high_carry + {13'd0, cd_low_carry};
  assign bias_high = bias_high_sum + bias_high_carry + {15'd0, bias_low_carry};

  always_ff @(posedge clk) begin
    cd_product <= {cd_high[12:0], cd_low};
    bias_product <= {bias_high, bias_low};
  end

  // CD saturation and bias clamp (stage 10)
  always_comb begin
    cd = |cd_product[18:16] ? 16'hFFFF : cd_product[15:0];
    if (bias_product[19:15] == 5'b00000 || bias_product[19:15] == 5'b11111) begin
      bias = bias_product[15:0];
    end else if (bias_product[19]) begin
      bias = 16'h8000;
    end else begin
      bias = 16'h7FFF;
    end
  end

  // A bound that the CD cannot pass is ignored. The CD saturates at 65535,
  // so the upper bound counts only below 65535, and the lower bound only
  // above 0.
  always_comb begin
    for (int bound = 0; bound < 2; bound++) begin
      beyond[bound] = bound_carry_out[bound] ? bound_sign_plus[bound] : bound_sign[bound];
    end
  end

  // The collector clears CD and bias of a site without edges.
  assign no_edge = missing;
  assign out_of_tol = !missing && ((upper_valid && !beyond[0]) || (lower_valid && beyond[1]));

endmodule
