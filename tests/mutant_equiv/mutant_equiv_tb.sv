// Mutant equivalence testbench

`timescale 1ns / 1ps

module mutant_equiv_tb;
  import ltm_pkg::*;

  // input domains
  localparam int DIVISORS = 1 << 13;
  localparam int PAIRS = 1 << 16;

  // The tag carries the divisor, so that each result names its input.
  localparam int TAG_W = 13;

  // run limits
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 16;
  localparam int WEIGHT_DEPTH = 5;
  localparam int REPORT_LIMIT = 5;
  localparam int PROGRESS_CYCLES = 16384;
  localparam int WATCHDOG_CYCLES = PAIRS + DIVISORS + 1000;

  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reciprocal pair
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [12:0]      in_divisor = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             original_valid;
  logic [15:0]      original_quotient;
  logic [TAG_W-1:0] original_tag;
  logic             mutant_valid;
  logic [15:0]      mutant_quotient;
  logic [TAG_W-1:0] mutant_tag;

  ltm_reciprocal #(
    .TAG_W (TAG_W)
  ) u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_divisor   (in_divisor),
    .in_tag       (in_tag),
    .out_valid    (original_valid),
    .out_quotient (original_quotient),
    .out_tag      (original_tag)
  );

  ltm_reciprocal_mutant #(
    .TAG_W (TAG_W)
  ) u_reciprocal_mutant (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_divisor   (in_divisor),
    .in_tag       (in_tag),
    .out_valid    (mutant_valid),
    .out_quotient (mutant_quotient),
    .out_tag      (mutant_tag)
  );

  // edge weight pair
  logic [NODE_W-1:0]                   first = '0;
  logic [NODE_W-1:0]                   second = '0;
  logic [TABLE_SIZE-1:0][WEIGHT_W-1:0] gradient_table = '0;
  logic [7:0]                          strength = '0;
  logic [3:0]                          gradient_shift = '0;
  logic [WEIGHT_W-1:0]                 original_weight;
  logic [WEIGHT_W-1:0]                 mutant_weight;

  ltm_edge_weight u_edge_weight (
    .clk            (clk),
    .first          (first),
    .second         (second),
    .gradient_table (gradient_table),
    .strength       (strength),
    .gradient_shift (gradient_shift),
    .weight         (original_weight)
  );

  ltm_edge_weight_mutant u_edge_weight_mutant (
    .clk            (clk),
    .first          (first),
    .second         (second),
    .gradient_table (gradient_table),
    .strength       (strength),
    .gradient_shift (gradient_shift),
    .weight         (mutant_weight)
  );

  // run state
  bit          reciprocal_done;
  bit          edge_done;
  bit          divisor_seen [DIVISORS];
  bit          pair_seen [PAIRS];
  int          reciprocal_cycles;
  int          reciprocal_results;
  int          reciprocal_divisors;
  int          reciprocal_mismatches;
  int          reciprocal_unknown;
  string       reciprocal_first;
  int          edge_cycles;
  int          edge_pairs;
  int          edge_mismatches;
  int          edge_unknown;
  string       edge_first;
  logic [15:0] entry_pair;
  logic [15:0] product_pair;
  logic [15:0] weight_pair;

  // Sweep every 13-bit divisor, one a cycle
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;
    for (int divisor = 0; divisor < DIVISORS; divisor++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_divisor <= 13'(divisor);
      in_tag <= TAG_W'(divisor);
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_divisor <= '0;
    in_tag <= '0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    reciprocal_done = 1'b1;
  end

  // Compare every reciprocal output in every cycle after reset
  always @(negedge clk) begin
    if (!rst && !reciprocal_done) begin
      reciprocal_cycles++;
      if ($isunknown(original_valid) || (original_valid && ($isunknown(original_quotient) || $isunknown(original_tag)))) begin
        reciprocal_unknown++;
        if (reciprocal_unknown <= REPORT_LIMIT) begin
          $display("ERROR reciprocal cycle %0d: unknown output valid %b quotient %h tag %h",
                   cycle, original_valid, original_quotient, original_tag);
        end
      end else if (original_valid) begin
        reciprocal_results++;
        if (!divisor_seen[original_tag]) begin
          divisor_seen[original_tag] = 1'b1;
          reciprocal_divisors++;
        end
      end
      if (original_valid !== mutant_valid || original_quotient !== mutant_quotient || original_tag !== mutant_tag) begin
        reciprocal_mismatches++;
        if (reciprocal_mismatches == 1) begin
          $sformat(reciprocal_first, "divisor %0d: quotient %h against %h", original_tag,
                   original_quotient, mutant_quotient);
        end
        if (reciprocal_mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH reciprocal cycle %0d: original valid %b quotient %h tag %h, mutant valid %b quotient %h tag %h",
                   cycle, original_valid, original_quotient, original_tag, mutant_valid, mutant_quotient, mutant_tag);
        end
      end
    end
  end

  // Sweep every pair of table entry and strength, one a cycle. The gradient
  // equals first, so first picks the table index. The table page and the
  // strength follow two and three cycles later, when that index reaches the
  // entry and product registers, so that pair n is entry n % 256 with
  // strength n / 256.
  initial begin
    for (int step = 0; step < PAIRS + 3; step++) begin
      @(posedge clk);
      if (step < PAIRS) begin
        first <= NODE_W'(step % TABLE_SIZE);
      end
      if (step >= 2 && step < PAIRS + 2) begin
        for (int i = 0; i < TABLE_SIZE; i++) begin
          gradient_table[i] <= WEIGHT_W'(((step - 2) / TABLE_SIZE % 4) * TABLE_SIZE + i);
        end
      end
      if (step >= 3) begin
        strength <= 8'((step - 3) / 256);
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    edge_done = 1'b1;
  end

  // Record the pair at the product register and follow it to the weight.
  // Icarus 13 can report a known concatenation as unknown in $isunknown, so
  // the pair is tested as a named vector.
  assign entry_pair = {strength, u_edge_weight.entry};

  always @(posedge clk) begin
    if (!$isunknown(entry_pair) && !pair_seen[entry_pair]) begin
      pair_seen[entry_pair] = 1'b1;
      edge_pairs++;
    end
    product_pair <= entry_pair;
    weight_pair <= product_pair;
  end

  // Compare the weight in every cycle. The unit has no reset, so the weight
  // must be known once its pipeline has filled from the known inputs.
  always @(negedge clk) begin
    if (!edge_done) begin
      edge_cycles++;
      if (edge_cycles > WEIGHT_DEPTH && $isunknown(original_weight)) begin
        edge_unknown++;
        if (edge_unknown <= REPORT_LIMIT) begin
          $display("ERROR edge weight cycle %0d: unknown weight %h", cycle, original_weight);
        end
      end
      if (original_weight !== mutant_weight) begin
        edge_mismatches++;
        if (edge_mismatches == 1) begin
          $sformat(edge_first, "entry %0d strength %0d: weight %0d against %0d", weight_pair[7:0],
                   weight_pair[15:8], original_weight, mutant_weight);
        end
        if (edge_mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH edge weight cycle %0d: entry %0d strength %0d, original %0d, mutant %0d",
                   cycle, weight_pair[7:0], weight_pair[15:8], original_weight, mutant_weight);
        end
      end
    end
  end

  // Report progress
  always @(posedge clk) begin
    if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
      $display("mutant_equiv_tb: cycle %0d, %0d divisors and %0d pairs so far", cycle,
               reciprocal_divisors, edge_pairs);
    end
  end

  // Stop on a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("MUTANT EQUIV FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Sum up
  initial begin
    wait (reciprocal_done && edge_done);
    $display("mutant_equiv_tb: reciprocal %0d cycles compared, %0d results, %0d of %0d divisors, %0d mismatches, %0d unknown",
             reciprocal_cycles, reciprocal_results, reciprocal_divisors, DIVISORS, reciprocal_mismatches,
             reciprocal_unknown);
    $display("mutant_equiv_tb: edge weight %0d cycles compared, %0d of %0d pairs, %0d mismatches, %0d unknown",
             edge_cycles, edge_pairs, PAIRS, edge_mismatches, edge_unknown);

    if (reciprocal_mismatches > 0) begin
      $display("MUTANT EQUIV reciprocal FAIL outputs differ in %0d of %0d cycles, first at %s", reciprocal_mismatches,
               reciprocal_cycles, reciprocal_first);
    end else if (reciprocal_unknown > 0) begin
      $display("MUTANT EQUIV reciprocal FAIL %0d unknown outputs", reciprocal_unknown);
    end else if (reciprocal_divisors != DIVISORS || reciprocal_results != DIVISORS) begin
      $display("MUTANT EQUIV reciprocal FAIL %0d results for %0d of %0d divisors", reciprocal_results,
               reciprocal_divisors, DIVISORS);
    end else begin
      $display("MUTANT EQUIV reciprocal PASS %0d", reciprocal_divisors);
    end

    if (edge_mismatches > 0) begin
      $display("MUTANT EQUIV edge_weight FAIL outputs differ in %0d of %0d cycles, first at %s", edge_mismatches,
               edge_cycles, edge_first);
    end else if (edge_unknown > 0) begin
      $display("MUTANT EQUIV edge_weight FAIL %0d unknown weights", edge_unknown);
    end else if (edge_pairs != PAIRS) begin
      $display("MUTANT EQUIV edge_weight FAIL %0d of %0d pairs reached the product register", edge_pairs, PAIRS);
    end else begin
      $display("MUTANT EQUIV edge_weight PASS %0d", edge_pairs);
    end
    $finish;
  end

endmodule
