const
  lanes: 2;
  misses: 2;
  slots: 2;
  uops: 3;
  park_depth: 1;
  walk_depth: 1;
  late_depth: 1;
  drain_limit: 40;

  -- arrival queue and the hold of the lanes, sized by the bound of the planned rules
  pair_weight: 3;
  single_weight: 1;
  hold_level: 3;
  arrival_depth: 8;

  -- planted by make model-faults, each one rule of the frozen RTL: 1 further parks that need a merge
  -- wait out the merge and are deferred one a step, 2 a park that finds no ready slot waits for one,
  -- 3 a late park waits for room in the late queue, 4 the hold counts queue entries alone, at a
  -- quarter of the depth, 5 the hold weighs a record on two misses as one on one miss
  fault: 0;

type
  lane: 0..lanes-1;
  miss: 0..misses-1;
  slot: 0..slots-1;
  uop: scalarset(uops);
  field: 0..1;
  weight: 0..arrival_depth + lanes * park_depth * pair_weight;

  arrival: enum {none, late, one_0, one_1, both_01};
  fill_set: enum {no_fill, fill_0, fill_1, fill_01};
  location: enum {idle, in_record, in_slot, in_walk};
  pool_state: enum {pool_returning, pool_free, pool_ready, pool_used};

  bank_set: array [lane] of boolean;
  miss_set: array [miss] of boolean;

  record_entry: record
    uop: uop;
    live: array [field] of boolean;
    id: array [field] of miss;
    heavy: boolean;
  end;

  arrival_entry: record
    lanes: bank_set;
    fills: fill_set;
  end;

  late_entry: record
    slot: slot;
    lane: lane;
  end;

var
  -- reference
  place: array [uop] of location;
  home: array [uop] of record
    bank: lane;
    slot: slot;
  end;
  waits: array [uop] of miss_set;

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
  group_fills: fill_set;
  stage_fills: fill_set;
  merged_last: boolean;
  bubble: boolean;

  -- tables
  waiting: array [miss] of boolean;
  group_slot: array [miss] of slot;
  unfilled: array [slot] of 0..misses;
  pool: array [slot] of pool_state;
  occupied: array [slot] of bank_set;

  -- releases and walks
  queued_release: array [slot] of boolean;
  late_queue: array [0..late_depth-1] of late_entry;
  lates: 0..late_depth;
  walk_credits: array [lane] of 0..walk_depth;

function fills_name(f: fill_set; i: miss): boolean;
begin
  switch f
  case fill_0: return i = 0;
  case fill_1: return i = 1;
  case fill_01: return true;
  else return false;
  endswitch;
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

function late_record(r: record_entry): boolean;
begin
  return !r.live[0] & !r.live[1];
end;

function pair_record(r: record_entry): boolean;
begin
  return r.live[0] & r.live[1] & r.id[0] != r.id[1];
end;

function single_record(r: record_entry): boolean;
begin
  return (r.live[0] | r.live[1]) & !pair_record(r);
end;

function primary(r: record_entry): miss;
begin
  return r.live[0] ? r.id[0] : r.id[1];
end;

function record_names(r: record_entry; i: miss): boolean;
begin
  return (r.live[0] & r.id[0] = i) | (r.live[1] & r.id[1] = i);
end;

-- hold count: queue entries and every undecided record, a record on two misses weighing more
function hold_count(): weight;
var
  n: weight;
begin
  n := arrived;
  if fault != 4 then
    for l: lane do
      for p := 0 to park_depth - 1 do
        if p < recorded[l] then
          n := n + ((records[l][p].heavy & fault != 5) ? pair_weight : single_weight);
        endif;
      end;
    end;
  endif;
  return n;
end;

function hold(): boolean;
begin
  if fault = 4 then
    return arrived >= arrival_depth / 4;
  endif;
  return hold_count() >= hold_level;
end;

procedure meet_fills(f: fill_set);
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
  r.heavy := pair_record(r);
  place[u] := in_record;
  for i: miss do
    waits[u][i] := record_names(r, i);
  end;
  records[l][recorded[l]] := r;
  recorded[l] := recorded[l] + 1;
end;

-- a fill taken at the pins counts for every park accepted before it
procedure take_fills(f: fill_set);
begin
  for u: uop do
    if place[u] != idle then
      for i: miss do
        if fills_name(f, i) then
          waits[u][i] := false;
        endif;
      end;
    endif;
  end;
end;

procedure park_into(l: lane; u: uop; s: slot);
begin
  place[u] := in_slot;
  home[u].bank := l;
  home[u].slot := s;
  occupied[s][l] := true;
end;

