The base top's whole run, and a test for the free list's survivors
==================================================================

Run 019 used the build folder of run 018 on the same machine. It gave the base top its whole sign-off
run at the present RTL, and ran both partitions again with a bench test that catches the last two
survivors of the partition's mutant check that a test can reach.

Layout. ``make gds-bank abstract-bank gds-top`` in a checkout of 52567a5 redid only the top's ECO
stage, whose input stamp holds the revision's settings since 2c8e115. The stage wrote the same
database, and the GDS files keep the SHA-256 of runs 016 and 018 (``4637a8c783dc`` bank,
``07ef59eff9a6`` top).

Base top (``signoff run signoff/wib_top.toml --record -j 12`` at 52567a5, 2 h 24 min). The partition's
whole run of run 018 stood finished in the same build folder, and no other top ran beside it. The run
gives the figures of run 016, so ``--record`` left ``runs/signoff.csv`` unchanged::

    PASS setup/func/SS: 0.010634 ns (at least 0), fill0_id[5] to u_fill_pipe.lane_id[5]$_SDFF_PP0_/D
    PASS hold/func/FF: 0.004453 ns (at least 0), u_merge_control.u_group_queue.g_entry[4].row_gap[0]$_DFF_P_/QN
         to u_merge_control.u_group_queue.g_entry[1].row_gap[2]$_DFF_P_/SI
    PASS drop/VDD: 1.0194 % (at most 2), 7.14 mV at u_bank5 (126.603, 368.097)
    PASS drop/VSS: 1.7579 % (at most 2), 12.3 mV at u_bank7 (126.603, 462.753)
    PASS cells: 88280 cells (at most 1.251e+05), buffers and ties aside; 83400 planned
    PASS all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    PASS control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS wib_bank: build/signoff/wib_bank/report.json says PASS
    SIGNOFF PASS wib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power is 224.8 mW on the workload at TT, and the memory guard logged at least 12.5 GB free during the
run.

Free list survivors. The partition's mutant check left survivors 0 (bit 0 of the high allocator's entry
stuck at 0 on the read of a park's first entry) and 101 (``map_count > 1`` compared with 0, so one free
entry goes to both allocators). Both need a bank whose free vector is empty while a park takes from
the high allocator, or while entries return one at a time into empty allocators, and the earlier tests
reached these states only with even entries or with assertions alone firing. The test "bank 0 full on
the high allocator's last two entries, then refilled from one released group" (eb56c65, run ``cases``)
applies a core reset, fills bank 0 to 128 entries with a group of four, a chain of 120 and one park
that opens a group on the high allocator's entries 125 and 124, releases the group of four and parks
three more. Applied by hand to bank 0 of a copy of the RTL, each mutant made run ``cases`` (seed 1) fail on
the bench's own checks, with assertions on and off:

==========  ==============================================================================
Mutant      Bench errors
==========  ==============================================================================
0           op 3792 (miss 71) reinserted twice, op 3913 (miss 73) not reinserted in 600 cycles
101         op 3789 (miss 71) reinserted twice, op 3914 (miss 74) not reinserted in 600 cycles
none        16 tests, 0 failed, 8,879 cycles (8,485 before the test)
==========  ==============================================================================

The bench at eb56c65 passes at both levels in the sign-off command's own simulator build
(``--only lock,design,bench``).

Partitions at eb56c65 (``--record``). Both runs used a second build folder that holds copies of both
partitions' builds, with the GDS hashes above, so the top's run kept its partition's run. Their layout
figures are those of runs 016 and 018:

============================  ==================  ==================
Figure                        wib_bank            wib_bank_rev2
============================  ==================  ==================
verdict                       SIGNOFF PASS, 28    SIGNOFF PASS, 28
setup at SS                   +25.2 ps            +19.7 ps
hold at FF                    +7.1 ps             +4.7 ps
IR drop                       0.69%               0.76%
mutants caught                29 of 30            29 of 30
control mutants caught        20 of 20            20 of 20
run time                      60 min at -j 6      93 min at -j 4
============================  ==================  ==================

Both former survivors are caught by ``test=cases``. The one survivor left, 16 (bit 7 of a chain count
stuck at 0), cannot reach a port, because a chain count in a bank of 128 entries is at most 127.

A CI trial of eb56c65 (a clean clone, an empty HOME, CI_JOBS=4) passed 20 of 20 steps in 94 minutes.
Its function step at the top caught 30 of 30 and 20 of 20 mutants with the new bench, and its bench
check took 1,179 s beside the partitions' runs.

Not run: the tops' whole runs at eb56c65, whose benches now hold the new test; the own scripts, whose
inputs are the layouts of run 018; ``make signoff`` as one command; the release run.
