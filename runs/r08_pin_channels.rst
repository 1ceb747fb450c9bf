r08: pin channels kept free, detailed routing stopped again
===========================================================

Run r08 is the RTL of commit ``c05d6a8`` with the flow of commit ``ce2320c``:
hard placement blockages in the four observation channels and in an 8 um
strip before the tap table, soft ones in the four tx channels, the taps under
the hard blockages removed, and a legalizer reach of 60 um. Placement,
trees, repair and global routing ran clean, and detailed routing stopped in
its first pass with the same error as r07:

.. code-block:: text

   core mean arrival 324.4 ps  cfg mean arrival 318.5 ps  delay cells 1
   tree       setup WNS   -203.1 ps  TNS    -7828.3 ps    272 failing  hold WNS  -115.8 ps    343 failing
   repaired   setup WNS    -56.8 ps  TNS     -110.8 ps      2 failing  hold WNS  -114.1 ps    356 failing
   (hold session, SS and FF)
   repaired   setup WNS    -50.9 ps  TNS     -302.3 ps     14 failing  hold WNS    11.4 ps      0 failing
   (global route) Total 5042170 1000161 19.84%  overflow 0
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [ERROR DRT-0255] Maze Route cannot find path of net u_datapath.u_obs_buffer.u_bank0.rd_out\[0\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_datapath.u_obs_buffer.u_bank4.rd_out\[5\] in worker of routeBox ( 55860 0 ) ( 59850 3990 ).

The 18 errors fall on three macros only, six each: observation banks 0 and 4
and the tap table. Emptying the channels therefore did not cure it, and the
crowding that r07's record blamed was not the cause. Banks 2 and 6 have the
same master, orientation (MY) and channel, yet route. A look at the track
grid on the placed database shows the one difference found so far: the 24 nm
pins of banks 0 and 4 each have an M5 track over them (at x = 9,420 and
56,508 nm) and no M3 track, while those of banks 1 and 5 have neither (the tap table's pins were not
checked). The
next step is to place the banks on the track grid with ``place_macro``, which
aligns a mirrored macro's pins to the tracks, and to check pin access on the
floorplan alone before routing. This was not tried in this run.

The blockages also cost clock quality. The project's clock and area scripts on
the hold-repaired database, with placement parasitics (estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
     - Limit
   * - core insertion
     - 398.8 ps
     - 407.4 ps
     - 350 ps
   * - core skew
     - 94.7 ps
     - 116.5 ps
     - 80 ps
   * - tx insertion
     - 242.8 ps
     - 337.7 ps
     - 350 ps
   * - tx skew
     - 18.5 ps
     - 67.4 ps
     - 80 ps
   * - core to cfg skew
     - 48.8 ps
     - 77.0 ps
     - 80 ps
   * - setup after hold repair, SS and FF
     - -15.3 ps
     - -50.9 ps
     - 0
   * - starting utilization
     - 53.96 %
     - 53.86 %
     - 54 %
   * - SLVT share
     - 11.3 %
     - 11.2 %
     - 32 %

Not reached: detailed routing, fill, GDS, the post-route checks and every
sign-off check that needs the final layout.
