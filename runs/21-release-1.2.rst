Release 1.2
===========

Release 1.2 is commit c6f7a98. Its run is one ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES_shuffle_top=6
SIGNOFF_CORES_shuffle_top_eco=6`` from a fresh clone of that commit with an
empty build folder, started at 03:32 and ended at 06:40 (3 hours 8 minutes).
The two core counts only let the tops' checks run six at a time instead of
four. Five drc draws of the changed top (seeds 5 to 9) ran beside it on the
re-closure build at a lower priority, and none of the processes was ended for
memory.

The changes since release 1.1 are the eject lane change (six credits and
six-flit collection buffers, run record 19), the full-rate schedule in
``tests/cases/workload.hex``, the eject lane unit bench, and the late
change's frozen list for the new partition. The layouts are those of the
re-closure (run record 20): the partition's final DEF, the top's routed
DEF and both final DEFs of the late change have the same sha256 in the
release's build and in the re-closure's (``11543093...``, ``00519320...``,
``22e2c77f...`` and ``bf87fe60...``).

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
     - 29 passed, goals failed on ``bench_flits_per_cycle`` 3.860 against
       4.0 (its pending row), 4 not applicable
   * - ``link_partition_eco``
     - SIGNOFF PASS
     - 30 passed (frozen among them), 4 not applicable (antenna, rebuilt,
       levels, faults)
   * - ``shuffle_top_eco``
     - SIGNOFF FAIL
     - 30 passed (frozen 24 of 24 among them), goals failed on
       ``bench_flits_per_cycle`` 3.864 against 4.0 (its pending row), 3 not
       applicable

A release allows nothing open, so the tops' one miss is a FAIL here where
the re-closure's ``--record`` run gave OPEN. The top's lines::

    PASS  mutants      2 of 2 items passed, 2738 s
    PASS  drc          3 of 3 items passed, 2938 s
            note: the deck ran on 222 of the die's 1107 windows; --seed draws others
            note: 269913 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_flits_per_cycle: 3.86 (at least 4) [open: 3.860 in the sign-off's workload run ...]
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL shuffle_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The changed partition's and the changed top's lines::

    PASS  frozen       7 of 7 items passed, 119 s
            note: placement: frozen.except allows 1190 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS link_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       24 of 24 items passed, 252 s
    PASS  drc          3 of 3 items passed, 3303 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_flits_per_cycle: 3.864 (at least 4) [open: 3.864 in the late change's workload run ...]
    SIGNOFF FAIL shuffle_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

``make signoff`` ended with ``signoff: failed: shuffle_top shuffle_top_eco``
and no own check among the failures. The design is therefore not signed off:
every check of every level passes but the tops' workload goal, at both the
frozen and the changed top.

.. image:: shuffle_top_eco_1.2.png
   :width: 600

The changed top of the release, the hand-off layout, drawn by
``flow/shuffle_top/gds_picture.py`` from the release's
``build/shuffle_top_eco/final.gds``.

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
     - +50.0, +9.4
     - +112.1, +5.7
     - +48.2, +9.4
     - +112.1, +5.7
   * - placed cells, cell area (um2)
     - 36,663, 6,447
     - 51,363, 9,069
     - 36,878, 6,469
     - 51,363, 9,069
   * - synthesized cells
     - 28,371
     - 31,768
     - 28,702
     -
   * - utilization (limit 54%)
     - 53.61%
     -
     - 53.71%
     -
   * - IR drop (limit 0.5% partition, 2.5% top)
     - 0.36%
     - 2.20%
     - 0.36%
     - 2.19%
   * - power over the workload's window (mW)
     - 59.22
     - 256.94
     - 58.96
     - 255.91
   * - workload flits per cycle, full-rate and link-balanced
     - 3.884, 2.083
     - 3.860, 2.087
     - 3.798, 2.091
     - 3.864, 2.083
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
   * - ECO cells added, removed, resized, moved
     -
     -
     - 1,405, 1,190, 8, 0
     - 0

The partitions' workload figures come from their own sign-off runs of the
top's bench, with the same tests and seeds as the tops' runs. They differ
from the tops' figures (3.884 and 3.798 against 3.860 and 3.864). The
partitions' bench builds compile the same files in another order, and the
release logs show no other difference in their command lines; whether that
order changes the bench's random draws was not checked. Every figure equals that of the re-closure (run record 20), as the layouts
do. Against release 1.1 the partition lost 12 ps of setup (+50.0 against
+62.0) and 547 cells, and the top gained 3,527 cells (the spine's 2,048 new
collection buffer flops and their logic) and 4.4 ps of setup.

Flat timing of both levels with extracted parasitics, from the release's own
checks (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Frozen, setup and hold
     - After the change, setup and hold
   * - ``func`` SS
     - +48.8, +6.0
     - +48.4, +6.7
   * - ``func`` FF
     - +304.0, +7.1
     - +303.0, +7.1
   * - ``shift`` SS
     - +900.9, +8.0
     - +900.9, +7.9
   * - ``shift`` FF
     - +1,047.7, +7.1
     - +1,047.7, +7.1

The own checks all passed: both floorplan checks and their catch case, scan
shift through the frozen chains (partition 10,897 flops in 4 chains, top
59,091 in 20) and through the changed ones (partition 10,931 in 4, top
59,227 in 20), the four-state reset simulation, utilization 53.61% and
53.71% after the change, channels 8.088 um, SLVT 0.41% and 0.45% in the
partition and 0.46% at the top, ``bench-seeds`` 240 of 240 runs, the local
path bench 16 of 16, the eject lane bench 28 of 28, and the local queue's
property proof.

DRC draws
---------

Seeds 5 to 9 of run record 17 ran on the changed top of the re-closure
build, whose layouts the release shares, one thread each, in 8,185 to 8,567
s. Each passed with no marker beyond the stock rules (268,839 to 274,894 a
draw). With the default draw and seeds 2 to 4 (run record 20), the changed
top's nine draws cover 553 of its 1,107 windows (50%), against 584 on
release 1.1's layouts::

    PASS  drc          3 of 3 items passed, 8274 s
            note: the deck ran on 222 of the die's 1107 windows; --seed draws others
            note: 268839 markers lie in 16 rules that stock blocks break too, and are not judged
    distinct windows over 9 runs: 553

The changed partition took seeds 16 to 23 as well, four at a time with two
threads each, in 745 to 817 s a draw. Each passed with no marker beyond the
stock rules (31,324 to 34,853 a draw). With the 33 draws of run record 20
its 41 draws cover 196 of 221 windows (89%), two more than before::

    distinct windows over 41 runs: 196

Not checked
-----------

- The release's drc deck ran on its default sample at each level. The
  further draws above and in run record 20 ran on the same layouts, not in
  the release's build.
- Why the partition levels' runs of the top's bench give other full-rate
  figures than the tops' runs of it was not found (the compile order is the
  one difference seen).
- The partition's drc coverage stays at 196 of 221 windows (89%), under the
  95% aimed at (its pending row).
