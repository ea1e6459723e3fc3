Corbelo-WIB integration
=======================

``wib_top`` is delivered to the chip as a hard block in ASAP7, with eight
``wib_bank`` partitions inside it. The base revision is 245.484 x 490.590 um,
and the second revision is 245.484 x 451.170 um, because it gives the north 8%
of the height to the load-store unit. The load-store unit lies to the block's
north, the issue queue's park lanes and the ROB's flush arrive on the west
edge, the L2 miss handler's fills on the south edge, and the reinsertion ports
leave on the east edge. This document gives what the chip needs to place,
connect, power, time and test the block. Behaviour at the ports is specified in
Corbelo-WIB interface, and the design in Corbelo-WIB specification.

Unless a figure names another source, the layout figures come from the routed
builds of both levels of both revisions whose layout inputs are those of commit
ba14ca1 (``make gds-top`` and ``make gds-rev2``), called the builds of ba14ca1
below. The base revision's layout inputs there are those of commit 0d275fe, and
its layout is the one signed off in the whole runs of 0d275fe (run 016) and
again at the present RTL (runs 019 and 020). The second revision's top was
rebuilt from its ECO stage at 2c8e115 with hold buffers added (run 018), and
signed off again with the same GDS at 4ebb0b2 (run 020). Its rows below that
name the build of 2c8e115 come from that build, and its pins, outline, clock
trees and scan chains are those of the build of ba14ca1. Every sign-off figure
names the run that made it.


Outline and placement
---------------------

The edges named here are those of orientation N, which the pin assignment
assumes. The standard-cell rows start on the outline, so the core is the whole
die. The partitions stand in one column, bank 0 at the south, from y = 110.16 um
in both revisions, on the pitch given below. The merge control fills the
south-west corner below the column, the lane registers line the west edge, and
the staging buffers and the arbiter lie in the east spine.

.. list-table:: Outline and placement, from the floorplan and ECO-stage reports of the builds of ba14ca1
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - Second revision
   * - Die
     - 245.484 x 490.590 um, aspect 1:2.00, 120,432 um²
     - 245.484 x 451.170 um, aspect 1:1.84, 110,755 um²
   * - Partition
     - 166.806 x 42.390 um, eight instances ``u_bank0`` to ``u_bank7``
     - 166.806 x 37.800 um, eight instances ``u_bank0`` to ``u_bank7``
   * - Partition pitch, channel
     - 47.520 um, 5.130 um
     - 43.200 um, 5.400 um
   * - West spine, east spine, north strip
     - 43.200 um, 35.478 um, 5.400 um
     - 43.200 um, 35.478 um, 0.810 um
   * - Merge control block
     - 194.022 x 105.030 um
     - 194.508 x 104.760 um
   * - Top cells after the ECO stage
     - 123,001, of which 33,662 buffers, 18,085 um² of cells
     - 127,442, of which 38,743 buffers, 18,362 um² of cells (build of 2c8e115)
   * - Utilization
     - 28.8% of the core outside the partitions, 62.2% with them
     - 30.9% of the core outside the partitions, 62.4% with them (build of 2c8e115)


Pins
----

Signal pins are 0.024 um wide and reach 0.096 um into the block from the
outline, on M4 on the west and east edges and on M5 on the north and south
edges, on a pitch of 0.096 um. The positions below are pin centres, in um from
the die's south-west corner. Bits of a bus are in ascending order, bit 0 first.

.. list-table:: Pins of the base revision, build of ba14ca1
   :header-rows: 1
   :widths: 10 34 10 14 32

   * - Edge
     - Pins
     - Layer
     - Count
     - Range
   * - West
     - ``park0_*``
     - M4
     - 137
     - y 111.180 to 124.236
   * - West
     - ``park1_*``
     - M4
     - 137
     - y 158.700 to 171.756
   * - West
     - ``park2_*``
     - M4
     - 137
     - y 206.220 to 219.276
   * - West
     - ``clk``, ``rst_n``, ``flush_valid``, ``flush_rob``
     - M4
     - 12
     - y 245.340 to 246.396
   * - West
     - ``park3_*``
     - M4
     - 137
     - y 253.740 to 266.796
   * - West
     - ``park4_*``
     - M4
     - 137
     - y 301.260 to 314.316
   * - West
     - ``park5_*``
     - M4
     - 137
     - y 348.780 to 361.836
   * - West
     - ``park6_*``
     - M4
     - 137
     - y 396.300 to 409.356
   * - West
     - ``park7_*``
     - M4
     - 137
     - y 437.052 to 450.108
   * - East
     - ``rein0_*`` to ``rein3_*``
     - M4
     - 520
     - y 220.380 to 270.204
   * - South
     - ``fill0_*``, ``fill1_*``
     - M5
     - 16
     - x 1.020 to 2.460
   * - North
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 75
     - x 1.020 to 8.124
   * - North
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - M5
     - 108
     - x 16.428 to 26.700

