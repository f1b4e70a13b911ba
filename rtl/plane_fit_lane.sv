// One trial lane: tests whether a plane predicts the depth of one pixel.
module plane_fit_lane
  import dtc_pkg::*;
(
  input  logic [SUM_BITS-1:0]   row_base,
  input  logic [SUM_BITS-1:0]   column_term,
  input  logic [DEPTH_BITS-1:0] depth,
  output logic                  match
);

  localparam int HIGH_BITS = SUM_BITS - 2;

  logic [HIGH_BITS-1:0] row_high;
  logic [HIGH_BITS-1:0] column_high;
  logic [HIGH_BITS-1:0] expected;
  logic [HIGH_BITS-1:0] carry_needed;
  logic [HIGH_BITS-2:0] carry_made;
  logic                 low_carry;

  assign row_high = row_base[SUM_BITS-1:2];
  assign column_high = column_term[SUM_BITS-1:2];
  assign expected = HIGH_BITS'(depth);

  // CARRY OF THE FRACTIONAL BITS
  assign low_carry = (row_base[1] & column_term[1]) | ((row_base[1] | column_term[1]) & row_base[0] & column_term[0]);

  // ADDER-FREE COMPARE
  // The sum is never formed. S[29:2] equals the depth exactly when the carry
  // that every bit needs (row ^ column ^ depth) is the carry the bit below
  // makes with its own needed carry, so no carry has to ripple.
  assign carry_needed = row_high ^ column_high ^ expected;
  assign carry_made = (row_high[HIGH_BITS-2:0] & column_high[HIGH_BITS-2:0])
                    | ((row_high[HIGH_BITS-2:0] | column_high[HIGH_BITS-2:0]) & carry_needed[HIGH_BITS-2:0]);
  assign match = (carry_needed[0] == low_carry) & (carry_needed[HIGH_BITS-1:1] == carry_made);

endmodule
