module wib_case (clk,
    park_valid,
    out_valid,
    out_spare);
 input clk;
 input park_valid;
 output out_valid;
 output out_spare;
endmodule
