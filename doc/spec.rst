Specification
=============

The shuffle scheduler sits between the NIC's DMA and the four torus link PCS
blocks of a node in a switchless cluster. During an expert all-to-all it takes
256-bit flits from the host, queues them by destination, and sends them on the
link that dimension-order routing gives, one message per link in each phase of
a global schedule. Flits that pass through the node toward other nodes merge
into the same link slots. Each link sends and receives one flit per cycle at
850 MHz, so the block moves 4 flits per cycle. The kit is ASAP7.

The ports, registers and flit format are given in :doc:`interface`, and the
ports and internal lanes of the link partition in :doc:`partition`.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``link_partition``
     - ``u_link_xm`` (NW, R0), ``u_link_xp`` (NE, MY), ``u_link_ym`` (SW, R0),
       ``u_link_yp`` (SE, MY)
     - one torus link with its ingress, transit buffer, local queues, tables
       and admission
   * - top
     - ``shuffle_top``
     - one
     - the four partitions and the spine (host streams, steering, transit
       switch, ejection, phase sequencer, APB registers)

The partition is hardened once and placed four times. Because the east pair is
mirrored about the vertical axis, one abstract serves all four copies and the
spine pins of each copy face the spine. A copy learns which link it serves
from the strap ``link_id``, tied at the top, and its node coordinates from the
``NODE`` register. The sign-off configurations are named after the two
modules. The late change adds ``link_partition_eco`` and ``shuffle_top_eco``,
which include the same locked limits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - partitions and the spine datapath
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB side of the register bridge

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.176 ns
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks in both
modes. Constraints are written in ps and fF, the units of the ASAP7 Liberty
files.

The APB bridge is the only clock crossing. Each access is handed over by a
four-phase request and acknowledge through two-flop synchronizers. The
address and data are held stable while the request is up, and the response
while the acknowledge is up. The response registers are left out of the core
reset, because an acknowledge raised just before a reset may still be crossing. Everything behind
the bridge, including the phase tables and counters in the partitions, is read
and written in the ``clk`` domain over the configuration bus (``spine_cfg_*``).

Reset structure
~~~~~~~~~~~~~~~

``rst_n`` resets the core and ``presetn`` the APB side. Each is synchronized in
the spine with asynchronous assertion and synchronous release through two
stages, followed by two ordinary flops in the same domain before any logic uses
it. Each partition registers the core reset once more at its ``rst_n`` pin.
The logic takes the second plain stage only, so assertion reaches the spine's
logic on the third ``clk`` edge after ``rst_n`` falls and the partitions' logic
on the fourth, and a reset that falls near an edge cannot split a register.
Release takes four edges in the spine and five in the partitions. The
synchronizer's first part also masks ``host_in_tready`` and ``apb_pready`` at
once. ``test_mode`` holds every synchronized reset released, so that no path
leads from a reset port to the logic in any mode and a scan shift is never
disturbed by a reset.

The synchronizer flops are the only flops with an asynchronous reset, and they
are left off the scan chains. ASAP7 has no scan flop with an asynchronous
reset, so all other logic is reset synchronously.

The minimum reset lengths are given in :doc:`interface`. The core reset must
last until the APB side has seen it and withdrawn any request that it had
raised, so that a write reported as failed does not take effect after the core
leaves reset. The APB side sees the reset within 3 ``pclk`` cycles and drops
its request within one more, which takes 40 ns. The spine's bridge logic
leaves reset four edges after ``rst_n`` rises, and its request synchronizer
needs two of them, so the request may fall up to two ``clk`` cycles after the
rise. The core reset therefore needs about 38 ns (32 ``clk`` cycles), and the
specified minimum leaves about 16 cycles of margin. ``presetn`` needs one
``pclk`` edge while low for the synchronous reset to act. Before the APB side
takes a new access, the core must drop its acknowledge, which takes a few
``clk`` cycles, and the drop must cross two ``pclk`` stages, so 4 ``pclk``
cycles cover both.

A core reset is also a link reset, because flits and credits in flight are lost
with it. ``CTRL.RUN`` resets to 0. Until it is set, no credit is returned and
``link_L_rx_ready``, ``host_in_tready`` and ``link_L_up`` stay low, so a link
can come up only after software has written ``NODE``. Clearing ``RUN`` stops
the phase sequencer and keeps the current destination loaded, and its held head
is written back at the first phase start after ``RUN`` is set again, under the
rule in `Local queue`_.

Flits and routing
-----------------

Routes follow dimension order with torus wraparound. X is corrected first,
then Y, and the flit is then ejected. The header layout, the ring rule with its
tie at half the ring, and the outcome for each arriving flit are given in
:doc:`interface`. A flit that continues in the same dimension is a straight
transit flit. A flit that enters a ring (a local flit, or a flit turning from X
to Y) is an injecting flit.

Deadlock on the rings is avoided by the bubble rule. An injecting flit needs at
least 2 egress credits and a straight flit needs 1, so a ring cannot fill
completely. The rule holds only if a straight flit does not wait behind an
injecting one. Straight and turning flits therefore travel in separate queues
and lanes from the ingress buffer to the egress, and admission takes a
straight flit whenever the turning head lacks 2 credits.

