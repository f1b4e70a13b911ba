`timescale 1ns/1ps
module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pt_in_valid = 1'b0;
  logic         unknown_pass_valid = 1'b0;

  logic         dc_evict_ready;
  logic         dc_fill_req_ready;
  logic         dc_fill_valid;
  logic [383:0] dc_fill_data;
  logic [1:0]   dc_fill_beat;
  logic         dc_idle;
  logic         mx_write_valid;
  logic [31:0]  mx_write_addr;
  logic         mx_write_last;
  logic [255:0] mx_write_data;
  logic         mx_read_valid;
  logic [31:0]  mx_read_addr;
  logic [5:0]   mx_read_id;
  logic         mx_return_ready;
  logic         mx_meta_read_valid;
  logic [31:0]  mx_meta_read_addr;
  logic         mx_meta_return_ready;
  logic         mx_meta_write_valid;
  logic [31:0]  mx_meta_write_addr;
  logic [63:0]  mx_meta_write_data;
  logic         pt_out_valid;
  logic [543:0] pt_out_data;
  logic [15:0]  scan_out;

  // Every input is known: valids low, readies high, data zero.
  dtc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .dc_evict_valid(1'b0),
    .dc_evict_ready(dc_evict_ready),
    .dc_evict_data(384'd0),
    .dc_evict_beat(2'd0),
    .dc_evict_tile(20'd0),
    .dc_evict_config(1'b0),
    .dc_fill_req_valid(1'b0),
    .dc_fill_req_ready(dc_fill_req_ready),
    .dc_fill_req_tile(20'd0),
    .dc_fill_valid(dc_fill_valid),
    .dc_fill_ready(1'b1),
    .dc_fill_data(dc_fill_data),
    .dc_fill_beat(dc_fill_beat),
    .dc_idle(dc_idle),
    .mx_write_valid(mx_write_valid),
    .mx_write_ready(1'b1),
    .mx_write_addr(mx_write_addr),
    .mx_write_last(mx_write_last),
    .mx_write_data(mx_write_data),
    .mx_read_valid(mx_read_valid),
    .mx_read_ready(1'b1),
    .mx_read_addr(mx_read_addr),
    .mx_read_id(mx_read_id),
    .mx_return_valid(1'b0),
    .mx_return_ready(mx_return_ready),
    .mx_return_id(6'd0),
    .mx_return_beat(1'b0),
    .mx_return_data(256'd0),
    .mx_meta_read_valid(mx_meta_read_valid),
    .mx_meta_read_ready(1'b1),
    .mx_meta_read_addr(mx_meta_read_addr),
    .mx_meta_return_valid(1'b0),
    .mx_meta_return_ready(mx_meta_return_ready),
    .mx_meta_return_data(64'd0),
    .mx_meta_write_valid(mx_meta_write_valid),
    .mx_meta_write_ready(1'b1),
    .mx_meta_write_addr(mx_meta_write_addr),
    .mx_meta_write_data(mx_meta_write_data),
    .pt_in_valid(unknown_pass_valid ? 1'bx : pt_in_valid),
    .pt_in_data(544'd0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data)
  );

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(dc_evict_ready)) found = {found, " dc_evict_ready"};
    if ($isunknown(dc_fill_req_ready)) found = {found, " dc_fill_req_ready"};
    if ($isunknown(dc_fill_valid)) found = {found, " dc_fill_valid"};
    if ($isunknown(dc_fill_beat)) found = {found, " dc_fill_beat"};
    if ($isunknown(dc_idle)) found = {found, " dc_idle"};
    if ($isunknown(mx_write_valid)) found = {found, " mx_write_valid"};
    if ($isunknown(mx_write_last)) found = {found, " mx_write_last"};
    if ($isunknown(mx_read_valid)) found = {found, " mx_read_valid"};
    if ($isunknown(mx_return_ready)) found = {found, " mx_return_ready"};
    if ($isunknown(mx_meta_read_valid)) found = {found, " mx_meta_read_valid"};
    if ($isunknown(mx_meta_return_ready)) found = {found, " mx_meta_return_ready"};
    if ($isunknown(mx_meta_write_valid)) found = {found, " mx_meta_write_valid"};
    if ($isunknown(pt_out_valid)) found = {found, " pt_out_valid"};
    if ($isunknown(scan_out)) found = {found, " scan_out"};
    return found;
  endfunction

  // SEQUENCE
  // Two cycles from an unknown start, rst_n low for the minimum four cycles
  // from a falling edge between clock edges, then the sweep and some more.
  int     cycle = 0;
  int     bad_cycles = 0;
  realtime release_time = 0;
  realtime idle_time = -1;
  string  seen;

  always #0.5 clk = ~clk;

  initial begin
    unknown_pass_valid = $test$plusargs("unknown_pass_valid");
    repeat (2) @(posedge clk);
    #0.25 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    release_time = $realtime;
    repeat (RUN_CYCLES) @(posedge clk);
    if (idle_time < 0) begin
      $display("FOUR-STATE note: dc_idle did not rise within %0d cycles", RUN_CYCLES);
    end else begin
      $display("FOUR-STATE dc_idle rose %0d cycles after rst_n rose", $rtoi(idle_time - release_time));
    end
    $display("FOUR-STATE checked %0d cycles from 2 cycles after rst_n fell, %0d with an unknown control output",
             cycle - 3, bad_cycles);
    if (bad_cycles == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Outputs are sampled between edges, once the reset has acted.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 3) begin
      seen = unknown_outputs();
      if (seen != "") begin
        bad_cycles++;
        if (bad_cycles <= 10) begin
          $display("FOUR-STATE cycle %0d rst_n=%b unknown:%s", cycle, rst_n, seen);
        end
      end
    end
    if (idle_time < 0 && release_time > 0 && dc_idle === 1'b1) begin
      idle_time = $realtime;
    end
  end

endmodule
