views-1: timing models written without the output loads
=======================================================

Signoff-5 left one own check failing on route-5's views: every
clock-to-output arc of the three timing models was later than the block's
own figure at the same load, while setup, hold and clock tree arcs agreed
exactly.

.. code-block:: text

   liberty check ss: build/flow/views/zrr_ss.lib against build/flow/views/liberty_check/block_ss.txt
   clock_to_output hit        core_clk       1620   1620      8.94
   clock_to_output sb         core_clk        258    258     10.36
   clock_to_output scan       core_clk         90     90     14.75
   clock_to_output ahb_hrdata[0]  fabric_clk fall   5.00      555.00      547.20  FAIL
   clock_to_output ahb_hrdata[0]  fabric_clk fall  11.52      563.30      555.51  FAIL

Cause
-----

The difference was nearly the same at all three loads of one output and
grew from FF to SS, so it looked like a delay of the output driver rather
than of the path behind it. ``MakeTimingModel::makeGateModelTable`` in
OpenSTA builds each clock-to-output table from the output's arrival in the
model's session, then adds the driver's table delay at each load of the
table and subtracts the driver's delay at the load that it finds on the
port. The views session read the functional SDC with its
``set_load 5 [all_outputs]`` in place, so the arrival already carried the
5 fF, and the table added the top's load on top of it. At ``ahb_hrdata[0]``
the 7.8 ps is the driver's delay for about 5 fF at SS (its table rises
8.3 ps from 5 to 11.52 fF).

Fix
---

The views session now holds back ``set_load`` as it already held back
``set_driving_cell``, writes the models, and puts both back before the
integration SDC is written. The written ``zrr.sdc`` is unchanged. The check
already held the loads back and set its three loads itself, so only its
comment changed. The stage scripts before the views are unchanged, so the
block, its GDS, netlist and SPEF are route-5's.

Result
------

``make views liberty_check liberty_check_bad_case`` on route-5's finished
database and SPEF, one OpenROAD session a corner:

.. list-table::
   :header-rows: 1

   * - corner
     - figures compared
     - worst clock-to-output difference, before (ps)
     - after (ps)
     - verdict after
   * - SS
     - 4,178
     - 14.75
     - 1.02 (``sb``)
     - PASS
   * - TT
     - 4,178
     - 9.79
     - 0.70
     - PASS
   * - FF
     - 4,178
     - 7.10
     - 0.52
     - PASS

Setup, hold and clock tree arcs still agree exactly. The bad case now
fails on each of its four planted faults alone (``changed_arc``,
``missing_arc``, ``missing_supplies``, ``missing_file``), which it could
not show while the good arcs failed. The committed models under ``views/``
were rewritten with ``make views_commit``. The whole sign-off was not run
again on these views in this step; its ``rebuilt`` check compares them at
the next run.
