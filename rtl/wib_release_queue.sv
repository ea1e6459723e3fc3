module wib_release_queue
  import wib_pkg::*;
#(
  parameter int SETS = 4,
  parameter int LATE_DEPTH = 16
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // groups released but not yet issued
  input  logic [SETS-1:0]               set_valid,
  input  logic [SETS-1:0][SLOT_W-1:0]   set_slot,
  input  logic [SETS-1:0][MISS_W-1:0]   set_miss,

  // banks that may hold a chain of each slot, and banks without a walk credit
  input  logic [MISSES-1:0][BANKS-1:0]  occupied,
  input  logic [BANKS-1:0]              short,

  // two waiting groups, chosen one cycle ahead among those that need no short bank
  output logic [1:0]                    pick_valid,
  output logic [1:0][SLOT_W-1:0]        pick_slot,
  output logic [1:0][MISS_W-1:0]        pick_miss,
  output logic [1:0][BANKS-1:0]         pick_banks,
  input  logic [1:0]                    pick_take,

  // late parks, in order, up to one a lane each cycle: the lanes that would push if their step took
  // them, which place the entries, and the lanes that push
  input  logic [BANKS-1:0]              late_offer,
  input  logic [BANKS-1:0]              late_push,
  input  logic [BANKS-1:0][SLOT_W-1:0]  late_push_slot,
  input  logic [BANKS-1:0][MISS_W-1:0]  late_push_miss,
  output logic [$clog2(LATE_DEPTH+1)-1:0] late_room,
  output logic [1:0]                    late_valid,
  output logic [1:0][SLOT_W-1:0]        late_slot,
  output logic [1:0][MISS_W-1:0]        late_miss,
  output logic [1:0][BANKS-1:0]         late_banks,
  input  logic [1:0]                    late_take
);

  localparam int LATE_INDEX_W = $clog2(LATE_DEPTH);
  localparam int LATE_LEVEL_W = $clog2(LATE_DEPTH + 1);
  localparam int LANE_W = $clog2(BANKS);
  localparam int LATE_ENTRY_W = LANE_W + SLOT_W + MISS_W;

  logic [MISSES-1:0]              waiting;
  logic [MISSES-1:0][MISS_W-1:0]  miss;
  logic [MISSES-1:0]              added;
  logic [MISSES-1:0]              taken;
  logic [MISSES-1:0]              miss_clk;
  logic [MISSES-1:0][MISS_W-1:0]  miss_next;
  logic [MISSES-1:0]              open_slot;
  logic [1:0]                     found;
  logic [1:0][SLOT_W-1:0]         found_slot;
  logic [1:0][MISS_W-1:0]         found_miss;
  logic [1:0][BANKS-1:0]          found_banks;
  logic [MISSES-1:0]              lowest_one;
  logic [MISSES-1:0]              highest_one;
  logic [BANKS-1:0]               short_seen;
  logic [MISSES-1:0]              blocked;
  logic [1:0]                     keep;
  logic [1:0][LANE_W-1:0]         late_lane;

  logic [LATE_DEPTH-1:0][LATE_ENTRY_W-1:0] late_entry;
  logic [LATE_INDEX_W-1:0]        late_head;
  logic [LATE_INDEX_W-1:0]        late_tail;
  logic [LATE_LEVEL_W-1:0]        late_count;
  logic [BANKS-1:0][LATE_INDEX_W-1:0] late_place;
  logic [BANKS-1:0]               late_fits;
  logic [LATE_LEVEL_W-1:0]        late_pushed;
  logic [1:0]                     late_popped;
  logic [LATE_DEPTH-1:0]          late_load;
  logic [LATE_DEPTH-1:0]          late_clk;
  logic [LATE_DEPTH-1:0][LATE_ENTRY_W-1:0] late_in;

  // one line for each of the MISSES values, from two predecoded halves
  function automatic logic [MISSES-1:0] decode(input logic [6:0] value);
    logic [7:0] high;
    logic [15:0] low;
    logic [MISSES-1:0] lines;
    high = 8'b1 << value[6:4];
    low = 16'b1 << value[3:0];
    for (int r = 0; r < MISSES; r++) begin
      lines[r] = high[r / 16] && low[r % 16];
    end
    return lines;
  endfunction

  // a group is released once in its life, so no two requests name its slot
  always_comb begin
    logic [SETS-1:0][MISSES-1:0] set_line;
    logic [1:0][MISSES-1:0] take_line;
    for (int r = 0; r < SETS; r++) begin
      set_line[r] = set_valid[r] ? decode(set_slot[r]) : '0;
    end
    for (int k = 0; k < 2; k++) begin
      take_line[k] = pick_take[k] ? decode(pick_slot[k]) : '0;
    end
    for (int s = 0; s < MISSES; s++) begin
      added[s] = 1'b0;
      miss_next[s] = '0;
      for (int r = 0; r < SETS; r++) begin
        added[s] = added[s] | set_line[r][s];
        miss_next[s] = miss_next[s] | (set_miss[r] & {MISS_W{set_line[r][s]}});
      end
      taken[s] = take_line[0][s] | take_line[1][s];
    end
  end

  // bits at or below each position, in log depth
  function automatic logic [MISSES-1:0] or_below(input logic [MISSES-1:0] bits);
    logic [MISSES-1:0] result;
    result = bits;
    for (int step = 1; step < MISSES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [MISSES-1:0] or_above(input logic [MISSES-1:0] bits);
    logic [MISSES-1:0] result;
    result = bits;
    for (int step = 1; step < MISSES; step = step * 2) begin
      result = result | (result >> step);
    end
    return result;
  endfunction

  // the next picks: lowest and highest waiting slot that is not picked and needs no short bank; the
  // short banks and the banks of each slot are those of the last cycle, as the choice is checked again
  // when it is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_seen <= '0;
      blocked <= '0;
    end else begin
      short_seen <= short;
      for (int s = 0; s < MISSES; s++) begin
        blocked[s] <= |(occupied[s] & short);
      end
    end
  end

  always_comb begin
    logic [MISSES-1:0] below;
    logic [MISSES-1:0] above;
    for (int s = 0; s < MISSES; s++) begin
      open_slot[s] = waiting[s] && !blocked[s];
      if ((pick_valid[0] && (pick_slot[0] == SLOT_W'(s))) || (pick_valid[1] && (pick_slot[1] == SLOT_W'(s)))) begin
        open_slot[s] = 1'b0;
      end
    end
    below = or_below(open_slot);
    above = or_above(open_slot);
    lowest_one = open_slot & ~(below << 1);
    highest_one = open_slot & ~(above >> 1);
    found[0] = |open_slot;
    found[1] = |(open_slot & ~lowest_one);
    found_slot = '0;
    found_miss = '0;
    found_banks = '0;
    for (int s = 0; s < MISSES; s++) begin
      if (lowest_one[s]) begin
        found_slot[0] = found_slot[0] | SLOT_W'(s);
        found_miss[0] = found_miss[0] | miss[s];
        found_banks[0] = found_banks[0] | occupied[s];
      end
      if (highest_one[s]) begin
        found_slot[1] = found_slot[1] | SLOT_W'(s);
        found_miss[1] = found_miss[1] | miss[s];
        found_banks[1] = found_banks[1] | occupied[s];
      end
    end
    for (int k = 0; k < 2; k++) begin
      keep[k] = pick_valid[k] && !pick_take[k] && !(|(pick_banks[k] & short_seen));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_slot <= '0;
      pick_miss <= '0;
      pick_banks <= '0;
    end else begin
      if (!keep[0]) begin
        pick_valid[0] <= found[0];
        pick_slot[0] <= found_slot[0];
        pick_miss[0] <= found_miss[0];
        pick_banks[0] <= found_banks[0];
      end
      if (!keep[1]) begin
        pick_valid[1] <= keep[0] ? found[0] : found[1];
        pick_slot[1] <= keep[0] ? found_slot[0] : found_slot[1];
        pick_miss[1] <= keep[0] ? found_miss[0] : found_miss[1];
        pick_banks[1] <= keep[0] ? found_banks[0] : found_banks[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~taken) | added;
    end
  end

  for (genvar s = 0; s < MISSES; s++) begin : g_slot
    wib_clock_gate u_miss_gate (
      .clk       (clk),
      .enable    (added[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (miss_clk[s])
    );

    logic [MISS_W-1:0] row_miss;

    always_ff @(posedge miss_clk[s]) begin
      if (!rst_n) begin
        row_miss <= '0;
      end else begin
        row_miss <= miss_next[s];
      end
    end

    assign miss[s] = row_miss;

  end

  // late parks, packed behind the tail in lane order; every offered park that fits is written behind the
  // tail, so the entry enables wait for no step, and the tail moves over those that are pushed
  always_comb begin
    logic [LATE_LEVEL_W-1:0] offset;
    offset = '0;
    for (int j = 0; j < BANKS; j++) begin
      late_place[j] = late_tail + LATE_INDEX_W'(offset);
      late_fits[j] = offset < late_room;
      offset = offset + LATE_LEVEL_W'(late_offer[j]);
    end
    late_pushed = '0;
    for (int j = 0; j < BANKS; j++) begin
      late_pushed = late_pushed + LATE_LEVEL_W'(late_push[j]);
    end
    late_popped = {1'b0, late_take[0]} + {1'b0, late_take[1]};
    for (int e = 0; e < LATE_DEPTH; e++) begin
      late_load[e] = 1'b0;
      late_in[e] = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (late_offer[j] && late_fits[j] && (late_place[j] == LATE_INDEX_W'(e))) begin
          late_load[e] = 1'b1;
          late_in[e] = late_in[e] | {LANE_W'(j), late_push_slot[j], late_push_miss[j]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_head <= '0;
      late_tail <= '0;
      late_count <= '0;
    end else begin
      late_head <= late_head + LATE_INDEX_W'(late_popped);
      late_tail <= late_tail + LATE_INDEX_W'(late_pushed);
      late_count <= late_count + late_pushed - LATE_LEVEL_W'(late_popped);
    end
  end

  for (genvar e = 0; e < LATE_DEPTH; e++) begin : g_late
    wib_clock_gate u_late_gate (
      .clk       (clk),
      .enable    (late_load[e]),
      .scan_en   (scan_en),
      .gated_clk (late_clk[e])
    );

    logic [LATE_ENTRY_W-1:0] row;

    always_ff @(posedge late_clk[e]) begin
      row <= late_in[e];
    end

    assign late_entry[e] = row;
  end

  assign late_room = LATE_LEVEL_W'(LATE_DEPTH) - late_count;
  assign late_valid[0] = late_count != '0;
  assign late_valid[1] = late_count > LATE_LEVEL_W'(1);
  assign {late_lane[0], late_slot[0], late_miss[0]} = late_entry[late_head];
  assign {late_lane[1], late_slot[1], late_miss[1]} = late_entry[late_head + LATE_INDEX_W'(1)];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      late_banks[k] = '0;
      late_banks[k][late_lane[k]] = 1'b1;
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

  for (genvar s = 0; s < MISSES; s++) begin : g_slot_checks
    release_set_once: assert property (@(posedge clk) disable iff (assertions_off) !(added[s] && waiting[s] && !taken[s]));
  end

  pick_still_waiting0: assert property (@(posedge clk) disable iff (assertions_off) !pick_valid[0] || waiting[pick_slot[0]]);
  pick_still_waiting1: assert property (@(posedge clk) disable iff (assertions_off) !pick_valid[1] || waiting[pick_slot[1]]);
  picks_differ: assert property (@(posedge clk) disable iff (assertions_off) !(&pick_valid) || (pick_slot[0] != pick_slot[1]));
  release_take_valid: assert property (@(posedge clk) disable iff (assertions_off) (pick_take & ~pick_valid) == '0);
  late_take_valid: assert property (@(posedge clk) disable iff (assertions_off) (late_take & ~late_valid) == '0);
  late_take_order: assert property (@(posedge clk) disable iff (assertions_off) !late_take[1] || late_take[0]);
  late_no_overflow: assert property (@(posedge clk) disable iff (assertions_off) late_pushed <= late_room);
  late_push_offered: assert property (@(posedge clk) disable iff (assertions_off) (late_push & ~late_offer) == '0);
`endif

endmodule
