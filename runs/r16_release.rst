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

``make worst_paths`` (commit ``b2d6015``) reads, for each mode and corner,
the 20 worst setup and hold endpoints of every path group, lists the 20
worst of the mode with their class, and gives each class's worst slack over
every endpoint read. It ran on the final database with the flow's
extraction (the slew stage's output):

.. code-block:: text

   func ss setup by class (every endpoint read): reg_to_reg 10.0, crossing 48.3, reset 93.5, input 195.7
   func ss hold by class (every endpoint read): input 10.6, scan_si 29.3, reset 36.0, crossing 36.0
   func ff setup by class (every endpoint read): input 242.1, crossing 406.0, reset 459.3
   func ff hold by class (every endpoint read): scan_si 4.9, input 7.1, sram 9.7, reset 14.8
   shift ss setup by class (every endpoint read): input 193.4, crossing 407.6, reg_to_reg 509.6, scan_si 5318.4, output 5359.8, reset 5523.4
   shift ss hold by class (every endpoint read): input 22.1, scan_si 29.3, reset 36.0, reg_to_reg 178.5
   shift ff setup by class (every endpoint read): input 311.4, crossing 656.8, reg_to_reg 693.8, scan_si 5468.6, output 5507.9, reset 5680.0
   shift ff hold by class (every endpoint read): scan_si 4.9, input 12.5, reg_to_reg 87.5
   capture ss setup by class (every endpoint read): reg_to_reg 10.0, input 195.7, reset 4911.5
   capture ss hold by class (every endpoint read): input 10.6, scan_si 29.3, reset 36.0
   capture ff setup by class (every endpoint read): input 242.1, reset 5319.5
   capture ff hold by class (every endpoint read): scan_si 4.9, input 7.1, sram 9.7, reset 14.8

   func ss setup: the 20 worst endpoints of the mode (100 read from its path groups)
         10.0 ps  reg_to_reg u_datapath.u_fold.coef_now[1][7]/QN -> u_datapath.u_fold.part_sum[1][161]/D
         10.4 ps  reg_to_reg u_datapath.u_accum.sum_row[3][43]/QN -> u_solver.sum_shift_q[1]/D
         11.5 ps  reg_to_reg u_datapath.u_fold.coef_now[1][7]/QN -> u_datapath.u_fold.part_sum[1][132]/D
         13.7 ps  reg_to_reg u_solver.wide_a_q[40]/QN -> u_solver.determinant1_q[24]/D
   func ff hold: the 20 worst endpoints of the mode (80 read from its path groups)
          4.9 ps  scan_si    u_datapath.u_fold.coef_next[1][1]/QN -> u_datapath.u_fold.coef_next[0][14]/SI
          7.1 ps  input      m_axis_tready -> output_done/D
          8.2 ps  scan_si    u_datapath.u_fold.coef_next[1][10]/QN -> u_datapath.u_fold.coef_next[0][17]/SI
          9.7 ps  sram       obs_wr_index[2]/QN -> u_datapath.u_obs_buffer.u_bank5.u_ram/addr_in[2]

Every class ends above the ECO's hold margin of 3 ps, and none ends under
the 10 ps setup margin. The worst register path is +10.0 ps
(``u_fold.coef_now[1][7]`` to ``part_sum[1][161]``, then ``sum_row`` to
``sum_shift_q`` at +10.4 ps). The solver's ``wide_a_q[40]`` to
``determinant1_q[24]``, +8.7 ps in r14, is +13.7 ps after two AO21 swaps.
The fold coefficient scan path, +3.0 ps at FF in r14, is +4.9 ps. It is a
direct QN to SI hop with no cell between, so only a hold buffer, not a Vt
swap, could add to it. The report before the slew stage (the earlier form
of the script, 20 endpoints a path group) read the same classes within
0.4 ps.

Views
-----

``make THREADS=4 -o build/heron_orx/6_final.odb -o build/heron_orx/6_final.gds views``
on r16's final database, at commit ``ecf6a4b`` (22 min beside the sign-off
record and a rebuild):

.. code-block:: text

   heron_orx.gds          136,050,236 bytes
   heron_orx.spef         133,644,017 bytes
   heron_orx.v             32,722,386 bytes
   heron_orx.lef               47,514 bytes
   heron_orx_ss.lib           220,853 bytes
   heron_orx_ff.lib           220,418 bytes
   heron_orx_tt.lib           220,613 bytes
   heron_orx_func.sdc         121,497 bytes
   heron_orx_shift.sdc        713,030 bytes
   heron_orx_capture.sdc      123,558 bytes
   constraints/               the 8 source SDC files
   INFO: lef size 266.328 x 178.47 um, 286 signal pins, supplies VDD POWER VSS GROUND, blocked LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   INFO: lef pins bottom M5 41, left M4 34, right M4 176, top M5 35; 13 M7 straps each of VDD and VSS
   check_views: 13 views of heron_orx present, pins agree in the LEF, the netlist, the SPEF and 3 Liberty models
   PASS: func setup WNS      9.951  source  9.951     (written SDC re-read in plain sta)
   PASS: func hold WNS       4.929  source  4.929
   PASS: shift setup WNS   193.432  source 193.432
   PASS: shift hold WNS      4.929  source  4.929
   PASS: capture setup WNS   9.951  source  9.951

