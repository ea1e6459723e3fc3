Corbelo-WIB interface
=====================

``wib_top`` takes micro-ops from the issue queue on eight park lanes, fills from
the L2 miss handler on two fill ports and flushes from the ROB, and returns
released micro-ops on four reinsertion ports. Traffic runs on ``clk``. An
AXI4-Lite register interface runs on ``axi_clk``, which is ``clk`` divided by 2
with its rising edges aligned to ``clk``. This document gives what is seen at
the ports and registers, and the interface between the top and its banks. The
design behind it is described in Corbelo-WIB specification.


Conventions
-----------

A cycle is one period of its clock, and cycle t ends with the rising edge that
samples the inputs of cycle t. Outputs change only at rising edges, except the
ready outputs, which also fall when their reset pin falls.

A transfer on a park lane takes place in a cycle in which valid and ready are
both high. ``fill<K>_valid``, ``flush_valid`` and ``rein<P>_credit`` are pulses,
and each cycle in which one is high is one event. ``rein<P>_valid`` is high for
one cycle for each micro-op sent.

The first valid cycle of a park is the first cycle of its valid. It is a cycle
with ``park<L>_valid`` high that follows a cycle with valid low, or a cycle in
which the lane's previous park was accepted, or the first cycle after a core
reset in which the block takes inputs.

Miss IDs are 7 bits. ``MISSES`` is a parameter of the design, 96 within the
range 24 to 96, and is read from the PARAM register. An ID at or above
``MISSES`` is outside the table. ROB indices count modulo 512, and at most
256 micro-ops may be in flight, from the oldest parked or reinserted index to
the newest. Killed micro-ops do not count. Index a is older than index b when
``(b - a) mod 512`` lies in 1 to 255. Outside that window the age order is not defined, and the reinsertion
arbiter may then grant one port to two heads.


Ports
-----

Every port has a least delay of 0 ps. Budgets count from the mean clock
arrival at the registers.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 22 44

   * - Port
     - Dir
     - Width
     - Place
     - Description
   * - ``clk``
     - in
     - 1
     - west, mid height
     - Core clock, 0.833 ns in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west, mid height
     - Core reset, asynchronous, active low
   * - ``axi_clk``
     - in
     - 1
     - north
     - Register clock, 1.666 ns in ``func`` and 10 ns in ``shift``
   * - ``axi_rst_n``
     - in
     - 1
     - north
     - AXI reset, asynchronous, active low

A reset pin must stay low for at least two cycles of its clock.

Park lane ports
~~~~~~~~~~~~~~~

Lane L (L = 0 to 7) sits on the west edge at bank L's height and parks into
bank L. All its ports are on ``clk``, with an input budget of 330 ps and an
output budget of 330 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``park<L>_valid``
     - in
     - 1
     - A park is presented
   * - ``park<L>_ready``
     - out
     - 1
     - The lane takes a park in this cycle if valid is high
   * - ``park<L>_payload``
     - in
     - 112
     - Micro-op payload, returned unchanged
   * - ``park<L>_rob``
     - in
     - 9
     - ROB index
   * - ``park<L>_miss0``
     - in
     - 7
     - First miss ID
   * - ``park<L>_miss1``
     - in
     - 7
     - Second miss ID, equal to the first when the micro-op waits on one miss

Flush and fills
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Place, budget
     - Description
   * - ``flush_valid``
     - in
     - 1
     - west, input 330 ps
     - A flush in this cycle
   * - ``flush_rob``
     - in
     - 9
     - west, input 330 ps
     - ROB index of the flush, which may be the last retired index
   * - ``fill0_valid``, ``fill1_valid``
     - in
     - 1
     - south, input 420 ps
     - A fill on this port in this cycle
   * - ``fill0_id``, ``fill1_id``
     - in
     - 7
     - south, input 420 ps
     - Miss ID of the fill

Reinsertion ports
~~~~~~~~~~~~~~~~~

Port P (P = 0 to 3) is on the east edge, on ``clk``, with an output budget of
330 ps and an input budget of 330 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``rein<P>_valid``
     - out
     - 1
     - A micro-op is sent in this cycle
   * - ``rein<P>_data``
     - out
     - 128
     - The micro-op, laid out as in the table below
   * - ``rein<P>_credit``
     - in
     - 1
     - One credit returned to this port

