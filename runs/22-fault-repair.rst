Repair of two RTL faults and re-closure
=======================================

Two RTL faults were mended, and both levels and the late change were laid
out again and run through the whole sign-off. The first fault let a register
read that a core reset cut complete OKAY with data 0. The bridge raised its
acknowledge on the edge that loaded the response, and the core reset cleared
the response, so a reset landing after that edge left the acknowledge in the
APB side's synchronizer while the data and error read 0. The response
registers are now loaded only when an access finishes and are out of the
core reset, and the APB side tests the core reset ahead of the acknowledge
(commit d6156d3). The second fault let a phase entry naming a coordinate
beyond the queue index send another destination's flits, because the index
was formed from the low bits of each coordinate. Such an entry is now
treated as disabled, the index of entries and host flits comes from one unit
(``queue_index``, commit 48dd25c), and ``NODE`` refuses a torus that the
queue index does not hold at other queue counts. The new local path test
at 48 and 100 queues then found the pointer unit reading its per-destination
arrays beyond their end for such an entry, and it now reads an empty queue
there (commit ecc5280).

The earlier layouts were not kept on this machine, so the repair is a new
run of every level from an empty build folder rather than an ECO:
``make finish-link_partition views-link_partition finish-shuffle_top`` at
commit 48dd25c, then ``make eco``. Commit ecc5280 changes no netlist at 64
queues (the partition's synthesis output is identical byte for byte, and make
redid only synthesis at both levels). No ECO or metal-change script of the
earlier layouts is left in the tree. Each level then ran ``signoff run`` on
its own, partitions first, without ``--record`` or ``--release``, and the
project's own checks ran on the same build. This is not a release run.

Tests
-----

The top testbench is locked. Its first change for these faults (two runs
added to ``tb/runs.txt``) was refused by the lock check, and the design's
limits allow at most 12 bench runs::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 3 of 10 locked files are missing or changed: tb/runs.txt, tb/shuffle_scoreboard_pkg.sv, tb/tb_shuffle_top.sv
    FAIL  design       13 of 14 items passed, 155 s
            fail bench/runs: 14 runs (at most 12)

The cases went into benches of the project's own instead, each failing on
the RTL of commit 97a7210 and passing on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Bench and run
     - On the RTL of 97a7210
   * - ``tb/top_cases``, ``reset_read``
     - ``PHASE_LEN read returned 00000000 without pslverr, not 77, with
       rst_n falling 22.5 clk cycles after psel rose``; the refused-write
       sweep alone fails with ``PHASE_LEN write of 3 completed without
       pslverr``
   * - ``tb/top_cases``, ``entry_outside``
     - ``xp sent 10 flits of (4,6) under an entry naming (4,14), with the
       destination's own entry disabled``
   * - ``tb/local_path``, ``entry_range`` at 32, 48, 64, 100 and 128 queues
     - fails at every count, at 64 with ``flit 29 of (7,2) offered in phase
       1 ... whose entry is (15,10) unlimited``
   * - ``tb/queue_index``, all counts from 32 to 128
     - cannot run (no ``queue_index``); its catch cases fail on an unmasked
       index and on the former 8 x 8 ``NODE`` limit

The twelve runs of the locked bench pass on the old RTL, so neither fault
was caught before. The order of the reset and acknowledge tests in the APB
slave has no case of its own, because an access that the core finished just
before a reset may complete either way at the pins.

The late change
---------------

The first changed partition failed the equiv and rtl checks::

    FAIL  equiv        4 of 6 items passed, 2307 s
            fail registers: 25 of 10933 registers' next states differ from the synthesised netlist: u_local_path.u_queue.arriving, u_local_path.u_queue.fetch_budget[0], ... and 20 more
            fail macros: 3 of 964 macro inputs differ from the synthesised netlist: u_local_path.u_queue.u_links.u_macro/ce_in, ...
    FAIL  rtl          4 of 6 items passed, 3145 s
    SIGNOFF FAIL link_partition_eco (not signed off): 28 passed; failed: equiv, rtl

The change reaches the local queue through ``local_take``, so the patch
script rebuilds those cones and joins nets of the frozen netlist that agree
with the new ones on random patterns. A probe outside the repository, with
the script's own cone values over 65,536 patterns, found the patched and the
resynthesized cones of these registers different in 8 or 9 patterns, each
with a local flit taken in a phase-start cycle (head valid, unread flits, no
credit unpaid). 4,096 patterns and the second draw of 32,768 had missed it.
``ECO_PATTERNS`` is now 32,768 (262,144 in the second draw), and the same
probe over 262,144 patterns finds no endpoint of the new final netlist that
differs from the resynthesized one. The change then passed.

.. list-table::
   :header-rows: 1

   * - Late change in the partition
     - Goal
     - First, 4,096 patterns
     - 32,768 patterns
     - Release 1.2
   * - cells added
     - 1,500
     - 1,342
     - 1,344
     - 1,405
   * - cells removed
     - 1,300
     - 1,158
     - 1,158
     - 1,190
   * - cells resized
     - 20
     - 7
     - 5
     - 8
   * - cells moved
     - 4
     - 0
     - 0
     - 0
   * - nets rerouted
     - 7,000
     - 6,074
     - 6,078
     - 6,118
   * - cells copied by the patch
     -
     - 1,289
     - 1,292
     -

The frozen list was written again by ``make eco-frozen-except`` (1,158
removed cells, none moved), with a reason that describes it.

