Protocol models
===============

Two Murphi models check the parts of the block whose faults show only in rare
orders of events. The ring model covers the credit loops of a Y ring with
their lanes, the bubble rule and the reset of one node. The local queue model
follows the local queue pipeline cycle by cycle with its memories, tables and
head registers. Both are written from the specification, not from the RTL.
A property proof on the local queue RTL bounds the flits that it holds.

``make model`` runs them with rumur (Debian package ``rumur``), outside CI.
Each verifier is compiled with ``cc -O2 -mcx16`` and runs on 2 threads, and a
run that takes longer than 5 minutes fails. Idle fields (empty queue entries,
free slots, invalid head registers) are left undefined, so that they do not
multiply the states, and a read of one of them is an error.

Ring model
----------

``model/murphi/ring.m`` holds one direction of a Y ring of three nodes. Each
node contains:

- an ingress transit buffer of 2 slots, shared by a straight queue and an
  eject queue,
- a straight landing buffer and a turn landing buffer of 1 flit each at its
  egress,
- a turn input from its X side, which delivers the flits that enter the ring
  at this node,
- an egress credit count, a count of credits owed by its ingress, and its view
  of each neighbour's ``link_L_up``.

Every flit enters the ring at its source node as a turning flit, passes the
next node straight and is ejected at the node after that. Admission follows
the order of Interface, Phases, without local flits. A straight flit needs 1
credit and a turning flit 2, and where both are eligible they alternate. A
straight flit moves from the transit buffer to the straight landing buffer
whenever that buffer has room, which stands for the credited straight lane
through the spine. Credits travel back on the wire one at a time.

A message that a node does not expect in its state is an error. That covers a
flit that finds no free slot, a flit or credit from a neighbour that the node
sees as down, and a credit that would raise the count above the buffer size.