A park lane's pins run in the order ``valid``, ``ready``, ``miss0``,
``miss1``, ``rob``, ``payload``, and each reinsertion port's in the order
``valid``, ``data``, ``credit``. In the base revision every lane starts
1.02 um above its partition's south edge, except lane 7, which starts lower so
that it ends below the pin line. No west, east or south pin lies above the pin
line at 450.146 um, which is the second revision's die height of 451.170 um
less a pin width and a clearance of 1 um. The exact shapes are those of each
revision's abstract view (``wib_top.lef``).

**Second revision.** The pin comparison of the builds of ba14ca1
(``make pin-compare``) finds all 1,644 west, east and south pins (1,108, 520
and 16) on the same layer and in the same box as in the base revision. The 183
north pins move south by 39.420 um with the edge and keep their layer, x
positions and order, so they lie on the north edge at y = 451.170 um. Because
the partitions stand on a 43.200 um pitch there, the lanes start 1.02 to
26.94 um above their partitions' south edges.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Relation
     - ``func``
     - ``shift``
   * - ``clk``
     - Core clock, locked to a quarter of the DDR5-4800 transfer rate
     - 833 ps (1.2 GHz)
     - 10 ns, from the tester
   * - ``axi_clk``
     - ``clk`` divided by 2, rising edges aligned with ``clk``
     - 1,666 ps
     - 10 ns, from the tester, edges aligned with ``clk``

``axi_clk`` is divided outside the block, and the paths between the two clocks
inside it are timed as synchronous one-period paths without a synchronizer. The
chip must therefore deliver both clocks to the pins with their rising edges
aligned. Skew between the two pins comes off the crossing paths' margin, on top
of the 25 ps setup and 8 ps hold uncertainty that the constraints already hold.
In the timing views the AXI4-Lite ports are timed against the ``axi_clk``
pin, which the chip's constraints must define as ``clk`` divided by 2. The
timing views give the block's insertion delay from each clock pin, which
the chip's tree must balance against its own registers that talk to the block.

Each range below runs from the least to the greatest insertion of the rising
edge that a view gives (its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs).

.. list-table:: Clock insertion delay in the top's timing views of the builds of ba14ca1, at the least input slew, in ps
   :header-rows: 1
   :widths: 16 22 20 21 21

   * - Clock pin
     - Revision
     - slow
     - typical
     - fast
   * - ``clk``
     - base
     - 401 to 460
     - 304 to 349
     - 248 to 286
   * - ``clk``
     - second
     - 398 to 469
     - 302 to 354
     - 247 to 290
   * - ``axi_clk``
     - base
     - 285 to 296
     - 215 to 223
     - 175 to 182
   * - ``axi_clk``
     - second
     - 211 to 220
     - 159 to 166
     - 130 to 136


Resets
------

Both resets are asynchronous and active low at the pins, and each must stay low
for at least two cycles of its clock. Each is synchronized inside the block, so
the chip needs no synchronizer of its own. From the pin the reset is bounded to
one period of its clock (``rst_n`` 833 ps, ``axi_rst_n`` 1,666 ps in ``func``),
and its release is not timed for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_n``
     - Every ``park<L>_ready`` falls in the cycle in which the pin falls.
       Fills, flushes and credit pulses are ignored, ``rein<P>_valid`` is low
       from cycle t + 2 when the pin falls in cycle t, and the parked micro-ops
       are dropped. The AXI
       interface keeps working, and counters read 0.
     - The core takes inputs from cycle r + 3 (r + 4 close to an edge) when the
       pin rises in cycle r. Parks are accepted from cycle r + 6 at the earliest
       and cycle r + 16 at the latest with the enable bit set. Every reinsertion
       port holds 8 credits.
   * - ``axi_rst_n``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall with the
       pin in cycle u, responses stop from cycle u + 1, and a transfer in
       progress gets no response. CTRL returns to 0x1 by cycle u + 2, so parks
       are enabled. Core traffic continues.
     - The ready outputs rise between ``axi_clk`` cycles v + 2 and v + 6 when
       the pin rises in cycle v.

The cycle-by-cycle rules are those of Corbelo-WIB interface, section Resets.


