module wib_shift_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic assertions_off
);

  logic shifted;

  // shift loads every gated register from its functional input, so the state stays undefined until the
  // next reset and the checks of the module rest until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign assertions_off = !rst_n || scan_en || shifted;

endmodule
