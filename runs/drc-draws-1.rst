drc-draws-1: further DRC draws on release 1.0's database
========================================================

Sign-off's ``drc`` check runs the kit's deck on a draw of 62 of the die's 306 windows. Beside the ``order-*`` runs, nine more draws ran on release 1.0's ECO database (the ``release-1.0`` build), each as ``signoff run signoff/enamel_tmu.toml -D variant=eco --only drc --seed N --out build/signoff/drc_seedN`` for N = 13 to 21, on cores 1 to 6 (1 to 4 for seeds 17 to 19, 8 to 13 for seeds 20 and 21), 6 to 11 minutes each. A draw with seed 22 was running when the loop was stopped and is not counted. Every draw passed: 0 markers outside the rules that stock blocks break too, the GDS holding every wire, via, pin and cell of the database. The stock-rule markers, not judged, numbered 32,605 to 36,644 a draw.

``scripts/drc_windows.py`` (``$PYTHON_EXE scripts/drc_windows.py build/signoff/release build/signoff/drc_seed13 ... build/signoff/drc_seed21``) places each draw's window clips on the grid of 34 by 9 windows. The release's own draw (seed 1) and these nine together checked 200 of the 306 windows:

.. list-table::
   :header-rows: 1

   * - Band
     - Windows
     - Checked in the 10 draws
   * - Rows 0 to 3, y up to 37.5 um (standard cells)
     - 136
     - 131
   * - Row 4, y 37.5 to 46.8 um
     - 34
     - 30
   * - Rows 5 to 8, over the macro row
     - 136
     - 39

The 106 windows left unchecked, by row (column numbers, 0 at the west edge, each 9.99 um wide; rows 9.37 um tall):

.. code-block:: text

   row 0: 21 32
   row 1: 30 32
   row 2: 30
   row 4: 1 16 21 28
   row 5: 0 1 2 4 5 6 8 9 10 12 13 16 17 18 20 21 24 25 27 28 29 31
   row 6: 1 2 4 5 8 9 11 12 13 16 17 18 19 20 21 24 25 27 28 29 31 33
   row 7: 1 2 4 5 6 8 9 10 12 13 14 15 16 17 20 21 22 23 24 25 26 27 28 29 30 31 32 33
   row 8: 0 1 2 3 4 5 6 8 9 10 12 13 16 17 18 19 20 21 24 25 27 28 29 31 33

The draws favour the standard-cell band, as the twelve draws on ``route-11`` did (208 windows there, 45 over the macro row); those ran on ``route-11``'s database and are not counted here. The windows over the macro row hold the macros' pins and the wires above them, and most of them were not checked on either database.