Modes and scan
--------------

The block has two modes, selected by ``scan_en``: ``func`` with ``scan_en`` at
0, and ``shift`` with ``scan_en`` at 1 and both clocks at 100 MHz from the
tester. Shift leaves every register undefined, so a core reset and an AXI reset
must follow it before ``func`` traffic. Scan is full, except 35 flops at the top
with an asynchronous clear (section Modes and scan of the specification). Chain
k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains of the builds of ba14ca1, the same in both revisions
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Length
     - Content
   * - 0 to 31
     - ``clk``
     - 1,558 or 1,559
     - Four chains in each partition, bank b on chains 4b to 4b + 3
   * - 32 to 35
     - ``clk``
     - 5,120 or 5,121
     - The top's core registers
   * - 36
     - ``axi_clk``
     - 102
     - The register block

The top's core chains set the shift time, 5,121 cycles a load, or 51.2 us at
100 MHz. No chain mixes clocks.


Port budgets
------------

Each budget is the delay that the chip may spend outside the block, counted
from the mean clock arrival at the block's registers. The least delay of every
port is 0 ps. The pins take a driver of the strength of ``BUFx4_ASAP7_75t_R``
and a load of 5 fF in the block's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - Clock
     - Input
     - Output
     - Edge
   * - ``park<L>_*``, ``flush_*``
     - ``clk``
     - 330 ps
     - 330 ps
     - West
   * - ``rein<P>_*``
     - ``clk``
     - 330 ps
     - 330 ps
     - East
   * - ``fill<K>_*``
     - ``clk``
     - 420 ps
     - none
     - South
   * - ``s_axi_*``
     - ``axi_clk``
     - 800 ps
     - 800 ps
     - North
   * - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``clk``
     - 83 ps, 4.0 ns in ``shift``
     - 83 ps, 4.0 ns in ``shift``
     - North
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``axi_clk``
     - 83 ps, 4.0 ns in ``shift``
     - 83 ps, 4.0 ns in ``shift``
     - North

The other budgets are the same in both modes. The constraints by mode are
``wib_top.func.sdc`` and ``wib_top.shift.sdc``,
and the partition's are ``wib_bank.func.sdc`` and ``wib_bank.shift.sdc``.


Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layers
     - Top
     - Partition
   * - M1, M2
     - Cell rails, part of the power pins
     - Cell rails
   * - M2 to M6
     - Signals, with the side pins on M4 and the north and south pins on M5
     - Signals, with the side pins on M4 and the north pins on M5
   * - M6
     - Straps to the partitions
     - Straps, which are the partition's power pins
   * - M7
     - Signals, the long buses over the partitions, and straps
     - Not used, left to the top
   * - M8, M9
     - Power mesh alone
     - Not used

The abstract view blocks M1 to M9 over the whole outline, so no layer is left
free for the chip's wires over the block. Wires to the pins must come from
outside the outline on the pin's layer.


Power
-----

The power pins are VDD and VSS. The chip connects to them through bumps on the
M9 straps. In both revisions each rail has 44 M9 straps of 1.778 um running the
full height, a VDD and VSS pair every 50/9 um, and the straps' ends on M8 and M6
and the cell rails on M1 and M2 also reach the outline. The bumps of each rail
stand on a staggered 50 um grid with 16 um pads, VDD's first at x = 25 um and
y = 25 um and VSS's half a pitch from it both ways. Three straps of each rail
run under every pad. The sign-off IR-drop check takes its sources from the M9
straps under the pads that lie wholly on the die, at three points a strap.

The second revision loses the top row of pads of each rail, VDD's at y = 475 um
and VSS's at y = 450 um, to the shorter die. Bank 7 then draws its VSS current
from the row at y = 400 um, so from y = 340 um up three of every four M8 straps
are VSS. Below that line, and over the whole height of the base revision, the
M8 straps alternate between VDD and VSS.

.. list-table:: Bumps and M8 mesh, builds of ba14ca1 and the sign-off configurations of the tops
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Base revision
     - Second revision
   * - Pads, VDD and VSS
     - 50 and 36, top rows at y = 475 and 450 um
     - 45 and 32, top rows at y = 425 and 400 um
   * - Sources of the IR-drop check, VDD and VSS
     - 450 and 324 points
     - 405 and 288 points
   * - M8 straps, VDD and VSS
     - 84 and 84, in pairs
     - 67 and 86, one VDD to three VSS from y = 340 um

