// Kogge-Stone adder for the plane arithmetic of the fit.
module plane_fit_adder #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;

  // Carry in is folded into the generate term of bit 0
  assign generate_bits[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  // PREFIX TREE
  // Keep the generate terms of every second level, because the gate mapper
  // otherwise folds the tree into a ripple chain wherever it sees slack
  // against its own 1000 ps target.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= DISTANCE && level % 2 == 0) begin : g_kept
        (* keep *) logic kept;

        assign kept = generate_bits[level-1][i] | (propagate_bits[level-1][i] & generate_bits[level-1][i-DISTANCE]);
        assign generate_bits[level][i] = kept;
        assign propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i-DISTANCE];
      end else if (i >= DISTANCE) begin : g_merge
        assign generate_bits[level][i] = generate_bits[level-1][i] | (propagate_bits[level-1][i] & generate_bits[level-1][i-DISTANCE]);
        assign propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i-DISTANCE];
      end else begin : g_pass
        assign generate_bits[level][i] = generate_bits[level-1][i];
        assign propagate_bits[level][i] = propagate_bits[level-1][i];
      end
    end
  end

  assign carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
