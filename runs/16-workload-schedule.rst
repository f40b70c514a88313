Workload: the load of each link in each phase, and the steady state
===================================================================

Release 1.0 measured 3.819 flits per cycle in the workload run, one round
after the warm-up. This fifth attempt at the 4.0 goal looked at the phase
schedule that the workload programs, and measured every schedule at steady
state. The RTL is not changed.

Load of each link
-----------------

``model/phase_load.py`` adds up, for every phase, the flits that each link
of the node carries when every node runs the schedule, local and transit,
turns included. It follows each message hop by hop under two rules for the
other nodes' tables. In the translated torus every node uses the same
offsets, so each link carries its own message and the transit of the nodes
behind it. In the turned torus a node of the other parity uses the half-turned
image of the table, as the bench's link peers model it, so that every hop
turns the flit's frame once more and a message's hops alternate between the
two links of a dimension. The share is the load of a phase if every link
carried its round evenly. Over and under add up the flits above and below the
share over a round, and the swing is the range of the running excess, which
the transit buffers must hold.

.. list-table::
   :header-rows: 1

   * - Schedule, torus
     - Share
     - X links, least to most
     - Y links, least to most
     - Over a round, X and Y
     - Swing, X and Y
   * - hop-paired, translated
     - 28
     - 0 to 56
     - 0 to 56
     - 224, 350
     - 84, 112
   * - hop-paired, turned
     - 28
     - 28
     - 14 to 42
     - 0, 14
     - 0, 14
   * - link-balanced, translated
     - 24
     - 24
     - 0 to 96, 0 to 72
     - 0, 384 and 296
     - 0, 200 and 154
   * - link-balanced, turned
     - 24
     - 24
     - 16 to 48
     - 0, 192
     - 0, 108 and 104

The hop-paired rows are for messages of 14 flits. Release 1.0's schedule is
the same one with 16, and its loads scale by 16/14. The hop-paired schedule is
therefore balanced in the turned torus, which the bench runs, and far from it
in the translated one. The link-balanced schedule sends a destination k X
hops away over k phases of 24 / k flits, in a phase whose other X link also
sends k hops, so its X links carry exactly 24 in every phase under both
rules. Its Y links also carry the X messages' turns, 24 x (Y hops) / k a
phase, which no pairing keeps within 24 for the 18 X destinations with more Y
hops than X hops. Their surplus alone is 384 flits a round on ``yp`` and 288
on ``ym``, and the search in ``model/make_cases.py`` reaches 384 and 296. The
worst phases pair a 1-hop X message whose destination is 4 rows away with
one 3 hops the other way (``--phases`` prints every phase).

.. code-block:: text

    schedule link_balanced: 64 phases of 25 cycles, 1600 slots a link a round
      translated torus, share 24 flits a link and phase
        link  least  most  exact  over  under  round  swing
        xp       24    24     64     0      0   1536      0
        yp        0    96     12   384    384   1536    200
       58    24    24    96     0  xp:3,5/24 xm:1,1/24

The tables allow the link-balanced schedule: ``PHASE_COUNT`` reaches 64,
the budget field (12 bits) holds 24, 12, 8 and 6, ``PHASE_LEN`` may be 24 or
more, and a destination may stand in consecutive phases, where the live head
carries over.

Steady state
------------

``make workload-sweep`` runs the workload over seeds 1 to 32 with a given
number of rounds ahead of each window. Each cell gives the mean and, in
parentheses, the worst seed. Release 1.0's schedule ran in a copy of the
bench folder with its own ``workload.hex``, on the same bench.

.. list-table::
   :header-rows: 1

   * - Rounds ahead
     - Release 1.0, hop-paired, 16 flits in 32 cycles
     - Hop-paired, 14 flits in 29 cycles
     - Link-balanced, 24 flits in 25 cycles
   * - 1
     - 3.811 (3.689)
     - 3.843 (3.406)
     - 3.572 (3.484)
   * - 4
     - 3.738 (3.195)
     - 3.796 (2.864)
     - 2.188 (2.090)
   * - 8
     - 3.381 (2.633)
     - 3.769 (2.619)
     - 2.134 (2.066)
   * - 16
     - 3.464 (2.375)
     - 3.767 (2.514)
     - 2.433 (2.076)
   * - 24
     - 3.485 (2.388)
     - 3.861 (3.840)
     - 3.123 (2.083)
   * - 32
     - 3.427 (2.366)
     - 3.861 (3.840)
     - 3.513 (3.252)
   * - 40 and 48
     -
     - 3.861 (3.840) both
     - 3.265 (2.257), 2.468 (2.218)

