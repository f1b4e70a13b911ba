// Direct-mapped cache of the per-tile metadata codes, with the update queue, line misses and flushes.
module meta_cache
  import dtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // UPDATE QUEUE
  input  logic                         update_valid,
  output logic                         update_ready,
  input  logic                         update_is_token,
  input  logic [1:0]                   update_token_type,
  input  logic [63:0]                  update_token_payload,
  input  logic [TILE_BITS-1:0]         update_tile,
  input  logic [3:0]                   update_code,
  output logic                         update_applied,
  output logic [CONFIG_COUNT_BITS-1:0] applied_count,
  input  logic                         unlooked_valid,
  input  logic [CONFIG_COUNT_BITS-1:0] unlooked_count,

  // LOOKUP
  input  logic                         lookup_valid,
  output logic                         lookup_ready,
  input  logic [TILE_BITS-1:0]         lookup_tile,
  output logic                         lookup_done,
  output logic [3:0]                   lookup_code,
  output logic [ADDR_BITS-1:0]         lookup_data_base,
  output logic [DEPTH_BITS-1:0]        lookup_clear_value,

  // LINE PORT
  output logic                         mx_meta_read_valid,
  input  logic                         mx_meta_read_ready,
  output logic [31:0]                  mx_meta_read_addr,
  input  logic                         mx_meta_return_valid,
  output logic                         mx_meta_return_ready,
  input  logic [63:0]                  mx_meta_return_data,
  output logic                         mx_meta_write_valid,
  input  logic                         mx_meta_write_ready,
  output logic [31:0]                  mx_meta_write_addr,
  output logic [63:0]                  mx_meta_write_data,

  output logic                         sweep_done,
  output logic                         idle
);

  // UPDATE QUEUE
  // An entry holds a tile update ({code, tile}) or a token, whose payload is
  // packed to the bits that the cache keeps.
  localparam int QUEUE_DEPTH = 16;
  localparam int DATA_BITS = 55;
  localparam int ENTRY_BITS = DATA_BITS + 3;

  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic [3:0]            queue_write_pointer;
  logic [3:0]            queue_read_pointer;
  logic [4:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  logic [DATA_BITS-1:0]  push_data;

  assign update_ready = queue_count < 5'(QUEUE_DEPTH);
  assign queue_push = update_valid & update_ready;

  always_comb begin
    if (!update_is_token) begin
      push_data = {31'd0, update_code, update_tile};
    end else if (update_token_type == CONFIG_SURFACE_BASE) begin
      push_data = {update_token_payload[63:35], update_token_payload[31:6]};
    end else begin
      push_data = {31'd0, update_token_payload[23:0]};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_push & (queue_write_pointer == 4'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {update_is_token, update_token_type, push_data};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 4'(queue_push);
      queue_read_pointer <= queue_read_pointer + 4'(queue_pop);
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // QUEUE HEAD
  logic [ENTRY_BITS-1:0]  head;
  logic                   head_valid;
  logic                   head_is_token;
  logic [1:0]             head_type;
  logic [DATA_BITS-1:0]   head_data;
  logic [TILE_BITS-1:0]   head_tile;
  logic [3:0]             head_code;
  logic                   head_update;
  logic                   head_token;

  assign head = queue[queue_read_pointer];
  assign head_valid = queue_count != '0;
  assign head_is_token = head[ENTRY_BITS-1];
  assign head_type = head[ENTRY_BITS-2 -: 2];
  assign head_data = head[DATA_BITS-1:0];
  assign head_tile = head_data[TILE_BITS-1:0];
  assign head_code = head_data[TILE_BITS+3:TILE_BITS];
  assign head_update = head_valid & ~head_is_token;
  assign head_token = head_valid & head_is_token;

  // ENGINE STATE
  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    CHECK,
    MISS_WRITE,
    MISS_READ,
    MISS_RETURN,
    INSTALL,
    FLUSH_READ,
    FLUSH_CHECK,
    FLUSH_DONE
  } state_t;

  state_t state;
  logic [7:0] sweep_index;
  logic       update_turn;          // an update was passed over by a lookup
  logic       op_lookup;
  logic [TILE_BITS-1:0] op_tile;

  // CONFIGURATION
  logic [25:0]           data_base;     // bits 31:6
  logic [28:0]           meta_base;     // bits 31:3
  logic [12:0]           meta_base_high_next;   // meta_base[28:16] + 1
  logic [DEPTH_BITS-1:0] clear_value;

  // LINE PORT REGISTERS
  logic        meta_write_valid;
  logic [31:0] meta_write_addr;
  logic [63:0] meta_write_data;
  logic        meta_read_valid;
  logic [31:0] meta_read_addr;
  logic        meta_return_ready;
  logic [63:0] line;

  // OPERATION SELECT
  // Lookups win over a waiting update once, then the update goes, so a stream
  // of fills cannot hold back the eviction side.
  logic start_lookup;
  logic start_update;
  logic start_token;
  logic token_blocked;
  logic token_flush;

  assign lookup_ready = (state == IDLE) & ~(head_update & update_turn);
  assign start_lookup = lookup_valid & lookup_ready;
  assign start_update = (state == IDLE) & head_update & ~start_lookup;
  assign token_blocked = unlooked_valid & (unlooked_count == applied_count);
  assign start_token = (state == IDLE) & head_token & ~token_blocked & ~start_lookup;
  assign token_flush = (head_type == CONFIG_SURFACE_BASE) | (head_type == CONFIG_CLEAR_VALUE);

  // RAMS
  logic [7:0]  ram_address;
  logic        code_enable;
  logic        code_write;
  logic [63:0] code_write_data;
  logic [63:0] code_read_data;
  logic        tag_enable;
  logic        tag_write;
  logic [31:0] tag_write_data;
  logic [31:0] tag_read_data;

  logic [7:0]  read_tag;
  logic        read_valid;
  logic        read_dirty;
  logic        hit;
  logic [63:0] merge_source;
  logic [63:0] merged_line;

  assign read_tag = tag_read_data[7:0];
  assign read_valid = tag_read_data[8];
  assign read_dirty = tag_read_data[9];
  assign hit = read_valid & (read_tag == op_tile[19:12]);

  assign merge_source = (state == INSTALL) ? line : code_read_data;

  // One mux per nibble: Yosys dropped the variable part-select write of the
  // code into the line, so the update never reached the RAM in netlists.
  for (genvar nibble = 0; nibble < 16; nibble++) begin : g_merge
    assign merged_line[4*nibble +: 4] = (op_tile[3:0] == 4'(nibble)) ? head_code : merge_source[4*nibble +: 4];
  end

  always_comb begin
    ram_address = op_tile[11:4];
    code_enable = 1'b0;
    code_write = 1'b0;
    code_write_data = merged_line;
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_write_data = '0;

    case (state)
      SWEEP: begin
        ram_address = sweep_index;
        tag_enable = 1'b1;
        tag_write = 1'b1;
      end

      IDLE: begin
        if (start_lookup) begin
          ram_address = lookup_tile[11:4];
          code_enable = 1'b1;
          tag_enable = 1'b1;
        end else if (start_update) begin
          ram_address = head_tile[11:4];
          code_enable = 1'b1;
          tag_enable = 1'b1;
        end
      end

      CHECK: begin
        if (!op_lookup && hit) begin
          code_enable = 1'b1;
          code_write = 1'b1;
          tag_enable = 1'b1;
          tag_write = 1'b1;
          tag_write_data = {22'd0, 1'b1, 1'b1, op_tile[19:12]};
        end
      end

      INSTALL: begin
        code_enable = 1'b1;
        code_write = 1'b1;
        if (op_lookup) begin
          code_write_data = line;
        end
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_write_data = {22'd0, ~op_lookup, 1'b1, op_tile[19:12]};
      end

      FLUSH_READ: begin
        ram_address = sweep_index;
        code_enable = ~meta_write_valid;
        tag_enable = ~meta_write_valid;
      end

      FLUSH_CHECK: begin
        ram_address = sweep_index;
        tag_enable = read_valid;
        tag_write = read_valid;
      end

      default: begin
      end
    endcase
  end

  sram_256x64 u_code_ram (
    .clk(clk),
    .enable(code_enable),
    .write(code_write),
    .address(ram_address),
    .write_data(code_write_data),
    .read_data(code_read_data)
  );

  sram_256x32 u_tag_ram (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(ram_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  // ENGINE
  logic write_load;
  logic read_load;
  logic config_apply;
  logic lookup_finish;
  logic update_finish;

  assign write_load = ((state == CHECK) & ~hit & read_valid & read_dirty)
                    | ((state == FLUSH_CHECK) & read_valid & read_dirty);
  assign read_load = (state == MISS_WRITE) & ~meta_write_valid;
  assign config_apply = (state == FLUSH_DONE) & ~meta_write_valid;
  assign lookup_finish = op_lookup & (((state == CHECK) & hit) | (state == INSTALL));
  assign update_finish = ~op_lookup & (((state == CHECK) & hit) | (state == INSTALL));
  assign queue_pop = update_finish | (start_token & ~token_flush) | config_apply;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= SWEEP;
      sweep_index <= '0;
      sweep_done <= 1'b0;
      update_turn <= 1'b0;
      applied_count <= '0;
      lookup_done <= 1'b0;
      update_applied <= 1'b0;
      meta_write_valid <= 1'b0;
      meta_read_valid <= 1'b0;
      meta_return_ready <= 1'b0;
    end else begin
      lookup_done <= lookup_finish;
      update_applied <= update_finish;

      if (start_lookup & head_update) begin
        update_turn <= 1'b1;
      end else if (start_update) begin
        update_turn <= 1'b0;
      end

      if (write_load) begin
        meta_write_valid <= 1'b1;
      end else if (mx_meta_write_ready) begin
        meta_write_valid <= 1'b0;
      end

      if (read_load) begin
        meta_read_valid <= 1'b1;
      end else if (mx_meta_read_ready) begin
        meta_read_valid <= 1'b0;
      end

      if ((start_token & ~token_flush) | config_apply) begin
        applied_count <= applied_count + 1'b1;
      end

      case (state)
        SWEEP: begin
          sweep_index <= sweep_index + 1'b1;
          if (sweep_index == 8'hFF) begin
            sweep_done <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start_lookup | start_update) begin
            state <= CHECK;
          end else if (start_token & token_flush) begin
            sweep_index <= '0;
            state <= FLUSH_READ;
          end
        end

        CHECK: begin
          if (hit) begin
            state <= IDLE;
          end else begin
            state <= MISS_WRITE;
          end
        end

        MISS_WRITE: begin
          if (!meta_write_valid) begin
            state <= MISS_READ;
          end
        end

        MISS_READ: begin
          if (meta_read_valid & mx_meta_read_ready) begin
            meta_return_ready <= 1'b1;
            state <= MISS_RETURN;
          end
        end

        MISS_RETURN: begin
          if (mx_meta_return_valid & meta_return_ready) begin
            meta_return_ready <= 1'b0;
            state <= INSTALL;
          end
        end

        INSTALL: begin
          state <= IDLE;
        end

        FLUSH_READ: begin
          if (!meta_write_valid) begin
            state <= FLUSH_CHECK;
          end
        end

        FLUSH_CHECK: begin
          sweep_index <= sweep_index + 1'b1;
          if (sweep_index == 8'hFF) begin
            state <= FLUSH_DONE;
          end else begin
            state <= FLUSH_READ;
          end
        end

        FLUSH_DONE: begin
          if (!meta_write_valid) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OPERATION REGISTERS
  logic op_clk;

  clock_gate u_op_gate (
    .clk(clk),
    .enable(start_lookup | start_update),
    .scan_en(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_lookup <= start_lookup;
    op_tile <= start_lookup ? lookup_tile : head_tile;
  end

  // LINE REGISTERS
  logic [7:0]  victim_index;
  logic [28:0] victim_line;
  logic [28:0] miss_line;
  logic        line_clk;
  logic        write_clk;
  logic        read_clk;

  assign victim_index = (state == FLUSH_CHECK) ? sweep_index : op_tile[11:4];
  // The line offset is 16 bits wide, so only the low 16 bits of the base are
  // added after the tag read. The high bits take the carry by a select
  // between meta_base and the copy plus one that is kept with it.
  logic [16:0] victim_low;
  logic [16:0] miss_low;

  assign victim_low = {1'b0, meta_base[15:0]} + {1'b0, read_tag, victim_index};
  assign miss_low = {1'b0, meta_base[15:0]} + {1'b0, op_tile[19:4]};
  assign victim_line = {victim_low[16] ? meta_base_high_next : meta_base[28:16], victim_low[15:0]};
  assign miss_line = {miss_low[16] ? meta_base_high_next : meta_base[28:16], miss_low[15:0]};

  clock_gate u_line_gate (
    .clk(clk),
    .enable(mx_meta_return_valid & meta_return_ready),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= mx_meta_return_data;
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    meta_write_addr <= {victim_line, 3'b000};
    meta_write_data <= code_read_data;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    meta_read_addr <= {miss_line, 3'b000};
  end

  assign mx_meta_write_valid = meta_write_valid;
  assign mx_meta_write_addr = meta_write_addr;
  assign mx_meta_write_data = meta_write_data;
  assign mx_meta_read_valid = meta_read_valid;
  assign mx_meta_read_addr = meta_read_addr;
  assign mx_meta_return_ready = meta_return_ready;

  // LOOKUP RESULT
  logic        code_clk;
  logic [63:0] code_source;

  assign code_source = (state == INSTALL) ? line : code_read_data;

  clock_gate u_code_gate (
    .clk(clk),
    .enable(lookup_finish),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    lookup_code <= code_source[{op_tile[3:0], 2'b00} +: 4];
  end

  // The configuration cannot change between a lookup's start and its result,
  // because tokens are applied only by the idle engine.
  assign lookup_data_base = {data_base, 6'd0};
  assign lookup_clear_value = clear_value;

  // CONFIGURATION REGISTERS
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_apply | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_sync_n) begin
      data_base <= '0;
      meta_base <= '0;
      meta_base_high_next <= 13'd1;
      clear_value <= '0;
    end else if (head_type == CONFIG_SURFACE_BASE) begin
      data_base <= head_data[25:0];
      meta_base <= head_data[54:26];
      meta_base_high_next <= head_data[54:42] + 13'd1;
    end else begin
      clear_value <= head_data[DEPTH_BITS-1:0];
    end
  end

  // IDLE
  assign idle = (state == IDLE) & (queue_count == '0) & ~meta_write_valid & ~lookup_done & ~update_applied;

endmodule
