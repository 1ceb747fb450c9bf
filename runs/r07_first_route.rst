r07: first clock tree and route, stopped in detailed routing
=============================================================

This was the first run past placement: RTL of commit ``c05d6a8`` (the core
paths shortened), flow of commit ``42e6bd8``, eight threads. It built the
four trees, repaired setup at SS and hold at SS and FF, routed globally with
no overflow, and then stopped in the first pass of detailed routing.

Setup repair with both corners loaded made no progress in 20 minutes on the
RTL before (run r06's netlist, 1,976 failing endpoints): every move recomputed
required times at both corners. The same repair with the slow corner alone
met timing in 13 minutes, so the tree stage now repairs setup at SS and a
second session repairs hold at SS and FF.

.. code-block:: text

   core mean arrival 324.5 ps  cfg mean arrival 313.7 ps  delay cells 1
   tree       setup WNS   -145.2 ps  TNS   -13852.9 ps    417 failing  hold WNS   -49.6 ps    248 failing
   repaired   setup WNS     11.0 ps  TNS        0.0 ps      0 failing  hold WNS   -46.9 ps    257 failing
   (hold session, SS and FF)
   before     setup WNS    -15.1 ps  TNS      -99.7 ps      9 failing  hold WNS   -81.2 ps    990 failing
   repaired   setup WNS    -15.3 ps  TNS     -101.2 ps      9 failing  hold WNS    14.4 ps      0 failing
   (global route) Total 5042338 994427 19.72%  overflow 0
   [INFO RSZ-0032] Inserted 240 hold buffers.

Detailed routing then reported DRT-0255 (no path) on the pins of
observation bank 4 and of the tap table:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_datapath.u_obs_buffer.u_bank4.rd_out\[13\] in worker of routeBox ( 55860 7980 ) ( 59850 11970 ).
   [ERROR DRT-0255] Maze Route cannot find path of net sram_clknet_4 in worker of routeBox ( 55860 39900 ) ( 59850 43890 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net1322 in worker of routeBox ( 231420 151620 ) ( 235410 155610 ).
   Failed to find a path between pin u_datapath.u_tap_table.u_table.u_ram/wd_in[41] and source aps

The global router saw no overflow, because it does not model pin access.
The placed database shows why: the 6.8 um channel between observation banks
4 and 5 held 212 logic cells (44 AO222 read muxes and 33 BUFx12f among them)
beside its taps, against about 95 in the channel between banks 0 and 1, and
the tap table's 530 pins on its west edge had cells 2 um away. An earlier try
of this run with clock routing restricted to M5 and above had failed the same
way on the SRAM clock nets, whose pins are on M4, so the clock floor went back
to M4.

The fix blocks placement in every facing bank channel and in an 8 um strip
before the tap table (commit ``d95e0e3``). It took three more tries at
placement, each stopped by the legalizer:

* With the tx channels blocked too, each pair of tx banks and its channel
  formed a 91 x 84 um region, and 395 repair buffers over it lay beyond the
  legalizer's default reach (DPL-0036). A reach of 60 um left 18 (``c3a674a``).
* The tx channels became soft blockages, which global placement keeps clear
  and the legalizer may use (``517dfc9``).
* The legalizer then rejected the 1,510 taps and end caps under the hard
  blockages (DPL-0004), since it takes those rows out of its grid. They are
  removed in the floorplan (``9898ea5``), and run r08 starts from there.

Run r08 then stopped the same way with the channels empty, so the crowding
read above was not the cause (see its record).

The antenna check on the global route (ten minutes, and ASAP7 states no
antenna rules) was dropped from the route stage at the same time.

The project's clock and area scripts on this run's hold-repaired database,
with placement parasitics and clock wires as M5 (estimates):

.. code-block:: text

   PASS: starting utilization 53.96 %, cells, taps and macros over the core (target 54 % +/- 1)
   PASS: SLVT share 11.32 % of 73760 cells, without taps, fill, decap and macros (limit 32 %)
   FAIL: core insertion 398.8 ps (limit 350 ps)
   FAIL: core skew 94.7 ps (limit 80 ps)
   PASS: tx insertion 242.8 ps (limit 350 ps)
   PASS: tx skew 18.5 ps (limit 80 ps)
   PASS: core to cfg skew 48.8 ps at 942 crossing registers (limit 80 ps)

The core tree's latest sink is tx bank 0's SRAM in the north-west corner
(398.8 ps) and its earliest a datapath flop at 304.1 ps. The single cfg delay
cell took core to cfg skew from 149.5 ps on the trial tree to 48.8 ps.

Not reached: detailed routing, fill, GDS and every post-route check.
