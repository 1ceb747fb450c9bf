r16: clean build and sign-off from make
=======================================

Run r16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit ``c650907``, which builds the block from synthesis to GDS and then
runs the sign-off command and the project's own checks. It carries three
changes against r14 and r15:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss it answers
   * - the SRAM feeds of the tap table and transmit banks 6 and 7 aim 40 ps
       ahead of the core flops
     - 454 of r15's 1,522 endpoints under the hold margin were those SRAMs'
       inputs, which need about 50 ps of hold in their views
   * - the ECO reads its slack bounds in ps, swaps Vt for setup under the
       10 ps margin, mends slew in every mode, and takes cells from the
       endpoint back, never a flop, a gate or a clock-net cell
     - the bounds had been read as seconds, so only negative slack was
       taken, and the walk along a path had started at the clock port
   * - a slew stage after the ECO buffers the nets that a Vt swap cannot
       mend and routes only those again
     - two pins at 328 ps on one 112 um net in r16's first pass
       through the ECO

The clone was fast-forwarded twice while it ran. During the route stage it
took commit ``3368964``, whose ECO is the one described above, before the ECO
stage began. After the ECO it took ``5449e30``, which adds the slew stage,
and ``make signoff`` was started again. Its stamps found the stages up to
the ECO unchanged and began at the slew stage. Every stage ran with the flow
files of the final commit.

Stages
------

Flow reports at SS for setup and at SS and FF for hold, with placement or
global-route parasitics until the ECO and the flow's extraction after it:

.. code-block:: text

   synthesis  68,166 cells (147 s)
   tree       setup WNS    -26.9 ps  TNS     -404.8 ps     65 failing  hold WNS   -42.6 ps     67 failing
   repaired   setup WNS      9.7 ps  TNS        0.0 ps      0 failing  hold WNS   -41.5 ps     66 failing
   hold func     -41.5 -> 14.6 ps (1,726 buffers), capture -10.2 -> 15.0 ps, shift -37.0 -> 15.0 ps
   after global route  setup WNS    -27.1 ps  TNS     -827.2 ps    100 failing  hold WNS    -5.6 ps      3 failing
   after repair        setup WNS     -4.8 ps  TNS       -8.9 ps      3 failing  hold WNS     2.7 ps      0 failing
   router violations   0 (16,182 after the first pass)
   ECO func routed     setup WNS      7.6 ps  hold WNS     0.4 ps; slew 2 pins over after the Vt swaps
   ECO func repaired   setup WNS     10.3 ps (1 setup swap)  hold WNS     4.9 ps
   ECO shift           setup WNS    193.4 ps  hold WNS     4.9 ps
   ECO capture         setup WNS     10.3 ps  hold WNS     4.9 ps; 9 swaps in all

Func hold buffers by class (``make hold_classes``), against r15:

.. code-block:: text

   class          r15 buffers  r16 buffers  r16 endpoints  r16 before (ps)  r16 after (ps)
   scan_si                835          830            825            -23.2            17.0
   reset                    1            1              3             11.8            33.9
   crossing               822          700            376            -32.5            15.6
   other                  374          188            135            -41.5            15.1
   unattributed            31            7              0                -               -
   total                2,063        1,726          1,339

The slew stage put one BUFx4 half way along the QN net of
``stage_obs[0][60]`` (at 207.1, 45.9 um) and routed again. The router
swept the whole die in each pass (49, 35, then 0 violations) and the stage
took 57 minutes. The route stage took 81 minutes, against 40 in r14,
because other runs shared the machine.

.. code-block:: text

   slew buffer 0 on _003121_ for 2 loads at (207.1, 45.9) um
   final  setup WNS     10.0 ps  TNS        0.0 ps      0 failing  hold WNS     4.9 ps      0 failing
   port skew core    4.1 ps over   66 registers, mean arrival  297.6 ps
   port skew tx      7.4 ps over   32 registers, mean arrival  222.6 ps
   port skew orx     3.6 ps over   32 registers, mean arrival  347.4 ps
   port skew cfg     3.5 ps over   38 registers, mean arrival  274.9 ps

The port skew lines are the flow's own, read after the final SPEF and the
constraints in that order. The sign-off reads its port skew against the
mean of every register on a port path, which also counts the scan and OCC
ports' registers, so the two are compared where they name the same clock.

Own checks on the final database and SPEF (``scripts/run_checks.sh``):

