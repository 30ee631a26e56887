release-4: release 1.3, rebuilt from a clean clone
==================================================

Release 1.3 is the commit titled "Release 1.3" (``11ce8af``), with the
block of marker-eco-1. This record holds its rebuild from a clean clone,
the release run and the DRC draws on that rebuild, and CI in a clean clone.
The machine had been replaced since marker-eco-1 and signoff-10, so these
runs also rebuilt every result of the earlier runs from committed files.

Clean-clone rebuild
-------------------

``make signoff FLOW_THREADS=14`` in a clean clone of ``11ce8af`` beside the
locked limits, with an empty build folder, in one pass. It built every
stage from synthesis through the trunk ECO and the marker stage, both
streams and the views, ran the sign-off and the own checks with their bad
cases, and took 198 minutes with nothing else running. It exited 2, on
``top_timing_compare`` alone, the row that stands in ``signoff/pending``.

- Every stage repeated. Release 1.1's finished database and stream came out
  with release 1.1's checksums (``22a3f1ba...``, ``df29677b...``), the
  trunk ECO's database and stream with release 1.2's (``47985d42...``,
  ``e6c61227...``). The marker stage's database, DEF, netlist and stream
  are the trunk ECO's to the byte.
- The stages printed what they printed in route-8, trunk-eco-1 and
  marker-eco-1::

      eco: 1 router markers after the ECO, 1 after the detailed route
      markers: 1 router markers after the ECO, 92 nets routed again, 0 markers left
      finish: 0 router markers, 857182 instances with fill
      trunk eco: 351 router markers on the whole block, 351 on the released block, 0 new
      marker summary: 351 markers on the whole block, 351 checker artifacts, 0 confirmed on their own boxes
      marker eco: no marker confirmed on its own box, the block goes on with its wires as they are
      marker net figures: 170 nets named by a marker, 409 net entries before, 409 after, 0 nets with another length or via count
      marker_eco_setup_wns: worst slack max 7.25
      marker_eco_hold_wns: worst slack min 9.18

- All 13 views have the checksums of the release notes: release 1.2's for
  the GDS (``e6c61227...``), netlist, SPEF, LEF, the six models, SDC and
  scan DEF, and ``770710cf...`` for ``dfm_rules.rpt``. ``rebuilt`` passed
  10 of 10 items.
- The sign-off gave ``SIGNOFF PASS zrr: 30 passed; not applicable:
  antenna, levels, faults, record``. ``frozen`` from release 1.1's
  database: 0 cells added, removed, resized or moved, 20 nets rerouted. Its
  16 recorded figures left ``runs/signoff.csv`` unchanged. IR drop 1.0909%
  on VDD and 1.0393% on VSS, 900,817 um of wire and 789,466 vias, 0 of
  67,253 signal nets open, 0 routing rule violations, and 49,642 stock
  markers in the default DRC draw of 140 windows, each as in signoff-10.
- Own checks: the floorplan check on the finished block, the scan shift
  simulation of the 16 chains, the four-state reset simulation, the clock
  tree check, DFM rules 1, 2 and 3, the block figures, the timing-model
  check of the late and early models with transitions, and the base layer
  check pass. ``top_timing_compare`` fails as in top-models-1::

      hold   ff     sb       371   345     62.22     62.46    0.24     5.75     -0.03  sb_rvalid
      top timing: 885 ports, tolerance 2.0 ps of optimism
      top timing: hold sb_rvalid: 79.42 ps through the model, 73.68 ps flat
      top timing: FAIL