-- the banks of a slot take a walk each, and its micro-ops leave their rows
procedure release(s: slot);
begin
  for b: lane do
    if occupied[s][b] then
      assert walk_credits[b] > 0 "release without walk credit";
      walk_credits[b] := walk_credits[b] - 1;
    endif;
  end;
  for u: uop do
    if place[u] = in_slot then
      if home[u].slot = s then
        assert forall i: miss do !waits[u][i] end "released before its misses filled";
        place[u] := in_walk;
        undefine home[u].slot;
      endif;
    endif;
  end;
  for b: lane do
    occupied[s][b] := false;
  end;
  queued_release[s] := false;
  assert pool[s] = pool_used "release of a slot not in use";
  pool[s] := pool_returning;
end;

function can_release(s: slot; spent: bank_set): boolean;
begin
  return forall b: lane do !occupied[s][b] | (walk_credits[b] > 0 & !spent[b]) end;
end;

procedure clock(a0: arrival; a1: arrival; f: fill_set; port: boolean);
var
  i: miss;
  s: slot;
  completed: array [slot] of boolean;

  -- step
  pending: bank_set;
  pair_lane: bank_set;
  pair_step: boolean;
  block: bank_set;
  in_step: bank_set;
  handled: bank_set;
  deferred: bank_set;
  needs_slot: bank_set;
  target: array [lane] of slot;
  rank: array [lane] of 0..lanes;
  ready_count: 0..slots;
  ordered: array [0..slots-1] of slot;
  stop: boolean;
  late_before: 0..lanes;
  late_room: 0..late_depth;
  earlier: 0..lanes;
  fresh: boolean;
  r: record_entry;
  pair_merge: boolean;
  merge_now: boolean;
  merge_source: slot;
  merge_target: slot;
  lane_final: boolean;
  wa: boolean;
  wc: boolean;
  sa: slot;
  sc: slot;
  late_push: bank_set;

  -- releases
  sent: 0..2;
  spent: bank_set;

  -- group change
  complete: boolean;
  own_fills: boolean;
  arrival_lanes: bank_set;
  arrival_empty: boolean;
  head: arrival_entry;
  opened: boolean;
  opened_arrival: boolean;
  opened_lanes: bank_set;
  opened_fills: fill_set;
  stage_next: fill_set;
  remaining: boolean;
