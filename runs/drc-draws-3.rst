drc-draws-3: DRC draws on route-11's stream
===========================================

The sign-off's DRC runs its deck on 140 of the die's 696 windows of 10 um
in each draw. On route-11's stream (``port_eco/zrr.gds``) the default draw
ran inside signoff-15, and ``--seed 1`` and ``--seed 2`` ran as ``signoff
run signoff/zrr.toml --only drc --seed N -j 3 --out
build/signoff/drc/seed_N``, side by side beside the own checks and CI,
about 20 minutes each. Every draw printed ``PASS  drc  3 of 3 items
passed`` and ``the deck ran on 140 of the die's 696 windows``, and found
nothing beyond the stock rules (47,469 to 48,427 stock markers a draw).

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not drawn before
     - union
   * - default (signoff-15)
     - 140
     - 140
     - 140
   * - ``--seed 1``
     - 140
     - 76
     - 216
   * - ``--seed 2``
     - 140
     - 55
     - 271

::

   union: 271 of 696 windows (29 columns by 24 rows), 38.9% of the die
   macro or halo, no signal metal: 129 windows, 2 drawn, 127 never drawn
   macro or halo, signal metal over it: 37 windows, 3 drawn, 34 never drawn
   notch: 99 windows, 0 drawn, 99 never drawn
   standard cells: 431 windows, 262 drawn, 169 never drawn

``runs/drc-draws-3/windows.txt`` names every window of each draw and the
windows never drawn, by what they hold.

Not checked
-----------

- The 169 standard-cell windows and 34 windows of signal metal over
  macros that no draw reached. The project's stand-in, ``make
  drc_window_deck``, was started on them after the draws; its result is
  not part of this record.
- The macro windows without signal metal (127) and the notch (99).
