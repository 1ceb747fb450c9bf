Heron-ORX specification
=======================

Heron-ORX aligns the observation path of one transmit chain at a time. The
feedback ADC samples at a quarter of the transmit rate, so the power
amplifier's output band folds onto itself. We capture 8,192 predistorted
transmit samples and the 2,048 observation samples taken over the same
8.3 us, fold the transmit reference onto the observation's aliases with a
fractional-delay filter decimated by four, and fit delay, complex gain and
phase by Gauss-Newton least squares. Eight fit passes and one output pass run
from the capture buffers. The output pass streams model and observed sample
pairs to the DPD adaptation engine.

The block is hardened flat as one level, ``heron_orx``. Port and register
behaviour is given in the interface description. This document covers
function, number formats, the pass schedule, clocking, resets, floorplan,
scan and power.

The RTL is frozen at its state since commit ``9fd7814``. A later change to
``rtl/`` needs a reason from a timing or sign-off report, a review finding or
a failing test, and its commit message names that reason.

Operation
---------

Software loads the 64-phase tap table, programs the start parameters and
writes ``START``. The block then runs these steps without further help:

1. Capture. The sequencer wakes the tx clock and empties both capture FIFOs,
   then arms the observation side and, once orx has acknowledged, arms the
   transmit side. The first
   ``tx_trigger`` seen while tx is armed starts the transmit capture of 8,192
   samples and raises the trigger level. orx starts on a 0 to 1 change of
   that level, skips ``ORX_OFFSET`` observation samples and captures 2,048.
   tx counts its own cycles from the trigger until orx reports its first
   captured sample. Both sides are disarmed when their buffers are full.
2. Fit passes. Each pass folds the transmit buffer at the current delay,
   forms nine correlation sums over the observation buffer and hands them to
   the solver. The solver returns a new delay early, so the next pass can
   start while the gain update finishes.
3. Output pass. After the last full update, one more pass streams the model
   and observed sample pairs on the AXI4-Stream port.

The alignment ends with ``IRQ_STATUS.DONE``, or with ``IRQ_STATUS.ERROR``
when a solve is refused or the capture was aborted.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - transmit and observation samples
     - 16-bit signed I (bits 31:16) and Q (bits 15:0)
   * - filter taps
     - 12-bit signed, 11 fraction bits
   * - filter outputs r and rho
     - 18-bit signed, rounded and saturated
   * - correlation sums
     - 48-bit signed
   * - delay
     - 32-bit signed, 16 fraction bits, clamped to +/-4,096 samples
   * - tap phase
     - delay rounded to 1/64 sample, 20-bit signed count of 1/64 sample
   * - gain
     - two 18-bit signed values, 16 fraction bits

Fold
----

The delay ``d`` of a pass is first rounded to the tap phase
``p = (d + 512) >>> 10``. Its integer part is ``D = p >>> 6`` and its
fraction ``phi = p & 63``. For observation sample ``n`` (0 to 2,047) the
filter reads the transmit samples ``x[b]`` to ``x[b + T - 1]`` with
``b = 4n + D - (T/2 - 1)``:

.. code-block:: text

   r[n]   = sat18((sum_t h[phi][t] * x[b + t] + 1024) >>> 11)
   rho[n] = sat18((sum_t g[phi][t] * x[b + t] + 1024) >>> 11)

I and Q are filtered alike with the same real taps. ``h`` are the
fractional-delay taps and ``g`` the derivative taps of phase ``phi``.
A sample is used only when ``0 <= b`` and ``b + T - 1 <= 8191``. Samples left
out add nothing to the sums and are not counted in ``used``.

Tap table word
~~~~~~~~~~~~~~

Each phase is one 256-bit word of the tap table. Tap ``t`` of ``h`` sits in
bits ``12t + 11 : 12t``, and tap ``t`` of ``g`` in bits
``128 + 12t + 11 : 128 + 12t``. Bits above the T taps of each half are
ignored.

Correlation sums
~~~~~~~~~~~~~~~~

With ``r = rI + j rQ``, ``rho = pI + j pQ`` and ``y = yI + j yQ`` the nine
sums over the used samples are:

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Product per sample
   * - 0
     - ``rr``
     - ``rI*rI + rQ*rQ``
   * - 1
     - ``pp``
     - ``pI*pI + pQ*pQ``
   * - 2
     - ``rp_re``
     - ``rI*pI + rQ*pQ``
   * - 3
     - ``rp_im``
     - ``rI*pQ - rQ*pI``
   * - 4
     - ``ry_re``
     - ``rI*yI + rQ*yQ``
   * - 5
     - ``ry_im``
     - ``rI*yQ - rQ*yI``
   * - 6
     - ``py_re``
     - ``pI*yI + pQ*yQ``
   * - 7
     - ``py_im``
     - ``pI*yQ - pQ*yI``
   * - 8
     - ``yy``
     - ``yI*yI + yQ*yQ``

A product sum is below 2^36 per sample, so 2,048 of them fit in 48 bits and
no sum saturates. The integer sums do not depend on the order in which the
products are added.

Solve and update
----------------

The linearized model is ``y = g r + g0 delta rho`` with unknowns
``Re g``, ``Im g`` and the delay step ``delta``. Each solve first sets the
gain to the pass's own least-squares estimate ``g0 = ry / rr``, so no
starting gain is needed and a zero gain cannot make the system singular. The
exact fixed-point sequence is given in the section *Solver arithmetic*,
which the reference model follows operation by operation.

The step is added to the delay that the pass used (its rounded phase, not the
full-precision delay), and the result is clamped to +/-4,096 samples. An
alignment has converged when a solve leaves the phase settled and both gain
components move by less than ``GAIN_THRESHOLD``. The phase is settled when
the new phase equals the phase that the pass used, or when it lies exactly
one step (1/64 sample) from it and equals the phase of the pass before.
Unless ``CONFIG.FORCE_ALL`` is set, fit passes stop at convergence, and the
final delay and gain are those of the last solve.

We need the second form because the taps of each phase are rounded to 12
bits on their own, so the real delay of a phase misses its nominal value by
a few percent of a step (up to 0.046 of a step in the 4-tap table at low
frequencies). When the true delay lies near the boundary between two
phases, the estimates from the two phases can fall on opposite sides of it.
For example, a pass at phase 57 may return 57.507 steps, which rounds to 58,
and the pass at 58 may return 57.488, which rounds back to 57. The phase then
alternates through every pass, although the channel is aligned to within
half a step.

