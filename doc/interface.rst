Interface
=========

This is what the shuffle scheduler shows at its ports and registers. A
testbench written from this document alone must be able to check every flit
and every register access. Times are in cycles of ``clk`` (850 MHz) unless a
clock is named.

Top ports
---------

``L`` stands for each link: ``xp``, ``xm``, ``yp`` and ``ym`` (the links to
the +X, -X, +Y and -Y neighbours).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``link_L_rx_flit``
     - in
     - 256
     - clk
     - flit from the neighbour
   * - ``link_L_rx_valid``
     - in
     - 1
     - clk
     - ``rx_flit`` holds a flit
   * - ``link_L_rx_ready``
     - out
     - 1
     - clk
     - the block takes a flit in this cycle
   * - ``link_L_rx_credit``
     - out
     - 1
     - clk
     - one credit returned to the neighbour
   * - ``link_L_tx_flit``
     - out
     - 256
     - clk
     - flit to the neighbour
   * - ``link_L_tx_valid``
     - out
     - 1
     - clk
     - ``tx_flit`` holds a flit
   * - ``link_L_tx_ready``
     - in
     - 1
     - clk
     - the PCS takes a flit in this cycle
   * - ``link_L_tx_credit``
     - in
     - 1
     - clk
     - one credit returned by the neighbour
   * - ``link_L_up``
     - out
     - 1
     - clk
     - this end of the link holds valid credit state
   * - ``link_L_peer_up``
     - in
     - 1
     - clk
     - the neighbour's ``link_L_up``, carried by the PCS
   * - ``host_in_tdata``
     - in
     - 512
     - clk
     - two flits, the first in bits 255:0
   * - ``host_in_tkeep``
     - in
     - 64
     - clk
     - byte enables; only bit 32 is read
   * - ``host_in_tlast``
     - in
     - 1
     - clk
     - not used
   * - ``host_in_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream valid
   * - ``host_in_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready
   * - ``host_out_tdata``
     - out
     - 512
     - clk
     - one or two ejected flits, the first in bits 255:0
   * - ``host_out_tkeep``
     - out
     - 64
     - clk
     - bits 31:0 set, bits 63:32 set when a second flit is present
   * - ``host_out_tlast``
     - out
     - 1
     - clk
     - set on every beat
   * - ``host_out_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid
   * - ``host_out_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access failed and had no effect
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - holds both synchronized resets released; 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

Flits
-----

A flit is 256 bits. The block reads only its header and never changes a flit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``dest_x``
     - destination X coordinate
   * - 7:4
     - ``dest_y``
     - destination Y coordinate
   * - 11:8
     - ``src_x``
     - source X coordinate, carried unchanged
   * - 15:12
     - ``src_y``
     - source Y coordinate, carried unchanged
   * - 16
     - ``msg_end``
     - last flit of a message, carried unchanged
   * - 255:17
     - payload
     - carried unchanged

Routing
-------

The node's coordinates (``node_x``, ``node_y``) and the torus size
(``size_x``, ``size_y``, nodes per ring) come from the ``NODE`` register.
Routes follow dimension order: X is corrected first, then Y, then the flit is
ejected to the host.

In a ring of ``n`` nodes the distance from ``a`` to ``b`` in the positive
direction is ``d = (b - a) mod n``. The flit goes positive when
``0 < d < n/2``, negative when ``d > n/2``, and where ``d`` is exactly
``n/2`` (``n`` even) it goes positive when ``dest_x + dest_y`` is even and
negative when it is odd. Ties in the X ring then split evenly between the two
X links of every node, whatever its coordinates. Because the remaining
distance shrinks at each hop, every node on the way makes the same choice.

A host flit whose destination is the node itself is dropped and counted in
``SELF_DROPS``. A host flit addressed outside the torus (``dest_x >= size_x``
or ``dest_y >= size_y``) is dropped and counted in ``OUTSIDE_DROPS``, and this
check comes before the one for the node itself. A dropped flit takes no queue
slot and no staging credit, and the other flit of its beat is steered as
usual. A flit from a link is handled as follows, where ``dx`` and
``dy`` are its destination and ``L`` the link it arrived on.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - ``dx = node_x`` and ``dy = node_y``
     - ejected to the host
   * - ``dx != node_x``, ``L`` is an X link
     - sent on the opposite X link (straight transit)
   * - ``dx = node_x``, ``dy != node_y``, ``L`` is an X link
     - sent on the Y link that the ring rule gives (turn)
   * - ``dx = node_x``, ``dy != node_y``, ``L`` is a Y link
     - sent on the opposite Y link (straight transit)
   * - ``dx != node_x``, ``L`` is a Y link
     - ejected to the host and counted in the link's ``ROUTE_ERRORS``
   * - ``dx >= size_x`` or ``dy >= size_y``
     - ejected to the host and counted in the link's ``ROUTE_ERRORS``