Node 0 can be reset alone, once per run. The reset discards the flits inside
node 0, its credit state and the credits in flight on both of its links, and
drops its ``link_L_up``. Each neighbour sees the drop some steps later. The
upstream egress then clears its count and holds it at 0, and the downstream
ingress owes one credit for each free slot. A flit that the upstream node
sends before it sees the drop is discarded. Software sets ``CTRL.RUN`` again
only after both neighbours have seen the drop, the neighbours then see the
rise, and the owed credits are returned.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - data
     - for every source, the flits sent equal those inside plus those
       delivered or lost in the reset
   * - order
     - the flits of one source leave every egress and every ejection port in
       the order in which they were sent
   * - ownership
     - no flit arrives without a free slot, no credit count exceeds the
       buffer, owed credits never exceed the free slots, and on every link
       whose ends are up and see each other up the credits held, in flight
       and owed plus the used slots equal the buffer size
   * - deadlock
     - no state is left without a move before every flit has left and every
       credit is home (rumur's deadlock check, stuck mode), and from every
       state every flit inside can still leave (liveness)

The traffic run takes 4 flits per source and no reset. At this size the
deadlock of a shared queue needs 3 flits per source and that of a ring without
the bubble rule needs 4, so 4 is the smallest load at which both show. The
reset run takes 2 flits per source and the reset, because the reset with 3
flits per source had not finished after 11 minutes and more than 17 million
states.

Local queue model
-----------------

``model/murphi/local_queue.m`` holds one partition's local queue with 3
destinations, 4 slots, a staging FIFO of 2 flits, a head register of 2 flits
and a phase table of 3 entries. The host sends 6 flits, to destinations
present in the table, and every phase table of 3 entries is checked.
Destinations are a scalarset, so tables that differ only in the names of the
destinations are checked once.

One rule step is one ``clk`` cycle. In each cycle a host flit may arrive at
the staging FIFO, admission may or may not take the fetched local flit (it
stands for credits and transit traffic), the first flit of the upcoming
destination may be prefetched, and the phase may end. The state contains:

- the data and link memories, single-port and shared by enqueue, head fetch
  and prefetch, with a head fetch that has room and the prefetch ahead of the
  enqueue,
- the pointer table, single-port, used by the write-back, the head read of the
  upcoming destination and refill writes,
- per destination the tail and count in flops, and the free slots as a bitmap
  in flops,
- the read pointer of the current destination, the 2-flit head register, whose
  second entry can hold the next head instead, the fetch pointer of the
  upcoming destination and the pending write-back.

A memory read returns its word for use from the next cycle. The link word
read with a flit addresses the next head fetch. A phase ends only after its
write-back and its head read are done, which stands for the minimum phase
length of 8 cycles. Longer phases are covered, because a phase may end in any
later cycle.

The model has no budget, and a free choice in every cycle stands for the
handover of the second entry. A prefetch chosen while the current destination
still wants a fetch takes the port, which stands for a budget covered by the
held flits, and later fetches of the current destination use one entry. The
run with dropped prefetches adds a second free choice, which clears the next
head and its fetch pointer and repeats the head read from the table. It stands
for a rewritten entry and for a stop of the run that turns the lookup to
phase 0. That run sends 5 host flits, because with 6 it takes about 250 s,
too close to the limit.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - phase
     - every flit that leaves belongs to the current phase's destination
   * - order and data
     - every flit leaves exactly once, in host order for its destination, from
       a slot that still holds it
   * - ownership
     - every queue, followed from its head, holds exactly its count of flits
       of its own destination in host order and ends at its tail, no slot
       belongs to two queues, and the free slots are exactly the slots of no
       queue
   * - head register
     - the fetched flits and the read pointer follow the current queue
   * - next head
     - the prefetched flit and the fetch pointer behind it follow the
       upcoming queue
   * - conservation
     - the flits staged, queued and sent add up to the flits that arrived
   * - deadlock
     - from every state every queued flit can still leave (liveness)

Results
-------

Times are wall-clock times on 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``ring_traffic``
     - 3 nodes, 2 slots, 4 flits per source, no reset
     - 5,108,545
     - 184 s
     - no error
   * - ``ring_reset``
     - 3 nodes, 2 slots, 2 flits per source, one reset
     - 1,712,116
     - 51 s
     - no error
   * - ``local_queue``
     - 3 destinations, 4 slots, 3 phases, 6 host flits
     - 1,516,332
     - 170 s
     - no error
   * - ``local_queue_drop``
     - 3 destinations, 4 slots, 3 phases, 5 host flits, dropped prefetches
     - 468,894
     - 54 s
     - no error

Every check holds in the four runs, and every cover statement is reached
(the reset covers in the reset run, the drop cover in the drop run). Among
them are a straight flit passing a turning flit held at 1 credit, flits held
in a neighbour while it sees the reset node down, credits rebuilt to the full
buffer after the reset, a refill of the current and of the upcoming
destination, an enqueue behind a fetched tail, a phase that repeats its
destination with flits queued, a phase that ends as its queue empties, and
refills, enqueues and head fetches that wait for the memory ports. The next
head is prefetched while the current head is held, also when it is the
upcoming tail, an enqueue lands behind a prefetched tail, a phase starts with
its first flit held, and a held next head is dropped.

The models found the following.

- The local queue needs one bypass more than the specification states. When
  the head fetch reads the tail slot of the current destination, the link word
  it reads has not been written yet. Without the tail bypass (rule 8 below)
  the next fetch follows that word.
- The next fetch pointer needs the same bypass (rule 14). When the prefetch
  reads the tail of the upcoming destination, the flit enqueued behind it
  must write the pointer.
- A refill of the upcoming destination after its head read must write the
  pointer table as well as the next fetch pointer. Without the table write the
  model passes as long as no prefetch is dropped, and a drop then loses the
  queue head.
- The credit loop is correct after a reset only if the PCS carries a rise of
  ``link_L_up`` no later than the credits that follow it. Otherwise the first
  returned credit reaches an egress that still holds its count at 0, and the
  link runs with fewer than 64 credits for good.
- With the pointer table order of rule 5, the write-back rule of the phase end
  is not needed for correctness, and the model passes without it. It is
  needed when a refill write goes ahead of the write-back, and the variant
  below fails without it.
- Separate straight and turn lanes and the bubble rule are both needed. Each
  variant without one of them deadlocks.

Broken variants
---------------

Each run below changes a few constants of a model and must find its
counterexample. ``make model`` checks that it does. The steps are rule
firings (cycles in the local queue model) from reset to the error. They can
differ from run to run, because the two threads search in a different order.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Error found
     - Steps
   * - ``ring_shared_queue``
     - one egress queue for straight and turning flits
     - deadlock
     - 12
   * - ``ring_no_bubble``
     - a turning flit goes with 1 credit
     - deadlock
     - 33
   * - ``ring_pcs_reorder``
     - a credit may overtake the rise of ``link_L_up``
     - credit from a neighbour seen as down
     - 10
   * - ``local_queue_writeback_always``
     - write-back at every phase end, refill writes ahead of it
     - queue head lost
     - 3
   * - ``local_queue_no_refill_bypass``
     - a refill writes only the pointer table
     - queue head lost
     - 2
   * - ``local_queue_no_carry_over``
     - the head is reloaded when a phase repeats its destination
     - queue head lost
     - 2
   * - ``local_queue_no_tail_bypass``
     - the fetch follows the link word of the tail slot
     - read of an unwritten link word
     - 3
   * - ``local_queue_no_next_refill_write``
     - a refill of the upcoming destination after its head read writes only
       the next fetch pointer (drop run)
     - queue head lost
     - 2
   * - ``local_queue_no_next_tail_bypass``
     - an enqueue behind a prefetched tail leaves the next fetch pointer
       invalid
     - next fetch pointer lost
     - 4

Testbench cases
---------------

Each counterexample becomes a directed case for the testbench. The
scoreboard checks every flit as in any other run.

Turn flit held at 1 credit (``ring_shared_queue``, design review D1). In the
counterexample each node's turn input fills the egress queue with two
turning flits. Each egress sends one with 2 credits and keeps 1, and that flit
lands in the next node's transit buffer as a straight flit. A third turning
flit refills the queue, so every egress holds 1 credit with a turning flit at
its head, and the straight flit behind it in the next node can never move. The
case holds a Y egress at 1 credit (the PCS model returns no more), keeps a
turning flit at the head of its turn landing buffer and sends straight flits
in on the opposite Y link. Straight flits must leave while the credit lasts,
and the turning flit must leave when the PCS model returns a second credit.

Turning flit on 1 credit (``ring_no_bubble``). In the counterexample every
transit buffer fills with straight flits and every straight landing buffer
holds one, with no credit left anywhere in the ring. The case has the PCS
model return credits one at a time to a Y egress with turning and local flits
waiting, and checks at the ``tx`` port that no turning or local flit leaves
while the egress holds fewer than 2 credits.

Credit ahead of ``link_L_up`` (``ring_pcs_reorder``). Node 0 is reset, both
neighbours see ``link_L_up`` fall, software sets ``CTRL.RUN``, and node 0
returns its first owed credit. That credit reaches the upstream node before
the rise of ``link_L_up`` does, and is dropped. The case resets the block
alone with the PCS model delivering ``link_L_peer_up`` and the first
``link_L_tx_credit`` pulse in the same cycle, and checks that the egress
reaches exactly 64 credits (``CREDITS``) and sends 64 flits without a further
credit.

Refill after a write-back that lost the port
(``local_queue_writeback_always``). With the phase table A, B, A, the phase
of A ends with A's queue empty and a host flit for A staged. In the next
cycle the refill writes A's head into the pointer table, and the write-back of
A's empty head, which waited for the port, overwrites it. The case ends a
phase of A in the cycle in which its last flit leaves, sends a host flit for A
in the first cycle of the next phase, and checks that the flit leaves in A's
next phase.

Refill of the current or upcoming destination
(``local_queue_no_refill_bypass``, design review D4). A host flit for the
current destination arrives while its queue is empty, and the refill writes
only the pointer table, so the flit is never fetched. The case starts a long
phase of A with A's queue empty and sends a flit for A in the middle of the
phase. A second case empties B, lets the head read for B's phase pass, then
sends a flit for B before B's phase starts. Each flit must leave in its own
phase.

Phase that repeats its destination (``local_queue_no_carry_over``, design
review D4). With every phase for A, a flit for A arrives after the head read
for the next phase found A empty, and the phase change replaces the live head
with the empty prefetched one. With flits queued from the start, the reloaded
head points at flits already sent, which leave twice. The case runs two
consecutive phases for A with flits queued before the first and more arriving
across the boundary.

Enqueue behind a fetched tail (``local_queue_no_tail_bypass``). A flit for
the current destination is enqueued into its empty queue and fetched into the
head register, and the fetch then follows the tail's link word, which no
enqueue has written. The case holds the egress at 1 credit during A's phase,
so that a single queued flit of A is fetched but not sent, sends more flits
for A, then returns credits. Every flit of A must leave once and in order.

Refill of the upcoming destination, then a drop
(``local_queue_no_next_refill_write``). With the phase table A, B, A, the
head read for B finds B empty, and a host flit for B is enqueued in the next
cycle. It writes only the next fetch pointer, and a rewrite of B's entry in
the same cycle drops that pointer. The repeated head read then finds no head
for B in the table. The case empties B, lets the head read for B's phase
pass, sends one flit for B and then rewrites B's entry with its own value
before B's phase starts. The flit must leave in B's phase.

Enqueue behind a prefetched tail (``local_queue_no_next_tail_bypass``). With
the phase table A, B, A and B empty at its head read, a single flit for B is
enqueued and prefetched into the second entry while A's phase runs, and a
second flit for B is enqueued behind it. Without the bypass the next fetch
pointer stays invalid, and after the change B's second flit is never
fetched. The case queues one flit for B after B's head read, lets the
prefetch take it, sends a second flit for B before B's phase starts, and
checks that both leave in B's phase in order.

Rules for the specification
---------------------------

The models rest on the following rules. Rules 1 to 4 belong to the link
protocol and rules 5 to 14 to the local queue.

1. The PCS carries a rise of ``link_L_up`` to the neighbour no later than any
   credit pulse sent after it. The egress counts a credit pulse that arrives
   in the cycle in which it first sees ``link_L_peer_up`` high.
2. The PCS carries ``link_L_up`` to the neighbour in fewer than 48 cycles, so
   that every reset of either end is seen at the other end.
3. When ``link_L_peer_up`` falls, the ingress sets the credits it owes to the
   number of free slots. Credits it had returned that were still in flight
   are discarded by the PCS.
4. Flits that the block sends on a link after the neighbour went down and
   before it sees ``link_L_peer_up`` fall are discarded by the PCS and lost.
   The testbench counts them as lost with the neighbour's reset.
5. The pointer table serves, in order of priority, the write-back of the
   phase that ended, the head read for the upcoming phase and refill writes. A
   refill that finds the table busy stalls its enqueue for that cycle, and the
   staging FIFO keeps the flit. The data and link port serves a head fetch
   that has room and the prefetch of the next head ahead of an enqueue.
6. A destination's count includes its flits in the head register. A slot is
   freed when its flit is sent, not when it is fetched.
7. The head register holds copies of the first flits of the current
   destination, and its second entry can hold the first flit of the upcoming
   destination instead. When the phase's destination changes, that flit
   becomes the first entry and the rest of the register is cleared. The head
   written back is the slot of the current destination's first flit not yet
   sent.
8. When the head fetch reads the slot that equals the current destination's
   tail, the read pointer becomes invalid. The next enqueue to the current
   destination writes the read pointer.
9. An enqueue to an empty current destination writes the read pointer and not
   the pointer table. An enqueue to an empty upcoming destination after its
   head read writes the next fetch pointer and the table. Every other refill
   writes the table. A refill that coincides with the return of the head read
   wins over the returned value.
10. The write-back is made in the first cycle of the next phase, with the head
    after the last cycle's enqueue and dequeue, and only if the queue then
    holds a flit.
11. When the upcoming phase has the current destination, the head read is
    skipped, no next head is prefetched, and the read pointer and the head
    register carry over.
12. Free slots are kept as a bitmap in flops, so that an enqueue and a head
    fetch each take exactly one access of the data and link port.
13. The second entry passes to the upcoming destination only while it is
    empty, the current destination wants no further fetch and the upcoming
    queue holds a flit. Fetches of the current destination then use the first
    entry alone. A dropped prefetch clears the next head and its fetch
    pointer, and the head read is repeated from the table.
14. The prefetch reads the head slot of the upcoming destination, keeps the
    flit in the second entry and makes its link word the next fetch pointer.
    When it reads the upcoming tail, the next fetch pointer becomes invalid,
    and the next enqueue to that destination writes it.

Held-flit bound
---------------

The local queue selects the fetch budget left after a carry-over from a table
of three entries, one for each count of flits held at the change (none, a head,
a head and a second head or a read in flight). The count is two bits wide, and
the RTL leaves the fourth index undefined. A SymbiYosys proof by k-induction
(``make prove-local-queue-held``, model/formal/) shows on the local queue RTL,
with every input free, that after reset the second head is never valid
without the head, that the head, the second head and a read in flight are
never held at once, and so that the fourth index is never formed at a
carry-over. The clock gates pass the clock in the proof, because they drive
only the flit registers, which no control state reads, and the memories'
read data is left free. The proof closes at depth 20 in a few seconds.
``make prove-local-queue-held-catches`` runs it on a copy whose read room
ignores a read in flight (tests/cases/bad_local_queue_held.patch), and the
bound then fails after 4 cycles. Both run in CI.

The equivalence of the partition's netlist to its RTL rests on this bound,
since it reads an undefined value of the RTL as one that may be chosen
(tools/README.rst).

Not modelled
------------

The ring model leaves out local flits at the Y egress, which enter the ring
under the same 2-credit rule with priority over transit, the other direction
of the ring and the X rings, rings larger than 3 nodes and paths longer than
2 hops. A flit that an egress sends lands in the next node's buffer at once.
The spine lanes, their credits and the turn merge are reduced to the room in
the landing buffers, and ejection always drains, so host back pressure is not
covered. The ``tx`` skid buffer, ``CTRL.RUN`` cleared on a running node, a
reset of both ends of a link and repeated resets are not modelled. The reset
run covers only 2 flits per source.

The local queue model leaves out the sizes of the design (64 destinations,
256 slots, 64 phases, a staging FIFO of 4), the phase budget and enable bit,
writes to the phase table while running other than as a dropped prefetch, the
spine's credit loop into the staging FIFO, resets and the flit payload. A
prefetch completes within its cycle, so a next head that is still returning at
the change of destination is not modelled. Admission's choice between local
and transit flits is free in every cycle, so credit counts and transit traffic
are not modelled. Every run is bounded at 6 host flits (5 in the drop run),
so the liveness check shows that the queues can drain, not that they keep up
with a host stream.
