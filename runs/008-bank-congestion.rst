Bank congestion over the register files
=======================================

The placed bank of commit f4fba7d (placement unchanged since 55e1f16) was routed globally with the
flow's layer settings by ``make congestion-bank``, which counts the nets whose route guides cross each
register file on M5 and M6 and reads the router's congestion map over the macros. M1 to M4 are
blocked over the macros, so the payload from the west logic to the east output registers must cross
them on M5 or M6. Each register file is 33.6 um tall, about 525 M6 tracks less the straps.

==========================  ========  ========  ===========  ===========  ==================
Register file, layer        Nets      Gcells    Mean usage   Max usage    Gcells at 100%
==========================  ========  ========  ===========  ===========  ==================
``u_sram_high``, M5         101       812       73.9%        100%         116
``u_sram_low``, M5          65        812       73.4%        100%         116
``u_sram_high``, M6         206       812       59.8%        100%         14
``u_sram_low``, M6          201       812       58.7%        100%         28
==========================  ========  ========  ===========  ===========  ==================

About 200 nets cross each register file on M6, well inside its
525 tracks, and the gcells at 100% on M6 lie under the M6 supply straps, which run east and west
across the whole bank (the dark rows of the map below). M5 over the macros carries the vertical
supply straps and the register files' own pin escapes, so its usage is higher, but it is not needed
for the crossing. The flow's own global route of the placement left 16 edges short of tracks, all
along the die's south edge west of the macros (the first near 61.6, 0.6 um), none over the register
files; after the clock tree its global route left none, and the detailed route had zero router
violations (run 004).

.. image:: wib_bank_congestion_M6.png

The map shows M6 alone, blue for free and red for full; the two bright columns are the register
files. It was drawn at global route only, and the routed database's own track usage was not read.
