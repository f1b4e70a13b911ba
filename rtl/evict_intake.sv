// Eviction intake with beat framing, staging slots, tile queue and in-flight table.
module evict_intake
  import dtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // WEST CHANNEL
  input  logic                         dc_evict_valid,
  output logic                         dc_evict_ready,
  input  logic [BEAT_BITS-1:0]         dc_evict_data,
  input  logic [1:0]                   dc_evict_beat,
  input  logic [TILE_BITS-1:0]         dc_evict_tile,
  input  logic                         dc_evict_config,
  input  logic                         sweep_done,

  // STAGING WRITE
  output logic                         stage_write_valid,
  output logic [7:0]                   stage_write_address,
  output logic [BEAT_BITS-1:0]         stage_write_data,

  // TILE QUEUE
  output logic                         tile_valid,
  input  logic                         tile_ready,
  output logic                         tile_is_token,
  output logic [5:0]                   tile_slot,
  output logic [TILE_BITS-1:0]         tile_number,
  output logic [CONFIG_COUNT_BITS-1:0] tile_count,
  output logic [1:0]                   tile_token_type,
  output logic [63:0]                  tile_token_payload,

  // SLOT RELEASE
  input  logic                         fit_slot_free_valid,
  input  logic [5:0]                   fit_slot_free,
  input  logic                         writer_slot_free_valid,
  input  logic [5:0]                   writer_slot_free,

  // IN-FLIGHT TABLE
  input  logic                         update_applied,
  input  logic [TILE_BITS-1:0]         hazard_tile,
  input  logic [CONFIG_COUNT_BITS-1:0] hazard_count,
  output logic                         hazard_hit,

  // CONFIGURATION COUNT
  output logic [CONFIG_COUNT_BITS-1:0] config_count,
  input  logic [CONFIG_COUNT_BITS-1:0] applied_count,

  output logic                         idle
);

  localparam int SLOTS = 64;
  localparam int TABLE_DEPTH = 80;
  localparam int TOKEN_DEPTH = 4;

  // INPUT REGISTERS
  logic                 accept;
  logic                 accept_packet;
  logic                 input_clk;
  logic                 in_valid;
  logic                 in_config;
  logic [1:0]           in_beat;
  logic [TILE_BITS-1:0] in_tile;
  logic [BEAT_BITS-1:0] in_data;

  assign accept = dc_evict_valid & dc_evict_ready;
  assign accept_packet = accept & dc_evict_config;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_config <= dc_evict_config;
    in_beat <= dc_evict_beat;
    in_tile <= dc_evict_tile;
    in_data <= dc_evict_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // CONFIGURATION COUNT
  // The count moves at the port edge. A fill accepted in the same cycle as a
  // packet is then stamped with the count from before that packet.
  logic [CONFIG_COUNT_BITS-1:0] config_count_next;

  assign config_count_next = config_count + CONFIG_COUNT_BITS'(accept_packet);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      config_count <= '0;
    end else begin
      config_count <= config_count_next;
    end
  end

  // BEAT FRAMING
  logic                 slot_held;
  logic [5:0]           held_slot;
  logic                 tile_open;
  logic                 tile_open_next;
  logic [1:0]           expect_beat;
  logic [1:0]           expect_beat_next;
  logic [TILE_BITS-1:0] current_tile;
  logic                 current_clk;
  logic                 take_packet;
  logic                 start_tile;
  logic                 take_beat;
  logic                 complete_tile;

  // A beat 0 restarts the tile in the slot that intake already holds, and a
  // dropped partial tile keeps that slot for the next one.
  assign take_packet = in_valid & in_config;
  assign start_tile = in_valid & ~in_config & (in_beat == 2'd0) & slot_held;
  assign take_beat = in_valid & ~in_config & tile_open & (in_beat == expect_beat) & (in_beat != 2'd0);
  assign complete_tile = take_beat & (in_beat == 2'd3);

  always_comb begin
    tile_open_next = tile_open;
    expect_beat_next = expect_beat;
    if (start_tile) begin
      tile_open_next = 1'b1;
      expect_beat_next = 2'd1;
    end else if (take_beat & ~complete_tile) begin
      expect_beat_next = expect_beat + 2'd1;
    end else if (in_valid) begin
      tile_open_next = 1'b0;
      expect_beat_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tile_open <= 1'b0;
      expect_beat <= 2'd0;
    end else begin
      tile_open <= tile_open_next;
      expect_beat <= expect_beat_next;
    end
  end

  clock_gate u_current_gate (
    .clk(clk),
    .enable(start_tile),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_tile <= in_tile;
  end

  // STAGING WRITE
  assign stage_write_valid = start_tile | take_beat;
  assign stage_write_address = {held_slot, in_beat};
  assign stage_write_data = in_data;

  // SLOT FREE LIST
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] free_map_next;
  logic [SLOTS-1:0] allocate_mask;
  logic [SLOTS-1:0] fit_release_mask;
  logic [SLOTS-1:0] writer_release_mask;
  logic [6:0]       free_count;
  logic [6:0]       free_count_next;
  logic             free_map_clk;
  logic             slot_held_next;
  logic             held_clk;
  logic             refill;
  logic [7:0]       group_any;
  logic [2:0]       group_first [8];
  logic [2:0]       first_group;
  logic [5:0]       first_free;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |free_map[8*group +: 8];
      group_first[group] = lowest_of_eight(free_map[8*group +: 8]);
    end
    first_group = lowest_of_eight(group_any);
    first_free = {first_group, group_first[first_group]};
  end

  assign refill = (~slot_held | complete_tile) & (|group_any);
  assign allocate_mask = refill ? (SLOTS'(1) << first_free) : '0;
  assign fit_release_mask = fit_slot_free_valid ? (SLOTS'(1) << fit_slot_free) : '0;
  assign writer_release_mask = writer_slot_free_valid ? (SLOTS'(1) << writer_slot_free) : '0;
  assign free_map_next = (free_map & ~allocate_mask) | fit_release_mask | writer_release_mask;
  assign free_count_next = free_count - 7'(refill) + 7'(fit_slot_free_valid) + 7'(writer_slot_free_valid);
  assign slot_held_next = refill | (slot_held & ~complete_tile);

  clock_gate u_free_map_gate (
    .clk(clk),
    .enable(refill | fit_slot_free_valid | writer_slot_free_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(free_map_clk)
  );

  always_ff @(posedge free_map_clk) begin
    if (!rst_sync_n) begin
      free_map <= '1;
      free_count <= 7'(SLOTS);
    end else begin
      free_map <= free_map_next;
      free_count <= free_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_held <= 1'b0;
    end else begin
      slot_held <= slot_held_next;
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(refill),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slot <= first_free;
  end

  // IN-FLIGHT TABLE
  // Tiles are applied in arrival order, which makes the table a FIFO. It also
  // serves as the tile queue, with the issue pointer on the oldest entry not
  // yet given to the fit.
  logic [TILE_BITS-1:0]         entry_tile [TABLE_DEPTH];
  logic [CONFIG_COUNT_BITS-1:0] entry_stamp [TABLE_DEPTH];
  logic [5:0]                   entry_slot [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0]       entry_valid;
  logic [TABLE_DEPTH-1:0]       entry_match;
  logic                         entry_valid_clk;
  logic [6:0]                   write_index;
  logic                         write_wrap;
  logic [6:0]                   read_index;
  logic [6:0]                   issue_index;
  logic                         issue_wrap;
  logic [6:0]                   table_count;
  logic [6:0]                   table_count_next;
  logic                         arriving_match;

  assign table_count_next = table_count + 7'(complete_tile) - 7'(update_applied);

  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_entry
    logic                         entry_clk;
    logic [TILE_BITS-1:0]         stored_tile;
    logic [CONFIG_COUNT_BITS-1:0] stored_stamp;
    logic [5:0]                   stored_slot;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(complete_tile & (write_index == 7'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_tile <= current_tile;
      stored_stamp <= config_count;
      stored_slot <= held_slot;
    end

    assign entry_tile[entry] = stored_tile;
    assign entry_stamp[entry] = stored_stamp;
    assign entry_slot[entry] = stored_slot;
  end

  clock_gate u_entry_valid_gate (
    .clk(clk),
    .enable(complete_tile | update_applied | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(entry_valid_clk)
  );

  always_ff @(posedge entry_valid_clk) begin
    if (!rst_sync_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        if (complete_tile & (write_index == 7'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (update_applied & (read_index == 7'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_index <= '0;
      write_wrap <= 1'b0;
      read_index <= '0;
      table_count <= '0;
    end else begin
      table_count <= table_count_next;
      if (complete_tile) begin
        if (write_index == 7'(TABLE_DEPTH - 1)) begin
          write_index <= '0;
          write_wrap <= ~write_wrap;
        end else begin
          write_index <= write_index + 7'd1;
        end
      end
      if (update_applied) begin
        if (read_index == 7'(TABLE_DEPTH - 1)) begin
          read_index <= '0;
        end else begin
          read_index <= read_index + 7'd1;
        end
      end
    end
  end

  // HAZARD COMPARE
  // Both compares are registered and so answer for the hazard_tile and
  // hazard_count of the cycle before. The fill side holds both for a cycle
  // before it uses hazard_hit. The table at any edge holds only entries that
  // were in it, or arriving, in the cycle before, so table_hit misses nothing
  // older. A tile whose last beat is in the input register is arriving now.
  // Its tile number was loaded at beat 0 and its stamp cannot step at the
  // edge of beat 3, so the compare from the cycle before (current_match)
  // holds for it.
  logic table_hit;
  logic current_match;
  logic current_match_now;

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      entry_match[entry] = entry_valid[entry] & (entry_tile[entry] == hazard_tile) & (entry_stamp[entry] == hazard_count);
    end
  end

  assign current_match_now = (current_tile == hazard_tile) & (config_count == hazard_count);
  assign arriving_match = complete_tile & current_match;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_hit <= 1'b0;
      current_match <= 1'b0;
    end else begin
      table_hit <= (|entry_match) | (complete_tile & current_match_now);
      current_match <= current_match_now;
    end
  end

  assign hazard_hit = table_hit | arriving_match;

  // TOKEN FIFO
  // Every token records the table position of the tile after it, which keeps
  // tokens and tiles in arrival order.
  logic [1:0]                   token_type [TOKEN_DEPTH];
  logic [63:0]                  token_payload [TOKEN_DEPTH];
  logic [CONFIG_COUNT_BITS-1:0] token_stamp [TOKEN_DEPTH];
  logic [7:0]                   token_position [TOKEN_DEPTH];
  logic [1:0]                   token_write;
  logic [1:0]                   token_read;
  logic [2:0]                   token_count;
  logic [2:0]                   token_count_next;
  logic [63:0]                  packet_payload;
  logic                         token_take;

  always_comb begin
    case (in_data[1:0])
      CONFIG_SURFACE_BASE: packet_payload = {in_data[95:67], 3'b000, in_data[63:38], 6'b000000};
      CONFIG_CLEAR_VALUE: packet_payload = {40'd0, in_data[55:32]};
      CONFIG_ENABLE: packet_payload = {63'd0, in_data[32]};
      default: packet_payload = '0;
    endcase
  end

  for (genvar token = 0; token < TOKEN_DEPTH; token++) begin : g_token
    logic                         token_clk;
    logic [1:0]                   stored_type;
    logic [63:0]                  stored_payload;
    logic [CONFIG_COUNT_BITS-1:0] stored_stamp;
    logic [7:0]                   stored_position;

    clock_gate u_token_gate (
      .clk(clk),
      .enable(take_packet & (token_write == 2'(token))),
      .scan_en(scan_en),
      .gated_clk(token_clk)
    );

    always_ff @(posedge token_clk) begin
      stored_type <= in_data[1:0];
      stored_payload <= packet_payload;
      stored_stamp <= config_count - CONFIG_COUNT_BITS'(1);
      stored_position <= {write_wrap, write_index};
    end

    assign token_type[token] = stored_type;
    assign token_payload[token] = stored_payload;
    assign token_stamp[token] = stored_stamp;
    assign token_position[token] = stored_position;
  end

  assign token_count_next = token_count + 3'(take_packet) - 3'(token_take);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      token_write <= '0;
      token_read <= '0;
      token_count <= '0;
    end else begin
      token_count <= token_count_next;
      if (take_packet) begin
        token_write <= token_write + 2'd1;
      end
      if (token_take) begin
        token_read <= token_read + 2'd1;
      end
    end
  end

  // QUEUE OUTPUT REGISTER
  logic tiles_pending;
  logic token_first;
  logic output_free;
  logic output_load;
  logic tile_take;
  logic output_clk;

  assign tiles_pending = {issue_wrap, issue_index} != {write_wrap, write_index};
  assign token_first = (token_count != 3'd0) & (token_position[token_read] == {issue_wrap, issue_index});
  assign output_free = ~tile_valid | tile_ready;
  assign output_load = output_free & (token_first | tiles_pending);
  assign token_take = output_load & token_first;
  assign tile_take = output_load & ~token_first;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tile_valid <= 1'b0;
      issue_index <= '0;
      issue_wrap <= 1'b0;
    end else begin
      if (output_free) begin
        tile_valid <= token_first | tiles_pending;
      end
      if (tile_take) begin
        if (issue_index == 7'(TABLE_DEPTH - 1)) begin
          issue_index <= '0;
          issue_wrap <= ~issue_wrap;
        end else begin
          issue_index <= issue_index + 7'd1;
        end
      end
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    tile_is_token <= token_first;
    tile_token_type <= token_type[token_read];
    tile_token_payload <= token_payload[token_read];
    tile_slot <= entry_slot[issue_index];
    tile_number <= entry_tile[issue_index];
    if (token_first) begin
      tile_count <= token_stamp[token_read];
    end else begin
      tile_count <= entry_stamp[issue_index];
    end
  end

  // READY
  // The ready flop covers the beat that may be accepted at this edge as well
  // as the next one. One of them can complete a tile and the other can then
  // be a beat 0 that needs a fresh slot. The checks are formed from registers
  // for each outcome of this edge (no transfer, a tile beat, a packet), and the
  // port only selects among them. The three terms are kept as nets, because
  // the gate mapper otherwise folds the late port select back into them.
  logic                         expect_last_next;
  logic                         slot_free;
  logic                         common_ok;
  logic [CONFIG_COUNT_BITS-1:0] token_distance;
  (* keep *) logic              ready_if_none;
  (* keep *) logic              ready_if_beat;
  (* keep *) logic              ready_if_packet;
  logic                         ready_next;

  assign expect_last_next = tile_open_next & (expect_beat_next == 2'd3);
  assign slot_free = free_count_next != 7'd0;
  assign token_distance = config_count - applied_count;
  assign common_ok = sweep_done & (table_count_next < 7'(TABLE_DEPTH));

  assign ready_if_none = common_ok & (slot_free | slot_held_next) & (token_distance != 4'd15)
                       & (token_count_next < 3'(TOKEN_DEPTH));
  assign ready_if_beat = common_ok & (slot_free | (slot_held_next & ~expect_last_next)) & (token_distance != 4'd15)
                       & (token_count_next < 3'(TOKEN_DEPTH));
  assign ready_if_packet = common_ok & (slot_free | (slot_held_next & ~expect_last_next)) & (token_distance != 4'd14)
                         & (token_count_next < 3'(TOKEN_DEPTH - 1));

  always_comb begin
    if (!accept) begin
      ready_next = ready_if_none;
    end else if (dc_evict_config) begin
      ready_next = ready_if_packet;
    end else begin
      ready_next = ready_if_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dc_evict_ready <= 1'b0;
    end else begin
      dc_evict_ready <= ready_next;
    end
  end

  // IDLE
  assign idle = ~in_valid & ~tile_open & ~tile_valid & (table_count == 7'd0) & (token_count == 3'd0);

endmodule
