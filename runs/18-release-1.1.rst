Release 1.1
===========

Release 1.1 is commit 41c1466. Its run is one ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES_shuffle_top=6
SIGNOFF_CORES_shuffle_top_eco=6`` from a fresh clone of that commit with an
empty build folder, started at 16:07 and ended at 19:14 (3 hours 7 minutes). The two
core counts only let the tops' checks run six at a time instead of four. The
drc seeds of run record 17 ran beside it at a lower priority, and the kernel
ended three of them for memory, none of the release's processes.

The changes since release 1.0 are the workload's schedule and windows (run
record 16), the power window, which is now the workload's steady-state
window of the hop-paired schedule, and ``runs/signoff.csv``, recorded again
for the bench and power figures that moved. The RTL, constraints and flow
are those of release 1.0, and the layouts came out the same: the
partition's final DEF and the top's routed DEF have the sha256 of run
records 13 and 15 (``eed80199...`` and ``4f685ea9...``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Checks
   * - ``link_partition``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults)
   * - ``shuffle_top``
     - SIGNOFF FAIL
     - 29 passed, goals failed on ``bench_flits_per_cycle`` 3.862 against
       4.0 (its pending row), 4 not applicable
   * - ``link_partition_eco``
     - SIGNOFF PASS
     - 30 passed (frozen among them), 4 not applicable (antenna, rebuilt,
       levels, faults)
   * - ``shuffle_top_eco``
     - SIGNOFF FAIL
     - 30 passed (frozen 24 of 24 among them), goals failed on
       ``bench_flits_per_cycle`` 3.862 against 4.0 (its pending row), 3 not
       applicable

The top's lines of the release::

    PASS  mutants      2 of 2 items passed, 2735 s
    PASS  drc          3 of 3 items passed, 2962 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_flits_per_cycle: 3.862 (at least 4) [open: 3.862 in the workload run ...]
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL shuffle_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The changed top's lines::

    PASS  frozen       24 of 24 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 2675 s
    PASS  drc          3 of 3 items passed, 3039 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_flits_per_cycle: 3.862 (at least 4) [open: 3.862 in the workload run of the late change ...]
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL shuffle_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

``make signoff`` ended with ``signoff: failed: shuffle_top shuffle_top_eco``
and no own check among the failures. The design is therefore not signed
off: every check of every level passes but the top's workload goal, at both
the frozen and the changed top.

.. image:: shuffle_top_eco_release.png
   :width: 600

The changed top of the release, the hand-off layout, drawn by
``flow/shuffle_top/gds_picture.py`` from the release's
``build/shuffle_top_eco/final.gds`` (the four changed partitions' SRAMs in
orange and cells in blue, the spine's M7 wiring in green, and the monitor
keep-out as the dark box).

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
     - +62.0, +9.8
     - +107.7, +4.6
     - +60.8, +9.8
     - +107.7, +4.6
   * - placed cells, cell area (um2)
     - 37,210, 6,485
     - 47,836, 8,161
     - 37,395, 6,505
     - 47,836, 8,161
   * - utilization (limit 54%)
     - 53.79%
     -
     - 53.89%
     -
   * - IR drop (limit 0.5% partition, 2.5% top)
     - 0.36%
     - 2.19%
     - 0.36%
     - 2.19%
   * - power over the workload's window (mW)
     - 59.06
     - 255.11
     - 59.12
     - 250.47
   * - workload flits per cycle, hop-paired and link-balanced
     - 3.862, 2.076
     - 3.862, 2.066
     - 3.862, 2.096
     - 3.862, 2.373
   * - transit latency (cycles)
     - 9
     - 9
     - 9
     - 9
   * - mutants caught, all and control
     - 96.7%, 75%
     - 100%, 100%
     - 96.7%, 75%
     - 100%, 100%
   * - ECO cells added
     -
     -
     - 1,362
     - 0

Against release 1.0 only the workload, power and IR figures moved. The
workload is measured 24 rounds after the warm-up, at steady state, instead
of one round after it, with messages of 14 flits in phases of 29 cycles
instead of 16 in 32 (3.862 against 3.819). Power was taken over the whole
run before and is now taken over the hop-paired window alone, in which every
link is busy, so the partition reads 59.06 mW against 52.95, the top 255.11
against 220.34, and the top's IR drop 2.19% against 1.96%, within its share
of 2.5%.

Flat timing of both levels with extracted parasitics is that of release 1.0
(ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Frozen, setup and hold
     - After the change, setup and hold
   * - ``func`` SS
     - +74.1, +16.6
     - +56.3, +16.7
   * - ``func`` FF
     - +308.0, +6.8
     - +307.5, +6.7
   * - ``shift`` SS
     - +902.4, +27.2
     - +902.4, +27.1
   * - ``shift`` FF
     - +1,049.9, +9.4
     - +1,049.9, +9.4

The own checks all passed: both floorplan checks and their catch case, scan
shift through the frozen chains (partition 10,897 flops in 4 chains, top
57,027 in 20) and through the changed ones (partition
10,931 flops in 4 chains, top 57,163 in 20), the four-state reset
simulation, utilization 53.79% and 53.89% after the change (limit 54%),
channels 8.088 um (limit 12), SLVT 0.17% and 0.23% in the partition and
0.12% at the top (limit 35%), ``bench-seeds`` 240 of 240 runs with the new
workload, the local path bench 16 of 16, and the local queue's property
proof.

Not checked
-----------

- The drc deck of the release ran on its default sample. Run record 17
  gives the further draws on the same layouts.
- ``runs/signoff.csv`` was recorded before the release by ``--only bench``
  and ``--only power`` runs. The tops' power figures were first written as
  the spine's own recorded figure plus four partitions at their new
  figures, because a top takes a partition's power only from a whole run
  that passed, and a ``--only power --record`` run of the top on the
  release's build then gave the same 255.11 mW.
