# Corbelo-WIB

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order scheduler. Micro-ops that
depend on a load that missed in the L2 are parked here, and each fill returns only its own miss's chain
to the issue queue, four micro-ops a cycle. The block is built in ASAP7 at 1.2 GHz as one top level,
`wib_top`, and eight identical hardened partitions, `wib_bank`, each holding 128 micro-ops in two
128 x 64 two-port SRAMs. The sizing parameter `MISSES` is 96.

![routed top](doc/images/wib_top.png)

The routed top (run 007): the merge-control block at the south-west, lane logic along the west edge,
the eight partitions in one column and the staging buffers and arbiter in the east spine.

## Status

The design is not signed off. RTL freeze is declared at commit 05b915b with `MISSES` = 96, a
partition outline of 166.806 x 42.390 um and a die of 313.254 x 384.480 um (120,440 um2), as the
specification's section on RTL freeze states. Closed so far:

- The RTL and the self-checking testbench at full size; the twelve bench runs pass (run `models` also holds
  the `hazards` tests of row MC-9), and the mutant
  bars are met at both levels (28 of 30, and 20 or 19 of 20 in control logic). Coverage is in CI.
  At 5f2ab2f the top's mutant run catches 26 of 30 and 18 of 20 in control logic, just above the bar
  of 85%, and the survivors in the record and group queues, an entry-state register and the fills'
  bank set have no test yet.
- The protocol models (`make model`): the message model and the pipeline model of the final
  merge-control scheme pass, and each of the twelve faults planted in the pipeline model makes it
  fail (`make model-faults`).
- The bank: its whole sign-off run gives SIGNOFF PASS (run at ada07bf, figures in
  `runs/signoff.csv`).
- The top, routed at full size with zero DRC markers and GDS, at +19.3 ps of setup slack at SS and
  +6.6 ps of hold slack at FF after its ECO stage (flow build of bffdf20).

Open:

- The top's whole sign-off run at bffdf20 (run 009): it passed bench, equivalence, coverage, gate-level
  simulation, mutants, slack and power among others and failed size; IR drop, DRC, LVS, clocks and the
  constraint checks had not reported when the figures were written. The first run found 1,672
  n-wells inside the partitions that reach no tap, although the bank's own run passes, with the cause
  not found.
- The top's logic is 79,921 cells at 5f2ab2f by the sign-off size check, within the 81,000 that the
  limit allows (83,183 at bffdf20). With the fix of row MC-9 the check gives 80,954 cells, against
  80,292 for the RTL before the fix synthesized on the same machine, and logically equal forms of
  the fix gave 81,121 and 82,119, so the margin of 46 cells is within the synthesis's spread. That netlist has not been through the flow, equivalence or the
  whole sign-off run, and its synthesis estimate misses the clock by 79 ps.
- The top's outline is 1:1.23 against the specified 1:2 (run 005 gives the reason).
- The fix of row MC-9 of the design review, made after the freeze: a late park that found no slot
  while every slot held a waiting group blocked the fills behind it, and is now deferred to a later
  group. The bench (the `hazards` tests included) and the pipeline model pass on it, but the top's mutant,
  coverage, gate-level, equivalence and layout runs have not been repeated on this RTL.
- The second revision.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.833 ns | bank +25.2 ps at sign-off; top +19.3 ps in the flow after the ECO stage | 004 at 55e1f16; flow build of bffdf20 |
| hold at FF | met | bank +7.1 ps at sign-off; top +6.6 ps in the flow | 004; flow build of bffdf20 |
| fill to first reinsertion | at most 9 cycles | 9 cycles | bench run `latency` at 80e797b |
| sustained reinsertions | 4 a cycle | 4.00 a cycle | bench run `workload` at 80e797b |
| SLVT share | at most 28% of cells | bank 1.5%, top 20.6% of its own cells | 004; flow build of bffdf20 |
| partition starting utilization | 58% | 58.0% | 001 |
| channels between partitions | at most 10 um | 5.13 um | 007 |
| outline, width to height | about 1:2 | 1:1.23 (313.3 x 384.5 um) | 005, 007 |
| static IR drop | 1.0% partition, 2.0% top | bank 0.69%; top not run | 004 |
| router DRC | none | bank 0, top 0 | 004; flow build of bffdf20 |
| cells | planned 34,000 a bank, 27,000 top | bank 17,279, top 79,921 (sign-off count) | 003; top size check at 5f2ab2f |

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
