Workload at full rate: the count by cause, and the eject lanes
==============================================================

Release 1.1 measured 3.862 flits per cycle on the spare-cycle schedule, 14
flits in phases of 29 cycles, whose bound that figure is. The requirement is
link rate, so the workload now runs the full-rate schedule, the same
hop-paired phases with 16 flits in phases of 32 cycles (``PHASE_LEN`` = 2M).
Run record 16 had put the spare cycle down to the local queue's single data
port. This sixth attempt counted where the slots go at full rate before any
RTL change, and the count pointed elsewhere, at the eject lanes.

Method
------

The RTL and bench were copied to a scratch folder. A probe module,
instantiated in the copy of the bench, classified every cycle of the
two-round window (2,048 cycles) that follows 24 rounds of the schedule, in
four states on the project's simulator, seeds 1 to 8. It counts each
partition's data-pair port by use, the staging buffer's occupancy, the host
stream's cycles by the partition that held it, and each link's slots: sent,
or idle with the first cause that holds (egress full, no egress credit for
the offered flit, the phase's flits in the store but not yet at the head,
the phase's flits not yet in the store, which means still staged or
upstream, and no transit flit). A phase is short when it ends with budget
left. The scratch copies and the probe are not part of the repository.

Count before the change
-----------------------

Seeds 1 to 8 measured 3.665, 2.388, 3.800, 3.595, 3.495, 3.739, 2.758 and
2.741 flits per cycle, with the host stream at 0.620 to 0.981 flits per
cycle. The cells add up the eight windows, 16,384 cycles for each partition.

.. list-table:: Data-pair port of the X partitions
   :header-rows: 1

   * - Use
     - ``xp``
     - ``xm``
   * - enqueue
     - 5,994
     - 5,946
   * - current-head read, at the phase change included
     - 5,464
     - 5,592
   * - next-head read
     - 306
     - 335
   * - idle, staging buffer empty
     - 4,019
     - 2,192
   * - idle, flit staged, store full
     - 237
     - 1,988
   * - idle, flit staged, enqueue held for the pointer table
     - 364
     - 331

.. list-table:: Link slots
   :header-rows: 1

   * - Slot
     - ``xp``
     - ``xm``
     - ``yp``
     - ``ym``
   * - sent
     - 13,232
     - 13,284
     - 13,534
     - 13,549
   * - idle, phase's flits not yet in the store
     - 1,977
     - 1,872
     - 143
     - 218
   * - idle, phase's flits in the store, not at the head
     - 380
     - 444
     - 0
     - 3
   * - idle, no transit flit
     - 711
     - 735
     - 2,309
     - 2,555
   * - idle, no egress credit
     - 84
     - 49
     - 398
     - 59
   * - short phases, of all phases
     - 262 of 512
     - 220 of 496
     - 17 of 96
     - 30 of 128

The host stream moved a beat in 6,715 of the 16,384 cycles and was held by
``xp`` in 2,806, by ``xm`` in 5,063, by the Y partitions in 80 and by several
partitions at once in 1,720. The staging buffers of ``xp`` and ``xm`` held 4
flits in 217 and 1,985 cycles.

The windows are not at steady state. A phase that ends with budget left
leaves its flits in the store, and since each later round sends exactly its
budget they never leave, so every short phase shrinks the store for good.
Once a store is full of such flits its partition holds the host stream, the
other partitions' stores run dry, and the links lose a third or more of
their slots until the phases have sent the leftovers. This is the fall that
run record 16 saw at 0.984 host flits per cycle. In a stretch without short
phases (seed 3) the port of ``xp`` made 16 reads and 14 enqueues in every
phase of its own message, and was idle for one cycle on the pointer-table
hold and for one with its staging buffer empty, so its store fell by two flits
a phase and was refilled only in the phases without a message of its own.

Local path idealised
--------------------

In a copy whose data pair and link table were two-port memories (enqueues and
reads never wait for each other, with the hazard rules that this needs), with
16 staging entries and no pointer-table hold on enqueues to other
destinations, the full-rate figure over seeds 1 to 32 was 3.114 in the mean,
2.074 at worst and 3.814 at best. It is lower than the committed design's
3.485, as in run record 11. The faster store fills the rings, and the X
partitions' stores then filled with leftovers of short phases (``xm`` held the
host stream in 9,993 of 16,384 cycles of seeds 1 to 8). The local path
therefore does not set the full-rate figure.

Candidates
----------

Each was run as a scratch copy over seeds 1 to 32, 24 and 48 rounds ahead,
on the full-rate schedule and on the spare-cycle one. Each cell gives the
mean, the median in parentheses and the worst seed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Full rate, 24 rounds
     - Full rate, 48 rounds
     - Spare cycle, 24 rounds
   * - committed (release 1.1)
     - 3.485 (3.723), 2.388
     - 3.454 (3.745), 2.312
     - 3.861 (3.862), 3.840
   * - A: enqueue held after a take empties a queue only for that
       queue's destination
     - 3.414 (3.795), 2.244
     - 3.513 (3.790), 2.295
     - 3.807 (3.862), 3.248
   * - A and 8 staging entries with 8 steering credits
     - 3.446 (3.800), 2.179
     - 3.308 (3.496), 2.177
     - 3.810 (3.862), 2.372
   * - A and 16 staging entries
     - 3.413 (3.774), 2.361
     - 3.207 (3.425), 2.204
     -
   * - every phase's budget 0 (unlimited), no RTL change
     - 3.540 (3.652), 2.826
     - 3.527 (3.726), 2.444
     - 3.736 (3.734), 3.575
   * - turn lanes 8 deep (buffers and credits)
     - 3.323 (3.616), 2.439
     -
     -
   * - eject lanes 8 deep
     - 3.765 (3.862), 2.609
     - 3.516 (3.731), 2.495
     -
   * - eject lanes 6 deep
     - 3.755 (3.873), 2.609
     -
     - 3.862 (3.862), 3.862
   * - eject and turn lanes 8 deep
     - 3.608 (3.847), 2.698
     - 3.599 (3.865), 2.555
     - 3.862 (3.862), 3.862

