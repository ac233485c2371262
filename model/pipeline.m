-- Splitter and bin table pipeline model

const
  OPEN_WARPS: 3;
  SLOTS: 2;
  TAGS: 4;
  ROWS: 2;
  LEADERS: 3;
  CLOSED_DEPTH: OPEN_WARPS + 4;
  RANKS: OPEN_WARPS + 1;
  ACK_BOUND: 7;
  MAX_WINDOW: ACK_BOUND + OPEN_WARPS + 2;
  -- weight of a group still in flight in the drain measure
  GROUP_WEIGHT: 2 * OPEN_WARPS + 5;
  MAX_MEASURE: GROUP_WEIGHT * (2 * LEADERS + 2) + 2 * OPEN_WARPS + 6;

type
  Entry: scalarset(OPEN_WARPS);
  Tag: scalarset(TAGS);
  Row: 0..ROWS-1;
  Slot: 0..SLOTS-1;
  Count: 0..SLOTS;
  LeaderCount: 0..LEADERS;
  LeaderIndex: 0..LEADERS-1;
  Rank: 0..RANKS;
  LiveCount: 0..OPEN_WARPS;
  LiveIndex: 0..OPEN_WARPS-1;
  ClosedCount: 0..CLOSED_DEPTH;
  ClosedIndex: 0..CLOSED_DEPTH-1;
  WindowCycle: 0..MAX_WINDOW;
  WarpCount: 0..OPEN_WARPS+1;
  Measure: 0..MAX_MEASURE;
  Action: enum { NO_ACTION, HIT, ALLOCATE, TAKE_LEAVING, EVICT_LIVE };

  Quad: record
    leaders: LeaderCount;
    tags: array [LeaderIndex] of Tag;
    row: Row;
    pass_end: boolean;
  end;

  Group: record
    tag: Tag;
    row: Row;
    tile_end: boolean;
    pass_end: boolean;
    marker: boolean;
  end;

  Warp: record
    tag: Tag;
    count: Count;
    positions: array [Slot] of Row;
  end;

  -- rank counts tile ends since allocation (model only)
  TableEntry: record
    valid: boolean;
    stale: boolean;
    full: boolean;
    warp: Warp;
    rank: Rank;
  end;

var
  -- transfer stream and quad FIFO head
  source_row: Row;
  source_waiting: boolean;
  head_valid: boolean;
  head: Quad;
  head_taken: LeaderCount;

  -- group register and skid register
  group_valid: boolean;
  group: Group;
  skid_valid: boolean;
  skid: Group;

  -- bin table
  table: array [Entry] of TableEntry;
  older: array [Entry] of array [Entry] of boolean;
  close_valid: boolean;
  pass_pending: boolean;
  pass_ack: boolean;

  -- stall-free table fed by the splitter, oldest live warp first
  shadow_live_count: LiveCount;
  shadow_live: array [LiveIndex] of Warp;
  shadow_closed_count: ClosedCount;
  shadow_closed: array [ClosedIndex] of Warp;

  -- Cycle 1 of the acknowledge window is the cycle in which the pass-end quad heads the FIFO, one cycle
  -- after it enters S1 when quads flow one per cycle.
  window_active: boolean;
  window_cycle: WindowCycle;
  window_warps: WarpCount;

function is_live(entry: Entry): boolean;
begin
  return table[entry].valid & !table[entry].stale & !table[entry].full;
end;

function is_leaving(entry: Entry): boolean;
begin
  return table[entry].valid & (table[entry].stale | table[entry].full);
end;

function any_leaving(): boolean;
begin
  for entry: Entry do
    if is_leaving(entry) then
      return true;
    endif;
  endfor;
  return false;
end;

function any_valid(): boolean;
begin
  for entry: Entry do
    if table[entry].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function valid_count(): WarpCount;
var
  count: WarpCount;
begin
  count := 0;
  for entry: Entry do
    if table[entry].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function oldest_leaving(): Entry;
var
  oldest: boolean;
