// Barinas-LTM top

module barinas_ltm
  import ltm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic [63:0] s_grid_tdata,
  input  logic        s_grid_tuser,
  input  logic        s_grid_tlast,
  input  logic        s_grid_tvalid,
  output logic        s_grid_tready,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tuser,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,

  output logic [31:0] m_gain_tdata,
  output logic        m_gain_tuser,
  output logic        m_gain_tlast,
  output logic        m_gain_tvalid,
  input  logic        m_gain_tready,
  output logic        solve_done
);

  // Chains are stitched after placement; the ports stand here so that the
  // LEF and the RTL agree.
  assign scan_out = '0;

  // reset synchronizer and distribution
  logic rst_sync;

  ltm_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_sync (rst_sync)
  );

  // One distribution register per unit, so that each drives only its own
  // unit's control state; keep stops synthesis from merging them.
  (* keep *) logic rst_grid_in;
  (* keep *) logic rst_config;
  (* keep *) logic rst_setup;
  (* keep *) logic rst_mem_west;
  (* keep *) logic rst_sequencer;
  (* keep *) logic rst_mem_middle;
  (* keep *) logic rst_lane;
  (* keep *) logic rst_window;
  (* keep *) logic rst_base_copy;
  (* keep *) logic rst_mem_east;
  (* keep *) logic rst_pix_in;
  (* keep *) logic rst_curve;
  (* keep *) logic rst_gain_out;

  always_ff @(posedge clk) begin
    rst_grid_in <= rst_sync;
    rst_config <= rst_sync;
    rst_setup <= rst_sync;
    rst_mem_west <= rst_sync;
    rst_sequencer <= rst_sync;
    rst_mem_middle <= rst_sync;
    rst_lane <= rst_sync;
    rst_window <= rst_sync;
    rst_base_copy <= rst_sync;
    rst_mem_east <= rst_sync;
    rst_pix_in <= rst_sync;
    rst_curve <= rst_sync;
    rst_gain_out <= rst_sync;
  end

  // Stall register copies at the west and east ends, logically equal to the
  // sequencer's own in the middle, so that no copy drives the whole length.
  logic stall;
  logic stall_next;
  logic grid_starve;
  logic pix_starve;
  logic gain_block;
  (* keep *) logic stall_west;
  (* keep *) logic stall_east;

  assign stall_next = grid_starve | pix_starve | gain_block;

  always_ff @(posedge clk) begin
    if (rst_setup) begin
      stall_west <= 1'b0;
    end else begin
      stall_west <= stall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_curve) begin
      stall_east <= 1'b0;
    end else begin
      stall_east <= stall_next;
    end
  end

  // grid input
  logic        grid_rearm;
  logic        grid_head_valid;
  logic [63:0] grid_head_data;
  logic        grid_head_user;
  logic        grid_pop;
  logic        grid_landing;
  logic        grid_empty;
  logic        grid_single;
  logic        grid_starve_early;

  ltm_grid_in u_grid_in (
    .clk           (clk),
    .rst           (rst_grid_in),
    .s_grid_tdata  (s_grid_tdata),
    .s_grid_tuser  (s_grid_tuser),
    .s_grid_tvalid (s_grid_tvalid),
    .s_grid_tlast  (s_grid_tlast),
    .s_grid_tready (s_grid_tready),
    .rearm         (grid_rearm),
    .head_valid    (grid_head_valid),
    .head_data     (grid_head_data),
    .head_user     (grid_head_user),
    .pop           (grid_pop),
    .landing       (grid_landing),
    .empty         (grid_empty),
    .single        (grid_single)
  );

  assign grid_starve = grid_starve_early & ~grid_landing;

  // configuration registers
  logic [15:0]                          cfg_data;
  logic                                 swap_next;
  logic [TABLE_SIZE-1:0][WEIGHT_W-1:0]  gradient_table;
  logic [7:0]                           strength;
  logic [3:0]                           gradient_shift;
  logic [SEGMENTS-1:0][15:0]            breakpoint;
  logic [SEGMENTS-1:0][15:0]            offset;
  logic [SEGMENTS-1:0][15:0]            slope;
  logic [7:0]                           detail_gain;
  logic [SIZE_W-1:0]                    image_width;
  logic [SIZE_W-1:0]                    image_height;
  logic [15:0]                          step_x;
  logic [15:0]                          step_y;

  ltm_config u_config (
    .clk            (clk),
    .rst            (rst_config),
    .pop            (grid_pop),
    .head_user      (grid_head_user),
    .head_address   (grid_head_data[23:16]),
    .data           (cfg_data),
    .stall_next     (stall_next),
    .swap_next      (swap_next),
    .gradient_table (gradient_table),
    .strength       (strength),
    .gradient_shift (gradient_shift),
    .breakpoint     (breakpoint),
    .offset         (offset),
    .slope          (slope),
    .detail_gain    (detail_gain),
    .image_width    (image_width),
    .image_height   (image_height),
    .step_x         (step_x),
    .step_y         (step_y)
  );

  // Solver macro ports. Index order: red sol, black sol, red rhs, black rhs,
  // red rcp, black rcp, red wgt, black wgt.
  logic [7:0]               setup_mem_we;
  logic [7:0][ADDR_W-1:0]   setup_mem_addr;
  logic [7:0][WORD_W-1:0]   setup_mem_wdata;
  logic                     setup_done;

  ltm_setup u_setup (
    .clk            (clk),
    .rst            (rst_setup),
    .stall          (stall_west),
    .scan_en        (scan_en),
    .head_valid     (grid_head_valid),
    .head_data      (grid_head_data),
    .head_user      (grid_head_user),
    .pop            (grid_pop),
    .head_empty     (grid_empty),
    .head_single    (grid_single),
    .starve_early   (grid_starve_early),
    .cfg_data       (cfg_data),
    .gradient_table (gradient_table),
    .strength       (strength),
    .gradient_shift (gradient_shift),
    .mem_we         (setup_mem_we),
    .mem_addr       (setup_mem_addr),
    .mem_wdata      (setup_mem_wdata),
    .done           (setup_done)
  );

  // solver macros
  logic [7:0]               mem_req;
  logic [7:0]               mem_we;
  logic [7:0][ADDR_W-1:0]   mem_addr;
  logic [7:0][WORD_W-1:0]   mem_wdata;
  logic [7:0][WORD_W-1:0]   mem_rdata;

  ltm_sram u_mem_red_sol (
    .clk (clk), .rst (rst_mem_middle), .stall (stall), .scan_en (scan_en),
    .req (mem_req[0]), .we (mem_we[0]), .addr (mem_addr[0]), .wdata (mem_wdata[0]), .rdata (mem_rdata[0])
  );
  ltm_sram u_mem_black_sol (
    .clk (clk), .rst (rst_mem_middle), .stall (stall), .scan_en (scan_en),
    .req (mem_req[1]), .we (mem_we[1]), .addr (mem_addr[1]), .wdata (mem_wdata[1]), .rdata (mem_rdata[1])
  );
  ltm_sram u_mem_red_rhs (
    .clk (clk), .rst (rst_mem_west), .stall (stall_west), .scan_en (scan_en),
    .req (mem_req[2]), .we (mem_we[2]), .addr (mem_addr[2]), .wdata (mem_wdata[2]), .rdata (mem_rdata[2])
  );
  ltm_sram u_mem_black_rhs (
    .clk (clk), .rst (rst_mem_west), .stall (stall_west), .scan_en (scan_en),
    .req (mem_req[3]), .we (mem_we[3]), .addr (mem_addr[3]), .wdata (mem_wdata[3]), .rdata (mem_rdata[3])
  );
  ltm_sram u_mem_red_rcp (
    .clk (clk), .rst (rst_mem_west), .stall (stall_west), .scan_en (scan_en),
    .req (mem_req[4]), .we (mem_we[4]), .addr (mem_addr[4]), .wdata (mem_wdata[4]), .rdata (mem_rdata[4])
  );
  ltm_sram u_mem_black_rcp (
    .clk (clk), .rst (rst_mem_west), .stall (stall_west), .scan_en (scan_en),
    .req (mem_req[5]), .we (mem_we[5]), .addr (mem_addr[5]), .wdata (mem_wdata[5]), .rdata (mem_rdata[5])
  );
  ltm_sram u_mem_red_wgt (
    .clk (clk), .rst (rst_mem_middle), .stall (stall), .scan_en (scan_en),
    .req (mem_req[6]), .we (mem_we[6]), .addr (mem_addr[6]), .wdata (mem_wdata[6]), .rdata (mem_rdata[6])
  );
  ltm_sram u_mem_black_wgt (
    .clk (clk), .rst (rst_mem_middle), .stall (stall), .scan_en (scan_en),
    .req (mem_req[7]), .we (mem_we[7]), .addr (mem_addr[7]), .wdata (mem_wdata[7]), .rdata (mem_rdata[7])
  );

  // sequencer, lanes and windows
  logic pix_hold;
  logic pix_quiet;
  logic curve_idle;
  logic copy_valid;
  logic [4:0] copy_row;
  logic [2:0] copy_word;
  logic copy_active;
  logic copy_done;

  logic [LANES-1:0][NODE_W-1:0] lane_rhs;
  logic [LANES-1:0][NODE_W-1:0] lane_aux;
  logic [LANES-1:0][NODE_W-1:0] lane_weight;
  logic                         window_hold;
  logic [1:0][WORD_W-1:0]       window_solution;
  logic [1:0][WORD_W-1:0]       window_weight;
  logic [1:0]                   window_level;
  logic [1:0]                   window_push;
  logic                         window_zero;
  logic                         window_correct;
  logic [3:0]                   window_pad;
  logic [3:0][20:0]             window_delta;
  logic [1:0]                   window_select;
  logic [2:0]                   window_word;
  logic                         window_parity;
  logic                         window_first_row;
  logic                         window_last_row;
  logic                         window_half;
  logic [1:0]                   product_level;
  logic                         multiply_residual;
  logic                         final_residual;
  logic                         round_residual;
  logic [LANES-1:0][NODE_W-1:0] lane_result;

  ltm_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst_sequencer),
    .scan_en      (scan_en),
    .grid_starve  (grid_starve),
    .pix_starve   (pix_starve),
    .gain_block   (gain_block),
    .stall        (stall),
    .setup_done   (setup_done),
    .grid_rearm   (grid_rearm),
    .setup_mem_we    (setup_mem_we),
    .setup_mem_addr  (setup_mem_addr),
    .setup_mem_wdata (setup_mem_wdata),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata),
    .pix_hold     (pix_hold),
    .pix_quiet    (pix_quiet),
    .curve_idle   (curve_idle),
    .copy_active  (copy_active),
    .copy_done    (copy_done),
    .copy_valid   (copy_valid),
    .copy_row     (copy_row),
    .copy_word    (copy_word),
    .swap_next    (swap_next),
    .solve_done   (solve_done),
    .lane_rhs          (lane_rhs),
    .lane_aux          (lane_aux),
    .lane_weight       (lane_weight),
    .window_hold       (window_hold),
    .window_solution   (window_solution),
    .window_weight     (window_weight),
    .window_level      (window_level),
    .window_push       (window_push),
    .window_zero       (window_zero),
    .window_correct    (window_correct),
    .window_pad        (window_pad),
    .window_delta      (window_delta),
    .window_select     (window_select),
    .window_word       (window_word),
    .window_parity     (window_parity),
    .window_first_row  (window_first_row),
    .window_last_row   (window_last_row),
    .window_half       (window_half),
    .product_level     (product_level),
    .multiply_residual (multiply_residual),
    .final_residual    (final_residual),
    .round_residual    (round_residual),
    .lane_result       (lane_result)
  );

  // Each window holds rows of its own color for the other color's passes.
  // Only the black window takes the prolonged coarse error.
  logic [1:0][3:0][NODE_W-1:0]   neighbor_west;
  logic [1:0][3:0][NODE_W-1:0]   neighbor_east;
  logic [1:0][3:0][NODE_W-1:0]   neighbor_north;
  logic [1:0][3:0][NODE_W-1:0]   neighbor_south;
  logic [1:0][3:0][WEIGHT_W-1:0] weight_west;
  logic [1:0][3:0][WEIGHT_W-1:0] weight_north;

  ltm_window u_window_red (
    .clk              (clk),
    .rst              (rst_window),
    .stall_next       (stall_next),
    .scan_en          (scan_en),
    .hold             (window_hold),
    .capture_solution (window_solution[0]),
    .capture_weight   (window_weight[0]),
    .level            (window_level),
    .push             (window_push[0]),
    .push_zero        (window_zero),
    .push_correct     (1'b0),
    .push_pad         (window_pad),
    .push_delta       ('0),
    .select           (window_select[0]),
    .select_word      (window_word),
    .select_parity    (window_parity),
    .select_first_row (window_first_row),
    .select_last_row  (window_last_row),
    .x_west           (neighbor_west[0]),
    .x_east           (neighbor_east[0]),
    .x_north          (neighbor_north[0]),
    .x_south          (neighbor_south[0]),
    .w_west           (weight_west[0]),
    .w_north          (weight_north[0])
  );

  ltm_window u_window_black (
    .clk              (clk),
    .rst              (rst_window),
    .stall_next       (stall_next),
    .scan_en          (scan_en),
    .hold             (window_hold),
    .capture_solution (window_solution[1]),
    .capture_weight   (window_weight[1]),
    .level            (window_level),
    .push             (window_push[1]),
    .push_zero        (window_zero),
    .push_correct     (window_correct),
    .push_pad         (window_pad),
    .push_delta       (window_delta),
    .select           (window_select[1]),
    .select_word      (window_word),
    .select_parity    (window_parity),
    .select_first_row (window_first_row),
    .select_last_row  (window_last_row),
    .x_west           (neighbor_west[1]),
    .x_east           (neighbor_east[1]),
    .x_north          (neighbor_north[1]),
    .x_south          (neighbor_south[1]),
    .w_west           (weight_west[1]),
    .w_north          (weight_north[1])
  );

  // An unselected window drives zero, so the lanes take the OR of both.
  // With two lanes, lane l takes slot l and then slot l + 2.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] slot;

    assign slot = (LANES == 2) ? 2'(lane) + {window_half, 1'b0} : 2'(lane);

    ltm_lane u_lane (
      .clk               (clk),
      .rst               (rst_lane),
      .stall_next        (stall_next),
      .scan_en           (scan_en),
      .own_rhs           (lane_rhs[lane]),
      .own_aux           (lane_aux[lane]),
      .own_weight        (lane_weight[lane]),
      .x_west            (neighbor_west[0][slot] | neighbor_west[1][slot]),
      .x_east            (neighbor_east[0][slot] | neighbor_east[1][slot]),
      .x_north           (neighbor_north[0][slot] | neighbor_north[1][slot]),
      .x_south           (neighbor_south[0][slot] | neighbor_south[1][slot]),
      .w_west            (weight_west[0][slot] | weight_west[1][slot]),
      .w_north           (weight_north[0][slot] | weight_north[1][slot]),
      .product_level     (product_level),
      .multiply_residual (multiply_residual),
      .final_residual    (final_residual),
      .round_residual    (round_residual),
      .result            (lane_result[lane])
    );
  end

  // base copy
  logic               copy_even_req;
  logic               copy_odd_req;
  logic [ADDR_W-1:0]  copy_even_addr;
  logic [ADDR_W-1:0]  copy_odd_addr;
  logic [WORD_W-1:0]  copy_even_wdata;
  logic [WORD_W-1:0]  copy_odd_wdata;

  ltm_base_copy u_base_copy (
    .clk         (clk),
    .rst         (rst_base_copy),
    .stall       (stall_east),
    .scan_en     (scan_en),
    .copy_valid  (copy_valid),
    .copy_row    (copy_row),
    .copy_word   (copy_word),
    .red_rdata   (mem_rdata[0]),
    .black_rdata (mem_rdata[1]),
    .even_req    (copy_even_req),
    .even_addr   (copy_even_addr),
    .even_wdata  (copy_even_wdata),
    .odd_req     (copy_odd_req),
    .odd_addr    (copy_odd_addr),
    .odd_wdata   (copy_odd_wdata),
    .done        (copy_done)
  );

  // pixel input
  logic        pix_head_valid;
  logic [31:0] pix_head_data;
  logic        pix_head_user;
  logic        pix_head_last;
  logic        pix_pop;
  logic        pix_empty;
  logic        pix_single;
  logic        pix_starve_early;

  ltm_pix_in u_pix_in (
    .clk          (clk),
    .rst          (rst_pix_in),
    .s_pix_tdata  (s_pix_tdata),
    .s_pix_tuser  (s_pix_tuser),
    .s_pix_tlast  (s_pix_tlast),
    .s_pix_tvalid (s_pix_tvalid),
    .s_pix_tready (s_pix_tready),
    .hold         (pix_hold),
    .image_width  (image_width),
    .image_height (image_height),
    .quiet        (pix_quiet),
    .head_valid   (pix_head_valid),
    .head_data    (pix_head_data),
    .head_user    (pix_head_user),
    .head_last    (pix_head_last),
    .pop          (pix_pop),
    .empty        (pix_empty),
    .single       (pix_single)
  );

  assign pix_starve = pix_starve_early;

  // curve path
  logic               curve_even_req;
  logic               curve_odd_req;
  logic [ADDR_W-1:0]  curve_even_addr;
  logic [ADDR_W-1:0]  curve_odd_addr;
  logic [WORD_W-1:0]  base_even_rdata;
  logic [WORD_W-1:0]  base_odd_rdata;
  logic               gain_push;
  logic [31:0]        gain_data;
  logic               gain_user;
  logic               gain_last;
  logic               gain_room;

  ltm_curve u_curve (
    .clk          (clk),
    .rst          (rst_curve),
    .stall        (stall_east),
    .scan_en      (scan_en),
    .head_valid   (pix_head_valid),
    .head_data    (pix_head_data),
    .head_user    (pix_head_user),
    .head_last    (pix_head_last),
    .pop          (pix_pop),
    .head_empty   (pix_empty),
    .head_single  (pix_single),
    .starve_early (pix_starve_early),
    .breakpoint   (breakpoint),
    .offset       (offset),
    .slope        (slope),
    .detail_gain  (detail_gain),
    .image_width  (image_width),
    .image_height (image_height),
    .step_x       (step_x),
    .step_y       (step_y),
    .even_req     (curve_even_req),
    .even_addr    (curve_even_addr),
    .even_rdata   (base_even_rdata),
    .odd_req      (curve_odd_req),
    .odd_addr     (curve_odd_addr),
    .odd_rdata    (base_odd_rdata),
    .idle         (curve_idle),
    .out_valid    (gain_push),
    .out_data     (gain_data),
    .out_user     (gain_user),
    .out_last     (gain_last)
  );

  // base macros, written by the copy and read by the curve path
  ltm_sram u_mem_base_even (
    .clk   (clk),
    .rst   (rst_mem_east),
    .stall (stall_east),
    .scan_en (scan_en),
    .req   (copy_active ? copy_even_req : curve_even_req),
    .we    (copy_active),
    .addr  (copy_active ? copy_even_addr : curve_even_addr),
    .wdata (copy_even_wdata),
    .rdata (base_even_rdata)
  );

  ltm_sram u_mem_base_odd (
    .clk   (clk),
    .rst   (rst_mem_east),
    .stall (stall_east),
    .scan_en (scan_en),
    .req   (copy_active ? copy_odd_req : curve_odd_req),
    .we    (copy_active),
    .addr  (copy_active ? copy_odd_addr : curve_odd_addr),
    .wdata (copy_odd_wdata),
    .rdata (base_odd_rdata)
  );

  // gain output
  ltm_gain_out u_gain_out (
    .clk           (clk),
    .rst           (rst_gain_out),
    .stall         (stall_east),
    .scan_en       (scan_en),
    .push          (gain_push),
    .push_data     (gain_data),
    .push_user     (gain_user),
    .push_last     (gain_last),
    .block_next    (gain_block),
    .m_gain_tdata  (m_gain_tdata),
    .m_gain_tuser  (m_gain_tuser),
    .m_gain_tlast  (m_gain_tlast),
    .m_gain_tvalid (m_gain_tvalid),
    .m_gain_tready (m_gain_tready)
  );

endmodule
