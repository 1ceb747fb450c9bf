r20: results after START, and the tx wake synchronizer out of scan (Release 1.2)
================================================================================

Release 1.1 had three faults. Two were in the register results and one in
scan and the capture constraints. All three are mended in the RTL, the flow,
the constraints and the sign-off configuration, and this run builds the new
layout from a clean clone with the full flow. ECO 1's change (``scan_en`` to
the core and tx ``se_meta`` flops ahead of the scan enable tree) moves into
the place stage, so the ECO scripts are no longer part of the build.

Causes
------

``USED_COUNT``. Core's ``used_q`` had no reset and was not cleared at
``START``, and it was loaded only when a solve finished. Every report to cfg
carried it as ``result_used``, including the report that publishes the
starting delay and the end report of an aborted capture, and cfg took it
from every report. So ``USED_COUNT`` showed a leftover from power-up, the
count from before a cfg reset, or the previous alignment's count after an
abort. The other values of those two reports are cleared at ``START``
(gain, pass count, flags, lag and counters) or loaded before they are sent
(the starting delay).

Gain. cfg cleared the ``STATUS`` fields at ``START`` but not ``GAIN_I`` and
``GAIN_Q``. Core clears its own copy at ``START``, but cfg took that copy
only with the starting-delay report, which an aborted capture never sends.

Wake synchronizer. The scan exclusion list left out ``*_root.u_wake_sync.*``,
so both flops of ``u_tx_root.u_wake_sync`` sat on the tx chain (609 flops).
They run on the tx test mux output ahead of the root gate, so in capture
they took every free-running ``tx_clk`` edge. The capture exceptions between
core and tx (10 ns, hold dropped) and the sign-off's capture crossing waiver
(``from = ["*"]``) covered them on the reason that a register of another
domain holds its shifted value, which is false for these two.

Fixes
-----

* ``align_sequencer`` clears ``used_q`` at ``START`` and raises
  ``result_solved`` when a solve of the running alignment ends.
  ``control_regs`` takes ``result_used`` only under ``result_solved`` and
  clears both gain registers at ``START``.
* ``scan_exclude`` takes ``*_root.u_wake_sync.*``. The tx chain now holds
  607 flops and core 6,413 (``result_solved`` is one more flop).
* ``constraints/exceptions_capture.sdc`` names the registers for which the
  reason holds: those behind the core and tx OCC gates, and those on
  ``shift_clk``, without the root flops. The wake path keeps the func bound
  of one core period with hold dropped.
* The sign-off's capture waiver lists its sources by name. ``tx_wake`` falls
  to the synchroniser entry and is checked as one in capture too.
* The place stage gives each ``se_meta`` D pin a BUFx6f on the ``scan_en``
  port net beside the pin, after ``repair_design``, and marks the two new
  nets, the buffers and the port net ``dont_touch``.

Two place-stage attempts stopped before the one that ran through: odb
refuses a connection to a ``dont_touch`` net (ODB-0373), and
``global_connect`` skips a ``dont_touch`` cell, which left the buffers'
supply pins open. The flow's own supply check caught the second.

Tests that fail on release 1.1
------------------------------

The bench's errors run now opens with five alignments on random data, with
Verilator starting every register without a reset at a random value. On
release 1.1's RTL (``ed51f02``) it fails with seven misses, the first:

.. code-block:: text

   MISS errors: USED_COUNT read 553 at 10926 ns with DELAY at 0x004b0000, before the first solve, not 0
   MISS errors: GAIN_I 16341 and GAIN_Q 1784 after an aborted capture, cleared at START
   BENCH FAIL errors: 7 misses, the first: USED_COUNT read 553 at 10926 ns ...

With the cfg reset placed after the aborted capture, as the run was first
written, the control mutant that inverts ``report_taken`` in the logic of
``u_regs.used_q`` survived. With the cfg reset right after a solve it is
caught, and the control mutants reach 20 of 20.

``tests/scan/capture.sh`` on release 1.1's scan netlist (the placement of
``ed51f02``, whose chains and order the later stages keep) fails on the
wake synchronizer in every pattern:

.. code-block:: text

   FAIL chain 14 u_tx_root.u_wake_sync.stage_q[1]: wrong number of clock edges in the capture window in pattern 0 (9+ for 1), 1 (9+ for 0), ...
   FAIL chain 14 u_tx_root.u_wake_sync.stage_q[1]: does not unload the value it was loaded with in pattern 3 (loaded 1, unloaded 0)

