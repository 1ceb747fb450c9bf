Heron-ORX integration notes
===========================

Heron-ORX is a flat ASAP7 hard block, ``heron_orx``, that aligns the
observation path of one transmit chain at a time and streams model and
observed sample pairs to the DPD adaptation engine. It holds 17 SRAM macros,
runs four functional clocks and one test clock, and uses M1 to M7 with its
supply pins on M7. The outline is derived in the specification's
Floorplan section.

Views
-----

The block is handed over as a hard macro. ``make views`` builds the views
below from the final database into ``build/heron_orx/views`` and fails when
one is missing or empty, or when the LEF, the netlist, the SPEF and the
three Liberty models do not list the same 286 signal pins with the same
directions. ``make check_views_damaged`` shows that check failing on damaged
copies. Views are built, never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``heron_orx.gds``
     - the final GDS, with fill
   * - abstract
     - ``heron_orx.lef``
     - 266.328 x 178.47 um, pins on the edges below, M1 to M7 blocked over
       the whole die, M8 and M9 free
   * - timing models
     - ``heron_orx_ss.lib``, ``heron_orx_ff.lib``, ``heron_orx_tt.lib``
     - ``func`` mode from the final layout and its parasitics, one corner a
       session, the TT model for power
   * - netlist
     - ``heron_orx.v``
     - final netlist with fill and taps
   * - parasitics
     - ``heron_orx.spef``
     - from OpenROAD's extraction of the final database
   * - constraints
     - ``heron_orx_func.sdc``, ``heron_orx_shift.sdc``,
       ``heron_orx_capture.sdc``
     - written by the timer after the case analysis and the port-arrival
       references are resolved, so they read without any helper. The
       source constraints are copied to ``constraints/`` beside them.

The models carry no on-chip-variation derates and no clock uncertainty,
since ``write_timing_model`` leaves both out, so the chip must apply its own.
Their setup and hold arcs are scalar, taken at zero input transition, and
``scan_en``, ``test_mode`` and the constant or unread AXI4-Lite bits have no
arcs. Every figure in the models rests on the SRAMs' typical-only Liberty and
is an estimate. The flow's own outputs (``make synth`` to ``make gds``) stay
in ``build/heron_orx`` as before, and ``reports/scan_order.txt`` lists the
chains for pattern generation.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - M5
     - 35
     - ``tx_clk``, ``tx_rst_n``, ``tx_data[31:0]``, ``tx_trigger``
   * - west
     - M4
     - 34
     - ``orx_clk``, ``orx_rst_n``, ``orx_data[31:0]``
   * - east
     - M4
     - 176
     - ``m_axis_*`` (67), ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*`` (106),
       ``irq``
   * - south
     - M5
     - 41
     - ``core_clk``, ``core_rst_n``, ``shift_clk``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``occ_core_pulses[1:0]``, ``occ_tx_pulses[1:0]``

``VDD`` and ``VSS`` are the M7 straps described under Supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source in the chip
     - Relation
     - Root in the block
   * - ``core_clk``
     - chip PLL
     - main clock
     - test mux, then one ICG that is both the idle gate and the OCC gate
   * - ``cfg_clk``
     - chip clock unit, from the same PLL
     - 2:1 with ``core_clk``, rising edges aligned
     - test mux, with the tree delayed to match core
   * - ``tx_clk``
     - transmit datapath
     - asynchronous
     - test mux and ICG, as core
   * - ``orx_clk``
     - feedback ADC interface
     - asynchronous
     - test mux
   * - ``shift_clk``
     - test controller
     - test only
     - drives all four test muxes

Periods, the insertion and skew targets and the crossings are in the
specification's Clocks section.

The chip balances its clock tree against the latency inside the block. The
Liberty models carry it as insertion arcs. The table gives their range at SS
and FF (run r20), from the earliest sink, the OCC flops on the raw clock, to
the latest flop behind the root gate. The port budgets count from the mean
arrival at the port registers, which the final report of the flow gives as
``port skew`` lines (run r20 at SS: core 310.2 ps, cfg 274.5 ps, tx 215.4 ps,
orx 336.5 ps).

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Insertion at FF
   * - ``core_clk``
     - 65.3 to 292.8 ps
     - 46.8 to 203.7 ps
   * - ``cfg_clk``
     - 199.4 to 233.0 ps
     - 117.6 to 145.7 ps
   * - ``tx_clk``
     - 62.0 to 206.2 ps
     - 37.0 to 133.6 ps
   * - ``orx_clk``
     - 208.7 to 253.4 ps
     - 129.0 to 160.7 ps

``core_clk`` and ``cfg_clk`` are the pair that the chip must balance, because
their crossing registers have no synchronizer. Inside the block the cfg tree
is delayed to the core tree's mean, and the two differ by 40.6 ps at the
crossing registers (run r20, limit 80 ps), so the skew that the chip adds
between the two pins must stay within the remainder.

What the block expects of the chip
----------------------------------

