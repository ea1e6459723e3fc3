A test for a merge that meets two drops on its target
=====================================================

Run 020 started on a new machine with an empty build folder. It adds a bench test for a slot table
fault that passed every CI test, and runs every level's whole sign-off again with that bench.

The fault. From a clean checkout of bb28388, the merged count of the slot table was reported to pass
CI with the sign of the target's delta taken from bit 0 instead of bit 1. The target of a merge is
never grown in the merge's cycle, because a park that grows a group and a park that merges two are
different cases of one pair lane, so the target's delta is 0, -1 or -2. Only -2, two fills dropping
on the target in the merge's cycle, changes the sum (by +4). The fills of an arrival are decided in
the cycle after its last step, which can be the first step of the next arrival, so the case needs two
fills of a group's other misses in the arrival just before the park that merges onto it.

The test "order: a merge onto a group whose two other misses fill in the arrival before" (d8e47cb, run
``ordering``) parks a group on misses 40, 41 and 42 and a group on 43. It presents an arrival of a park
on 44 with fills of 40 and 41, and the park on 43 and 42 from 0 to 3 cycles later, then the same without
the park on 44. The group must keep waiting after the fill of 43 and release on the fill of 42. A probe
module outside the repository, simulated as a second top that reads the slot table's inputs by
hierarchical names and not committed, showed that one of the eight rounds (the park on 44, a gap of one
cycle) brings the merge and both drops on its target into one cycle. The fault was applied by hand to a
copy of the slot table and run ``ordering`` (seed 1) was simulated in the simulator's four-state run and
in a Verilator build made with the sign-off command's own options:

==============  ====================================================================================
RTL             Bench result, both simulators
==============  ====================================================================================
with the fault  test fails: op 57 (miss 40/41) not reinserted within 60 cycles; the merged group's
                four micro-ops never reinserted, occupancy of banks 0 to 2 left at 2, 3 and 2
as committed    10 tests, 0 failed, 1,225 cycles (689 before the test)
==============  ====================================================================================

No assertion fired with the fault, so the bench's own port checks catch it.

Layout. ``make THREADS=4 gds-bank abstract-bank gds-top`` at d8e47cb rebuilt the base revision from
synthesis in about 10 minutes, and ``make gds-bank-rev2 abstract-bank-rev2 gds-top-rev2`` at 4ebb0b2
the second. Every GDS keeps the SHA-256 of runs 016 to 019 (``4637a8c783dc`` bank, ``07ef59eff9a6``
top, ``d401d0688d56`` second partition, ``803431c5babb`` second top).

Sign-off at 4ebb0b2 (the bench of d8e47cb), each run with ``--record``, each top's run after its
partition's run in the same build folder and with no other top beside it:

======================  =========  ============  =============  ============
Figure                  wib_bank   wib_top       wib_bank_rev2  wib_top_rev2
======================  =========  ============  =============  ============
verdict                 PASS, 28   PASS, 29      PASS, 28       PASS, 30
setup at SS             +25.2 ps   +10.6 ps      +19.7 ps       +12.5 ps
hold at FF              +7.1 ps    +4.5 ps       +4.7 ps        +8.5 ps
IR drop (VDD, VSS)      0.69%      1.02%, 1.76%  0.76%          1.50%, 1.94%
mutants caught          29 of 30   30 of 30      29 of 30       30 of 30
control mutants caught  20 of 20   20 of 20      20 of 20       20 of 20
threads, run time       6, 30 min  11, 77 min    4, 44 min      12, 76 min
======================  =========  ============  =============  ============

Every run gives the figures of its level's last whole run (runs 018 and 019), and ``--record`` left
``runs/signoff.csv`` unchanged. Both tops' gate-level checks pass all 12 bench runs, the new test
included, on the synthesized and the final netlist from four start states. The top's function checks
alone (``--only lock,design,bench,mutants,coverage -j 5`` at d8e47cb) passed all 12 bench runs in the
sign-off command's Verilator build, with 30 of 30 and 20 of 20 mutants caught and 99.78% of lines
covered.

CI trial. ``.ci/run`` on a clean clone of 4ebb0b2 with an empty HOME and CI_JOBS=4, beside the
partition's and the base top's runs, passed 19 of 20 steps in 38 minutes. Its top function step caught
30 of 30 and 20 of 20 mutants with the new bench. The partition's function step failed in 1 s with
"holds files that signoff did not write", because a first start of the same trial, stopped and
restarted with another environment, had left its output folder behind. Run again alone in that clone
with CI's command (``--only lock,design,bench,mutants,coverage -j 4`` into an empty folder), it passed
with 29 of 30 and 20 of 20 mutants caught. A second trial, of b199e0f (the commits after 4ebb0b2
change documents and run records only), on a clean clone with an empty HOME and CI's default jobs,
passed 20 of 20 steps in 40 minutes with no other run beside it.

Not run: the own scripts, whose inputs are the layouts of run 018, ``make signoff`` as one command, and
the release run.
