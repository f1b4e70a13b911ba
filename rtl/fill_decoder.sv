// Fill decoder that turns planes, raw sectors and clear tiles into dc_fill beats.
module fill_decoder
  import dtc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // FILL RECORDS
  input  logic                        record_valid,
  output logic                        record_ready,
  input  logic [3:0]                  record_code,
  input  logic [5:0]                  record_slot,
  input  logic [DEPTH_BITS-1:0]       record_clear_value,

  // FILL STAGING
  output logic                        fill_read_valid,
  output logic [5:0]                  fill_read_slot,
  output logic                        fill_read_beat,
  input  logic [SECTOR_BEAT_BITS-1:0] fill_read_data,
  input  logic [63:0]                 beat0_arrived,
  input  logic [63:0]                 beat1_arrived,
  output logic                        arrived_clear_valid,
  output logic [5:0]                  arrived_clear_slot,
  output logic                        slot_release_valid,
  output logic [1:0]                  slot_release_count,

  // FILL DATA PORT
  output logic                        dc_fill_valid,
  input  logic                        dc_fill_ready,
  output logic [BEAT_BITS-1:0]        dc_fill_data,
  output logic [1:0]                  dc_fill_beat,

  output logic                        idle
);

  localparam int PLANES = 3;
  localparam int VALUE_BITS = 26;       // S[25:2] is the depth, so higher bits are not kept
  localparam int LANE_PIXELS = 16;
  localparam int OUTPUT_SLOTS = 4;

  typedef enum logic [1:0] {
    KIND_CLEAR,
    KIND_PLANES,
    KIND_RAW
  } kind_t;

  // FETCH STAGE
  // Holds the next record and captures its first sector while the emit stage
  // is still busy with the tile before. A raw tile emits those two beats from
  // here, which leaves the port free for the fetch behind it.
  logic                  fetch_valid;
  kind_t                 fetch_kind;
  logic [5:0]            fetch_slot;
  logic [DEPTH_BITS-1:0] fetch_clear_value;
  logic [1:0]            fetch_issued;
  logic [1:0]            fetch_have;
  logic                  fetch_complete;
  logic [1:0]            fetch_want;
  logic                  fetch_read;
  logic                  fetch_read_beat;
  logic                  fetch_read_last;
  logic                  fetch_sector;
  logic                  raw_holds_high;
  logic                  fetch_captured_valid;
  logic                  fetch_captured_beat;
  logic                  record_take;
  logic                  handoff;
  kind_t                 record_kind;

  // EMIT STAGE
  logic                                   emit_valid;
  kind_t                                  emit_kind;
  logic [2:0]                             emit_step;
  logic [5:0]                             emit_slot;
  logic [127:0]                           emit_select;
  logic [PLANES-1:0][VALUE_BITS-1:0]      emit_even_base;    // row 2b of the next beat
  logic [PLANES-1:0][VALUE_BITS-1:0]      emit_gradient_x;
  logic [PLANES-1:0][VALUE_BITS-1:0]      emit_gradient_y;
  logic                                   emit_finish;
  logic                                   emit_launch;
  logic                                   raw_read;
  logic                                   raw_captured_read;   // steps 0 and 1, from the fetch stage
  logic                                   raw_port_read;
  logic                                   raw_arrived;
  logic                                   raw_output_step;

  // OUTPUT CREDITS
  logic       plane_landing;
  logic       plane_ready;
  logic       landing_valid;
  logic [2:0] output_count;
  logic       credit;

  // CAPTURED SECTOR
  logic [255:0] captured_low;
  logic [255:0] captured_high;

  // RECORD REGISTER
  // Records are taken into their own register while it is empty, so that
  // record_ready is a flop and the emit control stays inside this unit.
  logic                  next_valid;
  logic [3:0]            next_code;
  logic [5:0]            next_slot;
  logic [DEPTH_BITS-1:0] next_clear_value;
  logic                  next_clk;

  assign record_ready = ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      next_valid <= 1'b0;
    end else if (record_valid & ~next_valid) begin
      next_valid <= 1'b1;
    end else if (record_take) begin
      next_valid <= 1'b0;
    end
  end

  clock_gate u_next_gate (
    .clk(clk),
    .enable(record_valid & ~next_valid),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_code <= record_code;
    next_slot <= record_slot;
    next_clear_value <= record_clear_value;
  end

  // FETCH CONTROL
  always_comb begin
    if (next_code == CODE_CLEAR) begin
      record_kind = KIND_CLEAR;
    end else if (next_code == CODE_PLANES_1 || next_code == CODE_PLANES_2 || next_code == CODE_PLANES_3) begin
      record_kind = KIND_PLANES;
    end else begin
      record_kind = KIND_RAW;
    end
  end

  assign fetch_complete = fetch_valid & ((fetch_kind == KIND_CLEAR) | ((fetch_kind == KIND_PLANES) & (&fetch_have))
                                         | ((fetch_kind == KIND_RAW) & (&fetch_issued)));
  assign handoff = fetch_complete & (~emit_valid | emit_finish);
  assign record_take = next_valid & (~fetch_valid | handoff);

  // A raw tile in the emit stage still reads beat 1 of its first sector from
  // captured_high until it takes step 1, so the fetch may not replace it
  // before then.
  assign fetch_sector = fetch_valid & (fetch_kind != KIND_CLEAR);
  assign raw_holds_high = emit_valid & (emit_kind == KIND_RAW) & ((emit_step == 3'd0) | ((emit_step == 3'd1) & ~credit));
  assign fetch_want[0] = fetch_sector & ~fetch_issued[0] & beat0_arrived[fetch_slot];
  assign fetch_want[1] = fetch_sector & ~fetch_issued[1] & beat1_arrived[fetch_slot] & ~raw_holds_high;
  assign fetch_read = |fetch_want;
  assign fetch_read_beat = ~fetch_want[0];
  assign fetch_read_last = fetch_read & fetch_issued[~fetch_read_beat];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_valid <= 1'b0;
      fetch_issued <= '0;
      fetch_have <= '0;
      fetch_captured_valid <= 1'b0;
    end else begin
      fetch_captured_valid <= fetch_read;

      if (record_take) begin
        fetch_valid <= 1'b1;
        fetch_issued <= '0;
        fetch_have <= '0;
      end else begin
        if (handoff) begin
          fetch_valid <= 1'b0;
        end
        if (fetch_read) begin
          fetch_issued[fetch_read_beat] <= 1'b1;
        end
        if (fetch_captured_valid) begin
          fetch_have[fetch_captured_beat] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_captured_beat <= fetch_read_beat;
  end

  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(record_take),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_kind <= record_kind;
    fetch_slot <= next_slot;
    fetch_clear_value <= next_clear_value;
  end

  // Of beat 1 of a compressed sector only bits 111:0 carry plane fields. A raw
  // tile uses both beats whole.
  logic low_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk(clk),
    .enable(fetch_captured_valid & ~fetch_captured_beat),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk(clk),
    .enable(fetch_captured_valid & fetch_captured_beat),
    .scan_en(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    captured_low <= fill_read_data;
  end

  always_ff @(posedge high_clk) begin
    captured_high <= fill_read_data;
  end

  // SECTOR FIELDS
  logic [367:0]                      sector;
  logic [PLANES-1:0][VALUE_BITS-1:0] sector_base;
  logic [PLANES-1:0][VALUE_BITS-1:0] sector_gradient_x;
  logic [PLANES-1:0][VALUE_BITS-1:0] sector_gradient_y;

  assign sector = {captured_high[111:0], captured_low};

  for (genvar k = 0; k < PLANES; k++) begin : g_field
    localparam int FIELD = 128 + 80 * k;

    assign sector_base[k] = sector[FIELD +: VALUE_BITS];
    assign sector_gradient_x[k] = {sector[FIELD + 54], sector[FIELD + 30 +: GRADIENT_BITS]};
    assign sector_gradient_y[k] = {sector[FIELD + 79], sector[FIELD + 55 +: GRADIENT_BITS]};
  end

  // EMIT CONTROL
  // A compressed or clear tile launches one output beat a cycle. A raw tile
  // takes its six sector beats in order, the first two from the fetch stage
  // and the others from staging once they have arrived.
  logic [5:0] raw_slot;

  assign raw_slot = emit_slot;
  assign raw_arrived = emit_step[0] ? beat1_arrived[raw_slot] : beat0_arrived[raw_slot];
  assign raw_output_step = (emit_step != 3'd0) & (emit_step != 3'd3);
  assign credit = (3'(landing_valid) + 3'(plane_landing) + output_count) < 3'(OUTPUT_SLOTS);

  assign emit_launch = emit_valid & (emit_kind != KIND_RAW) & credit;
  assign raw_captured_read = emit_valid & (emit_kind == KIND_RAW) & (emit_step[2:1] == 2'd0) & (credit | ~raw_output_step);
  assign raw_port_read = emit_valid & (emit_kind == KIND_RAW) & (emit_step[2:1] != 2'd0) & raw_arrived & ~fetch_read
                       & (credit | ~raw_output_step);
  assign raw_read = raw_captured_read | raw_port_read;
  assign emit_finish = (emit_launch & (emit_step == 3'd3)) | (raw_read & (emit_step == 3'd5));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      emit_valid <= 1'b0;
      emit_step <= '0;
    end else begin
      if (handoff) begin
        emit_valid <= 1'b1;
        emit_step <= '0;
      end else begin
        if (emit_finish) begin
          emit_valid <= 1'b0;
        end
        if (emit_launch | raw_read) begin
          emit_step <= emit_step + 1'b1;
        end
      end
    end
  end

  logic emit_slot_clk;

  clock_gate u_emit_slot_gate (
    .clk(clk),
    .enable(handoff | (raw_read & emit_step[0])),
    .scan_en(scan_en),
    .gated_clk(emit_slot_clk)
  );

  always_ff @(posedge emit_slot_clk) begin
    if (handoff) begin
      emit_kind <= fetch_kind;
      emit_slot <= fetch_slot;
    end else begin
      emit_slot <= emit_slot + 1'b1;
    end
  end

  // A clear tile is one plane with zero gradients and base 4*clear.
  logic emit_plane_load;
  logic emit_plane_clk;
  logic emit_base_clk;

  // The plane registers load while a complete compressed or clear tile waits
  // behind a raw one, which reads none of them, as well as at the handoff.
  // The values are the same in every such cycle, since a complete fetch reads
  // no more beats. This keeps the arrival lookup of a raw tile's step off the
  // gate's enable.
  assign emit_plane_load = fetch_complete & (fetch_kind != KIND_RAW)
                         & (~emit_valid | (emit_kind == KIND_RAW) | (emit_launch & (emit_step == 3'd3)));

  clock_gate u_emit_plane_gate (
    .clk(clk),
    .enable(emit_plane_load),
    .scan_en(scan_en),
    .gated_clk(emit_plane_clk)
  );

  always_ff @(posedge emit_plane_clk) begin
    if (fetch_kind == KIND_CLEAR) begin
      emit_select <= '0;
      emit_gradient_x <= '0;
      emit_gradient_y <= '0;
    end else begin
      emit_select <= sector[127:0];
      emit_gradient_x <= sector_gradient_x;
      emit_gradient_y <= sector_gradient_y;
    end
  end

  // The even row base steps by 2*gy at every launch, which keeps the beat
  // index out of the adders. The odd row adds gy in the launch stage.
  // The load is selected from registers alone, to keep the late handoff off
  // the 78 data muxes. The select is also true at the last launch of a tile,
  // where the base is loaded with whatever the fetch stage holds. That value
  // is never used, because the launch stage has already taken the old base
  // and the next tile loads its own at handoff.
  logic base_load_phase;

  assign base_load_phase = ~emit_valid | (emit_kind == KIND_RAW) | (emit_step[1:0] == 2'd3);

  clock_gate u_emit_base_gate (
    .clk(clk),
    .enable(emit_plane_load | emit_launch),
    .scan_en(scan_en),
    .gated_clk(emit_base_clk)
  );

  for (genvar k = 0; k < PLANES; k++) begin : g_base
    logic [VALUE_BITS-1:0] start_even;
    logic [VALUE_BITS-1:0] even;

    always_comb begin
      if (fetch_kind == KIND_CLEAR) begin
        start_even = (k == 0) ? {fetch_clear_value, 2'b00} : '0;
      end else begin
        start_even = sector_base[k];
      end
    end

    always_ff @(posedge emit_base_clk) begin
      if (base_load_phase) begin
        even <= start_even;
      end else begin
        even <= even + (emit_gradient_y[k] << 1);
      end
    end

    assign emit_even_base[k] = even;
  end

  // STAGING READ PORT
  // The fetch stage reads two beats a tile at most, so it goes first.
  assign fill_read_valid = fetch_read | raw_port_read;
  assign fill_read_slot = fetch_read ? fetch_slot : raw_slot;
  assign fill_read_beat = fetch_read ? fetch_read_beat : emit_step[0];
  assign arrived_clear_valid = fetch_read_last | (raw_port_read & emit_step[0]);
  assign arrived_clear_slot = fetch_read ? fetch_slot : raw_slot;

  // A compressed slot is released when its tile starts to emit, so that
  // releases stay in ring order behind an earlier raw tile.
  assign slot_release_valid = (emit_launch & (emit_kind == KIND_PLANES) & (emit_step == 3'd0))
                            | (raw_read & (emit_step == 3'd5));
  assign slot_release_count = (emit_kind == KIND_RAW) ? 2'd3 : 2'd1;

  // LAUNCH REGISTERS
  logic [PLANES-1:0][1:0][VALUE_BITS-1:0] row_base;
  logic [PLANES-1:0][3:0][VALUE_BITS-1:0] row_multiple;     // 1, 3, 5 and 7 times gx
  logic [LANE_PIXELS-1:0][PLANES-1:0]     row_pick;         // one-hot plane of every pixel
  logic [1:0]                             row_beat;
  logic                                   row_clk;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(emit_launch),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  // Output beat b holds rows 2b and 2b+1.
  for (genvar k = 0; k < PLANES; k++) begin : g_row
    logic [VALUE_BITS-1:0]      gradient_x;
    logic [VALUE_BITS-1:0]      even_base;
    logic [VALUE_BITS-1:0]      odd_base;
    logic [3:0][VALUE_BITS-1:0] multiple;

    assign gradient_x = emit_gradient_x[k];

    always_ff @(posedge row_clk) begin
      even_base <= emit_even_base[k];
      odd_base <= emit_even_base[k] + emit_gradient_y[k];
      multiple[0] <= gradient_x;
      multiple[1] <= gradient_x + (gradient_x << 1);
      multiple[2] <= gradient_x + (gradient_x << 2);
      multiple[3] <= (gradient_x << 3) - gradient_x;
    end

    assign row_base[k] = {odd_base, even_base};
    assign row_multiple[k] = multiple;
  end

  // Selector 3 is never written and decodes as plane 2. The selectors are
  // decoded before the launch register, so that every pixel has its own
  // one-hot select flops next to its muxes.
  function automatic logic [PLANES-1:0] pick_of(input logic [1:0] selector);
    pick_of = {selector[1], selector == 2'd1, selector == 2'd0};
  endfunction

  always_ff @(posedge row_clk) begin
    for (int p = 0; p < LANE_PIXELS; p++) begin
      row_pick[p] <= pick_of(emit_select[{emit_step[1:0], 5'd0} + 2 * p +: 2]);
    end
    row_beat <= emit_step[1:0];
  end

  // PIXELS
  logic [BEAT_BITS-1:0] plane_beat;

  for (genvar p = 0; p < LANE_PIXELS; p++) begin : g_pixel
    localparam int ROW = p / 8;
    localparam int COLUMN = p % 8;

    logic [PLANES-1:0]          pick;
    logic [VALUE_BITS-1:0]      base;
    logic [3:0][VALUE_BITS-1:0] multiple;
    logic [VALUE_BITS-1:0]      column_term;
    logic [VALUE_BITS-1:0]      value;

    assign pick = row_pick[p];

    always_comb begin
      base = '0;
      multiple = '0;
      for (int k = 0; k < PLANES; k++) begin
        base = base | ({VALUE_BITS{pick[k]}} & row_base[k][ROW]);
        multiple = multiple | ({4 * VALUE_BITS{pick[k]}} & row_multiple[k]);
      end
    end

    always_comb begin
      case (COLUMN)
        1: column_term = multiple[0];
        2: column_term = multiple[0] << 1;
        3: column_term = multiple[1];
        4: column_term = multiple[0] << 2;
        5: column_term = multiple[2];
        6: column_term = multiple[1] << 1;
        7: column_term = multiple[3];
        default: column_term = '0;
      endcase
      value = base + column_term;
    end

    assign plane_beat[DEPTH_BITS*p +: DEPTH_BITS] = value[VALUE_BITS-1:2];
  end

  // PIXEL REGISTER
  // The pixel sums are registered before the landing and skid muxes, so a
  // plane beat lands two cycles after its launch.
  logic [BEAT_BITS-1:0] pixel_data;
  logic [1:0]           pixel_beat;
  logic                 pixel_clk;

  clock_gate u_pixel_gate (
    .clk(clk),
    .enable(plane_landing),
    .scan_en(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= plane_beat;
    pixel_beat <= row_beat;
  end

  // RAW GEARBOX
  logic                 raw_landing;
  logic                 raw_landing_output;     // the landing beat completes an output beat
  logic [2:0]           raw_landing_step;
  logic [255:0]         raw_hold;
  logic [BEAT_BITS-1:0] raw_beat;
  logic [1:0]           raw_beat_index;
  logic                 hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      raw_landing <= 1'b0;
      raw_landing_output <= 1'b0;
      plane_landing <= 1'b0;
      plane_ready <= 1'b0;
    end else begin
      raw_landing <= raw_read;
      raw_landing_output <= raw_read & raw_output_step;
      plane_landing <= emit_launch;
      plane_ready <= plane_landing;
    end
  end

  always_ff @(posedge clk) begin
    raw_landing_step <= emit_step;
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(raw_landing & ((raw_landing_step == 3'd0) | (raw_landing_step == 3'd1)
                         | (raw_landing_step == 3'd3) | (raw_landing_step == 3'd4))),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    case (raw_landing_step)
      3'd0: raw_hold <= captured_low;
      3'd1: raw_hold[127:0] <= captured_high[255:128];
      3'd3: raw_hold <= fill_read_data;
      default: raw_hold[127:0] <= fill_read_data[255:128];
    endcase
  end

  always_comb begin
    case (raw_landing_step)
      3'd1: raw_beat = {captured_high[127:0], raw_hold};
      3'd4: raw_beat = {fill_read_data[127:0], raw_hold};
      default: raw_beat = {fill_read_data, raw_hold[127:0]};
    endcase
    case (raw_landing_step)
      3'd1: raw_beat_index = 2'd0;
      3'd2: raw_beat_index = 2'd1;
      3'd4: raw_beat_index = 2'd2;
      default: raw_beat_index = 2'd3;
    endcase
  end

  // OUTPUT REGISTER AND SKID
  // Four beats of storage cover the three cycles from a launch to its
  // landing, so launches never wait on dc_fill_ready.
  localparam int SKID_DEPTH = OUTPUT_SLOTS - 1;

  logic [BEAT_BITS-1:0] landing_data;
  logic [1:0]           landing_beat;
  logic [BEAT_BITS+1:0] skid [SKID_DEPTH];
  logic [1:0]           skid_write_pointer;
  logic [1:0]           skid_read_pointer;
  logic [1:0]           skid_count;
  logic                 output_accept;
  logic                 output_load;
  logic                 skid_push;
  logic                 skid_pop;

  function automatic logic [1:0] skid_next(input logic [1:0] pointer);
    skid_next = (pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign landing_valid = plane_ready | raw_landing_output;
  assign landing_data = plane_ready ? pixel_data : raw_beat;
  assign landing_beat = plane_ready ? pixel_beat : raw_beat_index;
  assign output_count = 3'(dc_fill_valid) + 3'(skid_count);

  assign output_accept = dc_fill_valid & dc_fill_ready;
  assign output_load = (~dc_fill_valid | output_accept) & ((skid_count != '0) | landing_valid);
  assign skid_pop = output_load & (skid_count != '0);
  assign skid_push = landing_valid & ~(output_load & (skid_count == '0));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dc_fill_valid <= 1'b0;
      skid_write_pointer <= '0;
      skid_read_pointer <= '0;
      skid_count <= '0;
    end else begin
      if (output_load) begin
        dc_fill_valid <= 1'b1;
      end else if (output_accept) begin
        dc_fill_valid <= 1'b0;
      end
      if (skid_push) begin
        skid_write_pointer <= skid_next(skid_write_pointer);
      end
      if (skid_pop) begin
        skid_read_pointer <= skid_next(skid_read_pointer);
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                 entry_clk;
    logic [BEAT_BITS+1:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(skid_push & (skid_write_pointer == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {landing_beat, landing_data};
    end

    assign skid[i] = entry;
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  logic [1:0] fill_beat;

  always_ff @(posedge output_clk) begin
    if (skid_count != '0) begin
      {fill_beat, dc_fill_data} <= skid[skid_read_pointer];
    end else begin
      {fill_beat, dc_fill_data} <= {landing_beat, landing_data};
    end
  end

  // The beat index has no reset, so it is held at zero with the valid bit to
  // keep the port known from the first cycle after reset.
  assign dc_fill_beat = fill_beat & {2{dc_fill_valid}};

  // IDLE
  assign idle = ~next_valid & ~fetch_valid & ~emit_valid & ~raw_landing & ~plane_landing & ~plane_ready & ~dc_fill_valid & (skid_count == '0);

endmodule
