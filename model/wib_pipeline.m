const
  lanes: 2;
  misses: 2;
  slots: 2;
  uops: 3;
  entries: 4;
  park_depth: 1;
  walk_depth: 1;
  late_depth: 1;
  return_delay: 4;
  drain_limit: 48;

  -- the lanes are held while the hold count reaches the hold level; parks of one cycle, five decision
  -- cycles each, may still arrive, and an arrival at a full queue is an error
  hold_level: 5;
  arrival_depth: hold_level + lanes * 5;

  -- make model runs a second copy with four micro-ops for the cycles around a merge, without killed
  -- parks and two fills in one cycle
  merge_run: 0;

  -- planted by make model-faults: 1 merge keeps its source slot, 2 merge drops the source's count,
  -- 3 release without walk credit, 4 park two cycles after a merge, 5 old end entry kept at a merge,
  -- 6 splice through the end entry, 7 entry allocated on the edge the walker frees it, 8 parks decided
  -- without the fills in decision, 9 empty row keeps its walk credit, 10 return of a bank outside
  -- the release's set not taken off, 11 killed park on the slot of a release in the command register,
  -- 12 late park without a ready slot ends the step instead of waiting for a later group, 13 lane on a
  -- new miss decided while the lane that would take its slot is deferred, 14 late park pushed without
  -- late-queue room; rules of the RTL before f26b31e, planted by hand: 15 late park without late-queue
  -- room ends the step, 16 park on a new miss without a ready slot ends the step, 17 further parks on
  -- two misses stay in the merge's group, 18 lanes held on queued arrivals alone
  fault: 0;

type
  lane: 0..lanes-1;
  miss: 0..misses-1;
  slot: 0..slots-1;
  uop: scalarset(uops);
  entry: scalarset(entries);
  length: 0..uops;
  field: 0..1;
  position: 0..uops-1;
  credit: 0..walk_depth;
  offer: 0..5;

  arrival: enum {none, late, killed_park, one_0, one_1, both_01};
  fill_pair: enum {no_fill, fill_0, fill_1, fill_01};
  location: enum {idle, in_queue, in_chain, in_walk};
  pool_state: enum {pool_free, pool_ready, pool_used};

  bank_set: array [lane] of boolean;

  record_entry: record
    uop: uop;
    killed: boolean;
    live: array [field] of boolean;
    id: array [field] of miss;
  end;

  arrival_entry: record
    lanes: bank_set;
    fills: fill_pair;
  end;

  list: record
    length: length;
    uop: array [position] of uop;
  end;

  row: record
    valid: boolean;
    head: entry;
    tail: entry;
    last: entry;
    count: length;
  end;

  chain: record
    head: entry;
    count: length;
  end;

  word: record
    next: entry;
    uop: uop;
  end;

  queue_entry: record
    uop: uop;
    killed: boolean;
  end;

  entry_uses: array [entry] of 0..entries;

  park_command: record
    valid: boolean;
    drop: boolean;
    named: boolean;
    slot: slot;
    uop: uop;
  end;

  release_command: record
    valid: boolean;
    slot: slot;
    banks: bank_set;
  end;

  merge_command: record
    valid: boolean;
    source: slot;
    target: slot;
  end;

  command_word: record
    park: array [lane] of park_command;
    release: array [field] of release_command;
    merge: merge_command;
  end;

  pick_entry: record
    valid: boolean;
    slot: slot;
    banks: bank_set;
  end;

  late_entry: record
    slot: slot;
    lane: lane;
  end;

  check_entry: record
    valid: boolean;
    slot: slot;
  end;

  candidate: record
    valid: boolean;
    slot: slot;
    banks: bank_set;
  end;

var
  -- miss handler and reference
  outstanding: array [miss] of boolean;
  place: array [uop] of location;
  waits: array [uop] of array [miss] of boolean;

  -- record queues, arrival queue and the group in decision
  records: array [lane] of array [0..park_depth-1] of record_entry;
  recorded: array [lane] of 0..park_depth;
  eligible: array [lane] of 0..park_depth;
  arrivals: array [0..arrival_depth-1] of arrival_entry;
  arrived: 0..arrival_depth;
  behind: boolean;
  active: boolean;
  group_merged: boolean;
  done: bank_set;
  group_fills: fill_pair;
  stage_fills: fill_pair;

  -- ID and slot tables, with what the last decision changed
  waiting: array [miss] of boolean;
  group_slot: array [miss] of slot;
  unfilled: array [slot] of 0..misses;
  unfilled_seen: array [slot] of 0..misses;
  pool: array [slot] of pool_state;
  written: array [miss] of boolean;
  written_single: array [miss] of boolean;
  touched: array [slot] of boolean;
  merged: merge_command;
  bubble: boolean;

  -- release queue
  queued_release: array [slot] of boolean;
  setting: array [slot] of boolean;
  picks: array [field] of pick_entry;
  blocked: array [slot] of boolean;
  short_seen: bank_set;
  late_queue: array [0..late_depth-1] of late_entry;
  lates: 0..late_depth;
  checks: array [field] of check_entry;
  rechecks: array [field] of check_entry;

  -- command pipe
  command: command_word;
  relay: command_word;
  west: command_word;
  occupied: array [slot] of bank_set;
  walk_credits: array [lane] of credit;
  returned: array [lane] of 0..3;
  expected: array [0..return_delay-1] of array [lane] of 0..2;

  -- banks
  park_credits: array [lane] of 0..park_depth;
  park_queue: array [lane] of array [0..park_depth-1] of queue_entry;
  queued: array [lane] of 0..park_depth;
  reserved: array [lane] of 0..entries;
  free: array [lane] of array [entry] of boolean;
  holds: array [lane] of array [entry] of boolean;
  sram: array [lane] of array [entry] of word;
  table: array [lane] of array [slot] of row;
  walk_list: array [lane] of array [0..walk_depth-1] of chain;
  walks: array [lane] of 0..walk_depth;
  walker: array [lane] of record
    valid: boolean;
    address: entry;
    left: length;
  end;
  walk_returned: array [lane] of 0..3;

  -- reference chains
  expect_row: array [lane] of array [slot] of list;
  expect_walk: array [lane] of array [0..walk_depth-1] of list;
  expect_walker: array [lane] of list;

-- lists
procedure list_clear(var a: list);
begin
  undefine a;
  a.length := 0;
end;

procedure list_append(var a: list; b: list);
begin
  for k := 0 to uops - 1 do
    if k < b.length then
      a.uop[a.length] := b.uop[k];
      a.length := a.length + 1;
    endif;
  end;
end;