A used-sample count under ``USED_FLOOR`` or a pivot under
``PIVOT_FLOOR`` refuses the solve: the delay and gain keep their old values,
``STATUS.ERROR`` and ``IRQ_STATUS.ERROR`` are set, the remaining passes and
the output pass are skipped.

Solver arithmetic
~~~~~~~~~~~~~~~~~

The normal equations of the linearized model in ``Re g``, ``Im g`` and
``delta`` are

.. code-block:: text

   | rr    0     A13 | | Re g  |   | ry_re |
   | 0     rr    A23 | | Im g  | = | ry_im |
   | A13   A23   A33 | | delta |   | b3    |

with ``A13 + j A23 = g0 rp``, ``A33 = |g0|^2 pp`` and
``b3 = Re(conj(g0) py)``. A complex sum such as ``rp`` stands for
``rp_re + j rp_im``. If we put ``g0 = ry / rr`` in exactly and
eliminate the gain, the step becomes

.. code-block:: text

   delta = rr (rr T - E rp_re) / (E Dt)
   E = |ry|^2,  T = Re(conj(ry) py),  Dt = rr pp - |rp|^2

so the delay needs no gain at all and comes out of one division. The gain
then follows by back substitution, ``g = (ry - (A13 + j A23) delta) / rr``.
``Dt / rr = pp - |rp|^2 / rr`` is the Schur pivot of the delay for unit gain,
and it is the pivot that ``PIVOT_FLOOR`` is compared with.

The solver uses two primitives. ``MUL(a, b)`` is the exact product of two
32-bit signed operands. ``DIV(n, d, Q)`` divides a signed 64-bit ``n`` by a
32-bit ``d > 0``, truncates toward zero and saturates to ``Q`` signed bits.
``NORM(v, W)`` below is the smallest ``k >= 0`` for which every listed value
``v >>> k`` lies in the signed ``W``-bit range. Every ``>>>`` is an
arithmetic shift right (floor), and every product is a ``MUL``.

1. Refuse with code 1 when ``used_count < USED_FLOOR``.
2. ``s = NORM(all nine sums, 28)``. Each sum is replaced by ``sum >>> s``,
   a signed 28-bit value. ``yy`` takes part in choosing ``s`` and is not
   used after that.
3. Form three 64-bit values, each below 2^56 in magnitude.

   .. code-block:: text

      E  = ry_re * ry_re + ry_im * ry_im
      T  = ry_re * py_re + ry_im * py_im
      Dt = rr * pp - rp_re * rp_re - rp_im * rp_im

4. Let ``F`` be ``PIVOT_FLOOR`` read as unsigned and limited to 1 to 2^27,
   and ``P = F * rr``. Refuse with code 2 when ``rr <= 0``, ``E = 0`` or
   ``Dt < P``. This is ``floor(Dt / rr) < F`` without a division. Because
   ``Dt / rr <= pp < 2^27``, a floor of 2^27 or more refuses every solve.
5. ``kA = NORM(E and T, 31)``, ``E1 = E >>> kA``, ``T1 = T >>> kA``.
   ``E1`` cannot reach 0, because ``|T| <= sqrt(E) * 2^27.5``.
6. ``u = rr * T1 - E1 * rp_re``, 64-bit (``|u| <= 2^58``).
7. ``kU = NORM(u, 31)``, ``u1 = u >>> kU``. ``kD = NORM(Dt, 31)``,
   ``Dt1 = Dt >>> kD``. ``kU`` is at most 28 and ``kD`` at most 24.
8. ``nm = rr * u1`` and ``dn = E1 * Dt1``, 64-bit (``1 <= dn < 2^60``).
9. ``kN = NORM(dn, 32)``, ``dn1 = dn >>> kN`` (1 to 2^31 - 1, ``kN`` at most
   29). With ``e = 16 + kU - kD - kN``, which lies between -37 and 44,
   ``n2 = nm << e`` saturated to signed 64 bits when ``e >= 0``, and
   ``n2 = nm >>> -e`` otherwise. A saturated ``n2`` always gives a saturated
   step in the next line, so the saturation hides no result.
10. ``step = DIV(n2, dn1, 31)``, the delay step in samples with 16 fraction
    bits.
11. ``delay_new = clamp(delay_used + step, -2^28, 2^28)``. The sum needs
    33 bits. ``delay_valid`` is asserted now.
12. ``g0_i = DIV(ry_re << 16, rr, 20)``, ``g0_q = DIV(ry_im << 16, rr, 20)``.
    We keep ``g0`` at 20 bits (4 integer bits) so that the coupling below
    stays right when ``g0`` passes the 18-bit gain range in a large step.
    These two divisions do not depend on the step, so they can use the
    divider while steps 5 to 9 use the multiplier.
13. ``A13 = (g0_i * rp_re - g0_q * rp_im) >>> 16`` and
    ``A23 = (g0_i * rp_im + g0_q * rp_re) >>> 16``, both signed 32-bit.
14. ``gain_new_i = DIV((ry_re << 16) - A13 * step, rr, 18)`` and
    ``gain_new_q = DIV((ry_im << 16) - A23 * step, rr, 18)``. The numerators
    stay below 2^62.
15. With ``P(d) = (d + 512) >>> 10``, ``phase_settled`` is 1 when
    ``P(delay_new)`` equals ``P(delay_used)``, or when ``first_solve`` is 0,
    ``|P(delay_before) - P(delay_used)|`` is 1 and ``P(delay_new)`` equals
    ``P(delay_before)``. ``delay_before`` is the ``delay_used`` of the
    previous solve, which the solver keeps, and ``first_solve`` is 1 for the
    first solve of an alignment. ``phase_settled`` is valid with
    ``delay_valid``.
16. ``converged`` is 1 when ``phase_settled`` is 1 and both
    ``|gain_new_i - gain_used_i|`` and ``|gain_new_q - gain_used_q|`` are
    below ``GAIN_THRESHOLD``.

A refused solve leaves ``delay_valid`` low, returns ``delay_new =
delay_used`` and ``gain_new = gain_used``, and sets ``converged`` to 0,
``solve_error`` to 1 and ``error_code``. The bounds above hold for any 48-bit
sums, not only for sums of real signals, so the only saturations are those of
``n2`` and of the divisions.

