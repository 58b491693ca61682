// Select copy monitor

module ltm_select_copy_monitor (
  input logic       clk,
  input logic       gclk,
  input logic       rst,
  input logic [2:0] phase,

  // half flag of the split own-node operands, lane 1 in bit 1
  input logic       macro_half,
  input logic [1:0] half_rhs,
  input logic [1:0] half_aux,
  input logic [1:0] half_weight,

  // idle select of each macro's port multiplexers
  input logic [7:0] port_idle
);

  localparam logic [2:0] IDLE = 3'd0;

  // mismatch lines printed in full per group
  localparam longint REPORTS = 3;

  // mismatches per copy
  longint half_rhs_errors [2];
  longint half_aux_errors [2];
  longint half_weight_errors [2];
  longint port_idle_errors [8];

  // checked cycles
  longint half_gclk_checks;
  longint half_clk_checks;
  longint half_set;
  longint idle_gclk_checks;
  longint idle_clk_checks;
  longint idle_clear;
  longint resets;
  longint before_reset;
  longint cycle;
  longint half_reports;
  longint idle_reports;

  // The old lane_half register, rebuilt. The flags are written with
  // nonblocking assignments because both edges read them in one time step.
  logic old_half;
  logic half_loaded;
  logic idle_loaded;
  logic last_rst;

  initial begin
    half_rhs_errors = '{default: 0};
    half_aux_errors = '{default: 0};
    half_weight_errors = '{default: 0};
    port_idle_errors = '{default: 0};
    half_gclk_checks = 0;
    half_clk_checks = 0;
    half_set = 0;
    idle_gclk_checks = 0;
    idle_clk_checks = 0;
    idle_clear = 0;
    resets = 0;
    before_reset = 0;
    cycle = 0;
    half_reports = 0;
    idle_reports = 0;
    half_loaded = 0;
    idle_loaded = 0;
    last_rst = 0;
  end

  // Compare the six half copies with the old register
  task automatic check_half(input string edge_name);
    logic [1:0] expected;
    expected = {2{old_half}};
    for (int lane = 0; lane < 2; lane++) begin
      if (half_rhs[lane] !== expected[lane])
        half_rhs_errors[lane] = half_rhs_errors[lane] + 1;
      if (half_aux[lane] !== expected[lane])
        half_aux_errors[lane] = half_aux_errors[lane] + 1;
      if (half_weight[lane] !== expected[lane])
        half_weight_errors[lane] = half_weight_errors[lane] + 1;
    end
    if ({half_rhs, half_aux, half_weight} !== {6{old_half}}) begin
      half_reports = half_reports + 1;
      if (half_reports <= REPORTS)
        $display("copies: cycle %0d %s half rhs %b aux %b weight %b (lane 1 first), old lane_half %b",
                 cycle, edge_name, half_rhs, half_aux, half_weight, old_half);
    end
  endtask

  // Compare the eight idle copies with the phase decode
  task automatic check_idle(input string edge_name);
    logic expected;
    expected = phase == IDLE;
    for (int m = 0; m < 8; m++) begin
      if (port_idle[m] !== expected)
        port_idle_errors[m] = port_idle_errors[m] + 1;
    end
    if (port_idle !== {8{expected}}) begin
      idle_reports = idle_reports + 1;
      if (idle_reports <= REPORTS)
        $display("copies: cycle %0d %s port_idle %b, phase %0d, rst %b",
                 cycle, edge_name, port_idle, phase, rst);
    end
  endtask

  // Check every gated edge, then load the old register. The idle copies are
  // checked from the edge after the first one that samples the reset.
  always @(posedge gclk) begin
    if (half_loaded) begin
      check_half("gclk");
      half_gclk_checks = half_gclk_checks + 1;
      if (old_half === 1'b1)
        half_set = half_set + 1;
    end
    if (idle_loaded) begin
      check_idle("gclk");
      idle_gclk_checks = idle_gclk_checks + 1;
      if (phase != IDLE)
        idle_clear = idle_clear + 1;
    end
    if (rst === 1'b1 && last_rst !== 1'b1)
      resets = resets + 1;
    last_rst = rst;
    old_half <= macro_half;
    half_loaded <= 1'b1;
    if (rst === 1'b1)
      idle_loaded <= 1'b1;
  end

  // Check every clock edge, stalled ones too
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (half_loaded) begin
      check_half("clk");
      half_clk_checks = half_clk_checks + 1;
    end
    if (idle_loaded) begin
      check_idle("clk");
      idle_clk_checks = idle_clk_checks + 1;
    end else begin
      before_reset = before_reset + 1;
    end
  end

  // Print the counts when the bench finishes
  final begin
    $write("copies: run %s", ltm_monitor_pkg::run_name());
    for (int lane = 0; lane < 2; lane++)
      $write(" half_rhs_%0d %0d half_aux_%0d %0d half_weight_%0d %0d", lane, half_rhs_errors[lane],
             lane, half_aux_errors[lane], lane, half_weight_errors[lane]);
    for (int m = 0; m < 8; m++)
      $write(" port_idle_%0d %0d", m, port_idle_errors[m]);
    $write(" half_gclk_checks %0d half_clk_checks %0d half_set %0d", half_gclk_checks, half_clk_checks, half_set);
    $write(" idle_gclk_checks %0d idle_clk_checks %0d idle_clear %0d", idle_gclk_checks, idle_clk_checks, idle_clear);
    $display(" resets %0d before_reset %0d cycles %0d", resets, before_reset, cycle);
  end

endmodule

bind barinas_ltm ltm_select_copy_monitor u_select_copy_monitor (
  .clk         (clk),
  .gclk        (u_sequencer.gclk),
  .rst         (u_sequencer.rst),
  .phase       (u_sequencer.phase),
  .macro_half  (u_sequencer.op_macro.half),
  .half_rhs    ({u_sequencer.g_split_own.g_lane[1].half_rhs, u_sequencer.g_split_own.g_lane[0].half_rhs}),
  .half_aux    ({u_sequencer.g_split_own.g_lane[1].half_aux, u_sequencer.g_split_own.g_lane[0].half_aux}),
  .half_weight ({u_sequencer.g_split_own.g_lane[1].half_weight, u_sequencer.g_split_own.g_lane[0].half_weight}),
  .port_idle   (u_sequencer.port_idle)
);