procedure list_pop(var a: list);
begin
  for k := 0 to uops - 2 do
    if k + 1 < a.length then
      a.uop[k] := a.uop[k + 1];
    else
      undefine a.uop[k];
    endif;
  end;
  undefine a.uop[uops - 1];
  a.length := a.length - 1;
end;

function free_count(b: lane): 0..entries;
var
  n: 0..entries;
begin
  n := 0;
  for e: entry do
    if free[b][e] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function idle_count(): 0..uops;
var
  n: 0..uops;
begin
  n := 0;
  for u: uop do
    if place[u] = idle then
      n := n + 1;
    endif;
  end;
  return n;
end;

function referenced(i: miss): boolean;
begin
  return waiting[i] | (exists u: uop do place[u] != idle & waits[u][i] end);
end;

procedure retire(u: uop);
begin
  place[u] := idle;
  undefine waits[u];
end;

function fill_count(f: fill_pair): 0..2;
begin
  switch f
  case no_fill: return 0;
  case fill_0, fill_1: return 1;
  else return 2;
  endswitch;
end;

function fill_id(f: fill_pair; k: field): miss;
begin
  switch f
  case fill_1: return 1;
  else return k;
  endswitch;
end;

function fills_name(f: fill_pair; i: miss): boolean;
begin
  return exists k: field do k < fill_count(f) & fill_id(f, k) = i end;
end;

-- a fill taken by the miss handler and not yet decided
function fill_pending(i: miss): boolean;
begin
  return fills_name(stage_fills, i) | (active & fills_name(group_fills, i))
    | (exists k: 0..arrival_depth-1 do k < arrived & fills_name(arrivals[k].fills, i) end);
end;

-- environment
function can_arrive(l: lane; a: arrival): boolean;
begin
  return a = none | (park_credits[l] > 0 & !behind);
end;

function arriving(a0: arrival; a1: arrival): 0..2;
begin
  return (a0 = none ? 0 : 1) + (a1 = none ? 0 : 1);
end;

function can_fill(f: fill_pair): boolean;
begin
  switch f
  case no_fill: return true;
  case fill_0: return outstanding[0];
  case fill_1: return outstanding[1];
  else return outstanding[0] & outstanding[1];
  endswitch;
end;

-- bank, one clock edge, on the commands in its west-edge register
procedure bank_edge(b: lane);
var
  park: park_command;
  writing: boolean;
  splicing: boolean;
  write_address: entry;
  first: entry;
  second: entry;
  taken: array [field] of boolean;
  reading: boolean;
  address: entry;
  u: uop;
  s: slot;
  x: slot;
  y: slot;
