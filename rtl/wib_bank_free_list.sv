module wib_bank_free_list
  import wib_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         take_count,
  output logic [ENTRY_W-1:0] first_entry,
  output logic [ENTRY_W-1:0] second_entry,

  input  logic [2:0]         freed_valid,
  input  logic [ENTRY_W-1:0] freed_entry [3],

  output logic [COUNT_W-1:0] used_entries
);

  logic [ENTRIES-1:0] free_map;
  logic [ENTRIES-1:0] low_pick;
  logic [ENTRIES-1:0] high_pick;
  logic [ENTRIES-1:0] freed_map;
  logic [COUNT_W-1:0] map_count;
  logic               any_free;
  logic               two_free;
  logic               low_fill;
  logic               high_fill;
  logic [ENTRY_W-1:0] low_entry [2];
  logic [ENTRY_W-1:0] high_entry [2];
  logic [1:0]         low_count;
  logic [1:0]         high_count;
  logic               low_first;
  logic               second_low;
  logic [1:0]         low_pop;
  logic [1:0]         high_pop;
  logic [1:0]         low_kept;
  logic [1:0]         high_kept;
  logic [2:0]         freed_q;
  logic [ENTRY_W-1:0] freed_entry_q [3];
  logic [1:0]         freed_count;
  logic [COUNT_W-1:0] used_base;
  logic [COUNT_W-1:0] used_one;
  logic [COUNT_W-1:0] used_two;

  // lowest and highest set bit, by prefix or
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] above;
    above = vector >> 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      above = above | (above >> step);
    end
    return vector & ~above;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // two allocators, from each end of the vector
  assign low_pick = lowest(free_map);
  assign high_pick = highest(free_map);
  assign any_free = (map_count != '0);
  assign two_free = (map_count > COUNT_W'(1));
  assign low_fill = any_free && (low_count != 2'd2);
  assign high_fill = (high_count != 2'd2) && (two_free || (any_free && !low_fill));

  // entries for the park, low allocator first
  assign low_first = (low_count != '0);
  assign second_low = low_first && (high_count == '0);
  assign first_entry = low_first ? low_entry[0] : high_entry[0];
  assign second_entry = second_low ? low_entry[1] : high_entry[low_first ? 0 : 1];

  assign low_pop = 2'((take_count != '0) && low_first) + 2'((take_count == 2'd2) && second_low);
  assign high_pop = 2'((take_count != '0) && !low_first) + 2'((take_count == 2'd2) && !second_low);
  assign low_kept = low_count - low_pop;
  assign high_kept = high_count - high_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count <= '0;
      high_count <= '0;
    end else begin
      low_count <= low_kept + 2'(low_fill);
      high_count <= high_kept + 2'(high_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (low_pop == 2'd1) begin
      low_entry[0] <= low_entry[1];
    end
    if (low_fill) begin
      low_entry[low_kept[0]] <= encode(low_pick);
    end
    if (high_pop == 2'd1) begin
      high_entry[0] <= high_entry[1];
    end
    if (high_fill) begin
      high_entry[high_kept[0]] <= encode(high_pick);
    end
  end

  // freed entries return one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
    end else begin
      freed_q <= freed_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      freed_entry_q[k] <= freed_entry[k];
    end
  end

  always_comb begin
    freed_map = '0;
    for (int k = 0; k < 3; k++) begin
      if (freed_q[k]) begin
        freed_map[freed_entry_q[k]] = 1'b1;
      end
    end
  end

  assign freed_count = 2'(freed_q[0]) + 2'(freed_q[1]) + 2'(freed_q[2]);

  // the sums for each take are ready before the park decides
  assign used_base = used_entries - COUNT_W'(freed_count);
  assign used_one = used_base + COUNT_W'(1);
  assign used_two = used_base + COUNT_W'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      map_count <= COUNT_W'(ENTRIES);
      used_entries <= '0;
    end else begin
      free_map <= (free_map & ~(low_fill ? low_pick : '0) & ~(high_fill ? high_pick : '0)) | freed_map;
      map_count <= map_count - COUNT_W'(low_fill) - COUNT_W'(high_fill) + COUNT_W'(freed_count);
      used_entries <= (take_count == 2'd2) ? used_two : ((take_count == 2'd1) ? used_one : used_base);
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

  // a reserved entry is always ready when a park needs it
  assert property (@(posedge clk) disable iff (assertions_off) ({1'b0, take_count} <= ({1'b0, low_count} + {1'b0, high_count})));
  assert property (@(posedge clk) disable iff (assertions_off) ((free_map & freed_map) == '0));
  assert property (@(posedge clk) disable iff (assertions_off) !low_fill || !high_fill || ((low_pick & high_pick) == '0));
`endif

endmodule
