module wib_merge_control
  import wib_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // records on the lane registers, accepted in the last cycle
  input  logic [BANKS-1:0]             record_valid,
  input  logic [BANKS-1:0]             record_killed,
  input  logic [BANKS-1:0][MISS_W-1:0] record_miss0,
  input  logic [BANKS-1:0][MISS_W-1:0] record_miss1,
  input  logic [BANKS-1:0]             record_unfilled0,
  input  logic [BANKS-1:0]             record_unfilled1,
  input  logic [BANKS-1:0]             record_tag,

  // fills on the pin register of IDs in the table, accepted in the same cycle as those records; the IDs
  // twice, for the groups and for the table lookup
  input  logic [1:0]                   fill_valid,
  input  logic [1:0][MISS_W-1:0]       fill_id,
  input  logic [1:0][MISS_W-1:0]       fill_key,

  // releases in the command register, and walk credits for the next ones
  input  logic [1:0]                   issued_valid,
  input  logic [1:0][SLOT_W-1:0]       issued_slot,
  input  logic [BANKS-1:0]             credit_one,
  input  logic [BANKS-1:0]             credit_two,

  // banks that may hold a chain of each slot, and the park commands in the command register
  input  logic [MISSES-1:0][BANKS-1:0] occupied,
  input  logic [BANKS-1:0]             issued_park_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0] issued_park_slot,
  input  logic                         issued_merge_valid,
  input  logic [SLOT_W-1:0]            issued_merge_from,
  input  logic [SLOT_W-1:0]            issued_merge_to,

  // commands decided in this cycle
  output logic [BANKS-1:0]             park_valid,
  output logic [BANKS-1:0][SLOT_W-1:0] park_slot,
  output logic [1:0]                   release_valid,
  output logic [1:0][SLOT_W-1:0]       release_slot,
  output logic [1:0][MISS_W-1:0]       release_miss,
  output logic [1:0][BANKS-1:0]        release_banks,
  output logic                         merge_valid,
  output logic [SLOT_W-1:0]            merge_from,
  output logic [SLOT_W-1:0]            merge_to,

  // the decision runs behind the arriving groups, so the lanes hold their parks back
  output logic                         behind
);

  localparam int LANES = BANKS;
  localparam int SEGMENTS = 8;
  localparam int RANK_W = $clog2(LANES);
  localparam int AVAIL_W = $clog2(SEGMENTS + 1);
  localparam int WRITES = LANES;
  localparam int CANDIDATES = 6;

  // the lanes are held at HOLD_LEVEL; parks of four more cycles, up to five decision cycles each, may
  // still arrive, so the arrival queue holds HOLD_LEVEL + 4 x 8 x 5 (specification, section Backlog)
  localparam int HOLD_LEVEL = 40;
  localparam int QUEUE_DEPTH = HOLD_LEVEL + 4 * LANES * 5;
  localparam int HOLD_W = $clog2(9 * QUEUE_DEPTH + 2 * LANES * PARK_DEPTH * 5 + 1);

  // ones among the bits below a lane
  function automatic logic [AVAIL_W-1:0] count_below(input logic [LANES-1:0] bits, input int lane);
    logic [AVAIL_W-1:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      if (i < lane) begin
        total = total + AVAIL_W'(bits[i]);
      end
    end
    return total;
  endfunction

  // record queue heads
  logic [LANES-1:0]               head_eligible;
  logic [LANES-1:0]               head_present;
  logic [LANES-1:0]               head_killed;
  logic [LANES-1:0][MISS_W-1:0]   head_miss0;
  logic [LANES-1:0][MISS_W-1:0]   head_miss1;
  logic [LANES-1:0]               head_differ;
  logic [LANES-1:0]               head_unfilled0;
  logic [LANES-1:0]               head_unfilled1;
  logic [LANES-1:0]               head_tag;
  logic [LANES-1:0]               eligible_many;
  logic [LANES-1:0]               queue_open;
  logic [LANES-1:0][MISS_W-1:0]   next_miss;
  logic [LANES-1:0]               next_waiting;
  logic [LANES-1:0][SLOT_W-1:0]   next_slot;
  logic [LANES-1:0]               looked;
  logic                           looked_waiting;
  logic [SLOT_W-1:0]              looked_slot;
  logic                           ask_valid;
  logic [LANES-1:0]               ask_lane;
  logic                           ask_field;
  logic [MISS_W-1:0]              ask_key;
  logic                           ask_next_valid;
  logic [LANES-1:0]               ask_next_lane;
  logic                           ask_next_field;
  logic [MISS_W-1:0]              ask_next_key;
  logic [LANES-1:0][1:0]          head_known;
  logic [LANES-1:0]               first_known;
  logic [LANES-1:0][1:0]          now_waiting;
  logic [LANES-1:0][1:0][SLOT_W-1:0] now_slot;
  logic [LANES-1:0]               held_waiting;
  logic [LANES-1:0][SLOT_W-1:0]   held_slot;
  logic [LANES-1:0]               head_waiting;
  logic [LANES-1:0][SLOT_W-1:0]   head_slot;
  logic [1:0]                     kept_known;
  logic [1:0][MISS_W-1:0]         kept_key;
  logic [1:0]                     kept_waiting;
  logic [1:0][SLOT_W-1:0]         kept_slot;
  logic [1:0]                     kept_now_waiting;
  logic [1:0][SLOT_W-1:0]         kept_now_slot;
  logic [1:0][SLOT_W-1:0]         kept_held_slot;
  logic [1:0]                     kept_guard;
  logic                           kept_turn;
  logic                           kept_victim;

  // group whose parks are in decision
  logic                           group_active;
  logic                           group_merged;
  logic                           group_bubble;
  logic [LANES-1:0]               lane_done;
  logic [1:0]                     group_fill_valid;
  logic [1:0][MISS_W-1:0]         group_fill_id;
  logic [2:0]                     gap_pending;

  // fills in decision, those of the group whose last parks were decided in the last cycle
  logic [1:0]                     stage_fill_valid;
  logic [1:0][MISS_W-1:0]         stage_fill_id;
  logic [1:0]                     early_waiting;
  logic [1:0][SLOT_W-1:0]         early_slot;

  // groups waiting for the decision
  logic                           queue_push;
  logic [2:0]                     queue_push_gap;
  logic                           queue_pop;
  logic                           queue_skip;
  logic                           queue_head_valid;
  logic [2:0]                     queue_head_gap;
  logic [LANES-1:0]               queue_head_lanes;
  logic [1:0]                     queue_head_fill_valid;
  logic [1:0][MISS_W-1:0]         queue_head_fill_id;
  logic [$clog2(QUEUE_DEPTH + 1)-1:0] queue_level;
  logic [$clog2(8 * QUEUE_DEPTH + 1)-1:0] queue_last_gaps;
  logic [2:0]                     last_gap_pending;
  logic [LANES-1:0][2:0]          lane_records;
  logic [LANES-1:0][2:0]          lane_heavy;
  logic [HOLD_W-1:0]              hold_count;
  logic [1:0]                     arrive_fill_valid;
  logic                           arrive_busy;

  // writes of the last cycle
  logic [WRITES-1:0]              written_valid;
  logic [WRITES-1:0][MISS_W-1:0]  written_id;
  logic [WRITES-1:0][SLOT_W-1:0]  written_slot;
  logic [WRITES-1:0]              written_single;
  logic [1:0]                     cleared_valid;
  logic [1:0][MISS_W-1:0]         cleared_id;
  logic                           merged_valid;
  logic [SLOT_W-1:0]              merged_from;
  logic [SLOT_W-1:0]              merged_to;
  logic                           merged_valid_id;
  logic [SLOT_W-1:0]              merged_from_id;
  logic [SLOT_W-1:0]              merged_to_id;
  logic                           merged_valid_count;
  logic [SLOT_W-1:0]              merged_from_count;
  logic [SLOT_W-1:0]              merged_to_count;
  logic [SEGMENTS-1:0]            created_valid;
  logic [SEGMENTS-1:0][SLOT_W-1:0] created_slot;
  logic [SEGMENTS-1:0][1:0]       created_count;
  logic                           grown_valid;
  logic [SLOT_W-1:0]              grown_slot;
  logic [1:0][SLOT_W-1:0]         dropped_slot;

  // tables
  logic [MISSES-1:0]              row_waiting;
  logic [MISSES-1:0][SLOT_W-1:0]  row_slot;
  logic [MISSES-1:0]              row_moved;
  logic [WRITES-1:0][SLOT_W-1:0]  row_write_value;
  logic [MISSES-1:0]              count_one;
  logic [MISSES-1:0]              count_two;
  logic [MISSES-1:0]              count_zero;
  logic [SEGMENTS-1:0]            ready_valid;
  logic [SEGMENTS-1:0][SLOT_W-1:0] ready_slot;
  logic [SEGMENTS-1:0]            segment_used;

  // ready slots in order
  logic [AVAIL_W-1:0]             available;
  logic [SEGMENTS-1:0][SLOT_W-1:0] ordered_slot;
  logic [SEGMENTS-1:0][SEGMENTS-1:0] ordered_segment;

  // lane classes
  logic [LANES-1:0]               pending;
  logic [LANES-1:0]               is_killed;
  logic [LANES-1:0]               is_late;
  logic [LANES-1:0]               is_pair;
  logic [LANES-1:0]               is_single;
  logic [LANES-1:0]               names0;
  logic [LANES-1:0]               names1;
  logic [LANES-1:0][MISS_W-1:0]   primary;
  logic [LANES-1:0][LANES-1:0]    first_of;
  logic [LANES-1:0]               first_self;
  logic [LANES-1:0]               pair_lane;
  logic                           pair_step;
  logic [LANES-1:0]               early_block;
  logic [LANES-1:0]               candidate;
  logic [LANES-1:0][RANK_W-1:0]   rank;
  logic [LANES-1:0]               rank_short;
  logic [LANES-1:0][SLOT_W-1:0]   new_slot;
  logic [LANES-1:0][SEGMENTS-1:0] new_segment;

  // lookups
  logic [LANES-1:0]               found_waiting;
  logic [LANES-1:0][SLOT_W-1:0]   found_slot;

  // targets
  logic [LANES-1:0][SLOT_W-1:0]   single_target;
  logic [LANES-1:0]               single_new;
  logic [MISS_W-1:0]              pair_a;
  logic [MISS_W-1:0]              pair_b;
  logic                           pair_waiting_a;
  logic                           pair_waiting_b;
  logic [SLOT_W-1:0]              pair_slot_a;
  logic [SLOT_W-1:0]              pair_slot_b;
  logic [SLOT_W-1:0]              pair_new_slot;
  logic                           pair_join;
  logic                           pair_merge;
  logic                           pair_add_a;
  logic                           pair_add_b;
  logic                           pair_new;
  logic [SLOT_W-1:0]              pair_target;
  logic [SLOT_W-1:0]              safe_slot;

  // step
  logic [LANES-1:0]               needs_slot;
  logic [LANES-1:0]               block;
  logic [LANES-1:0]               in_step;
  logic [LANES-1:0]               handled;
  logic                           pair_in_step;
  logic                           pair_acts;
  logic [LANES-1:0]               needs_new;
  logic [LANES-1:0]               late_short;
  logic [LANES-1:0]               slot_deferred;
  logic [LANES-1:0]               pair_later;
  logic [LANES-1:0]               deferred;
  logic                           merge_now;
  logic                           lane_final;

  // fills
  logic [1:0]                     look_waiting;
  logic [1:0][SLOT_W-1:0]         look_slot;
  logic [1:0]                     group_waiting;
  logic [1:0][SLOT_W-1:0]         group_slot;
  logic [1:0]                     group_waiting_now;
  logic [1:0][SLOT_W-1:0]         group_slot_now;
  logic [1:0][MISS_W-1:0]         next_fill_id;
  logic [1:0]                     fill_waiting;
  logic [1:0][SLOT_W-1:0]         fill_slot;
  logic [1:0]                     fill_known;
  logic [1:0]                     fill_one;
  logic [1:0]                     fill_two;
  logic [1:0]                     fill_acts;
  logic                           fill_pair;
  logic [1:0]                     fill_release;
  logic [1:0]                     fill_slow;
  logic [1:0][LANES-1:0]          fill_banks;

  // releases
  logic [LANES-1:0]               late_offer;
  logic [LANES-1:0]               late_push;
  logic [LANES-1:0][SLOT_W-1:0]   late_push_slot;
  logic [LANES-1:0][MISS_W-1:0]   late_push_miss;
  logic [4:0]                     late_room;
  logic [1:0]                     late_take;
  logic [1:0]                     late_valid;
  logic [1:0][SLOT_W-1:0]         late_slot;
  logic [1:0][MISS_W-1:0]         late_miss;
  logic [1:0][LANES-1:0]          late_banks;
  logic [1:0]                     pick_valid;
  logic [1:0][SLOT_W-1:0]         pick_slot;
  logic [1:0][MISS_W-1:0]         pick_miss;
  logic [1:0][LANES-1:0]          pick_banks;
  logic [1:0]                     pick_take;
  logic [CANDIDATES-1:0]          offer_valid;
  logic [CANDIDATES-1:0][SLOT_W-1:0] offer_slot;
  logic [CANDIDATES-1:0][MISS_W-1:0] offer_miss;
  logic [CANDIDATES-1:0][LANES-1:0] offer_banks;
  logic [CANDIDATES-1:0]          offer_sent;
  logic [3:0]                     wait_valid;
  logic [1:0][SLOT_W-1:0]         wait_slot;
  logic [1:0][MISS_W-1:0]         wait_miss;
  logic [1:0]                     check_valid;
  logic [1:0]                     recheck_valid;
  logic [1:0][SLOT_W-1:0]         recheck_slot;
  logic [1:0][MISS_W-1:0]         recheck_miss;

  // group change at this edge
  logic                           complete;
  logic                           gap_first;
  logic                           open_empty;
  logic                           open_queued;
  logic                           open_arrived;
  logic                           open_direct;
  logic                           arrived_empty;
  logic                           fills_from_lanes;

  // record queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wib_record_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (record_valid[lane]),
      .in_killed      (record_killed[lane]),
      .in_miss0       (record_miss0[lane]),
      .in_miss1       (record_miss1[lane]),
      .in_unfilled0   (record_unfilled0[lane]),
      .in_unfilled1   (record_unfilled1[lane]),
      .in_tag         (record_tag[lane]),
      .open           (queue_open[lane]),
      .pop            (handled[lane]),
      .close          (lane_final),
      .fill_valid     (group_fill_valid),
      .fill_id        (group_fill_id),
      .head_eligible  (head_eligible[lane]),
      .head_present   (head_present[lane]),
      .head_killed    (head_killed[lane]),
      .head_miss0     (head_miss0[lane]),
      .head_miss1     (head_miss1[lane]),
      .head_differ    (head_differ[lane]),
      .head_unfilled0 (head_unfilled0[lane]),
      .head_unfilled1 (head_unfilled1[lane]),
      .head_tag       (head_tag[lane]),
      .next_miss      (next_miss[lane]),
      .next_waiting   (next_waiting[lane]),
      .next_slot      (next_slot[lane]),
      .held_waiting   (held_waiting[lane]),
      .held_slot      (held_slot[lane]),
      .looked         (looked[lane]),
      .looked_waiting (looked_waiting),
      .looked_slot    (looked_slot),
      .head_waiting   (head_waiting[lane]),
      .head_slot      (head_slot[lane]),
      .head_known     (first_known[lane]),
      .eligible_many  (eligible_many[lane]),
      .records        (lane_records[lane]),
      .heavy_records  (lane_heavy[lane])
    );
  end

  wib_group_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_group_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .offer           (!arrived_empty),
    .push            (queue_push),
    .push_gap        (queue_push_gap),
    .push_lanes      (record_valid),
    .push_fill_valid (arrive_fill_valid),
    .push_fill_id    (fill_id),
    .pop             (queue_pop),
    .skip            (queue_skip),
    .head_valid      (queue_head_valid),
    .head_gap        (queue_head_gap),
    .head_lanes      (queue_head_lanes),
    .head_fill_valid (queue_head_fill_valid),
    .head_fill_id    (queue_head_fill_id),
    .level           (queue_level),
    .last_gaps       (queue_last_gaps)
  );

  wib_id_table #(
    .WRITES (WRITES)
  ) u_id_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (written_valid),
    .write_id     (written_id),
    .write_slot   (written_slot),
    .clear_valid  (cleared_valid),
    .clear_id     (cleared_id),
    .merge_valid  (merged_valid_id),
    .merge_from   (merged_from_id),
    .merge_to     (merged_to_id),
    .waiting      (row_waiting),
    .slot         (row_slot),
    .moved        (row_moved),
    .write_value  (row_write_value)
  );

  wib_slot_table #(
    .SEGMENTS (SEGMENTS)
  ) u_slot_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .set_valid    (created_valid),
    .set_slot     (created_slot),
    .set_count    (created_count),
    .add_valid    (grown_valid),
    .add_slot     (grown_slot),
    .merge_valid  (merged_valid_count),
    .merge_from   (merged_from_count),
    .merge_to     (merged_to_count),
    .drop_valid   (cleared_valid),
    .drop_slot    (dropped_slot),
    .count_one    (count_one),
    .count_two    (count_two),
    .count_zero   (count_zero),
    .return_valid (issued_valid),
    .return_slot  (issued_slot),
    .used         (segment_used),
    .ready_valid  (ready_valid),
    .ready_slot   (ready_slot)
  );

  wib_release_queue #(
    .SETS       (4),
    .LATE_DEPTH (16)
  ) u_release_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .set_valid      (wait_valid),
    .set_slot       ({wait_slot, dropped_slot}),
    .set_miss       ({wait_miss, cleared_id}),
    .occupied       (occupied),
    .short          (~credit_one),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .pick_miss      (pick_miss),
    .pick_banks     (pick_banks),
    .pick_take      (pick_take),
    .late_offer     (late_offer),
    .late_push      (late_push),
    .late_push_slot (late_push_slot),
    .late_push_miss (late_push_miss),
    .late_room      (late_room),
    .late_valid     (late_valid),
    .late_slot      (late_slot),
    .late_miss      (late_miss),
    .late_banks     (late_banks),
    .late_take      (late_take)
  );

  // ready slots in segment order
  always_comb begin
    ordered_slot = '0;
    ordered_segment = '0;
    available = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (ready_valid[k]) begin
        ordered_slot[available[RANK_W-1:0]] = ready_slot[k];
        ordered_segment[available[RANK_W-1:0]][k] = 1'b1;
        available = available + AVAIL_W'(1);
      end
    end
  end

  // lane classes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      pending[j] = group_active && head_eligible[j] && !lane_done[j];
      is_killed[j] = head_killed[j];
      is_late[j] = !head_killed[j] && !head_unfilled0[j] && !head_unfilled1[j];
      is_pair[j] = !head_killed[j] && head_unfilled0[j] && head_unfilled1[j] && head_differ[j];
      is_single[j] = !head_killed[j] && (head_unfilled0[j] || head_unfilled1[j]) && !is_pair[j];
      names0[j] = !head_killed[j] && head_unfilled0[j];
      names1[j] = !head_killed[j] && head_unfilled1[j];
      primary[j] = head_unfilled0[j] ? head_miss0[j] : head_miss1[j];
    end
  end

  // the first lane of the step that names a single lane's miss takes the new slot for it
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [LANES-1:0] hits;
      logic seen;
      hits = '0;
      for (int i = 0; i < j; i++) begin
        hits[i] = pending[i] && ((names0[i] && (head_miss0[i] == primary[j])) || (names1[i] && (head_miss1[i] == primary[j])));
      end
      first_self[j] = !(|hits);
      first_of[j] = '0;
      seen = 1'b0;
      for (int i = 0; i < j; i++) begin
        first_of[j][i] = hits[i] && !seen;
        seen = seen || hits[i];
      end
      first_of[j][j] = first_self[j];
    end
  end

  // a pair lane is decided alone in its step, when it is the first lane with a record; a step of other
  // lanes ends before it
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      pair_lane[t] = pending[t] && is_pair[t] && !seen;
      seen = seen || pending[t];
    end
    pair_step = |pair_lane;
  end

  // step limits known from the records: a pair lane goes alone and not right after a merge, and late
  // parks need room in the late queue
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [AVAIL_W-1:0] late_before;
      late_before = count_below(pending & is_late, j);
      if (pair_step) begin
        early_block[j] = pending[j] && (!pair_lane[j] || merged_valid || !(&head_known[j]));
      end else begin
        early_block[j] = pending[j] && (is_pair[j] || (is_single[j] && !head_known[j][0]));
      end
      late_short[j] = is_late[j] && ({1'b0, late_before} >= late_room);
      candidate[j] = pending[j] && !is_killed[j];
    end
    for (int j = 0; j < LANES; j++) begin
      logic [AVAIL_W-1:0] earlier;
      earlier = count_below(candidate, j);
      rank[j] = earlier[RANK_W-1:0];
      rank_short[j] = earlier >= available;
      new_slot[j] = ordered_slot[rank[j]];
      new_segment[j] = ordered_segment[rank[j]];
    end
  end

  // a slot kept for the next cycle follows this cycle's merge, and the last cycle's merge, which the rows
  // read for a new head did not yet hold; the last cycle's merge is the one in the command register
  function automatic logic [SLOT_W-1:0] remap(input logic [SLOT_W-1:0] slot, input logic now_valid, input logic [SLOT_W-1:0] now_from, input logic [SLOT_W-1:0] now_to, input logic last_valid, input logic [SLOT_W-1:0] last_from, input logic [SLOT_W-1:0] last_to);
    logic [SLOT_W-1:0] moved;
    moved = (last_valid && (slot == last_from)) ? last_to : slot;
    return (now_valid && (moved == now_from)) ? now_to : moved;
  endfunction

  // the table state of each head's first unfilled miss is looked up one cycle ahead, and that of two more
  // misses is kept for the second misses of the next pair lanes; all are brought up to date here with the
  // last cycle's writes and with the fills in decision, which belong to an earlier group than these parks
  always_comb begin
    for (int q = 0; q < LANES + 2; q++) begin
      logic [MISS_W-1:0] key;
      logic was_waiting;
      logic [SLOT_W-1:0] was_slot;
      logic write_hit;
      logic [SLOT_W-1:0] write_value;
      logic clear_hit;
      logic fill_hit;
      logic waiting;
      logic [SLOT_W-1:0] slot;
      if (q < LANES) begin
        key = primary[q];
        was_waiting = head_waiting[q];
        was_slot = head_slot[q];
      end else begin
        key = kept_key[q - LANES];
        was_waiting = kept_waiting[q - LANES];
        was_slot = kept_slot[q - LANES];
      end
      write_hit = 1'b0;
      write_value = '0;
      clear_hit = 1'b0;
      fill_hit = 1'b0;
      for (int w = 0; w < WRITES; w++) begin
        if (written_valid[w] && (written_id[w] == key)) begin
          write_hit = 1'b1;
          write_value = write_value | written_slot[w];
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (cleared_valid[k] && (cleared_id[k] == key)) begin
          clear_hit = 1'b1;
        end
        if (stage_fill_valid[k] && (stage_fill_id[k] == key)) begin
          fill_hit = 1'b1;
        end
      end
      waiting = !fill_hit && (write_hit || (!clear_hit && was_waiting));
      slot = write_hit ? write_value : was_slot;
      // a merge is followed by a cycle without parks, so only the state kept for the next cycle follows it
      if (q < LANES) begin
        now_waiting[q][0] = waiting;
        now_slot[q][0] = slot;
        held_waiting[q] = waiting;
        held_slot[q] = remap(slot, merged_valid, merged_from, merged_to, issued_merge_valid, issued_merge_from, issued_merge_to);
      end else begin
        kept_now_waiting[q - LANES] = waiting;
        kept_now_slot[q - LANES] = slot;
        kept_held_slot[q - LANES] = remap(slot, merged_valid, merged_from, merged_to, issued_merge_valid, issued_merge_from, issued_merge_to);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      logic [1:0] hit;
      for (int e = 0; e < 2; e++) begin
        hit[e] = kept_known[e] && (kept_key[e] == head_miss1[j]);
      end
      now_waiting[j][1] = |(hit & kept_now_waiting);
      now_slot[j][1] = (kept_now_slot[0] & {SLOT_W{hit[0]}}) | (kept_now_slot[1] & {SLOT_W{hit[1] && !hit[0]}});
      head_known[j] = {|hit, first_known[j]};
      found_waiting[j] = now_waiting[j][0];
      found_slot[j] = now_slot[j][0];
    end
  end

  // a new second miss replaces the entry that the first pair lane does not name, else the older one
  always_comb begin
    logic [MISS_W-1:0] first_pair_miss;
    logic seen;
    first_pair_miss = '0;
    seen = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (pending[j] && is_pair[j] && !seen) begin
        first_pair_miss = head_miss1[j];
      end
      seen = seen || (pending[j] && is_pair[j]);
    end
    for (int e = 0; e < 2; e++) begin
      kept_guard[e] = seen && kept_known[e] && (kept_key[e] == first_pair_miss);
    end
    kept_victim = kept_guard[0] || (!kept_guard[1] && kept_turn);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_known <= '0;
      kept_turn <= 1'b0;
      kept_key <= '0;
      kept_waiting <= '0;
      kept_slot <= '0;
    end else begin
      if (ask_valid && ask_field) begin
        kept_turn <= !kept_victim;
      end
      for (int e = 0; e < 2; e++) begin
        if (ask_valid && ask_field && ((e == 1) == kept_victim)) begin
          kept_known[e] <= 1'b1;
          kept_key[e] <= ask_key;
          kept_waiting[e] <= looked_waiting;
          kept_slot[e] <= looked_slot;
        end else begin
          kept_waiting[e] <= kept_now_waiting[e];
          kept_slot[e] <= kept_held_slot[e];
        end
      end
    end
  end

  // a row read through its group of 16 rows, then the group; an ID at or above MISSES reads as not waiting
  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = MISSES / GROUP_ROWS;
  localparam int GROUP_W = MISS_W - $clog2(GROUP_ROWS);

  function automatic logic [SLOT_W:0] read_row(input logic [MISS_W-1:0] key, input logic [MISSES-1:0] flag, input logic [MISSES-1:0][SLOT_W-1:0] slot);
    logic [GROUPS-1:0][GROUP_ROWS-1:0][SLOT_W:0] rows;
    logic [(1 << GROUP_W)-1:0][SLOT_W:0] in_group;
    for (int r = 0; r < MISSES; r++) begin
      rows[r / GROUP_ROWS][r % GROUP_ROWS] = {flag[r], slot[r]};
    end
    in_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      in_group[g] = rows[g][key[MISS_W-GROUP_W-1:0]];
    end
    return in_group[key[MISS_W-1:MISS_W-GROUP_W]];
  endfunction

  // the first unfilled miss of the record that may be head at the next edge, and the key of the extra
  // lookup: read from the rows and corrected for this cycle's writes and clears by comparing the key
  // with them; the merge of this cycle follows in the next, with the state kept
  always_comb begin
    for (int q = 0; q <= LANES; q++) begin
      logic [MISS_W-1:0] key;
      logic row_hit;
      logic [SLOT_W-1:0] row_value;
      logic write_hit;
      logic [SLOT_W-1:0] write_value;
      logic clear_hit;
      key = (q < LANES) ? next_miss[q] : ask_key;
      {row_hit, row_value} = read_row(key, row_waiting, row_slot);
      write_hit = 1'b0;
      write_value = '0;
      for (int w = 0; w < WRITES; w++) begin
        if (written_valid[w] && (written_id[w] == key)) begin
          write_hit = 1'b1;
          write_value = write_value | written_slot[w];
        end
      end
      clear_hit = (cleared_valid[0] && (cleared_id[0] == key)) || (cleared_valid[1] && (cleared_id[1] == key));
      if (q < LANES) begin
        next_waiting[q] = write_hit || (!clear_hit && row_hit);
        next_slot[q] = write_hit ? write_value : row_value;
      end else begin
        looked_waiting = write_hit || (!clear_hit && row_hit);
        looked_slot = write_hit ? write_value : row_value;
      end
    end
  end

  // one more lookup a cycle, for the lowest lane whose head lacks one: the second miss of a pair, or a
  // first miss that changed when the first field filled while the head waited; the key is chosen in one
  // cycle and looked up in the next, and kept only if the head still names it
  always_comb begin
    logic seen;
    logic [1:0] pair_count;
    pair_count = '0;
    for (int j = 0; j < LANES; j++) begin
      if ((pair_count < 2'd2) && pending[j] && is_pair[j]) begin
        pair_count = pair_count + 2'd1;
      end
    end
    ask_next_valid = 1'b0;
    ask_next_lane = '0;
    ask_next_field = 1'b0;
    ask_next_key = '0;
    seen = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      logic [1:0] pairs_before;
      logic want_first;
      logic want_second;
      logic busy_first;
      logic busy_second;
      busy_first = ask_valid && ask_lane[j] && !ask_field;
      busy_second = ask_valid && ask_lane[j] && ask_field;
      want_first = pending[j] && (is_single[j] || is_pair[j]) && !head_known[j][0] && !busy_first;
      pairs_before = '0;
      for (int i = 0; i < j; i++) begin
        pairs_before = pairs_before + 2'(pending[i] && is_pair[i]);
      end
      want_second = pending[j] && is_pair[j] && (pairs_before < 2'd2) && !head_known[j][1] && !busy_second;
      if (!seen && want_first) begin
        ask_next_valid = 1'b1;
        ask_next_lane[j] = 1'b1;
        ask_next_key = primary[j];
      end else if (!seen && want_second) begin
        ask_next_valid = 1'b1;
        ask_next_lane[j] = 1'b1;
        ask_next_field = 1'b1;
        ask_next_key = head_miss1[j];
      end
      seen = seen || want_first || want_second;
    end
    // with the pending lanes served, the second miss of a pair at the head of a lane outside the group
    if (!seen && (pair_count < 2'd2)) begin
      for (int j = LANES - 1; j >= 0; j--) begin
        if (!pending[j] && head_present[j] && is_pair[j] && !head_known[j][1] && !(ask_valid && ask_lane[j] && ask_field)) begin
          ask_next_valid = 1'b1;
          ask_next_lane = LANES'(1) << j;
          ask_next_field = 1'b1;
          ask_next_key = head_miss1[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_valid <= 1'b0;
      ask_lane <= '0;
      ask_field <= 1'b0;
      ask_key <= '0;
    end else begin
      ask_valid <= ask_next_valid;
      ask_lane <= ask_next_lane;
      ask_field <= ask_next_field;
      ask_key <= ask_next_key;
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      looked[j] = ask_valid && ask_lane[j] && !ask_field && (ask_key == primary[j]);
    end
  end

  // single lanes: the waiting miss's slot, or the slot of the first lane that names it
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [SLOT_W-1:0] fresh;
      fresh = '0;
      for (int i = 0; i <= j; i++) begin
        if (first_of[j][i]) begin
          fresh = fresh | new_slot[i];
        end
      end
      single_target[j] = found_waiting[j] ? found_slot[j] : fresh;
      single_new[j] = is_single[j] && first_self[j] && !found_waiting[j];
    end
  end

  // the pair lane, as the specification orders its cases
  always_comb begin
    pair_a = '0;
    pair_b = '0;
    pair_waiting_a = 1'b0;
    pair_waiting_b = 1'b0;
    pair_slot_a = '0;
    pair_slot_b = '0;
    pair_new_slot = '0;
    for (int t = 0; t < LANES; t++) begin
      if (pair_lane[t]) begin
        pair_a = pair_a | head_miss0[t];
        pair_b = pair_b | head_miss1[t];
        pair_waiting_a = pair_waiting_a | now_waiting[t][0];
        pair_waiting_b = pair_waiting_b | now_waiting[t][1];
        pair_slot_a = pair_slot_a | now_slot[t][0];
        pair_slot_b = pair_slot_b | now_slot[t][1];
        pair_new_slot = pair_new_slot | new_slot[t];
      end
    end
    pair_join = pair_waiting_a && pair_waiting_b && (pair_slot_a == pair_slot_b);
    pair_merge = pair_waiting_a && pair_waiting_b && (pair_slot_a != pair_slot_b);
    pair_add_b = pair_waiting_a && !pair_waiting_b;
    pair_add_a = !pair_waiting_a && pair_waiting_b;
    pair_new = !pair_waiting_a && !pair_waiting_b;
    if (pair_merge || pair_add_a) begin
      pair_target = pair_slot_b;
    end else if (pair_join || pair_add_b) begin
      pair_target = pair_slot_a;
    end else begin
      pair_target = pair_new_slot;
    end
  end

  // a killed park names a slot that no release of the same bank cycle names
  always_comb begin
    safe_slot = SLOT_W'(2);
    for (int candidate_slot = 1; candidate_slot >= 0; candidate_slot--) begin
      if (!(issued_valid[0] && (issued_slot[0] == SLOT_W'(candidate_slot))) && !(issued_valid[1] && (issued_slot[1] == SLOT_W'(candidate_slot)))) begin
        safe_slot = SLOT_W'(candidate_slot);
      end
    end
  end

  // the step ends before the first lane that cannot go, and a merge ends the group's parks for a cycle
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      needs_slot[j] = pending[j] && (is_late[j] || single_new[j] || (pair_lane[j] && pair_new));
      needs_new[j] = pending[j] && (is_late[j] || (is_single[j] && !found_waiting[j]) || (pair_lane[j] && pair_new));
      // a park that needs a slot when the step has no ready slot at all, or a late park without room in
      // the late queue, waits at the head of its queue for a later group instead of stopping the step,
      // because the slot or the room returns only with a release, and a release may wait on port credit
      // while fills keep arriving. A later lane that names the same new miss goes with it. The late
      // parks pushed in a step stay the first ones offered, as the late queue's packing needs.
      slot_deferred[j] = !early_block[j] && ((needs_new[j] && (available == '0)) || (pending[j] && late_short[j]));
      block[j] = early_block[j] || (needs_slot[j] && rank_short[j] && !slot_deferred[j]);
    end
    for (int j = 0; j < LANES; j++) begin
      logic stop;
      stop = group_bubble;
      for (int i = 0; i <= j; i++) begin
        stop = stop | block[i];
      end
      in_step[j] = pending[j] && !stop;
    end
    pair_in_step = |(in_step & pair_lane);
    merge_now = pair_in_step && pair_merge;
    pair_acts = pair_in_step;
    // every further park on two misses of the group leaves it with the merge's step and is decided in a
    // later group, which decides one merge in turn
    pair_later = merge_now ? (pending & is_pair & ~pair_lane) : '0;
    for (int j = 0; j < LANES; j++) begin
      deferred[j] = (in_step[j] && slot_deferred[j]) || pair_later[j];
      handled[j] = in_step[j] && !deferred[j];
    end
    lane_final = group_active && ((pending & ~in_step) == '0) && !merge_now;
  end

  // park commands
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      park_valid[j] = handled[j];
      if (is_killed[j]) begin
        park_slot[j] = safe_slot;
      end else if (is_late[j]) begin
        park_slot[j] = new_slot[j];
      end else if (is_single[j]) begin
        park_slot[j] = single_target[j];
      end else begin
        park_slot[j] = pair_target;
      end
    end
  end

  // the merge leaves from its register one cycle after the decision, so no release of the next decision
  // and no park of the one after may meet it at the banks
  assign merge_valid = merged_valid;
  assign merge_from = merged_from;
  assign merge_to = merged_to;

  // late parks of this step go to the late queue and are released in order
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      late_offer[j] = pending[j] && is_late[j];
      late_push[j] = handled[j] && is_late[j];
      late_push_slot[j] = new_slot[j];
      late_push_miss[j] = head_tag[j] ? head_miss1[j] : head_miss0[j];
    end
  end

  // ready slots taken by this step
  always_comb begin
    segment_used = '0;
    for (int j = 0; j < LANES; j++) begin
      if (handled[j] && needs_slot[j]) begin
        segment_used = segment_used | new_segment[j];
      end
    end
  end

  // fills of the group next in line, looked up one cycle before it opens, in the table as it stands after
  // this cycle's writes, clears and merge; while a group's parks are in decision, the state of its fills is
  // kept current like that of the heads
  always_comb begin
    next_fill_id = queue_head_valid ? queue_head_fill_id : fill_key;
    for (int k = 0; k < 2; k++) begin
      logic [MISS_W-1:0] key;
      logic row_hit;
      logic [SLOT_W-1:0] row_value;
      logic [SLOT_W:0] moved_read;
      logic write_hit;
      logic [SLOT_W-1:0] write_value;
      logic clear_hit;
      key = next_fill_id[k];
      {row_hit, row_value} = read_row(key, row_waiting, row_slot);
      moved_read = read_row(key, row_moved, row_slot);
      write_hit = 1'b0;
      write_value = '0;
      for (int w = 0; w < WRITES; w++) begin
        if (written_valid[w] && (written_id[w] == key)) begin
          write_hit = 1'b1;
          write_value = write_value | row_write_value[w];
        end
      end
      clear_hit = (cleared_valid[0] && (cleared_id[0] == key)) || (cleared_valid[1] && (cleared_id[1] == key));
      look_waiting[k] = write_hit || (!clear_hit && row_hit);
      if (write_hit) begin
        look_slot[k] = write_value;
      end else if (moved_read[SLOT_W]) begin
        look_slot[k] = merged_to_id;
      end else begin
        look_slot[k] = row_value;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [MISS_W-1:0] key;
      logic write_hit;
      logic [SLOT_W-1:0] write_value;
      logic clear_hit;
      logic [SLOT_W-1:0] value;
      key = group_fill_id[k];
      write_hit = 1'b0;
      write_value = '0;
      clear_hit = (cleared_valid[0] && (cleared_id[0] == key)) || (cleared_valid[1] && (cleared_id[1] == key));
      clear_hit = clear_hit || (stage_fill_valid[0] && (stage_fill_id[0] == key)) || (stage_fill_valid[1] && (stage_fill_id[1] == key));
      for (int w = 0; w < WRITES; w++) begin
        if (written_valid[w] && (written_id[w] == key)) begin
          write_hit = 1'b1;
          write_value = write_value | written_slot[w];
        end
      end
      value = write_hit ? write_value : group_slot[k];
      group_waiting_now[k] = (write_hit && !(stage_fill_valid[0] && (stage_fill_id[0] == key)) && !(stage_fill_valid[1] && (stage_fill_id[1] == key))) || (!clear_hit && group_waiting[k]);
      group_slot_now[k] = (merged_valid && (value == merged_from)) ? merged_to : value;
    end
  end

  // fills in decision, corrected for the last cycle's writes; the parks of their own group are all in
  // those writes or earlier
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [MISS_W-1:0] id;
      logic cleared;
      logic written;
      logic [SLOT_W-1:0] written_to;
      logic single;
      logic touched;
      id = stage_fill_id[k];
      cleared = (cleared_valid[0] && (cleared_id[0] == id)) || (cleared_valid[1] && (cleared_id[1] == id));
      written = 1'b0;
      written_to = '0;
      single = 1'b0;
      for (int w = 0; w < WRITES; w++) begin
        if (written_valid[w] && (written_id[w] == id)) begin
          written = 1'b1;
          written_to = written_to | written_slot[w];
          single = single | written_single[w];
        end
      end
      touched = (cleared_valid[0] && (dropped_slot[0] == early_slot[k])) || (cleared_valid[1] && (dropped_slot[1] == early_slot[k]));
      touched = touched || (grown_valid && (grown_slot == early_slot[k]));
      touched = touched || (merged_valid && ((merged_from == early_slot[k]) || (merged_to == early_slot[k])));
      touched = touched || (issued_merge_valid && ((issued_merge_from == early_slot[k]) || (issued_merge_to == early_slot[k])));
      fill_known[k] = 1'b0;
      fill_one[k] = 1'b0;
      fill_two[k] = 1'b0;
      if (written) begin
        fill_waiting[k] = 1'b1;
        fill_slot[k] = written_to;
        fill_known[k] = single;
        fill_one[k] = 1'b1;
      end else if (cleared) begin
        fill_waiting[k] = 1'b0;
        fill_slot[k] = early_slot[k];
      end else if (early_waiting[k]) begin
        fill_waiting[k] = 1'b1;
        fill_slot[k] = (merged_valid && (merged_from == early_slot[k])) ? merged_to : early_slot[k];
        fill_known[k] = !touched;
        fill_one[k] = count_one[early_slot[k]];
        fill_two[k] = count_two[early_slot[k]];
      end else begin
        fill_waiting[k] = 1'b0;
        fill_slot[k] = early_slot[k];
      end
      // a group made by the last step may lie in any bank; charging a bank too many only holds its credit
      fill_banks[k] = occupied[early_slot[k]];
      for (int b = 0; b < LANES; b++) begin
        if (written || (issued_park_valid[b] && (issued_park_slot[b] == early_slot[k]))) begin
          fill_banks[k][b] = 1'b1;
        end
      end
    end
    fill_acts[0] = stage_fill_valid[0] && fill_waiting[0];
    fill_acts[1] = stage_fill_valid[1] && fill_waiting[1] && !(stage_fill_valid[0] && (stage_fill_id[1] == stage_fill_id[0]));
    fill_pair = fill_acts[0] && fill_acts[1] && (fill_slot[0] == fill_slot[1]);
    fill_release[0] = fill_acts[0] && !fill_pair && fill_known[0] && fill_one[0];
    fill_release[1] = fill_acts[1] && (fill_pair ? (fill_known[0] && fill_known[1] && fill_two[0]) : (fill_known[1] && fill_one[1]));
    fill_slow[0] = fill_acts[0] && !fill_pair && !fill_known[0];
    fill_slow[1] = fill_acts[1] && (fill_pair ? !(fill_known[0] && fill_known[1]) : !fill_known[1]);
  end

  // releases: waiting groups first, then late parks, then the fills in decision; each needs a walk credit
  // in every bank that may hold its chain, and none goes while a merge leaves
  always_comb begin
    logic [CANDIDATES-1:0] fits;
    logic [CANDIDATES-1:0][CANDIDATES-1:0] fits_with;
    logic [CANDIDATES-1:0] first;
    logic [CANDIDATES-1:0] second;
    logic seen;
    offer_valid = {fill_release, late_valid, pick_valid};
    offer_slot = {fill_slot, late_slot, pick_slot};
    offer_miss = {stage_fill_id, late_miss, pick_miss};
    offer_banks = {fill_banks, late_banks, pick_banks};
    for (int c = 0; c < CANDIDATES; c++) begin
      fits[c] = offer_valid[c] && !merged_valid && !(|(offer_banks[c] & ~credit_one));
      for (int d = 0; d < CANDIDATES; d++) begin
        fits_with[c][d] = !(|(offer_banks[c] & offer_banks[d] & ~credit_two));
      end
    end
    // the late queue gives its entries in order, so its second goes only behind its first
    seen = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      first[c] = fits[c] && (c != 3) && !seen;
      seen = seen || first[c];
    end
    seen = 1'b0;
    for (int d = 0; d < CANDIDATES; d++) begin
      logic allowed;
      allowed = 1'b0;
      for (int c = 0; c < d; c++) begin
        if (first[c] && fits_with[c][d] && ((d != 3) || (c == 2))) begin
          allowed = 1'b1;
        end
      end
      second[d] = fits[d] && allowed && !seen;
      seen = seen || second[d];
    end
    offer_sent = first | second;
    release_valid = {|second, |first};
    release_slot = '0;
    release_miss = '0;
    release_banks = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (first[c]) begin
        release_slot[0] = release_slot[0] | offer_slot[c];
        release_miss[0] = release_miss[0] | offer_miss[c];
        release_banks[0] = release_banks[0] | offer_banks[c];
      end
      if (second[c]) begin
        release_slot[1] = release_slot[1] | offer_slot[c];
        release_miss[1] = release_miss[1] | offer_miss[c];
        release_banks[1] = release_banks[1] | offer_banks[c];
      end
    end
    pick_take = offer_sent[1:0];
    late_take = offer_sent[3:2];
  end

  // groups released but not issued wait in the release queue; their requests pass one register, and
  // those of the fills in decision take their slot and ID from the fill writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_slot <= '0;
      wait_miss <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        wait_valid[c] <= fill_release[c] && !offer_sent[c + 4];
        wait_valid[c + 2] <= recheck_valid[c] && count_zero[recheck_slot[c]];
        wait_slot[c] <= recheck_slot[c];
        wait_miss[c] <= recheck_miss[c];
      end
    end
  end

  // writes of the parks in decision, applied to the tables during the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
      written_id <= '0;
      written_slot <= '0;
      written_single <= '0;
      merged_valid <= 1'b0;
      merged_from <= '0;
      merged_to <= '0;
      merged_valid_id <= 1'b0;
      merged_from_id <= '0;
      merged_to_id <= '0;
      merged_valid_count <= 1'b0;
      merged_from_count <= '0;
      merged_to_count <= '0;
      created_valid <= '0;
      created_slot <= '0;
      created_count <= '0;
      grown_valid <= 1'b0;
      grown_slot <= '0;
    end else begin
      // a pair lane is alone in its step, so its second miss takes the port of lane 7, or of lane 6 when
      // the pair lane is lane 7
      for (int j = 0; j < LANES; j++) begin
        logic second_port;
        second_port = pair_step && ((j == LANES - 1) ? !pair_lane[LANES - 1] : ((j == LANES - 2) && pair_lane[LANES - 1]));
        if (second_port) begin
          written_valid[j] <= pair_acts && (pair_new || pair_add_b);
          written_id[j] <= pair_b;
          written_slot[j] <= pair_new ? pair_new_slot : pair_slot_a;
          written_single[j] <= 1'b0;
        end else begin
          written_valid[j] <= handled[j] && (single_new[j] || (pair_lane[j] && (pair_new || pair_add_a)));
          written_id[j] <= primary[j];
          written_slot[j] <= (pair_lane[j] && pair_add_a) ? pair_slot_b : new_slot[j];
          written_single[j] <= is_single[j];
        end
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        logic made;
        logic [1:0] made_count;
        made = 1'b0;
        made_count = '0;
        for (int j = 0; j < LANES; j++) begin
          if (handled[j] && needs_slot[j] && new_segment[j][k]) begin
            made = 1'b1;
            made_count = made_count | (is_late[j] ? 2'd0 : (is_single[j] ? 2'd1 : 2'd2));
          end
        end
        created_valid[k] <= made;
        created_slot[k] <= ready_slot[k];
        created_count[k] <= made_count;
      end
      merged_valid <= merge_now;
      merged_from <= pair_slot_a;
      merged_to <= pair_slot_b;
      merged_valid_id <= merge_now;
      merged_from_id <= pair_slot_a;
      merged_to_id <= pair_slot_b;
      merged_valid_count <= merge_now;
      merged_from_count <= pair_slot_a;
      merged_to_count <= pair_slot_b;
      grown_valid <= pair_acts && (pair_add_a || pair_add_b);
      grown_slot <= pair_target;
    end
  end

  // writes of the fills in decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared_valid <= '0;
      cleared_id <= '0;
      dropped_slot <= '0;
    end else begin
      cleared_valid <= fill_acts;
      cleared_id <= stage_fill_id;
      dropped_slot <= fill_slot;
    end
  end

  // fills whose group count was not known in time are checked once the counts hold them; a merge of the
  // same cycle moves the check to the merged group, and the slot and ID are those of the fill writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
      recheck_valid <= '0;
      recheck_slot <= '0;
      recheck_miss <= '0;
    end else begin
      check_valid <= fill_slow;
      recheck_valid <= check_valid;
      for (int k = 0; k < 2; k++) begin
        recheck_slot[k] <= (merged_valid && (merged_from == dropped_slot[k])) ? merged_to : dropped_slot[k];
      end
      recheck_miss <= cleared_id;
    end
  end

  // the next group: an empty cycle first while a lane still has a record of an earlier one; a group of
  // fills alone goes straight to the fill decision when that is free; planned both for a group that ends
  // in this step and for one that does not, and chosen by the step at the end
  function automatic logic [7:0] plan(input logic done, input logic own_fills, input logic empty_first, input logic head_valid, input logic [2:0] head_gap, input logic [LANES-1:0] head_lanes, input logic [2:0] gaps, input logic [LANES-1:0] arrived_lanes, input logic arrived_none);
    logic first_gap;
    logic open_e;
    logic open_q;
    logic open_a;
    logic skip;
    logic pop;
    logic direct;
    logic busy;
    logic [LANES-1:0] next_lanes;
    first_gap = done && !head_valid && (gaps != '0) && empty_first;
    open_e = 1'b0;
    open_q = 1'b0;
    open_a = 1'b0;
    skip = 1'b0;
    pop = 1'b0;
    if (done) begin
      if (head_valid) begin
        if ((head_gap != '0) && empty_first) begin
          open_e = 1'b1;
          skip = 1'b1;
        end else begin
          open_q = 1'b1;
          pop = 1'b1;
        end
      end else if (first_gap) begin
        open_e = 1'b1;
      end else if (!arrived_none) begin
        open_a = 1'b1;
      end else if (empty_first) begin
        open_e = 1'b1;
      end
    end
    next_lanes = open_q ? head_lanes : arrived_lanes;
    direct = (open_q || open_a) && (next_lanes == '0) && !empty_first && !own_fills;
    busy = !open_a && !(done && !head_valid && !first_gap && arrived_none);
    return {first_gap, open_e, open_q, open_a, skip, pop, direct, busy};
  endfunction

  always_comb begin
    logic [LANES-1:0] popped;
    logic empty_ends;
    logic empty_stays;
    logic [7:0] ends;
    logic [7:0] stays;
    logic [7:0] chosen;
    arrive_fill_valid = fill_valid;
    arrived_empty = !(|record_valid) && !(|arrive_fill_valid);
    popped = pending & ~deferred;
    empty_ends = |(eligible_many | (head_eligible & ~popped));
    empty_stays = |head_eligible;
    ends = plan(1'b1, |group_fill_valid, empty_ends, queue_head_valid, queue_head_gap, queue_head_lanes, gap_pending, record_valid, arrived_empty);
    stays = plan(!group_active, 1'b0, empty_stays, queue_head_valid, queue_head_gap, queue_head_lanes, gap_pending, record_valid, arrived_empty);
    chosen = lane_final ? ends : stays;
    complete = lane_final || !group_active;
    fills_from_lanes = lane_final && (|group_fill_valid);
    {gap_first, open_empty, open_queued, open_arrived, queue_skip, queue_pop, open_direct, arrive_busy} = chosen;
    queue_push = arrive_busy && !arrived_empty;
    queue_push_gap = gap_first ? gap_pending - 3'd1 : gap_pending;
    for (int j = 0; j < LANES; j++) begin
      queue_open[j] = (open_queued && queue_head_lanes[j]) || (open_arrived && record_valid[j]);
    end
  end

  // hold count: arrivals waiting, the empty cycles recorded before them, and the weight of every queued
  // record, 2 and 3 more for one on two misses. The records on the lane registers are left out, because
  // their wires from the far lanes leave no time. The empty cycles are those of the last cycle, which
  // grow by one a cycle at most, so the lanes are held one below the hold level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_gap_pending <= '0;
    end else begin
      last_gap_pending <= gap_pending;
    end
  end

  always_comb begin
    logic [5:0] records;
    logic [5:0] heavy;
    records = '0;
    heavy = '0;
    for (int j = 0; j < LANES; j++) begin
      records = records + 6'(lane_records[j]);
      heavy = heavy + 6'(lane_heavy[j]);
    end
    hold_count = HOLD_W'(queue_level) + HOLD_W'(queue_last_gaps) + HOLD_W'(last_gap_pending) + HOLD_W'(2 * records) + HOLD_W'(3 * heavy);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind <= 1'b0;
    end else begin
      behind <= hold_count >= HOLD_W'(HOLD_LEVEL - 1);
    end
  end

  // group and fill registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      group_merged <= 1'b0;
      group_bubble <= 1'b0;
      lane_done <= '0;
      group_fill_valid <= '0;
      group_fill_id <= '0;
      gap_pending <= '0;
      stage_fill_valid <= '0;
      stage_fill_id <= '0;
      early_waiting <= '0;
      early_slot <= '0;
      group_waiting <= '0;
      group_slot <= '0;
    end else begin
      group_bubble <= merged_valid;
      if (complete) begin
        group_active <= open_empty || ((open_queued || open_arrived) && !open_direct);
        group_merged <= 1'b0;
        lane_done <= '0;
        if (open_queued) begin
          group_fill_valid <= queue_head_fill_valid;
          group_fill_id <= queue_head_fill_id;
        end else if (open_arrived) begin
          group_fill_valid <= arrive_fill_valid;
          group_fill_id <= fill_id;
        end else begin
          group_fill_valid <= '0;
        end
        group_waiting <= look_waiting;
        group_slot <= look_slot;
      end else begin
        group_merged <= group_merged || merge_now;
        lane_done <= lane_done | in_step | pair_later;
        group_waiting <= group_waiting_now;
        group_slot <= group_slot_now;
      end
      if (fills_from_lanes) begin
        stage_fill_valid <= group_fill_valid;
        stage_fill_id <= group_fill_id;
        early_waiting <= group_waiting_now;
        early_slot <= group_slot_now;
      end else if (open_direct) begin
        stage_fill_valid <= open_queued ? queue_head_fill_valid : arrive_fill_valid;
        stage_fill_id <= next_fill_id;
        early_waiting <= look_waiting;
        early_slot <= look_slot;
      end else begin
        stage_fill_valid <= '0;
      end
      if (queue_push) begin
        gap_pending <= '0;
      end else if (arrive_busy) begin
        gap_pending <= (queue_push_gap == 3'd7) ? 3'd7 : queue_push_gap + 3'd1;
      end else begin
        gap_pending <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  // checks, at rest from a shift until the next reset
  logic assertions_off;

  wib_shift_guard u_shift_guard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .assertions_off (assertions_off)
  );

  // one merge a group, since the further parks on two misses left with the merge's step
  one_merge_a_group: assert property (@(posedge clk) disable iff (assertions_off) !merge_now || !group_merged);

  // guarantees to the banks
  merge_slots_differ: assert property (@(posedge clk) disable iff (assertions_off) !merge_valid || (merge_from != merge_to));
  no_park_beside_merge: assert property (@(posedge clk) disable iff (assertions_off) !group_bubble || !(|park_valid));
  no_release_beside_merge: assert property (@(posedge clk) disable iff (assertions_off) !merged_valid || !(|release_valid));
  releases_differ: assert property (@(posedge clk) disable iff (assertions_off) !(&release_valid) || (release_slot[0] != release_slot[1]));
  release_order: assert property (@(posedge clk) disable iff (assertions_off) !release_valid[1] || release_valid[0]);

  for (genvar j = 0; j < LANES; j++) begin : g_lane_checks
    park_apart_from_issued0: assert property (@(posedge clk) disable iff (assertions_off) !(park_valid[j] && issued_valid[0]) || (park_slot[j] != issued_slot[0]));
    park_apart_from_issued1: assert property (@(posedge clk) disable iff (assertions_off) !(park_valid[j] && issued_valid[1]) || (park_slot[j] != issued_slot[1]));
    park_slot_in_table: assert property (@(posedge clk) disable iff (assertions_off) !park_valid[j] || (park_slot[j] < SLOT_W'(MISSES)));
  end

  for (genvar b = 0; b < LANES; b++) begin : g_credit_checks
    release_credit_one: assert property (@(posedge clk) disable iff (assertions_off) !(release_valid[0] && release_banks[0][b]) || credit_one[b]);
    release_credit_two: assert property (@(posedge clk) disable iff (assertions_off) !(release_valid[0] && release_valid[1] && release_banks[0][b] && release_banks[1][b]) || credit_two[b]);
  end
`endif

endmodule
