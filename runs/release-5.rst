release-5: release 1.4 rebuilt from a clean clone, the release run and CI
=========================================================================

Release 1.4 is commit ``f1fa2fd``. This record gives what its clean-clone
rebuild, the release run and CI printed, as far as they had come when it
was written.

Clean-clone rebuild
-------------------

A clean clone of ``f1fa2fd`` with an empty build folder (a link to a folder
under ``/var/cache``) started ``make signoff FLOW_THREADS=14`` at 14:33,
right after the release commit. The DRC draws of run drc-draws-1, the
release run and CI ran beside it, niced where they could be. Each stage it
had finished matches the release's main build, database for database
(SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - stage
     - clean clone
     - main build (release 1.3 and 1.4)
   * - synthesis netlist
     - ``9dccb1948ebadbbb``
     - ``9dccb1948ebadbbb``
   * - scan, floorplan, power grid
     - ``31173f620f599e4e``, ``a8097798814257e7``, ``7a51a643f6c88cc4``
     - the same
   * - global placement, placement
     - ``6c4da7a8db6cca17``, ``fe1304130eb9e7ad``
     - the same
   * - stitch, clock tree, global route, repair
     - ``0f018556aea2017a``, ``c7bfdeccdbfd992a``, ``a9a7dc63605a43eb``, ``d66ba9f3f4ab7ea8``
     - the same
   * - trunks, route
     - ``bdb53aa462962ece``, ``40e274cafdd5dfb1``
     - the same
   * - ECO, markers
     - ``3038213c8bfe528d``, ``861811bbe5b2bdf1``
     - the same
   * - finish, its stream
     - ``22a3f1ba7d265760``, ``df29677bddf56bc1``
     - the same (release 1.1's)
   * - trunk ECO, its stream
     - ``47985d42b1d2bd56``, ``e6c612273b88d851``
     - the same (release 1.2's)
   * - marker stage
     - ``47985d42b1d2bd56``
     - the same (release 1.3's)

At 17:48 the rebuild had finished the marker stage (17:44) and was in the
pin buffer stage. In release-4, with nothing beside it, the whole run took
198 minutes, and this release adds the pin buffer stage, the views of 16
edges a corner and the top at seven edges. With the draws, the release
run, CI and the DRC stand-in beside it the stages took longer (the trunk
route 27 minutes), so the rebuild was still running when this record was
written. The pin buffer stage, the streams and views of release 1.4, its
sign-off and own checks are not compared here.

Release run
-----------

``signoff run signoff/zrr.toml --release -j 4`` on the main build at
``f1fa2fd`` (the block, views and figures of signoff-11):

::

   PASS  frozen       12 of 12 items passed, 408 s
   PASS  routing      6 of 6 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2968 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zrr: 31 passed; not applicable: antenna, levels, faults

It took 50 minutes beside the rebuild and the DRC stand-in, and ``record``
found the 18 recorded figures of ``runs/signoff.csv`` as signoff-11 wrote
them. ``signoff/pending`` was empty during the run; its ``tool:`` row for
the DRC windows was written after it. The release bars judge only the
command's own checks.

CI
--

``bash .ci/run`` in another clean clone of ``f1fa2fd`` with an empty
``HOME``, beside the rebuild::

   --- model: pass (1 s)
   --- flow: pass (884 s)
   --- function: pass (0 s)
   --- early: pass (88 s)
   --- floorplan: pass (15 s)
   ci: 5 passed, 0 failed

   real	16m31.764s

It took 16.5 minutes at eight threads, against 11 minutes for release 1.3
with nothing else running, and stays inside the 20 minutes it aims at.
