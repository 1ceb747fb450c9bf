r15: hold buffers by the class of their endpoint
================================================

Run r15 is a clean build of commit ``d23daca`` (RTL of ``9fd7814``, flow of
``27b3764``) at 8 threads. Up to the hold repair it repeats run r14 figure
for figure: tree setup -26.9 ps, func hold -46.5 ps before the repair and
+14.5 ps after it, with 2,063 buffers. We counted those buffers by the class
of the endpoint that each one serves, because the reset synchronizers,
which launch at the test mux output about 250 ps ahead of the tree below
the root gate, were thought to need most of them.

``make hold_classes`` (``scripts/hold_classes.tcl``) reads the database
before the func repair (``4_1_cts.odb``) at SS and FF with placement
parasitics, and takes every endpoint under the repair's 15 ps margin with
the startpoint of its worst path. It then reads the database after the
repair (``4_2_hold.odb``), follows each new cell forward to those
endpoints, and counts the cell under their class. The first match wins:
scan SI, reset (a path from a reset synchronizer or a reset pin),
crossing (launch and capture clocks differ), other.

.. code-block:: text

   class          buffers  endpoints  before (ps)   after (ps)
   scan_si            835        826        -23.2         17.0
   reset                1          3         12.1         33.9
   crossing           822        376        -46.5         14.5
   other              374        317        -41.5         15.1
   unattributed        31          0            -            -
   total             2063       1522

The reset class is one buffer. The core reset reaches 289 endpoints and the
tx reset 67, since only control state takes the reset, and the reset
logic with its buffers is long enough to cover the tree's insertion. The
worst reset path before repair had +12.1 ps at FF, into the tx FIFO's read
pointer (``u_tx_ingress.u_fifo.rd_gray_q[3]``), whose clock arrives early
at 200 ps. Its setup side is the long one: from ``stage_q[1]`` the core
reset runs through a NOR2, an AO21 and six buffers, about 830 ps at SS.

The buffers go to the scan inputs, where neighbours on a chain sit in
different leaf clusters, and to the cfg registers read by core, most of
them the tap staging words into the tap table's write data (worst
-46.5 ps at ``u_tap_table.u_table.u_ram/wd_in[218]``). There the SRAM's
hold time, from its typical-only view, sets the need, so that figure is an
estimate. The other class is mostly the tx FIFO's write data and the
input ports.

Delayed reset synchronizers
---------------------------

Before the count, a trial clocked the core and tx synchronizers from a
branch of the test mux output, delayed with hold cells until they arrived
within 15 ps of the mean arrival behind the root gate at SS (5 cells in
core, 4 in tx). A review of the change before it went further measured it
on a copy of r15's placed database, to the func hold repair:

.. list-table::
   :header-rows: 1

   * - Figure (func, placement parasitics)
     - r15
     - trial
   * - core ``stage_q[1]`` to the root gate enable, setup at SS before repair
     - +209.9 ps
     - +1.8 ps
   * - worst core reset path, setup at SS before repair
     - +205.8 ps
     - -2.5 ps
   * - worst core reset path, hold at FF before repair
     - +11.9 ps
     - +104.7 ps
   * - core reset flops behind the mean at FF
     - 143 ps ahead
     - 34.3 ps ahead
   * - func hold before repair
     - -46.5 ps, 666 endpoints
     - -45.7 ps, 665 endpoints
   * - func hold buffers
     - 2,063
     - 2,045 (scan SI 833, crossing 806, other 374, reset 1)

The trial saved 18 buffers and took about 180 ps of setup from the gate
force, which must meet the ICG's setup to keep the pulse it passes whole,
so the change was withdrawn (design review R21). The review also found
that the OCC group's 15 ps match holds at SS only (core 27.9 ps and tx
21.5 ps ahead of the port-register mean at FF), and that the clock stage
went on when a group ended short of its target. The stage now stops there,
and the specification gives the FF figures.

Earlier SRAM feeds
------------------

The count put 262 endpoints on the tap table's inputs and 192 on those of
transmit banks 6 and 7. Their inputs need about 50 ps of hold in the
SRAM views and are written by flops clocked at the mean arrival, while
their setup had room to spare. A second trial on r15's placed database
aimed those two feeds 40 ps ahead of the core flops (``sram_clock_advance``
in the settings):

.. code-block:: text

   SRAM pins         clock (ps)   input setup (ps)   input hold (ps)   read setup (ps)
   tap table         302.5        354.1              -46.5             355.1
   tx banks 6, 7     307.4        183.8              -23.6             265.6

.. code-block:: text

   class          buffers  endpoints  before (ps)   after (ps)
   scan_si            830        825        -23.2         17.0
   reset                1          3         11.8         33.9
   crossing           700        376        -32.5         15.6
   other              188        135        -41.5         15.1
   unattributed         7          0            -            -
   total             1726       1339

Banks 6 and 7 moved 43 ps and their 192 endpoints need no buffer now. The
tap table's feed already starts at the shallowest tree level that the
stage tries, so it moved 15 ps (287.2 ps against a target of 267.5 ps),
and its write data still needs about two buffers on each bit. A trial that let the
feeds start one level higher did not move it further. The func hold
buffers fell from 2,063 to 1,726, and tree setup was unchanged (-26.9 ps,
+9.7 ps after repair). The feeds went into the flow of run r16.

Not run on the trials: routing, extraction, sign-off and any simulation.
Every figure here rests on placement parasitics, and those through the
SRAMs on their typical-only views.
