module wib_bank_walker
  import wib_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               release0,
  input  logic               release0_found,
  input  logic [ENTRY_W-1:0] release0_head,
  input  logic [COUNT_W-1:0] release0_count,
  input  logic [MISS_W-1:0]  release0_miss,
  input  logic               release1,
  input  logic               release1_found,
  input  logic [ENTRY_W-1:0] release1_head,
  input  logic [COUNT_W-1:0] release1_count,
  input  logic [MISS_W-1:0]  release1_miss,

  output logic               push0,
  output logic               push1,
  output logic               pop,
  input  logic               list_empty,
  input  logic [ENTRY_W-1:0] front_head,
  input  logic [COUNT_W-1:0] front_count,
  input  logic [MISS_W-1:0]  front_miss,

  output logic               read_enable,
  output logic [ENTRY_W-1:0] read_address,
  input  logic [ENTRY_W-1:0] read_next,

  output logic               read_valid,
  output logic [ENTRY_W-1:0] read_entry,
  output logic [MISS_W-1:0]  read_miss,
  input  logic               read_killed,
  output logic               send,

  input  logic               stage_credit,
  output logic [1:0]         walk_credit
);

  localparam int CREDIT_W = $clog2(STAGE_DEPTH + 1);

  logic [COUNT_W-1:0]  chain_left;
  logic [COUNT_W-1:0]  next_left;
  logic                killed_return;
  logic [MISS_W-1:0]   chain_miss;
  logic [ENTRY_W-1:0]  held_next;
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                in_chain;
  logic                from_list;
  logic                direct;
  logic                direct0;
  logic                direct1;
  logic [ENTRY_W-1:0]  chain_next;
  logic [ENTRY_W-1:0]  start_head;
  logic [COUNT_W-1:0]  start_count;
  logic [COUNT_W-1:0]  start_left;
  logic                start_more;
  logic                chain_more;
  logic [MISS_W-1:0]   start_miss;
  logic                chain_done;
  logic [1:0]          returned;

  // source of the next read
  assign credit_ok = (credits != '0);
  assign from_list = !in_chain && !list_empty;
  assign direct = credit_ok && !in_chain && list_empty;
  assign direct0 = direct && release0_found;
  assign direct1 = direct && !release0_found && release1_found;

  assign start_head = from_list ? front_head : (release0_found ? release0_head : release1_head);
  assign start_count = from_list ? front_count : (release0_found ? release0_count : release1_count);
  assign start_miss = from_list ? front_miss : (release0_found ? release0_miss : release1_miss);

  // the pointer read on the last edge is used straight from the macro
  assign chain_next = read_valid ? read_next : held_next;
  assign read_address = in_chain ? chain_next : start_head;
  assign read_enable = credit_ok && (in_chain || !list_empty || release0_found || release1_found);
  assign chain_done = read_enable && !(in_chain ? chain_more : start_more);
  assign pop = credit_ok && from_list;

  // releases the walker does not start go to the list
  assign push0 = release0_found && !direct0;
  assign push1 = release1_found && !direct1;

  // lengths left, taken from each source before the select
  assign start_left = from_list ? front_count - 1'b1 : (release0_found ? release0_count - 1'b1 : release1_count - 1'b1);
  assign start_more = from_list ? (front_count != COUNT_W'(1)) : (release0_found ? (release0_count != COUNT_W'(1)) : (release1_count != COUNT_W'(1)));
  assign chain_more = (chain_left != COUNT_W'(1));
  assign next_left = in_chain ? chain_left - 1'b1 : start_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_left <= '0;
      in_chain <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        chain_left <= next_left;
        in_chain <= in_chain ? chain_more : start_more;
      end
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable && !in_chain) begin
      chain_miss <= start_miss;
    end
    if (read_valid) begin
      held_next <= read_next;
    end
    read_entry <= read_address;
    read_miss <= in_chain ? chain_miss : start_miss;
  end

  // staging credits, a killed entry returns its own on the next edge
  assign send = read_valid && !read_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      killed_return <= 1'b0;
      credits <= CREDIT_W'(STAGE_DEPTH);
    end else begin
      killed_return <= read_valid && read_killed;
      credits <= credits - CREDIT_W'(read_enable) + CREDIT_W'(stage_credit) + CREDIT_W'(killed_return);
    end
  end

  // walk credits
  assign returned = 2'(release0 && !release0_found) + 2'(release1 && !release1_found) + 2'(chain_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_credit <= '0;
    end else begin
      walk_credit <= returned;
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

  assert property (@(posedge clk) disable iff (assertions_off) credits <= CREDIT_W'(STAGE_DEPTH));
  assert property (@(posedge clk) disable iff (assertions_off) in_chain == (chain_left != '0));
  assert property (@(posedge clk) disable iff (assertions_off) !(read_enable && !in_chain) || (start_count != '0));
`endif

endmodule
