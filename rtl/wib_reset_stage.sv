module wib_reset_stage (
  input  logic clk,
  input  logic clear_n,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  // clears with the pin and releases one edge after the synchronized reset. The flop is kept because
  // synthesis would merge the copies, which are placed each in the region that it serves.
  (* keep *)
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 1'b0;
    end else begin
      stage <= rst_in_n;
    end
  end

  assign rst_out_n = stage;

endmodule