The order rules follow from the structure. Host flits for one destination pass
through one staging buffer and one linked queue. Transit flits from one
ingress to one output share one queue and one lane, and dimension order sends
all of one destination's flits from one ingress to one output.

Link partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ``link_ingress``
     - registers ``rx_*``, decodes the route (straight, turn toward +Y, turn
       toward -Y, eject), returns link credits
     -
   * - ``transit_buffer``
     - the credited receive buffer of 64 flit slots, shared by four queues in
       arrival order (straight, turn +Y, turn -Y, eject) that are linked in
       flops, with a bypass for an empty queue. One flit leaves per cycle, from
       a queue whose lane holds a credit, the straight queue first and the
       others in round robin.
     - four ``fakeregfile_64x64``
   * - ``transit_landing``
     - the egress end of the transit lanes, a straight and a turn landing
       buffer of 8 flits each in flops
     -
   * - ``local_queue``
     - a 4-flit staging buffer fed by the spine, host flits linked per
       destination, slot allocation
     - two ``fakeram_256x128`` (data), one ``fakeram7_256x32`` (links)
   * - ``queue_pointers``
     - tail and count per destination in flops, head per destination in a
       table
     - one ``fakeram7_64x28``
   * - ``phase_table``
     - destination, enable and budget for each phase
     - one ``fakeram7_64x21``
   * - ``admission``
     - picks the flit for each slot
     -
   * - ``link_egress``
     - two-entry skid buffer on ``tx_*``, credit count, owed credits
     -
   * - ``spine_port``
     - a register at each spine-facing pin, configuration bus decode
     -

The transit files are two-port and are written and read once per cycle, so the
transit path does not wait for a memory port. The data pair and the link table
of the local queue are single-port, and an enqueue and a dequeue share their
one access per cycle. The pointer table is single-port as well.

With ``DESTINATIONS`` at 64 the memory list above is complete, which gives 9
macros per partition and 36 in the block. The parameter may be set from 32 to
128 at the first synthesis. Above 64 the pointer table needs a second 64x28
macro, and the per-destination counters and flags grow with it. The queue
index and the largest torus of each value are given in :doc:`interface`
(Routing), and the ``DESTINATIONS`` parameter of ``shuffle_top`` must equal
the partitions'.

Local queue
~~~~~~~~~~~

The tail and count of each destination are held in flops, so an enqueue does
not read the pointer table and admission sees the count in the same cycle. The
head of each destination is kept in the pointer table. The data pair and the
link table give one access per cycle, to an enqueue, to a read for the current
phase's head register or to a read of the next phase's first flit.

The head of the current queue is fetched ahead into a two-flit head register.
Its first flit is admission's local head register. Its second flit register
also serves as the next head register. Once the current phase needs no flit
beyond its head, the first flit of the next destination is read into it. At
the change of destination that flit moves into the local head register, and
the first local flit of a phase is offered in the first admission cycle of the
phase. The local-available flag is registered, so admission sees a phase from
the cycle after ``phase_start``. The flag registered in the ``phase_start``
cycle is the first of the new phase, and the flag of the old phase still
applies in the ``phase_start`` cycle itself.

Accesses to the data pair and the link table are granted in the order below.

.. list-table::
   :header-rows: 1

   * - Order
     - Access
     - Condition
   * - 1
     - read of the new destination's next flit
     - the destination changes in this cycle and its queue holds a flit not
       yet read, unless a next head is held and the new budget is 1
   * - 2
     - read for the current head register
     - the register has room without this cycle's take
   * - 3
     - read of the next head
     - the second flit register has passed to the next destination
   * - 4
     - enqueue
     - a flit is staged and a free slot is ready
   * - 5
     - read for the current head register
     - the register has room only if this cycle's take leaves it

Every condition but the last is formed from registered state, and the enqueue
decision does not wait for admission's take. Nor does it wait for the compare
of the phase index that decides a change. The enqueue therefore yields to the
read at a change in a ``phase_start`` cycle, and in any cycle before the last
8 of a phase in which no queue is loaded, whenever the lookup of the next
phase is complete, even if the index then differs and no change is made. Note that while enqueues wait,
flits of one destination that leave back to back are read in two cycles of
every three, and transit takes the third slot. The staging buffer holds the
host flits meanwhile.

The current head is read only while the remaining budget of the phase exceeds
the flits held and in flight, or while the next phase is known to carry the
destination over with its entry enabled. A disabled phase reads only in that
second case. Apart from a carry-over, the head register therefore never holds
a flit that its phase may not send. The comparison uses a fetch budget
register with a registered zero flag. At a change of destination or a
carry-over the register is loaded with the new budget less the flits that the
phase starts with, and each later read counts it down to 0.

The second flit register passes to the next destination when all of the
following hold:

- the pointer read of the next phase is complete, its entry is enabled and
  names another destination, and its queue holds a flit,
- the second flit register is empty and no read for the current head is in
  flight,
- the current phase will read no more, because its budget is covered by the
  head flit, its queue has no unread flit or its entry is disabled.

