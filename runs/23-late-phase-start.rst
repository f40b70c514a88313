Late phase start and re-closure
===============================

A phase whose lookup had not completed at its start was loaded when the
lookup completed, and only then did the lookup of the following phase begin.
With phases of 8 cycles that lookup met the next phase start in its decide
step, which sent it back to its count probe, so the next phase started late
too, and so did every later one. Each phase then sent 3 local flits, in the
first three cycles of the next phase, for good. The first late start came
from an entry rewritten while running, or from the first wrap of the index
after reset or after a ``PHASE_COUNT`` change, because the partition took
the last index of the round from the one that it had seen at the previous
wrap (``wrap_known``, ``wrap_index``).

The repair (commit 8f874a1) gives every partition two flags from the
sequencer on two new spine pins: ``phase_last``, set while the phase is the
last of the round, and ``phase_closing``, set in the last 8 cycles of each
phase. The lookup takes phase 0 after a phase with ``phase_last`` set, so a
round's wrap and a lowered count are looked up like any other phase. A late
phase is still loaded when its lookup completes, but not in its closing
cycles. There the lookup turns to the following phase, which then completes
2 cycles before its start. Phases of 8 and 9 cycles close before any late
lookup can complete, so a late one sends no local flit and the next one is
on time. The specification (Local queue) gives the cycles.

A first form of the repair dropped every late phase, whatever its length.
It was replaced before any layout, because a late phase of 60 cycles would
then lose its whole budget where it had lost a few slots.

Tests
-----

Each case below fails on the local path before the repair
(``tests/cases/bad_late_start.patch``, now a catch case of
``make bench-local-path-catches`` and ``make bench-top-cases-catches``) and
passes on the repaired RTL. The cycles are counted at the ``xp`` pins from
the top's phase start, where a flit admitted in the first admission cycle is
seen 4 cycles later.

.. list-table::
   :header-rows: 1

   * - Bench and run
     - Before the repair
   * - ``tb/top_cases``, ``short_phases`` (the input that showed the fault)
     - ``phase 2 from cycle 1507 sent 3 local flits on xp, in cycles 9 10
       11 after its start, expected 4 in cycles 4 to 7``
   * - ``tb/top_cases``, ``short_phases_unlimited``
     - the same 3 flits, ``expected at least 7``
   * - ``tb/top_cases``, ``stored_start`` and ``stored_start_unlimited``
     - ``stored start, 2 phases: phase 0 from cycle 829 sent 1 local flit
       on xp, in cycles 11 after its start``, and 3 a phase from then on at
       every count from 2 to 9
   * - ``tb/top_cases``, ``count_change`` and ``count_sweep``
     - ``phase 0 ... sent 4 local flits on xp, in cycles 11 12 13 14 after
       its start, expected 4 in cycles 4 to 7``
   * - ``tb/local_path``, ``late_start``
     - ``late start, phases of 8, entry k+1 rewritten in P-5: slot: A3 not
       offered in the first admission cycle of its phase``; 9 of 27 cases
       fail, at phases of 8, 9 and 12 cycles
   * - ``tb/local_path``, ``short_round``
     - every case fails at phase 0 of the second round

``short_phases_nine`` (phases of 9 cycles) sends its 4 flits in cycles 4
to 7 before and after the repair and is kept as the reference. The twelve
runs of the locked top testbench pass before and after the repair, so the
fault was not caught before.

How the cases of the fault behave now, from the top cases bench:

- The input that showed it (entries enabled while running, phases of 8
  cycles, budget 4): from one round after the last write every phase sends
  4 flits in cycles 4 to 7, and without a budget 7 or 8.
- Flits stored before ``RUN`` at counts 2 to 9: every phase from phase 0 of
  the second round on sends its budget (at least 7 without one).
- ``PHASE_COUNT`` from 5 to 3 in phases of 60 cycles, written early in a
  phase: the first phase 0 after it sends in cycles 4 to 7 like every other
  phase. Moved over every cycle of the phase, a write from 5 to 3 in its
  last 5 cycles (cycles 55 to 59, a carry-over lookup) starts the next phase
  late, and one in cycle 54 costs it its next head. From 3 to 5, a write
  after the carry-over into phase 0 is known costs the next phase its next
  head. Every later phase is on time.
- Phases of 9 cycles: 4 a phase in cycles 4 to 7, as before.

The workload
------------

The locked testbench's workload run on the repaired RTL measured 2.991
flits per cycle on seed 1, against 3.860 before. The old local path with the
new spine gives 3.860 again, and the first form of the repair and the final
one both give 2.991, so the figure moves with the lookup of the wrap, which
changes the history that the warm-up leaves in the stores. The full-rate
schedule does not settle (run record 19), and over seeds 1 to 32 with the
project's simulator (``make workload-sweep``) the repaired RTL does no worse:

