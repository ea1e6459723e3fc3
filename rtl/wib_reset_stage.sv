module wib_reset_stage (
  input  logic clk,
  input  logic clear_n,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // kept apart in synthesis, as each copy is placed in the region that it serves
  (* keep *) logic stage;

  // clears with the pin, releases one edge after the synchronized reset
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 1'b0;
    end else begin
      stage <= rst_in_n;
    end
  end

  assign rst_out_n = stage;

endmodule