begin
  for entry: Entry do
    if is_leaving(entry) then
      oldest := true;
      for other: Entry do
        if other != entry & is_leaving(other) & older[other][entry] then
          oldest := false;
        endif;
      endfor;
      if oldest then
        return entry;
      endif;
    endif;
  endfor;
  error "no oldest leaving entry";
end;

function oldest_live(): Entry;
var
  oldest: boolean;
begin
  for entry: Entry do
    if is_live(entry) then
      oldest := true;
      for other: Entry do
        if other != entry & is_live(other) & older[other][entry] then
          oldest := false;
        endif;
      endfor;
      if oldest then
        return entry;
      endif;
    endif;
  endfor;
  error "no oldest live entry";
end;

procedure make_youngest(entry: Entry);
begin
  for other: Entry do
    if other != entry & table[other].valid then
      older[other][entry] := true;
      older[entry][other] := false;
    endif;
  endfor;
end;

procedure free_entry(entry: Entry);
begin
  table[entry].valid := false;
  table[entry].stale := false;
  table[entry].full := false;
  undefine table[entry].warp;
  undefine table[entry].rank;
  for other: Entry do
    older[entry][other] := false;
    older[other][entry] := false;
  endfor;
end;

procedure open_entry(entry: Entry; row: Row; tag: Tag);
begin
  table[entry].valid := true;
  table[entry].warp.tag := tag;
  table[entry].warp.count := 1;
  table[entry].warp.positions[0] := row;
  table[entry].rank := 0;
  make_youngest(entry);
end;

-- Ranks are renumbered after each tile end so that they stay small and keep their order.
procedure compress_ranks();
var
  used: boolean;
  above: boolean;
begin
  for pass := 1 to RANKS do
    for rank := 1 to RANKS - 1 do
      used := false;
      above := false;
      for entry: Entry do
        if table[entry].valid then
          used := used | table[entry].rank = rank;
          above := above | table[entry].rank > rank;
        endif;
      endfor;
      if !used & above then
        for entry: Entry do
          if table[entry].valid & table[entry].rank > rank then
            table[entry].rank := table[entry].rank - 1;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

procedure end_tile();
var
  becoming: array [Entry] of boolean;
  leaving: array [Entry] of boolean;
begin
  for entry: Entry do
    becoming[entry] := is_live(entry);
    leaving[entry] := is_leaving(entry);
  endfor;

  -- mark live entries stale behind every leaving entry
  for entry: Entry do
    if becoming[entry] then
      table[entry].stale := true;
      for other: Entry do
        if leaving[other] then
          older[other][entry] := true;
          older[entry][other] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- count the tile end in every open warp
  for entry: Entry do
    if table[entry].valid then
      table[entry].rank := table[entry].rank + 1;
    endif;
  endfor;
  compress_ranks();
end;

-- Compare a close with the stall-free table and with the tile order.
procedure check_close(entry: Entry);
var
  expected: Warp;
begin
  assert !close_valid "two closes at one edge";
  close_valid := true;

  assert shadow_closed_count > 0 "close that the stall-free table does not make";
  expected := shadow_closed[0];
  assert table[entry].warp.tag = expected.tag & table[entry].warp.count = expected.count
    "warp differs from the stall-free table";
  for slot: Slot do
    if slot < expected.count then
      assert table[entry].warp.positions[slot] = expected.positions[slot]
        "warp differs from the stall-free table";
    endif;
  endfor;
  for index: ClosedIndex do
    if index < CLOSED_DEPTH - 1 then
      shadow_closed[index] := shadow_closed[index + 1];
    endif;
  endfor;
  undefine shadow_closed[CLOSED_DEPTH - 1];
  shadow_closed_count := shadow_closed_count - 1;

  for other: Entry do
    if other != entry & table[other].valid then
      assert table[other].rank <= table[entry].rank "warp of a later tile closes before an earlier one";
    endif;
  endfor;
end;

