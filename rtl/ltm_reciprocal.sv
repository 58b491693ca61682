// Pipelined reciprocal divider

module ltm_reciprocal #(
  parameter int TAG_W = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [12:0]      in_divisor,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [15:0]      out_quotient,
  output logic [TAG_W-1:0] out_tag
);

  // Two quotient bits per stage
  localparam int STAGES = 8;

  // d = 64 alone gives 2^16, one above the Q0.16 range
  localparam logic [12:0] SATURATING_DIVISOR = 13'd64;

  logic [STAGES:0]             valid;
  logic [STAGES:0][12:0]       divisor;
  logic [STAGES-1:1][14:0]     triple;
  logic [STAGES:0][TAG_W-1:0]  tag;
  logic [STAGES:1][13:0]       remainder;
  logic [STAGES:1][15:0]       quotient;

  function automatic logic numerator(input logic [12:0] divisor_in, input int position);
    if (position > 12) begin
      return 1'b0;
    end
    return divisor_in[position];
  endfunction

  // Register the divisor
  always_ff @(posedge clk) begin
    divisor[0] <= in_divisor;
    tag[0] <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int HIGH = 17 - 2 * s;

    // The remainder grows by two bits a stage from 257 in the first, so the
    // first two stages need only 10 and 12 bits
    localparam int REMAINDER_W = (s == 1) ? 10 : ((s == 2) ? 12 : 14);

    logic [REMAINDER_W-1:0] stage_remainder;
    logic [13:0] partial;
    logic [15:0] quotient_in;
    logic [14:0] triple_in;
    logic [15:0] shifted;
    logic [16:0] minus_one;
    logic [16:0] minus_two;
    logic [16:0] minus_three;
    logic [1:0]  digit;
    logic [12:0] rest;

    // The numerator's upper bits give a starting remainder of 128. The first
    // stage also forms 3d, which the later stages take from a register.
    if (s == 1) begin : g_first
      assign partial = 14'd128;
      assign quotient_in = '0;
      assign triple_in = {2'd0, divisor[0]} + {1'b0, divisor[0], 1'b0};
    end else begin : g_next
      assign partial = remainder[s-1];
      assign quotient_in = quotient[s-1];
      assign triple_in = triple[s-1];
    end

    // Restoring radix-4 step on (2^23 + d) / 2d. The remainder stays below
    // 2d, so comparing the shifted remainder with d, 2d and 3d at once gives
    // two quotient bits, and the numerator's low bits are the bits of d.
    assign shifted = {1'b0, partial, numerator(divisor[s-1], HIGH)};
    assign minus_one = {1'b0, shifted} - {4'd0, divisor[s-1]};
    assign minus_two = {1'b0, shifted} - {3'd0, divisor[s-1], 1'b0};
    assign minus_three = {1'b0, shifted} - {2'd0, triple_in};

    always_comb begin
      digit = 2'd0;
      rest = shifted[12:0];
      if (!minus_three[16]) begin
        digit = 2'd3;
        rest = minus_three[12:0];
      end else if (!minus_two[16]) begin
        digit = 2'd2;
        rest = minus_two[12:0];
      end else if (!minus_one[16]) begin
        digit = 2'd1;
        rest = minus_one[12:0];
      end
    end

    always_ff @(posedge clk) begin
      stage_remainder <= REMAINDER_W'({rest, numerator(divisor[s-1], HIGH - 1)});
      quotient[s] <= {quotient_in[13:0], digit};
      divisor[s] <= divisor[s-1];
      tag[s] <= tag[s-1];
    end

    assign remainder[s] = 14'(stage_remainder);

    if (s < STAGES) begin : g_triple
      always_ff @(posedge clk) begin
        triple[s] <= triple_in;
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];
  assign out_quotient = (divisor[STAGES] == SATURATING_DIVISOR) ? 16'hFFFF : quotient[STAGES];

endmodule