begin
  park := west.park[b];
  walk_returned[b] := 0;
  writing := false;
  splicing := false;
  taken[0] := false;
  taken[1] := false;

  cover "park and release in one cycle" park.valid & !park.drop & (west.release[0].valid | west.release[1].valid);
  cover "two releases in one cycle" west.release[0].valid & west.release[1].valid;

  -- rules the top guarantees
  if west.merge.valid then
    assert !park.valid & !west.release[0].valid & !west.release[1].valid "merge cycle carries a park or a release";
    assert west.merge.source != west.merge.target "merge of a slot onto itself";
  endif;
  if west.release[0].valid & west.release[1].valid then
    assert west.release[0].slot != west.release[1].slot "two releases of one slot";
  endif;
  if west.release[1].valid then
    assert west.release[0].valid "release 1 without release 0";
  endif;
  if park.valid & park.named then
    for k: field do
      if west.release[k].valid then
        assert west.release[k].slot != park.slot "park and release of one slot in one cycle";
      endif;
    end;
  endif;
  assert !walker[b].valid -> walks[b] = 0 "walker idle with chains waiting";

  -- write port and allocation, from the free vector before this edge
  -- free entries are alike, so any one will do
  if park.valid then
    assert queued[b] > 0 "park command with an empty park queue";
    assert park_queue[b][0].uop = park.uop "park command for another micro-op";
    if !park.drop & !park_queue[b][0].killed then
      s := park.slot;
      writing := true;
      if table[b][s].valid then
        assert free_count(b) >= 1 "no entry for a reserved park";
        first := table[b][s].tail;
        for e: entry do
          if free[b][e] then
            second := e;
          endif;
        end;
        if fault = 7 & walker[b].valid then
          second := walker[b].address;
        endif;
      else
        assert free_count(b) >= 2 "no entries for a reserved park";
        for e: entry do
          if free[b][e] then
            first := e;
          endif;
        end;
        for e: entry do
          if free[b][e] & e != first then
            second := e;
          endif;
        end;
        if fault = 7 & walker[b].valid then
          first := walker[b].address;
        endif;
      endif;
      write_address := first;
    endif;
  endif;
  if west.merge.valid then
    x := west.merge.source;
    y := west.merge.target;
    if table[b][x].valid & table[b][y].valid then
      assert !writing "two writes on one edge";
      writing := true;
      splicing := true;
      write_address := fault = 6 ? table[b][y].tail : table[b][y].last;
    endif;
  endif;

  -- park, before the releases
  if park.valid then
    u := park_queue[b][0].uop;
    for k := 0 to park_depth - 1 do
      if k + 1 < queued[b] then
        park_queue[b][k] := park_queue[b][k + 1];
      else
        undefine park_queue[b][k];
      endif;
    end;
    queued[b] := queued[b] - 1;
    reserved[b] := reserved[b] - 2;
    if !writing | splicing then
      retire(u);
    else
      s := park.slot;
      sram[b][first].uop := u;
      sram[b][first].next := second;
      holds[b][first] := true;
      free[b][first] := false;
      free[b][second] := false;
      if table[b][s].valid then
        table[b][s].last := first;
        table[b][s].tail := second;
        table[b][s].count := table[b][s].count + 1;
      else
        table[b][s].valid := true;
        table[b][s].head := first;
        table[b][s].last := first;
        table[b][s].tail := second;
        table[b][s].count := 1;
      endif;
      expect_row[b][s].uop[expect_row[b][s].length] := u;
      expect_row[b][s].length := expect_row[b][s].length + 1;
      place[u] := in_chain;
    endif;
  endif;

  -- walker source: its own chain, or a release while idle
  if !walker[b].valid then
    for k: field do
      if west.release[k].valid & !walker[b].valid then
        if table[b][west.release[k].slot].valid then
          taken[k] := true;
          cover "release taken at once by an idle walker" true;
          walker[b].valid := true;
          walker[b].address := table[b][west.release[k].slot].head;
          walker[b].left := table[b][west.release[k].slot].count;
          expect_walker[b] := expect_row[b][west.release[k].slot];
          for j := 0 to uops - 1 do
            if j < expect_walker[b].length then
              place[expect_walker[b].uop[j]] := in_walk;
            endif;
          end;
        endif;
      endif;
    end;
  endif;
  reading := walker[b].valid;
  if reading then
    address := walker[b].address;
  endif;

  -- read port, one entry an edge, no bypass of the write port
  if reading then
    if writing & write_address = address then
      if splicing then
        error "merge splice meets the walker";
      else
        error "walker reads an entry on the edge it is written";
      endif;
    endif;
    assert holds[b][address] "walker reads an entry that holds no micro-op";
    u := sram[b][address].uop;
    assert expect_walker[b].length > 0 & expect_walker[b].uop[0] = u "chain out of park order";
    assert place[u] = in_walk "walker sends a micro-op that was not released";
    assert forall i: miss do !waits[u][i] end "released before its misses filled";
    list_pop(expect_walker[b]);
    retire(u);
    free[b][address] := true;
    holds[b][address] := false;
    walker[b].left := walker[b].left - 1;
    if walker[b].left > 0 then
      walker[b].address := sram[b][address].next;
    else
      undefine walker[b];
      walker[b].valid := false;
      list_clear(expect_walker[b]);
      walk_returned[b] := walk_returned[b] + 1;
    endif;
    undefine sram[b][address];
  endif;

  -- releases
  for k: field do
    if west.release[k].valid then
      s := west.release[k].slot;
      if !table[b][s].valid then
        if fault != 9 then
          walk_returned[b] := walk_returned[b] + 1;
        endif;
      else
        if !taken[k] then
          for j := 0 to uops - 1 do
            if j < expect_row[b][s].length then
              place[expect_row[b][s].uop[j]] := in_walk;
            endif;
          end;
          assert walks[b] < walk_depth "release without walk list space";
          walk_list[b][walks[b]].head := table[b][s].head;
          walk_list[b][walks[b]].count := table[b][s].count;
          expect_walk[b][walks[b]] := expect_row[b][s];
          walks[b] := walks[b] + 1;
        endif;
        free[b][table[b][s].tail] := true;
        undefine table[b][s];
        table[b][s].valid := false;
        list_clear(expect_row[b][s]);
      endif;
    endif;
  end;

  -- merge splice, a masked write of the next pointer
  if west.merge.valid then
    if table[b][x].valid then
      if !table[b][y].valid then
        cover "merge into an empty row" true;
        table[b][y] := table[b][x];
        expect_row[b][y] := expect_row[b][x];
      elsif fault = 6 then
        sram[b][table[b][y].tail].next := table[b][x].head;
        table[b][y].tail := table[b][x].tail;
        table[b][y].last := table[b][x].last;
        table[b][y].count := table[b][y].count + table[b][x].count + 1;
        list_append(expect_row[b][y], expect_row[b][x]);
      else
        sram[b][table[b][y].last].next := table[b][x].head;
        if fault != 5 then
          free[b][table[b][y].tail] := true;
        endif;
        table[b][y].tail := table[b][x].tail;
        table[b][y].last := table[b][x].last;
        table[b][y].count := table[b][y].count + table[b][x].count;
        list_append(expect_row[b][y], expect_row[b][x]);
      endif;
      undefine table[b][x];
      table[b][x].valid := false;
      list_clear(expect_row[b][x]);
    endif;
  endif;

  -- next chain for the walker
  if !walker[b].valid & walks[b] > 0 then
    walker[b].valid := true;
    walker[b].address := walk_list[b][0].head;
    walker[b].left := walk_list[b][0].count;
    expect_walker[b] := expect_walk[b][0];
    for w := 0 to walk_depth - 1 do
      if w + 1 < walks[b] then
        walk_list[b][w] := walk_list[b][w + 1];
        expect_walk[b][w] := expect_walk[b][w + 1];
      else
        undefine walk_list[b][w];
        list_clear(expect_walk[b][w]);
      endif;
    end;
    walks[b] := walks[b] - 1;
  endif;

  -- one park credit an edge, two entries reserved each
  if park_credits[b] + queued[b] < park_depth & free_count(b) >= reserved[b] + 2 then
    park_credits[b] := park_credits[b] + 1;
    reserved[b] := reserved[b] + 2;
  endif;
end;

-- merge control
function killed_record(r: record_entry): boolean;
begin
  return r.killed;
end;

function late_record(r: record_entry): boolean;
begin
  return !r.killed & !r.live[0] & !r.live[1];
end;

function pair_record(r: record_entry): boolean;
begin
  return !r.killed & r.live[0] & r.live[1] & r.id[0] != r.id[1];
end;

function single_record(r: record_entry): boolean;
begin
  return !r.killed & (r.live[0] | r.live[1]) & !pair_record(r);
end;

function primary(r: record_entry): miss;
begin
  return r.live[0] ? r.id[0] : r.id[1];
end;

function record_names(r: record_entry; i: miss): boolean;
begin
  return !r.killed & ((r.live[0] & r.id[0] = i) | (r.live[1] & r.id[1] = i));
end;

function pool_returned(s: slot): boolean;
begin
  return (exists k: field do command.release[k].valid & command.release[k].slot = s end)
    | (merged.valid & merged.source = s & fault != 1);
end;

function slot_touched(s: slot): boolean;
begin
  return touched[s] | (merged.valid & (merged.source = s | merged.target = s))
    | (command.merge.valid & (command.merge.source = s | command.merge.target = s));
end;

procedure meet_fills(f: fill_pair);
begin
  for l: lane do
    for p := 0 to park_depth - 1 do
      if p < eligible[l] then
        for k: field do
          if records[l][p].live[k] then
            if fills_name(f, records[l][p].id[k]) then
              records[l][p].live[k] := false;
              undefine records[l][p].id[k];
            endif;
          endif;
        end;
      endif;
    end;
  end;
end;

procedure pop_record(l: lane);
begin
  for p := 0 to park_depth - 1 do
    if p + 1 < recorded[l] then
      records[l][p] := records[l][p + 1];
    else
      undefine records[l][p];
    endif;
  end;
  recorded[l] := recorded[l] - 1;
  eligible[l] := eligible[l] - 1;
end;

procedure accept(l: lane; a: arrival);
var
  u: uop;
  r: record_entry;
