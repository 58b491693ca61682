// Coarse error buffer and prolongation

module ltm_prolong (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  // coarse error fetch, macro stage
  input  logic             fetch,
  input  logic             fetch_odd,
  input  logic [1:0]       fetch_word,

  // coarse error words, read-data stage
  input  logic [63:0]      fetch_red,
  input  logic [63:0]      fetch_black,

  // fine black row entering the window, one stage before the macro
  input  logic [1:0]       level,
  input  logic [4:0]       row,
  input  logic [2:0]       word,

  // 16 times the correction of each slot, window stage
  output logic [3:0][20:0] delta
);

  logic gclk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Two coarse rows in raster order, selected by row parity, in blocks of
  // eight columns. A fetch of row Z replaces row Z - 2, whose last fine
  // row has already entered. Each block has its own clock gate.
  logic [1:0][2:0][7:0][15:0] error;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar block = 0; block < 3; block++) begin : g_block
      logic             block_clk;
      logic [7:0][15:0] entries;
      logic             load;
      (* keep *) logic  load_odd;

      // Register the block's enable and parity a stage early, one copy per
      // block, so that the fetch flags do not fan out in the read stage.
      always_ff @(posedge gclk) begin
        load <= !rst && fetch && fetch_odd == 1'(slot) && fetch_word == 2'(block);
        load_odd <= fetch_odd;
      end

      ltm_clock_gate u_block_gate (
        .clk     (clk),
        .enable  (~stall & load),
        .scan_en (scan_en),
        .gclk    (block_clk)
      );

      always_ff @(posedge block_clk) begin
        for (int m = 0; m < 8; m++) begin
          entries[m] <= (1'(m % 2) ^ load_odd) ? fetch_black[16 * (m / 2) +: 16]
                                                 : fetch_red[16 * (m / 2) +: 16];
        end
      end

      assign error[slot][block] = entries;
    end
  end

  // coarse geometry of the level below
  logic [4:0] coarse_width;
  logic [3:0] coarse_height;

  always_comb begin
    case (level)
      2'd0: begin
        coarse_width = 5'd20;
        coarse_height = 4'd15;
      end
      2'd1: begin
        coarse_width = 5'd10;
        coarse_height = 4'd8;
      end
      default: begin
        coarse_width = 5'd5;
        coarse_height = 4'd4;
      end
    endcase
  end

  // An even fine row takes the coarse row above and the column to the
  // east; an odd row the row below and the column to the west.
  logic [3:0] coarse_row;
  logic       near_row_clamped;
  logic       near_slot;

  assign coarse_row = row[4:1];
  assign near_row_clamped = row[0] ? (coarse_row + 4'd1 == coarse_height) : (coarse_row == 4'd0);
  assign near_slot = near_row_clamped ? coarse_row[0] : !coarse_row[0];

  // Register one-hot picks of stored row and word, and of each slot's
  // side column, one stage ahead of the blend.
  logic [4:0]      word_match;
  logic [1:0][4:0] here_pick;
  logic [1:0][4:0] near_pick;
  logic [3:0]      side_own;
  logic [3:0]      side_west;
  logic [3:0]      side_east;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word_match[w] = word == 3'(w);
    end
    word_match[4] = word >= 3'd4;
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 2; slot++) begin
      here_pick[slot] <= (coarse_row[0] == 1'(slot)) ? word_match : 5'd0;
      near_pick[slot] <= (near_slot == 1'(slot)) ? word_match : 5'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_side
    logic clamp;

    // Coarse widths 20, 10 and 5 end in slots 3, 1 and 0, so slot 2 never clamps.
    if (i == 2) begin : g_inner
      assign clamp = 1'b0;

      always_ff @(posedge gclk) begin
        side_own[i] <= 1'b0;
      end
    end else begin : g_edge
      assign clamp = row[0] ? (word == 3'd0 && i == 0) : ({word, 2'b00} + 5'(i) + 5'd1 == coarse_width);

      always_ff @(posedge gclk) begin
        side_own[i] <= clamp;
      end
    end

    always_ff @(posedge gclk) begin
      side_west[i] <= !clamp && row[0];
      side_east[i] <= !clamp && !row[0];
    end
  end

  // Take columns 4j - 1 to 4j + 4 from both stored rows. The first column
  // of word 0 and the last of word 4 lie outside the level and are always
  // replaced by the clamp.
  logic [5:0][15:0] here_window;
  logic [5:0][15:0] near_window;

  always_comb begin
    here_window = '0;
    near_window = '0;
    for (int slot = 0; slot < 2; slot++) begin
      logic [23:0][15:0] columns;
      logic [4:0] here_row;
      logic [4:0] near_row;
      columns = error[slot];
      here_row = here_pick[slot];
      near_row = near_pick[slot];
      for (int w = 0; w < 5; w++) begin
        for (int t = 0; t < 6; t++) begin
          logic [15:0] column;
          case (w)
            0: column = columns[(t == 0) ? 0 : t - 1];
            1: column = columns[3 + t];
            2: column = columns[7 + t];
            3: column = columns[11 + t];
            default: column = columns[(t == 5) ? 19 : 15 + t];
          endcase
          here_window[t] = here_window[t] | ({16{here_row[w]}} & column);
          near_window[t] = near_window[t] | ({16{near_row[w]}} & column);
        end
      end
    end
  end

  // Pick the side column of each slot before the blend. A clamped slot
  // takes its own column; an odd row the column to the west, an even row
  // the column to the east.
  logic [3:0][15:0] here_centre;
  logic [3:0][15:0] near_centre;
  logic [3:0][15:0] here_side;
  logic [3:0][15:0] near_side;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      here_centre[i] = here_window[i + 1];
      near_centre[i] = near_window[i + 1];
      here_side[i] = ({16{side_own[i]}} & here_window[i + 1])
                   | ({16{side_west[i]}} & here_window[i])
                   | ({16{side_east[i]}} & here_window[i + 2]);
      near_side[i] = ({16{side_own[i]}} & near_window[i + 1])
                   | ({16{side_west[i]}} & near_window[i])
                   | ({16{side_east[i]}} & near_window[i + 2]);
    end
  end

  // Reduce both blends, 3 (3 e(X, Y) + e(X, Yn)) + 3 e(Xn, Y) + e(Xn, Yn),
  // to carry-save form, so that the next stage holds only the final add.
  logic [3:0][20:0] blend_sum;
  logic [3:0][20:0] blend_carry;

  for (genvar i = 0; i < 4; i++) begin : g_blend
    logic [6:0][20:0] rows;

    assign rows[0] = 21'($signed(here_centre[i])) <<< 3;
    assign rows[1] = 21'($signed(here_centre[i]));
    assign rows[2] = 21'($signed(near_centre[i])) <<< 1;
    assign rows[3] = 21'($signed(near_centre[i]));
    assign rows[4] = 21'($signed(here_side[i])) <<< 1;
    assign rows[5] = 21'($signed(here_side[i]));
    assign rows[6] = 21'($signed(near_side[i]));

    ltm_csa_tree #(
      .ROWS  (7),
      .WIDTH (21)
    ) u_blend (
      .rows  (rows),
      .sum   (blend_sum[i]),
      .carry (blend_carry[i])
    );
  end

  logic [3:0][20:0] blend_sum_r;
  logic [3:0][20:0] blend_carry_r;

  always_ff @(posedge gclk) begin
    blend_sum_r <= blend_sum;
    blend_carry_r <= blend_carry;
  end

  // finish the blend
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      delta[i] <= blend_sum_r[i] + blend_carry_r[i];
    end
  end

endmodule
