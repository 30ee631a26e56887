signoff-10: the whole sign-off on the marker stage's block
==========================================================

``signoff run signoff/zrr.toml -j 8 --out build/signoff/zrr --record`` on
the block of marker-eco-1 (``runs/marker-eco-1.rst``), at commit
``a6169fe`` with ``signoff/pending`` empty. The configuration now reads
``build/flow/marker_eco``, and its ``[frozen]`` start is still release
1.1's finished database. Two further DRC draws (``--seed 1`` and ``2``, at
three threads each) ran beside it. It took 29 minutes.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  frozen       12 of 12 items passed, 376 s
   PASS  drc          3 of 3 items passed, 1572 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
           note: 49642 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1726 s
   figures: ... wire_length_um=9.0082e+05 power_mw=148.14 period_ns=1.176 setup_slack_ns=0.007252
            hold_slack_ns=0.009182 timed_endpoints=44224 exceptions=14 excepted_endpoints=580
   SIGNOFF PASS zrr: 30 passed; not applicable: antenna, levels, faults, record

Every check passed as on signoff-9, and ``runs/signoff.csv`` came out with
the same 16 figures, so the file did not change. ``frozen`` gives 0 cells
added, removed, resized or moved and 20 nets rerouted, the trunk ECO's 20
trunk nets, since the marker stage kept every wire.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9 (trunk-eco-1, release 1.2)
     - signoff-10 (marker-eco-1)
   * - setup at SS, hold at FF (ps)
     - +7.25 (7.252), +9.18 (9.182)
     - +7.25 (7.252), +9.18 (9.182)
   * - hold at SS; setup at TT and FF (ps)
     - +22.78; +215.3, +257.1
     - +22.78; +215.3, +257.1
   * - port register skew, clock pin slew at TT (ps)
     - 22.3, 54.2
     - 22.3, 54.2
   * - wire length, vias
     - 900,817 um
     - 900,817 um, 789,466
   * - power at the workload, IR drop
     - 148.14 mW, 1.09%
     - 148.14 mW, 1.09%
   * - stock DRC markers in the default draw
     - 49,642
     - 49,642

The stream is release 1.2's to the byte (``e6c61227...``), so the same
default draw found the same stock markers.
