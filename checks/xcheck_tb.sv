`timescale 1ps/1ps

module wib_xcheck_tb;

  import wib_pkg::*;

  localparam int LANES = 8;
  localparam int CYCLES = 3000;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;
  localparam int CORE_RESET_AT = 1200;
  localparam int AXI_RESET_AT = 1900;
  localparam int CREDIT_DELAY = 4;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [LANES-1:0]                park_valid;
  wire  [LANES-1:0]                park_ready;
  logic [LANES-1:0][PAYLOAD_W-1:0] park_payload;
  logic [LANES-1:0][ROB_W-1:0]     park_rob;
  logic [LANES-1:0][MISS_W-1:0]    park_miss0;
  logic [LANES-1:0][MISS_W-1:0]    park_miss1;

  logic             flush_valid;
  logic [ROB_W-1:0] flush_rob;
  logic             fill0_valid;
  logic [MISS_W-1:0] fill0_id;
  logic             fill1_valid;
  logic [MISS_W-1:0] fill1_id;

  wire  [PORTS-1:0]             rein_valid;
  wire  [PORTS-1:0][DATA_W-1:0] rein_data;
  logic [PORTS-1:0]             rein_credit;

  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  logic              scan_en;
  logic [SCAN_W-1:0] scan_in;
  wire  [SCAN_W-1:0] scan_out;

  wib_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .flush_valid   (flush_valid),
    .flush_rob     (flush_rob),
    .fill0_valid   (fill0_valid),
    .fill0_id      (fill0_id),
    .fill1_valid   (fill1_valid),
    .fill1_id      (fill1_id),
    .rein0_valid   (rein_valid[0]),
    .rein0_data    (rein_data[0]),
    .rein0_credit  (rein_credit[0]),
    .rein1_valid   (rein_valid[1]),
    .rein1_data    (rein_data[1]),
    .rein1_credit  (rein_credit[1]),
    .rein2_valid   (rein_valid[2]),
    .rein2_data    (rein_data[2]),
    .rein2_credit  (rein_credit[2]),
    .rein3_valid   (rein_valid[3]),
    .rein3_data    (rein_data[3]),
    .rein3_credit  (rein_credit[3]),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clk at 1.2 GHz, axi_clk at half of it with its edges on clk's rising edges
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #417;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #416;
      clk = 1'b0;
    end
  end

  // control outputs
  function automatic logic [31:0] unknown_outputs();
    logic [31:0] found;
    found = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      found[lane] = $isunknown(park_ready[lane]);
    end
    for (int port = 0; port < PORTS; port++) begin
      found[LANES + port] = $isunknown(rein_valid[port]);
    end
    found[12] = $isunknown(s_axi_awready);
    found[13] = $isunknown(s_axi_wready);
    found[14] = $isunknown(s_axi_bvalid);
    found[15] = $isunknown(s_axi_bresp);
    found[16] = $isunknown(s_axi_arready);
    found[17] = $isunknown(s_axi_rvalid);
    found[18] = $isunknown(s_axi_rresp);
    return found;
  endfunction

  function automatic string output_name(int index);
    string names [7] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                         "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
    if (index < LANES) begin
      return $sformatf("park%0d_ready", index);
    end
    if (index < LANES + PORTS) begin
      return $sformatf("rein%0d_valid", index - LANES);
    end
    return names[index - LANES - PORTS];
  endfunction

  int cycle;
  int checks;
  int unknown_count;
  int first_unknown_cycle;
  logic [31:0] seen_unknown;
  int parks;
  int reinsertions;
  int writes;
  int reads;

  // park lanes, each holding a request until it is taken
  logic [ROB_W-1:0] rob_next;
  logic [LANES-1:0] taken;

  // rob indices offered and not yet reinserted, killed or dropped by a core reset
  logic [(1 << ROB_W)-1:0] in_flight;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = park_valid[lane] && (park_ready[lane] === 1'b1);
      parks += int'(taken[lane]);
    end
    for (int port = 0; port < PORTS; port++) begin
      reinsertions += int'(rein_valid[port] === 1'b1);
      if (rein_valid[port] === 1'b1) begin
        in_flight[rein_data[port][PAYLOAD_W +: ROB_W]] = 1'b0;
      end
    end
  end

  // at most 256 micro-ops in flight, or the age order of the heads is not defined
  task automatic new_park(int lane);
    park_valid[lane] = ($urandom_range(99) < 40) && !in_flight[ROB_W'(rob_next - 256)];
    park_payload[lane] = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
    park_rob[lane] = rob_next;
    park_miss0[lane] = MISS_W'($urandom_range(MISSES - 1));
    park_miss1[lane] = ($urandom_range(99) < 30) ? MISS_W'($urandom_range(MISSES - 1)) : 7'd127;
    if (park_valid[lane]) begin
      in_flight[rob_next] = 1'b1;
      rob_next++;
    end
  endtask

  // credits return a few cycles after each reinsertion, and not across a core reset
  logic [PORTS-1:0][CREDIT_DELAY-1:0] credit_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pipe = '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        credit_pipe[port] = {credit_pipe[port][CREDIT_DELAY-2:0], rein_valid[port] === 1'b1};
      end
    end
  end

  // the check, then the next inputs, in the middle of every clk cycle
  always @(negedge clk) begin
    logic [31:0] found;
    if (cycle >= CHECK_FROM) begin
      found = unknown_outputs();
      checks++;
      if (found != '0) begin
        if (unknown_count == 0) begin
          first_unknown_cycle = cycle;
        end
        unknown_count++;
        for (int index = 0; index < 19; index++) begin
          if (found[index] && !seen_unknown[index]) begin
            $display("x check: %s unknown at cycle %0d", output_name(index), cycle);
          end
        end
        seen_unknown = seen_unknown | found;
      end
    end

    cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane] || !park_valid[lane]) begin
        new_park(lane);
      end
    end
    fill0_valid = ($urandom_range(99) < 25);
    fill0_id = MISS_W'($urandom_range(MISSES - 1));
    fill1_valid = ($urandom_range(99) < 10);
    fill1_id = MISS_W'($urandom_range(MISSES + 8));
    flush_valid = ($urandom_range(999) < 4);
    flush_rob = rob_next - ROB_W'($urandom_range(16));

    // a full window is flushed from the last retired index, as an exception at the oldest micro-op
    // would, so that parks go on while a large merged group still waits for its fills
    if (in_flight[ROB_W'(rob_next - 256)]) begin
      flush_valid = 1'b1;
      flush_rob = ROB_W'(rob_next - 257);
    end
    for (int port = 0; port < PORTS; port++) begin
      rein_credit[port] = credit_pipe[port][CREDIT_DELAY-1];
    end

    // window after flushes and core resets
    if (flush_valid) begin
      for (int index = 0; index < (1 << ROB_W); index++) begin
        if (rob_killed(ROB_W'(index), flush_rob)) begin
          in_flight[index] = 1'b0;
        end
      end
    end
    if (rst_n !== 1'b1) begin
      in_flight = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (park_valid[lane]) begin
          in_flight[park_rob[lane]] = 1'b1;
        end
      end
    end
  end

  // register reads and writes on axi_clk, one of each outstanding, dropped by an axi reset; the
  // bench takes its valids down after the edge, so that the design samples them first
  logic [11:0] read_addresses [6] = '{12'h000, 12'h004, 12'h100, 12'h11c, 12'h200, 12'h300};
  int axi_turn;

  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
      end
      writes += int'(s_axi_bvalid === 1'b1);
      reads += int'(s_axi_rvalid === 1'b1);
    end
  end

  always @(negedge clk) begin
    if (axi_clk && axi_rst_n === 1'b1) begin
      axi_turn++;
      if (!s_axi_awvalid && !s_axi_wvalid && (axi_turn % 23) == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = ((axi_turn / 23) % 2) ? 12'h000 : 12'h204;
        s_axi_wdata = ((axi_turn / 23) % 2) ? 32'h1 : 32'h0;
      end
      if (!s_axi_arvalid && (axi_turn % 7) == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_addresses[(axi_turn / 7) % 6];
      end
    end
  end

  // resets at the start, then each domain alone in mid-traffic
  initial begin
    cycle = 0;
    checks = 0;
    unknown_count = 0;
    first_unknown_cycle = -1;
    seen_unknown = '0;
    parks = 0;
    reinsertions = 0;
    writes = 0;
    reads = 0;
    axi_turn = 0;
    rob_next = '0;
    taken = '0;
    in_flight = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    park_valid = '0;
    park_payload = '0;
    park_rob = '0;
    park_miss0 = '0;
    park_miss1 = '0;
    flush_valid = 1'b0;
    flush_rob = '0;
    fill0_valid = 1'b0;
    fill0_id = '0;
    fill1_valid = 1'b0;
    fill1_id = '0;
    rein_credit = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    wait (cycle == RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    wait (cycle == CORE_RESET_AT);
    rst_n = 1'b0;
    wait (cycle == CORE_RESET_AT + RESET_CYCLES);
    rst_n = 1'b1;

    wait (cycle == AXI_RESET_AT);
    axi_rst_n = 1'b0;
    wait (cycle == AXI_RESET_AT + RESET_CYCLES);
    axi_rst_n = 1'b1;

    wait (cycle == CYCLES);
    $display("x check: %0d cycles, %0d checked from cycle %0d", CYCLES, checks, CHECK_FROM);
    $display("x check: %0d parks, %0d reinsertions, %0d register writes, %0d reads", parks, reinsertions, writes, reads);
    if (parks == 0 || reinsertions == 0 || writes == 0 || reads == 0) begin
      $display("x check fail: no traffic");
      $error("no traffic");
    end else if (checks == 0 || unknown_count != 0) begin
      $display("x check fail: control outputs unknown in %0d cycles, first at cycle %0d", unknown_count, first_unknown_cycle);
      $error("control outputs unknown");
    end else begin
      $display("x check pass: no control output unknown");
    end
    $finish;
  end

endmodule
