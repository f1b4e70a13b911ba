// Plane trial engine that fits up to three planes to each evicted tile.
module plane_fit
  import dtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // TILE QUEUE
  input  logic                         tile_valid,
  output logic                         tile_ready,
  input  logic                         tile_is_token,
  input  logic [5:0]                   tile_slot,
  input  logic [TILE_BITS-1:0]         tile_number,
  input  logic [CONFIG_COUNT_BITS-1:0] tile_count,
  input  logic [1:0]                   tile_token_type,
  input  logic [63:0]                  tile_token_payload,

  // STAGING READ
  output logic                         fit_read_valid,
  output logic [7:0]                   fit_read_address,
  input  logic                         fit_read_grant,
  input  logic [BEAT_BITS-1:0]         stage_read_data,

  // SLOT RELEASE
  output logic                         fit_slot_free_valid,
  output logic [5:0]                   fit_slot_free,

  // RESULT
  output logic                         result_valid,
  input  logic                         result_ready,
  output logic                         result_is_token,
  output logic [1:0]                   result_token_type,
  output logic [63:0]                  result_token_payload,
  output logic [5:0]                   result_slot,
  output logic [TILE_BITS-1:0]         result_tile,
  output logic [CONFIG_COUNT_BITS-1:0] result_count,
  output logic [3:0]                   result_code,
  output logic [511:0]                 result_sector,

  // STATUS
  output logic                         idle
);

  // SIZES
  localparam int SECTIONS = PIXELS / LANES;
  localparam int SECTION_BITS = (SECTIONS > 1) ? $clog2(SECTIONS) : 1;
  localparam int LAST_STEP = 2 + SECTIONS;
  localparam int STEP_BITS = $clog2(LAST_STEP + 1);
  localparam int TERMS = 6;
  localparam int COLUMN_BITS = 28;
  localparam int PLANE_BITS = SUM_BITS + 2 * GRADIENT_BITS;
  localparam int SECTOR_USED_BITS = 2 * PIXELS + 3 * PLANE_BITS;

  // ANCHOR PLAN
  // The sum of the plane at column 0 of row r is c0*d0 + cx*dx + cy*dy + 2,
  // where dx and dy are the span pixels. For rows 0 and 7 every coefficient
  // lies in -10..10, so it is two signed powers of two at most, and each edge
  // sum is six shifted copies and a constant.
  typedef struct packed {
    logic [TERMS-1:0][3:0] shift;     // one-hot, all zero when the term is unused
    logic [TERMS-1:0]      negate;
    logic [3:0]            constant;  // 2 plus one for each negated term
    logic                  flip_x;    // x span pixel is to the left
    logic                  flip_y;    // y span pixel is above
  } plan_t;

  function automatic plan_t anchor_plan(int p, int row);
    plan_t plan;
    int x0;
    int y0;
    int x_weight;
    int y_weight;
    int value;
    int used;
    int digit;
    int coefficient [3];

    plan = '0;
    x0 = p % 8;
    y0 = p / 8;
    x_weight = (x0 < 4) ? -x0 : x0;
    y_weight = (y0 < 4) ? row - y0 : y0 - row;
    coefficient[0] = 4 - x_weight - y_weight;
    coefficient[1] = x_weight;
    coefficient[2] = y_weight;
    plan.constant = 4'd2;

    // Non-adjacent form, four digits
    for (int operand = 0; operand < 3; operand++) begin
      value = coefficient[operand];
      used = 0;
      for (int position = 0; position < 4; position++) begin
        if ((value & 1) != 0) begin
          digit = 2 - (value & 3);
          plan.shift[2 * operand + used][position] = 1'b1;
          if (digit < 0) begin
            plan.negate[2 * operand + used] = 1'b1;
            plan.constant = plan.constant + 4'd1;
          end
          used = used + 1;
          value = value - digit;
        end
        value = value / 2;
      end
    end

    plan.flip_x = (x0 >= 4);
    plan.flip_y = (y0 >= 4);
    return plan;
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b, logic [SUM_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // CONTROL STATE
  logic                    head_valid;
  logic                    head_loading;       // staging reads of the head tile have begun
  logic                    head_copied;        // the head tile is in the tile register
  logic                    load_active;
  logic [1:0]              load_beat;
  logic                    capture_valid;
  logic [1:0]              capture_beat;
  logic [2:0]              beats_loaded;
  logic                    trial_valid;
  logic [STEP_BITS-1:0]    trial_step;
  logic [1:0]              trial_passes;
  logic                    compression_enable;

  // HEAD ITEM
  logic                         head_is_token;
  logic [5:0]                   head_slot;
  logic [TILE_BITS-1:0]         head_tile;
  logic [CONFIG_COUNT_BITS-1:0] head_count;
  logic [1:0]                   head_token_type;
  logic [63:0]                  head_token_payload;

  // TILE REGISTER
  logic [BEAT_BITS-1:0]  tile_beat [4];
  logic [DEPTH_BITS-1:0] pixel [PIXELS];

  // TRIAL ITEM
  logic [5:0]                   trial_slot;
  logic [TILE_BITS-1:0]         trial_tile;
  logic [CONFIG_COUNT_BITS-1:0] trial_count;
  logic [PIXELS-1:0]            mask;
  logic [2*PIXELS-1:0]          selector;

  // ANCHOR REGISTERS
  logic [DEPTH_BITS-1:0] anchor_depth;
  logic [DEPTH_BITS-1:0] span_x_depth;
  logic [DEPTH_BITS-1:0] span_y_depth;
  plan_t                 plan [2];          // rows 0 and 7

  // PLANE REGISTERS
  logic [SUM_BITS-1:0]      plane_base0 [3];
  logic [GRADIENT_BITS-1:0] plane_gx [3];
  logic [GRADIENT_BITS-1:0] plane_gy [3];

  // BROADCAST REGISTERS
  logic [SUM_BITS-1:0]    row_base [8];
  logic [COLUMN_BITS-1:0] column_odd [4];   // 1, 3, 5 and 7 times gx

  logic [DEPTH_BITS-1:0] clear_value;

  // HANDSHAKE TERMS
  logic                    head_bypass;
  logic                    head_accept;
  logic                    head_forward;
  logic                    head_leave;
  logic                    trial_take;
  logic                    trial_finish;
  logic                    trial_done;
  logic                    result_free;
  logic                    result_load;
  logic                    tile_copy;
  logic                    load_start;
  logic                    read_granted;
  logic                    search_now;
  logic                    plane_now;
  logic                    spread_now;
  logic                    test_now;
  logic [SECTION_BITS-1:0] test_section;
  logic                    mask_full;

  assign head_bypass = head_is_token | ~compression_enable;
  assign result_free = ~result_valid | result_ready;
  assign head_forward = head_valid & head_bypass & ~trial_valid & result_free;
  assign trial_take = head_valid & ~head_bypass & head_copied & ~trial_valid;
  assign head_leave = head_forward | trial_take;

  // Ready leaves out the forward path to keep result_ready off the tile queue.
  assign tile_ready = ~head_valid | trial_take;
  assign head_accept = tile_valid & tile_ready;

  assign mask_full = &mask;
  assign trial_finish = trial_valid & (trial_step == '0) & ((trial_passes == 2'd3) | ((trial_passes != 2'd0) & mask_full));
  assign trial_done = trial_finish & result_free;
  assign result_load = head_forward | trial_done;

  // STEP DECODE
  // Steps 0 to 2 are the first three cycles of a pass, and every step from 3
  // on tests one section of LANES pixels.
  assign search_now = trial_take | (trial_valid & (trial_step == '0));
  assign plane_now = trial_valid & (trial_step == STEP_BITS'(1));
  assign spread_now = trial_valid & (trial_step == STEP_BITS'(2));
  assign test_now = trial_valid & (trial_step >= STEP_BITS'(3));
  assign test_section = SECTION_BITS'(trial_step - STEP_BITS'(3));

  // HEAD CONTROL
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      head_loading <= 1'b0;
      head_copied <= 1'b0;
    end else begin
      head_valid <= head_accept | (head_valid & ~head_leave);
      if (head_leave | ~head_valid) begin
        head_loading <= 1'b0;
        head_copied <= 1'b0;
      end else begin
        if (load_start) begin
          head_loading <= 1'b1;
        end
        if (tile_copy) begin
          head_copied <= 1'b1;
        end
      end
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_accept),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_is_token <= tile_is_token;
    head_slot <= tile_slot;
    head_tile <= tile_number;
    head_count <= tile_count;
    head_token_type <= tile_token_type;
    head_token_payload <= tile_token_payload;
  end

  // CONFIGURATION FROM TOKENS
  logic clear_load;
  logic clear_enable;
  logic clear_clk;

  assign clear_load = head_forward & head_is_token & (head_token_type == CONFIG_CLEAR_VALUE);
  assign clear_enable = clear_load | ~rst_sync_n;

  clock_gate u_clear_gate (
    .clk(clk),
    .enable(clear_enable),
    .scan_en(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_sync_n) begin
      clear_value <= '0;
    end else begin
      clear_value <= head_token_payload[DEPTH_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      compression_enable <= 1'b1;
    end else if (head_forward & head_is_token & (head_token_type == CONFIG_ENABLE)) begin
      compression_enable <= head_token_payload[0];
    end
  end

  // STAGING LOAD
  // The head tile is read into the load register while the trial tile is
  // tested, and moves to the tile register once that trial has finished.
  assign load_start = head_valid & ~head_bypass & ~head_loading & ~load_active & ~capture_valid;
  assign tile_copy = head_valid & head_loading & ~head_copied & (beats_loaded == 3'd4) & (~trial_valid | trial_finish);

  logic [5:0] load_slot;
  logic       load_slot_clk;

  clock_gate u_load_slot_gate (
    .clk(clk),
    .enable(load_start),
    .scan_en(scan_en),
    .gated_clk(load_slot_clk)
  );

  always_ff @(posedge load_slot_clk) begin
    load_slot <= head_slot;
  end

  assign fit_read_valid = load_start | load_active;
  assign fit_read_address = {load_start ? head_slot : load_slot, load_beat};
  assign read_granted = fit_read_valid & fit_read_grant;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_active <= 1'b0;
      load_beat <= 2'd0;
      capture_valid <= 1'b0;
      beats_loaded <= 3'd0;
    end else begin
      load_active <= (load_active | load_start) & ~(read_granted & (load_beat == 2'd3));
      if (read_granted) begin
        load_beat <= load_beat + 2'd1;
      end
      capture_valid <= read_granted;
      if (load_start) begin
        beats_loaded <= 3'd0;
      end else if (capture_valid) begin
        beats_loaded <= beats_loaded + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_beat <= load_beat;
  end

  // Read data is defined only in the cycle after a grant, so each beat is
  // captured from that cycle alone.
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic                 load_clk;
    logic                 tile_clk;
    logic [BEAT_BITS-1:0] load_data;
    logic [BEAT_BITS-1:0] tile_data;

    clock_gate u_load_gate (
      .clk(clk),
      .enable(capture_valid & (capture_beat == 2'(b))),
      .scan_en(scan_en),
      .gated_clk(load_clk)
    );

    clock_gate u_tile_gate (
      .clk(clk),
      .enable(tile_copy),
      .scan_en(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge load_clk) begin
      load_data <= stage_read_data;
    end

    always_ff @(posedge tile_clk) begin
      tile_data <= load_data;
    end

    assign tile_beat[b] = tile_data;
  end

  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    assign pixel[p] = tile_beat[p / 16][DEPTH_BITS * (p % 16) +: DEPTH_BITS];
  end

  // TRIAL CONTROL
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      trial_valid <= 1'b0;
      trial_step <= '0;
      trial_passes <= 2'd0;
    end else if (trial_take) begin
      trial_valid <= 1'b1;
      trial_step <= STEP_BITS'(1);
      trial_passes <= 2'd0;
    end else if (trial_valid) begin
      if (trial_step == '0) begin
        if (trial_done) begin
          trial_valid <= 1'b0;
        end else if (!trial_finish) begin
          trial_step <= STEP_BITS'(1);
        end
      end else if (trial_step < STEP_BITS'(3)) begin
        trial_step <= trial_step + STEP_BITS'(1);
      end else if (trial_step == STEP_BITS'(LAST_STEP)) begin
        trial_step <= '0;
        trial_passes <= trial_passes + 2'd1;
      end else begin
        trial_step <= trial_step + STEP_BITS'(1);
      end
    end
  end

  logic trial_clk;

  clock_gate u_trial_gate (
    .clk(clk),
    .enable(trial_take),
    .scan_en(scan_en),
    .gated_clk(trial_clk)
  );

  always_ff @(posedge trial_clk) begin
    trial_slot <= head_slot;
    trial_tile <= head_tile;
    trial_count <= head_count;
  end

  // CYCLE 1: ANCHOR SEARCH AND SELECT
  // The search runs in groups of eight pixels. Each group picks its own first
  // open pixel while the group prefix is formed, and every OR is a balanced
  // tree so that synthesis cannot fold the selection into a chain.
  localparam int GROUPS = PIXELS / 8;

  typedef struct packed {
    logic [DEPTH_BITS-1:0] depth;
    logic [DEPTH_BITS-1:0] span_x;
    logic [DEPTH_BITS-1:0] span_y;
    plan_t                 plan_top;
    plan_t                 plan_bottom;
  } pick_t;

  function automatic pick_t merge_eight(pick_t value [8]);
    pick_t level_1 [4];
    pick_t level_2 [2];

    for (int i = 0; i < 4; i++) begin
      level_1[i] = value[2 * i] | value[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      level_2[i] = level_1[2 * i] | level_1[2 * i + 1];
    end
    return level_2[0] | level_2[1];
  endfunction

  logic [PIXELS-1:0] covered;
  logic [PIXELS-1:0] local_first;     // first open pixel of its group
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0] group_first;     // first group with an open pixel
  pick_t             group_pick [GROUPS];
  pick_t             chosen [GROUPS];
  pick_t             found;

  // A tile being taken starts from an empty mask.
  assign covered = trial_valid ? mask : '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pick_t candidate [8];

    assign group_full[g] = &covered[8 * g +: 8];

    for (genvar i = 0; i < 8; i++) begin : g_member
      localparam int P = 8 * g + i;
      localparam int X_SPAN = (P % 8 < 4) ? P + 4 : P - 4;
      localparam int Y_SPAN = (P / 8 < 4) ? P + 32 : P - 32;
      localparam plan_t PLAN_TOP = anchor_plan(P, 0);
      localparam plan_t PLAN_BOTTOM = anchor_plan(P, 7);

      if (i == 0) begin : g_lead
        assign local_first[P] = ~covered[P];
      end else begin : g_rest
        assign local_first[P] = ~covered[P] & (&covered[8 * g +: i]);
      end

      assign candidate[i] = local_first[P] ? {pixel[P], pixel[X_SPAN], pixel[Y_SPAN], PLAN_TOP, PLAN_BOTTOM} : '0;
    end

    assign group_pick[g] = merge_eight(candidate);

    if (g == 0) begin : g_lead
      assign group_first[g] = ~group_full[g];
    end else begin : g_rest
      assign group_first[g] = ~group_full[g] & (&group_full[g-1:0]);
    end

    assign chosen[g] = group_first[g] ? group_pick[g] : '0;
  end

  assign found = merge_eight(chosen);

  logic search_clk;

  clock_gate u_search_gate (
    .clk(clk),
    .enable(search_now),
    .scan_en(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    anchor_depth <= found.depth;
    span_x_depth <= found.span_x;
    span_y_depth <= found.span_y;
    plan[0] <= found.plan_top;
    plan[1] <= found.plan_bottom;
  end

  // CYCLE 2: GRADIENTS AND EDGE SUMS
  logic [DEPTH_BITS-1:0]    term_source [3];
  logic [SUM_BITS-1:0]      new_edge [2];     // base0 and base0 + 7*gy
  logic [DEPTH_BITS-1:0]    gx_minuend;
  logic [DEPTH_BITS-1:0]    gx_subtrahend;
  logic [DEPTH_BITS-1:0]    gy_minuend;
  logic [DEPTH_BITS-1:0]    gy_subtrahend;
  logic [GRADIENT_BITS-1:0] new_gx;
  logic [GRADIENT_BITS-1:0] new_gy;

  assign term_source[0] = anchor_depth;
  assign term_source[1] = span_x_depth;
  assign term_source[2] = span_y_depth;

  for (genvar e = 0; e < 2; e++) begin : g_edge
    logic [SUM_BITS-1:0]   term [TERMS+1];
    logic [2*SUM_BITS-1:0] level_1a;
    logic [2*SUM_BITS-1:0] level_1b;
    logic [2*SUM_BITS-1:0] level_2;
    logic [2*SUM_BITS-1:0] level_3;
    logic [2*SUM_BITS-1:0] level_4;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      logic [SUM_BITS-1:0] source;
      logic [SUM_BITS-1:0] shifted;

      assign source = SUM_BITS'(term_source[t / 2]);

      always_comb begin
        shifted = '0;
        for (int k = 0; k < 4; k++) begin
          shifted = shifted | ({SUM_BITS{plan[e].shift[t][k]}} & (source << k));
        end
      end

      assign term[t] = plan[e].negate[t] ? ~shifted : shifted;
    end

    assign term[TERMS] = SUM_BITS'(plan[e].constant);

    // Seven operands in four levels of 3:2 compressors
    assign level_1a = compress(term[0], term[1], term[2]);
    assign level_1b = compress(term[3], term[4], term[5]);
    assign level_2 = compress(level_1a[SUM_BITS-1:0], level_1a[2*SUM_BITS-1:SUM_BITS], term[TERMS]);
    assign level_3 = compress(level_2[SUM_BITS-1:0], level_2[2*SUM_BITS-1:SUM_BITS], level_1b[SUM_BITS-1:0]);
    assign level_4 = compress(level_3[SUM_BITS-1:0], level_3[2*SUM_BITS-1:SUM_BITS], level_1b[2*SUM_BITS-1:SUM_BITS]);

    plane_fit_adder #(.WIDTH(SUM_BITS)) u_edge_add (
      .a(level_4[SUM_BITS-1:0]),
      .b(level_4[2*SUM_BITS-1:SUM_BITS]),
      .carry_in(1'b0),
      .sum(new_edge[e])
    );
  end

  assign gx_minuend = plan[0].flip_x ? anchor_depth : span_x_depth;
  assign gx_subtrahend = plan[0].flip_x ? span_x_depth : anchor_depth;
  assign gy_minuend = plan[0].flip_y ? anchor_depth : span_y_depth;
  assign gy_subtrahend = plan[0].flip_y ? span_y_depth : anchor_depth;

  plane_fit_adder #(.WIDTH(GRADIENT_BITS)) u_gx_subtract (
    .a({1'b0, gx_minuend}),
    .b(~{1'b0, gx_subtrahend}),
    .carry_in(1'b1),
    .sum(new_gx)
  );

  plane_fit_adder #(.WIDTH(GRADIENT_BITS)) u_gy_subtract (
    .a({1'b0, gy_minuend}),
    .b(~{1'b0, gy_subtrahend}),
    .carry_in(1'b1),
    .sum(new_gy)
  );

  logic                     current_clk;
  logic [SUM_BITS-1:0]      current_base0;
  logic [SUM_BITS-1:0]      current_base7;
  logic [GRADIENT_BITS-1:0] current_gx;
  logic [GRADIENT_BITS-1:0] current_gy;

  clock_gate u_current_gate (
    .clk(clk),
    .enable(plane_now),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_base0 <= new_edge[0];
    current_base7 <= new_edge[1];
    current_gx <= new_gx;
    current_gy <= new_gy;
  end

  // CYCLE 3: ROW BASES AND COLUMN TERMS
  logic [SUM_BITS-1:0]   wide_gx;
  logic [SUM_BITS-1:0]   wide_gy;
  logic [SUM_BITS-1:0]   row_next [8];
  logic [SUM_BITS-1:0]   column_next [4];

  assign wide_gx = {{(SUM_BITS-GRADIENT_BITS){current_gx[GRADIENT_BITS-1]}}, current_gx};
  assign wide_gy = {{(SUM_BITS-GRADIENT_BITS){current_gy[GRADIENT_BITS-1]}}, current_gy};

  // ROW AND COLUMN ADDERS
  // Rows 3, 5 and 6 count back from row 7 so that every row is a two-operand add
  localparam logic [7:0] ROW_FROM_BASE7 = 8'b0110_1000;
  localparam int ROW_SHIFT [8] = '{0, 0, 1, 2, 2, 1, 0, 0};
  localparam int COLUMN_SHIFT [4] = '{0, 1, 2, 3};

  logic [COLUMN_BITS-1:0] column_gx;

  assign column_gx = wide_gx[COLUMN_BITS-1:0];
  assign row_next[0] = current_base0;
  assign row_next[7] = current_base7;
  assign column_next[0] = wide_gx;

  for (genvar y = 1; y < 7; y++) begin : g_row
    localparam bit FROM_BASE7 = ROW_FROM_BASE7[y];

    logic [SUM_BITS-1:0] row_step;

    assign row_step = wide_gy << ROW_SHIFT[y];

    plane_fit_adder #(.WIDTH(SUM_BITS)) u_row_add (
      .a(FROM_BASE7 ? current_base7 : current_base0),
      .b(FROM_BASE7 ? ~row_step : row_step),
      .carry_in(FROM_BASE7),
      .sum(row_next[y])
    );
  end

  // 3, 5 and 7 times gx, where 7 is 8 - 1
  for (genvar i = 1; i < 4; i++) begin : g_odd
    logic [COLUMN_BITS-1:0] column_sum;

    plane_fit_adder #(.WIDTH(COLUMN_BITS)) u_column_add (
      .a(column_gx << COLUMN_SHIFT[i]),
      .b((i == 3) ? ~column_gx : column_gx),
      .carry_in(i == 3),
      .sum(column_sum)
    );

    assign column_next[i] = SUM_BITS'(column_sum);
  end

  logic spread_clk;

  clock_gate u_spread_gate (
    .clk(clk),
    .enable(spread_now),
    .scan_en(scan_en),
    .gated_clk(spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    for (int y = 0; y < 8; y++) begin
      row_base[y] <= row_next[y];
    end
    for (int i = 0; i < 4; i++) begin
      column_odd[i] <= column_next[i][COLUMN_BITS-1:0];
    end
  end

  // Plane of each pass kept for the sector
  for (genvar k = 0; k < 3; k++) begin : g_plane
    logic                     plane_clk;
    logic [SUM_BITS-1:0]      base0;
    logic [GRADIENT_BITS-1:0] gx;
    logic [GRADIENT_BITS-1:0] gy;

    clock_gate u_plane_gate (
      .clk(clk),
      .enable(spread_now & (trial_passes == 2'(k))),
      .scan_en(scan_en),
      .gated_clk(plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      base0 <= current_base0;
      gx <= current_gx;
      gy <= current_gy;
    end

    assign plane_base0[k] = base0;
    assign plane_gx[k] = gx;
    assign plane_gy[k] = gy;
  end

  // Even multiples are shifted odd ones
  logic [SUM_BITS-1:0] column_term [8];
  logic [SUM_BITS-1:0] column_wide [4];

  for (genvar i = 0; i < 4; i++) begin : g_column
    assign column_wide[i] = {{(SUM_BITS-COLUMN_BITS){column_odd[i][COLUMN_BITS-1]}}, column_odd[i]};
  end

  assign column_term[0] = '0;
  assign column_term[1] = column_wide[0];
  assign column_term[2] = column_wide[0] << 1;
  assign column_term[3] = column_wide[1];
  assign column_term[4] = column_wide[0] << 2;
  assign column_term[5] = column_wide[2];
  assign column_term[6] = column_wide[1] << 1;
  assign column_term[7] = column_wide[3];

  // CYCLE 4: LANE TESTS AND MASK UPDATE
  logic [LANES-1:0]  match;
  logic [PIXELS-1:0] covered_before;

  assign covered_before = (trial_passes == 2'd0) ? '0 : mask;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SUM_BITS-1:0]   lane_row;
    logic [SUM_BITS-1:0]   lane_column;
    logic [DEPTH_BITS-1:0] lane_depth;

    always_comb begin
      lane_row = row_base[l / 8];
      lane_column = column_term[l % 8];
      lane_depth = pixel[l];
      for (int s = 1; s < SECTIONS; s++) begin
        if (test_section == SECTION_BITS'(s)) begin
          lane_row = row_base[(s * LANES + l) / 8];
          lane_column = column_term[(s * LANES + l) % 8];
          lane_depth = pixel[s * LANES + l];
        end
      end
    end

    plane_fit_lane u_lane (
      .row_base(lane_row),
      .column_term(lane_column),
      .depth(lane_depth),
      .match(match[l])
    );
  end

  for (genvar s = 0; s < SECTIONS; s++) begin : g_section
    logic [LANES-1:0]   section_mask;
    logic [2*LANES-1:0] section_selector;
    logic               section_clk;

    clock_gate u_section_gate (
      .clk(clk),
      .enable(test_now & (test_section == SECTION_BITS'(s))),
      .scan_en(scan_en),
      .gated_clk(section_clk)
    );

    always_ff @(posedge section_clk) begin
      for (int l = 0; l < LANES; l++) begin
        section_mask[l] <= covered_before[s * LANES + l] | match[l];
        if (match[l] & ~covered_before[s * LANES + l]) begin
          section_selector[2 * l +: 2] <= trial_passes;
        end
      end
    end

    assign mask[s * LANES +: LANES] = section_mask;
    assign selector[2 * s * LANES +: 2 * LANES] = section_selector;
  end

  // RESULT
  logic                        clear_tile;
  logic [3:0]                  trial_code;
  logic [PLANE_BITS-1:0]       plane_word [3];
  logic [SECTOR_USED_BITS-1:0] trial_sector;

  assign clear_tile = (trial_passes == 2'd1) & (plane_gx[0] == '0) & (plane_gy[0] == '0)
                    & (plane_base0[0][SUM_BITS-1:2] == (SUM_BITS-2)'(clear_value));

  always_comb begin
    if (!mask_full) begin
      trial_code = CODE_RAW;
    end else if (clear_tile) begin
      trial_code = CODE_CLEAR;
    end else if (trial_passes == 2'd1) begin
      trial_code = CODE_PLANES_1;
    end else if (trial_passes == 2'd2) begin
      trial_code = CODE_PLANES_2;
    end else begin
      trial_code = CODE_PLANES_3;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_plane_word
    assign plane_word[k] = (trial_passes > 2'(k)) ? {plane_gy[k], plane_gx[k], plane_base0[k]} : '0;
  end

  assign trial_sector = {plane_word[2], plane_word[1], plane_word[0], selector};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load | (result_valid & ~result_ready);
    end
  end

  logic                        result_clk;
  logic [SECTOR_USED_BITS-1:0] result_sector_used;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_is_token <= head_forward & head_is_token;
    result_token_type <= head_token_type;
    result_token_payload <= head_token_payload;
    result_slot <= head_forward ? head_slot : trial_slot;
    result_tile <= head_forward ? head_tile : trial_tile;
    result_count <= head_forward ? head_count : trial_count;
    result_code <= head_forward ? CODE_RAW : trial_code;
    result_sector_used <= trial_sector;
  end

  assign result_sector = {{(512-SECTOR_USED_BITS){1'b0}}, result_sector_used};

  // SLOT RELEASE
  logic slot_free_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fit_slot_free_valid <= 1'b0;
    end else begin
      fit_slot_free_valid <= trial_done & (trial_code != CODE_RAW);
    end
  end

  clock_gate u_slot_free_gate (
    .clk(clk),
    .enable(trial_done),
    .scan_en(scan_en),
    .gated_clk(slot_free_clk)
  );

  always_ff @(posedge slot_free_clk) begin
    fit_slot_free <= trial_slot;
  end

  // STATUS
  assign idle = ~head_valid & ~trial_valid & ~result_valid & ~fit_slot_free_valid & ~load_active & ~capture_valid;

endmodule
