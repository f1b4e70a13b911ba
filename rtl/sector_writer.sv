// Sector writer for compressed and raw tiles, followed by the metadata update.
module sector_writer
  import dtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // FIT RESULT
  input  logic                         result_valid,
  output logic                         result_ready,
  input  logic                         result_is_token,
  input  logic [1:0]                   result_token_type,
  input  logic [63:0]                  result_token_payload,
  input  logic [5:0]                   result_slot,
  input  logic [TILE_BITS-1:0]         result_tile,
  input  logic [CONFIG_COUNT_BITS-1:0] result_count,
  input  logic [3:0]                   result_code,
  input  logic [511:0]                 result_sector,

  // RAW READ OF STAGING
  output logic                         raw_read_valid,
  output logic [7:0]                   raw_read_address,
  input  logic                         raw_read_grant,
  input  logic [BEAT_BITS-1:0]         stage_read_data,
  output logic                         writer_slot_free_valid,
  output logic [5:0]                   writer_slot_free,

  // FILL ORDERING
  output logic [TILE_BITS-1:0]         writer_check_tile,
  input  logic                         writer_check_hit,
  input  logic                         unchecked_valid,
  input  logic [CONFIG_COUNT_BITS-1:0] unchecked_count,
  input  logic [CONFIG_COUNT_BITS-1:0] applied_count,

  // SECTOR WRITE
  output logic                         mx_write_valid,
  input  logic                         mx_write_ready,
  output logic [ADDR_BITS-1:0]         mx_write_addr,
  output logic                         mx_write_last,
  output logic [SECTOR_BEAT_BITS-1:0]  mx_write_data,

  // METADATA UPDATE
  output logic                         update_valid,
  input  logic                         update_ready,
  output logic                         update_is_token,
  output logic [1:0]                   update_token_type,
  output logic [63:0]                  update_token_payload,
  output logic [TILE_BITS-1:0]         update_tile,
  output logic [3:0]                   update_code,

  output logic                         idle
);

  localparam int PIECES = 6;             // 128-bit pieces in the gearbox ring

  typedef enum logic [1:0] {
    KIND_TOKEN,
    KIND_CLEAR,
    KIND_COMPRESSED,
    KIND_RAW
  } job_kind_t;

  // JOB REGISTERS
  logic                         accept;
  logic                         job_active;
  logic                         job_done;
  job_kind_t                    job_kind;
  job_kind_t                    result_kind;
  logic [1:0]                   job_token_type;
  logic [63:0]                  job_payload;
  logic [5:0]                   job_slot;
  logic [TILE_BITS-1:0]         job_tile;
  logic [CONFIG_COUNT_BITS-1:0] job_count;
  logic [3:0]                   job_code;
  logic                         job_writes;
  logic                         job_clk;

  assign result_ready = ~job_active;
  assign accept = result_valid & ~job_active;

  always_comb begin
    if (result_is_token) begin
      result_kind = KIND_TOKEN;
    end else if (result_code == CODE_CLEAR) begin
      result_kind = KIND_CLEAR;
    end else if ((result_code == CODE_PLANES_1) | (result_code == CODE_PLANES_2) | (result_code == CODE_PLANES_3)) begin
      result_kind = KIND_COMPRESSED;
    end else begin
      result_kind = KIND_RAW;
    end
  end

  clock_gate u_job_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_kind <= result_kind;
    job_token_type <= result_token_type;
    job_payload <= result_token_payload;
    job_slot <= result_slot;
    job_tile <= result_tile;
    job_count <= result_count;
    job_code <= result_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_active <= 1'b0;
    end else if (accept) begin
      job_active <= 1'b1;
    end else if (job_done) begin
      job_active <= 1'b0;
    end
  end

  assign job_writes = job_active & ((job_kind == KIND_COMPRESSED) | (job_kind == KIND_RAW));

  // SURFACE DATA BASE
  logic                 base_load;
  logic                 base_clk;
  logic [ADDR_BITS-1:0] data_base;

  clock_gate u_base_gate (
    .clk(clk),
    .enable(base_load | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_sync_n) begin
      data_base <= '0;
    end else begin
      data_base <= job_payload[31:0];
    end
  end

  // FILL IN-FLIGHT CHECK
  // One clean check before the first beat is enough, because a fill that
  // enters its table later is ordered after this eviction.
  logic check_ok;

  assign writer_check_tile = job_tile;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check_ok <= 1'b0;
    end else if (accept) begin
      check_ok <= 1'b0;
    end else if (job_writes & ~writer_check_hit) begin
      check_ok <= 1'b1;
    end
  end

  // RAW READS
  // Reads go back to back on the hope that a sector beat leaves in every
  // cycle. Data that finds no room in the ring is dropped, and the request
  // index steps back to that beat, which also discards the read behind it.
  // While the output buffer is full only reads that are sure to fit are
  // issued, to keep a long stall off the macros.
  logic [2:0] occupancy;
  logic [2:0] occupancy_after_emit;
  logic [2:0] request_index;             // next beat to read
  logic [2:0] read_index;                // next beat to capture
  logic       read_pending;
  logic [1:0] pending_beat;
  logic       read_granted;
  logic       read_sure;
  logic       read_hopeful;
  logic       read_current;
  logic       read_room;
  logic       read_capture;
  logic       read_drop;
  logic       emit;
  logic       skid_valid;                // output buffer full

  assign read_sure = read_pending ? (occupancy == 3'd0) : (occupancy <= 3'(PIECES - 3));
  assign read_hopeful = check_ok & ~skid_valid & (~read_pending | (occupancy <= 3'(PIECES - 2)));
  assign raw_read_valid = job_active & (job_kind == KIND_RAW) & (request_index != 3'd4) & (read_sure | read_hopeful);
  assign raw_read_address = {job_slot, request_index[1:0]};
  assign read_granted = raw_read_valid & raw_read_grant;

  assign occupancy_after_emit = emit ? (occupancy - 3'd2) : occupancy;
  assign read_current = read_pending & (read_index == {1'b0, pending_beat});
  assign read_room = occupancy_after_emit <= 3'(PIECES - 3);
  assign read_capture = read_current & read_room;
  assign read_drop = read_current & ~read_room;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request_index <= '0;
      read_index <= '0;
      read_pending <= 1'b0;
      writer_slot_free_valid <= 1'b0;
    end else begin
      read_pending <= read_granted;
      writer_slot_free_valid <= read_capture & (read_index == 3'd3);
      if (accept) begin
        request_index <= '0;
      end else if (read_drop) begin
        request_index <= read_index;
      end else if (read_granted) begin
        request_index <= request_index + 3'd1;
      end
      if (accept) begin
        read_index <= '0;
      end else if (read_capture) begin
        read_index <= read_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_beat <= request_index[1:0];
  end

  always_ff @(posedge job_clk) begin
    writer_slot_free <= result_slot;
  end

  // GEARBOX RING
  // Pieces are kept in tile bit order and every sector beat takes the two
  // oldest. The ring pointers are registers, and mx_write_ready does not
  // reach the ring, which sees only the output buffer state. The ring is empty at accept,
  // where both pointers restart and a compressed sector fills pieces 0 to 3.
  logic [127:0] piece_data [PIECES];
  logic [2:0]   fill_slot;
  logic [2:0]   drain_slot;
  logic [2:0]   drain_next_slot;
  logic         sector_load;

  assign sector_load = accept & (result_kind == KIND_COMPRESSED);

  function automatic logic [2:0] ring_add(input logic [2:0] slot, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    ring_add = (sum >= 4'(PIECES)) ? 3'(sum - 4'(PIECES)) : sum[2:0];
  endfunction

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    logic [2:0]   offset;
    logic         piece_write;
    logic         piece_clk;
    logic [127:0] stored;

    assign offset = ring_add(3'(piece), 3'(PIECES) - fill_slot);
    assign piece_write = (sector_load & (piece < 4)) | (read_capture & (offset < 3'd3));

    clock_gate u_piece_gate (
      .clk(clk),
      .enable(piece_write),
      .scan_en(scan_en),
      .gated_clk(piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      if (sector_load) begin
        stored <= result_sector[128*(piece % 4) +: 128];
      end else begin
        case (offset)
          3'd0: stored <= stage_read_data[127:0];
          3'd1: stored <= stage_read_data[255:128];
          default: stored <= stage_read_data[383:256];
        endcase
      end
    end

    assign piece_data[piece] = stored;
  end

  assign drain_next_slot = ring_add(drain_slot, 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      occupancy <= '0;
      fill_slot <= '0;
      drain_slot <= '0;
    end else if (accept) begin
      occupancy <= sector_load ? 3'd4 : 3'd0;
      fill_slot <= sector_load ? 3'd4 : 3'd0;
      drain_slot <= '0;
    end else begin
      occupancy <= occupancy_after_emit + (read_capture ? 3'd3 : 3'd0);
      if (read_capture) begin
        fill_slot <= ring_add(fill_slot, 3'd3);
      end
      if (emit) begin
        drain_slot <= ring_add(drain_slot, 3'd2);
      end
    end
  end

  // SECTOR BEATS
  logic                 emit_count_last;
  logic [2:0]           emit_count;
  logic                 emit_final;
  logic                 post_valid;
  logic                 address_clk;
  logic                 address_low_step;
  logic                 address_high_step;
  logic [ADDR_BITS-7:0] write_unit;          // sector address in 64-byte units

  assign emit_final = (job_kind == KIND_RAW) ? (emit_count == 3'd5) : (emit_count == 3'd1);
  assign emit = job_writes & check_ok & ~address_low_step & ~address_high_step & (occupancy >= 3'd2)
              & ~skid_valid & (~emit_final | ~post_valid);
  assign emit_count_last = emit_count[0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      emit_count <= '0;
      address_low_step <= 1'b0;
      address_high_step <= 1'b0;
    end else begin
      if (accept) begin
        emit_count <= '0;
      end else if (emit) begin
        emit_count <= emit_count + 3'd1;
      end
      address_low_step <= accept;
      address_high_step <= address_low_step;
    end
  end

  // The tile address base + 3*tile (in sectors) is added in two 13-bit halves
  // over the two cycles after accept, so no full-width carry chain sits in one
  // cycle. The first beat waits for both halves.
  logic [14:0] unit_low;
  logic [12:0] unit_high;
  logic [1:0]  unit_carry;

  assign unit_low = 15'(data_base[18:6]) + 15'(job_tile[12:0]) + 15'({job_tile[11:0], 1'b0});
  assign unit_high = data_base[31:19] + 13'(job_tile[19:13]) + 13'(job_tile[19:12]) + 13'(unit_carry);

  clock_gate u_write_address_gate (
    .clk(clk),
    .enable(address_low_step | address_high_step | (emit & emit_count_last)),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_low_step) begin
      write_unit[12:0] <= unit_low[12:0];
      unit_carry <= unit_low[14:13];
    end else if (address_high_step) begin
      write_unit[25:13] <= unit_high;
    end else begin
      write_unit <= write_unit + 1'b1;
    end
  end

  // OUTPUT BUFFER
  // The gearbox pushes only while the skid entry is empty, so mx_write_ready
  // steers just the two load enables and never the gearbox control.
  logic [ADDR_BITS-1:0]        skid_addr;
  logic                        skid_last;
  logic                        skid_final;
  logic [SECTOR_BEAT_BITS-1:0] skid_data;
  logic                        output_final;
  logic                        output_pop;
  logic                        output_load;
  logic                        skid_load;
  logic                        output_clk;
  logic                        skid_clk;
  logic [ADDR_BITS-1:0]        emit_addr;
  logic [SECTOR_BEAT_BITS-1:0] emit_data;

  assign emit_addr = {write_unit, 6'd0};
  assign emit_data = {piece_data[drain_next_slot], piece_data[drain_slot]};
  assign output_pop = mx_write_valid & mx_write_ready;
  assign output_load = (skid_valid | emit) & (~mx_write_valid | mx_write_ready);
  assign skid_load = emit & mx_write_valid & ~mx_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mx_write_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        mx_write_valid <= 1'b1;
      end else if (output_pop) begin
        mx_write_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (output_pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= emit_addr;
    skid_last <= emit_count_last;
    skid_final <= emit_final;
    skid_data <= emit_data;
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  logic write_last;

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      mx_write_addr <= skid_addr;
      write_last <= skid_last;
      output_final <= skid_final;
      mx_write_data <= skid_data;
    end else begin
      mx_write_addr <= emit_addr;
      write_last <= emit_count_last;
      output_final <= emit_final;
      mx_write_data <= emit_data;
    end
  end

  // The last flag has no reset, so it is held low with the valid bit to keep
  // the port known from the first cycle after reset.
  assign mx_write_last = write_last & mx_write_valid;

  // UPDATE POSTING
  // The update of a written tile waits in the post register until its last
  // beat is taken on mx_write. The take is registered first (post_armed),
  // which keeps mx_write_ready off the update registers.
  logic                         final_taken;
  logic                         post_armed;
  logic [TILE_BITS-1:0]         post_tile;
  logic [3:0]                   post_code;
  logic                         post_clk;
  logic                         post_fire;
  logic                         update_free;
  logic                         update_clk;
  logic                         token_blocked;
  logic                         direct_post;
  logic [CONFIG_COUNT_BITS-1:0] unchecked_distance;
  logic [CONFIG_COUNT_BITS-1:0] token_distance;

  assign final_taken = mx_write_valid & mx_write_ready & output_final;
  assign update_free = ~update_valid | update_ready;
  assign post_fire = post_valid & post_armed & update_free;

  // A token stays until every fill accepted before its packet has entered
  // the fill in-flight table. Counts are compared as distances from
  // applied_count because they wrap.
  assign unchecked_distance = unchecked_count - applied_count;
  assign token_distance = job_count - applied_count;
  assign token_blocked = unchecked_valid & (unchecked_distance <= token_distance);

  assign direct_post = job_active & ~post_valid & update_free
                     & (((job_kind == KIND_TOKEN) & ~token_blocked) | (job_kind == KIND_CLEAR));
  assign base_load = direct_post & (job_kind == KIND_TOKEN) & (job_token_type == CONFIG_SURFACE_BASE);
  assign job_done = direct_post | (emit & emit_final);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      post_valid <= 1'b0;
      post_armed <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (emit & emit_final) begin
        post_valid <= 1'b1;
        post_armed <= 1'b0;
      end else if (post_fire) begin
        post_valid <= 1'b0;
        post_armed <= 1'b0;
      end else if (final_taken) begin
        post_armed <= 1'b1;
      end
      if (update_free) begin
        update_valid <= post_fire | direct_post;
      end
    end
  end

  clock_gate u_post_gate (
    .clk(clk),
    .enable(emit & emit_final),
    .scan_en(scan_en),
    .gated_clk(post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_tile <= job_tile;
    post_code <= job_code;
  end

  clock_gate u_update_gate (
    .clk(clk),
    .enable(post_fire | direct_post),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (post_fire) begin
      update_is_token <= 1'b0;
      update_token_type <= '0;
      update_token_payload <= '0;
      update_tile <= post_tile;
      update_code <= post_code;
    end else begin
      update_is_token <= job_kind == KIND_TOKEN;
      update_token_type <= job_token_type;
      update_token_payload <= job_payload;
      update_tile <= job_tile;
      update_code <= job_code;
    end
  end

  // IDLE
  assign idle = ~job_active & ~mx_write_valid & ~skid_valid & ~post_valid & ~update_valid & ~writer_slot_free_valid;

endmodule
