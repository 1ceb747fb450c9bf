r10: first routed layout, GDS and full sign-off
===============================================

Run r10 is commit ``9fd7814`` through detailed routing: the RTL after the
second review (synchronized reset assertion, the capture flush, the variable
packet length and the alternating-phase convergence), macros on the track
grid, and the orx tree with a root buffer for each half of the die. Fill, the
final database, SPEF and GDS were then made by the finish step and
``flow/gds.py`` of commit ``224745a``, because the first finish stopped with
DPL-0050: only the RVT fillers were offered, and the design has LVT cells
too. Commit ``224745a`` changes nothing upstream of the finish step that
reaches the layout (its clock-tree commits were not used by r10, see below).
The sign-off command ran on that layout from commit ``224745a``.

Detailed routing converged in seven passes, with no DRT-0255 and no
violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17863.
   [INFO DRT-0199]   Number of violations = 1914.
   [INFO DRT-0199]   Number of violations = 1163.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   5_route 6478 s

The stages, with the flow's own timing (SS for setup, SS and FF for hold,
5% OCV and the constraints' uncertainty):

.. code-block:: text

   placed (func)        worst slack max -166.41  tns max -23602.81
   tree       setup WNS   -197.0 ps  TNS   -47044.0 ps   1120 failing  hold WNS   -48.4 ps    294 failing
   repaired   setup WNS      6.4 ps  TNS        0.0 ps      0 failing  hold WNS   -48.3 ps    297 failing
   (hold)     setup WNS      6.4 ps  TNS        0.0 ps      0 failing  hold WNS    14.8 ps      0 failing   2799 hold buffers
   after global route  setup WNS    -64.9 ps  TNS    -1828.6 ps    133 failing  hold WNS   -10.6 ps      5 failing
   after repair        setup WNS    -79.0 ps  TNS    -1954.4 ps    139 failing  hold WNS     3.8 ps      0 failing
   final  setup WNS    -72.8 ps  TNS     -889.3 ps     54 failing  hold WNS     3.8 ps      0 failing

The placed figure comes from run r11's placement, which had the same inputs;
r10's own placement log was overwritten by a later make. The hold repair
placed 2,799 buffers against 1,103 in r09. We put most of the rise down to
the reset synchronizers' move onto the ungated clock (review item R16),
whose outputs launch about 250 ps ahead of the loads behind the tree. That
was not measured, and run r15's count by endpoint class found one hold
buffer on a reset path (run r15's record). The
worst setup path at every stage after the tree is in the fold's partial sum
(``coef_now`` to ``part_sum``), at -72.8 ps after extraction.

Sign-off
--------

The sign-off command ran every check on this layout (1 h 32 min at -j 8).
With the pending list of the time, it ended ``SIGNOFF FAIL``, because most
rows in that list named checks that now pass and so had to go. With the
list brought up to date the open checks are these, each with its row in
``signoff/pending``:

.. code-block:: text

   OPEN  slack        51 of 54 items passed
         fail setup/func/SS: -0.07276 ns, u_datapath.u_fold.coef_now[3][4]/QN to u_datapath.u_fold.part_sum[0][4]/D; 54 of 17819 endpoints miss
         fail hold/capture/FF: -0.00066 ns, s_axil_awaddr[9] to u_regs.aw_addr_q[7]/D; 1 of 17505 endpoints miss
   OPEN  electrical   3 of 19 items passed
         fail slew/func/SS: 8086 pins over; worst u_obs_ingress.u_fifo.store[1][4]/SE 268.6 ns (at most 0.32)
   OPEN  clocks       24 of 36 items passed
         fail port_skew/func/SS/core_clk: 0.24189 ns (at most 0.044444), u_core_root.occ_count[1]/CLK at 0.03901, mean 0.2809
   OPEN  parasitics   0 of 3 items passed
         fail SS: 96 of 74147 loaded nets have no or partial parasitics: m_axis_tdata[0], ...
   OPEN  power, ir    the parasitics do not fit the layout (pin s_axil_rdata[26]:6 not found)

Passed outright or once their stale rows went: lock, size, design, bench,
coverage, mutants (27 of 30, 20 of 20), gatesim on the final netlist, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna (the kit
has no antenna rules), DRC (98 of the die's 486 windows, SRAMs as black
boxes, 28,580 markers in 14 rules that stock blocks break too), LVS (traced
to the cells' pins, no devices extracted), corners, sdc, constrained,
exceptions, goals and record, which wrote ``runs/signoff.csv``. levels,
faults, frozen and rebuilt had nothing to judge.

The electrical miss is a flow fault. The flow repairs under ``func``'s
constraints, which hold ``scan_en`` at 0, so repair_design never buffers its
7,975 loads. The parasitics, power and IR misses share one cause: the output
flops carry their ports' names (``s_axil_rdata[26]``), and the SPEF reader
takes the port net's node ``s_axil_rdata[26]:6`` for a pin of that flop. The
port skew miss is at the OCC pulse-count registers, which by design sit on
the ungated clock ahead of the root gate. All three need a new run.

The project's own checks on the final database with its SPEF
(``scripts/run_checks.sh``, ``tests/reset``, ``tests/scan``,
``tests/power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r10
   * - core insertion delay (SS)
     - 350 ps
     - 362.4 ps (open)
   * - core skew (SS)
     - 80 ps
     - 79.4 ps
   * - tx insertion delay and skew (SS)
     - 350 ps, 80 ps
     - 239.4 ps, 31.4 ps
   * - core to cfg skew at 944 crossing registers
     - 80 ps
     - 63.4 ps
   * - starting utilization
     - 54% +/- 1
     - 53.83%
   * - final utilization (cells and macros, no taps or fill)
     -
     - 55.17%
   * - SLVT share of 74,153 cells
     - 32%
     - 11.3%
   * - idle standard-cell power against a fit pass (TT)
     - 15%
     - 4.1%
   * - four-state reset, control outputs (RTL and final netlist)
     - none unknown
     - none unknown, resets together and staggered
   * - scan shift, every chain of the final netlist
     - pattern returned
     - all 16 chains

Clock tree after r10
--------------------

Commits ``ba7a5a4`` and ``bd6068f`` rebuilt the core tree after this run's
tree was fixed: the SRAM clocks now come from feeds tapped higher in the
tree, with repeaters, and the sink clusters hold up to 25 flops on a BUFx12,
which takes one level off the tree. Run r11 built it on the same placement
(commit ``0d76df7``) and measured at the tree stage, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (tree stage)
     - r11 (tree stage)
     - Limit
   * - core insertion
     - not measured
     - 332.1 ps
     - 350 ps
   * - core skew
     - not measured
     - 37.5 ps
     - 80 ps
   * - tx insertion / skew
     - not measured
     - 239.8 / 26.1 ps
     - 350 / 80 ps
   * - core to cfg skew
     - not measured
     - 26.1 ps
     - 80 ps
   * - setup after the tree and repair (SS)
     - +6.4 ps
     - +11.1 ps
     -
   * - hold buffers
     - 2,799
     - 2,397
     -
   * - setup after global route and hold repair
     - -79.0 ps
     - -65.0 ps
     -

Run r11 was stopped in its first detailed-route pass, to leave memory to
r10's sign-off, so its tree has not been measured on a routed layout.
