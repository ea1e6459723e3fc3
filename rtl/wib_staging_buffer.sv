module wib_staging_buffer
  import wib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // from the bank's east edge
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,

  // flush pins
  input  logic              flush_valid,
  input  logic [ROB_W-1:0]  flush_rob,

  // head to the arbiter, and the index of the entry that takes its place if it loads at this edge
  output logic              head_valid,
  output logic [DATA_W-1:0] head_data,
  output logic              head_load,
  output logic [ROB_W-1:0]  refill_rob,
  input  logic              pop,

  output logic              stage_credit
);

  localparam int BODY = STAGE_DEPTH - 1;
  localparam int INDEX_W = $clog2(BODY);
  localparam int LEVEL_W = $clog2(BODY + 1);

  logic                          flush_now_valid;
  logic [ROB_W-1:0]              flush_now_rob;
  logic                          flush_before_valid;
  logic [ROB_W-1:0]              flush_before_rob;
  logic                          head_present;
  logic                          head_killed;
  logic [BODY-1:0]               body_killed;
  logic [BODY-1:0][DATA_W-1:0]   body_data;
  logic [INDEX_W-1:0]            read_index;
  logic [INDEX_W-1:0]            write_index;
  logic [LEVEL_W-1:0]            body_count;

  logic [ROB_W-1:0]              in_rob;
  logic [ROB_W-1:0]              head_rob;
  logic                          in_killed;
  logic                          head_kill;
  logic [BODY-1:0]               body_kill;
  logic                          leave;
  logic                          head_open;
  logic                          from_body;
  logic                          from_input;
  logic                          into_body;
  logic                          head_clk;
  logic [BODY-1:0]               body_load;
  logic [BODY-1:0]               body_clk;
  logic [DATA_W-1:0]             refill_data;
  logic                          refill_killed;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(BODY - 1)) begin
      return '0;
    end
    return index + INDEX_W'(1);
  endfunction

  // the flush, taken from the pins beside this buffer, and held one more cycle for entries the bank still sends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_now_valid <= 1'b0;
      flush_now_rob <= '0;
      flush_before_valid <= 1'b0;
      flush_before_rob <= '0;
    end else begin
      flush_now_valid <= flush_valid;
      flush_now_rob <= flush_rob;
      flush_before_valid <= flush_now_valid;
      flush_before_rob <= flush_now_rob;
    end
  end

  // killed entries keep their place and are dropped at the head, one a cycle
  assign in_rob = in_data[PAYLOAD_W +: ROB_W];
  assign head_rob = head_data[PAYLOAD_W +: ROB_W];
  assign in_killed = (flush_now_valid && rob_killed(in_rob, flush_now_rob)) || (flush_before_valid && rob_killed(in_rob, flush_before_rob));
  assign head_kill = flush_now_valid && rob_killed(head_rob, flush_now_rob);

  always_comb begin
    for (int k = 0; k < BODY; k++) begin
      body_kill[k] = flush_now_valid && rob_killed(body_data[k][PAYLOAD_W +: ROB_W], flush_now_rob);
    end
  end

  // the entry that follows the head is ready before the pop is known
  assign refill_data = (body_count != '0) ? body_data[read_index] : in_data;
  assign refill_killed = (body_count != '0) ? (body_killed[read_index] || body_kill[read_index]) : in_killed;

  assign refill_rob = refill_data[PAYLOAD_W +: ROB_W];
  assign head_valid = head_present && !head_killed;
  assign leave = head_present && (pop || head_killed);
  assign head_open = !head_present || leave;
  assign from_body = head_open && (body_count != '0);
  assign from_input = head_open && (body_count == '0) && in_valid;
  assign into_body = in_valid && !from_input;
  assign head_load = from_body || from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      head_killed <= 1'b0;
      body_killed <= '0;
      read_index <= '0;
      write_index <= '0;
      body_count <= '0;
      stage_credit <= 1'b0;
    end else begin
      head_present <= head_load || (head_present && !leave);
      if (head_load) begin
        head_killed <= refill_killed;
      end else begin
        head_killed <= head_killed || (head_present && head_kill);
      end
      for (int k = 0; k < BODY; k++) begin
        if (into_body && (write_index == INDEX_W'(k))) begin
          body_killed[k] <= in_killed;
        end else begin
          body_killed[k] <= body_killed[k] || body_kill[k];
        end
      end
      if (from_body) begin
        read_index <= next_index(read_index);
      end
      if (into_body) begin
        write_index <= next_index(write_index);
      end
      body_count <= body_count + LEVEL_W'(into_body) - LEVEL_W'(from_body);
      stage_credit <= leave;
    end
  end

  // entry data
  wib_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= refill_data;
  end

  for (genvar k = 0; k < BODY; k++) begin : g_body
    assign body_load[k] = into_body && (write_index == INDEX_W'(k));

    wib_clock_gate u_body_gate (
      .clk       (clk),
      .enable    (body_load[k]),
      .scan_en   (scan_en),
      .gated_clk (body_clk[k])
    );

    logic [DATA_W-1:0] entry_data;

    always_ff @(posedge body_clk[k]) begin
      entry_data <= in_data;
    end

    assign body_data[k] = entry_data;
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

  staging_no_overflow: assert property (@(posedge clk) disable iff (assertions_off) !into_body || (body_count < LEVEL_W'(BODY)) || from_body);
  staging_pop_valid: assert property (@(posedge clk) disable iff (assertions_off) !pop || head_valid);
`endif

endmodule