The top's first run started before the partition's run had finished, so its
levels check found no run of the partition on that GDS, and the power check
left the partitions out (19.96 mW against 256.94 recorded)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail link_partition: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       25 of 26 items passed, 0 s
            fail power_mw: 19.955, recorded as 256.94 (within 5.14)

It ran again once the partition's run had passed.

Verdicts
--------

Each level ran on its own cores: the partition on 7, the changed partition on
7, the top on 6 and the changed top on 4, the two tops side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Release 1.2
   * - ``link_partition``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``shuffle_top``
     - SIGNOFF OPEN, 29 passed, goals open on ``bench_flits_per_cycle``
       3.860 against 4.0 (its pending row)
     - SIGNOFF FAIL, 29 passed, goals failed on 3.860
   * - ``link_partition_eco``
     - SIGNOFF PASS, 30 passed, frozen among them
     - SIGNOFF PASS, 30 passed
   * - ``shuffle_top_eco``
     - SIGNOFF OPEN, 30 passed (frozen 24 of 24 among them), goals open
       on ``bench_flits_per_cycle`` 3.864 against 4.0 (its pending row)
     - SIGNOFF FAIL, 30 passed, goals failed on 3.864

OPEN means that the only failing item stands in ``signoff/pending``; a
release would make it a FAIL. The lines of each level::

    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF OPEN shuffle_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 202 s
    SIGNOFF PASS link_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       24 of 24 items passed, 239 s
    SIGNOFF OPEN shuffle_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

The design is therefore not signed off: every check of every level passes but
the tops' workload goal.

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
     - +72.7, +14.3
     - +93.5, +5.3
     - +52.1, +14.3
     - +93.5, +5.3
   * - release 1.2
     - +50.0, +9.4
     - +112.1, +5.7
     - +48.2, +9.4
     - +112.1, +5.7
   * - placed cells, cell area (um2)
     - 36,876, 6,485
     - 51,611, 9,117
     - 37,062, 6,505
     - 51,611, 9,117
   * - synthesized cells
     - 28,326
     - 31,770
     - 28,555
     -
   * - utilization (limit 54%)
     - 53.79%
     -
     - 53.89%
     -
   * - IR drop (limit 0.5% partition, 2.5% top)
     - 0.36%
     - 2.20%
     - 0.36%
     - 2.19%
   * - power over the workload's window (mW)
     - 59.29
     - 257.10
     - 59.04
     - 256.12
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
   * - drc, default draw
     - 0 beyond stock (32,004 stock markers)
     - 0 beyond stock (271,633)
     - 0 beyond stock (32,895)
     - 0 beyond stock (272,319)

The worst setup path of the partition runs from ``spine_turn_flit`` into the
turn landing's input register, that of the changed partition from its reset
register to a configuration read data register, and that of the top from
``host_out_tready`` into the eject collection's pick register. The worst
hold paths are scan paths between flops of the transit buffer in the
partitions and ``host_in_tdata`` into the host ingress's head register at the
top. The partition's two extra flops (10,899 against 10,897) hold the upper
coordinate bits of the phase entry that the range check now reads. The
partition's six mutant survivors are of the same kinds as in release 1.2
(three caught only by the local path unit bench, two proven not observable,
one that needs 2\ :sup:`26` flits), numbered 22, 93, 99, 101, 104 and 108 in
this draw.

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
     - +89.9
     - +26.9
     - +36.7
     - +26.9
   * - func, FF
     - +296.3
     - +6.1
     - +296.4
     - +6.1
   * - shift, SS
     - +880.2
     - +26.9
     - +880.2
     - +26.9
   * - shift, FF
     - +1,037.3
     - +6.1
     - +1,037.3
     - +6.1

The flat worst setup path before the change runs inside each partition from
a free-slot flag of the local slot pool to its candidate register, and after
it from the changed partition's reset register to a configuration read data
register of ``u_link_xm`` (+36.7 ps). The worst hold runs from ``apb_pwdata``
into ``u_apb_slave.request_wdata`` (+6.1 ps at FF). Release 1.2 measured
+48.8 ps of flat setup and +6.0 ps of hold at SS.

.. image:: shuffle_top_eco_22.png
   :width: 600

The changed top drawn by ``flow/shuffle_top/gds_picture.py`` from
``build/shuffle_top_eco/final.gds``, and the changed partition by
``flow/lib/picture.tcl``:

.. image:: link_partition_eco_22.png
   :width: 500

Own checks
----------

All passed on these layouts: the floorplan checks of both levels and their
catch case, scan shift through the partition's 4 chains (10,899 flops) and
the top's 20 (59,099 flops), and after the late change 10,933 and 59,235, the
four-state reset simulation, utilization 53.79% and 53.89% after the change
with channels of 8.088 um, SLVT share 0.15% and 0.13% (0.18% in the changed
partition), ``bench-seeds`` (240 runs), the local path, eject lane, queue
index and top cases benches, and the local queue's property proof.

DRC draws
---------

Beside the sign-off's default draw, the changed partition took seeds 2 to 9
(``make drc-link_partition_eco-N``, ``make drc-windows-link_partition_eco``),
all clean with 31,453 to 34,358 markers in the rules that stock blocks break::

    distinct windows over 9 runs: 154

That is 154 of 221 windows (70%), short of the 95% aimed at (its pending
row). The changed top took its default draw alone (222 of 1,107 windows).

Not checked
-----------

No further drc draws of the top, and not the 41 draws of the partition that
earlier layouts took. The workload sweep over seeds (``make
workload-sweep``) was not run again, since the repair leaves the workload as
it is.
