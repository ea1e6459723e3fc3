module wib_top
  import wib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // park lane 0
  input  logic                 park0_valid,
  output logic                 park0_ready,
  input  logic [PAYLOAD_W-1:0] park0_payload,
  input  logic [ROB_W-1:0]     park0_rob,
  input  logic [MISS_W-1:0]    park0_miss0,
  input  logic [MISS_W-1:0]    park0_miss1,

  // park lane 1
  input  logic                 park1_valid,
  output logic                 park1_ready,
  input  logic [PAYLOAD_W-1:0] park1_payload,
  input  logic [ROB_W-1:0]     park1_rob,
  input  logic [MISS_W-1:0]    park1_miss0,
  input  logic [MISS_W-1:0]    park1_miss1,

  // park lane 2
  input  logic                 park2_valid,
  output logic                 park2_ready,
  input  logic [PAYLOAD_W-1:0] park2_payload,
  input  logic [ROB_W-1:0]     park2_rob,
  input  logic [MISS_W-1:0]    park2_miss0,
  input  logic [MISS_W-1:0]    park2_miss1,

  // park lane 3
  input  logic                 park3_valid,
  output logic                 park3_ready,
  input  logic [PAYLOAD_W-1:0] park3_payload,
  input  logic [ROB_W-1:0]     park3_rob,
  input  logic [MISS_W-1:0]    park3_miss0,
  input  logic [MISS_W-1:0]    park3_miss1,

  // park lane 4
  input  logic                 park4_valid,
  output logic                 park4_ready,
  input  logic [PAYLOAD_W-1:0] park4_payload,
  input  logic [ROB_W-1:0]     park4_rob,
  input  logic [MISS_W-1:0]    park4_miss0,
  input  logic [MISS_W-1:0]    park4_miss1,

  // park lane 5
  input  logic                 park5_valid,
  output logic                 park5_ready,
  input  logic [PAYLOAD_W-1:0] park5_payload,
  input  logic [ROB_W-1:0]     park5_rob,
  input  logic [MISS_W-1:0]    park5_miss0,
  input  logic [MISS_W-1:0]    park5_miss1,

  // park lane 6
  input  logic                 park6_valid,
  output logic                 park6_ready,
  input  logic [PAYLOAD_W-1:0] park6_payload,
  input  logic [ROB_W-1:0]     park6_rob,
  input  logic [MISS_W-1:0]    park6_miss0,
  input  logic [MISS_W-1:0]    park6_miss1,

  // park lane 7
  input  logic                 park7_valid,
  output logic                 park7_ready,
  input  logic [PAYLOAD_W-1:0] park7_payload,
  input  logic [ROB_W-1:0]     park7_rob,
  input  logic [MISS_W-1:0]    park7_miss0,
  input  logic [MISS_W-1:0]    park7_miss1,

  // flush
  input  logic                 flush_valid,
  input  logic [ROB_W-1:0]     flush_rob,

  // fills
  input  logic                 fill0_valid,
  input  logic [MISS_W-1:0]    fill0_id,
  input  logic                 fill1_valid,
  input  logic [MISS_W-1:0]    fill1_id,

  // reinsertion port 0
  output logic                 rein0_valid,
  output logic [DATA_W-1:0]    rein0_data,
  input  logic                 rein0_credit,

  // reinsertion port 1
  output logic                 rein1_valid,
  output logic [DATA_W-1:0]    rein1_data,
  input  logic                 rein1_credit,

  // reinsertion port 2
  output logic                 rein2_valid,
  output logic [DATA_W-1:0]    rein2_data,
  input  logic                 rein2_credit,

  // reinsertion port 3
  output logic                 rein3_valid,
  output logic [DATA_W-1:0]    rein3_data,
  input  logic                 rein3_credit,

  // register interface
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // scan
  input  logic                 scan_en,
  input  logic [SCAN_W-1:0]    scan_in,
  output logic [SCAN_W-1:0]    scan_out
);

  // resets
  logic core_reset_n;
  logic axi_reset_n;
  logic [BANKS-1:0] lane_reset_n;
  logic merge_reset_n;
  logic stage_reset_n;
  logic flush_reset_n;
  logic counter_reset_n;
  logic [BANKS-1:0] bank_reset_n;

  // control
  logic axi_enable;
  logic core_enable;

  // fills and flush
  logic [1:0] fill_lane_valid;
  logic [1:0][MISS_W-1:0] fill_lane_id;
  logic [1:0] fill_merge_valid;
  logic [1:0][MISS_W-1:0] fill_merge_id;
  logic [1:0][MISS_W-1:0] fill_merge_key;
  logic [BANKS-1:0] bank_flush_valid;
  logic [BANKS-1:0][ROB_W-1:0] bank_flush_rob;

  // lanes
  logic [BANKS-1:0] lane_park_valid;
  logic [BANKS-1:0][PAYLOAD_W-1:0] lane_park_payload;
  logic [BANKS-1:0][ROB_W-1:0] lane_park_rob;
  logic [BANKS-1:0] lane_park_killed;
  logic [BANKS-1:0] lane_park_credit;
  logic [BANKS-1:0] record_valid;
  logic [BANKS-1:0] record_killed;
  logic [BANKS-1:0][MISS_W-1:0] record_miss0;
  logic [BANKS-1:0][MISS_W-1:0] record_miss1;
  logic [BANKS-1:0] record_unfilled0;
  logic [BANKS-1:0] record_unfilled1;
  logic [BANKS-1:0] record_tag;
  logic [BANKS-1:0] stalled;

  // commands
  logic [BANKS-1:0] next_park_valid;
  logic [BANKS-1:0][SLOT_W-1:0] next_park_slot;
  logic [1:0] next_release_valid;
  logic [1:0][SLOT_W-1:0] next_release_slot;
  logic [1:0][MISS_W-1:0] next_release_miss;
  logic next_merge_valid;
  logic [SLOT_W-1:0] next_merge_from;
  logic [SLOT_W-1:0] next_merge_to;
  logic [BANKS-1:0] cmd_park_valid;
  logic [BANKS-1:0][SLOT_W-1:0] cmd_park_slot;
  logic [1:0] cmd_release_valid;
  logic [1:0][SLOT_W-1:0] cmd_release_slot;
  logic [1:0][MISS_W-1:0] cmd_release_miss;
  logic cmd_merge_valid;
  logic [SLOT_W-1:0] cmd_merge_from;
  logic [SLOT_W-1:0] cmd_merge_to;
  logic [BANKS-1:0][1:0] relay_release_valid;
  logic [BANKS-1:0][1:0][SLOT_W-1:0] relay_release_slot;
  logic [BANKS-1:0][1:0][MISS_W-1:0] relay_release_miss;
  logic [BANKS-1:0] relay_merge_valid;
  logic [BANKS-1:0][SLOT_W-1:0] relay_merge_from;
  logic [BANKS-1:0][SLOT_W-1:0] relay_merge_to;
  logic [BANKS-1:0][1:0] walk_credit;
  logic [BANKS-1:0] credit_one;
  logic [BANKS-1:0] credit_two;
  logic [1:0][BANKS-1:0] next_release_banks;
  logic [MISSES-1:0][BANKS-1:0] occupied_banks;
  logic merge_behind;

  // bank outputs and staging
  logic [BANKS-1:0] bank_out_valid;
  logic [BANKS-1:0][DATA_W-1:0] bank_out_data;
  logic [BANKS-1:0] stage_credit;
  logic [BANKS-1:0][COUNT_W-1:0] bank_occupancy;
  logic [BANKS-1:0] head_valid;
  logic [BANKS-1:0] head_load;
  logic [BANKS-1:0][ROB_W-1:0] refill_rob;
  logic [BANKS-1:0][DATA_W-1:0] head_data;
  logic [BANKS-1:0] head_pop;

  // ports
  logic [PORTS-1:0] rein_valid;
  logic [PORTS-1:0][DATA_W-1:0] rein_data;
  logic [PORTS-1:0] rein_credit;

  // register block
  logic [BANKS-1:0][31:0] stall_count;
  logic [BANKS-1:0][COUNT_W-1:0] occupancy;
  logic [BANKS-1:0] stall_write;
  logic [31:0] stall_write_data;

  // reset synchronizers
  wib_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  wib_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_reset_n)
  );

  // one registered copy of the core reset for each region keeps every reset net inside its region. All
  // copies load on the same edge, so the top's units leave reset in the same cycle.
  wib_reset_stage u_lane0_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[0])
  );

  wib_reset_stage u_lane1_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[1])
  );

  wib_reset_stage u_lane2_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[2])
  );

  wib_reset_stage u_lane3_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[3])
  );

  wib_reset_stage u_lane4_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[4])
  );

  wib_reset_stage u_lane5_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[5])
  );

  wib_reset_stage u_lane6_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[6])
  );

  wib_reset_stage u_lane7_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (lane_reset_n[7])
  );

  wib_reset_stage u_merge_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (merge_reset_n)
  );

  wib_reset_stage u_stage_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (stage_reset_n)
  );

  wib_reset_stage u_flush_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (flush_reset_n)
  );

  wib_reset_stage u_counter_reset (
    .clk       (clk),
    .clear_n   (rst_n),
    .rst_in_n  (core_reset_n),
    .rst_out_n (counter_reset_n)
  );

  // the banks enter reset with the pin and leave it one cycle after the top, so that no bank runs on its
  // power-up state in the cycles before the synchronized reset reaches it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_reset_n <= '0;
    end else begin
      bank_reset_n <= lane_reset_n;
    end
  end

  // control bit into the core domain
  always_ff @(posedge clk) begin
    if (!flush_reset_n) begin
      core_enable <= 1'b1;
    end else begin
      core_enable <= axi_enable;
    end
  end

  wib_fill_pipe u_fill_pipe (
    .clk         (clk),
    .rst_n       (merge_reset_n),
    .fill0_valid (fill0_valid),
    .fill0_id    (fill0_id),
    .fill1_valid (fill1_valid),
    .fill1_id    (fill1_id),
    .lane_valid  (fill_lane_valid),
    .lane_id     (fill_lane_id),
    .merge_valid (fill_merge_valid),
    .merge_id    (fill_merge_id),
    .merge_key   (fill_merge_key)
  );

  wib_flush_pipe u_flush_pipe (
    .clk         (clk),
    .rst_n       (flush_reset_n),
    .flush_valid (flush_valid),
    .flush_rob   (flush_rob),
    .bank_valid  (bank_flush_valid),
    .bank_rob    (bank_flush_rob)
  );

  wib_park_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_reset_n[0]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park0_valid),
    .park_ready        (park0_ready),
    .park_payload      (park0_payload),
    .park_rob          (park0_rob),
    .park_miss0        (park0_miss0),
    .park_miss1        (park0_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[0]),
    .bank_park_payload (lane_park_payload[0]),
    .bank_park_rob     (lane_park_rob[0]),
    .bank_park_killed  (lane_park_killed[0]),
    .bank_park_credit  (lane_park_credit[0]),
    .record_valid      (record_valid[0]),
    .record_killed     (record_killed[0]),
    .record_miss0      (record_miss0[0]),
    .record_miss1      (record_miss1[0]),
    .record_unfilled0  (record_unfilled0[0]),
    .record_unfilled1  (record_unfilled1[0]),
    .record_tag        (record_tag[0]),
    .stalled           (stalled[0])
  );

  wib_park_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_reset_n[1]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park1_valid),
    .park_ready        (park1_ready),
    .park_payload      (park1_payload),
    .park_rob          (park1_rob),
    .park_miss0        (park1_miss0),
    .park_miss1        (park1_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[1]),
    .bank_park_payload (lane_park_payload[1]),
    .bank_park_rob     (lane_park_rob[1]),
    .bank_park_killed  (lane_park_killed[1]),
    .bank_park_credit  (lane_park_credit[1]),
    .record_valid      (record_valid[1]),
    .record_killed     (record_killed[1]),
    .record_miss0      (record_miss0[1]),
    .record_miss1      (record_miss1[1]),
    .record_unfilled0  (record_unfilled0[1]),
    .record_unfilled1  (record_unfilled1[1]),
    .record_tag        (record_tag[1]),
    .stalled           (stalled[1])
  );

  wib_park_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_reset_n[2]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park2_valid),
    .park_ready        (park2_ready),
    .park_payload      (park2_payload),
    .park_rob          (park2_rob),
    .park_miss0        (park2_miss0),
    .park_miss1        (park2_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[2]),
    .bank_park_payload (lane_park_payload[2]),
    .bank_park_rob     (lane_park_rob[2]),
    .bank_park_killed  (lane_park_killed[2]),
    .bank_park_credit  (lane_park_credit[2]),
    .record_valid      (record_valid[2]),
    .record_killed     (record_killed[2]),
    .record_miss0      (record_miss0[2]),
    .record_miss1      (record_miss1[2]),
    .record_unfilled0  (record_unfilled0[2]),
    .record_unfilled1  (record_unfilled1[2]),
    .record_tag        (record_tag[2]),
    .stalled           (stalled[2])
  );

  wib_park_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_reset_n[3]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park3_valid),
    .park_ready        (park3_ready),
    .park_payload      (park3_payload),
    .park_rob          (park3_rob),
    .park_miss0        (park3_miss0),
    .park_miss1        (park3_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[3]),
    .bank_park_payload (lane_park_payload[3]),
    .bank_park_rob     (lane_park_rob[3]),
    .bank_park_killed  (lane_park_killed[3]),
    .bank_park_credit  (lane_park_credit[3]),
    .record_valid      (record_valid[3]),
    .record_killed     (record_killed[3]),
    .record_miss0      (record_miss0[3]),
    .record_miss1      (record_miss1[3]),
    .record_unfilled0  (record_unfilled0[3]),
    .record_unfilled1  (record_unfilled1[3]),
    .record_tag        (record_tag[3]),
    .stalled           (stalled[3])
  );

  wib_park_lane u_lane4 (
    .clk               (clk),
    .rst_n             (lane_reset_n[4]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park4_valid),
    .park_ready        (park4_ready),
    .park_payload      (park4_payload),
    .park_rob          (park4_rob),
    .park_miss0        (park4_miss0),
    .park_miss1        (park4_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[4]),
    .bank_park_payload (lane_park_payload[4]),
    .bank_park_rob     (lane_park_rob[4]),
    .bank_park_killed  (lane_park_killed[4]),
    .bank_park_credit  (lane_park_credit[4]),
    .record_valid      (record_valid[4]),
    .record_killed     (record_killed[4]),
    .record_miss0      (record_miss0[4]),
    .record_miss1      (record_miss1[4]),
    .record_unfilled0  (record_unfilled0[4]),
    .record_unfilled1  (record_unfilled1[4]),
    .record_tag        (record_tag[4]),
    .stalled           (stalled[4])
  );

  wib_park_lane u_lane5 (
    .clk               (clk),
    .rst_n             (lane_reset_n[5]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park5_valid),
    .park_ready        (park5_ready),
    .park_payload      (park5_payload),
    .park_rob          (park5_rob),
    .park_miss0        (park5_miss0),
    .park_miss1        (park5_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[5]),
    .bank_park_payload (lane_park_payload[5]),
    .bank_park_rob     (lane_park_rob[5]),
    .bank_park_killed  (lane_park_killed[5]),
    .bank_park_credit  (lane_park_credit[5]),
    .record_valid      (record_valid[5]),
    .record_killed     (record_killed[5]),
    .record_miss0      (record_miss0[5]),
    .record_miss1      (record_miss1[5]),
    .record_unfilled0  (record_unfilled0[5]),
    .record_unfilled1  (record_unfilled1[5]),
    .record_tag        (record_tag[5]),
    .stalled           (stalled[5])
  );

  wib_park_lane u_lane6 (
    .clk               (clk),
    .rst_n             (lane_reset_n[6]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park6_valid),
    .park_ready        (park6_ready),
    .park_payload      (park6_payload),
    .park_rob          (park6_rob),
    .park_miss0        (park6_miss0),
    .park_miss1        (park6_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[6]),
    .bank_park_payload (lane_park_payload[6]),
    .bank_park_rob     (lane_park_rob[6]),
    .bank_park_killed  (lane_park_killed[6]),
    .bank_park_credit  (lane_park_credit[6]),
    .record_valid      (record_valid[6]),
    .record_killed     (record_killed[6]),
    .record_miss0      (record_miss0[6]),
    .record_miss1      (record_miss1[6]),
    .record_unfilled0  (record_unfilled0[6]),
    .record_unfilled1  (record_unfilled1[6]),
    .record_tag        (record_tag[6]),
    .stalled           (stalled[6])
  );

  wib_park_lane u_lane7 (
    .clk               (clk),
    .rst_n             (lane_reset_n[7]),
    .scan_en           (scan_en),
    .enable            (core_enable),
    .hold              (merge_behind),
    .park_valid        (park7_valid),
    .park_ready        (park7_ready),
    .park_payload      (park7_payload),
    .park_rob          (park7_rob),
    .park_miss0        (park7_miss0),
    .park_miss1        (park7_miss1),
    .fill_valid        (fill_lane_valid),
    .fill_id           (fill_lane_id),
    .flush_valid       (flush_valid),
    .flush_rob         (flush_rob),
    .bank_park_valid   (lane_park_valid[7]),
    .bank_park_payload (lane_park_payload[7]),
    .bank_park_rob     (lane_park_rob[7]),
    .bank_park_killed  (lane_park_killed[7]),
    .bank_park_credit  (lane_park_credit[7]),
    .record_valid      (record_valid[7]),
    .record_killed     (record_killed[7]),
    .record_miss0      (record_miss0[7]),
    .record_miss1      (record_miss1[7]),
    .record_unfilled0  (record_unfilled0[7]),
    .record_unfilled1  (record_unfilled1[7]),
    .record_tag        (record_tag[7]),
    .stalled           (stalled[7])
  );

  wib_merge_control u_merge_control (
    .clk              (clk),
    .rst_n            (merge_reset_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_killed    (record_killed),
    .record_miss0     (record_miss0),
    .record_miss1     (record_miss1),
    .record_unfilled0 (record_unfilled0),
    .record_unfilled1 (record_unfilled1),
    .record_tag       (record_tag),
    .fill_valid       (fill_merge_valid),
    .fill_id          (fill_merge_id),
    .fill_key         (fill_merge_key),
    .issued_valid     (cmd_release_valid),
    .issued_slot      (cmd_release_slot),
    .credit_one       (credit_one),
    .credit_two       (credit_two),
    .occupied         (occupied_banks),
    .issued_park_valid (cmd_park_valid),
    .issued_park_slot (cmd_park_slot),
    .issued_merge_valid (cmd_merge_valid),
    .issued_merge_from (cmd_merge_from),
    .issued_merge_to  (cmd_merge_to),
    .park_valid       (next_park_valid),
    .park_slot        (next_park_slot),
    .release_valid    (next_release_valid),
    .release_slot     (next_release_slot),
    .release_miss     (next_release_miss),
    .release_banks    (next_release_banks),
    .merge_valid      (next_merge_valid),
    .merge_from       (next_merge_from),
    .merge_to         (next_merge_to),
    .behind           (merge_behind)
  );

  wib_command_pipe u_command_pipe (
    .clk                (clk),
    .rst_n              (merge_reset_n),
    .scan_en            (scan_en),
    .next_park_valid    (next_park_valid),
    .next_park_slot     (next_park_slot),
    .next_release_valid (next_release_valid),
    .next_release_slot  (next_release_slot),
    .next_release_miss  (next_release_miss),
    .next_release_banks (next_release_banks),
    .next_merge_valid   (next_merge_valid),
    .next_merge_from    (next_merge_from),
    .next_merge_to      (next_merge_to),
    .park_valid         (cmd_park_valid),
    .park_slot          (cmd_park_slot),
    .release_valid      (cmd_release_valid),
    .release_slot       (cmd_release_slot),
    .release_miss       (cmd_release_miss),
    .merge_valid        (cmd_merge_valid),
    .merge_from         (cmd_merge_from),
    .merge_to           (cmd_merge_to),
    .occupied           (occupied_banks),
    .walk_credit        (walk_credit),
    .credit_one         (credit_one),
    .credit_two         (credit_two)
  );

  // releases and merges pass one relay register on their way up the column, a copy for each bank, so
  // that no bank input is more than half the column from its register; park commands go straight from
  // the command register, because the park credit loop has no cycle to spare
  always_ff @(posedge clk) begin
    if (!merge_reset_n) begin
      relay_release_valid <= '0;
      relay_release_slot <= '0;
      relay_release_miss <= '0;
      relay_merge_valid <= '0;
      relay_merge_from <= '0;
      relay_merge_to <= '0;
    end else begin
      relay_release_valid <= {BANKS{cmd_release_valid}};
      relay_release_slot <= {BANKS{cmd_release_slot}};
      relay_release_miss <= {BANKS{cmd_release_miss}};
      relay_merge_valid <= {BANKS{cmd_merge_valid}};
      relay_merge_from <= {BANKS{cmd_merge_from}};
      relay_merge_to <= {BANKS{cmd_merge_to}};
    end
  end

  wib_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_reset_n[0]),
    .park_valid      (lane_park_valid[0]),
    .park_payload    (lane_park_payload[0]),
    .park_rob        (lane_park_rob[0]),
    .park_killed     (lane_park_killed[0]),
    .park_credit     (lane_park_credit[0]),
    .cmd_park_valid  (cmd_park_valid[0]),
    .cmd_park_slot   (cmd_park_slot[0]),
    .cmd_rel0_valid  (relay_release_valid[0][0]),
    .cmd_rel0_slot   (relay_release_slot[0][0]),
    .cmd_rel0_miss   (relay_release_miss[0][0]),
    .cmd_rel1_valid  (relay_release_valid[0][1]),
    .cmd_rel1_slot   (relay_release_slot[0][1]),
    .cmd_rel1_miss   (relay_release_miss[0][1]),
    .cmd_merge_valid (relay_merge_valid[0]),
    .cmd_merge_from  (relay_merge_from[0]),
    .cmd_merge_to    (relay_merge_to[0]),
    .walk_credit     (walk_credit[0]),
    .flush_valid     (bank_flush_valid[0]),
    .flush_rob       (bank_flush_rob[0]),
    .out_valid       (bank_out_valid[0]),
    .out_data        (bank_out_data[0]),
    .stage_credit    (stage_credit[0]),
    .occupancy       (bank_occupancy[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  wib_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_reset_n[1]),
    .park_valid      (lane_park_valid[1]),
    .park_payload    (lane_park_payload[1]),
    .park_rob        (lane_park_rob[1]),
    .park_killed     (lane_park_killed[1]),
    .park_credit     (lane_park_credit[1]),
    .cmd_park_valid  (cmd_park_valid[1]),
    .cmd_park_slot   (cmd_park_slot[1]),
    .cmd_rel0_valid  (relay_release_valid[1][0]),
    .cmd_rel0_slot   (relay_release_slot[1][0]),
    .cmd_rel0_miss   (relay_release_miss[1][0]),
    .cmd_rel1_valid  (relay_release_valid[1][1]),
    .cmd_rel1_slot   (relay_release_slot[1][1]),
    .cmd_rel1_miss   (relay_release_miss[1][1]),
    .cmd_merge_valid (relay_merge_valid[1]),
    .cmd_merge_from  (relay_merge_from[1]),
    .cmd_merge_to    (relay_merge_to[1]),
    .walk_credit     (walk_credit[1]),
    .flush_valid     (bank_flush_valid[1]),
    .flush_rob       (bank_flush_rob[1]),
    .out_valid       (bank_out_valid[1]),
    .out_data        (bank_out_data[1]),
    .stage_credit    (stage_credit[1]),
    .occupancy       (bank_occupancy[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  wib_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_reset_n[2]),
    .park_valid      (lane_park_valid[2]),
    .park_payload    (lane_park_payload[2]),
    .park_rob        (lane_park_rob[2]),
    .park_killed     (lane_park_killed[2]),
    .park_credit     (lane_park_credit[2]),
    .cmd_park_valid  (cmd_park_valid[2]),
    .cmd_park_slot   (cmd_park_slot[2]),
    .cmd_rel0_valid  (relay_release_valid[2][0]),
    .cmd_rel0_slot   (relay_release_slot[2][0]),
    .cmd_rel0_miss   (relay_release_miss[2][0]),
    .cmd_rel1_valid  (relay_release_valid[2][1]),
    .cmd_rel1_slot   (relay_release_slot[2][1]),
    .cmd_rel1_miss   (relay_release_miss[2][1]),
    .cmd_merge_valid (relay_merge_valid[2]),
    .cmd_merge_from  (relay_merge_from[2]),
    .cmd_merge_to    (relay_merge_to[2]),
    .walk_credit     (walk_credit[2]),
    .flush_valid     (bank_flush_valid[2]),
    .flush_rob       (bank_flush_rob[2]),
    .out_valid       (bank_out_valid[2]),
    .out_data        (bank_out_data[2]),
    .stage_credit    (stage_credit[2]),
    .occupancy       (bank_occupancy[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  wib_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_reset_n[3]),
    .park_valid      (lane_park_valid[3]),
    .park_payload    (lane_park_payload[3]),
    .park_rob        (lane_park_rob[3]),
    .park_killed     (lane_park_killed[3]),
    .park_credit     (lane_park_credit[3]),
    .cmd_park_valid  (cmd_park_valid[3]),
    .cmd_park_slot   (cmd_park_slot[3]),
    .cmd_rel0_valid  (relay_release_valid[3][0]),
    .cmd_rel0_slot   (relay_release_slot[3][0]),
    .cmd_rel0_miss   (relay_release_miss[3][0]),
    .cmd_rel1_valid  (relay_release_valid[3][1]),
    .cmd_rel1_slot   (relay_release_slot[3][1]),
    .cmd_rel1_miss   (relay_release_miss[3][1]),
    .cmd_merge_valid (relay_merge_valid[3]),
    .cmd_merge_from  (relay_merge_from[3]),
    .cmd_merge_to    (relay_merge_to[3]),
    .walk_credit     (walk_credit[3]),
    .flush_valid     (bank_flush_valid[3]),
    .flush_rob       (bank_flush_rob[3]),
    .out_valid       (bank_out_valid[3]),
    .out_data        (bank_out_data[3]),
    .stage_credit    (stage_credit[3]),
    .occupancy       (bank_occupancy[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  wib_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_reset_n[4]),
    .park_valid      (lane_park_valid[4]),
    .park_payload    (lane_park_payload[4]),
    .park_rob        (lane_park_rob[4]),
    .park_killed     (lane_park_killed[4]),
    .park_credit     (lane_park_credit[4]),
    .cmd_park_valid  (cmd_park_valid[4]),
    .cmd_park_slot   (cmd_park_slot[4]),
    .cmd_rel0_valid  (relay_release_valid[4][0]),
    .cmd_rel0_slot   (relay_release_slot[4][0]),
    .cmd_rel0_miss   (relay_release_miss[4][0]),
    .cmd_rel1_valid  (relay_release_valid[4][1]),
    .cmd_rel1_slot   (relay_release_slot[4][1]),
    .cmd_rel1_miss   (relay_release_miss[4][1]),
    .cmd_merge_valid (relay_merge_valid[4]),
    .cmd_merge_from  (relay_merge_from[4]),
    .cmd_merge_to    (relay_merge_to[4]),
    .walk_credit     (walk_credit[4]),
    .flush_valid     (bank_flush_valid[4]),
    .flush_rob       (bank_flush_rob[4]),
    .out_valid       (bank_out_valid[4]),
    .out_data        (bank_out_data[4]),
    .stage_credit    (stage_credit[4]),
    .occupancy       (bank_occupancy[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  wib_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_reset_n[5]),
    .park_valid      (lane_park_valid[5]),
    .park_payload    (lane_park_payload[5]),
    .park_rob        (lane_park_rob[5]),
    .park_killed     (lane_park_killed[5]),
    .park_credit     (lane_park_credit[5]),
    .cmd_park_valid  (cmd_park_valid[5]),
    .cmd_park_slot   (cmd_park_slot[5]),
    .cmd_rel0_valid  (relay_release_valid[5][0]),
    .cmd_rel0_slot   (relay_release_slot[5][0]),
    .cmd_rel0_miss   (relay_release_miss[5][0]),
    .cmd_rel1_valid  (relay_release_valid[5][1]),
    .cmd_rel1_slot   (relay_release_slot[5][1]),
    .cmd_rel1_miss   (relay_release_miss[5][1]),
    .cmd_merge_valid (relay_merge_valid[5]),
    .cmd_merge_from  (relay_merge_from[5]),
    .cmd_merge_to    (relay_merge_to[5]),
    .walk_credit     (walk_credit[5]),
    .flush_valid     (bank_flush_valid[5]),
    .flush_rob       (bank_flush_rob[5]),
    .out_valid       (bank_out_valid[5]),
    .out_data        (bank_out_data[5]),
    .stage_credit    (stage_credit[5]),
    .occupancy       (bank_occupancy[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  wib_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_reset_n[6]),
    .park_valid      (lane_park_valid[6]),
    .park_payload    (lane_park_payload[6]),
    .park_rob        (lane_park_rob[6]),
    .park_killed     (lane_park_killed[6]),
    .park_credit     (lane_park_credit[6]),
    .cmd_park_valid  (cmd_park_valid[6]),
    .cmd_park_slot   (cmd_park_slot[6]),
    .cmd_rel0_valid  (relay_release_valid[6][0]),
    .cmd_rel0_slot   (relay_release_slot[6][0]),
    .cmd_rel0_miss   (relay_release_miss[6][0]),
    .cmd_rel1_valid  (relay_release_valid[6][1]),
    .cmd_rel1_slot   (relay_release_slot[6][1]),
    .cmd_rel1_miss   (relay_release_miss[6][1]),
    .cmd_merge_valid (relay_merge_valid[6]),
    .cmd_merge_from  (relay_merge_from[6]),
    .cmd_merge_to    (relay_merge_to[6]),
    .walk_credit     (walk_credit[6]),
    .flush_valid     (bank_flush_valid[6]),
    .flush_rob       (bank_flush_rob[6]),
    .out_valid       (bank_out_valid[6]),
    .out_data        (bank_out_data[6]),
    .stage_credit    (stage_credit[6]),
    .occupancy       (bank_occupancy[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  wib_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_reset_n[7]),
    .park_valid      (lane_park_valid[7]),
    .park_payload    (lane_park_payload[7]),
    .park_rob        (lane_park_rob[7]),
    .park_killed     (lane_park_killed[7]),
    .park_credit     (lane_park_credit[7]),
    .cmd_park_valid  (cmd_park_valid[7]),
    .cmd_park_slot   (cmd_park_slot[7]),
    .cmd_rel0_valid  (relay_release_valid[7][0]),
    .cmd_rel0_slot   (relay_release_slot[7][0]),
    .cmd_rel0_miss   (relay_release_miss[7][0]),
    .cmd_rel1_valid  (relay_release_valid[7][1]),
    .cmd_rel1_slot   (relay_release_slot[7][1]),
    .cmd_rel1_miss   (relay_release_miss[7][1]),
    .cmd_merge_valid (relay_merge_valid[7]),
    .cmd_merge_from  (relay_merge_from[7]),
    .cmd_merge_to    (relay_merge_to[7]),
    .walk_credit     (walk_credit[7]),
    .flush_valid     (bank_flush_valid[7]),
    .flush_rob       (bank_flush_rob[7]),
    .out_valid       (bank_out_valid[7]),
    .out_data        (bank_out_data[7]),
    .stage_credit    (stage_credit[7]),
    .occupancy       (bank_occupancy[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  wib_staging_buffer u_stage0 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[0]),
    .in_data      (bank_out_data[0]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[0]),
    .head_data    (head_data[0]),
    .head_load    (head_load[0]),
    .refill_rob   (refill_rob[0]),
    .pop          (head_pop[0]),
    .stage_credit (stage_credit[0])
  );

  wib_staging_buffer u_stage1 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[1]),
    .in_data      (bank_out_data[1]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[1]),
    .head_data    (head_data[1]),
    .head_load    (head_load[1]),
    .refill_rob   (refill_rob[1]),
    .pop          (head_pop[1]),
    .stage_credit (stage_credit[1])
  );

  wib_staging_buffer u_stage2 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[2]),
    .in_data      (bank_out_data[2]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[2]),
    .head_data    (head_data[2]),
    .head_load    (head_load[2]),
    .refill_rob   (refill_rob[2]),
    .pop          (head_pop[2]),
    .stage_credit (stage_credit[2])
  );

  wib_staging_buffer u_stage3 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[3]),
    .in_data      (bank_out_data[3]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[3]),
    .head_data    (head_data[3]),
    .head_load    (head_load[3]),
    .refill_rob   (refill_rob[3]),
    .pop          (head_pop[3]),
    .stage_credit (stage_credit[3])
  );

  wib_staging_buffer u_stage4 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[4]),
    .in_data      (bank_out_data[4]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[4]),
    .head_data    (head_data[4]),
    .head_load    (head_load[4]),
    .refill_rob   (refill_rob[4]),
    .pop          (head_pop[4]),
    .stage_credit (stage_credit[4])
  );

  wib_staging_buffer u_stage5 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[5]),
    .in_data      (bank_out_data[5]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[5]),
    .head_data    (head_data[5]),
    .head_load    (head_load[5]),
    .refill_rob   (refill_rob[5]),
    .pop          (head_pop[5]),
    .stage_credit (stage_credit[5])
  );

  wib_staging_buffer u_stage6 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[6]),
    .in_data      (bank_out_data[6]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[6]),
    .head_data    (head_data[6]),
    .head_load    (head_load[6]),
    .refill_rob   (refill_rob[6]),
    .pop          (head_pop[6]),
    .stage_credit (stage_credit[6])
  );

  wib_staging_buffer u_stage7 (
    .clk          (clk),
    .rst_n        (stage_reset_n),
    .scan_en      (scan_en),
    .in_valid     (bank_out_valid[7]),
    .in_data      (bank_out_data[7]),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .head_valid   (head_valid[7]),
    .head_data    (head_data[7]),
    .head_load    (head_load[7]),
    .refill_rob   (refill_rob[7]),
    .pop          (head_pop[7]),
    .stage_credit (stage_credit[7])
  );

  wib_reinsert_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (stage_reset_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_load   (head_load),
    .refill_rob  (refill_rob),
    .pop         (head_pop),
    .rein_valid  (rein_valid),
    .rein_data   (rein_data),
    .rein_credit (rein_credit)
  );

  // reinsertion ports
  assign rein_credit = {rein3_credit, rein2_credit, rein1_credit, rein0_credit};
  assign rein0_valid = rein_valid[0];
  assign rein0_data = rein_data[0];
  assign rein1_valid = rein_valid[1];
  assign rein1_data = rein_data[1];
  assign rein2_valid = rein_valid[2];
  assign rein2_data = rein_data[2];
  assign rein3_valid = rein_valid[3];
  assign rein3_data = rein_data[3];

  wib_stall_counters u_stall_counters (
    .clk            (clk),
    .rst_n          (counter_reset_n),
    .scan_en        (scan_en),
    .stalled        (stalled),
    .bank_occupancy (bank_occupancy),
    .write          (stall_write),
    .write_data     (stall_write_data),
    .stall_count    (stall_count),
    .occupancy      (occupancy)
  );

  wib_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .rst_n            (axi_reset_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .enable           (axi_enable),
    .stall_count      (stall_count),
    .occupancy        (occupancy),
    .stall_write      (stall_write),
    .stall_write_data (stall_write_data)
  );

  // top chains are stitched after synthesis
  assign scan_out[SCAN_W-1:BANKS*BANK_CHAINS] = '0;

endmodule
