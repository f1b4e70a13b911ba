-- Scope: the ordering protocol of dtc as atomic messages. Left out: beats
-- (a tile and a sector move as one message), timing, the enable and none
-- packets, compression disable, the modulo-16 counters and the 15-token
-- limit (see pipeline.m), slot allocation beyond one id per queued fill,
-- surfaces whose address ranges overlap, and data checks after a reset that
-- the depth cache did not prepare with a surface base packet and dc_idle.
-- A raw tile has two sectors here instead of three.

const
  TILES: 2;
  VERSIONS: 2;                  -- evictions in one run
  FILLS: 2;                     -- fill requests in one run
  PACKETS: 2;
  EVENTS: 5;                    -- evictions, fills and packets together
  RESETS: 1;
  EVICT_DEPTH: 3;               -- tile queue, fit and sector writer
  UPDATE_DEPTH: 3;
  FILL_DEPTH: 2;

type
  tile_t: 0..TILES-1;
  base_t: 0..1;
  level_t: 0..1;                -- clear value
  line_t: 0..1;
  sector_t: 0..1;
  version_t: 0..VERSIONS;       -- 0 is memory never written
  value_t: 0..VERSIONS+2;       -- 0 is a mixed or undecodable tile
  count_t: 0..PACKETS;
  evict_index_t: 0..EVICT_DEPTH-1;
  update_index_t: 0..UPDATE_DEPTH-1;
  fill_index_t: 0..FILL_DEPTH-1;
  position_t: 0..FILL_DEPTH;     -- FILL_DEPTH means none
  sector_count_t: 0..2;

  code_t: enum { CODE_CLEAR, CODE_PLANES, CODE_RAW };
  kind_t: enum { FLAT_0, FLAT_1, SLOPED, NOISY };
  packet_t: enum { PACKET_BASE, PACKET_CLEAR };
  phase_t: enum { QUEUED, CHECKED, LOOKING, READING, READY };
  meta_op_t: enum { META_IDLE, META_UPDATE_MISS, META_LOOKUP_MISS };

  line_data_t: array [tile_t] of code_t;

  evict_entry_t: record
    is_token: boolean;
    packet: packet_t;
    setting: 0..1;              -- base or clear value carried by a token
    tile: tile_t;
    version: version_t;
    stamp: count_t;             -- packet index for a token
    code: code_t;
  end;

  update_entry_t: record
    is_token: boolean;
    packet: packet_t;
    setting: 0..1;
    tile: tile_t;
    stamp: count_t;
    code: code_t;
  end;

  fill_entry_t: record
    tile: tile_t;
    stamp: count_t;
    phase: phase_t;
    code: code_t;
    base_copy: base_t;          -- taken at lookup
    clear_copy: level_t;
    issued: array [sector_t] of boolean;
    arrived: array [sector_t] of boolean;
    data: array [sector_t] of version_t;
    expect_base: base_t;        -- ghost, configuration at acceptance
    expect_clear: level_t;
    allowed: array [version_t] of boolean;
  end;

  read_entry_t: record
    valid: boolean;
    data: version_t;
  end;

var
  -- MEMORY
  sectors: array [base_t] of array [tile_t] of array [sector_t] of version_t;
  metadata: array [base_t] of array [line_t] of line_data_t;
  split_lines: boolean;         -- tile 1 in a second line on the same index

  -- EVICTION PATH
  evict_queue: array [evict_index_t] of evict_entry_t;
  evict_count: 0..EVICT_DEPTH;
  config_count: count_t;
  fit_clear: level_t;
  writer_base: base_t;
  writer_sector: 0..2;

  -- METADATA CACHE
  update_queue: array [update_index_t] of update_entry_t;
  update_count: 0..UPDATE_DEPTH;
  applied_count: count_t;
  meta_base: base_t;
  meta_clear: level_t;
  line_valid: boolean;
  line_tag: line_t;
  line_dirty: boolean;
  line_codes: line_data_t;
  meta_op: meta_op_t;
  missing_line: line_t;

  -- FILL PATH
  fills: array [fill_index_t] of fill_entry_t;
  fill_head: fill_index_t;
  fill_count: 0..FILL_DEPTH;

  -- CROSSBAR
  sector_reads: array [fill_index_t] of array [sector_t] of read_entry_t;
  line_read_valid: boolean;
  line_read_data: line_data_t;

  -- DEPTH CACHE VIEW
  host_base: base_t;
  host_clear: level_t;
  last_eviction: array [base_t] of array [tile_t] of version_t;
  version_tile: array [version_t] of tile_t;
  version_kind: array [version_t] of kind_t;
  version_clear: array [version_t] of boolean;
  versions_used: 0..VERSIONS;
  fills_used: 0..FILLS;
  packets_used: 0..PACKETS;
  resets_used: 0..RESETS;
  events_used: 0..EVENTS;
  prepared: boolean;            -- no eviction since the last surface base packet
  trusted: boolean;             -- memory is consistent since start or last prepared reset

