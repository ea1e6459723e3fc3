module wib_group_queue
  import wib_pkg::*;
#(
  parameter int DEPTH = 16
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // a cycle's parks and fills, written behind the tail whenever they come (over the head's entry when the
  // queue is full, which the head copy holds), and pushed when the merge control cannot take them at once
  input  logic                   offer,
  input  logic                   push,
  input  logic [2:0]             push_gap,
  input  logic [BANKS-1:0]       push_lanes,
  input  logic [1:0]             push_fill_valid,
  input  logic [1:0][MISS_W-1:0] push_fill_id,

  // oldest group; an empty cycle before it is taken first when a lane still waits
  input  logic                   pop,
  input  logic                   skip,
  output logic                   head_valid,
  output logic [2:0]             head_gap,
  output logic [BANKS-1:0]       head_lanes,
  output logic [1:0]             head_fill_valid,
  output logic [1:0][MISS_W-1:0] head_fill_id,

  // entries, and the empty cycles recorded before them as they stood one cycle ago
  output logic [$clog2(DEPTH + 1)-1:0]     level,
  output logic [$clog2(8 * DEPTH + 1)-1:0] last_gaps
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int GAPS_W = $clog2(8 * DEPTH + 1);
  localparam int ENTRY_W = BANKS + 2 + 2 * MISS_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0][2:0]         gap;
  logic [INDEX_W-1:0]            read_index;
  logic [INDEX_W-1:0]            write_index;
  logic [LEVEL_W-1:0]            count;
  logic [GAPS_W-1:0]             gap_total;
  logic                          pushed;
  logic [2:0]                    pushed_gap;
  logic                          popped;
  logic [2:0]                    popped_gap;
  logic                          skipped;
  logic [DEPTH-1:0]              entry_clk;
  logic [ENTRY_W-1:0]            head_entry;
  logic [INDEX_W-1:0]            after_index;
  logic                          to_head;
  logic                          from_body;
  logic                          staged_valid;
  logic [INDEX_W-1:0]            staged_index;
  logic [ENTRY_W-1:0]            staged_entry;
  logic [2:0]                    staged_gap;
  logic [ENTRY_W-1:0]            after_entry;
  logic [2:0]                    after_gap;

  // the depth need not be a power of two
  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + INDEX_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= after_index;
      end
      if (push) begin
        write_index <= next_index(write_index);
      end
      count <= count + LEVEL_W'(push) - LEVEL_W'(pop);
    end
  end

  // the gap total follows a cycle late, from registered events, since a push or pop is decided late in the
  // cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      pushed_gap <= '0;
      popped <= 1'b0;
      popped_gap <= '0;
      skipped <= 1'b0;
      gap_total <= '0;
    end else begin
      pushed <= push;
      pushed_gap <= push_gap;
      popped <= pop;
      popped_gap <= head_gap;
      skipped <= skip;
      gap_total <= gap_total + (pushed ? GAPS_W'(pushed_gap) : '0) - (popped ? GAPS_W'(popped_gap) : '0) - GAPS_W'(skipped);
    end
  end

  // an offered arrival is staged for a cycle before it is written, because its lanes come from the far
  // lanes' registers and fan out to every entry; a read of the staged entry takes the staging register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= offer;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      staged_index <= write_index;
      staged_entry <= {push_lanes, push_fill_valid, push_fill_id};
      staged_gap <= push_gap;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    wib_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (staged_valid && (staged_index == INDEX_W'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [ENTRY_W-1:0] row;
    logic [2:0]         row_gap;

    always_ff @(posedge entry_clk[k]) begin
      row <= staged_entry;
      row_gap <= staged_gap;
    end

    assign entry[k] = row;
    assign gap[k] = row_gap;
  end

  assign level = count;
  assign last_gaps = gap_total;

  // the head is copied into its own registers, so that the group control reads no entry through the
  // read index: the entry behind the head when the head leaves, or the pushed one into an empty queue;
  // the head's own gap counts down in the copy only
  assign after_index = next_index(read_index);
  assign from_body = pop && (count > LEVEL_W'(1));
  assign to_head = from_body || (push && ((count == '0) || (pop && (count == LEVEL_W'(1)))));
  assign after_entry = (staged_valid && (staged_index == after_index)) ? staged_entry : entry[after_index];
  assign after_gap = (staged_valid && (staged_index == after_index)) ? staged_gap : gap[after_index];

  always_ff @(posedge clk) begin
    if (to_head) begin
      head_entry <= from_body ? after_entry : {push_lanes, push_fill_valid, push_fill_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_gap <= '0;
    end else begin
      head_valid <= (count + LEVEL_W'(push) - LEVEL_W'(pop)) != '0;
      if (to_head) begin
        head_gap <= from_body ? after_gap : push_gap;
      end else if (skip) begin
        head_gap <= head_gap - 3'd1;
      end
    end
  end

  assign head_lanes = head_entry[ENTRY_W-1 -: BANKS];
  assign head_fill_valid = head_entry[2 * MISS_W +: 2];
  assign head_fill_id = head_entry[2 * MISS_W-1:0];

`ifndef SYNTHESIS
  // checks, at rest from a shift until the next reset
  logic assertions_off;

  wib_shift_guard u_shift_guard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .assertions_off (assertions_off)
  );

  group_queue_head_copy: assert property (@(posedge clk) disable iff (assertions_off) !head_valid || (count == LEVEL_W'(DEPTH)) || (staged_valid && (staged_index == read_index)) || ((head_entry == entry[read_index]) && (head_gap <= gap[read_index])));
  group_queue_push_offered: assert property (@(posedge clk) disable iff (assertions_off) !push || offer);
  group_queue_no_overflow: assert property (@(posedge clk) disable iff (assertions_off) !push || (count < LEVEL_W'(DEPTH)) || pop);
  group_queue_pop_valid: assert property (@(posedge clk) disable iff (assertions_off) !(pop || skip) || head_valid);
  group_queue_skip_gap: assert property (@(posedge clk) disable iff (assertions_off) !skip || (head_gap != '0));
  group_queue_gaps_held: assert property (@(posedge clk) disable iff (assertions_off) ($past(count) != '0) || (gap_total == '0));
`endif

endmodule
