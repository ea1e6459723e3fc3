Corbelo-WIB design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below gives the failing case, its severity, the fix in the design, and the
test or run that covers it. Tests are named by the testbench run that holds
them (workload, latency, random with seeds 1 to 3, reset_core, reset_axi,
registers, review, cases, ordering and models, where models also holds the
hazards tests, which run alone as hazards) and by the title that the test
prints.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A bank's head is registered at its east edge and compared about 175 um
       away, and the pop takes two or three cycles to return. The arbiter then
       sends a head twice or skips the bank, and four busy banks give about two
       reinsertions a cycle.
     - Serious
     - A staging buffer of six entries for each bank beside the arbiter, fed
       by the walker under credits, so pick and pop are local.
     - workload (``reinsert_per_cycle`` at least 4.0), review test DR-1.
       Measured 4.00 a cycle over 1,200 cycles, and one bank streaming 40
       micro-ops in 40 cycles, in the bench of the sign-off runs of the bank
       and the top at e3cbcde (run 011), and the same in those at ac384e2
       and cbb24bf (run 012), where the RTL and the bench are unchanged
   * - DR-2
     - Splicing through end entries leaves forwarding entries in a chain. Four
       merged one-micro-op chains take 7 reads for 4 micro-ops.
     - Serious
     - Each slot keeps its last micro-op, and a splice rewrites that entry's
       next pointer and frees the old end entry.
     - review test DR-2
   * - DR-3
     - A park on chain A waits behind a release of chain C for the write port.
       The fill of A releases A without it, and the park lands in a dead row.
       A merge delayed in the same way loses a chain.
     - Serious
     - Fixed command pipelines to every bank. A park command passes one
       register and a release or merge two, so no command overtakes a park
       decided before it. A bank applies a cycle's park before its releases,
       and a merge cycle carries no park.
     - pipeline model, review test DR-3 and
       dr3_merge_beside_release
   * - DR-4
     - Two fills a cycle over twenty groups with entries in every bank ask each
       bank for two splice writes a cycle, and parks stall for the whole
       burst.
     - Serious
     - Releases write no SRAM entry. Released slots queue in the merge control
       and enter a walk list in flops in each bank, within walk credits.
     - review test DR-4
   * - DR-5
     - Two parks in flight on a loop of about five cycles give 0.4 parks a
       cycle a lane, and a burst of eight parks a cycle stalls in its third
       cycle.
     - Serious
     - A six-entry park queue for each lane in its bank, with ready as a credit
       that reserves two free entries for each park.
     - review test DR-5 (eight parks a cycle for 16 cycles with ready
       high). Measured 128 parks taken in 16 cycles with no lane cycle of
       ready low, in the same runs
   * - DR-6
     - Park (5, 9) merges 5 into 9. After fill 5 the ID stays tied to the group
       until 9 fills, so a park on the reused ID 5 joins group 9 or leaves
       early.
     - Serious
     - Chains belong to group slots, and a fill clears its own ID's waiting bit
       at once.
     - message model, review test DR-6
   * - DR-7
     - A park on miss 17 held with ready low while fill 17 arrives is later
       accepted as a first park on a chain that never fills.
     - Serious
     - Each lane compares the presented IDs with every fill from the first
       valid cycle and carries filled bits, so the park becomes a late park.
     - review test DR-7
   * - DR-8
     - An entry has no room for the releasing miss ID, so after a merge, or
       between chains on a walk, no bank knows which ID to send.
     - Serious
     - The ID of the releasing fill travels with the release into the walk
       list. A late park takes the fill that completed it.
     - scoreboard of every run, random seeds 1 to 3
   * - DR-9
     - A registered ready closes one edge after reset starts, so a park or an
       AXI request taken at the first reset edge is lost.
     - Minor
     - Ready registers are cleared asynchronously by their reset pin and rise
       no earlier than the first cycle after the synchronized reset.
     - reset_core, reset_axi
   * - DR-10
     - The ``axi_clk`` chain of about 100 flops cannot be balanced with the
       top's core chains.
     - Minor
     - Chains are balanced within 5% for each clock and level.
     - scan check in CI, scan shift simulation
   * - DR-11
     - Payload cannot cross the SRAMs on M5, which runs north and south, with
       M1 to M4 blocked over the macro.
     - Minor
     - Payload crosses on M6, about 525 tracks over each macro less straps.
     - run 008. About 200 nets cross each register file on M6 (of about
       525 tracks), with 59% mean M6 usage over the macros and no edge short
       of tracks over them. The map is in the run record

