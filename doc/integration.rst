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

Each level is handed off from its final stage as one folder,
``build/handoff/LEVEL/``, which ``make handoff-LEVEL`` rebuilds. The target
first brings the level's flow up to date, so from an empty build folder
``make handoff-shuffle_top`` builds both levels to GDS and writes both
folders, because the top is handed off with the partition that it
instantiates. Every file is named after the level's module:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Taken from
   * - ``CELL.gds``
     - the layout, with each SRAM as an empty cell
     - ``final.gds``
   * - ``CELL.lef``
     - the abstract
     - ``views/``, written from the final database
   * - ``CELL.v``
     - the netlist without fill cells
     - ``views/``
   * - ``CELL_ss.lib``, ``CELL_tt.lib``, ``CELL_ff.lib``
     - the timing model at each corner, in the ``func`` mode
     - ``views/``
   * - ``CELL_ss.spef``, ``CELL_tt.spef``, ``CELL_ff.spef``
     - the parasitics of the final database
     - ``views/``
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - the constraints of each mode
     - ``constraints/CELL/``

``contents.txt`` in the folder lists every file with its view, corner or
mode, size and sha256. ``scripts/handoff_list.py`` writes it and refuses,
writing no list, when a file is missing or empty, when a view names another
cell, when the GDS has another top cell or an extent other than the
abstract's outline, or when the folder holds anything else. ``make
handoff-list-catches`` runs it on ``tests/cases/handoff_missing/``, which
lacks a SPEF and holds a GDS wider than its abstract and a timing model of
another cell, and expects exactly those three failures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Used for
   * - ``ss``
     - SS, 0.63 V, 100 C
     - setup and hold
   * - ``tt``
     - TT, 0.70 V, 25 C
     - power and static drop
   * - ``ff``
     - FF, 0.77 V, 0 C
     - hold

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
     - Obstructions
   * - ``link_partition``
     - 167.076 x 124.2
     - 1,153 on M4, 515 on M6
     - M6
     - M1 to M6
   * - ``shuffle_top``
     - 408.996 x 268.65
     - 2,068 on M4, 741 on M5, 12 on M6, 544 on M7
     - M9
     - M1 to M9

The top's netlist instantiates ``link_partition`` four times, and that module
is in the partition's netlist. The top's GDS has the partition's layout merged
into the four instances, while its SPEF holds only the top's own nets. Its
timing models take the paths through the partitions from the partition's
models. Flat timing of both levels reads the two netlists, the top's SPEF and
the partition's SPEF on each instance (``make flat-timing-shuffle_top``).

Each corner's timing model and SPEF are written in a session that holds that
corner's libraries alone. With several corners loaded, every model took the
slow corner's clock-to-output, which hides hold misses at the level above.
The models are written from the ``func`` SDC without its
``set_driving_cell``, because the model would otherwise count the driver of
the clock port into every arc (about 25 ps). The chip's own drivers and loads
are applied when the block is timed. ``scan_en`` carries no arc, since case
analysis holds it in ``func``. Shift paths across the partition boundary are
timed flat and by the top's sign-off.

