r19: ECO 1 rerouted clean (Release 1.1)
=======================================

Run r18 built ECO 1 on release 1.0 and its sign-off found one miss: an M3
corner-to-corner spacing (router rule ``Corner_Spacing``, DRC rule M3.S.6)
between the new net ``eco1_se_tx`` and the held net ``_022695_`` at
(100.43, 106.78) um. This run mends it and builds release 1.0 and the ECO
again from a clean clone.

Cause
-----

``eco/route_nets.py`` routes the ECO's five nets in a scratch session where
every other net is held as special wiring. The router avoids special
wiring, but it does not check its corner spacing rule against it, so it
reported no violation. The sign-off checks the final database, where
``_022695_`` is an ordinary net again.

Fix
---

The nets are now routed in rounds (``eco/route_rounds.sh``). Each round
routes them alone, splices their wiring into the patched DEF, and runs the
router's own rule check (``drt::check_drc``) on the spliced layout, where
every net is ordinary wiring (``eco/check_nets.py``). The check covers the
5 um tiles that hold an ECO wire shape or lie within 1 um of one, a column
at a time with a margin of 1 um round each run of tiles. One box round all
five nets (48 by 140 um) took 17.5 GB and 7 min, and the tiles take 5.5 GB.
Each marker that names an ECO net becomes a routing blockage on its layer,
0.1 um wider than the marker on each side, in the next round. A marker after
the third round fails the ECO, and so does an unparsed line of the check's
report.

The check was first run on r18's spliced DEF, where it finds the miss that
the sign-off found:

.. code-block:: text

   checked areas: 11, 3661 um2
   marker: M3 100.4220 106.7810 100.4400 106.7840 Corner_Spacing _022695_,eco1_se_tx
   rule check: 61 markers in the areas, 1 on ECO nets

The other 60 markers name no ECO net. They lie on the check's gcell lines,
and the sign-off's routing check, which runs the same command in strips,
judged none of them in r18.

Run
---

Run r19 began as ``make THREADS=8 gds`` in a clean clone of ``c0da2ab``,
whose release flow is that of ``91aaee0``, and rebuilt release 1.0 in
2 h 58 min beside the ECO trial and its routing and DRC checks (synthesis
157 s, placement 361 s, tree 483 s, hold 450 s, route 4,936 s, ECO 822 s,
slew stage 3,190 s, finish 231 s, GDS 20 s). The final database, DEF and
netlist are again the same bytes as r16's and r18's:

.. code-block:: text

   6063eac108b952fd1135990ac8c45274  r16, r18 and r19 5_eco.odb
   9fe55f20dd6350df5744ef4b5a5b5702  r16, r18 and r19 6_final.odb
   4fbc89cbb3acc9f0f2611dcbdcc9d23c  r16, r18 and r19 6_final.def
   e8e74deddf04d4ba8e795fe1779b6d77  r16, r18 and r19 6_final.v

The clone was fast-forwarded to ``1564dc7`` while release 1.0 was being
built, and then ran ``make signoff THREADS=8 SIGNOFF_JOBS=6
ECO1_SIGNOFF_ARGS="--record --release"``. Its stamps found release 1.0 up to
date, and it built ECO 1 (patch 49 s, route 1,384 s in two rounds, finish
331 s, GDS 29 s):

.. code-block:: text

   round 1: routed nets: scan_en net1693 eco1_se_core net1635 eco1_se_tx, router violations: 0
   round 1: marker: M3 100.4220 106.7810 100.4400 106.7840 Corner_Spacing _022695_,eco1_se_tx
   round 1: rule check: 61 markers in the areas, 1 on ECO nets
   round 2: blockages: 1
   round 2: routed nets: scan_en net1693 eco1_se_core net1635 eco1_se_tx, router violations: 0
   round 2: rule check: 59 markers in the areas, 0 on ECO nets
   round 2: no rule markers on the ECO's nets
   final  setup WNS     10.0 ps  TNS        0.0 ps      0 failing  hold WNS     4.9 ps      0 failing

Round 1 gives r18's route. In round 2 ``eco1_se_tx`` leaves M3 for a short
jog on M4 and M5 beside the blocked corner, and nothing else of the five
nets changes:

