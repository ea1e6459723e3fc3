# Corbelo-WIB

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order scheduler. Micro-ops that
depend on a load that missed in the L2 are parked here, and each fill returns only its own miss's chain
to the issue queue, four micro-ops a cycle. The block is built in ASAP7 at 1.2 GHz as one top level,
`wib_top`, and eight identical hardened partitions, `wib_bank`, each holding 128 micro-ops in two
128 x 64 two-port SRAMs. The sizing parameter `MISSES` is 96.

![routed top](doc/images/wib_top.png)

The routed top at 1:2 (run 016, flow build of f26b31e, the layout of 0d275fe): the merge-control
block in the south-west corner below the column, lane logic along the west edge, the eight partitions
in one column and the staging buffers and arbiter in the east spine.

## Status

Both revisions are signed off at the present RTL and bench. Whole runs of the sign-off command
(`--record`) at 4ebb0b2 give SIGNOFF PASS at every level (run 020): both partitions with 28 checks each,
the base top with 29 and the second revision's top with 30, `levels` included. The bench there holds
a test in run `ordering` that catches a slot table fault reported from a clean checkout of bb28388 as
passing every CI test (design review, section Survivors of the mutant check). The layouts are those
of runs 016 and 018 (the same GDS SHA-256). The own scripts pass on both revisions' builds (run 018,
the same layouts). Nothing is listed in `signoff/pending`.

The RTL was changed after freeze at f26b31e, with the bench's failing backlog and merge burst tests
as its reason: the merge control's arrival queue could overflow and lose a fill (design review BF-2 to
BF-4). Parks that would wait on a release are deferred, further parks on two misses leave a merge's
step, the lanes are held on a weighted backlog at a hold level of 40, and the queue holds 200 arrivals
(specification, sections Fill and merge control and RTL freeze). RTL freeze is declared at commit
05b915b with `MISSES` = 96; the die is 245.484 x 490.590 um at 1:2 within the frozen area. At 6d3b7a1
the assertions were given a guard for shift, outside synthesis, and the synthesized netlists of both
levels stayed byte-identical. Run 018's layouts of the base revision and of both partitions have the
GDS of run 016 (the same SHA-256, also from a clean checkout of 2c8e115); the second revision's top was
rebuilt from its ECO stage at 2c8e115 with a wider hold margin.

Closed:

- The top at about 1:2: 245.484 x 490.590 um, with the merge control as one 194.022 x 105.030 um block
  in the south-west corner below the column, a stated departure from the plan's rule that the top's
  logic sits in the spines, because the merge control routes only as a compact block (run 005). The
  block widened from 154.224 um with the larger arrival queue (run 016). The floorplan check holds the
  specification's floorplan and scan targets itself, compares both the flow's settings and the placed
  design with them, and fails on bad cases of both revisions.
- The arrival queue is bounded (specification, section Backlog): the backlog, merge burst and
  ports-without-credit tests pass, the deepest queue in any bench run is 48 of 200 (`make
  queue-depth`), and the review run's eight parks a cycle are never held (run 016).
- The core reset reaches each region through a register stage of its own, all released at one edge,
  so no reset path crosses the die in a cycle (design review LC-1). The bench's reset runs pass.
- Assertions rest while `scan_en` is high and until the reset of their clock domain that follows. The
  bench test of shift in mid-traffic followed by both resets fails with the RTL before 6d3b7a1 and
  passes with it (run 017).
- Layout of the base revision at 0d275fe: setup and hold in both modes (top slack 48 of 48), IR drop
  (top 1.02% of VDD and 1.76% of VSS, bank 0.69%), LVS, DRC, routing, clocks and the constraint audits,
  size and power pass in the sign-off runs of run 016, and again with the same figures in the whole
  runs of runs 019 and 020; excerpts of every level's run 020 in `runs/excerpts/`.
- Second revision (runs 018 to 020): the partition at 53983a3, eb56c65 and 4ebb0b2 (SIGNOFF PASS, 28
  checks, +19.7 ps setup, +4.7 ps hold, IR 0.76%) and the top at 2c8e115 and 4ebb0b2 (SIGNOFF PASS, 30
  checks, +12.5 ps setup at SS, +8.5 ps hold at FF, IR drop 1.50% of VDD and 1.94% of VSS, mutants 30 of
  30 and 20 of 20, 224.2 mW). Flat timing of the second revision found a hold miss of 2.8 ps at FF
  between the register block and the stall counters, which the flow's own extraction did not show;
  the second revision's ECO now repairs hold to 10 ps, which added 5,491 hold cells to its top.