The register then belongs to the next destination until the change of
destination or until the prefetch is dropped. A flit that reaches the current
destination after the handover is read into the head flit alone, with at most
one read in flight. Such a read that returns in the ``phase_start`` cycle or
later is discarded, and its flit stays in the queue as the first unsent flit
of the write-back, so it is sent in its destination's next phase. The read of the next head addresses the head slot of the
next destination. The flit goes to the second flit register, and the link word
becomes the fetch pointer of the next destination. The pointer table is not
written.

At a change to another destination, the next head becomes the local head, the
next fetch pointer becomes the read pointer, and the flit behind the head is
read in the same cycle, first at the port. The flag is set from the next head,
the entry's enable and the new budget. A next head read that is still
returning in the ``phase_start`` cycle is taken the same way. The returning
flit is written to the local head register, and its link word addresses the
read behind it. One flit of next head is enough, because the flit behind it is
read in the ``phase_start`` cycle, returns in the first admission cycle and is
offered in the second, and each later flit follows one read a cycle. A new
budget of 1 is met by the next head alone, and no flit is read behind it.
Without a next head, the head is read in the ``phase_start`` cycle and the
first local flit is offered in the second admission cycle, which loses one
local slot. An enqueue to the new destination in the ``phase_start`` cycle
loads the read pointer ahead of the copied next fetch pointer, and its flit is
read in the next cycle.

The held and fetched heads must stay coherent with enqueues. For the current
destination and for the next one, the queue keeps the number of flits not yet
read from memory. For the next destination this is its count less the flit
held in or returning to the next head register, so the next head counts as
read from the cycle in which its read is granted. An enqueue to either destination while its number is
0 loads the new slot into that destination's fetch pointer, because the link
word of the old tail has already been read and will not be read again. When a
read takes the slot that is its destination's tail, the fetch pointer becomes
invalid, and the next enqueue to that destination writes it. A destination's
count includes its flits in the head register and in the next head register,
and a slot is freed when its flit is sent, not when it is fetched.

When consecutive phases map to the same destination, no next head is read.
The live head and read pointer carry over, the new entry's budget is loaded,
and the flag at the change is gated by the head-valid bit. Reads continue past
the old budget once the carry-over is known, and both flits are held at the
change. They count against the new budget, and the phase still sends no more
than that budget, so a held flit beyond it waits for the destination's next
phase.

The pointer table sees one write when an empty queue is refilled, one read when
the head of the next phase is looked up, and one write of the held head at a
phase end. Its port serves, in order of priority, the write-back of the phase
that ended, the head read for the upcoming phase and refill writes. A refill
that finds the port busy stalls its enqueue for that cycle, and the staging
buffer keeps the flit. The write-back is made in the first cycle of the next
phase, with the first unsent flit of the current destination after the last
cycle's enqueue and dequeue, and only if the queue then holds a flit. A refill
write and a write-back for one destination therefore cannot overlap. The next
head register never holds a flit of the current destination and plays no part
in the write-back. The phase table entry is read in the phase before its own,
and the pointer read completes 6 cycles after the phase start. With the
minimum phase length of 8 cycles the next head is read in cycle 6 or 7 and is
held or returning at the change. The lookup is for the phase after the
current one, which is phase 0 while the sequencer's ``phase_last`` is set, so
the first wrap of a round and a round shortened by ``PHASE_COUNT`` are looked
up in time like any other phase.

An enqueue to an empty current destination writes the fetch pointer and not
the pointer table. Every other refill writes the table. A refill of the next
destination after its pointer read also writes the next fetch pointer, and
the table write keeps the table right for a prefetch that is dropped.

The following cases differ from normal operation.

- Next queue empty at the pointer read. The next head register stays empty and
  the second flit register stays with the current phase. A later refill writes
  the next fetch pointer and the table, and the next head is read once the
  handover conditions hold. With the register handed over, a flit enqueued
  two or more cycles before ``phase_start`` is offered in the first admission
  cycle. One enqueued later is read as the current head in the
  ``phase_start`` cycle and offered in the second admission cycle.
- Entry rewritten. A configuration write to the entry of the next phase
  restarts its lookup. The next head and next fetch pointer are dropped, and a
  read still returning is discarded. The flit stays in its queue, whose head
  the table still holds. The repeated lookup completes 6 cycles after the
  table write, or 5 where it carries the destination over or finds the queue
  empty, so a table write in the last 5 cycles before the phase start (4 in
  those cases) makes the phase start late. A write one cycle earlier leaves
  no time for the next head, and the first local flit is offered in the
  second admission cycle. A phase that starts late starts with no
  queue loaded, and the queue of the phase before it is written back as at
  any change. A lookup that is past its phase table read at the phase start
  returns to its count probe, because it decided against the queue that the
  start unloads, and a lookup not yet started waits out the start cycle. A
  table write 5, 4 to 2 or 1 cycles before the phase start therefore
  completes the lookup 1, 4 or 6 cycles after it (a cycle earlier for a
  lookup without a pointer read). The phase loads its queue in that cycle
  and offers its first local flit 2 cycles later, unless the lookup completes
  in the last 8 cycles of the phase (``phase_closing`` from the sequencer).
  From the first of those cycles the lookup turns to the following phase,
  whose 6 cycles complete before its start, and a phase that loaded nothing
  offers no local flit. A phase of 8 or 9 cycles closes before any late
  lookup can complete, so it loses all of its local flits when it starts
  late. Only this one phase loses local slots, at every phase length, and its
  flits wait for their destination's next phase.
