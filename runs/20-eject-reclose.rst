Re-closure after the eject lane change
======================================

The eject lane change of run record 19 (commit 539ec72) touches one reset
value in the partition and the spine's collection buffers, so both levels
and the late change were built again from an empty build folder with
``make finish-link_partition views-link_partition finish-shuffle_top`` and
``make eco``, and each level was run through the whole sign-off with
``--record``. The RTL, constraints and flow are those of commit 539ec72, which
the later commits leave as they are, and the flow settings are unchanged.
The sign-off configurations are those of commit 96d8c3b, whose only change to
them is the late change's frozen list. The partition
and the changed partition ran side by side on 7 cores each, the top on 6 and
the changed top on 4. This is not a release run; release 1.2 is one ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout, still to be run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Release 1.1
   * - ``link_partition``
     - SIGNOFF PASS, 28 checks (the record check writes the figures)
     - SIGNOFF PASS, 29 checks
   * - ``shuffle_top``
     - SIGNOFF OPEN, 28 checks passed, goals open on the workload (3.860 on
       the full-rate schedule)
     - SIGNOFF FAIL, goals failed on the workload (3.862 on the spare-cycle
       schedule)
   * - ``link_partition_eco``
     - SIGNOFF PASS, 29 checks, frozen among them
     - SIGNOFF PASS, 30 checks
   * - ``shuffle_top_eco``
     - SIGNOFF OPEN, 29 checks passed, frozen among them (24 items, no
       change), goals open on the workload (3.864)
     - SIGNOFF FAIL, goals failed on the workload (3.862)

.. code-block:: text

    SIGNOFF PASS link_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shuffle_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS link_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shuffle_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
      shuffle_top goals: bench_flits_per_cycle: 3.86 (at least 4)
      shuffle_top slack: setup/func/SS 0.1121 ns, host_in_tvalid to u_host_ingress.u_tail_gate.u_icg/ENA
      shuffle_top slack: hold/func/FF 0.005698 ns, u_eject_collection.g_source[2].u_buffer.g_entry[2].stored[183]$_DFF_P_/QN
                         to u_eject_collection.g_source[2].u_buffer.g_entry[2].stored[44]$_DFF_P_/SI
      link_partition slack: setup/func/SS 0.050008 ns, spine_straight_valid to u_straight_landing.u_input_gate.u_icg/ENA
      link_partition_eco frozen: 7 of 7 items passed

OPEN means that the only failing item stands in ``signoff/pending``. The first
run of the changed partition failed the frozen check: its except list named
the cells that release 1.1's change removed (864 changes not listed, 854
names that matched none). The list is written from the change's cell report
by ``make eco-frozen-except``, and was written again from this build (commit
96d8c3b) before the run that passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Partition, release 1.1
     - Top
     - Top, release 1.1
   * - setup, SS, func
     - +50.0 ps
     - +62.0 ps
     - +112.1 ps
     - +107.7 ps
   * - hold, FF, func
     - +9.4 ps
     - +9.8 ps
     - +5.7 ps
     - +4.6 ps
   * - cells after routing, cell area
     - 36,663, 6,447 um2
     - 37,210, 6,485 um2
     - 51,363, 9,069 um2
     - 47,836, 8,161 um2
   * - cells after synthesis
     - 28,371
     - 28,399
     - 31,768
     - 29,138
   * - utilization
     - 53.61%
     - 53.79%
     -
     -
   * - SLVT share
     - 0.41%
     - 0.17%
     - 0.46%
     - 0.12%
   * - static IR drop, VDD
     - 0.36%
     - 0.36%
     - 2.20%
     - 2.19%
   * - power over the workload's window
     - 59.22 mW
     - 59.06 mW
     - 256.94 mW
     - 255.11 mW
   * - mutants caught, all and control
     - 96.7%, 75%
     - 96.7%, 75%
     - 100%, 100%
     - 100%, 100%
   * - die area
     - 20,751 um2
     - 20,751 um2
     - 109,877 um2
     - 109,877 um2

