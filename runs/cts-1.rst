cts-1: first clock tree and global route
========================================

The placed database of place-2 was stitched into 16 scan chains (chains 0
to 14 of 908 or 909 ``core_clk`` flops, chain 15 of the 168 ``fabric_clk``
flops, so no lockup latch was needed), given a clock tree with the 74 trunk
nets under a double width and spacing rule on M6 and M7, repaired at SS for
setup and at FF for hold (9,398 hold buffers), and routed globally with no
overflow. Detailed routing was started and had not finished when the session
ended, so there is no routed block, DRC count or GDS from this run.

.. code-block:: text

   core_clk at SS:  latency 323.70 min, 573.78 max, skew 250.08
   core_clk at FF:  latency 206.39 min, 388.60 max, skew 182.22
   cts:  worst slack max -1028.08, tns max -1525.10, worst slack min -134.99
   grt:  worst slack max -1020.88, tns max -185770.89, worst slack min -465.65
   grt:  Total overflow 0, wirelength 1414895 um, 97956 nets

Two causes show in the paths:

- The worst setup paths are scan paths that the flow times in ``func``,
  because it leaves ``scan_en`` free so that hold repair sees the shift paths:
  the ``fabric_clk`` chain is fed from ``scan_in[15]`` and drives
  ``scan_out[15]``, whose budgets are on ``core_clk``. Sign-off holds ``scan_en`` at 0 in ``func``, where these paths do not
  exist, so the fix belongs in the flow's view of the chains (chains that
  keep to one clock, and scan port budgets on the chain's own clock).
- The tree's skew of 250 ps at SS against the 80 ps target, with the latest
  sinks at pipeline 1's far bank macros, turns the placed margin of +16 ps
  into many setup misses across the core (TNS of -186 ns at global route).
  The insertion of 574 ps is over the 350 ps target too.

Global-route timing is also far worse than after the tree: one bank
register of pipeline 1 sees its capture clock at 715 ps at FF with
global-route parasitics, against 274 ps with placement estimates. All clock
nets now route on M6 and M7, because the global router takes clock nets from
the timer rather than from the net type, so every flop's clock pin gets a
via stack from M6. This was not proved to be the cause. The next run needs
the bank macros' clock pins balanced with the register tree, and the trunk
taken to the walls on M6 and M7 before the tree fans out.
