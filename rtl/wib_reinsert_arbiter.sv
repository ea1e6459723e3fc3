module wib_reinsert_arbiter
  import wib_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // staging heads
  input  logic [BANKS-1:0]             head_valid,
  input  logic [BANKS-1:0][DATA_W-1:0] head_data,
  input  logic [BANKS-1:0]             head_load,
  input  logic [BANKS-1:0][ROB_W-1:0]  refill_rob,
  output logic [BANKS-1:0]             pop,

  // ports
  output logic [PORTS-1:0]             rein_valid,
  output logic [PORTS-1:0][DATA_W-1:0] rein_data,
  input  logic [PORTS-1:0]             rein_credit
);

  localparam int CREDIT_W = $clog2(PORT_CREDITS + 1);
  localparam int RANK_W = $clog2(BANKS);
  localparam int PORT_W = $clog2(PORTS);

  logic [PORTS-1:0]                credit_pulse;
  logic [PORTS-1:0][CREDIT_W-1:0]  credits;
  logic [PORTS-1:0]                open;
  logic [PORTS-1:0]                open_next;
  logic [PORTS-1:0][PORT_W-1:0]    place_next;
  logic [PORTS-1:0][CREDIT_W-1:0]  credits_next;
  logic [PORTS-1:0][PORT_W-1:0]    place;
  logic [BANKS-1:0][BANKS-1:0]     order;
  logic [BANKS-1:0][BANKS-1:0]     order_next;
  logic [BANKS-1:0][BANKS-1:0]     ahead;
  logic [BANKS-1:0][RANK_W:0]      rank;
  logic [PORTS-1:0][BANKS-1:0]     grant;
  logic [PORTS-1:0]                send;
  logic [PORTS-1:0][DATA_W-1:0]    chosen;
  logic [BANKS-1:0][PORTS-1:0]     grant_of_head;

  // ports with credit take the heads in order; which ports are open, and the place of each among them,
  // are kept in registers beside the credits
  always_comb begin
    int below;
    below = 0;
    for (int p = 0; p < PORTS; p++) begin
      credits_next[p] = credits[p] - CREDIT_W'(send[p]) + CREDIT_W'(credit_pulse[p]);
      open_next[p] = credits_next[p] != '0;
      place_next[p] = PORT_W'(below);
      if (open_next[p]) begin
        below = below + 1;
      end
    end
  end

  // rob_older without the subtractor: a magnitude compare of the low bits beside the top bits
  function automatic logic rob_ahead(input logic [ROB_W-1:0] a, input logic [ROB_W-1:0] b);
    return (a != b) && ((a[ROB_W-1] ^ b[ROB_W-1]) == (b[ROB_W-2:0] < a[ROB_W-2:0]));
  endfunction

  // age order of the next heads, worked out in this cycle for each head that may move up, so that the
  // pick starts from registers; two heads that both stay keep the order that they hold
  always_comb begin
    order_next = '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        logic [ROB_W-1:0] head_i;
        logic [ROB_W-1:0] head_j;
        logic [3:0] first;
        head_i = head_data[i][PAYLOAD_W +: ROB_W];
        head_j = head_data[j][PAYLOAD_W +: ROB_W];
        first[0] = order[i][j];
        first[1] = !rob_ahead(head_j, refill_rob[i]);
        first[2] = !rob_ahead(refill_rob[j], head_i);
        first[3] = !rob_ahead(refill_rob[j], refill_rob[i]);
        order_next[i][j] = first[{head_load[j], head_load[i]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // ahead[j][i]: head j goes before head i
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      ahead[i][i] = 1'b0;
      for (int j = i + 1; j < BANKS; j++) begin
        ahead[i][j] = head_valid[i] && order[i][j];
        ahead[j][i] = head_valid[j] && !order[i][j];
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      logic [RANK_W:0] count;
      count = '0;
      for (int j = 0; j < BANKS; j++) begin
        count = count + (RANK_W + 1)'(ahead[j][i]);
      end
      rank[i] = count;
    end
  end

  // one head a port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < BANKS; i++) begin
        grant[p][i] = open[p] && head_valid[i] && (rank[i] == (RANK_W + 1)'(place[p]));
      end
      send[p] = |grant[p];
    end
    for (int i = 0; i < BANKS; i++) begin
      pop[i] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        grant_of_head[i][p] = grant[p][i];
        pop[i] = pop[i] || grant[p][i];
      end
    end
  end

  // port data
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      chosen[p] = '0;
      for (int i = 0; i < BANKS; i++) begin
        chosen[p] = chosen[p] | (head_data[i] & {DATA_W{grant[p][i]}});
      end
    end
  end

  // port credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      credits <= {PORTS{CREDIT_W'(PORT_CREDITS)}};
      open <= '1;
      for (int p = 0; p < PORTS; p++) begin
        place[p] <= PORT_W'(p);
      end
    end else begin
      credit_pulse <= rein_credit;
      credits <= credits_next;
      open <= open_next;
      place <= place_next;
    end
  end

  // port registers drive the pins with nothing after them; the data loads every cycle, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rein_valid <= '0;
      rein_data <= '0;
    end else begin
      rein_valid <= send;
      rein_data <= chosen;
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

  for (genvar p = 0; p < PORTS; p++) begin : g_port_checks
    port_credit_bound: assert property (@(posedge clk) disable iff (assertions_off) credits[p] <= CREDIT_W'(PORT_CREDITS));
    port_send_credit: assert property (@(posedge clk) disable iff (assertions_off) !send[p] || open[p]);
    port_grant_onehot: assert property (@(posedge clk) disable iff (assertions_off) (grant[p] & (grant[p] - 1'b1)) == '0);
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_head_checks
    head_single_port: assert property (@(posedge clk) disable iff (assertions_off) (grant_of_head[i] & (grant_of_head[i] - 1'b1)) == '0);
  end
`endif

endmodule
