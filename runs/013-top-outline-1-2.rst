Top at 1:2, reset stages and the arrival queue's overflow
=========================================================

The base revision had signed off at an outline of 1:1.23 (run 012). This record gives the new
floorplan at about 1:2, the reset distribution that the longer die needed, the builds that judged
them, and the whole runs at 49d74e9, in which the bench's new backlog test fails on an overflow of the
merge control's arrival queue.

Floorplan. The outline keeps the die area frozen at RTL freeze (120,440 um2) at a height twice the
width: 245.484 x 490.590 um on the row and site grids, 120,432 um2. The column of partitions ends
5.40 um below the north edge and starts at 110.16 um. The merge control fills the south-west corner
below it, 154.224 x 105.030 um at 50%, its height what the column leaves and its width from its cell
area. It reaches 111.0 um under the column. The east spine is sized for the staging buffers (35.478
um) and the west spine takes the rest (43.200 um). Every west, east and south pin lies below the pin
line, the second revision's die height on the row grid (451.170 um) less a pin width and 1 um,
450.146 um. Lane 7's pins would cross it from bank 7's south edge, so they run from 437.052 to
450.108 um. The floorplan check now measures the outline (1:1.8 to 1:2.2) and the pin line, and
fails on the old outline and on a pin at 450.95 um of a 490.32 um die (``make check-floorplan-top-bad``).

Trial build of 7eb0379 (the RTL before the reset stages, ``make gds-top THREADS=4``):

=========================  ============  ============  ============  ============
Figure (SS, hold also FF)  placement     clock tree    global route  ECO stage
=========================  ============  ============  ============  ============
setup WNS                  -22.9 ps      +1.9 ps       +15.9 ps      +2.6 ps
hold WNS, SS / FF          +0.7 ps       +15.8 / +5.0  +23.3 / +7.2  +4.1 / +4.3
overflow edges                                         0
router markers                                                       0
=========================  ============  ============  ============  ============

At placement the one failing path was the core reset's release from ``u_core_reset.second_stage`` to
``u_lane5.park_ready``, 245 um through a chain of repair buffers. With setup at +2.6 ps after routing,
the ECO stage now runs its repair rounds until setup meets 8 ps (and hold 3 ps), not only on negative
slack; on this build one round gave +9.5 ps with no router violation (c1065b1).

Setup margin and the partitions' extra M7 pairs. Run 012 left open why the top's setup fell from
+21.2 to +4.8 ps when each partition got two more M7 pairs. A scratch build of 7eb0379 with those
pairs left out of the power grid, and nothing else changed, read +12.0 ps at global route against
+15.9 ps with them, and +5.8 ps after routing against +2.6 ps. Its placement already differed (0.0 ps against
-22.9 ps), although the pairs lie over the partitions alone, so the two builds differ in more than the
tracks the pairs block. The pairs cost no margin that shows beyond the few picoseconds by which the
routed slack moves between such builds, so they stay, and the ECO stage's margin covers that spread.
The cause of run 012's larger loss at the old outline was not measured there and is not known.

Reset stages. The core reset now leaves the synchronizer through a register stage for each region
(``wib_reset_stage``: each lane, the merge control, the staging buffers and arbiter, the flush pipe,
the counters), all released at the same edge, and each partition's reset stage takes its lane's copy
(design review LC-1, commits ac4e623 to 825ff7d). The core leaves reset one cycle later. The bench's
reset runs pass, and the x check, equivalence and lint pass. Synthesis gives 81,654 cells.

Build of 85b61cf, the RTL of the whole runs (the same layout inputs as 49d74e9):

=========================  ============  ============  ============  ============  ============
Figure (SS, hold also FF)  placement     clock tree    global route  routed        ECO stage
=========================  ============  ============  ============  ============  ============
setup WNS                  -95.2 ps      -6.6 ps       -19.0 ps      -29.5 ps      +8.1 ps
setup TNS                  -0.83 ns      -0.02 ns      -0.06 ns      -1.07 ns      0
hold WNS, SS / FF          +0.8 ps       +17.1 / +5.2  +22.7 / +5.5  +21.8 / +6.1  +21.8 / +6.9
overflow edges                                         1, 0 short
router markers                                                       0             0
=========================  ============  ============  ============  ============  ============

At placement the flush inputs reached the staging buffers' flush registers 245 um away through weak
buffers, and ``rst_n`` reached ``u_stage_reset`` late; repair closed both by the clock tree. After
routing, the worst paths ran from the register block's stall writes (``u_axi_regs.stall_write``) to
the stall counters, and the ECO stage's one round closed them. The top has 107,757 cells (25,699
buffers), 15.1% of them SLVT. The ``clk`` tree reaches the registers in 491 to 539 ps at the slow
corner (14 to 17 stages), against 377 to 413 ps in run 012, as it now spans 490 um.

