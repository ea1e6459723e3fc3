module wib_id_table
  import wib_pkg::*;
#(
  parameter int WRITES = BANKS + 1
)
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // writes decided in the last cycle
  input  logic [WRITES-1:0]                  write_valid,
  input  logic [WRITES-1:0][MISS_W-1:0]      write_id,
  input  logic [WRITES-1:0][SLOT_W-1:0]      write_slot,
  input  logic [1:0]                         clear_valid,
  input  logic [1:0][MISS_W-1:0]             clear_id,
  input  logic                               merge_valid,
  input  logic [SLOT_W-1:0]                  merge_from,
  input  logic [SLOT_W-1:0]                  merge_to,

  // the rows, the rows that the merge moves, and the slot that each write stores
  output logic [MISSES-1:0]                  waiting,
  output logic [MISSES-1:0][SLOT_W-1:0]      slot,
  output logic [MISSES-1:0]                  moved,
  output logic [WRITES-1:0][SLOT_W-1:0]      write_value
);

  logic [MISSES-1:0]             next_waiting;
  logic [MISSES-1:0][SLOT_W-1:0] next_slot;
  logic [MISSES-1:0]             row_load;
  logic [MISSES-1:0]             row_clk;
  logic [WRITES-1:0][MISSES-1:0] write_line;
  logic [MISSES-1:0]             clear_line;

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

  // a miss made waiting in the slot that the same decision merges away goes with it
  always_comb begin
    for (int w = 0; w < WRITES; w++) begin
      write_line[w] = write_valid[w] ? decode(write_id[w]) : '0;
      write_value[w] = (merge_valid && (write_slot[w] == merge_from)) ? merge_to : write_slot[w];
    end
    clear_line = (clear_valid[0] ? decode(clear_id[0]) : '0) | (clear_valid[1] ? decode(clear_id[1]) : '0);
  end

  // the clears of a cycle come from fills of an earlier group than its writes, so a write wins
  always_comb begin
    for (int id = 0; id < MISSES; id++) begin
      logic written;
      logic cleared;
      logic [SLOT_W-1:0] value;
      written = 1'b0;
      value = '0;
      for (int w = 0; w < WRITES; w++) begin
        written = written | write_line[w][id];
        value = value | (write_value[w] & {SLOT_W{write_line[w][id]}});
      end
      cleared = clear_line[id];
      moved[id] = merge_valid && (slot[id] == merge_from);
      next_waiting[id] = written || (!cleared && waiting[id]);
      if (written) begin
        next_slot[id] = value;
      end else if (moved[id]) begin
        next_slot[id] = merge_to;
      end else begin
        next_slot[id] = slot[id];
      end
      row_load[id] = !rst_n || written || cleared || moved[id];
    end
  end

  for (genvar id = 0; id < MISSES; id++) begin : g_row
    wib_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load[id]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[id])
    );

    logic              row_waiting;
    logic [SLOT_W-1:0] row_slot;

    always_ff @(posedge row_clk[id]) begin
      if (!rst_n) begin
        row_waiting <= 1'b0;
        row_slot <= '0;
      end else begin
        row_waiting <= next_waiting[id];
        row_slot <= next_slot[id];
      end
    end

    assign waiting[id] = row_waiting;
    assign slot[id] = row_slot;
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

  for (genvar w = 1; w < WRITES; w++) begin : g_write_checks
    for (genvar v = 0; v < w; v++) begin : g_pair
      id_written_once: assert property (@(posedge clk) disable iff (assertions_off) !(write_valid[w] && write_valid[v]) || (write_id[w] != write_id[v]));
    end
  end
`endif

endmodule
