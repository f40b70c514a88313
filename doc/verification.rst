Verification
============

The block is verified at its ports by one self-checking testbench,
``tb_shuffle_top``, written from :doc:`interface` and the design review
alone. It instantiates ``shuffle_top`` once as ``dut`` with its parameters
as they are, drives every input from models of the block's neighbours, and
checks every output in every cycle after the power-on reset has acted. A
reference model in Python gives the routing rules, the register map and the
ordering rules, and writes the test inputs that the testbench reads.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_shuffle_top.sv``
     - clocks, resets, the ``dut`` instance, the checks on ``link_L_up`` and
       ``host_in_tready``, the watchdog and the twelve tests
   * - ``tb/link_peer.sv``
     - one link's PCS and neighbour: credits in both directions,
       ``link_L_peer_up``, the neighbour's own reset, random, toggling or
       held ``tx_ready``, and a receive buffer of 64 slots that drains at a
       set rate; after either end comes up it returns the free slots one per
       cycle, the first in the same cycle as the rise of ``link_L_peer_up``;
       in ``workload`` the neighbour is a copy of the block (see `Workload`_)
   * - ``tb/host_source.sv``
     - the DMA's ``host_in`` side: beats of one or two flits, random gaps,
       noise on the ``tkeep`` bits and ``tlast`` that the block ignores
   * - ``tb/host_sink.sv``
     - the DMA's ``host_out`` side with random back-pressure
   * - ``tb/apb_master.sv``
     - APB master in ``pclk``
   * - ``tb/shuffle_tb_pkg.sv``
     - flit format, routing rules, register addresses
   * - ``tb/shuffle_scoreboard_pkg.sv``
     - expected flits, order streams, latency, the phase rule, the admission
       order with aged transit
   * - ``tb/runs.txt``
     - the runs, one set of plusargs a line

``clk`` runs at the period given by ``+period_ns`` (1.176 ns when it is not
given) and ``pclk`` at 10 ns, started at an offset that depends on
``+seed``, so the two clocks are asynchronous. ``+test=NAME`` selects the
test and ``+trace`` prints every flit that enters and leaves. A run ends with
``BENCH PASS`` only when every check passed and otherwise stops at the first
failure with ``BENCH FAIL`` and the reason. Before a failure that leaves
flits inside, the testbench prints where they were headed.

Every flit carries a unique 32-bit identity in bits 63:32 and a pattern
derived from it in the other payload bits, so a flit that is lost,
duplicated, corrupted or sent to the wrong output is found.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - exit
     - each flit leaves on the link or the host port that the routing rules
       give for the ingress it came from and the ``NODE`` register
   * - content
     - all 256 bits of a flit leave as they entered
   * - loss and duplication
     - every flit leaves exactly once; at the end of each test the block is
       drained and nothing may stay inside
   * - order
     - host flits for one destination leave in host order; transit flits from
       one ingress to one output leave in arrival order; on ``host_out`` the
       first flit of a beat counts as the earlier
   * - transmit credits
     - ``tx_valid`` is never high while the neighbour has given the link no
       credit, and no flit is sent without one
   * - bubble rule
     - a local flit, or a flit turning from X into Y, first shows at ``tx``
       only while the neighbour counts at least 2 credits at the block
       (flits admitted before a link outage excepted)
   * - receive credits
     - the neighbour never holds more than 64 credits; ``rx_credit`` is low
       while ``link_L_up`` is low and within 3 cycles of the neighbour going
       down
   * - credit totals
     - after a drain each neighbour holds exactly 64 credits, has returned
       64 to the block, and ``CREDITS`` reads 64 with nothing owed
   * - ``rx_ready``
     - low while ``link_L_up`` is low, and high whenever the neighbour holds
       a credit
   * - ``tx`` hold
     - ``tx_flit`` and ``tx_valid`` hold until ``tx_ready`` while the link
       stays up; ``tx_valid`` is low while ``link_L_up`` is low and 3 cycles
       after ``link_L_peer_up`` falls
   * - ``host_out``
     - ``tkeep`` is ``0x0000_0000_FFFF_FFFF`` or all ones, ``tlast`` is set
       on every beat, and a beat holds while ``tready`` is low
   * - ``link_L_up``, ``host_in_tready``
     - low in core reset (after 8 cycles) and while ``RUN`` is clear; ``up``
       high from 24 cycles after a ``RUN`` write completes until the next
       write or reset
   * - unknown outputs
     - no control output (``up``, ``rx_ready``, ``rx_credit``, ``tx_valid``,
       the two ``tvalid``/``tready`` outputs, ``apb_pready``, and
       ``apb_pslverr`` and read data on a response) is unknown in a
       four-state simulation
   * - phase rule
     - every local flit left in a phase whose entry on its link names its
       destination, under one phase alignment for the whole run of ``RUN``;
       no destination gets more local flits than its budgets allow
   * - counters
     - after a drain ``TX_FLITS``, ``RX_FLITS``, ``ROUTE_ERRORS``,
       ``SELF_DROPS`` and ``STATUS`` agree with the pins
   * - APB
     - every access completes within 400 ``pclk`` cycles; ``apb_pready`` is
       low while ``presetn`` is low
   * - progress
     - some flit leaves within 20,000 cycles while any is inside; a run
       stops after 400,000 cycles

