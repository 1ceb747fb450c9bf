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

Run
---

Run r18 began as ``make THREADS=8 build/heron_orx/6_final.gds`` in a clean
clone of ``91aaee0``, the release 1.0 commit, and rebuilt release 1.0 in
2 h 46 min beside the ECO trials and a sign-off (synthesis 122 s, placement
303 s, tree 444 s, hold 403 s, route 4,775 s, ECO 740 s, slew stage
2,846 s, finish 238 s). Every stage report equals r16's, and so do the
final database, DEF and netlist:

.. code-block:: text

   6063eac108b952fd1135990ac8c45274  r16 and r18 5_eco.odb
   9fe55f20dd6350df5744ef4b5a5b5702  r16 and r18 6_final.odb
   4fbc89cbb3acc9f0f2611dcbdcc9d23c  r16 and r18 6_final.def
   e8e74deddf04d4ba8e795fe1779b6d77  r16 and r18 6_final.v

The clone was then fast-forwarded to ``ba85e77`` and ran ``make signoff
THREADS=8 ECO1_SIGNOFF_ARGS=--record``. Its stamps found every release stage
unchanged, and it built ECO 1 (patch 52 s, route 267 s, finish 314 s, GDS
27 s). The ECO's database and DEF are the same bytes as the trial's on r16's
database (``71da4601...`` and ``c573c105...``). Its own checks then stopped
at once, because the three makes that run them side by side raced on one
temporary stamp file:

.. code-block:: text

   mv: cannot stat 'build/heron_orx/stamps/synth.new': No such file or directory
   make[1]: *** [Makefile:97: build/heron_orx/stamps/synth] Error 1

That make was stopped, a stamp now writes its new sum to a file of its own
(``1d9fb5a``), and ``make signoff`` was started again at that commit. It
found the release and the ECO up to date and ran the two sign-offs and the
own checks.

Results
-------

The own checks of both layouts pass, and the release layout still fails
the two checks that ECO 1 answers (``make eco1_release_fails``):

.. code-block:: text

   PASS: scan_en at u_core_root.se_meta/D 137.5 ps, bound 560 ps (slew 83.2 ps, 1 cells from the pin)
   PASS: scan_en at u_tx_root.se_meta/D 191.6 ps, bound 810 ps (slew 232.8 ps, 1 cells from the pin)
   OCC LAYOUT PASS
   PASS: core insertion 316.1 ps (limit 350 ps)
   PASS: core skew 73.0 ps (limit 80 ps)
   PASS: tx insertion 239.1 ps (limit 350 ps)
   PASS: tx skew 38.5 ps (limit 80 ps)
   PASS: core to cfg skew 33.6 ps at 943 crossing registers (limit 80 ps)
   PASS: SLVT share 9.92 % of 72594 cells, without taps, fill, decap and macros (limit 32 %)
   RESET PASS
   SCAN PASS
   ratio 3.6%, limit 15%
   POWER PASS
   release 1.0:
   FAIL: scan_en at u_core_root.se_meta/D 778.0 ps, bound 560 ps (slew 29.4 ps, 17 cells from the pin)
   FAIL: scan_en at u_tx_root.se_meta/D 1048.8 ps, bound 810 ps (slew 36.0 ps, 22 cells from the pin)
   FAIL: SS tx: first shift pulse after capture lost, scan_en raised 259.3 ps after a core_clk edge
   FAIL: SS tx: 864 of 865 shift pulses reached the leaf
   OCC LAYOUT FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16, r18)
     - ECO 1 (r18)
   * - ``scan_en`` at ``se_meta``, core / tx, SS
     - 778.0 / 1,048.8 ps
     - 137.5 / 191.6 ps
   * - first shift pulses after a capture at the limit, SS
     - 864 of 865
     - 865 of 865
   * - flow's final setup / hold, SS and FF
     - +10.0 / +4.9 ps
     - +10.0 / +4.9 ps
   * - cells (without taps and fill)
     - 72,592
     - 72,594
   * - cells added, removed, resized, moved
     -
     - 2, 0, 0, 0
   * - nets rerouted
     -
     - 5

The sign-off of release 1.0 (``signoff/heron_orx.toml``, plain run) ended
in ``SIGNOFF PASS heron_orx: 29 passed``, with the record's 18 figures
within 2% (setup +0.009951 ns, hold +0.004929 ns, as r16). The ECO's
sign-off (``--record``) passed lock, size, design, structure, crossings,
equiv, frozen (7 of 7, cells_added=2 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=5 on the trial's identical database), placement,
LVS, bench, coverage, grid, macros, power, IR, electrical, parasitics, slack
(54 of 54), corners, sdc, constrained, exceptions and rtl, and failed
routing and DRC on the same spot:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 8489 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _022695_ and eco1_se_tx at 100.431 106.782 um
   FAIL  drc          3 of 4 items passed, 8918 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (100.43, 106.78) in heron_orx; stock blocks have none

The ECO's router reported no violation, because it saw ``_022695_`` as a
special wire, against which its corner spacing rule is not checked. The
miss is listed in ``signoff/pending`` under both checks, and release 1.1 is not signed off.
The next step is a check of the spliced layout with the router's own rule
check on the full database, and a reroute of ``eco1_se_tx`` around the
corner that it reports.

Not done
--------

* The rest of the ECO's sign-off (gate simulation, mutants, goals and the
  record) had not reported when this record was written, so
  ``runs/signoff.csv`` has no figures of ECO 1 yet.
* ``signoff run --release`` on ECO 1 was not run.
* The views of ``make views`` were not rebuilt for release 1.1.
* Both sign-offs ran for about 2 h 20 min at ``-j 4`` each, beside the own
  checks of both layouts and a CI run, against 46 minutes for one alone.
