# Corbelo-WIB

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order scheduler. Micro-ops that
depend on a load that missed in the L2 are parked here, and each fill returns only its own miss's chain
to the issue queue, four micro-ops a cycle. The block is built in ASAP7 at 1.2 GHz as one top level,
`wib_top`, and eight identical hardened partitions, `wib_bank`, each holding 128 micro-ops in two
128 x 64 two-port SRAMs. The sizing parameter `MISSES` is 96.

![routed top](doc/images/wib_top.png)

The routed top at 1:2 (run 013, flow build of 85b61cf, the layout of 49d74e9): the merge-control
block in the south-west corner below the column, lane logic along the west edge, the eight partitions
in one column and the staging buffers and arbiter in the east spine.

## Status

The design is not signed off. The bench's backlog test finds that the merge control's arrival queue
can overflow and lose a fill (design review BF-2 to BF-4), so run `review` fails, and with it the
mutant, gate-level and coverage checks, which repeat every run. These stand in `signoff/pending`. The
fix is a change of the merge control's decision rules; it is modelled (`model/wib_backlog.m`) and not
yet in the RTL.

The last whole sign-off runs are those of 49d74e9 (run 013, `--record`): SIGNOFF FAIL for the bank,
whose coverage check stopped at run `review` before the coverage row was in `signoff/pending`
(24 checks passed; bench, mutants and gate-level simulation open), and SIGNOFF FAIL for the top (24 checks passed; coverage failed likewise, and levels failed on the bank's FAIL; bench, mutants and gate-level simulation open). Every
layout check passed at both levels. Later commits add the second revision's scripts, the hand-off
views, the integration notes, a second overflow test, the backlog model and documents; they leave the
RTL, the constraints and the base revision's flow unchanged. RTL freeze is declared at commit 05b915b
with `MISSES` = 96 (specification, section RTL freeze); the die was floorplanned again at 1:2 within
the frozen area, 245.484 x 490.590 um.

Closed:

- The top at about 1:2 (run 013): 245.484 x 490.590 um, with the merge control as one
  154.224 x 105.030 um block in the south-west corner below the column, a stated departure from the
  plan's rule that the top's logic sits in the spines, because the merge control routes only as a
  compact block (run 005). The floorplan check measures the outline and the pin line of the second
  revision and fails on bad cases of both.
- The core reset reaches each region through a register stage of its own, all released at one edge,
  so no reset path crosses the die in a cycle (design review LC-1). The bench's reset runs pass.
- Layout of both levels at 49d74e9: setup and hold in both modes (top slack 48 of 48), IR drop (top
  1.02% of VDD and 1.76% of VSS, bank 0.69%), LVS, DRC, routing, clocks and the constraint audits, size
  and power pass in the sign-off runs; excerpts in `runs/excerpts/`.
- Flat timing across the hierarchy from the sign-off extractions of 49d74e9: +9.4 ps setup and
  +16.6 ps hold at SS, +6.7 ps hold at FF. Every driver without parasitics is sorted into a class,
  and the check fails on any driver outside the classes below (`make check-flat-unexplained`).

  | class | meaning | drivers (extractions of 49d74e9) |
  |---|---|---|
  | unloaded | the net holds its driver alone, so it was never routed: unused carry outputs (CON) of full adders and the port buffers on the unread AXI inputs (`s_axi_awaddr[1:0]`, `s_axi_araddr[1:0]`, `s_axi_wstrb`) | 1,095 |
  | unconnected | an adder's carry output pin with no net at all, which the timer still counts as a driver | 2 |
  | unexplained | any other driver, or one whose net is only partly annotated | 0 |
- The project's own scripts on the flow build of 85b61cf (the layout of 49d74e9): scan shift
  through all 37 chains of the top and the four of the bank, the four-state reset check, the SLVT share
  (6.92% with the partitions), both clock trees and the floorplan checks pass.
- The one-cycle paths that the taller column stretches meet at placement and global route: lane 7's
  record to its queue (+11.9 ps at global route), the park command to bank 7 (+42.3 ps), the fill
  broadcast to lane 7 (+14.1 ps); fill to the first reinsertion stays 9 cycles.
- A bound on a deferred late park (interface, section Release rule: sent by t + 18 after the fill
  that returns its slot), checked in run `models`; the bank's survivor 10 has a test.
- The second revision's scripts (run 014): partition 166.806 x 37.800 um at 65.94%, top
  245.484 x 451.170 um, both routed with zero router markers (+22.3 and +7.9 ps after ECO), and
  `make pin-compare` shows every west, east and south pin unmoved and the north pins 39.42 um lower in
  order. Hand-off views (`make views`) and the integration notes (`doc/integration.rst`).

Open:

- The arrival queue's overflow (design review BF-2 to BF-4). The planned rules (defer instead of
  waiting, defer further merging parks, a weighted hold of the lanes, a queue of 160 entries) pass the
  backlog model at its small size; the RTL change, its bench tests and the full-size bound are next.
