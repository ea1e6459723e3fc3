module wib_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wib_pkg::*;
  import wib_reference::*;
  import wib_traffic::*;

  // a flush on the pins in cycle t kills its micro-ops on the reinsertion ports from cycle t + this on
  localparam int FLUSH_KILL_CYCLES = 3;

  // clk cycles from the response to an enable write of 0 until no park may be accepted
  localparam int ENABLE_SETTLE_CYCLES = 8;

  // cycles after acceptance in which the merge control may still take a park that changes a group
  localparam int GUARD_CYCLES = 64;

  localparam int LATENCY_LIMIT = 9;

  // a late park deferred for want of a slot is on the reinsertion ports by cycle t + this, after the fill of
  // cycle t that returns a slot, when only fills and one park waiting for a slot were accepted before t
  localparam int DEFERRED_PARK_LIMIT = 18;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic                 clk;
  logic                 rst_n;
  logic                 park_valid [BANKS];
  wire                  park_ready [BANKS];
  logic [PAYLOAD_W-1:0] park_payload [BANKS];
  logic [ROB_W-1:0]     park_rob [BANKS];
  logic [MISS_W-1:0]    park_miss0 [BANKS];
  logic [MISS_W-1:0]    park_miss1 [BANKS];
  logic                 flush_valid;
  logic [ROB_W-1:0]     flush_rob;
  logic                 fill_valid [2];
  logic [MISS_W-1:0]    fill_id [2];
  wire                  rein_valid [PORTS];
  wire  [DATA_W-1:0]    rein_data [PORTS];
  logic                 rein_credit [PORTS];
  logic                 axi_clk;
  logic                 axi_rst_n;
  logic                 s_axi_awvalid;
  wire                  s_axi_awready;
  logic [11:0]          s_axi_awaddr;
  logic                 s_axi_wvalid;
  wire                  s_axi_wready;
  logic [31:0]          s_axi_wdata;
  logic [3:0]           s_axi_wstrb;
  wire                  s_axi_bvalid;
  logic                 s_axi_bready;
  wire  [1:0]           s_axi_bresp;
  logic                 s_axi_arvalid;
  wire                  s_axi_arready;
  logic [11:0]          s_axi_araddr;
  wire                  s_axi_rvalid;
  logic                 s_axi_rready;
  wire  [31:0]          s_axi_rdata;
  wire  [1:0]           s_axi_rresp;
  logic                 scan_en;
  logic [SCAN_W-1:0]    scan_in;
  wire  [SCAN_W-1:0]    scan_out;

  wib_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .park0_valid   (park_valid[0]),
    .park0_ready   (park_ready[0]),
    .park0_payload (park_payload[0]),
    .park0_rob     (park_rob[0]),
    .park0_miss0   (park_miss0[0]),
    .park0_miss1   (park_miss1[0]),
    .park1_valid   (park_valid[1]),
    .park1_ready   (park_ready[1]),
    .park1_payload (park_payload[1]),
    .park1_rob     (park_rob[1]),
    .park1_miss0   (park_miss0[1]),
    .park1_miss1   (park_miss1[1]),
    .park2_valid   (park_valid[2]),
    .park2_ready   (park_ready[2]),
    .park2_payload (park_payload[2]),
    .park2_rob     (park_rob[2]),
    .park2_miss0   (park_miss0[2]),
    .park2_miss1   (park_miss1[2]),
    .park3_valid   (park_valid[3]),
    .park3_ready   (park_ready[3]),
    .park3_payload (park_payload[3]),
    .park3_rob     (park_rob[3]),
    .park3_miss0   (park_miss0[3]),
    .park3_miss1   (park_miss1[3]),
    .park4_valid   (park_valid[4]),
    .park4_ready   (park_ready[4]),
    .park4_payload (park_payload[4]),
    .park4_rob     (park_rob[4]),
    .park4_miss0   (park_miss0[4]),
    .park4_miss1   (park_miss1[4]),
    .park5_valid   (park_valid[5]),
    .park5_ready   (park_ready[5]),
    .park5_payload (park_payload[5]),
    .park5_rob     (park_rob[5]),
    .park5_miss0   (park_miss0[5]),
    .park5_miss1   (park_miss1[5]),
    .park6_valid   (park_valid[6]),
    .park6_ready   (park_ready[6]),
    .park6_payload (park_payload[6]),
    .park6_rob     (park_rob[6]),
    .park6_miss0   (park_miss0[6]),
    .park6_miss1   (park_miss1[6]),
    .park7_valid   (park_valid[7]),
    .park7_ready   (park_ready[7]),
    .park7_payload (park_payload[7]),
    .park7_rob     (park_rob[7]),
    .park7_miss0   (park_miss0[7]),
    .park7_miss1   (park_miss1[7]),
    .flush_valid    (flush_valid),
    .flush_rob      (flush_rob),
    .fill0_valid    (fill_valid[0]),
    .fill0_id       (fill_id[0]),
    .fill1_valid    (fill_valid[1]),
    .fill1_id       (fill_id[1]),
    .rein0_valid    (rein_valid[0]),
    .rein0_data     (rein_data[0]),
    .rein0_credit   (rein_credit[0]),
    .rein1_valid    (rein_valid[1]),
    .rein1_data     (rein_data[1]),
    .rein1_credit   (rein_credit[1]),
    .rein2_valid    (rein_valid[2]),
    .rein2_data     (rein_data[2]),
    .rein2_credit   (rein_credit[2]),
    .rein3_valid    (rein_valid[3]),
    .rein3_data     (rein_data[3]),
    .rein3_credit   (rein_credit[3]),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string                test_name;
  int unsigned          seed;
  real                  period_ns;
  longint               watchdog_cycles;

  // reference model and stimulus
  wib_model             model;
  wib_traffic           traffic;
  wib_op                lane_queue [BANKS][$];
  bit                   traffic_on;
  bit                   lane_idle [BANKS];
  bit                   fill_request_valid [2];
  logic [MISS_W-1:0]    fill_request_id [2];
  bit                   flush_request_valid;
  logic [ROB_W-1:0]     flush_request_rob;
  event                 driven;

  // counts and state kept at the clock edges
  longint               edge_count;
  longint               axi_edge_count;
  int                   bench_errors;
  int                   bench_printed;
  bit                   judging;
  bit                   axi_judging;
  bit                   core_fell;
  bit                   axi_fell;
  bit                   core_undefined;
  bit                   axi_undefined;
  int                   core_since_release;
  int                   axi_since_release;
  longint               rein_total;
  longint               park_total;
  int                   credit_used [PORTS];
  int                   credit_back [PORTS];
  longint               credit_due [PORTS][$];
  bit                   credit_hold [PORTS];
  longint               credit_hold_until [PORTS];
  int                   credit_delay_min;
  int                   credit_delay_max;
  int                   credit_stall_per_mille;
  logic [31:0]          stall_model [BANKS];
  bit                   enable_model;
  longint               enable_quiet_from;

  // register interface state kept at the axi_clk edges
  bit                   aw_taken;
  bit                   w_taken;
  bit                   ar_taken;
  bit                   b_waiting;
  bit                   r_waiting;
  logic [1:0]           b_last;
  logic [31:0]          r_last_data;
  logic [1:0]           r_last_resp;
  longint               aw_edge;
  longint               w_edge;
  longint               ar_edge;
  longint               write_done_edge;

  // test results
  string                current_test;
  int                   test_errors_at_start;
  int                   tests_run;
  int                   tests_failed;

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    if (bench_printed < 40) begin
      $display("ERROR cycle %0d: %s", edge_count, text);
      bench_printed++;
    end
  endfunction

  // clocks, axi_clk at half the rate with rising edges on clk rising edges
  initial begin
    int period_ps;
    real low_ns;
    real high_ns;
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    period_ps = int'(period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // asynchronous reset assertion
  always @(negedge rst_n) begin
    core_fell = 1'b1;
    #(0.010);
    for (int lane = 0; lane < BANKS; lane++) begin
      if (judging && park_ready[lane] !== 1'b0) begin
        fail($sformatf("park%0d_ready is %b 10 ps after rst_n fell", lane, park_ready[lane]));
      end
    end
  end

  always @(negedge axi_rst_n) begin
    axi_undefined = 1'b0;
    axi_fell = 1'b1;
    enable_model = 1'b1;
    #(0.010);
    if (axi_judging && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      fail($sformatf("axi readies aw %b w %b ar %b 10 ps after axi_rst_n fell", s_axi_awready, s_axi_wready,
                     s_axi_arready));
    end
  end

  // clk edges from the rise of rst_n until the core takes inputs, and until park ready may first rise
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int READY_RELEASE_EDGES = 6;

  // fills and flushes start again in the first cycle in which the core takes inputs
  localparam int FILL_HOLD_CYCLES = CORE_RELEASE_EDGES;

  // core clock edge: outputs, then the inputs of this cycle in the order of the merge control
  always @(posedge clk) begin
    core_edge();
  end

  function automatic void core_edge();
    bit reset_start;
    bit in_reset;
    bit accepted [BANKS];
    bit shift_end;
    edge_count++;
    reset_start = core_fell;
    core_fell = 1'b0;

    // nothing is judged from a shift until the core reset, and the reinsertion ports at its first edge
    // still show the shift
    if (core_undefined && !reset_start) begin
      return;
    end
    shift_end = core_undefined;
    core_undefined = 1'b0;
    in_reset = reset_start || (rst_n !== 1'b1);
    if (in_reset) begin
      // a pulse that falls and rises between two edges is released by the edge that ends it
      core_since_release = (rst_n === 1'b1) ? 1 : 0;
    end else if (core_since_release < 1000) begin
      core_since_release++;
    end

    // readies
    for (int lane = 0; lane < BANKS; lane++) begin
      accepted[lane] = (park_valid[lane] === 1'b1) && (park_ready[lane] === 1'b1);
      if (judging && (in_reset || core_since_release <= READY_RELEASE_EDGES) && park_ready[lane] !== 1'b0) begin
        fail($sformatf("park%0d_ready is %b during core reset or in the %0d cycles after it", lane,
                       park_ready[lane], READY_RELEASE_EDGES));
      end else if (judging && $isunknown(park_ready[lane])) begin
        fail($sformatf("park%0d_ready is unknown", lane));
      end
      if (accepted[lane] && !enable_model && edge_count >= enable_quiet_from) begin
        fail($sformatf("lane %0d accepted a park while the enable bit is clear", lane));
      end
    end

    // reinsertion ports
    for (int port = 0; port < PORTS; port++) begin
      if (!judging || shift_end) begin
        continue;
      end
      if ($isunknown(rein_valid[port])) begin
        fail($sformatf("rein%0d_valid is unknown", port));
        continue;
      end
      if (rein_valid[port] !== 1'b1) begin
        continue;
      end
      if (in_reset && !reset_start) begin
        fail($sformatf("rein%0d_valid is high during core reset", port));
        continue;
      end
      model.observe(port, rein_data[port], edge_count);
      rein_total++;
      credit_used[port]++;
      if (credit_used[port] - credit_back[port] > PORT_CREDITS) begin
        fail($sformatf("rein%0d has %0d micro-ops out against %0d credits", port,
                       credit_used[port] - credit_back[port], PORT_CREDITS));
      end
      credit_due[port].push_back(edge_count + $urandom_range(credit_delay_max, credit_delay_min));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (rein_credit[port] === 1'b1) begin
        credit_back[port]++;
      end
    end

    if (reset_start && judging) begin
      model.core_reset();
      for (int port = 0; port < PORTS; port++) begin
        credit_used[port] = 0;
        credit_back[port] = 0;
        credit_due[port].delete();
      end
      for (int lane = 0; lane < BANKS; lane++) begin
        stall_model[lane] = '0;
      end
    end
    if (!judging) begin
      judging = 1'b1;
    end
    if (in_reset) begin
      return;
    end

    // merge control order: flush, parks in lane order, then fill0 and fill1
    if (flush_valid === 1'b1) begin
      model.flush(flush_rob, edge_count);
    end
    for (int lane = 0; lane < BANKS; lane++) begin
      if (accepted[lane]) begin
        model.accept(lane, edge_count);
        park_total++;
      end
      if (park_valid[lane] === 1'b1 && park_ready[lane] !== 1'b1 && core_since_release > CORE_RELEASE_EDGES) begin
        if (stall_model[lane] != 32'hffff_ffff) begin
          stall_model[lane]++;
        end
      end
    end
    model.handle(edge_count);
    for (int port = 0; port < 2; port++) begin
      if (fill_valid[port] === 1'b1) begin
        model.fill(fill_id[port], edge_count);
      end
    end
  endfunction

  // register interface clock edge
  always @(posedge axi_clk) begin
    axi_edge();
  end

  function automatic void axi_edge();
    bit reset_start;
    bit in_reset;
    axi_edge_count++;

    // after a shift nothing is judged until the register interface reset
    if (axi_undefined) begin
      return;
    end
    reset_start = axi_fell;
    axi_fell = 1'b0;
    in_reset = reset_start || (axi_rst_n !== 1'b1);
    if (in_reset) begin
      axi_since_release = 0;
    end else if (axi_since_release < 1000) begin
      axi_since_release++;
    end
    if (axi_judging && (in_reset || axi_since_release <= 2)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("axi readies aw %b w %b ar %b during axi reset or in the two cycles after it", s_axi_awready,
                       s_axi_wready, s_axi_arready));
      end
    end
    if (axi_judging && in_reset && !reset_start && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail($sformatf("bvalid %b rvalid %b during axi reset", s_axi_bvalid, s_axi_rvalid));
    end
    axi_judging = 1'b1;
    if (in_reset) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail($sformatf("axi control outputs unknown: aw %b w %b ar %b b %b r %b", s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      return;
    end

    // one write and one read outstanding
    if (aw_taken && s_axi_awready) begin
      fail("awready high while a write is outstanding");
    end
    if (w_taken && s_axi_wready) begin
      fail("wready high while a write is outstanding");
    end
    if (ar_taken && s_axi_arready) begin
      fail("arready high while a read is outstanding");
    end

    // responses held until taken
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_last)) begin
      fail("write response changed before bready");
    end
    if (r_waiting && (!s_axi_rvalid || s_axi_rdata !== r_last_data || s_axi_rresp !== r_last_resp)) begin
      fail("read response changed before rready");
    end
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    if (s_axi_bvalid) begin
      if (!(aw_taken && w_taken)) begin
        fail("bvalid without an accepted write");
      end else if (s_axi_bready === 1'b1) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end else begin
        b_waiting = 1'b1;
        b_last = s_axi_bresp;
      end
    end
    if (s_axi_rvalid) begin
      if ($isunknown({s_axi_rdata, s_axi_rresp})) begin
        fail("read data or response unknown while rvalid");
      end
      if (!ar_taken) begin
        fail("rvalid without an accepted read");
      end else if (s_axi_rready === 1'b1) begin
        ar_taken = 1'b0;
      end else begin
        r_waiting = 1'b1;
        r_last_data = s_axi_rdata;
        r_last_resp = s_axi_rresp;
      end
    end

    // requests accepted at this edge
    if (s_axi_awvalid === 1'b1 && s_axi_awready) begin
      aw_taken = 1'b1;
      aw_edge = axi_edge_count;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready) begin
      w_taken = 1'b1;
      w_edge = axi_edge_count;
    end
    if (aw_taken && w_taken && (aw_edge == axi_edge_count || w_edge == axi_edge_count)) begin
      write_done_edge = axi_edge_count;
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready) begin
      ar_taken = 1'b1;
      ar_edge = axi_edge_count;
    end
  endfunction

  // stimulus for the next core edge, driven on the falling edge
  always @(negedge clk) begin
    drive_cycle();
    ->driven;
  end

  function automatic bit core_hold();
    return (rst_n !== 1'b1) || core_fell || core_since_release < FILL_HOLD_CYCLES;
  endfunction

  function automatic void drive_cycle();
    longint cycle;
    bit will_accept [BANKS];
    bit mask [128];
    bit hold;
    bit valid0;
    bit valid1;
    logic [MISS_W-1:0] id0;
    logic [MISS_W-1:0] id1;
    logic [ROB_W-1:0] rob;
    cycle = edge_count + 1;
    hold = core_hold();

    // park lanes, valid held until accepted
    for (int lane = 0; lane < BANKS; lane++) begin
      if (model != null && model.presented[lane] == null) begin
        wib_op op;
        op = null;
        if (lane_queue[lane].size() > 0) begin
          op = lane_queue[lane].pop_front();
        end else if (traffic_on && !hold && !lane_idle[lane] && $urandom_range(99) < traffic.park_percent) begin
          op = traffic.make_op(lane, cycle);
        end
        if (op != null) begin
          model.present(op, cycle);
        end
      end
      if (model != null && model.presented[lane] != null) begin
        park_valid[lane] = 1'b1;
        park_payload[lane] = model.presented[lane].payload;
        park_rob[lane] = model.presented[lane].rob;
        park_miss0[lane] = model.presented[lane].miss0;
        park_miss1[lane] = model.presented[lane].miss1;
      end else begin
        park_valid[lane] = 1'b0;
      end
      will_accept[lane] = park_valid[lane] && (park_ready[lane] === 1'b1);
    end

    // fills
    fill_valid[0] = 1'b0;
    fill_valid[1] = 1'b0;
    flush_valid = 1'b0;
    if (model != null && !hold) begin
      if (fill_request_valid[0] || fill_request_valid[1]) begin
        for (int port = 0; port < 2; port++) begin
          if (fill_request_valid[port]) begin
            fill_valid[port] = 1'b1;
            fill_id[port] = fill_request_id[port];
            traffic.note_fill(fill_request_id[port], cycle);
            fill_request_valid[port] = 1'b0;
          end
        end
      end else if (traffic_on) begin
        traffic.allocate(cycle);
        model.guard_mask(cycle, mask);
        model.predict(cycle, will_accept, mask);
        traffic.choose_fills(cycle, mask, valid0, id0, valid1, id1);
        fill_valid[0] = valid0;
        fill_id[0] = id0;
        fill_valid[1] = valid1;
        fill_id[1] = id1;
        if (traffic.choose_flush(cycle, will_accept, rob)) begin
          flush_valid = 1'b1;
          flush_rob = rob;
        end
      end

      // flushes
      if (flush_request_valid) begin
        flush_valid = 1'b1;
        flush_rob = flush_request_rob;
        flush_request_valid = 1'b0;
      end
    end

    // reinsertion credits, one pulse a cycle a port
    for (int port = 0; port < PORTS; port++) begin
      rein_credit[port] = 1'b0;
      if (credit_stall_per_mille > 0 && !credit_hold[port] && $urandom_range(999) < credit_stall_per_mille) begin
        credit_hold[port] = 1'b1;
        credit_hold_until[port] = cycle + $urandom_range(80, 10);
      end
      if (credit_hold[port] && credit_stall_per_mille > 0 && cycle >= credit_hold_until[port]) begin
        credit_hold[port] = 1'b0;
      end
      if (!hold && !credit_hold[port] && credit_due[port].size() > 0 && credit_due[port][0] <= cycle) begin
        rein_credit[port] = 1'b1;
        void'(credit_due[port].pop_front());
      end
    end
  endfunction

  // the test thread moves one cycle; requests made after it apply to the next cycle
  task automatic step();
    @(driven);
  endtask

  task automatic steps(int count);
    repeat (count) begin
      step();
    end
  endtask

  // register interface master, driven on the clk falling edge inside each axi_clk cycle
  task automatic axi_align();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // one axi_clk edge, valids dropped once accepted
  task automatic axi_accept_cycle();
    bit aw_accept;
    bit w_accept;
    bit ar_accept;
    @(posedge axi_clk);
    aw_accept = s_axi_awvalid && s_axi_awready === 1'b1;
    w_accept = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_accept = s_axi_arvalid && s_axi_arready === 1'b1;
    @(negedge clk);
    s_axi_awvalid = s_axi_awvalid && !aw_accept;
    s_axi_wvalid = s_axi_wvalid && !w_accept;
    s_axi_arvalid = s_axi_arvalid && !ar_accept;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf, input int aw_delay = 0, input int w_delay = 0);
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    response = 2'bxx;
    if (address == 12'h000 && data[0]) begin
      enable_model = 1'b1;
    end
    if (address == 12'h000 && !data[0]) begin
      enable_model = 1'b0;
      enable_quiet_from = 64'h7fff_ffff_ffff_ffff;
    end
    axi_align();
    while (!b_done) begin
      s_axi_awvalid = !aw_done && aw_delay <= 0;
      s_axi_awaddr = address;
      s_axi_wvalid = !w_done && w_delay <= 0;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_bready = 1'b1;
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
      end
      if (s_axi_bvalid === 1'b1) begin
        b_done = 1'b1;
        response = s_axi_bresp;
      end
      @(negedge clk);
      aw_delay--;
      w_delay--;
      waited++;
      if (waited > 100) begin
        fail($sformatf("write of %h to 0x%03h got no response", data, address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (address == 12'h000 && !data[0]) begin
      enable_quiet_from = edge_count + ENABLE_SETTLE_CYCLES;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    bit r_done;
    int waited;
    ar_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    axi_align();
    while (!r_done) begin
      s_axi_arvalid = !ar_done;
      s_axi_araddr = address;
      s_axi_rready = 1'b1;
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1'b1;
      end
      if (s_axi_rvalid === 1'b1) begin
        r_done = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("read of 0x%03h got no response", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected) begin
      fail($sformatf("read of 0x%03h returned %h response %b, expected %h response %b", address, data, response,
                     expected, expected_response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected_response = OKAY, input logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    axi_write(address, data, response, strobe);
    if (response !== expected_response) begin
      fail($sformatf("write of %h to 0x%03h returned response %b, expected %b", data, address, response,
                     expected_response));
    end
  endtask

  task automatic set_enable(bit value);
    expect_write(12'h000, {31'b0, value});
    if (!value) begin
      for (int waited = 0; waited <= ENABLE_SETTLE_CYCLES + 2; waited++) begin
        step();
      end
    end
  endtask

  // directed stimulus
  function automatic wib_op park(int lane, int miss0, int miss1);
    wib_op op;
    op = traffic.new_op(lane, MISS_W'(miss0), MISS_W'(miss1));
    lane_queue[lane].push_back(op);
    return op;
  endfunction

  function automatic wib_op park_at_rob(int lane, int miss0, int miss1, int rob);
    wib_op op;
    op = traffic.new_op_rob(lane, MISS_W'(miss0), MISS_W'(miss1), ROB_W'(rob));
    lane_queue[lane].push_back(op);
    return op;
  endfunction

  function automatic void request_fill(int port, int id);
    fill_request_valid[port] = 1'b1;
    fill_request_id[port] = MISS_W'(id);
  endfunction

  function automatic void request_flush(int rob);
    flush_request_valid = 1'b1;
    flush_request_rob = ROB_W'(rob);
  endfunction

  task automatic fill_now(int id);
    request_fill(0, id);
    step();
  endtask

  task automatic fill_two(int id0, int id1);
    request_fill(0, id0);
    request_fill(1, id1);
    step();
  endtask

  task automatic wait_ready(int lane, int limit = 200);
    int waited;
    waited = 0;
    while (park_ready[lane] !== 1'b1 && waited < limit) begin
      step();
      waited++;
    end
    if (park_ready[lane] !== 1'b1) begin
      fail($sformatf("park%0d_ready stayed low for %0d cycles", lane, limit));
    end
  endtask

  task automatic wait_all_ready(int limit = 200);
    for (int lane = 0; lane < BANKS; lane++) begin
      wait_ready(lane, limit);
    end
  endtask

  task automatic wait_accepted(wib_op list[$], int limit = 300);
    int waited;
    bit all;
    waited = 0;
    all = 1'b0;
    while (!all && waited < limit) begin
      all = 1'b1;
      foreach (list[i]) begin
        if (!list[i].accepted) begin
          all = 1'b0;
        end
      end
      if (!all) begin
        step();
        waited++;
      end
    end
    if (!all) begin
      foreach (list[i]) begin
        if (!list[i].accepted) begin
          fail($sformatf("%s not accepted within %0d cycles", list[i].describe(), limit));
          break;
        end
      end
    end
  endtask

  task automatic wait_emitted(wib_op list[$], int limit = 300);
    int waited;
    bit all;
    waited = 0;
    all = 1'b0;
    while (!all && waited < limit) begin
      all = 1'b1;
      foreach (list[i]) begin
        if (!list[i].emitted) begin
          all = 1'b0;
        end
      end
      if (!all) begin
        step();
        waited++;
      end
    end
    if (!all) begin
      foreach (list[i]) begin
        if (!list[i].emitted) begin
          fail($sformatf("%s not reinserted within %0d cycles", list[i].describe(), limit));
          break;
        end
      end
    end
  endtask

  // the model's release decision matches what the test intends
  function automatic void expect_tag(wib_op list[$], int tag);
    foreach (list[i]) begin
      if (!list[i].released || list[i].release_tag != tag) begin
        fail($sformatf("%s: expected release by miss %0d, model has %s", list[i].describe(), tag,
                       list[i].released ? $sformatf("miss %0d", list[i].release_tag) : "no release"));
      end
    end
  endfunction

  function automatic void expect_waiting(wib_op list[$]);
    foreach (list[i]) begin
      if (list[i].emitted || list[i].released) begin
        fail($sformatf("%s was released or reinserted too early", list[i].describe()));
      end
    end
  endfunction

  // no reinsertion until everything parked has gone
  task automatic drain(int limit = 3000);
    int waited;
    int quiet;
    longint last_total;
    traffic.park_percent = 0;
    traffic.target_misses = 0;
    traffic.fill_all = 1'b1;
    traffic.flush_per_mille = 0;
    credit_stall_per_mille = 0;
    for (int port = 0; port < PORTS; port++) begin
      credit_hold[port] = 1'b0;
    end
    if (!enable_model) begin
      set_enable(1'b1);
    end
    waited = 0;
    quiet = 0;
    last_total = rein_total;
    while (waited < limit && quiet < 40) begin
      step();
      waited++;
      if (rein_total != last_total || !model.lanes_empty() || traffic.outstanding_count() > 0 ||
          model.pending_outputs() > 0 || lane_busy()) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      last_total = rein_total;
    end
    traffic_on = 1'b0;
    model.final_check(edge_count);
  endtask

  function automatic bit lane_busy();
    for (int lane = 0; lane < BANKS; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // settle with nothing to do
  task automatic wait_idle(int limit = 400);
    int waited;
    int quiet;
    longint last_total;
    waited = 0;
    quiet = 0;
    last_total = rein_total;
    while (waited < limit && quiet < 12) begin
      step();
      waited++;
      if (rein_total != last_total || model.pending_outputs() > 0 || !model.lanes_empty() || lane_busy()) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      last_total = rein_total;
    end
  endtask

  // occupancy is zero and the stall counters match the bench's count
  task automatic check_counters(bit check_stall);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_read(12'h100 + 12'(4 * bank), 32'h0);
    end
    if (check_stall) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        expect_read(12'h200 + 12'(4 * bank), stall_model[bank]);
      end
    end
  endtask

  function automatic void begin_test(string name);
    current_test = name;
    test_errors_at_start = total_errors();
    tests_run++;
  endfunction

  function automatic void end_test(string detail = "");
    bit passed;
    passed = total_errors() == test_errors_at_start;
    if (!passed) begin
      tests_failed++;
    end
    $display("TEST %s: %s%s", current_test, passed ? "PASS" : "FAIL", detail == "" ? "" : {" (", detail, ")"});
  endfunction

  // both resets from the start, clk released mid-cycle
  task automatic start_up();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    steps(10);
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    step();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    steps(3);
    wait_all_ready(100);
    steps(2);
  endtask

  // core reset in the middle of a cycle, held for a number of edges
  task automatic core_reset_pulse(int edges, bit read_counters = 1'b0);
    int held;
    int parked;
    step();
    #(period_ns * 0.2);
    parked = model.waiting_ops() + model.pending_outputs();
    rst_n = 1'b0;
    held = 0;
    for (int lane = 0; lane < BANKS; lane++) begin
      if (park_valid[lane] === 1'b1) begin
        held++;
      end
    end
    $display("RESET core at cycle %0d for %0d edges: %0d lanes hold valid, %0d micro-ops inside", edge_count + 1,
             edges, held, parked);
    if (read_counters) begin
      fork
        begin
          steps(2);
          expect_read(12'h100 + 12'(4 * ($urandom_range(7))), 32'h0);
          expect_read(12'h200 + 12'(4 * ($urandom_range(7))), 32'h0);
          expect_read(12'h004, 32'(MISSES));
        end
      join_none
    end
    steps(edges);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    model.restart_presented(edge_count + 1);
    traffic.restart(edge_count + 1);
    for (int lane = 0; lane < BANKS; lane++) begin
      if (model.presented[lane] == null && lane_queue[lane].size() == 0) begin
        wib_op op;
        op = traffic.make_op(lane, edge_count + 1);
        if (op == null) begin
          op = traffic.new_op(lane, MISS_W'(MISSES + lane), MISS_W'(MISSES + lane));
        end
        lane_queue[lane].push_back(op);
      end
    end
  endtask

  // shift in mid-traffic leaves the registers undefined, and both resets bring the block back
  task automatic run_shift();
    longint parks_before;
    longint reinserted_before;
    begin_test("shift in mid-traffic, then both resets");
    traffic_settings(70, 20, 8, 16, 6, 40, 5, 3, 10);
    credit_delay_min = 1;
    credit_delay_max = 8;
    traffic_on = 1'b1;
    steps(300);

    // parks and fills stop with micro-ops inside, the register interface idle
    traffic_on = 1'b0;
    steps(20);
    $display("SHIFT from cycle %0d with %0d micro-ops inside", edge_count + 1,
             model.waiting_ops() + model.pending_outputs());
    core_undefined = 1'b1;
    axi_undefined = 1'b1;
    for (int cycle = 0; cycle < 300; cycle++) begin
      scan_en = 1'b1;
      for (int bit_index = 0; bit_index < SCAN_W; bit_index++) begin
        scan_in[bit_index] = 1'($urandom_range(1));
      end
      step();
    end
    scan_en = 1'b0;
    scan_in = '0;
    steps(20);

    // both resets, then parks, fills and register accesses as after power-up
    axi_reset_pulse(3);
    core_reset_pulse(8);
    expect_read(12'h004, 32'(MISSES));
    expect_read(12'h000, 32'h1);
    parks_before = park_total;
    reinserted_before = rein_total;
    traffic_on = 1'b1;
    fork
      begin
        register_traffic(edge_count + 300, 150);
      end
    join_none
    steps(400);
    if (park_total == parks_before) begin
      fail("no park accepted after the shift and both resets");
    end
    drain();
    if (rein_total == reinserted_before) begin
      fail("nothing reinserted after the shift and both resets");
    end
    check_counters(1'b1);
    print_counts();
    end_test();
  endtask

  // register interface reset in the middle of an axi_clk cycle
  task automatic axi_reset_pulse(int edges);
    @(posedge axi_clk);
    #(period_ns * 0.6);
    axi_rst_n = 1'b0;
    repeat (edges) begin
      @(posedge axi_clk);
    end
    #(period_ns * 0.6);
    axi_rst_n = 1'b1;
  endtask

  function automatic void traffic_settings(int park, int two_miss, int outside, int misses, int latency_min,
                                           int latency_max, int spurious, int flush, int full_flush);
    traffic.park_percent = park;
    traffic.two_miss_percent = two_miss;
    traffic.outside_percent = outside;
    traffic.target_misses = misses;
    traffic.latency_min = latency_min;
    traffic.latency_max = latency_max;
    traffic.spurious_percent = spurious;
    traffic.double_fill_percent = spurious;
    traffic.flush_per_mille = flush;
    traffic.full_flush_percent = full_flush;
    traffic.fill_all = 1'b0;
  endfunction

  function automatic void print_stalls();
    string text;
    text = "";
    for (int lane = 0; lane < BANKS; lane++) begin
      text = {text, $sformatf(" %0d", stall_model[lane])};
    end
    $display("COUNT cycles with park valid and ready low, by lane:%s", text);
  endfunction

  function automatic void print_counts();
    $display("COUNT parks %0d reinserted %0d late %0d merges %0d deferred %0d killed %0d dropped %0d killed_out %0d fills %0d flushes %0d reused %0d",
             park_total, rein_total, model.late_count, model.merge_count, model.deferral_count, model.killed_count,
             model.dropped_count, model.killed_emitted_count, traffic.fill_count, traffic.flush_count,
             traffic.reuse_count);
  endfunction

  // workload: all lanes parking, fills and credits always there
  task automatic run_workload();
    longint start_cycle;
    longint start_total;
    real start_ns;
    real rate;
    int measured;
    begin_test("workload");
    // single-miss parks only: their outcome does not depend on when the merge control takes them
    traffic_settings(100, 0, 5, 20, 4, 24, 0, 0, 0);
    traffic.recent_span = 6;
    credit_delay_min = 1;
    credit_delay_max = 1;
    traffic_on = 1'b1;
    steps(400);
    start_cycle = edge_count + 1;
    start_total = rein_total;
    start_ns = $realtime;
    measured = 1200;
    steps(measured);
    rate = real'(rein_total - start_total) / real'(edge_count + 1 - start_cycle);
    $display("FIGURE reinsert_per_cycle %0.2f", rate);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (rate < 4.0) begin
      fail($sformatf("steady reinsertion rate %0.3f is below four a cycle", rate));
    end
    print_stalls();
    drain();
    check_counters(1'b1);
    print_counts();
    end_test($sformatf("%0.3f reinsertions a cycle over %0d cycles", rate, measured));
  endtask

  // fill to first reinsertion on an idle block
  task automatic run_latency();
    int worst;
    worst = 0;
    begin_test("latency");
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int port = 0; port < 2; port++) begin
        wib_op op;
        longint fill_cycle;
        int cycles;
        int id;
        id = 2 + 2 * lane + port;
        op = park(lane, id, id);
        wait_accepted('{op});
        wait_idle();
        steps(20);
        request_fill(port, id);
        step();
        fill_cycle = edge_count + 1;
        wait_emitted('{op}, 60);
        cycles = int'(op.emit_cycle - fill_cycle);
        $display("LATENCY lane %0d fill%0d: %0d cycles", lane, port, cycles);
        if (op.emitted && cycles > worst) begin
          worst = cycles;
        end
        if (op.emitted && cycles > LATENCY_LIMIT) begin
          fail($sformatf("fill to reinsertion took %0d cycles on lane %0d, limit %0d", cycles, lane, LATENCY_LIMIT));
        end
      end
    end

    // merged group released by its last fill
    begin
      wib_op first;
      wib_op second;
      wib_op joined;
      longint fill_cycle;
      int cycles;
      first = park(2, 40, 40);
      second = park(5, 41, 41);
      wait_accepted('{first, second});
      joined = park(7, 40, 41);
      wait_accepted('{joined});
      wait_idle();
      steps(20);
      fill_now(40);
      steps(20);
      request_fill(1, 41);
      step();
      fill_cycle = edge_count + 1;
      wait_emitted('{first, second, joined}, 60);
      cycles = int'(first.emit_cycle - fill_cycle);
      if (second.emit_cycle - fill_cycle < cycles) begin
        cycles = int'(second.emit_cycle - fill_cycle);
      end
      if (joined.emit_cycle - fill_cycle < cycles) begin
        cycles = int'(joined.emit_cycle - fill_cycle);
      end
      $display("LATENCY merged group: %0d cycles", cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
      if (cycles > LATENCY_LIMIT) begin
        fail($sformatf("fill to reinsertion of a merged group took %0d cycles", cycles));
      end
    end

    // group in bank 1 alone while bank 0 is short of walk credit
    // lane 0's last park named the same miss, so bank 0's idle park command still names the group's slot.
    // the latency figure holds because only the group's own banks need walk credit
    begin
      wib_op backlog[$];
      wib_op lane0_op;
      wib_op own_op;
      longint fill_cycle;
      int cycles;
      for (int miss = 50; miss < 74; miss++) begin
        for (int k = 0; k < 4; k++) begin
          backlog.push_back(park(0, miss, miss));
        end
      end
      wait_accepted(backlog, 800);
      lane0_op = park(0, 80, 80);
      wait_accepted('{lane0_op});
      wait_idle();
      fill_now(80);
      wait_emitted('{lane0_op}, 60);
      own_op = park(1, 80, 80);
      wait_accepted('{own_op});
      wait_idle();
      for (int miss = 50; miss < 74; miss += 2) begin
        fill_two(miss, miss + 1);
      end
      steps(8);
      request_fill(0, 80);
      step();
      fill_cycle = edge_count + 1;
      wait_emitted('{own_op}, 60);
      cycles = int'(own_op.emit_cycle - fill_cycle);
      $display("LATENCY bank 1 beside a walk backlog in bank 0: %0d cycles", cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
      if (own_op.emitted && cycles > LATENCY_LIMIT) begin
        fail($sformatf("fill to reinsertion beside a walk backlog in bank 0 took %0d cycles", cycles));
      end
      wait_emitted(backlog, 600);
      if (own_op.emitted && last_emit(backlog) <= own_op.emit_cycle) begin
        fail("bank 0 had drained its backlog before the fill, so the case was not reached");
      end
    end
    $display("FIGURE fill_to_reinsert_cycles %0d", worst);
    drain();
    end_test($sformatf("worst %0d cycles, limit %0d", worst, LATENCY_LIMIT));
  endtask

  // enable cleared now and then, and register reads, beside random traffic
  task automatic register_traffic(longint until_cycle, int enable_gap);
    logic [31:0] data;
    logic [1:0] response;
    while (edge_count < until_cycle) begin
      repeat ($urandom_range(enable_gap, enable_gap / 2)) begin
        @(posedge clk);
      end
      if (edge_count >= until_cycle) begin
        break;
      end
      set_enable(1'b0);
      repeat ($urandom_range(60, 15)) begin
        @(posedge clk);
      end
      axi_read(12'h004, data, response);
      if (data !== 32'(MISSES) || response !== OKAY) begin
        fail($sformatf("PARAM read %h response %b during traffic", data, response));
      end
      axi_read(12'h000, data, response);
      if (data !== 32'h0 || response !== OKAY) begin
        fail($sformatf("CTRL read %h response %b with the enable bit cleared", data, response));
      end
      set_enable(1'b1);
      axi_read(12'h100 + 12'(4 * $urandom_range(7)), data, response);
      if (response !== OKAY || data > 32'd128) begin
        fail($sformatf("OCCUPANCY read %h response %b during traffic", data, response));
      end
    end
  endtask

  // random traffic against the reference model
  task automatic run_random();
    longint duration;
    bit done;
    begin_test($sformatf("random seed %0d", seed));
    case (seed % 3)
      0: begin
        traffic_settings(70, 45, 8, 8, 4, 40, 10, 6, 10);
        credit_delay_min = 1;
        credit_delay_max = 6;
        credit_stall_per_mille = 4;
      end
      1: begin
        traffic_settings(60, 25, 10, 20, 4, 60, 10, 8, 15);
        credit_delay_min = 1;
        credit_delay_max = 12;
        credit_stall_per_mille = 3;
      end
      default: begin
        traffic_settings(80, 20, 20, 30, 10, 80, 10, 12, 15);
        credit_delay_min = 2;
        credit_delay_max = 20;
        credit_stall_per_mille = 6;
      end
    endcase
    duration = 2400;
    done = 1'b0;
    traffic_on = 1'b1;
    fork
      begin
        register_traffic(edge_count + duration - 100, 400);
        done = 1'b1;
      end
    join_none
    steps(int'(duration));
    while (!done) begin
      step();
    end
    drain();
    check_counters(1'b1);
    print_counts();
    end_test();
  endtask

  // core reset alone in mid-traffic, valid held across its edges
  task automatic run_reset_core();
    int lengths [3];
    lengths = '{24, 3, 0};
    begin_test("core reset in mid-traffic");
    traffic_settings(70, 20, 8, 16, 6, 40, 5, 3, 10);
    credit_delay_min = 1;
    credit_delay_max = 8;
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      steps(150 + $urandom_range(100));
      traffic.park_percent = 100;
      traffic.flush_per_mille = 0;
      for (int lane = 0; lane < BANKS; lane++) begin
        lane_idle[lane] = (round == 1) && (lane >= BANKS / 2);
      end
      traffic.keep_window = 1'b0;
      steps(6);
      core_reset_pulse(lengths[round], round == 0);
      traffic.keep_window = 1'b1;
      for (int lane = 0; lane < BANKS; lane++) begin
        lane_idle[lane] = 1'b0;
      end
      traffic.park_percent = 70;
      traffic.flush_per_mille = 3;
      steps(60);
    end
    drain();
    check_counters(1'b0);
    print_counts();
    end_test();
  endtask

  // a write and a read in progress, and the next ones held, across a register interface reset
  task automatic axi_reset_held_transfers();
    bit write_seen;
    bit read_seen;
    bit aw_accept;
    bit w_accept;
    bit ar_accept;
    int waited;
    set_enable(1'b0);
    // a write and a read whose responses wait
    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h000;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h004;
    s_axi_rready = 1'b0;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) && waited < 20) begin
      axi_accept_cycle();
      waited++;
    end
    waited = 0;
    while ((s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) && waited < 20) begin
      @(posedge axi_clk);
      @(negedge clk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) begin
      fail("the write and read before the register interface reset got no response");
    end

    // the next write and read are held across the reset
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h00c;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'hffff_ffff;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    repeat (3) begin
      @(posedge axi_clk);
    end
    axi_reset_pulse(3);

    // first cycle after the reset: responses taken, requests still held
    @(negedge clk);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_seen = 1'b0;
    read_seen = 1'b0;
    waited = 0;
    while ((!write_seen || !read_seen) && waited < 40) begin
      @(posedge axi_clk);
      aw_accept = s_axi_awvalid && s_axi_awready === 1'b1;
      w_accept = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_accept = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        if (write_seen) begin
          fail("a second write response after the register interface reset");
        end
        write_seen = 1'b1;
        if (s_axi_bresp !== SLVERR) begin
          fail($sformatf("write response %b after the reset: the dropped write was answered", s_axi_bresp));
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        if (read_seen) begin
          fail("a second read response after the register interface reset");
        end
        read_seen = 1'b1;
        if (s_axi_rdata !== 32'h1 || s_axi_rresp !== OKAY) begin
          fail($sformatf("CTRL read after the reset returned %h response %b, expected 1 OKAY", s_axi_rdata,
                         s_axi_rresp));
        end
      end
      @(negedge clk);
      s_axi_awvalid = s_axi_awvalid && !aw_accept;
      s_axi_wvalid = s_axi_wvalid && !w_accept;
      s_axi_arvalid = s_axi_arvalid && !ar_accept;
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!write_seen || !read_seen) begin
      fail("the write or read held across the register interface reset was never answered");
    end

  endtask

  // register interface reset alone, with transfers in progress and held across it
  task automatic run_reset_axi();
    longint parks_before;
    int waited;
    begin_test("register interface reset in mid-traffic");
    traffic_settings(70, 20, 8, 16, 6, 40, 5, 3, 10);
    credit_delay_min = 1;
    credit_delay_max = 8;
    traffic_on = 1'b1;
    steps(200);
    set_enable(1'b0);

    parks_before = park_total;
    axi_reset_held_transfers();

    // parks flow again with the enable bit back at one
    waited = 0;
    while (park_total == parks_before && waited < 60) begin
      step();
      waited++;
    end
    if (park_total == parks_before) begin
      fail("no park accepted after the register interface reset set the enable bit back");
    end

    // short reset, a read attempted in the first cycle after it
    steps(50);
    set_enable(1'b0);
    axi_reset_pulse(1);
    expect_read(12'h000, 32'h1);
    steps(100);
    drain();
    check_counters(1'b1);
    print_counts();
    end_test();
  endtask

  // a read and a write of CTRL presented together
  task automatic same_cycle_access(int read_delay, inout int together);
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint read_edge;
    longint write_edge;
    old_value = {31'b0, read_delay[0]};
    expect_write(12'h000, old_value);
    fork
      begin
        axi_write(12'h000, ~old_value, write_response);
        write_edge = write_done_edge;
      end
      begin
        axi_align();
        repeat (read_delay) begin
          @(posedge axi_clk);
          @(negedge clk);
        end
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 12'h000;
        s_axi_rready = 1'b1;
        forever begin
          bit accept;
          bit answered;
          @(posedge axi_clk);
          accept = s_axi_arready === 1'b1 && s_axi_arvalid;
          answered = s_axi_rvalid === 1'b1;
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          @(negedge clk);
          if (accept) begin
            read_edge = axi_edge_count;
            s_axi_arvalid = 1'b0;
          end
          if (answered) begin
            break;
          end
        end
        s_axi_rready = 1'b0;
      end
    join
    if (read_edge == write_edge) begin
      together++;
    end
    if (read_edge <= write_edge && read_data !== (old_value & 32'h1)) begin
      fail($sformatf("read accepted at axi edge %0d with the write done at %0d returned %h, expected the old %h",
                     read_edge, write_edge, read_data, old_value & 32'h1));
    end
    if (read_edge > write_edge && read_data !== (~old_value & 32'h1)) begin
      fail($sformatf("read accepted at axi edge %0d after the write done at %0d returned %h, expected the new %h",
                     read_edge, write_edge, read_data, ~old_value & 32'h1));
    end
    if (read_response !== OKAY || write_response !== OKAY) begin
      fail("CTRL access answered with an error");
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [11];
    logic [1:0] response;
    int together;
    wib_op ops[$];
    wib_op held[$];
    unmapped = '{12'h008, 12'h00c, 12'h0fc, 12'h120, 12'h1fc, 12'h220, 12'h2fc, 12'h300, 12'h400, 12'h800, 12'hffc};

    begin_test("register map and reset values");
    expect_read(12'h000, 32'h1);
    expect_read(12'h004, 32'(MISSES));
    check_counters(1'b1);
    end_test();

    begin_test("unmapped and read-only addresses");
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, SLVERR);
    end
    expect_write(12'h008, 32'hffff_ffff, SLVERR);
    expect_write(12'h120, 32'hffff_ffff, SLVERR);
    expect_write(12'h220, 32'hffff_ffff, SLVERR);
    expect_write(12'hffc, 32'hffff_ffff, SLVERR);
    expect_write(12'h004, 32'h0, SLVERR);
    expect_write(12'h100, 32'hff, SLVERR);
    expect_write(12'h114, 32'h5a, SLVERR);
    expect_read(12'h004, 32'(MISSES));
    expect_read(12'h000, 32'h1);
    check_counters(1'b1);
    end_test();

    begin_test("control bits and write strobes");
    expect_write(12'h000, 32'h0);
    expect_read(12'h000, 32'h0);
    expect_write(12'h000, 32'hffff_fffe);
    expect_read(12'h000, 32'h0);
    expect_write(12'h000, 32'hffff_ffff);
    expect_read(12'h000, 32'h1);
    expect_write(12'h000, 32'h0, OKAY, 4'h0);
    expect_read(12'h000, 32'h0);
    expect_write(12'h000, 32'h1, OKAY, 4'h2);
    expect_read(12'h000, 32'h1);
    end_test();

    begin_test("write address and data in either order");
    axi_write(12'h000, 32'h0, response, 4'hf, 3, 0);
    expect_read(12'h000, 32'h0);
    axi_write(12'h000, 32'h1, response, 4'hf, 0, 3);
    expect_read(12'h000, 32'h1);
    axi_write(12'h208, 32'h0000_0077, response, 4'hf, 2, 2);
    stall_model[2] = 32'h77;
    expect_read(12'h208, 32'h77);
    expect_write(12'h208, 32'h0);
    stall_model[2] = 32'h0;
    end_test();

    begin_test("read and write of one register in one cycle");
    together = 0;
    for (int delay = 0; delay < 4; delay++) begin
      same_cycle_access(delay, together);
    end
    expect_write(12'h000, 32'h1);
    end_test(together > 0 ? $sformatf("%0d of 4 accepted together", together)
                          : "NOTE never accepted in one cycle, rule not exercised");

    begin_test("stall counters");
    set_enable(1'b0);
    for (int lane = 0; lane < BANKS; lane++) begin
      ops.push_back(park(lane, MISSES + lane, MISSES + 8 + lane));
      steps(3);
    end
    steps(20);
    set_enable(1'b1);
    wait_emitted(ops);
    expect_tag(ops[0:0], MISSES + 8);
    for (int lane = 0; lane < BANKS; lane++) begin
      if (stall_model[lane] == 0) begin
        fail($sformatf("lane %0d never stalled in the stall test", lane));
      end
      expect_read(12'h200 + 12'(4 * lane), stall_model[lane]);
    end
    expect_write(12'h20c, 32'hffff_fff0);
    stall_model[3] = 32'hffff_fff0;
    expect_read(12'h20c, 32'hffff_fff0);
    set_enable(1'b0);
    ops.delete();
    ops.push_back(park(3, MISSES + 3, MISSES + 3));
    steps(30);
    set_enable(1'b1);
    wait_emitted(ops);
    expect_read(12'h20c, 32'hffff_ffff);
    if (stall_model[3] != 32'hffff_ffff) begin
      fail("the bench's stall count did not saturate");
    end
    expect_write(12'h20c, 32'h0);
    stall_model[3] = 32'h0;
    expect_read(12'h20c, 32'h0);
    expect_write(12'h214, 32'h1234_5678);
    stall_model[5] = 32'h1234_5678;
    expect_read(12'h214, 32'h1234_5678);

    // a loaded all-ones value holds, and a loaded value with one clear bit in its top byte counts on
    for (int lane = 0; lane < BANKS; lane++) begin
      logic [31:0] start;
      start = (lane % 2 == 0) ? 32'hffff_ffff : 32'hf7ff_ffff;
      expect_write(12'h200 + 12'(4 * lane), start);
      stall_model[lane] = start;
    end
    set_enable(1'b0);
    ops.delete();
    for (int lane = 0; lane < BANKS; lane++) begin
      ops.push_back(park(lane, MISSES + lane, MISSES + lane));
    end
    steps(30);
    set_enable(1'b1);
    wait_emitted(ops);
    for (int lane = 0; lane < BANKS; lane++) begin
      expect_read(12'h200 + 12'(4 * lane), stall_model[lane]);
      expect_write(12'h200 + 12'(4 * lane), 32'h0);
      stall_model[lane] = 32'h0;
    end
    check_counters(1'b0);
    end_test();

    begin_test("occupancy");
    ops.delete();
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int count = 0; count <= lane; count++) begin
        ops.push_back(park(lane, 20, 20));
      end
      ops.push_back(park(lane, 21, 21));
    end
    wait_accepted(ops);
    steps(30);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_read(12'h100 + 12'(4 * bank), 32'(bank + 4));
    end
    ops.push_back(park(0, 20, 21));
    wait_accepted(ops);
    steps(30);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_read(12'h100 + 12'(4 * bank), bank == 0 ? 32'd4 : 32'(bank + 3));
    end
    fill_now(20);
    steps(20);
    expect_waiting(ops);
    fill_now(21);
    wait_emitted(ops);
    expect_tag(ops, 21);
    steps(20);
    check_counters(1'b0);
    end_test();

    begin_test("enable cleared with chains parked");
    ops.delete();
    held.delete();
    for (int lane = 0; lane < BANKS; lane++) begin
      ops.push_back(park(lane, 30 + lane % 4, 30 + lane % 4));
      ops.push_back(park(lane, 30 + lane % 4, 30 + lane % 4));
    end
    wait_accepted(ops);
    set_enable(1'b0);
    for (int lane = 0; lane < BANKS; lane++) begin
      held.push_back(park(lane, 34, 34));
    end
    steps(5);
    fill_two(30, 31);
    fill_two(32, 33);
    wait_emitted(ops);
    foreach (held[i]) begin
      if (held[i].accepted) begin
        fail($sformatf("%s accepted with the enable bit clear", held[i].describe()));
      end
    end
    set_enable(1'b1);
    wait_accepted(held);
    steps(10);
    fill_now(34);
    wait_emitted(held);
    expect_tag(held, 34);
    end_test();

    begin_test("counters and control during core reset");
    ops.delete();
    for (int lane = 0; lane < BANKS; lane++) begin
      ops.push_back(park(lane, 36, 36));
    end
    wait_accepted(ops);
    set_enable(1'b0);
    held.delete();
    for (int lane = 0; lane < BANKS; lane++) begin
      held.push_back(park(lane, MISSES + lane, MISSES + lane));
    end
    steps(10);
    step();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    steps(2);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_read(12'h100 + 12'(4 * bank), 32'h0);
      expect_read(12'h200 + 12'(4 * bank), 32'h0);
    end
    expect_read(12'h000, 32'h0);
    expect_read(12'h004, 32'(MISSES));
    step();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    model.restart_presented(edge_count + 1);
    steps(10);
    expect_read(12'h000, 32'h0);
    set_enable(1'b1);
    wait_emitted(held);
    steps(20);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_write(12'h200 + 12'(4 * bank), 32'h0);
      stall_model[bank] = 32'h0;
    end
    check_counters(1'b1);
    end_test();

    drain();
    check_counters(1'b1);
  endtask

  function automatic longint first_emit(wib_op list[$]);
    longint first;
    first = -1;
    foreach (list[i]) begin
      if (list[i].emitted && (first < 0 || list[i].emit_cycle < first)) begin
        first = list[i].emit_cycle;
      end
    end
    return first;
  endfunction

  function automatic longint last_emit(wib_op list[$]);
    longint last;
    last = -1;
    foreach (list[i]) begin
      if (list[i].emitted && list[i].emit_cycle > last) begin
        last = list[i].emit_cycle;
      end
    end
    return last;
  endfunction

  // parks on several lanes presented in one cycle together with fills
  task automatic present_together(wib_op list[$], int fill0, int fill1, output longint cycle);
    for (int waited = 0; waited < 200; waited++) begin
      bit ready;
      ready = 1'b1;
      foreach (list[i]) begin
        if (park_ready[list[i].lane] !== 1'b1 || model.presented[list[i].lane] != null ||
            lane_queue[list[i].lane].size() > 0) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        break;
      end
      step();
    end
    foreach (list[i]) begin
      lane_queue[list[i].lane].push_back(list[i]);
    end
    if (fill0 >= 0) begin
      request_fill(0, fill0);
    end
    if (fill1 >= 0) begin
      request_fill(1, fill1);
    end
    step();
    cycle = edge_count + 1;
    step();
    foreach (list[i]) begin
      if (list[i].accept_cycle != cycle) begin
        fail($sformatf("%s was not accepted in cycle %0d as the test needs", list[i].describe(), cycle));
      end
    end
  endtask

  function automatic wib_op make(int lane, int miss0, int miss1);
    return traffic.new_op(lane, MISS_W'(miss0), MISS_W'(miss1));
  endfunction

  // design review cases
  task automatic run_review();
    wib_op ops[$];
    wib_op more[$];
    wib_op op;
    longint cycle;
    credit_delay_min = 1;
    credit_delay_max = 1;

    begin_test("DR-1 one bank streams a long chain at one a cycle");
    ops.delete();
    for (int count = 0; count < 40; count++) begin
      ops.push_back(park(3, 30, 30));
    end
    wait_accepted(ops);
    wait_idle();
    fill_now(30);
    wait_emitted(ops, 200);
    expect_tag(ops, 30);
    if (last_emit(ops) - first_emit(ops) != 39) begin
      fail($sformatf("40 micro-ops of one bank took %0d cycles from first to last",
                     last_emit(ops) - first_emit(ops) + 1));
    end
    end_test($sformatf("40 micro-ops in %0d cycles", last_emit(ops) - first_emit(ops) + 1));

    begin_test("DR-2 short chains and merges stream at one a cycle");
    ops.delete();
    for (int count = 0; count < 8; count++) begin
      ops.push_back(park(2, 40 + count, 40 + count));
    end
    wait_accepted(ops);
    wait_idle();
    for (int count = 0; count < 4; count++) begin
      fill_two(40 + 2 * count, 41 + 2 * count);
    end
    wait_emitted(ops);
    if (last_emit(ops) - first_emit(ops) != 7) begin
      fail($sformatf("eight one-entry chains of one bank took %0d cycles", last_emit(ops) - first_emit(ops) + 1));
    end
    more.delete();
    for (int count = 0; count < 8; count++) begin
      more.push_back(park(2, 48 + count, 48 + count));
    end
    for (int count = 0; count < 4; count++) begin
      more.push_back(park(2, 48 + 2 * count, 49 + 2 * count));
    end
    wait_accepted(more);
    wait_idle();
    for (int count = 0; count < 4; count++) begin
      fill_two(48 + 2 * count, 49 + 2 * count);
    end
    wait_emitted(more);
    for (int count = 0; count < 4; count++) begin
      expect_tag('{more[2 * count], more[2 * count + 1], more[8 + count]}, 49 + 2 * count);
    end
    if (last_emit(more) - first_emit(more) != 11) begin
      fail($sformatf("four merged chains of three in one bank took %0d cycles", last_emit(more) - first_emit(more) + 1));
    end
    end_test($sformatf("8 in %0d cycles, 12 merged in %0d cycles", last_emit(ops) - first_emit(ops) + 1,
                       last_emit(more) - first_emit(more) + 1));

    begin_test("DR-3 park and release of one slot, merge beside a release");
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int offset = 0; offset < 2; offset++) begin
        ops.delete();
        ops.push_back(park((lane + 1) % BANKS, 20, 20));
        ops.push_back(park((lane + 2) % BANKS, 20, 20));
        wait_accepted(ops);
        steps(3);
        op = make(lane, 20, 20);
        ops.push_back(op);
        if (offset == 0) begin
          present_together('{op}, (lane % 2 == 0) ? 20 : -1, (lane % 2 == 1) ? 20 : -1, cycle);
        end else begin
          present_together('{op}, -1, -1, cycle);
          fill_now(20);
        end
        wait_emitted(ops);
        expect_tag(ops, 20);
      end
    end
    ops.delete();
    ops.push_back(park(1, 21, 21));
    ops.push_back(park(2, 22, 22));
    ops.push_back(park(3, 23, 23));
    wait_accepted(ops);
    steps(5);
    op = make(4, 21, 22);
    present_together('{op}, 23, -1, cycle);
    fill_now(22);
    steps(10);
    expect_tag(ops[2:2], 23);
    expect_waiting('{ops[0], ops[1], op});
    fill_now(21);
    wait_emitted('{ops[0], ops[1], ops[2], op});
    expect_tag('{ops[0], ops[1], op}, 21);
    ops.delete();
    ops.push_back(park(6, 24, 24));
    ops.push_back(park(7, 25, 25));
    wait_accepted(ops);
    steps(5);
    op = make(5, 24, 25);
    present_together('{op}, 24, 25, cycle);
    wait_emitted('{ops[0], ops[1], op});
    expect_tag('{ops[0], ops[1], op}, 25);
    end_test();

    begin_test("DR-4 two fills a cycle for 20 cycles with parks continuing");
    ops.delete();
    for (int miss = 0; miss < 40; miss++) begin
      ops.push_back(park((2 * miss) % BANKS, miss, miss));
      ops.push_back(park((2 * miss + 1) % BANKS, miss, miss));
    end
    wait_accepted(ops, 400);
    wait_idle();
    more.delete();
    begin
      int stalled;
      string pattern;
      stalled = 0;
      pattern = "";
      for (int count = 0; count < 20; count++) begin
        for (int lane = 0; lane < BANKS; lane++) begin
          more.push_back(park(lane, 40 + count % 2, 40 + count % 2));
        end
        request_fill(0, 2 * count);
        request_fill(1, 2 * count + 1);
        step();
        if (count > 0) begin
          for (int lane = 0; lane < BANKS; lane++) begin
            if (park_valid[lane] !== 1'b1 || park_ready[lane] !== 1'b1) begin
              stalled++;
              pattern = {pattern, $sformatf(" %0d:%0d", count, lane)};
            end
          end
        end
      end
      if (stalled > 0) begin
        fail($sformatf("parks stalled in %0d lane cycles while two fills a cycle released 40 groups (cycle:lane%s)",
                       stalled, pattern.substr(0, pattern.len() > 120 ? 119 : pattern.len() - 1)));
      end
    end
    wait_emitted(ops, 400);
    foreach (ops[i]) begin
      expect_tag(ops[i:i], i / 2);
    end
    wait_accepted(more);
    steps(5);
    fill_two(40, 41);
    wait_emitted(more, 400);
    end_test();

    begin_test("DR-5 eight parks a cycle for 16 cycles");
    ops.delete();
    wait_idle();
    wait_all_ready();
    steps(10);
    begin
      int stalled;
      string pattern;
      stalled = 0;
      pattern = "";
      for (int count = 0; count < 16; count++) begin
        for (int lane = 0; lane < BANKS; lane++) begin
          ops.push_back(park(lane, 48 + (lane + count) % 8, 48 + (lane + count) % 8));
        end
        step();
        for (int lane = 0; lane < BANKS; lane++) begin
          if (park_valid[lane] !== 1'b1 || park_ready[lane] !== 1'b1) begin
            stalled++;
            pattern = {pattern, $sformatf(" %0d:%0d", count, lane)};
          end
        end
      end
      if (stalled > 0) begin
        fail($sformatf("ready low in %0d lane cycles of the burst (cycle:lane%s)", stalled,
                       pattern.substr(0, pattern.len() > 120 ? 119 : pattern.len() - 1)));
      end
    end
    wait_accepted(ops);
    steps(5);
    for (int count = 0; count < 4; count++) begin
      fill_two(48 + 2 * count, 49 + 2 * count);
    end
    wait_emitted(ops, 400);

    // the same on new misses, four lanes naming each
    ops.delete();
    wait_idle();
    wait_all_ready();
    steps(10);
    begin
      int stalled;
      string pattern;
      stalled = 0;
      pattern = "";
      for (int count = 0; count < 16; count++) begin
        for (int lane = 0; lane < BANKS; lane++) begin
          ops.push_back(park(lane, 2 * count + lane / 4, 2 * count + lane / 4));
        end
        step();
        for (int lane = 0; lane < BANKS; lane++) begin
          if (park_valid[lane] !== 1'b1 || park_ready[lane] !== 1'b1) begin
            stalled++;
            pattern = {pattern, $sformatf(" %0d:%0d", count, lane)};
          end
        end
      end
      if (stalled > 0) begin
        fail($sformatf("ready low in %0d lane cycles of the burst on new misses (cycle:lane%s)", stalled,
                       pattern.substr(0, pattern.len() > 120 ? 119 : pattern.len() - 1)));
      end
    end
    wait_accepted(ops, 400);
    steps(5);
    for (int count = 0; count < 16; count++) begin
      fill_two(2 * count, 2 * count + 1);
    end
    wait_emitted(ops, 400);
    end_test();

    begin_test("DR-6 filled id reused while its group waits");
    ops.delete();
    ops.push_back(park(0, 5, 5));
    ops.push_back(park(1, 9, 9));
    wait_accepted(ops);
    ops.push_back(park(2, 5, 9));
    wait_accepted(ops);
    steps(5);
    fill_now(5);
    op = park(3, 5, 5);
    wait_accepted('{op});
    steps(5);
    fill_now(9);
    wait_emitted(ops);
    expect_tag(ops, 9);
    steps(20);
    expect_waiting('{op});
    fill_now(5);
    wait_emitted('{op});
    expect_tag('{op}, 5);
    end_test();

    begin_test("DR-7 parks held off by ready across their fills");
    ops.delete();
    more.delete();
    ops.push_back(park(5, 17, 17));
    wait_accepted(ops);
    set_enable(1'b0);
    more.push_back(park(4, 17, 17));
    more.push_back(park(6, 18, 19));
    more.push_back(park(7, 20, MISSES + 4));
    more.push_back(park(0, MISSES + 1, MISSES + 2));
    more.push_back(park(1, 21, 22));
    more.push_back(park(2, MISSES + 3, 23));
    steps(3);
    fill_now(17);
    wait_emitted(ops);
    expect_tag(ops, 17);
    fill_now(18);
    steps(3);
    fill_now(19);
    fill_now(20);
    fill_two(22, 21);
    fill_now(23);
    steps(5);
    foreach (more[i]) begin
      if (more[i].accepted) begin
        fail($sformatf("%s accepted with the enable bit clear", more[i].describe()));
      end
    end
    set_enable(1'b1);
    wait_accepted(more);
    wait_emitted(more, 60);
    expect_tag(more[0:0], 17);
    expect_tag(more[1:1], 19);
    expect_tag(more[2:2], 20);
    expect_tag(more[3:3], MISSES + 2);
    expect_tag(more[4:4], 21);
    expect_tag(more[5:5], 23);
    foreach (more[i]) begin
      if (more[i].emit_cycle - more[i].accept_cycle > 30) begin
        fail($sformatf("late %s came out %0d cycles after acceptance", more[i].describe(),
                       more[i].emit_cycle - more[i].accept_cycle));
      end
    end
    end_test();

    begin_test("DR-8 releasing id of merged groups and late parks");
    ops.delete();
    for (int miss = 30; miss < 34; miss++) begin
      ops.push_back(park(miss % BANKS, miss, miss));
    end
    wait_accepted(ops);
    ops.push_back(park(4, 30, 31));
    ops.push_back(park(5, 32, 33));
    wait_accepted(ops);
    ops.push_back(park(6, 31, 33));
    wait_accepted(ops);
    steps(5);
    fill_now(33);
    fill_now(30);
    fill_now(32);
    steps(10);
    expect_waiting(ops);
    fill_now(31);
    wait_emitted(ops);
    expect_tag(ops, 31);
    end_test();

    begin_test("DR-9 valid every cycle across each reset, alone");
    traffic_settings(100, 20, 8, 12, 6, 30, 0, 0, 0);
    traffic_on = 1'b1;
    steps(74);
    traffic.keep_window = 1'b0;
    steps(6);
    core_reset_pulse(4);
    traffic.keep_window = 1'b1;
    traffic.park_percent = 100;
    steps(80);
    axi_reset_held_transfers();
    steps(80);
    drain();
    end_test();

    check_counters(1'b0);
  endtask

  // second review cases
  task automatic run_cases();
    wib_op ops[$];
    wib_op more[$];
    wib_op op;
    wib_op victim;
    longint cycle;
    credit_delay_min = 1;
    credit_delay_max = 3;

    begin_test("case 1 late park and its release on a one-entry chain");
    for (int round = 0; round < 3; round++) begin
      ops.delete();
      for (int lane = 0; lane < BANKS; lane++) begin
        ops.push_back(park(lane, 44, 44));
        ops.push_back(park(lane, 44, 44));
      end
      wait_accepted(ops);
      more.delete();
      for (int lane = 0; lane < BANKS; lane++) begin
        more.push_back(make(lane, MISSES + lane, MISSES + 8 + lane));
      end
      present_together(more, -1, -1, cycle);
      wait_emitted(more, 60);
      foreach (more[i]) begin
        expect_tag(more[i:i], MISSES + 8 + i);
      end
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        more.delete();
        more.push_back(make(2 * pair, 50 + 2 * pair, 50 + 2 * pair));
        more.push_back(make(2 * pair + 1, 51 + 2 * pair, 51 + 2 * pair));
        present_together(more, 50 + 2 * pair, 51 + 2 * pair, cycle);
        wait_emitted(more, 60);
        expect_tag(more[0:0], 50 + 2 * pair);
        expect_tag(more[1:1], 51 + 2 * pair);
      end
      steps(5);
      fill_now(44);
      wait_emitted(ops);
      expect_tag(ops, 44);
    end
    end_test();

    begin_test("case 2 fills meet parks from their first valid cycle");
    for (int lane = 0; lane < BANKS; lane++) begin
      wib_op old;
      old = park((lane + 3) % BANKS, 5, 5);
      wait_accepted('{old});
      wait_ready(lane);
      steps(3);
      fill_now(5);
      op = park(lane, 5, 5);
      step();
      step();
      if (op.accept_cycle != edge_count) begin
        fail($sformatf("%s not accepted in the cycle after the fill", op.describe()));
      end
      wait_emitted('{old});
      expect_tag('{old}, 5);
      steps(25);
      expect_waiting('{op});
      fill_now(5);
      wait_emitted('{op});
      expect_tag('{op}, 5);
    end
    for (int lane = 0; lane < BANKS; lane += 7) begin
      wib_op old;
      old = park((lane + 3) % BANKS, 5, 5);
      wait_accepted('{old});
      set_enable(1'b0);
      fill_now(5);
      op = park(lane, 5, 5);
      steps(5);
      set_enable(1'b1);
      wait_accepted('{op});
      wait_emitted('{old});
      steps(25);
      expect_waiting('{op});
      fill_now(5);
      wait_emitted('{op});
      expect_tag('{op}, 5);
    end
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int delay = 0; delay < 3; delay++) begin
        wait_ready(lane);
        steps(2);
        op = park(lane, 6, 6);
        if (delay == 0) begin
          request_fill(lane % 2, 6);
        end
        step();
        cycle = edge_count + 1;
        if (delay > 0) begin
          steps(delay - 1);
          request_fill(lane % 2, 6);
          step();
        end
        step();
        if (op.accept_cycle != cycle) begin
          fail($sformatf("%s not accepted in its first valid cycle", op.describe()));
        end
        wait_emitted('{op}, 60);
        expect_tag('{op}, 6);
      end
    end
    end_test();

    begin_test("case 3 flush while a park waits for ready");
    ops.delete();
    ops.push_back(park(0, 40, 40));
    ops.push_back(park(1, 41, 41));
    wait_accepted(ops);
    set_enable(1'b0);
    more.delete();
    begin
      int base;
      base = int'(traffic.rob_tail);
      for (int lane = 0; lane < BANKS; lane++) begin
        more.push_back((lane == 4) ? park(lane, 40, 41) : park(lane, 42, 42));
      end
      steps(3);
      request_flush(base + 3);
      step();
    end
    steps(3);
    set_enable(1'b1);
    wait_accepted(more);
    steps(10);
    fill_now(40);
    wait_emitted(ops[0:0]);
    expect_tag(ops[0:0], 40);
    fill_now(41);
    wait_emitted(ops[1:1]);
    expect_tag(ops[1:1], 41);
    fill_now(42);
    wait_emitted(more[0:3]);
    expect_tag(more[0:3], 42);
    steps(30);
    foreach (more[i]) begin
      if (i >= 4 && (!more[i].killed() || !more[i].dropped)) begin
        fail($sformatf("test set-up: %s should have been killed at its lane", more[i].describe()));
      end
    end

    // lane 3 held by a full bank
    ops.delete();
    begin
      int stuck;
      stuck = 0;
      for (int count = 0; count < 400 && stuck < 12; count++) begin
        if (model.presented[3] == null && lane_queue[3].size() == 0) begin
          ops.push_back(park(3, 45, 45));
        end
        step();
        if (park_valid[3] === 1'b1 && park_ready[3] !== 1'b1) begin
          stuck++;
        end else begin
          stuck = 0;
        end
      end
      if (stuck < 12) begin
        fail("lane 3 never stalled on a full bank");
      end
    end
    victim = model.presented[3];
    if (victim != null) begin
      request_flush(int'(victim.rob) - 1);
      step();
      steps(3);
      fill_now(45);
      wait_accepted('{victim}, 400);
      op = park(3, 46, 46);
      wait_accepted('{op});
      void'(ops.pop_back());
      wait_emitted(ops, 400);
      steps(5);
      fill_now(46);
      wait_emitted('{op});
      steps(20);
      if (!victim.dropped) begin
        fail($sformatf("test set-up: %s should have been killed at its lane", victim.describe()));
      end
      $display("CASE 3 bank 3 held %0d micro-ops before its ready fell", ops.size());
    end
    end_test();

    begin_test("case 4 flush of a full rob kills index 255 with flush_rob 511");
    ops.delete();
    ops.push_back(park_at_rob(0, 56, 56, 0));
    ops.push_back(park_at_rob(1, 57, 57, 1));
    ops.push_back(park_at_rob(2, 58, 58, 100));
    ops.push_back(park_at_rob(3, 59, 59, 254));
    ops.push_back(park_at_rob(4, 60, 60, 255));
    ops.push_back(park_at_rob(5, 61, 61, 250));
    wait_accepted(ops);
    wait_ready(6);
    wait_ready(7);
    steps(5);
    fill_now(61);
    ops.push_back(park_at_rob(6, 62, 62, 2));
    ops.push_back(park_at_rob(7, 63, 63, 3));
    step();
    request_flush(511);
    step();
    cycle = edge_count + 1;
    steps(5);
    fill_two(56, 57);
    fill_two(58, 59);
    fill_two(60, 62);
    fill_now(63);
    steps(40);
    foreach (ops[i]) begin
      if (!ops[i].killed()) begin
        fail($sformatf("test set-up: %s not killed by flush_rob 511", ops[i].describe()));
      end
    end
    more.delete();
    set_enable(1'b0);
    more.push_back(park_at_rob(0, 56, 56, 255));
    more.push_back(park_at_rob(1, 57, 57, 0));
    more.push_back(park_at_rob(2, 58, 58, 128));
    steps(3);
    request_flush(511);
    step();
    steps(3);
    set_enable(1'b1);
    wait_accepted(more);
    steps(5);
    fill_two(56, 57);
    fill_now(58);
    steps(30);
    more.delete();
    more.push_back(park_at_rob(0, 59, 59, 100));
    more.push_back(park_at_rob(1, 60, 60, 101));
    wait_accepted(more);
    steps(5);
    request_flush(100);
    step();
    steps(3);
    fill_two(59, 60);
    wait_emitted(more[0:0]);
    expect_tag(more[0:0], 59);
    steps(30);
    op = park_at_rob(2, 61, 61, 0);
    wait_accepted('{op});
    fill_now(61);
    wait_emitted('{op});
    end_test();

    begin_test("case 5 two releases a cycle keep four reinsertions a cycle");
    ops.delete();
    wait_idle();
    for (int miss = 0; miss < MISSES; miss++) begin
      ops.push_back(park((2 * miss) % BANKS, miss, miss));
      ops.push_back(park((2 * miss + 1) % BANKS, miss, miss));
    end
    wait_accepted(ops, 600);
    wait_idle();
    steps(10);
    for (int pair = 0; pair < MISSES / 2; pair++) begin
      fill_two(2 * pair, 2 * pair + 1);
    end
    wait_emitted(ops, 600);
    begin
      longint span;
      span = last_emit(ops) - first_emit(ops) + 1;
      if (span > 2 * MISSES / 4 + 2) begin
        fail($sformatf("%0d micro-ops took %0d cycles, more than %0d", 2 * MISSES, span, 2 * MISSES / 4 + 2));
      end
      end_test($sformatf("%0d micro-ops in %0d cycles, %0.2f a cycle", 2 * MISSES, span,
                         real'(2 * MISSES) / real'(span)));
    end
    begin_test("case 5 two releases a cycle whose groups share bank 7");
    begin
      longint fill_cycle [16];
      int worst;
      ops.delete();
      more.delete();
      wait_idle();
      for (int group = 0; group < 16; group++) begin
        ops.push_back(park(7, 60 + group, 60 + group));
        more.push_back(park(group % 7, 60 + group, 60 + group));
      end
      wait_accepted(ops);
      wait_accepted(more);
      wait_idle();
      steps(10);
      for (int pair = 0; pair < 8; pair++) begin
        fill_two(60 + 2 * pair, 61 + 2 * pair);
        fill_cycle[2 * pair] = edge_count + 1;
        fill_cycle[2 * pair + 1] = edge_count + 1;
      end
      wait_emitted(ops, 200);
      wait_emitted(more, 200);
      worst = 0;
      foreach (more[i]) begin
        expect_tag(more[i:i], 60 + i);
        expect_tag(ops[i:i], 60 + i);
        if (more[i].emitted && int'(more[i].emit_cycle - fill_cycle[i]) > worst) begin
          worst = int'(more[i].emit_cycle - fill_cycle[i]);
        end
      end
      if (worst > LATENCY_LIMIT + 2) begin
        fail($sformatf("a micro-op outside bank 7 came out %0d cycles after its fill, more than %0d", worst,
                       LATENCY_LIMIT + 2));
      end
      end_test($sformatf("worst %0d cycles from a fill outside bank 7", worst));
    end

    // the record of the lane 2 park waits in its queue behind two arrivals of parks decided one a step,
    // and the fill of the second closes that group while the record is there; twelve rounds take the
    // record through every queue entry on both fill ports
    begin_test("case 6 a fill before the first valid cycle meets no queued record");
    for (int round = 0; round < 2 * PARK_DEPTH; round++) begin
      wib_op old;
      int miss;
      int port;
      miss = 20 + round % 4;
      port = (round < PARK_DEPTH) ? 1 : 0;
      wait_idle();
      old = park(0, miss, miss);
      wait_accepted('{old});
      steps(5);
      ops.delete();
      more.delete();
      for (int lane = 0; lane < BANKS; lane++) begin
        if (lane != 2) begin
          ops.push_back(make(lane, 60 + 2 * lane, 61 + 2 * lane));
          more.push_back(make(lane, 76 + 2 * lane, 77 + 2 * lane));
        end
      end
      present_together(ops, -1, -1, cycle);
      present_together(more, (port == 0) ? miss : -1, (port == 1) ? miss : -1, cycle);
      op = park(2, miss, MISSES + 2);
      wait_accepted('{op});
      wait_emitted('{old});
      expect_tag('{old}, miss);
      steps(30);
      expect_waiting('{op});
      fill_now(miss);
      wait_emitted('{op});
      expect_tag('{op}, miss);
      for (int lane = 0; lane < BANKS; lane++) begin
        if (lane != 2) begin
          fill_two(60 + 2 * lane, 61 + 2 * lane);
          fill_two(76 + 2 * lane, 77 + 2 * lane);
        end
      end
      wait_emitted(ops);
      wait_emitted(more);
    end
    end_test();

    // after a merge the bank's write address rests on the newest micro-op of the merged chain, whose
    // killed bit must hold while the bank stays quiet; the flush spares the older chain of the slot
    begin_test("case 7 a flush kills the newest park of a merged chain in a quiet bank");
    for (int lane = 0; lane < BANKS; lane++) begin
      wib_op spared;
      wib_op newest;
      wib_op joining;
      wait_idle();
      spared = park(lane, 32, 32);
      wait_accepted('{spared});
      newest = park(lane, 31, 31);
      wait_accepted('{newest});
      steps(3);
      joining = park((lane + 1) % BANKS, 31, 32);
      wait_accepted('{joining});
      steps(8);
      request_flush(int'(newest.rob) - 1);
      step();
      steps(8);
      fill_two(31, 32);
      wait_emitted('{spared});
      expect_tag('{spared}, 32);
      wait_idle();
      if (newest.emitted || joining.emitted) begin
        fail($sformatf("%s or %s came out after the flush of rob %0d", newest.describe(), joining.describe(),
                       int'(newest.rob) - 1));
      end
    end
    end_test();

    // each flush waits until its parks are stored in the entry state, so the kill is taken there and not in
    // the park queue, and it kills at most 30 parks a lane to stay within the rob window. the first round
    // fills every bank with one chain from the low allocator and the second with nine groups, each starting
    // on an entry of the high allocator, so every entry holds a killed micro-op in one of them. live parks
    // then reuse the entries
    begin_test("case 8 parks flushed after their stores in every bank, then their entries reused");
    for (int round = 0; round < 2; round++) begin
      int groups;
      int length;
      groups = (round == 0) ? 1 : 9;
      length = (round == 0) ? 120 : 13;
      wait_idle();
      for (int group = 0; group < groups; group++) begin
        for (int start = 0; start < length; start += 30) begin
          ops.delete();
          for (int i = start; i < length && i < start + 30; i++) begin
            for (int lane = 0; lane < BANKS; lane++) begin
              ops.push_back(park(lane, 70 + group, 70 + group));
            end
          end
          wait_accepted(ops);
          steps(12);
          request_flush(int'(ops[0].rob) - 1);
          step();
          steps(3);
          foreach (ops[i]) begin
            if (!ops[i].killed()) begin
              fail($sformatf("test set-up: %s not killed by the flush", ops[i].describe()));
              break;
            end
          end
        end
      end
      for (int group = 0; group + 1 < groups; group += 2) begin
        fill_two(70 + group, 71 + group);
      end
      if (groups % 2 == 1) begin
        fill_now(69 + groups);
      end
      wait_idle();
      ops.delete();
      for (int i = 0; i < 30; i++) begin
        for (int lane = 0; lane < BANKS; lane++) begin
          ops.push_back(park(lane, 80, 80));
        end
      end
      wait_accepted(ops);
      steps(5);
      fill_now(80);
      wait_emitted(ops);
      expect_tag(ops, 80);
    end
    end_test();

    run_bank_limits();
    check_counters(1'b0);
  endtask


  // parks on one lane until its bank runs out of entries and ready stays low
  task automatic fill_bank(int lane, int miss, bit distinct, int rob_base, int old_index, output wib_op ops[$],
                           output wib_op victim);
    int stuck;
    ops.delete();
    victim = null;
    stuck = 0;
    for (int count = 0; count < 600 && stuck < 12; count++) begin
      if (model.presented[lane] == null && lane_queue[lane].size() == 0) begin
        int id;
        id = distinct ? miss + ops.size() : miss;
        if (rob_base >= 0) begin
          ops.push_back(park_at_rob(lane, id, id, (ops.size() == old_index) ? rob_base - 2 : rob_base + ops.size()));
        end else begin
          ops.push_back(park(lane, id, id));
        end
      end
      step();
      if (park_valid[lane] === 1'b1 && park_ready[lane] !== 1'b1) begin
        stuck++;
      end else begin
        stuck = 0;
      end
    end
    if (stuck < 12) begin
      fail($sformatf("lane %0d never stalled on a full bank", lane));
    end
    if (ops.size() > 0 && !ops[ops.size() - 1].accepted) begin
      victim = ops.pop_back();
    end
  endtask

  // banks at their entry limit, and merges onto a group of an upper slot segment
  task automatic run_bank_limits();
    wib_op ops[$];
    wib_op more[$];
    wib_op victim;
    wib_op op;
    int count;
    int middle;

    // entry i of the chain's bank holds micro-op i, and the flush spares micro-ops up to the middle
    for (int bank = 0; bank < 2; bank++) begin
      int rob_base;
      int old_index;
      int occupied;
      rob_base = (bank == 0) ? 16 : 18;
      old_index = (bank == 0) ? 103 : -1;
      middle = (bank == 0) ? 84 : 100;
      begin_test($sformatf("bank %0d filled by one chain and flushed in the middle", bank));
      wait_idle();
      steps(10);
      // one group ahead of the chain moves its entries off the allocators' first picks
      more.delete();
      more.push_back(park_at_rob(bank, 49, 49, rob_base - 1));
      wait_accepted(more);
      fill_bank(bank, 50, 1'b0, rob_base, old_index, ops, victim);
      count = ops.size();
      steps(10);
      expect_read(12'h100 + 12'(4 * bank), 32'(count + 3));
      if (count <= 110 || victim == null) begin
        fail($sformatf("bank %0d took only %0d parks before its ready fell", bank, count));
      end else begin
        request_flush(rob_base + middle);
        step();
        steps(3);
        fill_two(50, 49);
        wait_accepted('{victim}, 400);
        wait_emitted(ops[0:middle], 400);
        wait_emitted(more, 400);
        expect_tag(ops[0:middle], 50);
        expect_tag(more, 49);
        if (old_index >= 0) begin
          wait_emitted(ops[old_index:old_index], 400);
          expect_tag(ops[old_index:old_index], 50);
        end
        steps(30);
        if (!victim.dropped) begin
          fail($sformatf("test set-up: %s should have been killed at its lane", victim.describe()));
        end
      end
      // the walker frees the killed entries without sending them
      wait_idle();
      steps(count);
      expect_read(12'h100 + 12'(4 * bank), 32'h0);
      end_test($sformatf("%0d micro-ops in one chain", count));
    end

    begin_test("bank 0 filled by one-micro-op groups, its top entries reused");
    steps(10);
    fill_bank(0, 0, 1'b1, -1, -1, ops, victim);
    count = ops.size();
    steps(10);
    expect_read(12'h100, 32'(2 * count));
    if (count < 40 || victim == null) begin
      fail($sformatf("bank 0 took only %0d one-micro-op groups before its ready fell", count));
    end else begin
      more.delete();
      fill_now(1);
      wait_emitted(ops[1:1]);
      wait_accepted('{victim}, 100);
      fill_now(2);
      wait_emitted(ops[2:2]);
      op = park(0, count + 1, count + 1);
      wait_accepted('{op}, 100);
      more.push_back(victim);
      more.push_back(op);
      for (int i = 0; i < count; i++) begin
        if (i != 1 && i != 2) begin
          more.push_back(ops[i]);
        end
      end
      steps(5);
      for (int i = 0; i + 1 < more.size(); i += 2) begin
        fill_two(int'(more[i].miss0), int'(more[i + 1].miss0));
      end
      if (more.size() % 2 == 1) begin
        fill_now(int'(more[more.size() - 1].miss0));
      end
      wait_emitted(more, 400);
      foreach (more[i]) begin
        expect_tag(more[i:i], int'(more[i].miss0));
      end
    end
    wait_idle();
    expect_read(12'h100, 32'h0);
    end_test($sformatf("%0d groups", count));

    // a full bank has no free entry in either allocator, so the entries of each released group all pass
    // through the low allocator, and releasing every group once in turn sends each entry through it
    begin_test("bank 0 kept full while each group is released and parked again");
    steps(10);
    fill_bank(0, 0, 1'b1, -1, -1, ops, victim);
    count = ops.size();
    more.delete();
    if (count < 60 || victim == null) begin
      fail($sformatf("bank 0 took only %0d one-micro-op groups before its ready fell", count));
    end else begin
      for (int i = 0; i < count; i++) begin
        fill_now(int'(ops[i].miss0));
        wait_emitted(ops[i:i]);
        expect_tag(ops[i:i], int'(ops[i].miss0));
        if (victim != null) begin
          op = victim;
          victim = null;
        end else begin
          op = park(0, int'(ops[i].miss0), int'(ops[i].miss0));
        end
        wait_accepted('{op}, 100);
        more.push_back(op);
      end
      steps(5);
      foreach (more[i]) begin
        fill_now(int'(more[i].miss0));
      end
      wait_emitted(more, 400);
      foreach (more[i]) begin
        expect_tag(more[i:i], int'(more[i].miss0));
      end
    end
    wait_idle();
    expect_read(12'h100, 32'h0);
    end_test($sformatf("%0d groups released in turn", count));

    // 62 groups and one more park leave two entries, one in each allocator. the released group returns its
    // entries a cycle apart, the first to the low allocator and the last to the high one, so the next two
    // parks into new groups, decided in consecutive cycles, find two entries each. a further park then
    // joins the second of them and must not overwrite it
    begin_test("bank 0 hands its last free entry to the high allocator");
    wait_idle();
    steps(10);
    ops.delete();
    for (int group = 0; group < 62; group++) begin
      ops.push_back(park(0, group, group));
    end
    wait_accepted(ops, 400);
    ops.push_back(park(0, 62, 62));
    wait_accepted(ops[62:62]);
    steps(10);
    fill_now(0);
    wait_emitted(ops[0:0]);
    expect_tag(ops[0:0], 0);
    steps(10);
    more.delete();
    more.push_back(park(0, 63, 63));
    more.push_back(park(0, 64, 64));
    wait_accepted(more);
    if (more[1].accept_cycle != more[0].accept_cycle + 1) begin
      fail($sformatf("test set-up: %s not accepted in the cycle after %s", more[1].describe(), more[0].describe()));
    end
    fill_now(1);
    wait_emitted(ops[1:1]);
    expect_tag(ops[1:1], 1);
    more.push_back(park(0, 64, 64));
    wait_accepted(more[2:2]);
    void'(ops.pop_front());
    void'(ops.pop_front());
    ops = {ops, more};
    steps(5);
    for (int miss = 2; miss < 64; miss += 2) begin
      fill_two(miss, miss + 1);
    end
    fill_now(64);
    wait_emitted(ops, 400);
    foreach (ops[i]) begin
      expect_tag(ops[i:i], int'(ops[i].miss0));
    end
    wait_idle();
    expect_read(12'h100, 32'h0);
    end_test();

    begin_test("merges in bank 0 onto a group of the sixth slot segment");
    for (int variant = 0; variant < 16; variant++) begin
      wib_op first[$];
      longint cycle;
      wait_idle();
      first.delete();
      for (int lane = 0; lane < 6; lane++) begin
        first.push_back(make(lane, 10 + lane, 10 + lane));
      end
      present_together(first, -1, -1, cycle);
      ops.delete();
      for (int i = 0; i <= (variant / 2) % 4; i++) begin
        ops.push_back(park(0, 15, 15));
      end
      ops.push_back(park(0, 10, 10));
      wait_accepted(ops);
      op = park(0, 10, 15);
      wait_accepted('{op});
      steps(5);
      fill_two(10, 11);
      fill_two(12, 13);
      fill_two(14, 15);
      wait_emitted(first, 100);
      wait_emitted(ops, 100);
      wait_emitted('{op}, 100);
      expect_tag('{first[0], first[5], op}, 15);
      expect_tag(ops, 15);
      for (int lane = 1; lane < 5; lane++) begin
        expect_tag(first[lane:lane], 10 + lane);
      end
    end
    end_test();

    // after a core reset the allocators take entries from the two ends of the free vector. a group of four
    // and a chain of 120 then take 126 entries, the chain's parks emptying the free vector and the low
    // allocator, so the last park opens a new group on the high allocator's two entries, 125 and 124. the
    // group of four then returns its five entries one at a time into empty allocators, and a new group, a
    // park joining it and a park joining the last group are written over them, so an entry handed out
    // twice shows as a lost or repeated micro-op
    begin_test("bank 0 full on the high allocator's last two entries, then refilled from one released group");
    wait_idle();
    step();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    steps(4);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    wait_all_ready(100);
    steps(10);
    ops.delete();
    for (int i = 0; i < 4; i++) begin
      ops.push_back(park(0, 71, 71));
    end
    more.delete();
    for (int i = 0; i < 120; i++) begin
      more.push_back(park(0, 72, 72));
    end
    more.push_back(park(0, 73, 73));
    wait_accepted(ops);
    wait_accepted(more, 600);
    steps(10);
    expect_read(12'h100, 32'd128);
    fill_now(71);
    wait_emitted(ops);
    expect_tag(ops, 71);
    steps(10);
    ops.delete();
    ops.push_back(park(0, 74, 74));
    ops.push_back(park(0, 74, 74));
    ops.push_back(park(0, 73, 73));
    wait_accepted(ops, 100);
    steps(10);
    expect_read(12'h100, 32'd127);
    fill_two(72, 73);
    fill_now(74);
    more = {more, ops};
    wait_emitted(more, 600);
    foreach (more[i]) begin
      expect_tag(more[i:i], int'(more[i].miss0));
    end
    wait_idle();
    expect_read(12'h100, 32'h0);
    end_test();
  endtask

  // every lane offers a park on two new misses each cycle, and their fills follow two a cycle. each such
  // park takes a step of its own, so the fills queue behind the parks still in decision
  task automatic run_backlog();
    wib_op ops[$];
    begin_test("backlog parks on two misses on every lane, then two fills every cycle");
    wait_idle();
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < BANKS; lane++) begin
        ops.push_back(park(lane, (BANKS * round + lane) % 48, 48 + (BANKS * round + lane) % 48));
      end
    end
    wait_accepted(ops, 400);
    for (int miss = 0; miss < 48; miss++) begin
      fill_two(miss, 48 + miss);
    end
    wait_emitted(ops, 600);
    foreach (ops[i]) begin
      expect_tag(ops[i:i], int'(ops[i].miss1));
    end
    end_test();
    drain(400);
  endtask

  // one cycle of eight parks that each merge two waiting groups, then two fills a cycle of IDs that no park
  // waits on, each ID filled again 20 cycles later. one merge is decided for each arrival and the other pairs
  // wait a step each, so the fills queue behind them although no further park is accepted
  task automatic run_merge_burst();
    wib_op firsts[$];
    wib_op pairs[$];
    longint cycle;
    begin_test("merge burst eight parks that each need a merge, then two fills every cycle");
    wait_idle();
    for (int lane = 0; lane < BANKS; lane++) begin
      firsts.push_back(park(lane, 10 + 2 * lane, 10 + 2 * lane));
      firsts.push_back(park(lane, 11 + 2 * lane, 11 + 2 * lane));
    end
    wait_accepted(firsts, 400);
    steps(8);
    for (int lane = 0; lane < BANKS; lane++) begin
      pairs.push_back(make(lane, 10 + 2 * lane, 11 + 2 * lane));
    end
    present_together(pairs, -1, -1, cycle);
    for (int count = 0; count < 70; count++) begin
      fill_two(56 + (2 * count) % 40, 57 + (2 * count) % 40);
    end
    for (int lane = 0; lane < BANKS; lane++) begin
      fill_two(10 + 2 * lane, 11 + 2 * lane);
    end
    wait_emitted(firsts, 600);
    wait_emitted(pairs, 600);
    for (int lane = 0; lane < BANKS; lane++) begin
      expect_tag(firsts[2 * lane:2 * lane + 1], 11 + 2 * lane);
      expect_tag(pairs[lane:lane], 11 + 2 * lane);
    end
    end_test();
    drain(400);
  endtask

  // the ports give no credit, so the staging buffers and walk credits of banks 0 to 3 run out and their
  // completed groups keep their slots until every slot is held. then parks that need a slot and late parks
  // behind a full late queue meet fills of other IDs two a cycle, and the credit comes back at the end.
  // only four banks are run dry, so that the 192 micro-ops left inside fit the ROB window of 256
  task automatic run_no_credit();
    wib_op ops[$];
    wib_op batch[$];
    wib_op last[$];
    longint start_total;
    longint stalled;
    longint fills_from;
    begin_test({"BF-4 ports without credit, all slots held, then parks needing slots and late parks with the late ",
                "queue full, fills two a cycle"});
    wait_idle();
    start_total = rein_total;
    for (int port = 0; port < PORTS; port++) begin
      credit_hold[port] = 1'b1;
    end

    // the ports spend their credits
    batch.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int count = 0; count < 8; count++) begin
        batch.push_back(park(lane, 8 * lane + count, 8 * lane + count));
      end
    end
    wait_accepted(batch);
    for (int miss = 0; miss < 32; miss += 2) begin
      fill_two(miss, miss + 1);
    end
    wait_emitted(batch);
    ops = batch;

    // six groups fill each staging buffer and sixteen more spend the walk credits
    batch.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int count = 0; count < 22; count++) begin
        batch.push_back(park(lane, 22 * lane + count, 22 * lane + count));
      end
    end
    wait_accepted(batch, 400);
    for (int miss = 0; miss < 88; miss += 2) begin
      fill_two(miss, miss + 1);
    end
    steps(40);
    ops = {ops, batch};

    // sixteen late parks fill the late queue, each with a slot
    batch.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int count = 0; count < 4; count++) begin
        batch.push_back(park(lane, MISSES + 4 * lane + count, MISSES + 4 * lane + count));
      end
    end
    wait_accepted(batch);
    ops = {ops, batch};

    // 72 completed groups and 8 waiting groups hold the other 80 slots
    batch.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int count = 0; count < 18; count++) begin
        batch.push_back(park(lane, 18 * lane + count, 18 * lane + count));
      end
      batch.push_back(park(lane, 72 + 2 * lane, 72 + 2 * lane));
      batch.push_back(park(lane, 73 + 2 * lane, 73 + 2 * lane));
    end
    wait_accepted(batch, 400);
    for (int miss = 0; miss < 72; miss += 2) begin
      fill_two(miss, miss + 1);
    end
    steps(40);
    ops = {ops, batch};

    // parks on the reused IDs 0 to 3 on lanes 0 to 3, and late parks on lanes 4 to 7, filled while ready is low
    set_enable(1'b0);
    last.delete();
    for (int lane = 0; lane < BANKS; lane++) begin
      last.push_back(park(lane, (lane < 4) ? lane : 84 + lane, (lane < 4) ? lane : 84 + lane));
    end
    steps(2);
    fill_two(88, 89);
    fill_two(90, 91);
    set_enable(1'b1);
    wait_accepted(last);
    foreach (last[i]) begin
      if (last[i].accept_cycle != last[0].accept_cycle) begin
        fail($sformatf("test set-up: %s accepted in cycle %0d, lane 0 in cycle %0d", last[i].describe(),
                       last[i].accept_cycle, last[0].accept_cycle));
      end
      if ((i >= 4) != last[i].late) begin
        fail($sformatf("test set-up: %s is %sa late park", last[i].describe(), last[i].late ? "" : "not "));
      end
    end
    ops = {ops, last};

    // fills of IDs that no park waits on
    fills_from = edge_count + 1;
    for (int count = 0; count < 300; count++) begin
      fill_two(8 + (2 * count) % 64, 9 + (2 * count) % 64);
    end
    stalled = rein_total - start_total;
    if (stalled != PORTS * PORT_CREDITS) begin
      fail($sformatf("test set-up: %0d micro-ops reinserted without credit, expected %0d", stalled,
                     PORTS * PORT_CREDITS));
    end

    // credit again, then the waiting groups and the reused IDs fill
    for (int port = 0; port < PORTS; port++) begin
      credit_hold[port] = 1'b0;
    end
    for (int miss = 72; miss < 80; miss += 2) begin
      fill_two(miss, miss + 1);
    end
    fill_two(0, 1);
    fill_two(2, 3);
    wait_emitted(ops, 1500);
    foreach (ops[i]) begin
      expect_tag(ops[i:i], int'(ops[i].miss1));
    end
    end_test({$sformatf("%0d micro-ops, %0d reinserted while the ports held no credit, ", ops.size(), stalled),
              $sformatf("last parks accepted in cycle %0d, other fills in cycles %0d to %0d", last[0].accept_cycle,
                        fills_from, fills_from + 299)});
    drain(400);
  endtask

  // ordering rules inside one cycle
  task automatic run_ordering();
    wib_op a;
    wib_op b;
    wib_op c;
    wib_op d;
    wib_op p;
    wib_op q;
    wib_op x;
    wib_op y;
    longint cycle;
    int rounds;
    credit_delay_min = 1;
    credit_delay_max = 2;

    begin_test("order: one merge a cycle, the waiting lane meets the fill");
    a = park(6, 10, 10);
    b = park(6, 11, 11);
    c = park(7, 12, 12);
    d = park(7, 13, 13);
    wait_accepted('{a, b, c, d});
    steps(5);
    x = make(0, 10, 11);
    y = make(1, 12, 13);
    present_together('{x, y}, 12, -1, cycle);
    wait_emitted('{c});
    expect_tag('{c}, 12);
    steps(10);
    expect_waiting('{a, b, d, x, y});
    fill_now(13);
    wait_emitted('{d, y});
    expect_tag('{d, y}, 13);
    fill_two(10, 11);
    wait_emitted('{a, b, x});
    expect_tag('{a, b, x}, 11);
    end_test();

    begin_test("order: a later lane sees an earlier lane's new slot");
    a = park(5, 34, 34);
    b = park(6, 35, 35);
    c = park(7, 33, 33);
    wait_accepted('{a, b, c});
    steps(5);
    p = make(0, 32, 32);
    q = make(1, 33, 32);
    x = make(2, 34, 35);
    present_together('{p, q, x}, 34, -1, cycle);
    wait_emitted('{a});
    expect_tag('{a}, 34);
    steps(10);
    expect_waiting('{b, c, p, q, x});
    fill_now(35);
    wait_emitted('{b, x});
    expect_tag('{b, x}, 35);
    fill_two(32, 33);
    wait_emitted('{c, p, q});
    expect_tag('{c, p, q}, 33);
    end_test();

    begin_test("order: a merge and later lanes' parks on its misses in one cycle");
    for (int variant = 0; variant < 3; variant++) begin
      a = park(3, 36, 36);
      b = park(4, 37, 37);
      wait_accepted('{a, b});
      steps(5);
      x = make(1, 36, 37);
      y = make(6, variant == 1 ? 37 : 36, variant == 1 ? 37 : 36);
      if (variant < 2) begin
        present_together('{x, y}, -1, -1, cycle);
      end else begin
        present_together('{x}, -1, -1, cycle);
        y = park(6, 36, 36);
        wait_accepted('{y});
      end
      steps(5);
      fill_now(36);
      steps(20);
      expect_waiting('{a, b, x, y});
      fill_now(37);
      wait_emitted('{a, b, x, y});
      expect_tag('{a, b, x, y}, 37);
    end
    end_test();

    begin_test("order: fill0 before fill1");
    p = park(0, 14, 15);
    q = park(1, 16, 17);
    wait_accepted('{p, q});
    steps(5);
    fill_two(14, 15);
    fill_two(17, 16);
    wait_emitted('{p, q});
    expect_tag('{p}, 15);
    expect_tag('{q}, 16);
    end_test();

    begin_test("order: two fills of one id in one cycle");
    p = park(2, 18, 18);
    wait_accepted('{p});
    steps(3);
    fill_two(18, 18);
    q = park(2, 18, 18);
    wait_accepted('{q});
    wait_emitted('{p});
    expect_tag('{p}, 18);
    steps(20);
    expect_waiting('{q});
    fill_now(18);
    wait_emitted('{q});
    expect_tag('{q}, 18);
    end_test();

    begin_test("order: fills of ids outside the table or not waiting are ignored");
    p = park(3, 19, 19);
    wait_accepted('{p});
    steps(3);
    fill_two(MISSES + 10, 20);
    fill_now(127);
    steps(20);
    expect_waiting('{p});
    fill_now(19);
    wait_emitted('{p});
    expect_tag('{p}, 19);
    end_test();

    begin_test("order: park before fill in one cycle, fill before acceptance at the lane");
    a = park(4, 21, 21);
    b = park(5, 22, 22);
    wait_accepted('{a, b});
    steps(3);
    p = make(6, 21, 22);
    present_together('{p}, 21, -1, cycle);
    steps(10);
    expect_waiting('{a, b, p});
    fill_now(22);
    wait_emitted('{a, b, p});
    expect_tag('{a, b, p}, 22);
    c = park(4, 23, 23);
    d = park(5, 24, 24);
    wait_accepted('{c, d});
    steps(3);
    set_enable(1'b0);
    q = park(6, 23, 24);
    steps(3);
    fill_now(23);
    wait_emitted('{c});
    expect_tag('{c}, 23);
    set_enable(1'b1);
    wait_accepted('{q});
    steps(10);
    expect_waiting('{d, q});
    fill_now(24);
    wait_emitted('{d, q});
    expect_tag('{d, q}, 24);
    end_test();

    begin_test("order: a fill before the first valid cycle belongs to the old miss");
    a = park(0, 25, 25);
    wait_accepted('{a});
    steps(3);
    set_enable(1'b0);
    request_fill(0, 25);
    step();
    p = park(1, 25, 25);
    step();
    q = park(2, 26, 26);
    request_fill(1, 26);
    step();
    wait_emitted('{a});
    expect_tag('{a}, 25);
    steps(3);
    set_enable(1'b1);
    wait_accepted('{p, q});
    wait_emitted('{q}, 40);
    expect_tag('{q}, 26);
    steps(20);
    expect_waiting('{p});
    fill_now(25);
    wait_emitted('{p});
    expect_tag('{p}, 25);
    end_test();

    begin_test("order: miss ids outside the table count as filled");
    a = park(0, 27, MISSES + 5);
    b = park(1, MISSES + 6, 28);
    c = park(2, MISSES + 7, MISSES + 9);
    d = park(3, 127, MISSES);
    wait_accepted('{a, b, c, d});
    wait_emitted('{c, d}, 40);
    expect_tag('{c}, MISSES + 9);
    expect_tag('{d}, MISSES);
    steps(10);
    expect_waiting('{a, b});
    fill_two(27, 28);
    wait_emitted('{a, b});
    expect_tag('{a}, 27);
    expect_tag('{b}, 28);
    end_test();

    // the fills of an arrival are decided in the cycle after its last step, which may be the step of the next
    // arrival's merge onto their own group; the group then loses two counts and gains the other in one cycle
    begin_test("order: a merge onto a group whose two other misses fill in the arrival before");
    rounds = 0;
    for (int gap = 0; gap < 4; gap++) begin
      for (int with_park = 0; with_park < 2; with_park++) begin
        wib_op early[$];
        a = park(1, 40, 41);
        b = park(1, 41, 42);
        c = park(2, 43, 43);
        wait_accepted('{a, b, c});
        wait_idle();
        early.delete();
        if (with_park == 1) begin
          p = make(3, 44, 44);
          early.push_back(p);
        end
        x = make(0, 43, 42);
        present_after_fills(early, 40, 41, gap, '{x});
        steps(10);
        expect_waiting('{a, b, c, x});
        fill_now(43);
        steps(20);
        expect_waiting('{a, b, c, x});
        fill_now(42);
        wait_emitted('{a, b, c, x}, 60);
        expect_tag('{a, b, c, x}, 42);
        if (with_park == 1) begin
          fill_now(44);
          wait_emitted('{p}, 60);
          expect_tag('{p}, 44);
        end
        rounds++;
      end
    end
    end_test($sformatf("%0d rounds, the merging park 0 to 3 cycles after the fills", rounds));

    drain();
    check_counters(1'b0);
  endtask

  // parks presented in one cycle, each fill in the cycle at its offset from it
  task automatic present_timed(wib_op list[$], int fill0, int offset0, int fill1, int offset1, output longint cycle);
    for (int waited = 0; waited < 200; waited++) begin
      bit ready;
      ready = 1'b1;
      foreach (list[i]) begin
        if (park_ready[list[i].lane] !== 1'b1 || model.presented[list[i].lane] != null ||
            lane_queue[list[i].lane].size() > 0) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        break;
      end
      step();
    end
    foreach (list[i]) begin
      lane_queue[list[i].lane].push_back(list[i]);
    end
    cycle = -1;
    for (int offset = 0; offset < 4; offset++) begin
      if (fill0 >= 0 && offset0 == offset) begin
        request_fill(0, fill0);
      end
      if (fill1 >= 0 && offset1 == offset) begin
        request_fill(1, fill1);
      end
      step();
      if (offset == 0) begin
        cycle = edge_count + 1;
      end
    end
    foreach (list[i]) begin
      if (list[i].accept_cycle != cycle) begin
        fail($sformatf("%s was not accepted in cycle %0d as the test needs", list[i].describe(), cycle));
      end
    end
  endtask

  // an arrival of parks with two fills, then parks of a later arrival the given number of cycles after it
  task automatic present_after_fills(wib_op early[$], int fill0, int fill1, int gap, wib_op late[$]);
    longint first_cycle;
    longint late_cycle;
    for (int waited = 0; waited < 200; waited++) begin
      bit ready;
      ready = 1'b1;
      foreach (early[i]) begin
        if (park_ready[early[i].lane] !== 1'b1 || model.presented[early[i].lane] != null ||
            lane_queue[early[i].lane].size() > 0) begin
          ready = 1'b0;
        end
      end
      foreach (late[i]) begin
        if (park_ready[late[i].lane] !== 1'b1 || model.presented[late[i].lane] != null ||
            lane_queue[late[i].lane].size() > 0) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        break;
      end
      step();
    end
    foreach (early[i]) begin
      lane_queue[early[i].lane].push_back(early[i]);
    end
    request_fill(0, fill0);
    request_fill(1, fill1);
    late_cycle = -1;
    for (int offset = 0; offset <= gap; offset++) begin
      if (offset == gap) begin
        foreach (late[i]) begin
          lane_queue[late[i].lane].push_back(late[i]);
        end
      end
      step();
      if (offset == 0) begin
        first_cycle = edge_count + 1;
      end
      if (offset == gap) begin
        late_cycle = edge_count + 1;
      end
    end
    step();
    foreach (early[i]) begin
      if (early[i].accept_cycle != first_cycle) begin
        fail($sformatf("%s was not accepted in cycle %0d as the test needs", early[i].describe(), first_cycle));
      end
    end
    foreach (late[i]) begin
      if (late[i].accept_cycle != late_cycle) begin
        fail($sformatf("%s was not accepted in cycle %0d as the test needs", late[i].describe(), late_cycle));
      end
    end
  endtask

  function automatic void expect_before(wib_op first, wib_op second);
    if (first.emitted && second.emitted && first.emit_cycle >= second.emit_cycle) begin
      fail($sformatf("%s came out at cycle %0d, not before %s at cycle %0d", first.describe(), first.emit_cycle,
                     second.describe(), second.emit_cycle));
    end
  endfunction

  // counterexamples of the protocol models
  task automatic run_models();
    wib_op p1;
    wib_op p2;
    wib_op p3;
    wib_op ops[$];
    wib_op chain[$];
    longint cycle;
    int rounds;
    credit_delay_min = 1;
    credit_delay_max = 2;

    // fill ids and their offsets from the park's acceptance, and the expected releasing id
    begin_test("models A merged groups stay merged when the merging park turns late");
    begin
      int first [5];
      int offset_first [5];
      int second [5];
      int offset_second [5];
      int tag [5];
      first = '{5, 5, 5, 9, -1};
      offset_first = '{0, 0, 1, 0, 0};
      second = '{9, 9, 9, 5, -1};
      offset_second = '{0, 1, 0, 0, 0};
      tag = '{9, 9, 5, 5, 9};
      rounds = 0;
      for (int variant = 0; variant < 5; variant++) begin
        p1 = park(1, 9, 9);
        p2 = park(1, 5, 5);
        wait_accepted('{p1, p2});
        wait_idle();
        p3 = make(0, 9, 5);
        if (variant < 4) begin
          present_timed('{p3}, first[variant], offset_first[variant], second[variant], offset_second[variant], cycle);
          wait_emitted('{p1, p2, p3}, 80);
          expect_tag('{p1, p2, p3}, tag[variant]);
        end else begin
          // both misses fill while the park waits for ready, so nothing merges
          set_enable(1'b0);
          lane_queue[0].push_back(p3);
          steps(2);
          fill_two(5, 9);
          steps(2);
          set_enable(1'b1);
          wait_accepted('{p3});
          wait_emitted('{p1, p2, p3}, 80);
          expect_tag('{p1, p3}, 9);
          expect_tag('{p2}, 5);
        end
        rounds++;
      end
    end
    end_test($sformatf("%0d rounds, merge and both fills in one cycle and around it", rounds));

    begin_test("models B a merge splice never meets the walker");
    rounds = 0;
    for (int variant = 0; variant < 4; variant++) begin
      chain.delete();
      p1 = park(1, 0, 0);
      p2 = park(1, 1, 1);
      wait_accepted('{p1, p2});
      if (variant >= 2) begin
        for (int count = 0; count < 12; count++) begin
          chain.push_back(park(1, 7, 7));
        end
        wait_accepted(chain);
      end
      wait_idle();
      p3 = make(1, 0, 1);
      if (variant >= 2) begin
        // bank 1 walks a long chain while the splice is made
        request_fill(1, 7);
        step();
      end
      if (variant % 2 == 0) begin
        present_timed('{p3}, 0, 0, 1, 0, cycle);
      end else begin
        present_timed('{p3}, 1, 0, 0, 0, cycle);
      end
      wait_emitted('{p1, p2, p3}, 80);
      wait_emitted(chain, 80);
      expect_tag('{p1, p2, p3}, (variant % 2 == 0) ? 1 : 0);
      expect_before(p2, p1);
      rounds++;
    end
    end_test($sformatf("%0d rounds, P2 before P1 from bank 1", rounds));

    begin_test("models C late park into an empty slot with the walker idle");
    rounds = 0;
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int order = 0; order < 2; order++) begin
        int late_lane;
        int first_lane;
        int miss;
        late_lane = (order == 0) ? lane : (lane + 1) % BANKS;
        first_lane = (order == 0) ? (lane + 1) % BANKS : lane;
        miss = 60 + lane;
        wait_idle();
        p1 = make(late_lane, MISSES + lane, MISSES + 8 + lane);
        p2 = make(first_lane, miss, miss);
        present_timed('{p1, p2}, (lane % 2 == 0) ? miss : -1, 0, (lane % 2 == 1) ? miss : -1, 0, cycle);
        wait_emitted('{p1, p2}, 60);
        expect_tag('{p1}, MISSES + 8 + lane);
        expect_tag('{p2}, miss);
        rounds++;
      end

      // two first parks completed by two fills in their own cycle
      wait_idle();
      p1 = make(lane, 70 + lane, 70 + lane);
      p2 = make((lane + 3) % BANKS, 80 + lane, 80 + lane);
      present_timed('{p1, p2}, 70 + lane, 0, 80 + lane, 0, cycle);
      wait_emitted('{p1, p2}, 60);
      expect_tag('{p1}, 70 + lane);
      expect_tag('{p2}, 80 + lane);
      rounds++;

      // a late park and a first park of one bank in consecutive cycles
      wait_idle();
      wait_ready(lane);
      p1 = park(lane, MISSES + lane, MISSES + lane);
      p2 = park(lane, 90, 90);
      step();
      cycle = edge_count + 1;
      request_fill(lane % 2, 90);
      steps(3);
      if (p1.accept_cycle != cycle || p2.accept_cycle != cycle + 1) begin
        fail($sformatf("%s and %s not accepted in cycles %0d and %0d as the test needs", p1.describe(),
                       p2.describe(), cycle, cycle + 1));
      end
      wait_emitted('{p1, p2}, 60);
      expect_tag('{p1}, MISSES + lane);
      expect_tag('{p2}, 90);
      rounds++;
    end
    end_test($sformatf("%0d rounds", rounds));

    drain();
    check_counters(1'b0);
  endtask

  // a late park needs a ready slot, and every slot holds a waiting group whose fills arrive behind it
  task automatic run_hazards();
    wib_op ops[$];
    wib_op filled[$];
    wib_op late_op;
    wib_op last_op;
    wib_op join_op;
    wib_op own_op;
    wib_op behind_op;
    wib_op new_op;
    longint cycle;
    longint worst;
    int rounds;
    begin_test("hazards late park while every slot holds a waiting group");
    wait_idle();
    for (int miss = 0; miss < MISSES; miss++) begin
      ops.push_back(park(miss % BANKS, miss, miss));
    end
    wait_accepted(ops, 600);
    wait_idle();
    late_op = park(0, MISSES, MISSES);
    wait_accepted('{late_op});
    steps(4);
    cycle = edge_count;
    for (int pair = 0; pair < 4; pair++) begin
      fill_two(2 * pair, 2 * pair + 1);
      filled.push_back(ops[2 * pair]);
      filled.push_back(ops[2 * pair + 1]);
    end
    filled.push_back(late_op);
    wait_emitted(filled, 200);
    expect_tag('{late_op}, MISSES);

    // the bench's traffic does not know these misses, so the drain would not fill them
    for (int pair = 4; pair < MISSES / 2; pair++) begin
      fill_two(2 * pair, 2 * pair + 1);
    end
    wait_emitted(ops, 400);
    end_test($sformatf("late park accepted by cycle %0d, eight fills from cycle %0d", late_op.accept_cycle, cycle));

    // the review's case: lane 0 takes the last slot beside the late park on lane 1, lanes 2 and 3 join
    // waiting groups, one of them filled in its own cycle, and a later park waits behind the late park
    begin_test("hazards late park beside the park that takes the last slot");
    wait_idle();
    ops.delete();
    for (int miss = 0; miss < MISSES - 1; miss++) begin
      ops.push_back(park(miss % BANKS, miss, miss));
    end
    wait_accepted(ops, 600);
    wait_idle();
    last_op = make(0, MISSES - 1, MISSES - 1);
    late_op = make(1, MISSES, MISSES + 1);
    join_op = make(2, 5, 5);
    own_op = make(3, 6, 6);
    present_timed('{last_op, late_op, join_op, own_op}, 6, 0, -1, 0, cycle);
    behind_op = park(1, 7, 7);
    wait_accepted('{behind_op});
    wait_emitted('{own_op, ops[6], late_op}, 100);
    expect_tag('{own_op, ops[6]}, 6);
    expect_tag('{late_op}, MISSES + 1);
    fill_two(5, 7);
    wait_emitted('{join_op, ops[5], behind_op, ops[7]}, 100);
    expect_tag('{join_op, ops[5]}, 5);
    expect_tag('{behind_op, ops[7]}, 7);
    for (int miss = 0; miss < MISSES; miss++) begin
      if (miss < 5 || miss > 7) begin
        fill_now(miss);
      end
    end
    ops.push_back(last_op);
    wait_emitted(ops, 400);
    end_test($sformatf("four parks accepted in cycle %0d", cycle));

    // the park on miss 9 just after its fill holds its group until a slot returns, so the later fill is
    // queued behind empty cycles. only that fill can return a slot to the late park, so the empty groups
    // opened for the late park must count those cycles off
    begin_test("hazards fill queued after empty cycles while the late park waits");
    rounds = 0;
    worst = 0;
    for (int spacing = 2; spacing <= 5; spacing++) begin
      wait_idle();
      ops.delete();
      for (int miss = 0; miss < MISSES; miss++) begin
        ops.push_back(park(miss % BANKS, miss, miss));
      end
      wait_accepted(ops, 600);
      wait_idle();
      late_op = park(0, MISSES, MISSES);
      wait_accepted('{late_op});
      steps(4);
      fill_now(9);
      new_op = park(1, 9, 9);
      steps(spacing);
      cycle = edge_count + 1;
      fill_now(16);
      wait_emitted('{late_op, ops[9], ops[16]}, 200);
      expect_tag('{ops[9]}, 9);
      expect_tag('{ops[16]}, 16);
      expect_tag('{late_op}, MISSES);
      if (total_errors() != test_errors_at_start) begin
        break;
      end
      worst = (late_op.emit_cycle - cycle > worst) ? late_op.emit_cycle - cycle : worst;
      fill_now(9);
      for (int miss = 0; miss < MISSES; miss++) begin
        if (miss != 9 && miss != 16) begin
          fill_now(miss);
        end
      end
      ops.push_back(new_op);
      wait_emitted(ops, 400);
      expect_tag('{new_op}, 9);
      rounds++;
    end
    end_test($sformatf("%0d rounds, late park out at most %0d cycles after the queued fill", rounds, worst));

    // every slot stays held, so each round's late park is deferred until a fill returns a slot. the park on
    // miss 9 waits for the slot of its own fill, and the fill of miss 18 queues behind it after a gap of one
    // to five cycles
    begin_test("hazards deferred late park sent within the limit after the fill that returns its slot");
    wait_idle();
    ops.delete();
    for (int miss = 0; miss < MISSES; miss++) begin
      ops.push_back(park(miss % BANKS, miss, miss));
    end
    wait_accepted(ops, 600);
    wait_idle();
    join_op = ops[9];
    own_op = ops[18];
    worst = 0;
    rounds = 0;
    for (int round = 0; round < 36; round++) begin
      late_op = park(0, MISSES, MISSES);
      wait_accepted('{late_op});
      steps(4);
      behind_op = park(3, 9, 9);
      wait_accepted('{behind_op});
      fill_now(9);
      new_op = park(1, 9, 9);
      steps(2 + round % 3 + (round / 3) % 3);
      cycle = edge_count + 1;
      fill_now(18);
      wait_emitted('{late_op, own_op, join_op, behind_op}, 200);
      expect_tag('{late_op}, MISSES);
      expect_tag('{own_op}, 18);
      expect_tag('{join_op, behind_op}, 9);
      if (total_errors() != test_errors_at_start) begin
        break;
      end
      if (late_op.emit_cycle - cycle > DEFERRED_PARK_LIMIT) begin
        fail($sformatf("round %0d: %s sent %0d cycles after the fill of miss 18, limit %0d", round,
                       late_op.describe(), late_op.emit_cycle - cycle, DEFERRED_PARK_LIMIT));
        break;
      end
      worst = (late_op.emit_cycle - cycle > worst) ? late_op.emit_cycle - cycle : worst;
      wait_accepted('{new_op});
      join_op = new_op;
      own_op = park(2, 18, 18);
      wait_accepted('{own_op});
      wait_idle();
      rounds++;
    end
    fill_two(9, 18);
    for (int miss = 0; miss < MISSES; miss++) begin
      if (miss != 9 && miss != 18) begin
        fill_now(miss);
      end
    end
    wait_emitted(ops, 400);
    wait_emitted('{join_op, own_op}, 400);
    end_test($sformatf("%0d rounds, late park out at most %0d cycles after the fill", rounds, worst));
    drain(400);
  endtask

  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int lane = 0; lane < BANKS; lane++) begin
      park_valid[lane] = 1'b0;
      park_payload[lane] = '0;
      park_rob[lane] = '0;
      park_miss0[lane] = '0;
      park_miss1[lane] = '0;
      stall_model[lane] = '0;
      lane_idle[lane] = 1'b0;
    end
    flush_valid = 1'b0;
    flush_rob = '0;
    for (int port = 0; port < 2; port++) begin
      fill_valid[port] = 1'b0;
      fill_id[port] = '0;
      fill_request_valid[port] = 1'b0;
      fill_request_id[port] = '0;
    end
    for (int port = 0; port < PORTS; port++) begin
      rein_credit[port] = 1'b0;
      credit_used[port] = 0;
      credit_back[port] = 0;
      credit_hold[port] = 1'b0;
      credit_hold_until[port] = 0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    flush_request_valid = 1'b0;
    flush_request_rob = '0;
    traffic_on = 1'b0;
    edge_count = 0;
    axi_edge_count = 0;
    bench_errors = 0;
    bench_printed = 0;
    judging = 1'b0;
    axi_judging = 1'b0;
    core_fell = 1'b0;
    axi_fell = 1'b0;
    core_undefined = 1'b0;
    axi_undefined = 1'b0;
    core_since_release = 0;
    axi_since_release = 0;
    rein_total = 0;
    park_total = 0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credit_stall_per_mille = 0;
    enable_model = 1'b1;
    enable_quiet_from = 0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_last = '0;
    r_last_data = '0;
    r_last_resp = '0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    write_done_edge = 0;
    tests_run = 0;
    tests_failed = 0;
    test_errors_at_start = 0;
    current_test = "";

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    void'($urandom(seed));
    model = new(FLUSH_KILL_CYCLES, GUARD_CYCLES);
    model.trace = $test$plusargs("trace");
    traffic = new(model);
    $display("BENCH test %s seed %0d period %0.3f ns MISSES %0d", test_name, seed, period_ns, MISSES);

    // watchdog
    case (test_name)
      "workload": watchdog_cycles = 8000;
      "latency": watchdog_cycles = 6000;
      "registers": watchdog_cycles = 12000;
      default: watchdog_cycles = 20000;
    endcase
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles (in %s)", test_name, watchdog_cycles,
                       current_test));
        finish_run();
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "reset_core": begin
        run_reset_core();
        run_shift();
      end
      "reset_axi": run_reset_axi();
      "registers": run_registers();
      "review": begin
        run_review();
        run_backlog();
        run_merge_burst();
        run_no_credit();
      end
      "backlog": run_backlog();
      "merge_burst": run_merge_burst();
      "no_credit": run_no_credit();
      "cases": run_cases();
      "ordering": run_ordering();
      // the sign-off bench takes at most twelve runs, so the models run also holds the hazards tests
      "models": begin
        run_models();
        run_hazards();
      end
      "hazards": run_hazards();
      "shift": run_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH %0d tests, %0d failed, %0d errors, %0d micro-ops reinserted", tests_run, tests_failed,
             total_errors(), rein_total);
    if (total_errors() == 0 && tests_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