procedure shadow_close(index: LiveIndex);
begin
  assert shadow_closed_count < CLOSED_DEPTH "stall-free close list overflow";
  shadow_closed[shadow_closed_count] := shadow_live[index];
  shadow_closed_count := shadow_closed_count + 1;
  for other: LiveIndex do
    if other >= index & other < OPEN_WARPS - 1 then
      shadow_live[other] := shadow_live[other + 1];
    endif;
  endfor;
  undefine shadow_live[OPEN_WARPS - 1];
  shadow_live_count := shadow_live_count - 1;
end;

-- Stall-free table: every close happens at its logical event.
procedure shadow_apply(made: Group);
var
  found: boolean;
  place: LiveIndex;
begin
  if !made.marker then
    found := false;
    for index: LiveIndex do
      if index < shadow_live_count then
        if shadow_live[index].tag = made.tag then
          found := true;
          place := index;
        endif;
      endif;
    endfor;
    if found then
      shadow_live[place].positions[shadow_live[place].count] := made.row;
      shadow_live[place].count := shadow_live[place].count + 1;
      if shadow_live[place].count = SLOTS then
        shadow_close(place);
      endif;
    else
      if shadow_live_count = OPEN_WARPS then
        shadow_close(0);
      endif;
      shadow_live[shadow_live_count].tag := made.tag;
      shadow_live[shadow_live_count].count := 1;
      shadow_live[shadow_live_count].positions[0] := made.row;
      shadow_live_count := shadow_live_count + 1;
    endif;
  endif;
  if made.tile_end then
    while shadow_live_count > 0 do
      shadow_close(0);
    endwhile;
  endif;
end;

function head_frees(): boolean;
begin
  if !head_valid then
    return true;
  endif;
  if head_taken < head.leaders then
    return !skid_valid & head_taken + 1 = head.leaders;
  endif;
  if head.row = ROWS - 1 then
    return !skid_valid;
  endif;
  return true;
end;

function can_offer(): boolean;
begin
  return !source_waiting & head_frees();
end;

procedure cycle(close_ready: boolean; offer_valid: boolean; offered: Quad);
var
  port_free: boolean;
  leaving_before: boolean;
  free_found: boolean;
  free_entry_index: Entry;
  ack_condition: boolean;
  action: Action;
  target: Entry;
  victim: Entry;
  matched: boolean;
  uses_port: boolean;
  closes_now: boolean;
  marks_full: boolean;
  consumed: boolean;
  drain: boolean;
  current: Group;
  produced: boolean;
  made: Group;
  pops: boolean;
  group_free: boolean;
  open_before: WarpCount;