A solve takes 18 products, 5 divisions (``Q`` of 31, 20, 20, 18 and 18) and
five normalizations. The delay path is 7 products, three rounds of normalize
and multiply, and one 31-bit division. For example, with a four-stage
multiplier and a radix-4 divider that takes 18 cycles for 31 bits, the delay
is ready 48 cycles after ``solve_start`` and the gain at cycle 75.

Each figure in this paragraph compares the solve with a floating-point solve
of the same sums with the exact ``g0``, for the model's 4-, 6- and 8-tap
tables and fit gains ``g`` (``GAIN_I``, ``GAIN_Q``) of magnitude 0.05 to
1.8. For a white signal, such as the channels of the model's self-check, and
a pass within half a sample of the true delay, the step stays within 1.1 LSB
and the gain within 2.5 LSB. The self-check holds them to 2 and 3 LSB.
Further off, ``g0`` shrinks as the observation decorrelates from the
reference, and the step and the gain can each miss by up to ``4 / |g0|``
LSB, with ``g0 = ry / rr`` as a plain ratio. A narrow-band signal keeps few
bits of ``Dt`` after the common shift of step 2, so the accuracy depends on
``B = sqrt(Dt) / (2 pi rr)``, in cycles per transmit sample, and on
``|g0|``. With no power beyond 0.4 cycle per sample on either side of zero,
a pass within half a sample and ``B`` of 0.001 or more, the step misses by
at most ``1.5 + 0.012 / (|g0| B^2)`` LSB. With no power beyond 0.2 cycle per
sample, 0.0006 takes the place of 0.012. No figure is given for a ``B``
below 0.001. The gain then misses by at most ``6 / |g0|`` LSB plus
``|A13 + j A23| / rr`` times the step's miss.

Output pass
-----------

The output pass folds the buffer at the final delay and sends one beat for
each observation sample whose taps all lie inside the transmit buffer, which
is the rule by which a fit pass uses a sample (``0 <= b`` and
``b + T - 1 <= 8191``). Each beat holds the model sample ``m = g r`` in bits
63:32 and the observed sample ``y`` in bits 31:0, I above Q in each half.
``m`` is ``sat16((gI*rI - gQ*rQ + 32768) >>> 16)`` for I and
``sat16((gI*rQ + gQ*rI + 32768) >>> 16)`` for Q, so every model sample that
is sent comes from taps inside the buffer.

Samples are left out only at the start and at the end of the 2,048, so the
packet is the contiguous run between them, in sample order. With
``b0 = D - (T/2 - 1)`` the first tap of sample 0, it runs from
``n_first = max(0, ceil(-b0 / 4))`` to
``n_last = min(2047, floor((8192 - T - b0) / 4))``. ``m_axis_tlast`` marks
the beat of ``n_last``, and the pass stops issuing after that sample, so no
beat follows it. The packet length ``n_last - n_first + 1`` is not
signalled in any other way.

With the default 4 taps a packet has all 2,048 beats only when ``D`` is 1.
For example, a final delay of 3.02 samples (``D = 3``) leaves out sample
2,047 and sends 2,047 beats, and a final delay of -43.6 samples
(``D = -44``) leaves out samples 0 to 11 and sends 2,036. Because the delay
is clamped to +/-4,096 samples, a packet has at least 1,023 beats for any
tap count.

Pass schedule and cycle budget
------------------------------

A pass issues one observation sample every two core cycles. Cycle one of each
pair filters with ``h`` (r), cycle two with ``g`` (rho), from the same
window. One new 128-bit word enters the window every two cycles, and the
window of three words covers any 8-tap span at any of the four alignments.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Requirement
   * - issue of 2,048 samples
     - 4,096 cycles
     - one sample per two cycles
   * - fill and drain of a pass
     - at most 24 cycles
     -
   * - pass
     - at most 4,120 cycles
     - 4,200
   * - gap between fit passes, last accumulate to next first read
     - at most 96 cycles
     -
   * - gap before the output pass, after the full update
     - at most 140 cycles
     -
   * - 8 fit passes, 7 gaps, last update, output pass
     - at most 37,892 cycles
     - 38,000

An output pass ends with the last sample it sends, so it is never longer
than a fit pass. The counters ``ALIGN_CYCLES`` (first read of fit pass 1 to
the last stream beat), ``PASS_CYCLES`` (longest pass, first read to last
accumulate or last beat) and ``CAPTURE_CYCLES`` (arm of orx to both buffers
full) count core cycles. With ``m_axis_tready`` held low the output pass stalls and
``ALIGN_CYCLES`` grows; no beat is lost or repeated.

Capture alignment
-----------------

All edges below are rising edges. A flop that samples a signal at an edge
takes the value the signal had just before that edge. A register's value at
an edge is the value that edge samples from it, which the register took one
edge earlier.

1. ``tx_data`` and ``tx_trigger`` enter port registers at every ``tx_clk``
   edge. Let ``e`` be the first tx edge at which the registered trigger is 1
   while tx is armed. Transmit sample 0 is the registered data at edge ``e``
   (the data presented with the trigger), and sample ``k`` the data
   presented ``k`` cycles later. The trigger level rises at edge ``e``.
2. orx takes the trigger level through two synchronizer flops. Let ``f`` be
   the first orx edge at which the second stage reads 1 while orx is armed
   and has not started. ``orx_data`` also enters a port register. Observation
   sample 0 is the registered data at orx edge ``f + ORX_OFFSET``, and the
   first-sample level rises at that edge.
3. tx takes the first-sample level through two synchronizer flops.
   ``TRIGGER_LAG`` is the number of tx edges after ``e`` up to and including
   the first one at which the second stage reads 1.
4. The first fit pass uses the delay
   ``DELAY_INIT + (TRIGGER_LAG - 3) * 65536``, clamped.

Observation sample ``n`` then lies about ``4n + d`` transmit samples after
transmit sample 0. By the edge rules above, ``d`` is ``TRIGGER_LAG - 6 - L``
plus a fraction of a sample, where ``L`` is the loop latency in transmit
samples. The three synchronizer edges that the formula does not subtract
belong in ``DELAY_INIT``, so software programs ``DELAY_INIT = -(L + 3)``
(times 65536). The residual that the fit removes is then under one
transmit sample, not four.

Capture flush
~~~~~~~~~~~~~

