r14: the whole flow from a clean build, with hold repair in shift
=================================================================

Run r14 builds the block from synthesis to GDS with the flow of commit
``27b3764`` (RTL unchanged since ``9fd7814``), at 8 threads, on a new
machine where nothing of r12 and r13 was left. It differs from r12 and r13
in three ways:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss it answers
   * - a third hold pass after the tree, in shift (2 buffers)
     - shift hold -8.3 ps at SS from ``scan_in[15]`` in r12, -0.4 ps after
       r13's ECO, which could only swap the one cell on that path
   * - the ECO accepts a hold swap that leaves the worst setup slack where
       it was, when that is already under the 10 ps margin
     - r14 routed at +8.7 ps of setup, so the first ECO refused every hold
       swap and func and capture kept -2.7 ps at ``occ_core_pulses[0]``
   * - the OCC delay nets are named ``*_occ_clk_delayed_N`` by the tree
       stage
     - none in r14; r12's first finish had to rename them

Stages, from the flow's own reports (SS for setup, SS and FF for hold,
placement or global-route parasitics until the ECO, extracted after):

.. code-block:: text

   synthesis  68,166 cells (65 s)
   placed     setup WNS   -190.4 ps  TNS   -18211.5 ps    492 failing  hold WNS    13.8 ps      0 failing
   repaired   setup WNS     10.7 ps  TNS        0.0 ps      0 failing  hold WNS    13.8 ps      0 failing
   tree       setup WNS    -26.9 ps  TNS     -424.8 ps     70 failing  hold WNS   -42.6 ps     67 failing
   repaired   setup WNS      9.2 ps  TNS        0.0 ps      0 failing  hold WNS   -41.5 ps     66 failing
   hold func     -46.5 -> 14.5 ps (2,063 buffers), capture -10.2 -> 15.0 ps (57), shift -37.4 -> 15.0 ps (2)
   after global route  setup WNS    -21.5 ps  TNS     -634.6 ps     86 failing  hold WNS   -30.1 ps      7 failing
   after repair        setup WNS     -4.3 ps  TNS       -4.3 ps      1 failing  hold WNS     2.9 ps      0 failing
   router violations   0 (16,318 after the first pass, none after the seventh)
   ECO func routed     setup WNS      8.7 ps  hold WNS    -2.7 ps      1 failing
   ECO func repaired   setup WNS      8.7 ps  hold WNS     3.0 ps      0 failing
   ECO shift           setup WNS    200.6 ps  hold WNS     3.0 ps      0 failing
   final  setup WNS      8.7 ps  TNS        0.0 ps      0 failing  hold WNS     3.0 ps      0 failing

Up to the tree stage, r14 repeats r12 figure for figure. The ECO made 10
swaps: eight ``stage_obs`` scan flops from LVT to SLVT and one AND3 from RVT
to LVT for slew, and the input buffer of ``occ_core_pulses[0]`` from LVT to
RVT for hold. The flow took about 60 minutes to GDS, 40 of them in global
and detailed routing.

Sign-off of r14
---------------

``signoff run signoff/heron_orx.toml -j 8 --record`` on commit ``76e70e6``
(the flow of ``27b3764`` with an empty pending list) took 45 min and wrote
``runs/signoff.csv``. Its summary lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 1113 s
   PASS  power        7 of 7 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1517 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  parasitics   3 of 3 items passed, 2352 s
   PASS  electrical   19 of 19 items passed, 2352 s
   PASS  slack        54 of 54 items passed, 2353 s
   PASS  routing      6 of 6 items passed, 2388 s
   PASS  clocks       36 of 36 items passed, 2706 s
   SIGNOFF PASS heron_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from its report:

.. code-block:: text

   setup/func/SS     0.008661 ns, u_solver.wide_a_q[40]/QN to u_solver.determinant1_q[24]/D
   hold/func/SS      0.004545 ns, occ_core_pulses[0] to u_core_root.occ_count[0]/D
   hold/func/FF      0.002983 ns, u_datapath.u_fold.coef_next[1][1]/QN to u_datapath.u_fold.coef_next[0][14]/SI
   hold/shift/SS     0.015344 ns, occ_core_pulses[0] to u_core_root.occ_count[0]/D
   slew/func/SS      0 pins over; worst _077513_/A2 0.318 ns (at most 0.32)
   port_skew/func/SS/core_clk  0.01153 ns (at most 0.044444)
   port_skew/func/SS/tx_clk    0.0086705 ns (at most 0.050863)
   power/total       115.3 mW on the run test=workload, mode func, corner TT
   drop/VDD 1.6777 %, drop/VSS 1.7637 % (at most 3)

A second run with ``--release`` on the same checkout and database, which
admits nothing open and compares the figures with ``runs/signoff.csv``,
took 52 min and ended in ``SIGNOFF PASS heron_orx: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (``record`` 18 of 18
items passed).

Setup and hold agree with the flow's own extraction (+8.7 and +3.0 ps).
Every timing, power and IR figure rests on the SRAMs' typical-only views
and is an estimate. The DRC deck ran on 98 of the die's 486 windows, and
LVS traced metal and vias to the cells' pins, as the kit has no LVS deck.

Own checks
----------

On r14's final database and SPEF (``make own_checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r14
   * - core insertion delay and skew (SS)
     - 350 ps, 80 ps
     - 317.0 ps, 55.9 ps
   * - tx insertion delay and skew (SS)
     - 350 ps, 80 ps
     - 236.3 ps, 40.5 ps
   * - core to cfg skew at 943 crossing registers
     - 80 ps
     - 36.6 ps
   * - starting and final utilization
     - 54% +/- 1
     - 53.83%, 55.07%
   * - SLVT share of 73,034 cells
     - 32%
     - 9.87%
   * - idle standard-cell power against a fit pass (TT)
     - 15%
     - 3.6% (1.268 mW against 34.930 mW)
   * - four-state reset, control outputs (RTL and final netlist)
     - none unknown
     - none unknown
   * - scan shift, every chain of the final netlist
     - pattern returned
     - all 16 chains at their lengths
