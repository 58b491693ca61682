// Curve path pixel arithmetic

module ltm_curve_pixel
  import ltm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      scan_en,

  input  logic [2:0][23:0]          columns,
  input  logic [8:0][2:0]           pick,
  input  logic [15:0]               luminance,

  input  logic [SEGMENTS-1:0][15:0] breakpoint,
  input  logic [SEGMENTS-1:0][15:0] offset,
  input  logic [SEGMENTS-1:0][15:0] slope,
  input  logic [7:0]                detail_gain,

  output logic [15:0]               gain
);

  localparam int TOTAL_W = 34;
  localparam int TERMS = 21;

  // Signed rows enter the gain sum with their sign bit inverted; this
  // constant takes back those offsets and adds the rounding half.
  function automatic logic [TOTAL_W-1:0] total_constant();
    logic [TOTAL_W-1:0] value;
    value = (TOTAL_W'(1) << 13) + (TOTAL_W'(1) << 14);
    for (int i = 0; i < 9; i++) begin
      value -= TOTAL_W'(1) << (17 + 2 * i);
    end
    for (int j = 0; j < 8; j++) begin
      value -= TOTAL_W'(1) << (24 + j);
    end
    value -= TOTAL_W'(2) << 29;
    return value;
  endfunction

  localparam logic [TOTAL_W-1:0] TOTAL_CONSTANT = total_constant();

  // Add in two halves and form the upper half for both carries, because
  // synthesis otherwise builds one long ripple chain
  function automatic logic [TOTAL_W-1:0] split_add(input logic [TOTAL_W-1:0] a, input logic [TOTAL_W-1:0] b);
    logic [17:0] low;
    logic [16:0] high;
    logic [17:0] high_carry;
    low = {1'b0, a[16:0]} + {1'b0, b[16:0]};
    high = a[33:17] + b[33:17];
    high_carry = {a[33:17], 1'b1} + {b[33:17], 1'b1};
    return {low[17] ? high_carry[17:1] : high, low[16:0]};
  endfunction

  logic gclk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Stage 6 blends horizontally: (256 - fx) near + fx far as nine rows of
  // picked columns, reduced to a sum and a carry row. The rows add up to
  // v + 2^31 for the blend v of the signed nodes.
  logic [8:0][31:0]   blend_rows;
  logic [31:0]        blend_sum;
  logic [31:0]        blend_carry;
  logic [31:0]        blend_sum_6;
  logic [31:0]        blend_carry_6;
  logic signed [15:0] luminance_6;

  for (genvar k = 0; k < 9; k++) begin : g_blend_row
    logic [23:0] picked;

    assign picked = ({24{pick[k][0]}} & columns[0])
                  | ({24{pick[k][1]}} & columns[1])
                  | ({24{pick[k][2]}} & columns[2]);
    assign blend_rows[k] = 32'(picked) << ((k == 8) ? 0 : k);
  end

  ltm_csa_tree #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_blend_tree (
    .rows  (blend_rows),
    .sum   (blend_sum),
    .carry (blend_carry)
  );

  always_ff @(posedge gclk) begin
    blend_sum_6 <= blend_sum;
    blend_carry_6 <= blend_carry;
    luminance_6 <= $signed(luminance);
  end

  // Stage 7 adds the blend and rounds the base to nearest, ties away from
  // zero. The blend is a weighted mean of Q4.11 values, so the base needs no
  // saturation. The blend plus one base step is added beside the blend, so
  // that rounding up is a select.
  logic [2:0][31:0]   step_rows;
  logic [31:0]        step_sum;
  logic [31:0]        step_carry;
  logic [31:0]        blend;
  logic [31:0]        blend_up;
  logic               base_round;
  logic signed [15:0] base;
  logic signed [15:0] base_7;
  logic signed [15:0] luminance_7;

  assign step_rows = {blend_sum_6, blend_carry_6, 32'h0001_0000};

  ltm_csa_tree #(
    .ROWS  (3),
    .WIDTH (32)
  ) u_step_tree (
    .rows  (step_rows),
    .sum   (step_sum),
    .carry (step_carry)
  );

  assign blend = 32'(split_add(34'(blend_sum_6), 34'(blend_carry_6)));
  assign blend_up = 32'(split_add(34'(step_sum), 34'(step_carry)));
  assign base_round = blend[15] & (blend[31] | (|blend[14:0]));
  assign base = base_round ? $signed({~blend_up[31], blend_up[30:16]}) : $signed({~blend[31], blend[30:16]});

  always_ff @(posedge gclk) begin
    base_7 <= base;
    luminance_7 <= luminance_6;
  end

  // Stage 8 finds the segment, the highest breakpoint at or below the base,
  // else 0
  logic [SEGMENTS-1:1] above;
  logic [SEGMENTS-1:0] segment;
  logic signed [15:0]  base_8;
  logic [SEGMENTS-1:0] segment_8;
  logic signed [15:0]  luminance_8;

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_segment
    if (i > 0) begin : g_compare
      assign above[i] = base_7 >= $signed(breakpoint[i]);
    end
    if (i == SEGMENTS - 1) begin : g_top
      assign segment[i] = above[i];
    end else if (i == 0) begin : g_bottom
      // Segment 0 also covers a base below every breakpoint, so it needs no comparison
      assign segment[i] = ~(|above);
    end else begin : g_middle
      assign segment[i] = above[i] & ~(|above[SEGMENTS-1:i+1]);
    end
  end

  always_ff @(posedge gclk) begin
    base_8 <= base_7;
    segment_8 <= segment;
    luminance_8 <= luminance_7;
  end

  // stage 9: segment settings and the two multiplicands
  logic [15:0]        breakpoint_chosen;
  logic [15:0]        offset_chosen;
  logic [15:0]        slope_chosen;
  logic [15:0]        slope_9;
  logic [15:0]        offset_9;
  logic [15:0]        luminance_9;
  logic signed [16:0] base_delta_9;
  logic signed [16:0] luminance_delta_9;

  always_comb begin
    breakpoint_chosen = '0;
    offset_chosen = '0;
    slope_chosen = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      breakpoint_chosen |= segment_8[i] ? breakpoint[i] : 16'd0;
      offset_chosen |= segment_8[i] ? offset[i] : 16'd0;
      slope_chosen |= segment_8[i] ? slope[i] : 16'd0;
    end
  end

  always_ff @(posedge gclk) begin
    slope_9 <= slope_chosen;
    offset_9 <= offset_chosen;
    luminance_9 <= luminance_8;
    base_delta_9 <= 17'(base_8) - 17'($signed(breakpoint_chosen));
    luminance_delta_9 <= 17'(luminance_8) - 17'(base_8);
  end

  // Stage 10 sums the gain in carry-save form, using
  // g = ((offset - L) << 14) + slope (b - breakpoint) + ((k (L - b)) << 8)
  // which equals the curve term plus (k - 1)(L - b) with k in Q2.6.
  // The slope takes nine radix-4 digits; a negative digit enters as the
  // inverted multiple, with its +1 in a separate row.
  logic [TERMS-1:0][TOTAL_W-1:0] terms;
  logic [TOTAL_W-1:0]            total_sum;
  logic [TOTAL_W-1:0]            total_carry;
  logic [TOTAL_W-1:0]            total_sum_10;
  logic [TOTAL_W-1:0]            total_carry_10;
  logic [17:0]                   slope_bits;
  logic [TOTAL_W-1:0]            negate;

  assign slope_bits = {1'b0, slope_9, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_slope_digit
    logic        high;
    logic        middle;
    logic        low;
    logic        one;
    logic        two;
    logic        minus;
    logic [17:0] magnitude;
    logic [17:0] multiple;

    assign high = (i == 8) ? 1'b0 : slope_bits[2*i+2];
    assign middle = slope_bits[2*i+1];
    assign low = slope_bits[2*i];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign minus = high & ~(middle & low);
    assign magnitude = one ? 18'($signed(base_delta_9)) : two ? {base_delta_9, 1'b0} : 18'd0;
    assign multiple = minus ? ~magnitude : magnitude;
    assign terms[i] = TOTAL_W'({~multiple[17], multiple[16:0]}) << (2 * i);
    assign negate[2*i] = minus;
    assign negate[2*i+1] = 1'b0;
  end

  assign negate[TOTAL_W-1:18] = '0;
  assign terms[9] = negate;

  for (genvar j = 0; j < 8; j++) begin : g_detail_row
    logic [16:0] row;

    assign row = detail_gain[j] ? {~luminance_delta_9[16], luminance_delta_9[15:0]} : 17'h10000;
    assign terms[10+j] = TOTAL_W'(row) << (8 + j);
  end

  assign terms[18] = TOTAL_W'({~offset_9[15], offset_9[14:0]}) << 14;
  assign terms[19] = TOTAL_W'({luminance_9[15], ~luminance_9[14:0]}) << 14;
  assign terms[20] = TOTAL_CONSTANT;

  ltm_csa_tree #(
    .ROWS  (TERMS),
    .WIDTH (TOTAL_W)
  ) u_tree (
    .rows  (terms),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge gclk) begin
    total_sum_10 <= total_sum;
    total_carry_10 <= total_carry;
  end

  // Stage 11 adds the gain sum and keeps its whole part and whether the
  // fraction is zero
  logic [TOTAL_W-1:0] total;
  logic signed [19:0] whole_11;
  logic               fraction_zero_11;

  assign total = split_add(total_sum_10, total_carry_10);

  always_ff @(posedge gclk) begin
    whole_11 <= $signed(total[33:14]);
    fraction_zero_11 <= total[13:0] == 14'd0;
  end

  // Stage 12 rounds and saturates. The sum already holds the rounding half,
  // so only a tie below zero needs one taken off.
  logic               tie_below;
  logic signed [19:0] rounded;

  assign tie_below = fraction_zero_11 & (whole_11[19] | (whole_11 == 20'sd0));
  assign rounded = whole_11 - $signed({19'd0, tie_below});

  always_ff @(posedge gclk) begin
    if (rounded > 20'sd32767) begin
      gain <= 16'h7fff;
    end else if (rounded < -20'sd32768) begin
      gain <= 16'h8000;
    end else begin
      gain <= rounded[15:0];
    end
  end

endmodule
