release-2: rebuild of release 1.0.1 from a clean clone
======================================================

We rebuilt release 1.0.1 (commit ``571070c``) from a clean clone with an
empty build folder and ten threads, to see whether it gives route-5's
block and the release notes' checksums, now that the GDS stream, the
hand-off SPEF and the integration SDC no longer carry dates or a session's
line order.

What was run
------------

- In a fresh clone at ``571070c``: ``make signoff FLOW_THREADS=10``, from
  synthesis to the streamed GDS, the views, the DFM rules, ``signoff run
  signoff/zrr.toml --record``, the own checks and their bad cases.
- Beside it, once the views were written, ``signoff run signoff/zrr.toml
  --release -j 5`` with its own output folder.
- CI (``bash .ci/run`` with ``CI_THREADS=4``) ran in another clean clone at
  the same commit with an empty ``HOME``: 5 of 5 steps passed in 17
  minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, scan, floorplan, power grid
     - 4.8
   * - global and detailed placement
     - 11.0
   * - scan stitch
     - 8.3
   * - clock tree
     - 14.5
   * - global route and repair
     - 15.5
   * - detailed route
     - 72.9
   * - ECO (edits and full reroute), extraction and finish
     - 87.4
   * - GDS stream
     - 7.6
   * - views, sign-off, own checks
     - 82

Synthesis to the streamed GDS took 222 minutes (release-1: 239), and the
whole ``make signoff`` 303 minutes. The release run took 62 minutes. Trial
routes of the trunk nets ran beside it on four or five threads for most of that
time.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release notes 1.0.1 (route-5)
     - release-2
   * - finished DEF (SHA-256)
     - ``fa3637b6...``
     - same
   * - GDS ``zrr.gds``
     - ``9c0453e8bfbb46ba008a9abbdffd7deef63f1e7d46e0071dcdb9563cf93a74b9``
     - same
   * - netlist ``zrr.v``
     - ``c83860eb9393a570c277d5f91c32385248b52942e94744769cf984ea383e7cff``
     - same
   * - SPEF ``zrr.spef``
     - ``495901991b2c889c04830430aa9c90e05cb5baa997f662a515fb64d5ae630d03``
     - same
   * - integration SDC ``zrr.sdc``
     - ``27b40221ada9db32d4e4f8c6745a3c6c1decc51e471ca7bf9e9515a21897c59f``
     - same
   * - LEF, Liberty at SS, TT and FF, scan DEF
     - release 1.0's
     - same

The GDS, the SPEF and the integration SDC now rebuild to the bytes that
the release notes give, and so do the netlist and every other view. The
recorded figures came out byte for byte as committed in
``runs/signoff.csv`` (setup +8.123 ps at SS, hold +8.876 ps at FF,
148.34 mW).

Sign-off verdicts, as they came out:

.. code-block:: text

   make signoff:  SIGNOFF PASS zrr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   --release:     SIGNOFF PASS zrr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ``record`` check wrote its 16 figures to the clone's
``runs/signoff.csv`` without comparing them. The lock check did not apply
in the clone, as in release-1.

Own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check of the finished block
     - pass, 22 of 22
   * - scan shift simulation
     - pass: 16 chains, 9,210 flops in the order of ``views/zrr.scandef``
   * - four-state reset simulation
     - pass
   * - clock tree check, SS / TT / FF
     - pass: skew 51.6 / 44.1 / 40.2 ps, insertion 309.5 / 251.4 / 221.1 ps
   * - block figures
     - pass
   * - timing-model check at SS, TT and FF
     - pass, 4,178 figures each
   * - DFM rules
     - rule 1 fails: 783 trunk shapes below M6 outside pin access; rules 2
       and 3 hold
   * - bad cases of the own checks
     - each failed as it should

The release run passes although ``signoff/pending`` holds the open
``dfm_rules`` row. The command's help counts a row whose key is not one of
its checks as the project's own, and the release run did not fail on it,
so DFM rule 1 does not show in the command's verdict. The block is still not done by the
requirements, which ask for the sign-off to pass with all three rules
holding.
