place-2: placement of the finished RTL
======================================

The RTL of synth-2 went through the same flow to placement repair. The
picture shows the placed block (``layout.png``) and the global-route
congestion estimate after placement (``congestion.png``).

.. code-block:: text

   Design area 33698 um^2 44% utilization.
   worst slack max 16.10
   tns max 0.00

The most crowded places are the channels at the foot of pipeline 0's north
wall and along the west face of pipeline 1's east wall, where the bank-side
logic sits. They stay below overflow, and global routing of the tree-built
database (grt-1) ended with no overflow on any layer.

A placement-stage estimate of static IR drop, with the specification's macro
powers and the flow's default activity and the grid fed over its top straps,
gave 2.05% on VDD and 1.94% on VSS. This is not the sign-off figure, which
needs the workload's activity and the real feed points.
