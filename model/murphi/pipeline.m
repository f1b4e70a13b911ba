-- Scope: the dtc ordering pipeline one clock cycle per step, with counters
-- modulo 4 and tables of two entries. Left out: beats (a tile is its last
-- beat, a sector one write and one return), the plane fit latency, surfaces
-- and metadata lines (see messages.m), the content of configuration packets,
-- line misses other than as meta cache stall cycles, fill staging slots,
-- dc_fill back-pressure, reset, and the idle outputs. The crossbar accepts
-- reads at once and returns them in any order after any delay.

const
  TILES: 2;                     -- the west_t and request_t names follow it
  VERSIONS: 2;                  -- evictions in one run
  FILLS: 2;
  PACKETS: 4;
  MODULUS: 4;
  TABLE_DEPTH: 2;               -- eviction and fill in-flight tables
  QUEUE_DEPTH: 2;               -- tile queue, update queue, fill queue

type
  tile_t: 0..TILES-1;
  sector_t: 0..1;
  version_t: 0..VERSIONS;       -- 0 is memory never written
  value_t: 0..VERSIONS+1;       -- 0 is a mixed tile, VERSIONS+1 a clear tile
  count_t: 0..MODULUS-1;
  epoch_t: 0..PACKETS;          -- unwrapped count, for the aliasing checks
  queue_index_t: 0..QUEUE_DEPTH-1;
  table_index_t: 0..TABLE_DEPTH-1;
  fill_index_t: 0..QUEUE_DEPTH+TABLE_DEPTH-1;
  position_t: 0..QUEUE_DEPTH+TABLE_DEPTH;
  sector_count_t: 0..2;

  code_t: enum { CODE_CLEAR, CODE_PLANES, CODE_RAW };
  west_t: enum { WEST_NONE, WEST_PACKET, WEST_CLEAR_0, WEST_PLANES_0, WEST_RAW_0, WEST_CLEAR_1, WEST_PLANES_1, WEST_RAW_1 };
  request_t: enum { REQUEST_NONE, REQUEST_0, REQUEST_1 };
  meta_t: enum { META_STALL, META_UPDATE, META_LOOKUP };
  phase_t: enum { QUEUED, CHECKED, LOOKING, READING, RETIRING, READY };

  stream_entry_t: record
    is_token: boolean;
    tile: tile_t;
    count: count_t;             -- tile stamp, or packet index of a token
    epoch: epoch_t;
    code: code_t;
    version: version_t;
  end;

  table_entry_t: record
    tile: tile_t;
    count: count_t;
    epoch: epoch_t;
  end;

  fill_entry_t: record
    tile: tile_t;
    count: count_t;
    epoch: epoch_t;
    phase: phase_t;
    code: code_t;
    issued: array [sector_t] of boolean;
    arrived: array [sector_t] of boolean;
    data: array [sector_t] of version_t;
    allowed: array [version_t] of boolean;
  end;

  read_entry_t: record
    valid: boolean;
    data: version_t;
  end;

var
  -- INTAKE
  config_count: count_t;
  config_epoch: epoch_t;
  evict_table: array [table_index_t] of table_entry_t;
  evict_table_count: 0..TABLE_DEPTH;
  tile_queue: array [queue_index_t] of stream_entry_t;
  tile_queue_count: 0..QUEUE_DEPTH;

  -- SECTOR WRITER
  writer_sector: sector_count_t;

  -- META CACHE
  update_queue: array [queue_index_t] of stream_entry_t;
  update_count: 0..QUEUE_DEPTH;
  applied_count: count_t;
  applied_epoch: epoch_t;
  codes: array [tile_t] of code_t;

  -- FILL REQUEST
  fills: array [fill_index_t] of fill_entry_t;
  fill_count: position_t;

  -- CROSSBAR AND MEMORY
  sectors: array [tile_t] of array [sector_t] of version_t;
  reads: array [fill_index_t] of array [sector_t] of read_entry_t;

  -- DEPTH CACHE VIEW
  last_eviction: array [tile_t] of version_t;
  version_code: array [version_t] of code_t;
  versions_used: 0..VERSIONS;
  fills_used: 0..FILLS;
  quiet_tick: boolean;

-- HELPERS

