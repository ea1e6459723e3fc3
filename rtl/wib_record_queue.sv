module wib_record_queue
  import wib_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // record from the lane register
  input  logic                   in_valid,
  input  logic                   in_killed,
  input  logic [MISS_W-1:0]      in_miss0,
  input  logic [MISS_W-1:0]      in_miss1,
  input  logic                   in_unfilled0,
  input  logic                   in_unfilled1,
  input  logic                   in_tag,

  // group events at this edge: a group with this lane's record opens, the head is placed, the group closes
  input  logic                   open,
  input  logic                   pop,
  input  logic                   close,
  input  logic [1:0]             fill_valid,
  input  logic [1:0][MISS_W-1:0] fill_id,

  // the first unfilled miss of the record that is head after this edge if the head changes, and its
  // table state
  output logic [MISS_W-1:0]      next_miss,
  input  logic                   next_waiting,
  input  logic [SLOT_W-1:0]      next_slot,

  // the head's table state for its first unfilled miss, brought up to date in this cycle, for a head
  // that stays, or looked up again when it was not known
  input  logic                   held_waiting,
  input  logic [SLOT_W-1:0]      held_slot,
  input  logic                   looked,
  input  logic                   looked_waiting,
  input  logic [SLOT_W-1:0]      looked_slot,

  // head, and whether an eligible record stays behind it
  output logic                   head_eligible,
  output logic                   head_present,
  output logic                   head_killed,
  output logic [MISS_W-1:0]      head_miss0,
  output logic [MISS_W-1:0]      head_miss1,
  output logic                   head_differ,
  output logic                   head_unfilled0,
  output logic                   head_unfilled1,
  output logic                   head_tag,
  output logic                   head_waiting,
  output logic [SLOT_W-1:0]      head_slot,
  output logic                   head_known,
  output logic                   eligible_many,

  // queued records, and those among them on two different unfilled misses
  output logic [2:0]             records,
  output logic [2:0]             heavy_records
);

  localparam int DEPTH = PARK_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [LEVEL_W-1:0]           count;
  logic [LEVEL_W-1:0]           eligible;
  logic [INDEX_W-1:0]           read_index;
  logic [INDEX_W-1:0]           write_index;
  logic [INDEX_W-1:0]           after_index;
  logic [DEPTH-1:0]             killed;
  logic [DEPTH-1:0][MISS_W-1:0] miss0;
  logic [DEPTH-1:0][MISS_W-1:0] miss1;
  logic [DEPTH-1:0]             differ;
  logic [DEPTH-1:0]             held;
  logic [DEPTH-1:0]             heavy;
  logic [DEPTH-1:0]             unfilled0;
  logic [DEPTH-1:0]             unfilled1;
  logic [DEPTH-1:0]             tag;
  logic [DEPTH-1:0]             met0;
  logic [DEPTH-1:0]             met1;
  logic [DEPTH-1:0]             tag_met;
  logic [DEPTH-1:0]             shut0;
  logic [DEPTH-1:0]             shut1;
  logic [DEPTH-1:0]             shut_tag;
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0]             entry_clk;
  logic                         head_load;
  logic                         from_body;
  logic                         head_met0;
  logic                         head_met1;
  logic                         head_tag_met;
  logic [MISS_W-1:0]            next_miss0;
  logic [MISS_W-1:0]            next_miss1;
  logic                         next_first;
  logic                         next_key_first;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + INDEX_W'(1);
  endfunction

  function automatic logic [INDEX_W-1:0] offset_of(input logic [INDEX_W-1:0] index, input logic [INDEX_W-1:0] base);
    if (index >= base) begin
      return index - base;
    end
    return INDEX_W'(DEPTH) - base + index;
  endfunction

  // every record is written into the body in arrival order; the head register holds a copy of the first,
  // so that a pop loads one register and nothing else
  assign after_index = next_index(read_index);

  // eligible records behind a deferred head meet the fills of every group that closes; the state after
  // a close is formed first and chosen by the close last, after the reads of the head and the next entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [1:0] hit0;
      logic [1:0] hit1;
      logic meets;
      meets = {1'b0, offset_of(INDEX_W'(k), read_index)} < eligible;
      for (int f = 0; f < 2; f++) begin
        hit0[f] = meets && unfilled0[k] && fill_valid[f] && (fill_id[f] == miss0[k]);
        hit1[f] = meets && unfilled1[k] && fill_valid[f] && (fill_id[f] == miss1[k]);
      end
      shut0[k] = unfilled0[k] && !(|hit0);
      shut1[k] = unfilled1[k] && !(|hit1);
      shut_tag[k] = tag[k];
      if (hit0[0]) begin
        shut_tag[k] = 1'b0;
      end
      if (hit1[0]) begin
        shut_tag[k] = 1'b1;
      end
      if (hit0[1]) begin
        shut_tag[k] = 1'b0;
      end
      if (hit1[1]) begin
        shut_tag[k] = 1'b1;
      end
      met0[k] = close ? shut0[k] : unfilled0[k];
      met1[k] = close ? shut1[k] : unfilled1[k];
      tag_met[k] = close ? shut_tag[k] : tag[k];
      write[k] = in_valid && (write_index == INDEX_W'(k));
    end
  end

  // the head copy meets the same fills as its entry
  assign head_met0 = close ? shut0[read_index] : head_unfilled0;
  assign head_met1 = close ? shut1[read_index] : head_unfilled1;
  assign head_tag_met = close ? shut_tag[read_index] : head_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      eligible <= '0;
      read_index <= '0;
      write_index <= '0;
      unfilled0 <= '0;
      unfilled1 <= '0;
      tag <= '0;
      held <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        held[k] <= write[k] || (held[k] && !(pop && (read_index == INDEX_W'(k))));
      end
      count <= count - LEVEL_W'(pop) + LEVEL_W'(in_valid);
      eligible <= eligible - LEVEL_W'(pop) + LEVEL_W'(open);
      if (pop) begin
        read_index <= after_index;
      end
      if (in_valid) begin
        write_index <= next_index(write_index);
      end
      for (int k = 0; k < DEPTH; k++) begin
        if (write[k]) begin
          unfilled0[k] <= in_unfilled0;
          unfilled1[k] <= in_unfilled1;
          tag[k] <= in_tag;
        end else begin
          unfilled0[k] <= met0[k];
          unfilled1[k] <= met1[k];
          tag[k] <= tag_met[k];
        end
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    wib_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic              entry_killed;
    logic [MISS_W-1:0] entry_miss0;
    logic [MISS_W-1:0] entry_miss1;
    logic              entry_differ;

    always_ff @(posedge entry_clk[k]) begin
      entry_killed <= in_killed;
      entry_miss0 <= in_miss0;
      entry_miss1 <= in_miss1;
      entry_differ <= in_miss0 != in_miss1;
    end

    assign killed[k] = entry_killed;
    assign miss0[k] = entry_miss0;
    assign miss1[k] = entry_miss1;
    assign differ[k] = entry_differ;
  end

  // records on two misses, for the hold of the lanes
  always_comb begin
    heavy_records = '0;
    for (int k = 0; k < DEPTH; k++) begin
      heavy[k] = held[k] && !killed[k] && unfilled0[k] && unfilled1[k] && differ[k];
      heavy_records = heavy_records + 3'(heavy[k]);
    end
  end

  assign records = 3'(count);

  // head copy: the next record of the body, or the arriving one when the body holds no other
  assign from_body = count > LEVEL_W'(1);
  assign head_load = pop || ((count == '0) && in_valid);
  assign next_miss0 = from_body ? miss0[after_index] : in_miss0;
  assign next_miss1 = from_body ? miss1[after_index] : in_miss1;
  assign next_first = from_body ? (close ? shut0[after_index] : unfilled0[after_index]) : in_unfilled0;
  assign next_key_first = from_body ? unfilled0[after_index] : in_unfilled0;
  assign next_miss = next_key_first ? next_miss0 : next_miss1;

  // the head loads with the pop, which comes late in the cycle, so it has no clock gate
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_killed <= from_body ? killed[after_index] : in_killed;
      head_miss0 <= next_miss0;
      head_miss1 <= next_miss1;
      head_differ <= next_miss0 != next_miss1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_unfilled0 <= 1'b0;
      head_unfilled1 <= 1'b0;
      head_tag <= 1'b0;
      head_waiting <= '0;
      head_slot <= '0;
      head_known <= '0;
    end else if (head_load) begin
      head_unfilled0 <= next_first;
      head_unfilled1 <= from_body ? (close ? shut1[after_index] : unfilled1[after_index]) : in_unfilled1;
      head_tag <= from_body ? (close ? shut_tag[after_index] : tag[after_index]) : in_tag;
      head_waiting <= next_waiting;
      head_slot <= next_slot;
      head_known <= !(next_key_first && !next_first);
    end else begin
      head_unfilled0 <= head_met0;
      head_unfilled1 <= head_met1;
      head_tag <= head_tag_met;
      head_waiting <= looked ? looked_waiting : held_waiting;
      head_slot <= looked ? looked_slot : held_slot;
      // the first unfilled miss changes when the first field fills while the head waits
      head_known <= (looked || head_known) && !(head_unfilled0 && !head_met0);
    end
  end

  assign head_eligible = eligible != '0;
  assign head_present = count != '0;
  assign eligible_many = eligible > LEVEL_W'(1);

`ifndef SYNTHESIS
  // checks, at rest from a shift until the next reset
  logic assertions_off;

  wib_shift_guard u_shift_guard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .assertions_off (assertions_off)
  );

  record_queue_no_overflow: assert property (@(posedge clk) disable iff (assertions_off) !in_valid || (count < LEVEL_W'(DEPTH)) || pop);
  record_queue_pop_eligible: assert property (@(posedge clk) disable iff (assertions_off) !pop || (eligible != '0));
  record_queue_open_has_record: assert property (@(posedge clk) disable iff (assertions_off) (eligible - LEVEL_W'(pop) + LEVEL_W'(open)) <= (count - LEVEL_W'(pop) + LEVEL_W'(in_valid)));
  record_queue_held: assert property (@(posedge clk) disable iff (assertions_off) $countones(held) == int'(count));
  record_queue_head_copy: assert property (@(posedge clk) disable iff (assertions_off) (count == '0) || ((head_miss0 == miss0[read_index]) && (head_miss1 == miss1[read_index]) && (head_unfilled0 == unfilled0[read_index]) && (head_unfilled1 == unfilled1[read_index])));
`endif

endmodule
