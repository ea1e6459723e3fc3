# Corbelo-WIB

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order scheduler. Micro-ops that
depend on a load that missed in the L2 are parked here, and each fill returns only its own miss's chain
to the issue queue, four micro-ops a cycle. The block is built in ASAP7 at 1.2 GHz as one top level,
`wib_top`, and eight identical hardened partitions, `wib_bank`, each holding 128 micro-ops in two
128 x 64 two-port SRAMs. The sizing parameter `MISSES` is 96.

![routed top](doc/images/wib_top.png)

The routed top (run 010): the merge-control block at the south-west, lane logic along the west edge,
the eight partitions in one column and the staging buffers and arbiter in the east spine.

## Status

The design is not signed off. RTL freeze is declared at commit 05b915b with `MISSES` = 96, a
partition outline of 166.806 x 42.390 um and a die of 313.254 x 384.480 um (120,440 um2), as the
specification's section on RTL freeze states. The figures below come from the sign-off runs of run
010: the bank's whole run at 54ba472 and the top's whole run at 3ee7277. Closed so far:

- The RTL and the self-checking testbench at full size. The twelve runs of the sign-off bench pass
  at both levels, and the mutant bars are met (top 28 of 30 and 18 of 20 in control logic with the
  bench cases 6 and 7, in a mutant run at 4bd2af6; bank 28 of 30 and 20 of 20). Coverage is in CI.
- The protocol models (`make model`): the message model and the pipeline model of the final
  merge-control scheme pass, and each of the eleven faults planted in the pipeline model makes it
  fail (`make model-faults`).
- The bank: its whole sign-off run gives SIGNOFF PASS (run 010 at 54ba472, the bank's sources as
  at ada07bf; figures in `runs/signoff.csv`).
- The top: routed at full size with GDS, +5.1 ps of setup slack at SS and +1.7 ps of hold slack at
  FF after its ECO stage and zero router markers (flow build of 3ee7277, repeated exactly by a CI
  trial). Its whole sign-off run at 3ee7277 passed size (79,921 logic cells), LVS, DRC, slack (48 of
  48), power, mutants, equivalence and gate-level simulation among others; IR drop, routing, clocks,
  the constraint checks and levels had not reported after 175 minutes, when these figures were
  written (run 010).
- Flat timing across the hierarchy from the sign-off extractions, between registers: +12.4 ps
  setup and +16.6 ps hold at SS, +6.0 ps hold at FF (3ee7277). Port paths are left to the sign-off
  timing's budgets.
- The project's own scripts on the top's routed build of 3ee7277: scan shift through all 37 chains,
  the clock trees, the SLVT share, the floorplan and the four-state reset check pass.

Open:

- A deadlock of the RTL (row MC-9 of the design review): a late park that needs a slot while every
  slot holds a waiting group blocks the fills behind it. The pipeline model finds it without its
  guard (`make model-late-hazard`), and the bench run `hazards` (`make check-hazards`, in CI and
  `make signoff`) fails on the RTL and is a listed miss. The RTL is frozen and not yet changed; a
  fix that defers such a late park to a later group was tried on a branch that has not landed.
- Four of the top's drawn mutants survive (three in the group queue's gap bookkeeping and one in
  the fills' bank set), each a delay in a corner case that no bench run measures.
- The top's outline is 1:1.23 against the specified 1:2 (run 005 gives the reason).
- The top's size margin is small: 79,921 logic cells against 81,000, and small RTL edits move the
  synthesized count by several hundred cells.
- The second revision.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.833 ns | bank +25.2 ps at sign-off; top slack check passes (48 of 48), +5.1 ps in the flow, +12.4 ps flat between registers | 004 at 55e1f16; run 010 at 3ee7277 |
| hold at FF | met | bank +7.1 ps at sign-off; top slack check passes, +1.7 ps in the flow, +6.0 ps flat | 004; run 010 at 3ee7277 |
| fill to first reinsertion | at most 9 cycles | 9 cycles | bench run `latency`, run 010 at 3ee7277 |
| sustained reinsertions | 4 a cycle | 4.00 a cycle | bench run `workload`, run 010 at 3ee7277 |
| SLVT share | at most 28% of cells | bank 1.5%; top 14.6% of its own cells, 6.76% with the partitions | 004; run 010 at 3ee7277 |
| partition starting utilization | 58% | 58.0% | 001 |
| channels between partitions | at most 10 um | 5.13 um | 007 |
| outline, width to height | about 1:2 | 1:1.23 (313.3 x 384.5 um) | 005, 007 |
| static IR drop | 1.0% partition, 2.0% top | bank 0.69%; top not reported | 004; run 010 |
| router DRC | none | bank 0, top 0 | run 010 |
| cells | planned 34,000 a bank, 27,000 top | bank 17,271, top 79,921 (sign-off count) | run 010 |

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