begin
  -- idle micro-ops are alike, so any one will do
  for v: uop do
    if place[v] = idle then
      u := v;
    endif;
  end;
  undefine r;
  r.uop := u;
  r.killed := a = killed_park;
  switch a
  case one_0:
    r.id[0] := 0;
    r.id[1] := 0;
  case one_1:
    r.id[0] := 1;
    r.id[1] := 1;
  case both_01:
    r.id[0] := 0;
    r.id[1] := 1;
  endswitch;
  r.live[0] := !isundefined(r.id[0]);
  r.live[1] := !isundefined(r.id[1]);

  place[u] := in_queue;
  for i: miss do
    waits[u][i] := false;
  end;
  for k: field do
    if r.live[k] then
      waits[u][r.id[k]] := true;
      outstanding[r.id[k]] := true;
    endif;
  end;
  park_credits[l] := park_credits[l] - 1;
  park_queue[l][queued[l]].uop := u;
  park_queue[l][queued[l]].killed := r.killed;
  queued[l] := queued[l] + 1;
  records[l][recorded[l]] := r;
  recorded[l] := recorded[l] + 1;
end;

procedure take_fill(i: miss);
begin
  outstanding[i] := false;
  for u: uop do
    if place[u] != idle then
      waits[u][i] := false;
    endif;
  end;
end;

-- queued arrivals, 2 a record in the record queues and 3 more a record on two different misses
function hold_count(): 0..arrival_depth + lanes * park_depth * 5;
var
  n: 0..arrival_depth + lanes * park_depth * 5;
begin
  n := arrived;
  for l: lane do
    for p := 0 to park_depth - 1 do
      if p < recorded[l] then
        n := n + (pair_record(records[l][p]) ? 5 : 2);
      endif;
    end;
  end;
  return n;
end;

procedure clock(a0: arrival; a1: arrival; f: fill_pair);
var
  -- fills in decision
  fill_acts: array [field] of boolean;
  fill_slot: array [field] of slot;
  fill_known: array [field] of boolean;
  fill_release: array [field] of boolean;
  fill_slow: array [field] of boolean;
  fill_banks: array [field] of bank_set;
  fill_pairs: boolean;
  i: miss;
  touched_next: array [slot] of boolean;

  -- step
  pending: bank_set;
  pair_lane: bank_set;
  pair_step: boolean;
  block: bank_set;
  in_step: bank_set;
  handled: bank_set;
  needs_slot: bank_set;
  target: array [lane] of slot;
  rank: array [lane] of 0..lanes;
  ready_count: 0..slots;
  ordered: array [0..slots-1] of slot;
  stop: boolean;
  late_before: 0..lanes;
  earlier: 0..lanes;
  found_waiting: boolean;
  fresh: boolean;
  r: record_entry;
  pair_merge: boolean;
  needs_new: bank_set;
  late_short: bank_set;
  slot_deferred: bank_set;
  pair_later: bank_set;
  deferred: bank_set;
  merge_now: boolean;
  merge_next: merge_command;
  lane_final: boolean;
  a: miss;
  c: miss;
  wa: boolean;
  wc: boolean;
  sa: slot;
  sc: slot;
  used: array [slot] of boolean;
  written_next: array [miss] of boolean;
  single_next: array [miss] of boolean;
  late_room: 0..late_depth;
  late_push: bank_set;
  opened_arrival: boolean;

  -- releases
  offers: array [offer] of candidate;
  available: array [lane] of 0..walk_depth;
  fits: array [offer] of boolean;
  first: 0..6;
  second: 0..6;
  together: boolean;
  next: command_word;
  sent: array [offer] of boolean;
  spent: array [lane] of 0..2;
  skipped: array [lane] of 0..2;
  setting_next: array [slot] of boolean;
  checks_next: array [field] of check_entry;
  short: bank_set;
  open: array [slot] of boolean;
  low: 0..slots;
  high: 0..slots;
  keep: array [field] of boolean;
  picks_next: array [field] of pick_entry;

  -- group change
  complete: boolean;
  own_fills: boolean;
  arrival_lanes: bank_set;
  arrival_empty: boolean;
  head: arrival_entry;
  opened: boolean;
  opened_lanes: bank_set;
  opened_fills: fill_pair;
  stage_next: fill_pair;
  remaining: boolean;
  parked: bank_set;
  occupied_next: array [slot] of bank_set;
  seen: array [slot] of 0..misses;
  returning: array [lane] of 0..3;
