signoff-14: the sign-off on route-11's second build
===================================================

The steps of ``make signoff`` on route-11's second build (the slew stage
of commit ``8758ba5``, ``runs/route-11.rst``), run by hand as in
signoff-13: ``make dfm_rules``, the DFM report of the views, ``make
views_commit``, ``signoff run signoff/zrr.toml -j 11 --out
build/signoff/zrr --record`` and, a minute later, ``make -k own_checks
own_bad_cases FLOW_THREADS=4``. The sign-off took 18 minutes.

::

   PASS  frozen       12 of 12 items passed, 210 s
   FAIL  electrical   13 of 14 items passed, 534 s
           fail pending/slew/*/FF: nothing fails under the pending row zrr:electrical:slew/*/FF: remove the row
   PASS  slack        36 of 36 items passed, 535 s
   PASS  drc          3 of 3 items passed, 761 s
   FAIL  clocks       14 of 16 items passed, 806 s
           fail slew/func/TT: 60.882 ps (at most 60), gen_lane[0].u_pipe/gen_bank_register[1].payload_word[32]$_DFF_P_/CLK; 8 of 9353 pins over
           fail slew/shift/TT: (the same pins)
   PASS  routing      6 of 6 items passed, 1059 s
   SIGNOFF FAIL zrr (not signed off): 28 passed; failed: clocks, electrical; not applicable: antenna, levels, faults, record

The data slew limit is met: the worst pin is 292.9 ps at SS (a scan input
in the mover's ring), 267.3 ps at TT and FF, so the pending row of
signoff-13 matched nothing and the check failed on the row itself, as it
should. The row was removed after the run.

Clock pin slew at TT
--------------------

The 8 pins are the registers of one clock gate cluster,
``gen_lane[0].u_pipe/gen_bank_register[1].u_words_gate/u_icg_cluster5``, an
ICGx1 that the tree stage's skew trim chose. A TT session on the final
database and its SPEF, with the TT libraries alone, gives the same
60.882 ps, and 59.16 ps on route-10's ECO block for the same pin. The slew
stage's full route therefore moved it by 1.7 ps, over the limit that
route-10 met by 0.84 ps. The slew stage now also times the register clock
pins at TT, sizes up every driver of a pin above 57 ps, and routes again
when a pin is above 60 ps (commit ``40bb716``).

Own checks
----------

Every own check passed on this build and every bad case failed as it
should: DFM rules 1, 2 and 3, the floorplan check (22 passed), the scan
shift and four-state reset simulations, the clock tree check, the block
figures, the timing-model check at every corner, the top timed through
the models and the base layer check. The build was replaced by route-11's
third build before its figures were recorded here.

``runs/signoff.csv`` was rewritten by this run, and again by signoff-15.
