Design review
=============

Before design work the plan was reviewed against the requirements alone. Each
fault below was shown by a failing case worked through the plan, and the plan
was fixed for each. A second review of the fixed plan settled six more cases.
The project's reading of the plan then recomputed its budgets and found the
faults in the last table, which are open until they are fixed in the plan and
the contract.

Faults of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A +Y ring under load, where every egress holds 1 credit and has a turn
       flit at its transit head, which needs 2. The straight flits that could
       use the last credit wait behind it, and the ring deadlocks.
     - high
     - Separate straight and turn queues at the ingress and separate lanes
       and landing buffers at the egress. Admission takes a straight flit
       when the turn head lacks 2 credits.
     - bench run bubble (Y egress held at 1 credit with a turn waiting),
       ring model (deadlock)
   * - D2
     - While the +X egress sends a local burst, the -X ingress head is a
       straight flit for +X. Turn and eject flits wait behind it, the 64-slot
       buffer fills within a few phases, and the link settles near 0.56
       flits per cycle.
     - high
     - Four queues (straight, turn +Y, turn -Y, eject) in the shared 64-slot
       pool, linked in flops. A queue is read only when its lane has a credit.
     - bench run workload (``flits_per_cycle``), bench run host (``host_out`` stalled)
   * - D3
     - All beats of a message go to one partition, and each enqueue read and
       wrote the single-port pointer table, so the host stream ran at 0.5
       flits per cycle against 0.984. With X routed first, 56 of 63
       destinations leave on X, so an X link carries 0.44 local flits per
       cycle, not 0.25.
     - high
     - Tails and counts in flops, enqueue priority at the local memory port
       with a fetched-ahead head, a 4-flit staging buffer per partition
       credited by the spine, the budget restated with the real split, and
       ties at half a ring alternated by parity.
     - bench run workload with the 8 x 8 split and its host rate, bench run
       host
   * - D4
     - The next phase's queue is empty when its head is fetched, and its
       refill writes only the table, so a freed slot of another destination
       is sent. Two consecutive phases with one destination send the same
       flits twice. A phase of 3 cycles starts before its head arrives.
     - high
     - An enqueue to the current or next destination with nothing left to
       fetch loads the fetch pointer. Consecutive phases carry the live head.
       Local-available is gated by head-valid. ``PHASE_LEN`` below 8 is
       refused.
     - bench run phase_heads (scoreboard against the reference model), local
       queue model
   * - D5
     - The ``tx`` register holds flit A when the PCS drops ``tx_ready`` for
       one cycle. Admission still sees the old ready, and B overwrites A.
     - medium
     - A two-entry skid buffer on ``tx``, with admission gated by the
       registered ``tx_ready``.
     - random ``tx_ready`` stalls on all links in all bench runs, with the
       scoreboard counting each flit
   * - D6
     - A full ingress buffer (upstream count 0) is reset and its 64 flits are
       discarded, so their credits never return and the link stops. The
       egress count restarts at a value that disagrees with the partner's
       buffer.
     - high
     - A core reset is a link reset. ``link_L_up`` stays low until the credit
       state is rebuilt, the PCS clears both ends while it is low, and the
       interface lists the traffic that a reset loses.
     - bench runs core_reset, apb_reset and reset_sweep (``rst_n`` alone in mid-traffic at its minimum
       length, the PCS model following ``link_L_up``, an access in the first
       cycle after reset, and the same for ``presetn`` and both)
   * - D7
     - A spine chain stitched by placement runs from a ``pclk`` flop (tree of
       about 80 ps) into a ``clk`` flop (about 300 ps) and misses hold by 150
       to 200 ps in shift, on a path the flow did not time.
     - medium
     - Each chain holds flops of one clock. The spine has 3 ``clk`` chains and
       1 ``pclk`` chain.
     - scan shift simulation, shift-mode hold at both corners in sign-off
   * - D8
     - A 50 um spine leaves 26 um beside the keep-out, about 1,130 usable
       tracks, for over 1,030 host and partition wires and the cells beside
       them.
     - high
     - A 64 um spine (40 um beside the keep-out), the keep-out high in the
       north half with host registers above it and a cell-free band, and
       partition spine pins in the lower half of the inner edge, so only the
       host streams pass the keep-out.
     - top global-route overflow and congestion map at the first top
       placement, recorded in runs/
   * - D9
     - The 256x128 pair covered 84 of the 99 um of the inner edge. About 910
       signals needed the M6 tracks over it (107% after the reserve), and
       most spine port registers sat 43 um or more from their pins.
     - high
     - A taller partition with rows under the pair, a 15 um logic column
       between the pair and the inner edge for port registers and the clock
       entry, and the inner macro mirrored to face it.
     - partition global-route overflow, floorplan check of pin sides and
       port-register distance
   * - D10
     - Macros are 4,246 um2 by LEF. With cells, taps, hold buffers and growth
       to routing, the 133 x 99 um core came to 59 to 63%.
     - high
     - The outline is set from the trial synthesis and placement figures.
       The first estimate was redone in R3.
     - utilization script at placement and after routing, ``die_area_um2``
       goal at RTL freeze
   * - D11
     - A 256x128 pair draws 8 mW in about 38 x 84 um. At a 50 um bump pitch a
       bump carries about 6.2 mW from SRAM alone, about 2% of drop before any
       logic current.
     - medium
     - The drop is shared as 0.5% in a partition and 2.5% at the top, with
       pad-sized bump sites at a pitch of 35 um or less.
     - sign-off ``ir`` at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The neighbour is reset alone while this end holds 30 credits. After
       its reset the neighbour returns 64, so this end holds 94 for a 64-slot
       buffer and overruns it.
     - high
     - An input ``link_L_peer_up``. While it is low the egress count is held
       at 0 and the ingress owes one credit per free slot, and owed credits
       go back one per cycle once both ends are up.
     - bench run neighbour with the PCS model carrying ``link_L_up``, ring
       model (reset of one node)
   * - S2
     - After a core reset the links come up and take flits before software
       has written ``NODE``, so the flits are routed as if the node were at
       0,0.
     - high
     - ``CTRL.RUN`` resets to 0. Until it is set, no credit is returned and
       ``rx_ready``, ``host_in_tready`` and ``link_L_up`` stay low.
     - bench run core_reset (traffic offered before ``RUN`` is set)
   * - S3
     - At a phase end the destination's last flit leaves while an enqueue
       refills the queue. The refill writes the new head and the write-back
       writes the old one to the same pointer-table entry, and the stale head
       wins.
     - high
     - The held head is written back only if the queue is non-empty after
       that cycle's enqueue and dequeue.
     - bench run phase_heads, local queue model
   * - S4
     - ASAP7 has no scan flop with an asynchronous reset, so logic reset
       asynchronously drops off the chains. Released straight from a
       two-stage synchronizer, the core reset also reaches about 100,000
       flops across the die through one tree that must settle in a cycle.
     - medium
     - Asynchronous assertion, release through two stages and two more
       ordinary flops that alone reset the logic, one more register in each
       partition, and ``test_mode`` holding the resets released. All other
       flops are reset synchronously.
     - scan shift simulation, four-state simulation after reset, sign-off
       ``constrained`` and ``crossings``
   * - S5
     - With one age for the transit head, a flit that has waited two phases
       behind the head starts again at age 0 when it reaches the head and
       waits two more.
     - medium
     - A saturating 2-bit phase age on each entry of both landing buffers.
       Built by the late change, not now.
     - ECO bench runs bubble, phase_heads, core_reset and neighbour
       (``eco/late_change_tb.patch``), ECO sign-off
   * - S6
     - A core reset of 8 ``clk`` cycles (9.4 ns) can fall between two
       ``pclk`` edges. The APB side does not see it, and an access in flight
       completes normally against a core that has lost its state.
     - high
     - ``rst_n`` lasts at least 48 ``clk`` cycles and ``presetn`` at least 4
       ``pclk`` cycles.
     - bench runs core_reset and reset_sweep at the minimum lengths, from random start states and
       in each cycle of an APB transfer

