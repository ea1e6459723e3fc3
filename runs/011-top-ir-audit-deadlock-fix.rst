Top IR drop, sign-off run time and the late-park fix
====================================================

The top's whole run at 3ee7277 (run 010) ended after that run's record was written::

    FAIL  ir           0 of 2 items passed, 16758 s
            fail drop/VDD: 7.2589 % (at most 2), 50.8 mV at output14801 (312.39, 187.11)
            fail drop/VSS: 4.6813 % (at most 2), 32.8 mV at u_bank0 (195.723, 24.273)
    ERROR sdc          0 of 1 items passed, 15572 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    FAIL  levels       0 of 1 items passed, 0 s
            fail wib_bank: build/signoff/wib_bank/report.json says PASS, but changed since: rtl/wib_id_table.sv, ...
    SIGNOFF FAIL wib_top (not signed off): 23 passed; failed: ir, clocks, sdc, constrained, exceptions, levels

clocks, constrained and exceptions failed with sdc, on the same timing session. This record gives the
cause of each and the fix, the RTL fix of the late-park deadlock, and the whole runs of both levels
that followed.

Bumps over the whole die. The bump lists of the IR-drop check stopped at x = 200 um. They were
written for the die of the first top floorplan, which was about 204 um wide, and the east third of
the present die had no bump. ``scripts/bump_sources.py`` now writes them from the M9 straps of the
top's power-grid DEF and the die, on the 50 um grids of the specification: 192 VDD and 189 VSS feed
points. The check alone (``--only ir``) on the layout of 3ee7277 with these bumps gave:

=========  ==================================  ==================================
Net        Bumps to x = 200 um (run 010)        Bumps over the whole die
=========  ==================================  ==================================
VDD        7.26%, 50.8 mV at the east edge     4.40%, 30.8 mV at u_bank7
VSS        4.68%, 32.8 mV in u_bank0           4.16%, 29.1 mV at u_bank0
=========  ==================================  ==================================

Partition centres. Every worst point then lies at x = 195.723 um, the middle of a partition. The
current file of that run shows why: the check sinks each partition's current at the middle of each
of its M6 strap pins, and the current runs there along 8.3 um of M6 from the nearest via of the top's
M7 straps (about 1.3 mA from each side of each strap). Away from the partitions the top's own cells
saw at most 9 mV. Since 94e3477 a pair of M7 straps crosses the partitions' M6 straps at their
middle (VSS at 195.179 um and VDD at 196.267 um, the M7 grid moved by its offset alone), so a via
takes that current straight up. The routed top moved to +14.5 ps of setup slack at SS and +3.0 ps
of hold slack at FF, with no router marker, and a clean CI trial of e3cbcde rebuilt exactly these
figures.

Run time. The timing audit of each mode times the paths from and to each of the top's 1,814 ports,
once before the SDC's path exceptions and once after. At 3ee7277 the audit of the func mode had
written about 2,300 of those 3,600 searches when the command stopped it after an hour. The shift
mode's audit ran after it and was stopped the same way, and the IR-drop check ran only after both.
The command lets two sessions on a database run side by side only when its estimate for them fits
the machine's memory, and the routed top's database was 569 MB, over half of it the 1.39 million
one-site fillers in the empty three quarters of the core outside the partitions. Since 2620a3b
decaps fill the wide gaps first (258,000 fill instances, a 300 MB database), and since f39d617
``patience = 8`` gives each tool session of the top up to 160 minutes.

Late-park deadlock. The merge control now defers a late park that finds no ready slot (design
review MC-9), with the failing bench run ``hazards`` of run 010 as its reason. The late park stays at
the head of its record queue, the fills of its arrival are decided, and a later group takes it once
a slot has returned. The bench's hazards tests now run inside run ``models`` (the sign-off bench
takes at most twelve runs) and pass. Synthesis gives 80,954 cells, and the sign-off size check counts 80,480 of them, buffers
and ties aside, against 81,000.

