release-1: rebuild of release 1.0 from a clean clone
====================================================

We rebuilt release 1.0 (commit ``321e49c``) from a clean clone with an
empty build folder, ten threads, to see whether it gives the block of
route-5 and its closing figures.

What was run
------------

The clone was made before the release commit existed, at ``48d9402``.
Between that commit and the release commit only the views session, the
timing-model check, the committed views and the documents changed, so
every stage up to the GDS has the same inputs at both. The run was:

- at ``48d9402``: ``make gds FLOW_THREADS=10``, synthesis to the streamed
  GDS, 239 minutes;
- at ``321e49c`` in the same clone and build folder: ``make signoff
  FLOW_THREADS=10`` (views, DFM rules, ``signoff run --record``, the own
  checks and their bad cases), 94 minutes. Make's content stamps redid
  nothing before the views;
- beside it, once the views were written, ``signoff run signoff/zrr.toml
  --release -j 5`` with its own output folder, 70 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, scan, floorplan, power grid
     - 6.7
   * - global and detailed placement
     - 11.1
   * - scan stitch
     - 8.6
   * - clock tree
     - 15.2
   * - global route and repair
     - 17.6
   * - detailed route
     - 78.3
   * - ECO (edits and full reroute)
     - 91.7
   * - finish and GDS stream
     - 10.3

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-5 and signoff-5
     - release-1
   * - synthesized netlist (MD5)
     - ``909bef6b...``
     - same
   * - wire length after detailed route
     - 916,867 um
     - 916,867 um
   * - finished DEF (SHA-256)
     - ``fa3637b6...``
     - same
   * - netlist ``zrr.v`` (SHA-256)
     - ``c83860eb...``
     - same
   * - GDS ``zrr.gds`` (SHA-256)
     - ``d30bd128...``
     - ``f044b960...``, equal record by record with the dates masked
   * - SPEF ``zrr.spef`` (SHA-256)
     - ``89307484...``
     - ``c2397748...``, differs only in its ``*DATE`` line
   * - recorded sign-off figures (``runs/signoff.csv``)
     - setup +8.123 ps, hold +8.876 ps, 148.34 mW, 916,446 um
     - the same file, byte for byte
   * - clock tree check, SS / TT / FF
     - skew 51.6 / 44.1 / 40.2 ps, insertion 309.5 / 251.4 / 221.1 ps
     - the same
   * - DFM rules
     - rule 1: 783; rules 2 and 3 hold
     - the same
   * - timing-model check
     - (views-1) pass, worst 1.02 ps
     - pass at SS, TT and FF

The block is route-5's. The GDS checksum of the release notes is not
reproduced, because the stream wrote the time into every library and cell
record (1,344 bytes in 16,763,658 records differ, all in those dates).
The SPEF carries its write time in the same way.

Sign-off verdicts, as they came out:

.. code-block:: text

   make signoff:  SIGNOFF FAIL zrr (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   --release:     SIGNOFF FAIL zrr (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   FAIL  rebuilt      6 of 7 items passed
           fail views/zrr.sdc: differs from build/flow/views/zrr.sdc

The rebuilt integration SDC lists the eight macro derates in another
order; every other line is equal. ``write_sdc`` orders them differently
from one session to the next, and the earlier sessions had happened to
agree. The lock check did not apply in the clone, which has nothing to
compare with at its location. The release run did not fail on the open
``dfm_rules`` row. Among the own checks only DFM rule 1 failed (783
shapes, as before), and every bad case failed as it should, the
timing-model check's included.

Fixes after the release
-----------------------

- The GDS is streamed without dates (``gds2_write_timestamps`` off). Two
  streams of route-5's finished DEF then gave the same file,
  SHA-256 ``9c0453e8bfbb46ba008a9abbdffd7deef63f1e7d46e0071dcdb9563cf93a74b9``.
- The hand-off SPEF gets an empty ``*DATE``. Route-5's and this rebuild's
  then give the same file,
  ``495901991b2c889c04830430aa9c90e05cb5baa997f662a515fb64d5ae630d03``.
- The views session sorts the macro derate lines of the integration SDC.
  Sorted, the committed file and this rebuild's are equal, and the
  sign-off's ``rebuilt`` check passes on route-5's views.

These change release 1.0's views only in dates and line order. A release
that carries them needs its own rebuild, which was not run.
