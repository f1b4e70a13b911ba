module crossbar_model
  import dtc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  seed,
  input  int           arm,                 // reset trigger point, ARM_*
  input  int           arm_after,           // matching transfers to let pass first
  output logic         arm_hit,

  input  logic         write_valid,
  output logic         write_ready,
  input  logic [31:0]  write_addr,
  input  logic         write_last,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [31:0]  read_addr,
  input  logic [5:0]   read_id,

  output logic         return_valid,
  input  logic         return_ready,
  output logic [5:0]   return_id,
  output logic         return_beat,
  output logic [255:0] return_data,

  input  logic         meta_read_valid,
  output logic         meta_read_ready,
  input  logic [31:0]  meta_read_addr,
  output logic         meta_return_valid,
  input  logic         meta_return_ready,
  output logic [63:0]  meta_return_data,
  input  logic         meta_write_valid,
  output logic         meta_write_ready,
  input  logic [31:0]  meta_write_addr,
  input  logic [63:0]  meta_write_data
);

  // BEHAVIOUR SETTINGS
  int          read_latency_min = 8;
  int          read_latency_max = 8;
  int          meta_latency = 8;
  int          write_ready_percent = 100;
  int          read_ready_percent = 100;
  int          return_percent = 100;
  int          meta_read_ready_percent = 100;
  int          meta_return_percent = 100;
  int          meta_write_ready_percent = 100;
  bit          shuffle_reads = 0;             // reads may return in any order
  bit          shuffle_beats = 0;             // beat 1 of a read may come before beat 0
  int          write_budget = -1;             // beats taken before write_ready is held low, -1 for no limit
  longint      meta_write_from = 0;           // first edge at which a line write-back may be taken

  // MEMORY
  logic [255:0] data_memory [logic [31:0]];   // by byte address of each 32-byte half
  logic [63:0]  meta_memory [logic [31:0]];

  typedef struct packed {
    logic [35:0] place;
    logic [3:0]  code;
    int          beats;
  } pending_code_t;

  // STATE
  logic [63:0]   random_state;
  bit            seeded = 0;
  longint        cycle = 0;
  int            error_count = 0;
  int            arm_count = 0;
  return_entry_t return_pool [$];
  return_entry_t return_held;
  bit            return_holding = 0;
  int            read_sequence = 0;
  int            beats_left [64];
  int            sector_reads [logic [31:0]];
  line_entry_t   line_queue [$];
  line_entry_t   line_held;
  bit            line_holding = 0;
  bit            line_outstanding = 0;
  write_entry_t  write_log [$];
  bit            sector_owned [logic [31:0]]; // sectors of tiles evicted since the reset
  bit            code_owned [logic [35:0]];   // line address and nibble of those tiles
  bit            code_written [logic [39:0]]; // and the codes whose sector beats have all been taken
  pending_code_t pending_codes [$];

  // COUNTERS FOR THE BENCH
  longint        last_return_edge = 0;
  int            reads_accepted = 0;
  int            returns_accepted = 0;
  int            line_reads_accepted = 0;
  int            line_returns_accepted = 0;
  int            line_writes_accepted = 0;
  longint        last_line_write_edge = 0;

  // HANDSHAKE HOLD STATE
  bit            write_waiting = 0;
  logic [288:0]  write_seen;
  bit            read_waiting = 0;
  logic [37:0]   read_seen;
  bit            meta_read_waiting = 0;
  logic [31:0]   meta_read_seen;
  bit            meta_write_waiting = 0;
  logic [95:0]   meta_write_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL cycle %0d crossbar: %s", cycle, message);
    end
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    return random_below(random_state, 100) < percent;
  endfunction

  // ACCESS FROM THE BENCH
  function automatic logic [255:0] peek_beat(logic [31:0] address);
    if (data_memory.exists(address)) begin
      return data_memory[address];
    end
    return '0;
  endfunction

  function automatic logic [63:0] peek_line(logic [31:0] address);
    if (meta_memory.exists(address)) begin
      return meta_memory[address];
    end
    return '0;
  endfunction

  function automatic void zero_lines(logic [31:0] base, int lines);
    for (int line = 0; line < lines; line++) begin
      meta_memory[base + 32'(8 * line)] = '0;
    end
  endfunction

  function automatic void own_sector(logic [31:0] address);
    sector_owned[address] = 1;
  endfunction

  // Sector beats arrive in eviction order, so the head of the queue is the tile being written.
  function automatic void own_code(logic [31:0] line, int nibble, logic [3:0] code, int beats);
    code_owned[{line, 4'(nibble)}] = 1;
    if (beats == 0) begin
      code_written[{line, 4'(nibble), code}] = 1;
    end else begin
      pending_codes.push_back('{{line, 4'(nibble)}, code, beats});
    end
  endfunction

  function automatic bit take_write(output write_entry_t entry);
    if (write_log.size() == 0) begin
      return 1'b0;
    end
    entry = write_log.pop_front();
    return 1'b1;
  endfunction

  function automatic bit reads_idle();
    return return_pool.size() == 0 && !return_holding && line_queue.size() == 0 && !line_holding;
  endfunction

  function automatic void note_arm(int point);
    if (arm == point) begin
      if (arm_count >= arm_after) begin
        arm_hit = 1'b1;
      end
      arm_count++;
    end
  endfunction

  // CYCLE STEP
  // Every decision is taken at the falling edge for the next rising edge, so the block's outputs
  // are stable and a transfer is known before it happens.
  always @(negedge clk) begin
    if (!seeded) begin
      random_state = seed ^ 64'hD1B5_4A32_D192_ED03;
      seeded = 1;
    end
    arm_hit = 1'b0;

    if (!rst_n) begin
      return_pool.delete();
      return_holding = 0;
      line_queue.delete();
      line_holding = 0;
      line_outstanding = 0;
      sector_reads.delete();
      sector_owned.delete();
      code_owned.delete();
      code_written.delete();
      pending_codes.delete();
      for (int id = 0; id < 64; id++) begin
        beats_left[id] = 0;
      end
      write_waiting = 0;
      read_waiting = 0;
      meta_read_waiting = 0;
      meta_write_waiting = 0;
      arm_count = 0;
      write_ready = 0;
      read_ready = 0;
      return_valid = 0;
      meta_read_ready = 0;
      meta_return_valid = 0;
      meta_write_ready = 0;
    end else begin
      step_write();
      step_read();
      step_return();
      step_meta_write();
      step_meta_read();
      step_meta_return();
    end
  end

  // SECTOR WRITES
  task automatic step_write();
    logic [31:0]   half;
    pending_code_t head;
    if (write_waiting && (!write_valid || {write_addr, write_last, write_data} != write_seen)) begin
      fail($sformatf("mx_write changed before it was taken (address %08h)", write_seen[288:257]));
    end
    write_ready = write_budget != 0 && chance(write_ready_percent);
    write_waiting = write_valid && !write_ready;
    write_seen = {write_addr, write_last, write_data};
    if (write_valid && write_ready) begin
      if (write_budget > 0) begin
        write_budget--;
      end
      if (write_addr[5:0] != 0) begin
        fail($sformatf("mx_write address %08h is not sector aligned", write_addr));
      end
      if (!sector_owned.exists(write_addr)) begin
        fail($sformatf("mx_write to sector %08h, which belongs to no tile evicted since the reset", write_addr));
      end
      if (sector_reads.exists(write_addr) && sector_reads[write_addr] > 0) begin
        fail($sformatf("mx_write to sector %08h while a read of it is outstanding", write_addr));
      end
      if (pending_codes.size() > 0) begin
        head = pending_codes.pop_front();
        head.beats--;
        if (head.beats == 0) begin
          code_written[{head.place, head.code}] = 1;
        end else begin
          pending_codes.push_front(head);
        end
      end
      half = write_addr + (write_last ? 32'd32 : 32'd0);
      data_memory[half] = write_data;
      write_log.push_back('{cycle + 1, write_addr, write_last, write_data});
      note_arm(write_last ? ARM_WRITE_BEAT1 : ARM_WRITE_BEAT0);
    end
  endtask

  // SECTOR READS
  task automatic step_read();
    int latency;
    if (read_waiting && (!read_valid || {read_addr, read_id} != read_seen)) begin
      fail($sformatf("mx_read changed before it was taken (address %08h)", read_seen[37:6]));
    end
    read_ready = chance(read_ready_percent);
    read_waiting = read_valid && !read_ready;
    read_seen = {read_addr, read_id};
    if (read_valid && read_ready) begin
      if (read_addr[5:0] != 0) begin
        fail($sformatf("mx_read address %08h is not sector aligned", read_addr));
      end
      if (beats_left[read_id] != 0) begin
        fail($sformatf("mx_read id %0d issued again while outstanding", read_id));
      end
      latency = read_latency_min;
      if (read_latency_max > read_latency_min) begin
        latency += random_below(random_state, read_latency_max - read_latency_min + 1);
      end
      return_pool.push_back('{cycle + 1 + latency, read_sequence, read_id, 1'b0, read_addr, peek_beat(read_addr)});
      return_pool.push_back('{cycle + 1 + latency, read_sequence, read_id, 1'b1, read_addr, peek_beat(read_addr + 32'd32)});
      read_sequence++;
      beats_left[read_id] = 2;
      if (sector_reads.exists(read_addr)) begin
        sector_reads[read_addr]++;
      end else begin
        sector_reads[read_addr] = 1;
      end
      reads_accepted++;
      note_arm(ARM_READ);
    end
  endtask

  // READ RETURNS
  task automatic step_return();
    int eligible [$];
    int pick;
    bit blocked;
    if (!return_holding && chance(return_percent)) begin
      for (int index = 0; index < return_pool.size(); index++) begin
        if (return_pool[index].due <= cycle + 1) begin
          blocked = 0;
          if (!shuffle_beats && return_pool[index].beat) begin
            for (int other = 0; other < index; other++) begin
              if (return_pool[other].read_number == return_pool[index].read_number) begin
                blocked = 1;
              end
            end
          end
          if (!blocked) begin
            eligible.push_back(index);
          end
          if (!shuffle_reads && eligible.size() > 0) begin
            break;
          end
        end else if (!shuffle_reads) begin
          break;
        end
      end
      if (eligible.size() > 0) begin
        pick = shuffle_reads ? eligible[random_below(random_state, eligible.size())] : eligible[0];
        return_held = return_pool[pick];
        return_pool.delete(pick);
        return_holding = 1;
        if (beats_left[return_held.id] == 0) begin
          fail($sformatf("return offered for id %0d that was not read since the reset", return_held.id));
        end
      end
    end
    return_valid = return_holding;
    return_id = return_held.id;
    return_beat = return_held.beat;
    return_data = return_held.data;
    if (return_holding && return_ready) begin
      return_holding = 0;
      beats_left[return_held.id]--;
      if (beats_left[return_held.id] == 0) begin
        sector_reads[return_held.address]--;
      end
      last_return_edge = cycle + 1;
      returns_accepted++;
      note_arm(return_held.beat ? ARM_RETURN_BEAT1 : ARM_RETURN_BEAT0);
    end
  endtask

  // METADATA LINES
  task automatic step_meta_write();
    logic [63:0] old_line;
    if (meta_write_waiting && (!meta_write_valid || {meta_write_addr, meta_write_data} != meta_write_seen)) begin
      fail($sformatf("mx_meta_write changed before it was taken (address %08h)", meta_write_seen[95:64]));
    end
    meta_write_ready = chance(meta_write_ready_percent) && cycle + 1 >= meta_write_from;
    meta_write_waiting = meta_write_valid && !meta_write_ready;
    meta_write_seen = {meta_write_addr, meta_write_data};
    if (meta_write_valid && meta_write_ready) begin
      if (meta_write_addr[2:0] != 0) begin
        fail($sformatf("mx_meta_write address %08h is not line aligned", meta_write_addr));
      end
      old_line = peek_line(meta_write_addr);
      for (int nibble = 0; nibble < 16; nibble++) begin
        if (meta_write_data[4*nibble +: 4] == old_line[4*nibble +: 4]) begin
          continue;
        end
        if (!code_owned.exists({meta_write_addr, 4'(nibble)})) begin
          fail($sformatf("mx_meta_write %08h changes the code of nibble %0d, which no tile evicted since the reset owns",
                         meta_write_addr, nibble));
        end else if (!code_written.exists({meta_write_addr, 4'(nibble), meta_write_data[4*nibble +: 4]})) begin
          fail($sformatf("mx_meta_write %08h gives nibble %0d code %h before the last sector write of that tile",
                         meta_write_addr, nibble, meta_write_data[4*nibble +: 4]));
        end
      end
      meta_memory[meta_write_addr] = meta_write_data;
      line_writes_accepted++;
      last_line_write_edge = cycle + 1;
      note_arm(ARM_META_WRITE);
    end
  endtask

  task automatic step_meta_read();
    if (meta_read_waiting && (!meta_read_valid || meta_read_addr != meta_read_seen)) begin
      fail($sformatf("mx_meta_read changed before it was taken (address %08h)", meta_read_seen));
    end
    meta_read_ready = chance(meta_read_ready_percent);
    meta_read_waiting = meta_read_valid && !meta_read_ready;
    meta_read_seen = meta_read_addr;
    if (meta_read_valid && meta_read_ready) begin
      if (meta_read_addr[2:0] != 0) begin
        fail($sformatf("mx_meta_read address %08h is not line aligned", meta_read_addr));
      end
      if (line_outstanding) begin
        fail($sformatf("second line read %08h while one is outstanding", meta_read_addr));
      end
      line_queue.push_back('{cycle + 1 + meta_latency, meta_read_addr, peek_line(meta_read_addr)});
      line_outstanding = 1;
      line_reads_accepted++;
      note_arm(ARM_META_READ);
    end
  endtask

  task automatic step_meta_return();
    if (!line_holding && line_queue.size() > 0 && line_queue[0].due <= cycle + 1 && chance(meta_return_percent)) begin
      line_held = line_queue.pop_front();
      line_holding = 1;
      if (!line_outstanding) begin
        fail("line return offered with no line read since the reset");
      end
    end
    meta_return_valid = line_holding;
    meta_return_data = line_held.data;
    if (line_holding && meta_return_ready) begin
      line_holding = 0;
      line_outstanding = 0;
      line_returns_accepted++;
    end
  endtask

endmodule
