module wib_bank_entry_state
  import wib_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic [ROB_W-1:0]   write_rob,

  input  logic               flush_valid,
  input  logic [ROB_W-1:0]   flush_rob,

  input  logic               read_valid,
  input  logic [ENTRY_W-1:0] read_entry,
  input  logic [ROB_W-1:0]   read_rob,
  output logic               read_killed
);

  logic               store;
  logic [ENTRY_W-1:0] store_entry;
  logic [ROB_W-1:0]   store_rob;
  logic               store_killed;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] killed;
  logic [ENTRIES-1:0] kill_now;
  logic [ENTRIES-1:0] store_hit;
  logic [ENTRIES-1:0] read_hit;
  logic [ENTRIES-1:0] entry_clk;
  logic [ROB_W-1:0]   rob [ENTRIES];

  // the state of a written entry is stored one edge after the macro write, so the
  // write address does not feed the 128 entries in the same cycle; the walker reads
  // an entry no earlier than one edge after its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= write;
    end
  end

  always_ff @(posedge clk) begin
    store_entry <= write_entry;
    store_rob <= write_rob;
  end

  assign store_killed = flush_valid && rob_killed(store_rob, flush_rob);

  // rob copies
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign store_hit[e] = store && (store_entry == ENTRY_W'(e));
    assign read_hit[e] = read_valid && (read_entry == ENTRY_W'(e));

    wib_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [ROB_W-1:0] rob_q;

    always_ff @(posedge entry_clk[e]) begin
      rob_q <= store_rob;
    end

    assign rob[e] = rob_q;

    assign kill_now[e] = flush_valid && valid[e] && rob_killed(rob[e], flush_rob);
  end

  // the walker frees every entry it reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      killed <= '0;
    end else begin
      valid <= (valid & ~read_hit) | store_hit;
      killed <= ((killed | kill_now) & ~store_hit) | (store_hit & {ENTRIES{store_killed}});
    end
  end

  // a flush applied now also covers the entry just read, checked on the rob index from the macro
  assign read_killed = killed[read_entry] || (flush_valid && rob_killed(read_rob, flush_rob));

`ifndef SYNTHESIS
  // checks, at rest from a shift until the next reset
  logic assertions_off;

  wib_shift_guard u_shift_guard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .assertions_off (assertions_off)
  );

  assert property (@(posedge clk) disable iff (assertions_off) !read_valid || valid[read_entry]);
  assert property (@(posedge clk) disable iff (assertions_off) !store || !valid[store_entry]);
`endif

endmodule