-- HELPERS

function line_of(tile: tile_t): line_t;
begin
  if split_lines then
    return tile;
  end;
  return 0;
end;

function masked(data: line_data_t; line: line_t): line_data_t;
var result: line_data_t;
begin
  for t: tile_t do
    if line_of(t) = line then
      result[t] := data[t];
    else
      result[t] := CODE_CLEAR;
    end;
  end;
  return result;
end;

function flat(level: level_t): value_t;
begin
  return VERSIONS + 1 + level;
end;

function fill_slot(position: fill_index_t): fill_index_t;
begin
  return (fill_head + position) % FILL_DEPTH;
end;

function sectors_needed(code: code_t): sector_count_t;
begin
  switch code
  case CODE_CLEAR: return 0;
  case CODE_PLANES: return 1;
  else return 2;
  end;
end;

function eviction_in_flight(tile: tile_t; stamp: count_t): boolean;
begin
  for i: evict_index_t do
    if i < evict_count & !evict_queue[i].is_token & evict_queue[i].tile = tile & evict_queue[i].stamp = stamp then
      return true;
    end;
  end;
  for i: update_index_t do
    if i < update_count & !update_queue[i].is_token & update_queue[i].tile = tile & update_queue[i].stamp = stamp then
      return true;
    end;
  end;
  return false;
end;

function fill_in_flight(tile: tile_t): boolean;
begin
  for p: fill_index_t do
    if p < fill_count then
      if fills[fill_slot(p)].tile = tile & (fills[fill_slot(p)].phase = CHECKED | fills[fill_slot(p)].phase = LOOKING | fills[fill_slot(p)].phase = READING) then
        return true;
      end;
    end;
  end;
  return false;
end;

function oldest_unchecked(): position_t;
begin
  for p: fill_index_t do
    if p < fill_count & fills[fill_slot(p)].phase = QUEUED then
      return p;
    end;
  end;
  return FILL_DEPTH;
end;

function oldest_unlooked(): position_t;
begin
  for p: fill_index_t do
    if p < fill_count then
      if fills[fill_slot(p)].phase = QUEUED | fills[fill_slot(p)].phase = CHECKED | fills[fill_slot(p)].phase = LOOKING then
        return p;
      end;
    end;
  end;
  return FILL_DEPTH;
end;

function decoded(f: fill_entry_t): value_t;
var v: version_t;
begin
  if f.code = CODE_CLEAR then
    return flat(f.clear_copy);
  end;
  v := f.data[0];
  if v = 0 | version_tile[v] != f.tile then
    return 0;
  end;
  if f.code = CODE_PLANES then
    switch version_kind[v]
    case FLAT_0: return flat(0);
    case FLAT_1: return flat(1);
    case SLOPED: return v;
    else return 0;
    end;
  end;
  if f.data[1] = v & version_kind[v] = NOISY then
    return v;
  end;
  return 0;
end;

function expected(f: fill_entry_t; v: version_t): value_t;
begin
  if v = 0 | version_clear[v] then
    return flat(f.expect_clear);
  end;
  switch version_kind[v]
  case FLAT_0: return flat(0);
  case FLAT_1: return flat(1);
  else return v;
  end;