The last two rows are protocol errors of the sender. The last row is checked
before the others. The flit is ejected so that nothing is lost silently.

A destination's queue index is ``dest_y * C + dest_x``. For a partition
parameter ``DESTINATIONS`` of D, C is 2 to the power of ceil(W / 2), where W
is ceil(log2 D). A destination has a queue when ``dest_x < C`` and the index
is below D. ``NODE`` accepts rings of at most min(8, C) nodes in X and
min(8, floor(D / C)) in Y, so every destination of the torus has a queue of
its own. The block is built with 64.

.. list-table::
   :header-rows: 1

   * - ``DESTINATIONS``
     - C
     - Largest torus
   * - 32
     - 8
     - 8 x 4
   * - 48
     - 8
     - 8 x 6
   * - 64
     - 8
     - 8 x 8
   * - 100
     - 16
     - 8 x 6
   * - 128
     - 16
     - 8 x 8

Ordering
--------

- Flits to one destination leave the node in the order in which they arrived
  from the host. Where ``NODE`` is written while host flits are inside, a
  destination may route to another link than its older flits, and the order
  between them is free.
- Transit flits from one ingress link to one output (an egress link or the
  host) keep their arrival order.
- Between different ingress links, and between host flits and transit flits,
  the order at an output is free.
- Ejected flits from different links may be interleaved in any order on
  ``host_out``. Flits ejected from one link keep their arrival order.

Link protocol
-------------

Each link has a credit loop in each direction. One credit is one slot of the
receiver's 64-slot transit buffer. A transfer takes place in a cycle in which
both ``valid`` and ``ready`` are high. The sender may start a transfer only
while it holds a credit, and spends one credit per flit. The receiver returns
one credit per cycle at most, as a one-cycle pulse on ``rx_credit``, once the
slot is free again.

``link_L_up`` is high while the core is out of reset and ``CTRL.RUN`` is
set. While it is low the block returns no credits, holds ``rx_ready`` low
and sends nothing on ``tx``. ``tx_valid`` and ``rx_credit`` are low within 2
cycles after ``link_L_up`` or ``link_L_peer_up`` falls.

``link_L_peer_up`` tells the block whether the neighbour's credit state is
valid. While either ``link_L_up`` or ``link_L_peer_up`` is low, the egress
credit count is held at 0, ``tx_valid`` is low, and the ingress owes the
neighbour one credit for each free slot of its buffer. Flits waiting in the
transmit buffer keep their place and are sent once the link is up again, each
paid with a new credit. When both ``link_L_up`` and ``link_L_peer_up`` are
high, the owed credits are returned, one per cycle, and later ones as slots
drain. After a reset of either end, each egress therefore starts from 0
credits and receives exactly 64. Flits already held in the ingress buffer when
the neighbour goes down are still forwarded. The PCS carries ``link_L_up`` to
the neighbour's ``link_L_peer_up`` and discards flits and credits in flight on
the wire when either end goes down.

The PCS must meet three rules for the credit state to survive a reset. It
carries a rise of ``link_L_up`` to the neighbour no later than any credit pulse
sent after it, and the egress counts a credit pulse that arrives in the cycle in
which it first sees ``link_L_peer_up`` high. It carries ``link_L_up`` to the
neighbour in fewer than 48 cycles, so that every reset of either end is seen at
the other end. It discards credits in flight when either end goes down, and
flits that the block sends after the neighbour went down and before
``link_L_peer_up`` falls are lost.

``tx_valid`` is asserted only with a credit in hand, and ``tx_flit`` and
``tx_valid`` hold until ``tx_ready`` while the link stays up. The transmit
side has a two-entry skid buffer, so ``tx_ready`` may fall in any cycle
without loss.

``rx_ready`` is high while the link is up and the ingress register can take
a flit. A neighbour that keeps to its credits never sees it low.

Host streams
------------

