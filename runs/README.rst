Runs
====

One row for every run that decided something. Timing is setup at SS with
5% OCV and the uncertainty of the constraints, after global and detailed
placement with placement parasitics, and hold at the same corner, unless the stage says
otherwise. Cells are standard cells without taps. Run r10 is the first to
finish detailed routing, and its figures after routing come from the
sign-off command on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells
     - Util.
     - func WNS (ps)
     - func TNS (ps)
     - Hold (ps)
     - Record
   * - r01
     - first full RTL, ``TAPS`` 6
     - synthesis
     - 70,697
     -
     -
     -
     -
     - ``r01_tap_count.rst``
   * - r02
     - same day, ``TAPS`` 4
     - synthesis
     - 59,822
     -
     -
     -
     -
     - ``r01_tap_count.rst``
   * - r03
     - commit ``9fea064``, ``TAPS`` 4
     - placement, trial tree
     - 74,205
     - 54.8%
     - -245.3
     - -118,702
     - +11.4
     - ``r03_first_placement.rst``
   * - r04
     - datapath reworked (between ``f9e92c0`` and ``a4ce079``)
     - placement
     - 64,681
     - 54.5%
     - -1,384.0
     - -2,073,673
     - +13.5
     - ``r04_datapath_rework.rst``
   * - r05
     - commit ``1b95620`` (CI run from a clean clone)
     - placement, trial tree
     - 63,783
     - 55.6%
     - -1,329.5
     - -1,733,219
     - +12.7
     - ``r05_ci_placement.rst``
   * - r06
     - RTL of ``a4ce079``, flow of ``39feaae``
     - placement, trial tree
     - 67,221
     - 54.5%
     - -255.9
     - -124,048
     - +11.2
     - ``r06_buffers_kept.rst``
   * - r07a
     - commit ``c05d6a8``, flow of ``de512ae``
     - placement
     - 67,889 (synthesis)
     -
     - -167.4
     - -25,343
     -
     - commit message of ``c05d6a8``
   * - r07
     - RTL of ``c05d6a8``, flow of ``42e6bd8``
     - tree, hold repair, global route (overflow 0); stopped in detailed route
     - 73,760
     - 55.2%
     - -15.3 (SS and FF, after hold repair)
     - -101
     - +14.4 (SS and FF)
     - ``r07_first_route.rst``
   * - r08
     - RTL of ``c05d6a8``, flow of ``ce2320c``
     - tree, hold repair, global route (overflow 0); stopped in detailed route
     - 73,976
     - 53.86% (start)
     - -50.9 (SS and FF, after hold repair)
     - -302
     - +11.4 (SS and FF)
     - ``r08_pin_channels.rst``
   * - r09
     - RTL of ``c05d6a8``, flow of ``c3fd985``
     - macros on the track grid; first detailed-route pass clean of DRT-0255 (17,388 violations), stopped in the second
     - 74,281 (with taps)
     - 53.96% (start)
     - +10.5 (SS, after the tree and repair); -132.9 placed
     - 0; -7,363 placed
     - -7.1 (SS and FF, 3 endpoints)
     - ``r09_track_grid.rst``
   * - r10
     - commit ``9fd7814`` (RTL after the second review), finished at ``224745a``
     - routed with no violation, fill, GDS, full sign-off
     - 74,153
     - 53.83% (start), 55.17% (final)
     - -72.8 (sign-off, SS, func and capture); -166.4 placed
     - -889 (flow, final)
     - +3.8 func, -0.7 capture (sign-off, FF)
     - ``r10_first_signoff.rst``
   * - r11
     - commit ``0d76df7`` (new core tree), placement of r10
     - tree, hold repair, global route; stopped in the first detailed-route pass
     -
     - 53.83% (start)
     - +11.1 (SS, after the tree and repair); -65.0 after global route
     -
     - +14.3 (SS and FF, after hold repair)
     - ``r10_first_signoff.rst``
   * - r12
     - RTL of ``9fd7814``, flow of ``2963e20``, finish of ``98b8319``
     - setup repair after placement and global route, scan_en repaired, hold in func and capture; routed, full sign-off
     - 73,031
     - 53.83% (start), 55.07% (final)
     - +12.4 (sign-off, SS); +10.7 placed after repair, -190.4 before it
     - 0
     - -2.7 func at SS, -8.3 shift at SS (sign-off)
     - ``r12_repairs.rst``
   * - r13
     - r12's routed database, ECO of ``af6fdc5``
     - Vt swaps for slew and hold (11 cells), fill, GDS; sign-off cut short when the machine stopped
     - 73,031
     - 55.07% (final)
     - +12.4 (flow's extraction; sign-off cut short)
     - 0
     - +2.4 func, -0.4 shift at SS (flow's extraction)
     - ``r12_repairs.rst``
   * - r14
     - RTL of ``9fd7814``, flow of ``27b3764``
     - clean build to GDS on a new machine: hold repair in shift added, ECO hold swaps under the setup margin allowed; full sign-off
     - 73,034
     - 53.83% (start), 55.07% (final)
     - +8.7 (sign-off, SS); +10.7 placed after repair
     - 0
     - +3.0 at FF, +4.5 at SS (sign-off, every mode)
     - ``r14_full_flow.rst``
   * - r15
     - RTL of ``9fd7814``, flow of ``27b3764``
     - clean rebuild of r14 to GDS (same figures at every stage); func hold buffers counted by endpoint class; trial of delayed reset synchronizers to the hold repair (withdrawn) and of earlier SRAM feeds (kept)
     - 73,034
     - 53.83% (start), 55.07% (final)
     - +8.7 (flow's extraction, SS)
     - 0
     - +3.0 (flow's extraction); 2,063 func hold buffers, 1 on a reset path
     - ``r15_hold_classes.rst``
   * - r16
     - RTL of ``9fd7814``, flow of ``5449e30``
     - ``make signoff`` from a clean clone: earlier SRAM feeds, ECO in ps with setup swaps in every mode, slew stage; sign-off with ``--record`` and then ``--release`` (Release 1.0)
     - 72,592
     - 53.83% (start), 55.00% (final)
     - +9.95 (sign-off, SS, func and capture)
     - 0
     - +4.93 at FF, +10.9 at SS (sign-off, every mode); 1,726 func hold buffers
     - ``r16_release.rst``
   * - r17
     - RTL of ``9fd7814``, flow of ``5449e30`` (clone of ``ecf6a4b``)
     - clean rebuild at 8 threads: the same reports as r16 at every stage; routed and ECO databases the same bytes as r16's (after one detailed route killed by the out-of-memory killer beside r16's sign-off); slew stage and finish not run
     - 68,166 (synthesis)
     - 53.83% (start)
     - +10.3 after the ECO (flow's extraction), as r16
     - 0
     - +4.9, as r16
     - ``r16_release.rst``
   * - r18
     - RTL of ``9fd7814``, flow of ``5449e30``, ECO 1 of ``1d9fb5a`` (clone of ``91aaee0``)
     - ``make signoff`` from a clean clone: release 1.0 rebuilt (final database the same bytes as r16's), ECO 1 (two buffers for the ``scan_en`` synchronizers, five nets rerouted), sign-off of both configurations with ``--record`` on the ECO's: release 1.0 SIGNOFF PASS, ECO 1 not signed off (one routing miss)
     - 72,594
     - 53.83% (start), 55.00% (final)
     - release 1.0 +9.95 (sign-off, SS, PASS again); ECO 1 slack check passes in every mode and corner
     - 0
     - release 1.0 +4.93 at FF; ECO 1 passes; ECO routing and DRC checks fail on one M3 corner spacing miss
     - ``r18_eco1.rst``
   * - r19
     - RTL of ``9fd7814``, flow of ``5449e30``, ECO 1 of ``1564dc7`` (clone of ``c0da2ab``)
     - clean rebuild of release 1.0 (final database the same bytes as r16's), ECO 1 routed in rounds that end in the router's rule check on the spliced layout (two rounds: the M3 corner spacing miss of r18 is blocked and routed round); ECO 1's sign-off with ``--record``: SIGNOFF PASS; its ``--release`` run and release 1.0's sign-off were stopped
     - 72,594
     - 53.83% (start), 55.00% (final)
     - ECO 1 slack check passes in every mode and corner
     - 0
     - ECO 1 passes; routing and DRC checks pass
     - ``r19_release11.rst``
   * - r20
     - RTL of ``59cd1f5``, flow of ``cda86e3`` (clean clone)
     - release 1.2: ``USED_COUNT`` and the gain after ``START``, the tx wake synchronizer out of scan, capture exceptions and crossing waiver narrowed, ``scan_en`` buffers of ECO 1 made in the place stage; full flow in 67 min; sign-off with ``--record``: SIGNOFF PASS
     - 72,998
     - 53.86% (start), 55.04% (final)
     - +10.1 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - ``r20_release12.rst``
