// Fill request path from the depth cache to the sector reads, kept in request order.
module fill_request
  import dtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // FILL REQUEST PORT
  input  logic                         dc_fill_req_valid,
  output logic                         dc_fill_req_ready,
  input  logic [TILE_BITS-1:0]         dc_fill_req_tile,
  input  logic                         sweep_done,
  input  logic [CONFIG_COUNT_BITS-1:0] config_count,
  input  logic [CONFIG_COUNT_BITS-1:0] applied_count,

  // ORDERING
  output logic [TILE_BITS-1:0]         hazard_tile,
  output logic [CONFIG_COUNT_BITS-1:0] hazard_count,
  input  logic                         hazard_hit,
  input  logic [TILE_BITS-1:0]         writer_check_tile,
  output logic                         writer_check_hit,
  output logic                         unchecked_valid,
  output logic [CONFIG_COUNT_BITS-1:0] unchecked_count,
  output logic                         unlooked_valid,
  output logic [CONFIG_COUNT_BITS-1:0] unlooked_count,

  // LOOKUP
  output logic                         lookup_valid,
  input  logic                         lookup_ready,
  output logic [TILE_BITS-1:0]         lookup_tile,
  input  logic                         lookup_done,
  input  logic [3:0]                   lookup_code,
  input  logic [ADDR_BITS-1:0]         lookup_data_base,
  input  logic [DEPTH_BITS-1:0]        lookup_clear_value,

  // SECTOR READS
  output logic                         mx_read_valid,
  input  logic                         mx_read_ready,
  output logic [31:0]                  mx_read_addr,
  output logic [5:0]                   mx_read_id,
  input  logic                         return_accept_valid,
  input  logic [5:0]                   return_accept_id,
  input  logic                         return_accept_beat,
  input  logic                         slot_release_valid,
  input  logic [1:0]                   slot_release_count,

  // FILL RECORDS
  output logic                         record_valid,
  input  logic                         record_ready,
  output logic [3:0]                   record_code,
  output logic [5:0]                   record_slot,
  output logic [DEPTH_BITS-1:0]        record_clear_value,

  output logic                         idle
);

  localparam int QUEUE_DEPTH = 8;
  localparam int TABLE_DEPTH = 64;
  localparam int SLOTS = 64;
  localparam int RECORD_DEPTH = 64;
  localparam int CLEAR_DEPTH = 4;
  localparam int REQUEST_BITS = TILE_BITS + CONFIG_COUNT_BITS;

  // INPUT REGISTER
  logic                         input_valid;
  logic [TILE_BITS-1:0]         input_tile;
  logic [CONFIG_COUNT_BITS-1:0] input_stamp;
  logic                         request_accept;
  logic                         input_to_queue;
  logic                         input_valid_next;

  // FILL QUEUE
  logic [REQUEST_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0]              queue_write_pointer;
  logic [2:0]              queue_read_pointer;
  logic [3:0]              queue_count;
  logic [3:0]              queue_count_next;
  logic                    queue_to_check;
  logic [REQUEST_BITS-1:0] queue_head;

  // CHECK REGISTER
  logic                         check_valid;
  logic                         check_settled;
  logic [TILE_BITS-1:0]         check_tile;
  logic [CONFIG_COUNT_BITS-1:0] check_stamp;
  logic                         check_enter;

  // LOOKUP STAGE
  logic                         lookup_stage_valid;
  logic [TILE_BITS-1:0]         lookup_stage_tile;
  logic [CONFIG_COUNT_BITS-1:0] lookup_stage_stamp;
  logic [5:0]                   lookup_stage_entry;
  logic                         lookup_held;
  logic                         lookup_leave;
  logic                         lookup_open;

  // ISSUE STAGE
  logic                  issue_valid;
  logic                  issue_allocated;
  logic [3:0]            issue_code;
  logic [5:0]            issue_entry;
  logic [12:0]           issue_unit_low;
  logic [1:0]            issue_unit_carry;
  logic [12:0]           issue_base_high;
  logic [7:0]            issue_tile_high;
  logic [25:0]           read_unit;       // sector address in 64-byte units
  logic [DEPTH_BITS-1:0] issue_clear_value;
  logic [5:0]            issue_slot;
  logic [1:0]            issue_reads_left;
  logic                  issue_open;
  logic                  issue_leave;
  logic                  issue_is_clear;
  logic                  issue_is_raw;
  logic [1:0]            issue_slots;
  logic                  allocate;
  logic                  read_load;

  // STAGING RING
  logic [5:0] ring_head;
  logic [6:0] ring_free;

  // IN-FLIGHT TABLE
  logic [TABLE_DEPTH-1:0] table_valid;
  logic [TILE_BITS-1:0]   table_tile [TABLE_DEPTH];
  logic [2:0]             table_pending [TABLE_DEPTH];
  logic [5:0]             table_pointer;
  logic [5:0]             slot_owner [SLOTS];

  // RECORDS
  logic [2:0]            record_fifo [RECORD_DEPTH];     // raw flag and plane count
  logic [5:0]            record_slot_pointer;
  logic [2:0]            record_head;
  logic [5:0]            record_write_pointer;
  logic [5:0]            record_read_pointer;
  logic [6:0]            record_count;
  logic                  record_pop;
  logic [DEPTH_BITS-1:0] clear_fifo [CLEAR_DEPTH];
  logic [1:0]            clear_write_pointer;
  logic [1:0]            clear_read_pointer;
  logic [2:0]            clear_count;
  logic                  clear_push;
  logic                  clear_pop;

  // INPUT REGISTER
  // The stamp is the count before any packet accepted in the same cycle,
  // because config_count steps only at the edge that takes the packet.
  assign request_accept = dc_fill_req_valid & dc_fill_req_ready;
  assign input_to_queue = input_valid & (queue_count < 4'(QUEUE_DEPTH));
  assign input_valid_next = request_accept | (input_valid & ~input_to_queue);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
      dc_fill_req_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      dc_fill_req_ready <= sweep_done & (~input_valid_next | (queue_count_next < 4'(QUEUE_DEPTH)));
    end
  end

  logic input_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(request_accept),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tile <= dc_fill_req_tile;
    input_stamp <= config_count;
  end

  // FILL QUEUE
  assign queue_head = queue[queue_read_pointer];
  assign queue_to_check = (queue_count != '0) & (~check_valid | check_enter);
  assign queue_count_next = queue_count + 4'(input_to_queue) - 4'(queue_to_check);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                    entry_clk;
    logic [REQUEST_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(input_to_queue & (queue_write_pointer == 3'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {input_stamp, input_tile};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 3'(input_to_queue);
      queue_read_pointer <= queue_read_pointer + 3'(queue_to_check);
      queue_count <= queue_count_next;
    end
  end

  // HAZARD CHECK
  // The fill enters the in-flight table in the same cycle in which it passes
  // the check, so an eviction either sees it there or was seen by it.
  // Intake registers its table compare, so hazard_hit is only trusted once
  // the check register has held the fill for a cycle (check_settled).
  assign hazard_tile = check_tile;
  assign hazard_count = check_stamp;
  assign check_enter = check_settled & (check_stamp == applied_count) & ~hazard_hit
                     & ~table_valid[table_pointer] & lookup_open;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check_valid <= 1'b0;
      check_settled <= 1'b0;
    end else begin
      check_valid <= queue_to_check | (check_valid & ~check_enter);
      check_settled <= check_valid & ~check_enter;
    end
  end

  logic check_clk;

  clock_gate u_check_gate (
    .clk(clk),
    .enable(queue_to_check),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    {check_stamp, check_tile} <= queue_head;
  end

  // UNCHECKED AND UNLOOKED FILLS
  always_comb begin
    unchecked_valid = 1'b1;
    if (check_valid) begin
      unchecked_count = check_stamp;
    end else if (queue_count != '0) begin
      unchecked_count = queue_head[REQUEST_BITS-1:TILE_BITS];
    end else begin
      unchecked_valid = input_valid;
      unchecked_count = input_stamp;
    end
  end

  assign unlooked_valid = (lookup_stage_valid & ~lookup_held) | unchecked_valid;
  assign unlooked_count = (lookup_stage_valid & ~lookup_held) ? lookup_stage_stamp : unchecked_count;

  // LOOKUP STAGE
  logic                  lookup_request;
  logic [3:0]            held_code;
  logic [12:0]           held_unit_low;
  logic [1:0]            held_unit_carry;
  logic [12:0]           held_base_high;
  logic [DEPTH_BITS-1:0] held_clear_value;
  logic [14:0]           lookup_unit_low;
  logic [3:0]            lookup_kind;

  assign lookup_open = ~lookup_stage_valid | lookup_leave;
  assign lookup_leave = lookup_stage_valid & (lookup_held | lookup_done) & issue_open;
  assign lookup_valid = lookup_request;
  assign lookup_tile = lookup_stage_tile;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_stage_valid <= 1'b0;
      lookup_request <= 1'b0;
      lookup_held <= 1'b0;
    end else begin
      lookup_stage_valid <= check_enter | (lookup_stage_valid & ~lookup_leave);
      lookup_request <= check_enter | (lookup_request & ~lookup_ready);
      lookup_held <= ~lookup_leave & (lookup_held | lookup_done);
    end
  end

  logic lookup_stage_clk;

  clock_gate u_lookup_stage_gate (
    .clk(clk),
    .enable(check_enter),
    .scan_en(scan_en),
    .gated_clk(lookup_stage_clk)
  );

  always_ff @(posedge lookup_stage_clk) begin
    lookup_stage_tile <= check_tile;
    lookup_stage_stamp <= check_stamp;
    lookup_stage_entry <= table_pointer;
  end

  // Sector 0 sits at data base + 192*tile, with the base copied at lookup.
  // In 64-byte units that is base + tile + 2*tile, added here for the low 13
  // bits and at allocation for the high 13, to keep each carry chain short.
  always_comb begin
    lookup_unit_low = 15'(lookup_data_base[18:6]) + 15'(lookup_stage_tile[12:0]) + 15'({lookup_stage_tile[11:0], 1'b0});
    if (lookup_code == CODE_CLEAR || lookup_code == CODE_PLANES_1 || lookup_code == CODE_PLANES_2 || lookup_code == CODE_PLANES_3) begin
      lookup_kind = lookup_code;
    end else begin
      lookup_kind = CODE_RAW;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(lookup_done),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_code <= lookup_kind;
    held_unit_low <= lookup_unit_low[12:0];
    held_unit_carry <= lookup_unit_low[14:13];
    held_base_high <= lookup_data_base[31:19];
    held_clear_value <= lookup_clear_value;
  end

  // ISSUE STAGE
  // The issue stage takes a fill only when empty, to keep mx_read_ready out
  // of the hazard check and table allocation path.
  assign issue_open = ~issue_valid;
  assign issue_is_clear = issue_code == CODE_CLEAR;
  assign issue_is_raw = issue_code == CODE_RAW;
  assign issue_slots = issue_is_raw ? 2'd3 : (issue_is_clear ? 2'd0 : 2'd1);
  assign allocate = issue_valid & ~issue_allocated & (ring_free >= {5'd0, issue_slots})
                  & (record_count < 7'(RECORD_DEPTH)) & (~issue_is_clear | (clear_count < 3'(CLEAR_DEPTH)));
  assign read_load = issue_valid & issue_allocated & (issue_reads_left != '0) & (~mx_read_valid | mx_read_ready);
  assign issue_leave = (allocate & issue_is_clear) | (read_load & (issue_reads_left == 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= 1'b0;
      issue_allocated <= 1'b0;
      issue_reads_left <= '0;
      mx_read_valid <= 1'b0;
    end else begin
      issue_valid <= lookup_leave | (issue_valid & ~issue_leave);

      if (lookup_leave) begin
        issue_allocated <= 1'b0;
      end else if (allocate) begin
        issue_allocated <= 1'b1;
      end

      if (allocate) begin
        issue_reads_left <= issue_slots;
      end else if (read_load) begin
        issue_reads_left <= issue_reads_left - 1'b1;
      end

      if (read_load) begin
        mx_read_valid <= 1'b1;
      end else if (mx_read_ready) begin
        mx_read_valid <= 1'b0;
      end
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(lookup_leave),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_entry <= lookup_stage_entry;
    issue_tile_high <= lookup_stage_tile[19:12];
    if (lookup_held) begin
      issue_code <= held_code;
      issue_unit_low <= held_unit_low;
      issue_unit_carry <= held_unit_carry;
      issue_base_high <= held_base_high;
      issue_clear_value <= held_clear_value;
    end else begin
      issue_code <= lookup_kind;
      issue_unit_low <= lookup_unit_low[12:0];
      issue_unit_carry <= lookup_unit_low[14:13];
      issue_base_high <= lookup_data_base[31:19];
      issue_clear_value <= lookup_clear_value;
    end
  end

  logic issue_slot_clk;

  clock_gate u_issue_slot_gate (
    .clk(clk),
    .enable(allocate | read_load),
    .scan_en(scan_en),
    .gated_clk(issue_slot_clk)
  );

  always_ff @(posedge issue_slot_clk) begin
    if (allocate) begin
      issue_slot <= ring_head;
      read_unit <= {issue_base_high + 13'(issue_tile_high[7:1]) + issue_tile_high + 13'(issue_unit_carry), issue_unit_low};
    end else begin
      issue_slot <= issue_slot + 1'b1;
      read_unit <= read_unit + 1'b1;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    mx_read_addr <= {read_unit, 6'd0};
    mx_read_id <= issue_slot;
  end

  // STAGING RING
  logic [6:0] ring_taken;
  logic [6:0] ring_returned;

  assign ring_taken = allocate ? {5'd0, issue_slots} : 7'd0;
  assign ring_returned = slot_release_valid ? {5'd0, slot_release_count} : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ring_head <= '0;
      ring_free <= 7'(SLOTS);
    end else begin
      ring_head <= ring_head + ring_taken[5:0];
      ring_free <= ring_free - ring_taken + ring_returned;
    end
  end

  // IN-FLIGHT TABLE
  logic [5:0]             return_entry;
  logic [TABLE_DEPTH-1:0] table_set;
  logic [TABLE_DEPTH-1:0] table_clear;
  logic [TABLE_DEPTH-1:0] table_match;

  assign return_entry = slot_owner[return_accept_id];

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_table
    logic                 entry_clk;
    logic                 pending_clk;
    logic                 pending_set;
    logic                 pending_step;
    logic [TILE_BITS-1:0] tile;
    logic [2:0]           pending;

    assign pending_set = allocate & ~issue_is_clear & (issue_entry == 6'(i));
    assign pending_step = return_accept_valid & (return_entry == 6'(i));
    assign table_set[i] = check_enter & (table_pointer == 6'(i));
    assign table_clear[i] = (lookup_done & (lookup_kind == CODE_CLEAR) & (lookup_stage_entry == 6'(i)))
                          | (pending_step & (table_pending[i] == 3'd1));
    assign table_match[i] = table_valid[i] & (table_tile[i] == writer_check_tile);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(table_set[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= check_tile;
    end

    assign table_tile[i] = tile;

    clock_gate u_pending_gate (
      .clk(clk),
      .enable(pending_set | pending_step),
      .scan_en(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (pending_set) begin
        pending <= issue_is_raw ? 3'd6 : 3'd2;
      end else begin
        pending <= pending - 1'b1;
      end
    end

    assign table_pending[i] = pending;
  end

  assign writer_check_hit = |table_match;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_valid <= '0;
      table_pointer <= '0;
    end else begin
      table_valid <= (table_valid & ~table_clear) | table_set;
      table_pointer <= table_pointer + 6'(check_enter);
    end
  end

  // Each slot names the table entry of the fill that owns it, so that a
  // return beat can count down the right entry.
  for (genvar s = 0; s < SLOTS; s++) begin : g_owner
    logic       owner_clk;
    logic       owner_write;
    logic [5:0] offset;
    logic [5:0] owner;

    assign offset = 6'(s) - ring_head;
    assign owner_write = allocate & (offset < {4'd0, issue_slots});

    clock_gate u_owner_gate (
      .clk(clk),
      .enable(owner_write),
      .scan_en(scan_en),
      .gated_clk(owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      owner <= issue_entry;
    end

    assign slot_owner[s] = owner;
  end

  // RECORD FIFO
  // A clear record carries its clear value in a short side FIFO, because
  // only clear fills need it and they hold no staging slot.
  // Records leave in ring order, so the slot of the head record is kept
  // here as a second ring pointer instead of in every entry.
  assign record_valid = record_count != '0;
  assign record_head = record_fifo[record_read_pointer];
  assign record_code = record_head[2] ? CODE_RAW : {2'b00, record_head[1:0]};
  assign record_slot = record_slot_pointer;
  assign record_clear_value = clear_fifo[clear_read_pointer];
  assign record_pop = record_valid & record_ready;
  assign clear_push = allocate & issue_is_clear;
  assign clear_pop = record_pop & (record_code == CODE_CLEAR);

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic       entry_clk;
    logic [2:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(allocate & (record_write_pointer == 6'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {issue_is_raw, issue_is_raw ? 2'b00 : issue_code[1:0]};
    end

    assign record_fifo[i] = entry;
  end

  for (genvar i = 0; i < CLEAR_DEPTH; i++) begin : g_clear
    logic                  entry_clk;
    logic [DEPTH_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(clear_push & (clear_write_pointer == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= issue_clear_value;
    end

    assign clear_fifo[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_write_pointer <= '0;
      record_read_pointer <= '0;
      record_slot_pointer <= '0;
      record_count <= '0;
      clear_write_pointer <= '0;
      clear_read_pointer <= '0;
      clear_count <= '0;
    end else begin
      record_write_pointer <= record_write_pointer + 6'(allocate);
      record_read_pointer <= record_read_pointer + 6'(record_pop);
      if (record_pop) begin
        record_slot_pointer <= record_slot_pointer + (record_head[2] ? 6'd3 : {5'd0, record_head[1:0] != 2'b00});
      end
      record_count <= record_count + 7'(allocate) - 7'(record_pop);
      clear_write_pointer <= clear_write_pointer + 2'(clear_push);
      clear_read_pointer <= clear_read_pointer + 2'(clear_pop);
      clear_count <= clear_count + 3'(clear_push) - 3'(clear_pop);
    end
  end

  // IDLE
  assign idle = ~input_valid & (queue_count == '0) & ~check_valid & ~lookup_stage_valid & ~issue_valid
              & ~mx_read_valid & (record_count == '0) & ~(|table_valid);

endmodule