Before it arms orx, the sequencer empties both capture FIFOs with a
four-phase handshake on one level, ``capture_flush``, which it raises
together with the tx wake. tx and orx each take the level through two flops,
hold their write pointer at zero while they see it, and answer with a flop
(``flushed_q``) that core takes through two flops. Core holds both read
pointers at zero from the rise of the request until the acknowledge has
fallen again, and with arm low the packer is empty as well. By then the
write pointers have reached core as a settled zero, so no Gray pointer is
sampled while it jumps. orx is armed only after both acknowledges have
fallen.

The flush adds about 20 core cycles before the arming. tx is therefore
armed at most about 65 ns after the START write has been accepted. That
time covers the tx wake and the two halves of the flush, then the orx and
tx arm handshakes, where each orx handshake passes two or three orx edges
and two core edges each way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Root
   * - ``core_clk``
     - 0.888889 ns
     - fold, accumulators, solver, sequencer, the 17 SRAMs, FIFO read sides,
       stream output
     - test mux and one ICG (OCC and idle gate)
   * - ``tx_clk``
     - 1.017253 ns
     - tx FIFO write side, tx capture control
     - test mux and one ICG (OCC and idle gate)
   * - ``orx_clk``
     - 4.069010 ns
     - obs FIFO write side, orx capture control
     - test mux
   * - ``cfg_clk``
     - 1.777778 ns
     - AXI4-Lite, register file, tap staging
     - test mux
   * - ``shift_clk``
     - 10 ns
     - scan shift everywhere, capture of orx and cfg
     - south pin to the four test muxes

Clock root
~~~~~~~~~~

In core and tx, ``scan_en`` is taken through two flops (``se_meta``,
``se_sync``) on the raw functional clock. The reset synchronizer, and in tx
the wake synchronizer, run on the test mux output ahead of the ICG, so they
keep their clock while the gate is shut. The test mux selects ``shift_clk``
when ``test_mode`` is 1 and either flop is 1. The ICG's test enable is
``test_mode`` AND both flops, so the gate is shut whenever the mux switches,
on both edges of ``scan_en``. The ICG enable is:

* in ``func`` (``test_mode`` 0), the idle gate request OR the asserted
  output of the domain's reset synchronizer,
* in test mode, the OCC pulse enable.

The OCC counter runs on the raw functional clock. While either ``scan_en``
flop is 1 it loads ``occ_core_pulses`` (or ``occ_tx_pulses``), and once both
read 0 it holds the pulse enable high for that many cycles (0, 1 or 2; the
value 3 counts as 2). The ICG latch then passes exactly that many full
pulses, with no truncated pulse.

The tester must lower ``scan_en`` while ``shift_clk`` is low and at least
three functional clock periods before the next ``shift_clk`` rising edge.
If ``scan_en`` fell during a high phase of ``shift_clk``, the open ICG latch
would hold the gate open while the mux changed over and pass a truncated
pulse.

orx and cfg have a test mux only, selected by ``test_mode``.

In the layout, the raw-clock flops of core and tx (``se_meta``, ``se_sync``,
the OCC counter and its pulse enable) sit behind a buffer of their own, with
delay cells ahead of it. The clock stage adds cells until these flops are
clocked no more than 15 ps ahead of the mean arrival at the domain's port
registers at SS, which is what the OCC program budgets count from, and
stops with an error if it cannot. The delay cells scale less than the tree
between corners, so at FF the group is about 28 ps (core) and 22 ps (tx)
ahead of that mean (run r15). Without them,
run r10 clocked them 242 ps (core) and 170 ps (tx) ahead of that mean.

The three periods also bound how late ``scan_en`` may reach ``se_meta``.
Take the return to shift, with ``scan_en`` rising at the pin at time 0 and
the first ``shift_clk`` edge leaving the pin three periods (3T) later. A
change that reaches ``se_meta`` just after a raw clock edge is taken one
period later, and ``se_sync`` follows one period after that, so the gate's
test enable rises at the arrival at ``se_meta``, plus its setup, plus 2T,
plus the delay from ``se_sync`` to the gate's SE pin. It must settle one
gate setup time before the ``shift_clk`` edge reaches the gate, which is 3T
plus the ``shift_clk`` insertion to the gate. The latest arrival at
``se_meta`` is therefore

.. code-block:: text

   T - jitter - se_meta setup - (se_sync to gate SE) - gate setup + (shift_clk to gate clock)

A falling ``scan_en`` shuts the gate as soon as ``se_meta`` falls, one
period earlier, so the rising edge is the one that binds. We take T as the
domain's own period, which for core is shorter than the tx period that
the tester's rule is counted in, and the jitter as the clock's setup
uncertainty. The delays are those of run r16 at SS from STA, late (5% OCV
up) on the data path and early (5% down) on ``shift_clk``. The setup of
``se_meta`` is taken as 40 ps, which covers every input slew up to the
0.32 ns limit (the view gives at most 36 ps there).

.. list-table::
   :header-rows: 1

   * - Term at SS (ps)
     - core
     - tx
   * - period T
     - 888.9
     - 1,017.3
   * - setup uncertainty
     - 26.7
     - 30.5
   * - ``se_meta`` setup
     - 40.0
     - 40.0
   * - ``se_sync`` clock pin to the gate's SE pin
     - 315.9
     - 213.6
   * - gate setup
     - 44.4
     - 52.7
   * - ``shift_clk`` pin to the gate's clock pin
     - 99.9
     - 130.9
   * - latest arrival at ``se_meta``
     - 561.8
     - 811.4
   * - bound, from the ``scan_en`` pin
     - 560
     - 810

At FF the same terms give 716 ps (core) and 907 ps (tx), so SS binds.
Through the scan enable tree, a string of repair buffers across the die,
``scan_en`` would reach the two flops at about 0.8 and 1.0 ns, past both
bounds. The place stage therefore gives each ``se_meta`` a buffer of its own
(BUFx6f) beside the ``scan_en`` pin, fed from the port net ahead of the
tree, and keeps these nets out of later repair. In run r20 the arrival is
125.2 ps (core) and 154.2 ps (tx). The pin alone cannot drive the wire: with
both D pins on the port net, they saw 0.49 and 0.54 ns of slew.
``make scan_en_arrival`` (``scripts/scan_en_arrival.tcl``) measures the
arrival on a layout's SPEF with the sign-off's derates and port drive, and
fails over the bound.

