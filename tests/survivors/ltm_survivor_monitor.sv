// Survivor monitors

module ltm_survivor_monitor (
  input logic             clk,
  input logic             rst,
  input logic             stall,
  input logic [2:0]       phase,

  // red right-hand-side queue
  input logic             rhs_push,
  input logic             rhs_shift,
  input logic [1:0]       rhs_count,

  // own-solution selects of the residual
  input logic [1:0][3:0]  aux_queue,
  input logic [1:0]       aux_memory,
  input logic [1:0]       aux_port,
  input logic [3:0]       aux_result,
  input logic [1:0]       solution_memory,

  // red solution macro pins
  input logic             red_enable,
  input logic             red_we,
  input logic [7:0]       red_addr,
  input logic [63:0]      red_wdata,
  input logic [63:0]      red_rdata,

  // macro-stage operation
  input logic             macro_valid,
  input logic [1:0]       macro_kind,
  input logic [2:0]       macro_word,
  input logic [1:0]       macro_level,
  input logic             macro_load_valid,
  input logic             macro_load_color,
  input logic [4:0]       macro_load_row,
  input logic             macro_load_zero,
  input logic             macro_load_correct,

  // coarse error buffer
  input logic             fetch,
  input logic             fetch_odd,
  input logic [1:0]       fetch_word,
  input logic             block_load,
  input logic [1:0][4:0]  here_pick,
  input logic [1:0][4:0]  near_pick,
  input logic [3:0]       side_west,
  input logic [3:0]       side_east
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SOLVE = 3'd1;
  localparam logic [2:0] COPY = 3'd3;
  localparam logic [1:0] RESIDUAL = 2'd1;
  localparam logic [1:0] FETCH = 2'd3;

  // events printed in full per counter
  localparam longint REPORTS = 3;

  // counters
  longint m8_shift;
  int     m8_max_count;
  longint m8_pushes;
  longint m30_aux_queue;
  longint m30_residual_reads;
  longint m3_early_reads;
  longint m3_early_forwarded;
  longint m3_setup_writes;
  longint m3_solve_reads;
  longint m3_data_checked;
  longint m3_data_mismatch;
  longint m14_reset_loads;
  longint m14_used_before_reload;
  longint m14_resets;
  longint m14_stale_reads;
  longint m14_uses;
  longint cycle;

  // red solution words written since the solve began
  logic [255:0] written;
  logic         read_pending;
  logic         read_early;
  logic         read_copy;
  logic [7:0]   read_address;
  logic [2:0]   last_phase;

  // last word written at the pins, to check the monitor's own timing
  logic [63:0]  shadow [256];
  logic [255:0] shadow_valid;

  // coarse block g_slot[1].g_block[1]
  logic         event_pending;
  logic         stale_pending;
  logic         last_rst;

  initial begin
    m8_shift = 0;
    m8_max_count = 0;
    m8_pushes = 0;
    m30_aux_queue = 0;
    m30_residual_reads = 0;
    m3_early_reads = 0;
    m3_early_forwarded = 0;
    m3_setup_writes = 0;
    m3_solve_reads = 0;
    m3_data_checked = 0;
    m3_data_mismatch = 0;
    shadow_valid = '0;
    m14_reset_loads = 0;
    m14_used_before_reload = 0;
    m14_resets = 0;
    m14_stale_reads = 0;
    m14_uses = 0;
    cycle = 0;
    written = '0;
    read_pending = 0;
    read_early = 0;
    read_copy = 0;
    read_address = '0;
    last_phase = IDLE;
    event_pending = 0;
    stale_pending = 0;
    last_rst = 0;
  end

  // Return the column of one stored coarse row that tap t of word w takes,
  // as ltm_prolong builds its window.
  function automatic int column(input int w, input int t);
    case (w)
      0: column = (t == 0) ? 0 : t - 1;
      1: column = 3 + t;
      2: column = 7 + t;
      3: column = 11 + t;
      default: column = (t == 5) ? 19 : 15 + t;
    endcase
  endfunction

  function automatic bit in_block_1(input int w, input int t);
    int c;
    c = column(w, t);
    in_block_1 = c >= 8 && c <= 15;
  endfunction

  // Decide whether slot i of the blend reads block 1 of the odd coarse row
  // through one pick. A clamped slot's own side tap is its centre tap.
  function automatic bit slot_reads_block(input logic [4:0] pick, input int i);
    slot_reads_block = 0;
    for (int w = 0; w < 5; w++) begin
      if (pick[w]) begin
        if (in_block_1(w, i + 1))
          slot_reads_block = 1;
        if (side_west[i] && in_block_1(w, i))
          slot_reads_block = 1;
        if (side_east[i] && in_block_1(w, i + 2))
          slot_reads_block = 1;
      end
    end
  endfunction

  // Mark a slot that the window pads with zero, as the sequencer's window_pad.
  // The pad must be applied: at level 2 the east tap of slot 3 of word 1
  // reads column 8, which the one-word fetch of level 3 never loads.
  function automatic bit slot_padded(input int i);
    int node;
    int width;
    node = 8 * int'(macro_word) + 2 * i + ((macro_load_row[0] != macro_load_color) ? 1 : 0);
    case (macro_level)
      2'd0: width = 40;
      2'd1: width = 20;
      2'd2: width = 10;
      default: width = 5;
    endcase
    slot_padded = node >= width;
  endfunction

  // The correction of the word at the macro stage reaches a window entry only
  // when the word loads a row with the correction on and the slot is inside.
  function automatic bit correction_reads_block();
    correction_reads_block = 0;
    if (macro_valid && macro_kind != FETCH && macro_load_valid && !macro_load_zero && macro_load_correct) begin
      for (int i = 0; i < 4; i++) begin
        if (!slot_padded(i) && (slot_reads_block(here_pick[1], i) || slot_reads_block(near_pick[1], i)))
          correction_reads_block = 1;
      end
    end
  endfunction

  // Sample every signal just before the edge that acts on it
  always @(posedge clk) begin
    logic advance;
    cycle = cycle + 1;
    advance = !stall || rst;

    // mutant 8: red right-hand-side queue
    if (rhs_shift === 1'b1)
      m8_shift = m8_shift + 1;
    if (int'(rhs_count) > m8_max_count && !$isunknown(rhs_count))
      m8_max_count = int'(rhs_count);
    if (rhs_push === 1'b1 && advance && !rst)
      m8_pushes = m8_pushes + 1;

    // mutant 30: own-solution words taken from the write queue
    if (aux_queue != '0 && !$isunknown(aux_queue))
      m30_aux_queue = m30_aux_queue + 1;
    if (!stall && !rst && (aux_memory != '0 || aux_port != '0 || aux_result != '0))
      m30_residual_reads = m30_residual_reads + 1;

    // mutant 3: the select registered at the read's edge says whether the
    // macro's word or a forwarded one is taken in the read-data stage
    if (read_pending && !rst) begin
      if (shadow_valid[read_address]) begin
        m3_data_checked = m3_data_checked + 1;
        if (red_rdata !== shadow[read_address]) begin
          m3_data_mismatch = m3_data_mismatch + 1;
          if (m3_data_mismatch <= REPORTS)
            $display("survivors: m3 cycle %0d red solution word %0d reads %h, last written %h",
                     cycle - 1, read_address, red_rdata, shadow[read_address]);
        end
      end
      if (read_early) begin
        if (read_copy || solution_memory[0] || aux_memory[0]) begin
          m3_early_reads = m3_early_reads + 1;
          if (m3_early_reads <= REPORTS)
            $display("survivors: m3 cycle %0d red solution word %0d read before the solve wrote it, and its data is taken (phase %0d)",
                     cycle - 1, read_address, read_copy ? COPY : SOLVE);
        end else begin
          m3_early_forwarded = m3_early_forwarded + 1;
        end
      end
    end
    read_pending = 0;
    if (!rst && phase == SOLVE && last_phase == IDLE)
      written = '0;
    if (red_enable === 1'b1 && red_we === 1'b1) begin
      shadow[red_addr] = red_wdata;
      shadow_valid[red_addr] = 1'b1;
    end
    if (!rst && red_enable === 1'b1) begin
      if (red_we === 1'b1) begin
        if (phase == IDLE)
          m3_setup_writes = m3_setup_writes + 1;
        else
          written[red_addr] = 1'b1;
      end else if (red_we === 1'b0) begin
        read_pending = 1;
        read_early = !written[red_addr];
        read_copy = phase == COPY;
        read_address = red_addr;
        if (phase == SOLVE)
          m3_solve_reads = m3_solve_reads + 1;
      end
    end
    last_phase = rst ? IDLE : phase;

    // mutant 14: block 1 of the odd coarse row, loaded while in reset
    if (rst === 1'b1 && last_rst !== 1'b1) begin
      m14_resets = m14_resets + 1;
      stale_pending = 1;
    end
    if (rst === 1'b1 && fetch === 1'b1 && fetch_odd === 1'b1 && fetch_word == 2'd1) begin
      m14_reset_loads = m14_reset_loads + 1;
      event_pending = 1;
      $display("survivors: m14 cycle %0d reset meets a fetch of word 1 of an odd coarse row", cycle);
    end
    if (rst === 1'b0 && !stall && correction_reads_block()) begin
      m14_uses = m14_uses + 1;
      if (stale_pending) begin
        m14_stale_reads = m14_stale_reads + 1;
        stale_pending = 0;
        $display("survivors: m14 cycle %0d a correction reads block 1 of the odd coarse row before any load since reset", cycle);
      end
      if (event_pending) begin
        m14_used_before_reload = m14_used_before_reload + 1;
        event_pending = 0;
        $display("survivors: m14 cycle %0d a correction reads the block loaded in reset before it is loaded again", cycle);
      end
    end
    if (!stall && block_load === 1'b1) begin
      stale_pending = 0;
      event_pending = 0;
    end
    last_rst = rst;
  end

  // Print the counts when the bench finishes
  final begin
    $display("survivors: run %s m8_shift %0d m8_max_count %0d m30_aux_queue %0d m3_early_reads %0d m3_setup_writes %0d m14_reset_loads %0d m14_used_before_reload %0d m14_resets %0d m14_stale_reads %0d m8_pushes %0d m30_residual_reads %0d m3_solve_reads %0d m3_early_forwarded %0d m3_data_checked %0d m3_data_mismatch %0d m14_uses %0d cycles %0d",
             ltm_monitor_pkg::run_name(), m8_shift, m8_max_count, m30_aux_queue, m3_early_reads, m3_setup_writes,
             m14_reset_loads, m14_used_before_reload, m14_resets, m14_stale_reads,
             m8_pushes, m30_residual_reads, m3_solve_reads, m3_early_forwarded, m3_data_checked, m3_data_mismatch, m14_uses, cycle);
  end

endmodule

bind barinas_ltm ltm_survivor_monitor u_survivor_monitor (
  .clk                (clk),
  .rst                (u_sequencer.rst),
  .stall              (u_sequencer.stall),
  .phase              (u_sequencer.phase),
  .rhs_push           (u_sequencer.u_queue_red_rhs.push),
  .rhs_shift          (u_sequencer.u_queue_red_rhs.shift),
  .rhs_count          (u_sequencer.u_queue_red_rhs.count),
  .aux_queue          (u_sequencer.aux_queue),
  .aux_memory         (u_sequencer.aux_memory),
  .aux_port           (u_sequencer.aux_port),
  .aux_result         (u_sequencer.aux_result),
  .solution_memory    (u_sequencer.solution_memory),
  .red_enable         (u_mem_red_sol.enable),
  .red_we             (u_mem_red_sol.we),
  .red_addr           (u_mem_red_sol.addr),
  .red_wdata          (u_mem_red_sol.wdata),
  .red_rdata          (u_mem_red_sol.rdata),
  .macro_valid        (u_sequencer.op_macro.valid),
  .macro_kind         (u_sequencer.op_macro.kind),
  .macro_word         (u_sequencer.op_macro.word),
  .macro_level        (u_sequencer.op_macro.level),
  .macro_load_valid   (u_sequencer.op_macro.load_valid),
  .macro_load_color   (u_sequencer.op_macro.load_color),
  .macro_load_row     (u_sequencer.op_macro.load_row),
  .macro_load_zero    (u_sequencer.op_macro.load_zero),
  .macro_load_correct (u_sequencer.op_macro.load_correct),
  .fetch              (u_sequencer.u_prolong.fetch),
  .fetch_odd          (u_sequencer.u_prolong.fetch_odd),
  .fetch_word         (u_sequencer.u_prolong.fetch_word),
  .block_load         (u_sequencer.u_prolong.g_slot[1].g_block[1].load),
  .here_pick          (u_sequencer.u_prolong.here_pick),
  .near_pick          (u_sequencer.u_prolong.near_pick),
  .side_west          (u_sequencer.u_prolong.side_west),
  .side_east          (u_sequencer.u_prolong.side_east)
);
