Second revision: floorplan and first build
==========================================

The second revision gives the north 8% of the top's height to the load-store unit and keeps the first
revision's netlists (``build/wib_bank/synth.v``, ``build/wib_top/synth.v``, 81,654 cells at the top).
Both levels were built from the flow of 185b694 into their own folders, the partition with
``make gds-bank-rev2 abstract-bank-rev2 THREADS=4`` and the top with ``make gds-top-rev2 THREADS=4``.

Partition. The floorplan keeps the first revision's width and takes the least height on the row grid
that holds the two register files with their halos and keeps the cells within 66%. With the scan twins
and the taps of the shorter rows (3,610.2 and 31.8 um2) the partition is 166.806 x 37.800 um, and
``make check-floorplan-bank-rev2`` reads::

    PASS utilization: 65.94% of the core outside the macros at the floorplan, target 66% within a point
    PASS utilization limit: 65.94% of the core outside the macros at the floorplan, at most 66%

Top. The die is 245.484 x 451.170 um, 92% of 490.590 um on the row grid. The column keeps the first
revision's origin (43.200, 110.160 um), and the partitions sit on a 43.20 um pitch with 5.40 um
channels, so the column ends 0.81 um below the north edge. The spines stay 43.200 and 35.478 um wide,
and the staging region takes 180.1 um of the east spine's height instead of half the column's. Every
pin is copied from the first revision's floorplan DEF to the database unit, and the 183 north pins
move south by 39.42 um. ``make check-floorplan-top-rev2`` passes every rule at placement.

Figures at the slow corner (SS, 0.63 V, 100 C), hold at FF, from each stage's figures report:

===========================  ===============  ===============  ===============  ===============
Stage                        Partition, first Partition, rev2  Top, first       Top, rev2
===========================  ===============  ===============  ===============  ===============
Global route, WNS            not compared     +14.6 ps         -19.0 ps         -55.8 ps
Global route, overflow       not compared     0 edges          1 edge           0 edges
Detailed route, WNS          not compared     not compared     not compared     -47.9 ps
After ECO, WNS               +24.0 ps         +22.3 ps         +8.1 ps          +7.9 ps
After ECO, hold WNS (FF)     +6.1 ps          +2.8 ps          +6.9 ps          +7.5 ps
Router markers               0                0                0                0
Cells                        20,531           20,852           107,757          111,631
===========================  ===============  ===============  ===============  ===============

The first revision's figures are those of its flow builds (the partition of 276ec4e, the top of 85b61cf,
with the same layout inputs as 49d74e9) that the second revision's were started from. At global route the top's worst path runs from ``u_stall_counters.write_seen[6]``
to ``stall_count[197]`` through eight delay cells from the hold repair of the clock-tree stage. The
repair rounds of the ECO stage took it to +7.9 ps, where the worst path is the merge control's
``head_unfilled0`` to ``eligible[2]``.

A trial of the top's floorplan with 8 um planned channels (a 45.36 um pitch) stopped as it should::

    Error: floorplan.tcl, 235 the column of 355.320 um from 110.160 um overruns the die of 451.170 um

Partition sign-off subset. ``signoff run signoff/wib_bank_rev2.toml --only slack,electrical,drc -j 2``
on the partition's GDS and DEF took 27 minutes::

    FAIL  electrical   11 of 13 items passed, 709 s
            fail slew/func/SS: 1 pins over; worst hold4016/A 0.3269 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold4016/A 0.3269 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 709 s
    PASS  drc          3 of 3 items passed, 1637 s

Setup is +19.7 ps and hold +5.6 ps with extracted wires. One input pin of a hold delay cell misses the
slew limit by 6.9 ps in both modes. The flow's ECO stage does not see it, and it was not mended here.

Pins. ``make pin-compare`` against the first revision's routed DEF::

    die 0.000 0.000 245.484 490.590 um, then 0.000 0.000 245.484 451.170 um, north pins moved by -39.420 um
    pins by edge: east 520, north 183, south 16, west 1108
    PASS every west, east and south pin kept, north pins moved with the edge

``signoff run signoff/wib_top_rev2.toml --only frozen -j 2``, against the same routed DEF::

    PASS  frozen       4 of 4 items passed, 436 s
            note: pins: frozen.except allows 183 changes

Ports, pin shapes and pin order show 0 changes, and the 183 allowed changes are the north pins.

Power grid. The bump lists of ``signoff/wib_top_rev2.toml`` were generated from the revision's
power-grid DEF (405 VDD and 288 VSS points). ``make grid-study-top-rev2`` gave 1.17% of VDD and
2.56% of VSS, against the limit of 2%. The worst point is the middle of ``u_bank7`` at y = 429.8 um.
The top row of VSS pads, centred at y = 450 um, no longer lies wholly on the die (its pad would reach
458 um), so the nearest VSS pads of bank 7 are those at y = 400 um. The grid was not changed, and the
VSS drop stands as a miss of the second revision until a grid or bump change is decided.

Not run: a whole sign-off run of either level of the second revision, so the ``levels`` check, the
IR-drop check, LVS and the top's DRC deck are not judged, and the partition's equivalence, bench and
layout checks rest on the first revision's runs of the same netlist.
