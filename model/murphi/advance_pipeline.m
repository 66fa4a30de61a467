const
  TILES: 2;
  TILE_LANES: 1;
  LANES: TILES * TILE_LANES;

  -- entries of two words in each lane buffer
  DEPTH: 4;
  ENTRY_LIMIT: 3 * DEPTH;
  LANE_MASKS: 1 << LANES;

  -- one copy for each lane and one for the read-data register in every tile, and the top copy
  TILE_COPIES: TILE_LANES + 1;
  COPIES: TILES * TILE_COPIES + 1;
  TOP_COPY: COPIES - 1;

  -- cycles from an overrun write to the tiles' registered realign: overrun flop, sts_overrun, top status
  -- register, read control, tile edge register
  REALIGN_DELAY: 5;

type
  tile_t: 0..TILES-1;
  lane_t: 0..LANES-1;
  copy_t: 0..COPIES-1;
  mask_t: 0..LANE_MASKS-1;
  half_t: 0..1;
  revision_t: 1..2;
  realign_t: 1..REALIGN_DELAY;

  -- entry numbers count from the entry of the lane's read pointer
  entry_t: 0..ENTRY_LIMIT;

  lane_r: record
    -- write side
    half_pending: boolean;
    pack: boolean;
    write: boolean;
    written: entry_t;
    overwritten: entry_t;

    -- read side
    half: half_t;
    read_address: entry_t;
    sram_out: entry_t;
    current: entry_t;
    next: entry_t;
  end;

var
  revision: revision_t;
  lanes: array [lane_t] of lane_r;

  ready_if_advance: array [tile_t] of boolean;
  ready_if_hold: array [tile_t] of boolean;
  last_advance: array [copy_t] of boolean;

  hold_out: boolean;
  tile_hold: array [tile_t] of boolean;
  top_hold: boolean;

  -- second revision: an overrun written in the tile since the start, held until the realign
  overrun_held: array [tile_t] of boolean;
  realign_count: realign_t;

function tile_of_lane(lane: lane_t): tile_t;
begin
  return lane / TILE_LANES;
end;

function tile_of_copy(copy: copy_t): tile_t;
begin
  return copy / TILE_COPIES;
end;

function lane_copy(lane: lane_t): copy_t;
begin
  return tile_of_lane(lane) * TILE_COPIES + lane % TILE_LANES;
end;

function mask_bit(mask: mask_t; lane: lane_t): boolean;
begin
  return (mask >> lane) % 2 = 1;
end;

-- words of the lane in its prefetch registers
function prefetched(lane: lane_t): 0..4;
var
  words: 0..4;
begin
  alias l: lanes[lane] do
  words := 0;
  if !isundefined(l.current) then
    words := 2 - l.half;
  endif;
  if !isundefined(l.next) then
    words := words + 2;
  endif;
  return words;
  endalias;
end;

-- entries after an advance past the read pointer's entry
procedure renumber(var entry: entry_t);
begin
  if !isundefined(entry) then
    if entry = 0 then
      error "an entry was advanced past twice";
    endif;
    entry := entry - 1;
  endif;
end;

procedure restart(halves: mask_t);
begin
  for l: lane_t do
    alias lane: lanes[l] do
    lane.half_pending := false;
    lane.pack := false;
    lane.write := false;
    lane.written := 0;
    undefine lane.overwritten;
    lane.half := (halves >> l) % 2;
    lane.read_address := 0;
    undefine lane.sram_out;
    undefine lane.current;
    undefine lane.next;
    endalias;
  endfor;
  for t: tile_t do
    ready_if_advance[t] := false;
    ready_if_hold[t] := false;
    tile_hold[t] := true;
  endfor;
  for c: copy_t do
    last_advance[c] := false;
  endfor;
  hold_out := true;
  top_hold := true;
  for t: tile_t do
    overrun_held[t] := false;
  endfor;
  undefine realign_count;
end;

procedure clock(valid: mask_t; hold_request: boolean);
var
  advance: array [copy_t] of boolean;
  flags_advance: array [tile_t] of boolean;
  flags_hold: array [tile_t] of boolean;
  overrun_predicted: array [tile_t] of boolean;
  read_enable: array [lane_t] of boolean;
  all_advance: boolean;
  all_hold: boolean;
  hold: boolean;
  overrun: boolean;
  available: 0..6;
  held: 0..3;
