// Solver lane

module ltm_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall_next,
  input  logic        scan_en,

  // own node, read-data stage
  input  logic [15:0] own_rhs,
  input  logic [15:0] own_aux,
  input  logic [15:0] own_weight,

  // neighbours, window stage
  input  logic [15:0] x_west,
  input  logic [15:0] x_east,
  input  logic [15:0] x_north,
  input  logic [15:0] x_south,
  input  logic [7:0]  w_west,
  input  logic [7:0]  w_north,

  // pass flags, one stage ahead of their use
  input  logic [1:0]  product_level,
  input  logic        multiply_residual,
  input  logic        final_residual,
  input  logic        round_residual,

  output logic [15:0] result
);

  // Register the stall in every lane, so that the gate enable starts at a local
  // flop. Synthesis keeps each copy apart.
  logic stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  logic gclk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // capture own node
  logic [15:0] rhs_w;
  logic [15:0] aux_w;
  logic [15:0] weight_w;

  always_ff @(posedge gclk) begin
    rhs_w <= own_rhs;
    aux_w <= own_aux;
    weight_w <= own_weight;
  end

  // register operands for the products
  logic signed [15:0] rhs_p;
  logic        [15:0] aux_p;
  logic        [7:0]  w_east_p;
  logic        [7:0]  w_south_p;
  logic        [7:0]  w_west_p;
  logic        [7:0]  w_north_p;
  logic signed [15:0] x_west_p;
  logic signed [15:0] x_east_p;
  logic signed [15:0] x_north_p;
  logic signed [15:0] x_south_p;
  logic        [1:0]  level_p;

  always_ff @(posedge gclk) begin
    rhs_p <= rhs_w;
    aux_p <= aux_w;
    w_east_p <= weight_w[7:0];
    w_south_p <= weight_w[15:8];
    w_west_p <= w_west;
    w_north_p <= w_north;
    x_west_p <= x_west;
    x_east_p <= x_east;
    x_north_p <= x_north;
    x_south_p <= x_south;
    level_p <= product_level;
  end

  // Lay out every partial product of the four weighted neighbours and the
  // right-hand side as rows of one carry-save tree. A signed row keeps 16
  // bits: its sign bit is inverted and the constant row takes back 2^15 for
  // each row, which leaves the sum exact modulo 2^27.
  localparam int ROWS = 34;
  localparam logic [26:0] SIGN_CORRECTION = 27'(-(64'd4 * 64'd255 * 64'd32768 + 64'd2097152));

  logic [ROWS-1:0][26:0] rows;
  logic [3:0][15:0]      neighbour;
  logic [31:0]           weight;

  assign neighbour = {x_south_p, x_north_p, x_east_p, x_west_p};
  assign weight = {w_south_p, w_north_p, w_east_p, w_west_p};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        logic [15:0] term;
        term = weight[8 * n + k] ? neighbour[n] : 16'd0;
        rows[8 * n + k] = 27'({!term[15], term[14:0]}) << k;
      end
    end
    rows[32] = 27'({!rhs_p[15], rhs_p[14:0]}) << 6;
    rows[33] = SIGN_CORRECTION;
  end

  logic [26:0] partial_sum;
  logic [26:0] partial_carry;

  ltm_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (27)
  ) u_products (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // weight sum for a residual
  logic [9:0] weight_sum;

  assign weight_sum = 10'(w_west_p) + 10'(w_east_p) + 10'(w_north_p) + 10'(w_south_p);

  // Keep one copy of each pass flag per lane and per stage, so that the
  // shared operand register does not drive the wide multiplexers itself.
  // Bit 26 of the tree's sum is always one and of its carry always zero,
  // so neither is registered.
  logic [25:0] partial_sum_s;
  logic [25:0] partial_carry_s;
  logic [15:0] aux_s;
  logic [9:0]  weight_sum_s;
  logic [1:0]  level_s;
  (* keep *) logic residual_s;

  always_ff @(posedge gclk) begin
    partial_sum_s <= partial_sum[25:0];
    partial_carry_s <= partial_carry[25:0];
    aux_s <= aux_p;
    weight_sum_s <= weight_sum;
    level_s <= level_p;
    residual_s <= multiply_residual;
  end

  // sum with the right-hand side, units of 2^-17
  logic signed [26:0] accumulator;

  assign accumulator = {1'b1, partial_sum_s} + {1'b0, partial_carry_s};

  // diagonal for a residual
  logic [12:0] diagonal;

  assign diagonal = 13'(weight_sum_s) + (13'd64 << (2 * level_s));

  // An update multiplies the sum by the reciprocal; a residual multiplies
  // the negated own value by the diagonal, so that the last stage adds the
  // product without inverting it.
  logic signed [26:0] accumulator_m1;
  logic signed [26:0] multiplicand_m1;
  logic        [15:0] multiplier_m1;

  always_ff @(posedge gclk) begin
    accumulator_m1 <= accumulator;
    multiplicand_m1 <= residual_s ? -27'($signed(aux_s)) : accumulator;
    multiplier_m1 <= residual_s ? 16'(diagonal) : aux_s;
  end

  // Reduce the sixteen partial products to carry-save form. Each row keeps
  // 27 bits with its sign bit inverted, and the constant row takes back
  // 2^26 per row, which leaves the sum exact modulo 2^44.
  localparam int PRODUCT_ROWS = 17;
  localparam logic [43:0] PRODUCT_CORRECTION = 44'(-(64'd67108864 * 64'd65535));

  logic [PRODUCT_ROWS-1:0][43:0] product_rows;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [26:0] term;
      term = multiplier_m1[k] ? multiplicand_m1 : 27'd0;
      product_rows[k] = 44'({!term[26], term[25:0]}) << k;
    end
    product_rows[16] = PRODUCT_CORRECTION;
  end

  logic [43:0] product_sum;
  logic [43:0] product_carry;

  ltm_csa_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (44)
  ) u_multiply (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic        [43:0] product_sum_m2;
  logic        [43:0] product_carry_m2;
  logic signed [26:0] accumulator_m2;
  (* keep *) logic    residual_m2;

  always_ff @(posedge gclk) begin
    product_sum_m2 <= product_sum;
    product_carry_m2 <= product_carry;
    accumulator_m2 <= accumulator_m1;
    residual_m2 <= final_residual;
  end

  // Add the sum for a residual, and fold in the rounding offset
  // 2^(s-1) - 1 of the shift s that follows.
  localparam logic [43:0] RESIDUAL_OFFSET = 44'd31;
  localparam logic [43:0] UPDATE_OFFSET = 44'd2097151;

  logic [3:0][43:0] final_rows;
  logic [43:0]      final_sum;
  logic [43:0]      final_carry;

  assign final_rows[0] = residual_m2 ? 44'(accumulator_m2) : 44'd0;
  assign final_rows[1] = product_sum_m2;
  assign final_rows[2] = product_carry_m2;
  assign final_rows[3] = residual_m2 ? RESIDUAL_OFFSET : UPDATE_OFFSET;

  ltm_csa_tree #(
    .ROWS  (4),
    .WIDTH (44)
  ) u_final (
    .rows  (final_rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  logic signed [43:0] offset_rs;
  (* keep *) logic    residual_rs;

  always_ff @(posedge gclk) begin
    offset_rs <= final_sum + final_carry;
    residual_rs <= round_residual;
  end

  // Round once, ties away from zero, and saturate. The register holds the
  // value plus 2^(s-1) - 1, so the all-ones fraction of a nonnegative value
  // is its carry. A negative value never rounds up, and the value is in
  // range when every bit above the result's sign equals the sign.
  logic        [15:0] quotient;
  logic        [15:0] quotient_next;
  logic               sign;
  logic               fraction_ones;
  logic               high_zero;
  logic               high_ones;
  logic               increment;
  logic               overflow;
  logic               underflow;
  logic signed [15:0] saturated;

  always_comb begin
    sign = offset_rs[43];
    if (residual_rs) begin
      quotient = offset_rs[21:6];
      fraction_ones = &offset_rs[5:0];
      high_zero = offset_rs[42:21] == '0;
      high_ones = &offset_rs[42:21];
    end else begin
      quotient = offset_rs[37:22];
      fraction_ones = &offset_rs[21:0];
      high_zero = offset_rs[42:37] == '0;
      high_ones = &offset_rs[42:37];
    end
    quotient_next = quotient + 16'd1;
    increment = fraction_ones && !sign;
    overflow = !sign && (!high_zero || (increment && quotient[14:0] == '1));
    underflow = sign && !high_ones;
    if (overflow) begin
      saturated = 16'sh7fff;
    end else if (underflow) begin
      saturated = -16'sh8000;
    end else if (increment) begin
      saturated = quotient_next;
    end else begin
      saturated = quotient;
    end
  end

  always_ff @(posedge gclk) begin
    result <= saturated;
  end

endmodule