end;

function block_idle(): boolean;
begin
  return evict_count = 0 & update_count = 0 & fill_count = 0 & meta_op = META_IDLE & !line_read_valid;
end;

procedure clear_evict_entry(i: evict_index_t);
begin
  evict_queue[i].is_token := false;
  evict_queue[i].packet := PACKET_BASE;
  evict_queue[i].setting := 0;
  evict_queue[i].tile := 0;
  evict_queue[i].version := 0;
  evict_queue[i].stamp := 0;
  evict_queue[i].code := CODE_CLEAR;
end;

procedure clear_update_entry(i: update_index_t);
begin
  update_queue[i].is_token := false;
  update_queue[i].packet := PACKET_BASE;
  update_queue[i].setting := 0;
  update_queue[i].tile := 0;
  update_queue[i].stamp := 0;
  update_queue[i].code := CODE_CLEAR;
end;

procedure clear_fill_entry(i: fill_index_t);
begin
  fills[i].tile := 0;
  fills[i].stamp := 0;
  fills[i].phase := QUEUED;
  fills[i].code := CODE_CLEAR;
  fills[i].base_copy := 0;
  fills[i].clear_copy := 0;
  fills[i].expect_base := 0;
  fills[i].expect_clear := 0;
  for s: sector_t do
    fills[i].issued[s] := false;
    fills[i].arrived[s] := false;
    fills[i].data[s] := 0;
  end;
  for v: version_t do
    fills[i].allowed[v] := false;
  end;
end;

procedure pop_evict();
begin
  for i: evict_index_t do
    if i + 1 < EVICT_DEPTH then
      evict_queue[i] := evict_queue[i + 1];
    end;
  end;
  clear_evict_entry(EVICT_DEPTH - 1);
  evict_count := evict_count - 1;
end;

procedure pop_update();
begin
  for i: update_index_t do
    if i + 1 < UPDATE_DEPTH then
      update_queue[i] := update_queue[i + 1];
    end;
  end;
  clear_update_entry(UPDATE_DEPTH - 1);
  update_count := update_count - 1;
end;

procedure invalidate_line();
begin
  line_valid := false;
  line_tag := 0;
  line_dirty := false;
  for t: tile_t do
    line_codes[t] := CODE_CLEAR;
  end;
end;

procedure write_back_line();
begin
  if line_valid & line_dirty then
    metadata[meta_base][line_tag] := masked(line_codes, line_tag);
  end;
end;

procedure request_line(line: line_t);
begin
  assert !line_read_valid "second line read outstanding";
  write_back_line();
  invalidate_line();
  line_read_valid := true;
  line_read_data := metadata[meta_base][line];
  missing_line := line;
end;

procedure apply_update();
var u: update_entry_t;
begin
  u := update_queue[0];
  assert line_valid & line_tag = line_of(u.tile) "update applied to a line that is not present";
  line_codes[u.tile] := u.code;
  line_dirty := true;
  pop_update();
end;

procedure finish_lookup(slot: fill_index_t);
begin
  assert line_valid & line_tag = line_of(fills[slot].tile) "lookup of a line that is not present";
  assert meta_base = fills[slot].expect_base & meta_clear = fills[slot].expect_clear "lookup under another configuration than the fill's";
  fills[slot].code := line_codes[fills[slot].tile];
  fills[slot].base_copy := meta_base;
  fills[slot].clear_copy := meta_clear;
  if fills[slot].code = CODE_CLEAR then
    fills[slot].phase := READY;
  else
    fills[slot].phase := READING;
    for s: sector_t do
      if s < sectors_needed(fills[slot].code) then
        assert !sector_reads[slot][s].valid "second read outstanding for one id";
        fills[slot].issued[s] := true;
        sector_reads[slot][s].valid := true;
        sector_reads[slot][s].data := sectors[meta_base][fills[slot].tile][s];
      end;
    end;
  end;
end;

