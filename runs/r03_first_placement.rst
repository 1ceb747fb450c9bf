r03: first placement at four taps
=================================

The flow took the RTL of commit ``9fea064`` through synthesis, floorplan,
scan swap, global placement, stitching and detailed placement, then built a
trial clock tree on a copy.

.. code-block:: text

   core 262.01 x 174.69 um   starting utilization 53.98 %
   standard cells 74205 (taps excluded)   SLVT 3.7 %  LVT 31.0 %  RVT 65.4 %
   func     setup WNS   -245.3 ps  TNS  -118702.1 ps   1001 failing  hold WNS    11.4 ps
   core  5122 sinks  insertion  491.9 ps (target 350)  skew  117.0 ps (target 80)  missed
   tx     604 sinks  insertion  328.8 ps (target 350)  skew   20.2 ps (target 80)  met

The worst slack per register group showed where the time goes:

.. code-block:: text

   -245.3 ps   525 endpoints  u_datapath.u_accum.product
   -176.7 ps   166 endpoints  u_datapath.u_accum.total
   -169.3 ps    11 endpoints  u_datapath.u_stream.stage_q
   -160.4 ps    18 endpoints  u_datapath.filter_q
    -84.2 ps    32 endpoints  result_pass_cycles
    -53.7 ps     1 endpoint   u_solver.u_divider.saturate_q

The correlation products were one 18 x 18 multiply per stage, and Yosys maps
every wide adder to a ripple chain that ABC does not restructure (a 64-bit
add took 0.9 to 1.2 ns at SS). The fix that followed split the correlation
multiply into two stages, wrote the accumulators in carry-save form with a
three-cycle resolve, gave the fold and stream multiplies a stage each, and
wrote prefix adders by hand in the datapath and solver.

The trial tree missed on core because the root ICG was placed beside the
``core_clk`` pin, not at the die centre, so the tree spans the whole die from
one corner.

Placement took 1,262 s on four threads. Timing-driven placement settings were
then cut back, and the same stage took 254 to 330 s in later runs.
