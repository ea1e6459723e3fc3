Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Figures before the clock tree
use ideal clocks and estimated parasitics. The SRAM has only a typical timing view, so every figure that
passes through it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 1e2cc7f
     - wib_bank
     - placement
     - +44.0
     - 0
     - -3.2
     - none
     - not routed
     - 3,362 (scan netlist)
     - 001-bank-first-placement
   * - 002
     - 8d32b63
     - wib_top
     - placement
     - -483.5
     - -801.1
     - +1.3
     - not run
     - not routed
     - 10,189 (scan netlist)
     - 002-top-first-placement
   * - 004
     - 55e1f16
     - wib_bank
     - sign-off, routed
     - +25.2
     - 0
     - +7.1 (FF)
     - none
     - 0
     - 3,946
     - 004-bank-routed
   * - 005
     - 86ea841
     - wib_top
     - routed, ECO
     - -14.0
     - -0.55
     - +4.7 (FF)
     - 160 edges over reserve, none short of tracks
     - 0
     - 16,037
     - 005-top-floorplan-and-route
   * - 006
     - 80e797b
     - wib_top
     - placement
     - +27.6
     - 0
     - +0.8
     - not run
     - not routed
     - not recorded
     - 006-top-rtl-closure
   * - 007
     - 80e797b
     - wib_top
     - routed, ECO (CI trial)
     - +2.2
     - 0
     - +6.7 (FF)
     - not recorded
     - 0
     - 15,914
     - 007-top-routed-ci
   * - 008
     - f4fba7d
     - wib_bank
     - global route of the placement, congestion map
     - not timed
     - not timed
     - not timed
     - none over the register files
     - not routed
     - not recorded
     - 008-bank-congestion
   * - 009
     - bffdf20
     - wib_top
     - routed, ECO, GDS, whole sign-off run
     - +19.3
     - 0
     - +6.6 (FF)
     - not recorded
     - 0
     - 15,609
     - 009-top-signoff
   * - 010
     - 3ee7277
     - wib_top
     - routed, ECO, GDS, whole sign-off run
     - +5.1
     - 0
     - +1.7 (FF)
     - not recorded
     - 0
     - 15,481
     - 010-top-size-taps-deadlock
   * - 011
     - e3cbcde
     - wib_top
     - routed, ECO, GDS, whole sign-off run
     - +14.5
     - 0
     - +3.0 (FF)
     - not recorded
     - 0
     - 15,384
     - 011-top-ir-audit-deadlock-fix
   * - 012
     - cbb24bf
     - wib_top
     - routed, ECO, GDS, whole sign-off run (PASS)
     - +0.6
     - 0
     - +5.3 (FF)
     - not recorded
     - 0
     - 15,340
     - 012-top-grid-ir
   * - 013
     - 7eb0379
     - wib_top
     - trial at 1:2, routed, ECO
     - +2.6
     - 0
     - +4.3 (FF)
     - 0 edges
     - 0
     - 15,563
     - 013-top-outline-1-2
   * - 013
     - 49d74e9
     - wib_bank
     - whole sign-off run (FAIL: coverage; bench, mutants, gate-level open)
     - +25.2
     - 0
     - +7.1 (FF)
     - not recorded
     - 0
     - 3,946
     - 013-top-outline-1-2
   * - 013
     - 49d74e9
     - wib_top
     - routed at 1:2, ECO, GDS, whole sign-off run (FAIL: coverage, levels; bench, mutants, gate-level open)
     - +8.1
     - 0
     - +6.9 (FF)
     - 1 edge, 0 short
     - 0
     - 15,272
     - 013-top-outline-1-2
   * - 014
     - 185b694
     - wib_bank_rev2
     - routed, ECO, GDS, sign-off subset (slack, electrical, DRC)
     - +22.3
     - 0
     - +2.8 (FF)
     - none
     - 0
     - 3,982
     - 014-second-revision
   * - 014
     - 185b694
     - wib_top_rev2
     - routed, ECO, GDS
     - +7.9
     - 0
     - +7.5 (FF)
     - none
     - 0
     - 15,564
     - 014-second-revision
   * - 015
     - 0ffb9f1
     - wib_bank_rev2
     - routed, ECO, GDS, sign-off subset (electrical)
     - +22.3
     - 0
     - +2.8 (FF)
     - none
     - 0
     - 3,982
     - 015-second-revision-ir-slew
   * - 015
     - 1cebd74
     - wib_top_rev2
     - routed, ECO, GDS, grid study
     - +10.2
     - 0
     - +7.4 (FF)
     - 1 edge, 0 short
     - 0
     - 15,437
     - 015-second-revision-ir-slew
   * - 016
     - f26b31e
     - wib_top
     - routed, ECO, GDS (flow build)
     - +10.1
     - 0
     - +4.8 (FF)
     - none
     - 0
     - 18,085
     - 016-arrival-queue-closure
   * - 016
     - 0d275fe
     - wib_bank
     - whole sign-off run, SIGNOFF PASS
     - +25.2
     - 0
     - +7.1
     - none
     - 0
     - 3,946
     - 016-arrival-queue-closure
   * - 016
     - 0d275fe
     - wib_top
     - whole sign-off run, SIGNOFF PASS
     - +10.6
     - 0
     - +4.5
     - none
     - 0
     - 18,085
     - 016-arrival-queue-closure
   * - 016
     - 9e74cd5
     - wib_bank_rev2
     - whole sign-off run, SIGNOFF PASS
     - +19.7
     - 0
     - +4.7
     - none
     - 0
     - 3,982
     - 016-arrival-queue-closure
   * - 016
     - 0db7770
     - wib_top_rev2
     - routed, ECO, GDS, grid study, pin comparison
     - +8.3
     - 0
     - +4.3 (FF)
     - none
     - 0
     - 18,042
     - 016-arrival-queue-closure
   * - 017
     - 6d3b7a1
     - wib_bank
     - whole sign-off run, SIGNOFF PASS
     - +25.2
     - 0
     - +7.1
     - none
     - 0
     - 3,946
     - 017-shift-guard-and-second-revision
   * - 017
     - 6d3b7a1
     - wib_bank_rev2
     - whole sign-off run, SIGNOFF PASS
     - +19.7
     - 0
     - +4.7
     - none
     - 0
     - 3,982
     - 017-shift-guard-and-second-revision
   * - 017
     - 6d3b7a1
     - wib_top
     - whole sign-off run, cut off by the machine's shutdown
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 18,085
     - 017-shift-guard-and-second-revision
   * - 018
     - 53983a3
     - wib_bank
     - rebuilt from a clean checkout (same GDS), whole sign-off run, SIGNOFF PASS
     - +25.2
     - 0
     - +7.1
     - none
     - 0
     - 3,946
     - 017-shift-guard-and-second-revision
   * - 018
     - 53983a3
     - wib_bank_rev2
     - rebuilt from a clean checkout (same GDS), whole sign-off run, SIGNOFF PASS
     - +19.7
     - 0
     - +4.7
     - none
     - 0
     - 3,982
     - 017-shift-guard-and-second-revision
   * - 018
     - 53983a3
     - wib_top_rev2
     - rebuilt (same GDS), flat timing on the sign-off extraction: hold miss
     - +11.6 (flat)
     - n/a
     - -2.8 (FF, flat)
     - none
     - 0
     - 18,042
     - 017-shift-guard-and-second-revision
   * - 018
     - 2c8e115
     - wib_top_rev2
     - ECO again with a hold margin of 10 ps, GDS (flow build)
     - +8.2
     - 0
     - +11.8 (FF)
     - none
     - 0
     - 18,362
     - 017-shift-guard-and-second-revision
   * - 018
     - 2c8e115
     - wib_top_rev2
     - whole sign-off run, SIGNOFF PASS
     - +12.5
     - 0
     - +8.5
     - none
     - 0
     - 18,362
     - 017-shift-guard-and-second-revision
   * - 018
     - 2c8e115
     - wib_top
     - whole sign-off run, stopped for memory after 7 checks
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 18,085
     - 017-shift-guard-and-second-revision
   * - 019
     - 52567a5
     - wib_top
     - whole sign-off run, SIGNOFF PASS (same GDS as run 016)
     - +10.6
     - 0
     - +4.5
     - none
     - 0
     - 18,085
     - 019-base-top-and-free-list-test
   * - 019
     - eb56c65
     - wib_bank
     - whole sign-off run with the free list test, SIGNOFF PASS
     - +25.2
     - 0
     - +7.1
     - none
     - 0
     - 3,946
     - 019-base-top-and-free-list-test
   * - 019
     - eb56c65
     - wib_bank_rev2
     - whole sign-off run with the free list test, SIGNOFF PASS
     - +19.7
     - 0
     - +4.7
     - none
     - 0
     - 3,982
     - 019-base-top-and-free-list-test
   * - 020
     - 4ebb0b2
     - wib_bank
     - whole sign-off run with the ordering test of the slot table fault, SIGNOFF PASS
     - +25.2
     - 0
     - +7.1
     - none
     - 0
     - 3,946
     - 020-slot-table-merge-test
   * - 020
     - 4ebb0b2
     - wib_top
     - whole sign-off run with the ordering test of the slot table fault, SIGNOFF PASS
     - +10.6
     - 0
     - +4.5
     - none
     - 0
     - 18,085
     - 020-slot-table-merge-test
   * - 020
     - 4ebb0b2
     - wib_bank_rev2
     - whole sign-off run with the ordering test of the slot table fault, SIGNOFF PASS
     - +19.7
     - 0
     - +4.7
     - none
     - 0
     - 3,982
     - 020-slot-table-merge-test
   * - 020
     - 4ebb0b2
     - wib_top_rev2
     - whole sign-off run with the ordering test of the slot table fault, SIGNOFF PASS
     - +12.5
     - 0
     - +8.5
     - none
     - 0
     - 18,362
     - 020-slot-table-merge-test