- Flat timing across the hierarchy from the sign-off extractions of run 018: base +19.5 ps setup and
  +11.0 ps hold at SS, +4.4 ps hold at FF; second revision +11.6 ps, +18.0 ps and +4.6 ps. Every
  driver without parasitics is sorted into a class, and the check fails on any driver outside the
  classes below (`make check-flat-unexplained`). The report also gives the worst path between the two
  clocks in each direction (specification, section Clocking).

  | class | meaning | drivers, base (second revision) |
  |---|---|---|
  | unloaded | the net holds its driver alone, so it was never routed: unused carry outputs (CON) of full adders and the port buffers on the unread AXI inputs (`s_axi_awaddr[1:0]`, `s_axi_araddr[1:0]`, `s_axi_wstrb`) | 1,107 (1,107) |
  | unconnected | an adder's carry output pin with no net at all, which the timer still counts as a driver | 3 (13) |
  | unexplained | any other driver, or one whose net is only partly annotated | 0 (0) |
- The project's own scripts on the builds of run 018, both revisions: scan shift through all 37 chains
  of the top and the four of the bank, the four-state reset check, the SLVT share (7.32% with the
  partitions, 6.94% in the second revision), both clock trees, the floorplan checks and the pin
  comparison pass, and so do their bad cases.
- The one-cycle paths that the taller column stretches meet at global route: lane 7's record to its
  queue +49.4 ps, the park command to bank 7 +38.7 ps, the fill broadcast to lane 7 +80.4 ps; fill to
  the first reinsertion stays 9 cycles (run 016).
- A bound on a deferred late park (interface, section Release rule: sent by t + 18 after the fill
  that returns its slot), checked in run `models`.
- Mutants: the tops' whole runs catch 30 of 30, and 20 of 20 in control logic (runs 016, 019 and 020).
  The partitions' whole runs catch 29 of 30 and 20 of 20 (runs 019 and 020): the test "bank 0 full on
  the high allocator's last two entries, then refilled from one released group" of run `cases`
  catches the former survivors 0 (bit 0 of the free list's high entry stuck at 0) and 101 (a constant
  inverted in `map_count > 1`), as the earlier cases catch 102 and 29. The remaining survivor 16
  cannot be caught (Open below).
- A slot table fault outside the sign-off command's draw, the sign of a merge target's delta taken
  from bit 0 instead of bit 1, fails the test "order: a merge onto a group whose two other misses
  fill in the arrival before" of run `ordering` (d8e47cb), in the simulator's four-state run and in a
  Verilator build with the sign-off command's options, by the bench's own port checks (run 020).
- Hand-off views of both revisions (`make -k views` on the builds of run 018): the delivered
  constraints stand alone, with each clock's reference pin written out from the routed level, and
  every check of the views passes but the top's outline (below). The integration notes list them.

Open:

- The flow extracts its routed database, and the sign-off command the layout read back from its DEF,
  which gives about 15% more parasitics and 9 to 11 ps later clock arrivals at FF on the second
  revision's top. The base top's ECO keeps its hold margin of 3 ps, with +4.5 ps at sign-off (run
  016). Extracting as the sign-off does in the flow changes both layouts and is not done.
- The bank's survivor 16, bit 7 of a chain count stuck at 0, cannot be caught: a chain keeps each
  micro-op in an entry of its own and adds its end entry, so a count in a bank of 128 entries is at
  most 127, and the park credits hold it lower (124 in the bank limits test). The top's earlier
  survivors 19 and 92 changed the group queue's per-entry gap count-down, which f26b31e removed (the
  head's gap counts down in its copy only), so they are no longer drawn; no test aims at the new gap
  total.
- The pipeline model follows the new decision rules at a small size (hold level 5, queue 15, no lane
  registers and no recorded empty cycles); the queue's full-size bound rests on the derivation and the
  bench, not on a model.
- The second revision's top reads 1.94% of VSS drop against 2% (run 018), with 0.06% left in hand.
- The top's GDS reaches up to 23 nm past its south and north edges (rows and tracks start on the die
  edge); `make views` reports it and the integration notes list it.
- The release run (`signoff run --release`) has not been made. Run 020 gives whole runs of all four
  levels at one commit, 4ebb0b2, but not as a release.
- `make signoff` has not been run end to end as one command; runs 018 to 020 ran its sign-off steps by
  hand in its order, and run 020 left out the own scripts. The two tops' runs do not fit side by side
  in 47 GB at 6 and 7 threads, and a top's run needs its partition's finished run in the same build
  folder.
- The bench's stimulus block on the falling clock edge stores with blocking assignments values that
  another block reads on the same edge, so a Verilator build may read either value; the simulator's
  Verilator build notes it (`tb/wib_tb.sv`, the `negedge clk` block). Verilator also warns of possible
  side effects (SIDEEFFECT) in two index expressions of the reference model's loops over its groups,
  which only read. The bench passes in both simulators; neither place was changed. The new free list
  test catches survivor 0 only while the high allocator holds the odd entry 125 when the bank fills;
  a change to the allocators, the credit reserve or the test's group sizes could leave it passing
  without catching that mutant. The ordering test catches the slot table fault in one of its eight
  rounds only (a park in the earlier arrival and the merging park one cycle after it), the one that
  brings the merge and both fills' drops on its target into one cycle; a change to the decision
  timing could leave it passing without catching that fault. The bench cannot see the slot table, so
  it does not check that the round still meets the case.

