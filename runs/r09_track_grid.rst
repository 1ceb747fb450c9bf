r09: macros on the track grid, detailed routing gets through its first pass
===========================================================================

Run r09 is the RTL of commit ``c05d6a8`` with the flow of commit ``c3fd985``.
Runs r07 and r08 had stopped in the first pass of detailed routing with
DRT-0255 on the pins of observation banks 0 and 4 and of the tap table. A
look at the track grid on r08's floorplan found the cause. A macro's signal
pins are 24 nm squares on M4, and the router reaches them along an M4 track.
The transmit banks sat with every pin centre on an M4 track and routed. The
observation banks sat at the core's lower edge (y = 1.080 um), which put
every pin centre 24 nm off, exactly between two tracks, and the tap table's
pins were 12 nm off:

.. code-block:: text

   obs bank 0  MY  1080 1080    {y4=24 x3=23}   74 pins   (offset from the M4 and M3 tracks, nm)
   tap table   R0  231768 130140 {y4=12 x3=9}  520 pins
   tx bank 1   R0  29808 92880  {y4=0 x3=3}   266 pins

The floorplan now moves each macro by less than one track pitch in y, and by
one site in x where that brings an M3 track through its pins. Every signal
pin of all 17 macros then lies on an M4 track and within 5 nm of an M3
track, and the macro check in the flow tests that in place of the row grid.
The transmit channel blockages of r08 were taken out again, since the
transmit pins had routed either way and the blockages had cost the tx tree
95 ps of insertion.

Detailed routing then went through its first pass without a single DRT-0255
and left 17,388 violations, mostly end-of-line keep-out and spacing on M2,
for the later passes to clear:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1006      0    116      0     73      0      3
   Metal Spacing      264    367      0    461      0    100      0      9
   Short                0   1123     33    173      4    105      4     29
   eolKeepOut           0   6480      0    443      0    359      0     18
   [INFO DRT-0267] cpu time = 03:59:06, elapsed time = 00:32:27, memory = 26433.23 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - placed func WNS / TNS at SS
     - not recorded
     - -132.9 ps / -7,363 ps
   * - setup after the tree and repair (SS)
     - -56.8 ps
     - +10.5 ps
   * - hold after repair (SS and FF)
     - +11.4 ps
     - -7.1 ps on 3 endpoints
   * - global route overflow
     - 0
     - 0
   * - core insertion / skew
     - 407.4 / 116.5 ps
     - 394.4 / 90.7 ps
   * - tx insertion / skew
     - 337.7 / 67.4 ps
     - 246.8 / 22.1 ps
   * - core to cfg skew
     - 77.0 ps
     - 46.9 ps
   * - detailed route, first pass
     - DRT-0255, stopped
     - passed, 17,388 violations

Clock figures are from ``scripts/clock_skew.tcl`` on the hold-repaired
database with placement parasitics, and every timing figure rests on the
SRAMs' typical-only Liberty, so all are estimates.

The run also showed a fault in the orx tree. The tree builder clones a root
driver when its sinks form two distant groups, and the orx sinks do: port
registers and FIFO at the west edge, capture control near the sequencer in
the east. The clone drove 307 flops with no tree, since only the original
net was in the builder's list. After global route the orx FIFO read 857 ps
of clock slew and -69.6 ps of hold at FF. Commit ``45fcff2`` gives each half
of the die its own orx root buffer before the builder runs, and the stage now
fails if any root is cloned.

The run was stopped in the second routing pass, to free its 27 GB for run
r10, which carries that fix and the RTL of the second review. No fill, GDS or
post-route check was made on r09.