begin
  undefine next;
  for l: lane do
    next.park[l].valid := false;
  end;
  for k: field do
    next.release[k].valid := false;
  end;
  next.merge.valid := false;
  for s: slot do
    touched_next[s] := false;
    used[s] := false;
    setting_next[s] := false;
    seen[s] := unfilled[s];
  end;
  for j: miss do
    written_next[j] := false;
    single_next[j] := false;
  end;
  for l: lane do
    late_push[l] := false;
  end;
  opened_arrival := false;

  -- fills in decision
  for k: field do
    fill_acts[k] := false;
    fill_release[k] := false;
    fill_slow[k] := false;
    fill_known[k] := false;
    undefine fill_slot[k];
    undefine fill_banks[k];
    if k < fill_count(stage_fills) then
      i := fill_id(stage_fills, k);
      if waiting[i] then
        fill_acts[k] := true;
        fill_slot[k] := group_slot[i];
        if written[i] then
          fill_known[k] := written_single[i];
        else
          fill_known[k] := !slot_touched(group_slot[i]);
        endif;
        for b: lane do
          fill_banks[k][b] := occupied[group_slot[i]][b] | written[i]
            | (command.park[b].valid & command.park[b].named & command.park[b].slot = group_slot[i]);
        end;
      endif;
    endif;
  end;
  fill_pairs := fill_acts[0] & fill_acts[1];
  if fill_pairs then
    fill_pairs := fill_slot[0] = fill_slot[1];
  endif;
  if fill_acts[0] then
    fill_release[0] := !fill_pairs & fill_known[0] & unfilled[fill_slot[0]] = 1;
    fill_slow[0] := !fill_pairs & !fill_known[0];
  endif;
  if fill_acts[1] then
    if fill_pairs then
      fill_release[1] := fill_known[0] & fill_known[1] & unfilled[fill_slot[1]] = 2;
      fill_slow[1] := !(fill_known[0] & fill_known[1]);
    else
      fill_release[1] := fill_known[1] & unfilled[fill_slot[1]] = 1;
      fill_slow[1] := !fill_known[1];
    endif;
  endif;
  cover "fill checked again after the count settles" fill_slow[0] | fill_slow[1];
  for k: field do
    if fill_acts[k] & fault != 8 then
      i := fill_id(stage_fills, k);
      waiting[i] := false;
      undefine group_slot[i];
      unfilled[fill_slot[k]] := unfilled[fill_slot[k]] - 1;
      touched_next[fill_slot[k]] := true;
    endif;
  end;

  -- parks of the group, one step
  late_room := late_depth - lates;
  ready_count := 0;
  undefine ordered;
  for s: slot do
    if pool[s] = pool_ready then
      ordered[ready_count] := s;
      ready_count := ready_count + 1;
    endif;
  end;
  pair_step := false;
  stop := false;
  for l: lane do
    pending[l] := active & eligible[l] > 0 & !done[l];
    pair_lane[l] := false;
    if pending[l] & !stop then
      pair_lane[l] := pair_record(records[l][0]);
      pair_step := pair_lane[l];
      stop := true;
    endif;
  end;

  late_before := 0;
  earlier := 0;
  for l: lane do
    block[l] := false;
    needs_slot[l] := false;
    rank[l] := earlier;
    needs_new[l] := false;
    late_short[l] := false;
    slot_deferred[l] := false;
    undefine target[l];
    if pending[l] then
      r := records[l][0];
      if pair_step then
        block[l] := !pair_lane[l] | merged.valid;
      else
        block[l] := pair_record(r);
      endif;
      if late_record(r) then
        needs_slot[l] := true;
        needs_new[l] := true;
        late_short[l] := late_before >= late_room;
        late_before := late_before + 1;
      elsif single_record(r) then
        found_waiting := waiting[primary(r)];
        if found_waiting then
          target[l] := group_slot[primary(r)];
        else
          -- the first lane of the step that names the miss takes the new slot for it
          fresh := true;
          for j: lane do
            if j < l & fresh & pending[j] then
              if record_names(records[j][0], primary(r)) then
                fresh := false;
                if rank[j] < ready_count then
                  target[l] := ordered[rank[j]];
                elsif fault = 13 then
                  target[l] := 0;
                endif;
              endif;
            endif;
          end;
          needs_slot[l] := fresh;
          needs_new[l] := fresh | fault != 13;
        endif;
      elsif pair_lane[l] then
        needs_slot[l] := !waiting[r.id[0]] & !waiting[r.id[1]];
        needs_new[l] := needs_slot[l];
      endif;

      -- a park that no step could decide before a release waits at the head of its queue for a later
      -- group, since the release may wait on port credit while fills keep arriving
      if !block[l] then
        if ready_count = 0 & needs_new[l] then
          slot_deferred[l] := late_record(r) ? fault != 12 : fault != 16;
        endif;
        if late_short[l] & fault != 14 & fault != 15 then
          slot_deferred[l] := true;
        endif;
      endif;
      if needs_slot[l] & !slot_deferred[l] then
        if rank[l] < ready_count then
          target[l] := ordered[rank[l]];
        else
          block[l] := true;
        endif;
      endif;
      if late_short[l] & !slot_deferred[l] & fault != 14 then
        block[l] := true;
      endif;
      if !r.killed then
        earlier := earlier + 1;
      endif;
    endif;
  end;
  cover "step ends for want of a ready slot" exists l: lane do pending[l] & needs_slot[l] & !slot_deferred[l] & rank[l] >= ready_count end;
  cover "late park deferred without a ready slot" exists l: lane do slot_deferred[l] & late_record(records[l][0]) & ready_count = 0 end;
  cover "park on a new miss deferred without a ready slot" exists l: lane do slot_deferred[l] & !late_record(records[l][0]) end;
  cover "late park deferred without late-queue room" exists l: lane do slot_deferred[l] & late_short[l] end;

  stop := bubble & fault != 4;
  for l: lane do
    if pending[l] & block[l] then
      stop := true;
    endif;
    in_step[l] := pending[l] & !stop;
  end;
  cover "parks held two cycles after a merge" merge_run = 0 | (bubble & exists l: lane do pending[l] end);

  -- the pair lane, alone in its step
  pair_merge := false;
  undefine merge_next;
  merge_next.valid := false;
  for l: lane do
    if pair_lane[l] & in_step[l] then
      r := records[l][0];
      a := r.id[0];
      c := r.id[1];
      wa := waiting[a];
      wc := waiting[c];
      if wa then
        sa := group_slot[a];
      endif;
      if wc then
        sc := group_slot[c];
      endif;
      if wa & wc then
        pair_merge := sa != sc;
      endif;
    endif;
  end;
  merge_now := pair_merge;
  assert !merge_now | !group_merged "second merge in one group";

  -- further parks on two misses leave the group with the merge's step
  for l: lane do
    pair_later[l] := merge_now & pending[l] & !pair_lane[l] & pair_record(records[l][0]) & fault != 17;
    deferred[l] := (in_step[l] & slot_deferred[l]) | pair_later[l];
    handled[l] := in_step[l] & !deferred[l];
  end;
  cover "further park on two misses leaves with the merge" merge_run = 0 | exists l: lane do pair_later[l] end;
  lane_final := active & (forall l: lane do !pending[l] | in_step[l] end) & !merge_now;

  -- park commands and table changes of the step
  for l: lane do
    if handled[l] then
      r := records[l][0];
      next.park[l].valid := true;
      next.park[l].uop := r.uop;
      next.park[l].drop := r.killed;
      next.park[l].named := true;
      if r.killed then
        -- a killed park names a slot that no release in the command register names
        next.park[l].named := false;
        for s: slot do
          if !next.park[l].named & (fault = 11 | !(exists k: field do command.release[k].valid & command.release[k].slot = s end)) then
            next.park[l].named := true;
            next.park[l].slot := s;
          endif;
        end;
      elsif late_record(r) then
        next.park[l].slot := target[l];
        used[target[l]] := true;
        pool[target[l]] := pool_used;
        unfilled[target[l]] := 0;
        late_push[l] := true;
        cover "late park" true;
      elsif single_record(r) then
        next.park[l].slot := target[l];
        if needs_slot[l] then
          used[target[l]] := true;
          pool[target[l]] := pool_used;
          unfilled[target[l]] := 1;
          waiting[primary(r)] := true;
          group_slot[primary(r)] := target[l];
          written_next[primary(r)] := true;
          single_next[primary(r)] := true;
        endif;
      else
        a := r.id[0];
        c := r.id[1];
        if needs_slot[l] then
          next.park[l].slot := target[l];
          used[target[l]] := true;
          pool[target[l]] := pool_used;
          unfilled[target[l]] := 2;
          waiting[a] := true;
          group_slot[a] := target[l];
          waiting[c] := true;
          group_slot[c] := target[l];
          written_next[a] := true;
          written_next[c] := true;
        elsif wa & wc then
          next.park[l].slot := sc;
          if merge_now then
            -- merge of the slot of miss0 onto that of miss1; the park goes into the target now
            cover "merge" true;
            merge_next.valid := true;
            merge_next.source := sa;
            merge_next.target := sc;
            for j: miss do
              if waiting[j] then
                if group_slot[j] = sa then
                  group_slot[j] := sc;
                endif;
              endif;
            end;
            if fault != 2 then
              unfilled[sc] := unfilled[sc] + unfilled[sa];
            endif;
            unfilled[sa] := 0;
          endif;
        elsif wa then
          next.park[l].slot := sa;
          waiting[c] := true;
          group_slot[c] := sa;
          unfilled[sa] := unfilled[sa] + 1;
          written_next[c] := true;
          touched_next[sa] := true;
        else
          next.park[l].slot := sc;
          waiting[a] := true;
          group_slot[a] := sc;
          unfilled[sc] := unfilled[sc] + 1;
          written_next[a] := true;
          touched_next[sc] := true;
        endif;
      endif;
    endif;
  end;

  for k: field do
    if fill_acts[k] & fault = 8 then
      i := fill_id(stage_fills, k);
      waiting[i] := false;
      undefine group_slot[i];
      unfilled[fill_slot[k]] := unfilled[fill_slot[k]] - 1;
      touched_next[fill_slot[k]] := true;
    endif;
  end;

  -- releases
  for b: lane do
    spent[b] := 0;
    for k: field do
      if command.release[k].valid & command.release[k].banks[b] then
        spent[b] := spent[b] + 1;
      endif;
    end;
    assert spent[b] <= walk_credits[b] "walk credits spent that were not held";
    available[b] := walk_credits[b] - spent[b];
    short[b] := available[b] < 1;
  end;
  undefine offers;
  for k: field do
    offers[k].valid := picks[k].valid;
    if picks[k].valid then
      offers[k].slot := picks[k].slot;
      offers[k].banks := picks[k].banks;
    endif;
    offers[k + 2].valid := k < lates;
    if k < lates then
      offers[k + 2].slot := late_queue[k].slot;
      for b: lane do
        offers[k + 2].banks[b] := b = late_queue[k].lane;
      end;
    endif;
    offers[k + 4].valid := fill_release[k];
    if fill_release[k] then
      offers[k + 4].slot := fill_slot[k];
      offers[k + 4].banks := fill_banks[k];
    endif;
  end;
  for o: offer do
    fits[o] := offers[o].valid & !merged.valid;
    if fits[o] & fault != 3 then
      fits[o] := forall b: lane do !offers[o].banks[b] | available[b] >= 1 end;
    endif;
  end;
  first := 6;
  for o: offer do
    if first = 6 & fits[o] & o != 3 then
      first := o;
    endif;
  end;
  second := 6;
  if first < 6 then
    for o: offer do
      if second = 6 & o > first & fits[o] & (o != 3 | first = 2) then
        together := fault = 3 | (forall b: lane do !(offers[first].banks[b] & offers[o].banks[b]) | available[b] >= 2 end);
        if together then
          second := o;
        endif;
      endif;
    end;
  endif;
  for o: offer do
    sent[o] := o = first | o = second;
  end;
  if first < 6 then
    next.release[0].valid := true;
    next.release[0].slot := offers[first].slot;
    next.release[0].banks := offers[first].banks;
    cover "release from the late queue" first = 2;
    cover "release from the release queue" first < 2;
  endif;
  if second < 6 then
    next.release[1].valid := true;
    next.release[1].slot := offers[second].slot;
    next.release[1].banks := offers[second].banks;
    assert next.release[0].slot != next.release[1].slot "two releases of one slot decided";
    cover "two releases decided in one cycle" true;
  endif;
  for k: field do
    if fill_release[k] & !sent[k + 4] then
      setting_next[fill_slot[k]] := true;
      cover "completed group waits for a release" true;
    endif;
  end;

  -- fills whose count was not known are checked again two cycles on
  for k: field do
    if rechecks[k].valid then
      if unfilled_seen[rechecks[k].slot] = 0 then
        setting_next[rechecks[k].slot] := true;
      endif;
    endif;
  end;
  for s: slot do
    if setting[s] then
      assert !queued_release[s] | picks[0].valid & picks[0].slot = s & sent[0] | picks[1].valid & picks[1].slot = s & sent[1] "group set twice in the release queue";
    endif;
  end;

  -- next picks, chosen one cycle ahead from the last cycle's short banks
  for s: slot do
    open[s] := queued_release[s] & !blocked[s]
      & !(exists k: field do picks[k].valid & picks[k].slot = s end);
  end;
  low := slots;
  high := slots;
  for s: slot do
    if open[s] then
      if low = slots then
        low := s;
      endif;
      high := s;
    endif;
  end;
  for k: field do
    keep[k] := picks[k].valid & !sent[k] & !(exists b: lane do picks[k].banks[b] & short_seen[b] end);
    if picks[k].valid then
      assert queued_release[picks[k].slot] "pick of a group that is not waiting";
    endif;
  end;
  for k: field do
    undefine picks_next[k];
    picks_next[k].valid := false;
  end;
  if keep[0] then
    picks_next[0] := picks[0];
  elsif low < slots then
    picks_next[0].valid := true;
    picks_next[0].slot := low;
    picks_next[0].banks := occupied[low];
  endif;
  if keep[1] then
    picks_next[1] := picks[1];
  elsif keep[0] then
    if low < slots then
      picks_next[1].valid := true;
      picks_next[1].slot := low;
      picks_next[1].banks := occupied[low];
    endif;
  elsif high < slots & high != low then
    picks_next[1].valid := true;
    picks_next[1].slot := high;
    picks_next[1].banks := occupied[high];
  endif;

  -- group change
  own_fills := lane_final & group_fills != no_fill;
  complete := lane_final | !active;
  for l: lane do
    arrival_lanes[l] := (l = 0 ? a0 : a1) != none;
  end;
  arrival_empty := !arrival_lanes[0] & !arrival_lanes[1] & f = no_fill;

  -- deferred records of the group stay and meet the group's fills as it closes
  for l: lane do
    if handled[l] then
      pop_record(l);
    endif;
    if in_step[l] | pair_later[l] then
      done[l] := true;
    endif;
  end;
  if lane_final then
    meet_fills(group_fills);
  endif;
  remaining := exists l: lane do eligible[l] > 0 end;
  group_merged := group_merged | merge_now;

  stage_next := no_fill;
  if lane_final then
    stage_next := group_fills;
  endif;
  opened := false;
  if complete then
    active := false;
    group_merged := false;
    for l: lane do
      done[l] := false;
    end;
    undefine group_fills;
    group_fills := no_fill;
    if arrived > 0 then
      head := arrivals[0];
      for k := 0 to arrival_depth - 1 do
        if k + 1 < arrived then
          arrivals[k] := arrivals[k + 1];
        else
          undefine arrivals[k];
        endif;
      end;
      arrived := arrived - 1;
      opened := true;
      opened_lanes := head.lanes;
      opened_fills := head.fills;
    elsif !arrival_empty then
      opened := true;
      opened_arrival := true;
      opened_lanes := arrival_lanes;
      opened_fills := f;
    elsif remaining then
      active := true;
    endif;
    if opened then
      for l: lane do
        if opened_lanes[l] then
          eligible[l] := eligible[l] + 1;
        endif;
      end;
      if !opened_lanes[0] & !opened_lanes[1] & !remaining & !own_fills then
        -- fills alone go straight to their decision
        stage_next := opened_fills;
      else
        active := true;
        group_fills := opened_fills;
      endif;
    endif;
  endif;
  if !arrival_empty & !opened_arrival then
    if arrived = arrival_depth then
      error "arrival at a full arrival queue";
    endif;
    arrivals[arrived].lanes := arrival_lanes;
    arrivals[arrived].fills := f;
    arrived := arrived + 1;
    cover "arrival waits for the decision" true;
  endif;

  -- banks
  for b: lane do
    returning[b] := walk_returned[b];
  end;
  bank_edge(0);
  bank_edge(1);

  -- registers
  -- walk credits; a bank outside a release's set returns its credit four cycles after the command
  -- register, where it is taken off again
  for b: lane do
    skipped[b] := 0;
    for k: field do
      if command.release[k].valid & !command.release[k].banks[b] then
        skipped[b] := skipped[b] + 1;
      endif;
    end;
    if fault != 10 then
      assert expected[return_delay - 1][b] <= returned[b] "walk credit return missing";
      walk_credits[b] := walk_credits[b] - spent[b] + returned[b] - expected[return_delay - 1][b];
    else
      assert walk_credits[b] - spent[b] + returned[b] <= walk_depth "walk credits above the walk list";
      walk_credits[b] := walk_credits[b] - spent[b] + returned[b];
    endif;
  end;
  returned := returning;
  for d := return_delay - 1 to 1 by -1 do
    expected[d] := expected[d - 1];
  end;
  for b: lane do
    expected[0][b] := skipped[b];
  end;

  -- banks that may hold a chain of each slot
  for s: slot do
    for b: lane do
      parked[b] := command.park[b].valid & command.park[b].named & command.park[b].slot = s;
    end;
    occupied_next[s] := occupied[s];
    if (exists k: field do command.release[k].valid & command.release[k].slot = s end)
      | (command.merge.valid & command.merge.source = s) then
      for b: lane do
        occupied_next[s][b] := false;
      end;
    elsif command.merge.valid & command.merge.target = s then
      for b: lane do
        occupied_next[s][b] := occupied[s][b] | parked[b] | occupied[command.merge.source][b]
          | (command.park[b].valid & command.park[b].named & command.park[b].slot = command.merge.source);
      end;
    else
      for b: lane do
        occupied_next[s][b] := occupied[s][b] | parked[b];
      end;
    endif;
  end;

  occupied := occupied_next;

  -- slot pool: a released slot returns while its release is in the command register, a merged-away
  -- slot while its merge is decided one cycle back; a ready slot is taken and refilled in a segment
  for s: slot do
    if pool[s] = pool_free then
      pool[s] := pool_ready;
    elsif pool_returned(s) then
      assert pool[s] = pool_used & !used[s] "slot returned that was not in use";
      pool[s] := pool_free;
    endif;
  end;

  -- release queue
  for s: slot do
    blocked[s] := exists b: lane do occupied[s][b] & short[b] end;
    if (sent[0] & picks[0].valid & picks[0].slot = s) | (sent[1] & picks[1].valid & picks[1].slot = s) then
      queued_release[s] := false;
    endif;
    if setting[s] then
      queued_release[s] := true;
    endif;
  end;
  setting := setting_next;
  picks := picks_next;
  short_seen := short;
  for n: field do
    if sent[n + 2] then
      for k := 0 to late_depth - 1 do
        if k + 1 < lates then
          late_queue[k] := late_queue[k + 1];
        else
          undefine late_queue[k];
        endif;
      end;
      lates := lates - 1;
    endif;
  end;
  for l: lane do
    if late_push[l] then
      assert lates < late_depth "late park pushed to a full late queue";
      late_queue[lates].slot := target[l];
      late_queue[lates].lane := l;
      lates := lates + 1;
    endif;
  end;
  for k: field do
    if checks[k].valid then
      rechecks[k] := checks[k];
      if merged.valid & merged.source = checks[k].slot then
        rechecks[k].slot := merged.target;
      endif;
    else
      undefine rechecks[k];
      rechecks[k].valid := false;
    endif;
    undefine checks_next[k];
    checks_next[k].valid := fill_slow[k];
    if fill_slow[k] then
      checks_next[k].slot := fill_slot[k];
    endif;
  end;
  checks := checks_next;

  -- table change flags for the next fill decision
  unfilled_seen := seen;
  written := written_next;
  written_single := single_next;
  touched := touched_next;
  bubble := merged.valid;

  -- command register, relay and west-edge registers; parks skip the relay
  west := relay;
  for l: lane do
    west.park[l] := command.park[l];
  end;
  relay := command;
  for l: lane do
    undefine relay.park[l];
    relay.park[l].valid := false;
  end;
  command := next;
  command.merge := merged;
  merged := merge_next;
  stage_fills := stage_next;

  -- lanes and the miss handler
  if a0 != none then
    accept(0, a0);
  endif;
  if a1 != none then
    accept(1, a1);
  endif;
  if f != no_fill then
    for k: field do
      if k < fill_count(f) then
        take_fill(fill_id(f, k));
      endif;
    end;
  endif;

  -- a miss that nothing waits on is the same as an idle id
  for j: miss do
    if outstanding[j] & !referenced(j) then
      outstanding[j] := false;
    endif;
  end;

  -- hold of the lanes from the next cycle
  if fault = 18 then
    behind := arrived >= 1;
  else
    behind := hold_count() >= hold_level;
  endif;
  cover "lanes held" behind;
