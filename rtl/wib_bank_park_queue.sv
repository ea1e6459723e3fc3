module wib_bank_park_queue
  import wib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 park_valid,
  input  logic [PAYLOAD_W-1:0] park_payload,
  input  logic [ROB_W-1:0]     park_rob,
  input  logic                 park_killed,

  input  logic                 flush_valid,
  input  logic [ROB_W-1:0]     flush_rob,

  input  logic                 pop,
  output logic [PAYLOAD_W-1:0] head_payload,
  output logic [ROB_W-1:0]     head_rob,
  output logic                 head_killed,

  input  logic [COUNT_W-1:0]   used_entries,
  output logic                 park_credit
);

  localparam int HELD_W = $clog2(PARK_DEPTH + 1);

  logic [PAYLOAD_W-1:0]  payload [PARK_DEPTH];
  logic [ROB_W-1:0]      rob [PARK_DEPTH];
  logic [PARK_DEPTH-1:0] killed;
  logic [PARK_DEPTH-1:0] kill_now;
  logic                  kill_arriving;
  logic [PARK_DEPTH-1:0] write_entry;
  logic [PARK_DEPTH-1:0] entry_clk;
  logic [PARK_DEPTH-1:0] write_ptr;
  logic [PARK_DEPTH-1:0] read_ptr;
  logic [HELD_W-1:0]     held;
  logic [HELD_W-1:0]     queued;
  logic [COUNT_W:0]      reserved;
  logic                  issue;

  // one-hot pointers
  function automatic logic [PARK_DEPTH-1:0] advance(input logic [PARK_DEPTH-1:0] ptr);
    return {ptr[PARK_DEPTH-2:0], ptr[PARK_DEPTH-1]};
  endfunction

  // entries
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_entry
    assign write_entry[i] = park_valid && write_ptr[i];

    wib_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [PAYLOAD_W-1:0] payload_q;
    logic [ROB_W-1:0]     rob_q;

    always_ff @(posedge entry_clk[i]) begin
      payload_q <= park_payload;
      rob_q <= park_rob;
    end

    assign payload[i] = payload_q;
    assign rob[i] = rob_q;

    assign kill_now[i] = flush_valid && rob_killed(rob[i], flush_rob);
  end

  // the flush is taken from the ports and kills the queue and the park arriving with it,
  // so a pop on the next edge only reads the killed bits
  assign kill_arriving = park_killed || (flush_valid && rob_killed(park_rob, flush_rob));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      killed <= '0;
    end else begin
      for (int i = 0; i < PARK_DEPTH; i++) begin
        if (write_entry[i]) begin
          killed[i] <= kill_arriving;
        end else if (kill_now[i]) begin
          killed[i] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    head_payload = '0;
    head_rob = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      head_payload = head_payload | ({PAYLOAD_W{read_ptr[i]}} & payload[i]);
      head_rob = head_rob | ({ROB_W{read_ptr[i]}} & rob[i]);
    end
  end

  assign head_killed = |(read_ptr & killed);

  // credits, each with a queue entry and two free entries
  // the popped park frees its queue entry at once, while its two entries stay reserved until the
  // free list counts what it took, one edge later
  assign reserved = {1'b0, used_entries} + (COUNT_W + 1)'(2 * held);
  assign issue = ((held < HELD_W'(PARK_DEPTH)) || pop) && (reserved <= (COUNT_W + 1)'(ENTRIES - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= PARK_DEPTH'(1);
      read_ptr <= PARK_DEPTH'(1);
      held <= '0;
      queued <= '0;
      park_credit <= 1'b0;
    end else begin
      if (park_valid) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      held <= held + HELD_W'(issue) - HELD_W'(pop);
      queued <= queued + HELD_W'(park_valid) - HELD_W'(pop);
      park_credit <= issue;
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

  // parks arrive only against credits
  assert property (@(posedge clk) disable iff (assertions_off) !park_valid || (queued < held));
  assert property (@(posedge clk) disable iff (assertions_off) !pop || (queued != '0));
`endif

endmodule