Release 1.0's schedule does not settle. A trace of seed 1 over 50 half rounds
(a scratch copy of the bench printing the flits of each link every half
round) showed rounds in which every link fell to between a third and three
quarters of its slots and the host stream to between a quarter and three
fifths of its rate, about every 9 rounds, with full rounds in between. Within one seed the two-round figure ran from 2.45 to 3.85
as the window moved. Holding the DMA to a few phases ahead of the schedule
changed nothing unless the lead was 2 phases or less, and then the collapses
moved but stayed.

The cause is the host path. The schedule asks for 63 x 16 / 1024 = 0.984
host flits per cycle, but the stream's median over the windows was 0.90 to
0.92, because every local flit of an X link takes two cycles of the local
queue's single port and the head reads take it ahead of enqueues. The local
stores fall behind until a phase finds its queue empty, its slots go idle,
the transit that they would have carried goes idle a phase later at the
neighbours, and the figure falls until the stores catch up. A phase longer
than its messages need lowers the host demand, and the hop-paired schedule
was run with other message sizes and phase lengths (scratch runs, seeds 1 to
8, and seed 1 alone where marked):

.. list-table::
   :header-rows: 1

   * - Flits, phase length
     - Host flits a cycle needed
     - Bound, 4 x 2M / length
     - 4, 8 and 16 rounds ahead
     - 24 and 32 rounds ahead
   * - 8, 17
     - 0.926
     - 3.765
     - 3.765, 3.762, 3.756
     -
   * - 16, 34 (seed 1)
     - 0.926
     - 3.765
     - 3.765 at 5 to 25 rounds
     -
   * - 10, 21
     - 0.938
     - 3.810
     - 3.806, 3.779, 3.764
     -
   * - 12, 25
     - 0.945
     - 3.840
     - 3.817, 3.825, 3.794
     - 3.538 (2.558), 3.807
   * - 13, 27
     - 0.948
     - 3.852
     - 3.822, 3.807, 3.734
     -
   * - 14, 29
     - 0.950
     - 3.862
     - 3.807, 3.836, 3.852
     - 3.859 (3.840), 3.859
   * - 16, 33 (seed 1)
     - 0.955
     - 3.879
     - 3.643 to 3.859, and 2.534 at 21 rounds
     -
   * - 16, 32 (release 1.0)
     - 0.984
     - 4.000
     - see above
     -

Messages of 14 flits in phases of 29 cycles gave the best settled figure.
From 24 to 48 rounds ahead, 31 of the 32 seeds measure 3.862 and seed 6
measures 3.840, with the host stream at 0.950 flits per cycle, so nothing is lost beyond the spare cycle of
each phase. The link-balanced schedule, at the same host demand, keeps its
Y links' surplus in the transit buffers and their credits. The surplus of
up to 108 flits exceeds a buffer's 64 slots, its figure had not settled
after 48 rounds, and it stays at 2.1 to 3.5.

Taken
-----

The specification gives software the hop-paired schedule with messages of 14
flits, ``PHASE_LEN`` 29 and ``PHASE_COUNT`` 32, and with the half-turned
table on the nodes of the other parity (:doc:`../doc/spec`, Phase schedule).
The workload now runs it with 24 rounds ahead of a window of two rounds, and
then, from an empty block, the link-balanced schedule with 8 rounds ahead of
its window, whose figure prints as ``flits_per_cycle_link_balanced``. The
phase rule, the scoreboard and the latency bound are checked as before in
both. The run is 69,588 cycles long, against 13,772 before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This change (sign-off bench, seed 1)
   * - ``flits_per_cycle``
     - 3.819 (one round ahead)
     - 3.862 (24 rounds ahead)
   * - ``host_flits_per_cycle``
     - 0.932
     - 0.950
   * - ``flits_per_cycle_link_balanced``
     -
     - 2.066 (8 rounds ahead)

Not done
--------

The idle slots at steady state were not counted by cause with probes, as in
run record 11. The figure, 3.862 against a bound of 4 x 28 / 29 = 3.862,
leaves nothing to count beyond the spare cycle of each phase, which is 0.138
flits per cycle of the 4.0. That cycle is there for the host path, and its
cause is the local queue's single port. Removing it is an RTL change to the
local queue and steering (a second port or a wider word, so that an enqueue
does not wait for a read), which needs its own review and the re-closure of
both levels, and was not started. The goal stays open in ``signoff/pending``
with 3.862 and this cause. The sweep runs the bench in four states on the
project's simulator, and sign-off builds it with its own, and the two agree
on seed 1 (3.862).