end;

-- reference checks
function chain_ok(b: lane; head: entry; count: length; expect: list; var uses: entry_uses): boolean;
var
  e: entry;
begin
  if expect.length != count then
    return false;
  endif;
  e := head;
  for k := 0 to uops - 1 do
    if k < count then
      if !holds[b][e] | free[b][e] | sram[b][e].uop != expect.uop[k] then
        return false;
      endif;
      uses[e] := uses[e] + 1;
      if k + 1 < count then
        e := sram[b][e].next;
      endif;
    endif;
  end;
  return true;
end;

function bank_ok(b: lane): boolean;
var
  uses: entry_uses;
  e: entry;
begin
  for e: entry do
    uses[e] := 0;
  end;
  for s: slot do
    if table[b][s].valid then
      if !chain_ok(b, table[b][s].head, table[b][s].count, expect_row[b][s], uses) then
        return false;
      endif;
      if sram[b][table[b][s].last].next != table[b][s].tail then
        return false;
      endif;
      e := table[b][s].tail;
      if holds[b][e] | free[b][e] then
        return false;
      endif;
      uses[e] := uses[e] + 1;
    elsif expect_row[b][s].length != 0 then
      return false;
    endif;
  end;
  for w := 0 to walk_depth - 1 do
    if w < walks[b] then
      if !chain_ok(b, walk_list[b][w].head, walk_list[b][w].count, expect_walk[b][w], uses) then
        return false;
      endif;
    endif;
  end;
  if walker[b].valid then
    if !chain_ok(b, walker[b].address, walker[b].left, expect_walker[b], uses) then
      return false;
    endif;
  endif;
  for e: entry do
    if uses[e] > 1 | (uses[e] = 0) != free[b][e] then
      return false;
    endif;
  end;
  return true;