.. code-block:: text

   r18:  NEW M3 ( 100269 107505 ) ( * 110364 )      r19:  NEW M3 ( 100269 107628 ) ( * 110364 )
         NEW M2 ( 100269 107505 ) ( 100449 * )            NEW M4 ( 100092 107628 ) ( 100269 * )
         NEW M3 ( 100449 106812 ) ( * 107505 )            NEW M5 ( 100092 106812 ) ( * 107628 )
         NEW M4 ( 100269 106812 ) ( 100449 * )            NEW M4 ( 100092 106812 ) ( 100269 * )

The ECO's database, DEF and netlist are the same bytes as those of the trial
on r18's database (``ef0d2483...``, ``bfcd387c...``, ``7d6152f3...``), whose
routing and DRC checks (``signoff run --only routing,drc``) passed: routing
6 of 6 in 1,487 s and DRC 3 of 3 in 4,777 s.

The sign-off refused to run the ECO's configuration with both flags:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the ECO's sign-off was started by hand in the same clone, as
``signoff run signoff/heron_orx_eco1.toml -j 6 --record``, while the make's
other parts ran on. A ``--release`` run of the ECO, started beside it with
``--out`` of its own so as to read the record at its end, was stopped by
the out-of-memory killer 15 minutes in (it had been marked to go first),
with 43 of 47 GB in use by the three sign-offs.

The sign-off of release 1.0 in that make was then stopped by hand 40
minutes in, so that the ECO's ``--release`` run could start again beside its
``--record`` run and both end within the session. By then it had passed
lock, size, structure, design, equiv, crossings, placement, coverage, bench
and LVS. Release 1.0's layout is the same bytes as r16's, which passed
``--release``, and r18's, which passed a plain run, both with the same
sign-off version (1.6d), but r19 did not sign it off again. ``make signoff`` therefore
ended with status 2 after 69 min (the ECO's build, the own checks of both
layouts and ``eco1_release_fails``, which all passed).

Results
-------

The own checks of both layouts pass, and the release layout still fails
the two checks that ECO 1 answers (``make eco1_release_fails``):

.. code-block:: text

   PASS: scan_en at u_core_root.se_meta/D 137.5 ps, bound 560 ps (slew 83.2 ps, 1 cells from the pin)
   PASS: scan_en at u_tx_root.se_meta/D 191.4 ps, bound 810 ps (slew 232.4 ps, 1 cells from the pin)
   SS core shift: 865 of 865 shift_clk pulses, narrowest high 5041.3 ps
   SS tx   shift: 865 of 865 shift_clk pulses, narrowest high 5036.9 ps
   FF core shift: 865 of 865 shift_clk pulses, narrowest high 5028.9 ps
   FF tx   shift: 865 of 865 shift_clk pulses, narrowest high 5034.1 ps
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

The OCC counts and narrowest pulses are those of r18 (programs 0 to 3 give
0, 1, 2 and 2 pulses; narrowest high core 463.1 ps SS and 450.7 ps FF, tx
515.3 and 512.1 ps; 0 runts).

The ECO's ``--record`` sign-off had passed these checks when this record
was written:

.. code-block:: text

   PASS  size         2 of 2 items passed, 160 s
   PASS  frozen       7 of 7 items passed, 953 s
   PASS  lvs          7 of 7 items passed, 1161 s
   PASS  power        7 of 7 items passed, 2542 s
   PASS  ir           2 of 2 items passed, 3923 s
   PASS  gatesim      24 of 24 items passed, 4437 s
   PASS  routing      6 of 6 items passed, 4945 s
   PASS  drc          3 of 3 items passed, 5773 s
   PASS  mutants      2 of 2 items passed, 5980 s
   PASS  electrical   19 of 19 items passed, 6163 s
   PASS  slack        54 of 54 items passed, 6169 s
   PASS  corners      14 of 14 items passed, 6170 s

and also lock, structure, design, placement, coverage, equiv, crossings,
bench, grid, macros, rtl, parasitics, clocks, sdc, constrained, exceptions,
goals and record. The run ended in:

.. code-block:: text

   SIGNOFF PASS heron_orx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup and hold slack (ps) by mode and corner, SS, TT and FF:

.. code-block:: text

   func SS +10.05/+10.55, TT +172.89/+14.08, FF +241.94/+4.93
   shift SS +193.44/+21.94, TT +270.70/+14.08, FF +311.53/+4.93
   capture SS +10.05/+10.55, TT +172.89/+14.08, FF +241.94/+4.93

``[frozen]``: cells_added=2, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=5.

Not done
--------

* ``signoff run --release`` on ECO 1 was stopped before its verdict.
* Release 1.0 was not signed off again in this run.
* The views of ``make views`` were not rebuilt for release 1.1.
