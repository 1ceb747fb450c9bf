r05: CI run of commit 1b95620
=============================

This is the run that `.ci/run` makes, started from a clean clone with an
empty HOME, followed by `make reports cts_trial` in the same build folder.
CI itself passed (exit 0) in 17 min 20 s on 15 cores: synthesis 119 s,
floorplan 19 s, power grid check 109 s, placement with stitching 722 s, early
sign-off about 3 min, and the bench with mutants beside the flow.

.. code-block:: text

   66102 cells after synthesis, chip area 23,801.3 um2 with the macros
   core 260.71 x 173.88 um   starting utilization 53.97 %   after placement 55.6 %
   standard cells 63783 (taps excluded)   SLVT 3.6 %  LVT 15.3 %  RVT 81.1 %
   flops by domain: core 6021, cfg 671, tx 613, orx 352
   chains: core 12 x 501 or 502, cfg 334 and 335, tx 606, orx 350
   capture  setup WNS  -1329.5 ps  TNS -1708312.9 ps   4079 failing  hold WNS    12.7 ps
   func     setup WNS  -1329.5 ps  TNS -1733218.9 ps   4541 failing  hold WNS    12.7 ps
   shift    setup WNS    201.4 ps  TNS        0.0 ps      0 failing  hold WNS    40.6 ps
   core  6031 sinks  insertion  392.1 ps (target 350)  skew   86.8 ps (target 80)  missed
   tx     604 sinks  insertion  333.6 ps (target 350)  skew   70.6 ps (target 80)  met

The worst endpoint of each clock in func:

.. code-block:: text

   core_clk  u_datapath.u_accum.sum_row[4][34]/D   required  826.55  arrival 2156.01  -1329.46
   cfg_clk   u_regs.tap_data_q[6][9]/D             required 1688.89  arrival 1863.29   -174.40
   tx_clk    u_tx_ingress.u_fifo.store[2][28]/D    required  949.35  arrival 1050.73   -101.38

The accumulator resolve path misses for the reason found in r06 (the
synthesis buffers removed ahead of placement repair).
The cfg and tx misses start at the input ports: the AXI4-Lite address
(890 ps budget) and ``tx_data`` (460 ps budget) pass through decode and the
FIFO write select before their first register. Both interfaces need a port
register ahead of the decode. The trial tree comes closer on core than in r03
(392 ps against 492 ps, skew 87 ps against 117 ps), but the root gate is still
placed by the ``core_clk`` pin, not at the die centre.

Compared with r04 the datapath and flow are the same, so the timing figures
move only with placement noise. Not run here: hold at FF, the full
``signoff run``, routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - placed cells
     - 74,205
     - 63,783
   * - func WNS
     - -245.3 ps
     - -1,329.5 ps
   * - core insertion, trial tree
     - 491.9 ps
     - 392.1 ps
   * - placement time
     - 1,262 s
     - 722 s