The route stage extracts its database once (``route.spef``, which the
flow's timing and flat timing read), and each view session extracts the final
database again and writes one file per corner. These per-corner files are
handed off. The kit has one set of extraction rules, so the three files hold
the same parasitics and differ only in the last digits of some values.
Sign-off extracts the final layout again with the same rules and its own via
resistances, and reads one file at every corner. On the same layouts its
nets total 72.4 pF in the partition and 139.8 pF at the top, about 7% less
than the handed-off files (78.0 and 150.7 pF).

The SDC of each mode is the committed one, with the drivers and loads that
sign-off takes. It sources the sign-off installation's ``sdc.tcl``, which
sets the port delays from the mean clock arrival at the registers. A tool
without that file must set the port delays itself, counted from the same
arrival on the routed layout.

The SRAMs are the kit's abstract macros, with Liberty at one typical corner
and no layout. Timing and power figures that involve them rest on abstract
models and are estimates.

The late change builds ``link_partition_eco`` and ``shuffle_top_eco`` in
``build/link_partition_eco`` and ``build/shuffle_top_eco``. ``make
handoff-link_partition_eco`` and ``make handoff-shuffle_top_eco`` hand them
off as above, under the same module names. The ECO's own rules must have
written ``final.odb``, ``final.def`` and ``final.gds`` there. The views are
then written with the block's settings and constraints, and the top's views
read the ECO partition's timing models.

Port budgets
------------

Each boundary between a partition and the spine is registered on both sides.
The partition keeps 30% of the period on its side of each spine pin and the
top 70%, and its link pins keep the top's 420 ps plus about 20 ps of top
wire, as :doc:`spec` derives (Timing budgets). The same budgets serve all four
copies in both orientations. Delays are counted from the mean clock arrival
at the registers, every input is driven by a ``BUFx4_ASAP7_75t_R``, and
minimum delays are 0 on every port. The partition's budgets are those of its
sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Mode
     - Delay outside, in and out
     - Left inside
     - Output load
   * - ``rx_*``, ``tx_*``
     - ``func``, ``shift``
     - 440 ps
     - 736 ps in ``func``
     - 5 fF
   * - ``up`` (out), ``peer_up`` (in)
     - ``func``, ``shift``
     - 440 ps
     - 736 ps in ``func``
     - 5 fF
   * - ``spine_*``, ``rst_n``, ``link_id``, ``scan_*``
     - ``func``
     - 823 ps
     - 353 ps
     - 10 fF
   * - the same
     - ``shift``
     - 7.0 ns
     - 3.0 ns
     - 10 fF

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Delay outside, in and out
     - Output load
   * - ``link_L_*``
     - ``clk``
     - 420 ps
     - 5 fF
   * - ``host_*``
     - ``clk``
     - 590 ps
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 5 fF
   * - ``scan_in``, ``scan_out``
     - ``clk`` for chains 0 to 18, ``pclk`` for chain 19
     - 500 ps
     - 5 fF

The top keeps the functional budgets in ``shift`` too. ``rst_n`` and
``presetn`` are bounded by a maximum delay of one period of their own clock
in ``func`` and of the 10 ns shift period in ``shift``. The clock uncertainty
is 35 ps for setup and 8 ps for hold in every mode, and the derates are 5%,
with 10% on the SRAMs.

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

The die is 408.996 x 268.65 um (109,877 um2), the outline in the LEF. The
block is placed R0 or MY. MY exchanges the west and east link sides.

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
die. The host pins fill about half of the M5 and M7 tracks along the spine, so
the chip's wiring should reach them straight from the north.

Power
-----

VDD and VSS are connected on M9, which with M8 the block uses for power only.
The block's grid is analysed from 345 pad-sized sites of 14 um on M9, a
checkerboard of 23 x 15 sites at a pitch of 17.5 um in which the sites of
each net are 35 um apart (173 for VDD and 172 for VSS). The chip's bumps must
land on these sites. The block's static drop of 3% per rail is measured from
them, so the drop in the package and bumps is outside it and must be budgeted
by the chip.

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
4. Write ``PHASE_LEN`` and ``PHASE_COUNT``. The all-to-all of
   :doc:`spec` (Phase schedule) takes 29 and 32 for messages of 14 flits,
   the spare-cycle schedule.
5. Write the phase table of each link (``PHASE_ENTRY``), one entry per phase.
   Nodes whose ``x + y`` differ in parity from the reference node's take the
   reference tables turned half about a link (offsets negated, ``xp`` with
   ``xm`` and ``yp`` with ``ym`` exchanged), so that every link carries the
   same load in every phase.
6. Set ``CTRL.RUN``. ``STATUS`` then shows each link up, and its peer up once
   the neighbour has set its ``RUN``. ``CREDITS`` shows each egress
   count rising to 64.
7. Start the DMA.

Entries of the current and the next phase may be rewritten while running, and
take effect in this round or the next. A node is taken down by a core reset,
or by clearing ``CTRL.RUN``. The egress count is then held at 0 on both ends
of each link and the credits owed are rebuilt once both ends are up again
(:doc:`design_review`, R2). ``RUN`` must stay clear for longer than the PCS
takes to carry ``link_L_up`` to the neighbour and back.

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
  link at a time runs at 0.8 flits per cycle at most, and at 0.5 at most once
  the local store is full, because enqueues and reads then share its one
  access per cycle. Both are below the 0.984 that a node injects in an
  all-to-all at full link rate. With messages interleaved as the schedule gives them, the
  stream sustains the 0.950 flits per cycle of the spare-cycle schedule in the
  workload run. At full link rate (0.984) the stores fill with the rest of
  phases that ended short and the stream stops for a while (run records 16
  and 19), so the phase length of the all-to-all keeps one spare cycle a
  phase.
- No more than 260 flits wait in one partition for its link, 256 in its
  local store and 4 in staging. When a partition is full, the spine holds the
  beat that carries its next flit and takes two more beats before the stream
  stops for all links.
- ``host_out`` is taken at full rate. A node ejects 0.984 flits per cycle in
  an all-to-all, one or two per beat, and up to two flits a cycle while
  messages end at the node on two links at once. While ``host_out_tready`` is low,
  ejected flits fill the transit buffers, which then stop the links into this
  node and hold up traffic in the torus.

Risks
-----

On the current layouts (run record 22) the partition and the changed
partition are signed off (SIGNOFF PASS) and both tops miss the workload goal
alone (SIGNOFF OPEN), as in releases 1.2 and 1.1 (run records 21 and 18),
where a release made that miss a SIGNOFF FAIL. The points below are open or
rest on a thin margin.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Item
     - Risk
     - Record
   * - workload throughput
     - The goal of 4.0 is measured on the full-rate schedule (16 flits in
       phases of 32 cycles), which does not settle: over seeds 1 to 32 it
       measures 3.811 in the mean 24 rounds ahead and 3.431 48 rounds ahead,
       3.35 to 3.9 24 rounds ahead (run record 23), because every link is
       loaded to its capacity and a phase that ends short leaves flits in
       the store for good. With the
       recommended spare-cycle schedule (14 flits in 29 cycles) the workload
       moves 3.862 flits per cycle at steady state on every seed, the bound
       of that schedule. The
       measurement models the half-turned tables on the nodes of the other
       parity; with the same offsets on every node, links carry 0 to 4 times
       their share in a phase, which the bench does not measure.
     - ``signoff/pending``, run records 08, 11, 16 and 19
   * - equivalence of the placed partition
     - The flow's equivalence of the placed netlist to the RTL passes only
       with an undefined value of the RTL read as a free choice, at the
       unused fourth index of the local queue's fetch budget table.
       ``make prove-local-queue-held`` proves that index is never formed, on
       the local queue alone with its inputs free.
     - run record 13, ``tools/README.rst``
   * - hold at FF
     - Flat hold is +26.9 ps at SS and +6.1 ps at FF, the same after the
       late change. The worst runs from ``apb_pwdata`` into
       ``u_apb_slave.request_wdata``, wholly in the top, and at FF the top
       alone reads +5.3 ps from ``host_in_tdata`` into the host ingress's
       head register. The chip must keep the host and APB inputs' minimum
       delay at 0 or more from the mean clock arrival.
     - run records 13, 14, 20 and 22
   * - SRAM models
     - The SRAMs have Liberty at one typical corner (timed with 10%
       derates) and no layout, so drc and lvs stop at their outlines, and
       their power is taken as 4 mW for each 256x128 and 1 mW for each
       smaller macro.
     - :doc:`spec` (Power)
   * - drc sample
     - The drc deck runs on a sample of windows (222 of 1,107 at the top, 45
       of 221 in the partition). On release 1.1's handed-over layouts of the
       late change, 33 draws of the partition covered 196 windows (89%) and 9
       draws of the top 584 (53%), and none found a marker beyond the rules that
       stock blocks break. The draws rarely fall on windows over the SRAMs,
       so the partition's grid and routing over the 256x128 pair and the
       transit files are the least checked, and 95% of the partition was
       not reached. On the layouts of the eject lane change, 41 draws of the
       partition cover 196 windows (89%) and 9 draws of the top 553 (50%),
       all clean. On the current layouts (run record 22) 9 draws of the
       partition cover 154 windows (70%) and the top's default draw 222,
       also clean.
     - run records 17, 20, 21 and 22
   * - late change
     - The aged-head preemption (review case S5) is built as an ECO on the
       signed-off databases (``make eco``). Its 34 new flops sit on spare
       scan flops near admission and are stitched into the four chains at
       the links nearest them, 9, 9, 9 and 7 to a chain. The change copied
       about 1,300 cells, far more than the 100 gates estimated, most of
       them in the 256-bit admission mux. The patch joins nets that agree on
       random patterns, and on the current layout 4,096 patterns joined a
       local queue net that differs in about 1 pattern in 10,000, which the
       sign-off's equivalence check caught, so 32,768 are used and that
       check must pass after any change to the stage. The frozen table of
       the changed partition lists the 1,158 removed cells by name, so it
       is written again by ``make eco-frozen-except`` as well.
     - run records 14, 15 and 22
   * - mutant survivors
     - Six survivors remain at the partition's own level. Three are caught
       only by the local path unit bench, which the sign-off's mutant check
       does not run. Two (22 and 99 in the draw of run record 22) are proven
       by ``make prove-mutants`` to leave every output of their unit
       unchanged from reset, under the assumptions that :doc:`verification`
       lists. One needs 2\ :sup:`26` received flits.
     - :doc:`verification`, run record 13
   * - merged top GDS
     - The merge writes time stamps, so the sha256 of the top's GDS changes
       with every rebuild of the same layout. Compare it by its layout, not
       by its hash.
     - ``flow/shuffle_top/gds.py``