begin
  for l: lane do
    late_push[l] := false;
    spent[l] := false;
    deferred[l] := false;
  end;
  for t: slot do
    completed[t] := false;
  end;
  opened_arrival := false;

  -- fills in decision
  for j: miss do
    if fills_name(stage_fills, j) & waiting[j] then
      s := group_slot[j];
      waiting[j] := false;
      undefine group_slot[j];
      unfilled[s] := unfilled[s] - 1;
      if unfilled[s] = 0 then
        completed[s] := true;
      endif;
    endif;
  end;

  -- parks of the group, one step
  late_room := late_depth - lates;
  ready_count := 0;
  undefine ordered;
  for t: slot do
    if pool[t] = pool_ready then
      ordered[ready_count] := t;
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
    undefine target[l];
    if pending[l] then
      r := records[l][0];
      if pair_step then
        block[l] := !pair_lane[l] | merged_last;
      else
        block[l] := pair_record(r);
      endif;
      if late_record(r) then
        needs_slot[l] := true;
        if late_before >= late_room then
          -- the late queue is full, and only a release on port credit empties it
          if fault = 3 then
            block[l] := true;
          else
            deferred[l] := true;
          endif;
        endif;
        late_before := late_before + 1;
      elsif single_record(r) then
        if waiting[primary(r)] then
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
                elsif ready_count = 0 & fault != 2 then
                  deferred[l] := true;
                else
                  block[l] := true;
                endif;
              endif;
            endif;
          end;
          needs_slot[l] := fresh;
        endif;
      elsif pair_lane[l] then
        needs_slot[l] := !waiting[r.id[0]] & !waiting[r.id[1]];
      endif;
      if needs_slot[l] & !deferred[l] then
        if rank[l] < ready_count then
          target[l] := ordered[rank[l]];
        elsif ready_count = 0 & (late_record(r) | fault != 2) then
          -- every slot may wait on port credit, so the park waits for a later group
          deferred[l] := true;
        else
          block[l] := true;
        endif;
      endif;
      earlier := earlier + 1;
    endif;
  end;
  cover "park deferred for want of a slot" exists l: lane do deferred[l] & !late_record(records[l][0]) end;
  cover "late park deferred for want of late queue room" exists l: lane do deferred[l] & late_record(records[l][0]) & ready_count > 0 end;

  stop := bubble;
  for l: lane do
    if pending[l] & block[l] then
      stop := true;
    endif;
    in_step[l] := pending[l] & !stop;
  end;

  -- the pair lane, alone in its step
  pair_merge := false;
  for l: lane do
    if pair_lane[l] & in_step[l] then
      r := records[l][0];
      wa := waiting[r.id[0]];
      wc := waiting[r.id[1]];
      if wa then
        sa := group_slot[r.id[0]];
      endif;
      if wc then
        sc := group_slot[r.id[1]];
      endif;
      if wa & wc then
        pair_merge := sa != sc;
      endif;
    endif;
  end;
  merge_now := pair_merge & !group_merged;
  for l: lane do
    if pair_lane[l] & in_step[l] & pair_merge & group_merged then
      deferred[l] := true;
    endif;
    -- the further parks on two misses of the group leave with the merge's step
    if merge_now & pending[l] & !pair_lane[l] & pair_record(records[l][0]) & fault != 1 then
      deferred[l] := true;
      in_step[l] := true;
    endif;
    handled[l] := in_step[l] & !deferred[l];
  end;
  lane_final := active & (forall l: lane do !pending[l] | in_step[l] end) & !merge_now;

  -- park decisions and table changes of the step
  undefine merge_source;
  undefine merge_target;
  for l: lane do
    if handled[l] then
      r := records[l][0];
      if late_record(r) then
        park_into(l, r.uop, target[l]);
        pool[target[l]] := pool_used;
        unfilled[target[l]] := 0;
        late_push[l] := true;
      elsif single_record(r) then
        park_into(l, r.uop, target[l]);
        if needs_slot[l] then
          pool[target[l]] := pool_used;
          unfilled[target[l]] := 1;
          waiting[primary(r)] := true;
          group_slot[primary(r)] := target[l];
        endif;
      elsif needs_slot[l] then
        park_into(l, r.uop, target[l]);
        pool[target[l]] := pool_used;
        unfilled[target[l]] := 2;
        for k: field do
          waiting[r.id[k]] := true;
          group_slot[r.id[k]] := target[l];
        end;
      elsif wa & wc then
        if merge_now then
          cover "merge" true;
          merge_source := sa;
          merge_target := sc;
          for j: miss do
            if waiting[j] then
              if group_slot[j] = sa then
                group_slot[j] := sc;
              endif;
            endif;
          end;
          for u: uop do
            if place[u] = in_slot then
              if home[u].slot = sa then
                home[u].slot := sc;
              endif;
            endif;
          end;
          unfilled[sc] := unfilled[sc] + unfilled[sa];
          unfilled[sa] := 0;
          for b: lane do
            occupied[sc][b] := occupied[sc][b] | occupied[sa][b];
            occupied[sa][b] := false;
          end;
          pool[sa] := pool_returning;
        endif;
        park_into(l, r.uop, sc);
      elsif wa then
        park_into(l, r.uop, sa);
        waiting[r.id[1]] := true;
        group_slot[r.id[1]] := sa;
        unfilled[sa] := unfilled[sa] + 1;
      else
        park_into(l, r.uop, sc);
        waiting[r.id[0]] := true;
        group_slot[r.id[0]] := sc;
        unfilled[sc] := unfilled[sc] + 1;
      endif;
    endif;
  end;

  -- releases, two a cycle, none in the cycle after a merge decision: waiting groups by slot number,
  -- then the late queue, then the groups completed in this cycle
  sent := 0;
  if !merged_last then
    for t: slot do
      if queued_release[t] & sent < 2 & can_release(t, spent) then
        for b: lane do
          spent[b] := spent[b] | occupied[t][b];
        end;
        release(t);
        sent := sent + 1;
      endif;
    end;
    if lates > 0 & sent < 2 & can_release(late_queue[0].slot, spent) then
      cover "release from the late queue" true;
      for b: lane do
        spent[b] := spent[b] | occupied[late_queue[0].slot][b];
      end;
      release(late_queue[0].slot);
      sent := sent + 1;
      for k := 0 to late_depth - 1 do
        if k + 1 < lates then
          late_queue[k] := late_queue[k + 1];
        else
          undefine late_queue[k];
        endif;
      end;
      lates := lates - 1;
    endif;
    for t: slot do
      if completed[t] & sent < 2 & can_release(t, spent) then
        for b: lane do
          spent[b] := spent[b] | occupied[t][b];
        end;
        release(t);
        completed[t] := false;
        sent := sent + 1;
      endif;
    end;
  endif;
  for t: slot do
    if completed[t] then
      cover "completed group waits for walk credit" true;
      queued_release[t] := true;
    endif;
  end;
  for l: lane do
    if late_push[l] then
      late_queue[lates].slot := target[l];
      late_queue[lates].lane := l;
      lates := lates + 1;
    endif;
  end;

  -- group change
  own_fills := lane_final & group_fills != no_fill;
  complete := lane_final | !active;
  for l: lane do
    arrival_lanes[l] := (l = 0 ? a0 : a1) != none;
  end;
  arrival_empty := !arrival_lanes[0] & !arrival_lanes[1] & f = no_fill;

  for l: lane do
    if handled[l] then
      pop_record(l);
    endif;
    if in_step[l] then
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
    -- fills cannot be held back, so a full queue loses one
    if arrived = arrival_depth then
      error "arrival queue overflow";
    endif;
    arrivals[arrived].lanes := arrival_lanes;
    arrivals[arrived].fills := f;
    arrived := arrived + 1;
  endif;

  -- slot pool: a released or merged-away slot is free from the next cycle and ready from the one after
  for t: slot do
    if pool[t] = pool_free then
      pool[t] := pool_ready;
    elsif pool[t] = pool_returning then
      pool[t] := pool_free;
    endif;
  end;

  -- walks finish only while the ports give credit
  if port then
    for b: lane do
      if walk_credits[b] < walk_depth then
        for u: uop do
          if place[u] = in_walk & home[u].bank = b then
            place[u] := idle;
            undefine home[u];
            undefine waits[u];
          endif;
        end;
        walk_credits[b] := walk_credits[b] + 1;
      endif;
    end;
  endif;

  bubble := merged_last;
  merged_last := merge_now;
  stage_fills := stage_next;

  -- lanes and the miss handler
  if a0 != none then
    accept(0, a0);
  endif;
  if a1 != none then
    accept(1, a1);
  endif;
  take_fills(f);
  behind := hold();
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