.. list-table:: Fields of ``rein<P>_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:121
     - Releasing miss ID
   * - 120:112
     - ROB index
   * - 111:0
     - Payload

AXI4-Lite slave
~~~~~~~~~~~~~~~

All ports are on the north edge, on ``axi_clk``, with a budget of 800 ps each
way. The interface has no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - Write strobes, ignored
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - Read response

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 37
     - Chain inputs. Bits 4b+3 to 4b feed bank b, bits 35 to 32 the top's
       ``clk`` chains and bit 36 the top's ``axi_clk`` chain.
   * - ``scan_out``
     - out
     - 37
     - Chain outputs, in the same order

Scan ports are on the north edge and are timed in ``shift`` only.


Park lanes
----------

A lane follows the AXI handshake rules. Once ``park<L>_valid`` is high it stays
high, with payload, ROB index and miss IDs unchanged, until the park is
accepted. Valid may rise whatever ready is. ``park<L>_ready`` comes from a
register, does not depend on valid in the same cycle, may be high without valid
and may fall without a transfer.

``park<L>_ready`` is high only while all of these hold:

- the lane holds a park credit from its bank,
- the enable bit of CTRL is set,
- the core is out of reset,
- the block's backlog stays below its hold level.

The backlog counts the cycles of parks and fills that wait for the block's
decision, the idle cycles recorded between them, and the decision cycles that
the parks already taken may still need: 2 for each such park, and 5 for one with two
different unfilled miss IDs. The hold level is 40. The last condition is taken
from a register, so ready falls two cycles after the backlog reaches the level
and rises two cycles after it falls below. A burst of parks on one miss each, on
every lane at once, stays below the level.
With credits available, a lane accepts one park a cycle, and all eight lanes
do so at once. A lane's six credits return about six cycles after their parks
while the block decides each cycle's parks in the next cycle. Parks that the
block holds back, for a merge, a free group slot or the decision of an earlier
cycle, keep their credits longer.

A park belongs to the misses that were outstanding in its first valid cycle. A
fill counts for a park field when it carries the field's ID and is accepted in
the park's first valid cycle or later. A field whose ID is at or above
``MISSES`` counts as filled. A park whose miss filled before its first valid
cycle waits for the next fill of that ID, as a park on a reused ID must. The
issue queue therefore presents a park no later than the cycle of its miss's
fill.


Fills
-----

Each cycle with ``fill<K>_valid`` high is one fill of ``fill<K>_id``. Both
ports may carry a fill in one cycle, and fill0 is handled before fill1. The
miss handler may issue a new miss with the same ID from the cycle after the
fill. A fill of an ID that no parked micro-op waits on, or of an ID at or above
``MISSES``, has no effect.


Reinsertion
-----------

Release rule
~~~~~~~~~~~~

The block places each accepted park in a group of misses. The first park on a
miss starts a group with it. A park on a waiting miss and a new one adds the
new miss to the waiting miss's group, and a park on two misses that wait in
different groups merges the two groups. A group is released when every miss in
it has filled, and all its micro-ops then carry the ID of the fill that
completed it. A late park is a park whose fields have all filled by the time
the block places it. It forms a group of its own and carries the ID of the
fill that completed it, or its miss1 field when both fields are outside the
table.

A park is placed after every fill accepted before its acceptance cycle and,
unless the block defers it, before the fills of that cycle. A deferred park
meets the fills of its own cycle first. Beyond that the cycle of placement is
not part of the interface, so a later fill may find the park placed or not,
which decides whether the park merges two groups. The ports promise the
following for every accepted park that is not killed:

- it is sent exactly once, on one port, with its own payload and ROB index,
- it is sent only after each of its fields has filled, counted as in section
  Park lanes,
- its releasing miss ID is that of a fill accepted in its first valid cycle or
  later and before it was sent, or its miss1 field when both fields are outside
  the table,
- once every miss of its group has filled, it is sent as the port credits
  allow.