- Every bad case failed as it should, the marker recheck's planted fault
  and the three early-model cases included (``marker recheck bad case:
  PASS (the planted fault confirmed, the block's artifact not)``).

Router markers, clock and slack, before and after
-------------------------------------------------

The marker stage's input is release 1.2's block (the trunk ECO's database)
and its output is the same database, so every figure is the same before
and after. The markers by class and layer are in
``marker-eco-1/markers_by_class.txt``, the per-net figures in
``marker-eco-1/nets.txt`` and the endpoints in
``marker-eco-1/endpoints.txt``, each an excerpt of this rebuild's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (trunk ECO stage)
     - release 1.3 (marker stage)
   * - whole-block router markers: end-of-line keep-out (M2, M3, M4, M5)
     - 210 (23, 135, 30, 22)
     - 210 (23, 135, 30, 22), all artifacts
   * - end-of-line spacing, metal spacing, corner spacing, minimum width
     - 33, 50, 49, 9
     - 33, 50, 49, 9, all artifacts
   * - markers confirmed on their own boxes
     - 0 (router-markers-1)
     - 0
   * - core skew at SS, TT, FF (clock tree check, extracted)
     - 54.5, 46.3, 42.0 ps
     - 54.5, 46.3, 42.0 ps
   * - core insertion delay at SS, TT, FF
     - 311.2, 252.9, 222.6 ps
     - 311.2, 252.9, 222.6 ps
   * - five worst setup endpoints at SS (ps)
     - 7.25, 10.42, 12.89, 13.84, 13.99
     - 7.25, 10.42, 12.89, 13.84, 13.99
   * - five worst hold endpoints at FF (ps)
     - 9.18, 9.21, 9.24, 9.28, 9.32
     - 9.18, 9.21, 9.24, 9.28, 9.32
   * - wire length of the 170 nets named by a marker
     - the same on every net
     - the same on every net

The whole-block count by stage, the router's own last-iteration counts and
the cause are in ``router-markers-1.rst``.

Release run
-----------

``signoff run signoff/zrr.toml --release -j 8 --out build/signoff/release``
in the clone's build after ``make signoff``, with two DRC draws beside it::

    PASS  frozen       12 of 12 items passed, 340 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  routing      6 of 6 items passed, 1335 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zrr: 31 passed; not applicable: antenna, levels, faults

It took 22 minutes, and ``record`` found the 18 recorded figures of
``runs/signoff.csv`` the same. The release bars refuse only the command's
own checks that are open. The row of ``top_timing_compare`` in
``signoff/pending`` has a key of the project's own, so the command passed
over it, and the release run's ``SIGNOFF PASS`` does not make the block
signed off while that check fails.

DRC draws
---------

The default draw ran in the rebuild's sign-off. Four further draws ran on
the same GDS as ``signoff run signoff/zrr.toml --only drc --seed N -j 3
--out build/signoff/drc_seed_N`` with N from 1 to 4, two at a time. Each
printed ``PASS  drc  3 of 3 items passed`` and ``the deck ran on 140 of the
die's 696 windows``.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not in an earlier draw
     - union
     - stock markers (rules)
     - DRC beyond the stock rules
     - time (threads)
   * - default (rebuild's sign-off)
     - 140
     - 140
     - 140 (20.1%)
     - 49,642 (15)
     - none
     - 908 s (14)
   * - ``--seed 1``
     - 140
     - 81
     - 221 (31.8%)
     - 48,552 (16)
     - none
     - 1488 s (3)
   * - ``--seed 2``
     - 140
     - 55
     - 276 (39.7%)
     - 49,225 (15)
     - none
     - 1458 s (3)
   * - ``--seed 3``
     - 140
     - 33
     - 309 (44.4%)
     - 51,362 (15)
     - none
     - 1502 s (3)
   * - ``--seed 4``
     - 140
     - 24
     - 333 (47.8%)
     - 49,994 (15)
     - none
     - 1510 s (3)

``flow/drc_windows.py`` gives ``union: 333 of 696 windows (29 columns by
24 rows), 47.8% of the die`` (``release-4/drc_windows.txt``). The stream is
release 1.2's to the byte, and each draw took the same windows as in
release-3, so the coverage is the same: 333 windows checked, 363 not, 99 of
them wholly in the notch. No draw found a marker beyond the stock rules.

CI in a clean clone
-------------------

``bash .ci/run`` in another clean clone of ``11ce8af`` beside the locked
limits, with an empty ``HOME`` and ``CI_THREADS`` left at eight, and two
DRC draws beside it. It passed 5 of 5 steps in 11 minutes (645 s)::

    --- model: pass (0 s)
    --- flow: pass (576 s)
    SIGNOFF PARTIAL zrr (not signed off): 5 passed; not run: gatesim, size, ...
    --- function: pass (0 s)
    --- early: pass (53 s)
    floorplan check: 23 passed, 0 failed
    --- floorplan: pass (11 s)
    ci: 5 passed, 0 failed

The function step (lock, design, bench, coverage, mutants) ran for 77 s
beside the flow.

Not checked
-----------

- DRC is sampled by window (above); the windows outside the draws were not
  checked.
- ``top_timing_compare`` stays open, so the block is not signed off.
