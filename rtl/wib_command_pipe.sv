module wib_command_pipe
  import wib_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // commands decided in this cycle
  input  logic [BANKS-1:0]             next_park_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0] next_park_slot,
  input  logic [1:0]                   next_release_valid,
  input  logic [1:0][SLOT_W-1:0]       next_release_slot,
  input  logic [1:0][MISS_W-1:0]       next_release_miss,
  input  logic [1:0][BANKS-1:0]        next_release_banks,
  input  logic                         next_merge_valid,
  input  logic [SLOT_W-1:0]            next_merge_from,
  input  logic [SLOT_W-1:0]            next_merge_to,

  // park commands, straight to each bank
  output logic [BANKS-1:0]             park_valid,
  output logic [BANKS-1:0][SLOT_W-1:0] park_slot,

  // releases and merges, to the relay register beside each bank
  output logic [1:0]                   release_valid,
  output logic [1:0][SLOT_W-1:0]       release_slot,
  output logic [1:0][MISS_W-1:0]       release_miss,
  output logic                         merge_valid,
  output logic [SLOT_W-1:0]            merge_from,
  output logic [SLOT_W-1:0]            merge_to,

  // banks that may hold a chain of each slot, after the commands in the register
  output logic [MISSES-1:0][BANKS-1:0] occupied,

  // walk credits, and the banks that hold one and two for the next releases
  input  logic [BANKS-1:0][1:0]        walk_credit,
  output logic [BANKS-1:0]             credit_one,
  output logic [BANKS-1:0]             credit_two
);

  localparam int WALK_W = $clog2(WALK_DEPTH + 1);
  localparam int LATE = 4;

  logic [BANKS-1:0][1:0]        returned;
  logic [BANKS-1:0][WALK_W-1:0] credits;
  logic [BANKS-1:0][WALK_W-1:0] available;
  logic [BANKS-1:0][1:0]        spent;
  logic [BANKS-1:0][1:0]        skipped;
  logic [LATE-1:0][BANKS-1:0][1:0] expected;
  logic [1:0][BANKS-1:0]        charged;
  logic [BANKS-1:0]             parked_from;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_slot <= '0;
      release_valid <= '0;
      release_slot <= '0;
      release_miss <= '0;
      charged <= '0;
      merge_valid <= 1'b0;
      merge_from <= '0;
      merge_to <= '0;
    end else begin
      park_valid <= next_park_valid;
      park_slot <= next_park_slot;
      release_valid <= next_release_valid;
      release_slot <= next_release_slot;
      release_miss <= next_release_miss;
      charged[0] <= next_release_valid[0] ? next_release_banks[0] : '0;
      charged[1] <= next_release_valid[1] ? next_release_banks[1] : '0;
      merge_valid <= next_merge_valid;
      merge_from <= next_merge_from;
      merge_to <= next_merge_to;
    end
  end

  // banks that may hold a chain of each slot: set by parks, moved by merges, cleared by releases; a
  // killed park counts too, which only costs a walk credit
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      parked_from[b] = park_valid[b] && (park_slot[b] == merge_from);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < MISSES; s++) begin
        logic [BANKS-1:0] parked;
        logic cleared;
        for (int b = 0; b < BANKS; b++) begin
          parked[b] = park_valid[b] && (park_slot[b] == SLOT_W'(s));
        end
        cleared = (release_valid[0] && (release_slot[0] == SLOT_W'(s))) || (release_valid[1] && (release_slot[1] == SLOT_W'(s)));
        if (cleared || (merge_valid && (merge_from == SLOT_W'(s)))) begin
          occupied[s] <= '0;
        end else if (merge_valid && (merge_to == SLOT_W'(s))) begin
          occupied[s] <= occupied[s] | parked | occupied[merge_from] | parked_from;
        end else begin
          occupied[s] <= occupied[s] | parked;
        end
      end
    end
  end

  // a release takes a walk credit only in the banks whose row may hold a chain for it; every other bank
  // finds its row empty and returns the credit four cycles after the command register, which is taken
  // off again
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      spent[b] = {1'b0, charged[0][b]} + {1'b0, charged[1][b]};
      skipped[b] = ({1'b0, release_valid[0]} + {1'b0, release_valid[1]}) - spent[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      expected <= '0;
      credits <= {BANKS{WALK_W'(WALK_DEPTH)}};
    end else begin
      returned <= walk_credit;
      expected <= {expected[LATE-2:0], skipped};
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits[b] - WALK_W'(spent[b]) + WALK_W'(returned[b]) - WALK_W'(expected[LATE-1][b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      available[b] = credits[b] - WALK_W'(spent[b]);
      credit_one[b] = available[b] >= WALK_W'(1);
      credit_two[b] = available[b] >= WALK_W'(2);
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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_checks
    walk_credit_bound: assert property (@(posedge clk) disable iff (assertions_off) credits[b] <= WALK_W'(WALK_DEPTH));
    walk_credit_cover: assert property (@(posedge clk) disable iff (assertions_off) WALK_W'(spent[b]) <= credits[b]);
    empty_returns_expected: assert property (@(posedge clk) disable iff (assertions_off) expected[LATE-1][b] <= returned[b]);
  end

  release_slots_differ: assert property (@(posedge clk) disable iff (assertions_off) !(&release_valid) || (release_slot[0] != release_slot[1]));
`endif

endmodule
