Assertions in shift, delivered constraints, and both revisions at one commit
============================================================================

This record covers runs 017 and 018. Two defects were mended without a change to any synthesized
netlist: the RTL's assertions fired in shift and after it, and the delivered constraints called a
helper of the sign-off command. The floorplan check now holds the floorplan and scan targets itself.
Run 018 rebuilt every level of both revisions from a clean checkout on another machine, found a hold
miss of the second revision's top in flat timing, mended it by ECO, and ran the sign-off command at
both levels of both revisions.

Assertions in shift (6d3b7a1). Every concurrent assertion was disabled by the core reset alone. In
shift, ``scan_en`` drives the test enable of every clock gate, so each gated register loads its
functional input on every edge, and the invariants that the assertions check no longer hold until the
next reset. A simulation that raised ``scan_en`` after traffic stopped at the first edge on the record
queue's head check. A guard in each module with assertions (``wib_shift_guard``, outside synthesis)
now holds the checks off while ``scan_en`` is high and from then until the reset of the module's clock
domain. The bench test "shift in mid-traffic, then both resets" (in run ``reset_core``, alone as
``+test=shift``) fails with the RTL before the change (10,308 failed assertions) and passes with it.
Synthesis of both levels gives netlists byte-identical to those of run 016, and the equivalence check
proves the last netlists of both levels equal to the RTL (``make equiv-bank equiv-top``, 10 s and
106 s on the build of run 018).

Delivered constraints. The views rules write each mode's constraints with the reference pins of the
port budgets resolved from the routed database, and the views check compares their budgets with the
flow's constraints and rejects a file that still sources the helper (case ``tests/cases/views_bad``).

Floorplan check. The check holds the figures of the targets (58%, 66%, 10 um, 1:1.8 to 1:2.2, 3.5:1
to 4.5:1, chains within 5%) and compares both the settings and the placed design with them. Its bad
cases (11 um channels under a 12 um limit, a starting utilization of 60%, and others) fail it.

Run 017, at 6d3b7a1. Whole runs of both partitions gave SIGNOFF PASS with 28 checks and the figures of
run 016 (bank +25.2 ps setup, +7.1 ps hold, IR drop 0.69%; second revision +19.7 ps, +4.7 ps, 0.76%).
The base top's run was cut off when its machine was shut down, with every check that had reported
passed. No record of it remains beyond that.

Run 018, from a clean checkout at 53983a3 (``make gds-bank abstract-bank gds-top gds-bank-rev2
abstract-bank-rev2 gds-top-rev2`` at 4 threads, 25 minutes). The GDS files of all four levels have the
same SHA-256 as those of run 016 (``4637a8c783dc`` bank, ``07ef59eff9a6`` top, ``d401d0688d56``
second partition, ``a88378de05c4`` second top). Both partitions' whole runs give SIGNOFF PASS with 28
checks, with the figures of run 016.

Flat timing of the second revision on the extractions of its first sign-off attempt failed hold at
FF by 2.8 ps, in both modes::

    flat timing func fast setup 313.0 ps hold -2.8 ps, ... fail
    Startpoint: u_axi_regs.stall_write[1]$_SDFF_PP0_ (clocked by axi_clk)
    Endpoint: u_stall_counters.stall_count[40]$_SDFFE_PP0P_ (clocked by clk)

The path lies in the top alone, and timing the top with the partition's views on the same extraction
gives -2.7 ps, so the top's sign-off run would miss hold too. The flow's own extraction at the ECO
stage gives +4.4 ps on that path: the clock arrives 4.8 ps earlier at the counter and the data 2.4 ps
later. The flow extracts its routed database, whereas the sign-off command reads the layout back from
the DEF. Both extractions of the rebuilt layout below, one from the database and one from its DEF read
back with the same LEFs and rules, differ in the same way: the DEF's extraction is 15% larger (210 MB
against 184 MB of SPEF), the clock reaches the registers of these paths 9 to 11 ps later at FF, and
the worst hold between registers falls from +11.8 ps to +10.1 ps. Setting the kit's via resistances in
the flow's extraction moved the path by less than 0.1 ps. The fix (2c8e115) gives the second
revision's ECO a hold margin of 10 ps instead of 3, and the top was rebuilt from its ECO stage:

=========================  ==============  ===============
Second revision's top      run 016 build   after 2c8e115
=========================  ==============  ===============
setup WNS at SS (flow)     +8.3 ps         +8.2 ps
hold WNS at FF (flow)      +4.3 ps         +11.8 ps
cells                      121,951         127,442
cell area                  18,042 um2      18,362 um2
router markers             0               0
=========================  ==============  ===============

