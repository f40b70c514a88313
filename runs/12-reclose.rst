Both levels closed again after the local path change and R8
===========================================================

Two RTL changes went in together, so that the layouts are closed once: the
local path's next-head fetch and port order (run record 11, design review
L1 to L7), which adds 26 flops to the partition, and the outcome of host flits
addressed outside the torus (review item R8), which adds 34 flops to the spine.
The outline, pins, constraints and flow settings are those of run record 10.
Both layouts were rebuilt from commit 6e0eb63 and signed off whole with
``--record``, the top once the partition's run had finished.

Partition
---------

Synthesis grew by 345 cells (28,063 to 28,408) and the placed design by 124
(37,086 to 37,210). The partition gave SIGNOFF PASS with 28 checks::

    PASS  drc          3 of 3 items passed, 2111 s
    PASS  ir           2 of 2 items passed, 2150 s
    PASS  gatesim      24 of 24 items passed, 2184 s
    PASS  mutants      2 of 2 items passed, 2293 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS link_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28th check is the die-area goal that the limits gained (20,751 um2
against at most 20,800 um2).

.. list-table::
   :header-rows: 1

   * - Partition
     - Record 10
     - This run
   * - setup at SS (ps)
     - +53.7
     - +62.0
   * - hold at FF (ps)
     - +10.8
     - +9.8
   * - IR drop VDD, VSS (limit 0.5%)
     - 0.360%, 0.345%
     - 0.360%, 0.345%
   * - utilization (limit 54%)
     - 53.72%
     - 53.79%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 15 of 20
   * - workload flits per cycle (seed 1)
     - 3.774
     - 3.809

The mutant check keeps its bars (85% and 70%). Its survivors changed with the
RTL: 10, 93, 101 and 104 lie in the new fetch logic of ``local_queue``, and
21, 99 and 108 are the transit buffer's constant write address, the phase
table's ``read_returning`` reset and bit 26 of ``RX_FLITS``, which the
verification plan already lists.

Top
---

The top gained 1,130 placed cells (46,706 to 47,836). Its whole run gave
SIGNOFF OPEN with 28 checks passed, open only on the workload goal::

    PASS  ir           2 of 2 items passed, 2588 s
    PASS  gatesim      24 of 24 items passed, 3094 s
    PASS  mutants      2 of 2 items passed, 4798 s
    PASS  drc          3 of 3 items passed, 5413 s
            note: the deck ran on 222 of the die's 1107 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_flits_per_cycle: 3.819 (at least 4)
    SIGNOFF OPEN shuffle_top (not signed off): 28 passed; open: goals

The run took the pending row's earlier wording, which was updated while it
ran. The die-area goal passed (109,877 um2 against at most 110,000 um2) and
the transit latency stays at 9 cycles.

.. list-table::
   :header-rows: 1

   * - Top
     - Record 10
     - This run
   * - setup at SS (ps)
     - +135.4
     - +107.7
   * - hold (ps)
     - +5.2
     - +4.6
   * - IR drop VDD, VSS (limit 2.5%)
     - 1.97%, 1.89%
     - 1.96%, 1.88%
   * - mutants caught, all and control
     - passed, two survivors
     - 100%, 95%
   * - workload flits per cycle (seed 1)
     - 3.783
     - 3.819

The top's one control survivor, 110, is in the partition's new fetch budget
(``entry_fetch_zero`` of a carry-over stuck at 1). It was not analysed in
this session. Hold at the top alone is 4.6 ps, thinner than record 10's
5.2 ps, while flat hold at FF grew to 6.8 ps; the two figures are taken from
different views of the partition (its timing model against its netlist and
parasitics), and the flat one is the one that holds the real paths.

Flat timing
-----------