- Phase count changed. A ``PHASE_COUNT`` write while running reaches the
  partition's ``phase_last`` two cycles after the register, and where it
  changes the phase that follows, that phase's lookup is repeated as for a
  rewritten entry. A write in the last 6 cycles of a phase (5 where the
  lookup carries over or finds the queue empty) makes the next phase start
  late in the same way, and one a cycle earlier costs it the next head. A
  change that ends a carry-over after its reads past the old budget have
  begun leaves the flits read with the current destination, so the new next
  phase also starts without a next head.
- Run stopped. No flag is set while ``CTRL.RUN`` is clear. The current
  destination stays loaded and is written back at the first phase start after
  ``RUN`` is set again. The lookup turns to phase 0. A next head fetched for
  another phase is dropped as for a rewritten entry, and one fetched for phase
  0 is kept.
- Budget. The next head counts against the budget of the new phase, which is
  loaded at the change. A budget of 0 sets no limit, and such a phase keeps
  its second flit register while its queue has unread flits. A phase that
  still needs its second flit at its end, because it has flits and budget
  left, hands nothing over, and the next phase starts without a next head.
- Next phase disabled. No next head is read, because the phase sends no local
  flit. Its pointer read still loads its destination for the coherence rules.
  The phase after it is prefetched during the disabled phase, whose own
  destination reads nothing, and the handover follows its pointer read.

Free slots are kept as a bitmap in flops, so that an enqueue and a fetch each
take exactly one access of the data and link port. Three slots are held ready
for enqueues by the free-slot finder and are filled as well, so the store
holds 256 flits besides the 4 in staging. These rules were checked by the
local queue model (:doc:`models`).

Admission and egress
~~~~~~~~~~~~~~~~~~~~

The admission decision uses only registered inputs: the registered phase
table entry, the egress credit count, the valid bits of the straight and turn
landing heads, and the registered local-available flag. It selects among three
256-bit head registers into the ``tx`` skid buffer in one cycle, and the
registered ``tx_ready`` gates it. The order of choice is given in
:doc:`interface`.

The egress credit count is held at 0 while either ``up`` or ``peer_up`` is low,
and the ingress then owes the neighbour one credit for each free slot of its
buffer. Owed credits are returned one per cycle once ``up`` and ``peer_up`` are
both high. Holding the count on either end's signal covers ``CTRL.RUN`` being
cleared while the neighbour stays up (:doc:`design_review`, R2).

Transit latency
~~~~~~~~~~~~~~~

The uncontended transit latency, in ``clk`` cycles from one link's pins to
another's, is set by the registers on the path. A turning flit passes the
spine's turn buffer and the round-robin merge, which is registered so that the
spine side of each boundary is a flop.

.. list-table::
   :header-rows: 1

   * - Register
     - Straight
     - Turn (X to Y)
   * - ``rx`` input register (ingress partition)
     - 1
     - 1
   * - route decode register
     - 2
     - 2
   * - transit queue head register, through the empty-queue bypass
     - 3
     - 3
   * - ``spine_out`` output register
     - 4
     - 4
   * - spine lane register, or turn buffer entry
     - 5
     - 5
   * - turn merge register
     -
     - 6
   * - landing buffer input register (egress partition)
     - 6
     - 7
   * - admission register
     - 7
     - 8
   * - ``tx`` output register
     - 8
     - 9

The bound is 10 cycles, which leaves two cycles for straight flits and one for
turns. No lane needs an extra spine register for distance, because all
partition spine pins lie south of the keep-out (see `Floorplan`_). The longest
turn runs from a north partition's pins to a south partition's, about 250 um
of wire, and the turn buffer and merge register split it into hops well under
150 um.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``host_ingress``
     - 512-bit AXI4-Stream slave, splits a beat into its flits
   * - ``steering``
     - first hop by dimension order, sends each flit to its partition's local
       lane, one flit per partition per cycle, credited against the staging
       buffer so that a partition that is briefly busy does not hold the
       others
   * - ``transit_switch``
     - moves each partition's ``spine_out`` flit by its lane to a landing
       buffer, a turn buffer or the collection, through one register
   * - ``turn_merge``
     - for each Y partition, merges the turn buffers of the two X partitions
       by round robin
   * - ``eject_collection``
     - gathers up to four ejected flits and packs two per beat
   * - ``host_egress``
     - 512-bit AXI4-Stream master
   * - ``phase_sequencer``
     - phase counter and length, sends ``phase_index`` and ``phase_start`` to
       the four partitions in the same cycle, ``phase_closing`` in the last 8
       cycles of each phase, and ``phase_last`` from the cycle after the
       start of a round's last phase up to the next phase start (always with
       a round of one phase)
   * - ``apb_registers``
     - APB slave in ``pclk``, the bridge into ``clk``, the configuration bus

