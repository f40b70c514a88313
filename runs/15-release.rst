Release 1.0
===========

Release 1.0 is commit 0b8b974. Its run is one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit with an empty
build folder, started at 04:36 and ended at 08:25 (3 hours 49 minutes). It rebuilt both
levels to GDS, built the late change on them, ran ``signoff run --release``
at each of the four levels and then the project's own checks. A release
compares every figure with ``runs/signoff.csv`` and allows no open item, so
the top's workload goal, which ``signoff/pending`` lists, fails there rather
than standing open.

Three changes went in between run record 14 and the release:

- Bench (commit 3fc7f44): the age sweep of ``phase_heads`` ran into ``xp``
  and ``yp`` alone, so mutant 101 of the changed top (the aged-head flag of
  ``u_link_ym``'s turn landing held at 1) survived. The sweep now sends
  straight flits into both X links and turning flits into both Y links, then
  straight flits into both Y links. The changed top's mutant check in a
  scratch run then caught all 50 drawn mutants that are not equivalent.
- Scan (commit a55e529): the 34 new flops were left off the chains. The ECO
  stage now shares them out over the four chains by length (9, 9, 9 and 7),
  each group at the link of its chain nearest the spare flops, with that
  link's scan enable, and removes the three tie cells whose spares are all
  in use. The stage writes its own stitching report, which ``make
  check-eco`` shifts through the changed partition and through the top. The
  frozen table's except list (1,180 cells) is now written by ``make
  eco-frozen-except`` from the stage's cell report.
  A first scratch run put all 34 flops on chain 1 (2,758 flops against
  2,724), which the floorplan check of ``make check-eco`` failed
  (``FAIL scan_chains: chains of clock clk are unbalanced: [2724, 2758, 2724,
  2725]``), so the flops are shared out by length. The scratch sign-off of
  the changed partition then gave SIGNOFF PASS with 30 checks.
- ``make signoff`` (commit 0b8b974): with the phony ``eco`` target beside the
  frozen levels as prerequisites, make ran the ECO first on the empty build
  folder, which stopped for want of a signed-off partition. The levels are
  now built by sub-makes in order.

The frozen levels came out as in run record 13: the partition's final DEF
and the top's routed DEF have the same sha256 (``eed80199...`` and
``4f685ea9...``), and the ECO stage gave the same figures as the scratch run
that preceded it.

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
     - 29 passed, goals failed on ``bench_flits_per_cycle`` 3.819 against
       4.0 (its pending row), 4 not applicable
   * - ``link_partition_eco``
     - SIGNOFF PASS
     - 30 passed (frozen among them), 4 not applicable (antenna, rebuilt, levels, faults)
   * - ``shuffle_top_eco``
     - SIGNOFF FAIL
     - 30 passed (frozen 24 of 24 among them), goals failed on ``bench_flits_per_cycle`` 3.822 against 4.0 (its pending row), 3 not applicable

The top's lines of the release::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_flits_per_cycle: 3.819 (at least 4) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL shuffle_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The changed top's lines::

    PASS  mutants      2 of 2 items passed, 3980 s
    PASS  drc          3 of 3 items passed, 4206 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_flits_per_cycle: 3.822 (at least 4) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL shuffle_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

``make signoff`` ended with ``signoff: failed: shuffle_top shuffle_top_eco``
and no own check among the failures. The design is therefore not signed off: every check of every level passes
but the top's workload goal, at both the frozen and the changed top.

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
     - 1.96%
     - 0.36%
     - 1.98%
   * - power (mW)
     - 52.95
     - 220.34
     - 53.39
     - 222.08
   * - workload flits per cycle, transit latency (cycles)
     - 3.809, 9
     - 3.819, 9
     - 3.817, 9
     - 3.822, 9
   * - mutants caught, all and control
     - 96.7%, 75%
     - 100%, 100%
     - 96.7%, 75%
     - 100%, 100%
   * - ECO cells added, removed, resized, moved, nets rerouted (sign-off's count)
     -
     -
     - 1,362, 1,177, 14, 3, 6,379
     - 0, 0, -, -, 0

The late change
---------------

.. list-table::
   :header-rows: 1

   * - ECO figure (``reports/eco.summary.txt``)
     - Value
   * - registers added, all on spare flops (34 of 48)
     - 34
   * - cells added (1,315 copied, 47 repair buffers)
     - 1,362
   * - cells removed (the old cones and 3 tie cells), resized, moved
     - 1,177, 14, 3
   * - nets rerouted, the stage's count
     - 3,807
   * - router and antenna violations
     - 0, 0
   * - new flops on chains 0 to 3
     - 9, 9, 9, 7 (chains of 2,733, 2,733, 2,733 and 2,732 flops)
   * - top: cells added or removed, nets rerouted
     - 0, 0, 0

Slack from the partition stage's own extraction, before the change and after
its repair round (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - +61.3
     - +49.4
     - +27.3
     - +27.1
   * - TT
     - +137.6
     - +137.6
     - +16.5
     - +16.4
   * - FF
     - +175.3
     - +175.0
     - +10.2
     - +10.2

.. image:: link_partition_eco_release.png
   :width: 500

The changed partition of the release, drawn by ``flow/lib/picture.tcl`` from
``build/link_partition_eco/final.def`` with ``PICTURE_WIDTH=800``.

The top's late-change stage timed the frozen routed top on the changed
partition's views at setup +95.4 ps and hold +8.5 ps, so it changed nothing.

Flat timing of both levels with extracted parasitics (ps):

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

The flat figures of the frozen levels equal run record 13. After the change
flat setup is +56.3 ps (+44.6 ps in run record 14, before the chains were
stitched), and the thinnest hold stays on the top-only host input path.

Own checks
----------

All passed (``make signoff``'s last step): both floorplan checks and their
catch case, scan shift through the frozen chains (partition 4 chains of
10,897 flops, top 20 chains of 57,027) and through the changed ones
(partition 10,931 flops, top 57,163), the four-state reset simulation,
utilization 53.79% and 53.89% after the change (limit 54%), channels 8.088 um
(limit 12), SLVT 0.17% and 0.23% in the partition and 0.12% at the top
(limit 35%), ``bench-seeds`` 240 of 240 runs, the local path bench 16 of 16,
and the local queue's property proof.

Hand-off
--------

``make handoff-shuffle_top_eco`` was run once on a scratch build of the same
commit (it builds the top's views first, about 10 minutes) and wrote both
folders, 11 views each, and its list check passed.

Not checked
-----------

- The drc deck ran on its sample of windows (a fifth of each die), with the
  release's default seed only.
- ``runs/signoff.csv`` was not recorded again: a release compares with it and
  cannot record. The changed partition's figures moved by less than the
  record's bounds (setup +60.8 ps in the scratch run against +59.9 ps
  recorded).
