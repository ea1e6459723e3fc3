Top size, partition taps and the late-park deadlock
===================================================

Three findings of the top's sign-off runs and of the pipeline model were acted on.

Partition wells. The whole run at bffdf20 (restarted on this machine at 54ba472, with the same layout)
failed LVS on wells alone::

    FAIL  lvs          6 of 7 items passed, 1866 s
            fail wells: 1672 n-wells reach no tap (fill every row): 161.676,202.77 um, ...
            note: traced to their pins, and not checked inside: wib_bank

Every named point lies inside a partition, whose own run passes wells. The partitions place
TAPCELL_ASAP7_75t_R and the top placed TAPCELL_ASAP7_75t_L, and the top's check takes as taps only
the tap masters that the top places, so the partitions' taps went unseen. Since a4ac193 the top
places the partitions' tap master. The routed figures did not move (+19.3 ps setup at SS, +6.6 ps
hold at FF, zero markers), and LVS alone on that layout passes 7 of 7 items.

Size. The whole run at bffdf20 counted 83,183 logic cells against the limit of 81,000. Four RTL
changes, each giving that report as its reason, bring the sign-off count to 79,921: the merge
control reads an ID-table row through its group of 16 rows instead of decoding each lookup into 96
lines (-1,737), the ID table exports the rows that a merge moves and each write's slot instead of its
whole next state (-447), copies of the fill writes' registers are shared (-64), and the reinsertion
arbiter keeps the held age order of two heads that both stay instead of comparing them again
(-1,014). The bench figures are unchanged (4 reinsertions a cycle, 9 cycles from fill to first
reinsertion).

=============================  ===============  ===============
Figure                         bffdf20          3ee7277
=============================  ===============  ===============
Logic cells, sign-off count    83,183           79,921
Setup WNS at SS after ECO      +19.3 ps         +5.1 ps
Hold WNS at FF after ECO       +6.6 ps          +1.7 ps
Router DRC markers             0                0
Cells (flow count)             111,385          110,040
Cell area                      15,609 um2       15,481 um2
SLVT share of the top's cells  20.6%            14.6%
=============================  ===============  ===============

The setup margin fell because the synthesis of the smaller netlist starts 79 ps short of the clock
by its own estimate; the flow recovers it at placement (WNS 0.00 ps with ideal clocks).

Late-park deadlock. The rewritten pipeline model found, and the new bench run ``hazards``
confirms, that a late park decided while every slot holds a waiting group stops the block (design
review MC-9). The run parks on all 96 IDs and then presents a park with both fields outside the
table, then eight fills. Nothing is reinserted::

    BENCH test hazards seed 1 period 0.833 ns MISSES 96
    BENCH 1 tests, 1 failed, 12 errors, 0 micro-ops reinserted
    BENCH FAIL

The RTL is frozen and is not changed in this run. The run stays in the bench and is run by
``make check-hazards`` as a listed miss.

Whole sign-off runs. The bank's whole run at 54ba472 (its sources as at ada07bf) gave SIGNOFF PASS
again on this machine, with the same recorded figures. The top's whole run at 3ee7277, with
``signoff run signoff/wib_top.toml -j 5 --record``, reported::

    PASS  size         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        4 of 4 items passed

and also passed lock, design, structure, equivalence, bench (16 of 16), coverage, rtl, gate-level
simulation (24 of 24), grid, crossings, placement, macros, electrical, parasitics and corners.
IR drop, routing, clocks, sdc, constrained, exceptions and levels had not reported after 175
minutes, when this record was written, with one timing session of the func mode at SS still
running, so they are not known for 3ee7277 and not in the pending list. The mutant check caught 26 of 30 and 18 of 20 in control logic; the bench cases
6 and 7, added after this run, catch two of the survivors (the record queue's ``shut_tag`` and an
entry-state register), and a mutant run of that bench catches 28 of 30.

Own scripts on the routed build of 3ee7277. Scan shift passes through all 37 chains of the top
and those of the bank, the clock-tree check passes (core tree 237.1 to 256.3 ps late insertion,
19.2 ps spread; ``axi_clk`` 1.2 ps), the SLVT share of the top with its partitions is 6.76%, and
the floorplan checks pass. Flat timing had never read the sign-off extractions, whose corners are
named SS and FF, and once it did, it failed by -297.6 ps at SS on paths from the top's output
registers to the ports and on input ports at hold, where the port clocks are ideal beside a tree
of about 350 ps. It now times the paths between registers, across the partitions by instance path,
and passes at +12.4 ps setup and +16.6 ps hold at SS and +6.0 ps hold at FF, with 1,117 of 279,647
drivers without parasitics. The ports are left to the sign-off timing's budgets. Whether the
SRAMs' pins count among the registers there was not checked.
