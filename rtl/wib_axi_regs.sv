module wib_axi_regs
  import wib_pkg::*;
(
  input  logic                          axi_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slave port
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // control register
  output logic                          enable,

  // core registers, read and written across the synchronous clocks
  input  logic [BANKS-1:0][31:0]        stall_count,
  input  logic [BANKS-1:0][COUNT_W-1:0] occupancy,
  output logic [BANKS-1:0]              stall_write,
  output logic [31:0]                   stall_write_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        address_held;
  logic        data_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic        committing;
  logic        write_ctrl;
  logic        write_stall;
  logic        address_take;
  logic        data_take;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic [9:0]  write_word_next;
  logic        committing_next;

  logic        read_held;
  logic [9:0]  read_word;
  logic        read_take;
  logic        read_held_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;

  // write: address and data in either order, done when both are held
  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign committing = address_held && data_held;
  assign write_ctrl = write_word == 10'h000;
  assign write_stall = write_word[9:3] == 7'h10;
  assign address_held_next = !committing && (address_held || address_take);
  assign data_held_next = !committing && (data_held || data_take);
  assign bvalid_next = committing || (s_axi_bvalid && !s_axi_bready);
  assign write_word_next = address_take ? s_axi_awaddr[11:2] : write_word;
  assign committing_next = address_held_next && data_held_next;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      enable <= 1'b1;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      if (address_take) begin
        write_word <= s_axi_awaddr[11:2];
      end
      if (data_take) begin
        write_data <= s_axi_wdata;
      end
      s_axi_bvalid <= bvalid_next;
      if (committing) begin
        s_axi_bresp <= (write_ctrl || write_stall) ? OKAY : SLVERR;
      end
      if (committing && write_ctrl) begin
        enable <= write_data[0];
      end
    end
  end

  // a register, high for the whole commit cycle
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      stall_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        stall_write[b] <= committing_next && (write_word_next == (10'h080 + 10'(b)));
      end
    end
  end

  assign stall_write_data = write_data;

  // read: the value is taken one cycle after the address, on the edge where a write takes effect
  assign read_take = s_axi_arvalid && s_axi_arready;
  assign read_held_next = read_take;
  assign rvalid_next = read_held || (s_axi_rvalid && !s_axi_rready);

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word == 10'h000) begin
      read_value = {31'd0, enable};
    end else if (read_word == 10'h001) begin
      read_value = 32'(MISSES);
    end else if (read_word[9:3] == 7'h08) begin
      read_value = 32'(occupancy[read_word[2:0]]);
    end else if (read_word[9:3] == 7'h10) begin
      read_value = stall_count[read_word[2:0]];
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      read_word <= '0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      read_held <= read_held_next;
      if (read_take) begin
        read_word <= s_axi_araddr[11:2];
      end
      s_axi_rvalid <= rvalid_next;
      if (read_held) begin
        s_axi_rdata <= read_value;
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  // readies clear with the reset pin, so nothing is taken in the first cycle of reset
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !address_held_next && !bvalid_next;
      s_axi_wready <= !data_held_next && !bvalid_next;
      s_axi_arready <= !read_held_next && !rvalid_next;
    end
  end

`ifndef SYNTHESIS
  // checks, at rest from a shift until the next reset
  logic assertions_off;

  wib_shift_guard u_shift_guard (
    .clk            (axi_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .assertions_off (assertions_off)
  );

  axi_commit_closed: assert property (@(posedge axi_clk) disable iff (assertions_off) !committing || (!s_axi_awready && !s_axi_wready));
  axi_read_single: assert property (@(posedge axi_clk) disable iff (assertions_off) !(read_take) || (!read_held && !s_axi_rvalid));
`endif

endmodule