With dimension order the +X egress takes transit only from the -X ingress, and
the reverse. Each Y egress takes straight transit from the other Y ingress and
turns from both X ingresses. The turn lanes of the Y partitions are unused,
because dimension order never turns into X.

Each lane is credited, and a lane runs at full rate only if its credits cover
its round trip. The table gives the rate that each lane needs in an all-to-all
on an 8 x 8 torus (see `Throughput budget`_) and the longest round trip that
its credits allow at that rate.

.. list-table::
   :header-rows: 1

   * - Lane
     - Credits
     - Rate needed (flits per cycle)
     - Longest round trip (cycles)
   * - straight
     - 8
     - 0.625
     - 12
   * - turn, X ingress to turn buffer
     - 4
     - 0.25
     - 16
   * - turn merge to landing buffer
     - 8
     - 0.5
     - 16
   * - eject
     - 6
     - 1 (a message's last hop)
     - 6
   * - local
     - 4
     - 0.5 (busier X link)
     - 8

The eject lane is sized for bursts rather than for its mean rate. A message
whose last hop ends at this node arrives at one flit a cycle, and at full link
rate the link has no idle cycle in which a backlog could drain. The loop from
one pick of the eject queue to the pick that reuses its credit passes six
clock edges (the transit queue head register, ``spine_out``, the spine lane
register, the collection buffer, ``eject_credit`` and the partition's credit
pin register), so the collection buffer of each source holds 6 flits and the
lane has 6 credits. With 4, as first planned, each eject lane ran at 4 flits
in 6 cycles, its backlog filled the shared transit buffer, and the link into
the node ran out of credits (run record 19). All eject lanes share the two
flits a cycle that a ``host_out`` beat carries, so where three or four links
eject at once each lane runs at 2/3 or 1/2 of a flit a cycle, with 6 credits as
with 4.

A turn lane from an X ingress moves at most 0.8 flits per cycle (4 credits
over its loop), so an X link whose arriving flits all turn toward one Y link
receives at most 0.8 flits per cycle, where the all-to-all needs 0.25.

The local lane's loop passes at least five clock edges (the spine lane
register, the partition pin register, the enqueue that frees the staging slot,
the credit pin register and the spine credit register), so one partition takes
at most 4 host flits per 5 cycles. A host stream that
feeds one link at a time therefore runs at 0.8 flits per cycle at most, and the
DMA must interleave messages for different links to reach the node's injection
rate (:doc:`integration`).

Throughput budget
-----------------

In a ring of 8 nodes the distances to the other 7 nodes sum to 16 hops. Over
the 63 destinations of an 8 x 8 torus, a flit therefore crosses
(8 x 16 + 8 x 16) / 63 = 4.06 links. A node has 4 outgoing links, so at full
link rate it injects 4 x 63 / 256 = 0.984 flits per cycle and ejects as many.
With the tie at half the ring resolved by the parity of ``dest_x + dest_y``,
each directed link of a ring is crossed by 8 of the ring's 56 source and
destination pairs (6 at distances 1 to 3 and 2 of the 4 at distance 4). All
links carry the same load, so this rate fills them all.

With X routed first, 56 of the 63 destinations leave on an X link. The column
at distance 4 splits by row parity, so each X link of every node serves
3 x 8 + 4 = 28 destinations. Each local flit costs the local queue one enqueue
and one dequeue at its single port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flits per cycle
     - Derivation
   * - injection and ejection per node
     - 0.984
     - 4 links / 4.06 hops
   * - local flits on an X link
     - 0.4375
     - 28 / 63 x 0.984
   * - local flits on a Y link
     - 0.047 to 0.063
     - 3 or 4 destinations
   * - flits entering a Y ring (local and turns)
     - 0.375 to 0.500
     -
   * - straight transit on a link
     - 0.500 to 0.625
     -
   * - local queue port of an X partition
     - 0.875 accesses
     - 2 x 0.4375

The X partition's local queue port is the busiest memory port in the block,
with one idle cycle in eight. An earlier tie rule by the destination's own
coordinate sent 32 destinations to one X link and 24 to the other, which left
the busier port no idle cycle (:doc:`design_review`, R1).

A host beat carries two flits, and steering moves one flit per partition per
cycle, so the host stream peaks at 2 flits per cycle into two partitions
against the 0.984 needed. The testbench's workload models the rest of the torus
at the four links, credit return included, and the DMA. It prints
``FIGURE flits_per_cycle``, the egress flits per cycle of all four links over
a window of two rounds of the schedule, after a warm-up of 3,000 cycles with
stalls and 24 rounds without (:doc:`verification`, run ``workload``), and in an
uncontended run
``FIGURE transit_latency_cycles``, the worst over all pairs of ingress and
egress links.

Phase schedule
--------------

Software gives each node four phase tables, one entry per link and phase, and
sends the node's host flits in the order of the phases. The specified
all-to-all schedule is hop-paired. It has 32 phases, and each message of a
round carries ``M`` flits to one destination in one phase, on the
destination's first link, with a budget of ``M``.

