Workload: idle slots by cause and the ceiling of the local path
===============================================================

The workload goal is 4.0 flits per cycle, and the committed design measures
3.78 in sign-off (runs 08 and 10). This fourth attempt first measured where
the slots are lost and how far the local and host paths could go if they
lost nothing, and then redesigned the local path.

Method
------

The committed RTL and bench were copied to a scratch folder and run by the
simulator in four states, ``+test=workload``, seeds 1 to 4 (about 2 s a run).
Probe modules bound into every partition, the spine and the bench wrote one
line per cycle. An idle slot is a cycle with admission's ``spend`` low. With
``tx_ready`` held high in the window every ``spend`` is a transfer at the peer
two cycles later, so the probes classify the 2,048 admission cycles that
start two cycles before the window, and their count of sent flits equals the
bench's on every link and seed. Each idle slot takes the first cause that
holds in its cycle. The scratch copies and probes are not part of the
repository.

Idle slots of the committed design
----------------------------------

Each cell gives seeds 1, 2, 3 and 4, whose figures are 3.794, 3.803, 3.788
and 3.800. Causes that were zero everywhere (skid buffer full, queue empty
for the phase's destination, phase entry not loaded, head not ready without
an enqueue) are left out.

.. list-table::
   :header-rows: 1

   * - Cause
     - xp
     - xm
     - yp
     - ym
   * - no egress credit with a flit offered
     - 0/0/0/0
     - 0/0/0/0
     - 41/0/36/0
     - 10/0/17/19
   * - phase start, head not yet read
     - 4/9/9/6
     - 6/7/8/7
     - 1/2/0/1
     - 0/0/0/0
   * - phase start, first read behind an enqueue
     - 7/4/6/10
     - 12/6/7/4
     - 0/3/0/2
     - 0/1/0/1
   * - mid-phase, head read behind enqueues
     - 40/47/49/58
     - 58/43/37/56
     - 0/0/0/2
     - 0/0/0/0
   * - transit in the spine, at most 3 cycles from the landing
     - 55/46/44/34
     - 31/24/32/26
     - 44/65/60/67
     - 77/95/82/62
   * - transit in an ingress pool
     - 0/0/0/0
     - 0/0/0/0
     - 2/3/1/3
     - 3/1/8/3
   * - transit in an ingress rx or decode register
     - 7/1/5/7
     - 2/5/8/6
     - 4/4/2/4
     - 0/0/0/0
   * - transit still on the link
     - 3/8/7/5
     - 4/9/4/8
     - 9/12/6/10
     - 0/0/0/0
   * - no transit flit in flight
     - 0/0/0/0
     - 1/4/0/5
     - 0/5/7/3
     - 0/0/0/0
   * - all idle slots
     - 116/115/120/120
     - 114/98/96/112
     - 101/94/112/92
     - 90/97/107/85

On the X links the local path loses 51 to 74 slots a link, almost all of them
to the single data port. The X stores stay nearly full (8 to 28 of 253 slots
free), every take lets an enqueue in at once, and enqueues hold 44 to 46% of
the port while a message is open, so a 16-flit message spans 27 to 29 cycles
of its 32-cycle phase. The rest of the X losses, and most of the Y losses,
are transit flits that are still on their way when the slot comes. The Y
credit misses occur while the same link's ingress, which stands in for the
downstream node, holds 47 to 50 flits, most of them in its eject queue behind
4 eject credits.

Ceiling
-------

Each slot-losing mechanism of the local and host paths was removed in a
scratch copy. Some variants ran on the RTL, others on a behavioural local path
with the same ports that keeps the design's port rule, head register and
registered local-available flag and switches each idealisation on by a
plusarg. That model's baseline lies 0.055 below the RTL on seeds 1 to 4 and
agrees with it within 0.001 in the mean of seeds 5 and 7 to 12, and its B and
C variants agree with the RTL copies within 0.02.

- A: the new destination's first flit offered in the phase's first cycle
  whenever its queue holds one.
- B: head reads never wait behind enqueues (the data pair and link table
  made two-port in the RTL copy, which also needed three new hazard rules).
