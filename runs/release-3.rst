release-3: release 1.2, its DRC draws and its rebuild in a clean clone
=====================================================================

Release 1.2 is the block of trunk-eco-1, signed off by signoff-9. This
record holds the release run, the further DRC draws on its GDS and the
rebuild of the whole block from a clean clone.

Release run
-----------

``signoff run signoff/zrr.toml --release -j 10 --out build/signoff/release``
at commit ``642623c``, on the same build as signoff-9, with the clean
clone's flow running beside it::

    PASS  frozen       12 of 12 items passed, 339 s
    PASS  drc          3 of 3 items passed, 1252 s
            note: the deck ran on 140 of the die's 696 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zrr: 31 passed; not applicable: antenna, levels, faults

It took 28 minutes. ``record`` compared the 18 recorded figures with
``runs/signoff.csv`` as signoff-9 wrote it, and each was the same. Its DRC
draw is signoff-9's (49,642 stock markers in both).

DRC draws
---------

The sign-off's DRC runs the deck on 140 of the die's 696 windows of 10 um
(a fifth) in a draw, and ``--seed`` draws others. On release 1.2's GDS the
default draw ran in signoff-9, and four further draws ran as
``signoff run signoff/zrr.toml --only drc --seed N --out
build/signoff/drc_seed_N`` with N from 1 to 4, at four threads (1 and 2) and
at two (3 and 4). Each printed::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 140 of the die's 696 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not in an earlier draw
     - union
     - DRC beyond the stock rules
     - time (threads)
   * - default (signoff-9)
     - 140
     - 140
     - 140 (20.1%)
     - none
     - 1826 s (10)
   * - ``--seed 1``
     - 140
     - 81
     - 221 (31.8%)
     - none
     - 1452 s (4)
   * - ``--seed 2``
     - 140
     - 55
     - 276 (39.7%)
     - none
     - 1437 s (4)
   * - ``--seed 3``
     - 140
     - 33
     - 309 (44.4%)
     - none
     - 2749 s (2)
   * - ``--seed 4``
     - 140
     - 24
     - 333 (47.8%)
     - none
     - 2762 s (2)

The five draws together ran the deck on 333 of the 696 windows, 47.8% of
the die's windows, and found no marker beyond the stock rules. The draws
favour windows that hold more wires, so each reached fewer new ones. None
of the 99 windows that lie wholly in the notch was drawn, since they hold
nothing; of the 597 that reach the L, at least 264 were never drawn and
were not checked.

The windows of each draw were listed by ``flow/drc_windows.py`` from the
window files that the sign-off writes into its drc folder. It names a window
by the column and row (of 29 columns and 24 rows over the die's bounding
box) that holds the centre of its V0 cuts, and tells two windows apart by a
digest of their shapes, so a window over a macro with a few cells at its
edge can take its neighbour's name in the list. The lists are in
``release-3/drc_windows.txt``.

Clean-clone rebuild
-------------------

``make signoff FLOW_THREADS=14`` in a clean clone of commit ``57546bd``
(the commit of the ECO stage), with an empty build folder, beside the
locked limits, started right after that commit. Its comparison with release 1.2's
checksums follows when it ends.