function sectors_needed(code: code_t): sector_count_t;
begin
  switch code
  case CODE_CLEAR: return 0;
  case CODE_PLANES: return 1;
  else return 2;
  end;
end;

function distance(later: count_t; earlier: count_t): count_t;
begin
  return (later + MODULUS - earlier) % MODULUS;
end;

function in_fill_table(phase: phase_t): boolean;
begin
  return phase = CHECKED | phase = LOOKING | phase = READING | phase = RETIRING;
end;

function fill_table_count(): position_t;
var n: position_t;
begin
  n := 0;
  for i: fill_index_t do
    if i < fill_count & in_fill_table(fills[i].phase) then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_count(): position_t;
var n: position_t;
begin
  n := 0;
  for i: fill_index_t do
    if i < fill_count & fills[i].phase = QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function writer_check_hit(tile: tile_t): boolean;
begin
  return exists i: fill_index_t do i < fill_count & fills[i].tile = tile & in_fill_table(fills[i].phase) end;
end;

-- The modular compare must agree with the unwrapped one.
function hazard_hit(tile: tile_t; count: count_t; epoch: epoch_t): boolean;
var hit: boolean;
begin
  hit := false;
  for i: table_index_t do
    if i < evict_table_count & evict_table[i].tile = tile then
      assert (evict_table[i].count = count) = (evict_table[i].epoch = epoch) "hazard compare aliases";
      if evict_table[i].count = count then
        hit := true;
      end;
    end;
  end;
  return hit;
end;

function first_in_phase(phase: phase_t): position_t;
begin
  for i: fill_index_t do
    if i < fill_count & fills[i].phase = phase then
      return i;
    end;
  end;
  return QUEUE_DEPTH + TABLE_DEPTH;
end;

function oldest_unlooked(): position_t;
begin
  for i: fill_index_t do
    if i < fill_count & (fills[i].phase = QUEUED | fills[i].phase = CHECKED | fills[i].phase = LOOKING) then
      return i;
    end;
  end;
  return QUEUE_DEPTH + TABLE_DEPTH;
end;

function token_released(token: stream_entry_t): boolean;
var p: position_t;
var held: boolean;
begin
  p := first_in_phase(QUEUED);
  if p = QUEUE_DEPTH + TABLE_DEPTH then
    return true;
  end;
  held := distance(fills[p].count, applied_count) <= distance(token.count, applied_count);
  assert held = (fills[p].epoch <= token.epoch) "token hold compare aliases";
  return !held;
end;

function token_may_apply(): boolean;
var p: position_t;
var waits: boolean;
begin
  p := oldest_unlooked();
  if p = QUEUE_DEPTH + TABLE_DEPTH then
    return true;
  end;
  waits := fills[p].count = applied_count;
  assert waits = (fills[p].epoch = applied_epoch) "token wait compare aliases";
  return !waits;
end;

function decoded(f: fill_entry_t): value_t;
var v: version_t;
begin
  if f.code = CODE_CLEAR then
    return VERSIONS + 1;
  end;
  v := f.data[0];
  if v = 0 | version_code[v] != f.code then
    return 0;
  end;
  if f.code = CODE_RAW & f.data[1] != v then
    return 0;
  end;
  return v;
end;

function expected(v: version_t): value_t;
begin
  if v = 0 | version_code[v] = CODE_CLEAR then
    return VERSIONS + 1;
  end;
  return v;
end;

function block_idle(): boolean;
begin
  return tile_queue_count = 0 & update_count = 0 & fill_count = 0 & evict_table_count = 0;
end;

procedure clear_stream_entry(var e: stream_entry_t);
begin
  e.is_token := false;
  e.tile := 0;
  e.count := 0;
  e.epoch := 0;
  e.code := CODE_CLEAR;
  e.version := 0;
end;

procedure clear_fill(var f: fill_entry_t);
begin
  f.tile := 0;
  f.count := 0;
  f.epoch := 0;
  f.phase := QUEUED;
  f.code := CODE_CLEAR;
  for s: sector_t do
    f.issued[s] := false;
    f.arrived[s] := false;
    f.data[s] := 0;
  end;
  for v: version_t do
    f.allowed[v] := false;
  end;
end;

-- READY AND PENDING WORK

function evict_ready(): boolean;
begin
  return versions_used < VERSIONS & tile_queue_count < QUEUE_DEPTH & evict_table_count < TABLE_DEPTH;
