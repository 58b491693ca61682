// Solver sequencer

module ltm_sequencer
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // stall terms and register
  input  logic                        grid_starve,
  input  logic                        pix_starve,
  input  logic                        gain_block,
  output logic                        stall,

  // setup
  input  logic                        setup_done,
  output logic                        grid_rearm,
  input  logic [7:0]                  setup_mem_we,
  input  logic [7:0][ADDR_W-1:0]      setup_mem_addr,
  input  logic [7:0][WORD_W-1:0]      setup_mem_wdata,

  // solver macros
  output logic [7:0]                  mem_req,
  output logic [7:0]                  mem_we,
  output logic [7:0][ADDR_W-1:0]      mem_addr,
  output logic [7:0][WORD_W-1:0]      mem_wdata,
  input  logic [7:0][WORD_W-1:0]      mem_rdata,

  // base swap
  output logic                        pix_hold,
  input  logic                        pix_quiet,
  input  logic                        curve_idle,
  output logic                        copy_active,
  input  logic                        copy_done,
  output logic                        copy_valid,
  output logic [4:0]                  copy_row,
  output logic [2:0]                  copy_word,
  output logic                        swap_next,
  output logic                        solve_done,

  // lanes, read-data stage
  output logic [LANES-1:0][NODE_W-1:0] lane_rhs,
  output logic [LANES-1:0][NODE_W-1:0] lane_aux,
  output logic [LANES-1:0][NODE_W-1:0] lane_weight,

  // windows, read-data stage
  output logic                        window_hold,
  output logic [1:0][WORD_W-1:0]      window_solution,
  output logic [1:0][WORD_W-1:0]      window_weight,

  // windows, window stage
  output logic [1:0]                  window_level,
  output logic [1:0]                  window_push,
  output logic                        window_zero,
  output logic                        window_correct,
  output logic [3:0]                  window_pad,
  output logic [3:0][20:0]            window_delta,
  output logic [1:0]                  window_select,
  output logic [2:0]                  window_word,
  output logic                        window_parity,
  output logic                        window_first_row,
  output logic                        window_last_row,
  output logic                        window_half,

  // lanes, later stages
  output logic [1:0]                  product_level,
  output logic                        multiply_residual,
  output logic                        final_residual,
  output logic                        round_residual,
  input  logic [LANES-1:0][NODE_W-1:0] lane_result
);

  localparam logic [1:0] UPDATE = 2'd0;
  localparam logic [1:0] RESIDUAL = 2'd1;
  localparam logic [1:0] FETCH = 2'd3;

  // With two lanes a word takes two cycles: the first half reads the
  // macros and takes slots 0 and 1, the second takes slots 2 and 3.
  localparam bit SPLIT = LANES == 2;

  localparam int SOLUTION_DEPTH = 4;
  localparam int RHS_DEPTH = 2;

  // stall register, outside the stall
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= grid_starve | pix_starve | gain_block;
    end
  end

  logic gclk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // frame phase
  typedef enum logic [2:0] {
    IDLE,
    SOLVE,
    WAIT,
    COPY,
    SWAP
  } phase_t;

  phase_t phase;

  // One word of a half-row pass on its way down the pipeline
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [1:0] kind;
    logic       color;
    logic [1:0] level;
    logic [4:0] row;
    logic [2:0] word;
    logic [7:0] address;
    logic       first_row;
    logic       last_row;
    logic       load_valid;
    logic       load_color;
    logic [4:0] load_row;
    logic [7:0] load_address;
    logic       load_zero;
    logic       load_correct;
  } operation_t;

  // stages: address, macro, read data, window, product, sum, two
  // multiply stages, round, result
  operation_t op_address;
  operation_t op_macro;
  operation_t op_read;
  operation_t op_window;
  operation_t op_product;
  operation_t op_sum;
  operation_t op_multiply;
  operation_t op_final;
  operation_t op_round;
  operation_t op_result;

  // solution reads of one word
  function automatic logic reads_solution(input operation_t op, input logic color);
    reads_solution = op.valid && !op.half
                     && (op.kind == FETCH
                         || (op.kind == RESIDUAL && op.color == color)
                         || (op.load_valid && op.load_color == color));
  endfunction

  function automatic logic [7:0] solution_address(input operation_t op, input logic color);
    solution_address = (op.kind == RESIDUAL && op.color == color) ? op.address : op.load_address;
  endfunction

  function automatic logic reads_rhs(input operation_t op, input logic color);
    reads_rhs = op.valid && !op.half && (op.kind == UPDATE || op.kind == RESIDUAL) && op.color == color;
  endfunction

  // the half of a word that completes it
  function automatic logic completes(input operation_t op);
    completes = op.valid && (!SPLIT || op.half);
  endfunction

  function automatic logic writes_solution(input operation_t op, input logic color, input logic [7:0] address);
    writes_solution = op.valid && op.kind == UPDATE && op.color == color && op.address == address;
  endfunction

  // schedule
  logic       schedule_start;
  logic       schedule_take;
  logic       schedule_finished;
  logic       command_valid;
  logic [1:0] command_kind;
  logic       command_color;
  logic [1:0] command_level;
  logic [4:0] command_row;
  logic [2:0] command_words;
  logic [7:0] command_base;
  logic       command_first_row;
  logic       command_last_row;
  logic       command_sweep_start;
  logic       command_load_valid;
  logic       command_load_color;
  logic [4:0] command_load_row;
  logic [7:0] command_load_base;
  logic       command_load_zero;
  logic       command_load_correct;

  assign schedule_start = phase == IDLE && setup_done;

  ltm_schedule u_schedule (
    .clk                 (gclk),
    .rst                 (rst),
    .start               (schedule_start),
    .take                (schedule_take),
    .finished            (schedule_finished),
    .command_valid       (command_valid),
    .command_kind        (command_kind),
    .command_color       (command_color),
    .command_level       (command_level),
    .command_row         (command_row),
    .command_words       (command_words),
    .command_base        (command_base),
    .command_first_row   (command_first_row),
    .command_last_row    (command_last_row),
    .command_sweep_start (command_sweep_start),
    .load_valid          (command_load_valid),
    .load_color          (command_load_color),
    .load_row            (command_load_row),
    .load_base           (command_load_base),
    .load_zero           (command_load_zero),
    .load_correct        (command_load_correct)
  );

  // write queues and restriction
  logic [1:0]                 solution_retire;
  logic [1:0][7:0]            solution_retire_address;
  logic [1:0][63:0]           solution_retire_data;
  logic [1:0][$clog2(SOLUTION_DEPTH+1)-1:0] solution_count;
  logic [1:0][SOLUTION_DEPTH-1:0]        solution_select;
  logic [1:0][SOLUTION_DEPTH-1:0][63:0]  solution_entries;
  logic [1:0]                 rhs_retire;
  logic [1:0][7:0]            rhs_retire_address;
  logic [1:0][63:0]           rhs_retire_data;
  logic [1:0][$clog2(RHS_DEPTH+1)-1:0]      rhs_count;
  logic [1:0][RHS_DEPTH-1:0]             rhs_select;
  logic [1:0][RHS_DEPTH-1:0][63:0]       rhs_entries;
  logic                       restrict_complete;
  logic                       restrict_push;
  logic [7:0]                 restrict_address;
  logic [1:0][63:0]           restrict_data;
  logic                       restrict_row_done;

  // issue stage
  logic [2:0]  word;
  logic        last_word;
  operation_t  candidate;
  logic [1:0]  candidate_solution;
  logic [1:0]  candidate_rhs;
  logic        hazard;
  logic        room;
  logic        rhs_ready;
  logic        fetch_gap;
  logic        issue;
  logic        restrict_valid;
  logic [1:0]  restrict_level;
  logic [3:0]  rows_done;

  always_comb begin
    candidate.valid = command_valid;
    candidate.half = 1'b0;
    candidate.kind = command_kind;
    candidate.color = command_color;
    candidate.level = command_level;
    candidate.row = command_row;
    candidate.word = word;
    candidate.address = command_base + 8'(word);
    candidate.first_row = command_first_row;
    candidate.last_row = command_last_row;
    candidate.load_valid = command_load_valid;
    candidate.load_color = command_load_color;
    candidate.load_row = command_load_row;
    candidate.load_address = command_load_base + 8'(word);
    candidate.load_zero = command_load_zero;
    candidate.load_correct = command_load_correct;
    last_word = word == command_words - 3'd1;
  end

  // Hold a word whose solution read would meet a write still short of the
  // result register when the read data is taken.
  always_comb begin
    hazard = 1'b0;
    for (int c = 0; c < 2; c++) begin
      logic [7:0] address;
      candidate_solution[c] = reads_solution(candidate, 1'(c));
      candidate_rhs[c] = reads_rhs(candidate, 1'(c));
      address = solution_address(candidate, 1'(c));
      if (candidate_solution[c]
          && (writes_solution(op_address, 1'(c), address)
              || writes_solution(op_macro, 1'(c), address)
              || writes_solution(op_read, 1'(c), address)
              || writes_solution(op_window, 1'(c), address)
              || writes_solution(op_product, 1'(c), address)
              || writes_solution(op_sum, 1'(c), address))) begin
        hazard = 1'b1;
      end
    end
  end

  // Hold a read of a macro whose queue could overflow while the read keeps
  // the port; the bubble lets the queue retire.
  always_comb begin
    room = 1'b1;
    for (int c = 0; c < 2; c++) begin
      logic [3:0] solution_load;
      logic [3:0] rhs_load;
      solution_load = 4'(solution_count[c])
                      + 4'(completes(op_result) && op_result.kind == UPDATE && op_result.color == 1'(c))
                      + 4'(completes(op_round) && op_round.kind == UPDATE && op_round.color == 1'(c));
      rhs_load = 4'(rhs_count[c]) + 4'(restrict_push) + 4'(restrict_complete);
      if (candidate_solution[c] && solution_load > 4'(SOLUTION_DEPTH)) begin
        room = 1'b0;
      end
      if (candidate_rhs[c] && rhs_load > 4'(RHS_DEPTH)) begin
        room = 1'b0;
      end
    end
  end

  // A coarse right-hand-side row is read only after restriction wrote it.
  assign rhs_ready = !(candidate_rhs != 2'b00 && restrict_valid && command_level == restrict_level
                       && {1'b0, rows_done} <= command_row);

  // A coarse row fetched in the previous cycle reaches the buffer one
  // cycle after the prolongation of the next word reads it.
  assign fetch_gap = op_address.valid && op_address.kind == FETCH && op_address.level == 2'd2
                     && command_load_correct && command_kind != FETCH;

  // The second half of a split word follows its first unconditionally,
  // since it reads nothing.
  logic second_half;

  assign issue = phase == SOLVE && command_valid
                 && (second_half || (!hazard && room && rhs_ready && !fetch_gap));
  assign schedule_take = issue && last_word && (!SPLIT || second_half);

  always_ff @(posedge gclk) begin
    if (rst || !SPLIT) begin
      second_half <= 1'b0;
    end else if (issue) begin
      second_half <= !second_half;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || phase != SOLVE) begin
      word <= 3'd0;
    end else if (issue && (!SPLIT || second_half)) begin
      word <= last_word ? 3'd0 : word + 3'd1;
    end
  end

  // restriction target and finished coarse rows
  always_ff @(posedge gclk) begin
    if (rst) begin
      restrict_valid <= 1'b0;
      restrict_level <= 2'd0;
      rows_done <= 4'd0;
    end else if (issue && command_kind == RESIDUAL && !command_color && command_row == 5'd0
                 && word == 3'd0 && !second_half) begin
      restrict_valid <= 1'b1;
      restrict_level <= command_level + 2'd1;
      rows_done <= 4'd0;
    end else if (restrict_row_done) begin
      rows_done <= rows_done + 4'd1;
    end
  end

  // operand pipeline
  operation_t issued;

  always_comb begin
    issued = candidate;
    issued.valid = issue;
    issued.half = second_half;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      op_address.valid <= 1'b0;
      op_macro.valid <= 1'b0;
      op_read.valid <= 1'b0;
      op_window.valid <= 1'b0;
      op_product.valid <= 1'b0;
      op_sum.valid <= 1'b0;
      op_multiply.valid <= 1'b0;
      op_final.valid <= 1'b0;
      op_round.valid <= 1'b0;
      op_result.valid <= 1'b0;
    end else begin
      op_address <= issued;
      op_macro <= op_address;
      op_read <= op_macro;
      op_window <= op_read;
      op_product <= op_window;
      op_sum <= op_product;
      op_multiply <= op_sum;
      op_final <= op_multiply;
      op_round <= op_final;
      op_result <= op_round;
    end
  end

  // Gather the four results of a word, padding slots zero. With two lanes
  // the first half's results wait one cycle for the second.
  logic [3:0][15:0] result_slots;

  if (SPLIT) begin : g_split_result
    logic [1:0][15:0] first_results;

    always_ff @(posedge gclk) begin
      first_results <= lane_result;
    end

    assign result_slots = {lane_result, first_results};
  end else begin : g_full_result
    assign result_slots = lane_result;
  end

  // Mark the slots of the word entering the result register that lie
  // inside the level; the others are written as zero.
  logic [3:0] round_inside;
  logic [3:0] result_inside;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [5:0] node;
      logic [5:0] width;
      node = {op_round.word, 3'(2 * i)} + 6'(op_round.row[0] ^ op_round.color);
      case (op_round.level)
        2'd0: width = 6'd40;
        2'd1: width = 6'd20;
        2'd2: width = 6'd10;
        default: width = 6'd5;
      endcase
      round_inside[i] = node < width;
    end
  end

  always_ff @(posedge gclk) begin
    result_inside <= round_inside;
  end

  logic [3:0][15:0] result_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      result_word[i] = result_inside[i] ? result_slots[i] : 16'd0;
    end
  end

  // macro ports of the address stage
  logic [1:0]       address_solution;
  logic [1:0][7:0]  address_solution_address;
  logic [1:0]       address_rhs;
  logic [1:0]       address_rcp;
  logic [1:0]       address_weight_own;
  logic [1:0]       address_weight_load;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      address_solution[c] = reads_solution(op_address, 1'(c));
      address_solution_address[c] = solution_address(op_address, 1'(c));
      address_rhs[c] = reads_rhs(op_address, 1'(c));
      address_rcp[c] = op_address.valid && !op_address.half && op_address.kind == UPDATE
                       && op_address.color == 1'(c);
      address_weight_own[c] = reads_rhs(op_address, 1'(c));
      address_weight_load[c] = op_address.valid && !op_address.half && op_address.kind != FETCH
                               && op_address.load_valid
                               && op_address.load_color == 1'(c);
    end
  end

  ltm_write_queue #(.DEPTH(SOLUTION_DEPTH)) u_queue_red_sol (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .scan_en        (scan_en),
    .push           (completes(op_result) && op_result.kind == UPDATE && !op_result.color),
    .push_address   (op_result.address),
    .push_data      (result_word),
    .busy           (address_solution[0] || phase != SOLVE),
    .retire         (solution_retire[0]),
    .retire_address (solution_retire_address[0]),
    .retire_data    (solution_retire_data[0]),
    .count          (solution_count[0]),
    .lookup_address (solution_address(op_macro, 1'b0)),
    .lookup_select  (solution_select[0]),
    .entry_data     (solution_entries[0])
  );

  ltm_write_queue #(.DEPTH(SOLUTION_DEPTH)) u_queue_black_sol (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .scan_en        (scan_en),
    .push           (completes(op_result) && op_result.kind == UPDATE && op_result.color),
    .push_address   (op_result.address),
    .push_data      (result_word),
    .busy           (address_solution[1] || phase != SOLVE),
    .retire         (solution_retire[1]),
    .retire_address (solution_retire_address[1]),
    .retire_data    (solution_retire_data[1]),
    .count          (solution_count[1]),
    .lookup_address (solution_address(op_macro, 1'b1)),
    .lookup_select  (solution_select[1]),
    .entry_data     (solution_entries[1])
  );

  ltm_write_queue #(.DEPTH(RHS_DEPTH)) u_queue_red_rhs (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .scan_en        (scan_en),
    .push           (restrict_push),
    .push_address   (restrict_address),
    .push_data      (restrict_data[0]),
    .busy           (address_rhs[0] || phase != SOLVE),
    .retire         (rhs_retire[0]),
    .retire_address (rhs_retire_address[0]),
    .retire_data    (rhs_retire_data[0]),
    .count          (rhs_count[0]),
    .lookup_address (op_macro.address),
    .lookup_select  (rhs_select[0]),
    .entry_data     (rhs_entries[0])
  );

  ltm_write_queue #(.DEPTH(RHS_DEPTH)) u_queue_black_rhs (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .scan_en        (scan_en),
    .push           (restrict_push),
    .push_address   (restrict_address),
    .push_data      (restrict_data[1]),
    .busy           (address_rhs[1] || phase != SOLVE),
    .retire         (rhs_retire[1]),
    .retire_address (rhs_retire_address[1]),
    .retire_data    (rhs_retire_data[1]),
    .count          (rhs_count[1]),
    .lookup_address (op_macro.address),
    .lookup_select  (rhs_select[1]),
    .entry_data     (rhs_entries[1])
  );

  ltm_restrict u_restrict (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .add          (completes(op_round) && op_round.kind == RESIDUAL),
    .level        (op_round.level),
    .color        (op_round.color),
    .row          (op_round.row),
    .word         (op_round.word),
    .residual     (result_word),
    .complete     (restrict_complete),
    .push         (restrict_push),
    .push_address (restrict_address),
    .push_red     (restrict_data[0]),
    .push_black   (restrict_data[1]),
    .row_done     (restrict_row_done)
  );

  // copy counters
  logic       copy_reading;
  logic [3:0] copy_pair;
  logic [2:0] copy_column;
  logic       copy_half;
  logic       copy_last;

  assign copy_last = copy_pair == 4'd14 && copy_column == 3'd4 && copy_half;

  // port registers
  logic [7:0]       port_req;
  logic [3:0]       port_we;
  logic [7:0][7:0]  port_address;
  logic [3:0][63:0] port_wdata;

  always_ff @(posedge gclk) begin
    if (rst) begin
      port_req <= 8'd0;
      port_we <= 4'd0;
    end else if (phase == COPY) begin
      port_req <= {6'd0, copy_reading, copy_reading};
      port_we <= 4'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        port_req[c] <= address_solution[c] || solution_retire[c];
        port_we[c] <= !address_solution[c] && solution_retire[c];
        port_req[2 + c] <= address_rhs[c] || rhs_retire[c];
        port_we[2 + c] <= !address_rhs[c] && rhs_retire[c];
        port_req[4 + c] <= address_rcp[c];
        port_req[6 + c] <= address_weight_own[c] || address_weight_load[c];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 2; c++) begin
      if (phase == COPY) begin
        port_address[c] <= 8'({copy_pair, copy_half, 2'b00}) + 8'({copy_pair, copy_half}) + 8'(copy_column);
      end else if (address_solution[c]) begin
        port_address[c] <= address_solution_address[c];
      end else begin
        port_address[c] <= solution_retire_address[c];
      end
      port_wdata[c] <= solution_retire_data[c];
      port_address[2 + c] <= address_rhs[c] ? op_address.address : rhs_retire_address[c];
      port_wdata[2 + c] <= rhs_retire_data[c];
      port_address[4 + c] <= op_address.address;
      port_address[6 + c] <= address_weight_own[c] ? op_address.address : op_address.load_address;
    end
  end

  // Decode the idle phase a cycle ahead into one register a macro, so that
  // the select of each macro's port multiplexers starts beside them.
  logic [7:0] port_idle;

  always_ff @(posedge gclk) begin
    if (rst) begin
      port_idle <= 8'hff;
    end else if (phase == IDLE) begin
      port_idle <= {8{!setup_done}};
    end else begin
      port_idle <= {8{phase != SOLVE && phase != WAIT && phase != COPY}};
    end
  end

  // Setup writes pass straight through while idle.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (port_idle[m]) begin
        mem_req[m] = setup_mem_we[m] & ~stall;
        mem_we[m] = setup_mem_we[m];
        mem_addr[m] = setup_mem_addr[m];
        mem_wdata[m] = setup_mem_wdata[m];
      end else begin
        mem_req[m] = port_req[m] & ~stall;
        mem_we[m] = (m < 4) ? port_we[m % 4] : 1'b0;
        mem_addr[m] = port_address[m];
        mem_wdata[m] = (m < 4) ? port_wdata[m % 4] : '0;
      end
    end
  end

  // Forward the newest value to a solution or right-hand-side read: the
  // result register, then the queue, then a write in the port register.
  // Decide the source while the read is at the macro and register it as a
  // one-hot select, so that the read-data stage only multiplexes registers.
  logic [1:0][3:0]                next_solution_result;
  logic [1:0][SOLUTION_DEPTH-1:0] next_solution_queue;
  logic [1:0]                     next_solution_port;
  logic [1:0]                     next_solution_memory;
  logic [1:0][RHS_DEPTH-1:0]      next_rhs_queue;
  logic [1:0]                     next_rhs_port;
  logic [1:0]                     next_rhs_memory;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] address;
      logic       result_hit;
      logic       queue_hit;
      logic       port_hit;
      logic       port_write;
      address = solution_address(op_macro, 1'(c));
      result_hit = completes(op_round) && writes_solution(op_round, 1'(c), address);
      queue_hit = solution_select[c] != '0;
      port_write = !rst && phase != COPY && !address_solution[c] && solution_retire[c];
      port_hit = port_write && solution_retire_address[c] == address;
      next_solution_result[c] = result_hit ? round_inside : 4'd0;
      next_solution_queue[c] = result_hit ? '0 : solution_select[c];
      next_solution_port[c] = !result_hit && !queue_hit && port_hit;
      next_solution_memory[c] = !result_hit && !queue_hit && !port_hit;

      queue_hit = rhs_select[c] != '0;
      port_write = !rst && phase != COPY && !address_rhs[c] && rhs_retire[c];
      port_hit = port_write && rhs_retire_address[c] == op_macro.address;
      next_rhs_queue[c] = rhs_select[c];
      next_rhs_port[c] = !queue_hit && port_hit;
      next_rhs_memory[c] = !queue_hit && !port_hit;
    end
  end

  // Register one select set per consumer: the windows and prolongation,
  // and the lanes' own node with the color and pass type folded in.
  logic [1:0][3:0]                solution_result;
  logic [1:0][SOLUTION_DEPTH-1:0] solution_queue;
  logic [1:0]                     solution_port;
  logic [1:0]                     solution_memory;
  logic [3:0]                     aux_result;
  logic [1:0][SOLUTION_DEPTH-1:0] aux_queue;
  logic [1:0]                     aux_port;
  logic [1:0]                     aux_memory;
  logic [1:0]                     aux_reciprocal;
  logic [1:0][RHS_DEPTH-1:0]      rhs_queue;
  logic [1:0]                     rhs_port;
  logic [1:0]                     rhs_memory;
  logic [1:0]                     weight_memory;

  logic macro_residual;

  assign macro_residual = op_macro.kind == RESIDUAL;

  always_ff @(posedge gclk) begin
    solution_result <= next_solution_result;
    solution_queue <= next_solution_queue;
    solution_port <= next_solution_port;
    solution_memory <= next_solution_memory;
    aux_result <= macro_residual ? next_solution_result[op_macro.color] : 4'd0;
    for (int c = 0; c < 2; c++) begin
      aux_queue[c] <= (macro_residual && op_macro.color == 1'(c)) ? next_solution_queue[c] : '0;
      aux_port[c] <= macro_residual && op_macro.color == 1'(c) && next_solution_port[c];
      aux_memory[c] <= macro_residual && op_macro.color == 1'(c) && next_solution_memory[c];
      aux_reciprocal[c] <= !macro_residual && op_macro.color == 1'(c);
      rhs_queue[c] <= (op_macro.color == 1'(c)) ? next_rhs_queue[c] : '0;
      rhs_port[c] <= op_macro.color == 1'(c) && next_rhs_port[c];
      rhs_memory[c] <= op_macro.color == 1'(c) && next_rhs_memory[c];
      weight_memory[c] <= op_macro.color == 1'(c);
    end
  end

  // newest solution word of each color
  logic [1:0][63:0] solution_word;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [63:0] word;
      logic [SOLUTION_DEPTH-1:0] queue_pick;
      logic [3:0] result_pick;
      logic [SOLUTION_DEPTH-1:0][63:0] queue_words;
      queue_pick = solution_queue[c];
      result_pick = solution_result[c];
      queue_words = solution_entries[c];
      word = ({64{solution_port[c]}} & port_wdata[c])
           | ({64{solution_memory[c]}} & mem_rdata[c]);
      for (int e = 0; e < SOLUTION_DEPTH; e++) begin
        word = word | (queue_pick[e] ? queue_words[e] : 64'd0);
      end
      for (int i = 0; i < 4; i++) begin
        word[16 * i +: 16] = word[16 * i +: 16]
                           | (result_pick[i] ? result_slots[i] : 16'd0);
      end
      solution_word[c] = word;
    end
  end

  // own node of each lane
  logic [3:0][15:0] own_rhs;
  logic [3:0][15:0] own_aux;
  logic [3:0][15:0] own_weight;

  always_comb begin
    own_rhs = '0;
    own_aux = '0;
    own_weight = '0;
    for (int c = 0; c < 2; c++) begin
      logic [RHS_DEPTH-1:0] rhs_pick;
      logic [SOLUTION_DEPTH-1:0] aux_pick;
      logic [RHS_DEPTH-1:0][63:0] rhs_words;
      logic [SOLUTION_DEPTH-1:0][63:0] aux_words;
      rhs_pick = rhs_queue[c];
      aux_pick = aux_queue[c];
      rhs_words = rhs_entries[c];
      aux_words = solution_entries[c];
      own_rhs = own_rhs | ({64{rhs_port[c]}} & port_wdata[2 + c]) | ({64{rhs_memory[c]}} & mem_rdata[2 + c]);
      for (int e = 0; e < RHS_DEPTH; e++) begin
        own_rhs = own_rhs | (rhs_pick[e] ? rhs_words[e] : 64'd0);
      end
      own_aux = own_aux | ({64{aux_port[c]}} & port_wdata[c]) | ({64{aux_memory[c]}} & mem_rdata[c])
              | ({64{aux_reciprocal[c]}} & mem_rdata[4 + c]);
      for (int e = 0; e < SOLUTION_DEPTH; e++) begin
        own_aux = own_aux | (aux_pick[e] ? aux_words[e] : 64'd0);
      end
      own_weight = own_weight | ({64{weight_memory[c]}} & mem_rdata[6 + c]);
    end
    for (int i = 0; i < 4; i++) begin
      own_aux[i] = own_aux[i] | ({16{aux_result[i]}} & result_slots[i]);
    end
  end

  if (SPLIT) begin : g_split_own
    logic [3:2][15:0] held_rhs;
    logic [3:2][15:0] held_aux;
    logic [3:2][15:0] held_weight;

    always_ff @(posedge gclk) begin
      held_rhs <= own_rhs[3:2];
      held_aux <= own_aux[3:2];
      held_weight <= own_weight[3:2];
    end

    // Give every operand of every lane its own copy of the half flag, so that
    // each select register sits beside its sixteen multiplexers.
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic half_rhs;
      logic half_aux;
      logic half_weight;

      always_ff @(posedge gclk) begin
        half_rhs <= op_macro.half;
        half_aux <= op_macro.half;
        half_weight <= op_macro.half;
      end

      assign lane_rhs[lane] = half_rhs ? held_rhs[2 + lane] : own_rhs[lane];
      assign lane_aux[lane] = half_aux ? held_aux[2 + lane] : own_aux[lane];
      assign lane_weight[lane] = half_weight ? held_weight[2 + lane] : own_weight[lane];
    end
  end else begin : g_full_own
    assign lane_rhs = own_rhs;
    assign lane_aux = own_aux;
    assign lane_weight = own_weight;
  end

  // window loads
  assign window_hold = op_macro.half;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      window_solution[c] = solution_word[c];
      window_weight[c] = mem_rdata[6 + c];
    end
  end

  // coarse error for the correction
  ltm_prolong u_prolong (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .scan_en     (scan_en),
    .fetch       (op_macro.valid && !op_macro.half && op_macro.kind == FETCH),
    .fetch_odd   (op_macro.load_row[0]),
    .fetch_word  (op_macro.word[1:0]),
    .fetch_red   (solution_word[0]),
    .fetch_black (solution_word[1]),
    .level       (op_address.level),
    .row         (op_address.load_row),
    .word        (op_address.word),
    .delta       (window_delta)
  );

  // Send the window flags from the read-data stage; each window registers them.
  assign window_half = op_window.half;

  always_comb begin
    window_level = op_read.level;
    window_zero = !op_read.load_valid || op_read.load_zero;
    window_correct = op_read.load_correct;
    window_word = op_read.word;
    window_parity = op_read.row[0] ^ op_read.color;
    window_first_row = op_read.first_row;
    window_last_row = op_read.last_row;
    for (int c = 0; c < 2; c++) begin
      window_push[c] = completes(op_read) && op_read.kind != FETCH && op_read.load_color == 1'(c);
      window_select[c] = op_read.valid && (op_read.kind == UPDATE || op_read.kind == RESIDUAL)
                         && op_read.load_color == 1'(c);
    end
    for (int i = 0; i < 4; i++) begin
      logic [5:0] node;
      logic [5:0] width;
      node = {op_read.word, 3'(2 * i)} + 6'(op_read.load_row[0] ^ op_read.load_color);
      case (op_read.level)
        2'd0: width = 6'd40;
        2'd1: width = 6'd20;
        2'd2: width = 6'd10;
        default: width = 6'd5;
      endcase
      window_pad[i] = node >= width;
    end
  end

  // Send each pass flag one stage ahead; every lane registers its own copy.
  assign product_level = op_window.level;
  assign multiply_residual = op_product.kind == RESIDUAL;
  assign final_residual = op_multiply.kind == RESIDUAL;
  assign round_residual = op_final.kind == RESIDUAL;

  // solve drained
  logic drained;

  assign drained = schedule_finished && !command_valid
                   && !op_address.valid && !op_macro.valid && !op_read.valid && !op_window.valid
                   && !op_product.valid && !op_sum.valid && !op_multiply.valid && !op_final.valid
                   && !op_round.valid && !op_result.valid && !restrict_push
                   && solution_count == '0 && rhs_count == '0;

  // frame phase and base copy
  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= IDLE;
      pix_hold <= 1'b1;
      copy_reading <= 1'b0;
      copy_pair <= 4'd0;
      copy_column <= 3'd0;
      copy_half <= 1'b0;
      copy_active <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= phase == COPY && copy_reading;
      case (phase)
        IDLE: begin
          if (setup_done) begin
            phase <= SOLVE;
          end
        end
        SOLVE: begin
          if (drained) begin
            phase <= WAIT;
            pix_hold <= 1'b1;
          end
        end
        WAIT: begin
          if (pix_quiet && curve_idle) begin
            phase <= COPY;
            copy_reading <= 1'b1;
            copy_pair <= 4'd0;
            copy_column <= 3'd0;
            copy_half <= 1'b0;
          end
        end
        COPY: begin
          if (copy_reading) begin
            copy_active <= 1'b1;
            copy_half <= !copy_half;
            if (copy_half) begin
              copy_column <= (copy_column == 3'd4) ? 3'd0 : copy_column + 3'd1;
              copy_pair <= copy_pair + 4'(copy_column == 3'd4);
            end
            if (copy_last) begin
              copy_reading <= 1'b0;
            end
          end else if (copy_done) begin
            copy_active <= 1'b0;
            phase <= SWAP;
          end
        end
        default: begin
          phase <= IDLE;
          pix_hold <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    copy_row <= {copy_pair, copy_half};
    copy_word <= copy_column;
  end

  logic swap;

  assign swap = phase == SWAP && !stall;
  assign grid_rearm = phase == SWAP && !stall;

  // Predict the swap of the next cycle, so that the configuration loads its
  // active set from a register of its own rather than across the die.
  assign swap_next = !rst && !(grid_starve | pix_starve | gain_block)
                     && (stall ? phase == SWAP : phase == COPY && !copy_reading && copy_done);

  // solve_done sits outside the stall, so the pulse is one cycle long.
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_done <= 1'b0;
    end else begin
      solve_done <= swap;
    end
  end

  // sweep markers for the unit test of the solver core
  logic       sweep_start;
  logic [1:0] sweep_level;

  assign sweep_start = issue && word == 3'd0 && !second_half && command_sweep_start;
  assign sweep_level = command_level;

endmodule
