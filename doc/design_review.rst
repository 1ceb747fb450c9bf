Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below comes with the case that fails, its severity, the fix that
the specification now carries and the test or run that covers it. No
requirement was eased. Bench runs are named by their plusargs
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``scan_en`` drove both the test-mux select and the ICG test enable.
       Entering capture, a select that moves first passes a core pulse ahead
       of the OCC pair; leaving capture, an enable that moves first opens
       the gate on the free-running clock.
     - high
     - ``scan_en`` goes through two flops on the raw functional clock. The
       mux select is their OR and the test enable their AND, so the gate is
       shut whenever the mux moves.
     - OCC simulation (``tests/occ``), both ``scan_en`` edges at random
       phases of ``core_clk`` and ``tx_clk``, pulses counted and measured
   * - R2
     - A capture pattern with ``core_rst_n`` low let the reset force the
       root gate open and pass free-running pulses.
     - high
     - The force acts in ``func`` only.
     - OCC simulation with each reset low during capture
   * - R3
     - With both gates closed, the tx flops that must see the arm request
       are gated, and a core-side enable reaches the tx ICG at any phase.
     - high
     - Gate enables are built in ``clock_root``: core from busy OR the cfg
       request levels, tx from core's wake level through two flops on the
       ungated tx clock. tx is armed only after it reports its clock
       running, and the wake level falls only after the acknowledge.
     - bench run ``test=idle_capture`` (idle, both gates closed, then a
       capture); OCC simulation checks for runt pulses at wake-up
   * - R4
     - A trigger toggle left at 1 flipped back on ``tx_rst_n`` and started
       orx without a trigger. A trigger right after both arms reached orx
       before orx was armed, so core waited forever.
     - high
     - orx is armed first and tx after orx acknowledges. tx raises a level
       at the first armed trigger and drops it on disarm or reset. orx
       starts on a 0 to 1 change seen while armed.
     - bench run ``test=trigger``
   * - R5
     - The trigger crosses into orx at 4.07 ns granularity, so the start
       moves by four transmit samples between captures.
     - medium
     - orx returns a level at its first sample and tx counts its cycles to
       it. The sequencer corrects the starting delay by the count.
     - bench run ``test=phases`` (cases ``phase_0`` to ``phase_2``)
   * - R6
     - An unsigned delay could not hold the loop lag. A 50 ns loop wrapped
       the delay, left every sample out and divided by zero.
     - high
     - Programmed orx start offset in the arm's held data, signed delay with
       14 integer bits, left-out test at both buffer ends, clamp.
     - bench run ``test=edges`` (cases ``edge_low``, ``edge_high``)
   * - R7
     - The output pass used the gain within its fill, before the last gain
       update had finished.
     - high
     - The output pass starts after the last full update. That gap is at
       most 140 cycles, 37,892 cycles in all.
     - bench run ``test=workload`` checks every beat against the model
   * - R8
     - A one-cycle cfg strobe covered two core edges, and a one-cycle core
       event between cfg edges was missed half the time.
     - medium
     - cfg requests act on one core edge. Core events are held as levels
       until cfg takes them.
     - bench run ``test=cfg_phase`` (back-to-back tap writes and starts at
       both cfg phases, idle after every command)
   * - R9
     - Measured from the start command, capture plus passes exceeded 38,000
       cycles although the pass schedule met it.
     - medium
     - ``ALIGN_CYCLES`` counts from the first read of fit pass 1 to the
       last beat. ``CAPTURE_CYCLES`` is reported apart.
     - bench run ``test=workload`` (``FIGURE`` lines), goals on
       ``bench_align_cycles`` and ``bench_pass_cycles``
   * - R10
     - The first pass depended on a starting gain. A zero gain made the
       system singular, and a far-off phase gave the delay step the wrong
       sign.
     - medium
     - Each solve first sets the gain to the pass's least-squares estimate.
     - bench run ``test=gain_phase`` (case ``far_gain``), model self-check
   * - R11
     - A silent observation divided by zero and streamed garbage with no
       error.
     - medium
     - Pivot and used-sample floors. A refused solve keeps the old
       parameters, sets the error bit and ``irq``, and skips the output
       pass. The delay is clamped.
     - bench run ``test=errors`` (cases ``zero_obs``, ``off_buffer``)
   * - R12
     - Steps measured at the rounded phase but added to the full-precision
       delay cycled around a half-phase truth.
     - medium
     - Steps are added to the delay the pass used. Convergence is an
       unchanged phase and a small gain step, or a phase that returns to the
       one before (see R20).
     - bench run ``test=gain_phase`` (case ``half_phase``), model cases
   * - R13
     - The 350 ps insertion split did not close at SS with an LVT tree.
     - high
     - 55 ps for mux and ICG, 35 ps trunk, 260 ps tree, with SLVT root
       cells and buffers on M5 and above.
     - clock trees on the placed design before repair (``make cts_trial``)
       and on the routed layout (``scripts/clock_skew.tcl``): core 317.3 ps
       with its SPEF in run r12, against 398 ps in runs r03 to r05
   * - R14
     - Reset synchronizers on the ungated clock launched 270 ps ahead of
       their loads.
     - high
     - First fixed by moving the synchronizers behind the root gate. R16
       moved them back to the ungated clock, because only there can they
       sample assertion too. The early launch is now a hold check on the
       reset nets, and the reset logic's own delay covers it: in run r15
       one hold buffer served a reset path (R21).
     - skew script (reports ungated root flops apart), four-state reset
       simulation (``tests/reset``), hold at SS and FF after the tree
   * - R15
     - The core area formula left out taps and the scan swap, so the start
       was 55.5%.
     - medium
     - Core area from the cell area after the scan swap, plus taps and
       macros, over 0.54, measured at floorplan.
     - CI floorplan and scan check (``make check``)
   * - R16
     - A reset pin falling just before a core edge reached the synchronous
       resets of a few hundred flops and the root gate's enable at once, with
       no clock edge in between. Part of an output beat could clear while
       ``tvalid`` stayed high, and an idle domain's gate could open at any
       phase. RTL simulation and STA both missed it.
     - high
     - The reset synchronizer samples the pin on the ungated clock for
       assertion as well as release, so its output moves only at a clock
       edge. It alone drives the gate force and the domain's resets.
     - OCC simulation (``tests/occ``), each reset pin at 56 phases against
       an idle root; bench run ``test=resets_alone`` (core reset 25 ps
       before an edge in the middle of a checked packet)
   * - R17
     - After an aborted capture both FIFO sides stood at the same non-zero
       count. A later reset of one side, with the other side's clock gated,
       left the pointers unequal, so the next capture began with old
       samples. The case as first put (a sample left in the other FIFO at
       the abort itself) does not occur, because core drains both FIFOs
       until both acknowledges have fallen.
     - high
     - A flush handshake on one level empties both FIFOs and the packer
       before every arm, and orx is armed only after it completes.
     - bench run ``test=resets_alone`` (tx and orx resets at four phases of
       the orx cycle, each followed by a checked pass), control unit smoke
       runs with late aborts
   * - R18
     - With the feedback missing, a refused fit might still have sent an
       output pass built on another chain's gain, or an engine might have
       waited for a packet that never comes.
     - medium
     - Already in the plan: a refused solve ends the alignment with the
       error status and ``irq`` and skips the output pass. The interface
       now tells the engine not to wait for a packet after an error.
     - bench run ``test=errors`` (``orx_data`` held at 0: error code,
       one ``irq``, no beat)
   * - R19
     - Samples whose taps fell outside the transmit buffer were streamed
       with a zero model half, so the engine would adapt on them. With four
       taps only a final delay between 0.5 and 1.5 samples keeps all 2,048.
     - high
     - The output pass sends only the samples whose taps lie inside the
       buffer, a contiguous run, and ``tlast`` marks the last one. The
       packet length varies (at least 1,023 beats at the delay clamp).
     - every bench run checks the length against the taps-inside rule at
       the final ``DELAY``; model cases ``edge_low``, ``edge_high``,
       ``phase_0``
   * - R20
     - Tap rounding can make the phase alternate between two neighbours,
       so a chain whose true delay lies near a rounding boundary was never
       reported as converged.
     - medium
     - Convergence is also accepted when the new phase is one step from
       the phase used and equals the phase of the pass before, with the
       gain step under its threshold.
     - model case ``phase_flip`` in bench run ``test=phases``, solver unit
       test
   * - R21
     - The func hold repair after the tree added 2,063 buffers (runs r14
       and r15), and the reset synchronizers, which launch about 250 ps
       ahead of the tree below the root gate, were taken to be the cause.
       A fix clocked them from a branch of the test mux output delayed to
       the tree's mean arrival. A review of that change before it was
       built found that the count by endpoint class gave the reset nets
       one buffer (scan SI 835, cfg to core 822, other 374), that a trial
       of the change to the func hold repair still placed 2,045, and that
       it took about 180 ps of setup from the gate force (+209.9 to
       +1.8 ps before repair) and the core reset net (+205.8 to -2.5 ps).
       It also found that the OCC group's 15 ps match holds at SS only,
       and that nothing failed when a group ended short of its target.
     - medium
     - The change was withdrawn and the synchronizers stay on the test mux
       output. The clock stage now stops when the OCC group ends short of
       its target, and the specification gives the FF figure. The hold
       buffers go where the count puts them, on scan SI paths, on cfg
       registers into core and on the tap table's write data, whose SRAM
       hold time the view gives as a typical-only estimate.
     - ``make hold_classes`` in run r15, and the trial of the delayed
       branch, both in run r15's record
   * - R22
     - Release 1.0 took ``scan_en`` to the ``se_meta`` flops of the core and
       tx roots through the scan enable tree, 778 ps (core) and 1,049 ps
       (tx) after the pin at SS. With ``scan_en`` raised exactly three tx
       periods ahead of the first shift edge, the tx gate's test enable
       settled 13.7 ps before that edge against a setup of 51.6 ps, and
       the OCC simulation on the layout lost the first shift pulse at the
       tx leaf in 1 of 865 windows (5 in run r15).
     - high
     - The specification now bounds the arrival at ``se_meta`` (560 ps
       core, 810 ps tx at SS). ECO 1 gives each ``se_meta`` a buffer of its
       own beside the ``scan_en`` pin, which reads 137.5 and 191.4 ps. The
       tester rule stays at three functional periods.
     - ``make scan_en_arrival`` (fails on the release 1.0 layout, passes on
       ECO 1), ``tests/occ/layout.sh`` on both layouts (1.0 fails, ECO 1
       passes), runs r18 and r19; the ECO's first route broke one M3
       corner spacing rule (r18), and its routing rounds now end in the
       router's rule check on the spliced layout (r19)
   * - R23
     - Release 1.1 could show a ``USED_COUNT`` that no fit pass of the
       running alignment produced. Core's ``used_q`` had no reset and was
       not cleared at ``START``, and every report to cfg carried it, the
       report of the starting delay and the end report of an aborted capture
       among them. From power-up it showed a leftover count at the end of
       the capture (553 in the bench run below), after a cfg
       reset the count from before it, and after an aborted capture the
       previous alignment's count.
     - medium
     - Core clears ``used_q`` at ``START`` and marks the reports that follow
       a solve of the running alignment (``result_solved``). cfg takes the
       count only from those, so ``USED_COUNT`` changes only when a solve
       ends.
     - bench ``test=errors`` with random register values at power-up (fails
       on release 1.1 with seven misses), run r20
   * - R24
     - Release 1.1 kept the previous gain in ``GAIN_I`` and ``GAIN_Q`` from
       ``START`` until the starting delay was published (about 8.5 us), and
       for good after an aborted capture, although both registers are
       cleared at ``START``.
     - medium
     - cfg clears both gain registers at ``START``.
     - bench ``test=errors``, as R23
   * - R25
     - Release 1.1 put the two flops of the tx wake synchronizer on the tx
       chain. They sit on the tx test mux output ahead of the root gate, so
       in every capture pattern they took each free-running ``tx_clk`` edge
       and unloaded values that no pattern could predict. The capture
       exception between core and tx and the sign-off's capture crossing
       waiver covered them on the reason that a register of another domain
       holds its shifted value, which is false for these two.
     - high
     - The wake synchronizer is not scanned, like the other root flops
       ahead of the gates. The capture exceptions name only registers behind
       the OCC gates or on ``shift_clk``, the wake path keeps the func bound
       of one core period, and the crossing waiver names its sources, so
       ``tx_wake`` is checked as a synchronizer in capture too.
     - ``tests/scan/capture.sh`` (fails on the release 1.1 scan netlist),
       the sign-off's crossings and timing checks on run r20
