drc-draws-2: further DRC draws on release 1.1's layout
======================================================

Sign-off's ``drc`` check runs the kit's deck on a draw of 62 of the die's 306 windows. While release 1.1 was rebuilt, twenty more draws ran on the ECO database of run ``order-1b``, each as ``signoff run signoff/enamel_tmu.toml -D variant=eco --only drc --seed N --out build/signoff/drc_seedN`` for N = 13 to 32, on cores 0 to 5, 6 to 12 minutes each. Release 1.1's rebuild (``release-1.1``) then wrote a final database with the same bytes as ``order-1b``'s (sha256 006c6ff12c4681c3), and klayout's ``LayoutDiff`` found the two GDS files equal in every cell and shape (177 cells each); their bytes differ only in the date fields. The draws therefore checked release 1.1's layout.

Seeds 22 to 25 ran while the rebuild's detailed route was running on cores 1 to 14, because the loop's test for a running route looked for the wrong process name; seeds 29 to 32 ran beside the hand-off views on cores 0 and 1. The cores were oversubscribed for those draws, which slows them and changes no result.

Every draw passed: 0 markers outside the rules that stock blocks break too, the GDS holding every wire, via, pin and cell of the database. The stock-rule markers, not judged, numbered 31,812 to 36,844 a draw.

``$PYTHON_EXE scripts/drc_windows.py build/signoff/full build/signoff/drc_seed13 ... build/signoff/drc_seed32`` places each draw's window clips on the grid of 34 by 9 windows. ``order-1b``'s own sign-off draw and these twenty together checked 221 of the 306 windows:

.. list-table::
   :header-rows: 1

   * - Band
     - Windows
     - Checked in the 21 draws
   * - Rows 0 to 3, y up to 37.5 um (standard cells)
     - 136
     - 134
   * - Row 4, y 37.5 to 46.8 um
     - 34
     - 30
   * - Rows 5 to 8, over the macro row
     - 136
     - 57

After 14 draws the count stood at 215 and after 17 at 218, so each further draw added about one window. The 85 windows left unchecked, by row (column numbers, 0 at the west edge, each 9.99 um wide; rows 9.37 um tall):

.. code-block:: text

   row 0: 32
   row 1: 32
   row 4: 1 16 21 28
   row 5: 1 2 4 5 6 8 9 10 12 13 16 17 20 21 24 25 27 28 29 31
   row 6: 2 4 5 6 8 9 12 13 16 17 20 21 24 25 27 28 29 31
   row 7: 2 4 5 6 8 9 10 12 13 16 17 20 21 23 24 25 28 29 31 33
   row 8: 0 1 2 4 5 6 8 9 10 12 13 16 17 20 21 24 25 27 28 29 31

The draws depend on the layout: seed 13 drew other windows on release 1.0's database than on this one, so the draws of ``drc-draws-1`` do not add to these. The unchecked windows over the macro row lie mostly in the same columns in each of rows 5 to 8; no draw reached them, and they stay unchecked.