procedure write_sector(sector: sector_t);
var tile: tile_t;
begin
  tile := evict_queue[0].tile;
  assert !fill_in_flight(tile) "sector write while a fill of the tile is in the fill in-flight table";
  for i: fill_index_t do
    if sector_reads[i][sector].valid & fills[i].tile = tile & fills[i].base_copy = writer_base then
      error "sector write while a read of the same address is outstanding";
    end;
  end;
  sectors[writer_base][tile][sector] := evict_queue[0].version;
end;

procedure post_update();
var e: evict_entry_t;
begin
  e := evict_queue[0];
  update_queue[update_count].is_token := e.is_token;
  update_queue[update_count].packet := e.packet;
  update_queue[update_count].setting := e.setting;
  update_queue[update_count].tile := e.tile;
  update_queue[update_count].stamp := e.stamp;
  update_queue[update_count].code := e.code;
  update_count := update_count + 1;
  pop_evict();
end;

procedure reset_block();
begin
  for i: evict_index_t do clear_evict_entry(i); end;
  for i: update_index_t do clear_update_entry(i); end;
  for i: fill_index_t do clear_fill_entry(i); end;
  evict_count := 0;
  update_count := 0;
  fill_count := 0;
  fill_head := 0;
  config_count := 0;
  applied_count := 0;
  fit_clear := 0;
  writer_base := 0;
  writer_sector := 0;
  meta_base := 0;
  meta_clear := 0;
  invalidate_line();
  meta_op := META_IDLE;
  missing_line := 0;
  host_base := 0;
  host_clear := 0;
end;

-- The crossbar drops every return of a read accepted before the reset.
procedure reset_crossbar();
begin
  for i: fill_index_t do
    for s: sector_t do
      sector_reads[i][s].valid := false;
      sector_reads[i][s].data := 0;
    end;
  end;
  line_read_valid := false;
  for t: tile_t do line_read_data[t] := CODE_CLEAR; end;
end;

-- GUARDS

function token_released(stamp: count_t): boolean;
var p: position_t;
begin
  p := oldest_unchecked();
  return p = FILL_DEPTH | fills[fill_slot(p)].stamp > stamp;
end;

function can_write(): boolean;
var e: evict_entry_t;
begin
  if evict_count = 0 then return false; end;
  e := evict_queue[0];
  if e.is_token then
    return token_released(e.stamp) & update_count < UPDATE_DEPTH;
  end;
  if writer_sector = sectors_needed(e.code) then
    return update_count < UPDATE_DEPTH;
  end;
  return writer_sector > 0 | !fill_in_flight(e.tile);
end;

function token_may_apply(): boolean;
var p: position_t;
begin
  p := oldest_unlooked();
  return p = FILL_DEPTH | fills[fill_slot(p)].stamp != applied_count;
end;

function can_update(): boolean;
begin
  if meta_op != META_IDLE | update_count = 0 then return false; end;
  if update_queue[0].is_token then
    return token_may_apply();
  end;
  return true;
end;

function can_check(): boolean;
var p: position_t;
var f: fill_entry_t;
begin
  p := oldest_unchecked();
  if p = FILL_DEPTH then return false; end;
  f := fills[fill_slot(p)];
  return f.stamp = applied_count & !eviction_in_flight(f.tile, f.stamp);
end;

function lookup_position(): position_t;
begin
  for p: fill_index_t do
    if p < fill_count & fills[fill_slot(p)].phase = CHECKED then
      return p;
    end;
  end;
  return FILL_DEPTH;
end;

function can_lookup(): boolean;
begin
  return meta_op = META_IDLE & lookup_position() != FILL_DEPTH;
end;

function can_return(): boolean;
begin
  return line_read_valid | exists i: fill_index_t do exists s: sector_t do sector_reads[i][s].valid end end;
end;

function can_deliver(): boolean;
begin
  return fill_count > 0 & fills[fill_head].phase = READY;
end;

-- START