The port that carries a micro-op, and the order of micro-ops on the ports, are
free. Each cycle the arbiter sends the oldest of its eight internal heads by
ROB index first, so older micro-ops tend to leave first. Groups are not
released in the order in which they complete. A group whose release cannot
leave at once, for lack of walk credit in a bank or behind other releases,
waits inside the block and is released three or more cycles later, in an order
of the block's own.

For a micro-op parked before its fill, with no contention, a fill on the south
pins in cycle t puts the first micro-op on the east pins in cycle t + 9. No
contention means that no park is accepted in cycle t, that the block is not
still deciding the parks or fills of earlier cycles, that no park or fill
changed the fill's group in the cycle before, and that the ports hold credit.

A late park that the block defers because no group slot is free is sent no
later than cycle t + 18, where t is the cycle of a fill that completes a group
of one micro-op in another bank and so returns a slot. This holds when, of the
parks accepted before t, at most one is not yet placed and it waits for the
slot that an earlier fill returns, no further park is accepted from cycle t on,
and the ports hold credit. The late park's lane regains its park credit only
once the park is placed, but ready shows that only on a lane without spare
credits, so the bound is stated on the reinsertion ports.

Credits
~~~~~~~

Each port has 8 credits after a core reset. A port sends a micro-op only
against a credit. It spends one credit for each cycle with ``rein<P>_valid``
high and gains one for each cycle with ``rein<P>_credit`` high. A pulse in the
cycle in which a credit is spent also counts, so the count after the cycle is
the count before it, less the micro-ops sent, plus the pulses. Counted from the
end of the last core reset, the micro-ops sent on a port up to and including a
cycle never exceed 8 plus the pulses received before that cycle.

The issue queue returns at most one pulse for each micro-op it has received, so
a port never holds more than 8 credits. The block's behaviour after a surplus
pulse is not defined.


Flush
-----

A cycle t with ``flush_valid`` high and ``flush_rob`` = f kills every micro-op
whose ROB index a gives ``(a - f) mod 512`` in 1 to 256. A flush with f equal to
the last retired index therefore kills a full ROB of 256 micro-ops. The flush
applies to every micro-op in the block and to every park whose first valid
cycle is t or earlier, whether it is accepted in cycle t or later. It does not
apply to a park whose first valid cycle is after t. A flush may come in every
cycle, and each kills by its own index.

A killed park is still accepted and takes its credit. A killed micro-op that is
already in a chain keeps its entry until its group is released and the walker
passes it, and until then it counts in OCCUPANCY.

From cycle t + 3 on, no reinsertion port carries a micro-op killed by the
flush of cycle t. In cycles t + 1 and t + 2 a micro-op killed by the flush may
still be sent, and it spends a credit like any other. A micro-op on a
reinsertion port in cycle t is sent before the flush is taken at the end of
that cycle.


Registers
---------

The register interface is an AXI4-Lite slave with a 12-bit byte address and
32-bit data. Address bits 11 to 2 select a word, and bits 1 and 0 are ignored.
``s_axi_wstrb`` is ignored, so every write writes the whole word.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - Bit 0 is the enable bit. Parks are accepted only while it is set. Other
       bits read 0, and writes to them are ignored.
   * - 0x004
     - PARAM
     - RO
     - ``MISSES``
     - Bits 6 to 0 hold ``MISSES``. Other bits read 0.
   * - 0x100 + 4b, b = 0 to 7
     - OCCUPANCY<b>
     - RO
     - 0
     - Bits 7 to 0 hold the entries of bank b that are not free, from 0 to 128.
       Every chain counts its micro-ops and its end entry, and released
       entries count until the walker reads them. Other bits read 0.
   * - 0x200 + 4b, b = 0 to 7
     - STALL<b>
     - RW
     - 0
     - The count of ``clk`` cycles with ``park<b>_valid`` high and
       ``park<b>_ready`` low. It stops at 0xFFFFFFFF. A write loads the written
       value.

Every other address is unmapped.

