// Two-stage pipe for the color write bus from the south edge to the north edge.
module pass_through (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pt_in_valid,
  input  logic [543:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [543:0] pt_out_data
);

  // The stages take no reset because they belong to the render back end. A
  // block reset must not lose a word that is already on the bus.

  // STAGE 1
  logic         stage1_valid;
  logic [543:0] stage1_data;
  logic         stage1_clk;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(pt_in_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge clk) begin
    stage1_valid <= pt_in_valid;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data <= pt_in_data;
  end

  // STAGE 2
  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    pt_out_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    pt_out_data <= stage1_data;
  end

endmodule