* ``cfg_clk`` and ``core_clk`` come from one PLL at 2:1, and every
  ``cfg_clk`` rising edge lines up with a ``core_clk`` rising edge at the
  block pins. There is no synchronizer between them. The clock tree stage
  balances the cfg tree to arrive within 80 ps of core's at the crossing
  registers, so any skew that the chip adds between the two pins comes
  straight out of that margin and must be held in the chip's own clock
  budget.
* The converter clocks (``tx_clk``, ``orx_clk``) keep running, as they do
  in the radio. The block gates tx internally and never needs it stopped.
* ``core_clk`` and ``tx_clk`` run at their functional frequency throughout
  test mode, including shift (see below).
* ``test_mode``, ``scan_en``, ``occ_core_pulses`` and ``occ_tx_pulses``
  are tied low in mission mode.
* Inputs are driven no weaker than ``BUFx2_ASAP7_75t_R`` and outputs see at
  most 5 fF, which is what the block is timed with.
* M1 to M7 over the block belong to the block. Chip wiring crosses it on M8
  and above.

Port budgets
------------

Budgets are external delays, measured from the clock edge as it reaches the
block's port registers (the mean of its early and late arrival), not from
the clock pin. For example, ``tx_data`` must be valid at the pin within
460 ps after the ``tx_clk`` edge at the block's input registers and must not
change before that edge. An output budget is the time left to the chip after
the pin, so ``m_axis_tdata`` is valid at the pin at least 360 ps before the
next ``core_clk`` edge at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Max
     - Min
   * - transmit input
     - ``tx_data[31:0]``, ``tx_trigger``
     - ``tx_clk``
     - 460 ps
     - 0
   * - observation input
     - ``orx_data[31:0]``
     - ``orx_clk``
     - 2,200 ps
     - 0
   * - stream output
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``core_clk``
     - 360 ps
     - 0
   * - stream ready
     - ``m_axis_tready``
     - ``core_clk``
     - 400 ps
     - 0
   * - AXI4-Lite inputs
     - ``s_axil_*`` inputs
     - ``cfg_clk``
     - 890 ps
     - 0
   * - AXI4-Lite outputs
     - ``s_axil_*`` outputs, ``irq``
     - ``cfg_clk``
     - 890 ps
     - 0

The built Liberty models give what the block itself needs at its pins
(run r20, the largest requirement of each group, clock-to-output at a 5 fF
load). They hold no derates or uncertainty, so the chip adds its own.
Each model was written in a session of its own corner, from the func
constraints without ``set_driving_cell``, so the FF model carries FF
clock-to-output figures and no arc counts a driver's delay.

Hold inside the block is thin at FF: +3.2 ps in capture (``s_axil_wdata``
into its port register), +3.6 ps in shift and +3.9 ps in func (run r20
sign-off). Timed flat in the chip, with its
clock arriving through the chip's tree and the chip's derates, the block's
inner hold can read a few ps worse than the block's own sign-off. Time the
block flat at FF (``heron_orx.v`` with ``heron_orx.spef``) at least once
before tape-out, not only against the Liberty model.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, SS / FF
     - Hold, SS / FF
     - Clock to output, SS / FF
   * - ``tx_data``, ``tx_trigger``
     - 1.3 / -26.5 ps
     - 110.3 / 84.0 ps
     -
   * - ``orx_data``
     - 26.1 / -30.4 ps
     - 80.8 / 83.2 ps
     -
   * - ``m_axis_tready``
     - 63.7 / -4.3 ps
     - 121.8 / 111.7 ps
     -
   * - AXI4-Lite inputs
     - 420.4 / 205.9 ps
     - 120.8 / 85.9 ps
     -
   * - ``occ_*_pulses``
     - 58.0 / 20.2 ps
     - 204.1 / 115.2 ps
     -
   * - stream outputs
     -
     -
     - 435.2 to 522.5 / 270.1 to 305.1 ps
   * - AXI4-Lite outputs, ``irq``
     -
     -
     - 370.2 to 433.2 / 213.7 to 236.7 ps
   * - ``scan_out``
     -
     -
     - 446.3 to 569.6 / 269.7 to 355.1 ps

Every AXI4-Lite output and ``irq`` comes straight from a register. In shift
and capture the same budgets hold against whichever clock drives the port
registers in that mode. The scan, OCC and test-mode reset budgets are in the
specification's Scan section. In ``func`` the resets are asynchronous and
have no budget.

Resets
------

The four resets (``core_rst_n``, ``tx_rst_n``, ``orx_rst_n``,
``cfg_rst_n``) are independent. Each pin is sampled for assertion and
release by its domain's own synchronizer, so the chip can drive them in any
order and any combination, and needs no sequencer for them. Each must be
held low for the minimum length in the specification's Resets section, with
all four functional clocks running, because the domain's synchronizer
must sample it and a core, tx or orx reset also flushes the far side of
that domain's FIFO. No port accepts a transfer while the logic behind it is
in reset.

In test mode each reset pin bypasses its synchronizer and is held steady by
the tester through a pattern.

