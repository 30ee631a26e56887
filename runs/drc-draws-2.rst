drc-draws-2: DRC draws on route-10's stream, and the stand-in for the windows they miss
=====================================================================================

The sign-off's DRC runs its deck on 140 of the die's 696 windows of 10 um
in each draw, and ``--seed N`` draws others. On route-10's stream
(``port_eco/zrr.gds``) the default draw ran inside signoff-13, and
``--seed 1`` to ``--seed 3`` ran as ``signoff run signoff/zrr.toml --only
drc --seed N -j 3 --out build/signoff/drc/seed_N``, three at a time beside
the own checks and CI, about 35 minutes each. Every draw printed ``PASS
drc  3 of 3 items passed`` and ``the deck ran on 140 of the die's 696
windows``, and found nothing beyond the stock rules (48,428 to 49,964
stock markers a draw). Seeds 4 to 9 were not run, for lack of time.

What the draws reached
----------------------

As in drc-draws-1, ``flow/drc_window_contents.py`` sorts the windows by
what they hold and ``flow/drc_windows.py`` names each drawn window.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not drawn before
     - union
   * - default (signoff-13)
     - 140
     - 140
     - 140
   * - ``--seed 1``
     - 140
     - 76
     - 216
   * - ``--seed 2``
     - 140
     - 53
     - 269
   * - ``--seed 3``
     - 140
     - 36
     - 305

::

   union: 305 of 696 windows (29 columns by 24 rows), 43.8% of the die
   macro or halo, no signal metal: 133 windows, 6 drawn, 127 never drawn
   macro or halo, signal metal over it: 33 windows, 2 drawn, 31 never drawn
   notch: 99 windows, 0 drawn, 99 never drawn
   standard cells: 431 windows, 291 drawn, 140 never drawn

The draws took other windows than on release 1.4's stream, where the
default draw and the first three seeds reached 309, so the sample depends
on the stream as well as on the seed.

The stand-in
------------

``make drc_window_deck DRC_DRAWS="build/signoff/zrr
build/signoff/drc/seed_1 build/signoff/drc/seed_2" PHYS_THREADS=9`` ran
the flow's KLayout deck on every window that the default draw and the
first two seeds did not reach and that holds standard cells or signal
metal: 173 standard-cell windows, 31 windows of signal metal over macros,
and 5 windows whose drawn name a neighbour shares. It started once those
two seeds had finished, so the windows that seed 3 drew were checked by
both.

The run checked 212 of its 213 windows and found no rule beyond the stock
rules of the draws (``build/signoff/drc/deck/result.txt``)::

   drc window deck: 213 windows, 0 with a rule beyond the stock rules, 1 not checked
   drc window deck: FAIL

The window not checked is 4,14 (standard cells). Its deck run reported
``ACTIVE.LUP.1``, so it was written again with the 30 um margin of the
latch-up rule, and that run was killed by the kernel's OOM killer at
9.1 GB (``Out of memory: Killed process ... (klayout.bin)``), while nine
deck runs, a seed draw and a sign-off run shared the machine. A run of
that window alone (``--only 4,14 --processes 1``) did not finish within
the time left and was stopped. The stand-in therefore fails, as a check that
cannot run must. The stand-in's deck runs took about 65 minutes in nine processes.

Not checked
-----------

- The macro windows without signal metal (127) and the notch (99) were
  checked neither by a draw nor by the stand-in.
- The stand-in is the kit's deck run by the project, not the sign-off, so
  ``signoff/pending`` keeps its ``tool:`` row.
