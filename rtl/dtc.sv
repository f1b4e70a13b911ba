// Lossless depth tile codec of one depth-cache slice, with the color write bus pass-through.
module dtc (
  // CLOCK, RESET AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // WEST: EVICTION IN
  input  logic         dc_evict_valid,
  output logic         dc_evict_ready,
  input  logic [383:0] dc_evict_data,
  input  logic [1:0]   dc_evict_beat,
  input  logic [19:0]  dc_evict_tile,
  input  logic         dc_evict_config,

  // WEST: FILL REQUEST IN
  input  logic         dc_fill_req_valid,
  output logic         dc_fill_req_ready,
  input  logic [19:0]  dc_fill_req_tile,

  // WEST: FILL DATA OUT
  output logic         dc_fill_valid,
  input  logic         dc_fill_ready,
  output logic [383:0] dc_fill_data,
  output logic [1:0]   dc_fill_beat,

  // WEST: STATUS
  output logic         dc_idle,

  // EAST: SECTOR WRITE OUT
  output logic         mx_write_valid,
  input  logic         mx_write_ready,
  output logic [31:0]  mx_write_addr,
  output logic         mx_write_last,
  output logic [255:0] mx_write_data,

  // EAST: SECTOR READ REQUEST OUT
  output logic         mx_read_valid,
  input  logic         mx_read_ready,
  output logic [31:0]  mx_read_addr,
  output logic [5:0]   mx_read_id,

  // EAST: READ RETURN IN
  input  logic         mx_return_valid,
  output logic         mx_return_ready,
  input  logic [5:0]   mx_return_id,
  input  logic         mx_return_beat,
  input  logic [255:0] mx_return_data,

  // EAST: METADATA LINE PORT
  output logic         mx_meta_read_valid,
  input  logic         mx_meta_read_ready,
  output logic [31:0]  mx_meta_read_addr,
  input  logic         mx_meta_return_valid,
  output logic         mx_meta_return_ready,
  input  logic [63:0]  mx_meta_return_data,
  output logic         mx_meta_write_valid,
  input  logic         mx_meta_write_ready,
  output logic [31:0]  mx_meta_write_addr,
  output logic [63:0]  mx_meta_write_data,

  // SOUTH TO NORTH: PASS-THROUGH
  input  logic         pt_in_valid,
  input  logic [543:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [543:0] pt_out_data
);

  import dtc_pkg::*;

  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // RESET
  logic rst_port_n;
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_port_n)
  );

  // The synchronizer output only gates the ports, so its path from rst_n to
  // the outputs stays short. The control state is reset from this registered
  // copy, one edge later, which the minimum reset length covers.
  always_ff @(posedge clk) begin
    rst_sync_n <= rst_port_n;
  end

  // UNIT HANDSHAKE READIES AND VALIDS BEFORE THE RESET GATE
  logic evict_ready;
  logic fill_req_ready;
  logic fill_valid;
  logic write_valid;
  logic read_valid;
  logic return_ready;
  logic meta_read_valid;
  logic meta_return_ready;
  logic meta_write_valid;

  // The synchronizer output forces every handshake output low, so no port
  // offers or accepts a transfer while the logic behind it is in reset.
  assign dc_evict_ready = evict_ready & rst_port_n;
  assign dc_fill_req_ready = fill_req_ready & rst_port_n;
  assign dc_fill_valid = fill_valid & rst_port_n;
  assign mx_write_valid = write_valid & rst_port_n;
  assign mx_read_valid = read_valid & rst_port_n;
  assign mx_return_ready = return_ready & rst_port_n;
  assign mx_meta_read_valid = meta_read_valid & rst_port_n;
  assign mx_meta_return_ready = meta_return_ready & rst_port_n;
  assign mx_meta_write_valid = meta_write_valid & rst_port_n;

  // SHARED STATE
  logic                         sweep_done;
  logic [CONFIG_COUNT_BITS-1:0] config_count;
  logic [CONFIG_COUNT_BITS-1:0] applied_count;
  logic                         update_applied;

  // EVICTION STAGING PORTS
  logic                 stage_write_valid;
  logic [7:0]           stage_write_address;
  logic [BEAT_BITS-1:0] stage_write_data;
  logic                 fit_read_valid;
  logic [7:0]           fit_read_address;
  logic                 fit_read_grant;
  logic                 raw_read_valid;
  logic [7:0]           raw_read_address;
  logic                 raw_read_grant;
  logic [BEAT_BITS-1:0] stage_read_data;

  // SLOT RELEASE
  logic       fit_slot_free_valid;
  logic [5:0] fit_slot_free;
  logic       writer_slot_free_valid;
  logic [5:0] writer_slot_free;

  // TILE QUEUE
  logic                         tile_valid;
  logic                         tile_ready;
  logic                         tile_is_token;
  logic [5:0]                   tile_slot;
  logic [TILE_BITS-1:0]         tile_number;
  logic [CONFIG_COUNT_BITS-1:0] tile_count;
  logic [1:0]                   tile_token_type;
  logic [63:0]                  tile_token_payload;

  // FIT RESULT
  logic                         result_valid;
  logic                         result_ready;
  logic                         result_is_token;
  logic [1:0]                   result_token_type;
  logic [63:0]                  result_token_payload;
  logic [5:0]                   result_slot;
  logic [TILE_BITS-1:0]         result_tile;
  logic [CONFIG_COUNT_BITS-1:0] result_count;
  logic [3:0]                   result_code;
  logic [511:0]                 result_sector;

  // METADATA UPDATE
  logic                 update_valid;
  logic                 update_ready;
  logic                 update_is_token;
  logic [1:0]           update_token_type;
  logic [63:0]          update_token_payload;
  logic [TILE_BITS-1:0] update_tile;
  logic [3:0]           update_code;

  // HAZARD CHECKS
  logic [TILE_BITS-1:0]         hazard_tile;
  logic [CONFIG_COUNT_BITS-1:0] hazard_count;
  logic                         hazard_hit;
  logic [TILE_BITS-1:0]         writer_check_tile;
  logic                         writer_check_hit;
  logic                         unchecked_valid;
  logic [CONFIG_COUNT_BITS-1:0] unchecked_count;
  logic                         unlooked_valid;
  logic [CONFIG_COUNT_BITS-1:0] unlooked_count;

  // METADATA LOOKUP
  logic                  lookup_valid;
  logic                  lookup_ready;
  logic [TILE_BITS-1:0]  lookup_tile;
  logic                  lookup_done;
  logic [3:0]            lookup_code;
  logic [ADDR_BITS-1:0]  lookup_data_base;
  logic [DEPTH_BITS-1:0] lookup_clear_value;

  // FILL RECORDS AND STAGING
  logic                        record_valid;
  logic                        record_ready;
  logic [3:0]                  record_code;
  logic [5:0]                  record_slot;
  logic [DEPTH_BITS-1:0]       record_clear_value;
  logic                        slot_release_valid;
  logic [1:0]                  slot_release_count;
  logic                        return_accept_valid;
  logic [5:0]                  return_accept_id;
  logic                        return_accept_beat;
  logic                        fill_read_valid;
  logic [5:0]                  fill_read_slot;
  logic                        fill_read_beat;
  logic [SECTOR_BEAT_BITS-1:0] fill_read_data;
  logic [63:0]                 beat0_arrived;
  logic [63:0]                 beat1_arrived;
  logic                        arrived_clear_valid;
  logic [5:0]                  arrived_clear_slot;

  // IDLE TERMS
  logic intake_idle;
  logic fit_idle;
  logic writer_idle;
  logic meta_idle;
  logic request_idle;
  logic decoder_idle;

  // EVICTION PATH
  evict_intake u_evict_intake (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .dc_evict_valid(dc_evict_valid),
    .dc_evict_ready(evict_ready),
    .dc_evict_data(dc_evict_data),
    .dc_evict_beat(dc_evict_beat),
    .dc_evict_tile(dc_evict_tile),
    .dc_evict_config(dc_evict_config),
    .sweep_done(sweep_done),
    .stage_write_valid(stage_write_valid),
    .stage_write_address(stage_write_address),
    .stage_write_data(stage_write_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_is_token(tile_is_token),
    .tile_slot(tile_slot),
    .tile_number(tile_number),
    .tile_count(tile_count),
    .tile_token_type(tile_token_type),
    .tile_token_payload(tile_token_payload),
    .fit_slot_free_valid(fit_slot_free_valid),
    .fit_slot_free(fit_slot_free),
    .writer_slot_free_valid(writer_slot_free_valid),
    .writer_slot_free(writer_slot_free),
    .update_applied(update_applied),
    .hazard_tile(hazard_tile),
    .hazard_count(hazard_count),
    .hazard_hit(hazard_hit),
    .config_count(config_count),
    .applied_count(applied_count),
    .idle(intake_idle)
  );

  evict_staging u_evict_staging (
    .clk(clk),
    .stage_write_valid(stage_write_valid),
    .stage_write_address(stage_write_address),
    .stage_write_data(stage_write_data),
    .fit_read_valid(fit_read_valid),
    .fit_read_address(fit_read_address),
    .fit_read_grant(fit_read_grant),
    .raw_read_valid(raw_read_valid),
    .raw_read_address(raw_read_address),
    .raw_read_grant(raw_read_grant),
    .stage_read_data(stage_read_data)
  );

  plane_fit u_plane_fit (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_is_token(tile_is_token),
    .tile_slot(tile_slot),
    .tile_number(tile_number),
    .tile_count(tile_count),
    .tile_token_type(tile_token_type),
    .tile_token_payload(tile_token_payload),
    .fit_read_valid(fit_read_valid),
    .fit_read_address(fit_read_address),
    .fit_read_grant(fit_read_grant),
    .stage_read_data(stage_read_data),
    .fit_slot_free_valid(fit_slot_free_valid),
    .fit_slot_free(fit_slot_free),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_is_token(result_is_token),
    .result_token_type(result_token_type),
    .result_token_payload(result_token_payload),
    .result_slot(result_slot),
    .result_tile(result_tile),
    .result_count(result_count),
    .result_code(result_code),
    .result_sector(result_sector),
    .idle(fit_idle)
  );

  sector_writer u_sector_writer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_is_token(result_is_token),
    .result_token_type(result_token_type),
    .result_token_payload(result_token_payload),
    .result_slot(result_slot),
    .result_tile(result_tile),
    .result_count(result_count),
    .result_code(result_code),
    .result_sector(result_sector),
    .raw_read_valid(raw_read_valid),
    .raw_read_address(raw_read_address),
    .raw_read_grant(raw_read_grant),
    .stage_read_data(stage_read_data),
    .writer_slot_free_valid(writer_slot_free_valid),
    .writer_slot_free(writer_slot_free),
    .writer_check_tile(writer_check_tile),
    .writer_check_hit(writer_check_hit),
    .unchecked_valid(unchecked_valid),
    .unchecked_count(unchecked_count),
    .applied_count(applied_count),
    .mx_write_valid(write_valid),
    .mx_write_ready(mx_write_ready),
    .mx_write_addr(mx_write_addr),
    .mx_write_last(mx_write_last),
    .mx_write_data(mx_write_data),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_is_token(update_is_token),
    .update_token_type(update_token_type),
    .update_token_payload(update_token_payload),
    .update_tile(update_tile),
    .update_code(update_code),
    .idle(writer_idle)
  );

  // METADATA
  meta_cache u_meta_cache (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_is_token(update_is_token),
    .update_token_type(update_token_type),
    .update_token_payload(update_token_payload),
    .update_tile(update_tile),
    .update_code(update_code),
    .update_applied(update_applied),
    .applied_count(applied_count),
    .unlooked_valid(unlooked_valid),
    .unlooked_count(unlooked_count),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_tile(lookup_tile),
    .lookup_done(lookup_done),
    .lookup_code(lookup_code),
    .lookup_data_base(lookup_data_base),
    .lookup_clear_value(lookup_clear_value),
    .mx_meta_read_valid(meta_read_valid),
    .mx_meta_read_ready(mx_meta_read_ready),
    .mx_meta_read_addr(mx_meta_read_addr),
    .mx_meta_return_valid(mx_meta_return_valid),
    .mx_meta_return_ready(meta_return_ready),
    .mx_meta_return_data(mx_meta_return_data),
    .mx_meta_write_valid(meta_write_valid),
    .mx_meta_write_ready(mx_meta_write_ready),
    .mx_meta_write_addr(mx_meta_write_addr),
    .mx_meta_write_data(mx_meta_write_data),
    .sweep_done(sweep_done),
    .idle(meta_idle)
  );

  // FILL PATH
  fill_request u_fill_request (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .dc_fill_req_valid(dc_fill_req_valid),
    .dc_fill_req_ready(fill_req_ready),
    .dc_fill_req_tile(dc_fill_req_tile),
    .sweep_done(sweep_done),
    .config_count(config_count),
    .applied_count(applied_count),
    .hazard_tile(hazard_tile),
    .hazard_count(hazard_count),
    .hazard_hit(hazard_hit),
    .writer_check_tile(writer_check_tile),
    .writer_check_hit(writer_check_hit),
    .unchecked_valid(unchecked_valid),
    .unchecked_count(unchecked_count),
    .unlooked_valid(unlooked_valid),
    .unlooked_count(unlooked_count),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_tile(lookup_tile),
    .lookup_done(lookup_done),
    .lookup_code(lookup_code),
    .lookup_data_base(lookup_data_base),
    .lookup_clear_value(lookup_clear_value),
    .mx_read_valid(read_valid),
    .mx_read_ready(mx_read_ready),
    .mx_read_addr(mx_read_addr),
    .mx_read_id(mx_read_id),
    .return_accept_valid(return_accept_valid),
    .return_accept_id(return_accept_id),
    .return_accept_beat(return_accept_beat),
    .slot_release_valid(slot_release_valid),
    .slot_release_count(slot_release_count),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_code(record_code),
    .record_slot(record_slot),
    .record_clear_value(record_clear_value),
    .idle(request_idle)
  );

  fill_staging u_fill_staging (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .mx_return_valid(mx_return_valid),
    .mx_return_ready(return_ready),
    .mx_return_id(mx_return_id),
    .mx_return_beat(mx_return_beat),
    .mx_return_data(mx_return_data),
    .return_accept_valid(return_accept_valid),
    .return_accept_id(return_accept_id),
    .return_accept_beat(return_accept_beat),
    .sweep_done(sweep_done),
    .fill_read_valid(fill_read_valid),
    .fill_read_slot(fill_read_slot),
    .fill_read_beat(fill_read_beat),
    .fill_read_data(fill_read_data),
    .beat0_arrived(beat0_arrived),
    .beat1_arrived(beat1_arrived),
    .arrived_clear_valid(arrived_clear_valid),
    .arrived_clear_slot(arrived_clear_slot)
  );

  fill_decoder u_fill_decoder (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_code(record_code),
    .record_slot(record_slot),
    .record_clear_value(record_clear_value),
    .fill_read_valid(fill_read_valid),
    .fill_read_slot(fill_read_slot),
    .fill_read_beat(fill_read_beat),
    .fill_read_data(fill_read_data),
    .beat0_arrived(beat0_arrived),
    .beat1_arrived(beat1_arrived),
    .arrived_clear_valid(arrived_clear_valid),
    .arrived_clear_slot(arrived_clear_slot),
    .slot_release_valid(slot_release_valid),
    .slot_release_count(slot_release_count),
    .dc_fill_valid(fill_valid),
    .dc_fill_ready(dc_fill_ready),
    .dc_fill_data(dc_fill_data),
    .dc_fill_beat(dc_fill_beat),
    .idle(decoder_idle)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk(clk),
    .scan_en(scan_en),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data)
  );

  // IDLE STATUS
  // A transfer accepted in this cycle clears dc_idle at the next edge, before
  // any unit has registered the new work.
  logic accepted_now;
  logic idle_next;

  assign accepted_now = (dc_evict_valid & dc_evict_ready) | (dc_fill_req_valid & dc_fill_req_ready);
  assign idle_next = sweep_done & intake_idle & fit_idle & writer_idle & meta_idle & request_idle & decoder_idle & ~accepted_now;

  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle_next;
    end
  end

  // Forced low with the handshakes, so it falls as soon as rst_n does.
  assign dc_idle = idle_q & rst_port_n;

endmodule
