Drc over further draws of the handed-over layouts
=================================================

The drc deck of sign-off checks a sample of each die's windows of about
10 um, 45 of the partition's 221 and 222 of the top's 1,107, and ``--seed``
draws another sample. The hand-off is the late change's build, whose
layouts had been checked on the default draw alone (run record 15). The deck
ran again on the layouts of release 1.0's run (equal to release 1.1's), each
seed with its own ``--out``, through ``make drc-LEVEL-SEED``, at a lower
scheduling priority than the other work of the session.
``scripts/drc_windows.py`` places each window by the small shapes in its GDS
and counts the distinct ones over all draws.

Partition
---------

The partition's deck ran on the default draw of release 1.0's run and on
seeds 2 to 15, 26 to 39 and 41 to 44, 33 draws of 45 windows, three seeds at
a time with 3 threads each, in 10 to 18 minutes a draw. Every draw passed
(``PASS drc 3 of 3``) with no violation beyond the 11 rules that stock
blocks break too, whose markers came to 30,685 to 35,187 a draw.

.. list-table::
   :header-rows: 1

   * - Draws
     - Distinct windows of 221
   * - 1 (default)
     - 45
   * - 3
     - 96
   * - 9
     - 165
   * - 13
     - 174
   * - 33
     - 196 (89%)

Coverage did not reach the 95% (210 windows) that was set for it. From
about the twentieth draw on, each draw added one new window or none. The
draw is not uniform: over 33 draws some windows were drawn ten times or
more, and the windows never drawn lie mostly over the SRAMs. Mapping each
window's centre to the 17 x 13 grid of the die (which counts 193 windows,
the script's clustering 196), 24 of the 28 windows never drawn are at least
half covered by a macro, most of them over the 256x128 pair at the north-east
and over the four transit files at the south edge, and two have no macro in
them (the west edge's second row and the north-west corner). Of the windows
that were drawn, 20 are at least half over a macro. A window over a macro
holds only the macro's pins and obstruction, which the deck takes from the
LEF, and the partition's M5 and M6 straps and M6 wires above it, so the
unchecked area is the grid and the routing over the SRAMs. No further draw
was run, because at one window a draw the remaining 14 would have needed
more draws than the session had.

.. code-block:: text

    distinct windows over 33 runs: 196

    row 12 .##5#21123.....15      draws of each window, from the 17 x 13 grid;
    row 11 3#####9#52.2...15      '.' never drawn, '#' ten times or more;
    row  4 3458329####92..5#      columns 12 to 15 of rows 4 to 12 lie
    row  0 13...112###46##6#      over the 256x128 pair

Top
---

The top's deck ran on seeds 2 to 9, each with one thread beside the
others. Seeds 2, 4, 5, 6, 7 and 9 ran side by side from 14:37 and took
11,896 to 12,585 s each. Seeds 3 and 8 were ended by the kernel for memory
at 138 and 99 windows, once the release's run of the top had started beside
them, and ran again from the start later (seed 8 with 2 threads, seed 3 with
3, 5,722 and 3,044 s). Every draw passed with no violation beyond the stock
rules, whose markers came to 262,456 to 266,044 a draw.

.. list-table::
   :header-rows: 1

   * - Draws
     - Distinct windows of 1,107
   * - 1 (default)
     - 222
   * - 7 (default, 2, 4, 5, 6, 7, 9)
     - 522
   * - 9 (default, 2 to 9)
     - 584 (53%)

As in the partition, draws overlap more than uniform draws of 222 would
(nine of those would cover about 87% of the windows), and 523 windows of the top
have not been checked by any draw.

The lines of one partition draw and one top draw::

    PASS  drc          3 of 3 items passed, 616 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, ...
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
            note: 32827 markers lie in 11 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 12449 s
            note: the deck ran on 222 of the die's 1107 windows; --seed draws others
            note: 263834 markers lie in 16 rules that stock blocks break too, and are not judged

The 95% of the partition stands in ``signoff/pending`` as a row of the
project's own, with the reason that the draw cannot reach it.

Markers
-------

No draw at either level found a marker outside the rules that stock blocks
break too (11 of them in the partition's windows, 16 in the top's), so no fix was made. Run record 09's M4.W.3 break has no sibling
in any window drawn.
