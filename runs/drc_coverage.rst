DRC window coverage
===================

The sign-off's DRC runs the kit's deck on a draw of 10 um windows of each
GDS: 36 of the bank's 156 windows and 354 of the top's 1,770. A whole run
always draws the same windows, and ``signoff run --only drc --seed N`` draws
others. Every draw below ran on the GDS files of bank run R7 and top run 16,
which are the release's, and every one passed with no marker beyond the rules
that stock blocks break too.

The reports give only the number of windows drawn, not which. The window
files that each run leaves in its ``drc/`` folder hold the layout near the
window, so ``scripts/drc_windows.py`` locates each by the window that holds
most of its small shapes at more than 2.5 um from the window's edges (a clip
reaches only a cell's width past its window). It fails on a run folder whose
report or window count it cannot read (on a folder with no report it stops
with ``FAIL  ...: no readable report.json``), and names any clip it cannot
locate. No clip of these runs was left unlocated.
Its lists are committed as ``runs/drc_windows_bank.txt`` and
``runs/drc_windows_top.txt``, each with the windows that no draw reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows reached
     - Never drawn
   * - bank
     - whole runs S7 and S9 (the same windows) and seeds 1 to 30
     - 129 of 156 (82.7%)
     - 27
   * - top
     - the whole sign-off of run 16 and its release run (the same windows)
       and seeds 1 to 6
     - 1,190 of 1,770 (67.2%)
     - 580

The draws favour dense windows. The bank's first draw reached 36 windows,
its next 16 more, and each draw after the tenth about one or two. The 27
bank windows that no draw reached lie mostly in the two wall columns of SRAMs
at the east and west edges, where the SRAMs are black boxes and the windows
hold little but their pins, the taps and the power grid. Each draw of the top
reached 214, 173, 148, 143, 115 and 74 new windows after the first 354. The
top's windows that no draw reached lie over the banks, where the top's own
GDS holds the bank cells, and few in the spine, which the draws favour.
Those windows are unchecked.

A draw of the top took 37 minutes at 5 cores and one of the bank 7 to 10
minutes at 3 cores.

The ECO's GDS
-------------

The ECO changes the top's GDS only in the seven windows of row 16 from
x = 20 to 90 um (its nets run from x = 28.2 to 86.6 um at y = 158.8 to
161.6 um), so its draws were made anew on the ECO's GDS: the whole
sign-off E1-S2 and seeds 7, 13 and 8, each at 3 cores beside other runs (65,
70 and 69 minutes). Every draw passed. ``runs/drc_windows_eco.txt`` lists what they
reached.

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Reached so far
   * - whole run E1-S2
     - 354
     - 354
   * - seed 7
     - 215
     - 569
   * - seed 13
     - 166
     - 735
   * - seed 8
     - 145
     - 880 of 1,770 (49.7%)

Every window that the ECO changed was drawn. Of the 960 windows that lie
wholly over a bank, 425 were drawn, so the draws do reach the windows over the
banks; the other 535 and 355 more elsewhere, 890 in all, are unchecked on the
ECO's GDS. Outside the ECO's windows the ECO's GDS equals release 1.0's,
whose draws are listed above.

Release 1.2
-----------

Release 1.2 lays out both levels again, so its GDS files were drawn anew: the
bank's whole sign-off (bank run B2) and seeds 1 to 22, and the top's whole
sign-off (top run T2) and seeds 1 to 4, each seed at 2 to 4 cores beside other runs
(a bank draw 6 to 17 minutes, a top draw 49 to 52 minutes). Every draw passed.
``runs/drc_windows_bank_1_2.txt`` and ``runs/drc_windows_top_1_2.txt`` list
what they reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows reached
     - Never drawn
   * - bank
     - whole run B2 and seeds 1 to 22
     - 113 of 156 (72.4%)
     - 43
   * - top
     - whole run T2 and seeds 1 to 4
     - 992 of 1,770 (56.0%)
     - 778

The windows that no draw reached are unchecked on release 1.2's GDS.

Release 1.3
-----------

Release 1.3 lays out both levels again, so its GDS files were drawn anew: the
bank's whole sign-off (bank run B3) and seeds 1 to 22, and the top's whole
sign-off (top run T3) and seeds 1 to 3, each seed at 2 or 3 cores beside other
runs (a bank draw 6 to 10 minutes, a top draw 40 to 46 minutes). The release
run drew the same windows as B3 and T3, since its GDS files are the same.
Every draw passed. ``runs/drc_windows_bank_1_3.txt`` and
``runs/drc_windows_top_1_3.txt`` list what they reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows reached
     - Never drawn
   * - bank
     - whole run B3 and seeds 1 to 22
     - 116 of 156 (74.4%)
     - 40
   * - top
     - whole run T3 and seeds 1 to 3
     - 876 of 1,770 (49.5%)
     - 894

The windows that no draw reached are unchecked on release 1.3's GDS.

Release 1.4
-----------

Release 1.4 lays out both levels again, so its GDS files were drawn anew: the
bank's whole sign-off runs at both grades (bank run B4, the same windows) and
seeds 1 to 22, and the top's whole sign-off runs at both grades (top run T5,
the same windows) and seeds 1 to 6, each seed at 2 to 7 cores beside other
runs (a bank draw 6 to 11 minutes, a top draw 19 to 44 minutes). The release
run drew the same windows as B4 and T5, since its GDS files are the same.
Every draw passed. All the seeds were drawn again on the GDS of the build
that the release run matched (sha256 equal), and reached exactly the windows
listed. ``runs/drc_windows_bank_1_4.txt`` and
``runs/drc_windows_top_1_4.txt`` list what they reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows reached
     - Never drawn
   * - bank
     - whole runs of B4 and seeds 1 to 22
     - 117 of 156 (75.0%)
     - 39
   * - top
     - whole runs of T5 and seeds 1 to 6
     - 1,175 of 1,770 (66.4%)
     - 595

The windows that no draw reached are unchecked on release 1.4's GDS.

