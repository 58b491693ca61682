--- a/tb/barinas_ltm_tb.sv
+++ b/tb/barinas_ltm_tb.sv
@@ -16,6 +16,9 @@
   localparam int TAIL_CYCLES = 200;
   localparam int ERROR_LIMIT = 20;
   localparam int PROGRESS_BEATS = 16384;
+  localparam int PLAN_DEPTH = 8192;
+  localparam int BLOCK_DEPTH = FRAME_DEPTH + 4;
+  localparam int LOOSE_TAIL = 400;
 
   // numbers from the specification
   localparam int COPY_CYCLES = 150;
@@ -52,6 +55,15 @@
     START_BACK_TO_BACK
   } start_rule_t;
 
+  typedef enum int {
+    ERROR_NONE,
+    ERROR_LONG,
+    ERROR_SHORT,
+    ERROR_RESTART,
+    ERROR_RESET,
+    ERROR_CONFIG_LAST
+  } error_kind_t;
+
   // ports
   logic        clk;
   logic        rst_n;
@@ -120,6 +132,9 @@
   bit          finished;
   start_rule_t start_rule [FRAME_DEPTH];
   bit          grid_gate [FRAME_DEPTH];
+  error_kind_t error_kind;
+  int          error_frame;
+  int          config_last_frame;
 
   // case data
   logic [64:0] grid_memory [GRID_DEPTH];
@@ -152,6 +167,31 @@
   int solve_count;
   int solve_reference;
 
+  // grid source plan: the case frames, with the run's error frames before one of them
+  logic [65:0] plan_beat [PLAN_DEPTH];
+  int          plan_case [PLAN_DEPTH];
+  int          plan_gate [PLAN_DEPTH];
+  int          plan_length;
+  int          plan_pointer;
+  int          error_before;
+
+  // grid frames as the block takes them, from its own count of 300 grid beats
+  int block_count;
+  int block_beats;
+  int block_case;
+  bit block_has_case;
+  bit block_drop;
+  int block_frames;
+  int block_done_cycle [BLOCK_DEPTH];
+  int block_frame_case [BLOCK_DEPTH];
+  bit base_exact [FRAME_DEPTH];
+  int solves;
+  int active_base;
+  int reopen_cycle;
+  int dropped_beats;
+  int drops;
+  int error_solves;
+
   // pixel source
   int pixel_pointer;
   int pixel_frame;
@@ -262,6 +302,9 @@
              gain_held_cycles, grid_gap_cycles, pixel_gap_cycles);
     if (long_pauses)
       $display("%0d long pixel pauses checked for a frozen block", pauses_checked);