Second review
-------------

A later review of the plan found the cases below. Each is fixed in the design
by the change given.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A late park and its release sent in one cycle, or a first park and the
       fill of its miss decided together, make a bank write an entry and read
       it on the same edge. The walker gets the old payload and ROB index and
       may free an entry of another chain.
     - Serious
     - Fixed. A release of a slot is sent at least one cycle after the last
       park into it.
     - cases test case 1, assertion in the bank
   * - SR-2
     - A fill reaches lane 7 a cycle after the pins. A new park on the reused
       ID matches the old fill and leaves without its data, and a park
       accepted in the fill's cycle misses the fill and never leaves.
     - Serious
     - Fixed. Each lane delays the presented IDs by the fill's travel time and
       compares in every stage down to the merge control.
     - cases test case 2
   * - SR-3
     - A park held at the pins with ready low, by a full bank or a cleared
       enable bit, misses a flush, is accepted later as live and is sent with
       a ROB index that may have been reused.
     - Serious
     - Fixed. Each lane compares the presented park with every flush through
       the accepting cycle and carries a killed bit. Killed parks are accepted
       and dropped.
     - cases test case 3
   * - SR-4
     - A full ROB of indices 0 to 255 is flushed with ``flush_rob`` = 511.
       Index 255 lies 256 above it and survives a kill range of 1 to 255.
     - Serious
     - Fixed. A flush kills differences of 1 to 256, and ``flush_rob`` may be
       the last retired index.
     - cases test case 4
   * - SR-5
     - Sixty-four misses with two micro-ops each in different banks, filled two
       a cycle. One release a cycle gives two reinsertions a cycle against
       four.
     - Serious
     - Fixed. Two releases a cycle, a walk list of 16 entries, and walk credits
       returned by count.
     - cases test case 5

Protocol models
---------------