begin
  port_free := !close_valid | close_ready;
  leaving_before := any_leaving();
  -- Free entries are alike, so this pick stands for the design's lowest-index choice.
  free_found := false;
  for entry: Entry do
    if !table[entry].valid then
      free_found := true;
      free_entry_index := entry;
    endif;
  endfor;
  open_before := valid_count();

  -- check the acknowledge pulse
  if pass_ack then
    assert source_waiting "pass_ack that the HSU does not wait for";
    assert shadow_closed_count = 0 & shadow_live_count = 0 & !any_valid() & !close_valid
      "pass_ack before every warp of the pass is queued";
    if window_active then
      assert window_cycle <= ACK_BOUND + window_warps "pass_ack later than the bound";
    endif;
    window_active := false;
    undefine window_cycle;
    undefine window_warps;
  endif;
  ack_condition := pass_pending & !leaving_before & port_free;

  -- match, hit or allocate
  action := NO_ACTION;
  uses_port := false;
  closes_now := false;
  marks_full := false;
  consumed := false;
  if group_valid then
    current := group;
    if !current.marker then
      matched := false;
      for entry: Entry do
        if is_live(entry) then
          if table[entry].warp.tag = current.tag then
            assert !matched "two live entries with one tag";
            matched := true;
            target := entry;
          endif;
        endif;
      endfor;
      if matched then
        action := HIT;
        if table[target].warp.count + 1 = SLOTS then
          if !leaving_before & port_free then
            closes_now := true;
            uses_port := true;
          else
            marks_full := true;
          endif;
        endif;
      elsif free_found then
        action := ALLOCATE;
        target := free_entry_index;
      elsif leaving_before then
        action := TAKE_LEAVING;
        target := oldest_leaving();
        uses_port := true;
      else
        action := EVICT_LIVE;
        target := oldest_live();
        uses_port := true;
      endif;
    endif;
    consumed := !uses_port | port_free;
  endif;
  drain := port_free & leaving_before & !(consumed & uses_port);

  -- let the queue take the close register
  if close_valid & close_ready then
    close_valid := false;
  endif;

  -- drain the oldest leaving entry
  if drain then
    victim := oldest_leaving();
    check_close(victim);
    free_entry(victim);
  endif;

  -- update the table with the group
  if consumed & action != NO_ACTION then
    if action = TAKE_LEAVING | action = EVICT_LIVE then
      check_close(target);
      free_entry(target);
    endif;
    if action = HIT then
      table[target].warp.positions[table[target].warp.count] := current.row;
      table[target].warp.count := table[target].warp.count + 1;
      if closes_now then
        check_close(target);
        free_entry(target);
      elsif marks_full then
        table[target].full := true;
        make_youngest(target);
      endif;
    else
      open_entry(target, current.row, current.tag);
    endif;
  endif;
  if consumed & current.tile_end then
    end_tile();
  endif;

  -- track the pass
  if consumed & current.tile_end & current.pass_end then
    assert !pass_pending "pass end while the previous pass is pending";
    window_warps := open_before;
    if action = ALLOCATE | action = TAKE_LEAVING | action = EVICT_LIVE then
      window_warps := open_before + 1;
    endif;
  endif;
  pass_pending := (pass_pending & !ack_condition) | (consumed & current.tile_end & current.pass_end);
  if pass_ack then
    source_waiting := false;
  endif;
  pass_ack := ack_condition;

  -- split the FIFO head
  produced := false;
  pops := false;
  if head_valid then
    if head_taken < head.leaders then
      if !skid_valid then
        made.tag := head.tags[head_taken];
        made.row := head.row;
        made.marker := false;
        made.tile_end := head.row = ROWS - 1 & head_taken + 1 = head.leaders;
        if made.tile_end then
          made.pass_end := head.pass_end;
        else
          undefine made.pass_end;
        endif;
        produced := true;
        head_taken := head_taken + 1;
        pops := head_taken = head.leaders;
      endif;
    elsif head.row = ROWS - 1 then
      if !skid_valid then
        undefine made.tag;
        made.row := head.row;
        made.marker := true;
        made.tile_end := true;
        made.pass_end := head.pass_end;
        produced := true;
        pops := true;
      endif;
    else
      pops := true;
    endif;
  endif;
  if produced then
    shadow_apply(made);
  endif;

  -- move the group and skid registers
  group_free := !group_valid | consumed;
  if skid_valid then
    assert group_valid "skid register loaded ahead of the group register";
    if group_free then
      group := skid;
      undefine skid;
      skid_valid := false;
    endif;
  elsif group_free then
    group_valid := produced;
    if produced then
      group := made;
    else
      undefine group;
    endif;
  elsif produced then
    skid := made;
    skid_valid := true;
  endif;

  -- count the bound window on a ready link
  if window_active then
    if close_ready then
      assert window_cycle < MAX_WINDOW "pass_ack later than the bound";
      window_cycle := window_cycle + 1;
    else
      window_active := false;
      undefine window_cycle;
    endif;
  endif;

  -- load the next FIFO head
  if pops then
    head_valid := false;
    undefine head;
    head_taken := 0;
  endif;
  if offer_valid then
    assert !head_valid "FIFO head overwritten";
    head_valid := true;
    head := offered;
    head_taken := 0;
    if offered.row = ROWS - 1 then
      source_row := 0;
      if offered.pass_end then
        source_waiting := true;
        window_active := offered.leaders <= 1 & !skid_valid;
        if window_active then
          window_cycle := 1;
        endif;
      endif;
    else
      source_row := source_row + 1;
    endif;
  endif;
