# Corbelo-WIB

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order scheduler. Micro-ops that
depend on a load that missed in the L2 are parked here, and each fill returns only its own miss's chain
to the issue queue, four micro-ops a cycle. The block is built in ASAP7 at 1.2 GHz as one top level,
`wib_top`, and eight identical hardened partitions, `wib_bank`, each holding 128 micro-ops in two
128 x 64 two-port SRAMs. The sizing parameter `MISSES` is 96.

![routed top](doc/images/wib_top.png)

The routed top (run 012, build of cbb24bf): the merge-control block at the south-west, lane logic
along the west edge, the eight partitions in one column and the staging buffers and arbiter in the
east spine.

## Status

The base revision is signed off at cbb24bf: the sign-off command gives SIGNOFF PASS for the bank
and for the top, with nothing pending. Later commits change documents and run records only. RTL
freeze is declared at commit 05b915b with `MISSES` = 96, a partition outline of 166.806 x 42.390 um and a die of 313.254 x 384.480 um (120,440 um2), as the specification's section
on RTL freeze states. The figures below come from run 012: the bank's whole sign-off run at ac384e2
and the top's at cbb24bf (the bank is unchanged between the two). Closed so far:

- The RTL and the self-checking testbench at full size. The twelve runs of the sign-off bench pass
  at both levels, the late-park deadlock of row MC-9 of the design review is fixed and its bench
  tests pass inside run `models`, and coverage is in CI. The mutant bars are met: top 29 of 30 and
  19 of 20 in control logic, bank 27 of 30 and 20 of 20 (run 012).
- The protocol models (`make model`): the message model and the pipeline model of the final
  merge-control scheme pass, and each of the twelve faults planted in the pipeline model makes it
  fail (`make model-faults`; run 011, the models are unchanged since).
- The bank: its whole sign-off run at ac384e2 gives SIGNOFF PASS (27 checks passed; figures in
  `runs/signoff.csv`).
- The top: routed at full size with GDS, +0.6 ps of setup slack at SS and +5.3 ps of hold slack at
  FF after its ECO stage, with zero router markers (flow build of cbb24bf). Its whole
  sign-off run at cbb24bf gives SIGNOFF PASS (29 checks passed, both modes): slack 48 of 48
  (+4.8 ps setup at SS, +5.3 ps hold), IR drop 1.67% of VDD and 1.35% of VSS, clocks and the
  constraint audits, levels, size (80,480 logic cells), LVS, DRC, routing, bench, coverage,
  gate-level simulation and mutants; excerpt in `runs/excerpts/wib_top_signoff.txt`.
- Static IR drop at the top, the miss of run 011 (3.72% of VDD, 3.87% of VSS): the mesh on M8 and
  M9 now uses the widest straps the kit allows, three M9 straps of each rail run under every bump
  pad, and each partition has two more M7 pairs at its middle, where the check draws its current.
  The top's run at cbb24bf reads 1.67% of VDD and 1.35% of VSS against 2% (run 012).
- Flat timing across the hierarchy from the sign-off extractions, between registers: +4.2 ps
  setup and +16.6 ps hold at SS, +5.4 ps hold at FF (build of cbb24bf). Port paths are left to the
  sign-off timing's budgets. Every driver without parasitics is sorted into a class, and the check
  fails on any driver outside the classes below (`make check-flat-unexplained` is its bad case).

  | class | meaning | drivers (extractions of 7eb0379) |
  |---|---|---|
  | unloaded | the net holds its driver alone, so it was never routed: unused carry outputs (CON) of full adders and the port buffers on the unread AXI inputs (`s_axi_awaddr[1:0]`, `s_axi_araddr[1:0]`, `s_axi_wstrb`) | 1,111: 130 adder carries in each of the eight partitions, 63 adder carries and 8 port buffers in the top |
  | unconnected | an adder's carry output pin with no net at all, which the timer still counts as a driver | 1, in the top |
  | unexplained | any other driver, or one whose net is only partly annotated | 0 |
- The project's own scripts on the routed build of cbb24bf: scan shift through all 37 chains of the
  top and the four of the bank, the clock trees, the SLVT share (5.32% with the partitions), the
  floorplans and the four-state reset check pass, and each of the bad-input cases fails as it
  should (`make checks-bad`).
- A CI trial of cbb24bf on a clean clone with an empty HOME passed 18 of 18 steps.

Open:

- The top's setup margin is thin: +4.8 ps at sign-off, +0.6 ps in the flow and +4.2 ps in flat
  timing, against +21.2, +14.5 and +20.8 ps at e3cbcde before the grid change; the flow's worst path
  is the core reset's recovery path to a lane through a chain of repair buffers.
- Two of the top's drawn mutants survive (survivors 19 and 92 in the group queue's gap bookkeeping),
  each a delay of a few cycles in when a deferred park is decided, which no port property of the
  specification bounds.
- The top's outline is 1:1.23 against the specified 1:2 (run 005 gives the reason).
- The top's size margin is small: 80,480 logic cells against 81,000, and small RTL edits move the
  synthesized count by several hundred cells.
- The second revision.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.833 ns | bank +25.2 ps at sign-off; top +4.8 ps at sign-off (slack 48 of 48), +0.6 ps in the flow, +4.2 ps flat between registers | run 012: bank at ac384e2, top at cbb24bf |
| hold at FF | met | bank +7.1 ps at sign-off; top +5.3 ps at sign-off, +5.3 ps in the flow, +5.4 ps flat | run 012 |
| fill to first reinsertion | at most 9 cycles | 9 cycles | bench run `latency`, run 012 |
| sustained reinsertions | 4 a cycle | 4.00 a cycle | bench run `workload`, run 012 |
| SLVT share | at most 28% of cells | bank 1.5%; top 11.0% of its own cells, 5.32% with the partitions | run 012, build of cbb24bf |
| partition starting utilization | 58% | 58.0% | 001 |
| channels between partitions | at most 10 um | 5.13 um | 007, run 012 |
| outline, width to height | about 1:2 | 1:1.23 (313.3 x 384.5 um) | 005, 007 |
| static IR drop | 1.0% partition, 2.0% top | bank 0.69%; top 1.67% of VDD, 1.35% of VSS at the partitions' middle, 0.68% at the top's own cells | run 012 |
| router DRC | none | bank 0, top 0 | run 012 |
| cells | planned 34,000 a bank, 27,000 top | bank 17,271, top 80,480 (sign-off count) | run 012 |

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
| `signoff/` | sign-off configurations and locked limits; `signoff/pending` lists open items when there are any (none now) |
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

`make views` writes the hand-off views of each level (GDS, routed netlist, constraints by mode, LEF,
and Liberty and SPEF at each corner) under `build/views/REVISION/` from the routed builds, and checks
them; `doc/integration.rst` lists them with their checks.

`make signoff` builds both levels to GDS and runs the sign-off command on the bank and then on the
top, followed by the own scripts. The top's run needs the bank's finished run of the same RTL and
GDS: a top run begun while the bank's run is still going counts the partitions as unjudged and at
0 mW. The bump lists of the top's IR-drop check in `signoff/wib_top.toml` are generated by
`scripts/bump_sources.py build/wib_top/pdn.def --write signoff/wib_top.toml`. `make grid-study-top` reports
the drop of each rail of the top's power grid with the partitions' power alone, in about four
minutes; it is a design aid for the grid, not a check (run 012).