On r20's final netlist the first version of the check failed on
``u_tx_ingress.running_q`` in one pattern (D 0 after the load, 1 at the
capture edge, unloaded 1). That flop takes the level of the wake
synchronizer, which is no longer scanned, and the level settles to
``tx_wake`` after the tx mux switches. The check now traces, for every
chain cell, whether a flop off the chains or an SRAM output reaches its D
through logic alone (the reset synchronizers aside, since test mode
bypasses them), and predicts such a tx cell from its D at the capture
edge. That is one cell, ``running_q``. Pattern generation has to model or
mask it, which the README lists.

Run
---

``make gds THREADS=8`` ran in a clean clone of ``cda86e3`` and took 67 min
(synthesis 72 s, floorplan 14 s, placement 201 s, tree 246 s, hold 243 s,
route 2,582 s, ECO 402 s, slew stage 85 s, finish 159 s, GDS 15 s). The
clone then followed main to the release commit. No later commit changes an
input of a stage, and ``make gds`` there found every stage up to date.

.. code-block:: text

   placed     setup WNS   -269.8 ps  TNS   -40993.0 ps    967 failing  hold WNS    11.9 ps      0 failing
   repaired   setup WNS     10.6 ps  TNS        0.0 ps      0 failing  hold WNS    11.9 ps      0 failing
   after repair        setup WNS      1.5 ps  TNS        0.0 ps      0 failing  hold WNS    11.4 ps      0 failing
   router violations   0
   slew buffers after the ECO: 0
   final  setup WNS     10.1 ps  TNS        0.0 ps      0 failing  hold WNS     3.9 ps      0 failing

``signoff run signoff/heron_orx.toml -j 6 --record`` took 61 min:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 164 s
   PASS  slack        54 of 54 items passed, 3107 s
   PASS  exceptions   3 of 3 items passed, 3698 s
   SIGNOFF PASS heron_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In capture, the crossing check now takes ``tx_wake`` into
``u_tx_root.u_wake_sync.stage_q[0]`` as a synchroniser and every other
crossing under the named waiver. The idle power check first stopped in
OpenSTA with ``Error: stoll``, on a 64-bit ``m_axis_tdata`` value with its
top bit set and on the bench's real variables; each VCD now goes through
``tests/power/vcd_for_sta.py`` first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19)
     - Release 1.2 (r20)
   * - tx chain
     - 609 flops, wake synchronizer on it
     - 607 flops
   * - Capture simulation
     - fails on the wake synchronizer
     - passes
   * - Bench run ``test=errors``
     - seven misses
     - passes
   * - ``scan_en`` at ``se_meta``, SS
     - 137.5 / 191.4 ps
     - 125.2 / 154.2 ps
   * - OCC on the layout, SS and FF
     - 865 of 865
     - 865 of 865
   * - Setup, SS (func, capture)
     - +10.05 ps
     - +10.14 ps
   * - Hold, FF
     - +4.93 ps
     - +3.16 ps (capture), +3.93 (func)
   * - Cells routed
     - 72,596
     - 72,998
   * - Power at TT
     - 115.3 mW (release 1.0, r18)
     - 115.1 mW
   * - IR drop
     - 1.68% / 1.76% (release 1.0, r18)
     - 1.91% / 1.96%
   * - Core skew, insertion
     - 73.0 / 316.1 ps (r18)
     - 68.7 / 322.4 ps
   * - Core to cfg skew
     - 33.6 ps (r18)
     - 40.6 ps

Release runs
------------

With the record committed, ``signoff run signoff/heron_orx.toml --release``
ran in the clone at ``00167f1`` (51 min), and ``make signoff THREADS=8
SIGNOFF_JOBS=6`` at ``2870d7e`` (58 min), partly side by side. Both found
the layout unchanged:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS heron_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` all passed: clock and area scripts,
``scan_en`` arrival (125.2 and 154.2 ps), ``OCC LAYOUT PASS``, ``RESET
PASS`` on the RTL and the netlist, ``SCAN PASS`` on all 16 chains,
``CAPTURE PASS`` (one round) and ``POWER PASS`` (3.6%). ``make views``
wrote the hand-off views of the release, and each written SDC times the
layout like its source.

What was not run: a rebuild from a fresh clone of the release commit itself
(the build of ``cda86e3`` was reused, since no later commit changes a stage
input) and a timing run of the block flat in a chip. The capture
simulation's four rounds (24 patterns) passed by hand on the final netlist
in 3,545 s and on the placed one in 3,965 s.