function slot_held(s: slot): boolean;
begin
  return members(s) > 0 | queued_release[s]
    | (exists k: 0..late_depth-1 do k < lates & late_queue[k].slot = s end);
end;

function quiet(): boolean;
begin
  return (forall u: uop do place[u] = idle end) & arrived = 0 & !active
    & (forall b: lane do walk_credits[b] = walk_depth end);
end;

startstate
begin
  for u: uop do
    place[u] := idle;
    undefine home[u];
    undefine waits[u];
  end;
  for l: lane do
    undefine records[l];
    recorded[l] := 0;
    eligible[l] := 0;
    done[l] := false;
    walk_credits[l] := walk_depth;
  end;
  undefine arrivals;
  arrived := 0;
  behind := false;
  active := false;
  group_merged := false;
  group_fills := no_fill;
  stage_fills := no_fill;
  merged_last := false;
  bubble := false;
  for i: miss do
    waiting[i] := false;
    undefine group_slot[i];
  end;
  for s: slot do
    unfilled[s] := 0;
    pool[s] := pool_ready;
    queued_release[s] := false;
    for b: lane do
      occupied[s][b] := false;
    end;
  end;
  undefine late_queue;
  lates := 0;
end;

ruleset a0: arrival; a1: arrival; f: fill_set; port: boolean do
  rule "cycle"
    (a0 = none | (recorded[0] < park_depth & !behind))
    & (a1 = none | (recorded[1] < park_depth & !behind))
    & (a0 = none ? 0 : 1) + (a1 = none ? 0 : 1) <= idle_count()
  ==>
  begin
    clock(a0, a1, f, port);
  end;
end;

-- drain: no parks, the ports give credit and every miss that a micro-op waits on fills, all in one
-- step; the cycles are those of the rule above, so their states are checked there
rule "drain"
  !quiet()
==>
var
  cycles: 0..drain_limit;
  wanted: miss_set;
begin
  cycles := 0;
  while !quiet() & cycles < drain_limit do
    for i: miss do
      wanted[i] := waiting[i] | exists u: uop do place[u] != idle & waits[u][i] end;
    end;
    if arrived = arrival_depth then
      clock(none, none, no_fill, true);
    elsif wanted[0] & wanted[1] then
      clock(none, none, fill_01, true);
    elsif wanted[0] then
      clock(none, none, fill_0, true);
    elsif wanted[1] then
      clock(none, none, fill_1, true);
    else
      clock(none, none, no_fill, true);
    endif;
    cycles := cycles + 1;
  end;
  assert quiet() "drain leaves micro-ops, records or walk credits behind";
end;

invariant "parked micro-op outside the group of its misses"
  forall u: uop do place[u] = in_slot ->
    (pool[home[u].slot] = pool_used
     & forall i: miss do waits[u][i] -> (waiting[i] & group_slot[i] = home[u].slot) end) end;

invariant "parked micro-op outside its slot's banks"
  forall u: uop do place[u] = in_slot -> occupied[home[u].slot][home[u].bank] end;

invariant "unfilled count"
  forall s: slot do unfilled[s] = members(s) end;

invariant "waiting miss in a free slot"
  forall i: miss do waiting[i] -> pool[group_slot[i]] = pool_used end;

invariant "slot lost"
  forall s: slot do pool[s] = pool_used -> slot_held(s) end;

invariant "walk credit lost"
  forall b: lane do walk_credits[b] = walk_depth | exists u: uop do place[u] = in_walk & home[u].bank = b end end;