The phase alignment is not visible at the pins, because ``RUN`` crosses from
``pclk``. The scoreboard keeps every alignment that the local flits seen so
far allow and fails when none is left, so a flit sent in the wrong phase is
found once a few local flits have pinned the alignment. A local flit is
judged only when the link was up and ``tx_ready`` high for the 8 cycles
before it appeared, so that no stall or outage hides its admission cycle.
The first three flits after a link comes up again are not judged, because
the block keeps up to three flits on its transmit side over a link reset
and sends them once they are paid again, however long the neighbour takes
to return the credits.

Runs
----

Each run takes ``+test=NAME`` and ``+seed=N``. Random ``tx_ready`` stalls
and back-pressure on ``host_out`` are part of every run (in ``workload`` in
its warm-up only). The cases in the last column are those of
:doc:`design_review`. Sign-off runs each test from the seed of
``tb/runs.txt``, and ``make bench-seeds`` runs each from 20 more seeds
(1001 to 1020) in four states. The random stimulus of a seed depends on the
compiled model as well: in sign-off's simulator a passive monitor bound into
the model changed the traffic of a seed, so a gate-level run of a seed does
not repeat the traffic of the RTL run of the same seed.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - Node (2, 5) of an 8 x 8 torus in a sustained all-to-all, the other
       nodes being copies of the block (see `Workload`_). The DMA sends to
       all 63 other nodes in the order of the phase schedule. The
       full-rate hop-paired schedule (32 phases of 32 cycles, one message of
       16 flits to each destination a round) gets a warm-up of 3,000 cycles with
       stalls, 24 rounds without stalls and a window of two rounds. The
       block is then drained and stopped, and the link-balanced schedule
       (64 phases of 25 cycles, 24 flits to each destination a round) runs
       the same way with 8 rounds ahead of its window.
     - D2, D3, R1; power activity
   * - ``latency``
     - One flit at a time through every pair that dimension order allows (-X
       to +X, +X to -X, each X ingress to each Y egress, -Y to +Y, +Y to -Y)
       and from each link to the host, four times each at different
       alignments, then the same node under random load.
     - transit latency bound
   * - ``routes``
     - Every case of ``tests/cases/route_table.hex``: nine nodes and torus
       sizes (with odd and even rings, 1 x 8, 8 x 1 and 2 x 2), every
       destination of a 4-bit coordinate pair from each link and every
       destination inside the torus from the host, then host flits alone
       from rows 0, 3 and 6 of every column of the 8 x 8 torus, so that
       every destination queue of every link is used. Each host case sends
       three flits at once, so that each queue holds more than one. The
       testbench's own routing is compared with the table as well. The
       nine nodes also send host flits to all 256 coordinate pairs, so that
       the drops outside the torus are compared with the reference model.
     - R7, R8, route errors, self drops
   * - ``registers``
     - Reset values, ``ID``, unlisted addresses (read 0, writes ignored
       without an error), byte address bits 1:0, read-only registers,
       refused writes (``PHASE_LEN`` below 8, ``PHASE_COUNT`` outside 1 to
       64, ``NODE`` while ``RUN`` is set, ``NODE`` with a ring of 0, 9 or 15
       nodes in either field), sizes 1 and 8 accepted, every bit of ``NODE`` and
       ``PHASE_ENTRY``, ``STATUS`` per neighbour, ``PHASE_NOW`` stepping,
       then the counters after random traffic.
     - D4 (refusal)
   * - ``core_reset``
     - ``rst_n`` alone for exactly 48 cycles in mid-traffic, a write in the
       first ``pclk`` cycle after its release (refused and without effect,
       or taken), 300 cycles of offered traffic before ``RUN`` is set again,
       then a long core reset in which every core access fails without
       effect and ``ID`` still answers.
     - D6, S2, S6
   * - ``apb_reset``
     - ``presetn`` alone for 4 ``pclk`` cycles in mid-traffic, eight times,
       each cutting a write at a different point; the write takes effect
       completely or not at all, the next access completes normally and the
       traffic is not disturbed. Then both resets together.
     - S6, R9
   * - ``reset_sweep``
     - ``rst_n`` for 48 cycles starting in each ``clk`` cycle of a write into
       the core (spine register and partition phase table in turn); a write
       reported with ``pslverr`` never takes effect and nothing hangs. Then
       ``presetn`` in each ``pclk`` cycle of a write.
     - S6
   * - ``bubble``
     - Both Y egresses held at 1 credit with a turn flit and a local flit
       waiting: 24 straight flits pass each way and the 4 waiting flits do
       not, nor do 10 more local flits queued behind the fetched ones.
       Straight and turn flits alternate when both are eligible. A local
       flit of the current phase goes ahead of waiting transit. Then
       ``tx_ready`` toggling every cycle on all links, and random stalls.
     - D1, D5, admission order
   * - ``neighbour``
     - Traffic offered before ``RUN``: no credit, ``rx_ready``,
       ``host_in_tready`` or ``link_L_up``. Each neighbour reset alone in
       mid-traffic (``CREDITS`` reads 0 credits held and at least the free
       slots owed). After a reset of the ``xp`` neighbour, whose buffer then
       stops draining, ``xp`` sends exactly 64 of 80 waiting flits. Eight
       short outages at random points of the traffic, two neighbours at
       once, and all four for 24 cycles while every transmit buffer is full;
       credits rebuilt to exactly 64 both ways. Two flits held at each
       transmit side, with straight flits waiting behind them, when the
       neighbour resets and then returns a single credit: at most one flit
       leaves.
     - D6, S1, S2, R2
   * - ``host``
     - ``host_out`` stalled while every link carries straight transit at full
       rate: each egress sends at least 900 flits in 1,000 cycles. Then one
       message of 600 flits to one destination on ``xp`` with every other
       input idle. Then every local queue filled while its phase is closed
       (1,200 host flits offered in a phase of 1,600 cycles with every entry
       disabled) and emptied in the next phase. Then straight transit at
       full rate on every link until each has sent and received more than
       65,536 flits, at least 990 in every 1,000 cycles, so that the upper
       halves of ``TX_FLITS`` and ``RX_FLITS`` step, while 68,000 host flits
       addressed outside the torus take ``OUTSIDE_DROPS`` to 0xFFFF. Directed
       beats on tori of 5 x 3, 7 x 6 and 1 x 2 with one or both flits outside
       in X, in Y or both, at the size and at 15, beside valid and
       self-addressed flits, with both counters read exactly; 300 outside
       flits in a row under link traffic; a destination's queue filled to
       its capacity and refilled with an outside flit in every beat, so that
       a dropped flit is seen to take no slot or staging credit.
     - D2, D3, R6, R8
   * - ``phase_heads``
     - Two phases of 8 cycles on ``xp`` and ``ym``, with single flits
       arriving at every offset of the round while the queues are empty;
       consecutive phases with one destination on all four links, with and
       without budgets; a flooded queue served at its budget of 6 flits a
       round within 13 rounds. Rounds of three phases of 16 cycles in which
       each link carries one destination over from a phase without a budget
       into a phase of budget 2 (``xp``, ``yp``) or 1 (``xm``, ``ym``),
       followed by a phase of another destination. A lone flit for the
       carried destination is sent on each link every 53 cycles, ten times,
       so that the flits arrive at every fifth offset of the round. A flit
       that arrives after the carry-over finds its queue empty and must be
       read in the same phase, so only the other destination's phase may
       hold a flit back, and no lone flit may take more than 17 cycles
       (the phase and one cycle of slack) longer than the quickest on its
       link. Then rounds of three phases of 12 cycles with the same
       destinations, the carried one at a budget of 3 and then of 2 or 1, the
       other one at a budget of 3. The queues are filled under disabled entries
       with 40 and 24 flits per link, so that two flits are held at every
       carry-over and more wait behind them. The held flits cover the short
       phase's budget, so it reads nothing more and hands its second flit
       register to the next destination. The first flits of the carried phase
       and of the next phase must then leave exactly 12 cycles apart, and at
       least two such rounds must be seen on every link in a window of three.
       The first rounds after ``RUN`` at phase lengths of 8 to 16 cycles with
       every queue backlogged, the phase count changed each time, so that a
       round ends where the block does not expect it and the next head is
       fetched late. One destination in every phase of 8 cycles while each
       entry is written 100 times with its own value and single flits arrive,
       so that some writes restart the head fetch just before a phase starts.
       Then mixed with transit and stalls.
     - D4, S3, budgets, carry-over, entry writes
   * - ``random``
     - A random node and torus (3 to 8 each way), random phase length and
       budgets, random stalls everywhere, and ``RUN`` cleared and set four
       times in mid-traffic, with 2% of host flits addressed outside the
       torus.
     - R2, R8, general

