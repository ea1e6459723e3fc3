module wib_park_lane
  import wib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 hold,

  // pins
  input  logic                 park_valid,
  output logic                 park_ready,
  input  logic [PAYLOAD_W-1:0] park_payload,
  input  logic [ROB_W-1:0]     park_rob,
  input  logic [MISS_W-1:0]    park_miss0,
  input  logic [MISS_W-1:0]    park_miss1,

  // fills of the previous cycle, from their pin register
  input  logic [1:0]           fill_valid,
  input  logic [1:0][MISS_W-1:0] fill_id,

  // flush pins
  input  logic                 flush_valid,
  input  logic [ROB_W-1:0]     flush_rob,

  // bank park port
  output logic                 bank_park_valid,
  output logic [PAYLOAD_W-1:0] bank_park_payload,
  output logic [ROB_W-1:0]     bank_park_rob,
  output logic                 bank_park_killed,
  input  logic                 bank_park_credit,

  // record to the merge control
  output logic                 record_valid,
  output logic                 record_killed,
  output logic [MISS_W-1:0]    record_miss0,
  output logic [MISS_W-1:0]    record_miss1,
  output logic                 record_unfilled0,
  output logic                 record_unfilled1,
  output logic                 record_tag,

  output logic                 stalled
);

  localparam int CREDIT_W = $clog2(PARK_DEPTH + 1);

  logic                 accept;
  logic                 presented;
  logic                 accepted;
  logic                 held;
  logic                 id_clk;
  logic                 payload_clk;
  logic [ROB_W-1:0]     rob_q;
  logic [MISS_W-1:0]    miss0_q;
  logic [MISS_W-1:0]    miss1_q;
  logic [PAYLOAD_W-1:0] payload_q;
  logic                 flush_valid_q;
  logic [ROB_W-1:0]     flush_rob_q;
  logic                 filled0;
  logic                 filled1;
  logic                 killed;
  logic                 tag;
  logic                 inside0;
  logic                 inside1;
  logic [1:0]           hit0;
  logic [1:0]           hit1;
  logic                 tag_next;
  logic                 flush_hit;
  logic [CREDIT_W-1:0]  credits;
  logic [CREDIT_W-1:0]  credits_next;

  assign accept = park_valid && park_ready;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented <= 1'b0;
      accepted <= 1'b0;
      stalled <= 1'b0;
    end else begin
      presented <= park_valid;
      accepted <= accept;
      stalled <= park_valid && !park_ready;
    end
  end

  wib_clock_gate u_id_gate (
    .clk       (clk),
    .enable    (park_valid),
    .scan_en   (scan_en),
    .gated_clk (id_clk)
  );

  always_ff @(posedge id_clk) begin
    rob_q <= park_rob;
    miss0_q <= park_miss0;
    miss1_q <= park_miss1;
  end

  wib_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= park_payload;
  end

  // each lane takes the flush from the pins into a register of its own, so the compare stays local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid_q <= 1'b0;
      flush_rob_q <= '0;
    end else begin
      flush_valid_q <= flush_valid;
      flush_rob_q <= flush_rob;
    end
  end

  // fills and flushes met while the park is held
  assign held = presented && !accepted;
  assign inside0 = miss0_q < MISS_W'(MISSES);
  assign inside1 = miss1_q < MISS_W'(MISSES);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      hit0[k] = fill_valid[k] && (fill_id[k] == miss0_q) && inside0 && !filled0;
      hit1[k] = fill_valid[k] && (fill_id[k] == miss1_q) && inside1 && !filled1;
    end
  end

  // the tag names the field filled last, fill1 after fill0
  always_comb begin
    tag_next = tag;
    if (hit0[0]) begin
      tag_next = 1'b0;
    end
    if (hit1[0]) begin
      tag_next = 1'b1;
    end
    if (hit0[1]) begin
      tag_next = 1'b0;
    end
    if (hit1[1]) begin
      tag_next = 1'b1;
    end
  end

  assign flush_hit = flush_valid_q && rob_killed(rob_q, flush_rob_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !held) begin
      filled0 <= 1'b0;
      filled1 <= 1'b0;
      killed <= 1'b0;
      tag <= 1'b1;
    end else begin
      filled0 <= filled0 || (|hit0);
      filled1 <= filled1 || (|hit1);
      killed <= killed || flush_hit;
      tag <= tag_next;
    end
  end

  // bank park port
  assign bank_park_valid = accepted;
  assign bank_park_payload = payload_q;
  assign bank_park_rob = rob_q;
  assign bank_park_killed = killed;

  // record
  assign record_valid = accepted;
  assign record_killed = killed;
  assign record_miss0 = miss0_q;
  assign record_miss1 = miss1_q;
  assign record_unfilled0 = inside0 && !filled0;
  assign record_unfilled1 = inside1 && !filled1;
  assign record_tag = tag;

  // credits
  always_comb begin
    credits_next = credits;
    if (accept) begin
      credits_next = credits_next - CREDIT_W'(1);
    end
    if (bank_park_credit) begin
      credits_next = credits_next + CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits_next;
    end
  end

  // ready clears with the reset pin, so no park is taken in the first cycle of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_ready <= 1'b0;
    end else begin
      park_ready <= enable && !hold && (credits_next != '0);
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

  lane_credit_bound: assert property (@(posedge clk) disable iff (assertions_off) credits <= CREDIT_W'(PARK_DEPTH));
  lane_ready_has_credit: assert property (@(posedge clk) disable iff (assertions_off) !park_ready || (credits != '0));
`endif

endmodule