``host_in`` carries one or two flits a beat. Bits 255:0 always hold a flit.
Bits 511:256 hold a second flit when ``host_in_tkeep[32]`` is set. The other
``tkeep`` bits and ``tlast`` are not read, since the flit headers give
destinations and message ends. ``host_in_tready`` is low while the core is in
reset or ``CTRL.RUN`` is clear. After ``CTRL.RUN`` is written it rises or
falls one cycle before ``link_L_up``.

The first flit of a beat is handed on before the second where both go to the
same link. Each link takes one host flit a cycle into a staging buffer of
four flits, so one busy link does not stall a beat for another.

``host_out`` carries the ejected flits, one or two a beat, the first in bits
255:0. ``tkeep`` is ``0x0000_0000_FFFF_FFFF`` for one flit and all ones for
two. ``tlast`` is set on every beat, because a beat is a complete unit and the
flit headers delimit messages. ``tdata``, ``tkeep`` and ``tlast`` hold while
``tvalid`` is high and ``tready`` is low.

Phases
------

The phase sequencer steps a phase index from 0 to ``PHASE_COUNT - 1`` and
back to 0, spending ``PHASE_LEN`` cycles in each phase. All four links see
the same index and the same phase start in the same cycle. While
``CTRL.RUN`` is clear the index stays at 0 and no phase starts. The first
phase starts in the cycle after ``CTRL.RUN`` is set.

Each link has its own phase table of 64 entries. The entry of the current
phase names the destination whose local flits the link may send in this
phase, and how many. In each cycle a link sends at most one flit, chosen as
follows.

1. A local flit of the current phase's destination, if the entry is enabled,
   the queue holds a flit, the phase's budget is not spent, and the link holds
   at least 2 credits.
2. Otherwise a straight transit flit, if one waits and the link holds a
   credit.
3. Otherwise a turning transit flit, if one waits and the link holds at least
   2 credits.

Where both transit kinds are eligible in the second and third steps, they
alternate. A local flit needs 2 credits and a straight one 1, so that a ring
can never fill completely (the bubble rule). A local flit that is not yet
fetched from the queue's memory when its slot comes lets transit take the
slot.

An entry is read in the phase before its own. A write to the entry of the
next phase may therefore take effect in this round or only in the next one.
The current phase keeps the entry that it read, so a write to it takes effect
in the next round. A write that reaches the phase table in the last 5 cycles
before the start of its phase, or a ``PHASE_COUNT`` write that reaches the
core in the last 6 cycles of a phase and changes the phase that follows,
makes that phase start late. Its local flits then begin 3 to 8 cycles after
its start, and not at all where its lookup completes in its last 8 cycles,
which is always the case in phases of 8 or 9 cycles. Its slots go to transit,
its flits wait for their destination's next phase, and the phases after it
are not affected. :doc:`spec` (Local queue) gives the exact cycles.

Registers
---------

Registers are 32 bits wide and word aligned. Unlisted addresses read 0 and
ignore writes, without an error. Bits outside a register's fields are ignored
on write and read as 0, and a refusal rule tests the field alone (0x10009
written to ``PHASE_LEN`` gives 9). A write to a read-only register is ignored
without an error. Every register except ``ID`` lives in the
core clock domain. An access to one of them while the core is in reset, as
seen from the APB side, completes with ``pslverr`` and has no effect. A
write that the table marks as refused also completes with ``pslverr`` and has
no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4154_5301
     - block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``
   * - 0x008
     - ``NODE``
     - RW
     - 0
     - 3:0 ``node_x``, 7:4 ``node_y``, 11:8 ``size_x``, 15:12 ``size_y``;
       a write while ``RUN`` is set, or with ``size_x`` or ``size_y`` outside
       1 to 8, is refused (the limits of other queue counts are under Routing)
   * - 0x00C
     - ``PHASE_LEN``
     - RW
     - 64
     - 15:0 cycles per phase; a write below 8 is refused
   * - 0x010
     - ``PHASE_COUNT``
     - RW
     - 64
     - 6:0 phases per round, 1 to 64; other values are refused
   * - 0x014
     - ``STATUS``
     - RO
     -
     - 3:0 ``link_L_up``, 7:4 ``link_L_peer_up``, in the order xp, xm, yp, ym
   * - 0x018
     - ``PHASE_NOW``
     - RO
     - 0
     - 5:0 current phase index
   * - 0x01C
     - ``SELF_DROPS``
     - RO
     - 0
     - 15:0 host flits addressed to this node, saturating
   * - 0x020
     - ``OUTSIDE_DROPS``
     - RO
     - 0
     - 15:0 host flits addressed outside the torus, saturating
   * - 0x100 + 0x40·k
     - ``TX_FLITS``
     - RO
     - 0
     - 31:0 flits sent on link k, wrapping
   * - 0x104 + 0x40·k
     - ``RX_FLITS``
     - RO
     - 0
     - 31:0 flits received on link k, wrapping
   * - 0x108 + 0x40·k
     - ``ROUTE_ERRORS``
     - RO
     - 0
     - 15:0 misrouted flits received on link k, saturating
   * - 0x10C + 0x40·k
     - ``CREDITS``
     - RO
     - 0x0000_4000
     - 7:0 egress credits held, 15:8 credits owed to the neighbour
   * - 0x400 + 0x100·k + 4·p
     - ``PHASE_ENTRY``
     - RW
     - 0
     - entry p of link k: 3:0 ``dest_x``, 7:4 ``dest_y``, 8 ``enable``,
       20:9 ``budget`` (local flits per phase, 0 for no limit); an entry whose
       destination lies outside the torus sends no local flit, except flits
       queued for that destination before ``NODE`` was last written

