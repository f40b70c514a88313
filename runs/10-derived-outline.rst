The derived outline taken, and a false phase failure in the bench
=================================================================

The bench's neighbour run
-------------------------

The derived outline (run record 09) had failed one gate-level run of the top,
``test=neighbour,seed=9``, from every initial state::

    fail final/test=neighbour,seed=9: fails from seed1, seed2, seed3, ones: BENCH FAIL local flit 151010691 to (6,4) left xm outside every phase of its destination (cycle 12880)

The sign-off's gate-level build passed once a passive monitor was bound into
it in place of the sign-off's own probe, with the same netlist and seed. A
monitor at the partition pins then showed that the RTL and gate-level runs
of a seed get different traffic from the first random choice of the link
models on, so the two runs were never comparable. The sign-off's RTL build
of the same bench, run over 120 seeds of the neighbour run, failed 6 of them
with the same message on all four links. The fault is in the bench.

A trace of the ``xp`` egress for one failing seed shows the cause. When the
neighbour went down, the transmit side held three flits (the admission
register, the output register and the skid entry, ``unpaid=3``). After the
link came up, the neighbour returned one credit a cycle, the three flits were
paid again and sent in the cycles after, and the last of them, a local flit
of an earlier phase, appeared when the link had been up for exactly 8
cycles. The bench judged local flits against the current phase from the
8th cycle on. The interface document states this behaviour (flits waiting in
the transmit buffer keep their place and are sent once the link is up again,
each paid with a new credit), and the time it takes follows the neighbour's
credit return, so no cycle count serves. The bench now leaves the first
three flits after a link comes up out of the phase check.

.. list-table::
   :header-rows: 1

   * - Runs of the neighbour test
     - Before
     - After
   * - sign-off's RTL build, 120 and 240 seeds
     - 6 of 120 fail
     - 240 of 240 pass
   * - four-state simulator, seeds 1 to 60
     - 3 of 60 fail
     - 60 of 60 pass

``make bench-seeds`` now runs every test of the run list over 20 seeds of its
own (1001 to 1020) in four states, outside CI and in ``make signoff``. It
passed 240 of 240 runs. Its catch case (``tests/cases/bad_bench_tb.sv``)
reports two failing and four silent runs of twelve.

Whole runs on the derived outline
---------------------------------

With the bench fixed, the layouts take the derived outline: partition
167.076 x 124.2 um (20,751 um2), top 408.996 x 268.65 um (109,877 um2), with a
free track between the partition's spine pins over the lower 55% of its inner
edge. The layouts were rebuilt from the committed files with the settings of
commit b451ca4, whose flow inputs are unchanged at the later commits. The partition gave
SIGNOFF PASS with 27 checks::

    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 1712 s
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1730 s
    SIGNOFF PASS link_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +53.7 ps at SS and hold +10.8 ps, the IR drop 0.360% on VDD and
0.345% on VSS (at most 0.5%).

The top, run once the partition's run had finished, gave SIGNOFF OPEN with
28 checks passed, the gate-level runs among them::

    PASS  gatesim      24 of 24 items passed, 4229 s
    PASS  drc          3 of 3 items passed, 6956 s
            note: the deck ran on 222 of the die's 1107 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_flits_per_cycle: 3.783 (at least 4) [open: ...]
    SIGNOFF OPEN shuffle_top (not signed off): 28 passed; open: goals

Setup is +135.4 ps at SS and hold +5.2 ps, the IR drop 1.97% on VDD and
1.89% on VSS (at most 2.5%). Its mutant check keeps the two survivors that
the verification plan already lists.

The project's own checks on the same layouts all passed. Flat timing of
both levels on their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - +66.2
     - +7.9
     - +326.8
     - +3.8
   * - shift
     - +898.0
     - +23.7
     - +1046.1
     - +9.1

Utilization is 53.72% of the partition's rows (limit 54%), the channels
between the partitions 8.088 um (limit 12 um), SLVT 0.72% of the partition's
cells and 0.15% of the top's (limit 35%). The scan shift passed through the
4 chains of the partition and the 20 of the top, and the four-state reset
simulation left no control output unknown.

.. list-table::
   :header-rows: 1

   * - Outline
     - Partition setup, hold (ps)
     - Top setup, hold (ps)
     - Flat func SS setup, FF hold (ps)
     - Utilization
   * - 174.528 x 130.14 um (record 09)
     - +72.1, +8.5
     - +132.3, +6.3
     - +117.0, +8.2
     - 48.76%
   * - 167.076 x 124.2 um
     - +53.7, +10.8
     - +135.4, +5.2
     - +66.2, +3.8
     - 53.72%

Flat hold at FF is 3.8 ps against 10.8 ps in the partition alone, the margin
that the flat view of both levels costs. It is the thinnest figure of the
layout and the first to watch in the ECO.

The mutant check of the partition leaves five survivors, two in the whole
set (28 of 30 caught, bar 85%) and three in its control class (17 of 20, bar
70%), the same with the bench before and after the fix. Each was applied by
hand to a copy of the RTL and run through all 12 tests in four states, and
all 48 runs passed. Four change nothing that the pins show, and the fifth
(bit 26 of ``RX_FLITS``) needs 2^26 received flits. The verification plan's
mutant table gives the reason for each.