.. code-block:: text

   PASS: starting utilization 53.83 %, cells, taps and macros over the core (target 54 % +/- 1)
   PASS: SLVT share 9.92 % of 72592 cells, without taps, fill, decap and macros (limit 32 %)
   PASS: core insertion 316.0 ps (limit 350 ps)
   PASS: core skew 72.9 ps (limit 80 ps)
   PASS: tx insertion 239.1 ps (limit 350 ps)
   PASS: tx skew 38.5 ps (limit 80 ps)
   PASS: core to cfg skew 33.6 ps at 943 crossing registers (limit 80 ps)

Core skew rose from 55.9 ps (r14) to 72.9 ps, because the earlier feed of
transmit banks 6 and 7 makes bank 7 the earliest sink (243.1 ps, against
316.0 ps at the latest flop). The 80 ps limit counts the SRAMs as sinks, so
that feed's 40 ps spends most of what was left of it.

The worst paths
---------------

``make worst_paths`` lists, for each mode and corner, the 20 worst setup
and hold endpoints of each path group (clock) with their class. It ran on
the database before the slew stage, with the flow's extraction:

.. code-block:: text

   func ss setup by class: reg_to_reg 10.3, crossing 48.0, reset 93.5, input 195.6
   func ss hold by class: input 10.4, scan_si 29.3, reset 36.0, crossing 36.4
   func ff setup by class: input 241.9, crossing 406.0, reset 459.3
   func ff hold by class: scan_si 4.9, input 7.3, sram 9.7, reset 14.8
   shift ss setup by class: input 193.4, crossing 407.6, reg_to_reg 509.6, scan_si 5318.2, output 5360.5, reset 5523.5
   shift ss hold by class: input 22.1, scan_si 29.3, reset 36.0, reg_to_reg 178.5
   shift ff setup by class: input 311.4, crossing 656.8, reg_to_reg 693.8, scan_si 5468.3, output 5508.2, reset 5680.0
   shift ff hold by class: scan_si 4.9, input 12.5, reg_to_reg 87.5
   capture ss setup by class: reg_to_reg 10.3, input 195.6, reset 4912.1
   capture ss hold by class: input 10.4, scan_si 29.3, reset 36.0
   capture ff setup by class: input 241.9, reset 5319.8
   capture ff hold by class: scan_si 4.9, input 7.3, sram 9.7, reset 14.8

Every class ends above the ECO's hold margin of 3 ps, and none ends under
the 10 ps setup margin either. The worst register path is +10.3 ps
(``u_fold.coef_now[1][7]`` to ``part_sum[1][161]``, then ``sum_row`` to
``sum_shift_q`` at +10.7 ps), and the solver's ``wide_a_q[40]`` to
``determinant1_q[24]``, +8.7 ps in r14, is now +13.7 ps after two AO21
swaps. The final report reads +10.0 ps after the slew buffer. The fold
coefficient scan path, +3.0 ps at FF in r14, is +4.9 ps. It is a direct QN
to SI hop with no cell between, so only a hold buffer, not a Vt swap, could
add to it. The capture mode's lists were not written in time for this
record.

Checks of the flow's own
------------------------

The tree stage now stops when the OCC group ends short of its target. With
``occ_delay_cells_max`` set to 0 in a scratch copy of the settings, on r15's
placed database, it stopped as it should::

   FAIL: core OCC flops arrive at 78.1 ps, short of the port-register mean of 318.2 ps after 0 delay cells

``scripts/hold_classes.tcl`` and ``scripts/worst_paths.tcl`` stop on a
missing or empty input (``FAIL: missing or empty /tmp/empty.list``,
``FAIL: missing or empty /nonexistent.odb``).

Sign-off
--------

The first ``make signoff`` was stopped after the ECO, when its report
showed the two slew pins, and the clone was fast-forwarded to the slew
stage. ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` then ran on
the final database, comparing its figures with r14's ``runs/signoff.csv``.
Its lines at the time of this record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  bench        19 of 19 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    13 of 13 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  rtl          6 of 6 items passed, 1713 s
   PASS  power        7 of 7 items passed, 1726 s
   PASS  grid         7 of 7 items passed, 2075 s
   PASS  placement    4 of 4 items passed, 2094 s
   PASS  ir           2 of 2 items passed, 2441 s
   PASS  macros       15 of 15 items passed, 2441 s

The timing checks, routing, goals and record had not reported, so r16 is
not signed off in this record. The own checks ran beside it on the same
final database (``make own_checks``, 27 min) and passed: the clock and area
lines above, four-state reset on the RTL and the netlist, scan shift of all
16 chains, and idle power at 3.6% (1.269 against 35.001 mW at TT).