One-cycle paths that the column stretches (``make long-paths-top``, slack at SS):

=====================================  =================  =================
Path                                   placement          global route
=====================================  =================  =================
lane 7's record to its record queue    +48.7 ps           +11.9 ps
park command to bank 7                 +68.1 ps           +42.3 ps
fill broadcast to lane 7               +67.0 ps           +14.1 ps
=====================================  =================  =================

Fill to the first reinsertion stays 9 cycles (bench run latency).

Own scripts on the build of 85b61cf: scan shift through all 37 chains of the top and the 4 of the
bank, the x check, the SLVT share (6.92% with the partitions), both clock trees and the top's
floorplan check pass.

Flat timing. Run 012's flat timing counted 1,111 of 278,471 drivers without parasitics. On the
extractions of 7eb0379 all 1,112 are nets with no wire: 1,103 unused carry outputs of full adders (130
in each partition and 63 in the top), 8 port buffers on the unread AXI address and strobe inputs, and
one adder carry pin with no net. The script now sorts each such driver into a class and fails on any
it cannot explain, in place of allowing 1% (bad case: ``make check-flat-unexplained``).

The arrival queue. A directed test in run review (backlog) offers parks on two new misses on every
lane, then their fills two a cycle. Each such park is decided in a step of its own, the lanes' ready
falls only at a half-full queue, and fills cannot be held back, so the 32-entry arrival queue fills and
its overflow assertion fails (design review BF-2). A second test (merge burst, alone as
``+test=merge_burst``) overflows it with eight parks accepted in one cycle that each need a merge,
after which no park is accepted, so no hold of the lanes can bound it (BF-3). A third case, reasoned
and not yet tested, stops the decision while the ports have no credit (BF-4). Scratch builds with a
128-entry queue peaked at 49 and 62 entries in the two tests. The fix changes the merge control's
rules and needs the pipeline model first; it is not made here. The tests stay as listed misses in
``signoff/pending``, with the mutant, gate-level and coverage checks that repeat run review.

Whole runs at 49d74e9 (``--record``). The bank's run (``signoff run signoff/wib_bank.toml -j 6``, 50
min) gives SIGNOFF FAIL: 24 checks passed, bench, mutants and gate-level simulation are open on the
listed backlog test, and coverage stopped at run review with an error, as no pending row named it yet
(the row came in the next commit). Its layout figures are those of run 012 (+25.2 ps setup at SS,
+7.1 ps hold at FF, 0.69% IR drop, 17,271 cells), since the partition's layout is unchanged. A
whole run of the bank at 276ec4e, before the reset stages and the new bench tests, had given SIGNOFF
PASS with 28 checks under the new locked limits (cells at most 25,950, die area at most 7,071 um2).
The top's run (``signoff run signoff/wib_top.toml -j 12``) reported::

    FAIL run/test=review: %Error: wib_group_queue.sv:121: Assertion failed in wib_tb.dut.u_merge_control.u_group_queue.group_queue_no_overflow: 'assert' f
    ERROR run: run test=review of wib_tb does not pass: %Error: wib_group_queue.sv:121: Assertion failed in wib_tb.dut.u_merge_control.u_group_queue.group
    ERROR run: with no mutant on, run test=review of wib_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 2160: op 1006 (lane
    PASS cells: 81090 cells (at most 1.251e+05), buffers and ties aside; 83400 planned
    PASS drop/VDD: 1.0194 % (at most 2), 7.14 mV at u_bank5 (126.603, 368.097)
    PASS drop/VSS: 1.7577 % (at most 2), 12.3 mV at u_bank7 (126.603, 462.753)
    PASS cells/shift: cells take 1.97 times as long at slow as at fast (over 1)
    FAIL wib_bank: build/signoff/wib_bank/report.json says FAIL
    SIGNOFF FAIL wib_top (not signed off): 24 passed; failed: coverage, levels; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: slack 48 of 48, +10.2 ps setup at SS and +6.6 ps hold, clocks 16 of 16 (insertion 454 ps,
skew 42 ps), the constraint audits, LVS, DRC, routing, power (221.2 mW) and goals (die area
120,432 um2) pass. Coverage failed as in the bank's run, and levels failed because the bank's run
says FAIL. The run took 2 h 16 min.

Flat timing on those extractions (``make check-flat``): +9.4 ps setup and +16.6 ps hold at SS,
+6.7 ps hold at FF in the functional mode, 1,097 of 277,357 drivers without parasitics (1,095
unloaded, 2 unconnected, 0 unexplained).

Not run: a whole run after the commits that follow 49d74e9 (they change no RTL, constraint or base
flow), the mutant check on a passing bench, and any whole run of the second revision (run 014).