end;

function packet_ready(): boolean;
begin
  return config_epoch < PACKETS & tile_queue_count < QUEUE_DEPTH & distance(config_count, applied_count) != MODULUS - 1;
end;

function fill_ready(): boolean;
begin
  return fills_used < FILLS & queued_count() < QUEUE_DEPTH & fill_count < QUEUE_DEPTH + TABLE_DEPTH;
end;

function write_pending(): boolean;
begin
  return tile_queue_count > 0 & !tile_queue[0].is_token & writer_sector < sectors_needed(tile_queue[0].code);
end;

-- START

startstate "reset"
  config_count := 0;
  config_epoch := 0;
  for i: table_index_t do
    evict_table[i].tile := 0;
    evict_table[i].count := 0;
    evict_table[i].epoch := 0;
  end;
  evict_table_count := 0;
  for i: queue_index_t do
    clear_stream_entry(tile_queue[i]);
    clear_stream_entry(update_queue[i]);
  end;
  tile_queue_count := 0;
  writer_sector := 0;
  update_count := 0;
  applied_count := 0;
  applied_epoch := 0;
  for t: tile_t do
    codes[t] := CODE_CLEAR;
    last_eviction[t] := 0;
    for s: sector_t do sectors[t][s] := 0; end;
  end;
  for i: fill_index_t do
    clear_fill(fills[i]);
    for s: sector_t do
      reads[i][s].valid := false;
      reads[i][s].data := 0;
    end;
  end;
  fill_count := 0;
  for v: version_t do version_code[v] := CODE_CLEAR; end;
  versions_used := 0;
  fills_used := 0;
  quiet_tick := false;
end;

-- CLOCK

-- One rule firing is one rising edge. Every decision reads the registers as
-- they were before the edge, so nothing moves two stages in one cycle.
ruleset west: west_t; request: request_t; meta: meta_t; write_stall: boolean; return_id: position_t do
rule "cycle"
  (west = WEST_NONE | west = WEST_PACKET | evict_ready()) &
  (west != WEST_PACKET | packet_ready()) &
  (request = REQUEST_NONE | fill_ready()) &
  (meta != META_UPDATE | update_count > 0) &
  (meta != META_LOOKUP | first_in_phase(LOOKING) != QUEUE_DEPTH + TABLE_DEPTH) &
  (!write_stall | write_pending()) &
  (return_id = QUEUE_DEPTH + TABLE_DEPTH | exists s: sector_t do reads[return_id][s].valid end)
