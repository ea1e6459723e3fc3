Top sign-off runs and the power grid above M5
=============================================

The first whole sign-off run of the top, at a817733, failed the deck on the power grid: 752 markers
of M6.W.2 and 107 of M7.W.2 (wires wider than the layer allows) and 1,120 of V6.S.1-2-3 (V6 cuts too
close). The grid went from the spines' M5 straps and the partitions' M6 straps to the M8 and M9 mesh
in stacked vias only, so each stack left a pad as wide as the 1.6 um mesh wire on M6 or M7, and the
stack's V6 cuts stood at the default pitch. It also failed size, structure (unlisted unread inputs of
the register interface, fixed in 510fc29) and gate-level simulation (the partitions' reset stage,
fixed in 05b915b), and its LVS well check named 1,672 n-wells inside the partitions that reach no
tap.

The fix in bffdf20 adds straps on every layer between M5 and the mesh: M6 at 0.288 um on a 5.4 um
pitch over the spines, M7 at 0.544 um on a 10.8 um pitch over the whole die, V6 arrays at a 78 nm cut
pitch, and the partitions' M6 straps taken by the M7 straps. The flow build of bffdf20, from an empty
build folder, routes the top as follows.

==============================  ================  ================
Figure                          Run 007 (80e797b)  bffdf20
==============================  ================  ================
Setup WNS at SS after ECO       +2.2 ps           +19.3 ps
Hold WNS at FF after ECO        +6.7 ps           +6.6 ps
Router DRC markers              0                 0
Cells (flow count)              116,923           111,385
SLVT share of the top's cells   16.1%             20.6%
==============================  ================  ================

The second whole run, at bffdf20 with ``signoff run signoff/wib_top.toml -j 6``, passed lock,
design, structure, bench, equivalence (scan held off), coverage, placement, gate-level simulation,
grid, crossings, mutants, rtl, macros, electrical, parasitics, slack (48 of 48 items, the partitions
timed by their Liberty views), corners and power, and failed size at 83,183 logic cells against
81,000. It had not reported IR drop, routing, DRC, LVS, clocks, the constraint checks, levels, goals
or faults when these figures were written, after 100 minutes, so those checks are not known for
bffdf20, and whether the LVS well failure of the first run remains is not known. The power and IR
figures of the partitions rest on their Liberty views only.