ruleset split: boolean do
startstate "reset"
  split_lines := split;
  for b: base_t do
    for t: tile_t do
      last_eviction[b][t] := 0;
      for s: sector_t do sectors[b][t][s] := 0; end;
    end;
    for l: line_t do
      for t: tile_t do metadata[b][l][t] := CODE_CLEAR; end;
    end;
  end;
  for v: version_t do
    version_tile[v] := 0;
    version_kind[v] := FLAT_0;
    version_clear[v] := false;
  end;
  versions_used := 0;
  fills_used := 0;
  packets_used := 0;
  resets_used := 0;
  events_used := 0;
  prepared := true;
  trusted := true;
  reset_block();
  reset_crossbar();
end;
end;

-- DEPTH CACHE

ruleset tile: tile_t; kind: kind_t do
rule "evict"
  versions_used < VERSIONS & events_used < EVENTS & evict_count < EVICT_DEPTH
==>
var v: version_t;
var code: code_t;
begin
  versions_used := versions_used + 1;
  events_used := events_used + 1;
  v := versions_used;
  version_tile[v] := tile;
  version_kind[v] := kind;
  evict_queue[evict_count].tile := tile;
  evict_queue[evict_count].version := v;
  evict_queue[evict_count].stamp := config_count;
  switch kind
  case FLAT_0:
    if fit_clear = 0 then code := CODE_CLEAR; else code := CODE_PLANES; end;
  case FLAT_1:
    if fit_clear = 1 then code := CODE_CLEAR; else code := CODE_PLANES; end;
  case SLOPED:
    code := CODE_PLANES;
  else
    code := CODE_RAW;
  end;
  evict_queue[evict_count].code := code;
  version_clear[v] := code = CODE_CLEAR;
  evict_count := evict_count + 1;
  last_eviction[host_base][tile] := v;
  for p: fill_index_t do
    if p < fill_count then
      if fills[fill_slot(p)].tile = tile & fills[fill_slot(p)].stamp = config_count then
        fills[fill_slot(p)].allowed[v] := true;
      end;
    end;
  end;
  prepared := false;
end;
end;

ruleset packet: packet_t; setting: 0..1 do
rule "configure"
  packets_used < PACKETS & events_used < EVENTS & evict_count < EVICT_DEPTH & (packet = PACKET_BASE | setting = 1)
==>
begin
  packets_used := packets_used + 1;
  events_used := events_used + 1;
  evict_queue[evict_count].is_token := true;
  evict_queue[evict_count].packet := packet;
  evict_queue[evict_count].setting := setting;
  evict_queue[evict_count].stamp := config_count;
  evict_count := evict_count + 1;
  config_count := config_count + 1;
  if packet = PACKET_BASE then
    host_base := setting;
    prepared := true;
  else
    host_clear := setting;
    fit_clear := setting;
  end;
end;
end;

ruleset tile: tile_t do
rule "request fill"
  fills_used < FILLS & events_used < EVENTS & fill_count < FILL_DEPTH
==>
var slot: fill_index_t;
begin
  fills_used := fills_used + 1;
  events_used := events_used + 1;
  slot := fill_slot(fill_count);
  clear_fill_entry(slot);
  fills[slot].tile := tile;
  fills[slot].stamp := config_count;
  fills[slot].expect_base := host_base;
  fills[slot].expect_clear := host_clear;
  fills[slot].allowed[last_eviction[host_base][tile]] := true;
  fill_count := fill_count + 1;
end;
end;

rule "take fill"
  can_deliver()
==>
var f: fill_entry_t;
var matched: boolean;
begin
  f := fills[fill_head];
  if trusted then
    matched := false;
    for v: version_t do
      if f.allowed[v] & expected(f, v) = decoded(f) then
        matched := true;
      end;
    end;
    assert matched "fill returned a tile that no allowed eviction stored";
  end;
  clear_fill_entry(fill_head);
  fill_head := (fill_head + 1) % FILL_DEPTH;
  fill_count := fill_count - 1;
end;

rule "prepared reset"
  resets_used < RESETS & block_idle() & prepared
==>
begin
  resets_used := resets_used + 1;
  reset_block();
  reset_crossbar();
end;

rule "reset in mid-traffic"
  resets_used < RESETS & (line_read_valid | exists i: fill_index_t do exists s: sector_t do sector_reads[i][s].valid end end)
