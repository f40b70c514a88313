Workload throughput
===================

The goal is 4.0 flits per cycle over the workload's steady-state window, so
every egress must send in every cycle.

First workload. Each neighbour offered, at full credit rate, the
destinations that dimension order brings to its ingress in one round, in
random order and whatever the block sent. It measured 3.85 to 3.90
(3.90 with seed 1). Probes in a scratch copy counted each egress's idle
cycles over 2,048 window cycles: xp 74 to 76, xm 76 to 84, yp 25 to 31, ym 0.
In every idle cycle of an X egress nothing was eligible: the local budget
was spent or its head not yet fetched, and the straight landing was empty
while the opposite ingress held about 50 straight flits in a pool of 60 or
more. That pool's departures stalled for want of a straight lane credit, and
every stall lost an arrival. The neighbours offered exactly critical load
with no feedback, so the figure measured the bench's own contention.

Second workload. The rest of the 8 x 8 torus is taken from the block itself:
a half turn about the middle of a link swaps its two nodes and keeps
dimension order and the tie rule, so each neighbour sends back what the block
sent on that link, turned, and returns the credits that the block returned,
4 cycles each way. That is exact for a torus of identical nodes running
images of one schedule. The schedule (32 phases of 32 cycles, one 16-flit
message a destination) carries 64 X and 64 Y flit-hops in every phase.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - flits_per_cycle
   * - first workload, committed RTL
     - 3.85 to 3.91
   * - whole-torus model, old phase table
     - 3.56
   * - whole-torus model, new table, seeds 1 to 4
     - 3.558, 3.617, 3.514, 3.547
   * - committed bench, recorded run
     - 3.579
   * - scratch RTL: longest-queue-first departure in the transit buffer
     - 3.806, 3.787
   * - scratch RTL: that, with a 16-entry straight landing and 16 credits
     - 3.840, 3.827

The design is now the cause. With seed 1, xp idles 271 of 2,048 cycles, 74
for want of credits and 197 with straight flits waiting at the opposite
ingress, whose round-robin departure alternates straight and turn picks and
so feeds the straight lane at 0.5 flits per cycle in phases without a local
flit. Two attempts are measured above in scratch copies of the RTL and not
taken into the design. Longest-queue-first departure is the next RTL change
proposed; about 5% then remains in the single departure per cycle shared by
the straight and turn lanes and in head fetches at phase changes, which a
second departure path for the straight queue would address.

Third attempt
-------------

A trace of the +X egress with the longest-queue-first copy showed the
remaining idle cycles. With its local message sent, the egress took one
straight flit in every other cycle while the -X ingress held 6 or 7 straight
flits and 11 to 13 straight lane credits: the turn +Y queue was longer, so
longest-queue-first alternated the two. The X egress gets transit from the
opposite ingress alone, while a Y egress also has straight transit, so the
straight queue now leaves first and the other queues share the rest in
round robin (review item R10). Two further changes were measured on top of
it in scratch copies: 8 eject credits with 8-entry collection buffers, since
a Y ingress stalled for want of eject credits, and a read of an empty local
head ahead of the host's enqueue.

The figures below come from a scratch Verilator build of the committed bench
with probes, on the four seeds shown, so they differ from sign-off's
simulator by seed.

.. list-table::
   :header-rows: 1

   * - RTL
     - seeds 1 to 4
     - mean
   * - committed before this change
     - 3.483, 3.534, 3.551, 3.622
     - 3.548
   * - straight queue first (taken)
     - 3.792, 3.758, 3.814, 3.739
     - 3.776
   * - that, with 8 eject credits
     - 3.830, 3.803, 3.843, 3.765
     - 3.810
   * - that, with the 16-entry straight landing
     - 3.831, 3.858, 3.850, 3.743
     - 3.821
   * - longest queue first, 16-entry landing
     - 3.840, 3.827, 3.819, 3.751
     - 3.809
   * - that, with 8 eject credits
     - 3.829, 3.843, 3.815, 3.584
     - 3.768
   * - straight first, 8 eject credits, local head read first
     - 3.806, 3.806, 3.810, 3.670
     - 3.773

Only the straight-first departure is taken into the design: it costs no
cells. The eject credits would add 4,096 flops to the spine and the larger
landing 2,048 to each partition, for about 0.04 flits per cycle. In the
straight-first copy the X egresses still idle 101 to 148 of 2,048 window
cycles, every one with the opposite straight queue empty, mostly while the
local head is not yet read (55 to 87) or the next phase's queue is loading
(20 to 48). The Y egresses idle 58 to 85 cycles with neither transit lane
holding a flit. The schedule runs every link at exactly its capacity, so an
idle slot is never made up, and the goal of 4.0 needs a design in which no
egress idles at all in steady state. That is the third attempt that missed
it, so the goal stays listed with its best figure and this cause.