.. list-table::
   :header-rows: 1

   * - Phases
     - ``xp``
     - ``xm``
     - ``yp`` and ``ym``
   * - 24
     - a destination k X hops away, k from 1 to 3
     - a destination 4 - k X hops away, its Y hops making 4 with those of
       the ``xp`` destination
     - idle
   * - 8
     - in four phases, one of the 4 destinations at half the X ring
     - in the other four, one of the 4 destinations at half the X ring
     - in seven of the eight, one of the 7 destinations in the node's own
       column, whose Y hops make 4 with those of the X message

The eight phases of the second row are spread evenly between the others.
Every phase then holds 4 X hops and 4 Y hops of messages, ``4 M`` flit-hops
in each dimension. ``model/make_cases.py`` builds the tables for node (2, 5)
of the 8 x 8 torus, and ``model/phase_load.py`` prints the load that a
schedule puts on each link in each phase.

Each node takes the table of a reference node, with destinations as offsets
from itself. A node whose ``x + y`` has the reference node's parity uses the
offsets as they are. A node of the other parity uses them negated, with the
entries of ``xp`` and ``xm`` exchanged and those of ``yp`` and ``ym``
exchanged, which is the reference table turned half about the middle of a
link. Each link then carries exactly ``2 M`` flits in every phase, apart from
two phases in which a Y link carries ``M`` and ``3 M``. When every node
uses the offsets as they are, X links carry 0 to ``4 M`` flits a phase and Y
links 0 to ``4 M``, and a link's surplus must wait in the transit buffers of
the nodes ahead.

At link rate ``PHASE_LEN`` is ``2 M``, and with ``M`` = 16 a phase of 32
cycles holds 32 flits a link. This full-rate schedule asks the host stream for
63 x 16 / 1,024 = 0.984 flits per cycle and leaves no idle slot on any link, so
it reaches 4.0 flits per cycle only if no slot of a round is lost. The
workload's goal is measured on it. It does not settle. Every link is loaded
to exactly its capacity, so a slot lost in one phase is never made up, and a
phase that ends with budget left keeps the rest of its message in the store
for good, because each later round sends exactly the budget. As such flits
build up, a store fills, its partition holds the host stream, and the links
lose many slots until the phases have sent them. Over seeds 1 to 32 the
workload measured a mean of 3.811 flits per cycle 24 rounds ahead and 3.431
48 rounds ahead, between 3.35 and 3.9 24 rounds ahead (run record 23).

Software should therefore run the spare-cycle schedule, ``PHASE_LEN`` =
``2 M + 1`` with ``M`` = 14. A phase of 29 cycles holds 28 flits a link, and
the spare cycle of every phase lets the stores and transit buffers recover
from a lost slot. It asks the host stream for 0.950 flits per cycle and
reaches its bound of 4 x 28 / 29 = 3.862 flits per cycle on every one of
seeds 1 to 32 from 8 rounds on (run record 19), the best steady-state figure
of the schedules measured. Larger messages with one spare cycle (16 flits in
33 cycles, 24 in 49, 32 in 65) did not settle, measured before the eject
lanes were deepened (run record 19).

A link-balanced schedule was also built and is measured by the same
workload. It has 64 phases of 25 cycles and messages of 24 flits. A
destination k X hops away is sent over k phases with a budget of 24 / k, in a
phase whose other X link also sends k hops, so that each X link carries
exactly 24 flits in every phase with either rule for the offsets. The Y links
also carry the turns of the X messages, 24 x (Y hops) / k flits a phase, which
exceeds 24 for the 18 X destinations with more Y hops than X hops. With every
node on the same offsets, each round then puts at least 384 flits on ``yp``
and 288 on ``ym`` above 24 a phase, and the built schedule reaches 384 and
296. Across the half turn the surplus is 192 flits on each Y link. The
workload measured the hop-paired schedule at 3.86 flits per cycle in steady
state and the link-balanced one at 2.1 to 3.5 (run records 16 and 19), so the
hop-paired schedule is the one specified.

Floorplan
---------

The top is a rectangle about 1.5 times as wide as it is tall. The partitions
form a 2 x 2 grid with the spine as a vertical column between the west and
east pairs. The X links take the north row. North and south partitions are
separated by a plain channel of 8 um (12 um allowed).

Partition outline
~~~~~~~~~~~~~~~~~

The outline below is a first estimate. It is replaced by the figures of the
trial synthesis and placement before the outline is frozen. Flops are counted
from the structure. The partition holds 31 flit-wide registers (the ``rx``,
decode, transit head and ``spine_out`` registers, three spine input registers,
16 landing entries, 4 staging entries, the two-flit local head and the
two-entry skid buffer), which is 7,936 flops. Tails and counts for 64
destinations, slot maps, queue links and counters add about 2,200.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Derivation
   * - SRAM
     - 4,246
     - by LEF, 2 x 1,404 + 4 x 234 + 351 + 88 + 62
   * - flops before scan
     - 2,970
     - about 10,200 x 0.292 (``DFFHQNx1``)
   * - other cells
     - 950
     - about 11,800 x 0.08 (between a NAND2 at 0.058 and an AO22 at 0.131)
   * - scan flops
     - 740
     - 10,200 x 0.073 more for ``SDFHx1``
   * - hold buffers
     - 280
     - up to 5 ``HB1xp67`` (0.058) on each of 951 SRAM data and control inputs
   * - growth to routing
     - 790
     - 16% (8 to 24%) of the cells
   * - taps
     - 90
     - about 7 per row of 0.27 um at 0.029 each
   * - content
     - 10,060
     - 9,670 to 10,460 over the growth range
   * - core at 54% utilization
     - 18,640
     - 17,910 to 19,370