Staging entries of 5 and 6 (eight seeds, with A) gave means of 3.193 and
3.322. Messages of 8, 24 and 32 flits in phases of 16, 48 and 64 cycles
(eight seeds, with A and 8 staging entries) gave 2.1 to 3.8 and did not
settle either, and at 16 flits in 33 cycles, 24 in 49 and 32 in 65 the
committed design did not settle (2.1 to 3.9).

Only the eject lanes raised the full-rate figure without lowering the
spare-cycle schedule's. Each ingress's eject lane runs through the spine to a
collection buffer of 4 flits with 4 credits, and its loop from one pick to
the pick that reuses the credit passes six clock edges (the transit queue
head register, ``spine_out``, the spine lane register, the collection
buffer, ``eject_credit`` and the partition's credit pin register). The plan
sized it for the mean eject rate of a Y ingress, 0.5 flits per cycle, but a
message whose last hop ends at the node arrives at one flit a cycle. Held to
4 flits in 6 cycles, the eject queue grew in the shared transit buffer, the
ingress returned fewer credits, the upstream egress lost slots and local
flits (which need 2 credits) ended their phases short. Six entries cover the
loop, and eight gained nothing more. The store's own candidates (A and the
staging entries) lowered the spare-cycle schedule, whose stores then ran
ahead and filled.

Change
------

The collection buffers take 6 flits and the eject lanes 6 credits (commit
539ec72). The spine grows by 8 entries of 256 bits, 2,048 flops; the
partition changes only the reset value of one credit count. Ports and
registers are unchanged.

Count after the change
----------------------

The same probe on the changed RTL, seeds 1 to 8, measured 3.816, 3.875,
3.839, 2.609, 3.883, 3.872, 3.866 and 3.876 flits per cycle.

.. list-table::
   :header-rows: 1

   * - Over seeds 1 to 8
     - ``xp``
     - ``xm``
     - ``yp``
     - ``ym``
   * - sent
     - 15,090
     - 15,056
     - 15,247
     - 15,297
   * - idle, phase's flits not yet in the store
     - 625
     - 443
     - 63
     - 85
   * - idle, phase's flits in the store, not at the head
     - 142
     - 291
     - 1
     - 0
   * - idle, no transit flit
     - 524
     - 529
     - 1,073
     - 919
   * - idle, no egress credit
     - 3
     - 65
     - 0
     - 83
   * - short phases, of all phases
     - 99 of 512
     - 99 of 496
     - 8 of 96
     - 12 of 128

The host stream moved a beat in 7,320 cycles (6,715 before) and was held by
``xp`` in 2,637, by ``xm`` in 3,595 and by several partitions in 2,783. The X
data-pair ports were idle with an empty staging buffer in 2,805 and 2,398
cycles and held for the pointer table in 399 and 340. Seed 4 still fell
(2.609). On top of the change, candidate A lowered the mean of seeds 1 to 32
at 24 rounds to 3.333, and A with 8 staging entries to 3.655, so neither was
taken.

Sweep
-----

``make workload-sweep`` on the changed RTL, seeds 1 to 32, mean (median)
and worst seed, against the committed design's figures from the same
scratch runs as above.

.. list-table::
   :header-rows: 1

   * - Rounds ahead
     - Full rate, before
     - Full rate, changed
     - Spare cycle, changed
     - Link-balanced, changed
   * - 1
     - 3.811 (3.821), 3.689
     - 3.841 (3.858), 3.659
     - 3.864 (3.854), 3.839
     - 3.574
   * - 4
     - 3.738 (3.780), 3.195
     - 3.833 (3.851), 3.570
     - 3.864 (3.862), 3.860
     - 2.173
   * - 8
     - 3.381 (3.635), 2.633
     - 3.455 (3.752), 2.759
     - 3.862, every seed
     - 2.137
   * - 16
     - 3.464 (3.677), 2.375
     - 3.706 (3.790), 2.420
     - 3.862, every seed
     - 2.424
   * - 24
     - 3.485 (3.723), 2.388
     - 3.755 (3.873), 2.609
     - 3.862, every seed
     - 3.123
   * - 32
     - 3.427 (3.715), 2.366
     - 3.641 (3.826), 2.518
     - 3.862, every seed
     - 3.497
   * - 48
     - 3.454 (3.745), 2.312
     - 3.529 (3.767), 2.495
     - 3.862, every seed
     - 2.401

The best seeds reach 3.89 (3.896 at 48 rounds), and no seed reaches 4.0 at
any number of rounds ahead. The spare-cycle schedule (``make
workload-sweep-spare-cycle``) now holds its bound of 3.862 on every seed from
8 rounds on, where before the change it needed 24 rounds and one seed stayed
at 3.840. The full-rate figure does not settle: it keeps
falling and recovering as leftovers of short phases fill a store and are
sent again, and the spread between seeds is larger than the change's gain.
