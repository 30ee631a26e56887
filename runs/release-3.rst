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
(the commit of the ECO stage), with an empty build folder beside the
locked limits, started right after that commit. It built every stage from
synthesis, the trunk ECO and both streams, the views, ran the sign-off and
the own checks with their bad cases, and took 3 hours 26 minutes with
signoff-9, the release run, four DRC draws and CI running beside it.

- Every stage repeated: release 1.1's finished database came out byte for
  byte as in the project's build (SHA-256 ``22a3f1ba...``, and its stream
  ``df29677b...``, release 1.1's), and so did the trunk ECO's database
  (``47985d42...``) and DEF.
- Every view that the commit builds has release 1.2's checksum: ``zrr.gds``,
  ``zrr.v``, ``zrr.spef``, ``zrr.lef``, the three late models, ``zrr.sdc``,
  ``zrr.scandef`` and ``dfm_rules.rpt``. The early models came in after
  that commit, so the clone had none.
- The trunk ECO stage printed the same lines as in trunk-eco-1 (23 places
  repaired, 0 signal nets in the way, 351 router markers on the whole
  block and on the released block, 0 new).
- The sign-off gave ``SIGNOFF FAIL zrr (not signed off): 29 passed;
  failed: rebuilt``. The views committed at ``57546bd`` were still release
  1.1's, so ``rebuilt`` found the models, the SDC and the DFM rule report
  of the repaired block different from them (``3 of 7 items passed``).
  Every other check passed, and of its 102 figures all but one equal
  signoff-9's, the one being the wall time of the RTL simulation (6.2 s
  against 8.6 s). The 16 figures it recorded are ``runs/signoff.csv`` as
  signoff-9 wrote it.
- Every own check passed, DFM rules 1, 2 and 3 and the base layer check
  included, and every bad case failed as it should. ``make signoff``
  exited 2 on the sign-off's ``rebuilt`` alone.

The same clone was then checked out at the release commit ``9279c29``,
whose committed views are release 1.2's, and ``make signoff
FLOW_THREADS=14`` ran again in its build folder. The content stamps left
every stage up to date, and make rebuilt only the views, whose scripts the
later commits changed. It took 56 minutes and exited 0:

- All 13 views, the three early models included, have release 1.2's
  checksums.
- ``SIGNOFF PASS zrr: 30 passed; not applicable: antenna, levels, faults,
  record``. All but one of its 102 figures equal signoff-9's (the RTL
  simulation's wall time, 5.8 s against 8.6 s), and the figures it
  recorded left ``runs/signoff.csv`` unchanged.
- Every own check passed and every bad case failed as it should, the
  three early-model cases of the model check included.

So release 1.2 is rebuilt from committed files alone to the same bytes and
the same sign-off, in two steps: the flow at the ECO stage's commit, then
the views at the release commit.
