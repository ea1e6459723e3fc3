// bound into the RTL for the depth figures of the arrival queue; never part of a netlist run
module wib_queue_probe #(
  parameter int LEVEL_W = 8,
  parameter int GAPS_W = 11
) (
  input logic               clk,
  input logic               rst_n,
  input logic [LEVEL_W-1:0] level,
  input logic [GAPS_W-1:0]  gaps
);
  int peak_level = 0;
  int peak_gaps = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      peak_level = (int'(level) > peak_level) ? int'(level) : peak_level;
      peak_gaps = (int'(gaps) > peak_gaps) ? int'(gaps) : peak_gaps;
    end
  end

  final $display("QUEUE arrivals %0d empty_cycles %0d", peak_level, peak_gaps);
endmodule

module wib_hold_probe #(
  parameter int HOLD_W = 11
) (
  input logic              clk,
  input logic              rst_n,
  input logic [HOLD_W-1:0] hold_count,
  input logic              behind
);
  int peak = 0;
  int held = 0;
  int cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      peak = (int'(hold_count) > peak) ? int'(hold_count) : peak;
      held += int'(behind);
      cycles++;
    end
  end

  final $display("HOLD count %0d held %0d cycles %0d", peak, held, cycles);
endmodule

bind wib_group_queue wib_queue_probe #(.LEVEL_W($bits(count)), .GAPS_W($bits(gap_total))) u_queue_probe (
  .clk(clk), .rst_n(rst_n), .level(count), .gaps(gap_total));
bind wib_merge_control wib_hold_probe #(.HOLD_W($bits(hold_count))) u_hold_probe (
  .clk(clk), .rst_n(rst_n), .hold_count(hold_count), .behind(behind));
