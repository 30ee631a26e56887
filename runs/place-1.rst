place-1: first placement of the full block
==========================================

The first RTL went through synthesis, scan flop swap, the L floorplan, the
power grid, global placement with one site of padding on the cells with five
or more signal pins, and placement repair (``make place``). The floorplan
sized the L at 52.3% utilization of cells, taps and macros.

.. code-block:: text

   Design area 33089 um^2 44% utilization.
   worst slack max 22.75
   tns max 0.00

The worst register path at SS ran from ``hit_tready`` through the mover's
ready logic into the status counters of ``zrr_cfg_sync``, because the ready
inputs are not registered at the edge. Placed timing was met with ideal
clocks, so the RTL needed no timing change at this stage. The 83,577 placed
cells (with 21 macros and 9,304 taps) confirmed the count of synth-1.
