cts-1: first clock tree and global route
========================================

The placed database of place-2 was stitched into 16 scan chains, given a
clock tree, repaired at SS for setup and at FF for hold, and routed globally.

.. code-block:: text

   core_clk at SS:  latency 323.70 min, 573.78 max, skew 250.08
   core_clk at FF:  latency 206.39 min, 388.60 max, skew 182.22
   cts:  worst slack max -1028.08, tns max -1525.10, worst slack min -134.99
   grt:  worst slack max -1020.88, tns max -185770.89, worst slack min -465.65
   grt:  Total overflow 0, wirelength 1414895 um, 97956 nets

Two causes show in the paths:

- The worst setup paths are scan paths that the flow times in ``func``,
  because it leaves ``scan_en`` free so that hold repair sees the shift paths:
  a chain that ends on a ``fabric_clk`` flop drives ``scan_out[15]``, whose
  budget is on ``core_clk``, and ``scan_in[15]`` enters a ``fabric_clk``
  chain. Sign-off holds ``scan_en`` at 0 in ``func``, where these paths do not
  exist, so the fix belongs in the flow's view of the chains (chains that
  keep to one clock, and scan port budgets on the chain's own clock).
- The tree's skew of 250 ps at SS against the 80 ps target, with the latest
  sinks at pipeline 1's far bank macros, turns the placed margin of +16 ps
  into many setup misses across the core (TNS of -186 ns at global route).
  The insertion of 574 ps is over the 350 ps target too.

Routing was not started, since timing was far from met. The next run needs
the bank macros' clock pins balanced with the register tree, and the trunk
taken to the walls on M6 and M7 before the tree fans out.
