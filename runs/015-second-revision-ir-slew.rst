Second revision: VSS drop at bank 7 and the partition's slew
===========================================================

Run 014 left two misses in the second revision: 2.56% of VSS drop at bank 7 in the top's grid study,
against the top's share of 2.0%, and one pin over the slew limit in the partition's sign-off subset.
Both were traced to their cause and mended in the revision's own settings. The first revision's
layout is unchanged.

VSS drop at bank 7
------------------

The VSS bumps stand in rows at y = 50 to 450 um. On the die of 451.170 um the pads of the top row
would reach 458 um, so the bump list ends at the row at 400 um (288 VSS points, 405 VDD). Bank 7's
middle, where the study draws its current, lies at (126.6, 429.8) um, 30 um north of that row and
midway between the VSS columns at x = 100 and 150 um. The grid study was run again with the current
of each grid segment written out (``analyze_power_grid -enable_em``). Across y = 408.8 um, just
above the top VSS pads, 33.2 mA flows north on M9, which is all of bank 7's 33.5 mA, mostly on the
straps over the pads at 100 and 150 um. From there it has to reach the middle of the partition along
the M8 mesh.

Three trials of the study, each with one layer's resistance halved, showed which layer sets the
drop:

===================  ================
Layer halved         VSS drop, bank 7
===================  ================
none                 2.56%
M7                   2.46%
M9                   2.23%
M8                   1.99%
===================  ================

M8 carries the current sideways and sets most of the drop, and it is already filled with 1.92 um
straps at the spacing of wide wires. VDD has room to spare at the north end, because its top row at
425 um lies over bank 7 and its columns line up with the partitions' middles. From 340 um up, the
revision's M8 mesh therefore repeats VDD, VSS, VSS, VSS at the same slots of 2.92 um, so VSS has three
straps of every four there. Below 340 um the pairs are those of the first revision. The grid
generator drops the first strap of a stripe set that starts next to the set below it, so the band
starts one slot above the last pair and leaves the slot at 334.34 um empty. The same pattern over the
whole die gave 2.06% of VSS and 1.99% of VDD in a trial and was not taken.

``make grid-study-top-rev2``, before and after:

=====  ===========================  ===========================
Rail   Before (run 014 grid)        After
=====  ===========================  ===========================
VDD    1.17% (8.2 mV), bank 4       1.50% (10.5 mV), bank 6
VSS    2.56% (17.9 mV), bank 7      1.93% (13.5 mV), bank 7
=====  ===========================  ===========================

::

    VDD: Worstcase IR drop: 1.05e-02 V, Percentage drop : 1.50 %
    VSS: Worstcase IR drop: 1.35e-02 V, Percentage drop : 1.93 %

Bank 2 follows bank 7 at 13.48 mV of VSS drop and is unchanged by the band. Both are within 0.07% of
the share of 2.0%, so little is left in hand. M9 is unchanged, so the bump lists that
``scripts/bump_sources.py`` writes into ``signoff/wib_top_rev2.toml`` came out the same (405 VDD
and 288 VSS points). The first revision's power-grid DEF, written with the changed script from its
own floorplan, is byte-identical to that of the build of 49d74e9.

A trial that also fed the top row's pads from their parts on the die (two points on each of their
straps) gave 2.01% of VSS with the first revision's M8 pairs. It was not taken, because the
specification counts only pads that lie wholly on the die.

Partition slew
--------------

The pin over the limit, ``hold4016/A``, is the input of a hold delay cell beside the west register
file's ``wdata_in[39]``. Its net runs 115 um from a NAND2x1 at x = 7.1 um (19.7 fF in sign-off's
extraction). The ECO stage repaired slew up to the limit itself, and its own extraction read
318.4 ps there, where sign-off read 326.9 ps. The revision's ECO stage now keeps 10% of each slew
limit in hand, and it also runs a round when a pin lies within that margin. The first revision keeps
a margin of 0, and its ECO database came out byte-identical.

``make gds-bank-rev2 abstract-bank-rev2 THREADS=4`` rebuilt the partition. The ECO stage took one
round, and its figures read::

    slow setup wns_ps 22.3 tns_ps 0.0
    fast hold wns_ps 2.8 tns_ps 0.0
    cells 20857 cell_area_um2 3981.9 taps_um2 31.8
    rounds 1
    limit_violations 0
    slew_in_hand_pct 10.5

``signoff run signoff/wib_bank_rev2.toml --only electrical --out build/so_elec -j 4`` took 5.6
minutes::

    PASS  electrical   13 of 13 items passed, 334 s

=====================  ==================================  ==================================
Figure                 Before (run 014)                    After
=====================  ==================================  ==================================
Worst slew, sign-off   hold4016/A 0.3269 ns (func, shift)  hold4008/A 0.2980 ns (func, shift)
Worst slew, flow       hold4016/A 318.4 ps                 hold4008/A 286.4 ps
hold4016/A, flow       318.4 ps                            228.6 ps
Setup WNS after ECO    +22.3 ps                            +22.3 ps
Hold WNS (FF)          +2.8 ps                             +2.8 ps
Cells                  20,852                              20,857
=====================  ==================================  ==================================

Rebuilt top
-----------

``make gds-top-rev2 THREADS=4`` then built the top through GDS with the new grid and the rebuilt
partition's views:

===========================  ===============  ===============
Stage                        Run 014          Run 015
===========================  ===============  ===============
Global route, WNS            -55.8 ps         +9.3 ps
Global route, overflow       0 edges          1 edge
Detailed route, WNS          -47.9 ps         -25.7 ps
After ECO, WNS               +7.9 ps          +10.2 ps
After ECO, hold WNS (FF)     +7.5 ps          +7.4 ps
Router markers               0                0
Cells                        111,631          108,975
===========================  ===============  ===============

The one edge over the router's reserve is a vertical edge at the east edge (x = 244 um,
y = 202 um), one track over on a signal layer, away from the band. The band is on M8, which carries
no signal.

Not run
-------

No whole sign-off run of either level of the second revision, so sign-off's IR-drop check, which
sinks a partition's current at the middle of each M6 strap, the top's DRC deck and LVS have not judged
the new grid. The partition's slack and DRC subsets were not run again after the ECO change; the
flow's slack is unchanged. The pin comparison and the frozen check were not run on the rebuilt top.
The grid study loads the grid with the partitions' power alone.