.. image:: wib_top_rev2_routed.png
   :width: 300

The second revision's top after the ECO stage of 2c8e115 (``make picture-top-rev2``).

The first top runs were started while the partitions' runs were still going, and were stopped, since
the command looks up each partition's run once, at the start. Both tops were run again at 2c8e115
once the partitions' reports were in place.

Whole runs of the tops at 2c8e115 (``--record``). The second revision's top (``signoff run
signoff/wib_top_rev2.toml -j 7``, 2 h 51 min) reported::

    PASS setup/func/SS: 0.012515 ns (at least 0), park5_payload[103] to u_lane5.payload_q[103]$_DFF_P_/D
    PASS hold/func/FF: 0.008481 ns (at least 0), u_lane2.payload_q[4]$_DFF_P_/QN to u_lane2.miss0_q[4]$_DFF_P_/SI
    PASS drop/VDD: 1.5036 % (at most 2), 10.5 mV at u_bank6 (126.603, 386.997)
    PASS drop/VSS: 1.9381 % (at most 2), 13.6 mV at u_bank7 (126.603, 429.813)
    PASS mapped: 0 cell types with no Liberty and no [[macro]] entry
    PASS cells: 88280 cells (at most 1.251e+05), buffers and ties aside; 83400 planned
    PASS all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    PASS control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS wib_bank: build/signoff/wib_bank_rev2/report.json says PASS
    SIGNOFF PASS wib_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

Its other figures: the base revision's ports, pins and pin order kept (0 changes, the north pins
excepted), clocks (insertion 443 ps, skew 49 ps), the constraint audits, LVS, DRC, routing, power
(224.2 mW on the workload at TT), levels and goals (die area 110,755 um2) pass. The excerpt is in
``runs/excerpts/`` and the figures in ``runs/signoff.csv``.

The base top's run (``-j 6``, begun two minutes later) was stopped by a memory guard after 43 minutes,
when less than 2.5 GB was free beside the second revision's run, with lock, design, size, structure,
placement, crossings and equivalence passed. The two tops' runs need more than the machine's 47 GB
side by side at these thread counts, and there was no time left for the base top's run alone, so the
base top has no whole run at the present RTL. Its layout is the one that run 016 signed off.

Flat timing on the extractions of run 018 (``make check-flat``, and for the second revision with the
``FLAT_*`` settings of ``make signoff``):

==========================  ================  ======================  =====================
Figure                      base              second, first attempt   second, 2c8e115
==========================  ================  ======================  =====================
setup at SS, func           +19.5 ps          +11.6 ps                +11.6 ps
hold at SS, func            +11.0 ps          +17.2 ps                +18.0 ps
hold at FF, func            +4.4 ps           -2.8 ps                 +4.6 ps
hold at FF, shift           +4.4 ps           -2.8 ps                 +7.4 ps
``axi_clk`` to ``clk``      +27.3 ps setup    +28.9 ps setup          +28.9 ps setup
                            +34.0 ps hold     -2.8 ps hold            +20.9 ps hold
``clk`` to ``axi_clk``      +185.3 ps setup   +175.0 ps setup         +175.1 ps setup
                            +116.8 ps hold    +168.4 ps hold          +168.3 ps hold
unexplained drivers         0                 0                       0
==========================  ================  ======================  =====================

The own scripts on the builds of run 018 pass for both revisions: scan shift through 37 chains of the
top (5,377 cycles) and 4 of the bank, the four-state reset check, the SLVT share (7.32% and 6.94% with
the partitions), the clock trees, the floorplan checks and the pin comparison, and every bad case of
``make checks-bad``, the floorplan and views checks. ``make -k views`` passes every view check of both
revisions but the tops' outline (23 nm at the south and north edges, a listed limit). The second
revision's top takes new reference pins for its delivered constraints (the integration notes' table),
and its timing views give the insertion delays of the build of ba14ca1.

A CI trial of 53983a3 on a clean clone passed the function step of the top and was then stopped by
the memory guard. A second trial, of 2c8e115 with an empty HOME (CI_JOBS=4), passed 20 of 20 steps in
84 minutes.

Not run or still open: the base top's whole run at the present RTL; the base revision's ECO keeps the
3 ps hold margin and the flow's extraction, which differs from the sign-off's; the bank's survivors 0
and 101 still have no test; ``make signoff`` has not been run as one command on this machine.