A CI trial of b199e0f on a clean clone with an empty HOME and CI's default jobs passed 20 of 20 steps
in 40 minutes, its function steps with 30 of 30 and 20 of 20 mutants caught at the top and 29 of 30
and 20 of 20 at the partition (run 020). The commits after b199e0f change documents only.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.833 ns | bank +25.2 ps, top +10.6 ps at sign-off (slack 48 of 48), +10.1 ps in the flow, +19.5 ps flat between registers; second revision: partition +19.7 ps, top +12.5 ps at sign-off, +11.6 ps flat | run 016, 0d275fe, the same in runs 019 and 020; run 018, 2c8e115, the same in run 020 |
| hold at FF | met | bank +7.1 ps, top +4.5 ps at sign-off, +4.8 ps in the flow, +4.4 ps flat; second revision: partition +4.7 ps, top +8.5 ps at sign-off, +4.6 ps flat | run 016, 0d275fe, the same in runs 019 and 020; run 018, 2c8e115, the same in run 020 |
| static IR drop | 1.0% partition, 2.0% top | bank 0.69%; top 1.02% of VDD, 1.76% of VSS; second revision: partition 0.76%, top 1.50% of VDD, 1.94% of VSS | run 016, 0d275fe, the same in runs 019 and 020; run 018, 2c8e115, the same in run 020 |
| cells | planned 17,300 a bank, 83,400 top (specification's corrected plan) | bank 17,271, top 88,280 (sign-off count, at most 125,100) | run 016, 0d275fe, the same in runs 019 and 020 |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; bank 29 of 30, 20 of 20; second partition 29 of 30, 20 of 20 | run 020, 4ebb0b2 |
| fill to first reinsertion | at most 9 cycles | 9 cycles | bench run `latency`, run 016 |
| sustained reinsertions | 4 a cycle | 4.00 a cycle | bench run `workload`, run 016 |
| SLVT share | at most 28% of cells | bank 1.5%; top 15.0% of its own cells, 7.32% with the partitions; second revision 6.94% with the partitions | run 016, build of f26b31e; run 018 |
| partition starting utilization | 58% | 58.0% | 001 |
| channels between partitions | at most 10 um | 5.13 um | run 013 |
| outline, width to height | about 1:2 | 1:2.00 (245.484 x 490.590 um), the merge control in a block below the column instead of a spine | run 016 |
| router DRC | none | bank 0, top 0, in both revisions | run 016, run 018 |
| arrival queue | never overflows | at most 48 of 200 in the bench; bound derived in the specification | `make queue-depth`, run 016 |

Figures through the SRAMs rest on their typical-only timing view and are estimates. Run records and
the table of runs are in `runs/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, and the SRAM's behavioural model |
| `model/` | Murphi models of the park, fill, merge and flush protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts by level |
| `checks/`, `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configurations and locked limits; `signoff/pending` lists the open items |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The test command, which CI runs, is

    make ci

It runs the bench at both levels, the flow at full size through the routed ECO stage at both levels,
early constraint checks, equivalence of the last netlists to the RTL, the floorplan checks and the
quick own checks. `make model` runs the protocol models (it needs Debian's `rumur`). The tools are
listed in `tools/README.rst`. The sign-off command `signoff` is needed as well; it is the project's
sign-off and is not part of this repository. Only its verdict SIGNOFF PASS counts as signed off.

`make gds-rev2` builds the second revision of both levels from the first revision's netlists into
folders of their own, and `make pin-compare` compares the two revisions' routed tops pin by pin (run
014). `make -k views` writes the hand-off views of each level of both revisions (GDS, routed netlist,
constraints by mode with their reference pins written out, LEF, and Liberty and SPEF at each corner)
under `build/views/REVISION/` from the routed builds, and checks them; `doc/integration.rst` lists them
with their checks. Without `-k` the top's listed outline failure stops it after the base revision.

`make signoff` builds both levels of both revisions to GDS and runs the sign-off command on the two
partitions side by side and then on the two tops, one after the other (side by side with
`SIGNOFF_TOPS=side`, at `SIGNOFF_JOBS` threads each, 7 by default), followed by the own scripts on
each revision. A top's run needs its partition's finished run of the same RTL and GDS: a top run
begun while the partition's run is still going counts the partitions as unjudged and at 0 mW. The
bump lists of the top's IR-drop check in `signoff/wib_top.toml` are generated by
`scripts/bump_sources.py build/wib_top/pdn.def --write signoff/wib_top.toml`. `make grid-study-top` reports
the drop of each rail of the top's power grid with the partitions' power alone, in about four
minutes; it is a design aid for the grid, not a check (run 012).