The cases that :doc:`models` draws from its counterexamples are covered as
follows: a turn flit held at 1 credit and a turning flit on 1 credit by
``bubble`` and the bubble rule check; the credit ahead of ``link_L_up`` by
the PCS model's first credit in every run and by ``neighbour``; the refill
after a write-back and the refills of the current or upcoming destination by
``phase_heads``; the repeated destination by ``phase_heads`` and ``host``;
the enqueue behind a fetched tail by ``bubble``; the refill of the next
destination whose prefetch is then dropped, and the enqueue behind a fetched
next head that was its queue's tail, by the local path unit bench
(``rewrite``, ``next_enqueue``).

Local path unit bench
---------------------

``tb/local_path`` drives ``local_path`` alone at its ports (staging input,
phase index, start, last and closing flags, configuration bus, ``run``,
``local_take`` and reset)
and checks it against a reference of per-destination queues. Flits of one
destination leave in enqueue order, none is lost or sent twice, a local flit
is offered only in an enabled phase of its destination and within its budget,
and with ``+slots`` the first flit of a phase is offered in the phase's first
admission cycle whenever it was queued in time. The directed run places each
case of :doc:`design_review` L1 to L7 at every offset from 4 cycles before
the phase start to 2 after it, with budgets 0, 1, 2, 4 and 16 and phases of
8 to 12 cycles. Two directed cases cover a late phase start.
``late_start`` rewrites the entry of phase k+1 at every offset from 7 cycles
before its start to 1 after it, with phases of 8, 9 and 12 cycles, and the
first flits of phases k+2 and k+3 must be offered in their first admission
cycle. ``short_round`` runs rounds of 2 to 6 phases of 8 and 10 cycles from
``RUN``, once with the count lowered to 3 early in the third round, and every
phase after the first must offer its first flit in its first admission
cycle. The random run uses three destinations, phases of 8 to 12 cycles,
random budgets, enables, entry writes, ``RUN`` toggles, phase count changes
and resets. ``make bench-local-path`` runs both over seeds 1 to 8, in CI and
in ``make signoff``, and its catch case runs them on a local queue that no
longer loads the read pointer on an enqueue to an empty queue
(``tests/cases/bad_local_queue.patch``) and on a local path that loads a late
phase until its lookup completes and guesses the wrap of the index from the
last one seen (``tests/cases/bad_late_start.patch``), where ``late_start`` and
``short_round`` fail.

