Arrival queue fixed, and both levels at one commit
==================================================

Run 013 left the merge control's arrival queue able to overflow and lose a fill (design review BF-2
to BF-4). This record gives the RTL change that bounds it, its bench figures, the top's build with the
larger queue, and the whole sign-off runs of both levels at 0d275fe.

Cause. The queue grows only in a cycle in which the decision opens no group from it, and fills cannot
be held back. Three rules of the earlier RTL let accepted parks hold the decision for any length of
time: a step waited for a ready slot or late-queue room, which may wait on port credit (BF-4); every
further park of an arrival that needed a merge waited out the merge and went a step at a time
(BF-3); and the lanes were held only at eight queued arrivals, however many decision cycles the
accepted records still owed (BF-2).

Fix (f26b31e). A park that needs a slot in a step with no ready slot at all, with every later lane of
the step on the same new miss, and a late park without late-queue room, are deferred instead of
stopping the step. In the step of a merge every further park on two misses leaves the group and is
decided in a later one. The lanes are held on a weighted count: queued arrivals, recorded empty
cycles, 2 for every queued record and 3 more for one on two different misses, at a hold level of 40.
The count leaves out the records on the lane registers, whose wires from lane 7 had 11.9 ps at global
route, and counts the empty cycles a cycle late from registered events, with the lanes held at 39.
Parks of four cycles are then not yet counted when ready falls, so the queue holds 40 + 4 x 8 x 5 =
200 entries (specification, section Backlog). Each arrival is staged a cycle before it is written into
the queue, so the lane wires do not fan out to every entry. The change's own review against the
budgets is row BF-5 of the design review.

Bench. Every run of the sign-off bench passes, the backlog and merge burst tests included, and a new
test of ports without credit (BF-4, ``+test=no_credit``), which overflowed the old queue at cycle 345,
now defers its parks and keeps the queue empty. ``make queue-depth`` runs each bench run from the RTL
with a probe bound into the merge control:

============================  ========  ============  ==========  ===============
Run                           arrivals  empty cycles  hold count  cycles held
============================  ========  ============  ==========  ===============
workload                      0         0             16          0 of 1,823
random, seed 1                10        16            101         1,077 of 2,697
random, seed 2                12        19            111         1,367 of 2,647
random, seed 3                6         19            122         1,400 of 2,815
review                        48        17            181         277 of 1,835
backlog                       48        7             181         109 of 212
merge burst                   17        1             42          5 of 178
ports without credit          0         0             16          0 of 703
============================  ========  ============  ==========  ===============

Latency stays 9 cycles from fill to first reinsertion and the workload 4.00 reinsertions a cycle. The
review run's burst of eight parks a cycle (DR-5) is never held. Two survivors of the mutant check got
tests in run cases: case 8 flushes parks after their stores in every bank and then reuses their
entries (top survivor 102), and a test hands bank 0's last free entry to the high allocator (bank
survivor 29). Bank survivor 16, bit 7 of a chain count, cannot be reached, since a chain count in a
bank of 128 entries is at most 127.

Synthesis gives 88,576 cells for the top (81,654 before), within the size check's 125,100. The
floorplan script sizes the merge control's block from its cell area: 194.022 x 105.030 um, against
154.224 um wide before, within the west spine and the column.

.. image:: ../doc/images/wib_top.png
   :width: 400

The routed top of f26b31e's build (ECO stage), as signed off at 0d275fe.