Idle gate requests:

* core: the sequencer's busy level OR the cfg request levels (start pending,
  tap write pending). cfg raises these while core is gated, and they are
  timed as a synchronous cfg to core path.
* tx: the sequencer's tx wake level taken through two flops on the ungated
  tx clock, OR the tx busy level. The sequencer arms tx only after tx
  reports its clock running, and drops the wake level only after the arm
  acknowledge has fallen.

cfg to core
~~~~~~~~~~~

cfg and core come from one PLL at 2:1 and are timed together with no
synchronizer. cfg requests cross as toggles or levels that core sees on
exactly one edge. Core events are held as levels until cfg has taken them.

Resets
------

Each domain has an active-low reset pin. Its synchronizer (``reset_sync``,
two flops in the clock root) runs on the domain's ungated clock, the test mux
output ahead of the root gate, and samples the pin for assertion as well as
release. It has no asynchronous clear, so its output changes only just
after a clock edge. That output alone resets the domain and, in ``func``,
forces the root gate open. ASAP7 has no scan flop with an asynchronous
reset, so every reset in the block is synchronous.

The first stage takes a change of the pin at the next edge and the second
stage passes it on at the edge after, so the domain's flops act on it at the
third edge. A domain is therefore in reset from the third edge of its clock
after the pin falls, and leaves it at the third edge after the pin rises. A
pin that changes inside the first stage's setup window can take one edge
more. In a gated domain the output falls just after the second edge, the
ICG latches the force while the clock is low, and the third edge passes the
gate as a full pulse. Until the third edge the domain runs on, so a port can
still complete a transfer at any of the first three edges after its pin
falls (a stream beat, for example).

We synchronize the assertion because an asynchronous clear would drop the
reset at any point of the clock period. The reset net reaches a few hundred
flops in each domain (289 endpoints in core and 67 in tx in run r15) with a
few hundred picoseconds of spread, so some flops would take the reset at one
edge and others at the next. A stream beat could then be
accepted with ``tdata`` already cleared and ``tvalid`` still 1, and an idle
root gate could open at any phase of its clock and pass a truncated pulse.
STA times neither path. With the synchronizer on the ungated clock both are
ordinary paths from ``stage_q[1]``. Note that they start ahead of the clock
tree below the root gate, so their hold check includes that tree's
insertion delay (about 300 ps in core). The reset logic and its buffers
cover it. In run r15 the worst reset path had +11.9 ps of hold at FF
before any hold repair, and one of the 2,063 hold buffers served a reset
path. Clocking the synchronizer from a delayed branch matched to the tree
was tried and dropped, because it saved 18 hold buffers and took about
180 ps of setup from the gate force and the reset net.

In test mode the force is off and the reset pin bypasses the synchronizer,
so a pattern drives the domain's resets directly.

Only control state takes the reset. In core the data registers (accumulator
rows, solver operands and outputs, results and cycle counters) have none,
because each is cleared at ``START`` or loaded before it is read. This takes
most core flops off the reset tree. The accumulator rows are cleared by a
nine-step shift after ``pass_start``, and the values that software reads sit
in cfg registers that do reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the other domains
   * - ``core_rst_n``
     - sequencer, solver, datapath, stream output, FIFO read sides
     - aborts a capture and an alignment with no event, and the tap table
       keeps its contents. A ``START`` or ``TAP_WRITE`` that is pending, or
       is written while core is in reset, waits and runs when core leaves
       reset.
   * - ``tx_rst_n``
     - tx capture control, tx FIFO write side
     - from the arming of orx until both buffers are full, it aborts the
       capture with ``ERROR`` code 3. During the tx wake-up or the flush it
       only delays the arming.
   * - ``orx_rst_n``
     - orx capture control, obs FIFO write side
     - from the arming of orx until both buffers are full, it aborts the
       capture with ``ERROR`` code 3. During the flush it only delays the
       arming.
   * - ``cfg_rst_n``
     - registers, AXI4-Lite slave
     - an alignment in progress runs to its end and sends its packet.
       ``BUSY`` reads 1 until it ends, and its results, counters and events
       are dropped. A pending tap write or start is dropped, and a ``START``
       that core has already taken runs with the programmed configuration.

A core, tx or orx reset also empties both sides of the FIFOs that its
domain touches, because each FIFO side takes the other side's reset through
two flops on its own clock. This works only while both clocks run. If the
other side's clock is gated, that side keeps its old pointer. For example,
a capture aborted by a tx reset leaves both obs FIFO pointers at the same
nonzero count, and a later orx reset while core is idle sets the orx write
pointer to zero but leaves core's read pointer where it was. Without the
capture flush the next capture would read up to 15 old words from the store
into the observation buffer ahead of its own samples. The flush before every capture makes each capture hold
only its own samples, whatever resets came before it.

Every reset must be held low for at least 10 orx periods (40.7 ns). The
pin must be sampled low by its own synchronizer, which takes a little over
one period of the domain's clock (4.07 ns for orx). A core reset must also
reach the FIFO write sides through their two-flop reset synchronizers on the
tx and orx clocks. The core synchronizer's output stays low for at least the
pin's low time less one core period, and the orx flops need a little over
one orx period to sample it, so the pin needs about 4.07 + 0.89 = 4.96 ns.
A tx or orx reset reaches core through core flops and needs less. The
40.7 ns minimum is eight times the longest of these, so one figure serves
all four pins. No port accepts a transfer while the logic behind it is in
reset.

Top level and units
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Contents
   * - ``tx_ingress``
     - tx, core
     - arm and flush handshakes, trigger detect, trigger lag counter,
       16 x 32 Gray-pointer FIFO, packer of four samples per 128-bit word
   * - ``obs_ingress``
     - orx, core
     - arm and flush handshakes, synchronized trigger level, start offset,
       8 x 32 Gray-pointer FIFO
   * - ``tx_buffer``
     - core
     - 8 x ``fakeram_256x128`` (bank = word[10:8]), bank-pair select, final
       4:1 select
   * - ``obs_buffer``
     - core
     - 8 x ``fakeram7_256x32`` (bank = sample[10:8])
   * - ``tap_table``
     - core
     - ``fakeram7_64x256``, one phase per word
   * - ``fold_unit``
     - core
     - sample issue, window of three words, tap alignment, 2T multipliers
       of 16 x 12 shared by the two filters
   * - ``fit_accumulators``
     - core
     - nine 18 x 18 products per cycle over two cycles, nine 48-bit sums
   * - ``solver``
     - core
     - pipelined 32 x 32 multiplier, radix-4 divider, update, convergence,
       floors
   * - ``align_sequencer``
     - core
     - capture, pass and output sequencing, performance counters, idle gate
       request
   * - ``control_regs``
     - cfg
     - AXI4-Lite slave, register file, tap staging, ``irq``
   * - ``stream_output``
     - core
     - model multiply, two-entry skid buffer, AXI4-Stream master
   * - ``clock_root``
     - each
     - test mux, ICG, OCC counter, reset synchronizer

SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper modules
(``sram_256x128``, ``sram_256x32``, ``sram_64x256``, ``clock_gate``,
``clock_mux``, ``sync_cell``, ``reset_sync``).

Unit connections
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``tx_wr_en``, ``tx_wr_word[10:0]``, ``tx_wr_data[127:0]``
     - ``tx_ingress``
     - ``tx_buffer``
     - one packed word, sample ``4w + i`` in bits ``32i + 31 : 32i``
   * - ``obs_wr_en``, ``obs_wr_index[10:0]``, ``obs_wr_data[31:0]``
     - ``obs_ingress``
     - ``obs_buffer``
     - one observation sample
   * - ``tap_wr_en``, ``tap_wr_phase[5:0]``, ``tap_wr_data[255:0]``
     - ``align_sequencer``
     - ``tap_table``
     - one core-cycle write of a staged tap word
   * - ``pass_start``, ``pass_output``, ``pass_phase[19:0]``
     - ``align_sequencer``
     - ``fold_unit``
     - start a fit (``pass_output`` 0) or output pass at tap phase
       ``pass_phase``
   * - ``pass_first_read``, ``pass_done``
     - ``fold_unit``, ``fit_accumulators`` / ``stream_output``
     - ``align_sequencer``
     - first buffer read of the pass; last sum or last beat taken
   * - ``sum_*[47:0]``, ``used_count[11:0]``
     - ``fit_accumulators``
     - ``solver``
     - the nine sums and the used count, stable from ``pass_done`` until
       the next ``pass_start``
   * - ``solve_start``, ``first_solve``, ``delay_used[31:0]``,
       ``gain_used_i/q[17:0]``
     - ``align_sequencer``
     - ``solver``
     - start a solve of the pass that used this delay and gain, the first
       of the alignment when ``first_solve`` is 1
   * - ``delay_valid``, ``delay_new[31:0]``, ``phase_settled``
     - ``solver``
     - ``align_sequencer``
     - new delay, ahead of the gain, and whether its phase is settled
   * - ``solve_done``, ``gain_new_i/q[17:0]``, ``converged``,
       ``solve_error``, ``error_code[1:0]``
     - ``solver``
     - ``align_sequencer``
     - end of the solve
   * - ``out_gain_i/q[17:0]``
     - ``align_sequencer``
     - ``stream_output``
     - final gain for the model multiply

Size
~~~~

The plan expected about 50,000 standard cells. At ``TAPS = 4``, the smallest
tap count that the specification allows, the flow's flat synthesis gives
68,149 standard cells, 8,064 of them flops, in 8,712.8 um2 (68,166 cells with
the 17 SRAM macros, run r14). We now plan with these figures. Run r14 counted
69,996 cells after placement and 73,034 after routing, without taps and fill.

To see where the cells go, ``make unit_size`` repeats the flow's synthesis
steps with the hierarchy kept and adds up the cells of each unit. The table
below was generated by that command (``scripts/unit_size.sh``) from the RTL of
commit ``d23daca``, which is unchanged since ``9fd7814``. Cells are standard
cells without the macros, and area is their Liberty area before the scan swap.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share of cell area
   * - ``tx_ingress``
     - 4,049
     - 777
     - 498.1
     - 5.5%
   * - ``obs_ingress``
     - 1,839
     - 419
     - 248.2
     - 2.7%
   * - ``tx_buffer``
     - 708
     - 8
     - 88.7
     - 1.0%
   * - ``obs_buffer``
     - 218
     - 8
     - 26.9
     - 0.3%
   * - ``tap_table``
     - 14
     - 0
     - 1.2
     - 0.0%
   * - ``fold_unit``
     - 11,162
     - 1,362
     - 1,520.3
     - 16.8%
   * - ``fit_accumulators``
     - 21,779
     - 1,995
     - 2,789.2
     - 30.9%
   * - ``solver``
     - 22,531
     - 2,060
     - 2,662.4
     - 29.5%
   * - of which ``solver_multiplier``
     - 4,308
     - 330
     - 579.6
     - 6.4%
   * - of which ``solver_divider``
     - 3,875
     - 278
     - 435.7
     - 4.8%
   * - ``align_sequencer``
     - 3,440
     - 433
     - 385.4
     - 4.3%
   * - ``control_regs``
     - 4,057
     - 672
     - 507.3
     - 5.6%
   * - ``stream_output``
     - 2,198
     - 330
     - 286.5
     - 3.2%
   * - ``clock_root`` (x 4)
     - 84
     - 20
     - 11.3
     - 0.1%
   * - glue logic of ``heron_orx`` and ``datapath``
     - 49
     - 0
     - 2.8
     - 0.0%
   * - total, hierarchy kept
     - 72,128
     - 8,084
     - 9,028.1
     - 100%
   * - flat synthesis of the flow
     - 68,149
     - 8,064
     - 8,712.8
     -

The kept hierarchy has 3,979 more cells (5.8%) and 315.3 um2 more area than
the flat netlist, because synthesis cannot optimize across a unit boundary.
Each unit is mapped as if its outputs drove the output load that the flow
gives ABC, and a flop's QN must be inverted before it leaves its unit. Most of
the difference is therefore buffers (1,467) and inverters (1,099). Logic that
only drives outputs nobody reads accounts for 165 cells. The hierarchy also
keeps 20 flops of the solver that the flat run can drop, among them the
divider's ``done``, which the solver leaves unconnected. The unit figures are
a few percent high for this reason, but the order of the units is the same.

