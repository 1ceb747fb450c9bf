r12 and r13: repairs at every stage, and the ECO
================================================

Run r12 is the RTL of run r10 through a flow that repairs more. Its flow is
commit ``2963e20``, and its finish step that of commit ``98b8319``, which
renames nets that share an instance's name (see below). Run r13 is an ECO on
r12's routed database by the flow of commit ``af6fdc5``. The sign-off command
ran in full on both layouts.

What changed from r10, each against the miss it answers:

.. list-table::
   :header-rows: 1

   * - Change
     - r10 miss
   * - registers that drive an output port are named ``port_q[i]`` in
       synthesis
     - the SPEF reader took ``s_axil_rdata[26]:6`` for a pin of the flop of
       that name, so parasitics, power and IR drop were not judged
   * - repair_design with ``scan_en`` and ``test_mode`` free
     - ``scan_en`` unbuffered on 7,975 SE pins, one test-mode net over its
       load in shift and capture
   * - setup repair at the end of placement and after global route
     - -166.4 ps placed, -72.8 ps at sign-off
   * - hold repair in ``capture`` as well as ``func``, with the constraints
       read after the parasitics
     - one capture endpoint 0.7 ps short of hold at FF
   * - a trunk buffer for ``shift_clk``
     - 0.40 to 0.46 ns of slew at the test muxes, and the port with no buffer
   * - the raw-clock flops of core and tx behind delay cells, up to the
       port-register mean
     - port skew at the OCC registers, 242 ps (core) and 170 ps (tx)

Stages of r12, from the flow's own reports (SS for setup, SS and FF for hold,
placement or global-route parasitics until the final line):

.. code-block:: text

   placed     setup WNS   -190.4 ps  TNS   -18211.5 ps    492 failing  hold WNS    13.8 ps      0 failing
   repaired   setup WNS     10.7 ps  TNS        0.0 ps      0 failing  hold WNS    13.8 ps      0 failing
   tree       setup WNS    -26.9 ps  TNS     -424.8 ps     70 failing  hold WNS   -42.6 ps     67 failing
   repaired   setup WNS      9.2 ps  TNS        0.0 ps      0 failing  hold WNS   -41.5 ps     66 failing
   func repaired      hold WNS  14.5 ps (2,063 hold buffers)
   capture repaired   hold WNS  15.0 ps (57 more)
   after global route  setup WNS    -21.5 ps  TNS     -634.6 ps     86 failing  hold WNS   -30.1 ps      7 failing
   after repair        setup WNS     -3.0 ps  TNS       -3.0 ps      1 failing  hold WNS     2.9 ps      0 failing
   final  setup WNS     12.4 ps  TNS        0.0 ps      0 failing  hold WNS    -2.7 ps      1 failing

The placed setup repair took 80 s and made 144 changes, 117 of them Vt
swaps, so the tree stage started 27 ps short instead of 197. Detailed routing
went from 16,387 violations to none in eight passes (78 min at 8 threads).
The tree stage put the core OCC flops at 305.4 ps against a port-register
mean of 318.1 ps (four delay cells), and tx at 223.7 against 231.1 ps.

Sign-off of r12
---------------

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 35 pins over; worst _075507_/B 0.3729 ns (at most 0.32)
   OPEN  slack        49 of 54 items passed
         fail hold/func/SS: -0.002702 ns, occ_core_pulses[0] to u_core_root.occ_count[0]/D
         fail hold/shift/SS: -0.008333 ns, scan_in[15] to u_obs_ingress.u_fifo.store[3][26]/SI
   SIGNOFF FAIL heron_orx (not signed off): 22 passed; failed: power, ir, parasitics, clocks, record; open: slack, electrical

Setup now passes (+12.4 ps at SS, worst in the solver), and so do clocks
(core port skew 12.4 ps, tx 8.8 ps), parasitics, power (115.3 mW over the
workload, 85.6 mW of it in the SRAMs' Liberty) and IR drop (1.76%). Their
checks failed only because their pending rows were still listed. The first
finish of r12 stopped the sign-off's netlist reader, since the OCC delay
cells had the names of their output nets; the finish step now renames such
nets, and the clock stage names them apart.

The slew misses are on routed QN nets of a few stream and accumulator flops
(``stage_obs``), which global-route estimates put under the limit. The hold
misses are 2.7 ps in func on the OCC program input and 8.3 ps in shift,
which no stage repairs.

ECO (r13)
---------

A buffer-inserting ECO on the routed database rerouted the whole block and
was killed for memory beside the sign-off (32 GB). The ECO stage therefore
swaps Vt only, which leaves footprints, pins and wires as they are: drivers
of nets over the slew limit take a faster Vt, and on each hold path short of
3 ps the data cell nearest the endpoint takes a slower one, as long as setup
keeps 10 ps. It extracts the routed database for each mode in turn. A first
version wrote its own database after extraction, which dropped five M2
patches of the router from the GDS (the sign-off's ``gds/wires`` item failed),
so the swaps are now made on a fresh copy.

The ECO of r13 made 11 swaps: nine ``stage_obs`` scan flops (SDFHx1) from
LVT to SLVT and one AND3 from RVT to LVT for slew, and one input cell from
LVT to RVT for hold. By the flow's own extraction, func hold went from
-2.7 to +2.4 ps and shift hold from -8.5 to -0.4 ps, where the only cell
on the scan_in[15] path had already been swapped; setup stayed at +12.4 ps.

The sign-off of r13 passed lock, size, structure, bench, design,
crossings, equiv, coverage, placement, lvs, grid, gatesim, macros, drc, rtl
and mutants; power and ir failed only on their stale pending rows. The
machine stopped before the remaining checks (routing, parasitics,
electrical, slack, clocks, corners, sdc, constrained, exceptions, goals,
record) had run, and r13's databases were lost with it, so r13 has no
complete sign-off record. Run r14 repeats the flow from synthesis with a
hold pass in shift added (``r14_full_flow.rst``).

Own checks
----------

On r12's final database with its SPEF (``make own_checks``). The same scripts on r13's final database gave the same clock figures, an SLVT share of 9.87%, an idle ratio of 3.6%, and passed reset and scan shift:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r12
   * - core insertion delay (SS)
     - 350 ps
     - 317.3 ps
   * - core skew (SS)
     - 80 ps
     - 56.1 ps
   * - tx insertion delay and skew (SS)
     - 350 ps, 80 ps
     - 237.3 ps, 40.9 ps
   * - core to cfg skew at 943 crossing registers
     - 80 ps
     - 33.2 ps
   * - starting utilization
     - 54% +/- 1
     - 53.83%
   * - final utilization (cells and macros, no taps or fill)
     -
     - 55.07%
   * - SLVT share of 73,031 cells
     - 32%
     - 9.86%
   * - idle standard-cell power against a fit pass (TT)
     - 15%
     - 3.6%
   * - four-state reset, control outputs (RTL and final netlist)
     - none unknown
     - none unknown
   * - scan shift, every chain of the final netlist
     - pattern returned
     - all 16 chains
