// Setup unit

module ltm_setup
  import ltm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                stall,
  input  logic                                scan_en,
  input  logic                                head_valid,
  input  logic [63:0]                         head_data,
  input  logic                                head_user,
  output logic                                pop,
  input  logic                                head_empty,
  input  logic                                head_single,
  output logic                                starve_early,
  output logic [15:0]                         cfg_data,
  input  logic [TABLE_SIZE-1:0][WEIGHT_W-1:0] gradient_table,
  input  logic [7:0]                          strength,
  input  logic [3:0]                          gradient_shift,
  output logic [7:0]                          mem_we,
  output logic [7:0][ADDR_W-1:0]              mem_addr,
  output logic [7:0][WORD_W-1:0]              mem_wdata,
  output logic                                done
);

  // A level-0 node is finished one row and one step after it arrives, once
  // the nodes below it and right of it are in. Forty-one virtual steps after
  // the last grid row finish row 29, and the node counter starts at (39, -2)
  // so that it names the node that each intake step finishes.
  localparam logic [4:0] VIRTUAL_ROW = 5'(GRID_H);
  localparam logic [4:0] LAST_STEP_ROW = 5'(GRID_H + 1);
  localparam logic [5:0] LAST_X = 6'(GRID_W - 1);
  localparam logic [5:0] FIRST_NODE_Y = 6'h3e;

  // The final word of every frame is level 3, row 3
  localparam logic [ADDR_W-1:0] FINAL_ADDR = 8'd214;

  // rcp tag: address, color, slot, last node of the word
  localparam int TAG_W = ADDR_W + 4;

  // Register groups
  logic control_clk;
  logic front_clk;
  logic front_en;

  ltm_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  ltm_clock_gate u_front_gate (
    .clk     (clk),
    .enable  ((~stall & front_en) | rst),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  // frame and intake state
  logic              frame_active;
  logic [8:0]        grid_popped;
  logic              want_q;
  logic [2:0]        beat_count;
  logic [63:0]       beat_data;
  logic [5:0]        intake_x;
  logic [4:0]        intake_r;
  logic              take;
  logic              pop_grid;
  logic              real_row;
  logic              virtual_step;
  logic              step;
  logic              consume;
  logic [2:0]        count_after;
  logic              open_after;
  logic              want_d;
  logic              refill_due;
  logic [8:0]        grid_popped_next;
  logic [4:0]        intake_r_next;
  logic [NODE_W-1:0] node_in;

  // mode and node counters
  logic [1:0]        level;
  logic              finished;
  logic [1:0]        level_next;
  logic              finished_next;
  logic [5:0]        node_x;
  logic [5:0]        node_y;
  logic [4:0]        coarse_x;
  logic [3:0]        row1;
  logic [2:0]        row2;
  logic [1:0]        row3;
  logic              frame_end;

  // front pipeline
  logic [NODE_W-1:0]         node_cur;
  logic [5:0]                front_valid;
  logic [GRID_W:0][NODE_W-1:0]   node_taps;
  logic [GRID_W:0][WEIGHT_W-1:0] south_taps;
  logic [WEIGHT_W-1:0]       east_weight;
  logic [WEIGHT_W-1:0]       south_weight;

  // coarse rows
  logic [19:0][WEIGHT_W-1:0]   east1_taps;
  logic [9:0][WEIGHT_W-1:0]    east2_taps;
  logic [4:0][WEIGHT_W-1:0]    east3_taps;
  logic [19:0][2*WEIGHT_W-1:0] south1_taps;
  logic [9:0][2*WEIGHT_W-1:0]  south2_taps;
  logic [4:0][2*WEIGHT_W-1:0]  south3_taps;

  // node stage
  logic                node_valid;
  logic [5:0]          x;
  logic [4:0]          y;
  logic [5:0]          last_x;
  logic [4:0]          last_y;
  logic [12:0]         data_term;
  logic [7:0]          level_base;
  logic [7:0]          row_offset;
  logic [WEIGHT_W-1:0] raw_east;
  logic [WEIGHT_W-1:0] raw_south;
  logic [WEIGHT_W-1:0] raw_north;
  logic [WEIGHT_W-1:0] coarse_partial;
  logic [WEIGHT_W-1:0] east;
  logic [WEIGHT_W-1:0] west;
  logic [WEIGHT_W-1:0] south;
  logic [WEIGHT_W-1:0] north;
  logic [WEIGHT_W-1:0] west_q;
  logic [WEIGHT_W-1:0] south_pair_q;
  logic                node_valid_q;
  logic [12:0]         node_term_q;
  logic [31:0]         node_weights_q;
  logic [TAG_W-1:0]    node_tag_q;
  logic [12:0]         divisor;
  logic [8:0]          east_full;
  logic [8:0]          east_sum;
  logic [8:0]          south_sum;
  logic [WEIGHT_W-1:0] east_push;
  logic [WEIGHT_W-1:0] south_push;
  logic                row_end;
  logic                color;
  logic [1:0]          slot;
  logic                word_last;
  logic [ADDR_W-1:0]   word_addr;
  logic [3:0]          coarse_node;
  logic [3:0]          east_shift;
  logic [3:0]          south_shift;

  // memory words
  logic                      node_we_q;
  logic [ADDR_W-1:0]         node_addr_q;
  logic                      node_row_odd_q;
  logic [WORD_W-1:0]         even_word;
  logic [WORD_W-1:0]         odd_word;
  logic                      weight_we_q;
  logic [ADDR_W-1:0]         weight_addr_q;
  logic [1:0][3:0][15:0]     weight_word;
  logic                      rcp_valid;
  logic [15:0]               rcp_value;
  logic [TAG_W-1:0]          rcp_tag;
  logic                      rcp_we_q;
  logic [ADDR_W-1:0]         rcp_addr_q;
  logic [1:0][3:0][15:0]     rcp_word;

  // configuration beats
  logic [15:0] cfg_word_q;
  logic        done_q;

  // Grid beats

  // Take any beat when idle, and inside a frame when the last cycle wanted
  // one. Registers here load only in enabled cycles, so the state logic uses
  // the pop without the stall, which keeps the stall off the starvation path.
  assign take = head_valid & (want_q | ~frame_active);
  assign pop = take & ~stall;
  assign pop_grid = take & ~head_user;

  // Step one node into the front pipeline, real or virtual
  assign real_row = (intake_r[4:1] != VIRTUAL_ROW[4:1]);
  assign virtual_step = (intake_r == VIRTUAL_ROW) | ((intake_r == LAST_STEP_ROW) & (intake_x == '0));
  assign step = front_en & (real_row ? ((beat_count != '0) | pop_grid) : virtual_step);
  assign consume = step & real_row;
  assign node_in = (beat_count != '0) ? beat_data[15:0] : head_data[15:0];

  // Predict the pop of the next enabled cycle
  assign count_after = pop_grid ? (consume ? 3'd3 : 3'd4) : (beat_count - {2'b00, consume});
  assign open_after = (frame_active | take) & (pop_grid ? (grid_popped != 9'(GRID_BEATS - 1)) : (grid_popped != 9'(GRID_BEATS)));
  assign want_d = open_after & (count_after == '0);
  // Starvation before the pin register's beat is counted. A stall holds
  // want_q, so only an empty buffer starves; otherwise a beat popped now
  // must be a configuration beat for the buffer to run dry. refill_due
  // carries the frame and beat-count part from the previous cycle, which
  // keeps the setup unit's level and node logic out of the stall path.
  assign starve_early = stall ? (want_q & head_empty)
                              : (refill_due & ((head_empty & frame_active) | (head_single & head_user & (want_q | ~frame_active))));

  // Find the next frame counters for the look-ahead
  assign grid_popped_next = grid_popped + {8'd0, pop_grid};
  assign intake_r_next = (step && intake_x == LAST_X) ? intake_r + 5'd1 : intake_r;

  always_ff @(posedge control_clk) begin
    if (rst || frame_end) begin
      frame_active <= 1'b0;
      grid_popped <= '0;
      want_q <= 1'b0;
      beat_count <= '0;
      intake_x <= '0;
      intake_r <= '0;
    end else begin
      frame_active <= frame_active | take;
      grid_popped <= grid_popped_next;
      want_q <= want_d;
      beat_count <= count_after;
      if (step) begin
        intake_x <= (intake_x == LAST_X) ? '0 : intake_x + 6'd1;
      end
      intake_r <= intake_r_next;
    end
  end

  // Hold the rest of the beat
  always_ff @(posedge control_clk) begin
    if (pop_grid) begin
      beat_data <= consume ? {16'd0, head_data[63:16]} : head_data;
    end else if (consume) begin
      beat_data <= {16'd0, beat_data[63:16]};
    end
  end

  // Register configuration data for the register map
  always_ff @(posedge control_clk) begin
    cfg_word_q <= head_data[15:0];
  end

  assign cfg_data = cfg_word_q;

  // Level-0 weights

  assign front_en = (level == 2'd0) & ~finished;

  always_ff @(posedge front_clk) begin
    node_cur <= node_in;
  end

  always_ff @(posedge front_clk) begin
    if (rst) begin
      front_valid <= '0;
    end else begin
      front_valid <= {front_valid[4:0], step};
    end
  end

  // Keep one grid row and one step of luminance
  ltm_row_buffer #(
    .LENGTH (GRID_W + 1),
    .WIDTH  (NODE_W)
  ) u_node_row (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (~rst & ~stall & front_en & front_valid[0]),
    .data_in (node_cur),
    .taps    (node_taps)
  );

  // East edge of the row above, and the edge between it and this row
  ltm_edge_weight u_east_weight (
    .clk            (front_clk),
    .first          (node_taps[GRID_W-1]),
    .second         (node_taps[GRID_W]),
    .gradient_table (gradient_table),
    .strength       (strength),
    .gradient_shift (gradient_shift),
    .weight         (east_weight)
  );

  ltm_edge_weight u_south_weight (
    .clk            (front_clk),
    .first          (node_cur),
    .second         (node_taps[GRID_W-1]),
    .gradient_table (gradient_table),
    .strength       (strength),
    .gradient_shift (gradient_shift),
    .weight         (south_weight)
  );

  // Delay south weights by one step and keep a row of them for the north
  ltm_row_buffer #(
    .LENGTH (GRID_W + 1),
    .WIDTH  (WEIGHT_W)
  ) u_south_row (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (~rst & ~stall & front_en & front_valid[5]),
    .data_in (south_weight),
    .taps    (south_taps)
  );

  // Node stage

  // Select the node of this cycle
  always_comb begin
    x = node_x;
    y = node_y[4:0];
    last_x = LAST_X;
    last_y = 5'(GRID_H - 1);
    data_term = 13'd64;
    level_base = 8'd0;
    row_offset = {node_y[4:0], 2'b00} + {3'b000, node_y[4:0]};
    raw_east = east_weight;
    raw_south = south_taps[0];
    raw_north = south_taps[GRID_W];
    coarse_partial = east1_taps[19];
    case (level)
      2'd1: begin
        x = {1'b0, coarse_x};
        y = {1'b0, row1};
        last_x = 6'd19;
        last_y = 5'd14;
        data_term = 13'd256;
        level_base = 8'd150;
        row_offset = {3'b000, row1, 1'b0} + {4'b0000, row1};
        raw_east = east1_taps[19];
        raw_south = south1_taps[19][15:8];
        raw_north = south1_taps[19][7:0];
        coarse_partial = east2_taps[9];
      end
      2'd2: begin
        x = {1'b0, coarse_x};
        y = {2'b00, row2};
        last_x = 6'd9;
        last_y = 5'd7;
        data_term = 13'd1024;
        level_base = 8'd195;
        row_offset = {4'b0000, row2, 1'b0};
        raw_east = east2_taps[9];
        raw_south = south2_taps[9][15:8];
        raw_north = south2_taps[9][7:0];
        coarse_partial = east3_taps[4];
      end
      2'd3: begin
        x = {1'b0, coarse_x};
        y = {3'b000, row3};
        last_x = 6'd4;
        last_y = 5'd3;
        data_term = 13'd4096;
        level_base = 8'd211;
        row_offset = {6'd0, row3};
        raw_east = east3_taps[4];
        raw_south = south3_taps[4][15:8];
        raw_north = south3_taps[4][7:0];
        coarse_partial = east3_taps[4];
      end
      default: begin
      end
    endcase
  end

  assign node_valid = (level == 2'd0) ? (front_en & front_valid[5] & ~node_y[5]) : 1'b1;
  assign row_end = (x == last_x);

  // Zero the edges that leave the level
  assign east = row_end ? '0 : raw_east;
  assign west = (x == '0) ? '0 : west_q;
  assign south = (y == last_y) ? '0 : raw_south;
  assign north = (y == '0) ? '0 : raw_north;

  // Register the node's weights and sum the diagonal in the next stage
  always_ff @(posedge control_clk) begin
    if (rst) begin
      node_valid_q <= 1'b0;
    end else begin
      node_valid_q <= node_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    node_term_q <= data_term;
    node_weights_q <= {east, west, south, north};
    node_tag_q <= {word_addr, color, slot, word_last};
  end

  assign divisor = node_term_q + {5'd0, node_weights_q[31:24]} + {5'd0, node_weights_q[23:16]}
                 + {5'd0, node_weights_q[15:8]} + {5'd0, node_weights_q[7:0]};

  always_ff @(posedge control_clk) begin
    if (node_valid) begin
      west_q <= east;
      south_pair_q <= south;
    end
  end

  // Average fine edges into the next level, rounding down. The row end
  // selects after the add, which keeps the level decode off the carry chain.
  assign east_full = {1'b0, coarse_partial} + {1'b0, raw_east};
  assign east_sum = row_end ? {1'b0, coarse_partial} : east_full;
  assign south_sum = {1'b0, south_pair_q} + {1'b0, south};
  assign east_push = y[0] ? east_sum[8:1] : east;
  assign south_push = south_sum[8:1];

  // Shift each coarse row when the finer level pushes or its own row reads
  always_comb begin
    coarse_node = '0;
    coarse_node[level] = node_valid;
  end

  assign east_shift = {coarse_node[2:0] & {3{x[0]}}, 1'b0} | coarse_node;
  assign south_shift = {coarse_node[2:0] & {3{x[0] & y[0]}}, 1'b0} | coarse_node;

  ltm_row_buffer #(.LENGTH (20), .WIDTH (WEIGHT_W)) u_east1_row (
    .clk (clk), .scan_en (scan_en), .shift (~rst & ~stall & east_shift[1]),
    .data_in (east_push), .taps (east1_taps)
  );
  ltm_row_buffer #(.LENGTH (10), .WIDTH (WEIGHT_W)) u_east2_row (
    .clk (clk), .scan_en (scan_en), .shift (~rst & ~stall & east_shift[2]),
    .data_in (east_push), .taps (east2_taps)
  );
  ltm_row_buffer #(.LENGTH (5), .WIDTH (WEIGHT_W)) u_east3_row (
    .clk (clk), .scan_en (scan_en), .shift (~rst & ~stall & east_shift[3]),
    .data_in (east_push), .taps (east3_taps)
  );

  // Each south row keeps the current coarse row, which turns over while its
  // own row is read, and the row above it
  ltm_row_buffer #(.LENGTH (20), .WIDTH (2 * WEIGHT_W)) u_south1_row (
    .clk (clk), .scan_en (scan_en), .shift (~rst & ~stall & south_shift[1]),
    .data_in ({coarse_node[1] ? south1_taps[19][15:8] : south_push, south1_taps[19][15:8]}),
    .taps (south1_taps)
  );
  ltm_row_buffer #(.LENGTH (10), .WIDTH (2 * WEIGHT_W)) u_south2_row (
    .clk (clk), .scan_en (scan_en), .shift (~rst & ~stall & south_shift[2]),
    .data_in ({coarse_node[2] ? south2_taps[9][15:8] : south_push, south2_taps[9][15:8]}),
    .taps (south2_taps)
  );
  ltm_row_buffer #(.LENGTH (5), .WIDTH (2 * WEIGHT_W)) u_south3_row (
    .clk (clk), .scan_en (scan_en), .shift (~rst & ~stall & south_shift[3]),
    .data_in ({coarse_node[3] ? south3_taps[4][15:8] : south_push, south3_taps[4][15:8]}),
    .taps (south3_taps)
  );

  // Advance the node counters and pick the next level. A coarse row runs as
  // soon as the finer row that completes it is done, while the level-0 front
  // waits, so each coarse level holds only one row.
  assign frame_end = rcp_we_q & (rcp_addr_q == FINAL_ADDR);

  always_comb begin
    level_next = level;
    finished_next = finished;
    if (level == 2'd0 && node_valid && row_end && node_y[0]) begin
      level_next = 2'd1;
    end
    if (level == 2'd1 && row_end) begin
      level_next = (row1[0] || row1 == 4'd14) ? 2'd2 : 2'd0;
    end
    if (level == 2'd2 && row_end) begin
      level_next = row2[0] ? 2'd3 : 2'd0;
    end
    if (level == 2'd3 && row_end) begin
      level_next = 2'd0;
      finished_next = (row3 == 2'd3);
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst || frame_end) begin
      level <= 2'd0;
      finished <= 1'b0;
      node_x <= LAST_X;
      node_y <= FIRST_NODE_Y;
      coarse_x <= '0;
      row1 <= '0;
      row2 <= '0;
      row3 <= '0;
    end else begin
      level <= level_next;
      finished <= finished_next;
      if (level == 2'd0) begin
        if (front_en && front_valid[5]) begin
          node_x <= (node_x == LAST_X) ? '0 : node_x + 6'd1;
          node_y <= (node_x == LAST_X) ? node_y + 6'd1 : node_y;
        end
      end else begin
        coarse_x <= row_end ? '0 : coarse_x + 5'd1;
      end
      if (level == 2'd1 && row_end) begin
        row1 <= row1 + 4'd1;
      end
      if (level == 2'd2 && row_end) begin
        row2 <= row2 + 3'd1;
      end
      if (level == 2'd3 && row_end) begin
        row3 <= row3 + 2'd1;
      end
    end
  end

  // Decide a cycle ahead whether the beat buffer runs dry with the frame
  // still open: no beat left, or one that a real level-0 step takes.
  always_ff @(posedge control_clk) begin
    if (rst || frame_end) begin
      refill_due <= 1'b1;
    end else begin
      refill_due <= (grid_popped_next != 9'(GRID_BEATS))
                    & ((count_after == 3'd0)
                       | ((count_after == 3'd1) & (level_next == 2'd0) & ~finished_next & (intake_r_next[4:1] != VIRTUAL_ROW[4:1])));
    end
  end

  // Place the node in its word
  assign color = x[0] ^ y[0];
  assign slot = x[2:1];
  assign word_last = (x[2:0] == 3'd7) | row_end;
  assign word_addr = level_base + row_offset + {5'd0, x[5:3]};

  // Memory words

  // Level-0 luminance words come straight from the row buffer taps
  always_ff @(posedge control_clk) begin
    if (rst) begin
      node_we_q <= 1'b0;
    end else begin
      node_we_q <= consume & (intake_x[2:0] == 3'd7);
    end
  end

  always_ff @(posedge control_clk) begin
    node_addr_q <= {intake_r, 2'b00} + {3'b000, intake_r} + {5'd0, intake_x[5:3]};
    node_row_odd_q <= intake_r[0];
  end

  assign even_word = {node_taps[0], node_taps[2], node_taps[4], node_taps[6]};
  assign odd_word = {node_cur, node_taps[1], node_taps[3], node_taps[5]};

  // Collect east and south weights per word, clearing after each write
  for (genvar c = 0; c < 2; c++) begin : g_weight_color
    for (genvar i = 0; i < 4; i++) begin : g_weight_slot
      always_ff @(posedge control_clk) begin
        if (node_valid && color == c[0] && slot == i[1:0]) begin
          weight_word[c][i] <= {south, east};
        end else if (weight_we_q) begin
          weight_word[c][i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      weight_we_q <= 1'b0;
    end else begin
      weight_we_q <= node_valid & word_last;
    end
  end

  always_ff @(posedge control_clk) begin
    weight_addr_q <= word_addr;
  end

  // Reciprocal of the diagonal
  ltm_reciprocal #(
    .TAG_W (TAG_W)
  ) u_reciprocal (
    .clk          (control_clk),
    .rst          (rst),
    .in_valid     (node_valid_q),
    .in_divisor   (divisor),
    .in_tag       (node_tag_q),
    .out_valid    (rcp_valid),
    .out_quotient (rcp_value),
    .out_tag      (rcp_tag)
  );

  // Collect reciprocals per word, clearing after each write
  for (genvar c = 0; c < 2; c++) begin : g_rcp_color
    for (genvar i = 0; i < 4; i++) begin : g_rcp_slot
      always_ff @(posedge control_clk) begin
        if (rcp_valid && rcp_tag[3] == c[0] && rcp_tag[2:1] == i[1:0]) begin
          rcp_word[c][i] <= rcp_value;
        end else if (rcp_we_q) begin
          rcp_word[c][i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      rcp_we_q <= 1'b0;
    end else begin
      rcp_we_q <= rcp_valid & rcp_tag[0];
    end
  end

  always_ff @(posedge control_clk) begin
    rcp_addr_q <= rcp_tag[TAG_W-1:4];
  end

  // Drive the macro ports: red and black words share an address
  assign mem_we[0] = node_we_q & ~stall;
  assign mem_we[1] = node_we_q & ~stall;
  assign mem_we[2] = node_we_q & ~stall;
  assign mem_we[3] = node_we_q & ~stall;
  assign mem_we[4] = rcp_we_q & ~stall;
  assign mem_we[5] = rcp_we_q & ~stall;
  assign mem_we[6] = weight_we_q & ~stall;
  assign mem_we[7] = weight_we_q & ~stall;

  assign mem_addr[0] = node_addr_q;
  assign mem_addr[1] = node_addr_q;
  assign mem_addr[2] = node_addr_q;
  assign mem_addr[3] = node_addr_q;
  assign mem_addr[4] = rcp_addr_q;
  assign mem_addr[5] = rcp_addr_q;
  assign mem_addr[6] = weight_addr_q;
  assign mem_addr[7] = weight_addr_q;

  assign mem_wdata[0] = node_row_odd_q ? odd_word : even_word;
  assign mem_wdata[1] = node_row_odd_q ? even_word : odd_word;
  assign mem_wdata[2] = node_row_odd_q ? odd_word : even_word;
  assign mem_wdata[3] = node_row_odd_q ? even_word : odd_word;
  assign mem_wdata[4] = rcp_word[0];
  assign mem_wdata[5] = rcp_word[1];
  assign mem_wdata[6] = weight_word[0];
  assign mem_wdata[7] = weight_word[1];

  // Signal the end of setup after the last word is written
  always_ff @(posedge control_clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= frame_end;
    end
  end

  assign done = done_q & ~stall;

endmodule
