// Linear blend of two unsigned values

module ltm_blend #(
  parameter int WIDTH = 16
) (
  input  logic [7:0]       fraction,
  input  logic [WIDTH-1:0] near,
  input  logic [WIDTH-1:0] far,
  output logic [WIDTH+7:0] value_sum,
  output logic [WIDTH+7:0] value_carry
);

  localparam int VALUE_W = WIDTH + 8;

  // (256 - f) near + f far is near plus, for each bit k of f, 2^k times
  // far where the bit is set and near where it is clear. The value is left
  // in carry-save form for the next stage to add.
  logic [8:0][VALUE_W-1:0] rows;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows[k] = VALUE_W'(fraction[k] ? far : near) << k;
    end
    rows[8] = VALUE_W'(near);
  end

  ltm_csa_tree #(
    .ROWS  (9),
    .WIDTH (VALUE_W)
  ) u_tree (
    .rows  (rows),
    .sum   (value_sum),
    .carry (value_carry)
  );

endmodule
