Second whole sign-off and the frozen outline
============================================

Whole runs on commit 00d5c92
----------------------------

Both levels ran whole on the layouts of commit 00d5c92 (RTL of a6bd5ad, the
whole-torus workload). The partition gave SIGNOFF PASS with 27 checks. The
top gave SIGNOFF FAIL with 26 checks passed::

    OPEN  drc          3 of 4 items passed, 1902 s
            fail rule/M4.W.3: 777 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (334.78, 132.48) ...
    OPEN  levels       0 of 1 items passed
            fail link_partition: no run of its own has judged this GDS
    OPEN  goals        1 of 2 items passed
            fail bench_flits_per_cycle: 3.558 (at least 4)
    FAIL  record       nothing fails under the pending row shuffle_top:record: remove the row

The M4.W.3 markers are the M4 pads of the M4 to M5 vias on the small SRAMs'
supply pins. The macro grid crossed those 0.096 um pins with 0.216 um M5
straps, and the via array got an M4 pad of 0.216 x 0.096 um, four times the
minimum width. The partition's own run had not seen them, because the deck
runs on a fifth of the die's windows and none of its windows held a small
SRAM. The straps over the small SRAMs are now 0.12 um wide at a 0.54 um
pitch (four times the crossings), which gives the same two-cut vias with a
0.024 um pad as over the large SRAMs. The levels item failed because the
partition's run was still going when the top's reached it.

Two faults of the flow showed on the way. After the grid change the top's
router left one short at a partition pin edge, which a second call closed,
so ``route.tcl`` now calls the router again while violations remain. And the
top was once routed on views of the partition from before its rebuild, since
the views came from whatever stage was present: lvs found 24 shorts and
1,345 opens at the partition pins. The views are now made from the final
stage after it is brought up to date.

Whole runs on commit 309ecef
----------------------------

The straight-first departure (review item R10), the grid change and the
flow's two fixes were built from commit 309ecef, in the first outline. The
partition gave SIGNOFF PASS with 27 checks: setup +72.1 ps at SS, hold
+8.5 ps, IR drop 0.369% on VDD and 0.356% on VSS (at most 0.5%), drc on 51
of its 252 windows. The top's first run passed 27 checks, drc among them (250
of its 1,247 windows, no M4.W.3), and failed levels once more: it had started
while the partition's run was still going, and levels reads that run's
report when it starts.

A second run of the top, started once the partition's had finished, gave
SIGNOFF OPEN::

    PASS  levels       1 of 1 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_flits_per_cycle: 3.783 (at least 4) [open: 3.78 in the workload run against 4.0, after three attempts ...]
    SIGNOFF OPEN shuffle_top (not signed off): 28 passed; open: goals

Setup is +132.3 ps at SS and hold +6.3 ps, the IR drop 1.67% on VDD and
1.79% on VSS (at most 2.5%), and drc ran on 250 of the 1,247 windows. Flat
timing of both levels on their extracted parasitics gave func +117.0 ps at
SS and hold +8.2 ps at FF, shift +909.4 ps at SS and hold +8.2 ps at FF. The
scan shift, reset, utilization (48.76%, channels 8.1 um) and SLVT (0.75% and
0.42%) checks passed on the same layouts.

The derived outline
-------------------

The outline that 54% gives, 165.996 x 123.93 um on the kit's grid, routed
the partition at 54.04%, so one more row and 20 more sites were added. The
partition then routed cleanly, but the top's router left 62 to 64 markers
(shorts, end-of-line and cut spacing) within half a micron of the inner
edges of the partitions after three calls, most at the mirrored copies.
Placement had put the spine pins on every track of M4 and M6. With a free
track between pins, and the pins over the lower 55% of the inner edge to
make room, the top routed without a marker in the first call.

.. list-table::
   :header-rows: 1

   * - Partition outline, pins
     - Utilization
     - Partition setup, hold (ps)
     - Top router markers
   * - 174.528 x 130.14 um, every track
     - 48.8%
     - +74.1, +9.3
     - 1, then 0 in the second call
   * - 165.996 x 123.93 um, every track
     - 54.04%
     - +65.9, +8.9
     - not run
   * - 167.076 x 124.2 um, every track, lower half
     - 53.6%
     - +58.8, +9.0
     - 72, 63, 62
   * - 167.076 x 124.2 um, every track, lower 55%
     - 53.4%
     - +75.1, +8.9
     - 122, 64, 64
   * - 167.076 x 124.2 um, every second track, lower 55%
     - 53.7%
     - +55.1, +11.1
     - 0

The last layout went through the whole sign-off of both levels in a scratch
copy of commit 309ecef with those three settings changed. The partition gave SIGNOFF PASS with 27 checks
(setup +53.7 ps, hold +10.8 ps, 53.72% by the project's check). The top
(408.996 x 268.65 um, setup +124.3 ps and hold +4.6 ps in the flow) passed
every check up to sdc except gatesim, whose run on the final netlist failed
from every initial state::

    fail final/test=neighbour,seed=9: fails from seed1, seed2, seed3, ones: BENCH FAIL local flit 151010691 to (6,4) left xm outside every phase of its destination (cycle 12880)

The same run passes on the RTL, also from random initial states, on the
synthesis netlist, and on the final netlist of the first outline; the top's
equivalence passed on the failing netlist. A monitor at the -X partition's
spine pins showed that the stimulus of the gate-level and the RTL runs has
already parted before cycle 12,600, so the first difference is earlier than
the failure and was not found in this session. The own checks passed on that
layout (flat timing func SS +66.2 ps, FF hold +3.8 ps; shift SS +898.0 ps, FF
hold +9.1 ps; scan shift, reset, utilization, SLVT). The committed layouts
keep the first outline until the cause is known.
