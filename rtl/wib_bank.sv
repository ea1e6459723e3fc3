module wib_bank
  import wib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // park data from the lane
  input  logic                 park_valid,
  input  logic [PAYLOAD_W-1:0] park_payload,
  input  logic [ROB_W-1:0]     park_rob,
  input  logic                 park_killed,
  output logic                 park_credit,

  // commands from the merge control
  input  logic                 cmd_park_valid,
  input  logic [SLOT_W-1:0]    cmd_park_slot,
  input  logic                 cmd_rel0_valid,
  input  logic [SLOT_W-1:0]    cmd_rel0_slot,
  input  logic [MISS_W-1:0]    cmd_rel0_miss,
  input  logic                 cmd_rel1_valid,
  input  logic [SLOT_W-1:0]    cmd_rel1_slot,
  input  logic [MISS_W-1:0]    cmd_rel1_miss,
  input  logic                 cmd_merge_valid,
  input  logic [SLOT_W-1:0]    cmd_merge_from,
  input  logic [SLOT_W-1:0]    cmd_merge_to,
  output logic [1:0]           walk_credit,

  // flush
  input  logic                 flush_valid,
  input  logic [ROB_W-1:0]     flush_rob,

  // entries to the staging buffer
  output logic                 out_valid,
  output logic [DATA_W-1:0]    out_data,
  input  logic                 stage_credit,

  // counters
  output logic [COUNT_W-1:0]   occupancy,

  // scan
  input  logic                 scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  logic                 cmd_park_q;
  logic                 cmd_rel0_q;
  logic                 cmd_rel1_q;
  logic                 cmd_merge_q;
  logic [MISSES-1:0]    source_select_q;
  logic [MISSES-1:0]    target_select_q;
  logic [MISSES-1:0]    other_select_q;
  logic [MISS_W-1:0]    rel0_miss_q;
  logic [MISS_W-1:0]    rel1_miss_q;
  logic                 flush_q;
  logic [ROB_W-1:0]     flush_rob_q;

  logic [PAYLOAD_W-1:0] head_payload;
  logic [ROB_W-1:0]     head_rob;
  logic                 head_killed;
  logic [COUNT_W-1:0]   used_entries;
  logic [1:0]           take_count;
  logic [ENTRY_W-1:0]   first_entry;
  logic [ENTRY_W-1:0]   second_entry;
  logic [2:0]           freed_valid;
  logic [ENTRY_W-1:0]   freed_entry [3];
  logic [1:0]           end_valid;
  logic [ENTRY_W-1:0]   end_entry [2];

  logic                 write_full;
  logic                 write_next_only;
  logic [ENTRY_W-1:0]   write_address;
  logic [ENTRY_W-1:0]   write_next;
  logic [63:0]          write_mask_high;
  logic                 read_enable;
  logic [ENTRY_W-1:0]   read_address;
  logic [63:0]          read_low;
  logic [63:0]          read_high;

  logic                 release0_found;
  logic [ENTRY_W-1:0]   release0_head;
  logic [COUNT_W-1:0]   release0_count;
  logic                 release1_found;
  logic [ENTRY_W-1:0]   release1_head;
  logic [COUNT_W-1:0]   release1_count;
  logic                 push0;
  logic                 push1;
  logic                 list_pop;
  logic                 list_empty;
  logic [ENTRY_W-1:0]   front_head;
  logic [COUNT_W-1:0]   front_count;
  logic [MISS_W-1:0]    front_miss;

  logic                 read_valid;
  logic [ENTRY_W-1:0]   read_entry;
  logic [MISS_W-1:0]    read_miss;
  logic                 read_killed;
  logic                 send;
  logic                 out_clk;

  function automatic logic [MISSES-1:0] decode(input logic enable, input logic [SLOT_W-1:0] slot);
    logic [MISSES-1:0] onehot;
    onehot = '0;
    for (int r = 0; r < MISSES; r++) begin
      onehot[r] = enable && (slot == SLOT_W'(r));
    end
    return onehot;
  endfunction

  // west edge registers, slots decoded to one-hot rows; a merge comes alone, so its rows
  // are or-ed with those of the park and release 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_park_q <= 1'b0;
      cmd_rel0_q <= 1'b0;
      cmd_rel1_q <= 1'b0;
      cmd_merge_q <= 1'b0;
      source_select_q <= '0;
      target_select_q <= '0;
      other_select_q <= '0;
      flush_q <= 1'b0;
    end else begin
      cmd_park_q <= cmd_park_valid;
      cmd_rel0_q <= cmd_rel0_valid;
      cmd_rel1_q <= cmd_rel1_valid;
      cmd_merge_q <= cmd_merge_valid;
      source_select_q <= decode(cmd_rel0_valid, cmd_rel0_slot) | decode(cmd_merge_valid, cmd_merge_from);
      target_select_q <= decode(cmd_park_valid, cmd_park_slot) | decode(cmd_merge_valid, cmd_merge_to);
      other_select_q <= decode(cmd_rel1_valid, cmd_rel1_slot);
      flush_q <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel0_miss_q <= cmd_rel0_miss;
    rel1_miss_q <= cmd_rel1_miss;
    flush_rob_q <= flush_rob;
  end

  // park queue and credits
  wib_bank_park_queue u_park_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .park_valid   (park_valid),
    .park_payload (park_payload),
    .park_rob     (park_rob),
    .park_killed  (park_killed),
    .flush_valid  (flush_valid),
    .flush_rob    (flush_rob),
    .pop          (cmd_park_q),
    .head_payload (head_payload),
    .head_rob     (head_rob),
    .head_killed  (head_killed),
    .used_entries (used_entries),
    .park_credit  (park_credit)
  );

  // free list
  assign freed_valid = {end_valid, read_valid};
  assign freed_entry[0] = read_entry;
  assign freed_entry[1] = end_entry[0];
  assign freed_entry[2] = end_entry[1];

  wib_bank_free_list u_free_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .take_count   (take_count),
    .first_entry  (first_entry),
    .second_entry (second_entry),
    .freed_valid  (freed_valid),
    .freed_entry  (freed_entry),
    .used_entries (used_entries)
  );

  assign occupancy = used_entries;

  // miss table
  wib_bank_miss_table u_miss_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .park            (cmd_park_q),
    .park_drop       (head_killed),
    .release0        (cmd_rel0_q),
    .release1        (cmd_rel1_q),
    .merge           (cmd_merge_q),
    .source_select   (source_select_q),
    .target_select   (target_select_q),
    .other_select    (other_select_q),
    .first_entry     (first_entry),
    .second_entry    (second_entry),
    .take_count      (take_count),
    .write_full      (write_full),
    .write_next_only (write_next_only),
    .write_address   (write_address),
    .write_next      (write_next),
    .release0_found  (release0_found),
    .release0_head   (release0_head),
    .release0_count  (release0_count),
    .release1_found  (release1_found),
    .release1_head   (release1_head),
    .release1_count  (release1_count),
    .end_valid       (end_valid),
    .end_entry       (end_entry)
  );

  // entry state
  wib_bank_entry_state u_entry_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_full),
    .write_entry (write_address),
    .write_rob   (head_rob),
    .flush_valid (flush_q),
    .flush_rob   (flush_rob_q),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_rob    (read_high[56:48]),
    .read_killed (read_killed)
  );

  // walk list and walker
  wib_bank_walk_list u_walk_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push0        (push0),
    .head0        (release0_head),
    .count0       (release0_count),
    .miss0        (rel0_miss_q),
    .push1        (push1),
    .head1        (release1_head),
    .count1       (release1_count),
    .miss1        (rel1_miss_q),
    .pop          (list_pop),
    .empty        (list_empty),
    .front_head   (front_head),
    .front_count  (front_count),
    .front_miss   (front_miss)
  );

  wib_bank_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .release0       (cmd_rel0_q),
    .release0_found (release0_found),
    .release0_head  (release0_head),
    .release0_count (release0_count),
    .release0_miss  (rel0_miss_q),
    .release1       (cmd_rel1_q),
    .release1_found (release1_found),
    .release1_head  (release1_head),
    .release1_count (release1_count),
    .release1_miss  (rel1_miss_q),
    .push0          (push0),
    .push1          (push1),
    .pop            (list_pop),
    .list_empty     (list_empty),
    .front_head     (front_head),
    .front_count    (front_count),
    .front_miss     (front_miss),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_next      (read_high[63:57]),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .read_miss      (read_miss),
    .read_killed    (read_killed),
    .send           (send),
    .stage_credit   (stage_credit),
    .walk_credit    (walk_credit)
  );

  // entry memories, high word {next, rob, payload[111:64]}
  assign write_mask_high = cmd_merge_q ? {{ENTRY_W{1'b1}}, {(64 - ENTRY_W){1'b0}}} : '1;

  wib_sram_128x64 u_sram_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_low),
    .write_enable  (write_full),
    .write_address (write_address),
    .write_data    (head_payload[63:0]),
    .write_mask    ('1)
  );

  wib_sram_128x64 u_sram_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_high),
    .write_enable  (write_full || write_next_only),
    .write_address (write_address),
    .write_data    ({write_next, head_rob, head_payload[PAYLOAD_W-1:64]}),
    .write_mask    (write_mask_high)
  );

  // east edge registers
  wib_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {read_miss, read_high[56:0], read_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

`ifndef SYNTHESIS
  // checks, at rest from a shift until the next reset
  logic assertions_off;

  wib_shift_guard u_shift_guard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .assertions_off (assertions_off)
  );

  // rules the top guarantees
  assert property (@(posedge clk) disable iff (assertions_off) !cmd_merge_valid || !(cmd_park_valid || cmd_rel0_valid || cmd_rel1_valid));
  assert property (@(posedge clk) disable iff (assertions_off) !cmd_merge_valid || (cmd_merge_from != cmd_merge_to));
  assert property (@(posedge clk) disable iff (assertions_off) !(cmd_rel0_valid && cmd_rel1_valid) || (cmd_rel0_slot != cmd_rel1_slot));
  assert property (@(posedge clk) disable iff (assertions_off) !(cmd_park_valid && cmd_rel0_valid) || (cmd_park_slot != cmd_rel0_slot));
  assert property (@(posedge clk) disable iff (assertions_off) !(cmd_park_valid && cmd_rel1_valid) || (cmd_park_slot != cmd_rel1_slot));

  // the macro returns unknown data for a read of the address written on the same edge
  assert property (@(posedge clk) disable iff (assertions_off) !(read_enable && (write_full || write_next_only) && (read_address == write_address)));
`endif

endmodule