Flat timing of both levels on their extracted parasitics
(``make flat-timing-shuffle_top``), with the worst path of each:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slack (ps), record 10
     - Slack (ps), this run
     - Worst path
     - Wire
   * - func, SS setup
     - +66.2
     - +74.1
     - ``free_slots[1]`` to ``candidate_slot[0]`` in ``u_link_ym``'s local
       slot pool
     - partition
   * - func, SS hold
     - +7.9
     - +16.6
     - ``u_link_xp`` ``spine_out_flit[157]`` to the transit switch's lane
       register
     - both, top
   * - func, FF setup
     - +326.8
     - +308.0
     -
     -
   * - func, FF hold
     - +3.8
     - +6.8
     - ``host_in_tdata[68]`` to ``u_host_ingress.head_data[68]``
     - top
   * - shift, SS setup
     - +898.0
     - +902.4
     - ``u_apb_slave.request_wdata[9]`` to ``u_apb_bridge.wdata[9]``
     - top
   * - shift, SS hold
     - +23.7
     - +27.2
     - ``landing_credit`` to ``spine_cfg_rdata[7]`` in ``u_link_xm``
     - partition
   * - shift, FF setup
     - +1046.1
     - +1049.9
     -
     -
   * - shift, FF hold
     - +9.1
     - +9.4
     - ``apb_pwdata[2]`` to ``u_apb_slave.request_wdata[2]``
     - top

The thinnest margin is still flat hold at FF, and it grew from 3.8 to
6.8 ps. Its path lies wholly in the top: a host input port, whose external
delay is set from the mean clock arrival (204.2 ps), through its input
buffer and a mux into a host register whose clock arrives 40 ps after the
mean. The partitions take no part in it, so the earlier reading of this
margin as the cost of the flat view of both levels was wrong. The layout did
not make it thinner, so it is left as it is.

Own checks
----------

The top's floorplan check first failed on the new layout::

    chain_lengths: [4451, 4451, 85]
    FAIL scan_chains: chain from scan_in[18] forks or stops after 4452 flops
    FAIL scan_chains: chain from scan_in[18] reaches no scan output

The chain's last flop is now a host register at the north edge, and its scan
output is reached through more than 8 repeaters, the depth to which the check
followed buffers. The check now follows up to 64, and the chain measures 4,452
flops. The scan shift simulation had passed through all 20 chains of the top,
this one included. After the fix every own check passed: floorplan of both
levels and the catch cases, scan shift (4 partition chains, 20 top chains),
four-state reset, utilization 53.79% (limit 54%), channels 8.088 um (limit
12 um), SLVT 0.17% of the partition's cells and 0.12% of the top's (limit
35%), and the local path unit bench over 8 seeds with its catch case.
Every bench test also passed over 20 more seeds in four states (``make
bench-seeds``, 240 of 240 runs).

Drc on other windows
--------------------

The drc deck runs on a sample of each die's windows. The partition's final
layout was run again with ``--seed 2`` and ``--seed 3`` (``make
drc-link_partition-2``, ``-3``, each with its own output folder), 45 of 221
windows each, and found no violation in either. The windows were compared by
their extents: the default draw and the two others cover 98 distinct windows
of 221, 44% of the die, with 12 to 15 windows shared by any two draws. The
top's runs with other seeds take about two hours each and were not run in
this session.

Equivalence in CI
-----------------

A CI run from a clean clone of commit 6e0eb63 passed 6 of its 7 steps and
failed in the flow step: equivalence of the partition's placed netlist to the
RTL ended undecided, with no relation found between the registers.

The sign-off's own equivalence check passed on the same design (6 of 6), and
the gate-level runs passed 24 of 24 at both levels. A reset named in the
equivalence job, with registers that no reset sets chosen after it, used up
its budget without a verdict, and so did the same job on an RTL copy that
resets the one new register without a reset (the fetch budget count). Other
forms of the claim ended undecided as well: registers that settle after a
few cycles, the job without the synthesis stages as hints, both designs from
the reset, and registers paired one to one (538 golden registers have no
named partner). The cause is not found, so the step fails, and it is the
first open item.
