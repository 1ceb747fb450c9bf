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

Every view is built by ``make`` into ``build/heron_orx``. The flow reads
the ASAP7 platform in place under ``$FLOW_HOME/platforms/asap7``, and
``THREADS`` sets the thread count (8 by default).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - synthesized netlist
     - ``1_synth.v``
     - ``make synth``
   * - floorplan with power grid and scan flops
     - ``2_floorplan.odb``
     - ``make floorplan``
   * - placed design with stitched chains
     - ``3_place.odb``
     - ``make place``
   * - scan chain lengths and order
     - ``reports/scan_chains.txt``, ``reports/scan_order.txt``
     - ``make place``
   * - clock trees before repair (insertion and skew)
     - ``reports/cts_trial.txt``
     - ``make cts_trial``
   * - routed database
     - ``5_route.odb``, and ``5_eco.odb`` after the Vt-swap ECO
     - ``make route``, ``make eco``
   * - final database, DEF, netlist and SPEF
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - ``make finish``
   * - GDS
     - ``6_final.gds``
     - ``make gds``
   * - timing after placement, every mode
     - ``reports/timing.txt``
     - ``make reports``
   * - floorplan and scan check
     - ``logs/check.log``
     - ``make check``
   * - constraints by mode
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - (source files)

The LEF abstract and a Liberty timing model of the block are not built
yet. The SPEF is written by OpenROAD's extraction from the final database;
the sign-off command extracts its own.

The SDC files are written for the block. ``ports.sdc`` sources the sign-off
command's ``sdc.tcl`` to find the mean clock arrival at the port registers,
and the case analysis names pins inside the clock roots. At chip level the
block should be timed from its Liberty model with the budgets below.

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

Test mode
---------

``test_mode`` is 1 for both test modes and stays static. ``scan_en`` is 1
while shifting and 0 for capture. There are 16 chains, chain ``i`` running
from ``scan_in[i]`` to ``scan_out[i]``: 12 for core, 2 for cfg and one each
for tx and orx. The scan flops have only an inverted output, so the data
inverts at every stage, and ``reports/scan_order.txt`` lists every chain in
shift order for pattern generation. The chain lengths and the shift time at
100 MHz are in the specification's Scan section.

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
``scan_en`` edge and the nearest ``shift_clk`` edge. The root gates are shut while the muxes switch,
so no truncated pulse reaches a tree in either direction.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``, with no power switches.
Its pins are the M7 straps of its grid. They run north to south over the full
core height, 0.544 um wide, with a ``VSS`` and ``VDD`` pair every 21.6 um and
``VDD`` 1.088 um east of ``VSS``. The first ``VSS`` strap is centred 2.0 um
in from the west core edge. The run in the specification's Floorplan section
has 12 straps of each net. The chip grid should connect to every strap
from M8.

The static drop inside the block, from the M7 pins to the cells, is held to
3% of the supply on each rail (19 mV at 0.63 V). The drop of the chip grid
down to those pins adds to it and has to fit in the chip's own budget. The
macro powers used for the analysis are in the specification's Power section.

Not yet delivered
-----------------

* LEF abstract and Liberty timing model of the block
* a test protocol file for pattern generation

The routed insertion delay and skew, static IR drop and the idle power
ratio are measured on each routed run; the figures and the run that gave
them are in the README.
