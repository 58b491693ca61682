// Edge weight pipeline

module ltm_edge_weight
  import ltm_pkg::*;
(
  input  logic                                clk,
  input  logic [NODE_W-1:0]                   first,
  input  logic [NODE_W-1:0]                   second,
  input  logic [TABLE_SIZE-1:0][WEIGHT_W-1:0] gradient_table,
  input  logic [7:0]                          strength,
  input  logic [3:0]                          gradient_shift,
  output logic [WEIGHT_W-1:0]                 weight
);

  logic [16:0] forward;
  logic [16:0] backward;
  logic [15:0] gradient;
  logic [15:0] shifted;
  logic [5:0]  index;
  logic [7:0]  index_high;
  logic [7:0]  index_low;
  logic [7:0]  selected;
  logic [7:0]  entry;
  logic [15:0] product;

  // Form the absolute difference, which is at most 65535
  assign forward = {first[NODE_W-1], first} - {second[NODE_W-1], second};
  assign backward = {second[NODE_W-1], second} - {first[NODE_W-1], first};

  always_ff @(posedge clk) begin
    gradient <= forward[16] ? backward[15:0] : forward[15:0];
  end

  // Shift and clamp the table index, decoded in two groups of eight so that
  // the look-up stage is a plain AND-OR tree
  assign shifted = gradient >> gradient_shift;
  assign index = (|shifted[15:6]) ? 6'd63 : shifted[5:0];

  always_ff @(posedge clk) begin
    index_high <= 8'd1 << index[5:3];
    index_low <= 8'd1 << index[2:0];
  end

  // Look up the table entry
  always_comb begin
    selected = '0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (index_high[i / 8] && index_low[i % 8]) begin
        selected = selected | gradient_table[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= selected;
  end

  // Scale by the strength, adding half an LSB of the result
  always_ff @(posedge clk) begin
    product <= entry * strength + 16'd32;
  end

  // Round and saturate
  always_ff @(posedge clk) begin
    weight <= (|product[15:14]) ? 8'd255 : product[13:6];
  end

endmodule