Mutants. Two bench cases answer two survivors of run 010: a hazards test that queues a fill behind
empty cycles while the late park waits (survivor 97, a head gap that never counts down, leaves the
late park unreleased), and a fill-latency case with bank 0 short of walk credit (survivor 29, a
fill's bank set gaining bank 0, takes 12 cycles against 9). Each was seen to fail on its mutant,
applied by hand to a copy of the RTL without assertions, and to pass on the RTL. Survivors 19 and 92
(the gap of one queue entry lost or counted down in the wrong entry) change only when a deferred park
is decided, by a few cycles, which no port property of the specification bounds; they have no test.

Whole runs at e3cbcde. The bank's whole run (``signoff run signoff/wib_bank.toml -j 4 --record``)
gives SIGNOFF PASS, 27 checks passed, with the same recorded figures as before (+25.2 ps setup at SS,
+7.1 ps hold, IR drop 0.69% of VDD, mutants 27 of 30 and 20 of 20). The top's first whole run
(``-j 10 --record``, 2 h 02 min) reported::

    PASS  size         2 of 2 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 5040 s
    PASS  ir           2 of 2 items passed, 4147 s
    PASS  sdc          21 of 21 items passed, 7158 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail wib_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL wib_top (not signed off): 28 passed; failed: levels

It began while the bank's run at the same commit was still running, with the bank's report folder
emptied, and the command looks up each partition's own run once per run. So that run found no bank
run: levels failed, and power and IR drop counted each partition at 0 mW (0.0 W for u_bank0 to
u_bank7 in the IR script, a top power of 34.99 mW against 223.06 mW at 3ee7277). Its IR pass (1.17%
of VDD, 1.23% of VSS) therefore leaves out the partitions' current and does not stand. All other
checks passed: the timing audits finished in both modes within the new patience (clocks, sdc,
constrained and exceptions), slack 48 of 48 (+21.2 ps setup at SS, +2.3 ps hold), size 80,480
cells, LVS, DRC, routing, bench 16 of 16, coverage 99.8% of lines and branches, gate-level
simulation 24 of 24, and mutants 29 of 30 and 19 of 20 (survivors 19 and 92). The top's whole run
was started again once the bank's report was in place.

The second whole run at e3cbcde (``-j 12 --record``) counted each partition at its 23.43 mW::

    FAIL  ir           0 of 2 items passed, 3186 s
            fail drop/VDD: 3.7174 % (at most 2), 26 mV at u_bank7 (195.723, 357.297)
            fail drop/VSS: 3.8706 % (at most 2), 27.1 mV at u_bank0 (195.723, 24.273)
    PASS  slack        48 of 48 items passed, 1061 s
    PASS  power        4 of 4 items passed, 2685 s
    PASS  mutants      2 of 2 items passed, 3232 s
    PASS  drc          3 of 3 items passed, 3870 s

When this record was written, after 90 minutes, it had also passed lock, design, structure,
equivalence, bench, coverage, rtl, gate-level simulation, grid, crossings, placement, macros, LVS,
routing, electrical, parasitics and corners; the timing audits of both modes (clocks, sdc,
constrained, exceptions) and levels had not reported.

The M7 pair at the partitions' middle lowered the drop there from 4.40% to 3.72% of VDD, and the
via under it now carries about 4.4 mA of each strap's current. The rest of the drop lies on the M7
strap above it, which carries that current for up to 5.4 um to the nearest M8 strap of its net. The
top's own cells see at most 8.8 mV (1.25%) of VDD and 8.7 mV (1.24%) of VSS. The miss is listed in
``signoff/pending``. A partition draws its current along its straps and through its own grid, whose
drop its own run judges (0.69%), so its current spreads over all the M7 straps above it and not one
pair; how much lower the drop would then be was not measured. Vias from M7 to M8 over each partition's middle, or a wider pair there, were not tried.

Own scripts on the routed build of e3cbcde: scan shift through all 37 chains of the top and the four
of the bank, the four-state reset check, the clock trees (core tree 351.9 to 388.7 ps late insertion
at SS), the SLVT share (14.3% of the top's cells, 6.63% with the partitions) and both floorplan checks
pass. Flat timing between registers passes at +20.8 ps setup and +16.6 ps hold at SS and +2.3 ps
hold at FF, with 1,112 of 278,691 drivers without parasitics. ``make model`` passes (merge run 327 s)
and each of the twelve planted faults is caught (``make model-faults``). A CI trial of e3cbcde on a
clean clone with an empty HOME passed 18 of 18 steps.
