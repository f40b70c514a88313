Equivalence in CI, and one make signoff from a clean checkout
=============================================================

The flow's equivalence step, which ``make ci`` runs on the partition's placed
netlist, had ended undecided since the local path change (run record 12).
Its cause was found and the job changed, and then ``make signoff`` ran once
from a fresh clone of commit acac2e8 with an empty build folder. Both levels
came out as in run record 12: the layouts, the sign-off figures and
``runs/signoff.csv`` are the same to the last digit.

Equivalence
-----------

The job was first run on the synthesized netlist, which ended undecided too,
so the cause lies in synthesis and not in the layout. Its diagnosis named
13 points that differ, the first of them bits of
``u_local_path.u_queue.fetch_budget``. That count is loaded at a carry-over
from a table of three entries, indexed by a two-bit count of the flits held
(``held_at_carry``)::

    fetch_budget_kept = entry_fetch_budget[held_at_carry];
    fetch_budget_zero_kept = entry_fetch_zero[held_at_carry];

The RTL gives x at index 3, and synthesis fills it as it likes. With that
x left free the job could not relate the netlist's register to an RTL
register that may take any value there. Two changes were tried on the
synthesized netlist, each alone:

.. list-table::
   :header-rows: 1

   * - Job
     - Netlist
     - Verdict
   * - as committed (an x of the RTL left free)
     - synthesized, 28,408 cells
     - undecided (no answer), about 6 minutes
   * - an x of the RTL read as a value chosen to serve
     - synthesized, 28,408 cells
     - proved equal, about 1 minute
   * - x left free, on a scratch RTL copy whose index 3 repeats entry 2
     - synthesized from that copy, 28,552 cells
     - proved equal, about 1 minute
   * - an x of the RTL read as a value chosen to serve
     - placed, as ``make equiv-link_partition`` runs it
     - proved equal

The job now reads an x of the RTL as a value that may be chosen to serve,
which is how the sign-off's own rtl check reads it, and the RTL and layouts
stay as signed off. The reading rests on index 3 never being formed, which
``make prove-local-queue-held`` proves by k-induction on the local queue RTL
with every input free (depth 20, a few seconds). A copy whose read room
ignores a read in flight breaks the bound after 4 cycles
(``make prove-local-queue-held-catches``). Both run in CI, and the proof runs
in ``make signoff``.

The clean run
-------------

The clone was made at commit acac2e8 in a folder beside the working copy,
with ``build`` linked to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES_shuffle_top=6

It took 97 minutes: 11 minutes of layout for both levels, 19 minutes for the
partition's sign-off, 56 for the top's and 11 for flat timing and the own
checks. The top's drc on two other seeds ran beside it (below). The make
target ended with exit 0 and the line ``every level and check passed``,
because a SIGNOFF OPEN exits 0. It now fails and names the open level.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``link_partition``
     - SIGNOFF PASS
     - 28 passed, not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``shuffle_top``
     - SIGNOFF OPEN
     - 28 passed, open: goals (``bench_flits_per_cycle`` 3.819, at least 4.0)

::

    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS link_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3353 s
            note: the deck ran on 222 of the die's 1107 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_flits_per_cycle: 3.819 (at least 4) [open: ...]
    SIGNOFF OPEN shuffle_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run record 12)
     - This run
   * - partition setup at SS, hold at FF (ps)
     - +62.0, +9.8
     - +62.0, +9.8
   * - top setup at SS, hold at FF (ps)
     - +107.7, +4.6
     - +107.7, +4.6
   * - IR drop, partition and top (VDD)
     - 0.36%, 1.96%
     - 0.36%, 1.96%
   * - placed cells, partition and top
     - 37,210, 47,836
     - 37,210, 47,836
   * - workload flits per cycle, partition and top bench
     - 3.809, 3.819
     - 3.809, 3.819
   * - mutants, partition (all, control)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - top survivors
     - 110
     - 110

The own checks all passed: the floorplan checks of both levels and their
catch, scan shift through the 4 and 20 chains, the four-state reset run,
utilization 53.79% with channels of 8.088 um, SLVT 0.17% and 0.12%, the
bench over 20 more seeds (240 runs) and the local path bench (16 runs).

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func`` SS
     - +74.1, ``u_link_ym`` ``u_slots.free_slots[1]`` to ``candidate_slot[0]``, inside the partition
     - +16.6, ``u_link_xp`` ``spine_out_flit[157]`` to ``u_transit_switch`` lane 0, across the boundary, mostly top wire
   * - ``func`` FF
     - +308.0, ``host_out_tready`` to the ``u_host_egress`` data clock gate, top only
     - +6.8, ``host_in_tdata[68]`` to ``u_host_ingress.head_data[68]``, top only
   * - ``shift`` SS
     - +902.4, ``u_apb_slave.request_wdata[9]`` to ``u_apb_bridge.wdata[9]``, top only
     - +27.2, ``u_link_xm`` landing credit to ``spine_cfg_rdata[7]``, inside the partition
   * - ``shift`` FF
     - +1,049.9, the same path
     - +9.4, ``apb_pwdata[2]`` to ``u_apb_slave.request_wdata[2]``, top only

The thinnest margin, +6.8 ps of hold at FF, lies wholly in the top on a host
input and did not change with this run.

Drc on other sample seeds
-------------------------

Each run of the deck covers a random fifth of the die's windows. On the clean
layouts it ran again at each level with seeds 2 and 3, each with its own
``--out``. ``scripts/drc_windows.py`` places every window by the small shapes
in its GDS and counts the distinct ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows a run
     - Runs
     - Distinct windows
     - Violations
   * - ``link_partition``
     - 45 of 221
     - default, 2, 3
     - 97 (44%)
     - 0 in each
   * - ``shuffle_top``
     - 222 of 1,107
     - default, 2, 3
     - 349 (32%)
     - 0 in each

The top's seeds 2 and 3 took 3,403 s and 3,387 s at 3 threads each and
passed (``PASS drc 3 of 3``), with 263,112 and 264,446 markers in the 16
rules that stock blocks break too. Together they cover 297 distinct windows,
and 349 with the default draw, so the draws overlap more than independent
uniform draws would (about 540 expected).
Nothing was found beyond what the stock rules explain, so the M4.W.3 break of
run record 09 has no sibling in the windows drawn.

Survivor 110
------------

The top's one surviving mutant, 110, takes the fetch budget's zero flag at a
carry-over from the wrong entry of the table. Synthesis builds that select
inverted, so the mutant reads the entry for no flits held where two are held:
under a new budget of 1 or 2 the flag stays clear, the queue fetches beyond
its budget into the second head register, the next destination's first flit
is not prefetched, and the next phase's first local flit leaves a cycle late.
Two bench cases were added after this run. The first (commit 48ddbf7, lone
flits after a carry-over) was written for the uninverted reading and does not
catch 110. The second (commit 8967837) fills the queues so that two flits are
held at every carry-over, and checks that the next phase's first flit leaves
in the phase's first cycle. With it the top's mutant check catches 110 and
leaves no survivor: in a scratch run on that bench 50 mutants were caught and
4 proved equivalent, and the ``make ci`` run on a clean clone of commit
8967837 passed its 9 steps, the top's mutant check with no survivor note. The
clean run above took the earlier bench.
