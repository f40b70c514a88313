Integration notes
=================

The shuffle scheduler is delivered as one hard block, ``shuffle_top``, which
contains the four link partitions and the spine. It is placed between the
NIC's DMA, which reaches it across the die over two 512-bit AXI4-Stream
ports, and the four torus link PCS blocks, which sit against its west and east
edges. Software configures it over APB. The ports and registers are given in
:doc:`interface` and the design in :doc:`spec`.

Hand-off views
--------------

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the whole block with the four partitions merged in
   * - LEF
     - the block's abstract, with signal pins on M4 to M7, power on M8 and
       M9, and obstructions on M1 to M7
   * - Liberty
     - one timing model for each sign-off corner (SS at 0.63 V and 100 C,
       and FF)
   * - netlist
     - Verilog of ``shuffle_top`` with the four ``link_partition``
       instances, and the netlist of the partition
   * - SPEF
     - parasitics of the top and of the partition, one file for each RC
       corner (maximum with SS, minimum with FF)
   * - SDC
     - one file for each mode, ``func`` and ``shift``

The SRAMs are the kit's abstract macros. Timing and power figures that involve
them rest on abstract models and are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - In ``func``
     - In ``shift``
   * - ``clk``
     - 850 MHz
     - 100 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - low to reset the core
     - held high
   * - ``presetn``
     - low to reset the APB side
     - held high
   * - ``scan_en``, ``test_mode``
     - tied low
     - high

Both clocks must run while their reset is low, because all logic except the
reset synchronizers is reset synchronously. Each reset may be asserted at any
time and in any phase of its clock, and must stay low for at least the
minimum length given in :doc:`interface`. The two resets may be applied alone,
together, or in either order. The first access to a core register should start
more than 3 ``pclk`` cycles after ``rst_n`` rises, since an earlier one may be
refused.

Pins and orientation
--------------------

The estimated die is 388 x 258 um. The final outline is the one in the LEF.
The block is placed R0 or MY. MY exchanges the west and east link sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
     - Layers
   * - ``link_xm_*``
     - west
     - north half, middle two thirds of the partition behind it
     - M4, M6
   * - ``link_ym_*``
     - west
     - south half, middle two thirds of the partition behind it
     - M4, M6
   * - ``link_xp_*``
     - east
     - north half, middle two thirds of the partition behind it
     - M4, M6
   * - ``link_yp_*``
     - east
     - south half, middle two thirds of the partition behind it
     - M4, M6
   * - ``host_in_*``, ``host_out_*``
     - north
     - the 64 um span of the spine, centred on the die
     - M5, M7
   * - ``apb_*``, clocks, resets, ``scan_*``, ``test_mode``
     - south
     - the 64 um span of the spine
     - M5, M7

The port budgets assume a PCS adjacent to each link edge and a DMA across the
die. They are listed in :doc:`spec` (Timing budgets). The host pins fill about
half of the M5 and M7 tracks along the spine, so the chip's wiring should
reach them straight from the north.

Power
-----

VDD and VSS are connected on M8 and M9, which the block uses for power only.
The block's grid is analysed from pad-sized sites on M9 at a pitch of 35 um or
less, an array of 12 x 8 sites for each net on the estimated die. The chip's
bumps must land on these sites. The block's static drop of 3% per rail is
measured from these sites, so the drop in the package and bumps is outside it
and must be budgeted by the chip.

Process and thermal monitor
---------------------------

The die's process and thermal monitor sits in a keep-out inside the spine.
The keep-out is 24 x 40 um (wide by tall), its top edge is 15 um below the
die's north edge, and its centre is 8 um off the spine's centre line. The
block places no cells and routes no signals on M1 to M7 inside it. Only the
power grid crosses it. The monitor's signal connections are not provided
by the block and must be agreed with the chip team.

PCS connection
--------------

Each link has a flit interface in each direction, a credit return in each
direction, ``link_L_up`` and ``link_L_peer_up``. The PCS must do the
following.

- Carry each change of ``link_L_up`` to the neighbour's ``link_L_peer_up``,
  and the neighbour's ``link_L_up`` to this block's ``link_L_peer_up``.
- Keep credits in order with ``link_L_up``. A credit that the neighbour
  returns after its ``link_L_up`` rises must not arrive here before
  ``link_L_peer_up`` rises, because the egress count is held at 0 until then
  and the credit would be lost.
- Discard flits and credits in flight on the wire when either end goes down.
- Send a flit toward this block only with a credit in hand. ``rx_ready`` then
  stays high while the link is up.
- Accept ``tx_flit`` when it raises ``tx_ready``. ``tx_ready`` may fall in any
  cycle, and the block holds the flit.

Each link has 64 credits, one per slot of the receiving block's transit
buffer, so a link runs at full rate only if the credit loop takes at most 64
cycles. The two blocks take about 7 cycles of the loop when the receiving
buffer is not contended (the ``tx`` register, the receiver's ``rx``, decode
and queue head registers, its credit register, and this block's credit
register and counter). The PCS pair and the wire may therefore add up to
about 57 cycles in both directions together.

Software bring-up
-----------------

1. Release ``presetn`` and ``rst_n`` with both clocks running.
2. Read ``ID`` to check the block.
3. Write ``NODE`` with the node's coordinates and the torus size.
4. Write ``PHASE_LEN`` and ``PHASE_COUNT`` if the reset values do not fit.
5. Write the phase table of each link (``PHASE_ENTRY``), one entry per phase.
6. Set ``CTRL.RUN``. ``STATUS`` then shows each link up, and its peer up once
   the neighbour has set its ``RUN``. ``CREDITS`` shows each egress
   count rising to 64.
7. Start the DMA.

Entries of the current and the next phase may be rewritten while running, and
take effect in this round or the next. A node is taken down by a core reset.
Clearing ``CTRL.RUN`` while a neighbour stays up leaves the credit state of the
link wrong (:doc:`design_review`, R2), so it is not used until that fault is
fixed. After the fix, ``RUN`` must stay clear for longer than the PCS takes to
carry ``link_L_up`` to the neighbour and back.

What the block expects of the DMA
---------------------------------

The DMA writes host flits as described in :doc:`interface` (Host streams).
The block also relies on the following.

- Each flit's destination lies inside the torus that ``NODE`` describes. A
  host flit addressed outside it is dropped and counted in
  ``OUTSIDE_DROPS``, which software should read as an error count.
- The flits of a message are written in order, with ``msg_end`` set on the
  last. The block keeps their order per destination.
- Messages for different links are interleaved. One partition takes at most
  4 host flits per 5 cycles through its local lane, so a stream that feeds one
  link at a time runs at 0.8 flits per cycle at most (0.64 was measured in the
  bench run host, once the local store is full and enqueues and dequeues share
  its port), below the 0.984 that a
  node injects in an all-to-all at full link rate.
- No more than 257 flits wait for one link. A partition's local queue holds
  253 flits in its store and 4 in staging, and when it is full, the stream
  stops for all links at the next beat that carries a flit for that
  partition.
- ``host_out`` is taken at full rate. A node ejects 0.984 flits per cycle in
  an all-to-all, one or two per beat. While ``host_out_tready`` is low,
  ejected flits fill the transit buffers, which then stop the links into this
  node and hold up traffic in the torus.
