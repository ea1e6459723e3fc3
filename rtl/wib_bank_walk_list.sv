module wib_bank_walk_list
  import wib_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push0,
  input  logic [ENTRY_W-1:0] head0,
  input  logic [COUNT_W-1:0] count0,
  input  logic [MISS_W-1:0]  miss0,
  input  logic               push1,
  input  logic [ENTRY_W-1:0] head1,
  input  logic [COUNT_W-1:0] count1,
  input  logic [MISS_W-1:0]  miss1,

  input  logic               pop,
  output logic               empty,
  output logic [ENTRY_W-1:0] front_head,
  output logic [COUNT_W-1:0] front_count,
  output logic [MISS_W-1:0]  front_miss
);

  localparam int PTR_W = $clog2(WALK_DEPTH);

  logic [ENTRY_W-1:0]    head [WALK_DEPTH];
  logic [COUNT_W-1:0]    count [WALK_DEPTH];
  logic [MISS_W-1:0]     miss [WALK_DEPTH];
  logic [WALK_DEPTH-1:0] write0;
  logic [WALK_DEPTH-1:0] write1;
  logic [WALK_DEPTH-1:0] entry_clk;
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W:0]        stored;
  logic [PTR_W:0]        next_stored;

  // entries, release 1 behind release 0 when both come
  for (genvar i = 0; i < WALK_DEPTH; i++) begin : g_entry
    assign write0[i] = push0 && (write_ptr == PTR_W'(i));
    assign write1[i] = push1 && (push0 ? (write_ptr + 1'b1 == PTR_W'(i)) : (write_ptr == PTR_W'(i)));

    wib_clock_gate u_gate (
      .clk       (clk),
      .enable    (write0[i] || write1[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ENTRY_W-1:0] head_q;
    logic [COUNT_W-1:0] count_q;
    logic [MISS_W-1:0]  miss_q;

    always_ff @(posedge entry_clk[i]) begin
      head_q <= write0[i] ? head0 : head1;
      count_q <= write0[i] ? count0 : count1;
      miss_q <= write0[i] ? miss0 : miss1;
    end

    assign head[i] = head_q;
    assign count[i] = count_q;
    assign miss[i] = miss_q;
  end

  assign front_head = head[read_ptr];
  assign front_count = count[read_ptr];
  assign front_miss = miss[read_ptr];

  assign next_stored = stored + (PTR_W + 1)'(push0) + (PTR_W + 1)'(push1) - (PTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      empty <= 1'b1;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push0) + PTR_W'(push1);
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      stored <= next_stored;
      empty <= (next_stored == '0);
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

  // releases arrive only against walk credits
  assert property (@(posedge clk) disable iff (assertions_off) !pop || !empty);
  assert property (@(posedge clk) disable iff (assertions_off) (stored + (PTR_W + 1)'(push0) + (PTR_W + 1)'(push1)) <= (PTR_W + 1)'(WALK_DEPTH));
`endif

endmodule
