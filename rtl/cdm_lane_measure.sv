// Edge location, interpolation, CD, bias and tolerance of one site. A site
// enters with start once its buffer holds all sixteen words, and its result
// is on the outputs while done is high, eight cycles later. The four edges
// are found in stages 2 and 3. The captured edges are interpolated in stages
// 4 and 5, and each reference edge, which only the bias needs, reuses one
// division step over stages 4 to 6. Sites are at least sixteen cycles apart,
// so the captured CD and the bias take turns on one scale multiplier.
module cdm_lane_measure (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [1:0][31:0][7:0] samples,
  input  logic [1:0][7:0]       minimum,
  input  logic [1:0][7:0]       maximum,
  input  logic [7:0]            threshold,
  input  logic [15:0]           scale,
  input  logic [15:0]           nominal,
  input  logic [11:0]           tolerance,
  output logic                  done,
  output logic [15:0]           cd,
  output logic [15:0]           bias,
  output logic                  out_of_tol,
  output logic                  no_edge
);

  localparam int CAPTURED  = 0;
  localparam int REFERENCE = 1;
  localparam int LEFT      = 0;
  localparam int RIGHT     = 1;

  logic [8:1]            stage;

  logic [1:0][7:0]       span;
  logic [1:0][8:0][15:0] level_rows;
  logic [1:0][15:0]      level_sum_next;
  logic [1:0][15:0]      level_carry_next;
  logic [1:0][15:0]      level_sum;
  logic [1:0][15:0]      level_carry;
  logic [1:0][15:0]      level_next;
  logic [1:0][15:0]      level;

  logic [1:0][31:0]      above;
  logic [30:0]           crossing;
  logic [1:0][3:0]       reference_position;
  logic [1:0]            reference_direction;
  logic [1:0]            reference_present;
  logic [31:0]           captured_above;
  logic [1:0][3:0]       reference_offset;
  logic [1:0]            edge_rising;
  logic [1:0]            reference_found;

  logic [30:0]           captured_rising;
  logic [30:0]           captured_falling;
  logic [1:0][30:0]      captured_match;
  logic [1:0]            search_found;
  logic [1:0][3:0]       search_offset;
  logic [1:0][7:0]       search_a;
  logic [1:0][7:0]       search_b;
  logic [1:0][7:0]       reference_a;
  logic [1:0][7:0]       reference_b;
  logic [1:0][1:0][7:0]  edge_a;
  logic [1:0][1:0][7:0]  edge_b;
  logic [1:0][3:0]       captured_offset;
  logic                  missing;

  logic [1:0][5:0]       falling_bits;
  logic [1:0][1:0][7:0]  setup_high;
  logic [1:0][1:0][7:0]  setup_divisor;
  logic [1:0][1:0][9:0]  setup_triple;
  logic [1:0][1:0][5:0]  setup_bits;
  logic [1:0][1:0]       setup_exact;
  logic [1:0][1:0]       first_quotient;
  logic [1:0][7:0]       first_remainder;
  logic [1:0][7:0]       middle_remainder;
  logic [1:0][1:0]       middle_quotient;
  logic [1:0][7:0]       middle_divisor;
  logic [1:0][9:0]       middle_triple;
  logic [1:0]            middle_exact;
  logic [1:0][1:0]       second_quotient;
  logic [1:0][7:0]       second_remainder;
  logic [1:0][1:0]       third_quotient;
  logic [1:0][7:0]       reference_step_remainder;
  logic [1:0][1:0]       reference_step_bits;
  logic [1:0][7:0]       reference_step_divisor;
  logic [1:0][9:0]       reference_step_triple;
  logic [1:0][1:0]       reference_step_quotient;
  // The remainder after the last reference step is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][7:0]       reference_step_remainder_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][7:0]       reference_remainder;
  logic [1:0][3:0]       reference_quotient;
  logic [1:0][7:0]       reference_divisor;
  logic [1:0][9:0]       reference_triple;
  logic [1:0]            reference_exact;
  logic [1:0][1:0][6:0]  fraction;

  logic [1:0][4:0]       edge_distance;
  logic [10:0]           raw_captured;
  logic [11:0]           bias_partial;
  logic [11:0]           raw_bias;
  logic [11:0]           multiplier;
  logic [15:0]           scale_hold;
  logic [16:0]           scale_negated;
  logic [11:0][27:0]     product_rows;
  logic [27:0]           product_sum_next;
  logic [27:0]           product_carry_next;
  logic [27:0]           product_sum;
  logic [27:0]           product_carry;
  // The low byte of the product is shifted out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]           product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]           cd_next;
  logic [15:0]           cd_saturated;
  logic [16:0]           upper_bound;
  logic [17:0]           lower_bound;
  logic                  out_of_range;
  logic [15:0]           bias_clamped;

  // stage sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:1], start};
    end
  end

  assign done = stage[8];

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

  // The threshold leaves stage 1 in carry-save form and is added up in
  // stage 2, alongside the buffer select tree of the samples.
  always_ff @(posedge clk) begin
    level_sum <= level_sum_next;
    level_carry <= level_carry_next;
  end

  // samples above the threshold (stage 2)
  always_comb begin
    for (int image = 0; image < 2; image++) begin
      level_next[image] = level_sum[image] + level_carry[image];
      for (int k = 0; k < 32; k++) begin
        above[image][k] = samples[image][k] > level_next[image][15:8]
                          || (samples[image][k] == level_next[image][15:8] && level_next[image][7:0] == 8'd0);
      end
    end
    for (int i = 0; i < 31; i++) begin
      crossing[i] = above[REFERENCE][i] ^ above[REFERENCE][i + 1];
    end
  end

  // highest crossing on the left, lowest on the right
  always_comb begin
    logic [15:0] left_hot;
    logic [14:0] right_hot;
    logic        taken;
    taken = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      left_hot[i] = crossing[i] && !taken;
      taken = taken || crossing[i];
    end
    taken = 1'b0;
    for (int i = 0; i < 15; i++) begin
      right_hot[i] = crossing[16 + i] && !taken;
      taken = taken || crossing[16 + i];
    end
    reference_position = '0;
    reference_direction = '0;
    for (int i = 0; i < 16; i++) begin
      reference_position[LEFT] = reference_position[LEFT] | ({4{left_hot[i]}} & 4'(i));
      reference_direction[LEFT] = reference_direction[LEFT] | (left_hot[i] && above[REFERENCE][i + 1]);
    end
    for (int i = 0; i < 15; i++) begin
      reference_position[RIGHT] = reference_position[RIGHT] | ({4{right_hot[i]}} & 4'(i));
      reference_direction[RIGHT] = reference_direction[RIGHT] | (right_hot[i] && above[REFERENCE][17 + i]);
    end
    reference_present[LEFT] = |crossing[15:0];
    reference_present[RIGHT] = |crossing[30:16];
  end

  always_ff @(posedge clk) begin
    captured_above <= above[CAPTURED];
    if (stage[2]) begin
      level <= level_next;
      reference_offset <= reference_position;
      edge_rising <= reference_direction;
      reference_found <= reference_present;
    end
  end

  // captured edges near the reference edges (stage 3)
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      captured_rising[i] = !captured_above[i] && captured_above[i + 1];
      captured_falling[i] = captured_above[i] && !captured_above[i + 1];
    end
    for (int side = 0; side < 2; side++) begin
      captured_match[side] = edge_rising[side] ? captured_rising : captured_falling;
    end
    reference_a[LEFT] = samples[REFERENCE][reference_offset[LEFT]];
    reference_b[LEFT] = samples[REFERENCE][reference_offset[LEFT] + 5'd1];
    reference_a[RIGHT] = samples[REFERENCE][5'd16 + {1'b0, reference_offset[RIGHT]}];
    reference_b[RIGHT] = samples[REFERENCE][5'd17 + {1'b0, reference_offset[RIGHT]}];
  end

  cdm_lane_search #(
    .FIRST (0),
    .LAST  (15)
  ) u_search_left (
    .match   (captured_match[LEFT]),
    .samples (samples[CAPTURED]),
    .centre  (reference_offset[LEFT]),
    .found   (search_found[LEFT]),
    .offset  (search_offset[LEFT]),
    .a       (search_a[LEFT]),
    .b       (search_b[LEFT])
  );

  cdm_lane_search #(
    .FIRST (16),
    .LAST  (30)
  ) u_search_right (
    .match   (captured_match[RIGHT]),
    .samples (samples[CAPTURED]),
    .centre  (reference_offset[RIGHT]),
    .found   (search_found[RIGHT]),
    .offset  (search_offset[RIGHT]),
    .a       (search_a[RIGHT]),
    .b       (search_b[RIGHT])
  );

  always_ff @(posedge clk) begin
    edge_a[CAPTURED] <= search_a;
    edge_b[CAPTURED] <= search_b;
    edge_a[REFERENCE] <= reference_a;
    edge_b[REFERENCE] <= reference_b;
    captured_offset <= search_offset;
    if (stage[3]) begin
      missing <= !(&reference_found && &search_found);
    end
  end

  // interpolation setup (stage 4)
  // The numerator t - 256a (or 256a - t) differs from t only in its high
  // byte, so an 8-bit subtraction gives the leading remainder and the low
  // byte of t (or of -t) gives the six bits that the division brings down.
  always_ff @(posedge clk) begin
    for (int image = 0; image < 2; image++) begin
      falling_bits[image] <= ~level[image][7:2] + {5'd0, level[image][1:0] == 2'b00};
    end
  end

  always_comb begin
    logic [7:0] larger;
    logic [7:0] smaller;
    logic       low_zero;
    for (int image = 0; image < 2; image++) begin
      low_zero = level[image][7:0] == 8'd0;
      for (int side = 0; side < 2; side++) begin
        larger = edge_rising[side] ? edge_b[image][side] : edge_a[image][side];
        smaller = edge_rising[side] ? edge_a[image][side] : edge_b[image][side];
        setup_divisor[image][side] = larger - smaller;
        setup_triple[image][side] = {1'b0, larger, 1'b0} + {2'b00, larger}
                                    - {1'b0, smaller, 1'b0} - {2'b00, smaller};
        if (edge_rising[side]) begin
          setup_high[image][side] = level[image][15:8] - edge_a[image][side];
          setup_bits[image][side] = level[image][7:2];
          setup_exact[image][side] = low_zero && edge_b[image][side] == level[image][15:8];
        end else begin
          setup_high[image][side] = edge_a[image][side] - level[image][15:8] - {7'd0, !low_zero};
          setup_bits[image][side] = falling_bits[image];
          setup_exact[image][side] = 1'b0;
        end
      end
    end
  end

  // division steps
  // A captured edge takes one radix-4 step in stage 4 and two in stage 5, in
  // time for the CD. A reference edge is needed only for the bias in stage 7,
  // so it runs one step in each of stages 4, 5 and 6 and reuses that step.
  for (genvar side = 0; side < 2; side++) begin : g_captured
    cdm_lane_divide u_first (
      .remainder_in  (setup_high[CAPTURED][side]),
      .bits          (setup_bits[CAPTURED][side][5:4]),
      .divisor       (setup_divisor[CAPTURED][side]),
      .triple        (setup_triple[CAPTURED][side]),
      .quotient      (first_quotient[side]),
      .remainder_out (first_remainder[side])
    );

    cdm_lane_divide u_second (
      .remainder_in  (middle_remainder[side]),
      .bits          (setup_bits[CAPTURED][side][3:2]),
      .divisor       (middle_divisor[side]),
      .triple        (middle_triple[side]),
      .quotient      (second_quotient[side]),
      .remainder_out (second_remainder[side])
    );

    // The final remainder is not needed.
    /* verilator lint_off PINCONNECTEMPTY */
    cdm_lane_divide u_third (
      .remainder_in  (second_remainder[side]),
      .bits          (setup_bits[CAPTURED][side][1:0]),
      .divisor       (middle_divisor[side]),
      .triple        (middle_triple[side]),
      .quotient      (third_quotient[side]),
      .remainder_out ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      if (stage[4]) begin
        reference_step_remainder[side] = setup_high[REFERENCE][side];
        reference_step_bits[side] = setup_bits[REFERENCE][side][5:4];
        reference_step_divisor[side] = setup_divisor[REFERENCE][side];
        reference_step_triple[side] = setup_triple[REFERENCE][side];
      end else begin
        reference_step_remainder[side] = reference_remainder[side];
        reference_step_bits[side] = stage[5] ? setup_bits[REFERENCE][side][3:2] : setup_bits[REFERENCE][side][1:0];
        reference_step_divisor[side] = reference_divisor[side];
        reference_step_triple[side] = reference_triple[side];
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_reference
    cdm_lane_divide u_step (
      .remainder_in  (reference_step_remainder[side]),
      .bits          (reference_step_bits[side]),
      .divisor       (reference_step_divisor[side]),
      .triple        (reference_step_triple[side]),
      .quotient      (reference_step_quotient[side]),
      .remainder_out (reference_step_remainder_next[side])
    );
  end

  // The right edge lies 16 segments beyond its offset, so the distance
  // between the two edges in whole segments is 16 + right - left.
  always_ff @(posedge clk) begin
    if (stage[4]) begin
      edge_distance[REFERENCE] <= {1'b1, reference_offset[RIGHT]} - {1'b0, reference_offset[LEFT]};
      edge_distance[CAPTURED] <= {1'b1, captured_offset[RIGHT]} - {1'b0, captured_offset[LEFT]};
      reference_divisor <= setup_divisor[REFERENCE];
      reference_triple <= setup_triple[REFERENCE];
      reference_exact <= setup_exact[REFERENCE];
    end
    middle_remainder <= first_remainder;
    middle_quotient <= first_quotient;
    middle_divisor <= setup_divisor[CAPTURED];
    middle_exact <= setup_exact[CAPTURED];
    reference_remainder <= reference_step_remainder_next;
    for (int side = 0; side < 2; side++) begin
      reference_quotient[side] <= {reference_quotient[side][1:0], reference_step_quotient[side]};
    end
  end

  // The triple divisor of a captured edge is formed again in stage 5 rather
  // than carried in a register.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      middle_triple[side] = {1'b0, middle_divisor[side], 1'b0} + {2'b00, middle_divisor[side]};
    end
  end

  // A rising edge with 256b == t lies at q = 64, where the 6-bit division
  // would overflow.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (stage[5]) begin
        if (middle_exact[side]) begin
          fraction[CAPTURED][side] <= 7'd64;
        end else begin
          fraction[CAPTURED][side] <= {1'b0, middle_quotient[side], second_quotient[side], third_quotient[side]};
        end
      end
      if (stage[6]) begin
        if (reference_exact[side]) begin
          fraction[REFERENCE][side] <= 7'd64;
        end else begin
          fraction[REFERENCE][side] <= {1'b0, reference_quotient[side], reference_step_quotient[side]};
        end
      end
    end
  end

  // raw CD (stage 6) and raw bias (stage 7) in 1/64 pixel
  assign raw_captured = {edge_distance[CAPTURED], 6'd0} + {4'd0, fraction[CAPTURED][RIGHT]}
                        - {4'd0, fraction[CAPTURED][LEFT]};

  // The reference fractions arrive at the end of stage 6, so the rest of the
  // raw bias is formed in stage 6 to keep stage 7 short.
  always_ff @(posedge clk) begin
    bias_partial <= {1'b0, raw_captured} - {1'b0, edge_distance[REFERENCE], 6'd0};
  end

  assign raw_bias = bias_partial - {5'd0, fraction[REFERENCE][RIGHT]} + {5'd0, fraction[REFERENCE][LEFT]};

  // The scale is held for both products so that the bias uses one value.
  always_ff @(posedge clk) begin
    if (stage[5]) begin
      scale_hold <= scale;
    end
  end

  // The scale multiplier takes the captured CD in stage 6 and the bias in
  // stage 7, and each product is added up from carry-save form in the stage
  // after. The bias is signed, so its top row carries the weight -2048.
  assign multiplier = stage[7] ? raw_bias : {1'b0, raw_captured};
  assign scale_negated = ~{1'b0, scale_hold} + 17'd1;

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      product_rows[k] = {12'd0, {16{multiplier[k]}} & scale_hold} << k;
    end
    product_rows[11] = {{17{multiplier[11]}} & scale_negated, 11'd0};
  end

  cdm_lane_compress #(
    .ROWS  (12),
    .WIDTH (28)
  ) u_product (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  assign product = product_sum + product_carry;

  // CD saturation and tolerance (stage 7)
  assign cd_next = |product[26:24] ? 16'hFFFF : product[23:8];
  assign upper_bound = {1'b0, nominal} + {5'd0, tolerance};
  assign lower_bound = {2'b00, nominal} - {6'd0, tolerance};

  always_ff @(posedge clk) begin
    cd_saturated <= cd_next;
    out_of_range <= {1'b0, cd_next} > upper_bound || $signed({2'b00, cd_next}) < $signed(lower_bound);
  end

  // bias clamp (stage 8)
  always_comb begin
    if (product[27:23] == 5'b00000 || product[27:23] == 5'b11111) begin
      bias_clamped = product[23:8];
    end else if (product[27]) begin
      bias_clamped = 16'h8000;
    end else begin
      bias_clamped = 16'h7FFF;
    end
  end

  // The collector clears CD and bias of a site without edges.
  assign no_edge = missing;
  assign cd = cd_saturated;
  assign bias = bias_clamped;
  assign out_of_tol = !missing && out_of_range;

endmodule