The protocol models of Corbelo-WIB specification, section Protocol models,
found the counterexamples MC-1 to MC-3. MC-4 is the set of the plan's faults
that the models catch when they are planted. MC-5 to MC-8 list where the final
top RTL departed from the scheme that the first pipeline model checked, and the
rewritten model now follows the RTL in each. MC-9 is a deadlock that the
rewritten model found in the RTL's scheme, fixed in the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - P1 on miss 9 and P2 on miss 5 wait in bank 1. P3 on (9, 5) at lane 0
       needs a merge, and in the merge cycle fill0 = 5 and fill1 = 9 arrive.
       P3 turns late after its merge is decided. The model's own reference of
       groups did not say whether the merged groups stay merged.
     - Minor
     - Merged groups stay merged when the asking park turns late. P1, P2 and
       P3 all leave tagged 9, P3 as a late park.
     - message model, run models test A (five variants of the fills' timing)
   * - MC-2
     - P1 on miss 0 (slot A, bank 1), P2 on miss 1 (slot B, bank 1), P3 on
       (0, 1) at lane 1 with fill0 = 0 and fill1 = 1. A is merged onto B, the
       fills bring B's count to zero, and the release of B goes out with the
       merge. The idle walker reads B.head, which is B.last, on the edge on
       which the splice writes B.last's next pointer. The plan's reason that a
       splice rewrites only waiting chains does not cover this.
     - Serious
     - A merge cycle carries no release. B is released at least one cycle
       after the merge, and P2 leaves before P1, with P3 late.
     - pipeline model, run models test B (with and without a chain streaming
       in bank 1)
   * - MC-3
     - A late park into the empty slot 0 and its release in one command. The
       park writes entry e and the idle walker reads e on the same edge. This
       confirms SR-1.
     - Serious
     - A release of a slot is sent at least one cycle after the last park into
       it.
     - pipeline model, run models test C (every lane, late and first parks in
       either order), cases test case 1
   * - MC-4
     - The plan's faults planted in the models: DR-2, DR-6, DR-7, SR-2 on both
       sides, SR-3, a merge that leaks its source slot or forgets its count,
       releases without walk credit, a park in a merge cycle, an old end entry
       not freed at a merge, an entry allocated on the edge at which the
       walker frees it, a park decided without the fills, and an empty row
       that keeps its walk credit. The pipeline model of the final scheme adds
       a return of a bank outside a release's set that is not taken off, and
       a killed park on the slot of a release in the command register.
     - Serious
     - The fixes of the rows above. Each planted fault makes a model fail.
     - message model, and the pipeline model with each fault planted by
       ``make model-faults``
   * - MC-5
     - The pipeline model kept the release queue in order. The RTL releases
       waiting groups by slot number, ahead of late parks, which have a queue
       of their own, and of groups completed in the cycle.
     - Serious
     - Fixed in the model, which now picks the lowest and highest waiting
       slot one cycle ahead, then the late queue in order, then the fills in
       decision.
     - pipeline model, main and merge runs
   * - MC-6
     - The pipeline model took a walk credit from every bank for each
       release. The RTL takes one only from the banks that may hold a chain
       of the slot and discounts the other banks' returns.
     - Serious
     - Fixed in the model, which keeps the banks of each slot as the command
       pipe does and takes the other banks' returns off four cycles after the
       command register.
     - pipeline model, main and merge runs, planted faults 3, 9 and 10
   * - MC-7
     - The pipeline model sent a merge with nothing else and the asking park
       after it. The RTL sends the asking park into Y with the merge
       decision and the merge one cycle later, releases and merges through a
       relay register and parks without it.
     - Serious
     - Fixed in the model, which has the command register, the relay, the
       west-edge register and the merge register of the RTL.
     - pipeline model, merge run, planted fault 4. A release in the cycle
       after a merge decision is not reached at the model's size.
   * - MC-8
     - The pipeline model decided each cycle's parks and fills in that cycle.
       The RTL decides them behind the arriving cycles, in steps, with one
       merge for each arrival and a park on two misses in a step of its own.
     - Serious
     - Fixed in the model, which decides arrivals in order from an arrival
       queue, in steps, and the fills of an arrival in the cycle after its
       last step. A second merge in one arrival needs three miss IDs and is
       not reached.
     - pipeline model, main and merge runs, planted fault 8
   * - MC-9
     - P1 on miss 0 waits in slot A. In one cycle lane 0 presents P2 on miss 1
       and lane 1 a late park P3. The step gives P2 the last ready slot B, and
       P3 finds none, so the step ends before it. The fills of 0 and 1 arrive
       later and wait behind P3's arrival, whose parks are still in decision,
       so no slot returns and P3 never gets one. In the RTL this needs every
       miss ID below ``MISSES`` waiting in a group of its own when a late
       park is decided. The arrival queue then fills with fills, and the
       block stops.
     - Serious
     - Fixed. A late park that meets a step with no ready slot is deferred. It
       stays at the head of its record queue, the lanes after it and the fills
       of its arrival go on, and a later group decides it once a slot has
       returned. Its fields are filled, so the fills it meets change neither
       its class nor its tag. A slot kept back for late parks would leave a
       park on the last new miss ID without one, and slots beyond
       ``MISSES`` would enlarge every bank's miss table.
     - pipeline model, main and merge runs with late parks offered in every
       state, planted fault 12; models run, hazards tests "late park while
       every slot holds a waiting group", "late park beside the park that
       takes the last slot" and "fill queued after empty cycles while the late
       park waits"

Outline at 1:2
--------------

The top was floorplanned again at about 1:2 after the base revision had
signed off at 1:1.23. The cases below were found by working the new outline
against the budgets before it was built, and each was then checked on the
build of the new floorplan (run 013).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OL-1
     - The column starts about 110 um further north. Lane 7's record must
       still reach its record queue in the merge control one cycle after
       acceptance, about 333 um against 185 um, together with that cycle's
       fills, and the park command runs about 150 um further to bank 7
       inside the park loop. A stage on either path delays the fills and
       makes fill to reinsertion 10 cycles.
     - Serious
     - None needed. The paths are timed at the trial placement and global
       route before the outline is adopted, and close with the record queues
       at the merge block's north-west corner.
     - ``make long-paths-top`` at placement and global route (run 013), and
       the latency run at 9 cycles
   * - OL-2
     - With a base 490.32 um high, 92% of the height is 451.09 um, but the
       second revision's die on the row grid ends at 450.90 um. A lane-7 pin
       pushed up to the 92% line lies outside the second revision's die.
     - Serious
     - The pin line is the second revision's die height on the row grid less
       a pin width and a 1 um clearance. The floorplan places every west,
       east and south pin below it and starts lane 7 lower where the line
       cuts it short.
     - Floorplan check, rule pin heights, which rejects a pin at 450.95 um
       on a 490.32 um die (bad case ``top_pin_line_bad``)
   * - OL-3
     - The merge-control block reaches under the column, outside the spines
       where the plan puts the top's logic.
     - Minor
     - A stated departure. The specification's section Floorplan and the
       README's targets table give the arrangement and the merge control's
       size as its reason.
     - Specification, section Floorplan
   * - OL-4
     - The second revision's column must still fit above this base's merge
       block, eight partitions of at least 36.99 um each below a die of
       451.17 um.
     - Serious
     - The base column starts at 110.16 um, which leaves 341.01 um. Partitions
       of 37.80 um on a 43.20 um pitch (5.40 um channels) need 340.20 um,
       and on a 41.04 um pitch (3.24 um channels) 325.08 um.
     - Floorplan report of run 013

Second revision
---------------

The second revision gives the north 8% of the block's height to the
load-store unit (the specification's section Late change). Its die is
245.484 x 451.170 um, and the column of partitions keeps the first
revision's origin at 110.16 um. The cases below were worked against that
floorplan before it was built, and checked on its first build (run 014).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A partition of 35 um cannot hold the register files.
       Two 33.6 um macros with their 1.08 um halos need 35.91 um of core on
       the row grid, and with the 0.54 um margins a die of 36.99 um. A 35 um
       die leaves 33.92 um of core, so the rows at both ends cross the halos,
       and its cells would fill 72% of the core against the 66% limit.
     - Serious
     - The partition's floorplan keeps the first revision's width and takes
       the larger of two heights on the row grid, the one that holds the
       register files with their halos and the one that keeps the cells
       within 66%. It stops if the result exceeds the limit. The partition
       is 166.806 x 37.800 um at 65.94%.
     - Floorplan check of the partition, rules keep-outs and utilization
       limit (``make check-floorplan-bank-rev2``, and
       ``make check-floorplan-bank-rev2-bad`` with the bad cases
       ``bank_short_bad`` and ``bank_dense_bad``)
   * - SR-2
     - The column can overrun the die through the pitch grid. Partition
       origins lie on the 2.16 um grid, and the pitch is the partition
       height plus the planned 5 um channel, rounded to that grid. A
       partition of 39.69 um rounds to a 45.36 um pitch, and the column then
       needs 357.21 um of the 341.01 um between the first revision's column
       origin and the second revision's north edge.
     - Serious
     - The partition takes the least height that the utilization limit
       allows (37.80 um, a 43.20 um pitch, 5.40 um channels, 340.20 um of
       column). The top's floorplan starts the column at the first
       revision's origin and stops with an error when the column overruns
       the die, so that no pin, spine or merge-control block is moved to make
       room.
     - Top floorplan stage (``make floorplan-top-rev2``), which stops on a
       column that overruns the die. It stopped on a trial with 8 um planned
       channels, a 45.36 um pitch and a 355.32 um column (run 014).

Later changes
-------------

Changes to the RTL after freeze are reviewed against the budgets in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1
     - The synchronized core reset leaves ``u_core_reset`` at mid height on
       the west edge and reaches every top unit in the same cycle, from the
       merge control at the south-west corner to the staging buffers on the
       east spine and the counters at the north end. Its release to
       ``u_lane7.park_ready`` through a chain of repair buffers was the worst
       path of the top's flow build in run 012, at +0.6 ps at SS. On a die of
       about 245 x 490 um the same net spans about half the height and the
       width in one cycle and fails setup.
     - Serious
     - A reset stage for each region (``wib_reset_stage``, section Resets of
       Corbelo-WIB specification), cleared by ``rst_n`` and loading the
       synchronized reset, so only single-load nets leave the synchronizer.
       All stages release at the same edge, so every top unit leaves reset in
       the same cycle and no port accepts a transfer that a unit still in
       reset would drop. The core leaves reset one cycle later than before.
     - reset_core (core reset in mid-traffic, with fills and flushes from the
       first cycle in which the core takes inputs), review test "DR-9 valid
       every cycle across each reset, alone", registers test "counters and
       control during core reset", x check. Timing on the new die is not
       run yet


Bench findings
--------------

Cases found while answering survivors of the mutant check and bounding the
merge control's queues, after the freeze. BF-2 to BF-4 changed the RTL at
commit f26b31e, and BF-5 is that change's own review against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BF-1
     - Every slot holds a waiting group, so a late park is deferred. A fill
       returns a slot while the arrival queue holds a fill behind a park
       that waits for the slot of an earlier fill. A gap of a queue entry
       that is lost or counted down in the wrong entry changes the empty
       groups before the fill and delays the late park by a few cycles, which
       no port property bounded.
     - Minor
     - Bound stated in Corbelo-WIB interface, section Release rule: the late
       park is sent by cycle t + 18 after the fill of cycle t that returns
       its slot, derived in Corbelo-WIB specification, section Late parks.
     - models run, hazards test "deferred late park sent within the limit
       after the fill that returns its slot" (at most 18 cycles over 36
       rounds). It does not yet reach the queue entries that the two
       mutants change, so neither is caught.
   * - BF-2
     - Eight lanes each offer a park on two new misses in every cycle, and
       the fills of those misses then arrive two a cycle. Each such park is
       decided in a step of its own, the lanes' ready falls only after eight
       arrivals wait, and fills cannot be held back, so the fills fill the
       32-entry arrival queue while the parks are still in decision.
     - Serious
     - Fixed in the RTL (f26b31e). The lanes are held on the queued
       arrivals and recorded empty cycles plus 2 for every queued record and
       3 more on two misses, at a hold level of 40, and the queue holds 200
       (Corbelo-WIB specification, section Fill and merge control,
       Backlog). The backlog model checks the rule at its small size.
     - review run, test "backlog parks on two misses on every lane, then two
       fills every cycle": passes, at most 48 arrivals queued
   * - BF-3
     - P1 to P16 on miss 10 to 25 wait, each in a group of its own, two in
       each bank. In one cycle lane L presents a park on misses 10 + 2L and
       11 + 2L, so each of the eight parks needs a merge. One merge is
       decided for the arrival, and each further park waits for the two
       cycles after it and is then deferred in a step of its own. The next
       group decides one more merge and defers the rest again. Fills of IDs
       that no park waits on then arrive two a cycle, and every cycle of
       that decision adds an entry to the arrival queue. No park is accepted
       after the burst, so the lanes' ready plays no part.
     - Serious
     - Fixed in the RTL (f26b31e). In the step of the merge every further
       park of the arrival on two misses is deferred to a later group, so
       each costs about three decision cycles once, and an assertion checks
       one merge a group. The backlog model, with 2 miss IDs, reaches no
       second merge in one arrival, so the rule is not exercised there.
     - review run, test "merge burst eight parks that each need a merge,
       then two fills every cycle": passes, at most 17 arrivals queued.
       Also alone as ``+test=merge_burst``
   * - BF-4
     - The ports hold no credit, so the staging buffers fill, the walkers
       stop, every bank's 16 walk credits are spent and completed groups
       wait in the release queue with their slots. With 28 groups of one
       micro-op in each bank, 12 of them waiting, all 96 slots are held. A
       park on a reused miss ID then needs a slot, and its step waits for
       one. A late park that finds the late queue full waits in the same
       way. The decision stops while fills of other IDs keep arriving, and
       any arrival queue overflows, though the interface states that
       nothing is lost while the ports hold no credit.
     - Serious
     - Fixed in the RTL (f26b31e). A park that needs a slot when the step
       has none at all, with every later lane of the step on the same new
       miss, or a late park that finds the late queue full, is deferred as in
       MC-9, so no step waits on port credit. The model, with ports that may
       withhold credit for any time, passes with the rule, and the late-queue
       wait of the earlier RTL, planted by ``make model-faults``, overflows
       its arrival queue. The slot wait needs a fourth micro-op and is not
       reached.
     - review run, test "BF-4 ports without credit, all slots held, then
       parks needing slots and late parks with the late queue full, fills
       two a cycle", also alone as ``+test=no_credit``. Banks 0 to 3 run out
       of walk credit, every slot is held and the late queue is full when
       eight parks are accepted in one cycle, four on reused IDs and four
       late. On the RTL before f26b31e the step stopped at lane 0 and the
       overflow assertion first failed at the end of cycle 345 (run alone,
       seed 1, a3b50a7). On f26b31e the parks are deferred, the queue stays
       empty and every micro-op comes out as the reference model expects
       once the ports have credit again. Backlog model, planted late-queue
       wait
   * - BF-5
     - The change of BF-2 to BF-4 against the budgets. A hold count over the
       records on the lane registers would add an adder tree behind lane 7's
       record wire, which had 11.9 ps at global route. A queue of 200 entries
       of 27 bits is about 5,400 flip-flops, whose writes would fan the lane
       wires out to every entry, and it widens the merge control's block.
     - Serious
     - The count leaves the lane registers' records out, which makes four
       cycles of uncounted parks and a queue of 200 instead of 160. The
       empty cycles are counted from registered events a cycle late, with
       the lanes held at 39. An arrival is staged a cycle before it is
       written into the queue. The block widens from 154.224 to 194.022 um,
       within the west spine and the column (210.006 um).
     - Synthesis: 88,576 cells (limit 125,100). The flow build of f26b31e
       and the whole sign-off runs of 0d275fe, run 016 (top SIGNOFF PASS,
       +10.6 ps setup, merge control 194.022 um wide)

Survivors of the mutant check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five survivors were answered from the specification. For each test below,
the mutant was applied by hand to bank 0 of a copy of the RTL (of 81ddb9e
for top 102 and bank 29, of 52567a5 for bank 0 and bank 101) and run
``cases`` (seed 1) was simulated without assertions. The bench failed on its
own checks with the mutant and passed without it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Mutant
     - Test (run cases)
     - Result
   * - Top 102: the entry state's store lost for entry 3 of bank 5, so the
       entry's valid and killed bits are never written. Case 7 passes with
       it, because its flushed micro-op does not sit in that entry.
     - "case 8 parks flushed after their stores in every bank, then their
       entries reused". Each flush comes after the entry state has stored
       its parks. Two rounds (one chain of 120, then nine groups of 13 that
       each start on an entry of the high allocator) put a killed micro-op
       into each of the 128 entries of every bank, and live parks then reuse
       the entries.
     - Two killed micro-ops of bank 5 were reinserted, 156 and 267 cycles
       after their flushes. The test also failed with the store lost for
       entry 119 of bank 0, entry 127 of bank 7 and entry 64 of bank 2.
   * - Bank 29: the free list does not hand the last free entry to the high
       allocator while the low allocator is full.
     - "bank 0 hands its last free entry to the high allocator". 62 groups
       and one more park leave two free entries. A released group returns
       its two entries a cycle apart, two parks into new groups follow in
       consecutive cycles, and a third park joins the second group.
     - A micro-op on miss 1 was reinserted twice and the first park on
       miss 64 never came out. With assertions on, the free list's checks
       that a park finds its entries ready and that no free entry is freed
       again fired as well.
   * - Bank 0: bit 0 of the high allocator's first entry stuck at 0 on the
       read for a park's first entry, so a park that finds the low allocator
       empty takes an even entry that the high allocator still holds.
     - "bank 0 full on the high allocator's last two entries, then refilled
       from one released group". After a core reset, a group of four and a
       chain of 120 take 126 entries and empty the free vector and the low
       allocator, so the last park opens a group on entries 125 and 124. The
       group of four is released, its five entries return one at a time into
       empty allocators, and a new group, a park joining it and a park
       joining the last group take them.
     - The last park took entry 124 twice, the joining park overwrote its
       micro-op, and a micro-op of the group of four was reinserted twice
       while one of the last parks never came out. The core reset is part of
       the case: on the state that the earlier tests leave, the high
       allocator holds two even entries.
   * - Bank 101: ``map_count > 1`` compared with 0, so with one entry in the
       free vector both allocators take it.
     - The same test. The first entry returned by the released group goes to
       both empty allocators, and the new group takes it twice.
     - A micro-op of the group of four was reinserted twice and one of the
       last parks never came out. The earlier tests reached the state, but
       only the free list's assertions fired and the bench passed.
   * - Bank 16: bit 7 of the chain count of slot 32 stuck at 0 on the read
       for release 1.
     - None. A chain keeps each micro-op in an entry of its own and adds its
       end entry, and a merge frees one end entry as it adds the counts, so
       a count in a bank of 128 entries is at most 127. The park credits
       hold it lower, and the bank limits test reaches 124.
     - The mutant cannot change an output that the ports can reach, and it
       stays a survivor.

One fault outside the sign-off command's draw was reported from a clean
checkout of bb28388 as passing every CI test. It was applied by hand to the
slot table of a copy of the RTL of d8e47cb and run ``ordering`` (seed 1) was
simulated. The bench failed on its own port checks, with no assertion
firing, and passed without the fault.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Test (run ordering)
     - Result
   * - Slot table: the merged count sign-extends the target's delta from
       its bit 0 instead of bit 1. The target of a merge is never grown in
       the merge's cycle, so its delta is 0, -1 or -2, and only -2 (two
       drops on the target) changes the sum, by +4.
     - "order: a merge onto a group whose two other misses fill in the
       arrival before". A group waits on 40, 41 and 42, another on 43. An
       arrival of a park on 44 with fills of 40 and 41 is followed 0 to 3
       cycles later by a park on 43 and 42, and in a second round without
       the park on 44. With the park and a gap of one cycle, the fills are
       decided in the merge's step, so the slot table takes the merge and
       both drops on its target in one cycle.
     - The merged group kept a count of 4 after the fills of 43 and 42, so
       it was never released and its four micro-ops never came out. Only
       that one of the eight rounds brings both drops into the merge's
       cycle, which a change to the decision timing could move.
