r18: ECO 1, scan_en to the root synchronizers (Release 1.1)
============================================================

Release 1.0 (run r16) passed every check of the sign-off, but its OCC
simulation on the layout (``tests/occ/layout.sh``) lost the first shift pulse
after a capture at the tx leaf, at SS, in 1 of 865 windows. In those windows
``scan_en`` rose exactly three tx periods ahead of the first ``shift_clk``
edge, which is the least that the tester rules allow. ECO 1 mends the
layout so that the rule holds as written. It changes no RTL and no stage of
the release flow, and it runs as ``make eco1`` on the release's final
database.

Cause
-----

``scan_en`` reached ``se_meta`` of the core and tx roots through the scan
enable tree, which the repair after placement had built as strings of
BUFx12f and BUFx16f buffers across the die. ``make scan_en_arrival`` on
r16's database and SPEF, at SS with the sign-off's derates and the port's
BUFx2 drive:

.. code-block:: text

   FAIL: scan_en at u_core_root.se_meta/D 778.0 ps, bound 560 ps (slew 29.4 ps, 17 cells from the pin)
   FAIL: scan_en at u_tx_root.se_meta/D 1048.8 ps, bound 810 ps (slew 36.0 ps, 22 cells from the pin)

The pin sits on the south edge at x = 133.9 um. ``u_core_root.se_meta`` is
placed at (133.2, 88.6) um and ``u_tx_root.se_meta`` at (100.0, 136.1) um,
so the flops are 89 and 170 um of Manhattan distance from the pin, but the
tree reached them only after crossing much of the die. At FF, with the
early derate, the same paths took 359.3 ps (core) and 496.8 ps (tx).

The bound comes from the three-period rule and the two raw-clock edges of
the synchronizer. The specification's Clock root section derives it: one
period, less the setup uncertainty, the ``se_meta`` setup (taken as 40 ps),
the path from ``se_sync`` to the gate's SE pin and the gate's setup, plus
the ``shift_clk`` insertion to the gate. From r16's STA at SS (data late by
5%, ``shift_clk`` early by 5%):

.. code-block:: text

   core  888.9 - 26.7 - 40.0 - 315.9 - 44.4 +  99.9 = 561.8 ps, bound 560 ps
   tx   1017.3 - 30.5 - 40.0 - 213.6 - 52.7 + 130.9 = 811.4 ps, bound 810 ps
   FF:  core 716.0 ps, tx 907.0 ps

We use each domain's own period, so the core bound is 385 ps tighter than
the three tx periods that the tester counts. A falling ``scan_en`` shuts
the gate at ``se_meta``, one period earlier, so the rising edge binds.

Fix
---

Two ways were tried on a copy of r16's final database, both routed by the
method below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrival at ``se_meta``, core / tx (SS)
     - Slew at the D pins
     - OCC on the layout
   * - both D pins on the port net, by metal alone
     - 206.4 / 236.2 ps
     - 486.5 / 540.8 ps
     - pass
   * - a BUFx6f for each D pin beside the pin, fed by the port net
     - 137.5 / 191.6 ps
     - 83.2 / 232.8 ps
     - pass

The metal-only change met the bound but left the port's BUFx2 drive with
237 um of wire (mostly M3), which gave both D pins more than the 0.32 ns
slew limit. Constant in every mode, the net is never timed, so nothing
else would have caught it. The ECO therefore takes the second way. A
buffer beside each synchronizer would have left the same long wire on the
port net, so both buffers sit beside the pin, where the port net stays short
(54 ps and a slew of about 95 ps to their inputs), and each drives its own
wire north.

The router reroutes every net of a routed block from its guides (r16's
slew stage redid all 348,835 vertical wires for one buffer), so the ECO
routes the touched nets alone. ``eco/scan_en.tcl`` places the buffers on
the release database, with every other cell locked, and moves the D pins.
The fill within 4 um of the pin is taken out for the legalizer and put back,
and a fill cell that returns to its old place keeps its old name. The
script writes the patched DEF. ``eco/route_nets.py`` reads that DEF in a
scratch session, copies the wiring of every other net into special wires,
which the router only avoids, and routes the five touched nets.
``eco/splice_nets.py`` puts their wiring into the patched DEF, and the
finish phase reads it back, writes the database, DEF and netlist, extracts
and times it. ``flow/gds.py`` streams the GDS.

.. code-block:: text

   u_core_root.se_meta/D moved from net1693 (12 pins left) to eco1_se_core, driven by eco1_se_buffer_core from scan_en
   u_tx_root.se_meta/D moved from net1635 (11 pins left) to eco1_se_tx, driven by eco1_se_buffer_tx from scan_en
   eco1_se_buffer_core at (133.866, 2.160) um
   eco1_se_buffer_tx at (133.866, 2.430) um
   held nets: 73230, shapes: 1400820
   routed nets: scan_en net1693 eco1_se_core net1635 eco1_se_tx, router violations: 0
   final  setup WNS     10.0 ps  TNS        0.0 ps      0 failing  hold WNS     4.9 ps      0 failing

The five nets take 337 um of wire (M2 62, M3 265, M4 6, M5 2 um). The router
reported 30 violations after its first pass and none after the second, in
about 5 minutes at 4 threads and 5 GB.

.. image:: ../doc/eco1_nets.png
   :alt: The five nets of ECO 1 on the die

The picture (``make eco1_picture``, ``scripts/eco_picture.py``) shows the
five nets over the die and its SRAMs: ``eco1_se_core`` green, ``eco1_se_tx``
violet, ``scan_en`` blue, ``net1693`` orange and ``net1635`` red, with the two
buffers and the two flops marked in black.