Each Liberty model was written in a session of its own corner, from
constraints without ``set_driving_cell``. ``make check_views_damaged`` on
these views (8 s) rejected each damaged copy: an abstract without the pin
``cfg_clk``, one with ``irq`` turned into an input, an empty TT model, and a
TT model with an area line cut short (``check_views rejected every damaged
view``).

OCC on the layout
-----------------

``tests/occ/layout.sh`` on r16's final netlist and SPEF (181 s, SDF at SS
and FF from the capture constraints):

.. code-block:: text

   SS core program 0/1/2/3: 0/1/2/2 pulses in each of 108/12/60/12 windows, narrowest high 463.1 ps and low 425.7 ps (bound 355.6 ps)
   SS tx   program 0/1/2/3: 0/1/2/2 pulses in each of 108/12/60/12 windows, narrowest high 515.3 ps and low 502.0 ps (bound 406.9 ps)
   FF core program 0/1/2/3: 0/1/2/2 pulses, narrowest high 450.7 ps and low 438.2 ps
   FF tx   program 0/1/2/3: 0/1/2/2 pulses, narrowest high 512.1 ps and low 505.2 ps
   SS core shift: 865 of 865 shift_clk pulses; SS tx shift: 864 of 865
   FF core shift: 865 of 865; FF tx shift: 865 of 865
   SS faults: 0 runts, 0 gaps, 0 unknown, 0 functional pulses while shifting, 0 shift pulses in capture
   FAIL: SS tx: first shift pulse after capture lost, scan_en raised 259.3 ps after a core_clk edge
   FAIL: SS tx: 864 of 865 shift pulses reached the leaf
   FAIL: SS tx: a gate enable moves inside the gate's setup or hold time
   OCC LAYOUT FAIL

The lines are condensed from the script's report. Every pulse count and
width passes at both corners. The miss of r15 stands with one window
instead of five: at SS ``scan_en`` reaches the tx root's synchronizer
through the scan enable tree too late for the specification's three tx
periods (``tests/occ/README.rst`` adds the delays up).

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
the final database against r14's ``runs/signoff.csv``; it had passed 18
checks when the session stopped it, before the timing checks reported.

In the next session the same clone and build, fast-forwarded to
``ecf6a4b`` (documents only), ran ``signoff run signoff/heron_orx.toml
--record -j 7`` (1 h 48 min, beside a rebuild and the views). It wrote
r16's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, bench 19/19, equiv 6/6, crossings 13/13, coverage 3/3
   PASS  placement 4/4, grid 7/7, lvs 7/7, power 7/7, ir 2/2, gatesim 24/24, macros 15/15, rtl 6/6, drc 3/3
   PASS  mutants 2/2, routing 6/6, parasitics 3/3, electrical 19/19, slack 54/54, corners 14/14
   PASS  constrained 26/26, clocks 36/36, exceptions 3/3, sdc 33/33, goals 3/3
   N/A   rebuilt, frozen, antenna, levels, faults; record: 16 figures written, not compared
   SIGNOFF PASS heron_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines are condensed from the tool's output (items passed of items).
Its figures by mode and corner (ns), from ``report.json``:

.. code-block:: text

   mode     corner  setup     hold      worst setup / worst hold endpoint
   func     SS      0.009951  0.010923  coef_now[1][7] -> part_sum[1][161] / occ_core_pulses[0] -> occ_count[0]
   func     TT      0.172632  0.014077
   func     FF      0.241941  0.004929  m_axis_tready -> m_axis_tdata_q[44] / coef_next[1][1] -> coef_next[0][14]/SI
   shift    SS      0.193432  0.022078  occ_tx_pulses[1] -> u_tx_root.occ_count[1]
   shift    TT      0.270584  0.014077
   shift    FF      0.311436  0.004929  coef_next[1][1] -> coef_next[0][14]/SI
   capture  SS      0.009951  0.010923  as func
   capture  TT      0.172632  0.014077
   capture  FF      0.241941  0.004929  as func

   port skew func SS: core 12.1 ps (71 registers, mean 270.4), tx 5.5 (35, 203.8), orx 9.2 (32, 319.5), cfg 6.0 (89, 256.1)
   port skew func FF: core 22.6 ps (limit 44.4), tx 18.8 (50.9), orx 7.0 (203.5), cfg 6.5 (88.9)
   clock slew at TT 56.4 ps (limit 60), u_fold.window[243]/CLK
   signal slew at SS 0.32 ns on _077593_/A2 (limit 0.32 ns, 0 pins over); capacitance 17.27 of 23.04 fF
   power 115.3 mW at TT on the workload (macros 85.6, clock 7.0, sequential 11.7, combinational 11.0, leakage 2.3)
   IR drop VDD 1.68% (11.7 mV), VSS 1.76% (12.3 mV), both at observation bank 6 (limit 3%)
   cells 72,592 placed, 10,017.6 um2; die 47,531.6 um2 (goal at most 47,600); wire 591,605 um, 787,403 vias
   bench: alignment 37,494 cycles, pass 4,119, capture 16,931; lines 98.2%, branches 97.1%, mutants 27 of 30 by the main bench