The static IR-drop limit of 3% a rail is shared out as 1.0% in a partition and
2.0% at the top, 7 mV and 14 mV at the typical 0.7 V. The chip's own grid and
bumps come on top of the 3%.

.. list-table:: IR drop and power
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Source
   * - Partition drop
     - 0.69%
     - run 013, bank at 49d74e9
   * - Top drop, worst point
     - 1.02% of VDD, 1.76% of VSS
     - run 013, top at 49d74e9
   * - Total power
     - 221.2 mW, of which 23.4 mW a partition
     - run 013
   * - Second revision, partition drop
     - 0.76%
     - run 018, partition at 53983a3
   * - Second revision, top drop, worst point
     - 1.50% of VDD, 1.94% of VSS
     - run 018, top at 2c8e115
   * - Second revision, total power
     - 224.2 mW
     - run 018
   * - SRAMs
     - 2 mW each, 16 in all
     - the specification's count



Halo and blockages
------------------

The block needs no halo inside its outline, and it carries its own blockages
and halos round the partitions (0.5 um). Around it, the chip must keep the
following:

- Pins must be reached from outside on M4 (west and east) and M5 (north and
  south), so the strip in front of each pin range must stay open on that layer
  for the chip's wires.
- The rows end on the outline, and the layout reaches beyond the south and
  north edges: wires and vias on M1 to M5 by 9 to 23 nm (M5 the most), the M9
  straps by 9 nm, the kit cells' own layers by up to 22 nm (gate cut), and a
  substrate pin label of the kit's cells by 46 nm. A neighbour abutting those
  edges must allow for these shapes, or keep its own shapes at the rule
  spacing from them. The abstract view covers them
  with its obstructions, which run from y = -0.023 to 490.613 um in the base
  revision and to 451.193 um in the second.
- Nothing of the chip may be placed or routed over the block.


Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base revision
     - Second revision
   * - Die height
     - 490.590 um
     - 92% of the base height on the row grid, 451.170 um. The north strip of
       8% goes to the load-store unit.
   * - Die width
     - 245.484 um
     - The same
   * - West, east and south pins
     - As in section Pins
     - Exactly the same positions. None lies above the pin line at 450.146 um.
   * - North pins
     - On the north edge at y = 490.590 um
     - On the lowered north edge, 39.420 um lower, with the same x positions
       and order
   * - Partitions
     - 166.806 x 42.390 um on a 47.520 um pitch
     - 166.806 x 37.800 um on a 43.200 um pitch, identical to each other,
       reshaped from the same RTL
   * - Power grid
     - M8 straps in VDD and VSS pairs, top rows of bump pads at y = 475 um
       (VDD) and 450 um (VSS)
     - Three VSS straps of every four on M8 from y = 340 um, top rows of bump
       pads at y = 425 um (VDD) and 400 um (VSS), section Power
   * - Clock insertion
     - As in section Clocks
     - From its own views (section Clocks), with ``axi_clk`` 74 to 76 ps
       earlier at the slow corner
   * - RTL, latency, targets
     - As specified
     - Unchanged

The second revision is delivered with its own views and a pin comparison
against the base, which must show the west, east and south pins unmoved.


Hand-off views
--------------

``make views`` writes the views of each revision under
``build/views/REVISION/LEVEL/`` from the routed builds as they stand, without
running a stage of the flow again. It writes only the abstracts and reference
pins that are missing or whose inputs changed, each abstract corner in a
session of its own, so that no corner's view takes another corner's delays. It
then checks every view. The base revision is built from ``build/wib_bank`` and
``build/wib_top``, the second from ``build/wib_bank_rev2`` and
``build/wib_top_rev2``. The top's outline check fails (section Known limits)
and stops make after the base revision, so ``make -k views`` is needed for
both.