The first layout replaced this estimate (run records 02 and 05). The trial
synthesis gave 27,947 cells and 8,975 um2 with the macros, and the plan's
140 x 107 um outline was 69% full at placement, so the first layout used a
die of 174.528 x 130.14 um (core 172.368 x 127.98 um, 22,060 um2) and a top
die of 423.9 x 280.5 um. Routed and signed off, the partition holds 6,412 um2
of cells, 4,246 um2 of macros and its taps, 10,758 um2 in all, which is 48.8%
of that core.

The outline that 54% gives is derived from those measured figures and frozen
with the RTL. A core of 10,758 / 0.54 = 19,922 um2 at the same aspect ratio
(1.347) is 163.8 x 121.6 um, and with the 1.08 um core margin the partition
die is 166.0 x 123.8 um (20,551 um2). On the kit's grid of 0.054 um sites and
0.27 um rows that is 165.996 x 123.93 um. The RTL with the straight-first
departure (review item R10) routed there at 54.04%, since routing adds
buffers, so the frozen outline takes 20 more sites and one more row:
167.076 x 124.2 um (core 164.916 x 122.04 um, 20,126 um2), which routes at
53.7%. The top die follows as 2 x (167.076 + 5.4) + 64 = 408.996 um wide and
2 x (124.2 + 6.0) + 8.0 = 268.4 um tall, 268.65 um on the row grid
(109,877 um2), a ratio of 1.52.

At this height the spine pins take the lower 55% of the inner edge, with a
free track between pins. Pins on adjacent tracks left the top's router with
end-of-line and short markers at the edge of the partition.