``signoff run signoff/heron_orx.toml --release -j 12`` on the same build
with that record (1 h 41 min, with only the port-skew comparison runs beside it):

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, crossings, coverage, placement, lvs, gatesim,
         power, grid, mutants, rtl, drc, macros, ir, routing, parasitics, electrical, slack, corners,
         constrained, clocks, sdc, exceptions, goals
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS heron_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure was measured again and equal (setup 0.009951 ns,
hold 0.004929 ns, power 115.26 mW, cell area 10,018 um2, wire 591,605 um,
68,149 cells at synthesis, bench cycles 37,494, 4,119 and 16,931).

The worst signal slew sits on the limit (0 pins over, reported as
0.32 ns), so the slew stage left no margin there.

Port skew, flow against sign-off
--------------------------------

The flow now reads its constraints after each stage's parasitics, and its
port skew was set beside the sign-off's. Both pass with room; they do not
agree to the ps. ``make port_skew_spef`` (commit
``17c67f9``) read the final database at SS alone with the
flow's SPEF and with the sign-off's extraction: both gave the flow's lines
above to 0.1 ps (the two files are the same size from the same rules), so
parasitics are not the cause. The flow's arrivals run about 8% above the
sign-off's at each sink: ``u_fold.window[178]/CLK`` 291.8 against 270.4 ps,
``m_axis_tdata_q[0]/CLK`` 301.4 against 278.9 ps, ``u_core_root.occ_count[0]/CLK``
304.8 against 282.4 ps. The flow's figure is OpenSTA's late arrival under
the SDC's late derate of 1.05; the sign-off's rule for a sink's arrival
was not read, so the rest of the ratio is not explained. With the sign-off's
Liberty copies, whose clock gates lose their ``when`` conditions, the flow's
lines did not move. The register sets differ as well: the flow counts 66
core, 32 tx, 32 orx and 38 cfg port registers, the sign-off 71, 35, 32 and
89. Among the sign-off's are the core OCC pulse-count flops, 12 ps above
its mean, which set its core figure of 12.1 ps at SS.

Idle power on the final build
-----------------------------

``tests/power/run.sh`` on r16's final netlist and SPEF, part of ``make
own_checks`` (the method and windows are those of ``r15_idle_power.rst``):
the idle window from 6,079.7 ns for 1 us after configuration, with no edge
through either root gate (core and tx gated, orx, cfg and the converters'
clocks running), and the full-load window from 14,590.3 ns for 1 us inside a
fit pass (1,127 core gate edges). TT corner, standard cells:

.. code-block:: text

   window  group            internal mW  switching mW  leakage mW   total mW
   idle    Sequential            0.6290        0.0017      0.0247     0.6554
   idle    Combinational         0.0238        0.0288      0.1011     0.1537
   idle    Clock                 0.2083        0.2204      0.0315     0.4602
   idle    standard cells        0.8611        0.2508      0.1573     1.2692
   full    Sequential           11.4937        1.8221      0.0225    13.3383
   full    Combinational         6.6570        8.0970      0.0879    14.8419
   full    Clock                 3.2409        3.5621      0.0180     6.8211
   full    standard cells       21.3916       13.4812      0.1284    35.0013
   standard cells, idle 1.269 mW, full load 35.001 mW
   ratio 3.6%, limit 15%
   POWER PASS

Rebuild r17
-----------

A clean clone of ``ecf6a4b`` ran ``make THREADS=8
build/heron_orx/6_final.gds`` beside the r16 sign-off record. Its stage
reports (synthesis, floorplan, scan swap and order, placement, tree, hold
repair in all three modes, and the paths after global route and its
repair) were byte for byte those of r16, and so were its synthesis,
floorplan, placement and hold stamps. Its tree stamp differs from the one
in r16's build folder, though no tree input changed after ``c650907`` and
the tree reports are equal; the cause was not looked for. Detailed routing
reached 8,627 violations at 60% of its first optimization pass, as r16 did,
and was then killed by the kernel's out-of-memory killer at 29.7 GB
resident, while the sign-off's timing and routing checks held about 18 GB.
Detailed routing and a sign-off cannot share this 47 GB machine.

After the release sign-off the same clone (fast-forwarded to ``990dc9d``,
documents only) ran ``make THREADS=8 build/heron_orx/5_eco.odb`` alone,
from the route stage (route 4,379 s, ECO 601 s). Its route and ECO reports
and its swap list equal r16's, and the databases are the same bytes:

.. code-block:: text

   6da108d149e82a56900bc57fd5c6e35e  run16 5_route.odb
   6da108d149e82a56900bc57fd5c6e35e  run17 5_route.odb
   6063eac108b952fd1135990ac8c45274  run16 5_eco.odb
   6063eac108b952fd1135990ac8c45274  run17 5_eco.odb

The slew stage (about an hour) and the finish were not run in r17, so the
rebuild stops one stage short of r16's final database.
