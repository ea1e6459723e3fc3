Corbelo-WIB specification
=========================

Corbelo-WIB is the waiting instruction buffer of a server core's out-of-order
scheduler. When a load misses in the L2, the scheduler moves the micro-ops that
depend on it out of the issue queue into this block, and when the miss handler
returns the fill, the block sends that miss's micro-ops back to the issue queue.
The block is built in ASAP7 at 1.2 GHz as one top level, ``wib_top``, and eight
identical hardened partitions, ``wib_bank`` (instances ``u_bank0`` to
``u_bank7``, bank 0 at the south). Each bank keeps its micro-ops in two 128 x 64
two-port SRAMs, so the block holds 1,024 micro-ops.

Every port, register and handshake, and the outcome wherever requests meet on
one address or resource, is specified in the document Corbelo-WIB interface.
This document describes the design that produces that behaviour.


Function
--------

A micro-op arrives on one of eight park lanes with a 112-bit payload, a 9-bit
ROB index and two 7-bit miss IDs. A micro-op that waits on one miss carries the
same ID in both fields. Lane L parks into bank L.

Parked micro-ops are kept in chains. A chain belongs to a group slot, not to a
miss ID. A group holds the micro-ops of one miss, or of several misses once a
micro-op that waits on two of them has merged their groups. The group is
released when every miss in it has filled. A release reaches all eight banks,
and each bank then walks its part of the group's chain at one micro-op a cycle.

The reinsertion arbiter moves released micro-ops, oldest first by ROB index,
onto four 128-bit reinsertion ports within the credits that the issue queue
returns. Each micro-op carries the ID of the fill that released it. A ROB flush
kills every younger micro-op in the block, and killed micro-ops are dropped as
their chains drain. An AXI4-Lite register block holds an enable bit, the sizing
parameter and an occupancy and a stall counter for each bank.

The block sustains four reinsertions a cycle and takes bursts of eight parks a
cycle.

.. list-table:: Main parameters (package ``wib_pkg``)
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Value
     - Meaning
   * - ``MISSES``
     - 96
     - Group slots, and the miss IDs that the table tracks. The accepted range
       is 24 to 96. Section Sizing parameter gives how the value is chosen.
   * - ``SLOT_W``
     - 7
     - Width of a slot number, ``$clog2(MISSES)``.
   * - ``PARK_DEPTH``
     - 6
     - Park-queue entries in each bank.
   * - ``WALK_DEPTH``
     - 16
     - Walk-list entries in each bank.
   * - ``STAGE_DEPTH``
     - 6
     - Staging-buffer entries for each bank at the top.
   * - ``PORT_CREDITS``
     - 8
     - Credits of each reinsertion port after reset.
   * - entries
     - 128
     - SRAM entries in each bank, 7-bit entry numbers.

A miss ID at or above ``MISSES`` lies outside the table. A fill with such an ID
is ignored, and a park field with such an ID counts as already filled.

ROB indices count modulo 512, and at most 256 micro-ops are in flight. Index a
is older than index b when ``(b - a) mod 512`` lies in 1 to 255 (function
``rob_older``). A flush with index f kills index a when ``(a - f) mod 512`` lies
in 1 to 256 (function ``rob_killed``). The flush range is one wider than the age
range because ``flush_rob`` may be the last retired index, and a flush that
empties a full ROB of 256 must kill the micro-op 256 steps above it.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Unit
     - Place
     - Work
   * - Park lanes
     - west edge
     - Pin registers, park credits, fill and flush tracking of presented parks
   * - Fill and merge control
     - south-west corner
     - Record queues, arrival queue, ID and slot tables, merges, fills,
       release queue
   * - Command pipe
     - west spine
     - Command register, relay registers, walk credits
   * - Flush distribution
     - west spine, mid height
     - Flush pin registers, one copy for each bank
   * - Bank
     - partition
     - Park queue, miss table, free list, entry state, walk list, chain walker
   * - Staging buffers
     - middle of the east spine
     - Six entries for each bank under credits to the walker
   * - Reinsertion arbiter
     - middle of the east spine
     - Four oldest heads to the ports that hold credit
   * - Register block
     - north end
     - AXI4-Lite slave on ``axi_clk``, stall counters on ``clk``

Park lanes
~~~~~~~~~~

Each lane registers its pins at the west edge at its bank's height. An
accepted park leaves the lane register in two parts. The payload, the ROB index
and the killed bit go straight east into the bank's park queue. The record of
the park, which holds the two miss IDs, an unfilled bit for each, the killed bit
and a tag, goes to the merge control in the same cycle.

``park<L>_ready`` comes from a register. At each edge it is set when the lane
still holds a park credit after the cycle's acceptance and credit pulse, the
enable bit is set and the merge control is not holding the lanes back. The merge control holds every lane back while
its hold count reaches the hold level (section Fill and merge control, Backlog). A credit
stands for one park-queue entry and two free SRAM entries reserved for the
park, so an accepted park never waits for space in its bank. The record queue
of the lane in the merge control has as many entries as the park queue, so a
credit also stands for a record entry.

A park belongs to the misses that were outstanding in the first cycle of its
valid. The lane registers the presented miss IDs and ROB index in every cycle
with valid high. The fill pin register sends a copy of each cycle's fills up
the spine, and in the next cycle each lane compares them with the IDs that it
registered in the fills' cycle. A match sets the field's filled bit, which is
kept while the park waits for ready. The comparison therefore covers the fills
from the park's first valid cycle up to the cycle before its acceptance. The
fills of the accepting cycle reach the merge control together with the park's
record and are handled after it there. A fill that came before the park's first
valid cycle never matches, so a park on an ID that the miss handler has reused
waits for the next fill of that ID.

A field counts as unfilled when its ID is below ``MISSES`` and its filled bit is
clear. The tag names the field that filled last, fill1 after fill0 when both
fill in one cycle. When both fields lie outside the table, the tag names miss1.

Each lane registers the flush from the pins in a register of its own and
compares the registered ROB index with it in the same way, from the first valid
cycle up to the cycle before acceptance, and carries the result as the killed
bit. A flush in the accepting cycle reaches the bank's ports together with the
park, and the bank's park queue kills the park on arrival. A park that is
waiting for ready therefore cannot escape a flush. A killed park is accepted
like any other and takes a credit and a queue entry. The merge control sends
its bank a park command that pops it and changes no table, and the bank drops
it.

Fill and merge control
~~~~~~~~~~~~~~~~~~~~~~

The merge control stands in a compact block at the south-west corner, beside
the fill pins. It is the one point where parks, fills, merges and releases are
ordered.

.. list-table:: Parts of the merge control
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Content
   * - Record queues
     - One for each lane, ``PARK_DEPTH`` records in arrival order, with a head
       register that holds a copy of the first record and the table state of
       its first unfilled miss
   * - Arrival queue
     - 200 entries, each holding the lanes with a record and the fills of one
       cycle whose decision has not begun
   * - ID table
     - For each miss ID below ``MISSES``, a waiting bit and a slot number
   * - Slot table
     - For each slot, the count of its unfilled misses and a free bit. The
       slots fall into eight segments, and each segment keeps its lowest free
       slot ready in a register.
   * - Release queue
     - For each slot, a waiting bit and a releasing miss ID, and a late queue
       of 16 late parks in order
   * - Command pipe
     - Command register, relay registers, the banks that may hold a chain of
       each slot, and a walk-credit counter for each bank

Arrivals. The parks accepted in one cycle and the fills accepted in the same
cycle form an arrival. The records of the parks reach the merge control from
the lane registers in the next cycle, together with the fills from the fill pin
register, and each record is written into its lane's record queue. The merge
control decides arrivals one at a time, in arrival order. The parks of an
arrival are decided first, in one or more steps, and its fills in the cycle
after its last step. An arrival without parks goes straight to the fill
decision when that is free. A park that a step defers (a further park on two
misses in the step of a merge, a park that needs a slot in a step with no ready
slot, or a late park without room in the late queue) stays at the head of its
record queue, meets the fills of its arrival and is decided with a later
arrival or in an empty group that opens for it. An arrival that comes while
an earlier one is still
in decision waits in the arrival queue. A park is therefore handled after every
fill accepted before its own cycle, and the lane's filled bits account for
those fills from its first valid cycle on. It is handled before every fill
accepted in its own cycle or later, and such a fill counts for it.