- C: the host stream never blocked behind a partition's full staging buffer
  (steering's staging credit of 4 raised to 64, and to 8,192 as no limit).

Every run below passed the bench's scoreboard.

.. list-table::
   :header-rows: 1

   * - Variant
     - Build
     - Seeds 1 to 4
     - Mean
   * - committed
     - RTL
     - 3.794, 3.803, 3.788, 3.800
     - 3.796
   * - model baseline
     - model
     - 3.778, 3.741, 3.760, 3.687
     - 3.741
   * - A
     - model
     - 3.817, 3.814, 3.769, 3.751
     - 3.788
   * - B
     - RTL
     - 3.805, 3.835, 3.805, 3.797
     - 3.811
   * - C, 64 credits
     - RTL
     - 3.848, 3.861, 3.680, 3.844
     - 3.808
   * - C, no limit
     - RTL
     - 3.825, 3.834, 3.846, 3.878
     - 3.846
   * - A and B
     - model
     - 3.759, 3.776, 3.753, 3.768
     - 3.764
   * - B and C, no limit
     - RTL
     - 3.490, 3.476, 3.763, 3.712
     - 3.610
   * - A, B and C, 64 credits
     - model
     - 3.824, 3.776, 3.839, 3.787
     - 3.806
   * - A, B and C, no limit
     - model
     - 3.660, 3.800, 3.783, 3.787
     - 3.758

The ceiling does not reach 4.0. The best mean is 3.846, from a host stream
that is never blocked, which no buffer of the spine can give (an X staging
buffer then held up to 3,216 flits). The spread between the seeds of one
variant, up to 0.29, is larger than the best gain over the committed design,
0.05. With A and B together the local path loses no slot and a message
leaves in 16.0 to 16.8 cycles from its phase start, yet the figure falls to
3.764, because the idle slots move to the transit side.

The cause is the transit supply of each phase. The straight flits that reach
the opposite X ingress in one phase are the images of what the other X egress
sent about 9 cycles earlier that still have hops to go, so their number swings
from 0 to 32 a phase against the 16 slots that the local message leaves. With
every idealisation on, 86 of the 148 X phases with idle slots held and
received fewer straight flits than those free slots, which accounts for 694
of their 936 idle slots. A trace of xp (seed 2, A, B and C without limit)
shows it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Local flits
     - Idle slots
     - Straight arrivals at the xm ingress
     - Straight flits held at the start
   * - 21
     - 10
     - 1
     - 3
     - 17
   * - 22
     - 16
     - 13
     - 7
     - 0
   * - 23
     - 0
     - 0
     - 32
     - 2

In phase 22 the xm message goes one hop, so its images end at the xm ingress
and bring no straight flit for xp. Every link runs at exactly its capacity and
a phase's budget equals its message, so a slot lost in this way is never made
up. Faster injection also fills the rings: the mean credit count of the xm
egress falls from 21 to 27 to 4 to 6, and local flits, which need 2 credits,
then stop short in their phase.

When the host stream is not blocked, one partition's full staging buffer does
hold the others. With 64 credits the X stores still fill, and steering holds
an X credit count at 0 in up to 1,086 of the 2,048 window cycles, which stops
the host stream for every partition. The in-order 512-bit host stream allows
no other outcome without a buffer as large as the store.

Redesign taken
--------------

The idle slots pointed at the local path, so it was redesigned in a scratch
copy first (the design is in the specification's Local queue section and was
reviewed as cases L1 to L7 of the design review). The second flit register of
the head holds the next destination's first flit once the current phase needs
no more, so the first local flit of a phase is offered in the phase's first
admission cycle, and reads for the head take the data port ahead of enqueues
while the head register has room. It adds 26 flops and no wide register.
Over the four seeds above the prototype measured 3.787, 3.841, 3.828 and 3.812
(mean 3.817), within the spread between seeds, so both designs were run over
32 seeds with the simulator's time unit set to 1 ns (the committed design's
figures move by a few thousandths with it).

.. list-table::
   :header-rows: 1

   * - Design, seeds 1 to 32
     - Mean
     - Median
     - Worst seed
     - Seeds better
   * - committed before the change
     - 3.738
     - 3.779
     - 2.863 (seed 6)
     - 
   * - local path redesigned
     - 3.811
     - 3.821
     - 3.689 (seed 13)
     - 24 of 32

The gain in the median is 0.044, and the paired difference has a mean of
0.073 with a standard error of 0.032. The collapses of seeds 6, 19 and 31
(2.863, 3.502, 3.572) are gone. The final RTL gives the prototype's figure on
every one of the 32 seeds. The host stream slows while a phase drains (0.939
to 0.903 flits per cycle with seed 1), because enqueues then get one port
cycle in three. The goal stays open in ``signoff/pending`` with the ceiling
above and this cause, and the design keeps the redesign.

Weaknesses found
----------------

- The figure is not a steady state. With more rounds of the schedule in front
  of the window the committed design falls, because a shortfall is never made
  up and piles up in the store (after 16 rounds xp held 51 flits for one
  destination, and the X links lost about 250 slots each with the store full
  and the phase's queue empty).

  .. list-table::
     :header-rows: 1

     * - Rounds before the window
       - Seed 1
       - Seed 2
       - Seed 3
       - Seed 4
     * - 1, as in the bench
       - 3.794
       - 3.803
       - 3.788
       - 3.800
     * - 4
       - 3.485
       - 3.719
       - 3.694
       - 3.808
     * - 8
       - 3.786
       - 3.755
       - 3.793
       - 2.670
     * - 16
       - 3.660
       - 3.174
       - 3.179
       - 2.745

- Seed 6 of the workload measures 3.208 within the bench's own window.
- In the simulator's four-state runs the bench clock had a period of 2 ns,
  because the bench has no time unit and the half period of 0.588 ns was
  rounded to 1 ns. The figures count cycles and are not affected, and the
  sign-off's build ran at 1.176 ns (its window of 2,048 cycles lasted
  2,408 ns). The four-state runs now take a time unit of 1 ns.
