module wib_stall_counters
  import wib_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // cycles with valid high and ready low, one register after the pins
  input  logic [BANKS-1:0]              stalled,

  // bank occupancy
  input  logic [BANKS-1:0][COUNT_W-1:0] bank_occupancy,

  // writes from the register block, held for one axi_clk cycle
  input  logic [BANKS-1:0]              write,
  input  logic [31:0]                   write_data,

  output logic [BANKS-1:0][31:0]        stall_count,
  output logic [BANKS-1:0][COUNT_W-1:0] occupancy
);

  localparam int BYTES = 4;

  logic [BANKS-1:0]            write_seen;
  logic [BANKS-1:0]            load;
  logic [BANKS-1:0][BYTES-1:0] full;

  // all-ones flags of each byte, registered beside the count, so that the carry into a byte is a
  // short product and the count saturates without a carry chain
  function automatic logic [BYTES-1:0] bytes_full(input logic [31:0] value);
    logic [BYTES-1:0] flags;
    for (int k = 0; k < BYTES; k++) begin
      flags[k] = &value[8 * k +: 8];
    end
    return flags;
  endfunction

  function automatic logic [31:0] increment(input logic [31:0] value, input logic [BYTES-1:0] flags);
    logic [31:0] result;
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < BYTES; k++) begin
      result[8 * k +: 8] = value[8 * k +: 8] + 8'(carry);
      carry = carry && flags[k];
    end
    return result;
  endfunction

  // the write is seen in both clk cycles of its axi_clk cycle; load at the second so that
  // it takes effect on the same edge as a write to the control register
  assign load = write & write_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= '0;
      stall_count <= '0;
      full <= '0;
      occupancy <= '0;
    end else begin
      write_seen <= write;
      occupancy <= bank_occupancy;
      for (int b = 0; b < BANKS; b++) begin
        logic [31:0] next;
        next = increment(stall_count[b], full[b]);
        if (load[b]) begin
          stall_count[b] <= write_data;
          full[b] <= bytes_full(write_data);
        end else if (stalled[b] && !(&full[b])) begin
          stall_count[b] <= next;
          full[b] <= bytes_full(next);
        end
      end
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

  stall_write_single: assert property (@(posedge clk) disable iff (assertions_off) (write & (write - 1'b1)) == '0);
  for (genvar b = 0; b < BANKS; b++) begin : g_checks
    stall_flags_match: assert property (@(posedge clk) disable iff (assertions_off) full[b] == bytes_full(stall_count[b]));
  end
`endif

endmodule