.. list-table::
   :header-rows: 1

   * - Flits per cycle, 24 rounds ahead
     - Mean
     - Median
     - Worst
     - Best
     - Seed 1
   * - before the repair
     - 3.755
     - 3.873
     - 2.609
     - 3.891
     - 3.816
   * - after the repair
     - 3.811
     - 3.870
     - 3.351
     - 3.895
     - 3.874

48 rounds ahead the mean is 3.431 after the repair and 3.529 before. The
spare-cycle schedule (``make workload-sweep-spare-cycle``) still holds its
bound of 3.862 on every seed from 8 rounds on.

Layout
------

The repair is a new run of every level from an empty build folder
(``make finish-link_partition views-link_partition finish-shuffle_top``,
then ``make eco``), as for run record 22, because it adds two partition pins.
The partition came out 0.09% fuller than in run record 22 (53.88%), almost
all of it in the timing repair's inverters (1,709 against 1,350). The top's
SLVT share rose from 0.13% to 2.02%, far below its limit.

The late change
---------------

The first change on the new partition joined the loads of one signal of
the old cones onto a frozen inverter, 263 loads on an ``INVx2``::

    263  271.3 2221.5  568.3 1353.1 ^ rebuffer1858/Y (INVx2_ASAP7_75t_R)
                            -1698.1   slack (VIOLATED)

The repair round after it closed setup, but resized 90 frozen cells and
moved 4, against the change's own targets of 20 and 4, and left the
partition at 54.04% of its rows, over the specification's 54%. The repair
now marks the frozen cells do-not-touch, so it buffers that net and sizes
only the change's own cells (commit 9154c2a). That gave 0 resized and 0
moved, but 54.004% (0.86 um2 over). The patch then gave each copied gate the
nearest free spare gate of its cell within 20 um, where the specification
had placed NAND, NOR and mux spares beside the admission unit from the first
layout (commit 70073ae). 16 copies took spares.

.. list-table::
   :header-rows: 1

   * - Late change in the partition
     - Goal
     - First
     - Frozen cells held
     - Spare gates
     - Run record 22
   * - cells added
     - 1,500
     - 822
     - 702
     - 653
     - 1,344
   * - cells removed
     - 1,300
     - 400
     - 400
     - 400
     - 1,158
   * - cells resized
     - 20
     - 90
     - 0
     - 0
     - 5
   * - cells moved
     - 4
     - 4
     - 0
     - 0
     - 0
   * - setup at SS after the change (ps)
     -
     - +23.9
     - +55.9
     - +56.3
     - +52.1
   * - utilization (limit 54%)
     -
     - 54.04%
     - 54.004%
     - 53.98%
     - 53.89%

The first one's sign-off was started and stopped once its figures had been
read, and the second ran in a build folder of its own, so neither has a
sign-off verdict. The frozen
list was written again by ``make eco-frozen-except`` (400 removed cells,
none moved).

Verdicts
--------

