module dtc_tb;
  import dtc_tb_pkg::*;

  typedef struct packed {
    logic         config_packet;
    logic [1:0]   beat;
    logic [19:0]  tile;
    logic [383:0] data;
  } evict_beat_t;

  typedef struct packed {
    logic [31:0]  address;
    logic         last;
    logic [255:0] data;
    int           eviction;
    logic         final_beat;
  } expected_write_t;

  // Surface bases used by the tests
  localparam logic [31:0] DATA_A = 32'h1000_0000;
  localparam logic [31:0] META_A = 32'h0100_0000;
  localparam logic [31:0] DATA_B = 32'h4000_0000;
  localparam logic [31:0] META_B = 32'h0200_0000;
  localparam logic [31:0] DATA_C = 32'hFFFF_0000;
  localparam logic [31:0] META_C = 32'hFFFF_FFF0;

  localparam int SWEEP_EDGES = 258;           // two synchronizer edges and the tag sweep

  // RUN OPTIONS
  real         period_ns;
  string       test_name;
  int          seed;
  logic [63:0] random_state;
  longint      watchdog_cycles;

  // CLOCK
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic         dc_evict_valid = 0;
  logic         dc_evict_ready;
  logic [383:0] dc_evict_data = '0;
  logic [1:0]   dc_evict_beat = '0;
  logic [19:0]  dc_evict_tile = '0;
  logic         dc_evict_config = 0;
  logic         dc_fill_req_valid = 0;
  logic         dc_fill_req_ready;
  logic [19:0]  dc_fill_req_tile = '0;
  logic         dc_fill_valid;
  logic         dc_fill_ready = 0;
  logic [383:0] dc_fill_data;
  logic [1:0]   dc_fill_beat;
  logic         dc_idle;
  logic         mx_write_valid;
  logic         mx_write_ready;
  logic [31:0]  mx_write_addr;
  logic         mx_write_last;
  logic [255:0] mx_write_data;
  logic         mx_read_valid;
  logic         mx_read_ready;
  logic [31:0]  mx_read_addr;
  logic [5:0]   mx_read_id;
  logic         mx_return_valid;
  logic         mx_return_ready;
  logic [5:0]   mx_return_id;
  logic         mx_return_beat;
  logic [255:0] mx_return_data;
  logic         mx_meta_read_valid;
  logic         mx_meta_read_ready;
  logic [31:0]  mx_meta_read_addr;
  logic         mx_meta_return_valid;
  logic         mx_meta_return_ready;
  logic [63:0]  mx_meta_return_data;
  logic         mx_meta_write_valid;
  logic         mx_meta_write_ready;
  logic [31:0]  mx_meta_write_addr;
  logic [63:0]  mx_meta_write_data;
  logic         pt_in_valid = 0;
  logic [543:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [543:0] pt_out_data;
  logic [15:0]  scan_out;

  dtc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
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
    .dc_fill_ready(dc_fill_ready),
    .dc_fill_data(dc_fill_data),
    .dc_fill_beat(dc_fill_beat),
    .dc_idle(dc_idle),
    .mx_write_valid(mx_write_valid),
    .mx_write_ready(mx_write_ready),
    .mx_write_addr(mx_write_addr),
    .mx_write_last(mx_write_last),
    .mx_write_data(mx_write_data),
    .mx_read_valid(mx_read_valid),
    .mx_read_ready(mx_read_ready),
    .mx_read_addr(mx_read_addr),
    .mx_read_id(mx_read_id),
    .mx_return_valid(mx_return_valid),
    .mx_return_ready(mx_return_ready),
    .mx_return_id(mx_return_id),
    .mx_return_beat(mx_return_beat),
    .mx_return_data(mx_return_data),
    .mx_meta_read_valid(mx_meta_read_valid),
    .mx_meta_read_ready(mx_meta_read_ready),
    .mx_meta_read_addr(mx_meta_read_addr),
    .mx_meta_return_valid(mx_meta_return_valid),
    .mx_meta_return_ready(mx_meta_return_ready),
    .mx_meta_return_data(mx_meta_return_data),
    .mx_meta_write_valid(mx_meta_write_valid),
    .mx_meta_write_ready(mx_meta_write_ready),
    .mx_meta_write_addr(mx_meta_write_addr),
    .mx_meta_write_data(mx_meta_write_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data)
  );

  // CROSSBAR
  int   crossbar_arm = ARM_NONE;
  int   crossbar_arm_after = 0;
  logic crossbar_arm_hit;

  crossbar_model crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .seed(random_state ^ 64'h5555_0000_AAAA_0000),
    .arm(crossbar_arm),
    .arm_after(crossbar_arm_after),
    .arm_hit(crossbar_arm_hit),
    .write_valid(mx_write_valid),
    .write_ready(mx_write_ready),
    .write_addr(mx_write_addr),
    .write_last(mx_write_last),
    .write_data(mx_write_data),
    .read_valid(mx_read_valid),
    .read_ready(mx_read_ready),
    .read_addr(mx_read_addr),
    .read_id(mx_read_id),
    .return_valid(mx_return_valid),
    .return_ready(mx_return_ready),
    .return_id(mx_return_id),
    .return_beat(mx_return_beat),
    .return_data(mx_return_data),
    .meta_read_valid(mx_meta_read_valid),
    .meta_read_ready(mx_meta_read_ready),
    .meta_read_addr(mx_meta_read_addr),
    .meta_return_valid(mx_meta_return_valid),
    .meta_return_ready(mx_meta_return_ready),
    .meta_return_data(mx_meta_return_data),
    .meta_write_valid(mx_meta_write_valid),
    .meta_write_ready(mx_meta_write_ready),
    .meta_write_addr(mx_meta_write_addr),
    .meta_write_data(mx_meta_write_data)
  );

  // ERRORS
  int error_count = 0;
  int unchecked_fills = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    return random_below(random_state, 100) < percent;
  endfunction

  // DEPTH CACHE SETTINGS
  int evict_percent = 100;                    // chance of offering a queued beat in a cycle
  int fill_request_percent = 100;
  int fill_ready_percent = 100;
  bit fill_ready_hold = 0;                    // dc_fill_ready held low
  int pt_valid_percent = 100;
  bit pt_hold_idle_data = 0;                  // pt_in_data changes only with pt_in_valid

  // CONFIGURATION EPOCHS
  // An epoch starts at every accepted packet and at every reset, and records the configuration
  // that tiles and fills stamped in it must see.
  int          epoch = 0;
  int          epoch_count = 0;
  logic [31:0] epoch_data_base [int];
  logic [31:0] epoch_meta_base [int];
  logic [23:0] epoch_clear [int];
  logic        epoch_enable [int];
  int          epoch_surface [int];
  int          surface_of [logic [63:0]];
  int          surface_count = 0;
  int          packets_accepted = 0;
  int          packets_at_reset = 0;
  logic [31:0] requested_data_base = '0;      // last base queued, accepted or not
  logic [31:0] requested_meta_base = '0;

  // EXPECTED TILES BY SURFACE AND TILE NUMBER
  tile_t      store_value [longint];
  logic [3:0] store_code [longint];

  // EVICTION SIDE
  evict_beat_t     evict_queue [$];
  evict_beat_t     evict_drive;
  bit              evict_driving = 0;
  bit              evict_taken = 0;
  int              framing_expected = 0;
  logic [19:0]     framing_tile;
  tile_t           framing_data;
  int              eviction_count = 0;
  expected_write_t expected_writes [$];
  longint          eviction_done_edge [int];
  longint          last_tile_edge = 0;         // edge that took the last beat of the newest tile
  longint          last_dc_transfer_edge = -10;

  // FILL SIDE
  int     fill_queue [$];
  int     fill_drive;
  bit     fill_driving = 0;
  bit     fill_taken = 0;
  int     fill_count = 0;
  int     fills_done = 0;
  int     pending_fills [$];
  int     fill_tile [int];
  int     fill_epoch [int];
  bit     fill_any [int];
  bit     fill_settled [int];                 // takes no later eviction as a version
  int     fill_candidates [int];
  tile_t  fill_candidate [longint];
  logic [7:0] fill_mask [int];
  int     fill_next_beat [int];
  tile_t  fill_delivered [int];
  longint fill_beat0_edge [int];
  longint fill_offer_edge [int];
  longint fill_accept_edge [int];
  longint last_packet_edge = 0;
  bit     fill_out_waiting = 0;
  logic [385:0] fill_out_seen;

  // RESET AND SWEEP
  int     reset_request = 0;
  int     arm_evict_beat = -1;                // 0 to 3, or 4 for a packet
  int     arm_fill_beat = -1;                 // 0 to 3, or 4 for a request left waiting
  int     arm_after = 0;
  int     arm_count = 0;
  bit     arm_hit = 0;
  int     arm_length = 4;
  bit     in_reset = 1;
  bit     clean_reset = 0;
  longint rise_cycle = 0;
  longint first_ready_edge = 0;
  int     resets_done = 0;
  int     fill_wait_cycles = 0;

  // PASS-THROUGH HISTORY
  logic         pt_valid_history [4];
  logic [543:0] pt_data_history [4];
  longint       pt_checks = 0;

  // SURFACES AND EPOCHS
  function automatic int surface_id(logic [31:0] data_base, logic [31:0] meta_base);
    logic [63:0] key;
    key = {data_base, meta_base};
    if (!surface_of.exists(key)) begin
      surface_of[key] = surface_count;
      surface_count++;
    end
    return surface_of[key];
  endfunction

  function automatic void start_epoch(logic [31:0] data_base, logic [31:0] meta_base, logic [23:0] clear_value,
                                      logic enable);
    epoch_count++;
    epoch = epoch_count;
    epoch_data_base[epoch] = data_base;
    epoch_meta_base[epoch] = meta_base;
    epoch_clear[epoch] = clear_value;
    epoch_enable[epoch] = enable;
    epoch_surface[epoch] = surface_id(data_base, meta_base);
  endfunction

  function automatic longint store_key(int in_epoch, int tile);
    return longint'(epoch_surface[in_epoch]) * 64'h10_0000 + longint'(tile);
  endfunction

  function automatic logic [31:0] sector_address(int in_epoch, int tile, int sector);
    return epoch_data_base[in_epoch] + 32'(192 * tile) + 32'(64 * sector);
  endfunction

  function automatic logic [31:0] line_address(int in_epoch, int tile);
    return epoch_meta_base[in_epoch] + 32'(8 * (tile >> 4));
  endfunction

  // Tile that a fill must return for a stored entry, taking the clear value of the fill's epoch.
  function automatic tile_t resolved(longint key, int in_epoch);
    if (store_code[key] == CODE_CLEAR) begin
      return constant_tile(epoch_clear[in_epoch]);
    end
    return store_value[key];
  endfunction

  function automatic logic [3:0] memory_code(int in_epoch, int tile);
    logic [63:0] line;
    line = crossbar.peek_line(line_address(in_epoch, tile));
    return line[4*(tile % 16) +: 4];
  endfunction

  // Decodes the tile from memory as it stands. The result is not defined when the sector names a
  // plane that its code does not provide, which only a reset in mid-traffic can leave behind.
  function automatic tile_t memory_tile(int in_epoch, int tile, output bit defined);
    logic [3:0] code;
    tile_t      raw;
    code = memory_code(in_epoch, tile);
    for (int half = 0; half < 6; half++) begin
      raw[256*half +: 256] = crossbar.peek_beat(sector_address(in_epoch, tile, half / 2) + 32'(32 * (half % 2)));
    end
    defined = 1'b1;
    if (code == CODE_CLEAR) begin
      return constant_tile(epoch_clear[in_epoch]);
    end
    if (code >= 4'h1 && code <= 4'h3) begin
      defined = sector_decodable(code, raw[511:0]);
      return decode_sector(raw[511:0]);
    end
    return raw;
  endfunction

  // EVICTION FRAMING
  function automatic void apply_packet(logic [383:0] data);
    logic [31:0] data_base;
    logic [31:0] meta_base;
    logic [23:0] clear_value;
    logic        enable;
    data_base = epoch_data_base[epoch];
    meta_base = epoch_meta_base[epoch];
    clear_value = epoch_clear[epoch];
    enable = epoch_enable[epoch];
    case (data[1:0])
      2'd0: begin
        data_base = {data[63:38], 6'b0};
        meta_base = {data[95:67], 3'b0};
      end
      2'd1: clear_value = data[55:32];
      2'd2: enable = data[32];
      default: ;
    endcase
    packets_accepted++;
    start_epoch(data_base, meta_base, clear_value, enable);
  endfunction

  function automatic void complete_tile(int tile, tile_t data);
    fit_t   fit;
    longint key;
    int     sectors;
    int     fill;
    bit     consistent;
    tile_t  version;
    tile_t  delivered;
    fit = fit_tile(data, epoch_clear[epoch], epoch_enable[epoch]);
    key = store_key(epoch, tile);
    last_tile_edge = cycle + 1;
    store_value[key] = data;
    store_code[key] = fit.code;

    sectors = (fit.code == CODE_CLEAR) ? 0 : (fit.code == CODE_RAW) ? 3 : 1;
    for (int half = 0; half < 2 * sectors; half++) begin
      expected_writes.push_back('{sector_address(epoch, tile, half / 2), 1'(half % 2),
                                  (sectors == 1) ? fit.sector[256*half +: 256] : data[256*half +: 256],
                                  eviction_count, half == 2 * sectors - 1});
    end
    for (int sector = 0; sector < sectors; sector++) begin
      crossbar.own_sector(sector_address(epoch, tile, sector));
    end
    crossbar.own_code(line_address(epoch, tile), tile % 16, fit.code, 2 * sectors);
    if (sectors == 0) begin
      eviction_done_edge[eviction_count] = cycle + 1;
    end
    eviction_count++;

    // fills of the same tile and epoch still in flight may take either version
    foreach (pending_fills[index]) begin
      fill = pending_fills[index];
      if (fill_tile[fill] == tile && fill_epoch[fill] == epoch && !fill_any[fill] && !fill_settled[fill]) begin
        if (fill_candidates[fill] >= 8) begin
          fail("bench limit: more than eight versions for one fill");
        end else begin
          fill_candidate[longint'(fill) * 8 + fill_candidates[fill]] = resolved(key, epoch);
          version = resolved(key, epoch);
          consistent = 1'b1;
          delivered = fill_delivered[fill];
          for (int beat = 0; beat < fill_next_beat[fill]; beat++) begin
            if (delivered[384*beat +: 384] != version[384*beat +: 384]) begin
              consistent = 1'b0;
            end
          end
          fill_mask[fill][fill_candidates[fill]] = consistent;
          fill_candidates[fill]++;
        end
      end
    end
  endfunction

  function automatic void take_evict_beat(evict_beat_t beat);
    int offset;
    if (beat.config_packet) begin
      framing_expected = 0;
      apply_packet(beat.data);
    end else if (int'(beat.beat) == framing_expected) begin
      if (beat.beat == 0) begin
        framing_tile = beat.tile;
      end
      offset = 384 * int'(beat.beat);
      framing_data[offset +: 384] = beat.data;
      if (beat.beat == 3) begin
        complete_tile(int'(framing_tile), framing_data);
        framing_expected = 0;
      end else begin
        framing_expected++;
      end
    end else if (beat.beat == 0) begin
      framing_tile = beat.tile;
      framing_data[383:0] = beat.data;
      framing_expected = 1;
    end
  endfunction

  // FILL REQUESTS
  function automatic void take_fill_request(int tile);
    int     fill;
    longint key;
    bit     defined;
    fill = fill_count;
    fill_count++;
    fill_tile[fill] = tile;
    fill_epoch[fill] = epoch;
    fill_any[fill] = 0;
    fill_settled[fill] = 0;
    fill_candidates[fill] = 1;
    fill_mask[fill] = 8'h01;
    fill_next_beat[fill] = 0;
    fill_delivered[fill] = '0;
    key = store_key(epoch, tile);
    if (store_code.exists(key)) begin
      fill_candidate[longint'(fill) * 8] = resolved(key, epoch);
    end else begin
      fill_candidate[longint'(fill) * 8] = memory_tile(epoch, tile, defined);
      if (!defined) begin
        fill_any[fill] = 1;
        unchecked_fills++;
      end
    end
    pending_fills.push_back(fill);
  endfunction

  function automatic void require_newest(int fill);
    fill_mask[fill] &= 8'(1 << (fill_candidates[fill] - 1));
  endfunction

  function automatic void take_fill_beat(logic [1:0] beat, logic [383:0] data);
    int    fill;
    logic [7:0] mask;
    tile_t delivered;
    tile_t version;
    logic [95:0] expected_part;
    int    offset;
    int    allowed;
    if (pending_fills.size() == 0) begin
      fail($sformatf("dc_fill beat %0d with no fill outstanding", beat));
      return;
    end
    fill = pending_fills[0];
    if (int'(beat) != fill_next_beat[fill]) begin
      fail($sformatf("fill %0d (tile %05h) gave beat %0d, expected beat %0d", fill, fill_tile[fill], beat,
                     fill_next_beat[fill]));
    end
    if (fill_next_beat[fill] == 0) begin
      fill_beat0_edge[fill] = cycle + 1;
    end
    // The offset is taken into a local first, because a part select indexed through an
    // associative array element is miscompiled by Verilator 5.046.
    offset = 384 * fill_next_beat[fill];
    if (!fill_any[fill]) begin
      mask = fill_mask[fill];
      for (int index = 0; index < fill_candidates[fill]; index++) begin
        version = fill_candidate[longint'(fill) * 8 + index];
        if (version[offset +: 384] != data) begin
          mask[index] = 1'b0;
        end
      end
      if (mask == 0) begin
        allowed = 0;
        while (allowed < fill_candidates[fill] - 1 && !fill_mask[fill][allowed]) begin
          allowed++;
        end
        version = fill_candidate[longint'(fill) * 8 + allowed];
        expected_part = version[offset +: 96];
        fail($sformatf("fill %0d (tile %05h, epoch %0d) beat %0d data differs from every allowed version: got %h expected %h",
                       fill, fill_tile[fill], fill_epoch[fill], fill_next_beat[fill], data[95:0],
                       expected_part));
        fill_any[fill] = 1;
      end
      fill_mask[fill] = mask;
    end
    delivered = fill_delivered[fill];
    delivered[offset +: 384] = data;
    fill_delivered[fill] = delivered;
    fill_next_beat[fill]++;
    if (fill_next_beat[fill] == 4) begin
      void'(pending_fills.pop_front());
      fills_done++;
    end
  endfunction

  // SECTOR WRITE CHECK
  function automatic void check_writes();
    write_entry_t    entry;
    expected_write_t expected;
    while (crossbar.take_write(entry)) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("mx_write to %08h (last %0d) with no sector expected", entry.address, entry.last));
        continue;
      end
      expected = expected_writes.pop_front();
      if (entry.address != expected.address || entry.last != expected.last) begin
        fail($sformatf("mx_write to %08h last %0d, expected %08h last %0d", entry.address, entry.last,
                       expected.address, expected.last));
      end else if (entry.data != expected.data) begin
        fail($sformatf("mx_write to %08h last %0d data %h, expected %h", entry.address, entry.last,
                       entry.data[127:0], expected.data[127:0]));
      end
      if (expected.final_beat) begin
        eviction_done_edge[expected.eviction] = entry.cycle;
      end
    end
  endfunction

  // MEMORY CONSISTENCY
  // Compares memory with every tile that the bench holds for a surface, through the metadata
  // lines and the sectors.
  function automatic void check_memory(int in_epoch);
    longint base;
    int     tile;
    bit     defined;
    tile_t  stored;
    int     checked;
    base = longint'(epoch_surface[in_epoch]) * 64'h10_0000;
    checked = 0;
    foreach (store_code[key]) begin
      if (key >= base && key < base + 64'h10_0000) begin
        tile = int'(key - base);
        if (memory_code(in_epoch, tile) != store_code[key]) begin
          fail($sformatf("memory code of tile %05h is %h, expected %h", tile, memory_code(in_epoch, tile),
                         store_code[key]));
        end else begin
          stored = memory_tile(in_epoch, tile, defined);
          if (stored != resolved(key, in_epoch)) begin
            fail($sformatf("memory holds a different tile %05h (code %h)", tile, store_code[key]));
          end
        end
        checked++;
      end
    end
    $display("memory check: %0d tiles of surface %0d", checked, epoch_surface[in_epoch]);
  endfunction

  // RESET HANDLING
  function automatic void enter_reset();
    check_writes();
    if (clean_reset) begin
      check_memory(epoch);
      clean_reset = 0;
    end
    store_value.delete();
    store_code.delete();
    evict_queue.delete();
    evict_driving = 0;
    evict_taken = 0;
    framing_expected = 0;
    expected_writes.delete();
    fill_queue.delete();
    fill_driving = 0;
    fill_taken = 0;
    pending_fills.delete();
    fill_out_waiting = 0;
    arm_evict_beat = -1;
    arm_fill_beat = -1;
    crossbar_arm = ARM_NONE;
    requested_data_base = '0;
    requested_meta_base = '0;
    packets_at_reset = packets_accepted;
    start_epoch(32'h0, 32'h0, 24'h0, 1'b1);
  endfunction

  function automatic void check_outputs_low(string when);
    if (dc_evict_ready || dc_fill_req_ready || dc_fill_valid || dc_idle || mx_write_valid || mx_read_valid ||
        mx_return_ready || mx_meta_read_valid || mx_meta_return_ready || mx_meta_write_valid) begin
      fail($sformatf("%s: handshake outputs %b%b%b%b %b%b%b%b%b%b (evict_ready fill_req_ready fill_valid idle write read return_ready meta_read meta_return_ready meta_write)",
                     when, dc_evict_ready, dc_fill_req_ready, dc_fill_valid, dc_idle, mx_write_valid, mx_read_valid,
                     mx_return_ready, mx_meta_read_valid, mx_meta_return_ready, mx_meta_write_valid));
    end
  endfunction

  // PASS-THROUGH
  function automatic void step_pass_through();
    int earlier;
    if (cycle >= 4) begin
      earlier = int'((cycle - 2) % 4);
      if (pt_out_valid !== pt_valid_history[earlier] ||
          (pt_out_valid && pt_out_data !== pt_data_history[earlier])) begin
        fail($sformatf("pt_out valid %b data %h, expected valid %b data %h", pt_out_valid, pt_out_data[63:0],
                       pt_valid_history[earlier], pt_data_history[earlier][63:0]));
      end
      pt_checks++;
    end
    pt_in_valid = chance(pt_valid_percent);
    if (pt_in_valid || !pt_hold_idle_data) begin
      for (int word = 0; word < 17; word++) begin
        pt_in_data[32*word +: 32] = random_next(random_state);
      end
    end
    pt_valid_history[int'(cycle % 4)] = pt_in_valid;
    pt_data_history[int'(cycle % 4)] = pt_in_data;
  endfunction

  function automatic void note_arm(int point, int wanted);
    if (point == wanted) begin
      if (arm_count >= arm_after) begin
        arm_hit = 1;
      end
      arm_count++;
    end
  endfunction

  // CYCLE STEP
  // Inputs are driven at the falling edge, where the outputs of the block are stable, so every
  // transfer at the next rising edge is known and recorded here.
  always @(negedge clk) begin
    arm_hit = 0;
    check_writes();
    step_pass_through();

    if (!rst_n) begin
      if (!in_reset) begin
        enter_reset();
      end
      in_reset = 1;
      check_outputs_low("rst_n low");
      dc_evict_valid = 0;
      dc_fill_req_valid = 0;
      dc_fill_ready = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        rise_cycle = cycle;
        first_ready_edge = 0;
        resets_done++;
      end
      if (cycle <= rise_cycle + SWEEP_EDGES - 1) begin
        check_outputs_low($sformatf("edge %0d after rst_n rose", cycle + 1 - rise_cycle));
      end
      if (first_ready_edge == 0 && (dc_evict_ready || dc_fill_req_ready)) begin
        first_ready_edge = cycle + 1;
        $display("sweep: first ready sampled at edge %0d after rst_n rose", first_ready_edge - rise_cycle);
      end
      step_idle();
      step_fill_out();
      step_fill_request();
      step_evict();
    end
  end

  // A high dc_idle counts from the second edge after a west transfer, and then no work may be left.
  function automatic void step_idle();
    if (cycle == last_dc_transfer_edge && dc_idle) begin
      fail("dc_idle high in the cycle after a west transfer");
    end
    if (cycle > last_dc_transfer_edge && dc_idle) begin
      if (pending_fills.size() != 0) begin
        fail($sformatf("dc_idle high with %0d fills outstanding", pending_fills.size()));
      end
      if (expected_writes.size() != 0) begin
        fail($sformatf("dc_idle high with %0d sector beats unwritten", expected_writes.size()));
      end
    end
  endfunction

  function automatic void step_fill_out();
    int fill;
    if (fill_out_waiting && (!dc_fill_valid || {dc_fill_beat, dc_fill_data} != fill_out_seen)) begin
      fail("dc_fill changed before it was taken");
    end
    if (dc_fill_valid && dc_fill_beat == 0 && !fill_out_waiting && pending_fills.size() > 0) begin
      fill = pending_fills[0];
      if (!fill_offer_edge.exists(fill)) begin
        fill_offer_edge[fill] = cycle;
      end
    end
    dc_fill_ready = !fill_ready_hold && chance(fill_ready_percent);
    fill_out_waiting = dc_fill_valid && !dc_fill_ready;
    fill_out_seen = {dc_fill_beat, dc_fill_data};
    if (dc_fill_valid && dc_fill_ready) begin
      if (arm_fill_beat >= 0) begin
        note_arm(int'(dc_fill_beat), arm_fill_beat);
      end
      take_fill_beat(dc_fill_beat, dc_fill_data);
    end
  endfunction

  function automatic void step_fill_request();
    if (fill_taken) begin
      fill_driving = 0;
      fill_taken = 0;
    end
    if (!fill_driving && fill_queue.size() > 0 && chance(fill_request_percent)) begin
      fill_drive = fill_queue.pop_front();
      fill_driving = 1;
      fill_wait_cycles = 0;
    end
    dc_fill_req_valid = fill_driving;
    dc_fill_req_tile = 20'(fill_drive);
    if (fill_driving && dc_fill_req_ready) begin
      fill_taken = 1;
      last_dc_transfer_edge = cycle + 1;
      fill_accept_edge[fill_count] = cycle + 1;
      take_fill_request(fill_drive);
    end else if (fill_driving) begin
      fill_wait_cycles++;
      if (arm_fill_beat == 4 && fill_wait_cycles == 3) begin
        note_arm(4, 4);
      end
    end
  endfunction

  function automatic void step_evict();
    if (evict_taken) begin
      evict_driving = 0;
      evict_taken = 0;
    end
    if (!evict_driving && evict_queue.size() > 0 && chance(evict_percent)) begin
      evict_drive = evict_queue.pop_front();
      evict_driving = 1;
    end
    dc_evict_valid = evict_driving;
    dc_evict_config = evict_drive.config_packet;
    dc_evict_beat = evict_drive.beat;
    dc_evict_tile = evict_drive.tile;
    dc_evict_data = evict_drive.data;
    if (evict_driving && dc_evict_ready) begin
      evict_taken = 1;
      last_dc_transfer_edge = cycle + 1;
      if (evict_drive.config_packet) begin
        last_packet_edge = cycle + 1;
      end
      if (arm_evict_beat >= 0) begin
        note_arm(evict_drive.config_packet ? 4 : int'(evict_drive.beat), arm_evict_beat);
      end
      take_evict_beat(evict_drive);
    end
  endfunction

  // RESET DRIVER
  // rst_n moves a quarter period after a rising edge, so the falling-edge step sees its effect.
  initial begin
    int length;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (reset_request > 0 || arm_hit || crossbar_arm_hit) begin
        length = (reset_request > 0) ? reset_request : arm_length;
        reset_request = 0;
        #(period_ns / 4.0) rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns / 4.0) rst_n = 1'b1;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_tile(int tile, tile_t data);
    for (int beat = 0; beat < 4; beat++) begin
      evict_queue.push_back('{1'b0, 2'(beat), (beat == 0) ? 20'(tile) : 20'(random_next(random_state)),
                              data[384*beat +: 384]});
    end
  endtask

  task automatic send_packet(int kind, logic [31:0] first, logic [31:0] second);
    logic [383:0] data;
    for (int word = 0; word < 12; word++) begin
      data[32*word +: 32] = random_next(random_state);
    end
    data[1:0] = 2'(kind);
    data[63:32] = first;
    if (kind == 0) begin
      data[95:64] = second;
    end
    evict_queue.push_back('{1'b1, 2'(random_next(random_state)), 20'(random_next(random_state)), data});
  endtask

  // Base packets carry junk in the bits that are taken as zero.
  task automatic send_base(logic [31:0] data_base, logic [31:0] meta_base);
    requested_data_base = data_base;
    requested_meta_base = meta_base;
    send_packet(0, data_base | 32'(random_below(random_state, 64)), meta_base | 32'(random_below(random_state, 8)));
  endtask

  task automatic send_clear(logic [23:0] value);
    send_packet(1, {8'(random_next(random_state)), value}, 0);
  endtask

  task automatic send_enable(logic enable);
    send_packet(2, {31'(random_next(random_state)), enable}, 0);
  endtask

  task automatic request_fill(int tile);
    fill_queue.push_back(tile);
  endtask

  function automatic bit quiet();
    return evict_queue.size() == 0 && !evict_driving && fill_queue.size() == 0 && !fill_driving &&
           pending_fills.size() == 0 && expected_writes.size() == 0 && rst_n && !in_reset &&
           cycle > last_dc_transfer_edge && dc_idle;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (evict queue %0d, fills queued %0d, fills outstanding %0d, sector beats %0d, dc_idle %b)",
                       what, limit, evict_queue.size(), fill_queue.size(), pending_fills.size(),
                       expected_writes.size(), dc_idle));
        return;
      end
    end
  endtask

  task automatic wait_fills(int limit, string what);
    int waited;
    waited = 0;
    while (fill_queue.size() != 0 || fill_driving || pending_fills.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d fills outstanding after %0d cycles", what, pending_fills.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_requests(int limit, string what);
    int waited;
    waited = 0;
    while (fill_queue.size() != 0 || fill_driving) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d fill requests not taken after %0d cycles", what, fill_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_evictions(int limit, string what);
    int waited;
    waited = 0;
    while (evict_queue.size() != 0 || evict_driving) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d eviction beats not taken after %0d cycles", what, evict_queue.size(), limit));
        return;
      end
    end
  endtask

  // Waits until the crossbar has taken a read since the count given, then fixes the fill to the
  // version it had, because a fill that is reading must return the tile it looked up.
  task automatic settle_when_reading(int fill, int reads_before, string what);
    int waited;
    waited = 0;
    while (crossbar.reads_accepted == reads_before) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: the fill never read its sectors", what));
        return;
      end
    end
    fill_settled[fill] = 1;
  endtask

  function automatic int config_count();
    return (packets_accepted - packets_at_reset) % 16;
  endfunction

  // None packets until the configuration count reaches the value given
  task automatic pad_config(int wanted);
    int missing;
    wait_evictions(1000, "padding packets");
    missing = (wanted - config_count() + 16) % 16;
    for (int packet = 0; packet < missing; packet++) begin
      send_packet(3, random_next(random_state), random_next(random_state));
    end
    wait_evictions(1000, "padding packets");
  endtask

  // Repeats the current base, waits for dc_idle and compares memory with the expected tiles.
  task automatic flush_and_check(string what);
    send_base(requested_data_base, requested_meta_base);
    wait_quiet(20000, what);
    check_memory(epoch);
  endtask

  task automatic reset_block(int length, bit clean);
    clean_reset = clean;
    @(negedge clk);
    reset_request = length;
    @(posedge rst_n);
  endtask

  task automatic wait_sweep();
    while (in_reset || cycle <= rise_cycle + SWEEP_EDGES + 2) begin
      @(negedge clk);
    end
  endtask

  function automatic tile_t make_tile(int kind);
    case (kind)
      0: return random_bits(random_state);
      1: return smooth_tile(random_state, 1, random_below(random_state, 4) == 0);
      2: return smooth_tile(random_state, 2, random_below(random_state, 4) == 0);
      3: return smooth_tile(random_state, 3, random_below(random_state, 4) == 0);
      4: return constant_tile(epoch_clear[epoch]);
      5: return constant_tile(24'(random_next(random_state)));
      default: return smooth_tile(random_state, 1 + random_below(random_state, 3), 1'b1);
    endcase
  endfunction

  function automatic tile_t any_tile();
    return make_tile(random_below(random_state, 7));
  endfunction

  // R raw, 1 to 3 planes, N nearly constant, A any of these, as the bench fit codes them
  function automatic tile_t kind_tile(byte kind);
    tile_t tile;
    bit    found;
    tile = stream_tile(random_state, kind, epoch_clear[epoch], epoch_enable[epoch], found);
    if (!found) begin
      fail($sformatf("bench: no tile of kind %s in 64 draws", string'(kind)));
    end
    return tile;
  endfunction

  function automatic string code_name(int code);
    case (code)
      0: return "clear";
      1: return "one-plane";
      2: return "two-plane";
      3: return "three-plane";
      15: return "raw";
      default: return $sformatf("code %h", code);
    endcase
  endfunction

  task automatic set_crossbar_fast(int latency);
    crossbar.read_latency_min = latency;
    crossbar.read_latency_max = latency;
    crossbar.meta_latency = latency;
    crossbar.write_ready_percent = 100;
    crossbar.read_ready_percent = 100;
    crossbar.return_percent = 100;
    crossbar.meta_read_ready_percent = 100;
    crossbar.meta_return_percent = 100;
    crossbar.meta_write_ready_percent = 100;
    crossbar.shuffle_reads = 0;
    crossbar.shuffle_beats = 0;
  endtask

  task automatic set_crossbar_random();
    crossbar.read_latency_min = 1 + random_below(random_state, 8);
    crossbar.read_latency_max = crossbar.read_latency_min + random_below(random_state, 60);
    crossbar.meta_latency = 1 + random_below(random_state, 60);
    crossbar.write_ready_percent = 30 + random_below(random_state, 70);
    crossbar.read_ready_percent = 30 + random_below(random_state, 70);
    crossbar.return_percent = 30 + random_below(random_state, 70);
    crossbar.meta_read_ready_percent = 30 + random_below(random_state, 70);
    crossbar.meta_return_percent = 30 + random_below(random_state, 70);
    crossbar.meta_write_ready_percent = 30 + random_below(random_state, 70);
    crossbar.shuffle_reads = 1;
    crossbar.shuffle_beats = 1;
  endtask

  task automatic set_depth_cache(int evict, int request, int ready);
    evict_percent = evict;
    fill_request_percent = request;
    fill_ready_percent = ready;
  endtask

  // RANDOM TRAFFIC
  // Tiles 000 to 01F, and 1000 to 100F and 2000 to 2007, which share metadata indexes with them.
  function automatic int pool_tile();
    int pick;
    pick = random_below(random_state, 56);
    if (pick < 32) begin
      return pick;
    end
    if (pick < 48) begin
      return 32'h1000 + pick - 32;
    end
    return 32'h2000 + pick - 48;
  endfunction

  task automatic send_malformed();
    int tile;
    tile_t data;
    tile = pool_tile();
    data = any_tile();
    case (random_below(random_state, 3))
      0: begin
        evict_queue.push_back('{1'b0, 2'd0, 20'(tile), data[383:0]});
        evict_queue.push_back('{1'b0, 2'd2, 20'(tile), data[767:384]});
      end
      1: begin
        evict_queue.push_back('{1'b0, 2'd0, 20'(tile), data[383:0]});
        evict_queue.push_back('{1'b0, 2'd1, 20'(tile), data[767:384]});
      end
      default: begin
        evict_queue.push_back('{1'b0, 2'd3, 20'(tile), data[383:0]});
      end
    endcase
  endtask

  task automatic random_traffic(int operations, bit with_packets);
    int choice;
    for (int operation = 0; operation < operations; operation++) begin
      while (evict_queue.size() > 12 || fill_queue.size() > 6) begin
        @(negedge clk);
      end
      if (in_reset) begin
        @(negedge clk);
        continue;
      end
      choice = random_below(random_state, 100);
      if (choice < 42) begin
        send_tile(pool_tile(), any_tile());
      end else if (choice < 84) begin
        request_fill(pool_tile());
      end else if (choice < 88) begin
        send_malformed();
      end else if (choice < 94 && with_packets) begin
        case (random_below(random_state, 6))
          0: send_base(DATA_A, META_A);
          1: send_base(DATA_B, META_B);
          2: send_enable(random_below(random_state, 4) != 0);
          3: send_clear(random_below(random_state, 2) ? 24'h000000 : 24'hFFFFFF);
          default: send_packet(3, random_next(random_state), random_next(random_state));
        endcase
      end else begin
        wait_cycles(random_below(random_state, 20));
      end
    end
  endtask

  task automatic fill_pool();
    for (int tile = 0; tile < 32; tile++) begin
      request_fill(tile);
    end
    for (int tile = 0; tile < 16; tile++) begin
      request_fill(32'h1000 + tile);
    end
    for (int tile = 0; tile < 8; tile++) begin
      request_fill(32'h2000 + tile);
    end
  endtask

  // VECTORS TEST
  logic [2047:0] vector_words [0:4095];
  logic [31:0]   vector_codes [0:4095];

  function automatic int count_vectors(string path);
    int    handle;
    int    count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 8 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic test_vectors();
    int    count;
    int    codes;
    int    first;
    int    last;
    tile_t tile;
    fit_t  fit;
    logic [23:0] clear_value;
    logic        enable;

    count = count_vectors("tests/cases/tiles.memh");
    codes = count_vectors("tests/cases/codes.memh");
    if (count <= 0 || codes != count) begin
      fail($sformatf("vector files missing or unequal: tiles.memh %0d lines, codes.memh %0d lines", count, codes));
      return;
    end
    if (count > 4000) begin
      fail($sformatf("bench holds 4000 vectors, files have %0d", count));
      return;
    end
    $readmemh("tests/cases/tiles.memh", vector_words, 0, count - 1);
    $readmemh("tests/cases/codes.memh", vector_codes, 0, count - 1);
    $display("vectors: %0d cases", count);

    // reference agreement
    for (int index = 0; index < count; index++) begin
      tile = vector_words[index][1535:0];
      fit = fit_tile(tile, vector_codes[index][27:4], vector_codes[index][28]);
      if (fit.code != vector_codes[index][3:0]) begin
        fail($sformatf("vector %0d: bench fit gives code %h, vector says %h", index, fit.code, vector_codes[index][3:0]));
      end else if (fit.code >= 4'h1 && fit.code <= 4'h3 && fit.sector != vector_words[index][2047:1536]) begin
        fail($sformatf("vector %0d: bench fit sector differs from the vector", index));
      end
    end

    set_crossbar_fast(12);
    send_base(DATA_A, META_A);
    first = 0;
    while (first < count) begin
      clear_value = vector_codes[first][27:4];
      enable = vector_codes[first][28];
      last = first;
      while (last < count && last < first + 256 && vector_codes[last][27:4] == clear_value &&
             vector_codes[last][28] == enable) begin
        last++;
      end
      if (clear_value != epoch_clear[epoch]) begin
        send_clear(clear_value);
      end
      if (enable != epoch_enable[epoch]) begin
        send_enable(enable);
      end
      for (int index = first; index < last; index++) begin
        send_tile(32'h100 + index, vector_words[index][1535:0]);
      end
      wait_quiet(40000, "vector evictions");
      for (int index = first; index < last; index++) begin
        request_fill(32'h100 + index);
      end
      wait_quiet(40000, "vector fills");
      first = last;
    end
    flush_and_check("vector codes");
  endtask

  // MIXED STREAMS
  localparam int EVICT_TARGET = 16;
  localparam int STREAM_TILES = 224;
  localparam int STREAM_WARMUP = 32;
  localparam int STREAM_WINDOW = 128;
  localparam int FILL_STREAM_REQUESTS = 300;
  localparam int FILL_STREAM_WARMUP = 30;
  localparam int FILL_STREAM_WINDOW = 240;
  localparam int COMPRESSED_FILL_TILES = 32'hB00;
  localparam int RAW_FILL_TILES = 32'hB20;

  // Tile numbers A00 to AFF, 32 a stream, on metadata lines that no other part of the workload uses
  string evict_stream_names [8] = '{"raw", "one-plane", "two-plane", "three-plane", "raw and two-plane in turn",
                                    "three-plane and raw in turn", "nearly constant", "every kind at random"};
  string evict_stream_kinds [8] = '{"R", "1", "2", "3", "R2", "3R", "N", "A"};
  real   evict_worst = 0.0;
  string evict_worst_stream = "none";

  function automatic void judge_evict_stream(string name, real rate);
    $display("eviction stream %s: %0.2f cycles a tile", name, rate);
    if (rate > evict_worst) begin
      evict_worst = rate;
      evict_worst_stream = name;
    end
    if (rate > real'(EVICT_TARGET)) begin
      fail($sformatf("eviction stream %s takes %0.2f cycles a tile at %0d lanes, target %0d", name, rate,
                     dtc_pkg::LANES, EVICT_TARGET));
    end
  endfunction

  // Thirty-two raw tiles first make the two metadata lines of the stream's tile numbers resident.
  // The stream then evicts those numbers again with all its beats queued, so a beat is offered in
  // every cycle, and the rate is taken between completions once eviction staging is full, while
  // intake still writes it.
  task automatic evict_stream(string name, string pattern, int base_tile);
    int         first;
    int         last;
    logic [3:0] codes [STREAM_TILES];
    int         tally [16];
    int         kinds;
    tile_t      tile;
    fit_t       fit;
    string      mix;
    real        rate;

    for (int index = 0; index < 32; index++) begin
      send_tile(base_tile + index, kind_tile("R"));
    end
    wait_quiet(20000, $sformatf("eviction stream %s lines", name));

    // stream
    first = eviction_count;
    for (int code = 0; code < 16; code++) begin
      tally[code] = 0;
    end
    for (int index = 0; index < STREAM_TILES; index++) begin
      tile = kind_tile(pattern.getc(index % pattern.len()));
      fit = fit_tile(tile, epoch_clear[epoch], epoch_enable[epoch]);
      codes[index] = fit.code;
      tally[fit.code]++;
      send_tile(base_tile + index % 32, tile);
    end
    wait_quiet(40 * STREAM_TILES, $sformatf("eviction stream %s", name));

    // A raw tile's last sector write comes four beats later than a compressed tile's, so the
    // window ends on a tile of the kind that it starts on.
    last = STREAM_WARMUP + STREAM_WINDOW;
    while (last > STREAM_WARMUP + STREAM_WINDOW / 2 && codes[last] != codes[STREAM_WARMUP]) begin
      last--;
    end
    if (!eviction_done_edge.exists(first + STREAM_WARMUP) || !eviction_done_edge.exists(first + last)) begin
      fail($sformatf("eviction stream %s: tiles %0d to %0d not all written", name, STREAM_WARMUP, last));
      return;
    end
    rate = real'(eviction_done_edge[first + last] - eviction_done_edge[first + STREAM_WARMUP]) /
           real'(last - STREAM_WARMUP);

    // kinds in the stream
    mix = "";
    kinds = 0;
    for (int code = 0; code < 16; code++) begin
      if (tally[code] > 0) begin
        mix = {mix, (kinds > 0) ? ", " : "", $sformatf("%0d %s", tally[code], code_name(code))};
        kinds++;
      end
    end
    if (pattern.len() > 1 || pattern == "N" || pattern == "A") begin
      if (kinds < 2) begin
        fail($sformatf("eviction stream %s holds one kind only (%s)", name, mix));
      end
    end
    judge_evict_stream($sformatf("%s (%s)", name, mix), rate);
  endtask

  // A fill's share of the target: 4 cycles compressed, 6 raw
  function automatic int fill_budget(int fill);
    longint key;
    key = store_key(fill_epoch[fill], fill_tile[fill]);
    if (!store_code.exists(key)) begin
      fail($sformatf("bench: fill %0d of tile %05h has no stored tile", fill, fill_tile[fill]));
      return 0;
    end
    if (store_code[key] >= 4'h1 && store_code[key] <= 4'h3) begin
      return 4;
    end
    if (store_code[key] == CODE_RAW) begin
      return 6;
    end
    fail($sformatf("bench: fill %0d of tile %05h has code %h in a mixed stream", fill, fill_tile[fill], store_code[key]));
    return 0;
  endfunction

  // C a compressed fill, R a raw one, repeated; the window holds whole groups.
  task automatic fill_stream(string name, string pattern, int latency);
    int     first;
    int     compressed;
    int     raw;
    int     budget;
    longint cycles;
    real    groups;

    set_crossbar_fast(latency);
    first = fill_count;
    compressed = 0;
    raw = 0;
    for (int index = 0; index < FILL_STREAM_REQUESTS; index++) begin
      if (pattern.getc(index % pattern.len()) == "C") begin
        request_fill(COMPRESSED_FILL_TILES + compressed % 32);
        compressed++;
      end else begin
        request_fill(RAW_FILL_TILES + raw % 32);
        raw++;
      end
    end
    wait_fills(20000, $sformatf("fill stream %s", name));
    if (!fill_beat0_edge.exists(first + FILL_STREAM_WARMUP) ||
        !fill_beat0_edge.exists(first + FILL_STREAM_WARMUP + FILL_STREAM_WINDOW)) begin
      fail($sformatf("fill stream %s: fills %0d to %0d not all returned", name, FILL_STREAM_WARMUP,
                     FILL_STREAM_WARMUP + FILL_STREAM_WINDOW));
      return;
    end

    budget = 0;
    for (int fill = first + FILL_STREAM_WARMUP; fill < first + FILL_STREAM_WARMUP + FILL_STREAM_WINDOW; fill++) begin
      budget += fill_budget(fill);
    end
    cycles = fill_beat0_edge[first + FILL_STREAM_WARMUP + FILL_STREAM_WINDOW] - fill_beat0_edge[first + FILL_STREAM_WARMUP];
    groups = real'(FILL_STREAM_WINDOW / pattern.len());
    $display("fill stream %s at read latency %0d: %0.2f cycles a group of %0d, target %0.2f", name, latency,
             real'(cycles) / groups, pattern.len(), real'(budget) / groups);
    if (cycles > longint'(budget)) begin
      fail($sformatf("fill stream %s at read latency %0d takes %0d cycles for %0d fills, target %0d", name, latency,
                     cycles, FILL_STREAM_WINDOW, budget));
    end
  endtask

  // WORKLOAD TEST
  bit background_evict = 0;
  int background_next = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (background_evict && !in_reset && evict_queue.size() < 8) begin
        send_tile(background_next % 64, random_bits(random_state));
        background_next++;
      end
    end
  end

  task automatic test_workload();
    int     first;
    int     fill;
    longint latency;
    longint worst_latency;
    real    evict_rate;
    real    compressed_rate;
    real    raw_rate;
    real    long_rate [2];
    int     most_in_flight;

    set_crossbar_fast(24);
    set_depth_cache(100, 100, 100);
    send_base(DATA_A, META_A);

    // prepare fill tiles and resident lines
    for (int index = 0; index < 64; index++) begin
      send_tile(32'h800 + index, make_tile(1 + index % 3));
    end
    for (int index = 0; index < 64; index++) begin
      send_tile(32'h840 + index, make_tile(0));
    end
    for (int line = 0; line < 4; line++) begin
      request_fill(16 * line);
    end
    wait_quiet(20000, "workload preparation");
    for (int index = 0; index < 64; index++) begin
      if (store_code[store_key(epoch, 32'h800 + index)] == CODE_RAW) begin
        fail("workload: a smooth preparation tile did not compress");
      end
    end

    // eviction rate of raw tiles with staging full
    first = eviction_count;
    background_evict = 1;
    while (!eviction_done_edge.exists(first + 72)) begin
      @(negedge clk);
    end
    evict_rate = real'(eviction_done_edge[first + 72] - eviction_done_edge[first + 8]) / 64.0;
    judge_evict_stream("raw beside fills, tiles 900 to 93F", evict_rate);

    // compressed fills
    first = fill_count;
    for (int index = 0; index < 64; index++) begin
      request_fill(32'h800 + index);
    end
    wait_fills(20000, "compressed fills");
    compressed_rate = real'(fill_beat0_edge[first + 63] - fill_beat0_edge[first + 8]) / 55.0;

    // raw fills
    first = fill_count;
    for (int index = 0; index < 64; index++) begin
      request_fill(32'h840 + index);
    end
    wait_fills(20000, "raw fills");
    raw_rate = real'(fill_beat0_edge[first + 63] - fill_beat0_edge[first + 8]) / 55.0;

    // latency of a lone compressed fill
    worst_latency = 0;
    for (int probe = 0; probe < 4; probe++) begin
      wait_cycles(40);
      fill = fill_count;
      request_fill(32'h800 + 5 * probe);
      wait_fills(2000, "latency probe");
      latency = fill_offer_edge[fill] - crossbar.last_return_edge;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end

    // compressed fills at long read latencies
    for (int pass = 0; pass < 2; pass++) begin
      crossbar.read_latency_min = (pass == 0) ? 200 : 250;
      crossbar.read_latency_max = crossbar.read_latency_min;
      first = fill_count;
      for (int index = 0; index < 128; index++) begin
        request_fill(32'h800 + index % 64);
      end
      most_in_flight = 0;
      for (int waited = 0; fill_queue.size() != 0 || fill_driving || pending_fills.size() != 0; waited++) begin
        @(negedge clk);
        if (crossbar.reads_accepted - crossbar.returns_accepted / 2 > most_in_flight) begin
          most_in_flight = crossbar.reads_accepted - crossbar.returns_accepted / 2;
        end
        if (waited > 20000) begin
          fail("long latency fills: not done after 20000 cycles");
          break;
        end
      end
      long_rate[pass] = real'(fill_beat0_edge[first + 127] - fill_beat0_edge[first + 32]) / 95.0;
      $display("compressed fills at read latency %0d: %0.2f cycles a tile, %0d reads in flight at most",
               crossbar.read_latency_min, long_rate[pass], most_in_flight);
    end
    set_crossbar_fast(24);
    if (long_rate[0] > 4.0) begin
      fail($sformatf("compressed fill takes %0.2f cycles a tile at a 200-cycle read latency, target 4", long_rate[0]));
    end

    background_evict = 0;
    wait_quiet(20000, "workload drain");
    flush_and_check("workload codes");

    // eviction streams, each kind alone and mixed
    foreach (evict_stream_names[stream]) begin
      evict_stream(evict_stream_names[stream], evict_stream_kinds[stream], 32'hA00 + 32 * stream);
    end
    flush_and_check("eviction stream codes");

    // mixed fills on resident lines
    for (int index = 0; index < 32; index++) begin
      send_tile(COMPRESSED_FILL_TILES + index, kind_tile(8'("1" + index % 3)));
      send_tile(RAW_FILL_TILES + index, kind_tile("R"));
    end
    wait_quiet(20000, "mixed fill preparation");
    for (int index = 0; index < 4; index++) begin
      fill_stream((index % 2 == 0) ? "compressed and raw in turn" : "two compressed to one raw",
                  (index % 2 == 0) ? "CR" : "CCR", (index < 2) ? 2 : 24);
    end
    set_crossbar_fast(24);
    flush_and_check("mixed fill codes");

    $display("worst eviction stream: %s", evict_worst_stream);
    $display("FIGURE evict_cycles_per_tile %0.2f", evict_worst);
    $display("FIGURE fill_compressed_cycles_per_tile %0.2f", compressed_rate);
    $display("FIGURE fill_raw_cycles_per_tile %0.2f", raw_rate);
    $display("FIGURE fill_latency_cycles %0d", worst_latency);
    if (compressed_rate > 4.0) begin
      fail($sformatf("compressed fill takes %0.2f cycles a tile, target 4", compressed_rate));
    end
    if (raw_rate > 6.0) begin
      fail($sformatf("raw fill takes %0.2f cycles a tile, target 6", raw_rate));
    end
    if (worst_latency > 8) begin
      fail($sformatf("fill latency %0d cycles, target 8", worst_latency));
    end
  endtask

  // BACKPRESSURE TEST
  task automatic test_backpressure();
    set_crossbar_random();
    set_depth_cache(60 + random_below(random_state, 40), 60 + random_below(random_state, 40),
                    30 + random_below(random_state, 70));
    pt_valid_percent = 50;
    send_base(DATA_A, META_A);
    random_traffic(700, 1'b1);
    wait_quiet(40000, "backpressure traffic");
    flush_and_check("backpressure codes");
    fill_pool();
    wait_quiet(40000, "backpressure pool fills");
  endtask

  // ORDERING TEST
  task automatic test_ordering();
    tile_t new_tile;
    int    coincident;
    int    reads_before;
    int    fill;

    set_crossbar_fast(10);
    send_base(DATA_B, META_B);
    send_tile(5, make_tile(2));
    send_tile(32'h310, make_tile(0));
    send_tile(7, make_tile(1));
    wait_quiet(5000, "surface B setup");
    send_base(DATA_A, META_A);
    for (int tile = 0; tile < 16; tile++) begin
      send_tile(tile, make_tile(tile % 6));
    end
    send_tile(32'h310, make_tile(3));
    flush_and_check("surface A setup");

    // fill after the last beat returns the eviction
    send_tile(1, make_tile(0));
    wait_evictions(1000, "fill after eviction");
    request_fill(1);
    wait_quiet(5000, "fill after eviction");

    // fill before or with the last beat may return either tile
    request_fill(2);
    send_tile(2, make_tile(1));
    wait_quiet(5000, "fill before eviction");
    new_tile = make_tile(0);
    for (int beat = 0; beat < 3; beat++) begin
      evict_queue.push_back('{1'b0, 2'(beat), 20'd3, new_tile[384*beat +: 384]});
    end
    wait_evictions(1000, "fill with the last beat");
    evict_queue.push_back('{1'b0, 2'd3, 20'd3, new_tile[1535:1152]});
    request_fill(3);
    wait_quiet(5000, "fill with the last beat");

    // two evictions of one tile
    send_tile(4, make_tile(0));
    send_tile(4, make_tile(2));
    request_fill(4);
    flush_and_check("two evictions");

    // eviction while a fill of the tile is reading
    crossbar.read_latency_min = 200;
    crossbar.read_latency_max = 200;
    reads_before = crossbar.reads_accepted;
    request_fill(0);
    for (int waited = 0; crossbar.reads_accepted == reads_before; waited++) begin
      @(negedge clk);
      if (waited > 2000) begin
        fail("eviction during a fill read: the fill never read its sectors");
        break;
      end
    end
    send_tile(0, make_tile(3));
    wait_quiet(5000, "eviction during a fill read");
    request_fill(0);
    wait_quiet(5000, "fill after the eviction");
    set_crossbar_fast(10);

    // packet then fill, fill then packet, with the old clear value and base kept
    send_clear(24'h123456);
    request_fill(32'h9000);
    wait_quiet(5000, "clear packet then fill");
    fill_ready_hold = 1;
    crossbar.read_latency_min = 150;
    crossbar.read_latency_max = 150;
    request_fill(6);
    request_fill(32'h9001);
    wait_requests(2000, "fill then packets");
    wait_cycles(20);
    send_clear(24'h654321);
    send_base(DATA_B, META_B);
    request_fill(5);
    request_fill(32'h9002);
    wait_cycles(300);
    fill_ready_hold = 0;
    wait_quiet(5000, "fill then packets");
    set_crossbar_fast(10);
    send_base(DATA_A, META_A);
    send_clear(24'h000000);
    wait_quiet(5000, "fill then packets");

    // fill and packet in one cycle
    coincident = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_quiet(5000, "fill with a packet");
      @(negedge clk);
      send_clear(attempt[0] ? 24'h000000 : 24'hABCDEF);
      request_fill(32'h9003 + attempt);
      wait_quiet(5000, "fill with a packet");
      if (fill_accept_edge[fill_count - 1] == last_packet_edge) begin
        coincident++;
      end
    end
    if (coincident == 0) begin
      fail("no fill and packet were ever accepted in one cycle");
    end
    send_clear(24'h000000);

    // queued fill of the old surface against an eviction after a new base
    flush_and_check("old surface fill setup");
    for (int variant = 0; variant < 2; variant++) begin
      crossbar.meta_latency = 200;
      request_fill(32'h4100);
      request_fill(7);
      if (variant == 0) begin
        send_base(DATA_A, META_A);
      end else begin
        send_base(DATA_B, META_B);
      end
      send_tile(7, make_tile(0));
      wait_quiet(5000, "old surface fill");
      request_fill(7);
      wait_quiet(5000, "old surface refill");
      crossbar.meta_latency = 10;
      send_base(DATA_A, META_A);
      wait_quiet(5000, "old surface fill");
    end

    // DR-1 orders of fills and base changes
    for (int tile = 0; tile < 10; tile++) begin
      send_tile(tile, make_tile(0));
    end
    send_base(DATA_B, META_B);
    request_fill(5);
    wait_quiet(5000, "base change then fill");
    send_base(DATA_A, META_A);
    send_tile(5, make_tile(1));
    request_fill(5);
    send_base(DATA_B, META_B);
    wait_quiet(5000, "fill then base change");
    crossbar.meta_latency = 200;
    send_base(DATA_A, META_A);
    request_fill(32'h310);
    send_base(DATA_B, META_B);
    request_fill(32'h310);
    wait_quiet(5000, "flush during a line read");
    crossbar.meta_latency = 10;
    send_base(DATA_A, META_A);
    flush_and_check("base change codes");

    // DR-4 eviction while fill staging is full and dc_fill_ready low
    for (int tile = 0; tile < 24; tile++) begin
      send_tile(32'h500 + tile, make_tile(0));
    end
    wait_quiet(5000, "full fill staging setup");
    crossbar.read_latency_min = 100;
    crossbar.read_latency_max = 100;
    fill_ready_hold = 1;
    for (int tile = 0; tile < 24; tile++) begin
      request_fill(32'h500 + tile);
    end
    wait_cycles(200);
    send_tile(32'h50A, make_tile(2));
    send_tile(32'h517, make_tile(1));
    wait_cycles(300);
    fill_ready_hold = 0;
    wait_quiet(5000, "full fill staging");
    request_fill(32'h50A);
    request_fill(32'h517);
    set_crossbar_fast(10);
    flush_and_check("ordering codes");

    // every fill table entry against an eviction of its own tile
    for (int tile = 0; tile < 8; tile++) begin
      send_tile(32'h600 + tile, make_tile(0));
    end
    flush_and_check("fill table setup");
    crossbar.read_latency_min = 200;
    crossbar.read_latency_max = 200;
    for (int entry = 0; entry < 64; entry++) begin
      fill = fill_count;
      reads_before = crossbar.reads_accepted;
      request_fill(32'h600 + entry % 8);
      settle_when_reading(fill, reads_before, "fill table entry");
      send_tile(32'h600 + entry % 8, make_tile((entry % 3 == 0) ? 3 : 0));
      wait_quiet(5000, "fill table entry");
    end
    set_crossbar_fast(10);
    flush_and_check("fill table codes");

    // The rounds run with stamps below 8, from 8 to 15, and again on both sides of the wrap.
    for (int tile = 0; tile < 20; tile++) begin
      send_tile(32'h40 + tile, make_tile((tile % 4 == 0) ? 1 : 0));
    end
    flush_and_check("stamp rounds setup");
    for (int round = 0; round < 4; round++) begin
      pad_config((round % 2 == 0) ? 0 : 8);
      $display("ordering round %0d from configuration count %0d", round, config_count());
      ordering_round(round);
    end
    flush_and_check("stamp rounds codes");

    // Fills stamped 9 to 14 packets ahead of the applied count, then once with the stamps wrapped
    for (int round = 0; round < 4; round++) begin
      pad_config(0);
      held_token_round((round == 0) ? 9 : 8 + 2 * round, 32'h880 + round);
    end
    pad_config(8);
    held_token_round(12, 32'h884);
    flush_and_check("held token codes");

    // fills a few cycles after the last beat, with stamps below 8 and from 8 up
    last_beat_fills(3);
    last_beat_fills(11);
    token_release_fills();

    // MURPHI COUNTEREXAMPLES
    // fill, repeated base, eviction of the tile: the fill completes with the old tile
    crossbar.meta_latency = 200;
    request_fill(32'h9100);
    request_fill(32'h50);
    send_base(requested_data_base, requested_meta_base);
    send_tile(32'h50, make_tile(1));
    wait_quiet(5000, "fill before a repeated base and an eviction");
    request_fill(32'h50);
    wait_quiet(5000, "fill after a repeated base and an eviction");
    set_crossbar_fast(10);

    // fill, repeated base, raw eviction: no sector written while the fill reads it
    crossbar.read_latency_min = 200;
    crossbar.read_latency_max = 200;
    request_fill(32'h51);
    send_base(requested_data_base, requested_meta_base);
    send_tile(32'h51, make_tile(0));
    wait_quiet(5000, "fill before a repeated base and a raw eviction");
    request_fill(32'h51);
    wait_quiet(5000, "fill after a repeated base and a raw eviction");
    set_crossbar_fast(10);

    // fill of a clear tile before a clear value packet returns the old clear value
    send_tile(32'h52, constant_tile(epoch_clear[epoch]));
    wait_quiet(5000, "clear tile setup");
    fill_ready_hold = 1;
    request_fill(32'h52);
    wait_requests(1000, "clear fill before a clear value packet");
    send_clear(24'h000001);
    wait_evictions(1000, "clear fill before a clear value packet");
    wait_cycles(300);
    fill_ready_hold = 0;
    request_fill(32'h52);
    wait_quiet(5000, "clear fill before a clear value packet");
    send_clear(24'h000000);

    // DR-1 fill queued behind a line miss is never looked up under the next base
    crossbar.meta_latency = 200;
    request_fill(32'h9200);
    request_fill(32'h53);
    send_base(DATA_B, META_B);
    request_fill(32'h53);
    wait_quiet(5000, "fill before a base change");
    set_crossbar_fast(10);
    send_base(DATA_A, META_A);
    flush_and_check("counterexample codes");
  endtask

  // The first base packet cannot finish its flush while mx_meta_write is held, so every packet
  // behind it stays outstanding and the fill of the tile is stamped that many counts ahead.
  task automatic held_token_round(int outstanding, int tile);
    int accepted_before;
    int lines_before;
    int start_count;

    send_tile(tile, make_tile(0));
    send_tile(tile + 32'h10, make_tile(1));
    wait_quiet(5000, "held tokens setup");
    start_count = config_count();

    // tokens behind a held flush
    crossbar.read_latency_min = 200;
    crossbar.read_latency_max = 200;
    crossbar.meta_write_ready_percent = 0;
    accepted_before = packets_accepted;
    lines_before = crossbar.line_writes_accepted;
    send_base(requested_data_base, requested_meta_base);
    for (int packet = 1; packet < outstanding; packet++) begin
      if (packet % 3 == 0) begin
        send_enable(1'b1);
      end else begin
        send_packet(3, random_next(random_state), random_next(random_state));
      end
    end
    wait_evictions(1000, "held tokens");
    if (packets_accepted - accepted_before != outstanding) begin
      fail($sformatf("held tokens: %0d of %0d packets taken behind the held flush", packets_accepted - accepted_before,
                     outstanding));
    end

    // fill, repeated base, new raw tile
    request_fill(tile);
    wait_requests(1000, "held tokens fill");
    send_base(requested_data_base, requested_meta_base);
    send_tile(tile, make_tile(0));
    for (int waited = 0; !mx_meta_write_valid || packets_accepted - accepted_before <= outstanding; waited++) begin
      @(negedge clk);
      if (waited > 2000) begin
        fail($sformatf("held tokens: after 2000 cycles the line write-back is %0s and %0d of %0d packets are taken",
                       mx_meta_write_valid ? "offered" : "not offered", packets_accepted - accepted_before,
                       outstanding + 1));
        break;
      end
    end
    wait_cycles(100);
    $display("held tokens: fill of tile %05h stamped %0d with %0d tokens outstanding from count %0d", tile,
             (start_count + outstanding) % 16, outstanding, start_count);
    if (crossbar.line_writes_accepted != lines_before) begin
      fail("held tokens: a line write-back was taken while mx_meta_write_ready was low");
    end

    // Intake may hold tile beats back once 15 tokens are outstanding, so only below that must
    // the eviction be in before the release.
    if (outstanding < 14 && (evict_queue.size() != 0 || evict_driving)) begin
      fail($sformatf("held tokens: %0d eviction beats not taken with %0d tokens outstanding",
                     evict_queue.size() + evict_driving, outstanding + 1));
    end

    // release
    crossbar.meta_write_ready_percent = 100;
    wait_quiet(10000, "held tokens release");
    request_fill(tile);
    wait_quiet(5000, "held tokens refill");
    set_crossbar_fast(10);
  endtask

  // The tile's sector writes are held, so it is still in the eviction table when the fill looks
  // for it, whichever cycle its entry lands in.
  task automatic last_beat_fills(int count);
    tile_t new_tile;
    int    tile;

    pad_config(count);
    for (int offset = 0; offset < 8; offset++) begin
      send_tile(32'h8A0 + offset, make_tile(offset % 2));
    end
    wait_quiet(5000, "last beat fills setup");

    for (int offset = 0; offset < 8; offset++) begin
      tile = 32'h8A0 + offset;
      new_tile = make_tile((offset + 1) % 2);
      crossbar.write_budget = 0;
      for (int beat = 0; beat < 3; beat++) begin
        evict_queue.push_back('{1'b0, 2'(beat), 20'(tile), new_tile[384*beat +: 384]});
      end
      wait_evictions(1000, "fill after the last beat");
      evict_queue.push_back('{1'b0, 2'd3, 20'(tile), new_tile[1535:1152]});
      wait_cycles(offset);
      request_fill(tile);
      wait_requests(1000, "fill after the last beat");
      wait_cycles(100);
      crossbar.write_budget = -1;
      wait_quiet(5000, "fill after the last beat");
    end
  endtask

  // A fill stamped after a base packet waits for the flush, and then for an eviction of its tile
  // in that configuration. The only dirty line is on index FF, so the flush's write-back of it is
  // its last step, and the tile's last beat is taken with that write-back or before it. The tile
  // is then in the eviction table when the token is applied, and the fill must return it.
  task automatic token_release_fills();
    int     tile;
    tile_t  new_tile;
    int     fill;
    int     lines_before;
    int     coincident;
    longint target;

    tile = 32'hFF5;
    flush_and_check("token release setup");
    send_tile(tile, make_tile(1));
    wait_quiet(5000, "token release setup");
    coincident = 0;
    for (int lead = 0; lead < 3; lead++) begin
      // flush held on its write-back
      crossbar.meta_write_from = 64'h7FFF_FFFF_FFFF_FFFF;
      lines_before = crossbar.line_writes_accepted;
      send_base(requested_data_base, requested_meta_base);
      wait_evictions(1000, "token release packet");
      fill = fill_count;
      request_fill(tile);
      wait_requests(1000, "token release fill");
      new_tile = make_tile((lead == 1) ? 2 : 0);
      for (int beat = 0; beat < 3; beat++) begin
        evict_queue.push_back('{1'b0, 2'(beat), 20'(tile), new_tile[384*beat +: 384]});
      end
      wait_evictions(1000, "token release beats");
      for (int waited = 0; !mx_meta_write_valid; waited++) begin
        @(negedge clk);
        if (waited > 2000) begin
          fail("token release: the flush never offered its write-back");
          break;
        end
      end

      // last beat at the target edge, write-back lead edges later
      // The beat is queued after the rising edge, so the driver offers it at the next falling edge.
      target = cycle + 2;
      crossbar.meta_write_from = target + lead;
      @(posedge clk);
      evict_queue.push_back('{1'b0, 2'd3, 20'(tile), new_tile[1535:1152]});
      for (int waited = 0; crossbar.line_writes_accepted == lines_before || last_tile_edge < target; waited++) begin
        @(negedge clk);
        if (waited > 1000) begin
          fail("token release: the last beat or the write-back was never taken");
          break;
        end
      end
      if (last_tile_edge <= crossbar.last_line_write_edge) begin
        require_newest(fill);
      end
      if (last_tile_edge == crossbar.last_line_write_edge) begin
        coincident++;
      end
      $display("token release: last beat at edge %0d, flush write-back at edge %0d", last_tile_edge,
               crossbar.last_line_write_edge);
      crossbar.meta_write_from = 0;
      wait_quiet(5000, "token release");
    end
    if (coincident == 0) begin
      fail("token release: no last beat was taken with the flush's write-back");
    end
    flush_and_check("token release codes");
  endtask

  task automatic ordering_round(int round);
    int tile;
    tile = 32'h40 + 4 * round;

    // The conflicting fill writes back the stalled tile's line if its update was posted early, and
    // the tiles behind it fill eviction staging while the first sector is half written.
    wait_quiet(5000, "stalled eviction setup");
    crossbar.write_budget = 1;
    send_tile(tile, make_tile(0));
    wait_evictions(1000, "stalled eviction");
    wait_cycles(100);
    request_fill(tile + 32'h1000);
    request_fill(tile);
    for (int index = 0; index < 72; index++) begin
      send_tile(32'h700 + index, make_tile(0));
    end
    wait_cycles(300);
    crossbar.write_budget = -1;
    wait_quiet(10000, "fill after a stalled eviction");

    // R2-1 with a repeated base and a raw eviction
    crossbar.read_latency_min = 200;
    crossbar.read_latency_max = 200;
    request_fill(tile + 1);
    send_base(requested_data_base, requested_meta_base);
    send_tile(tile + 1, make_tile(0));
    wait_quiet(5000, "R2-1 with a repeated base");
    request_fill(tile + 1);
    wait_quiet(5000, "R2-1 refill");

    // DR-4 with fill staging full and dc_fill_ready low
    crossbar.read_latency_min = 100;
    crossbar.read_latency_max = 100;
    fill_ready_hold = 1;
    for (int index = 0; index < 24; index++) begin
      request_fill(32'h500 + index);
    end
    wait_cycles(200);
    send_tile(32'h500 + round, make_tile(0));
    send_tile(32'h50C + round, make_tile(1));
    wait_cycles(300);
    fill_ready_hold = 0;
    wait_quiet(5000, "DR-4 round");
    request_fill(32'h500 + round);
    request_fill(32'h50C + round);
    wait_quiet(5000, "DR-4 round refill");
    set_crossbar_fast(10);
  endtask

  // CONFIG TEST
  task automatic test_config();
    int accepted_before;
    int lines_before;
    set_crossbar_fast(12);

    // base changes
    for (int round = 0; round < 2; round++) begin
      send_base(DATA_A, META_A);
      for (int tile = 0; tile < 20; tile++) begin
        send_tile(tile * 3, any_tile());
      end
      send_base(DATA_B, META_B);
      for (int tile = 0; tile < 20; tile++) begin
        send_tile(tile * 3, any_tile());
        request_fill(tile * 3 + 3 * round);
      end
      send_base(DATA_A, META_A);
      for (int tile = 0; tile < 20; tile++) begin
        request_fill(tile * 3);
      end
      wait_quiet(10000, "base changes");
    end
    flush_and_check("base changes");

    // repeated base before a reset
    for (int tile = 0; tile < 40; tile++) begin
      send_tile(32'h200 + tile, any_tile());
    end
    send_base(DATA_A, META_A);
    wait_quiet(10000, "repeated base");
    check_memory(epoch);
    reset_block(4, 1'b1);
    send_base(DATA_A, META_A);
    wait_sweep();
    for (int tile = 0; tile < 40; tile++) begin
      request_fill(32'h200 + tile);
    end
    wait_quiet(10000, "fills after a clean reset");

    // DR-7 clear value change with a surface clear
    send_clear(24'hFFFFFF);
    for (int tile = 0; tile < 8; tile++) begin
      send_tile(32'h300 + tile, (tile < 5) ? constant_tile(24'hFFFFFF) : make_tile(1));
    end
    for (int tile = 0; tile < 8; tile++) begin
      request_fill(32'h300 + tile);
    end
    wait_quiet(10000, "clear FFFFFF");
    for (int tile = 0; tile < 5; tile++) begin
      if (store_code[store_key(epoch, 32'h300 + tile)] != CODE_CLEAR) begin
        fail("bench: a clear tile was not recorded as clear");
      end
    end
    send_clear(24'h000000);
    request_fill(32'h300);
    request_fill(32'h305);
    wait_quiet(10000, "clear 000000");
    // The surface clear zeroes the lines in memory, and a repeated clear packet then flushes the cache.
    crossbar.zero_lines(META_A, 1 << 16);
    foreach (store_code[key]) begin
      if (key >= store_key(epoch, 0) && key < store_key(epoch, 0) + 64'h10_0000) begin
        store_code[key] = CODE_CLEAR;
      end
    end
    send_clear(24'h000000);
    for (int tile = 0; tile < 8; tile++) begin
      request_fill(32'h300 + tile);
      request_fill(32'h200 + tile);
    end
    wait_quiet(10000, "after the surface clear");

    // enable off and on, and none packets between tiles and fills
    send_enable(1'b0);
    for (int tile = 0; tile < 8; tile++) begin
      send_tile(32'h320 + tile, make_tile(1 + tile % 5));
      send_packet(3, random_next(random_state), random_next(random_state));
      request_fill(32'h320 + tile);
    end
    wait_quiet(10000, "enable off");
    send_enable(1'b1);
    for (int tile = 0; tile < 8; tile++) begin
      send_tile(32'h330 + tile, make_tile(1 + tile % 5));
      request_fill(32'h320 + tile);
      send_packet(3, random_next(random_state), random_next(random_state));
    end
    flush_and_check("enable on");

    // fifteen tokens outstanding behind a fill that waits for its line
    crossbar.meta_latency = 400;
    lines_before = crossbar.line_reads_accepted;
    request_fill(32'h7770);
    for (int waited = 0; crossbar.line_reads_accepted == lines_before; waited++) begin
      @(negedge clk);
      if (waited > 2000) begin
        fail("tokens: the fill never read its line");
        break;
      end
    end
    accepted_before = packets_accepted;
    for (int packet = 0; packet < 20; packet++) begin
      send_packet(3, random_next(random_state), random_next(random_state));
    end
    request_fill(32'h7771);
    while (crossbar.line_returns_accepted < crossbar.line_reads_accepted) begin
      @(negedge clk);
    end
    if (packets_accepted - accepted_before > 15) begin
      fail($sformatf("%0d packets taken while every token waited on one fill lookup", packets_accepted - accepted_before));
    end
    $display("tokens: %0d packets taken during the line read", packets_accepted - accepted_before);
    crossbar.meta_latency = 12;
    wait_quiet(20000, "tokens outstanding");

    // token limit with the first flush held on its line write-back
    send_tile(32'h7780, make_tile(0));
    wait_quiet(10000, "token limit setup");
    crossbar.meta_write_ready_percent = 0;
    accepted_before = packets_accepted;
    for (int packet = 0; packet < 20; packet++) begin
      send_base(requested_data_base, requested_meta_base);
    end
    wait_cycles(600);
    $display("tokens: %0d base packets taken while the first flush waits", packets_accepted - accepted_before);
    if (packets_accepted - accepted_before != 15) begin
      fail($sformatf("%0d base packets taken while the first flush waits, expected the limit of 15",
                     packets_accepted - accepted_before));
    end
    crossbar.meta_write_ready_percent = 100;
    wait_quiet(20000, "token limit");
    if (packets_accepted - accepted_before != 20) begin
      fail($sformatf("token limit: %0d of 20 base packets taken", packets_accepted - accepted_before));
    end
    flush_and_check("token limit");

    // MURPHI COUNTEREXAMPLE
    // A tile recorded clear survives a reset only because the repeated base flushes its line.
    send_tile(32'h350, make_tile(0));
    flush_and_check("recorded clear setup");
    send_clear(24'h000001);
    send_tile(32'h350, constant_tile(24'h000001));
    send_base(requested_data_base, requested_meta_base);
    wait_quiet(10000, "recorded clear before a reset");
    reset_block(4, 1'b1);
    store_value[store_key(epoch, 32'h350)] = constant_tile(24'h000001);
    store_code[store_key(epoch, 32'h350)] = CODE_CLEAR;
    send_base(DATA_A, META_A);
    send_clear(24'h000001);
    wait_sweep();
    request_fill(32'h350);
    wait_quiet(10000, "recorded clear after a reset");
    send_clear(24'h000000);

    // tiles queued in intake with packets between them, at counts 8 to 15
    pad_config(8);
    for (int group = 0; group < 8; group++) begin
      for (int tile = 0; tile < 3; tile++) begin
        send_tile(32'h8C0 + 3 * group + tile, make_tile(tile));
      end
      case (group % 4)
        0: send_enable(1'b0);
        1: send_base(DATA_B, META_B);
        2: send_enable(1'b1);
        default: send_base(DATA_A, META_A);
      endcase
    end
    wait_quiet(10000, "packets between queued tiles");
    for (int tile = 0; tile < 24; tile++) begin
      request_fill(32'h8C0 + tile);
    end
    flush_and_check("packets between queued tiles");

    // bases that wrap modulo 2^32
    send_base(DATA_C, META_C);
    for (int tile = 0; tile < 8; tile++) begin
      send_tile(32'h400 + 97 * tile, any_tile());
      request_fill(32'h400 + 97 * tile);
    end
    flush_and_check("wrapped base");
  endtask

  // METADATA TEST
  task automatic test_metadata();
    real resident_rate;
    real miss_rate;
    int  first;

    // dirty victims on lines that share an index
    set_crossbar_fast(12);
    crossbar.meta_write_ready_percent = 40;
    crossbar.meta_read_ready_percent = 60;
    send_base(DATA_A, META_A);
    for (int round = 0; round < 6; round++) begin
      for (int tag = 0; tag < 3; tag++) begin
        send_tile(32'h1000 * tag + 32'h13 + round, any_tile());
        request_fill(32'h1000 * ((tag + 1) % 3) + 32'h13 + round);
      end
    end
    for (int tag = 0; tag < 3; tag++) begin
      for (int round = 0; round < 6; round++) begin
        request_fill(32'h1000 * tag + 32'h13 + round);
      end
    end
    flush_and_check("dirty victims");
    set_crossbar_fast(12);

    // DR-11 one-plane tiles across a long line miss
    for (int tile = 0; tile < 64; tile++) begin
      send_tile(32'h400 + tile, make_tile(1));
    end
    wait_quiet(10000, "resident lines");
    crossbar.meta_latency = 120;
    first = eviction_count;
    for (int tile = 0; tile < 80; tile++) begin
      send_tile(32'h400 + tile % 64, make_tile(1));
    end
    wait_quiet(10000, "resident rate");
    resident_rate = real'(eviction_done_edge[first + 79] - eviction_done_edge[first + 8]) / 71.0;
    first = eviction_count;
    for (int tile = 0; tile < 32; tile++) begin
      send_tile(32'h400 + tile, make_tile(1));
    end
    for (int tile = 0; tile < 16; tile++) begin
      send_tile(32'h600 + tile, make_tile(1));
    end
    for (int tile = 32; tile < 64; tile++) begin
      send_tile(32'h400 + tile, make_tile(1));
    end
    wait_quiet(10000, "miss rate");
    miss_rate = real'(eviction_done_edge[first + 79] - eviction_done_edge[first + 8]) / 71.0;
    $display("one-plane eviction: %0.2f cycles a tile resident, %0.2f across a 120-cycle miss", resident_rate, miss_rate);
    // The eight-cycle rate of one-plane tiles is stated for 64 lanes only.
    if (dtc_pkg::LANES >= 64 && resident_rate > 8.0) begin
      fail($sformatf("one-plane tiles leave every %0.2f cycles, expected 8", resident_rate));
    end
    if (miss_rate > resident_rate + 0.1) begin
      fail($sformatf("a 120-cycle line miss slows one-plane eviction from %0.2f to %0.2f cycles a tile",
                     resident_rate, miss_rate));
    end

    // DR-1 flush while a line read is outstanding
    send_base(DATA_B, META_B);
    send_tile(32'h310, make_tile(2));
    send_base(DATA_A, META_A);
    send_tile(32'h310, make_tile(0));
    flush_and_check("flush setup");
    crossbar.meta_latency = 200;
    request_fill(32'h310);
    send_base(DATA_B, META_B);
    request_fill(32'h310);
    request_fill(32'h311);
    wait_quiet(10000, "flush during a line read");
    crossbar.meta_latency = 12;
    flush_and_check("metadata codes");
  endtask

  // RESETS AT TRANSFER POSITIONS TEST
  task automatic reset_traffic_setup();
    set_crossbar_fast(12);
    send_base(DATA_A, META_A);
    for (int tile = 0; tile < 24; tile++) begin
      send_tile(tile, any_tile());
    end
    flush_and_check("reset setup");
  endtask

  // The first accesses are offered during the sweep, so they go in at the first ready.
  task automatic after_reset_checks(string what);
    wait_sweep_start();
    send_base(DATA_A, META_A);
    request_fill(3);
    send_tile(40, any_tile());
    request_fill(40);
    wait_sweep();
    for (int tile = 0; tile < 24; tile++) begin
      request_fill(tile);
    end
    for (int tile = 0; tile < 6; tile++) begin
      send_tile(tile * 4, any_tile());
      request_fill(tile * 4);
    end
    wait_quiet(20000, what);
    flush_and_check(what);
  endtask

  task automatic wait_sweep_start();
    while (in_reset || !rst_n) begin
      @(negedge clk);
    end
  endtask

  task automatic arm_and_run(string what);
    int resets_before;
    resets_before = resets_done;
    for (int tile = 0; tile < 12; tile++) begin
      send_tile(tile * 2, any_tile());
      request_fill(tile * 2 + 1);
      if (tile % 4 == 1) begin
        send_packet(3, 0, 0);
      end
    end
    while (resets_done == resets_before || in_reset) begin
      @(negedge clk);
      if (!in_reset && resets_done == resets_before && quiet()) begin
        fail($sformatf("%s: the reset point never came", what));
        return;
      end
    end
    after_reset_checks(what);
  endtask

  task automatic test_reset_evict();
    reset_traffic_setup();
    for (int point = 0; point <= 4; point++) begin
      arm_after = (point < 4) ? 3 + point : 1;
      arm_count = 0;
      arm_evict_beat = point;
      arm_and_run($sformatf("reset at evict position %0d", point));
    end
    reset_with_held_results();
  endtask

  // Fit results wait behind a stalled mx_write when the reset comes, and none may reach memory after it.
  task automatic reset_with_held_results();
    tile_t      old_value [12];
    logic [3:0] old_code [12];
    tile_t      stored;
    bit         defined;
    int         tile;

    for (int index = 0; index < 12; index++) begin
      send_tile(32'h680 + index, make_tile(0));
    end
    flush_and_check("held results setup");
    for (int index = 0; index < 12; index++) begin
      old_value[index] = store_value[store_key(epoch, 32'h680 + index)];
      old_code[index] = store_code[store_key(epoch, 32'h680 + index)];
    end

    crossbar.write_budget = 0;
    for (int index = 0; index < 12; index++) begin
      send_tile(32'h680 + index, make_tile((index % 3 == 0) ? 0 : (index % 3 == 1) ? 4 : 1));
    end
    wait_evictions(2000, "held results");
    wait_cycles(200);
    reset_block(4, 1'b0);
    crossbar.write_budget = -1;
    wait_sweep();

    send_base(DATA_A, META_A);
    for (int index = 0; index < 6; index++) begin
      send_tile(32'h6C0 + index, any_tile());
      request_fill(32'h6C0 + index);
    end
    flush_and_check("held results");
    for (int index = 0; index < 12; index++) begin
      tile = 32'h680 + index;
      if (memory_code(epoch, tile) != old_code[index]) begin
        fail($sformatf("tile %05h, held at the reset, has code %h in memory, expected %h", tile,
                       memory_code(epoch, tile), old_code[index]));
      end else begin
        stored = memory_tile(epoch, tile, defined);
        if (stored != old_value[index]) begin
          fail($sformatf("tile %05h, held at the reset, changed in memory", tile));
        end
      end
      request_fill(tile);
    end
    wait_quiet(10000, "held results fills");
  endtask

  task automatic test_reset_fill();
    reset_traffic_setup();
    for (int point = 0; point <= 3; point++) begin
      arm_after = 2 + point;
      arm_count = 0;
      arm_fill_beat = point;
      set_depth_cache(100, 100, 60);
      arm_and_run($sformatf("reset at fill beat %0d", point));
    end
    // a request left waiting at reset
    set_depth_cache(100, 100, 100);
    arm_after = 0;
    arm_count = 0;
    arm_fill_beat = 4;
    fill_ready_hold = 1;
    for (int tile = 0; tile < 80; tile++) begin
      request_fill(tile % 24);
    end
    while (!in_reset) begin
      @(negedge clk);
    end
    fill_ready_hold = 0;
    after_reset_checks("reset with a fill request waiting");
  endtask

  task automatic test_reset_mx();
    int points [7];
    int lines_before;
    int resets_before;
    points = '{ARM_WRITE_BEAT0, ARM_WRITE_BEAT1, ARM_READ, ARM_RETURN_BEAT0, ARM_RETURN_BEAT1, ARM_META_READ,
               ARM_META_WRITE};
    reset_traffic_setup();
    for (int index = 0; index < 7; index++) begin
      set_crossbar_fast(12);
      crossbar.read_latency_min = 300;
      crossbar.read_latency_max = 300;
      crossbar.meta_latency = 300;
      if (points[index] == ARM_RETURN_BEAT0 || points[index] == ARM_RETURN_BEAT1) begin
        crossbar.read_latency_min = 20;
        crossbar.read_latency_max = 20;
        crossbar.meta_latency = 20;
      end
      crossbar_arm_after = 2 + index % 3;
      crossbar_arm = points[index];
      if (points[index] == ARM_META_READ || points[index] == ARM_META_WRITE) begin
        crossbar.meta_latency = (points[index] == ARM_META_READ) ? 300 : 20;
        for (int tile = 0; tile < 6; tile++) begin
          send_tile(32'h1000 * tile + 32'h50, any_tile());
        end
      end
      arm_and_run($sformatf("reset at east point %0d", points[index]));
    end

    // MURPHI COUNTEREXAMPLE
    // An update misses, the reset comes during its line read, and the crossbar drops the late return.
    set_crossbar_fast(12);
    flush_and_check("stale line setup");
    crossbar.meta_latency = 300;
    crossbar_arm_after = 0;
    crossbar_arm = ARM_META_READ;
    lines_before = crossbar.line_reads_accepted;
    resets_before = resets_done;
    send_tile(32'h20, make_tile(0));
    while (resets_done == resets_before || in_reset) begin
      @(negedge clk);
      if (!in_reset && resets_done == resets_before && quiet()) begin
        fail("stale line: the update never read its line");
        break;
      end
    end
    set_crossbar_fast(12);
    wait_sweep();
    send_base(DATA_A, META_A);
    request_fill(32'h1020);
    request_fill(32'h21);
    send_tile(32'h1021, make_tile(1));
    send_tile(32'h22, make_tile(2));
    request_fill(32'h1021);
    request_fill(32'h22);
    flush_and_check("stale line");
    for (int tile = 0; tile < 4; tile++) begin
      request_fill(32'h20 + tile);
      request_fill(32'h1020 + tile);
    end
    wait_quiet(10000, "stale line fills");
  endtask

  // RANDOM RESETS TEST
  task automatic test_reset_random();
    set_crossbar_random();
    crossbar.read_latency_max = crossbar.read_latency_min + 300;
    set_depth_cache(80, 80, 70);
    pt_valid_percent = 70;
    send_base(DATA_A, META_A);
    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(60 + random_below(random_state, 100), 1'b1);
        begin
          wait_cycles(100 + random_below(random_state, 400));
          reset_request = 4;
          while (!in_reset) begin
            @(negedge clk);
          end
        end
      join
      wait_sweep_start();
      send_base(random_below(random_state, 2) ? DATA_A : DATA_B, META_A);
      request_fill(pool_tile());
      send_tile(pool_tile(), any_tile());
      wait_sweep();
    end
    send_base(DATA_A, META_A);
    random_traffic(100, 1'b0);
    wait_quiet(40000, "random resets");
    flush_and_check("random resets");
    fill_pool();
    wait_quiet(40000, "random resets pool fills");
  endtask

  // POWER TESTS
  // The window is counted in falling edges, so it holds exactly its number of rising edges. Only a
  // build with DTC_POWER_DUMP writes the VCD.
  longint power_start_ps = -1;
  longint power_end_ps = -1;
  int     power_fill_beats = 0;
  int     power_write_beats = 0;

  always @(posedge clk) begin
    if (longint'($realtime * 1000.0) > power_start_ps && longint'($realtime * 1000.0) <= power_end_ps) begin
      power_fill_beats += int'(dc_fill_valid && dc_fill_ready);
      power_write_beats += int'(mx_write_valid && mx_write_ready);
    end
  end

  // One-plane tiles 800 to 83F for the fills, evicted before the window so that their lines are resident.
  task automatic power_prepare();
    send_base(DATA_A, META_A);
    for (int index = 0; index < 64; index++) begin
      send_tile(32'h800 + index, make_tile(1));
    end
    wait_quiet(20000, "power preparation");
    for (int index = 0; index < 64; index++) begin
      if (store_code[store_key(epoch, 32'h800 + index)] == CODE_RAW) begin
        fail("power: a one-plane preparation tile did not compress");
      end
    end
  endtask

  task automatic test_power(string workload);
    string vcd;
    int    warmup;
    int    window;
    int    evicted;
    int    filled;

    if (!$value$plusargs("warmup=%d", warmup)) begin
      warmup = (workload == "sustained") ? 1200 : 64;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 512;
    end
    set_crossbar_fast(24);
    crossbar.meta_latency = 8;
    set_depth_cache(100, 100, 100);
    pt_valid_percent = 0;
    pt_hold_idle_data = 1;
    if (workload != "idle") begin
      power_prepare();
    end

    // warm-up and window
    evicted = 0;
    filled = 0;
    for (int step = 0; step < warmup + window; step++) begin
      if (step == warmup) begin
        power_start_ps = longint'($realtime * 1000.0);
        power_end_ps = power_start_ps + longint'(window * period_ns * 1000.0);
`ifdef DTC_POWER_DUMP
        if (!$value$plusargs("vcd=%s", vcd)) begin
          vcd = "power.vcd";
        end
        $dumpfile(vcd);
        $dumpvars(0, dut);
`endif
        $display("POWER window %s from %0d ps for %0d cycles", workload, power_start_ps, window);
      end
      if (workload == "sustained") begin
        pt_valid_percent = 100;
        if (evict_queue.size() < 8) begin
          send_tile(32'h900 + evicted % 64, random_bits(random_state));
          evicted++;
        end
        if (fill_queue.size() < 4) begin
          request_fill(32'h800 + filled % 64);
          filled++;
        end
      end else if (workload == "fill" && step % 16 == 0) begin
        request_fill(32'h800 + filled % 64);
        filled++;
      end
      @(negedge clk);
    end
`ifdef DTC_POWER_DUMP
    $dumpflush;
    $dumpoff;
`endif
    $display("POWER done %s at %0d ps, %0d fill beats and %0d write beats in the window", workload,
             longint'($realtime * 1000.0), power_fill_beats, power_write_beats);

    // drain and check
    pt_valid_percent = 0;
    if (workload == "idle") begin
      power_prepare();
      for (int index = 0; index < 16; index++) begin
        request_fill(32'h800 + 4 * index);
      end
    end
    wait_quiet(20000, "power drain");
    flush_and_check($sformatf("power %s", workload));
  endtask

  // MAIN
  initial begin
    @(posedge clk);
    watchdog_cycles = 180000;
    start_epoch(32'h0, 32'h0, 24'h0, 1'b1);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    wait_sweep_start();
    wait_sweep();
    case (test_name)
      "vectors": test_vectors();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "ordering": test_ordering();
      "config": test_config();
      "metadata": test_metadata();
      "reset_evict": test_reset_evict();
      "reset_fill": test_reset_fill();
      "reset_mx": test_reset_mx();
      "reset_random": test_reset_random();
      "power_sustained": test_power("sustained");
      "power_idle": test_power("idle");
      "power_fill": test_power("fill");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    error_count += crossbar.error_count;
    $display("checked: %0d evictions, %0d fills (%0d without a defined result), %0d pass-through cycles, %0d resets",
             eviction_count, fills_done, unchecked_fills, pt_checks, resets_done);
    if (error_count == 0 && pt_checks > 0 && fills_done > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