+    if (error_kind != ERROR_NONE)
+      $display("%s: %0d solves of an unspecified base not compared, %0d drops up to a TLAST beat",
+               error_text(error_kind), error_solves, drops);
     $display("gain stream checked against tests/cases/%s/gain.hex", case_name);
     if (unstalled_run != "")
       $display("this is the expected file of the %s run, which has no back-pressure, so the two gain streams are identical bit for bit",
@@ -298,6 +341,9 @@
     strict_timing = 0;
     report_figures = 0;
     reset_plan = 0;
+    error_kind = ERROR_NONE;
+    error_frame = -1;
+    config_last_frame = -1;
     for (int i = 0; i < FRAME_DEPTH; i++) begin
       start_rule[i] = START_AFTER_DONE;
       grid_gate[i] = 1;
@@ -311,6 +357,9 @@
       "backpressure": begin
         gain_random = 1;
         unstalled_run = "workload";
+        error_kind = ERROR_CONFIG_LAST;
+        error_frame = 2;
+        config_last_frame = 1;
       end
       "gaps": begin
         case_name = "random";
@@ -341,10 +390,14 @@
       "extremes": begin
         case_name = "extremes";
         strict_timing = 1;
+        error_kind = ERROR_LONG;
+        error_frame = 2;
       end
       "size_wide": begin
         case_name = "size_wide";
         strict_timing = 1;
+        error_kind = ERROR_SHORT;
+        error_frame = 1;
       end
       "size_tall": begin
         case_name = "size_tall";
@@ -357,11 +410,15 @@
         long_pauses = 1;
         gain_random = 1;
         unstalled_run = "config";
+        error_kind = ERROR_RESTART;
+        error_frame = 2;
       end
       "reset": begin
         case_name = "reset";
         gain_random = 1;
         reset_plan = 1;
+        error_kind = ERROR_RESET;
+        error_frame = 0;
       end
       default: begin
         $display("BENCH ERROR unknown test '%s'", test_name);
@@ -451,12 +508,9 @@
     grid_frame = 0;
     grid_count = 0;
     grid_gap = 0;
-    grid_closed = 0;
-    grids_done = 0;
     grid_start_cycle = 0;
     grid_load_cycles = 0;
-    solve_count = 0;
-    solve_reference = 0;
+    block_restart();
     pixel_pointer = 0;
     pixel_frame = 0;
     pixel_gap = 0;
@@ -471,7 +525,6 @@
     ready_low = 0;
     tail_cycles = 0;
     for (int i = 0; i < FRAME_DEPTH; i++) begin
-      grid_done_cycle[i] = 0;
       drain_grid_done[i] = 0;
       pixel_started[i] = 0;
       pixel_start_cycle[i] = 0;
@@ -513,6 +566,168 @@
       3: reset_target = random_range(1, COPY_CYCLES - 10);
       default: reset_target = 0;
     endcase
+    build_plan();
+  endtask
+
+  // Start of the block's own framing and solves, after every reset
+  task automatic block_restart();
+    grid_closed = 0;
+    grids_done = 0;
+    solve_count = 0;
+    solve_reference = 0;
+    block_count = 0;
+    block_beats = 0;
+    block_case = -1;
+    block_has_case = 0;
+    block_drop = 0;
+    block_frames = 0;
+    solves = 0;
+    active_base = -1;
+    reopen_cycle = cycle;
+    for (int i = 0; i < FRAME_DEPTH; i++) begin
+      grid_done_cycle[i] = 0;
+      base_exact[i] = 1;
+    end
+    for (int i = 0; i < BLOCK_DEPTH; i++) begin
+      block_done_cycle[i] = 0;
+      block_frame_case[i] = -1;
+    end
+  endtask
+
+  // Grid source plan
+
+  function automatic string error_text(error_kind_t kind);
+    case (kind)
+      ERROR_LONG: return "long frame, TLAST on grid beat 301";
+      ERROR_SHORT: return "short frame, TLAST before grid beat 300";
+      ERROR_RESTART: return "frame abandoned and sent again from its start";
+      ERROR_RESET: return "block reset inside a frame while the grid source goes on";
+      ERROR_CONFIG_LAST: return "frame without TLAST, then dropped configuration beats with TLAST on the last";
+      default: return "no error frame";
+    endcase
+  endfunction
+
+  task automatic add_beat(logic [64:0] beat, bit last, int index, int gate);
+    if (plan_length >= PLAN_DEPTH) begin
+      fail("grid source plan is longer than the bench holds");
+      return;
+    end
+    plan_beat[plan_length] = {last, beat};
+    plan_case[plan_length] = index;
+    plan_gate[plan_length] = gate;
+    plan_length = plan_length + 1;
+  endtask
+
+  // Add an error frame: two beats to unlisted configuration addresses, then
+  // random grid beats, with TLAST on grid beat last_beat (none when 0). The
+  // same seed gives the same frame again.
+  task automatic add_error_frame(longint unsigned frame_seed, int grid_beats, int last_beat, int gate);
+    longint unsigned saved_state;
+    saved_state = random_state;
+    random_state = frame_seed;
+    for (int i = 0; i < 2; i++)
+      add_beat({1'b1, 32'(random_next()), 8'(random_next()), 8'(random_range(8'h65, 8'hFF)), 16'(random_next())},
+               0, -1, i == 0 ? gate : -1);
+    for (int n = 1; n <= grid_beats; n++)
+      add_beat({1'b0, 32'(random_next()), 32'(random_next())}, n == last_beat, -1, -1);
+    random_state = saved_state;
+  endtask
+
+  // Add configuration beats that the block must drop: they make the image two
+  // pixels wider and two lines taller than frame f expects, so a beat applied
+  // by mistake misplaces every later pixel frame
+  task automatic add_dropped_config(int f);
+    logic [15:0] width;
+    logic [15:0] height;
+    bit          rewritten;
+    width = 16'd64;
+    height = 16'd32;
+    rewritten = 0;
+    for (int i = 0; i < grid_first[f + 1]; i++) begin
+      if (grid_memory[i][64] && grid_memory[i][23:16] == 8'h61) begin
+        width = grid_memory[i][15:0] & 16'h1FFF;
+        rewritten = rewritten || i >= grid_first[f];
+      end
+      if (grid_memory[i][64] && grid_memory[i][23:16] == 8'h62) begin
+        height = grid_memory[i][15:0] & 16'h1FFF;
+        rewritten = rewritten || i >= grid_first[f];
+      end
+    end
+    if (rewritten)
+      fail($sformatf("grid frame %0d of case %s writes the image size, so dropped size beats would not show", f, case_name));
+    add_beat({1'b1, 40'(random_next()), 8'h61, width + 16'd2}, 0, -1, -1);
+    add_beat({1'b1, 40'(random_next()), 8'h62, height + 16'd2}, 1, -1, -1);
+  endtask
+
+  // Add the run's error frames before case frame f, the first beat held by
+  // the start rule of frame f
+  task automatic add_error(int f);
+    longint unsigned first_seed;
+    longint unsigned second_seed;
+    int beats;
+    int start;
+    start = plan_length;
+    first_seed = {random_next(), random_next()} | 64'd1;
+    second_seed = {random_next(), random_next()} | 64'd1;
+    beats = random_range(1, GRID_BEATS - 1);
+    case (error_kind)
+      ERROR_LONG:
+        add_error_frame(first_seed, GRID_BEATS + 1, GRID_BEATS + 1, f);
+      ERROR_SHORT: begin
+        add_error_frame(first_seed, beats, beats, f);
+        add_error_frame(second_seed, GRID_BEATS, GRID_BEATS, -1);
+      end
+      ERROR_RESTART: begin
+        add_error_frame(first_seed, beats, 0, f);
+        add_error_frame(first_seed, GRID_BEATS, GRID_BEATS, -1);
+      end
+      ERROR_RESET: begin
+        reset_target = plan_length + 2 + random_range(1, GRID_BEATS - 20);
+        add_error_frame(first_seed, GRID_BEATS, GRID_BEATS, f);
+        add_error_frame(second_seed, GRID_BEATS, GRID_BEATS, -1);
+      end
+      ERROR_CONFIG_LAST: begin
+        add_error_frame(first_seed, GRID_BEATS, 0, f);
+        add_dropped_config(f);
+      end
+      default: ;
+    endcase
+    if (armed)
+      $display("grid source sends an error frame before grid frame %0d: %s (%0d beats)",
+               f, error_text(error_kind), plan_length - start);
+  endtask
+
+  // Lay out the beats of one pass through the case. TLAST marks the 300th
+  // grid beat of each frame, and in one run also its last configuration beat.
+  task automatic build_plan();
+    int last_config;
+    int loose_frame;
+    plan_length = 0;
+    plan_pointer = 0;
+    error_before = -1;
+    if (error_kind != ERROR_NONE && (error_kind != ERROR_RESET || reset_stage == 4))
+      error_before = error_frame;
+
+    // In the reset run, end the first frame of the pass that is reset right
+    // after its first swap without TLAST, and follow it with a long tail, so
+    // that the reset lands while the block drops the tail
+    loose_frame = reset_plan && reset_stage == 2 ? 0 : -1;
+
+    for (int f = 0; f < grid_used; f++) begin
+      if (f == error_before)
+        add_error(f);
+      last_config = grid_first[f + 1] - GRID_BEATS - 1;
+      if (armed && f == config_last_frame && last_config >= grid_first[f])
+        $display("grid source sends TLAST on the last configuration beat of grid frame %0d as well", f);
+      for (int i = grid_first[f]; i < grid_first[f + 1]; i++)
+        add_beat(grid_memory[i], (i == grid_first[f + 1] - 1 && f != loose_frame) || (f == config_last_frame && i == last_config),
+                 i, i == grid_first[f] ? f : -1);
+      if (f == loose_frame) begin
+        add_error_frame({random_next(), random_next()} | 64'd1, LOOSE_TAIL, LOOSE_TAIL, -1);
+        if (armed)
+          $display("grid source sends grid frame %0d without TLAST, then %0d more grid beats up to a TLAST", f, LOOSE_TAIL);
+      end
+    end
   endtask
 
   // Reset edges, counted as the specification counts them
@@ -534,12 +749,18 @@
       in_reset = high_edges < RELEASE_EDGES && last_low_edges >= RESET_EDGES;
 
     if (!rst_n && low_edges == RESET_EDGES) begin
-      if (armed) begin
+      if (armed)
         resets_applied = resets_applied + 1;
-        $display("[cycle %0d] reset %0d takes effect; the case starts again", cycle, resets_applied);
+      if (armed && source_goes_on()) begin
+        $display("[cycle %0d] reset %0d takes effect; the grid source goes on from beat %0d of its plan",
+                 cycle, resets_applied, plan_pointer);
+        block_restart();
+      end else begin
+        if (armed)
+          $display("[cycle %0d] reset %0d takes effect; the case starts again", cycle, resets_applied);
+        armed = 1;
+        restart();
       end
-      armed = 1;
-      restart();
     end
   endtask
 
@@ -548,13 +769,14 @@
     reset_length = length;
     reset_offset = period_ns * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0);
     reset_stage = reset_stage + 1;
-    $display("[cycle %0d] reset %0d requested, %0d cycles, grid beat %0d, pixel beat %0d, gain beat %0d",
-             cycle, reset_stage, length, grid_pointer, pixel_pointer, gain_index);
+    $display("[cycle %0d] reset %0d requested, %0d cycles, grid beat %0d (%0d of the source plan), pixel beat %0d, gain beat %0d",
+             cycle, reset_stage, length, grid_pointer, plan_pointer, pixel_pointer, gain_index);
   endtask
 
   // Resets of the reset run: during the first load or solve, inside a pixel
-  // frame with a gain beat held by back-pressure, right after a swap, and
-  // while the pixel input is held off for the base copy
+  // frame with a gain beat held by back-pressure, right after a swap, while
+  // the pixel input is held off for the base copy, and inside an error frame
+  // that the grid source goes on sending
   task automatic plan_reset();
     if (!reset_plan || !armed || reset_request || !rst_n || in_reset)
       return;
@@ -579,6 +801,10 @@
         if (solve_count == 1 && gain_frame == 1 && hold_cycles >= reset_target)
           request_reset(RESET_MINIMUM);
       end
+      4: begin
+        if (plan_pointer >= reset_target)
+          request_reset(RESET_MINIMUM);
+      end
       default: ;
     endcase
   endtask
@@ -598,32 +824,106 @@
 
   // Grid beats
 
+  // Follow the block's framing: 300 grid beats make a frame, and a 300th
+  // grid beat without TLAST makes the block drop every beat up to and
+  // including the next beat with TLAST. A frame is exact when it holds
+  // exactly the beats of the next case frame.
+  task automatic block_take(int p);
+    logic [65:0] beat;
+    int          index;
+    string       kind;
+    beat = plan_beat[p];
+    index = plan_case[p];
+    if (block_drop) begin
+      dropped_beats = dropped_beats + 1;
+      if (index >= 0)
+        fail($sformatf("bench plan: grid beat %0d of case %s falls where the block drops beats", index, case_name));
+      if (beat[65]) begin
+        block_drop = 0;
+        kind = beat[64] ? "configuration" : "grid";
+        $display("[cycle %0d] %0d beats dropped, the last a %s beat with TLAST; the next beat starts a frame",
+                 cycle, dropped_beats, kind);
+      end
+      return;
+    end
+
+    if (block_beats == 0)
+      block_case = (index >= 0 && grids_done < grid_used && index == grid_first[grids_done]) ? grids_done : -1;
+    else if (block_case >= 0 && index != grid_first[block_case] + block_beats)
+      block_case = -1;
+    block_has_case = block_has_case || index >= 0;
+    block_beats = block_beats + 1;
+    if (!beat[64])
+      block_count = block_count + 1;
+    if (block_count < GRID_BEATS)
+      return;
+
+    // the block closes its frame
+    if (block_case >= 0 && index != grid_first[block_case + 1] - 1)
+      block_case = -1;
+    if (block_case < 0 && block_has_case)
+      fail($sformatf("bench plan: beats of case %s fall into a grid frame with an unspecified base", case_name));
+    if (block_frames >= BLOCK_DEPTH) begin
+      fail("more grid frames than the bench holds");
+      return;
+    end
+    block_done_cycle[block_frames] = cycle;
+    block_frame_case[block_frames] = block_case;
+    block_frames = block_frames + 1;
+    grid_closed = 1;
+    if (block_case >= 0) begin
+      grid_done_cycle[block_case] = cycle;
+      grids_done = grids_done + 1;
+      base_exact[block_case] = beat[65];
+      if (beat[65])
+        $display("[cycle %0d] grid frame %0d loaded (%0d beats)", cycle, block_case, grid_length[block_case]);
+      else
+        $display("[cycle %0d] grid frame %0d loaded (%0d beats), its 300th grid beat without TLAST, so its base is unspecified",
+                 cycle, block_case, grid_length[block_case]);
+    end else begin
+      kind = beat[65] ? "with" : "without";
+      $display("[cycle %0d] error frame loaded (%0d beats, 300th grid beat %s TLAST); its base is unspecified, so it is not compared",
+               cycle, block_beats, kind);
+    end
+    if (!beat[65]) begin
+      block_drop = 1;
+      drops = drops + 1;
+      dropped_beats = 0;
+    end
+    block_count = 0;
+    block_beats = 0;
+    block_has_case = 0;
+  endtask
+
   task automatic accept_grid();
-    logic [64:0] expected;
-    if (grid_pointer >= grid_total_used) begin
+    logic [65:0] expected;
+    int          index;
+    if (plan_pointer >= plan_length) begin
       fail("grid beat accepted beyond the end of the case");
       return;
     end
-    expected = grid_memory[grid_pointer];
-    if ({s_grid_tuser, s_grid_tdata} != expected)
-      fail($sformatf("bench drove grid beat %0d wrongly", grid_pointer));
-    if (!s_grid_tuser && grid_count == 0)
-      grid_start_cycle = cycle;
-
-    grid_pointer = grid_pointer + 1;
-    if (!s_grid_tuser)
-      grid_count = grid_count + 1;
-    if (grid_count == GRID_BEATS) begin
-      if (grid_pointer != grid_first[grid_frame + 1])
-        fail($sformatf("grid frame %0d of case %s does not end with its 300th grid beat", grid_frame, case_name));
-      grid_done_cycle[grid_frame] = cycle;
-      if (grid_frame == 0)
-        grid_load_cycles = cycle - grid_start_cycle + 1;
-      grid_closed = 1;
-      grids_done = grids_done + 1;
-      $display("[cycle %0d] grid frame %0d loaded (%0d beats)", cycle, grid_frame, grid_length[grid_frame]);
-      grid_frame = grid_frame + 1;
-      grid_count = 0;
+    expected = plan_beat[plan_pointer];
+    index = plan_case[plan_pointer];
+    if ({s_grid_tlast, s_grid_tuser, s_grid_tdata} != expected)
+      fail($sformatf("bench drove grid beat %0d of its plan wrongly", plan_pointer));
+    block_take(plan_pointer);
+    plan_pointer = plan_pointer + 1;
+
+    // source progress through the case frames
+    if (index >= 0) begin
+      if (!s_grid_tuser && grid_count == 0)
+        grid_start_cycle = cycle;
+      grid_pointer = index + 1;
+      if (!s_grid_tuser)
+        grid_count = grid_count + 1;
+      if (grid_count == GRID_BEATS) begin
+        if (grid_pointer != grid_first[grid_frame + 1])
+          fail($sformatf("grid frame %0d of case %s does not end with its 300th grid beat", grid_frame, case_name));
+        if (grid_frame == 0)
+          grid_load_cycles = cycle - grid_start_cycle + 1;
+        grid_frame = grid_frame + 1;
+        grid_count = 0;
+      end
     end
 
     // back-pressure on the last grid beats while gains flow
@@ -642,7 +942,7 @@
       grid_gap = 1;
 
     // long pause inside the grid frame
-    if (grid_frame < grid_used && grid_count > 0 && grid_count == grid_pause_beat[grid_frame]) begin
+    if (index >= 0 && grid_frame < grid_used && grid_count > 0 && grid_count == grid_pause_beat[grid_frame]) begin
       grid_gap = random_range(PAUSE_MIN, PAUSE_MAX);
       grid_pause_start = cycle;
       grid_pause_end = cycle + grid_gap;
@@ -655,8 +955,8 @@
   function automatic bit grid_may_send();
     int f;
     int last_frame;
-    f = grid_frame;
-    if (grid_pointer != grid_first[f] || f == 0)
+    f = plan_gate[plan_pointer];
+    if (f <= 0)
       return 1;
 
     // Hold a grid frame back until the pixel frames of the older bases have
@@ -682,11 +982,11 @@
   endfunction
 
   task automatic drive_grid();
-    logic [64:0] beat;
+    logic [65:0] beat;
     grid_data_drive = {random_next(), random_next()};
     grid_user_drive = random_next() % 2;
     grid_last_drive = random_next() % 2;
-    if (in_reset) begin
+    if (in_reset && !source_goes_on()) begin
       grid_valid_drive = 0;
     end else if (s_grid_tvalid && !s_grid_tready) begin
       grid_valid_drive = 1;
@@ -697,12 +997,12 @@
       grid_gap = grid_gap - 1;
       grid_gap_cycles = grid_gap_cycles + 1;
       grid_valid_drive = 0;
-    end else if (grid_pointer < grid_total_used && grid_may_send()) begin
-      beat = grid_memory[grid_pointer];
+    end else if (plan_pointer < plan_length && grid_may_send()) begin
+      beat = plan_beat[plan_pointer];
       grid_valid_drive = 1;
       grid_data_drive = beat[63:0];
       grid_user_drive = beat[64];
-      grid_last_drive = !beat[64] && grid_count == GRID_BEATS - 1;
+      grid_last_drive = beat[65];
     end else begin
       grid_valid_drive = 0;
     end
@@ -725,16 +1025,19 @@
 
     // base in use by a starting frame
     if (pixel_pointer == pixel_first[j]) begin
-      base = solve_count - 1;
+      base = active_base;
       pixel_started[j] = 1;
       pixel_start_cycle[j] = cycle;
-      if (solve_count == 0)
+      if (solves == 0)
         fail($sformatf("pixel frame %0d accepted before the first solve_done", j));
       else if (base != pixel_grid[j])
         fail($sformatf("pixel frame %0d started on base %0d; the case expects base %0d (%0d cycles after grid frame %0d was loaded, solve reference %0d)",
                        j, base, pixel_grid[j], cycle - grid_done_cycle[grids_done > 0 ? grids_done - 1 : 0],
                        grids_done - 1, solve_reference));
       $display("[cycle %0d] pixel frame %0d started on base %0d (%0d beats)", cycle, j, base, pixel_length[j]);
+      if (base >= 0 && !base_exact[base])
+        $display("[cycle %0d] pixel frame %0d: base %0d is unspecified after a frame without TLAST, so only tuser and tlast of its gains are compared",
+                 cycle, j, base);
     end
 
     accept_cycle[pixel_pointer % LATENCY_DEPTH] = cycle;
@@ -774,7 +1077,7 @@
       return 1;
     case (start_rule[j])
       START_AFTER_DONE:
-        return solve_count > g || (solve_count == 0 && g == 0);
+        return solve_count > g || (solves == 0 && g == 0 && error_before != 0);
       START_ON_HOLD:
         return solve_count == g && grids_done > g && hold_cycles >= HOLD_CYCLES;
       START_LATE:
@@ -851,6 +1154,8 @@
     end
     expected = gain_memory[gain_index];
     actual = {m_gain_tuser, m_gain_tlast, m_gain_tdata};
+    if (!base_exact[pixel_grid[j]])
+      actual[31:0] = expected[31:0];
     if (actual != expected) begin
       line = (gain_index - pixel_first[j]) / (pixel_length[j] / pixel_line_beats(j));
       beat = (gain_index - pixel_first[j]) % (pixel_length[j] / pixel_line_beats(j));
@@ -906,11 +1211,14 @@
     int solve_cycles;
     int expected_cycles;
     bit waited;
-    if (grids_done <= solve_count) begin
+    int g;
+    string wait_text;
+    if (block_frames <= solves) begin
       fail("solve_done with no grid frame loaded");
       return;
     end
-    solve_cycles = cycle - 1 - grid_done_cycle[solve_count];
+    g = block_frame_case[solves];
+    solve_cycles = cycle - 1 - block_done_cycle[solves];
     waited = cycle - last_pixel_activity < WAIT_WINDOW;
     if (cycle - last_pixel_ready <= COPY_CYCLES)
       fail($sformatf("s_pix_tready was high %0d cycles before solve_done; the base copy holds it low for %0d cycles",
@@ -921,21 +1229,33 @@
         fail($sformatf("grid frame %0d solved in %0d cycles; the limit is under %0d", solve_count, solve_cycles, SOLVE_LIMIT));
 
       // check the exact solve time, which no data changes
-      expected_cycles = solve_count == 0 ? FIRST_SOLVE_CYCLES : SOLVE_CYCLES;
+      expected_cycles = solves == 0 ? FIRST_SOLVE_CYCLES : SOLVE_CYCLES;
       if (strict_timing && solve_cycles != expected_cycles)
         fail($sformatf("grid frame %0d solved in %0d cycles; the schedule takes %0d", solve_count, solve_cycles, expected_cycles));
       if (!solve_figure_valid || solve_cycles > solve_figure)
         solve_figure = solve_cycles;
       solve_figure_valid = 1;
     end
-    if (waited)
+    wait_text = waited ? ", after a wait for the curve path" : "";
+    if (g < 0)
+      $display("[cycle %0d] solve_done %0d: error frame, %0d cycles from its last grid beat%s; no pixel frame uses its unspecified base",
+               cycle, solves + 1, solve_cycles, wait_text);
+    else if (waited)
       $display("[cycle %0d] solve_done %0d: grid frame %0d, %0d cycles from its last grid beat, after a wait for the curve path",
-               cycle, solve_count + 1, solve_count, solve_cycles);
+               cycle, solves + 1, solve_count, solve_cycles);
     else
       $display("[cycle %0d] solve_done %0d: grid frame %0d, %0d cycles from its last grid beat",
-               cycle, solve_count + 1, solve_count, solve_cycles);
-    solve_count = solve_count + 1;
+               cycle, solves + 1, solve_count, solve_cycles);
+    if (g >= 0 && g != solve_count)
+      fail($sformatf("bench plan: solve_done %0d gives grid frame %0d; grid frame %0d is next", solves + 1, g, solve_count));
+    solves = solves + 1;
+    active_base = g;
+    if (g >= 0)
+      solve_count = solve_count + 1;
+    else
+      error_solves = error_solves + 1;
     grid_closed = 0;
+    reopen_cycle = cycle;
 
     if (reset_plan && reset_stage == 2)
       reset_target = cycle + random_range(0, 300);
@@ -991,7 +1311,9 @@
     // check ready rules
     if (grid_closed && s_grid_tready)
       fail($sformatf("s_grid_tready high during the solve of grid frame %0d", solve_count));
-    if (solve_count == 0 && s_pix_tready)
+    if (block_drop && !grid_closed && cycle > reopen_cycle && !s_grid_tready)
+      fail("s_grid_tready low while the block drops grid beats; dropped beats are taken at full rate");
+    if (solves == 0 && s_pix_tready)
       fail("s_pix_tready high before the first solve_done");
     if (s_pix_tready)
       last_pixel_ready = cycle;
@@ -1021,7 +1343,7 @@
       idle_cycles = idle_cycles + 1;
     if (idle_cycles >= IDLE_LIMIT) begin
       fail($sformatf("watchdog: nothing moved for %0d cycles; grid beat %0d of %0d (tvalid %0b tready %0b), pixel beat %0d of %0d (tvalid %0b tready %0b), gain beat %0d (tvalid %0b tready %0b), %0d solves",
-                     IDLE_LIMIT, grid_pointer, grid_total_used, s_grid_tvalid, s_grid_tready,
+                     IDLE_LIMIT, plan_pointer, plan_length, s_grid_tvalid, s_grid_tready,
                      pixel_pointer, pixel_total_used, s_pix_tvalid, s_pix_tready,
                      gain_index, m_gain_tvalid, m_gain_tready, solve_count));
       finish_run("stopped by the watchdog");
@@ -1029,11 +1351,17 @@
   endtask
 
   function automatic bit case_complete();
-    return (!reset_plan || reset_stage >= 4) && !reset_request
-           && solve_count == grid_used && grid_pointer == grid_total_used
+    return (!reset_plan || reset_stage >= 5) && !reset_request
+           && solve_count == grid_used && plan_pointer == plan_length
+           && solves == block_frames && block_beats == 0 && !block_drop
            && pixel_pointer == pixel_total_used && gain_index == pixel_total_used;
   endfunction
 
+  // The grid source keeps sending through the block reset of the reset run
+  function automatic bit source_goes_on();
+    return reset_plan && reset_stage == 5;
+  endfunction
+
   // Bench cycle
 
   always @(posedge clk) if (!finished) begin
@@ -1052,6 +1380,8 @@
 
     if (armed && !in_reset && case_complete()) begin
       tail_cycles = tail_cycles + 1;
+      if (tail_cycles == TAIL_CYCLES && error_kind != ERROR_NONE && (drops == 0 || error_solves == 0))
+        fail($sformatf("the %s never made the block solve an unspecified base and drop beats", error_text(error_kind)));
       if (tail_cycles == TAIL_CYCLES)
         finish_run("case complete");
     end
@@ -1105,6 +1435,8 @@
     grid_gap_cycles = 0;
     pixel_gap_cycles = 0;
     pauses_checked = 0;
+    drops = 0;
+    error_solves = 0;
     solve_figure = 0;
     solve_figure_valid = 0;
     configured = 0;
