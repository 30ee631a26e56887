place-3: placement with the constraints by mode
===============================================

The RTL of synth-2 was placed again with the constraint files as committed
with the sign-off configuration's port entries (budgets set per mode, crossing
bounds through held words naming both clocks) and with repair buffering the
scan enable tree.

.. code-block:: text

   worst slack max 3.91
   tns max 0.00
   87,496 cells and 9,436 taps, SLVT 18.1%, 52.3% of the L
   static IR estimate: 12.7 mV VDD (2.0%), 13.8 mV VSS (2.2%)

The margin fell from +16.1 ps (place-2) to +3.9 ps, within the placement
target but with little left for the clock tree. The worst path still starts
at ``hit_tready`` and crosses the hub into the status counters. Timing-driven
global placement was kept: without it the stage took 2 minutes in place of
11, but repair then left 4% more cell area, 21.8% SLVT and 2.6% of IR drop in
the same estimate. The clock tree of cts-1 was built on place-2, not on this
database.