end;

function members(s: slot): 0..misses;
var
  n: 0..misses;
begin
  n := 0;
  for i: miss do
    if waiting[i] then
      if group_slot[i] = s then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- a slot in use is held by a waiting group, or by a group on its way to a release
function slot_held(s: slot): boolean;
begin
  return members(s) > 0 | queued_release[s] | setting[s]
    | (exists k: 0..late_depth-1 do k < lates & late_queue[k].slot = s end)
    | (exists k: field do checks[k].valid & checks[k].slot = s end)
    | (exists k: field do rechecks[k].valid & rechecks[k].slot = s end)
    | (exists k: field do command.release[k].valid & command.release[k].slot = s end)
    | (merged.valid & merged.source = s);
end;

startstate
begin
  for i: miss do
    outstanding[i] := false;
    waiting[i] := false;
    undefine group_slot[i];
    written[i] := false;
    written_single[i] := false;
  end;
  for u: uop do
    place[u] := idle;
    undefine waits[u];
  end;
  for l: lane do
    undefine records[l];
    recorded[l] := 0;
    eligible[l] := 0;
    done[l] := false;
    short_seen[l] := false;
  end;
  undefine arrivals;
  arrived := 0;
  behind := false;
  active := false;
  group_merged := false;
  group_fills := no_fill;
  stage_fills := no_fill;
  for s: slot do
    unfilled[s] := 0;
    unfilled_seen[s] := 0;
    pool[s] := pool_ready;
    touched[s] := false;
    queued_release[s] := false;
    setting[s] := false;
    blocked[s] := false;
    for b: lane do
      occupied[s][b] := false;
    end;
  end;
  undefine merged;
  merged.valid := false;
  bubble := false;
  undefine picks;
  for k: field do
    picks[k].valid := false;
  end;
  undefine late_queue;
  lates := 0;
  undefine checks;
  undefine rechecks;
  for k: field do
    checks[k].valid := false;
    rechecks[k].valid := false;
  end;
  undefine command;
  command.merge.valid := false;
  for k: field do
    command.release[k].valid := false;
  end;
  for l: lane do
    command.park[l].valid := false;
  end;
  relay := command;
  west := command;
  for d := 0 to return_delay - 1 do
    for b: lane do
      expected[d][b] := 0;
    end;
  end;
  for b: lane do
    walk_credits[b] := walk_depth;
    returned[b] := 0;
    park_credits[b] := 0;
    undefine park_queue[b];
    queued[b] := 0;
    reserved[b] := 0;
    for e: entry do
      free[b][e] := true;
      holds[b][e] := false;
    end;
    undefine sram[b];
    for s: slot do
      undefine table[b][s];
      table[b][s].valid := false;
      list_clear(expect_row[b][s]);
    end;
    undefine walk_list[b];
    for w := 0 to walk_depth - 1 do
      list_clear(expect_walk[b][w]);
    end;
    walks[b] := 0;
    undefine walker[b];
    walker[b].valid := false;
    list_clear(expect_walker[b]);
    walk_returned[b] := 0;
  end;