begin
  -- every copy from the registered flags and its own last advance
  all_advance := forall t: tile_t do ready_if_advance[t] endforall;
  all_hold := forall t: tile_t do ready_if_hold[t] endforall;
  for c: copy_t do
    if c = TOP_COPY then
      hold := top_hold;
    else
      hold := tile_hold[tile_of_copy(c)];
    endif;
    if last_advance[c] then
      advance[c] := !hold & all_advance;
    else
      advance[c] := !hold & all_hold;
    endif;
  endfor;
  for c: copy_t do
    if advance[c] != advance[TOP_COPY] then
      error "advance copies differ";
    endif;
  endfor;

  -- flag flop inputs and read enables, from local registers only
  for t: tile_t do
    overrun_predicted[t] := false;
    flags_advance[t] := true;
    flags_hold[t] := true;
  endfor;
  for l: lane_t do
    alias lane: lanes[l] do
    available := prefetched(l);
    held := 0;
    if !isundefined(lane.current) then
      held := held + 1;
    endif;
    if !isundefined(lane.next) then
      held := held + 1;
    endif;
    if !isundefined(lane.sram_out) then
      available := available + 2;
      held := held + 1;
    endif;
    if available < 2 then
      flags_advance[tile_of_lane(l)] := false;
    endif;
    if available < 1 then
      flags_hold[tile_of_lane(l)] := false;
    endif;
    read_enable[l] := held < 2 & lane.read_address < lane.written;

    -- a write in the pack register that will find the buffer full, or an overrun write in this cycle
    if revision = 2 & lane.pack & lane.written + (lane.write ? 1 : 0) >= DEPTH then
      overrun_predicted[tile_of_lane(l)] := true;
    endif;
    if revision = 2 & lane.write & lane.written >= DEPTH then
      overrun_predicted[tile_of_lane(l)] := true;
    endif;
    endalias;
  endfor;
  for t: tile_t do
    if overrun_predicted[t] | overrun_held[t] then
      flags_advance[t] := false;
      flags_hold[t] := false;
    endif;
  endfor;

  overrun := false;
  for l: lane_t do
    alias lane: lanes[l] do

    -- SRAM write from the write register
    if lane.write then
      if lane.written >= DEPTH then
        overrun := true;
        if revision = 2 & advance[TOP_COPY] then
          error "overrun write while the advance runs";
        endif;
        if revision = 2 then
          overrun_held[tile_of_lane(l)] := true;
        endif;
        if lane.written - DEPTH >= lane.read_address then
          lane.overwritten := lane.written - DEPTH;
        endif;
      endif;
      lane.written := lane.written + 1;
    endif;

    -- advance from the prefetch registers
    if advance[lane_copy(l)] then
      if isundefined(lane.current) then
        error "advance with no word in the prefetch register";
      endif;
      if lane.current != 0 then
        error "advance sent a word of another entry";
      endif;
      if lane.half = 1 then
        if isundefined(lane.next) then
          undefine lane.current;
        else
          lane.current := lane.next;
          undefine lane.next;
        endif;
        if !isundefined(lane.overwritten) & lane.overwritten = 0 then
          undefine lane.overwritten;
        endif;
        renumber(lane.written);
        renumber(lane.read_address);
        renumber(lane.overwritten);
        renumber(lane.current);
        renumber(lane.sram_out);
      endif;
      lane.half := 1 - lane.half;
    endif;

    -- SRAM output into the prefetch registers
    if !isundefined(lane.sram_out) then
      if isundefined(lane.current) then
        lane.current := lane.sram_out;
      elsif isundefined(lane.next) then
        lane.next := lane.sram_out;
      else
        error "prefetch registers overflow";
      endif;
      undefine lane.sram_out;
    endif;

    -- SRAM read, one cycle
    -- A read of the slot that is written in the same cycle returns the new entry, which is the worse case.
    if read_enable[l] then
      if !isundefined(lane.overwritten) & lane.overwritten = lane.read_address then
        lane.sram_out := lane.read_address + DEPTH;
      else
        lane.sram_out := lane.read_address;
      endif;
      lane.read_address := lane.read_address + 1;
    endif;

    -- pack two words, then write
    lane.write := lane.pack;
    lane.pack := mask_bit(valid, l) & lane.half_pending;
    if mask_bit(valid, l) then
      lane.half_pending := !lane.half_pending;
    endif;
    endalias;
  endfor;

  -- registers of the loop
  for t: tile_t do
    ready_if_advance[t] := flags_advance[t];
    ready_if_hold[t] := flags_hold[t];
  endfor;
  for c: copy_t do
    last_advance[c] := advance[c];
  endfor;

  -- hold from the read control register, through the tile edge registers and the top's matching register
  for t: tile_t do
    tile_hold[t] := hold_out;
  endfor;
  top_hold := hold_out;
  hold_out := hold_request;

  -- overrun: status only in the base, realign after REALIGN_DELAY cycles in the second revision
  if revision = 2 & !isundefined(realign_count) & advance[TOP_COPY] then
    error "advance after an overrun write, before the realign";
  endif;
  if !isundefined(realign_count) then
    if realign_count = REALIGN_DELAY then
      restart(0);
    else
      realign_count := realign_count + 1;
    endif;
  elsif overrun then
    if revision = 1 then
      restart(0);
    else
      realign_count := 1;
    endif;
  endif;
end;

ruleset valid: mask_t; hold_request: boolean do
  rule "cycle"
    true
  ==>
  begin
    clock(valid, hold_request);
  end;
end;

ruleset r: revision_t; halves: mask_t do
  startstate "after the start"
  begin
    revision := r;
    restart(halves);
  end;
end;

-- checks
invariant "every copy holds the same last advance"
  forall c: copy_t do last_advance[c] = last_advance[TOP_COPY] endforall;

liveness "the advance runs again"
  last_advance[TOP_COPY];