The run ``entry_range`` names all 256 coordinate pairs in the phase table,
four rounds of 64 phases of 16 cycles with budgets 0 to 3, after flits were
queued for every destination that has a queue, including those that an entry
beyond the queue index would alias. A phase whose entry names a destination
without a queue must send nothing, and any other phase its own destination's
flits up to its budget. ``make bench-local-path`` runs it at 32, 48, 64, 100
and 128 queues (``tb/local_path/tb_local_path_counts.sv``) over seeds 1 to 8,
and its catch case runs it at 32, 64 and 128 on a local path that enables an
entry beyond the index (``tests/cases/bad_entry_range.patch``).

Top cases bench
---------------

``tb/top_cases`` instantiates ``shuffle_top`` with the testbench's link
peers, host source and sink, APB master and scoreboard, and runs cases of
its own. ``reset_read`` drops ``rst_n`` at 121 points, every half ``clk``
period from the rise of ``psel`` of a ``PHASE_LEN`` read to 60 cycles later
(shifted by a fraction that depends on the seed), for 48 cycles each. Each
read must complete with ``pslverr`` or return the value written (77), and an
access that starts on the first ``pclk`` edge after the reset must fail or
take effect as a whole. The same sweep over a refused write of 3 must always
give ``pslverr``. ``entry_outside`` runs node (2, 5) of an 8 x 8 torus with 2
phases of 40 cycles. On every link entry 0 is enabled and names the link's
destination plus 8 in Y, in X or in both, and entry 1 names the destination
itself, disabled, with 10 host flits queued for it. No link may send for 4
rounds, and once entry 1 is enabled the flits must leave in its phase. ``make
bench-top-cases`` runs every case over seeds 1 to 8, in CI and in ``make
signoff``, and its catch case runs them on a bridge whose core reset clears
the response (``tests/cases/bad_response_reset.patch``), on a local path that
enables an entry beyond the queue index (``tests/cases/bad_entry_range.patch``)
and on the local path before the late start repair
(``tests/cases/bad_late_start.patch``), where the six cases below other than
``short_phases_nine`` fail. The
order of the core reset and acknowledge tests in ``apb_slave`` is not caught
by a case of its own, because an access that the core finished just before a
reset may complete either way at the pins.

The phase cases run node (2, 5) of an 8 x 8 torus, whose ``xp`` link serves
(3, 5) and (4, 5) in alternate phases, and take the phase starts from the
sequencer inside the top. A flit admitted in the first admission cycle of a
phase is seen at the ``xp`` pins 4 cycles after the top's phase start.

- ``short_phases`` stores 125 flits for each destination under disabled
  entries, with phases of 8 cycles and 5 phases, enables the 5 entries while
  running, and from one round after the last write requires 4 flits, the
  budget, in each of 8 phases, seen in cycles 4 to 7. ``short_phases_unlimited``
  requires at least 7 without a budget, and ``short_phases_nine`` runs
  phases of 9 cycles.
- ``stored_start`` and ``stored_start_unlimited`` start from queues filled
  while every entry was disabled, at every count from 2 to 9 after a core
  reset, and require the same of every phase from phase 0 of the second
  round on.
- ``count_change`` writes ``PHASE_COUNT`` from 5 to 3 in phases of 60 cycles
  early in a phase and requires every phase, the first phase 0 after it
  included, to send its 4 flits in cycles 4 to 7. ``count_sweep`` moves the
  write over every cycle of the phase, from 5 to 3 and back, and excuses only
  the phase after each write, which must stay within its budget.

Queue index bench
-----------------

``tb/queue_index`` elaborates ``queue_index`` and ``core_registers`` once for
every queue count from 32 to 128 and checks them against the rule of
:doc:`interface` (Routing): the index and range flag of all 256 coordinate
pairs (``index``), the refusal of every ``NODE`` size pair from 0 to 15 with
``RUN`` clear and set (``node``), and that every destination of every accepted
torus has a queue of its own (``torus``). ``make bench-queue-index`` runs it in
CI and in ``make signoff``, and its catch case runs it on an index without its
range mask and on ``NODE`` with an 8 x 8 limit at every count
(``tests/cases/bad_queue_index_mask.patch``,
``tests/cases/bad_queue_index_node_limit.patch``).

