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

The route stage took 81 minutes, against 40 in r14, because other runs
shared the machine.

Checks of the flow's own
------------------------

The tree stage now stops when the OCC group ends short of its target. With
``occ_delay_cells_max`` set to 0 in a scratch copy of the settings, on r15's
placed database, it stopped as it should::

   FAIL: core OCC flops arrive at 78.1 ps, short of the port-register mean of 318.2 ps after 0 delay cells

``scripts/hold_classes.tcl`` and ``scripts/worst_paths.tcl`` stop on a
missing or empty input (``FAIL: missing or empty /tmp/empty.list``,
``FAIL: missing or empty /nonexistent.odb``).
