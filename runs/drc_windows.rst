Design rule windows
===================

Sign-off's drc check runs the kit's deck on a draw of 36 of the die's 110
windows (5 columns of 8.446 um by 22 rows of 9.597 um), and ``--seed``
draws others. To cover the die, the check ran alone on the final layout of
commit c02c137, the one that ``closure_hold_drop`` records, with no seed and
with seeds 2 to 11, each into its own folder::

   signoff run signoff/hurley_ssbi.toml -j 4 --only drc --out build/signoff-drc-default
   signoff run signoff/hurley_ssbi.toml -j 3 --only drc --seed N --out build/signoff-drc-N

Every run passed with no violation. ``runs/drc_windows.py`` reads the
window layouts that each run left and places them on the grid. A window is
named by column and row from the south-west corner::

   python3 runs/drc_windows.py --width 42.228 --height 211.14 default=build/signoff-drc-default seed2=build/signoff-drc-2 ...

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Violations
     - Windows covered (column,row)
   * - no seed
     - 36
     - 0
     - 0,3 0,4 0,7 0,20 0,21 1,4 1,5 1,10 1,11 1,13 1,15 1,17 1,20 1,21 2,0 2,1 2,5 2,8 2,9 2,10 2,12 2,14 2,15 2,21 3,0 3,5 3,8 3,9 3,10 3,11 3,13 3,18 4,3 4,6 4,7 4,10
   * - ``--seed 2``
     - 36
     - 0
     - 0,0 0,2 0,6 0,8 0,9 0,20 1,0 1,3 1,9 1,10 1,14 1,15 1,16 1,18 1,20 2,0 2,2 2,3 2,10 2,11 2,13 2,14 2,15 2,20 3,7 3,12 3,13 3,18 3,20 4,0 4,2 4,3 4,6 4,7 4,10 4,20
   * - ``--seed 3``
     - 36
     - 0
     - 0,1 0,3 0,5 0,7 0,8 0,18 1,0 1,2 1,3 1,9 1,10 1,15 1,19 2,0 2,4 2,5 2,9 2,11 2,14 2,15 2,16 3,3 3,4 3,5 3,6 3,8 3,9 3,10 3,11 3,15 3,21 4,0 4,1 4,4 4,17 4,18
   * - ``--seed 4``
     - 36
     - 0
     - 0,0 0,3 0,5 0,7 0,10 0,17 0,21 1,1 1,3 1,5 1,7 1,10 1,11 1,13 2,3 2,4 2,8 2,9 2,11 2,14 2,15 2,17 2,19 2,21 3,1 3,2 3,3 3,4 3,6 3,9 3,10 3,12 3,18 3,21 4,2 4,8
   * - ``--seed 5``
     - 36
     - 0
     - 0,0 0,10 1,0 1,1 1,3 1,4 1,9 1,10 1,11 1,15 1,17 1,19 1,21 2,0 2,1 2,2 2,3 2,6 2,9 2,10 2,12 2,15 2,17 2,20 3,0 3,3 3,9 3,11 3,12 3,14 3,16 4,5 4,8 4,11 4,18 4,21
   * - ``--seed 6``
     - 36
     - 0
     - 0,1 0,3 0,4 0,6 0,7 0,10 0,20 1,1 1,2 1,3 1,4 1,5 1,10 1,17 1,18 1,20 1,21 2,0 2,2 2,10 2,11 2,12 2,16 2,18 2,21 3,2 3,5 3,7 3,9 3,14 3,15 3,20 4,1 4,3 4,6 4,7
   * - ``--seed 7``
     - 36
     - 0
     - 0,1 0,2 0,9 0,10 0,20 1,3 1,4 1,5 1,6 1,8 1,11 1,12 1,14 1,15 1,16 1,17 2,6 2,7 2,8 2,11 2,12 2,16 3,0 3,5 3,6 3,7 3,17 3,18 3,20 3,21 4,2 4,6 4,7 4,8 4,10 4,21
   * - ``--seed 8``
     - 36
     - 0
     - 0,7 0,8 0,10 0,20 1,1 1,2 1,4 1,5 1,6 1,8 1,14 1,15 1,21 2,0 2,1 2,7 2,8 2,9 2,10 2,11 2,14 2,19 2,20 2,21 3,1 3,3 3,4 3,6 3,10 3,11 3,14 3,20 4,5 4,17 4,18 4,20
   * - ``--seed 9``
     - 36
     - 0
     - 0,0 0,2 1,1 1,3 1,4 1,10 1,11 1,13 1,17 1,18 1,21 2,0 2,1 2,2 2,5 2,6 2,7 2,8 2,9 2,10 2,11 2,12 2,13 2,14 2,15 2,18 2,20 3,6 3,10 3,13 3,15 3,18 4,0 4,1 4,6 4,20
   * - ``--seed 10``
     - 36
     - 0
     - 0,4 0,7 0,9 0,17 1,0 1,1 1,2 1,3 1,6 1,7 1,8 1,11 1,17 2,1 2,2 2,3 2,5 2,9 2,12 2,13 2,15 2,18 3,1 3,2 3,7 3,9 3,11 3,14 3,15 3,18 3,21 4,0 4,1 4,2 4,8 4,17
   * - ``--seed 11``
     - 36
     - 0
     - 0,2 0,4 0,20 1,1 1,5 1,8 1,10 1,16 1,19 1,20 2,3 2,4 2,11 2,14 2,15 2,16 2,17 2,18 2,19 2,20 2,21 3,1 3,3 3,4 3,5 3,7 3,8 3,12 3,14 3,16 3,20 3,21 4,2 4,5 4,11 4,21

The eleven draws covered 95 of the 110 windows. Fifteen were never drawn:
0,11 to 0,16 and 4,12 to 4,16 (the four working-memory banks), 0,19, 3,19
and 4,19 (the 64x28 tables) and 4,9 (the east edge below bank 2). Every
other window was drawn between once and eight times, and these fifteen not
once in 396 draws, so the draw passes over windows that the macros fill
and more seeds would not reach them. The script exits non-zero while a
window is missed, as it did after the first run.

Own check in those windows
--------------------------

Sign-off's draw cannot reach these windows, so ``make own-window-drc``
(``signoff/checks/window_drc.py``) stands in for it. The check cuts each of
the fifteen windows out of ``final.gds`` with a margin of 1 um, keeps every
cell that reaches in whole and cuts the wires at the margin, flattens the
cut and runs the kit's deck (``platforms/asap7/drc/asap7.lydrc``) on it.
It counts the markers whose centre lies inside the window itself. Markers
of the 15 rules that sign-off lists in ``drc/violations.txt`` of its own
windows without judging them, the rules that stock blocks break too, are
left out, and any other marker fails the check. ``make signoff`` runs it
with the other own checks.

::

   window-drc: stock rules listed by sign-off: LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
   window-drc: window 0,13: 918 markers, 0 outside the stock rules
   window-drc: window 4,9: 1076 markers, 0 outside the stock rules
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules

On a copy of the layout with two M5 bars 10 nm apart over bank 0, the check
failed on window 0,13::

   window-drc FAIL: 4 markers in 2 rules outside the stock ones: M5.AUX.3 (2), M5.S.1 (2)

Not checked
-----------

The SRAMs are black boxes in sign-off's deck and in this check, so only the
wires, vias and straps over them and their pins are checked. The fifteen
windows are checked by the own check alone, not by sign-off. The deck's
markers of the 15 stock rules are not judged here, as in sign-off.
