r04: placement after the datapath rework
========================================

The reworked datapath met setup at SS in its own synthesis (worst stage
+176 ps with LVT cells, -19 ps with RVT only, ideal clocks and wires). In the
full flow it came out far worse:

.. code-block:: text

   standard cells 64681 (taps excluded)   SLVT 9.7 %  LVT 12.6 %  RVT 77.7 %
   func     setup WNS  -1384.0 ps  TNS -2073673.2 ps   4837 failing  hold WNS    13.5 ps
   capture  setup WNS  -1384.0 ps  TNS -2039244.0 ps   4349 failing  hold WNS    13.5 ps
   shift    setup WNS    106.3 ps  TNS        0.0 ps      0 failing  hold WNS    40.7 ps

   u_datapath.u_accum.sum_row[4][45]/D   required 825.80   arrival 2209.78   slack -1383.98

The accumulator resolve path is 2.2 ns in the flow against 0.87 ns in the
unit's own synthesis. We first read this as ABC flattening the hand-written
carry-save and prefix adders. Run r06 showed the real cause: the floorplan
script ran ``remove_buffers`` on the synthesized netlist, and
``repair_design`` then rebuilt the high-fanout nets (the core reset and the
pipeline enables, about 6,000 loads) into long chains. Keeping the synthesis
buffers took the same netlist to -255.9 ps.

A second, smaller cause is the AXI4-Lite input path. With the 890 ps budget
taken at the port, the address decode in ``control_regs`` reaches
``u_regs.gain_i_q`` at 1,885 ps against 1,701 ps required (-184.6 ps). The
address needs a port register before the decode.

Hold is met at SS after placement. Hold at FF, the trial tree of this RTL and
the capture mode's own paths were not examined in this run.
