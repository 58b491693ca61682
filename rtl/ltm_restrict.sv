// Residual restriction

module ltm_restrict (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  // residual word entering the result register
  input  logic             add,
  input  logic [1:0]       level,
  input  logic             color,
  input  logic [4:0]       row,
  input  logic [2:0]       word,

  // residual word in the result register
  input  logic [3:0][15:0] residual,

  // coarse right-hand-side words of both colors
  output logic             complete,
  output logic             push,
  output logic [7:0]       push_address,
  output logic [63:0]      push_red,
  output logic [63:0]      push_black,
  output logic             row_done
);

  logic gclk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Register the word's flags as it enters the result register, with a
  // one-hot pick of its group, so that the sum stage starts from local flops.
  logic       add_r;
  logic [1:0] level_r;
  logic       color_r;
  logic [4:0] row_r;
  logic [2:0] word_r;

  // Keep one copy of the pick and of the first-row flag per coarse column,
  // so that each bit drives one 18-bit select; keep stops synthesis from
  // merging the copies.
  (* keep *) logic [3:0][4:0] pick_r;
  (* keep *) logic [3:0]      first_r;

  for (genvar i = 0; i < 4; i++) begin : g_pick
    for (genvar g = 0; g < 5; g++) begin : g_group
      (* keep *) always_ff @(posedge gclk) begin
        pick_r[i][g] <= (g == 4) ? (word >= 3'd4) : (word == 3'(g));
      end
    end

    (* keep *) always_ff @(posedge gclk) begin
      first_r[i] <= !color && !row[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      add_r <= 1'b0;
    end else begin
      add_r <= add;
    end
    level_r <= level;
    color_r <= color;
    row_r <= row;
    word_r <= word;
  end

  // fine geometry
  logic [2:0] last_word;
  logic [4:0] last_row;

  always_comb begin
    case (level_r)
      2'd0: begin
        last_word = 3'd4;
        last_row = 5'd29;
      end
      2'd1: begin
        last_word = 3'd2;
        last_row = 5'd14;
      end
      default: begin
        last_word = 3'd1;
        last_row = 5'd7;
      end
    endcase
  end

  // Red rows of a pair come first, so the red even row opens a coarse
  // row and the black odd row (or the last row) closes it.
  assign complete = add_r && color_r && (row_r[0] || row_r == last_row) && (word_r[0] || word_r == last_word);

  // add this word's residuals to its group of four coarse columns
  logic [4:0][3:0][17:0] partial;
  logic [3:0][17:0]      current;
  logic [3:0][17:0]      updated;

  logic [4:0]            pick_row;
  logic [3:0][17:0]      partial_group;

  // Copy each row before the bit select, which Icarus cannot take on two loop indices
  always_comb begin
    current = '0;
    pick_row = '0;
    partial_group = '0;
    for (int i = 0; i < 4; i++) begin
      pick_row = pick_r[i];
      for (int g = 0; g < 5; g++) begin
        partial_group = partial[g];
        current[i] = current[i] | ({18{pick_row[g]}} & partial_group[i]);
      end
      updated[i] = first_r[i] ? 18'($signed(residual[i])) : current[i] + 18'($signed(residual[i]));
    end
  end

  // one group per fine word, each behind its own clock gate
  for (genvar group = 0; group < 5; group++) begin : g_group
    logic             group_clk;
    logic [3:0][17:0] sums;

    ltm_clock_gate u_group_gate (
      .clk     (clk),
      .enable  (~stall & add_r & word_r == 3'(group)),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      sums <= updated;
    end

    assign partial[group] = sums;
  end

  // remember which coarse word closed
  logic       form_valid;
  logic [1:0] form_word;
  logic [3:0] form_row;
  logic [1:0] form_level;

  always_ff @(posedge gclk) begin
    if (rst) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= complete;
    end
    form_word <= word_r[2:1];
    form_row <= row_r[4:1];
    form_level <= level_r + 2'd1;
  end

  // coarse geometry
  logic [7:0] coarse_base;
  logic [7:0] coarse_offset;
  logic [4:0] coarse_width;
  logic [1:0] coarse_last_word;

  always_comb begin
    case (form_level)
      2'd1: begin
        coarse_base = 8'd150;
        coarse_offset = 8'({form_row, 1'b0}) + 8'(form_row);
        coarse_width = 5'd20;
        coarse_last_word = 2'd2;
      end
      2'd2: begin
        coarse_base = 8'd195;
        coarse_offset = 8'({form_row, 1'b0});
        coarse_width = 5'd10;
        coarse_last_word = 2'd1;
      end
      default: begin
        coarse_base = 8'd211;
        coarse_offset = 8'(form_row);
        coarse_width = 5'd5;
        coarse_last_word = 2'd0;
      end
    endcase
  end

  // the two groups of the closed coarse word
  logic [7:0][17:0] block;

  always_comb begin
    case (form_word)
      2'd0: block = {partial[1], partial[0]};
      2'd1: block = {partial[3], partial[2]};
      default: block = {72'd0, partial[4]};
    endcase
  end

  // saturate and split the eight coarse nodes into red and black words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 2; c++) begin
        logic [2:0]         member;
        logic               outside;
        logic signed [17:0] total;
        logic        [15:0] value;
        member = 3'(2 * i) + 3'(form_row[0] ^ 1'(c));
        outside = {form_word, member} >= coarse_width;
        total = block[member];
        if (outside) begin
          value = 16'd0;
        end else if (total > 18'sd32767) begin
          value = 16'h7fff;
        end else if (total < -18'sd32768) begin
          value = 16'h8000;
        end else begin
          value = total[15:0];
        end
        if (c == 0) begin
          push_red[16 * i +: 16] = value;
        end else begin
          push_black[16 * i +: 16] = value;
        end
      end
    end
  end

  assign push = form_valid;
  assign push_address = coarse_base + coarse_offset + 8'(form_word);
  assign row_done = form_valid && form_word == coarse_last_word;

endmodule