Build of f26b31e (``make gds-top THREADS=4``, the bank's build unchanged):

=========================  ============  ============  ============  ============  ============
Figure (SS, hold also FF)  placement     clock tree    global route  routed        ECO stage
=========================  ============  ============  ============  ============  ============
setup WNS                  -4.8 ps       -12.4 ps      +5.8 ps       -24.7 ps      +10.1 ps
setup TNS                  -0.005 ns     -0.02 ns      0             -0.21 ns      0
hold WNS, SS / FF          +0.8 ps       +14.5 / +5.3  +16.6 / +5.8  +12.0 / +4.8  +12.0 / +4.8
overflow edges                                         0
router markers                                                       0             0
=========================  ============  ============  ============  ============  ============

At placement the one failing endpoint was ``scan_in[2]`` into bank 0. After routing the worst paths
ran from the stall counters and the register block's write data to ``s_axi_rdata``, and two ECO rounds
closed them. The top has 123,001 cells (33,662 buffers), 15.0% of them SLVT, and the ``clk`` tree
reaches its registers in 483 to 510 ps at the slow corner.

One-cycle paths that the column stretches (``make long-paths-top``, global route, slack at SS):

=====================================  ==========  ==========
Path                                   run 013     this build
=====================================  ==========  ==========
lane 7's record to its record queue    +11.9 ps    +49.4 ps
park command to bank 7                 +42.3 ps    +38.7 ps
fill broadcast to lane 7               +14.1 ps    +80.4 ps
=====================================  ==========  ==========

Own scripts on this build: scan shift through all 37 chains of the top and the 4 of the bank, the x
check, the SLVT share (7.32% with the partitions), both clock trees and the top's floorplan check
pass. A sign-off subset on this layout before the whole runs (``--only
slack,electrical,ir,power,drc,lvs,routing``) passed slack 48 of 48, electrical and LVS.

Whole runs at 0d275fe (``--record``). The bank's run (``signoff run signoff/wib_bank.toml -j 8``, about
1 h) gives SIGNOFF PASS with 28 checks: +25.2 ps setup at SS, +7.1 ps hold, 0.69% IR drop, 17,271
cells, mutants 28 of 30 and 19 of 20. Its layout is that of run 013, since the partition's RTL and flow
are unchanged. The top's run (``signoff run signoff/wib_top.toml -j 12``, begun once the bank's had
finished, about 2 h 40 min) reported::

    PASS setup/func/SS: 0.010634 ns (at least 0), fill0_id[5] to u_fill_pipe.lane_id[5]$_SDFF_PP0_/D
    PASS drop/VDD: 1.0194 % (at most 2), 7.14 mV at u_bank5 (126.603, 368.097)
    PASS drop/VSS: 1.7579 % (at most 2), 12.3 mV at u_bank7 (126.603, 462.753)
    PASS cells: 88280 cells (at most 1.251e+05), buffers and ties aside; 83400 planned
    PASS all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    SIGNOFF PASS wib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: slack 48 of 48, +10.6 ps setup and +4.5 ps hold, clocks (insertion 442 ps, skew 27 ps),
the constraint audits, LVS, DRC, routing, power (224.8 mW on the workload at TT), levels and goals
(die area 120,432 um2) pass. Excerpts of both reports are in ``runs/excerpts/``, and the figures in
``runs/signoff.csv``.

Flat timing on those extractions (``make check-flat``): +19.5 ps setup and +11.0 ps hold at SS,
+4.4 ps hold at FF in the functional mode, 1,110 of 292,688 drivers without parasitics (1,107
unloaded, 3 unconnected, 0 unexplained).

Before the whole runs, a CI trial of 28580a9 (the code of 0d275fe with the second revision's grid and
ECO changes, which leave the first revision's layout byte-identical) on a clean clone with an empty
HOME passed 20 of 20 steps in about 1 h 45 min.

Second revision with the new RTL. ``make gds-rev2`` at 0db7770 built the partition (+22.3 ps setup,
+2.8 ps hold at FF after ECO) and the top (merge control 194.508 x 104.760 um, no overflow at global
route, +8.3 ps setup and +4.3 ps hold at FF after one ECO round, no router marker). ``make
pin-compare`` keeps every west, east and south pin and moves the 183 north pins by -39.42 um in order.
The grid study reads 1.50% of VDD and 1.93% of VSS, as in run 015. The partition's whole run at
9e74cd5 (``signoff run signoff/wib_bank_rev2.toml -j 6``) gives SIGNOFF PASS with 28 checks: +19.7 ps
setup, +4.7 ps hold, 0.76% IR drop, worst slew 0.298 ns.

Not run or still open: the second revision's top has no whole run; the bank's whole run drew two
survivors without a test (0, a stuck bit of the free list's high entry, and 101, the constant of
``map_count > 1``), besides survivor 16, which cannot be reached; the pipeline model checks the new
rules only at a small size.
