Runs
====

One row per run that decided something. Slacks are in ps at SS for setup and
FF for hold, with 5% OCV; area is standard-cell area. Each row's record is
the file named in its first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
   * - 01
     - partition, 32 to 128 destinations
     - synthesis
     - -22 to -103 (estimate)
     -
     -
     -
     -
     - 25,277 to 33,422
   * - 02
     - partition, plan outline
     - placement
     - not timed
     -
     -
     -
     -
     - 31,700 at 69%
   * - 02
     - partition, 174.5 x 130.1 um
     - placement
     - +93.6
     - 0
     -
     - 0
     -
     - 31,719, 46.4%
   * - 03
     - top, reset bound 1,176 ps
     - placement
     - -3,420
     - -3,420
     - +0.9
     - 0
     -
     - 39,377
   * - 03
     - top, ``presetn`` bound 10 ns
     - placement
     - +59.5
     - 0
     - +1.5
     - 0
     -
     - 39,033
   * - 04
     - partition, chains by place
     - route
     - +71.7
     - 0
     - +10.1
     - 0
     - 0
     - 39,295
   * - 04
     - partition, chains by clock gate
     - route
     - +69.2
     - 0
     - +8.9
     - 0
     - 0
     - 36,085
   * - 05
     - partition, first sign-off
     - sign-off
     - +72.3
     - 0
     - +9.9
     -
     - 0
     - IR 0.91%
   * - 05
     - partition, final sign-off
     - sign-off, PASS
     - +69.6
     - 0
     - +7.8
     - 0
     - 0
     - 36,222, 6,412
   * - 06
     - top, routed
     - route
     - +134.6
     - 0
     - +8.1
     - 0
     - 0
     - 46,376, 8,011
   * - 06
     - both levels, flat
     - flat timing
     - +74.4
     - 0
     - +2.0
     -
     -
     -
   * - 07
     - top, sign-off
     - sign-off
     - see record
     -
     -
     -
     -
     -
   * - 08
     - bench workload
     - simulation
     - 3.90, then 3.58, then 3.78 flits per cycle
     -
     -
     -
     -
     -
   * - 09
     - partition, commit 309ecef
     - sign-off, PASS
     - +72.1
     - 0
     - +8.5
     - 0
     - 0
     - 35,879, 6,410
   * - 09
     - top, commit 309ecef
     - sign-off, OPEN (goal)
     - +132.3
     - 0
     - +6.3
     - 0
     - 0
     - 50,734, 8,379
   * - 09
     - partition, 167.076 x 124.2 um
     - sign-off, PASS
     - +53.7
     - 0
     - +10.8
     - 0
     - 0
     - 37,086, 6,470
   * - 09
     - top, 408.996 x 268.65 um
     - sign-off, gatesim failed
     - +124.3 (flow)
     - 0
     - +4.6 (flow)
     - 0
     - 0
     - 46,706, 8,070
   * - 10
     - partition, 167.076 x 124.2 um, commit b451ca4
     - sign-off, PASS
     - +53.7
     - 0
     - +10.8
     - 0
     - 0
     - 37,086, 6,470
   * - 10
     - top, 408.996 x 268.65 um, commit b451ca4
     - sign-off, OPEN (goal)
     - +135.4
     - 0
     - +5.2
     - 0
     - 0
     - 46,706, 8,070
   * - 11
     - top RTL, workload, scratch copies
     - simulation
     -
     -
     -
     -
     -
     -
   * - 12
     - partition, local path change, commit 6e0eb63
     - sign-off, PASS
     - +62.0
     - 0
     - +9.8
     - 0
     - 0
     - 37,210, 6,485
   * - 12
     - top, local path change, commit 6e0eb63
     - sign-off, OPEN (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 13
     - partition, clean checkout of commit acac2e8
     - sign-off, PASS
     - +62.0
     - 0
     - +9.8
     - 0
     - 0
     - 37,210, 6,485
   * - 13
     - top, clean checkout of commit acac2e8
     - sign-off, OPEN (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 13
     - both levels, drc seeds 2 and 3
     - drc
     -
     -
     -
     -
     - 0
     - 97 of 221 and 349 of 1,107 windows
   * - 14
     - partition, late change on record 13's database
     - sign-off, PASS
     - +59.9
     - 0
     - +9.8
     - 0
     - 0
     - 37,398, 6,506
   * - 14
     - top, late change, views of the changed partition
     - sign-off, OPEN (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 15
     - partition, release 1.0, clean checkout of commit 0b8b974
     - sign-off ``--release``, PASS
     - +62.0
     - 0
     - +9.8
     - 0
     - 0
     - 37,210, 6,485
   * - 15
     - top, release 1.0
     - sign-off ``--release``, FAIL (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 15
     - partition, late change with stitched flops, release 1.0
     - sign-off ``--release``, PASS
     - +60.8
     - 0
     - +9.8
     - 0
     - 0
     - 37,395, 6,505
   * - 15
     - top, late change, release 1.0
     - sign-off ``--release``, FAIL (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 15
     - partition, late change with all new flops on one chain, scratch
     - own checks, FAIL (chain balance)
     - +50.7 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - 1,363 added
   * - 15
     - release attempt from commit a55e529
     - none, make ran the ECO before the frozen levels
     -
     -
     -
     -
     -
     -
   * - 16
     - top RTL, workload schedules over seeds 1 to 32
     - simulation
     -
     -
     -
     -
     -
     -
   * - 17
     - partition and top after the late change, drc seeds
     - drc
     -
     -
     -
     -
     - 0
     - 196 of 221 and 584 of 1,107 windows
   * - 18
     - partition, release 1.1
     - sign-off ``--release``, PASS
     - +62.0
     - 0
     - +9.8
     - 0
     - 0
     - 37,210, 6,485
   * - 18
     - top, release 1.1
     - sign-off ``--release``, FAIL (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 18
     - partition, late change, release 1.1
     - sign-off ``--release``, PASS
     - +60.8
     - 0
     - +9.8
     - 0
     - 0
     - 37,395, 6,505
   * - 18
     - top, late change, release 1.1
     - sign-off ``--release``, FAIL (goal)
     - +107.7
     - 0
     - +4.6
     - 0
     - 0
     - 47,836, 8,161
   * - 19
     - top RTL, full-rate workload, count by cause and candidates
     - simulation
     -
     -
     -
     -
     -
     -
   * - 20
     - partition, eject lane change
     - sign-off, PASS
     - +50.0
     - 0
     - +9.4
     - 0
     - 0
     - 36,663, 6,447
   * - 20
     - top, eject lane change
     - sign-off, OPEN (goal)
     - +112.1
     - 0
     - +5.7
     - 0
     - 0
     - 51,363, 9,069
   * - 20
     - partition, late change on the eject lane change
     - sign-off, PASS
     - +48.2
     - 0
     - +9.4
     - 0
     - 0
     - 36,878, 6,469
   * - 20
     - top, late change on the eject lane change
     - sign-off, OPEN (goal)
     - +112.1
     - 0
     - +5.7
     - 0
     - 0
     - 51,363, 9,069
   * - 21
     - partition, release 1.2
     - sign-off ``--release``, PASS
     - +50.0
     - 0
     - +9.4
     - 0
     - 0
     - 36,663, 6,447
   * - 21
     - top, release 1.2
     - sign-off ``--release``, FAIL (goal)
     - +112.1
     - 0
     - +5.7
     - 0
     - 0
     - 51,363, 9,069
   * - 21
     - partition, late change, release 1.2
     - sign-off ``--release``, PASS
     - +48.2
     - 0
     - +9.4
     - 0
     - 0
     - 36,878, 6,469
   * - 21
     - top, late change, release 1.2
     - sign-off ``--release``, FAIL (goal)
     - +112.1
     - 0
     - +5.7
     - 0
     - 0
     - 51,363, 9,069
   * - 21
     - partition and top after the late change, drc seeds
     - drc
     -
     -
     -
     -
     - 0
     - 196 of 221 windows over 41 draws, 553 of 1,107 over 9
   * - 22
     - partition, APB response and phase entry repair
     - sign-off, PASS
     - +72.7
     - 0
     - +14.3
     - 0
     - 0
     - 36,876, 6,485
   * - 22
     - top, first run, started before the partition's run ended
     - sign-off, FAIL (levels, record)
     - +93.5
     - 0
     - +5.3
     - 0
     - 0
     - 51,611, 9,117
   * - 22
     - top, APB response and phase entry repair
     - sign-off, OPEN (goal)
     - +93.5
     - 0
     - +5.3
     - 0
     - 0
     - 51,611, 9,117
   * - 22
     - partition, late change, patch on 4,096 patterns
     - sign-off, FAIL (equiv, rtl)
     - +50.0
     - 0
     - +14.3
     - 0
     - 0
     - 37,060, 6,505
   * - 22
     - partition, late change, patch on 32,768 patterns
     - sign-off, PASS
     - +52.1
     - 0
     - +14.3
     - 0
     - 0
     - 37,062, 6,505
   * - 22
     - top, late change
     - sign-off, OPEN (goal)
     - +93.5
     - 0
     - +5.3
     - 0
     - 0
     - 51,611, 9,117
   * - 22
     - partition after the late change, drc seeds
     - drc
     -
     -
     -
     -
     - 0
     - 154 of 221 windows over 9 draws
   * - 23
     - partition, late phase start repair
     - sign-off, PASS
     - +57.3
     - 0
     - +13.2
     - 0
     - 0
     - 37,371, 6,502
   * - 23
     - top, late phase start repair
     - sign-off, OPEN (goal)
     - +77.5
     - 0
     - +5.4
     - 0
     - 0
     - 53,041, 9,191
   * - 23
     - partition, late change, first patch (90 cells resized, 4 moved, 54.04%)
     - late change stage
     - +23.9
     - 0
     - +13.3
     - 0
     - 0
     - 37,793
   * - 23
     - partition, late change, frozen cells held (54.004%)
     - late change stage
     - +55.9
     - 0
     - +13.3
     - 0
     - 0
     - 37,673, 6,527
   * - 23
     - partition, late change on spare gates
     - sign-off, PASS
     - +53.7
     - 0
     - +13.2
     - 0
     - 0
     - 37,624, 6,523
   * - 23
     - top, late change
     - sign-off, OPEN (goal)
     - +79.1
     - 0
     - +5.4
     - 0
     - 0
     - 53,041, 9,191
   * - 23
     - partition after the late change, drc seeds
     - drc
     -
     -
     -
     -
     - 0
     - 152 of 221 windows over 9 draws
