r15: idle power on the final build
==================================

Run r15 is a clean build of commit ``d23daca`` from synthesis to GDS, with
the RTL and flow of r14. It ends where r14 ended (setup +8.7 ps and hold
+3.0 ps in the flow's final report, 10 ECO swaps). We measured the idle
target of the specification (Power, Idle target) on copies of its final
netlist and SPEF with ``tests/power/run.sh`` at 4 threads:

.. code-block:: text

   POWER_BUILD=build/power tests/power/run.sh build/heron_orx/6_final.v build/heron_orx/6_final.spef

The Verilator build took 743 s, and the two windows and the two OpenSTA runs
take about 2.5 min more (148 s in the last run, with the build unchanged).

Windows and clocks
------------------

Both windows come from our own stimulus, ``tests/power/power_tb.sv``. It
resets the block, writes the 64 phases of the tap table and the registers of
the ``workload`` case, and plays that case's samples on ``tx_data`` and
``orx_data`` from reset on, as the converters would. Configuration ends at
5,079.7 ns. Each window is 1,000 ns long, which is 1,125 core cycles, 983 tx
cycles, 562.5 cfg cycles and 245.8 orx cycles.

.. list-table::
   :header-rows: 1

   * - Window
     - Start
     - How it is placed
   * - idle
     - 6,079.7 ns
     - 1 us after the configuration, with no alignment started
   * - full load
     - 14,590.3 ns
     - ``START``, the trigger 600 ns later (at 5,680.9 ns), then 8.9 us and
       two register reads, inside fit pass 1

The full window counts only when ``STATUS`` reads busy with ``ITERATIONS``
at 1 and ``DELAY`` still holds the starting value, both before and after the
window. The bench also counts rising edges at the outputs of the two root
ICGs during each window and rejects the idle window if either gate passes
one.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Idle window
     - Full window
   * - ``core_clk``
     - 0.888889 ns
     - pin running, root gate shut (0 edges)
     - root gate open (1,127 edges)
   * - ``tx_clk``
     - 1.017253 ns
     - pin running, root gate shut (0 edges)
     - pin running, root gate shut (0 edges)
   * - ``orx_clk``
     - 4.069010 ns
     - running
     - running
   * - ``cfg_clk``
     - 1.777778 ns
     - running
     - running
   * - ``shift_clk``
     - 10 ns
     - toggling at the test mux inputs only (``test_mode`` 0)
     - same

The core gate passes 1,127 edges rather than 1,125 because the bench rounds
each half period to 1 ps, which makes its core clock 0.888 ns.

Corner and views
----------------

OpenSTA reads the TT Liberty (0.7 V, 25 C) of the LVT, RVT and SLVT cells and
of the three SRAM macros, the netlist, the ``func`` constraints, the routed
SPEF and one VCD. All 262,740 pins took their activity from the VCD. The
SPEF leaves 1,057 drivers without parasitics, and the script checked that
none of them has a load. They are the clkload cells, unused cell outputs and
the two low address bits of the AXI4-Lite read and write ports.

The SRAMs have typical-only views, so every figure below is an estimate. The
standard-cell figures exclude the macros, but they still depend on the
macros' pin loads. The macro rows are estimates from the same views and are
not part of the ratio.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group (TT, estimates)
     - Idle (mW)
     - Full load (mW)
   * - clock
     - 0.459
     - 6.829
   * - sequential
     - 0.655
     - 13.341
   * - combinational
     - 0.154
     - 14.821
   * - pad
     - 0.000
     - 0.000
   * - standard cells
     - 1.268
     - 34.991
   * - macros, not counted
     - 2.191
     - 53.728

The idle standard-cell power is 3.6% of full load, against a limit of 15%.
Most of the idle power is internal power in the flops that keep their clock
(0.629 mW), which comes from their clock pins because their outputs barely
switch, and in the clock trees that keep running (0.459 mW). Leakage is
0.158 mW idle and 0.129 mW at full load, since it depends on the state of
each cell. The macros draw only their leakage when idle.

Lines from the script:

.. code-block:: text

   idle window from 6079.7 ns for 1000.0 ns
   root gate edges in the window: core 0, tx 0
   trigger at 5680.9 ns
   STATUS 00000011, DELAY fffeeca7 before the window
   full window from 14590.3 ns for 1000.0 ns
   root gate edges in the window: core 1127, tx 0
   STATUS 00000011, DELAY fffeeca7 after the window
   idle: 262740 of 262740 pins annotated from the VCD (100.0%)
   idle: 1057 drivers without parasitics (0 of them with loads), 0 partly without
   window  group            internal mW  switching mW  leakage mW   total mW
   idle    Sequential            0.6290        0.0017      0.0247     0.6554
   idle    Combinational         0.0236        0.0289      0.1013     0.1538
   idle    Clock                 0.2083        0.2191      0.0316     0.4590
   idle    standard cells        0.8609        0.2497      0.1576     1.2682
   idle    Macro                 0.0000        0.0000      2.1913     2.1913
   full    Sequential           11.4936        1.8247      0.0225    13.3408
   full    Combinational         6.6561        8.0766      0.0881    14.8209
   full    Clock                 3.2500        3.5611      0.0181     6.8292
   full    standard cells       21.3997       13.4625      0.1287    34.9909
   full    Macro                51.5370        0.0000      2.1913    53.7283
   standard cells, idle 1.268 mW, full load 34.991 mW
   ratio 3.6%, limit 15%
   POWER PASS

Against r14
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - idle standard cells
     - 1.268 mW
     - 1.268 mW
   * - full-load standard cells
     - 34.930 mW
     - 34.991 mW
   * - ratio
     - 3.6%
     - 3.6%

The full-load figures differ only in rounding. For r14 the script summed
groups that OpenSTA printed to three digits, and r15's groups rounded the
same way (13.3, 14.8 and 6.83 mW) give 34.93 mW again. The script now reads
five digits and prints every group of both windows. It fails on a missing
group, a report line that does not parse, text and JSON reports that
disagree, a loaded driver without parasitics and a time-out. On r15's
reports with the Clock row deleted from the full window's text report,
``power_ratio.py`` ended in ``FAIL sta_full_noclock.log: the power report
lacks Clock`` and ``POWER FAIL``. With one loaded net (the output of
``_081675_``) taken out of the SPEF, ``run.sh`` ended in ``FAIL idle: the
SPEF misses nets that have loads`` and ``POWER FAIL``.

Not covered
-----------

* The specification places the idle window after ``DONE``. The bench takes
  it before the first ``START``, with the same gates shut. An idle stretch
  after an alignment was not measured.
* The netlist simulates with zero delay and 20 ps from clock to output in
  the flops, so glitches are missing. They would add mostly to the full
  window's combinational power.
* Full load is one stretch of fit pass 1. Capture, with tx open, and the
  output stream were not measured.
* ``shift_clk`` toggles at 100 MHz in both windows, so its buffer and the
  test mux inputs add a little to idle. In the system it would be held
  still in ``func``.
* Only TT was run. Leakage at a hot corner, which would raise the idle
  figure most, was not looked at.
