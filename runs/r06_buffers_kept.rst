r06: synthesis buffers kept ahead of placement
==============================================

The floorplan script removed every buffer of the synthesized netlist
(``remove_buffers``) so that placement repair would build proper trees for
the high-fanout nets. It did the opposite: the core reset and the pipeline
enables, with about 6,000 loads, came back as chains, and the accumulator
resolve path read 2.16 ns (r05). With the line taken out, the same synthesized
netlist (66,102 cells, identical checksum) places as follows:

.. code-block:: text

   core 262.98 x 175.50 um   starting utilization 53.95 %   after placement 54.5 %
   standard cells 67221 (taps excluded)   SLVT 9.0 %  LVT 13.7 %  RVT 77.3 %
   capture  setup WNS   -255.9 ps  TNS   -63247.0 ps    807 failing  hold WNS    11.2 ps
   func     setup WNS   -255.9 ps  TNS  -124048.4 ps   1553 failing  hold WNS    11.2 ps
   shift    setup WNS    200.1 ps  TNS        0.0 ps      0 failing  hold WNS    40.3 ps
   core  6031 sinks  insertion  397.9 ps (target 350)  skew   88.1 ps (target 80)  missed
   tx     604 sinks  insertion  252.3 ps (target 350)  skew   28.9 ps (target 80)  met

   gain_new_q[9]/D                  required  839.76  arrival 1095.70  -255.94
   config_pivot_floor[11]/D (cfg)   required 1691.79  arrival 1688.17    +3.62

What is left, read from the paths:

* The gain update: ``u_accum.used_count`` through the used-sample floor
  compare into ``gain_new_q`` and ``delay_new`` is 19 gates (1.10 ns). The
  compare needs its own register.
* The accumulator rows, up to -193 ps, behind the core reset's fan-out of
  about 6,000 flops through some 600 ps of buffers. The rows need no reset
  (they clear at ``pass_start``), or each unit needs its own reset copy.
* The performance counters ``result_capture_cycles`` and
  ``result_pass_cycles`` (a 14-stage ripple, -248 ps) and three solver
  stages (-150 to -190 ps).
* The AXI4-Lite write address decode meets by 3.6 ps only, because the 890 ps
  input budget takes half the cfg period. The address should be registered
  before the decode.

The trial tree on core is 398 ps and 88 ps of skew: 56 ps of trunk (25 ps of
it the port's driving cell), 55 ps of mux and clock gate and 194 to 258 ps
of tree, with the corner SRAMs arriving last. Not run: hold at FF,
timing-driven global placement on this netlist, routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - func WNS
     - -1,329.5 ps
     - -255.9 ps
   * - func TNS
     - -1,733,219 ps
     - -124,048 ps
   * - failing endpoints, func
     - 4,541
     - 1,553
   * - placed cells
     - 63,783
     - 67,221