end;

function quiet(): boolean;
begin
  return (forall u: uop do place[u] = idle end)
    & (forall b: lane do walk_returned[b] = 0 & returned[b] = 0 & walk_credits[b] = walk_depth end)
    & (forall d: 0..return_delay-1 do forall b: lane do expected[d][b] = 0 end end);
end;

ruleset a0: arrival; a1: arrival; f: fill_pair do
  rule "cycle"
    can_arrive(0, a0) & can_arrive(1, a1) & arriving(a0, a1) <= idle_count() & can_fill(f)
    & (merge_run = 0 | (a0 != killed_park & a1 != killed_park & f != fill_01))
  ==>
  begin
    clock(a0, a1, f);
  end;
end;

-- drain: no parks, every outstanding miss fills, all in one step; the cycles are
-- those of the rule above, so their states are checked there
rule "drain"
  !quiet()
==>
var
  cycles: 0..drain_limit;
begin
  cycles := 0;
  while !quiet() & cycles < drain_limit do
    if arrived = arrival_depth then
      clock(none, none, no_fill);
    elsif outstanding[0] & outstanding[1] then
      clock(none, none, fill_01);
    elsif outstanding[0] then
      clock(none, none, fill_0);
    elsif outstanding[1] then
      clock(none, none, fill_1);
    else
      clock(none, none, no_fill);
    endif;
    cycles := cycles + 1;
  end;
  assert quiet() "drain leaves micro-ops or walk credits behind";
end;

invariant "chain broken, shared or lost"
  forall b: lane do bank_ok(b) end;

invariant "reserved entries not free"
  forall b: lane do reserved[b] <= free_count(b) end;

invariant "waiting miss not outstanding"
  forall i: miss do waiting[i] -> (outstanding[i] | fill_pending(i)) end;

invariant "unfilled count"
  forall s: slot do unfilled[s] = members(s) end;

invariant "waiting miss in a free slot"
  forall i: miss do waiting[i] -> pool[group_slot[i]] = pool_used end;

invariant "slot lost"
  forall s: slot do pool[s] = pool_used -> slot_held(s) end;