Reading of the plan
-------------------

The plan's budgets were recomputed from its structure and the kit's LEF,
with the link loads counted over all routes of an 8 x 8 torus. The fixes below
are proposed and are not yet in the plan or the contract.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Proposed fix
     - Test or run
   * - R1
     - Node (0, y) of an 8 x 8 torus. Ties at half the X ring go by the
       destination's X parity, so the +X link serves columns 1 to 4, 32 of
       the 63 destinations. It carries 0.5 local flits per cycle, and its
       single-port local queue needs 1.0 accesses per cycle with no idle
       cycle. Any lost dequeue leaves the link below 1 flit per cycle,
       because its transit share is 0.5.
     - high
     - Break ties in both rings by the parity of ``dest_x + dest_y``. Each
       X link then serves 28 destinations (0.4375 flits, 0.875 accesses per
       cycle), and all directed links still carry the same load.
     - bench run workload on the 8 x 8 split (``flits_per_cycle``)
   * - R2
     - Node A clears and sets ``CTRL.RUN`` while its neighbour B stays up, and
       A's ingress buffer is empty. B's count is held at 0 while its peer is
       down, but A's ingress owes nothing because its peer stayed up, so
       B gets no credit for A again. In the other direction A keeps its
       count c while B owes its 64 free slots, so A can send c + 64 flits into
       64 slots.
     - high
     - Hold the egress count at 0 and owe one credit per free slot while
       either ``link_L_up`` or ``link_L_peer_up`` is low.
     - bench run random (``RUN`` cleared and set in mid-traffic), ring model with a ``RUN`` toggle
   * - R3
     - The partition holds 31 flit-wide registers in flops (7,936 flops) and
       about 2,200 other flops. As plain flops these alone take 2,970 um2,
       the plan's whole cell estimate. With the other cells, scan, hold
       buffers and growth, the 140 x 107 um core runs at 64 to 70%.
     - high
     - A first estimate of 10,060 um2 of content and a 157 x 119 um core,
       in a die of 388 x 258 um, until the trial synthesis gives the figures.
     - utilization script, ``die_area_um2`` goal
   * - R4
     - 1,148 spine-side pins in the lower half of the inner edge (53.5 um at
       the plan's height) need 59% of all M4 and M6 tracks there, before the
       partition's M6 power pins take their share. With one free track
       between pins only 975 fit.
     - medium
     - Let the spine pins run up to the keep-out's band, about 67 um of a
       119 um edge, which holds 1,220 pins with one free track between them.
     - floorplan check of pin sides, top global route
   * - R5
     - 1,158 host pins on the spine's 64 um north edge need half of all M5
       and M7 tracks. With one free track between pins 1,166 fit, so a few
       straps crossing the edge leave too few.
     - medium
     - Stop the spine's M5 and the top's M7 straps short of the north edge,
       so that each track at the edge is free for pins.
     - top pin placement, top global route
   * - R6
     - The DMA sends one message at a time, so all beats go to one partition.
       The local lane returns 4 credits per loop of at least 5 cycles, so
       the host stream runs at 0.8 flits per cycle at most, not the 1 that
       the plan gives, against the 0.984 needed.
     - medium
     - The DMA interleaves messages for different links (integration notes).
       The alternative is 8 local credits with an 8-flit staging buffer,
       1,024 more flops per partition.
     - bench run host (host flits per cycle)
   * - R7
     - A flit with ``dest_x`` = 9 arrives on ``xm`` of a node with ``size_x``
       = 8. The routing table in the interface both sends it straight on and
       ejects it as a route error.
     - low
     - The out-of-range row is checked first, as the RTL and the reference
       model already do. The interface now says so.
     - bench run routes (route table cases)
   * - R8
     - A host flit addressed outside the torus has no outcome in the
       interface, so the testbench cannot check it.
     - low
     - Such a flit is dropped and counted in ``OUTSIDE_DROPS``, ahead of the
       check for the node itself, a ``NODE`` write with a ring of 0 nodes or
       more than the queue index holds (8 at 64 queues) is refused, and a
       phase entry whose destination has no queue is treated as disabled,
       so that no coordinate can alias another destination's queue.
     - bench runs host (flits outside the torus in X, Y and both, beside
       valid ones) and registers (refused sizes, the new counter); the top
       cases bench's entry_outside, the local path bench's entry_range at
       five queue counts and the queue index bench at every count
   * - R9
     - ``presetn`` falls just after a ``pclk`` edge at which ``apb_pready``
       is high. The APB side is reset synchronously, so ``apb_pready`` stays
       high until the next edge, while the interface says it is low
       whenever ``presetn`` is low.
     - low
     - Gate ``apb_pready`` with the asynchronously asserted synchronizer
       output, or state in the interface that it falls at the first edge.
     - bench run reset_sweep (``presetn`` falling in each cycle of an access)
   * - R10
     - In the workload run the +X egress has sent its local message and waits
       for straight transit, while the -X ingress holds straight and turn
       flits with credits for both. Round-robin departure alternates them,
       so the straight lane gets 0.5 flits per cycle and the egress idles in
       every other cycle.
     - high
     - The straight queue departs first and the others share the remaining
       cycles in round robin. A turn flit's Y egress has straight transit of
       its own and the turn landing buffer to draw on, and the X egress has
       no other transit source.
     - bench run workload (``flits_per_cycle``)

Local path change
~~~~~~~~~~~~~~~~~

The change of the local path for the workload goal (the next destination's
first flit fetched during the phase, head reads ahead of enqueues) was reviewed
against the requirements, the specification and the change alone. The cases
below were found in the text of the change. Each was then run on the RTL by
the local path unit bench (``tb/local_path``), cycle-exact at the cycle that
the case names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The next head is held, and a read for the current destination, granted
       in the cycle before ``phase_start`` or in it, returns after the next
       head has become the local head. The text sent it into the head flit,
       over the next head.
     - high
     - The RTL discards such a read, and the flit stays first unsent for the
       write-back. The specification now says so.
     - unit bench ``return_read`` (enqueues from P-4 to P+2, phases of 8
       and 10 cycles)
   * - L2
     - The next head is the tail of its queue when it is read, and a flit is
       enqueued to that destination while the read returns. The text counted
       the next head as read only once it landed, so the stale link word
       would become the fetch pointer and a flit would be skipped.
     - high
     - The RTL counts the next head as read from its grant and takes the
       enqueue's slot. The specification now says so.
     - unit bench ``next_enqueue``
   * - L3
     - A flit is enqueued to the new destination in the ``phase_start``
       cycle, with no flit behind the next head. The text gave no order
       between the enqueue's pointer and the copied next fetch pointer.
     - medium
     - The enqueue loads the read pointer and the flit is read in the next
       cycle (offered in the third admission cycle). The specification now
       says so.
     - unit bench ``next_enqueue``, ``carry_enqueue``
   * - L4
     - A new budget of 1 with a next head held, a disabled next phase, and a
       carry-over from a budget of 4 to 1: the text let the head register
       hold flits that the phase may not send.
     - medium
     - No read behind a next head when the new budget is 1, no read at the
       change into a disabled phase; a carry-over may hold two flits that
       count against the new budget, as the specification states.
     - unit bench ``budget_next``, ``disabled_next``, ``carry_budget``
   * - L5
     - While a phase drains under enqueue pressure the port serves one
       enqueue in three cycles, so the host stream into that partition slows.
     - low
     - Measured: host flits per cycle in the workload fell from 0.939 to
       0.903 (seed 1), and the workload figure rose (run record 11).
     - bench run workload (``host_flits_per_cycle``)
   * - L6
     - Clearing ``RUN`` had two rules, a write-back at once in the reset
       section and at the next phase start in the change.
     - low
     - The second is what the RTL does, and the reset section now says so.
     - bench runs random and phase_heads, unit bench ``run_toggle``
   * - L7
     - Points the text left open: entry writes near ``phase_start``, a
       ``PHASE_COUNT`` change while running, a carry-over into a disabled
       phase, the timing of a late enqueue.
     - low
     - Each is stated in the specification's list of special cases.
     - unit bench ``rewrite``, ``phase_count``, ``carry_budget``, random run

Eject lane change
~~~~~~~~~~~~~~~~~

The change of the eject lanes for the full-rate workload (6 credits and
collection buffers of 6 flits, run record 19) was reviewed against the
requirements, the specification and the change alone. The review recounted
the lane's loop from the RTL (six cycles from one pick to the pick that
reuses its credit) and worked counter widths, one-hot pointers, credit
conservation, ``host_out`` held off, core resets of 2 to 48 cycles in
mid-traffic and traffic in the first cycle after reset through a bench of the
four transit buffers, their pin registers, the switch, the collection and
``host_out``. No fault of the RTL was found. That bench is now the eject lane
unit bench (``tb/eject_lane``), which checks on every cycle that each lane's
credits, flits in flight and held flits add up to the count after reset, that
no collection slot is written while occupied or popped while empty, and that
every flit leaves ``host_out`` once and in order. With one or two links
ejecting at one flit a cycle each lane must keep that rate, which the lanes
with 4 credits fail (``make bench-eject-lane-catches``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The specification still gave the spine's cells and area from before
       the change. The change adds 2,048 flops, 8 clock gates and a wider
       head select to the spine.
     - medium
     - The Floorplan section gives the figures of the changed top's
       synthesis and placement.
     - synthesis report, sign-off ``size`` and ``placement``
   * - E2
     - The specification still gave the spine's ``clk`` scan chains and shift
       time from before the change.
     - medium
     - The Scan section gives the chain lengths of the changed top.
     - scan stitching report, ``make check-scan``
   * - E3
     - Three or four links eject at one flit a cycle at once. The collection
       packs at most two flits into a ``host_out`` beat, so each lane runs at
       2/3 or 1/2 of a flit a cycle with 6 credits as with 4, and the eject
       queues grow in the transit buffers. The specification did not state
       this ceiling.
     - medium
     - The specification states that the eject lanes share two flits a cycle
       of ``host_out``, and that the change removes the loss only where one
       or two links eject at once.
     - unit bench ``three_links`` and ``four_links`` (each lane at its share
       of 2 flits a cycle)
   * - E4
     - The specification cited run record 19 before it was committed.
     - low
     - The record is committed with the change's documents.
     - ``runs/19-full-rate-count.rst``

Phase lookup change
~~~~~~~~~~~~~~~~~~~

The change of the phase lookup (``phase_last`` and ``phase_closing`` from the
sequencer, a late load only before the last 8 cycles of a phase) was
reviewed twice against the requirements, the specification and the change
alone, the first time in an earlier form that dropped every late phase. Each
review ran its cases on the RTL with a copy of the local path unit bench,
cycle-exact, and found no fault of the RTL: only the late phase lost local
slots, and the phase after it offered its first flit on time in every case.
The faults below were in the text and the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Phases of 12 cycles, entry k+1 written to the table 4 cycles before
       its start. The text gave the repeated lookup 6 cycles from the write,
       so the phase would load at its third cycle. A lookup in progress at
       the phase start returns to its count probe, so it completed at the
       fifth, the first closing cycle, and the phase sent nothing.
     - medium
     - The specification gives the completion for writes 5, 4 to 2 and 1
       cycles before the start (1, 4 and 6 cycles after it), and the
       interface the first flit 3 to 8 cycles after the start.
     - unit bench ``late_start`` (phases of 8, 9 and 12, writes from 7
       cycles before the start to 1 after)
   * - P2
     - A lookup that carries its destination over or finds its queue empty
       has no pointer read and completes in 5 cycles, so its late windows
       are a cycle shorter than the text gave.
     - low
     - The specification gives both windows.
     - the review's own cases, outside the repository; ``count_sweep``
       reports the window that it saw without judging it
   * - P3
     - Phases of 9 cycles close at their second cycle, before any late
       lookup can complete, so they lose every local flit when late, as
       phases of 8 do. The text named phases of 8 alone.
     - low
     - The specification and interface name both.
     - unit bench ``late_start``
   * - P4
     - ``phase_last`` is also high in the start cycle of the phase 0 that
       follows, and always with a round of one phase. The text described it
       as high only during the last phase.
     - low
     - The partition pin table and the sequencer row state it.
     - unit bench ``short_round`` (rounds of 1 to 6 phases)
   * - P5
     - ``PHASE_COUNT`` written from 3 to 5 in phases of 60 cycles, while
       phase 2 carries its destination over into phase 0 and has read past
       its budget for it. The new next phase has no next head, and its first
       flit comes a cycle late.
     - low
     - The specification lists the case with the count change.
     - top cases ``count_sweep`` (the phase after each write is excused)
   * - P6
     - The tests did not wire the old local path as a catch case, named
       flits wrongly in ``late_start`` and left the eject lane bench's new
       pins open.
     - low
     - Both catch targets run the old local path
       (``tests/cases/bad_late_start.patch``), the labels name the phase,
       and the pins are tied.
     - ``make bench-local-path-catches``, ``make bench-top-cases-catches``

Not a fault: ``RUN`` cleared for 5 cycles or fewer now loses the first phase
after it, where the earlier design loaded it late. Two ``CTRL`` writes
through the APB bridge are at least 17 ``clk`` cycles apart, so this cannot
happen at the top. Not worked: ``PHASE_LEN`` written while running, and the
top's ``PHASE_COUNT`` path to the partition pins beyond the top cases.

Recomputed budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Plan
     - Recomputed
     - Result
   * - mean hops, injection per node
     - 4.06, 0.985
     - 4.06, 0.984
     - holds
   * - local flits per X link
     - 0.44
     - 0.375 and 0.5 with a tie by the destination's coordinate, 0.4375
       with the tie by ``dest_x + dest_y``
     - holds after the fix of R1
   * - local queue port of an X partition
     - 0.88
     - 0.75 and 1.0 before the fix, 0.875 after
     - holds after the fix of R1
   * - flits entering and passing straight on a Y link
     - 0.44, 0.56
     - 0.375 to 0.5, 0.5 to 0.625
     - holds
   * - transit latency
     - 8 cycles, 2 to spare
     - 8 straight, 9 turning
     - holds, 1 to spare for turns
   * - wires beside the keep-out
     - 40 um
     - 1,030 wires on about 1,700 usable tracks (60%)
     - holds
   * - partition content and utilization
     - 8,100 um2, 54% in 140 x 107 um
     - 10,060 um2, 64 to 70% in 140 x 107 um
     - fails, R3
   * - spine cells
     - 14,000
     - about 22,000 (limit 28,000)
     - holds
   * - SRAM inputs taking hold buffers
     - 964
     - 951 (the 964 include 13 clock pins)
     - holds
   * - host stream into one partition
     - 1 flit per cycle
     - 0.8 flits per cycle
     - fails, R6
   * - IR drop from the data pair per bump at 35 um
     - 2.5% at the top
     - 3.1 mW, about 1% of drop
     - holds
   * - partition link pin budget
     - 420 ps less 20 ps
     - 440 ps outside the partition (420 plus 20)
     - holds, with the sign corrected
   * - partition spine pin budget
     - 30% and 70%
     - 353 ps inside, 823 ps outside
     - holds