Every pin must be held low for at least 40.7 ns (10 orx periods), which the
specification's Resets section derives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - ``core_rst_n``
     - sequencer, solver, datapath control, stream output, FIFO read sides;
       a capture or alignment in progress ends with no event
   * - ``tx_rst_n``
     - tx capture control, tx FIFO write side; a capture in progress ends
       with ``ERROR`` code 3
   * - ``orx_rst_n``
     - orx capture control, obs FIFO write side; a capture in progress
       ends with ``ERROR`` code 3
   * - ``cfg_rst_n``
     - registers and the AXI4-Lite slave; an alignment in progress runs to
       its end and its events are dropped

Test mode
---------

``test_mode`` is 1 for both test modes and stays static. ``scan_en`` is 1
while shifting and 0 for capture. There are 16 chains, chain ``i`` running
from ``scan_in[i]`` to ``scan_out[i]``: 12 for core, 2 for cfg and one each
for tx and orx. The scan flops have only an inverted output, so the data
inverts at every stage, and ``reports/scan_order.txt`` lists every chain in
shift order for pattern generation. The shift time at 100 MHz is in the
specification's Scan section.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0 to 11
     - core
     - 534 or 535
   * - 12 and 13
     - cfg
     - 336
   * - 14
     - tx
     - 607
   * - 15
     - orx
     - 353

The core and tx test muxes are switched by ``scan_en`` taken through two
flops on the raw ``core_clk`` and ``tx_clk``, and the OCC counters run on the
same clocks. Both clocks must therefore keep running in shift as well as in
capture, or the core and tx chains will not shift. orx and cfg switch on
``test_mode`` alone.

A pattern pulses one domain only. For core or tx, its own OCC program is set
to 1 or 2 pulses (a value of 3 counts as 2) and the other to 0. For orx or
cfg, both programs are 0 and a single ``shift_clk`` pulse captures. The
programs are loaded while ``scan_en`` is high and must not change during a
pattern.

.. list-table::
   :header-rows: 1

   * - Step
     - Tester
   * - shift
     - ``scan_en`` 1, ``shift_clk`` pulsing, OCC programs set
   * - enter capture
     - ``shift_clk`` stopped low, then ``scan_en`` lowered at least one shift
       period after the last shift edge
   * - capture, core or tx
     - ``shift_clk`` stays low. The OCC passes its pulses on the 4th and 5th
       edge of the functional clock after ``scan_en`` falls, give or take
       one edge of synchronizer delay, so ``scan_en`` stays low for at least
       6 cycles of that clock.
   * - capture, orx or cfg
     - one ``shift_clk`` pulse at least one shift period after ``scan_en``
       falls
   * - leave capture
     - ``scan_en`` raised, then at least 3 cycles of ``core_clk`` and
       ``tx_clk`` before the first shift edge, so that the muxes have
       switched and the gates reopened

With a 10 ns tester cycle all of this is met by keeping ``scan_en`` low for
at least one full cycle and leaving at least one full cycle between every
``scan_en`` edge and the nearest ``shift_clk`` edge. The root gates are shut
while the muxes switch, so no truncated pulse reaches a tree in either
direction.

Each root synchronizer takes ``scan_en`` from a buffer of its own beside
the pin, 125 ps (core) and 154 ps (tx) after the pin at SS in run r20,
against bounds of 560 and 810 ps that the specification's Clock root section
derives from these rules. The OCC simulation on the layout
(``tests/occ/layout.sh``) passes at SS and FF with every ``scan_en`` edge at
that limit, so the three-period rules above hold as written.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``, with no power switches.
Its pins are the M7 straps of its grid. They run north to south over the full
core height, 0.544 um wide, with a ``VSS`` and ``VDD`` pair every 21.6 um and
``VDD`` 1.088 um east of ``VSS``. The first ``VSS`` strap is centred 2.0 um
in from the west core edge. The abstract of run r20 has 13 straps of each
net. The chip grid should connect to every strap from M8.

The static drop inside the block, from the M7 pins to the cells, is held to
3% of the supply on each rail (19 mV at 0.63 V). The drop of the chip grid
down to those pins adds to it and has to fit in the chip's own budget. The
macro powers used for the analysis are in the specification's Power section.

Power
-----

Power at TT over the bench's workload is 115.1 mW for the whole block
(run r20 sign-off, 85.6 mW of it in the macros). The standard cells in an
idle window, with core and tx gated and orx, cfg and the converters' clocks
running, take 3.6% of what they take in a fit pass (1.268 against
34.746 mW, run r20, limit 15%). The static drop inside the block at the
workload's power is 1.91% of the supply on ``VDD`` and 1.96% on ``VSS``
(run r20 sign-off, both at a core clock leaf buffer near the die centre), so
the chip grid down to the M7 straps has the rest of the 3%.

Estimates and what was not run
------------------------------

* Every timing and power figure through the SRAMs rests on their
  typical-only Liberty, which serves every corner, and is an estimate. So
  are the Liberty models of the block.
* The DRC deck ran on 98 of the die's 486 windows, and LVS traced metal and
  vias to the cells' pins, since the kit has no LVS deck.
* The OCC simulation on the layout covers the clock network of core and tx
  and one leaf each, with one delay set per corner and no on-chip
  variation. orx and cfg capture on ``shift_clk`` were not simulated there.
* There is no test protocol file for pattern generation yet. The chains,
  their order and the capture protocol above are what it would hold.
