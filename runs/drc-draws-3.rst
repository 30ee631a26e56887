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

The stand-in
------------

``make drc_window_deck DRC_DRAWS="build/signoff/zrr
build/signoff/drc/seed_1 build/signoff/drc/seed_2" PHYS_THREADS=8`` ran
the flow's KLayout deck on every window that the three draws missed and
that holds standard cells or signal metal: 169 standard-cell windows, 34
windows of signal metal over macros, and the windows whose drawn name a
neighbour shares, 213 in all. It took 45 minutes in eight processes with
nothing else running, and checked every window, window 4,14 among them,
whose 30 um latch-up rerun the OOM killer had stopped on route-10's
stream (``runs/drc-draws-3/deck_result.txt``)::

   drc window deck: 213 windows, 0 with a rule beyond the stock rules, 0 not checked
   drc window deck: PASS

Every window in which the deck reported ``ACTIVE.LUP.1`` (37) was written
again with the 30 um margin of the rule, and none reported it then.

Not checked
-----------

- The macro windows without signal metal (127) and the notch (99), by a
  draw or by the stand-in.
- The stand-in is the kit's deck run by the project, not the sign-off, so
  ``signoff/pending`` keeps its ``tool:`` row.
