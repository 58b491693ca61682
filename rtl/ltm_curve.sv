// Curve path

module ltm_curve
  import ltm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      scan_en,

  input  logic                      head_valid,
  input  logic [31:0]               head_data,
  input  logic                      head_user,
  input  logic                      head_last,
  output logic                      pop,
  input  logic                      head_empty,
  input  logic                      head_single,
  output logic                      starve_early,

  input  logic [SEGMENTS-1:0][15:0] breakpoint,
  input  logic [SEGMENTS-1:0][15:0] offset,
  input  logic [SEGMENTS-1:0][15:0] slope,
  input  logic [7:0]                detail_gain,
  input  logic [SIZE_W-1:0]         image_width,
  input  logic [SIZE_W-1:0]         image_height,
  input  logic [15:0]               step_x,
  input  logic [15:0]               step_y,

  output logic                      even_req,
  output logic [ADDR_W-1:0]         even_addr,
  input  logic [WORD_W-1:0]         even_rdata,
  output logic                      odd_req,
  output logic [ADDR_W-1:0]         odd_addr,
  input  logic [WORD_W-1:0]         odd_rdata,

  output logic                      idle,
  output logic                      out_valid,
  output logic [31:0]               out_data,
  output logic                      out_user,
  output logic                      out_last
);

  // Stages 1 to 5 are here, 6 to 12 in the pixel units
  localparam int DEPTH = 12;
  localparam int POS_W = 23;
  localparam logic signed [POS_W-1:0] LIMIT_X = 23'sd2555904;
  localparam logic signed [POS_W-1:0] LIMIT_Y = 23'sd1900544;

  // Step a position and hold it at the last node, where every later pixel clamps too
  function automatic logic signed [POS_W-1:0] advance(
    input logic signed [POS_W-1:0] position,
    input logic [16:0]             step,
    input logic signed [POS_W-1:0] limit
  );
    logic signed [POS_W-1:0] sum;
    sum = position + $signed({6'd0, step});
    return (sum >= limit) ? limit : sum;
  endfunction

  // Step a position from a register, clamping where it already lies at or
  // beyond the limit less the step, so that the compare runs beside the add
  function automatic logic signed [POS_W-1:0] advance_early(
    input logic signed [POS_W-1:0] position,
    input logic [16:0]             step,
    input logic signed [POS_W-1:0] threshold,
    input logic signed [POS_W-1:0] limit
  );
    return (position >= threshold) ? limit : position + $signed({6'd0, step});
  endfunction

  function automatic logic [ADDR_W-1:0] row_address(input logic [3:0] half, input logic [3:0] word);
    return {1'b0, half, 3'd0} + {3'd0, half, 1'b0} + {4'd0, word};
  endfunction

  // Clock the pipeline in enabled cycles and the beat count only on a pop
  logic gclk;
  logic pop_clk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  ltm_clock_gate u_pop_gate (
    .clk     (clk),
    .enable  (pop | rst),
    .scan_en (scan_en),
    .gclk    (pop_clk)
  );

  // frame and line count
  logic        frame_active;
  logic [11:0] column_count;
  logic [12:0] line_count;
  logic        line_end;
  logic        frame_end;

  assign pop = head_valid & ~stall;
  assign line_end = (column_count + 12'd1) == image_width[12:1];
  assign frame_end = line_end & ((line_count + 13'd1) == image_height);
  // Starvation of the pixel input. Inside a frame an empty buffer starves
  // the next edge; without a stall a single beat is popped now, and starves
  // it unless it is the frame's last. The last-pixel flags are decoded a
  // cycle ahead, which keeps the count compares out of the stall path.
  logic at_last_column;
  logic at_last_line;

  assign starve_early = (head_empty & frame_active) | (~stall & head_single & ~(at_last_column & at_last_line));

  // Decode the last column and line for the counts of the next cycle. The
  // image size changes only at the base swap, while no pixel is buffered.
  always_ff @(posedge clk) begin
    if (rst) begin
      at_last_column <= (image_width[12:1] == 12'd1);
      at_last_line <= (image_height == 13'd1);
    end else if (pop) begin
      at_last_column <= line_end ? (image_width[12:1] == 12'd1) : ((column_count + 12'd2) == image_width[12:1]);
      at_last_line <= !line_end ? ((line_count + 13'd1) == image_height)
                             : (frame_end ? (image_height == 13'd1) : ((line_count + 13'd2) == image_height));
    end else begin
      at_last_column <= line_end;
      at_last_line <= (line_count + 13'd1) == image_height;
    end
  end

  // Keep one copy of each first flag per group of loads, so that no flag
  // bit drives the whole stage; keep stops synthesis from merging them.
  localparam int STEP_A = 0;
  localparam int STEP_B = 1;
  localparam int NODE_A = 2;
  localparam int NODE_B = 3;
  localparam int STEP_Y = 0;
  localparam int NODE_Y = 1;

  (* keep *) logic [3:0] first_column;
  (* keep *) logic [1:0] first_line;

  for (genvar i = 0; i < 4; i++) begin : g_first_column
    (* keep *) always_ff @(posedge pop_clk) begin
      if (rst) begin
        first_column[i] <= 1'b1;
      end else begin
        first_column[i] <= line_end;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_first_line
    (* keep *) always_ff @(posedge pop_clk) begin
      if (rst) begin
        first_line[i] <= 1'b1;
      end else if (line_end) begin
        first_line[i] <= frame_end;
      end
    end
  end

  // positions of this beat's two pixels and of its line
  logic signed [POS_W-1:0] start_a;
  logic signed [POS_W-1:0] start_b;
  logic signed [POS_W-1:0] start_y;
  logic signed [POS_W-1:0] second_a;
  logic signed [POS_W-1:0] second_b;
  logic signed [POS_W-1:0] second_y;
  logic signed [POS_W-1:0] threshold_x;
  logic signed [POS_W-1:0] threshold_y;
  logic signed [POS_W-1:0] position_a;
  logic signed [POS_W-1:0] position_b;
  logic signed [POS_W-1:0] position_y;
  logic signed [POS_W-1:0] now_a;
  logic signed [POS_W-1:0] now_b;
  logic signed [POS_W-1:0] now_y;

  // Pixel 0 and line 0 sit at step / 2 - 0.5 node, always left of node 0.
  assign start_a = POS_W'($signed({1'b1, step_x[15:1]}));
  assign start_y = POS_W'($signed({1'b1, step_y[15:1]}));

  // Keep these registers outside the stall, so that they are current at the
  // first pop after a swap even when the swap is followed by stall cycles.
  // They hold the second position of each line and frame, and the clamp
  // thresholds of a step.
  always_ff @(posedge clk) begin
    start_b <= start_a + $signed({7'd0, step_x});
    second_a <= advance(start_a, {step_x, 1'b0}, LIMIT_X);
    second_b <= advance(start_a + $signed({7'd0, step_x}), {step_x, 1'b0}, LIMIT_X);
    second_y <= advance(start_y, {1'b0, step_y}, LIMIT_Y);
    threshold_x <= LIMIT_X - $signed({6'd0, step_x, 1'b0});
    threshold_y <= LIMIT_Y - $signed({7'd0, step_y});
  end

  assign now_a = first_column[NODE_A] ? start_a : position_a;
  assign now_b = first_column[NODE_B] ? start_b : position_b;
  assign now_y = first_line[NODE_Y] ? start_y : position_y;

  // Decode nodes and fractions; left of node 0 both are zero
  logic [5:0] near_a;
  logic [5:0] near_b;
  logic [7:0] fraction_a;
  logic [7:0] fraction_b;
  logic [4:0] row_top;
  logic [7:0] fraction_y;

  assign near_a = now_a[POS_W-1] ? 6'd0 : now_a[21:16];
  assign near_b = now_b[POS_W-1] ? 6'd0 : now_b[21:16];
  assign fraction_a = now_a[POS_W-1] ? 8'd0 : now_a[15:8];
  assign fraction_b = now_b[POS_W-1] ? 8'd0 : now_b[15:8];
  assign row_top = now_y[POS_W-1] ? 5'd0 : now_y[20:16];
  assign fraction_y = now_y[POS_W-1] ? 8'd0 : now_y[15:8];

  // The beat spans columns column - 2 to column. Each pixel's far column
  // carries zero weight at node 39, so the span ends there.
  logic [5:0] column;
  logic [5:0] column_last;
  logic [1:0] new_columns;
  logic [1:0] offset_a;
  logic       offset_b;
  logic       fetch;
  logic       bottom_used;
  logic [3:0] half_even;
  logic [3:0] half_odd;

  assign column = (near_b == 6'd39) ? 6'd39 : near_b + 6'd1;
  assign new_columns = first_column[NODE_B] ? 2'd2 : 2'(column - column_last);
  assign offset_a = 2'(column - near_a);
  assign offset_b = near_b != 6'd39;
  assign fetch = first_column[NODE_B] | (column[5:2] != column_last[5:2]);
  assign bottom_used = fraction_y != 8'd0;
  assign half_even = 4'((5'(row_top) + 5'd1) >> 1);
  assign half_odd = row_top[4:1];

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      column_count <= '0;
      line_count <= '0;
    end else begin
      frame_active <= ~frame_end;
      column_count <= line_end ? 12'd0 : column_count + 12'd1;
      if (line_end) begin
        line_count <= frame_end ? 13'd0 : line_count + 13'd1;
      end
    end
  end

  // Step the positions, taking the precomputed second position after a first
  always_ff @(posedge pop_clk) begin
    position_a <= first_column[STEP_A] ? second_a : advance_early(position_a, {step_x, 1'b0}, threshold_x, LIMIT_X);
    position_b <= first_column[STEP_B] ? second_b : advance_early(position_b, {step_x, 1'b0}, threshold_x, LIMIT_X);
    column_last <= column;
    if (line_end) begin
      position_y <= first_line[STEP_Y] ? second_y : advance_early(position_y, {1'b0, step_y}, threshold_y, LIMIT_Y);
    end
  end

  // Read the row below only when it has weight, so each macro is read at
  // most once per cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      even_req <= 1'b0;
      odd_req <= 1'b0;
    end else begin
      even_req <= pop & fetch & (~row_top[0] | bottom_used);
      odd_req <= pop & fetch & (row_top[0] | bottom_used);
    end
    even_addr <= row_address(half_even, column[5:2]);
    odd_addr <= row_address(half_odd, column[5:2]);
  end

  // beat valid, tuser and tlast down the whole pipeline
  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_user;
  logic [DEPTH:1] stage_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= '0;
      idle <= 1'b1;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], pop};
      idle <= ~(pop | (|stage_valid[DEPTH-1:1]));
    end
    stage_user <= {stage_user[DEPTH-1:1], head_user};
    stage_last <= {stage_last[DEPTH-1:1], head_last};
  end

  // stages 1 and 2: macro read in flight
  logic [1:0][31:0] luminance;
  logic [1:0][7:0]  fraction_a_pair;
  logic [1:0][7:0]  fraction_y_pair;
  logic [1:0][1:0]  slot;
  logic [1:0]       fetch_pair;
  logic [1:0][1:0]  new_columns_pair;
  logic [1:0][1:0]  offset_a_pair;
  logic [1:0]       offset_b_pair;
  logic [1:0]       top_odd;
  logic [1:0]       bottom_used_pair;
  logic [1:0][7:0]  fraction_b_pair;

  always_ff @(posedge gclk) begin
    luminance <= {luminance[0], head_data};
    fraction_a_pair <= {fraction_a_pair[0], fraction_a};
    fraction_b_pair <= {fraction_b_pair[0], fraction_b};
    fraction_y_pair <= {fraction_y_pair[0], fraction_y};
    slot <= {slot[0], column[1:0]};
    fetch_pair <= {fetch_pair[0], fetch};
    new_columns_pair <= {new_columns_pair[0], new_columns};
    offset_a_pair <= {offset_a_pair[0], offset_a};
    offset_b_pair <= {offset_b_pair[0], offset_b};
    top_odd <= {top_odd[0], row_top[0]};
    bottom_used_pair <= {bottom_used_pair[0], bottom_used};
  end

  // Stage 3 takes the words straight from the macros. Each row keeps its
  // current word and the last node of the word before, which is all that
  // the columns column - 1 and column can need.
  logic [WORD_W-1:0] top_word;
  logic [WORD_W-1:0] bottom_word;
  logic [15:0]       top_previous;
  logic [15:0]       bottom_previous;
  logic [WORD_W-1:0] top_high;
  logic [WORD_W-1:0] bottom_high;
  logic [15:0]       top_low;
  logic [15:0]       bottom_low;
  logic [WORD_W-1:0] top_read;
  logic [WORD_W-1:0] bottom_read;
  logic              window_load;
  logic              window_clk;

  // The row below is zero when its weight is zero, because its macro was not read.
  assign top_read = top_odd[1] ? odd_rdata : even_rdata;
  assign bottom_read = !bottom_used_pair[1] ? '0 : top_odd[1] ? even_rdata : odd_rdata;

  assign top_word = fetch_pair[1] ? top_read : top_high;
  assign bottom_word = fetch_pair[1] ? bottom_read : bottom_high;
  assign top_previous = fetch_pair[1] ? top_high[63:48] : top_low;
  assign bottom_previous = fetch_pair[1] ? bottom_high[63:48] : bottom_low;

  assign window_load = ~stall & stage_valid[2] & fetch_pair[1];

  ltm_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    top_high <= top_read;
    bottom_high <= bottom_read;
    top_low <= top_high[63:48];
    bottom_low <= bottom_high[63:48];
  end

  // Pick columns column - 1 and column of both rows
  function automatic logic [15:0] far_node(input logic [WORD_W-1:0] word, input logic [1:0] at);
    return word[16*at +: 16];
  endfunction

  function automatic logic [15:0] near_node(input logic [WORD_W-1:0] word, input logic [15:0] previous, input logic [1:0] at);
    logic [1:0] below;
    below = at - 2'd1;
    return (at == 2'd0) ? previous : word[16*below +: 16];
  endfunction

  // Decode, for each row of a pixel's horizontal blend, which window
  // column it takes: the far column where the fraction bit is set, the near
  // column elsewhere and in the last row. The near column sits the given
  // number of places below the newest, and the far column one place above it.
  function automatic logic [8:0][2:0] blend_picks(input logic [7:0] fraction, input logic [1:0] places);
    logic [2:0] near;
    logic [2:0] far;
    near = 3'b100 >> places;
    far = (places == 2'd2) ? 3'b010 : 3'b100;
    for (int k = 0; k < 8; k++) begin
      blend_picks[k] = fraction[k] ? far : near;
    end
    blend_picks[8] = near;
  endfunction

  logic [15:0] top_near_3;
  logic [15:0] top_far_3;
  logic [15:0] bottom_near_3;
  logic [15:0] bottom_far_3;
  logic [31:0] luminance_3;
  logic [7:0]  fraction_a_3;
  logic [7:0]  fraction_b_3;
  logic [7:0]  fraction_y_3;
  logic [1:0]  new_columns_3;
  logic [1:0]  offset_a_3;
  logic        offset_b_3;

  always_ff @(posedge gclk) begin
    top_near_3 <= near_node(top_word, top_previous, slot[1]);
    top_far_3 <= far_node(top_word, slot[1]);
    bottom_near_3 <= near_node(bottom_word, bottom_previous, slot[1]);
    bottom_far_3 <= far_node(bottom_word, slot[1]);
    luminance_3 <= luminance[1];
    fraction_a_3 <= fraction_a_pair[1];
    fraction_b_3 <= fraction_b_pair[1];
    fraction_y_3 <= fraction_y_pair[1];
    new_columns_3 <= new_columns_pair[1];
    offset_a_3 <= offset_a_pair[1];
    offset_b_3 <= offset_b_pair[1];
  end

  // Stage 4 blends both new columns vertically in carry-save form, in
  // offset binary so that the blend is unsigned
  logic [23:0] near_sum;
  logic [23:0] near_carry;
  logic [23:0] far_sum;
  logic [23:0] far_carry;

  ltm_blend #(
    .WIDTH (16)
  ) u_column_near (
    .fraction    (fraction_y_3),
    .near        (top_near_3 ^ 16'h8000),
    .far         (bottom_near_3 ^ 16'h8000),
    .value_sum   (near_sum),
    .value_carry (near_carry)
  );

  ltm_blend #(
    .WIDTH (16)
  ) u_column_far (
    .fraction    (fraction_y_3),
    .near        (top_far_3 ^ 16'h8000),
    .far         (bottom_far_3 ^ 16'h8000),
    .value_sum   (far_sum),
    .value_carry (far_carry)
  );

  logic [23:0] near_sum_4;
  logic [23:0] near_carry_4;
  logic [23:0] far_sum_4;
  logic [23:0] far_carry_4;
  logic [31:0] luminance_4;
  logic [7:0]  fraction_a_4;
  logic [7:0]  fraction_b_4;
  logic [1:0]  new_columns_4;
  logic [1:0]  offset_a_4;
  logic        offset_b_4;

  always_ff @(posedge gclk) begin
    near_sum_4 <= near_sum;
    near_carry_4 <= near_carry;
    far_sum_4 <= far_sum;
    far_carry_4 <= far_carry;
    luminance_4 <= luminance_3;
    fraction_a_4 <= fraction_a_3;
    fraction_b_4 <= fraction_b_3;
    new_columns_4 <= new_columns_3;
    offset_a_4 <= offset_a_3;
    offset_b_4 <= offset_b_3;
  end

  // Stage 5 adds the blends and shifts one or two new columns into the
  // three-column window
  logic [23:0]      column_near;
  logic [23:0]      column_far;
  logic [2:0][23:0] columns;
  logic [31:0]      luminance_5;
  logic [8:0][2:0]  pick_a_5;
  logic [8:0][1:0]  pick_b_5;
  logic [8:0][2:0]  picks_b;
  logic [8:0][1:0]  pick_b_next;
  logic [8:0][2:0]  pick_b;

  logic columns_clk;

  assign column_near = near_sum_4 + near_carry_4;
  assign column_far = far_sum_4 + far_carry_4;

  ltm_clock_gate u_columns_gate (
    .clk     (clk),
    .enable  (~stall & stage_valid[4] & (new_columns_4 != 2'd0)),
    .scan_en (scan_en),
    .gclk    (columns_clk)
  );

  always_ff @(posedge columns_clk) begin
    columns[2] <= column_far;
    columns[1] <= new_columns_4[1] ? column_near : columns[2];
    columns[0] <= new_columns_4[1] ? columns[2] : columns[1];
  end

  // Pixel b lies at most one place below the newest column, so it never
  // takes column 0 and that pick bit is not registered.
  assign picks_b = blend_picks(fraction_b_4, {1'b0, offset_b_4});

  always_ff @(posedge gclk) begin
    luminance_5 <= luminance_4;
    pick_a_5 <= blend_picks(fraction_a_4, offset_a_4);
    pick_b_5 <= pick_b_next;
  end

  for (genvar k = 0; k < 9; k++) begin : g_pick_b
    assign pick_b_next[k] = picks_b[k][2:1];
    assign pick_b[k] = {pick_b_5[k], 1'b0};
  end

  // stages 6 to 12, one unit per pixel
  logic [15:0] gain_a;
  logic [15:0] gain_b;

  ltm_curve_pixel u_pixel_a (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .scan_en     (scan_en),
    .columns     (columns),
    .pick        (pick_a_5),
    .luminance   (luminance_5[15:0]),
    .breakpoint  (breakpoint),
    .offset      (offset),
    .slope       (slope),
    .detail_gain (detail_gain),
    .gain        (gain_a)
  );

  ltm_curve_pixel u_pixel_b (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .scan_en     (scan_en),
    .columns     (columns),
    .pick        (pick_b),
    .luminance   (luminance_5[31:16]),
    .breakpoint  (breakpoint),
    .offset      (offset),
    .slope       (slope),
    .detail_gain (detail_gain),
    .gain        (gain_b)
  );

  // gain beat to the output buffer
  assign out_valid = stage_valid[DEPTH] & ~stall;
  assign out_data = {gain_b, gain_a};
  assign out_user = stage_user[DEPTH];
  assign out_last = stage_last[DEPTH];

  // Inside a frame the stall guarantees a beat in every enabled cycle. In
  // scan shift the open gates step the count without a beat.
  always @(posedge clk) begin
    if (!rst && !stall && !scan_en) begin
      assert (!frame_active || head_valid) else $error("curve path starved inside a pixel frame");
    end
  end

endmodule