.. list-table:: Views of both revisions, checked on the builds of ba14ca1 and, for the second revision's top, of 2c8e115, base and rev2 figures
   :header-rows: 1
   :widths: 18 34 36 12

   * - View
     - How it is made
     - Check
     - Result
   * - GDS, top
     - The top's routed layout merged with the partition's GDS
     - Eight instances of ``wib_bank`` with their layout, written from the
       present databases (content stamps), no layer beyond the outline
     - fails (outline)
   * - GDS, partition
     - The partition's routed layout with the kit's cells
     - No layer beyond the outline, written from the present database
     - passes
   * - Netlist
     - Routed netlist of the final database of each level
     - Module ports equal the DEF's signal pins (1,827 top, 338 partition)
     - passes
   * - Constraints, per mode
     - The flow's ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` with
       the sign-off helper's calls written out, so that they read without it.
       Each clock's port budgets count from a named reference pin, the
       register clock pin nearest the mean clock arrival at every corner,
       which a timing session of the router picks on the routed level with
       the views' parasitics.
     - Every other line equals the checkout's, no file is sourced and no
       helper called, and each reference pin is a flip-flop's clock pin in
       the netlist and the one that the session recorded
     - passes
   * - LEF
     - Abstract of the final database, pins and obstructions
     - Size equals the DEF's die, every pin equals the DEF's pin in layer,
       shape and direction (1,829 top, 340 partition)
     - passes
   * - Liberty, per corner
     - Timing model of the routed level on its extracted wires and built tree,
       from the ``func`` constraints without the driving cell, one session a
       corner. No ``shift`` view is written.
     - Pins equal the DEF's, clock-to-output slow > typical > fast (top
       1,134.2, 819.3 and 645.9 ps, and 1,182.2, 850.8 and 663.9 ps;
       partition 608.4, 408.4 and 298.8 ps, and 617.1, 419.0 and 309.2 ps),
       and the slow view's ``clk`` insertion lies within the stage figures'
       latency (top 460.5 ps in 393.6 to 487.5 ps, and 468.5 ps in 393.0 to
       503.9 ps; partition 176.2 ps in 159.6 to 214.8 ps, and 191.6 ps in
       170.7 to 232.5 ps)
     - passes
   * - SPEF, per corner
     - Extraction of the final database in each corner's session
     - Design name and ports equal the DEF's signal pins
     - passes

.. list-table:: Reference pins of the delivered constraints, the same in ``func`` and ``shift``, builds of ba14ca1 and, for the second revision's top, of 2c8e115
   :header-rows: 1
   :widths: 22 39 39

   * - Level, clock
     - base
     - rev2
   * - ``wib_bank``, ``clk``
     - ``u_miss_table.pending_count[0]$_DFF_P_/CLK``
     - ``u_miss_table.g_row[11].last_q[6]$_DFF_P_/CLK``
   * - ``wib_top``, ``clk``
     - ``u_command_pipe.park_slot[19]$_SDFF_PP0_/CLK``
     - ``u_merge_control.u_slot_table.free[45]$_SDFF_PP1_/CLK``
   * - ``wib_top``, ``axi_clk``
     - ``u_axi_regs.stall_write[4]$_SDFF_PP0_/CLK``
     - ``u_axi_regs.write_word[0]$_SDFF_PP0_/CLK``

The SRAM (``fakeregfile_128x64``) has no layout in the kit, so its cell in
both GDS files is empty, and the merged GDS holds no SRAM layout. The kit has
one set of extraction rules, so the three SPEF files are the same wires
extracted three times, not corner models of the wires. ``make check-views-bad``
shows the check rejecting a LEF with a missing and a moved pin, a netlist with
an extra port, timing views whose fast corner has the slow clock-to-output,
parasitics without a port, constraints with a changed budget, a reference pin
that is no register's and not the recorded one, constraints that still source
the helper, and a stamp made from other contents (``tests/cases/views_bad``).
The GDS rules have no bad case there, and the outline rule was seen to fail on
the top itself.


Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Limit
     - Figure
   * - Sign-off at the 1:2 outline
     - See the README's status for the whole runs of 0d275fe (run 016), which
       follow the fix of the merge control's arrival queue (design review BF-2
       to BF-5), and for the whole runs of every level of both revisions at
       4ebb0b2 (run 020).
   * - IR drop of the second revision
     - 1.94% of VSS against 2% at the top (run 018).
   * - IR drop at the 1:2 outline
     - 1.76% of VSS against 2% at the top (run 013).
   * - Layout beyond the outline
     - Up to 23 nm at the south and north edges (section Halo and blockages)
   * - SRAM timing
     - Typical view only, used at every corner under a derate, so figures
       through the SRAMs are estimates
   * - SRAM layout
     - None in the kit, so the GDS is not complete for manufacture
   * - Size at the top
     - 88,280 logic cells, buffers and ties aside, against the limit of
       125,100 (run 016). Synthesis gives 88,568 cells by the flow's count,
       the partitions aside (builds of ba14ca1).
   * - Mutants
     - 30 of 30 caught at the top, and 20 of 20 in control logic (runs 016,
       019 and 020). The partition's check caught 29 of 30 and 20 of 20 (runs
       019 and 020). Its survivor 16 (bit 7 of a chain count stuck at 0)
       cannot be caught, because a chain count in a partition of 128 entries
       is at most 127.
