drc-draws-1: DRC draws on release 1.4's stream, and a stand-in for the windows they miss
========================================================================================

The sign-off's DRC runs its deck on 140 of the die's 696 windows of 10 um
in each draw, and ``--seed N`` draws others. Releases 1.2 and 1.3 took the
default draw and four seeds, which added 140, 81, 55, 33 and 24 windows.
Here we ran the default draw (inside signoff-11) and ``--seed 1`` to
``--seed 9`` on release 1.4's stream (``port_eco/zrr.gds``,
``11feec7e``), each as ``signoff run signoff/zrr.toml --only drc --seed N
-j 3 --out build/signoff/drc/seed_N``, three at a time, beside the
sign-off, CI and the release's clean-clone rebuild. Every draw printed
``PASS  drc  3 of 3 items passed`` and ``the deck ran on 140 of the die's
696 windows``, and found nothing beyond the stock rules.

What the draws reached
----------------------

``flow/drc_window_contents.py`` sorts the 696 windows of the finished
block by what they hold, and ``flow/drc_windows.py`` names each drawn
window by the one grid window whose box, grown by the 0.6 um margin of the
window files, holds its via cuts (``drc-draws-1/windows.txt``).

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not drawn before
     - union
   * - default (signoff-11)
     - 140
     - 140
     - 140
   * - ``--seed 1``
     - 140
     - 81
     - 221
   * - ``--seed 2``
     - 140
     - 55
     - 276
   * - ``--seed 3``
     - 140
     - 33
     - 309
   * - ``--seed 4``
     - 140
     - 24
     - 333
   * - ``--seed 5``
     - 140
     - 18
     - 351
   * - ``--seed 6``
     - 140
     - 11
     - 362
   * - ``--seed 7``
     - 140
     - 10
     - 372
   * - ``--seed 8``
     - 140
     - 10
     - 382
   * - ``--seed 9``
     - 140
     - 9
     - 391

::

   union: 391 of 696 windows (29 columns by 24 rows), 56.2% of the die
   macro or halo, no signal metal: 135 windows, 20 drawn, 115 never drawn
   macro or halo, signal metal over it: 31 windows, 5 drawn, 26 never drawn
   notch: 99 windows, 0 drawn, 99 never drawn
   standard cells: 431 windows, 355 drawn, 76 never drawn

The first five draws took the same windows as on release 1.3's stream
(333), so the sample depends on the seed and not on the ECO's few shapes.

The draws did not reach three in a row that add no window, which the
sampler's reach would take. The last draws still added 9 to 11 windows each,
and the draws favour windows with cells: 82% of those were drawn, against
15% of the windows over macros and none in the notch. We stopped at nine
seeds for the session's time, so the pool that the sampler reaches is not
known.

A window near the notch's west edge whose cuts fit two grid windows is
named by the centre of its cuts, so 11 drawn windows share a name
with a neighbour. Those names are left out of the drawn list that the
stand-in reads, so the stand-in checks their windows again.

The stand-in
------------

``make drc_window_deck`` runs the flow's KLayout deck
(``$PLATFORM_DIR/drc/asap7.lydrc``, the same 272 rules as the sign-off's
deck) on every window that no draw reached and that holds standard cells
or signal metal. Each window is written as the sign-off writes its own,
with every shape that reaches it, and a marker counts when its box lies
inside the window. The check fails on any rule with a marker that the
draws do not report as stock on this block, and on any window that it
could not check. ``make drc_window_deck_bad_case`` plants an M2 block of
0.4 by 0.1 um 0.010 um beside an M2 wire in window 0,0, and the check
failed on it::

   plant: M2 bar (4.71586206897,8.659;5.11586206897,8.759) 0.010 um above the M2 wire (0,8.631;190.188,8.649) in window 0,0
   0,0 standard cells: M2.S.1:1 V2.M3.AUX.2:72 V4.M5.AUX.2:144 V5.M6.AUX.2:12 V7.M8.AUX.2:24  BEYOND STOCK: M2.S.1
   drc window deck bad case: PASS (the planted M2 fault failed the window)

A thinner bar, 0.018 um, was not reported: the deck's M2 spacing rules
skip edges of 36 nm or less, so the case uses a block.

The first run on release 1.4's stream, on 118 windows (the 102 never drawn
with cells or signal metal, and the windows whose drawn name was shared),
failed::

   drc window deck: 118 windows, 33 with a rule beyond the stock rules, 0 not checked
   drc window deck: FAIL

It reported ``ACTIVE.LUP.1`` (26 markers) in 10 windows, ``M4.W.5`` (17)
in 8, and in 15 windows only category names that it read as empty or run
together. Three faults of the stand-in itself were behind them:

- It wrote each window with the shapes that touch it, without the 0.6 um
  margin of the sign-off's window files, so wires cut at the window's
  edge read as ``M4.W.5``. With the margin the rule reported nothing.
- The kit's deck names ``M1.S.2`` with two blanks, and a few rules with
  the rule run into its description. The stand-in now takes the name as
  the sign-off's marker lists give it.
- ``ACTIVE.LUP.1`` asks for a tap within 30 um of every active area, so a
  10 um window without a tap column of its own reports every device. A
  window in which it reports is written again with a 30 um margin and the
  five layers that the rule reads, and the rule is taken from that run. In
  all 10 windows (1,0 1,1 1,9 3,8 6,2 8,2 9,1 23,14 24,14 26,14) it then
  reported none.

The second run, with these fixes, passed (``drc-draws-1/deck_result.txt``)::

   drc window deck: 118 windows, 0 with a rule beyond the stock rules, 0 not checked
   drc window deck: PASS

Every rule it reported there is one of the draws' stock rules (for
example ``V4.M5.AUX.2`` 17,971, ``LIG.S.4-5`` 246, ``M1.S.2`` 234,
``M4.S.5`` 205 markers). The bad case failed again on its planted fault
with the fixed script. The run took 34 minutes in five processes beside
the clean-clone rebuild.

Not checked
-----------

- The macro windows without signal metal and the notch windows were not
  checked by the stand-in. They hold the macros' black-box pins and
  obstructions, or nothing.
- The stand-in is the kit's deck run by the project, not the sign-off, so
  ``signoff/pending`` keeps a ``tool:`` row for the windows that the
  sign-off never drew.
