`timescale 1ns/1ps
module power_tb;

  localparam logic [31:0] DATA_BASE = 32'h1000_0000;
  localparam logic [31:0] META_BASE = 32'h0100_0000;
  localparam int FILL_TILES = 32'h800;         // compressed tiles that fills read
  localparam int EVICT_TILES = 32'h900;        // random tiles that evictions write raw
  localparam int READ_LATENCY = 24;
  localparam int LINE_LATENCY = 8;

  string  workload;
  string  vcd_file;
  int     warmup_cycles;
  int     window_cycles;
  longint cycle = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic         dc_evict_valid = 1'b0;
  logic         dc_evict_ready;
  logic [383:0] dc_evict_data = '0;
  logic [1:0]   dc_evict_beat = '0;
  logic [19:0]  dc_evict_tile = '0;
  logic         dc_evict_config = 1'b0;
  logic         dc_fill_req_valid = 1'b0;
  logic         dc_fill_req_ready;
  logic [19:0]  dc_fill_req_tile = '0;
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
  logic         mx_return_valid = 1'b0;
  logic         mx_return_ready;
  logic [5:0]   mx_return_id = '0;
  logic         mx_return_beat = 1'b0;
  logic [255:0] mx_return_data = '0;
  logic         mx_meta_read_valid;
  logic [31:0]  mx_meta_read_addr;
  logic         mx_meta_return_valid = 1'b0;
  logic         mx_meta_return_ready;
  logic [63:0]  mx_meta_return_data = '0;
  logic         mx_meta_write_valid;
  logic [31:0]  mx_meta_write_addr;
  logic [63:0]  mx_meta_write_data;
  logic         pt_in_valid = 1'b0;
  logic [543:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [543:0] pt_out_data;
  logic [15:0]  scan_out;

  dtc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .dc_evict_valid(dc_evict_valid),
    .dc_evict_ready(dc_evict_ready),
    .dc_evict_data(dc_evict_data),
    .dc_evict_beat(dc_evict_beat),
    .dc_evict_tile(dc_evict_tile),
    .dc_evict_config(dc_evict_config),
    .dc_fill_req_valid(dc_fill_req_valid),
    .dc_fill_req_ready(dc_fill_req_ready),
    .dc_fill_req_tile(dc_fill_req_tile),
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
    .mx_return_valid(mx_return_valid),
    .mx_return_ready(mx_return_ready),
    .mx_return_id(mx_return_id),
    .mx_return_beat(mx_return_beat),
    .mx_return_data(mx_return_data),
    .mx_meta_read_valid(mx_meta_read_valid),
    .mx_meta_read_ready(1'b1),
    .mx_meta_read_addr(mx_meta_read_addr),
    .mx_meta_return_valid(mx_meta_return_valid),
    .mx_meta_return_ready(mx_meta_return_ready),
    .mx_meta_return_data(mx_meta_return_data),
    .mx_meta_write_valid(mx_meta_write_valid),
    .mx_meta_write_ready(1'b1),
    .mx_meta_write_addr(mx_meta_write_addr),
    .mx_meta_write_data(mx_meta_write_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data)
  );

  // CROSSBAR
  // Every ready is high. Sector reads return both beats in order after a
  // fixed latency, and line reads return after a shorter one. As on the
  // depth cache side, a transfer is decided at the falling edge before the
  // rising edge that makes it.
  logic [255:0] memory [logic [31:0]];
  logic [63:0]  lines [logic [31:0]];
  longint       read_due [$];
  logic [31:0]  read_address [$];
  logic [5:0]   read_ids [$];
  bit           second_beat = 0;
  longint       line_due = -1;
  logic [31:0]  line_address;

  always @(negedge clk) begin
    if (mx_write_valid) begin
      memory[mx_write_addr + (mx_write_last ? 32'd32 : 32'd0)] = mx_write_data;
    end
    if (mx_meta_write_valid) begin
      lines[mx_meta_write_addr] = mx_meta_write_data;
    end
    if (mx_read_valid) begin
      read_due.push_back(cycle + READ_LATENCY);
      read_address.push_back(mx_read_addr);
      read_ids.push_back(mx_read_id);
    end
    mx_return_valid = read_due.size() > 0 && read_due[0] <= cycle;
    if (mx_return_valid) begin
      mx_return_id = read_ids[0];
      mx_return_beat = second_beat;
      mx_return_data = memory.exists(read_address[0] + (second_beat ? 32'd32 : 32'd0)) ?
                       memory[read_address[0] + (second_beat ? 32'd32 : 32'd0)] : '0;
      if (mx_return_ready) begin
        if (second_beat) begin
          void'(read_due.pop_front());
          void'(read_address.pop_front());
          void'(read_ids.pop_front());
        end
        second_beat = !second_beat;
      end
    end

    if (mx_meta_read_valid) begin
      line_due = cycle + LINE_LATENCY;
      line_address = mx_meta_read_addr;
    end
    mx_meta_return_valid = line_due >= 0 && line_due <= cycle;
    mx_meta_return_data = lines.exists(line_address) ? lines[line_address] : '0;
    if (mx_meta_return_valid && mx_meta_return_ready) begin
      line_due = -1;
    end
  end

  // DEPTH CACHE
  // Eviction beats and fill requests wait in queues. Each is offered at a
  // falling edge and leaves the queue when ready is high there, because the
  // next rising edge then takes it.
  logic [386:0] evict_queue [$];               // config, beat, data
  logic [19:0]  evict_tiles [$];
  logic [19:0]  fill_queue [$];
  bit           pass_busy = 0;

  always @(negedge clk) begin
    dc_evict_valid = evict_queue.size() > 0;
    if (dc_evict_valid) begin
      {dc_evict_config, dc_evict_beat, dc_evict_data} = evict_queue[0];
      dc_evict_tile = evict_tiles[0];
      if (dc_evict_ready) begin
        void'(evict_queue.pop_front());
        void'(evict_tiles.pop_front());
      end
    end
    dc_fill_req_valid = fill_queue.size() > 0;
    if (dc_fill_req_valid) begin
      dc_fill_req_tile = fill_queue[0];
      if (dc_fill_req_ready) begin
        void'(fill_queue.pop_front());
      end
    end
    pt_in_valid = pass_busy;
    if (pass_busy) begin
      for (int word = 0; word < 17; word++) begin
        pt_in_data[32*word +: 32] = $urandom;
      end
    end
  end

  function automatic void send_tile(int tile, logic [1535:0] data);
    for (int beat = 0; beat < 4; beat++) begin
      evict_queue.push_back({1'b0, 2'(beat), data[384*beat +: 384]});
      evict_tiles.push_back(20'(tile));
    end
  endfunction

  // A tile on one plane, which compresses to one sector.
  function automatic logic [1535:0] smooth_tile(int tile);
    logic [1535:0] data;
    for (int pixel = 0; pixel < 64; pixel++) begin
      data[24*pixel +: 24] = 24'(32'h10_0000 + 977 * tile + (tile % 7 + 1) * (pixel % 8) + 3 * (pixel / 8));
    end
    return data;
  endfunction

  function automatic logic [1535:0] random_tile();
    logic [1535:0] data;
    for (int word = 0; word < 48; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic wait_quiet(int limit);
    int quiet = 0;
    for (int waited = 0; quiet < 4; waited++) begin
      @(posedge clk);
      quiet = (dc_idle === 1'b1 && evict_queue.size() == 0 && fill_queue.size() == 0 && read_due.size() == 0) ?
              quiet + 1 : 0;
      if (waited > limit) begin
        $display("POWER FAIL the block was not idle after %0d cycles", limit);
        $finish;
      end
    end
  endtask

  // Tiles for the fills, evicted ahead of the window so that their metadata
  // lines are resident.
  task automatic prepare_fills();
    evict_queue.push_back({1'b1, 2'd0, 288'd0, META_BASE, DATA_BASE, 30'd0, 2'd0});
    evict_tiles.push_back(20'd0);
    for (int index = 0; index < 64; index++) begin
      send_tile(FILL_TILES + index, smooth_tile(index));
    end
    wait_quiet(20000);
  endtask

  // SEQUENCE
  int fills_sent = 0;
  int tiles_sent = 0;
  int fill_beats = 0;
  int write_beats = 0;
  bit counting = 0;

  always @(posedge clk) begin
    if (counting) begin
      fill_beats <= fill_beats + int'(dc_fill_valid);
      write_beats <= write_beats + int'(mx_write_valid);
    end
  end

  initial begin
    if (!$value$plusargs("workload=%s", workload)) begin
      workload = "sustained";
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "power.vcd";
    end
    if (!$value$plusargs("warmup=%d", warmup_cycles)) begin
      warmup_cycles = 1200;
    end
    if (!$value$plusargs("window=%d", window_cycles)) begin
      window_cycles = 512;
    end

    repeat (2) @(posedge clk);
    #0.25 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.25 rst_n = 1'b1;
    wait_quiet(1000);
    if (workload != "idle") begin
      prepare_fills();
    end

    fork
      begin
        for (int index = 0; ; index++) begin
          if (workload == "sustained") begin
            pass_busy = 1;
            if (evict_queue.size() < 8) begin
              send_tile(EVICT_TILES + index % 64, random_tile());
              tiles_sent++;
            end
            if (fill_queue.size() < 4) begin
              fill_queue.push_back(20'(FILL_TILES + fills_sent % 64));
              fills_sent++;
            end
          end else if (workload == "fill" && index % 16 == 0) begin
            fill_queue.push_back(20'(FILL_TILES + fills_sent % 64));
            fills_sent++;
          end
          @(posedge clk);
        end
      end
      begin
        repeat (warmup_cycles) @(posedge clk);
        $display("POWER window %s from %0t ps for %0d cycles", workload, $time, window_cycles);
        $dumpfile(vcd_file);
        $dumpvars(0, power_tb.dut);
        counting = 1;
        repeat (window_cycles) @(posedge clk);
        $dumpflush;
        $display("POWER done %s at %0t ps, %0d fill beats and %0d write beats in the window", workload, $time,
                 fill_beats, write_beats);
        $finish;
      end
    join
  end

endmodule
