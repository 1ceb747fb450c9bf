Heron-ORX interface
===================

Heron-ORX has four functional clock domains and one test clock. Every port
belongs to one clock, and inputs are sampled at that clock's rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``tx_clk``
     - in
     - 1
     - 
     - north
     - transmit sample clock, 983.04 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - north
     - tx domain reset, active low
   * - ``tx_data``
     - in
     - 32
     - tx
     - north
     - transmit sample, I in 31:16, Q in 15:0, one per cycle
   * - ``tx_trigger``
     - in
     - 1
     - tx
     - north
     - capture trigger, presented with the first sample to capture
   * - ``orx_clk``
     - in
     - 1
     - 
     - west
     - observation sample clock, 245.76 MHz
   * - ``orx_rst_n``
     - in
     - 1
     - async
     - west
     - orx domain reset, active low
   * - ``orx_data``
     - in
     - 32
     - orx
     - west
     - observation sample, I in 31:16, Q in 15:0, one per cycle
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - east
     - model sample in 63:32, observed sample in 31:0, I above Q
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - east
     - AXI4-Stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - east
     - last beat of an output pass
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - east
     - AXI4-Stream ready
   * - ``cfg_clk``
     - in
     - 1
     - 
     - east
     - register clock, 562.5 MHz, 2:1 with ``core_clk`` from one PLL
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - east
     - cfg domain reset, active low
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - cfg
     - east
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid``,
       ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - 
     - 1
     - cfg
     - east
     - AXI4-Lite handshakes, no PROT
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - 
     - 32
     - cfg
     - east
     - write and read data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg
     - east
     - byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - cfg
     - east
     - always OKAY (0)
   * - ``irq``
     - out
     - 1
     - cfg
     - east
     - level, ``IRQ_STATUS & IRQ_ENABLE`` not zero, one cfg cycle after
       ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``shift_clk``
     - in
     - 1
     - 
     - south
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - south
     - scan chain ends
   * - ``occ_core_pulses``, ``occ_tx_pulses``
     - in
     - 2
     - static
     - south
     - capture pulses of the core and tx OCCs (0 to 2)

Resets
------

Each reset pin is sampled by two flops on its own domain's clock, for
assertion as well as release. The domain is in reset from the third rising
edge of its clock after the pin falls, and leaves it at the third edge after
the pin rises, or one edge later when the pin changes close to an edge.
Until the third edge the ports of that domain work normally, so a stream
beat or an AXI4-Lite handshake can still complete at any of the first three
edges after the pin falls. From then on no port of the domain accepts a
transfer until the reset has ended. The minimum length of a reset is given
in the specification's Resets section. In test mode the pins drive the
resets directly.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0. An address
that is not listed reads 0 and ignores writes. Every response is OKAY.
Writes honour ``s_axil_wstrb`` byte by byte. ``COMMAND`` and the
``IRQ_STATUS`` clear act only when strobe 0 is set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48524F01
     - block identifier and version
   * - 0x004
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``START``, bit 1 ``TAP_WRITE``; writing 1 issues the command,
       reads return 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``TAP_PENDING``, bit 2 ``CONVERGED``, bit 3
       ``ERROR``, bits 7:4 ``ITERATIONS`` (fit passes run), bits 9:8
       ``ERROR_CODE`` (1 too few samples, 2 pivot under floor, 3 capture
       aborted), bit 10 ``START_PENDING``. A read accepted after the edge at
       which the ``START`` write's ``s_axil_bvalid`` rises returns ``BUSY``
       (or ``START_PENDING``) as 1.
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``DONE``, bit 1 ``ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``DONE``, bit 1 ``ERROR``
   * - 0x014
     - ``CONFIG``
     - RW
     - 0x8
     - bits 3:0 ``ITERATIONS`` (1 to 8; 0 and above 8 run 8), bit 8
       ``FORCE_ALL`` (run every fit pass even after convergence)
   * - 0x018
     - ``ORX_OFFSET``
     - RW
     - 16
     - bits 11:0, observation samples skipped after the trigger
   * - 0x01C
     - ``DELAY_INIT``
     - RW
     - 0
     - signed delay, 16 fraction bits, added to the measured lag
   * - 0x020
     - ``GAIN_THRESHOLD``
     - RW
     - 64
     - bits 17:0, convergence bound on each gain component's step
   * - 0x024
     - ``USED_FLOOR``
     - RW
     - 1024
     - bits 11:0, fewest used samples for a solve
   * - 0x028
     - ``PIVOT_FLOOR``
     - RW
     - 1
     - smallest accepted pivot of the normalized system
   * - 0x030
     - ``DELAY``
     - RO
     - 0
     - keeps its value until the capture ends, then shows the starting
       delay, then the delay after each accepted solve. An aborted capture
       leaves it unchanged.
   * - 0x034
     - ``GAIN_I``
     - RO
     - 0
     - gain, real part, sign-extended from 18 bits; cleared at ``START``,
       then set by each accepted solve
   * - 0x038
     - ``GAIN_Q``
     - RO
     - 0
     - gain, imaginary part, sign-extended from 18 bits, cleared and set
       with ``GAIN_I``
   * - 0x03C
     - ``USED_COUNT``
     - RO
     - 0
     - bits 11:0, used samples of the last solved pass. It is set when each
       solve ends, refused or not, and otherwise kept, so it reads 0 after
       reset until the first solve.
   * - 0x040
     - ``TRIGGER_LAG``
     - RO
     - 0
     - bits 15:0, tx cycles from trigger to the first observation sample
   * - 0x044
     - ``CAPTURE_CYCLES``
     - RO
     - 0
     - core cycles from orx arm to both buffers full
   * - 0x048
     - ``ALIGN_CYCLES``
     - RO
     - 0
     - core cycles from the first read of fit pass 1 to the last beat
   * - 0x04C
     - ``PASS_CYCLES``
     - RO
     - 0
     - core cycles of the longest pass of the last alignment
   * - 0x050
     - ``TAP_PHASE``
     - RW
     - 0
     - bits 5:0, phase that ``TAP_WRITE`` writes
   * - 0x060 to 0x07C
     - ``TAP_DATA0`` to ``TAP_DATA7``
     - RW
     - 0
     - staged tap word, ``TAP_DATAk`` holding bits ``32k + 31 : 32k``