==>
var west_tile: tile_t;
var west_code: code_t;
var fill_request: boolean;
var fill_tile: tile_t;
var evict_accept: boolean;
var packet_accept: boolean;
var fill_accept: boolean;
var check: position_t;
var check_pass: boolean;
var lookup: position_t;
var lookup_request: position_t;
var head: stream_entry_t;
var post: boolean;
var token_pass: boolean;
var write_now: boolean;
var update_pop: boolean;
var token_apply: boolean;
var lookup_done: boolean;
var v: version_t;
var slot: fill_index_t;
var next_fills: array [fill_index_t] of fill_entry_t;
var next_reads: array [fill_index_t] of array [sector_t] of read_entry_t;
var matched: boolean;
begin
  switch west
  case WEST_CLEAR_0, WEST_CLEAR_1: west_code := CODE_CLEAR;
  case WEST_PLANES_0, WEST_PLANES_1: west_code := CODE_PLANES;
  else west_code := CODE_RAW;
  end;
  if west = WEST_CLEAR_1 | west = WEST_PLANES_1 | west = WEST_RAW_1 then
    west_tile := 1;
  else
    west_tile := 0;
  end;
  if request = REQUEST_1 then
    fill_tile := 1;
  else
    fill_tile := 0;
  end;
  fill_request := request != REQUEST_NONE;
  evict_accept := west != WEST_NONE & west != WEST_PACKET;
  packet_accept := west = WEST_PACKET;
  fill_accept := fill_request;

  -- FILL QUEUE HEAD
  check := first_in_phase(QUEUED);
  check_pass := false;
  if check != QUEUE_DEPTH + TABLE_DEPTH then
    if fills[check].count = applied_count & fill_table_count() < TABLE_DEPTH then
      assert fills[check].epoch = applied_epoch "fill stamp compare aliases";
      check_pass := !hazard_hit(fills[check].tile, fills[check].count, fills[check].epoch);
    end;
  end;

  -- SECTOR WRITER
  post := false;
  token_pass := false;
  write_now := false;
  if tile_queue_count > 0 then
    head := tile_queue[0];
    if head.is_token then
      token_pass := token_released(head) & update_count < QUEUE_DEPTH;
      post := token_pass;
    elsif writer_sector = sectors_needed(head.code) then
      post := update_count < QUEUE_DEPTH;
    elsif !write_stall & (writer_sector > 0 | !writer_check_hit(head.tile)) then
      write_now := true;
    end;
  end;

  -- META CACHE
  update_pop := false;
  token_apply := false;
  lookup_done := false;
  lookup := first_in_phase(LOOKING);
  if meta = META_UPDATE & update_count > 0 then
    if update_queue[0].is_token then
      token_apply := token_may_apply();
      update_pop := token_apply;
    else
      update_pop := true;
    end;
  elsif meta = META_LOOKUP & lookup != QUEUE_DEPTH + TABLE_DEPTH then
    lookup_done := true;
  end;
  lookup_request := QUEUE_DEPTH + TABLE_DEPTH;
  if lookup = QUEUE_DEPTH + TABLE_DEPTH then
    lookup_request := first_in_phase(CHECKED);
  end;

  -- FILL PHASES AND READS
  next_fills := fills;
  next_reads := reads;
  if check_pass then
    next_fills[check].phase := CHECKED;
  end;
  if lookup_request != QUEUE_DEPTH + TABLE_DEPTH then
    next_fills[lookup_request].phase := LOOKING;
  end;
  if lookup_done then
    next_fills[lookup].code := codes[fills[lookup].tile];
    if codes[fills[lookup].tile] = CODE_CLEAR then
      next_fills[lookup].phase := READY;
    else
      next_fills[lookup].phase := READING;
    end;
  end;
  for i: fill_index_t do
    if i < fill_count then
      switch fills[i].phase
      case READING:
        if !fills[i].issued[0] then
          next_fills[i].issued[0] := true;
          next_reads[i][0].valid := true;
          next_reads[i][0].data := sectors[fills[i].tile][0];
        elsif sectors_needed(fills[i].code) = 2 & !fills[i].issued[1] then
          next_fills[i].issued[1] := true;
          next_reads[i][1].valid := true;
          next_reads[i][1].data := sectors[fills[i].tile][1];
        end;
      case RETIRING:
        next_fills[i].phase := READY;
      else
      end;
    end;
  end;
  if return_id != QUEUE_DEPTH + TABLE_DEPTH then
    for s: sector_t do
      if reads[return_id][s].valid then
        assert fills[return_id].phase = READING & fills[return_id].issued[s] & !fills[return_id].arrived[s] "sector return that no fill expects";
        next_fills[return_id].arrived[s] := true;
        next_fills[return_id].data[s] := reads[return_id][s].data;
        next_reads[return_id][s].valid := false;
        next_reads[return_id][s].data := 0;
      end;
    end;
    if forall s: sector_t do s >= sectors_needed(fills[return_id].code) | next_fills[return_id].arrived[s] end then
      next_fills[return_id].phase := RETIRING;
    end;
  end;

  -- MEMORY WRITE
  if write_now then
    assert !writer_check_hit(head.tile) "sector write while a fill of the tile is in the fill in-flight table";
    for i: fill_index_t do
      if reads[i][writer_sector].valid & fills[i].tile = head.tile then
        error "sector write while a read of the same sector is outstanding";
      end;
    end;
    sectors[head.tile][writer_sector] := head.version;
    writer_sector := writer_sector + 1;
  end;

  -- META CACHE STATE
  if update_pop then
    if token_apply then
      assert update_queue[0].epoch = applied_epoch "token applied out of order";
      applied_count := (applied_count + 1) % MODULUS;
      applied_epoch := applied_epoch + 1;
    else
      codes[update_queue[0].tile] := update_queue[0].code;
      assert evict_table_count > 0 & evict_table[0].tile = update_queue[0].tile "update_applied pops another tile";
      for i: table_index_t do
        if i + 1 < TABLE_DEPTH then evict_table[i] := evict_table[i + 1]; end;
      end;
      evict_table[TABLE_DEPTH - 1].tile := 0;
      evict_table[TABLE_DEPTH - 1].count := 0;
      evict_table[TABLE_DEPTH - 1].epoch := 0;
      evict_table_count := evict_table_count - 1;
    end;
    for i: queue_index_t do
      if i + 1 < QUEUE_DEPTH then update_queue[i] := update_queue[i + 1]; end;
    end;
    clear_stream_entry(update_queue[QUEUE_DEPTH - 1]);
    update_count := update_count - 1;
  end;
  if post then
    update_queue[update_count] := head;
    update_count := update_count + 1;
    writer_sector := 0;
    for i: queue_index_t do
      if i + 1 < QUEUE_DEPTH then tile_queue[i] := tile_queue[i + 1]; end;
    end;
    clear_stream_entry(tile_queue[QUEUE_DEPTH - 1]);
    tile_queue_count := tile_queue_count - 1;
  end;

  -- DC_FILL OUTPUT
  if fill_count > 0 & fills[0].phase = READY then
    matched := false;
    for u: version_t do
      if fills[0].allowed[u] & expected(u) = decoded(fills[0]) then
        matched := true;
      end;
    end;
    assert matched "fill returned a tile that no allowed eviction stored";
    for i: fill_index_t do
      if i + 1 < QUEUE_DEPTH + TABLE_DEPTH then
        next_fills[i] := next_fills[i + 1];
        next_reads[i] := next_reads[i + 1];
      end;
    end;
    clear_fill(next_fills[QUEUE_DEPTH + TABLE_DEPTH - 1]);
    for s: sector_t do
      next_reads[QUEUE_DEPTH + TABLE_DEPTH - 1][s].valid := false;
      next_reads[QUEUE_DEPTH + TABLE_DEPTH - 1][s].data := 0;
    end;
    fill_count := fill_count - 1;
  end;
  fills := next_fills;
  reads := next_reads;

  -- ACCEPTED FILL
  -- A fill in the same cycle as a packet takes the count from before it.
  if fill_accept then
    fills_used := fills_used + 1;
    slot := fill_count;
    clear_fill(fills[slot]);
    fills[slot].tile := fill_tile;
    fills[slot].count := config_count;
    fills[slot].epoch := config_epoch;
    fills[slot].allowed[last_eviction[fill_tile]] := true;
    fill_count := fill_count + 1;
  end;

  -- ACCEPTED TILE OR PACKET
  if evict_accept then
    versions_used := versions_used + 1;
    v := versions_used;
    version_code[v] := west_code;
    last_eviction[west_tile] := v;
    for i: fill_index_t do
      if i < fill_count & fills[i].tile = west_tile & fills[i].epoch = config_epoch then
        fills[i].allowed[v] := true;
      end;
    end;
    tile_queue[tile_queue_count].is_token := false;
    tile_queue[tile_queue_count].tile := west_tile;
    tile_queue[tile_queue_count].count := config_count;
    tile_queue[tile_queue_count].epoch := config_epoch;
    tile_queue[tile_queue_count].code := west_code;
    tile_queue[tile_queue_count].version := v;
    tile_queue_count := tile_queue_count + 1;
    evict_table[evict_table_count].tile := west_tile;
    evict_table[evict_table_count].count := config_count;
    evict_table[evict_table_count].epoch := config_epoch;
    evict_table_count := evict_table_count + 1;
  end;
  if packet_accept then
    tile_queue[tile_queue_count].is_token := true;
    tile_queue[tile_queue_count].count := config_count;
    tile_queue[tile_queue_count].epoch := config_epoch;
    tile_queue_count := tile_queue_count + 1;
    config_count := (config_count + 1) % MODULUS;
    config_epoch := config_epoch + 1;
  end;
end;
end;

rule "quiescent"
  block_idle()
==>
begin
  quiet_tick := !quiet_tick;
end;

-- PROPERTIES

invariant "outstanding tokens stay below the modulus"
  config_epoch - applied_epoch < MODULUS;

invariant "fills are checked in request order"
  forall i: fill_index_t do forall j: fill_index_t do
    (i < j & j < fill_count & fills[i].phase = QUEUED) -> fills[j].phase = QUEUED
  end end;
