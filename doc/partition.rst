Link partition
==============

``link_partition`` serves one torus link. It is hardened once and placed four
times (``u_link_xp``, ``u_link_xm``, ``u_link_yp``, ``u_link_ym``). Its
identity comes from the strap ``link_id`` (0 xp, 1 xm, 2 yp, 3 ym), and its
parameter ``DESTINATIONS`` sets the number of local queues.

Every port is registered right at the pin, in both directions, so that the
budgets are the same for all four copies in both orientations. The one
exception is ``tx_ready``, which reaches the transmit skid buffer through
about three gates, because a flop driving ``tx_valid`` can send one flit a
cycle only if the same cycle's ready moves the buffer on.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the spine, active low, sampled as a
       synchronous reset
   * - ``link_id``
     - in
     - 2
     - which link this copy serves, tied at the top
   * - ``rx_flit``, ``rx_valid``, ``rx_ready``, ``rx_credit``
     - in, in, out, out
     - 256, 1, 1, 1
     - link receive side, as ``link_L_rx_*``
   * - ``tx_flit``, ``tx_valid``, ``tx_ready``, ``tx_credit``
     - out, out, in, in
     - 256, 1, 1, 1
     - link transmit side, as ``link_L_tx_*``
   * - ``up``, ``peer_up``
     - out, in
     - 1, 1
     - as ``link_L_up`` and ``link_L_peer_up``
   * - ``spine_out_flit``
     - out
     - 256
     - flit leaving the ingress side for another link or the host
   * - ``spine_out_lane``
     - out
     - 2
     - 0 straight, 1 turn toward +Y, 2 turn toward -Y, 3 eject
   * - ``spine_out_valid``
     - out
     - 1
     - ``spine_out_flit`` holds a flit
   * - ``spine_out_credit``
     - in
     - 4
     - one credit returned for lane ``i`` on bit ``i``
   * - ``spine_straight_flit``, ``spine_straight_valid``
     - in
     - 256, 1
     - straight transit flit for this link's egress
   * - ``spine_straight_credit``
     - out
     - 1
     - one straight landing slot freed
   * - ``spine_turn_flit``, ``spine_turn_valid``
     - in
     - 256, 1
     - turning transit flit for this link's egress (Y links only)
   * - ``spine_turn_credit``
     - out
     - 1
     - one turn landing slot freed
   * - ``spine_local_flit``, ``spine_local_valid``
     - in
     - 256, 1
     - host flit for this link
   * - ``spine_local_credit``
     - out
     - 1
     - one staging slot freed
   * - ``spine_phase_index``, ``spine_phase_start``
     - in
     - 6, 1
     - phase from the sequencer; ``phase_start`` is high in the first cycle
       of each phase
   * - ``spine_phase_last``
     - in
     - 1
     - high from the cycle after the ``phase_start`` of a round's last phase
       up to and including the next ``phase_start`` (always with a round of
       one phase)
   * - ``spine_phase_closing``
     - in
     - 1
     - high in the last 8 cycles of each phase
   * - ``spine_node_x``, ``spine_node_y``, ``spine_size_x``, ``spine_size_y``
     - in
     - 4 each
     - fields of ``NODE``
   * - ``spine_run``
     - in
     - 1
     - ``CTRL.RUN``
   * - ``spine_cfg_valid``
     - in
     - 1
     - configuration request, one cycle
   * - ``spine_cfg_write``
     - in
     - 1
     - write when high, read when low
   * - ``spine_cfg_addr``
     - in
     - 7
     - 0 to 63 phase table entry; 64 ``TX_FLITS``, 65 ``RX_FLITS``,
       66 ``ROUTE_ERRORS``, 67 ``CREDITS``
   * - ``spine_cfg_wdata``
     - in
     - 32
     - write data
   * - ``spine_cfg_done``
     - out
     - 1
     - request completed, one cycle
   * - ``spine_cfg_rdata``
     - out
     - 32
     - read data, valid with ``spine_cfg_done``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains; ``scan_out`` is tied low in the RTL and driven by the
       chains that are inserted after synthesis

The spine issues one configuration request at a time and waits for its
``spine_cfg_done``, which follows within 16 cycles. Addresses 68 to 127 read
0 and ignore writes.

Lanes and credits inside the block
----------------------------------

Every lane between partitions is credited, and the credits cover every flit
slot between the sender and the receiver, the spine's included. A credit
counter resets to the receiver's capacity, because both ends are reset
together by the core reset.

.. list-table::
   :header-rows: 1

   * - Lane
     - Sender
     - Receiver
     - Credits
   * - straight
     - ingress of the opposite link
     - straight landing buffer of the egress link
     - 8
   * - turn toward +Y, toward -Y
     - ingress of an X link
     - the spine's turn buffer for that pair
     - 4
   * - turn merge
     - the spine's two turn buffers of a Y link
     - turn landing buffer of the Y link
     - 8, held by the spine
   * - eject
     - ingress of any link
     - the spine's collection buffer for that link
     - 6
   * - local
     - the spine's steering
     - the staging buffer of the link
     - 4

The straight and eject lanes pass through one spine register, which never
stalls because the landing slot is reserved by the credit. A credit pulse
also passes through one spine register on its way back. The turn lanes end
in a spine buffer of 4 flits for each pair of X link and Y link, and a
round-robin merge moves one flit a cycle from the two buffers of a Y link into
its turn landing buffer while the spine holds a landing credit for it. The
turn lanes of a Y link's ingress are never used, because dimension order
never turns from Y into X.