The worst setup paths are unchanged in kind: in the partition
``spine_straight_valid`` to the straight landing's clock gate enable, at the
top ``host_in_tvalid`` to the host ingress clock gate. The top's worst hold
path now runs between two flops of a collection buffer through the scan
input (+5.7 ps at FF). The partition's worst setup fell by 12 ps on the same
path in a new placement; the partition's RTL differs only by the credit
count's reset value. The die areas are unchanged, because the spine's width
is set by the floorplan, and the spine's cells grew by 3,527 after routing.

Flat timing across both levels with extracted parasitics (``make
flat-timing-shuffle_top``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - After the late change, setup
     - After the late change, hold
   * - func, SS
     - +48.8
     - +6.0
     - +48.4
     - +6.7
   * - func, FF
     - +304.0
     - +7.1
     - +303.0
     - +7.1
   * - shift, SS
     - +900.9
     - +8.0
     - +900.9
     - +7.9
   * - shift, FF
     - +1,047.7
     - +7.1
     - +1,047.7
     - +7.1

The flat worst setup path runs inside each partition from a free-slot flag
of the local slot pool to its candidate register (+48.8 ps), and the worst
hold from ``host_out_tready`` to ``u_host_egress.out_second`` at SS (+6.0 ps).
Release 1.1 measured +74.1 ps of flat setup at SS and +6.8 ps of hold at FF.

The late change
---------------

The patches in ``eco/`` applied to the changed RTL as they are. The ECO stage
on the new partition added 1,405 cells, removed 1,190, resized 8 and moved
none (goals 1,500, 1,300, 20 and 4; release 1.1 took 1,362, 1,177, 14 and 3),
and its 34 new flops joined the partition's 4 chains. The changed partition
signs off at +48.2 ps of setup and +9.4 ps of hold, with 36,878 cells at
53.71%. The changed top changes no cell or wire of the top (frozen,
24 items), and signs off at +112.1 ps of setup and +5.7 ps of hold, with
2.19% of IR drop and 255.91 mW over the workload's window; its workload run
measures 3.864.

Own checks
----------

All passed on these layouts: the floorplan checks of both levels and their
catch case, scan shift through the partition's 4 chains (2,724 or 2,725
flops) and the top's 20 (the spine's ``clk`` chains 5,139 or 5,140 flops),
and after the late change through the partition's 4 (10,931 flops) and the
top's 20 (59,227 flops), the four-state reset simulation, utilization and
channels (8.088 um), SLVT share, ``bench-seeds`` (240 runs on the full-rate
workload), the local path and eject lane benches, and the local queue's
property proof.

DRC draws
---------

The drc deck ran on the hand-off layouts of the late change with the draws of
run record 17 where time allowed (``make drc-seeds``, ``make
drc-windows-LEVEL``). The changed partition took the default draw and seeds
2 to 15, 26 to 39 and 41 to 44, 33 draws covering 194 of its 221 windows
(88%, against 196 on release 1.1's layouts), and the changed top the default
draw and seeds 2 to 4, 4 draws covering 378 of 1,107 windows (34%). Every
draw passed: no marker beyond the rules that stock blocks break (30,621 to
35,522 such markers a partition draw, 270,784 to 273,804 a top draw), so no
fix was needed.

.. code-block:: text

    distinct windows over 33 runs: 194     (link_partition_eco)
    distinct windows over 4 runs: 378      (shuffle_top_eco)
    PASS  drc          3 of 3 items passed, 4235 s

Not done
--------

Top seeds 5 to 9 of run record 17 were not run here, for time (each top draw
took about 70 minutes), and ran later on the same build (run record 21). The
partition's 95% was again not reached, and the windows left are over the
SRAMs as before. Release 1.2 was run later (run record 21).