Each level ran ``signoff run --record`` on its own cores, partitions first:
the partition on 8, the changed partition on 6, the top on 5 and the changed
top on 4. ``--record`` was needed because the figures move with the RTL (the
top's workload among them), so each run wrote its row of
``runs/signoff.csv`` and did not compare. The partition's first run, without
``--record``, was stopped after its lock check.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run record 22
   * - ``link_partition``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``shuffle_top``
     - SIGNOFF OPEN, 28 passed, goals open on ``bench_flits_per_cycle``
       2.991 against 4.0 (its pending row)
     - SIGNOFF OPEN, 29 passed, 3.860
   * - ``link_partition_eco``
     - SIGNOFF PASS, 29 passed, frozen among them
     - SIGNOFF PASS, 30 passed
   * - ``shuffle_top_eco``
     - SIGNOFF OPEN, 29 passed (frozen 24 of 24 among them), goals open on
       ``bench_flits_per_cycle`` 3.878 against 4.0 (its pending row)
     - SIGNOFF OPEN, 30 passed, 3.864

The lines of each level::

    SIGNOFF PASS link_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shuffle_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
            fail bench_flits_per_cycle: 2.991 (at least 4)
    PASS  frozen       7 of 7 items passed, 156 s
    SIGNOFF PASS link_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       24 of 24 items passed, 202 s
    SIGNOFF OPEN shuffle_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``link_partition``
     - ``shuffle_top``
     - ``link_partition_eco``
     - ``shuffle_top_eco``
   * - setup at SS, hold at FF (ps)
     - +57.3, +13.2
     - +77.5, +5.4
     - +53.7, +13.2
     - +79.1, +5.4
   * - run record 22
     - +72.7, +14.3
     - +93.5, +5.3
     - +52.1, +14.3
     - +93.5, +5.3
   * - placed cells, cell area (um2)
     - 37,371, 6,502
     - 53,041, 9,191
     - 37,624, 6,523
     - 53,041, 9,191
   * - synthesized cells
     - 28,492
     - 31,856
     - 28,506
     -
   * - utilization (limit 54%)
     - 53.88%
     -
     - 53.98%
     -
   * - IR drop (limit 0.5% partition, 2.5% top)
     - 0.36%
     - 2.19%
     - 0.36%
     - 2.20%
   * - power over the workload's window (mW)
     - 59.03
     - 256.22
     - 59.24
     - 257.43
   * - workload flits per cycle, full-rate and link-balanced
     - 3.884, 2.101
     - 2.991, 2.067
     - 3.876, 2.079
     - 3.878, 2.082
   * - transit latency (cycles)
     - 9
     - 9
     - 9
     - 9
   * - mutants caught, all and control
     - 96.7%, 75%
     - 93.3%, 100%
     - 96.7%, 75%
     - 93.3%, 100%
   * - drc, default draw
     - 0 beyond stock (32,267 stock markers)
     - 0 beyond stock (275,472)
     - 0 beyond stock (34,641)
     - 0 beyond stock (276,899)

The partition's six mutant survivors are of the same kinds as in run record
22. The top's check leaves two, both of this repair: ``phase_start`` ignored
where a lookup in its decide step returns to its count probe, which the
local path unit bench catches on every seed (a flit offered twice or out of
order), and ``phase_closing`` not set at the start of a phase of 8 cycles in
the sequencer, which no test catches. That mutant drops a late 8-cycle
phase's lookup a cycle later, the next lookup still completes in time to
read the next head, and the unit bench with its sequencer model changed the
same way sends 10,161 instead of 10,168 flits in its random run and breaks no
rule. It is listed in ``doc/verification.rst``.

Flat timing across both levels with extracted parasitics (``make
flat-timing-shuffle_top`` and ``make flat-timing-shuffle_top_eco``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - After the late change, setup
     - After the late change, hold
   * - func, SS
     - +87.0
     - +27.3
     - +66.6
     - +27.3
   * - func, FF
     - +285.8
     - +6.8
     - +284.5
     - +6.8
   * - shift, SS
     - +897.8
     - +27.3
     - +897.8
     - +27.3
   * - shift, FF
     - +1,045.6
     - +6.8
     - +1,045.6
     - +6.8

The flat worst setup path before the change runs in ``u_link_xm`` from a
free-slot flag of the local slot pool to its candidate register, and after
it from the turn landing's head select to the admission register of
``u_link_xm``. The worst hold runs between flops of a turn merge buffer in
the spine (+6.8 ps at FF).

.. image:: shuffle_top_eco_23.png
   :width: 600

The changed top drawn by ``flow/shuffle_top/gds_picture.py`` from
``build/shuffle_top_eco/final.gds``, and the changed partition by
``flow/lib/picture.tcl``:

.. image:: link_partition_eco_23.png
   :width: 500

Own checks
----------

All passed on these layouts: the floorplan checks of both levels and their
catch case, scan shift through the partition's 4 chains (10,894 flops) and
the top's 20 (59,081 flops), and after the late change 10,928 and 59,217, the
four-state reset simulation, utilization 53.88% and 53.98% after the change
with channels of 8.088 um, SLVT share 0.12% and 2.02% (0.43% in the changed
partition), ``bench-seeds`` (240 runs), the local path, eject lane, queue
index and top cases benches, and the local queue's property proof.

DRC draws
---------

Beside the sign-off's default draw, the changed partition took seeds 2 to 9
(``make drc-link_partition_eco-N``, ``make drc-windows-link_partition_eco``),
all clean with 32,568 to 36,374 markers in the rules that stock blocks break::

    distinct windows over 9 runs: 152

That is 152 of 221 windows (69%), short of the 95% aimed at (its pending
row). The changed top took its default draw alone (222 of 1,107 windows).

Not checked
-----------

No further drc draws of the top. No release run (``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone) of these commits. The mutant
of the sequencer that moves the closing flag of a phase of 8 cycles has no
test. The top cases bench reports the window of a late ``PHASE_COUNT``
write that it saw without judging it, and the review's cases that checked
the late lookup's exact cycles are not in the repository.