Each field of a park is classed as filled (its unfilled bit is clear), waiting
(its ID's waiting bit is set) or new. The park is then handled as follows.

.. list-table:: Park handling
   :header-rows: 1
   :widths: 40 60

   * - Park
     - Action
   * - Killed
     - Park command only, so the bank pops and drops it. No table changes.
   * - Both fields filled
     - Late park (see below).
   * - Filled and waiting, or both waiting in one slot
     - Joins that slot.
   * - Filled and new
     - Takes a ready slot, and the new ID waits in it with a count of 1.
   * - New and waiting in slot S
     - The new ID waits in S, whose count rises by 1, and the park joins S.
   * - Both new
     - Takes a ready slot. Both IDs wait in it with a count of 2, or 1 when
       the two IDs are equal.
   * - Waiting in two different slots
     - Merge of X (the slot of miss0) onto Y (the slot of miss1), and the park
       joins Y.

Steps. A step decides the lanes of the current arrival in lane order, lane 0
first, and ends before the first lane that cannot be decided in that cycle.
That lane and the lanes after it wait for the next step. Within a step, a later
lane sees the slot that an earlier lane has just taken for a new ID, and joins
it. A lane cannot be decided in the following cases.

- Its park has two different unfilled fields and is not the first lane left in
  the arrival. Such a park is always decided alone in a step of its own.
- The table state of a miss that it names is not yet known. The state of a
  record's first unfilled miss is looked up in the cycle before the record
  becomes its queue's head. One further lookup a cycle serves the lowest lane
  that lacks one, such as the second miss of a park on two misses.
- It needs a slot and the ready slots of the step are used up. A step offers
  at most eight ready slots, one from each segment, and a used segment offers
  its next free slot from the following cycle.
- A merge was decided in the cycle before, which stops a park on two misses, or
  two cycles before, which stops every park.

A lane that no step could decide without a release is deferred instead, so
that no step waits on a release, which may wait on port credit while fills keep
arriving. This holds for a park that needs a slot in a step with no ready slot
at all, together with every later lane of the step that names the same new
miss, and for a late park that finds no room left in the late queue. The step
goes on with the lanes after it. Deferred late parks are always the last ones
offered in their step, so the late queue's packing in lane order holds.

Each step's changes to the ID and slot tables are registered and written
during the next cycle. The table state that the next step reads is corrected
for the registered changes, for the fills in decision and for the merge.

Merges. A merge adds the count of X to the count of Y, points every ID that
waits in X to Y and returns X to the pool. The merged group waits for all of
its misses. At most one merge is decided for each arrival. In the step of the
merge every further park of the arrival with two different unfilled fields is
deferred. It stays at the head of its record queue, meets the fills of its own
arrival and is decided with a later arrival, which again decides one merge. A
park that needs a merge thus costs about three decision cycles once, not a step
and two waiting cycles in every group. The merge decided in cycle n sends its park into Y with
the decision, and the merge command leaves its register in cycle n + 1. No
release is decided in cycle n + 1 and no park in cycle n + 2. At the banks the
park into Y therefore comes two cycles before the merge, and the merge cycle
carries neither a park nor a release.

Lookups for parks on two misses. The table state of a park's second miss is
read by a separate lookup that takes two cycles. A park on two misses is
therefore decided only as the first lane left in its arrival, and alone, and
not in the cycle after a merge. A record whose first field fills in the cycle
in which it becomes the head of its queue waits until that lookup has been
refreshed. A fill whose ID the previous step made waiting needs a walk credit
in every bank to release in its own cycle. These rules delay a park or a
release by a few cycles and change no outcome that the interface states.

Backlog. The queue of arrivals not yet decided is 200 deep. One arrival is
pushed at most in each cycle, because the parks and fills of a cycle form one
arrival, and an entry leaves the queue when its group opens. A group of fills
alone is decided in one cycle, so the queue grows only in a cycle in which the
decision opens no group from it: a step that is not its group's last, a cycle
after a merge without parks, or an empty group that counts off a recorded empty
cycle. Fills cannot be held back, so the depth is bounded through the parks.

With the deferral rules above no step waits on a release, so each such cycle is
owed by an undecided record or a recorded empty cycle. A record on one miss, a
late or a killed park owes at most two: a step for ready slots used by earlier
lanes, and one for the refresh of its head lookup. A record on two different
misses owes five: its own step, the step that resumes the lanes after it, the
cycle after a merge without parks, and two cycles of its second lookup. The
hold count is the number of queued arrivals, plus the recorded empty cycles,
plus 2 for every record in the record queues and 3 more for each of those on
two different unfilled misses. Every ``park<L>_ready`` is held low while the
count reaches the hold level ``H`` = 40.

The count leaves out the records on the lane registers, whose wires from the
far lanes leave no time for it, and its empty cycles are those of the cycle
before, which grow by one a cycle at most. The lanes are therefore held at
``H`` - 1 on that count. A park accepted in cycle n is in a record queue from
n + 2, and ``park<L>_ready`` follows the count two cycles later, so parks of
four cycles are not yet counted when ready falls, at most 4 x 8 x 5 = 160. The
queue therefore needs ``H`` + 160 = 200 entries. A burst of one-miss parks on
every lane keeps a count of about 16, so the workload and the review run's
eight parks a cycle (design review, DR-5) are never held. An assertion watches
for overflow.

``make queue-depth`` runs the bench from the RTL with a probe bound into the
merge control and reports the deepest queue and count of each run. At commit
f26b31e the backlog test (eight parks on two new misses on every lane, then two
fills a cycle) reached 48 queued arrivals and a count of 181, and the merge
burst test 17 arrivals. In the test of ports without credit (BF-4) the parks
that find no slot are deferred and the queue stays empty. In bench runs ``random`` with seeds 1 to 3 the deepest
queue was 12 arrivals, with the lanes held in 40 to 52% of the cycles. The
workload and models runs never held the lanes.

Fills. A fill whose ID is below ``MISSES`` and waiting clears the waiting bit
and decrements the count of its slot. The ID may be reused from the next cycle,
since the parks of later arrivals are decided after the fill. When the count
reaches zero, the group is complete, and its releasing miss ID is the fill's
ID. When two fills of one cycle complete one group, fill1's ID is used. A fill
of an ID that is not waiting, or that is at or above ``MISSES``, is ignored. Of
two fills of one ID in one cycle, the second therefore finds the ID no longer
waiting. The count of the fill's slot is known at once unless the slot was
changed by the decisions of the cycle before, other than by the single park
that made it. When the count is known, a completed group is offered for
release in the fill's decision cycle. Otherwise the fill is checked again
against the stored count, and a completed group is offered from the release
queue five cycles after the fill's decision cycle at the earliest.

Late parks. A late park is a park whose fields have all filled before the
merge control decides it. It takes a ready slot, is parked into it, and enters
the late queue with the ID of the field that its tag names. Late parks leave
the late queue in order.

A late park that meets a step with no ready slot at all, or that finds no room
left in the late queue, is deferred. It takes no slot, is not pushed to the late queue and stays at the head of its record
queue, while the lanes after it are decided in the same or later steps and the
fills of its arrival follow. It is decided again in a later group. Its fields
are filled, so the fills it meets change neither its class nor its tag. The
step cannot simply wait for a slot, because every slot may hold a group with a
waiting miss whose fill comes after the late park. With ``MISSES`` slots and
``MISSES`` miss IDs a park on a new ID always leaves some slot that returns
without a further fill, but a late park names no new ID. This case is listed
as MC-9 in Corbelo-WIB design review.

The interface bounds a deferred late park at 18 cycles after the fill that
returns its slot. With no other arrival waiting, the fill reaches the merge
control two cycles after the pins and its release is decided two cycles later.
The slot returns to the pool while that release is in the command register,
its segment's ready register offers it in the cycle after, and the empty group
that opens for the deferred park in every idle cycle places the park three
cycles after the fill's release. The late queue releases it in the next cycle,
and its micro-op reaches the east pins seven cycles after its release, as on
the fill path. That gives 15 cycles. The bound allows three more for the one
park that may wait for the slot of an earlier fill, which holds the later fill
in the arrival queue until that slot returns, and for the empty cycles recorded
before the queued fill, which the empty groups count off first. In the bench
(models run, hazards test of the deferred late park, 36 rounds with the fill
one to five cycles behind the waiting park) the park was sent at most 18
cycles after the fill.

Releases. Each cycle the merge control decides at most two releases (``rel0``
and ``rel1``), to different slots, from these candidates in this order of
priority.

.. list-table:: Release candidates
   :header-rows: 1
   :widths: 30 70

   * - Candidate
     - Choice
   * - Release queue
     - The lowest and the highest waiting slot number among the groups whose
       banks all held walk credit in the cycle before, chosen one cycle ahead
   * - Late queue
     - The first two late parks, the second only behind the first
   * - Fills in decision
     - The groups that the fills of this cycle complete, when their counts are
       known

A release is sent only when every bank that may hold a chain of its slot has a
walk credit for it, and two when both releases of the cycle need that bank. No
release is decided in the cycle after a merge decision. A completed group that
is not sent in its fill's decision cycle enters the release queue and is
offered again three cycles later at the earliest. The release order is thus not the order in which groups complete. A
released slot returns to the pool in the cycle in which its release is in the
command register, and a merged-away slot in the cycle after the merge
decision.

Command pipe. The commands of a cycle are registered in the command register.
Park commands go from there straight to their bank, so they are at the bank's
ports in the cycle after the decision. Releases and merges pass one more
register, the relay, with a copy for each bank, so that no bank input is more
than half the column from its register. They are at the banks' ports two cycles
after the decision. The park commands skip the relay because the park credit
loop has no cycle to spare (section Park path). A release is therefore at the
banks at least one cycle after the last park into its slot, which is decided in
the same cycle as the release or earlier. A park is never decided into a slot
whose release is in the command register, because both would reach the banks
in the same cycle. A killed park names slot 0, 1 or 2, whichever no release in
the command register names.

Walk credits. The command pipe keeps, for each slot, the set of banks that may
hold a chain of it. A park command adds its bank, a merge moves the set of X
into that of Y, and a release clears it. A killed park also adds its bank,
which at worst spends a walk credit that returns at once. A release takes one
walk credit in each bank of its set. Every other bank finds its row empty and
returns the credit on ``walk_credit``, and the command pipe takes that return
off again four cycles after the command register, where it expects it. Each
bank's counter starts at ``WALK_DEPTH``.

Bank
~~~~

A bank carries out each command in the cycle after the command is at its
ports. With a command at the ports in cycle c, the bank registers it at its
west edge at the end of cycle c, and cycle c + 1 is the command's execute
cycle. The west-edge register holds the command valid bits, the two releasing
miss IDs and the flush. The slot numbers are decoded into one-hot rows before
the register, one row for release 0 or the merge's ``from`` slot, one for the
park or the merge's ``to`` slot, and one for release 1. A merge comes alone in
its cycle, so it shares the rows of release 0 and the park.

.. list-table:: Bank pipeline for a command at the bank's ports in cycle c
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Park
     - Release
     - Merge
   * - c
     - Command and target row registered at the west edge. The park's data
       is already in the park queue.
     - Command, row and releasing miss ID registered at the west edge.
     - Command and both rows registered at the west edge.
   * - c + 1
     - Queue head, its killed bit and the target row read. SRAM write at the
       end of the cycle. One or two entries taken from the free list and
       counted, row valid bit set.
     - Row read. Head latched as the SRAM read address at the end of the
       cycle when the walker is idle, or the release enters the walk list.
       Row cleared and end entry freed.
     - Both rows read. If both are in use, masked SRAM write of X.head into
       Y.last at the end of the cycle and Y's old end entry freed. X's row
       cleared.
   * - c + 2
     - New row fields reach the row flops. ``park_credit`` pulse. Entry valid
       bit and ROB copy stored at the end of the cycle.
     - Next pointer from the SRAM drives the next read address. First entry
       registered at the east edge at the end of the cycle, so that
       ``out_valid`` carries it in cycle c + 3.
     - New fields of Y reach the row flops.

Park queue. The park queue holds ``PARK_DEPTH`` parks in arrival order, each
with its payload, ROB index and killed bit. A park is written into the queue at
the end of the cycle in which it is on the park port, so its park command may
come in that cycle or later. Its killed bit is set when ``park_killed`` is high
or when a flush at the bank's ports in the same cycle kills it. A flush at the
ports also sets the killed bit of every queued park that it kills, at the end
of its own cycle. The queue thus takes the flush straight from the ports, ahead
of the west-edge register, and a pop reads a killed bit that covers every flush
that reached the ports up to the cycle of its command. A park command pops the
head. A killed head is dropped with no SRAM write and no table change.
Otherwise the park is written into its slot's chain.

Park credits. A credit stands for one queue entry and two free entries reserved
for the park. After reset the bank issues credits on ``park_credit``. It counts
the credits that it holds out, issued and not yet popped. It issues at most one
credit a cycle, when it holds out fewer than ``PARK_DEPTH`` or a pop frees one
in that cycle, and when the entries in use plus two for each credit held out
come to at most 126. The credit pulse is registered, so the queue entry that a
pop frees in cycle c + 1 is offered again on ``park_credit`` in cycle c + 2
whenever the free entries allow it. Reservations are counted and not marked in
the free vector. A pop ends the park's reservation on the same edge at which
the free list counts the one or two entries that the park takes, or none for a
dropped park.

Miss table. The bank's miss table is held in flops. For each slot it keeps a
valid bit, a head, a tail, a last and an 8-bit count. The tail is the empty end
entry of the chain, the last is its newest micro-op, and the count is the
number of micro-ops in the chain.

- A park into an empty row takes two entries e1 and e2, writes
  ``{payload, rob, next = e2}`` at e1, and sets head and last to e1, tail to e2
  and count to 1.
- A park into a row in use takes one entry e, writes
  ``{payload, rob, next = e}`` at the old tail, and sets last to the old tail,
  tail to e and count to count + 1.

Every park is thus one full write into an entry that was allocated earlier.
Rows are read through AND-OR trees over the one-hot rows. The valid bit of a
row is written at the end of the execute cycle. The other new fields go into a
pending register and reach the row flops one edge later, so that the write
into every row starts at a register. A read of that row in the cycle between
takes the pending fields in place of the row flops. One pending register is
enough, since each row write is in the flops by the end of the following
cycle.

Free list. A 128-bit free vector with two allocators, one taking the lowest
free entry and one the highest. Each allocator keeps up to two entries ready in
registers, so a park takes one or two entries in its execute cycle without a
search. A freed entry enters the free vector at the end of the cycle after the
one in which it is freed. An end entry is freed in the execute cycle of its
release or merge, and an entry that the walker reads is freed in the cycle
after its read edge.

Occupancy. The ``occupancy`` output counts the entries that are not free, end
entries included and reservations not included. It counts a park's entries
from the second cycle after its command, and stops counting a freed entry two
cycles after the cycle in which it is freed. It therefore follows the commands
at the ports by two to three cycles and is exact only while the bank is quiet.
The park credits are computed from this count, so they are conservative and
never issued early.

Entry state. For each entry the bank holds a valid bit, a copy of its ROB index
and a killed bit in flops. They are stored at the end of the cycle after the
SRAM write, so that the write address does not reach all 128 entries in the
cycle of the write, and the flush in the west-edge register in that cycle is
applied as they are stored. The walker never reads an entry earlier, because a
release follows the last park into its slot by at least one cycle (section
Memories). A flush reaches the entry state through the west-edge register. In
the cycle after the flush is at the ports, every valid entry's ROB copy is
compared with it, and the killed bits are set at the end of that cycle. A ROB
index that is reused after the flush therefore cannot be confused with the
killed micro-op. A killed entry stays in its chain and is counted. The walker
frees it and does not send it.

The function ``rob_killed`` is written without a subtractor, and every flush
comparison in the bank uses it. ``(a - f) mod 512`` lies in 1 to 256 exactly
when the top bits of a and f differ and the low eight bits of a do not exceed
those of f, or when the top bits are equal and the low eight bits of a exceed
those of f. The comparison is one 8-bit magnitude comparator and two
exclusive-or gates, which keeps the path from the flush ports to the park-queue
killed bits short.

Merge splice. A merge of slot X onto slot Y is applied in every bank.

- When X is empty, nothing changes.
- When Y is empty, Y's row becomes X's row and X's row is cleared, with no SRAM
  write.
- When both are in use, a masked SRAM write puts X.head into the next field of
  Y.last. Y's old end entry is freed at once. Y.tail and Y.last take the values
  of X.tail and X.last, Y.count rises by X.count, and X's row is cleared.

No forwarding entry is left in a chain, so every entry read by the walker is a
micro-op.

Release. A release reads its row in the execute cycle, frees the end entry,
clears the row and writes no SRAM entry. A release of an empty row does
nothing but return its walk credit. The walker is idle when it is between
chains, its walk list is empty and it holds a staging credit. A release then
goes straight to the walker, which latches the head as the SRAM read address at
the end of the execute cycle. When both releases of a cycle find rows, release
0 goes to an idle walker and release 1 to the walk list. When release 0's row
is empty, release 1 goes straight to an idle walker, so either release reaches
``out_valid`` three cycles after its command. Every other release enters the
walk list, which has ``WALK_DEPTH`` entries of head, count and releasing miss
ID and accepts two releases a cycle, release 1 behind release 0.

Chain walker. The walker reads one entry a cycle. Its loop is the SRAM read,
the next-pointer select and the next read address. The next pointer comes out
of the SRAM in the cycle after the read edge and drives the next read address
in the same cycle, and a register holds it while the walker waits for a
staging credit. The walker reads count entries from the head, never the end
entry. When a chain ends, it reads the next walk-list head in the following
cycle, so chains stream back to back with no gap. Every entry read is freed.

The walker reads only against a staging credit. It starts with
``STAGE_DEPTH`` credits, spends one for each entry read, and gains one for each
``stage_credit`` pulse, which it may spend on a read in the next cycle. Each
entry read is checked in the cycle after its read edge, against its killed bit
and against the flush then in the west-edge register, which is compared with
the ROB field straight from the SRAM. An entry found killed is not sent, and
its staging credit returns two edges after its read. An entry on ``out_valid``
is therefore never killed by a flush that reached the bank's ports two or more
cycles earlier.

Walk credits. The ``walk_credit`` output gives the number of walk-list credits
returned in the cycle, from 0 to 3. A release of an empty row returns its
credit in the second cycle after its command. Any other release returns its
credit in the cycle after the walker latches the read address of the chain's
last entry. With two releases a cycle, at most three credits return in one
cycle.

Outputs. Every output comes from a register. Each entry read and not killed
leaves the bank through the east-edge register as ``out_valid`` and
``out_data``, which is ``{releasing miss ID, ROB index, payload}``. The data
register is clocked through a clock gate that the read enables. The
``occupancy`` output is the free list's count register.

Flush distribution
~~~~~~~~~~~~~~~~~~

The flush is registered at its pins in several copies, so that no register
drives the whole column. The flush pipe at mid height of the west spine keeps
one register for each bank, and the bank sees the flush in the cycle after the
pins. Each lane and each staging buffer registers the flush from the pins in a
register of its own, so that its comparisons stay local. The lanes cover the
parks that have not reached their bank. Each bank covers its park queue, its
SRAM entries through the entry state and the entries that its walker reads. The
staging buffers drop the killed entries that a bank sent in the two cycles
before its own kill took hold. The port output registers do not compare the
flush, so a head that the arbiter grants in the cycle after the flush on the
pins may still carry a killed micro-op to a port. The cycles are given in
Corbelo-WIB interface, sections Flush and Flush at the bank.

Staging buffers and reinsertion arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a staging buffer of ``STAGE_DEPTH`` entries beside the arbiter in
the middle of the east spine, so that the arbiter's pick and pop stay local.
The buffer is a head register and a body of five entries in order. An entry
from the bank goes straight into the head register when the buffer is empty,
and into the body otherwise. The arbiter reads the head register directly.

Each buffer compares its held entries with the flush in its register, and an
arriving entry with that flush and with the one of the cycle before. A killed
entry keeps its place and is dropped when it reaches the head, without a port.
The buffer sends one registered ``stage_credit`` pulse for each entry that it
pops or drops.

The arbiter keeps the age order of every pair of heads in registers. The order
is worked out one cycle ahead, both for the head that stays and for the entry
that replaces it when it loads, so that the pick starts from registers. Each
valid head is ranked by the number of valid heads older than it. The ports that
hold credit are numbered in port order, and the port numbered k takes the head
of rank k, so the four oldest heads move, or fewer when fewer ports hold
credit. Each port starts with ``PORT_CREDITS`` credits, spends one for each
valid output and gains one for each ``rein<P>_credit`` pulse. The pulses are
registered at the pins and counted one cycle later. The credits, the open ports
and their numbers are registers. Each port is driven by an output register with
nothing after it, which loads zero data when the port sends nothing.

Register block
~~~~~~~~~~~~~~

The AXI4-Lite slave and the control register run on ``axi_clk`` at the north
end. The stall counters and the copies of the banks' occupancy outputs are
core-domain registers, which the register block reads directly because the two
clocks are synchronous. The enable bit reaches the lanes through one ``clk``
register. A write to a stall counter is held for one ``axi_clk`` cycle and loads
the counter at the second ``clk`` edge, together with a write to the control
register. The register map is given in Corbelo-WIB interface.


Pipelines
---------

Fill to reinsertion
~~~~~~~~~~~~~~~~~~~

The path from a fill to the first reinserted micro-op, counted in clock edges
after the fill is on the south pins:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Place
     - Work
   * - 1
     - fill pins
     - Fill ID registered at the pins, one copy for the lanes and one for the
       merge control
   * - 2
     - merge control
     - Fill taken as an arrival, its ID looked up in the ID table, registered
       as the fill in decision
   * - 3
     - merge control
     - Count checked, release chosen and registered in the command register
   * - 4
     - relay registers
     - Release copied for each bank
   * - 5
     - west edge of every bank
     - Release registered
   * - 6
     - bank, at the SRAM pins
     - Head taken from the miss table and latched as the SRAM read address
   * - 7
     - bank, east edge
     - Entry read and registered
   * - 8
     - middle of the east spine
     - Entry loaded into the empty staging buffer's head register
   * - 9
     - east pins
     - Four oldest heads granted to ports with credit, data in the port output
       registers

The micro-op is on the east pins after 9 edges against the limit of 9, and the
bench measures 9 cycles from fill to first reinsertion. The plan had 8 edges.
The lookup registered ahead of the fill decision and the relay register add
one edge each, and the arbiter picks straight from the staging head registers,
which saves the plan's separate staging write. The figure holds for a
micro-op parked before its fill when the merge control has no arrival in
decision, no park is accepted in the fill's cycle, the fill's slot was not
changed in the cycle before and the banks of the group hold walk credit. The
bench also measures 9 cycles for a group held in bank 1 alone while bank 0 is
short of walk credit. A park accepted in the fill's cycle delays the fill's
decision by at least one cycle. A fill whose count is not known at once, or
whose release waits for credit or for candidates of higher priority, is
released through the release queue three to five cycles later.

Park path
~~~~~~~~~

A park is accepted at the edge that ends its handshake cycle, into the lane
register. At the next edge its payload is in the park queue and its record in
the record queue of the merge control, whose head register takes it with the
table state of its first unfilled miss. With no arrival ahead of it, the merge
control decides it in the following cycle and registers the park command, which
is at the bank's ports in the next cycle. The bank registers the command at its
west edge at the end of that cycle, and the next edge pops the queue and writes
the SRAM. The bank raises the credit pulse at the pop edge, the
lane counts it and sets its ready register at the next edge, and the credit
accepts a new park at the edge after that, six edges after the park that used
it. Six queue entries therefore keep ready high with a park every cycle, with
no cycle to spare. A longer loop would lower a lane's rate below one park a
cycle, which is why park commands skip the relay registers. Parks that wait in
their record queue, for a step, a slot or a lookup, lengthen the loop of their
lane, and ready falls once the lane's six credits are in use.

Walker and staging loop
~~~~~~~~~~~~~~~~~~~~~~~

The walker spends a staging credit at the read edge. The entry is registered at
the east edge one edge later, written into the staging buffer at the next, and
popped at the earliest one edge after that. The pop is returned as a registered
``stage_credit`` pulse, which the walker counts one edge later and can spend at
the next read. The loop is about five cycles, so six credits let a bank stream
one micro-op a cycle with one credit to spare.


Memories
--------

Each bank holds two ``wib_sram_128x64`` instances. The wrapper holds one
``fakeregfile_128x64`` macro, 8.36 x 33.6 um with all pins on its west edge on
M4, with 128 words of 64 bits, one read port and one write port with a bit
mask, both on ``clk``. The two macros are always addressed together, so an
entry is one word in each.

.. list-table:: Entry layout
   :header-rows: 1
   :widths: 30 20 50

   * - SRAM
     - Bits
     - Field
   * - low
     - 63:0
     - payload[63:0]
   * - high
     - 63:57
     - next entry
   * - high
     - 56:48
     - ROB index
   * - high
     - 47:0
     - payload[111:64]

The write port serves parks, which write both words in full, and merge splices,
which write the high word alone with the mask on bits 63:57. The read port
serves the walker alone.

A read of the address that is written on the same edge returns unknown data
(the behavioural model returns X), so the bank must never do it, and an
assertion in the bank checks that it does not. The bank keeps every read at
least one edge after the last write of its entry in four ways.

- A park writes its entry at the end of its execute cycle. The walker reads
  that entry only after the slot's release, which the merge control sends at
  least one cycle after the last park into the slot. The release's execute
  cycle therefore comes after the write, and its read address is latched one
  edge after the write at the earliest. The entry's valid bit and ROB copy are
  stored on that same edge, in time for the check of the read.
- A merge splice writes the last entry of a chain that is still waiting. A
  merge cycle carries no release, so the release of the merged slot executes
  at least one cycle after the splice has been written.
- The end entry of a released chain is freed at once and may be written by a
  new park while the walker still walks the chain, but the walker never reads
  an end entry.
- The walker reads each entry once and frees it. The entry enters the free
  vector two edges after the read and an allocator's register one edge after
  that, so a park writes it no earlier than the fourth edge after the read.

The macro has one timing view, at the typical corner (access 218 ps, setup
50 ps), so timing through it is an estimate and is derated by 10%.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port at mid height of the west edge
     - 0.833 ns
     - 10 ns
   * - ``axi_clk``
     - port at the north edge, ``clk`` divided by 2 with edges aligned
     - 1.666 ns
     - 10 ns

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. In ``func``
the two clocks are one family, and ``axi_clk`` is constrained as a clock
generated from ``clk``. In ``shift`` both come from the tester at 10 ns with
aligned edges. Every ``axi_clk`` edge coincides with a ``clk`` edge, so
the crossings between them are timed as synchronous paths of one ``clk`` period
and need no synchronizer. Both trees are built by one tree-synthesis call whose
skew bound holds within each tree, and nothing ties the ``axi_clk`` tree to the
``clk`` tree. At the slow corner of the base revision ``clk`` reaches its
registers 390 to 503 ps after its port, partitions included, and ``axi_clk``
279 to 321 ps after its port. The crossing paths are timed with these
propagated arrivals. In flat timing on the base revision's sign-off
extractions (run 018) the worst path from ``clk`` to ``axi_clk`` has a setup
slack of +185.3 ps at SS and a hold slack of +116.8 ps at FF, and the worst
from ``axi_clk`` to ``clk`` has +27.3 ps and +34.0 ps. The AXI4-Lite ports are
timed against ``axi_clk``. Each partition's clock pin is at the middle of its
west edge.

Clock gates sit behind ``wib_clock_gate``, a wrapper around
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable, on every register
group that loads on an enable. In a bank these are the miss-table rows, the
entry ROB copies, the park-queue and walk-list entries and the output data
register. At the top they include the staging entries and the lane and arbiter
registers.


Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low at the pins. Each
passes a two-flop synchronizer (``wib_reset_sync``), which asserts at once and
releases two edges after the pin rises. ``rst_n`` is synchronized to ``clk``
beside its pin, and ``axi_rst_n`` to ``axi_clk`` at the north end. Every other
register resets synchronously from its synchronized reset, because no ASAP7
scan flop has an asynchronous reset.

The synchronized core reset drives no unit directly. It feeds twelve reset
stages (``wib_reset_stage``) of one flop each, and each stage is placed in the
region that it serves and drives the resets of the units there. A stage is
cleared asynchronously by ``rst_n`` and loads the synchronized reset, so it
asserts with the pin and releases one edge after the synchronizer. The nets
from the synchronizer to the stages have one load each and no logic, and every
stage's own net stays inside its region. No reset net with a wide fan-out
crosses the die in one cycle.

.. list-table:: Core reset stages
   :header-rows: 1
   :widths: 28 28 44

   * - Stage
     - Region
     - Units
   * - ``u_lane<L>_reset``, L = 0 to 7
     - West edge, at bank L's height
     - ``u_lane<L>``, and ``bank_reset_n[L]``
   * - ``u_merge_reset``
     - South-west block
     - Fill pipe, merge control, command pipe and relay registers
   * - ``u_stage_reset``
     - East spine
     - Staging buffers and arbiter
   * - ``u_flush_reset``
     - West spine, mid height
     - Flush pipe and the ``core_enable`` register
   * - ``u_counter_reset``
     - North end
     - Stall counters

Every stage loads the same synchronized reset at the same edge, so every unit
of the top leaves reset in the same cycle. This matters because the units pass
work to each other with no handshake that waits for the end of reset. A lane
sends its park record to the merge control, the fill pipe sends fills to the
lanes, and the staging buffers hand micro-ops to the arbiter, each in the cycle
after it took them. A unit released one cycle before its neighbour would
accept a transfer that the neighbour, still in reset, then drops. The stage
flop carries a keep attribute so that synthesis keeps the twelve copies apart,
although their inputs are the same.

Each partition receives its reset from a register (``bank_reset_n[L]``) that
loads its lane's stage, so it leaves reset one cycle after the top, and treats
its own ``rst_n`` as synchronous. That register is also cleared asynchronously
by ``rst_n``, so a partition enters reset with the pin and never runs on its
power-up state while the synchronized reset is on its way. A lane raises
``park<L>_ready`` only on a credit from its bank, and the bank issues credits
only after its own reset has ended, so no park is accepted while the bank
behind the lane is in reset.

The port ready registers are the one exception to synchronous reset.
``park<L>_ready`` is cleared asynchronously by its lane's reset stage, which
clears with ``rst_n``, and ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` by ``axi_rst_n``, so that no port accepts a transfer in the
cycle in which its reset pin falls. They rise no earlier than the first cycle
after the reset of the logic behind them ends.

A core reset alone clears every micro-op, table, queue, credit and counter of
the ``clk`` domain, so the occupancy and stall counters read 0. The control
register in the ``axi_clk`` domain keeps its value, and the AXI interface keeps
working. A counter read while the core is in reset completes and returns 0.

An AXI reset alone resets the AXI interface and the control register, whose
enable bit returns to 1. An AXI transfer in progress gets no response. A write
to a stall counter whose address and data have both been accepted may still
load the counter, because it has already been passed to the ``clk`` domain.
Core traffic continues, and parks are accepted while the enable bit reads 1.

The cycle-by-cycle behaviour of both resets at the ports is given in
Corbelo-WIB interface, section Resets.


Modes and scan
--------------

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 100 MHz from the tester). Shift leaves every register undefined, so a
core reset and an AXI reset must follow it before ``func`` traffic. The RTL's
assertions are off in ``shift`` and until the reset of their clock domain that
follows it, and the guard that holds them off is not synthesized. Scan is
full. The chains run from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out`` is
tied low in the RTL because the chains are stitched after synthesis.

.. list-table:: Scan chains, K = 37
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Level
     - Clock
     - Ports
   * - four in bank b
     - ``wib_bank``
     - ``clk``
     - ``scan_in[4b+3:4b]``
   * - four top core chains
     - ``wib_top``
     - ``clk``
     - ``scan_in[35:32]``
   * - one top register chain
     - ``wib_top``
     - ``axi_clk``
     - ``scan_in[36]``

No chain mixes clocks. The chains of one clock at one level are balanced within
5%, which means that the longest is at most 1.05 times the shortest.

Every flop is a scan flop except the following, which have an asynchronous
clear that no ASAP7 scan flop offers.

.. list-table:: Non-scan flops, all at the top
   :header-rows: 1
   :widths: 40 10 50

   * - Flops
     - Count
     - Reason
   * - Stages of the ``rst_n`` and ``axi_rst_n`` synchronizers
     - 4
     - Asynchronous assertion. A scan multiplexer in front of the first stage
       would also lengthen its settling path.
   * - ``park<L>_ready``, L = 0 to 7
     - 8
     - Asynchronous clear from the lane's reset stage, which clears with
       ``rst_n``. Each drives its pin directly, so its
       faults stay observable.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 3
     - Asynchronous clear from ``axi_rst_n``, observable at the pins in the
       same way.
   * - ``bank_reset_n``, one for each partition
     - 8
     - Asynchronous clear from ``rst_n``. Each drives its partition's reset,
       whose faults show in the partition's scan chains after a reset.
   * - Core reset stages, ``u_lane<L>_reset``, ``u_merge_reset``,
       ``u_stage_reset``, ``u_flush_reset`` and ``u_counter_reset``
     - 12
     - Asynchronous clear from ``rst_n``. Each drives the resets of its
       region, whose faults show in that region's scan chains after a reset.

The banks have no non-scan flop.


Floorplan
---------

The top is 245.484 x 490.590 um, an aspect of 1:2.00, with the die area of the
outline frozen at RTL freeze (120,440 um²). The eight partitions stand in one
column with bank 0 at the south, on a 47.52 um pitch with 5.13 um channels
between them. The column starts at 110.16 um and ends 5.40 um below the north
edge. The west spine is 43.200 um wide and the east spine 35.478 um. The
channels and the strip above bank 7 carry wires only.

.. list-table:: Top regions
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - West edge, 3.186 um wide
     - Lane registers and the lane's reset copy, each at its bank's height
   * - South-west corner, below bank 0
     - The merge control, x 0 to 194.02 um and y 0 to 105.03 um, with its
       own reset copy. It holds about 10,200 um² of cells and is sized for 50%
       fill.
   * - West spine, above the block
     - The flush pipe and the core reset synchronizer at mid height beside
       ``clk`` and ``rst_n``, the command relays, and wires
   * - East spine
     - Staging buffers and arbiter from y 151.47 to 339.12 um, beside the
       reinsertion pins
   * - North end
     - Register block and the ``axi_clk`` reset synchronizer

The merge control is a dense block of about 66,000 cells with many short
internal nets, the ID table's lookups above all. Spread over a thin strip or up
a spine its nets became long, and global route overflowed. It therefore keeps
one near-square block in the south-west corner, against the west edge and
below bank 0, beside the fill pins, and reaches 111.0 um under the column. This
departs from the plan's rule that the top's logic sits in the spines. The
block's height is what the column leaves below it at the frozen area and
aspect, and its width follows from its cell area at 50%. The record queues'
inputs and the command register lie at its north-west corner, nearest the
lanes. The east spine is sized for the staging buffers alone, over half the
column's height, and the west spine takes the rest of the width. Bank data
reaches the staging buffers on M7 over the partitions.

Every west, east and south pin lies below the pin line, which is the second
revision's die height, 92% of the base height rounded down to the row grid
(451.17 um), less a pin width and a clearance of 1 um, 450.146 um. Each lane's
pins start 1 um above its partition's south edge. The pins of lane 7 would
cross the pin line there, so they start at 437.05 um, 5.75 um below bank 7,
and end at the line.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Place
   * - ``park<L>_*``
     - West edge, from 1 um above bank L's south edge, 13.06 um long. Lane 7
       runs from 437.05 to 450.11 um.
   * - ``clk``, ``rst_n``, ``flush_*``
     - West edge, mid height, 245.34 to 246.40 um
   * - ``fill<K>_*``
     - South edge, x 1.02 to 2.46 um
   * - ``rein<P>_*``
     - East edge, y 220.38 to 270.20 um
   * - ``scan_*``, ``scan_en``
     - North edge, x 1.02 to 8.12 um
   * - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - North edge, x 16.43 to 26.70 um

A partition's core is 165.726 x 41.310 um and its die 166.806 x 42.390 um,
about 4:1. In a bank the two SRAMs face each other across a 16 um gap at 70% of
the width from the west edge, which holds the walker and the write-port logic.
With the pair in the middle, the placer put the miss table and the walk list
east of the SRAMs, and about 870 of their nets crossed back over the west SRAM
to the park queue. The west macro is mirrored
(orientation FN) and the east one is not (N), so both pin edges face the
walker, and both address buses and the next-pointer field stay within a few
micrometres of it. The park queue, the miss table and the free list lie to the
west, and the output registers to the east. Payload crosses the SRAMs on M6,
the one free layer over them that runs east and west, with about 525 tracks
over each macro less the straps.

.. list-table:: Bank pins
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Pins
   * - West edge, south half
     - ``park_valid``, ``park_killed``, ``park_rob``, ``park_payload``
   * - West edge, middle
     - ``clk``
   * - West edge, north half
     - ``rst_n``, ``flush_valid``, ``flush_rob``, ``cmd_*``,
       ``park_credit``, ``walk_credit``
   * - East edge
     - ``out_valid``, ``out_data``, and at the north end ``stage_credit`` and
       ``occupancy``
   * - North edge
     - ``scan_en`` in the middle, and each chain's ``scan_in`` and
       ``scan_out`` over the quarter of the bank that its flops fill

Partitions route signals on M2 to M6 and have their side pins on M4 and their
north pins on M5. The top routes signals on M2 to M7 and uses M7 over the
partitions for long vertical buses. M8 and M9 carry power alone.

In the second revision the north 8% of the die's height goes to the load-store
unit. The partitions stay identical and are reshaped lower from the same RTL.
Every west, east and south pin keeps its position, so each lies below the pin
line, and the north pins move with the north edge in the same order. The
section Sizes and margins gives the figures.


Power
-----

VDD and VSS come from bumps on a staggered 50 um grid for each rail, each
feeding the M9 straps under its 16 um pad. On the die of 245.484 x 490.590 um
this gives 50 VDD bumps and 36 VSS bumps whose pads lie wholly on the die, and
no point is more than about 35 um from a bump of each rail.

The top grid is a mesh on M8 and M9 of straps as wide as the kit allows at
the spacing of wide wires: 1.92 um straps 1 um apart on M8, a VDD and VSS pair
every 5.84 um, and 1.778 um straps on M9, a pair every 50/9 um, so that three
straps of each rail run under every bump pad. M7 straps, a pair every 10.8 um,
join the mesh to the spines and to the partitions' M6 straps. Over each
partition the M7 grid has two more pairs beside the pair at its middle, where
the sign-off IR-drop check draws the partition's current. The spines have
M1 and M2 rails and M5 straps, tied to the mesh through M6 and M7. A partition's grid has M1
and M2 rails and M5 and M6 straps at a 5.4 um pitch, and M5 straps at a
2.16 um pitch over each SRAM to reach its M4 supply pins. The M6 straps are
the partition's supply pins for the top.

On the second revision's die the top row of VSS bumps is lost, and bank 7
draws its VSS current from the row at 400 um, mostly along M8. From 340 um
up, that revision's M8 mesh therefore gives three straps of every four to
VSS, in the repeated order VDD, VSS, VSS, VSS (run 015).

Static IR drop is limited to 3% a rail, and the drops of the two levels add. It
is shared out as 1.0% in a partition and 2.0% at the top, which at the typical
0.7 V supply is 7 mV and 14 mV. Each SRAM is counted at 2 mW, which is about
2.9 mA, so the SRAMs draw about 5.7 mA in each bank and about 46 mA in all. The
logic's share comes from the workload run's activity.


Sizes and margins
-----------------

Outline
~~~~~~~

The partition figures are those of the routed bank at ``MISSES`` = 96, and the
top figures those of the flow build of the top at 1:2 (run 013). Utilization is
standard-cell area, taps included, over core area less SRAM area for a
partition, and over the core area outside the partitions for the top. A
partition's placement starts at 58% on the scan netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Plan
     - As built
   * - Partition
     - 180 x 45 um, 58%
     - Core 165.726 x 41.310 um, die 166.806 x 42.390 um, 58% at placement,
       66.3% after routing
   * - Partition pitch and channels
     - Channels of 5 um (limit 10 um)
     - Pitch 47.52 um, channels 5.13 um
   * - West and east spines
     - 15 um and 12 um
     - 43.200 um and 35.478 um
   * - Below and above the column
     - 7.5 um each
     - The merge control, 105.03 um high, and a 5.13 um channel below bank 0;
       5.40 um above bank 7
   * - Die
     - 207 x 410 um, about 1:2
     - 245.484 x 490.590 um, 1:2.00, 120,432 um²
   * - Top utilization
     - no figure
     - 23.0% of the area outside the column at the floorplan, 24.4% after
       routing, 59.9% with the partitions
   * - Second revision
     - 207 x 377 um, partitions 180 x 40.9 um, 64.3%
     - 245.484 x 451.170 um, partitions 166.806 x 37.800 um at 65.94%
       (run 014)

The partition's core is 165.726 x 41.310 = 6,846 um², of which the two macros
take 562 um², which leaves 6,284 um². At 58% that holds about 3,645 um² of
cells and taps, with every flop counted as its scan twin, since scan insertion
follows the floorplan.

About 1:2 means a die height of 1.8 to 2.2 times the width, and about 4:1 a
partition die 3.5 to 4.5 times as wide as it is high. The partitions in the
table above are 3.94:1 in the base revision and 4.41:1 in the second.

The die keeps the area of the outline frozen at RTL freeze. Its height is the
square root of twice that area rounded down to the row grid, 490.590 um, and its
width the area over the height rounded down to the site grid, 245.484 um. The
column of seven pitches and one partition, 7 x 47.52 + 42.39 = 375.03 um, ends
5.40 um below the north edge, with its origin on the partitions' grid of
1.728 x 2.16 um, at 110.16 um. The merge control takes the 105.03 um below the
column less one channel, and its width, 194.022 um, is its cell area at 50%
over that height. It was 154.224 um wide before the arrival queue grew from 32
to 200 entries (section RTL freeze). The east spine is the staging buffers' area at 60% over half
the column's height, and the west spine takes the rest of the width.

The top holds 123,001 cells after the ECO stage, 33,662 of them buffers, with
18,085 um² of cell area, and 15.0% of the top's cells are SLVT (flow build of
f26b31e, run 016). Global route leaves no edge above the router's reserve.
Detailed route leaves no violation, and two rounds of the ECO stage take setup
at the slow corner from -24.7 to +10.1 ps, with hold at +12.0 ps slow and
+4.8 ps fast. The ``clk`` tree reaches the top's registers in 483 to 510 ps at
the slow corner.

The second revision keeps the width and takes 92% of the height on the row
grid, 451.170 um, so 39.42 um go to the north. The column keeps its origin, and
partitions of 166.806 x 37.800 um on a 43.20 um pitch (5.40 um channels) end
0.81 um below the new north edge. That is the lowest partition on the row grid
that holds the two macros with their halos, 35.76 um of core, and the same
cells fill 65.94% of its core at placement against the limit of 66%. Every
west, east and south pin keeps its place below the pin line (section
Floorplan), and the north pins move 39.42 um south (run 014).

The staging part of the east spine, 35.478 x 187.65 um, holds the 6,144
staging flops (8 banks x 6 entries x 128 bits), which take about 2,210 um² as
scan flops of 0.36 um², and the arbiter's comparators and multiplexers beside
them.


Latency
~~~~~~~

The fill-to-reinsertion path takes 9 edges against the limit of 9, which leaves
no cycle in hand (section Pipelines). The walker's loop holds the SRAM access of
218 ps, or 240 ps derated, the macro's setup of 50 ps and the setup
uncertainty of 25 ps, which leaves about 520 ps of the 833 ps period for the
next-pointer select and its wires. In synthesis at the slow corner the loop
has about 370 ps of slack.

Throughput
~~~~~~~~~~

Eight banks at one entry a cycle feed four ports, so four reinsertions a cycle
are sustained whenever four banks hold released micro-ops and the port credits
last. Fills arrive at most two a cycle, and two releases a cycle keep up with
them. Four reinsertions a cycle are then reached whenever the released groups
hold two micro-ops or more on average, as with many misses of two micro-ops
each in different banks. Parks reach one a lane a cycle while the park credits
last (section Park path).

IR drop
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - At 0.7 V
   * - Partition
     - 1.0%
     - 7 mV
   * - Top
     - 2.0%
     - 14 mV
   * - Sum, against the limit of 3%
     - 3.0%
     - 21 mV

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's west inputs spend 330 ps outside the block, and the lane registers
at the pins take them within the remaining 503 ps, so no part of a pin budget
reaches a bank. Every input of a bank is driven by a top register, and every
output of a bank comes from a bank register. The bank's port budgets share
each period between the wire at the top and the logic inside the bank. They are
given as shares of the period, 833 ps in ``func`` and 10 ns in ``shift``, and
count from the mean clock arrival at the bank's registers. The least delay of
every port is 0 ps, so that a bank meets hold at its inputs on its own.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 10 42

   * - Ports
     - Budget
     - ``func``
     - ``shift``
     - Reason
   * - ``park_valid``, ``park_payload``, ``park_rob``, ``park_killed``
     - arrive by 40%
     - 333 ps
     - 4.0 ns
     - The lane register stands in the west spine beside the bank, and the
       bank writes the park queue, killed bit included, in the same cycle.
   * - ``cmd_*``
     - arrive by 60%
     - 500 ps
     - 6.0 ns
     - Park commands come straight from the command register in the
       south-west block, up to about 350 um of wire from bank 7. Releases and
       merges come from a relay register for each bank. The bank decodes the
       slots and registers the commands at its west edge.
   * - ``flush_valid``, ``flush_rob``
     - arrive by 50%
     - 417 ps
     - 5.0 ns
     - The flush register's copy is broadcast over the column. The park
       queue compares it in the same cycle, and the entry state one cycle
       later.
   * - ``stage_credit``
     - arrive by 50%
     - 417 ps
     - 5.0 ns
     - The staging buffers are in the middle of the east spine, up to half
       the column away.
   * - ``rst_n``
     - arrive by 50%
     - 417 ps
     - 5.0 ns
     - The synchronized core reset comes through the lane's reset stage and
       a top register, and is synchronous in the bank, with a wide fan-out.
   * - ``scan_en``, ``scan_in``
     - arrive by 40%
     - 333 ps
     - 4.0 ns
     - The test pins are on the north edge.
   * - ``park_credit``, ``walk_credit``, ``out_valid``, ``out_data``,
       ``occupancy``, ``scan_out``
     - leave by 30%
     - 250 ps
     - 3.0 ns
     - Registered at the bank's edge. The top keeps 70%, 583 ps in ``func``,
       for the wire to the lane, the merge control, the staging buffer or the
       register block.

``scan_en`` is held constant in each mode. Once setup and uncertainty are
taken off, a command input has about 300 ps inside the bank, which is enough
for the slot decode into one-hot rows ahead of the west-edge register. A flush
input has about 370 ps, in which the park queue compares it with its six
entries and with the arriving park. The comparison with all 128 entries runs a
cycle later on the flush in the west-edge register. The longest paths inside
the bank run from the target row through the AND-OR read of the miss table to
the new count, and from the selection of a direct release through the head and
the walker's select to the SRAM read address.

Scan chains
~~~~~~~~~~~

A bank's chains hold 5,128 flops at ``MISSES`` = 64, and the bank has about
6,230 flops at 96. The miss table and the one-hot rows of the west-edge
register grow by about 34 flops a slot, and the other units do not.

.. list-table:: Bank flops by unit at ``MISSES`` = 64, from synthesis
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Flops
   * - Miss table
     - 2,010
   * - Entry state
     - 1,425
   * - Park queue
     - 750
   * - Walk list
     - 366
   * - West-edge and east-edge registers
     - 350
   * - Free list
     - 200
   * - Walker
     - 40

The top holds about 11,440 ``clk`` scan flops at 64, of which the staging
buffers take 6,144, and 94 on ``axi_clk``. Its 35 non-scan flops are listed in
section Modes and scan.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Clock
     - Length at 64
     - Length at 96
   * - Bank, 4
     - ``clk``
     - 1,282
     - about 1,560
   * - Top, 4
     - ``clk``
     - about 2,860
     - about 3,290
   * - Top, 1
     - ``axi_clk``
     - 94
     - 94

The chains of each clock at each level are balanced within 5%. The lengths at
96 follow from the register counts of the synthesis at 96. The top's core
chains are the longest and set the shift time, about 33 us a load at 100 MHz
at 96.

Sizing parameter
~~~~~~~~~~~~~~~~

``MISSES`` sets the slots of the merge control and of every bank's miss table,
and with them the number of groups that can wait at once. The rate of parks,
releases and reinsertions in each cycle does not depend on it. The cell counts
below come from synthesis at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``MISSES``
     - Cells a bank
     - Cells at the top
     - Cells in all
   * - 64, planned
     - 34,000
     - 27,000
     - 299,000
   * - 24
     - about 14,400
     - no figure
     - no figure
   * - 64
     - 15,628
     - 67,409
     - no figure
   * - 96 (chosen)
     - 17,279
     - 83,404
     - 221,636

The bank's count at 24 is of a bank with an earlier, larger flush comparator,
and the top's count at 64 is of earlier RTL, so neither enters a sum. The top's
count at 96 is that of the RTL at freeze, of which the merge control and its
tables took about 59,000 cells. The arrival queue's change after freeze (section
RTL freeze) brings the top to 88,576 cells at synthesis, against the corrected
plan of 83,400, within the size check's allowance of half as much again. A bank
grows by about 50 cells a slot between 64 and 96, and at every size in the
range it is about half of the planned 34,000 cells. The end of the range
therefore comes nearest, and ``MISSES`` is 96, which makes ``SLOT_W`` 7. The
design is neither padded nor cut to the plan's figure. The planned sizes are
corrected to about 17,300 cells a bank and about 83,400 at the top, or about
222,000 cells in all at synthesis. The top is larger than the plan's 27,000
cells because of the merge control's queues and tables, the staging buffers
and the lane registers.


RTL freeze
----------

The RTL is frozen at commit 05b915b, with ``MISSES`` = 96. From then on an RTL
change needs a reason from a report, a review or a failing test, written in its
commit message.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - At freeze
   * - ``MISSES``
     - 96
   * - Partition outline
     - 166.806 x 42.390 um, placed at 58% starting utilization
   * - Die outline
     - 313.254 x 384.480 um, aspect 1:1.23, floorplanned again at
       245.484 x 490.590 um, 1:2.00, within the frozen area
   * - Die area
     - 120,440 um2 (120,432 um2 at 1:2)

The top's logic was 83,183 cells at freeze. Changes after freeze, each with the
synthesized size as its reason, brought it to 79,921 cells with the same
behaviour at the ports: lookups read an ID-table row through its group of 16
rows, the ID table exports the rows that a merge moves, copies of the fill
writes' registers are shared, and the reinsertion arbiter keeps the held order
of two heads that both stay. A later change, with the failing bench run
``hazards`` as its reason (design review, row MC-9), defers a late park that
finds no ready slot. The last, with the worst path of the top's layout as its
reason (design review, row LC-1), releases the core reset through a register
stage in each region, which moves the end of the core reset one cycle later.
The top then synthesizes to 81,654 cells. A further change, with the failing
backlog and merge burst tests of bench run ``review`` as its reason (design
review, rows BF-2 to BF-4), defers the parks that would wait on a release and
the further parks on two misses of a merge's step, holds the lanes on a
weighted count, and deepens the arrival queue from 32 to 200 entries. The top
then synthesizes to 88,576 cells, and the merge control's block widens from
154.224 to 194.022 um at the same height.

The outline was first built at 1:1.23, because the merge control did not route
in a thin strip. It was floorplanned again at 1:2 with the frozen area, the
merge control as one block in the south-west corner below the column (section
Floorplan), and routed with no overflow at global route (run 013).


Protocol models
---------------

The park, fill, merge and flush rules are model-checked in Murphi with rumur.
The message model covers the messages between the lanes, the merge control and
the banks. The pipeline model covers the merge control of the final RTL and the
bank pipeline cycle by cycle. It runs twice, as a main run and as a merge run
with a fourth micro-op for the cycles around a merge, which ``make model``
makes from the same source. Each run is at the smallest size at which requests
collide. ``make model`` runs all three, compiles included, and the backlog
model of the planned rules below. The figures below are those of ``make
model`` at commit 4aead14 on a shared machine, on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 12 14

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - Messages
     - 2 lanes and banks, 2 miss IDs and slots and one ID outside the table,
       3 micro-ops, park queues of 2, 5 entries a bank, walk lists of 2
     - 1,449,600
     - 7.4 million
     - 164 s
   * - Pipeline, main run
     - 2 lanes and banks, 2 miss IDs, 2 slots in segments of one, 3
       micro-ops, park queues of 1, 4 entries a bank, walk lists of 1, an
       arrival queue of 1, a late queue of 1
     - 783,289
     - 3.8 million
     - 186 s
   * - Pipeline, merge run
     - The main run with 4 micro-ops, 5 entries a bank and walk lists of 2,
       without killed parks and without two fills in one cycle
     - 1,192,411
     - 6.1 million
     - 281 s

Both models reduce the state space by symmetry over micro-ops. The message
model also reduces over lanes, miss IDs and slots, and the pipeline model over
free entries, which holds for every allocation policy.

Both models check the following in every state.

- No micro-op is lost or duplicated, and none is dropped unless a flush killed
  it.
- No killed micro-op is released, and none is released before all of its
  misses have filled since its first valid cycle.
- No waiting bit stands for a miss that is not outstanding, the counts are
  right, and no slot or entry leaks. In the pipeline model a miss whose fill
  is still to be decided counts as outstanding.
- A message or command that the receiver does not expect is an error.
- Every micro-op can still leave the block.

The message model also checks that each micro-op carries the ID of the fill
that completed its group, against a separate reference of the groups. The
pipeline model checks that every chain is intact, that no entry is in two
chains, that the free vector is exact and that no more entries are reserved
than are free. It checks that the walker never reads an entry on the edge on
which it is written, that a splice never meets the walker, that the walker
reads only entries that hold a micro-op, and that parks keep their order within
a chain. The top-to-bank rules of Corbelo-WIB interface are assertions in it,
and so are the RTL's own checks on walk credits, expected returns, picks, the
release queue and the slot pool. From every state it drains the block without
parks, filling every outstanding miss, and the drain must empty the block and
return every walk credit within 48 cycles. The drain runs as one rule step,
and its cycles are cycles of the ordinary rule, whose states are checked there.

The pipeline model follows the final RTL in the following.

- Arrivals. The records and fills of a cycle form an arrival. Arrivals are
  decided in order, and one that comes while another is in decision waits in
  the arrival queue. An arrival at a full arrival queue is an error.
- Hold. The hold count is the number of queued arrivals plus 2 for every
  record in the record queues and 3 more for each record on two different
  unfilled misses. Ready is held low in the cycle after the count reaches the
  hold level.
- Steps. Lanes go in lane order. A park on two misses goes alone, as the first
  lane left, and not in the cycle after a merge. A lane that needs a slot
  takes the ready slot of its rank among the step's parks that are not killed,
  one from each segment. A park that needs a slot in a step without a ready
  slot, with every later lane that names the same new miss, and a late park
  without room in the late queue are deferred to a later group. No park is
  decided two cycles after a merge. In the step of a merge every further park
  of the group on two different misses is deferred, and a second merge in one
  group is an error.
- Fills. The fills of an arrival are decided in the cycle after its last step,
  and an arrival of fills alone goes straight to the fill decision. A count is
  known at once unless the slot changed in the cycle before, other than by the
  single park that made it, or took part in a merge in the two cycles before.
  Otherwise the fill is checked again two cycles later against the count as it
  then stood.
- Releases. Two a cycle, from the lowest and highest waiting slots chosen one
  cycle ahead among those whose banks held credit, then from the late queue in
  order, then from the fills in decision. None is decided in the cycle after a
  merge decision.
- Command pipe. The command register, the relay for releases and merges, the
  bank's west-edge register, and the merge register one cycle behind the
  decision. The banks that may hold a chain of each slot, walk credits taken
  only from them, and the other banks' returns taken off four cycles after the
  command register. A killed park names the lowest slot that no release in the
  command register names.
- Slot pool. A released slot returns while its release is in the command
  register and a merged-away slot in the cycle after the merge decision. Each
  segment holds its ready slot in a register and refills it in the next cycle.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 16 84

   * - Model
     - Not modelled
   * - Messages
     - Cycles, since commands reach the banks in the deciding step and two
       fills of one cycle are two steps. Credits are given eagerly. Flushes act
       only at the lanes and queues, without ROB ages. No staging buffer,
       arbiter or port, and no park with exactly one field outside the table.
   * - Pipeline
     - The lanes, which are abstracted into kinds of park at the merge
       control: on one miss, on miss 0 and miss 1 in that order, late, and
       killed. Two fills of one cycle come as fill0 = 0 and fill1 = 1.
       The lookups of the heads' table state and of second misses, and the
       corrections of the registered table writes, since the model keeps the
       tables current. A park is therefore never held for a lookup. The
       arrival queue's gaps, so an empty group for a held park opens only
       when no arrival waits. The hold counts a park's record from its own
       cycle, since there are no lane registers, at a hold level of 5, so the
       arrival queue holds 5 + 2 x 5 = 15 arrivals where the RTL holds 200.
       Queues of one entry where the RTL has 16 (the late queue) and 6 (the
       park queue). A second merge in one group, which needs three miss
       IDs, so the check against it is not reached. Walker stalls, staging buffers, arbiter and
       output registers, so a splice while the walker streams, which the
       first pipeline model reached, is not reached. Killed entries in
       chains, parks killed in the queue and release tags. A freed entry is
       allocated from the next edge. A killed park when both slots are
       released names no slot.

Every case that the models were written for is reached in the pipeline model,
among them a park and a release in one cycle, two releases in one cycle, a
release taken at once by an idle walker, a merge into an empty row, a fill
checked again after its count settles, a step that ends for want of a ready
slot, a late park and a park on a new miss deferred without a ready slot, a
late park deferred without room in the late queue, a further park on two
misses deferred with the merge (merge run), parks held two cycles after a
merge (merge run), a late park, releases from the release queue and from the
late queue, a completed group that waits for its release, an arrival that
waits for the decision and lanes held by the hold count. No state reached a
full arrival queue.

Each fault below, planted in the pipeline model by ``make model-faults``,
makes it fail: a merge that keeps
its source slot or drops its count, a release without walk credit, a park two
cycles after a merge, an old end entry kept at a merge, a splice through an
end entry, an entry allocated on the edge at which the walker frees it, parks
decided without the fills in decision, an empty row that keeps its walk
credit, a return of a bank outside a release's set that is not taken off, a
killed park on the slot of a release in the command register, a late park
that ends its step for want of a slot instead of being deferred, and a late
park pushed without room in the late queue. A release in
the cycle after a merge decision would need a fifth micro-op or a third miss
ID and is not planted.

The rules of the RTL before commit f26b31e, planted by hand in the pipeline
model, were run and not caught at this size, because its fills come only for
outstanding misses and its walks never wait on port credit. A late park that
waits for room in the late queue explored 785,918 states and lanes held on
queued arrivals alone 838,656 states, with no error. A park on a new miss that
waits for a ready slot (main run) and further parks on two misses kept in the
merge's group (merge run) failed only on the cover of their own deferral. A
later lane on the same new miss that is decided while the first lane is
deferred explored the same 783,289 states as the model without it, so that
case is not reached. The message model's planted faults of the plan (a
filled ID bound to a merged group, and held parks that ignore fills or flushes
or compare fills a cycle early or late) are planted by hand and were not run
again with the rewrite.

Late park with every slot held. Before late parks were deferred, a late park
that found no ready slot ended its step. When every slot held a group with a
waiting miss, the fills of its arrival and of every later one waited behind
it, no slot returned and the block stopped. In the RTL this needs every miss
ID below ``MISSES`` waiting, each in a group of its own, for example a park
with both fields outside the table after parks on all 96 IDs. The pipeline
model found it, and it now passes with late parks offered in every state. The
bench's hazards tests, which run in the models run, present the case to the
RTL. One of them queues a fill a few cycles behind a park that waits for a
slot, while the late park is still deferred. The empty groups that open for the
late park must count off the empty cycles queued before that fill, because only
the fill can return a slot. The case is listed in Corbelo-WIB design review
as MC-9.

Decision rules of the backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The backlog cases (design review, BF-2 to BF-4) are fixed by three rules, which
the backlog model checks and the RTL has had since commit f26b31e (section
Fill and merge control, Steps, Merges and Backlog). The model was written for
them before the RTL change, in the following form.

- A park that needs a slot in a step that has no ready slot at all, or a late
  park that finds no room left in the late queue, is deferred as a late park
  without a slot is. No step then waits on a release, so none waits on port
  credit.
- In the step that decides the merge of an arrival, every further park of the
  arrival with two different unfilled fields is deferred to a later group.
  Each later group decides one merge, so a park that needs a merge costs about
  three decision cycles once, instead of a step and two waiting cycles in
  every group.
- Every ``park<L>_ready`` is held low while the hold count reaches the hold
  level. The count is the number of queue entries and gaps plus the weight of
  every undecided record, 2 for a record on one miss, a late or a killed park,
  and 5 for a record on two different misses.

The derivation of the queue's depth is given in section Fill and merge control,
Backlog. The plan counted every undecided record and three cycles of parks not
yet counted, 160 entries for ``H`` = 40. The RTL leaves the records on the lane
registers out of the count for timing, which makes it four cycles and 200
entries.

The cost in park throughput falls on parks on two misses. A further park that
needs a merge waits for the next group, which it would reach three cycles later
under the earlier rules as well. The hold limits parks on two misses on every
lane to about what the decision takes, one such park a step, where the RTL
before the change took eight a cycle and then lost a fill. A deferred park is decided in a
later group after its slot or its late-queue room has returned, and the parks
of the other lanes behind it go on meanwhile.

The backlog model checks the decision of the merge control with 2 lanes, 2
miss IDs, 2 slots, 3 micro-ops, record queues of 1, a late queue of 1, walk
lists of 1, an arrival queue of 8 and a hold level of 3 with weights 1 and 3.
Fills of either ID come in any cycle, also of IDs that no park waits on, and
walks finish only in cycles in which the ports give credit, which they may
withhold for any time. A fill at a full arrival queue is an error. It checks
that every parked micro-op lies in the slot of each miss it still waits on,
that no micro-op is released before its misses have filled, the counts, and
that no slot or walk credit is lost. From every state it drains the block with
port credit and no parks within 40 cycles. On 4 threads it explored 889,798
states in 110 s with no error, and no state reached the depth of 8.

The model leaves out the banks, the command pipe and the chains, which the
pipeline model covers, and the head lookups and their refresh, so its weights
are 1 and 3. It has no gaps, no killed parks, one walk credit a bank, and a
slot that returns is ready two cycles after its release or merge. With 2 miss
IDs and 3 micro-ops it reaches no second merge in one arrival, so the deferral
of further parks with a merge is written but not reached. For the same reason
a step that waits for a slot (BF-4) is not reached, since it needs a fourth
micro-op, and a hold on queue entries alone (BF-2) does not overflow, since
record queues of one entry bound the records in decision.

Planted in the backlog model by ``make model-faults``, a late park that waits
for room in the late queue, as in the RTL before commit f26b31e, overflows the
arrival queue while the ports hold no credit (BF-4). The other planted rules of
that RTL, a step that waits for a slot and a hold on queue entries alone, were
run and not caught at this size, and its merge rule and a hold that weighs
records on two misses as 1 were not run.

The models found three counterexamples, A to C, which are listed with their
rules and tests in Corbelo-WIB design review, section Protocol models. Writing
them also fixed the following decisions, which the top-to-bank interface had
left open.

.. list-table:: Decisions fixed by the models
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Decision in the models
     - Final RTL
   * - 1
     - No park in a merge cycle, not even the park that asks for the merge.
     - The merge cycle at the banks carries no park. The asking park is sent
       into Y two cycles before the merge.
   * - 2
     - Merged groups stay merged, also when the asking park turns late.
     - The same.
   * - 3
     - A merge is decided on the table at the start of the cycle, and parks
       are decided in lane order. A lane that needs a merge only because of an
       earlier lane in its cycle waits.
     - A park on two misses is decided alone, in a step after the earlier
       lanes of its arrival, on the table with their changes. One merge is
       decided for each arrival, and a second waits for the next arrival.
   * - 4
     - Parks without a free slot wait at the input of the merge control and
       keep comparing fills and flushes.
     - They wait in their record queue and meet the fills of their arrival.
       A flush after acceptance is applied by the bank's park queue alone.
   * - 5
     - The release queue is in order. At most two releases a cycle leave its
       head, none in a merge cycle, each with a walk credit in every bank. A
       head whose slot had a park in this cycle waits.
     - Waiting groups leave by slot number, ahead of late parks and of groups
       completed in the cycle. A release needs walk credit only in the banks
       that may hold a chain of its slot. None is decided in the cycle after a
       merge decision.
   * - 6
     - A released slot returns to the pool in the cycle in which its release is
       sent, and a merged-away slot in the merge cycle. Either is usable from
       the next cycle.
     - A released slot returns in the cycle in which its release is in the
       command register, and a merged-away slot in the cycle after the merge
       decision.
   * - 7
     - A late park's tag is the ID of the last of its misses to fill since its
       first valid cycle, fill1's when both fill in one cycle.
     - The same.
   * - 8
     - The park data reaches the bank's queue before the park command.
     - The same.
   * - 9
     - On one bank edge the order is park write, walker read, releases with
       rel0 before rel1, and merge.
     - The same.
   * - 10
     - A freed entry may be allocated from the next edge.
     - The bank allocates it no earlier than the fourth edge after its read.
   * - 11
     - At most one park credit a cycle.
     - The same.
   * - 12
     - A park that its lane found killed changes no table.
     - The same.

The rewritten pipeline model checks the column of the final RTL, except in
row 10, where it allocates a freed entry from the next edge.