end;

-- Every cycle on a ready link without new quads must lower this measure until the pipe is empty,
-- which shows that the pipe cannot deadlock. Groups weigh most because consuming one can make every
-- open warp leave and set a pending pass.
function drain_measure(): Measure;
var
  groups: 0..2 * LEADERS + 2;
  leaving: LiveCount;
begin
  groups := 0;
  if head_valid then
    if head.leaders = 0 then
      groups := 2;
    else
      groups := 2 * (head.leaders - head_taken);
    endif;
  endif;
  if group_valid then
    groups := groups + 1;
  endif;
  if skid_valid then
    groups := groups + 1;
  endif;
  leaving := 0;
  for entry: Entry do
    if is_leaving(entry) then
      leaving := leaving + 1;
    endif;
  endfor;
  return GROUP_WEIGHT * groups + 2 * leaving
       + (close_valid ? 1 : 0) + (pass_pending ? 3 : 0) + (pass_ack ? 1 : 0) + (source_waiting ? 1 : 0);
end;

function new_quad(leaders: LeaderCount; pass_end: boolean): Quad;
var
  quad: Quad;
begin
  undefine quad;
  quad.leaders := leaders;
  quad.row := source_row;
  if source_row = ROWS - 1 then
    quad.pass_end := pass_end;
  endif;
  return quad;
end;

startstate "reset"
begin
  source_row := 0;
  source_waiting := false;
  head_valid := false;
  undefine head;
  head_taken := 0;
  group_valid := false;
  undefine group;
  skid_valid := false;
  undefine skid;
  for entry: Entry do
    table[entry].valid := false;
    table[entry].stale := false;
    table[entry].full := false;
    undefine table[entry].warp;
    undefine table[entry].rank;
    for other: Entry do
      older[entry][other] := false;
    endfor;
  endfor;
  close_valid := false;
  pass_pending := false;
  pass_ack := false;
  shadow_live_count := 0;
  undefine shadow_live;
  shadow_closed_count := 0;
  undefine shadow_closed;
  window_active := false;
  undefine window_cycle;
  undefine window_warps;
end;

ruleset close_ready: boolean do

rule "cycle without a new quad"
  true
==>
var
  quad: Quad;
  before: Measure;
begin
  before := drain_measure();
  if before = 0 then
    assert shadow_closed_count = 0 "empty pipe owes a close";
  endif;
  undefine quad;
  cycle(close_ready, false, quad);
  if close_ready then
    assert before = 0 | drain_measure() < before "pipe does not drain on a ready link";
  endif;
end;

ruleset pass_end: boolean do
rule "cycle with a quad without tags"
  can_offer() & (pass_end -> source_row = ROWS - 1)
==>
begin
  cycle(close_ready, true, new_quad(0, pass_end));
end;
end;

ruleset first: Tag; pass_end: boolean do
rule "cycle with a single-tag quad"
  can_offer() & (pass_end -> source_row = ROWS - 1)
==>
var
  quad: Quad;
begin
  quad := new_quad(1, pass_end);
  quad.tags[0] := first;
  cycle(close_ready, true, quad);
end;
end;

ruleset first: Tag; second: Tag; pass_end: boolean do
rule "cycle with a two-tag quad"
  can_offer() & first != second & (pass_end -> source_row = ROWS - 1)
==>
var
  quad: Quad;
begin
  quad := new_quad(2, pass_end);
  quad.tags[0] := first;
  quad.tags[1] := second;
  cycle(close_ready, true, quad);
end;
end;

ruleset first: Tag; second: Tag; third: Tag; pass_end: boolean do
rule "cycle with a three-tag quad"
  can_offer() & first != second & first != third & second != third
  & (pass_end -> source_row = ROWS - 1)
==>
var
  quad: Quad;
begin
  quad := new_quad(3, pass_end);
  quad.tags[0] := first;
  quad.tags[1] := second;
  quad.tags[2] := third;
  cycle(close_ready, true, quad);
end;
end;

end;