Link k is 0 for xp, 1 for xm, 2 for yp and 3 for ym. ``NODE``,
``PHASE_LEN`` and ``PHASE_COUNT`` are meant to be written while ``RUN`` is
clear. A change of ``PHASE_LEN`` or ``PHASE_COUNT`` while running takes effect
at the next phase start, and where the new count does not exceed the index
that would come next, phase 0 follows (see Phases for its effect on local
flits). Writing ``CTRL`` with ``RUN`` clear
stops the sequencer and holds every link down, but keeps the flits already
inside, and ``host_out`` goes on delivering the ejected flits.
Counter values are sampled in one cycle of the access. The drops of a host
beat are counted when steering takes the beat from the host ingress, at the
earliest 2 cycles after its handshake. While steering holds a flit for a full
partition, the up to two beats that wait in the host ingress are not yet
counted, so the lag has no bound while that partition stays full.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Traffic lost
   * - ``rst_n``
     - 48 ``clk`` cycles (56 ns)
     - every core register, ``CTRL.RUN`` included
     - every flit inside the block, host beats accepted but not yet sent on
       a link, ejected flits not yet taken from ``host_out``, and credits in
       flight
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - the APB side of the bridge
     - the response of an APB access in progress
   * - both
     - the longer of the two
     - everything
     - everything above

Each reset passes a two-stage synchronizer with asynchronous assertion and then
two further register stages in its own clock domain, so that the logic sees
both assertion and release on clock edges. The core reset is registered once
more in each link partition. The spine enters reset on the third ``clk`` edge
after ``rst_n`` falls and the partitions on the fourth, and the core leaves
reset 5 ``clk`` cycles after ``rst_n`` rises. The APB side enters reset on the
third ``pclk`` edge after ``presetn`` falls. ``host_in_tready`` and
``apb_pready`` are masked by the synchronizer's first part and fall as soon as
their reset is asserted.

A core reset alone leaves the APB side running. The APB side samples
``rst_n`` through a two-stage synchronizer of its own. An access to a core
register that is in progress or starts while that synchronizer shows the
core in reset completes with ``pslverr`` and has no effect, also where the
core carried it out just before the reset, which then clears it. The synchronizer
shows the reset 1 to 3 ``pclk`` cycles after ``rst_n`` falls and shows it
ended 1 to 3 ``pclk`` cycles after ``rst_n`` rises, so an access that starts
within 3 ``pclk`` cycles of the rise may complete either way, and a later one
completes normally. The minimum length of ``rst_n`` makes sure that the APB
side has seen the reset and withdrawn any request before the core leaves
reset, so a write reported as failed has never taken effect. After a core
reset the links stay down until software writes ``NODE`` and sets
``CTRL.RUN``.

An APB reset alone leaves the core running, and its traffic is not disturbed.
A write in progress when ``presetn`` falls either takes effect completely or
not at all. ``apb_pready`` stays low while ``presetn`` is low, and the first
access after it rises completes normally.

No port accepts a transfer while the logic behind it is in reset:
``host_in_tready``, every ``link_L_rx_ready`` and ``apb_pready`` stay low.