==>
begin
  resets_used := resets_used + 1;
  trusted := false;
  reset_block();
  reset_crossbar();
end;

rule "quiescent"
  block_idle()
==>
begin
end;

-- SECTOR WRITER

rule "write"
  can_write()
==>
var e: evict_entry_t;
begin
  e := evict_queue[0];
  if e.is_token then
    if e.packet = PACKET_BASE then
      writer_base := e.setting;
    end;
    post_update();
  elsif writer_sector = sectors_needed(e.code) then
    writer_sector := 0;
    post_update();
  else
    write_sector(writer_sector);
    writer_sector := writer_sector + 1;
  end;
end;

-- METADATA CACHE

rule "update"
  can_update()
==>
var u: update_entry_t;
begin
  u := update_queue[0];
  if u.is_token then
    assert u.stamp = applied_count "token applied out of order";
    write_back_line();
    invalidate_line();
    if u.packet = PACKET_BASE then
      meta_base := u.setting;
    else
      meta_clear := u.setting;
    end;
    applied_count := applied_count + 1;
    pop_update();
  elsif line_valid & line_tag = line_of(u.tile) then
    apply_update();
  else
    request_line(line_of(u.tile));
    meta_op := META_UPDATE_MISS;
  end;
end;

rule "lookup"
  can_lookup()
==>
var slot: fill_index_t;
begin
  slot := fill_slot(lookup_position());
  if line_valid & line_tag = line_of(fills[slot].tile) then
    finish_lookup(slot);
  else
    request_line(line_of(fills[slot].tile));
    fills[slot].phase := LOOKING;
    meta_op := META_LOOKUP_MISS;
  end;
end;

rule "line return"
  line_read_valid
==>
var slot: fill_index_t;
begin
  line_read_valid := false;
  switch meta_op
  case META_IDLE:
    error "line return with no line read outstanding";
  case META_UPDATE_MISS:
    line_valid := true;
    line_tag := missing_line;
    line_codes := line_read_data;
    apply_update();
  case META_LOOKUP_MISS:
    line_valid := true;
    line_tag := missing_line;
    line_codes := line_read_data;
    slot := fill_slot(oldest_unlooked());
    assert fills[slot].phase = LOOKING "line return for a lookup that is not waiting";
    finish_lookup(slot);
  end;
  meta_op := META_IDLE;
  missing_line := 0;
  for t: tile_t do line_read_data[t] := CODE_CLEAR; end;
end;

-- FILL REQUEST

rule "hazard check"
  can_check()
==>
begin
  fills[fill_slot(oldest_unchecked())].phase := CHECKED;
end;

ruleset i: fill_index_t do
rule "sector return"
  exists s: sector_t do sector_reads[i][s].valid end
==>
begin
  for s: sector_t do
    if sector_reads[i][s].valid then
      if fills[i].phase != READING | !fills[i].issued[s] | fills[i].arrived[s] then
        error "sector return that no fill expects";
      end;
      fills[i].arrived[s] := true;
      fills[i].data[s] := sector_reads[i][s].data;
      sector_reads[i][s].valid := false;
      sector_reads[i][s].data := 0;
    end;
  end;
  if forall k: sector_t do k >= sectors_needed(fills[i].code) | fills[i].arrived[k] end then
    fills[i].phase := READY;
  end;
end;
end;

-- PROPERTIES

invariant "block makes progress while it holds work"
  block_idle() | can_write() | can_update() | can_check() | can_lookup() | can_return() | can_deliver();

invariant "fills are checked in request order"
  forall p: fill_index_t do forall q: fill_index_t do
    (p < q & q < fill_count & fills[fill_slot(p)].phase = QUEUED) -> fills[fill_slot(q)].phase = QUEUED
  end end;

invariant "fill stamps never run ahead of the configuration count"
  forall p: fill_index_t do p < fill_count -> fills[fill_slot(p)].stamp <= config_count end;

invariant "applied tokens never pass accepted packets"
  applied_count <= config_count;