The write address and write data channels may arrive in either order or
together, and the write takes effect when both have been accepted. The slave
takes one write and one read at a time. While idle and out of reset,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high. After a
channel has accepted a transfer its ready stays low until the response has been
taken, on ``s_axi_bvalid`` and ``s_axi_bready`` for a write, or on
``s_axi_rvalid`` and ``s_axi_rready`` for a read. A response holds its valid,
data and code until it is taken. The response code is OKAY (2'b00) or SLVERR
(2'b10).

The counters are ``clk``-domain registers and change while they are read. A
read of OCCUPANCY<b> or STALL<b> returns a value that the counter held in one
``clk`` cycle from 8 ``clk`` cycles before the ``axi_clk`` cycle that accepts
the read address up to the ``clk`` cycle in which ``s_axi_rvalid`` rises.
OCCUPANCY follows the bank's internal events, so it is exact only while bank b
is quiet. A write to STALL<b> takes effect in one ``clk`` cycle from the
``axi_clk`` cycle that accepts its second handshake up to the rise of
``s_axi_bvalid``, and the stall of that cycle is not counted.

When the enable bit is cleared, every ``park<L>_ready`` is low from the second
``clk`` cycle after the one in which ``s_axi_bvalid`` rises for that write. A
lane may still accept a park in the cycle between. When it is
set again, the lanes accept parks as their credits allow.


Resets
------

Core reset
~~~~~~~~~~

Let ``rst_n`` fall in cycle t and rise in cycle r. The first cycle of the reset
is t. The core leaves reset at the end of cycle r + 2, or r + 3 when ``rst_n``
rises close to an edge, and takes inputs from the next cycle on. The banks
leave reset one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - ``park<L>_ready``
     - Falls in cycle t as ``rst_n`` falls. It rises no earlier than cycle
       r + 6, and no later than cycle r + 16 when the enable bit is set.
   * - Parks held across the reset
     - A park whose valid stays high across the reset has its first valid cycle
       in the first cycle in which the core takes inputs.
   * - Fills, flushes, credit pulses
     - Ignored from cycle t until the core takes inputs again.
   * - ``rein<P>_valid``
     - May be high in cycles t and t + 1, and is low from cycle t + 2 until
       after the reset.
   * - Micro-ops, groups, queues
     - Cleared. No micro-op parked before the reset is ever sent.
   * - Port credits
     - 8 on every port when the reset ends.
   * - OCCUPANCY, STALL
     - Read 0 during the reset and count from 0 after it.
   * - CTRL
     - Keeps its value.
   * - AXI interface
     - Keeps working. The counters hold 0 from cycle t + 2 until the core takes
       inputs again. A read of OCCUPANCY or STALL in the reset completes with
       OKAY, and it returns 0 when the window of section Registers lies wholly
       in that time. A write to STALL in the reset completes with OKAY and has
       no effect.

AXI reset
~~~~~~~~~

Let ``axi_rst_n`` fall in ``axi_clk`` cycle u and rise in cycle v.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - Fall in cycle u as ``axi_rst_n`` falls. They rise no earlier than
       cycle v + 2 and no later than cycle v + 6.
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - Low from cycle u + 1 until after the reset.
   * - Transfer in progress
     - It gets no response. A write to STALL whose address and data have both
       been accepted may still take effect.
   * - CTRL
     - Returns to 0x1 by cycle u + 2. If the enable bit was clear, every
       ``park<L>_ready`` whose lane holds a credit is high again from cycle
       u + 3 while the backlog is below its hold level.
   * - Core traffic, OCCUPANCY, STALL
     - Not affected. Parks, fills, flushes and reinsertions continue, and the
       counters keep counting.


Requests that meet
------------------

Parks and fills
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A park and a fill of its miss in one cycle
     - The fill counts for the park. A park that still waits for ready counts
       it before it is placed (next row). A park accepted in that cycle is
       placed first, unless deferred, and joins or starts its miss's group,
       for which the fill then counts.
   * - A park held off by ready while its miss fills
     - The fill counts for the park. The park becomes a late park, or joins the
       group of its other miss if that one is still waiting, and is sent with
       the ID of the fill that completes it.
   * - Two fills of one ID in one cycle
     - The first counts and the second has no effect.
   * - Two fills of one group in one cycle
     - Both count. If together they complete the group, it is released once,
       with fill1's ID as the releasing miss ID.
   * - A park on two misses in one group
     - The park joins the group. Nothing merges.
   * - A park on two misses in different groups
     - The two groups merge. Every micro-op of both then waits for every miss
       of both, and the merged group is released once, with the ID of the
       fill that completes it. If either miss fills from the park's first
       valid cycle up to the cycle before its acceptance, or in that cycle
       when the park is deferred, nothing merges, and the park joins the group
       of the miss that still waits.
   * - Parks on several lanes that each need a merge in one cycle
     - The lowest-numbered lane merges. Each of the others is placed after
       the fills of its own cycle, together with the parks of a later cycle,
       and may then need no merge. Later parks on its lane wait behind it.
   * - A park on two misses and parks on higher-numbered lanes in one cycle
     - The parks on lower-numbered lanes are placed first, then the park on
       two misses alone, then the parks on higher-numbered lanes. A park on
       two misses therefore sees the groups that the lower-numbered lanes'
       parks of its cycle have made.
   * - A merge, a release and a park on one group in one cycle
     - A group that is completed by a fill takes no further park and no merge.
       A park on one of its misses that is accepted in the fill's cycle and not
       deferred is placed before the fill and joins the group, and any other
       such park counts that fill and is placed without the group. The banks
       receive the merge, the release and the park in separate cycles, as in
       section Top-to-bank interface.
   * - A late park
     - It is sent once, with the ID of the fill that completed it, or with its
       miss1 field when both fields are outside the table. Fills that come after
       its placement do not affect it.
   * - Groups completed in different cycles
     - They may be released in either order (section Release rule). Late
       parks are released in the order in which they are placed.
   * - Parks and fills of many cycles waiting for the block
     - When the block's backlog reaches its hold level, every
       ``park<L>_ready`` falls, and rises again once it is below (section Park
       lanes). Fills are never held back, and none is lost, also while the
       reinsertion ports give no credit.
   * - Reuse of a miss ID right after its fill
     - With the fill in cycle t, parks whose first valid cycle is t or earlier
       count that fill. Parks whose first valid cycle is t + 1 or later belong
       to the new miss and wait for the next fill of the ID, which may come as
       early as cycle t + 1.
   * - A miss ID at or above ``MISSES``
     - A fill with such an ID has no effect. A park field with such an ID
       counts as filled, and a park with both fields outside the table is a
       late park with its miss1 field as the releasing miss ID.

Flushes against other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A flush and a park in one cycle
     - A park whose first valid cycle is the flush's cycle or earlier is
       killed if the flush kills its ROB index, whether it is accepted in that
       cycle or later. A park whose first valid cycle comes after the flush is
       not affected.
   * - A flush and a chain walk
     - The walker skips the killed micro-ops of the chain, frees their entries
       and sends the others. Micro-ops older than the flush are not affected.
   * - A flush and the staging buffers
     - Killed micro-ops in the staging buffers are dropped, and the others
       keep their place.
   * - A flush and the reinsertion ports
     - Killed micro-ops may still be sent until the cycle given in section
       Flush and never from that cycle on.
   * - A flush and a fill that releases killed micro-ops in one cycle
     - The killed micro-ops are not sent. The release of the group and its
       releasing miss ID are otherwise unchanged.

Credits and enable
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A port with no credit
     - The port sends nothing, and the other ports continue. With every port
       at zero, released micro-ops wait inside the block, parks and fills
       continue, and nothing is lost.
   * - A credit pulse in the cycle a credit is spent
     - The pulse counts, so the count stays correct (section Credits).
   * - The enable bit cleared with chains parked
     - Parks stop being accepted and every ready falls. Fills, releases,
       flushes and reinsertions continue, so the chains drain, and STALL counts
       the lanes that keep valid high. Parks accepted before ready fell are
       handled normally.

Resets and registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A core reset alone
     - As in section Core reset. The AXI interface and CTRL are not affected.
   * - An AXI reset alone
     - As in section AXI reset. Core traffic is not affected.
   * - An AXI read of a bank counter while the core is in reset
     - It completes with OKAY and returns 0.
   * - A read and a write of one register accepted in the same ``axi_clk``
       cycle, the write counting as accepted when its second handshake is
     - The read returns the value before the write.
   * - A read and a write of different registers in one cycle
     - Both are carried out, independently.
   * - A read of an unmapped address
     - Returns 0 with SLVERR.
   * - A write to an unmapped address
     - Has no effect and gets SLVERR.
   * - A write to PARAM or OCCUPANCY
     - Has no effect and gets SLVERR. Reads of them get OKAY.


Top-to-bank interface
---------------------

Each bank's inputs are driven by top registers, and each bank output comes from
a bank register. Ports are listed as in ``wib_bank``. All are on ``clk``. The
bank's budgets are given in Corbelo-WIB specification, section Partition port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 20 42

   * - Port
     - Dir
     - Width
     - Other end
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock tree
     - Core clock, at the middle of the west edge
   * - ``rst_n``
     - in
     - 1
     - reset register
     - Synchronized core reset, two register stages after the synchronizer,
       synchronous in the bank
   * - ``park_valid``
     - in
     - 1
     - lane register
     - An accepted park, at most one a cycle
   * - ``park_payload``
     - in
     - 112
     - lane register
     - Its payload
   * - ``park_rob``
     - in
     - 9
     - lane register
     - Its ROB index
   * - ``park_killed``
     - in
     - 1
     - lane register
     - The lane found it killed
   * - ``park_credit``
     - out
     - 1
     - lane
     - One park credit in this cycle
   * - ``cmd_park_valid``, ``cmd_park_slot``
     - in
     - 1, ``SLOT_W``
     - merge control
     - Pop the park-queue head into the slot's chain
   * - ``cmd_rel0_valid``, ``cmd_rel0_slot``, ``cmd_rel0_miss``
     - in
     - 1, ``SLOT_W``, 7
     - merge control
     - Release the slot with this releasing miss ID
   * - ``cmd_rel1_valid``, ``cmd_rel1_slot``, ``cmd_rel1_miss``
     - in
     - 1, ``SLOT_W``, 7
     - merge control
     - A second release in the same cycle
   * - ``cmd_merge_valid``, ``cmd_merge_from``, ``cmd_merge_to``
     - in
     - 1, ``SLOT_W``, ``SLOT_W``
     - merge control
     - Splice slot ``from`` onto slot ``to``
   * - ``walk_credit``
     - out
     - 2
     - merge control
     - Walk-list entries freed in this cycle, 0 to 3
   * - ``flush_valid``, ``flush_rob``
     - in
     - 1, 9
     - flush register
     - The flush, one cycle after the pins
   * - ``out_valid``
     - out
     - 1
     - staging buffer
     - An entry is sent in this cycle
   * - ``out_data``
     - out
     - 128
     - staging buffer
     - ``{releasing miss ID, ROB index, payload}``, as on the reinsertion
       ports
   * - ``stage_credit``
     - in
     - 1
     - staging buffer
     - One staging entry popped or dropped
   * - ``occupancy``
     - out
     - 8
     - register block
     - Entries not free, end entries included
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - test pins
     - Four scan chains

Commands
~~~~~~~~

The merge control sends commands to every bank through a fixed pipeline.
``cmd_park`` goes to one bank from the command register, one cycle after the
merge control's decision. Releases and merges go to all banks and pass a relay
register with a copy for each bank, so they reach the banks two cycles after
the decision, one cycle later than a park decided in the same cycle. The top
guarantees the following, and the bank may assert them.

- A merge cycle carries no release and no park.
- ``rel0`` and ``rel1`` in one cycle name different slots.
- A park and a release in one cycle never name the same slot. A release of a
  slot comes at least one cycle after the last park into it.
- A release is sent only while the top holds a walk credit for it in every
  bank whose row may hold a chain of the slot.
- A park command is sent only for a park that is in the bank's park queue.
  A park is in the queue from the end of the cycle in which it is on the park
  port, so its command may be at the command ports in that cycle or later.

A bank applies a cycle's park before its releases. A release of a slot whose
row is empty in that bank does nothing and returns its walk credit at once. A
merge with ``from`` empty does nothing, and a merge with ``to`` empty moves the
row without an SRAM write.

Bank credits
~~~~~~~~~~~~

The bank issues ``park_credit`` pulses, at most one a cycle, while it has
park-queue space that has not been promised and at least two free entries that
are not reserved. A credit stands for one of the six queue entries and two free
entries reserved for the park. A written park returns the reservation that it
does not use, which is one entry unless it is its slot's first park in the
bank. A dropped park returns both. The bank counts its free entries on its
occupancy count, which lags, so a credit may come some cycles later than the
free entries would allow but never earlier. The lane's ready register is high
only while the lane holds a credit.

The top keeps a walk-credit counter for each bank, starting at 16, and a record
of the banks that may hold a chain of each slot. A park command adds its bank,
a merge adds the banks of ``from`` to those of ``to``, and a release clears the
slot's record. Each release sent takes one credit in each bank of its slot's
record, and ``walk_credit`` returns the number freed in a cycle. A release
returns its credit when the walker has taken the chain's last entry, or at once
for an empty row. A bank outside the record also returns a credit for the
release, in the second cycle after the release is at its ports, and the top
takes that return off again.

The bank starts with six staging credits, spends one for each entry read and
gets one back for each ``stage_credit`` pulse. An entry found killed is freed
without being sent, and its staging credit returns to the walker two edges
after its read.

Bank timing
~~~~~~~~~~~

The top relies on the following timing of every bank. Cycle c is the cycle in
which the command, park or pulse is at the bank's ports. The walker is idle
when it is between chains, its walk list is empty and it holds a staging
credit.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - At the bank's ports in cycle c
     - Bank response
   * - ``park_valid``
     - The park is in the park queue from cycle c + 1 on.
   * - ``cmd_park_valid``
     - The park leaves the queue at the end of cycle c + 1, and the
       ``park_credit`` pulse that offers its queue entry again comes in
       cycle c + 2 whenever the free entries allow it.
   * - A release, walker idle
     - The chain's first entry is on ``out_valid`` and ``out_data`` in cycle
       c + 3. This holds for ``rel1`` as well when the row of ``rel0`` is
       empty. When both rows are in use, ``rel1`` waits in the walk list
       behind ``rel0``.
   * - A release, walker busy
     - The release enters the walk list at the end of cycle c + 1, and its
       chain follows the chains ahead of it with no gap.
   * - A release of an empty row
     - ``walk_credit`` counts its credit in cycle c + 2.
   * - A release of a chain
     - ``walk_credit`` counts its credit in the cycle after the walker reads
       the chain's last entry, which is cycle c + 2 at the earliest.
   * - ``cmd_merge_valid``
     - The splice is made at the end of cycle c + 1. Nothing shows at the
       ports.
   * - ``stage_credit``
     - The walker may spend the credit on a read in cycle c + 1.
   * - A flush
     - As in section Flush at the bank.

The walker reads an entry in the cycle at whose end the SRAM latches its
address. The entry is on ``out_valid`` two cycles later, unless it is found
killed.

For a command at the ports in cycle c, ``occupancy`` counts the entries of a
park from cycle c + 2 and drops the end entry of a release from cycle c + 3.
It drops each entry that the walker reads one cycle after the entry is on
``out_valid``. It therefore
follows the bank's commands by two to three cycles and is exact only while
the bank is quiet, with no command, read or free in flight.

Flush at the bank
~~~~~~~~~~~~~~~~~

A flush on the pins in cycle t is at the bank's ports in cycle t + 1, called c.
It kills every younger micro-op that reached the bank's park port in cycle c or
earlier, in the park queue, in the SRAM entries and among the entries that the
walker reads. A park that reaches the bank in cycle c + 1 or later is not
killed by it, since the lane has already set ``park_killed`` where needed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Place
     - Effect of the flush at the bank's ports in cycle c
   * - Park queue
     - Killed bits set at the end of cycle c, for the queued parks and for a
       park arriving in cycle c. A killed head is dropped when its park
       command comes, with no SRAM write and no table change.
   * - SRAM entries
     - Killed bits set at the end of cycle c + 1. This includes a park
       written into the SRAM at the end of cycle c, whose entry state is
       stored at the end of cycle c + 1.
   * - Entries read
     - An entry that the walker reads in cycle c or later is checked against
       the flush and is not sent if it is killed.
   * - ``out_valid``
     - From cycle c + 2 on, never carries a micro-op killed by the flush.
       Entries sent in cycles c and c + 1 may be killed ones, and the
       staging buffer drops them.