Three arithmetic units hold 77% of the cells. The fit accumulators take 21,779
for the nine 18 x 18 Booth multipliers, their product registers and the nine
carry-save sums. The solver takes 22,531. Its 32 x 32 multiplier and radix-4
divider are a little more than a third of that, and the rest is the update,
convergence and floor arithmetic with 1,452 flops. The fold unit's 2T
multipliers of 16 x 12 and their adder trees take 11,162.

The plan had also assumed 5,000 flops. The pipelines of these three units hold
5,417, the register file 672 and the two capture FIFOs 844, because the
FIFOs' 16 and 8 words of 32 bits are flops as well. The kit's ``DFFHQNx1`` has
neither an enable nor a reset, so 7,050 of the 8,084 flops have a multiplexer
or a reset gate in front of the D pin. Scan adds no cells at synthesis. The
swap to ``SDFHx1`` costs area instead (see Floorplan).

The macros are counted apart. Their areas below are the LEF outlines, which
the floorplan uses. Their Liberty views, which are typical-only, give
15,276.8 um2, and that estimate is what the chip area of the synthesis report
includes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Unit
     - Count
     - Outline (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - ``tx_buffer``
     - 8
     - 16.72 x 84.00
     - 11,235.8
   * - ``fakeram7_256x32``
     - ``obs_buffer``
     - 8
     - 8.36 x 42.00
     - 2,809.0
   * - ``fakeram7_64x256``
     - ``tap_table``
     - 1
     - 33.25 x 46.80
     - 1,556.1
   * - total
     -
     - 17
     -
     - 15,600.9

Floorplan
---------

The outline is a 1.5:1 rectangle that the flow sizes at the floorplan stage
from what synthesis actually produced:

.. code-block:: text

   core area = (cell area after the scan swap + tap cells + 15,601 um2 of macros) / 0.54
   width     = sqrt(1.5 * core area), rounded up to whole sites (0.054 um)
   height    = sqrt(core area / 1.5), rounded up to whole rows (0.270 um)

A 1.08 um margin surrounds the core. The swap from ``DFFHQNx1`` to
``SDFHx1`` adds 0.0729 um2 a flop, because the scan flop is 1.35 um wide
instead of 1.08 um. Tap and end cells depend on the outline, so the flow
first inserts them in an outline without them, takes their area and then
builds the outline again.

The figures below come from the ``make place`` run at ``TAPS = 4`` with
6,729 scan flops, which is also the run behind the placement and scan
figures further down. The outline is recomputed on every run, so it follows the RTL
until it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - flops swapped to ``SDFHx1``
     - 6,729
   * - cell area after the scan swap
     - 8,889.3 um2, of which 490.5 um2 is the swap
   * - tap and end cells
     - 7,350 cells, 214.3 um2
   * - macros
     - 15,600.9 um2
   * - core area at 54%
     - 45,749 um2
   * - core
     - 262.01 x 174.69 um
   * - die
     - 264.17 x 176.85 um
   * - starting utilization
     - 53.98%

For example, sqrt(1.5 x 45,749) is 261.96 um, which rounds up to 4,852 sites
(262.01 um), and sqrt(45,749 / 1.5) is 174.64 um, which rounds up to 647 rows
(174.69 um). The plan had assumed 6,500 um2 of cells and 5,000 flops, which
gave 251 x 168 um. Size, under Top level and units, gives the reasons.

Regions
~~~~~~~

The flow places the 17 macros and the pins. Coordinates are die coordinates
in um from the south-west corner, taken from the run above.

.. list-table::
   :header-rows: 1

   * - Region
     - Position
     - Contents
   * - north band
     - x 1.1 to 198.9, y 91.5 to 175.5
     - the eight transmit banks (``fakeram_256x128``) in four pairs
   * - north gap
     - x 92 to 108
     - the tx pins
   * - north-east corner
     - x 229.8 to 263.1, y 128.8 to 175.6
     - the tap table (``fakeram7_64x256``), pins facing west
   * - south-west corner
     - x 1.1 to 92.0, y 1.1 to 43.1
     - the eight observation banks (``fakeram7_256x32``) in four pairs
   * - west edge above the observation banks
     - y 44 to 90
     - the orx pins

In each pair of banks the west bank is mirrored (``MY``) and the east bank is
not (``R0``), so both face their M4 pins into the channel between them. The
transmit channels are 12 um wide and the observation channels 6 um. Pairs
stand back to back. The west half of the transmit band runs from the core
edge to x 92.0 and the east half starts at x 108, which leaves the 16 um gap
for the tx pins.

Every standard cell is left to timing-driven global placement. There are no
region or group constraints, so the units settle between the macros and pins
they talk to. The table gives the median position of each unit's flops after
placement in the same run.

.. list-table::
   :header-rows: 1

   * - Unit
     - x (um)
     - y (um)
     - Region
   * - ``tx_ingress``
     - 102
     - 156
     - under the north gap, between the transmit pairs
   * - ``fold_unit`` (with the window register)
     - 134
     - 87
     - centre, just south of the transmit band
   * - ``fit_accumulators``
     - 165
     - 40
     - south of the centre
   * - ``obs_ingress``
     - 20
     - 52
     - west, just north of the observation banks
   * - ``solver``
     - 219
     - 72
     - east
   * - ``align_sequencer``
     - 225
     - 116
     - east
   * - ``control_regs``
     - 221
     - 141
     - east, beside the tap table
   * - ``stream_output``
     - 239
     - 28
     - south-east
   * - core root gate
     - 210
     - 5
     - south edge, beside the ``core_clk`` pin
   * - tx root gate
     - 203
     - 119
     - under the east end of the transmit band

Note that the root gates sit where placement put them. The core gate lands
next to its pin on the south edge rather than at the centre, so the wire from
the pin to the centre becomes part of the tree behind the gate.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range
     - Layer
   * - north
     - ``tx_clk``, ``tx_rst_n``, ``tx_data``, ``tx_trigger``
     - x 92 to 108
     - M5
   * - west
     - ``orx_clk``, ``orx_rst_n``, ``orx_data``
     - y 44 to 90
     - M4
   * - east
     - ``m_axis_*``, ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*``, ``irq``
     - whole edge
     - M4
   * - south
     - ``core_clk``, ``core_rst_n``, ``shift_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``occ_core_pulses``,
       ``occ_tx_pulses``
     - whole edge
     - M5

Pins are at least two tracks apart. They are placed once at the floorplan
and again after a first global placement without them, so that each pin
lands near its own logic within its range.

Power grid
~~~~~~~~~~

There is one supply domain with the nets ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch per net
   * - M1, M2
     - rails along every row
     - 0.018 um
     - one row
   * - M5
     - vertical straps
     - 0.12 um
     - 10.8 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 10.8 um
   * - M7
     - vertical straps over the full core height, the block's supply pins
     - 0.544 um
     - 21.6 um
   * - M5 over each macro
     - vertical straps down to the macro's M4 supply bars
     - 0.12 um
     - 2.7 um

The rails reach M5 through stacked vias, and M5, M6 and M7 are joined where
they cross. The core M5 straps stop 2 um short of every macro, where the
macro's own straps take over and tie into M6.

Halos and routing
~~~~~~~~~~~~~~~~~

Rows are cut 2 um around every macro, so no standard cell, tap or end cell
is placed within 2 um of one. That leaves 8 um of rows in each transmit
channel and 2 um in each observation channel. The macros block M1 to M4, so
wires cross them on M5 to M7. Signals route on M2 to M7 and clocks on M4 to
M7. M1 carries only cell pins and rails.

Scan
----

There are 16 scan chains, and every chain holds flops of one clock domain
only. The lengths below were measured after stitching in run r20.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops
     - Flops per chain
   * - core
     - 0 to 11
     - 6,413
     - 534 or 535
   * - cfg
     - 12 and 13
     - 672
     - 336
   * - tx
     - 14
     - 607
     - 607
   * - orx
     - 15
     - 353
     - 353

The tx chain is the longest, so a load at 100 MHz takes 6.07 us.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Flops are swapped to
``SDFHx1`` after the floorplan and stitched by location after global
placement. A flop belongs to the domain whose functional clock port its clock
pin traces back to. Each domain is cut into vertical strips of equal flop
count, one strip per chain, and each strip is threaded as a snake in bands of
ten rows. ``SDFH`` has only QN, so the data inverts at every stage, and
``scan_out[i]`` is a buffer on the last QN. The core chains must lie within
10% of each other in length.

OCC counters, ``scan_en`` synchronizers, reset synchronizers and the tx wake
synchronizer (``u_tx_root.u_wake_sync``) are not scanned, and no chain ends
on a synchronizer's first stage.
``occ_core_pulses`` and ``occ_tx_pulses`` are static during a pattern, and a
pattern programs pulses in one domain only.

Ports
~~~~~

The scan and OCC ports have these budgets, as external delays against the
mean clock arrival at their registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Modes
     - Clock
     - Max
     - Min
   * - ``scan_in[15:0]``
     - shift
     - ``shift_clk``
     - 4.0 ns
     - 0
   * - ``scan_out[15:0]``
     - shift
     - ``shift_clk``
     - 4.0 ns
     - 0
   * - ``core_rst_n``, ``tx_rst_n``, ``orx_rst_n``, ``cfg_rst_n``
     - shift, capture
     - ``shift_clk``
     - 4.0 ns
     - 0
   * - ``occ_core_pulses[1:0]``
     - all
     - ``core_clk``
     - 444.4 ps
     - 0
   * - ``occ_tx_pulses[1:0]``
     - all
     - ``tx_clk``
     - 508.6 ps
     - 0

The OCC programs get half a period of the raw clock that loads them. They
are static through a pattern, so the budget only keeps those paths short.
``test_mode`` and ``scan_en`` are held constant within each mode and have no
budget. ``scan_en`` reaches the core and tx roots through their
synchronizers, whose latest arrival is bounded in the Clock root section,
and the tester rules that follow from them are in the integration notes.

Power
-----

The converter clocks never stop, while an alignment runs only once every few
milliseconds. We therefore gate core and tx at their roots whenever they have
nothing to do, with the same ICG that serves as the OCC gate. In ``func`` the
gates are open while:

.. list-table::
   :header-rows: 1

   * - Root
     - Gate open while
   * - core
     - the sequencer is busy, ``START`` or a tap write is pending in cfg, or
       ``core_rst_n`` is asserted
   * - tx
     - tx is in its arm or flush handshake, armed or capturing, core's tx
       wake level reads 1 after its two synchronizer flops, or ``tx_rst_n``
       is asserted
   * - orx, cfg
     - always (not gated)

A ``START`` opens core, which wakes tx for the capture only and lets it
close again when the capture is done. Core closes after ``DONE``. A tap
write opens core for the write alone. Between alignments the
following keep running:

* the cfg tree (register file, AXI4-Lite slave, tap staging),
* the orx tree (obs FIFO write side, orx capture control),
* the ungated flops of the core and tx roots (``scan_en`` synchronizers, OCC
  counter, and in tx the wake synchronizer), the two ICGs and the test
  muxes,
* the leakage of every cell and macro.

Idle target
~~~~~~~~~~~

Standard-cell power when idle must be at most 15% of its power at full load,
at TT with every converter clock running. We take a fit pass as full load.
A first estimate counts flop clock edges. Idle, the 669 cfg flops run at
562.5 MHz and the 350 orx flops at 245.76 MHz, 462 x 10^9 edges a second.
A fit pass adds the 5,103 core flops at 1.125 GHz while tx is shut, for
6,203 x 10^9. The idle clock load is then 7.5% of full load. This leaves out
leakage, which is the same in both states, and all data activity, so the
measured ratio will differ.

The ratio will be measured on the routed design by our own script. It reads
two activity windows from the workload testbench run, one over a fit pass
and one over an idle stretch after ``DONE`` with all four functional clocks
running and both root gates shut, and reports the standard-cell power of
each at TT with the macros left out. It has not been run yet.

Static IR drop
~~~~~~~~~~~~~~

The static drop inside the block, from the M7 supply pins to the cells, is
held to 3% of the supply on each rail, ``VDD`` and ``VSS``. The analysis
takes these macro powers:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Power each
     - Total
   * - ``fakeram_256x128``
     - 8
     - 3.0 mW
     - 24 mW
   * - ``fakeram7_256x32``
     - 8
     - 1.0 mW
     - 8 mW
   * - ``fakeram7_64x256``
     - 1
     - 2.0 mW
     - 2 mW

The standard cells take their power from the workload activity. The
transmit banks draw the most and sit under the north edge, where each bank
gets six M5 straps of its own per net (2.7 um pitch over 16.72 um) tied to
the M6 straps above. The analysis runs in sign-off on the routed design and
has not been run yet.