- Mutant survivors: the top's 19 and 92 (the group queue's gaps) are not caught by the new bound's
  test. The top's 102 and the bank's 29 have tests in run `cases` (design review, section Bench
  findings). The bank's 16, bit 7 of a chain count stuck at 0, cannot be caught: a chain keeps each
  micro-op in an entry of its own and adds its end entry, so a count in a bank of 128 entries is at
  most 127, and the park credits hold it lower (124 in the bank limits test). The mutant check has not
  been run again with the new tests.
- The second revision is not signed off. Its grid study reads 1.50% of VDD and 1.93% of VSS drop,
  with 0.07% left in hand at banks 7 and 2, once the M8 mesh gives three straps of every four to VSS
  from 340 um up (run 015). Run 014 read 2.56% of VSS at bank 7, because the top row of VSS bumps no
  longer fits on the shorter die. The partition's electrical check passes (worst slew 0.298 ns against
  0.32 ns) with 10% of each slew limit kept in hand by its ECO stage (run 015). No whole run of either
  second-revision level, so sign-off's IR-drop check has not judged the new grid.
- The top's GDS reaches up to 23 nm past its south and north edges (rows and tracks start on the die
  edge); `make views` reports it and the integration notes list it.
- The release (both revisions signed off from one commit) is not reached.

A CI trial of 45a24cd on a clean clone with an empty HOME (CI_JOBS=4) passed 20 of 20 steps in about
75 minutes; the commits after it change documents and run records only.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.833 ns | bank +25.2 ps, top +10.2 ps at sign-off (slack 48 of 48), +8.1 ps in the flow, +9.4 ps flat between registers | run 013, 49d74e9 |
| hold at FF | met | bank +7.1 ps, top +6.6 ps at sign-off, +6.9 ps in the flow, +6.7 ps flat | run 013, 49d74e9 |
| fill to first reinsertion | at most 9 cycles | 9 cycles | bench run `latency`, run 013 |
| sustained reinsertions | 4 a cycle | 4.00 a cycle | bench run `workload`, run 013 |
| SLVT share | at most 28% of cells | bank 1.5%; top 15.1% of its own cells, 6.92% with the partitions | run 013, build of 85b61cf |
| partition starting utilization | 58% | 58.0% | 001 |
| channels between partitions | at most 10 um | 5.13 um | run 013 |
| outline, width to height | about 1:2 | 1:2.00 (245.484 x 490.590 um), the merge control in a block below the column instead of a spine | run 013 |
| static IR drop | 1.0% partition, 2.0% top | bank 0.69%; top 1.02% of VDD, 1.76% of VSS | run 013, 49d74e9 |
| router DRC | none | bank 0, top 0 | run 013 |
| arrival queue | never overflows | overflows in the backlog test (design review BF-2) | run 013 |
| cells | planned 17,300 a bank, 83,400 top (specification's corrected plan) | bank 17,271, top 81,090 (sign-off count, at most 125,100) | run 013 |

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
014). `make views` writes the hand-off views of each level (GDS, routed netlist, constraints by mode, LEF,
and Liberty and SPEF at each corner) under `build/views/REVISION/` from the routed builds, and checks
them; `doc/integration.rst` lists them with their checks.

`make signoff` builds both levels to GDS and runs the sign-off command on the bank and then on the
top, followed by the own scripts. The top's run needs the bank's finished run of the same RTL and
GDS: a top run begun while the bank's run is still going counts the partitions as unjudged and at
0 mW. The bump lists of the top's IR-drop check in `signoff/wib_top.toml` are generated by
`scripts/bump_sources.py build/wib_top/pdn.def --write signoff/wib_top.toml`. `make grid-study-top` reports
the drop of each rail of the top's power grid with the partitions' power alone, in about four
minutes; it is a design aid for the grid, not a check (run 012).