``CONVERGED`` is set by an accepted solve whose new phase is settled and
whose gain components both moved by less than ``GAIN_THRESHOLD``. The phase
is settled when it equals the phase of the pass, or when it lies one step
from it and equals the phase of the pass before, as it does when the phase
alternates between two neighbours. Without ``FORCE_ALL`` the fit passes stop
there, so ``ITERATIONS`` can be below ``CONFIG.ITERATIONS``.

Configuration registers are copied by core at ``START``, so writes during an
alignment apply to the next one. Results are updated at the end of each
accepted solve, and ``TRIGGER_LAG`` and the counters at the end of the
alignment. After ``ERROR`` code 1 or 2, ``ALIGN_CYCLES`` runs to the refused
solve and ``PASS_CYCLES`` gives the longest pass that ended before it. After
code 3, ``TRIGGER_LAG``, ``ALIGN_CYCLES`` and ``PASS_CYCLES`` read 0, and
``CAPTURE_CYCLES`` runs to the abort.

The slave registers the write address and data at the port, because the
input budget takes half the cfg period. The register is written, and
``s_axil_bvalid`` rises, at the cfg edge after the one that accepts the later
of the two. ``s_axil_rvalid`` rises at the edge that accepts the read address.

Stream
------

An output pass sends one packet on ``m_axis_*``. It holds one beat for each
observation sample whose filter taps lie inside the transmit buffer at the
final delay, in sample order, and ``m_axis_tlast`` is set on its last beat
only. Samples outside the buffer can only sit at the start or the end of the
2,048, so the packet is one contiguous run of samples. Its length depends
on the final delay and is not signalled in any other way. The adaptation
engine must therefore take the end of the packet from ``m_axis_tlast`` and
must not count beats. An alignment that ends with ``IRQ_STATUS.ERROR`` sends
no packet at all, so the engine must not wait for one after an error. A core
reset during an output pass ends the packet without ``m_axis_tlast``, so the
engine must discard the beats since the last ``tlast`` when core is reset.
With the default 4 taps the packet is complete only when ``DELAY`` lies from
0xFE00 to 0x1FDFF (0.992 to 1.992 samples), and a final delay of 3 samples,
for example, gives 2,047 beats. The formula is in the specification's
*Output pass* section.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write in the same cycle
     - both are accepted; the read returns the value before the write
   * - write address and data on different cycles
     - the write completes when both have been accepted, in either order
   * - ``START`` while ``BUSY``, with or without ``TAP_PENDING``
     - ignored
   * - ``START`` while ``TAP_PENDING``
     - ``START_PENDING`` is set; the alignment starts after the tap write
   * - ``START`` and ``TAP_WRITE`` in one write
     - the tap write is done first, then the alignment starts
       (``START_PENDING`` meanwhile)
   * - ``START`` done in the cycle that sets ``IRQ_STATUS.DONE`` or ``ERROR``
     - ignored. ``BUSY`` falls with that event.
   * - ``TAP_WRITE`` while ``BUSY``
     - held pending (``TAP_PENDING``) and done when the alignment ends
   * - writes to ``TAP_PHASE`` or ``TAP_DATAk`` while ``TAP_PENDING``
     - ignored, so the staged word cannot change under a pending write. A
       write is ignored when ``TAP_PENDING`` is 1 in the cycle it is done.
       When core is idle, ``TAP_PENDING`` clears before the next write can be
       taken.
   * - ``TAP_WRITE`` while ``TAP_PENDING``
     - ignored
   * - a second ``tx_trigger`` during or after a capture
     - ignored until tx is armed again
   * - ``tx_trigger`` within 65 ns of the ``START`` write being accepted
     - can come before tx is armed, and is then ignored
   * - ``m_axis_tready`` low for any time
     - the output pass stalls; no beat is lost or repeated
   * - ``IRQ_STATUS`` bit written 1 in the cycle an event sets it
     - the event wins and the bit stays set