Eject lane unit bench
---------------------

``tb/eject_lane`` joins four transit buffers, their partitions' spine pin
registers, the transit switch, the eject collection and ``host_egress``, and
sends eject flits into the transit buffers with credits returned 4 cycles
after each departure. Every cycle it checks that each lane's credits, flits
in flight, held flits and returning credits add up to the count after reset,
that no collection slot is written while occupied or popped while empty,
that the slot pointers stay one-hot, that the transit buffer drops nothing,
and that each link's flits leave ``host_out`` once and in order. With one or
two links ejecting at one flit a cycle and ``host_out`` always ready, each
lane must keep one flit a cycle, and with three or four its share of the two
flits a beat. Other runs hold ``host_out`` off for 300 cycles under full
traffic, reset the core for 2 to 48 cycles in mid-traffic, and send in the
first cycle after reset. ``make bench-eject-lane`` runs them over seeds 1 to
4 in CI, and its catch case runs them on eject lanes with 4 credits
(``tests/cases/bad_eject_credits.patch``), which miss one flit a cycle.
Three further changes of the new sites were each applied by hand to a copy
and run over seeds 1 and 2: 7 credits (every run failed on the credit count),
collection buffers of 5 flits (overwritten slots in ``host_held`` and
``resets``) and a collection that returns no credit (every run failed). The
sign-off mutant check of the top drew two mutants in the changed modules (a
slot pointer of a turn buffer and the collection's pop), and the bench caught
both. Neither level's check drew a mutant in the changed lines.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``flits_per_cycle``
     - ``workload``
     - flits sent on the four egress links per cycle over the full-rate
       schedule's window; the goal is 4.0
   * - ``flits_per_cycle_link_balanced``
     - ``workload``
     - the same over the link-balanced schedule's window
   * - ``host_flits_per_cycle``
     - ``workload``, ``host``
     - host flits accepted per cycle, over the window in ``workload`` (0.984
       is needed at full rate) and over the long message in
       ``host``; sign-off keeps the workload's value. The link-balanced
       window prints it as ``host_flits_per_cycle_link_balanced``.
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``
     - the full-rate window, for the power analysis, and with the suffix
       ``_link_balanced`` the second window
   * - ``transit_latency_cycles``
     - ``latency``
     - worst over all pairs, from the cycle of the ``rx`` transfer to the
       first cycle of ``tx_valid`` at the other pin; the bound is 10 and the
       run fails above it
   * - ``eject_latency_cycles``
     - ``latency``
     - the same from a link to ``host_out_tvalid``
   * - ``cycles``
     - every run
     - ``clk`` cycles to the end of the run

Workload
--------

The workload run models the all-to-all on an 8 x 8 torus in which every node
is this block with its own phase schedule. Only node (2, 5) is simulated, and
the rest of the torus is derived from it by symmetry. A half turn about the
middle of a link swaps its two nodes, reverses both dimensions and changes
the parity of ``dest_x + dest_y``, so it keeps dimension order and the ring
rule with its tie at half the ring. If the schedule of every other node is
the image of this node's schedule under these maps, each neighbour does at
every moment what the block does, turned about the link between them. Every
node is the image of this one under exactly one such map, so the schedules
together form a complete all-to-all.

The neighbour model on each link therefore sends back every flit that the
block transmitted on that link, with its coordinates turned about the middle
of the link, and returns the credits that the block returned on that link.
Both take 4 cycles each way, which stands for the PCS and the wire. The DMA
sends to all 63 other nodes in the order of the schedule, and after the
warm-up ``host_out`` takes every beat. Congestion anywhere in the torus comes back to the block
as it would in the real system, because the flits and credits that it
receives are its own.

The full-rate schedule of :doc:`spec` (Phase schedule) sends each
destination's 16 flits as one message, in one phase, on its first link. With
the neighbours turned about each link, every link of the torus carries 32
flits in every phase of 32 cycles, apart from two phases in which a Y link
carries 16 and 48, so every slot of the window must be used for 4.0. The link-balanced schedule runs second, from an empty
block, so that its figure stays in view beside the goal's. Each schedule's
figure is taken over two rounds after a warm-up of 3,000 cycles and a number
of rounds without stalls. ``make workload-sweep`` runs the workload over
seeds 1 to 32 with 1 to 48 rounds ahead of both windows and tabulates both
figures, and ``make workload-sweep-spare-cycle`` does the same with the
spare-cycle schedule in place of the full-rate one. The spare-cycle figure
stopped falling after 24 rounds (run record 16), so the bench puts 24 rounds
ahead of its window. The full-rate figure does not settle (run record 19). The
link-balanced figure did not settle within 48 rounds, and its window follows
8 rounds, to keep the run short.

An earlier version of the run had each neighbour send a fixed mix of
destinations at its full credit rate, whatever the block sent, and spread
each destination over several phases with the larger budgets first. That is
exactly the critical load on every link, with transit in an order that has
nothing to do with the schedule. The X ingress buffers then stayed full
(60 or more of 64 slots in every cycle of the window, mostly straight
flits), and each cycle in which an X ingress had no queue to serve cost an
arrival for good, so the figure measured the testbench's own contention.

Reference model and cases
-------------------------

``model/shuffle_model.py`` holds the ring rule, the host's first hop, the
route of a flit from a link with its route errors, the lanes, the admission
order of one egress, the order streams, the register map with its reset
values and refused writes, the phase sequencer, and the uniform all-to-all
on a torus as seen from one node. Run alone, it prints the flits per round on
each ingress and egress of the workload node (64 each, of which 28 local on
each X link).

``model/make_cases.py`` writes the four files in ``tests/cases/``. All are
read with ``$readmemh`` and begin with a comment line that names the script.
It also builds the workload's phase schedules, as described in
`Workload`_, the link-balanced one by a seeded search, so that the files are
the same on every run. ``model/phase_load.py`` prints each schedule's load on
every link and phase for both rules of the other nodes' tables.

.. list-table::
   :header-rows: 1

   * - File
     - Layout
   * - ``route_table.hex``
     - word 0 is the number of cases; each case is one word: 15:0 the
       ``NODE`` value, 19:16 ``dest_x``, 23:20 ``dest_y``, 26:24 the ingress
       (0 to 3 a link, 4 the host), 30:28 the exit (0 to 3 a link, 4 the
       host, 5 dropped), 31 a route error
   * - ``workload.hex`` (full rate), ``workload_spare_cycle.hex``,
       ``workload_link_balanced.hex``
     - word 0 ``NODE``, 1 ``PHASE_LEN``, 2 ``PHASE_COUNT``, 3 the length of
       the host sequence; from word 16, 64 phase entries per link; from
       word 272, the host sequence (3:0 ``dest_x``, 7:4 ``dest_y``)

After a change to the model, ``python3 model/make_cases.py`` rewrites the
files.

Late change
-----------

The late change is verified by this testbench with ``eco/late_change_tb.patch``
applied, against ``shuffle_top`` with ``eco/late_change.patch``. Its cases
are added to ``bubble``, ``phase_heads``, ``core_reset`` and ``neighbour``,
so ``tb/runs.txt`` keeps its twelve runs. On the frozen RTL each of the four
runs fails at its first new case, with a local flit that leaves ahead of an
aged transit flit.

A transit flit is in its landing buffer 6 cycles after its ``rx`` transfer, or
7 for a turn (:doc:`spec`, transit latency). Its age counts the phase starts
seen while the entry is held, the age and the aged-head flag are each
registered, and a flit reaches ``tx`` 2 cycles after admission. While a local
flit waits for every slot, a lone transit flit therefore shows at ``tx`` between
``PHASE_LEN + 10`` and ``2 x PHASE_LEN + 9`` cycles after its ``rx`` transfer,
one cycle later for a turn, and always at the same offset of the phase. The
specification does not say whether the entry is held from the cycle of the
landing input register or from the cycle after, so the testbench accepts a
lead of 10 or 11 cycles (11 or 12 for a turn), one value for every flit of a
case.

The scoreboard judges the admission order only on a link where the case keeps
a local flit of the current phase ready in every slot, ``tx_ready`` high and
credits to spare, and only for flits shown after 8 settled cycles. A transit
flit that shows before its earliest aged cycle has passed a local flit while
young. A local flit must not show while a transit flit for the link is past
its latest aged cycle, with one cycle of slack and one more slot for each aged
transit flit shown since that cycle. The other cases check the order of exits
directly. All cases use a single phase whose entry names the destination one
hop along the link, with no budget, so that a backlog of local flits offers
one in every slot.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Case
     - Check
   * - ``bubble``
     - ``yp`` at 1 credit with a turning flit and a local flit waiting for
       100 cycles in phases of 8 cycles, then 8 straight flits. The credit
       limit is lifted afterwards.
     - the 8 straight flits pass on 1 credit, the aged turning flit does not
       leave before 2 credits and then leaves ahead of the local flit
   * - ``bubble``
     - ``yp`` held with 3 local flits on its transmit side, 6 straight and 6
       turning flits aged in its landing buffers and 4 local flits behind
       them, then released.
     - after the 3 held flits the 12 transit flits leave ahead of every
       local flit, straight and turning flits alternating
   * - ``bubble``
     - S5. ``xp`` with a backlog of 100 local flits, then 8 straight flits
       back to back, which fill its straight landing buffer.
     - the eighth flit shows within ``2 x PHASE_LEN + 18`` cycles (34) of its
       ``rx`` transfer, which is its own lead of 10 or 11 cycles and two
       phases, 7 slots for the flits ahead and one of slack
   * - ``bubble``
     - The existing case of a phase of 2,000 cycles, in which the waiting
       straight flits are young.
     - a local flit of the current phase is among the first 4 exits
   * - ``phase_heads``
     - Straight flits into ``xp`` and ``xm`` and turning flits into ``yp``
       and ``ym``, one into each link every 9 cycles in phases of 8 cycles,
       so that they arrive at every offset of the phase and each is alone in
       its landing. Then straight flits into ``yp`` and ``ym`` in the same
       way.
     - each flit shows at the offset of the phase that its own landing write
       gives, the waits falling by one a step from ``2 x PHASE_LEN + 9`` to
       ``PHASE_LEN + 10`` (one more for turns), and every landing of a sweep
       at the same offset
   * - ``core_reset``
     - ``xp`` held for 120 cycles before the reset of 48 cycles, so that the
       reset finds its landing full of aged flits, which are lost with it.
       The sweep of ``phase_heads`` into ``xp`` then runs on a fresh
       ``RUN``.
     - every flit waits for two phase starts of the new run, as in
       ``phase_heads``
   * - ``neighbour``
     - ``yp`` held with 3 local flits on its transmit side, 6 straight and 6
       turning flits in its landing buffers and 6 local flits behind them,
       in phases of 16 cycles. The ``yp`` neighbour is down for 80 cycles,
       and ``tx_ready`` returns 10 cycles after the link is up again.
     - after the 3 held flits the 12 transit flits leave ahead of every
       local flit

A neighbour reset does not write the landing buffers, and the phase sequencer
keeps running because ``RUN`` stays set. The flits keep their place
(:doc:`interface`, link protocol) and their ages go on counting. Within the
10 cycles after the link returns a landing written at the outage could see at
most one phase start, so the order in ``neighbour`` also shows that the ages
were kept. A core reset empties the landing buffers, so only flits written
after it are judged.

The sweep of ``phase_heads`` covers both landings of all four partitions,
since a fault in one instance's landing shows only on its own link. With
``xp`` and ``yp`` alone it missed the top's mutant 101 of the late change,
which holds the aged-head flag of ``u_link_ym``'s turn landing at 1. The
wider sweep made the ``phase_heads`` run of seed 11 about 850 cycles longer
(from 60 to 61 us of simulated time).

The new cases add about 4,000 cycles to the twelve runs, about 1% of their
390,000, and between 700 and 1,250 to each of the four runs.

Not checked
-----------

- Scan: ``scan_en`` and ``test_mode`` are held at 0 and ``scan_out`` is not
  looked at.
- A random start state in the RTL runs. The simulator starts every flop at
  zero unless told otherwise; sign-off repeats the runs on the netlists from
  random starts and from all ones.
- The cycle in which the first phase starts, and so a phase schedule that is
  shifted as a whole. The budget is checked as a bound per round, not per
  phase.
- Saturation of ``SELF_DROPS`` and ``ROUTE_ERRORS`` and the wrap of
  ``TX_FLITS`` and ``RX_FLITS`` at 2\ :sup:`32`.
- Host flits addressed outside the torus, which have no outcome (R8).
- Bits written outside the fields of a register, and whether a write to a
  read-only register completes with ``pslverr`` (only that it has no effect).
- The owed credits in ``CREDITS`` right after a core reset, where 0 and 64
  are both taken.
- That the core leaves reset exactly 5 cycles after ``rst_n`` rises, and the
  configuration bus's time-out, which no port can reach.
- A change of ``PHASE_LEN``, ``PHASE_COUNT`` or a phase entry while running;
  the phase rule is not judged after one.
- The age of landing flits held while ``RUN`` is clear, because the phase
  that ends when ``RUN`` is cleared may or may not count as a phase start.
- The admission order with aged transit in random traffic, where the cycle of
  a landing write is not known at the pins.

Mutants
-------

Sign-off draws mutants of the RTL and runs every test of the top-level bench
against them. The mutants that survived an earlier version of the testbench
are caught as follows, change nothing that the interface defines, or need more
traffic than a simulation can run. Four survivors of the local path change
alter only when a flit is offered, which the top-level bench times in one
case alone (the first flit of a phase after a carry-over); the local path unit
bench catches them, and its runs are outside the sign-off's mutant check.

A row marked proven rests on a miter of the unit against its mutated copy
(``model/formal/mutants``), with every input free. Reset is asserted for the
first two cycles and every later reset lasts at least two. The registers
without reset and the memories are taken to agree after the first reset edge,
memory read data is shared, and every memory access is compared. Gated
clocks are modelled as enables, and unknown values are not covered. The
``local_queue`` miter also assumes the held-flit bound of
``make prove-local-queue-held``. ``make prove-mutants-catches`` runs the same
miter on a phase table that shows unwritten entries and must fail. Only that
miter is seen to fail in the repository's checks. The ``transit_buffer``
miter caught an observable change of ``bypass`` in a scratch run only at
depth 12, because the first stored flit needs a lane's credits used up.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - a bit of the local slot map stuck free (``local_slot_pool``)
     - ``host``: every local queue filled to its last slot, so the slot is
       given out twice and a flit is overwritten
   * - the nonempty flag of one destination stuck at 0
       (``queue_pointers``)
     - ``routes``: every destination queue of every link holds three flits
       at once, so a second flit rewrites the head
   * - ``credit_one`` ignoring unpaid flits (``link_egress``)
     - ``neighbour``: the neighbour returns one credit to a link with two
       flits held, and a straight flit behind them is sent on it
   * - the upper half of ``TX_FLITS`` never stepping (``link_counters``)
     - ``host``: more than 65,536 flits on every link, then the counters are
       read
   * - ``phase_start`` ignored for ``next_follows`` in the head fetch
       (``local_path``)
     - ``phase_heads``: entry writes that restart the fetch just before a
       phase start, with single flits arriving as the queue is loaded again
   * - ``entry_dest == current_dest`` stuck at 0 (``local_path``)
     - ``phase_heads``: consecutive phases with one destination
   * - ``target >= position`` stuck at 0 in the steering table for
       coordinate 8 (``ring_direction``)
     - not observable: ``NODE`` accepts no ring of more than 8 nodes, so a
       host flit with coordinate 8 lies outside the torus and is dropped
       before the table entry is used
   * - ``!next_allowed`` inverted in the next head's arrival
       (``local_queue``)
     - local path unit bench, directed run with ``+slots``: no next head is
       ever held, and the first flit of a phase is offered a cycle late
   * - ``fetch_budget == 1`` stuck at 0 in the fetch budget's zero flag
       (``local_queue``)
     - local path unit bench, directed run with ``+slots``: a phase reads past
       its budget into a carry-over to a disabled phase, and the phase after
       gets no next head
   * - ``entry_budget_one`` stuck at 1 behind a held next head
       (``local_queue``)
     - local path unit bench, ``second_offer``: the flit behind the next head
       is not read in the ``phase_start`` cycle and is offered a cycle late
   * - ``next_fetched`` stuck at 0 (``local_queue``)
     - local path unit bench, ``second_offer``: the next head is read again in
       every cycle, enqueues stall, and a flit staged two cycles before the
       change is offered a cycle late
   * - bit 1 of the select stuck at 1 where the fetch budget's zero flag is
       loaded at a carry-over (``local_queue``)
     - ``phase_heads``: carry-over of two held flits. Synthesis builds the
       select as the inverse of ``held_at_carry``, so the mutant reads entry
       0 for two held flits (and entry 1 for three, which never occur). With
       two flits held at the change the flag then follows a budget of 0 and
       stays clear under a new budget of 1 or 2. The phase reads past its
       budget and keeps its second flit register, the next destination gets
       no next head, and its first flit leaves 13 cycles after the carried
       phase's first flit instead of 12. The lone-flit case of
       ``phase_heads`` checks the other reading, in which the index itself
       has bit 1 forced, and does not catch this mutant.
   * - ``phase_start`` ignored where a lookup in its decide step returns to
       its count probe (``local_path``)
     - local path unit bench, directed and random runs, every seed: a late
       lookup decides against the queue that the phase start unloaded,
       takes a carry-over for a load, and offers a flit twice or out of
       order
   * - ``phase_closing`` not set at the start of a phase of 8 cycles
       (``phase_sequencer``)
     - not caught. A late phase of 8 cycles then drops its lookup a cycle
       later, so the lookup of the next phase completes in its cycle 7
       instead of 6, where the next head is still read in time. The local
       path unit bench, with its sequencer model changed the same way, sends
       10,161 flits instead of 10,168 in its random run of seed 1 and breaks
       no rule. What is lost is an enqueue or prefetch slot, which no test
       times
   * - ``load_count != 1`` stuck at 1 (``local_queue``)
     - no longer in the RTL: the pointer at a load now follows
       ``load_unread_one``, which replaced the compare when the next head
       fetch was added
   * - ``arrival_lane == granted_queue`` stuck at 1 in ``bypass``
       (``transit_buffer``)
     - not observable, proven: the outputs and memory accesses of
       ``transit_buffer`` equal the design's from reset (k-induction of depth
       6, ``make prove-mutants``, 17 s). An empty queue is eligible only for
       a flit arriving on its own lane, so a grant to an empty queue already
       implies that the lanes match. The induction closes with three
       invariants of the design copy, which are asserted and proven with the
       miter. An empty queue has a count of 0, the queue of a pending refill
       is not empty, and a queue that is not empty and holds other than one
       flit knows its second slot or has its refill pending.
   * - the reset of the head slot of transit queue 2 written to queue 0
       (``transit_buffer``)
     - not observable, proven with the same miter and invariants as the lane
       match above (k-induction of depth 6, 15 s). The head slot of an empty
       queue is never read, because a grant to an empty queue always passes
       the arriving flit around the memory, and the first flit stored in the
       queue sets its head slot.
   * - ``unload`` ignored for ``pointer_pending`` (``local_queue``)
     - not observable, proven: the outputs and memory accesses of
       ``local_queue`` equal the design's from reset (k-induction,
       ``make prove-mutants``). No read is made in an unload cycle, so the
       mutant clears the pointer there as the design does.
   * - ``read_returning`` reset to 1 (``phase_table``)
     - not observable, proven: the outputs and memory accesses of
       ``phase_table`` equal the design's from reset, for every reset of at
       least two cycles (k-induction, ``make prove-mutants``). In a
       four-state run the read data register can still go unknown until the
       first access after power-on, which reaches ``apb_prdata`` only in
       write responses, whose data the interface does not define.
   * - bit 26 of ``RX_FLITS`` stuck at 0 (``link_counters``)
     - not reached in simulation: the bit first sets after 2\ :sup:`26`
       (67,108,864) flits received on one link, which take at least as many
       ``clk`` cycles (79 ms at 1.176 ns), about 850 times the length of
       ``host``
