# Corbelo-WIB

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order scheduler. Micro-ops that
depend on a load that missed in the L2 are parked here, and each fill returns only its own miss's chain
to the issue queue, four micro-ops a cycle. The block is built in ASAP7 at 1.2 GHz as one top level,
`wib_top`, and eight identical hardened partitions, `wib_bank`, each holding 128 micro-ops in two
128 x 64 two-port SRAMs. The sizing parameter `MISSES` is 96.

![routed top](doc/images/wib_top.png)

The routed top (run 011, build of e3cbcde): the merge-control block at the south-west, lane logic
along the west edge, the eight partitions in one column and the staging buffers and arbiter in the
east spine.

## Status

The design is not signed off. RTL freeze is declared at commit 05b915b with `MISSES` = 96, a
partition outline of 166.806 x 42.390 um and a die of 313.254 x 384.480 um (120,440 um2), as the
specification's section on RTL freeze states. The figures below come from run 011: the whole
sign-off runs of the bank and the top at e3cbcde. Closed so far:

- The RTL and the self-checking testbench at full size. The twelve runs of the sign-off bench pass
  at both levels, the late-park deadlock of row MC-9 of the design review is fixed and its bench tests
  pass inside run `models`, and coverage is in CI. The mutant bars are met: top 29 of 30 and 19 of 20 in control logic, bank 27 of 30 and 20 of 20 (run 011 at e3cbcde).
- The protocol models (`make model`): the message model and the pipeline model of the final
  merge-control scheme pass, and each of the twelve faults planted in the pipeline model makes it
  fail (`make model-faults`).
- The bank: its whole sign-off run at e3cbcde gives SIGNOFF PASS (27 checks passed; figures in
  `runs/signoff.csv`).
- The top: routed at full size with GDS, +14.5 ps of setup slack at SS and +3.0 ps of hold slack at
  FF after its ECO stage, with zero router markers (flow build of e3cbcde). Its first whole sign-off run at e3cbcde
  passed 28 checks, among them slack (48 of 48, +21.2 ps setup at SS, +2.3 ps hold), clocks and
  the constraint audits in both modes, size (80,480 logic cells), LVS, DRC, routing, bench,
  coverage, gate-level simulation and mutants. That run began while the bank's
  run was still going, so it judged the partitions at 0 mW and failed levels. The second whole run
  at e3cbcde, with the bank's report in place, passed 28 checks (levels and the timing audits of both modes included) and failed IR drop alone,
  which is listed in `signoff/pending` (run 011).
- Flat timing across the hierarchy from the sign-off extractions, between registers: +20.8 ps
  setup and +16.6 ps hold at SS, +2.3 ps hold at FF (e3cbcde). Port paths are left to the sign-off
  timing's budgets.
- The project's own scripts on the routed build of e3cbcde: scan shift through all 37 chains of the
  top and the four of the bank, the clock trees, the SLVT share (6.63% with the partitions), the
  floorplans and the four-state reset check pass.

Open:

- Static IR drop at the top: 3.72% of VDD and 3.87% of VSS against 2% in the second whole run at
  e3cbcde, both at the middle of a partition, where the check sinks each partition's current at the
  middle of each of its M6 strap pins. The top's own cells see at most 1.25%. Listed in
  `signoff/pending`. The bumps now cover the whole die and a pair of M7 straps crosses each
  partition's middle (the drop there was 4.4% before); the mesh above that point is the next step.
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
| core clock, setup at SS with OCV | 0.833 ns | bank +25.2 ps at sign-off; top +21.2 ps at sign-off (slack 48 of 48), +14.5 ps in the flow, +20.8 ps flat between registers | run 011 at e3cbcde |
| hold at FF | met | bank +7.1 ps at sign-off; top +2.3 ps at sign-off, +3.0 ps in the flow, +2.3 ps flat | run 011 at e3cbcde |
| fill to first reinsertion | at most 9 cycles | 9 cycles | bench run `latency`, run 011 at e3cbcde |
| sustained reinsertions | 4 a cycle | 4.00 a cycle | bench run `workload`, run 011 at e3cbcde |
| SLVT share | at most 28% of cells | bank 1.5%; top 14.3% of its own cells, 6.63% with the partitions | run 011 at e3cbcde |
| partition starting utilization | 58% | 58.0% | 001 |
| channels between partitions | at most 10 um | 5.13 um | 007, run 011 |
| outline, width to height | about 1:2 | 1:1.23 (313.3 x 384.5 um) | 005, 007 |
| static IR drop | 1.0% partition, 2.0% top | bank 0.69%; top 3.72% of VDD, 3.87% of VSS at the partitions' middle, 1.25% at the top's own cells (listed miss) | run 011 |
| router DRC | none | bank 0, top 0 | run 011 at e3cbcde |
| cells | planned 34,000 a bank, 27,000 top | bank 17,271, top 80,480 (sign-off count) | run 011 at e3cbcde |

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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The test command, which CI runs, is

    make ci

It runs the bench at both levels, the flow at full size through the routed ECO stage at both levels,
early constraint checks, equivalence of the last netlists to the RTL, the floorplan checks and the
quick own checks. `make model` runs the protocol models (it needs Debian's `rumur`). The tools are
listed in `tools/README.rst`. The sign-off command `signoff` is needed as well; it is the project's
sign-off and is not part of this repository. Only its verdict SIGNOFF PASS counts as signed off.

`make signoff` builds both levels to GDS and runs the sign-off command on the bank and then on the
top, followed by the own scripts. The top's run needs the bank's finished run of the same RTL and
GDS: a top run begun while the bank's run is still going counts the partitions as unjudged and at
0 mW. The bump lists of the top's IR-drop check in `signoff/wib_top.toml` are generated by
`scripts/bump_sources.py build/wib_top/pdn.def --write signoff/wib_top.toml`.
