// Barinas-LTM reset and scan testbench

`timescale 1ns / 1ps

module barinas_ltm_ports_tb;
  import ltm_pkg::*;

  // image of every run
  localparam int IMAGE_W = 96;
  localparam int IMAGE_H = 34;
  localparam int LINE_BEATS = IMAGE_W / 2;
  localparam int FRAME_BEATS = LINE_BEATS * IMAGE_H;
  localparam int STEP_X = 27307;
  localparam int STEP_Y = 57826;

  // configuration packet: gradient table, strength, shift, curve, size
  localparam int CONFIG_BEATS = TABLE_SIZE + 2 + 3 * SEGMENTS + 5;
  localparam int GRID_FRAME_BEATS = CONFIG_BEATS + GRID_BEATS;

  // numbers from the specification
  localparam int RESET_CYCLES = 8;
  localparam int RESET_EDGES = 4;
  localparam int RELEASE_EDGES = 3;
  localparam int LATENCY_LIMIT = 16;
  localparam int COPY_CYCLES = 150;
  localparam int SOLVE_LIMIT = 48000 / LANES;
  localparam real SCAN_PERIOD_NS = 10.0;

  // run plan
  localparam int CUT_BEAT = 500;
  localparam int FRAMES_AFTER_CUT = 5;
  localparam int FRAMES_REQUIRED = 4;
  localparam int WAIT_SOLVES = 3;
  localparam int SCAN_EDGES = 80;
  localparam int TAIL_CYCLES = 64;

  // watchdogs and limits
  localparam int DONE_LIMIT = SOLVE_LIMIT + 2 * FRAME_BEATS + COPY_CYCLES;
  localparam int IDLE_LIMIT = DONE_LIMIT + 1000;
  localparam int RUN_LIMIT = 400000;
  localparam int ERROR_LIMIT = 20;
  localparam int QUEUE_DEPTH = 64;

  // ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic [63:0] s_grid_tdata;
  logic        s_grid_tuser;
  logic        s_grid_tlast;
  logic        s_grid_tvalid;
  logic        s_grid_tready;
  logic [31:0] s_pix_tdata;
  logic        s_pix_tuser;
  logic        s_pix_tlast;
  logic        s_pix_tvalid;
  logic        s_pix_tready;
  logic [31:0] m_gain_tdata;
  logic        m_gain_tuser;
  logic        m_gain_tlast;
  logic        m_gain_tvalid;
  logic        m_gain_tready;
  logic        solve_done;

  barinas_ltm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_grid_tdata  (s_grid_tdata),
    .s_grid_tuser  (s_grid_tuser),
    .s_grid_tlast  (s_grid_tlast),
    .s_grid_tvalid (s_grid_tvalid),
    .s_grid_tready (s_grid_tready),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .m_gain_tdata  (m_gain_tdata),
    .m_gain_tuser  (m_gain_tuser),
    .m_gain_tlast  (m_gain_tlast),
    .m_gain_tvalid (m_gain_tvalid),
    .m_gain_tready (m_gain_tready),
    .solve_done    (solve_done)
  );

  // run settings
  string test_name;
  int    seed;
  real   period_ns;
  real   half_period;
  int    cut_frame;
  int    fall_beat;
  bit    configured = 0;
  bit    finished;
  int    errors;
  longint unsigned random_state;

  // configuration packet
  logic [7:0]  config_address [CONFIG_BEATS];
  logic [15:0] config_value [CONFIG_BEATS];

  // reset tracking
  bit armed;
  bit judging;
  bit in_reset;
  int low_edges;
  int high_edges;
  int last_low_edges;
  int resets;

  // grid source
  int grid_queued;
  int grid_index;
  int grid_count;
  int grid_loaded;
  bit grid_closed;
  int grid_close_cycle;

  // solves
  int  solves;
  int  solves_since_reset;
  int  last_done_cycle;
  bit  done_before;

  // pixel source
  int pixel_queued;
  int pixel_index;
  bit pixel_running;
  int source_frames;

  // block framing from the specification: a frame starts at a beat with
  // TUSER, and beats outside a frame are discarded
  bit model_in_frame;
  int model_position;
  int frames_taken;
  int discarded;
  int discard_stalls;
  int queue_position [QUEUE_DEPTH];
  int queue_cycle [QUEUE_DEPTH];
  int queue_head;
  int queue_count;

  // gain checker
  logic [33:0] reference [FRAME_BEATS];
  bit          reference_done;
  bit          gain_presented;
  bit          frame_failed;
  int          gain_beats;
  int          frames_checked;
  int          frames_since_reset;
  int          latency_max;
  int          stray_gains;
  int          wrong_gains;

  // scan phase
  int scan_edges;

  // next values of the inputs, applied at the falling edge
  logic        grid_valid_drive;
  logic [65:0] grid_beat_drive;
  logic        pixel_valid_drive;
  logic [33:0] pixel_beat_drive;

  // run status
  int cycle;
  int idle_cycles;

  // Pseudo-random numbers

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // Failure reporting

  task automatic fail(string message, bit shown = 0);
    if (finished)
      return;
    errors = errors + 1;
    if (errors <= ERROR_LIMIT || shown)
      $display("BENCH ERROR [cycle %0d] %s", cycle, message);
    if (errors == ERROR_LIMIT)
      $display("[cycle %0d] further errors are counted, not shown; the run goes on to show a freeze", cycle);
  endtask

  task automatic finish_run(string reason);
    if (finished)
      return;
    $display("[cycle %0d] %s: %0d solves, %0d resets after the first, %0d pixel frames taken, %0d beats discarded, %0d gain frames checked (%0d since the last reset), latency at most %0d cycles, %0d errors",
             cycle, reason, solves, resets - 1, frames_taken, discarded, frames_checked, frames_since_reset,
             latency_max, errors);
    if (stray_gains + wrong_gains > 0)
      $display("%0d gain beats with no pixel beat of a frame outstanding, %0d gain beats that differ from the reference",
               stray_gains, wrong_gains);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1;
    $finish;
  endtask

  // Stream content, a fixed function of position

  task automatic build_config();
    int n;
    n = 0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      config_address[n] = 8'(i);
      config_value[n] = i < 8 ? 16'd128 : (i < 24 ? 16'd48 : 16'd4);
      n++;
    end
    config_address[n] = 8'h40;
    config_value[n] = 16'd80;
    n++;
    config_address[n] = 8'h41;
    config_value[n] = 16'd4;
    n++;
    for (int i = 0; i < SEGMENTS; i++) begin
      config_address[n] = 8'h48 + 8'(i);
      config_value[n] = 16'(-6144 + 2048 * i);
      n++;
      config_address[n] = 8'h50 + 8'(i);
      config_value[n] = 16'((-6144 + 2048 * i) * 3 / 4 + 256);
      n++;
      config_address[n] = 8'h58 + 8'(i);
      config_value[n] = 16'(16384 - 1024 * i);
      n++;
    end
    config_address[n] = 8'h60;
    config_value[n] = 16'd96;
    n++;
    config_address[n] = 8'h61;
    config_value[n] = 16'(IMAGE_W);
    n++;
    config_address[n] = 8'h62;
    config_value[n] = 16'(IMAGE_H);
    n++;
    config_address[n] = 8'h63;
    config_value[n] = 16'(STEP_X);
    n++;
    config_address[n] = 8'h64;
    config_value[n] = 16'(STEP_Y);
    n++;
    if (n != CONFIG_BEATS)
      fail($sformatf("configuration packet has %0d beats, %0d planned", n, CONFIG_BEATS));
  endtask

  // Grid node luminance: a slope, a ripple and one step edge
  function automatic logic [15:0] grid_luma(int x, int y);
    int value;
    value = 64 * x - 48 * y - 1024 + ((x * 7 + y * 13) % 32) * 8;
    if (x >= 17 && y >= 11)
      value = value + 2048;
    return 16'(value);
  endfunction

  // Grid frame beat {tlast, tuser, tdata}
  function automatic logic [65:0] grid_beat(int index);
    logic [63:0] data;
    int          n;
    if (index < CONFIG_BEATS)
      return {1'b0, 1'b1, 40'd0, config_address[index], config_value[index]};
    n = index - CONFIG_BEATS;
    for (int i = 0; i < 4; i++)
      data[16 * i +: 16] = grid_luma(4 * (n % 10) + i, n / 10);
    return {n == GRID_BEATS - 1, 1'b0, data};
  endfunction

  function automatic logic [15:0] pixel_luma(int px, int py);
    return 16'((px * 53 + py * 211 + ((px * py) % 97) * 29) % 3000 - 1500);
  endfunction

  // Pixel frame beat {tuser, tlast, tdata}
  function automatic logic [33:0] pixel_beat(int index);
    int line;
    int column;
    line = index / LINE_BEATS;
    column = index % LINE_BEATS;
    return {index == 0, column == LINE_BEATS - 1, pixel_luma(2 * column + 1, line), pixel_luma(2 * column, line)};
  endfunction

  // Reset edges, counted as the specification counts them

  task automatic track_reset();
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      if (high_edges == 0)
        last_low_edges = low_edges;
      low_edges = 0;
      high_edges = high_edges + 1;
    end

    if (!rst_n)
      in_reset = low_edges >= RESET_EDGES;
    else
      in_reset = high_edges < RELEASE_EDGES && last_low_edges >= RESET_EDGES;

    if (!rst_n && low_edges == RESET_EDGES) begin
      resets = resets + 1;
      if (armed && (pixel_running || pixel_queued > 0))
        $display("[cycle %0d] reset takes effect; the pixel source presents beat %0d of its frame %0d", cycle,
                 pixel_index + 1, source_frames);
      else if (armed)
        $display("[cycle %0d] reset takes effect; the pixel source is idle", cycle);
      armed = 1;
      judging = 1;
      block_restart();
    end
  endtask

  // Clear every frame in progress, as the block's reset does
  task automatic block_restart();
    grid_count = 0;
    grid_loaded = 0;
    grid_closed = 0;
    solves_since_reset = 0;
    done_before = 0;
    model_in_frame = 0;
    model_position = 0;
    queue_head = 0;
    queue_count = 0;
    gain_presented = 0;
    frame_failed = 0;
    frames_since_reset = 0;
  endtask

  task automatic check_reset_outputs();
    if (s_grid_tready)
      fail("s_grid_tready high while the block is in reset");
    if (s_pix_tready)
      fail("s_pix_tready high while the block is in reset");
    if (m_gain_tvalid)
      fail("m_gain_tvalid high while the block is in reset");
    if (solve_done)
      fail("solve_done high while the block is in reset");
  endtask

  // Grid beats and solves

  task automatic take_grid();
    logic [65:0] beat;
    beat = grid_beat(grid_index);
    if ({s_grid_tlast, s_grid_tuser, s_grid_tdata} != beat)
      fail($sformatf("bench drove grid beat %0d wrongly", grid_index));
    if (!s_grid_tuser)
      grid_count = grid_count + 1;
    if (grid_count == GRID_BEATS) begin
      grid_count = 0;
      grid_loaded = grid_loaded + 1;
      grid_closed = 1;
      grid_close_cycle = cycle;
      $display("[cycle %0d] grid frame %0d loaded", cycle, grid_loaded);
    end
    grid_index = grid_index + 1;
    if (grid_index == GRID_FRAME_BEATS) begin
      grid_index = 0;
      grid_queued = grid_queued - 1;
    end
  endtask

  task automatic take_solve_done();
    if (grid_loaded <= solves_since_reset) begin
      fail("solve_done with no grid frame loaded");
      return;
    end
    solves = solves + 1;
    solves_since_reset = solves_since_reset + 1;
    grid_closed = 0;
    last_done_cycle = cycle;
    $display("[cycle %0d] solve_done %0d, %0d cycles after the last grid beat", cycle, solves, cycle - 1 - grid_close_cycle);
  endtask

  // Pixel beats, framed as the specification frames them

  task automatic take_pixel();
    logic [33:0] beat;
    beat = pixel_beat(pixel_index);
    if ({s_pix_tuser, s_pix_tlast, s_pix_tdata} != beat)
      fail($sformatf("bench drove pixel beat %0d wrongly", pixel_index));

    // follow the block
    if (!model_in_frame && s_pix_tuser) begin
      model_in_frame = 1;
      model_position = 0;
      $display("[cycle %0d] pixel frame %0d starts at source frame %0d", cycle, frames_taken, source_frames);
    end
    if (!model_in_frame) begin
      discarded = discarded + 1;
    end else if (queue_count == QUEUE_DEPTH) begin
      fail("more pixel beats outstanding than the bench holds");
    end else begin
      queue_position[(queue_head + queue_count) % QUEUE_DEPTH] = model_position;
      queue_cycle[(queue_head + queue_count) % QUEUE_DEPTH] = cycle;
      queue_count = queue_count + 1;
      model_position = model_position + 1;
      if (model_position == FRAME_BEATS) begin
        model_in_frame = 0;
        frames_taken = frames_taken + 1;
      end
    end

    // move the source on
    if (pixel_index == 0) begin
      pixel_running = 1;
      pixel_queued = pixel_queued - 1;
    end
    pixel_index = pixel_index + 1;
    if (pixel_index == FRAME_BEATS) begin
      pixel_index = 0;
      pixel_running = 0;
      source_frames = source_frames + 1;
    end
  endtask

  // Gain beats

  task automatic present_gain();
    int latency;
    if (gain_presented || queue_count == 0)
      return;
    gain_presented = 1;
    latency = cycle - 1 - queue_cycle[queue_head];
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("gain beat of position %0d presented %0d cycles after its pixel beat; the limit is %0d",
                     queue_position[queue_head], latency, LATENCY_LIMIT));
  endtask

  task automatic take_gain();
    logic [33:0] actual;
    logic [33:0] expected;
    int          position;
    bit          user;
    bit          last;
    gain_beats = gain_beats + 1;
    if (queue_count == 0) begin
      stray_gains = stray_gains + 1;
      fail($sformatf("gain beat (data %08h user %0b last %0b) with no pixel beat of a frame outstanding",
                     m_gain_tdata, m_gain_tuser, m_gain_tlast));
      return;
    end
    position = queue_position[queue_head];
    queue_head = (queue_head + 1) % QUEUE_DEPTH;
    queue_count = queue_count - 1;
    gain_presented = 0;
    if (position == 0)
      frame_failed = 0;

    // framing bits of this position
    user = position == 0;
    last = position % LINE_BEATS == LINE_BEATS - 1;
    actual = {m_gain_tuser, m_gain_tlast, m_gain_tdata};
    expected = {user, last, reference_done ? reference[position][31:0] : m_gain_tdata};
    if (actual != expected) begin
      frame_failed = 1;
      wrong_gains = wrong_gains + 1;
      fail($sformatf("gain of pixel frame %0d, line %0d, beat %0d: data %08h user %0b last %0b, expected %08h user %0b last %0b",
                     frames_checked, position / LINE_BEATS, position % LINE_BEATS,
                     actual[31:0], actual[33], actual[32], expected[31:0], expected[33], expected[32]));
    end
    if (!reference_done)
      reference[position] = actual;

    // frame complete
    if (position == FRAME_BEATS - 1) begin
      if (!reference_done)
        check_reference();
      reference_done = 1;
      if (!frame_failed) begin
        frames_checked = frames_checked + 1;
        frames_since_reset = frames_since_reset + 1;
        $display("[cycle %0d] gain frame %0d matches the reference, %0d since the last reset", cycle, frames_checked,
                 frames_since_reset);
      end
    end
  endtask

  // A misplaced frame shows only if neighbouring gains differ
  task automatic check_reference();
    int changes;
    changes = 0;
    for (int i = 1; i < FRAME_BEATS; i++)
      if (reference[i][31:0] != reference[i - 1][31:0])
        changes = changes + 1;
    $display("[cycle %0d] reference taken: %0d of %0d gain beats differ from the beat before", cycle, changes, FRAME_BEATS - 1);
    if (changes < FRAME_BEATS * 3 / 4)
      fail("reference gains change too seldom to show a misplaced frame");
  endtask

  // Observation at each rising edge

  task automatic observe();
    bit grid_transfer;
    bit pixel_transfer;
    bit gain_transfer;
    grid_transfer = s_grid_tvalid && s_grid_tready;
    pixel_transfer = s_pix_tvalid && s_pix_tready;
    gain_transfer = m_gain_tvalid && m_gain_tready;

    // check ready rules
    if (done_before && solve_done)
      fail("solve_done high for more than one cycle");
    done_before = solve_done;
    if (grid_closed && s_grid_tready)
      fail("s_grid_tready high during a solve");
    if (solves_since_reset == 0 && s_pix_tready)
      fail("s_pix_tready high before the first solve_done after reset");

    // Beats outside a frame are discarded at full rate from the cycle after
    // solve_done. The copy holds s_pix_tready low while a solve is pending,
    // so those cycles are left out.
    if (s_pix_tvalid && !s_pix_tready && !s_pix_tuser && !model_in_frame && solves_since_reset > 0
        && !grid_closed && cycle > last_done_cycle) begin
      discard_stalls = discard_stalls + 1;
      fail("s_pix_tready low for a beat outside a pixel frame; such beats are discarded at full rate");
    end

    if (solve_done)
      take_solve_done();
    if (grid_transfer)
      take_grid();
    if (pixel_transfer)
      take_pixel();
    if (m_gain_tvalid)
      present_gain();
    if (gain_transfer)
      take_gain();

    // watchdogs
    if (grid_closed && cycle - grid_close_cycle > DONE_LIMIT) begin
      fail($sformatf("watchdog: no solve_done %0d cycles after grid frame %0d was loaded (s_pix_tvalid %0b at beat %0d of source frame %0d, s_pix_tready %0b, %0d gain beats outstanding)",
                     DONE_LIMIT, grid_loaded, s_pix_tvalid, pixel_index + 1, source_frames, s_pix_tready, queue_count), 1);
      finish_run("stopped by the watchdog");
    end
    if (grid_transfer || pixel_transfer || gain_transfer || solve_done)
      idle_cycles = 0;
    else
      idle_cycles = idle_cycles + 1;
    if (idle_cycles >= IDLE_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles", IDLE_LIMIT), 1);
      finish_run("stopped by the watchdog");
    end
  endtask

  // Bench cycle

  always @(posedge clk) if (!finished) begin
    cycle = cycle + 1;
    if (scan_en)
      scan_edges = scan_edges + 1;
    if (armed && judging) begin
      if (in_reset)
        check_reset_outputs();
      else
        observe();
    end
    track_reset();

    // grid source
    grid_valid_drive = grid_queued > 0;
    grid_beat_drive = grid_beat(grid_index);

    // Pixel source. A frame once started is sent to its end at full rate,
    // through a reset of the block as well.
    pixel_valid_drive = pixel_running || pixel_queued > 0;
    pixel_beat_drive = pixel_beat(pixel_index);

    if (cycle >= RUN_LIMIT) begin
      fail($sformatf("run did not finish within %0d cycles", RUN_LIMIT), 1);
      finish_run("stopped at the cycle limit");
    end
  end

  // Apply input changes half a cycle after the sampling edge
  always @(negedge clk) begin
    s_grid_tvalid <= grid_valid_drive;
    {s_grid_tlast, s_grid_tuser, s_grid_tdata} <= grid_beat_drive;
    s_pix_tvalid <= pixel_valid_drive;
    {s_pix_tuser, s_pix_tlast, s_pix_tdata} <= pixel_beat_drive;
  end

  // Sequences of the runs

  // Reset the block at a random point between two rising edges
  task automatic reset_block();
    real offset;
    offset = period_ns * (0.05 + 0.9 * real'(random_next() % 1000) / 1000.0);
    #(offset);
    rst_n = 0;
    $display("[cycle %0d] rst_n falls", cycle);
    #(RESET_CYCLES * period_ns);
    rst_n = 1;
  endtask

  // Wait until the source has sent everything and every gain has left
  task automatic drain();
    wait (!pixel_running && pixel_queued == 0 && queue_count == 0);
    repeat (TAIL_CYCLES) @(posedge clk);
  endtask

  // Cut pixel frame cut_frame after beat CUT_BEAT. The reset acts at the
  // fourth rising edge after rst_n falls and the block may take a beat at
  // each of these edges, so rst_n falls that many beats early.
  task automatic cut_pixel_frame();
    wait (source_frames == cut_frame && pixel_index == fall_beat);
    $display("[cycle %0d] resetting the block inside pixel frame %0d", cycle, cut_frame);
    reset_block();
  endtask

  task automatic run_reset_frame();
    grid_queued = 1;
    wait (solves == 1);
    pixel_queued = cut_frame + 2;
    cut_pixel_frame();

    // solve again, while beat CUT_BEAT + 1 stays presented
    grid_queued = 1;
    pixel_queued = FRAMES_AFTER_CUT;
    wait (solves_since_reset == 1);
    drain();

    if (frames_since_reset < FRAMES_REQUIRED)
      fail($sformatf("%0d whole pixel frames checked after the reset; at least %0d needed", frames_since_reset,
                     FRAMES_REQUIRED));
  endtask

  task automatic run_reset_wait();
    grid_queued = 1;

    // one pixel frame per base, each grid frame after the pixel frame
    for (int j = 0; j <= cut_frame; j++) begin
      wait (solves == j + 1);
      pixel_queued = 1;
      if (j < cut_frame) begin
        wait (source_frames == j + 1);
        grid_queued = 1;
      end
    end
    cut_pixel_frame();

    // three grid frames back to back, a pixel frame after each solve_done
    grid_queued = WAIT_SOLVES;
    for (int s = 1; s <= WAIT_SOLVES; s++) begin
      wait (solves_since_reset == s);
      pixel_queued = pixel_queued + 1;
    end
    drain();

    if (solves_since_reset != WAIT_SOLVES)
      fail($sformatf("%0d solve_done pulses after the reset; %0d grid frames sent", solves_since_reset, WAIT_SOLVES));
    if (frames_since_reset != WAIT_SOLVES)
      fail($sformatf("%0d whole pixel frames checked after the reset; %0d sent", frames_since_reset, WAIT_SOLVES));
  endtask

  task automatic run_scan_idle();
    grid_queued = 1;
    wait (solves == 1);
    pixel_queued = 1;
    drain();

    // Shift at the scan clock with the block idle. Outputs are not judged
    // until the next reset, because in a netlist the chains load every
    // control register.
    @(negedge clk);
    judging = 0;
    scan_en = 1;
    half_period = SCAN_PERIOD_NS / 2.0;
    $display("[cycle %0d] scan_en high, clk at %0.1f ns", cycle, SCAN_PERIOD_NS);
    wait (scan_edges >= SCAN_EDGES);
    @(negedge clk);
    scan_en = 0;
    half_period = period_ns / 2.0;
    $display("[cycle %0d] scan_en low after %0d rising edges, clk at %0.3f ns", cycle, scan_edges, period_ns);
    repeat (2) @(posedge clk);
    reset_block();

    grid_queued = 1;
    wait (solves_since_reset == 1);
    pixel_queued = 1;
    drain();

    if (frames_since_reset != 1)
      fail("no whole gain frame after the scan phase");
  endtask

  // Settings and first reset
  initial begin
    finished = 0;
    errors = 0;
    cycle = 0;
    armed = 0;
    judging = 0;
    in_reset = 0;
    low_edges = 0;
    high_edges = 0;
    last_low_edges = 0;
    resets = 0;
    grid_queued = 0;
    grid_index = 0;
    grid_close_cycle = 0;
    solves = 0;
    last_done_cycle = 0;
    pixel_queued = 0;
    pixel_index = 0;
    pixel_running = 0;
    source_frames = 0;
    frames_taken = 0;
    discarded = 0;
    discard_stalls = 0;
    reference_done = 0;
    gain_beats = 0;
    frames_checked = 0;
    latency_max = 0;
    stray_gains = 0;
    wrong_gains = 0;
    scan_edges = 0;
    idle_cycles = 0;
    block_restart();

    // read plusargs
    test_name = "reset_frame";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0)
      random_state = 1;
    cut_frame = 1 + seed % 2;
    fall_beat = CUT_BEAT - RESET_EDGES;
    void'($value$plusargs("fall_beat=%d", fall_beat));
    if (fall_beat < 0 || fall_beat >= FRAME_BEATS)
      fail($sformatf("fall_beat %0d outside the frame", fall_beat));
    half_period = period_ns / 2.0;
    $display("test %s, seed %0d, period %0.3f ns, %0d x %0d image, %0d beats a frame", test_name, seed, period_ns,
             IMAGE_W, IMAGE_H, FRAME_BEATS);
    build_config();

    // quiet inputs
    grid_valid_drive = 0;
    grid_beat_drive = '0;
    pixel_valid_drive = 0;
    pixel_beat_drive = '0;
    s_grid_tvalid = 0;
    {s_grid_tlast, s_grid_tuser, s_grid_tdata} = '0;
    s_pix_tvalid = 0;
    {s_pix_tuser, s_pix_tlast, s_pix_tdata} = '0;
    m_gain_tready = 1;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    clk = 0;
    configured = 1;

    // hold the first reset for its minimum length over a random start state
    #(RESET_CYCLES * period_ns);
    rst_n = 1;
    wait (armed && !in_reset);

    case (test_name)
      "reset_frame": run_reset_frame();
      "reset_wait": run_reset_wait();
      "scan_idle": run_scan_idle();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run("run complete");
  end

  // Clock
  initial begin
    wait (configured);
    forever #(half_period) clk = ~clk;
  end

endmodule