The spine holds 64 flits of buffering and lane registers (turn buffers of 16
flits, collection buffers of 24, 8 lane registers, 2 merge registers, 6
steering registers and 4 beats of host registers). Synthesis gives it 31,772
cells with 15,509 registers (29,142 and 13,445 before the eject lanes were
deepened), above the 14,000 first planned and within the 1.5 times the locked
28,000 that sign-off's size check allows. After routing the top holds 51,363
cells in 9,069 um2 (47,836 and 8,161 um2 before).

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - link pins
     - outer edge of each partition (the die's west or east edge), middle two
       thirds
   * - spine pins
     - inner edge of each partition, lower 55%, so that no partition pin
       faces the keep-out
   * - host streams
     - spine north edge on M5 and M7, into a strip of host registers above
       the keep-out
   * - APB, clocks, resets, test
     - spine south edge
   * - keep-out
     - 24 x 40 um, its top 15 um below the die's north edge and its centre
       8 um off the spine's centre line, a hard placement blockage and a
       routing blockage on M1 to M7 with a cell-free band along its edges
   * - partition routing
     - M1 to M6, power pins on M6
   * - top routing
     - M1 to M7, M8 and M9 for power only

All traffic between partitions stays in the spine south of the keep-out. With
the frozen outline the north partitions' spine pins end 7 um below it.
Only the host streams pass beside it, about 1,030 wires (512 data bits with
valid, ready and one flag each way) in the 40 um left beside the keep-out. That
space has 2,569 vertical tracks on M3, M5 and M7, of which about two thirds
remain after the router's reserve and the straps, so the host streams use about
60% of it. The host strip holds one register per stream bit, about 1,030 flops
or 39% of its 960 um2. The second entries of the host skid buffers are placed
south of the keep-out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Tracks (layers)
     - Share
   * - partition inner edge, lower 55%
     - 1,148
     - 68.3 um
     - 2,490 (M4, M6)
     - 46%, one pin on every second track
   * - partition outer edge, middle two thirds
     - 520
     - 82.8 um
     - 3,019 (M4, M6)
     - 17%
   * - spine north edge
     - 1,158
     - 64 um
     - 2,333 (M5, M7)
     - 50%
   * - spine south edge
     - 127
     - 64 um
     - 2,333 (M5, M7)
     - 5%

In the partition, the data pair stands against the north edge with a logic
column of about 15 um between it and the inner edge. That column holds the
spine port registers and the clock entry, and the macro of the pair nearer
the inner edge is mirrored so that its pins face the column. The pair's obstructions stop at M4 and M5
runs vertically, so only M6 crosses the pair toward the outer edge, besides
the rows under it. The four transit files stand against the south edge on the
link side, in two back-to-back pairs with their pins facing the ingress logic.
The pointer, link and phase tables sit beside the admission unit. The macros
keep R0, MY, MX or R180 and are not rotated by 90 degrees, because their pins
are on M4 along one vertical edge. Each macro pin edge keeps about 5 um of
free rows for hold buffers.

Power
-----

The ASAP7 rails run on M1 and M2. The partition adds vertical M5 and
horizontal M6 straps, with its power pins on M6 and a macro grid from M5 down
to the SRAMs' M4 pins. The top adds M5 and M6 straps in the spine, vertical M7
straps over the whole die that land on the partitions' M6 pins, and M8 and M9
as the bump layers.

Static IR drop is at most 3% per rail, 21 mV of the 0.7 V supply at the
typical corner used by the drop analysis. The levels' drops add, so the limit
is shared as 0.5% (3.5 mV) inside a partition, fed from its M6 pins, and 2.5%
(17.5 mV) at the top, fed from pad-sized bump sites on M9 that are given to
sign-off as ``power.sources``. SRAM power for the analysis is 4 mW per 256x128
and 1 mW per smaller macro.

The data pair sets the bump pitch. It draws 8 mW in about 38 x 84 um
(3,192 um2). A bump at pitch p feeds about p squared of area, so at 50 um a
bump over the pair carries 8 x 2,500 / 3,192 = 6.3 mW (9.0 mA) from the SRAM
alone, which gives about 2% of drop with pad-sized sources and leaves 0.5% for
all logic current. At 35 um it carries 8 x 1,225 / 3,192 = 3.1 mW (4.4 mA),
and since the drop scales with the current per bump, the SRAM then takes about
1% and leaves 1.5% of the top's share for logic. The bump pitch is therefore
35 um or less. On the estimated die this is an array of 12 x 8 sites for each
net, about 32 um apart.

Clock tree
----------

Each partition has its own tree from its ``clk`` pin at the middle of its inner
edge. The SRAM clock pins are taken off the macro tree and balanced with the
registers. The top builds a balanced trunk from ``clk`` on the spine's south
edge to the four partition clock pins and the spine's registers, matched to
the partitions' insertion delay as read from their timing views. The
``pclk`` tree serves only the APB side of the bridge. Insertion delay and skew
at the port registers are measured by the project's scripts.

Scan and clock gating
---------------------

Scan is full, with muxed-D scan flops (``SDFH``, whose inverting output flips
the data along the chain). Clock gates are ICG cells behind a wrapper, with the
test enable on ``scan_en``. Each partition has 4 chains and the spine 4,
balanced by length and stitched by placement, so the top has 20 ``scan_in``
and 20 ``scan_out`` ports. Each chain holds flops of one clock only (the
spine has 3 ``clk`` chains and 1 ``pclk`` chain), so no shift path crosses
between the two clock trees. No chain ends on the first stage of a
synchronizer. A partition chain holds 2,723 or 2,724 flops and a spine ``clk``
chain 5,140 (run record 23), so the
spine sets the shift time at about 51 us per load at 100 MHz.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Each boundary between a partition and the spine is a register on each side,
so a spine hop is a flop in one partition, a wire of at most about 150 um and
a flop in the spine. The partition takes 30% of the period on its side of each
spine pin and the top 70%. A link pin of a partition lies 5 um from the die
edge, so its budget is the top's 420 ps plus about 20 ps of top wire. The same
budgets hold for all four copies in both orientations because each pin is
registered.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Delay outside (in and out)
     - Left inside
     - Derivation
   * - partition spine pins
     - 823 ps
     - 353 ps
     - 0.7 and 0.3 x 1,176 ps
   * - partition link pins
     - 440 ps
     - 736 ps
     - 420 + 20 ps
   * - top link ports
     - 420 ps
     - 756 ps
     - specification
   * - top host ports
     - 590 ps
     - 586 ps
     - specification
   * - top APB ports
     - 4.5 ns
     - 5.5 ns
     - specification, ``pclk``

The time left inside includes the 35 ps setup uncertainty. Minimum delays are
0 ps on all ports. SLVT cells are at most 35% of cells, counted by the
project's script. Timing is also run flat over both levels with extracted
parasitics.

Late change
-----------

After sign-off, a transit flit that has waited two phases preempts local
admission. The change is built as an ECO on the signed-off partition with the
outline and pins unchanged (``make eco``), and all four copies and the flat top
are closed again at the same targets (``link_partition_eco`` and
``shuffle_top_eco``).

Each entry of both landing buffers has a saturating 2-bit phase age. The
age is cleared when the entry is written and counts ``phase_start`` pulses
while the entry is held. An age is kept per entry, not per head, so that a
flit that has waited behind the head keeps its waiting time when it reaches
the head. A landing head with an age of 2 or more takes the slot ahead of a
local flit, and it still needs the credits that the bubble rule sets. The
aged-head flag is registered, so admission still closes in one cycle.

The change adds 34 flops (the 32 age bits and the two registered aged-head
flags) and their gates. Spare cells (about 1% of the partition, some 220
cells, with at least 32 scan flops and NAND, NOR and mux cells) are placed
beside the two landing buffers and the admission unit from the first layout.
The change is an RTL patch in ``eco/`` and a script on the signed-off
partition database. The new flops take spare flops, and a copied gate takes
a spare gate of its cell within 20 um of the place that its connections give
it. The repair after the change sizes and buffers only the change's own
cells, so no frozen cell is resized or moved.
