module wib_slot_table
  import wib_pkg::*;
#(
  parameter int SEGMENTS = 8,
  parameter int SETS = SEGMENTS
)
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // count changes decided in the last cycle; groups are made in the ready slot of a segment
  input  logic [SETS-1:0]                    set_valid,
  input  logic [SETS-1:0][SLOT_W-1:0]        set_slot,
  input  logic [SETS-1:0][1:0]               set_count,
  input  logic                               add_valid,
  input  logic [SLOT_W-1:0]                  add_slot,
  input  logic                               merge_valid,
  input  logic [SLOT_W-1:0]                  merge_from,
  input  logic [SLOT_W-1:0]                  merge_to,
  input  logic [1:0]                         drop_valid,
  input  logic [1:0][SLOT_W-1:0]             drop_slot,

  // counts of unfilled misses, as flags
  output logic [MISSES-1:0]                  count_one,
  output logic [MISSES-1:0]                  count_two,
  output logic [MISSES-1:0]                  count_zero,

  // slots whose release has been issued
  input  logic [1:0]                         return_valid,
  input  logic [1:0][SLOT_W-1:0]             return_slot,

  // one free slot held ready in each segment of the pool
  input  logic [SEGMENTS-1:0]                used,
  output logic [SEGMENTS-1:0]                ready_valid,
  output logic [SEGMENTS-1:0][SLOT_W-1:0]    ready_slot
);

  localparam int COUNT_BITS = $clog2(MISSES + 1);
  localparam int SEGMENT_SIZE = (MISSES + SEGMENTS - 1) / SEGMENTS;

  logic [MISSES-1:0][COUNT_BITS-1:0] count;
  logic [MISSES-1:0][COUNT_BITS-1:0] count_next;
  logic [MISSES-1:0][COUNT_BITS-1:0] adjusted;
  logic [MISSES-1:0]                 changed;
  logic [MISSES-1:0][1:0]            delta;
  logic [COUNT_BITS-1:0]             merged_count;
  logic [MISSES-1:0]                 add_line;
  logic [1:0][MISSES-1:0]            drop_line;
  logic [MISSES-1:0]                 target_line;
  logic [MISSES-1:0]                 source_line;
  logic [SETS-1:0][MISSES-1:0]       set_line;
  logic [1:0][MISSES-1:0]            return_line;
  logic [MISSES-1:0]                 row_load;
  logic [MISSES-1:0]                 row_clk;
  logic [MISSES-1:0]                 free;
  logic [MISSES-1:0]                 returned;
  logic [MISSES-1:0]                 reserved;
  logic [SEGMENTS-1:0]               found;
  logic [SEGMENTS-1:0][SLOT_W-1:0]   lowest;
  logic [SEGMENTS-1:0]               reload;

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

  // slot lines of the changes
  always_comb begin
    add_line = add_valid ? decode(add_slot) : '0;
    drop_line[0] = drop_valid[0] ? decode(drop_slot[0]) : '0;
    drop_line[1] = drop_valid[1] ? decode(drop_slot[1]) : '0;
    target_line = merge_valid ? decode(merge_to) : '0;
    source_line = merge_valid ? decode(merge_from) : '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      set_line[k] = set_valid[k] ? decode(set_slot[k]) : '0;
    end
  end

  // counts: a group may be made, grown, filled and merged by one cycle's changes; a group is made only in
  // the segment whose ready slot it took
  always_comb begin
    for (int s = 0; s < MISSES; s++) begin
      logic set;
      logic [1:0] set_value;
      logic [COUNT_BITS-1:0] base;
      set = set_line[s / SEGMENT_SIZE][s];
      set_value = set_count[s / SEGMENT_SIZE];
      base = set ? COUNT_BITS'(set_value) : count[s];
      delta[s] = 2'(add_line[s]) - 2'(drop_line[0][s]) - 2'(drop_line[1][s]);
      adjusted[s] = base + {{(COUNT_BITS - 2){delta[s][1]}}, delta[s]};
      changed[s] = set || add_line[s] || drop_line[0][s] || drop_line[1][s];
    end
  end

  // the two groups of a merge were made before, so no set meets them in the same cycle
  always_comb begin
    logic [COUNT_BITS-1:0] count_to;
    logic [COUNT_BITS-1:0] count_from;
    logic [1:0] delta_to;
    logic [1:0] delta_from;
    count_to = '0;
    count_from = '0;
    for (int s = 0; s < MISSES; s++) begin
      count_to = count_to | (count[s] & {COUNT_BITS{target_line[s]}});
      count_from = count_from | (count[s] & {COUNT_BITS{source_line[s]}});
    end
    delta_to = 2'(add_valid && (add_slot == merge_to)) - 2'(drop_valid[0] && (drop_slot[0] == merge_to)) - 2'(drop_valid[1] && (drop_slot[1] == merge_to));
    delta_from = 2'(add_valid && (add_slot == merge_from)) - 2'(drop_valid[0] && (drop_slot[0] == merge_from)) - 2'(drop_valid[1] && (drop_slot[1] == merge_from));
    merged_count = (count_to + count_from) + ({{(COUNT_BITS - 2){delta_to[1]}}, delta_to} + {{(COUNT_BITS - 2){delta_from[1]}}, delta_from});
  end

  always_comb begin
    for (int s = 0; s < MISSES; s++) begin
      if (target_line[s]) begin
        count_next[s] = merged_count;
      end else if (source_line[s]) begin
        count_next[s] = '0;
      end else begin
        count_next[s] = adjusted[s];
      end
      row_load[s] = !rst_n || changed[s] || target_line[s] || source_line[s];
    end
  end

  for (genvar s = 0; s < MISSES; s++) begin : g_row
    wib_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load[s]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[s])
    );

    logic [COUNT_BITS-1:0] row_count;
    logic                  row_one;
    logic                  row_two;
    logic                  row_zero;

    always_ff @(posedge row_clk[s]) begin
      if (!rst_n) begin
        row_count <= '0;
        row_one <= 1'b0;
        row_two <= 1'b0;
        row_zero <= 1'b1;
      end else begin
        row_count <= count_next[s];
        row_one <= count_next[s] == COUNT_BITS'(1);
        row_two <= count_next[s] == COUNT_BITS'(2);
        row_zero <= count_next[s] == '0;
      end
    end

    assign count[s] = row_count;
    assign count_one[s] = row_one;
    assign count_two[s] = row_two;
    assign count_zero[s] = row_zero;
  end

  // lowest free slot of each segment
  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      found[k] = 1'b0;
      lowest[k] = '0;
      for (int s = SEGMENT_SIZE - 1; s >= 0; s--) begin
        if ((k * SEGMENT_SIZE + s < MISSES) && free[k * SEGMENT_SIZE + s]) begin
          found[k] = 1'b1;
          lowest[k] = SLOT_W'(k * SEGMENT_SIZE + s);
        end
      end
      reload[k] = !ready_valid[k] || used[k];
    end
  end

  // pool
  always_comb begin
    return_line[0] = return_valid[0] ? decode(return_slot[0]) : '0;
    return_line[1] = return_valid[1] ? decode(return_slot[1]) : '0;
    returned = return_line[0] | return_line[1] | source_line;
    reserved = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int s = 0; s < SEGMENT_SIZE; s++) begin
        if ((k * SEGMENT_SIZE + s < MISSES) && reload[k] && found[k] && (lowest[k] == SLOT_W'(k * SEGMENT_SIZE + s))) begin
          reserved[k * SEGMENT_SIZE + s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      ready_valid <= '0;
      ready_slot <= '0;
    end else begin
      free <= (free | returned) & ~reserved;
      for (int k = 0; k < SEGMENTS; k++) begin
        if (reload[k]) begin
          ready_valid[k] <= found[k];
          ready_slot[k] <= lowest[k];
        end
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

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment_checks
    ready_slot_not_free: assert property (@(posedge clk) disable iff (assertions_off) !ready_valid[k] || !free[ready_slot[k]]);
    used_is_ready: assert property (@(posedge clk) disable iff (assertions_off) !used[k] || ready_valid[k]);
  end

  for (genvar s = 0; s < MISSES; s++) begin : g_slot_checks
    returned_not_free: assert property (@(posedge clk) disable iff (assertions_off) !returned[s] || !free[s]);
    free_slot_empty: assert property (@(posedge clk) disable iff (assertions_off) !free[s] || count_zero[s]);
  end
`endif

endmodule
