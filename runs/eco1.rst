Metal-only ECO of release 1.2
=============================

The chip team's change request for release 1.2 (FEC bit labeling in the lane, SLVERR for writes to ID and
LANE_STATUS and for reads of TAP_COMMAND, ID 0x5356_5202) was built as a metal-only ECO on the routed DEFs of
release 1.1. The RTL, model and bench changes are patches in ``eco/``, applied to a copy of the frozen sources.
The ECO of each level is ``eco/LEVEL_eco1.tcl``, run by ``flow/eco/metal_eco.tcl``: it takes for each new gate the
nearest free spare of its kind by name, reconnects it, and strips the wiring of every net that gains or loses a
pin. ``flow/eco/route_nets.tcl`` then routes those nets alone on M1 to M3 in a scratch copy of the design, where
every other net with wiring within 3 um of a changed net's guide is a special net with its wires as fixed shapes,
and ``flow/eco/splice_def.py`` copies the changed nets' wiring into the edited DEF.

Development runs
----------------

These ran on the layouts of a rebuild of release 1.1 at commit b943c9d on this machine (run D-1, whose sign-off
figures are those of C-5).

* E-L0, the lane's ECO sign-off before its bench patch: ``frozen`` failed on M1 to M4 and their vias. The
  ``[frozen] layers`` list names the layers that must stay unchanged, not those that may change, so it now lists
  V4 to M6. With guides on M1 to M4 the changed nets used M4; with guides on M1 to M3 only the tie nets of two
  used clusters still changed M4, because their 1.1 wiring had two vias to M4 that the new route does not need.
* The first scratch route converted held nets with the wire path iterator, which leaves out the router's patches,
  and the router saw 10,601 violations among the held nets (min area, corner spacing, end of line) and gave up
  after its first pass. Copying the patches from the wire decoder as well left no violation.
* E-T0, the top's first ECO: the bench passed, but ``equiv`` and ``rtl`` failed on ``response_error`` and
  ``s_axi_rdata[1:0]``. The change list took EXEC's finish from the valid registers' next state, which equals it
  only in the states that the engine reaches, while sign-off compares next states for every register value. The
  finish now comes from the state register's next state (EXEC going to RESPOND), which is exact.
* That next state waits for the AXI ready inputs (1,035 ps of input delay), and with seven spare gates behind it
  the read data's setup missed by 34.3 ps at SS in the flow's report. The change list now joins it at each
  function's last gate but one: +36.8 ps. E-T1's logic checks then passed (``equiv``, ``rtl``, ``frozen``,
  ``slack``).

Clean-checkout run C-6
----------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean checkout of commit 802578c:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - L-S12, sign-off of the lane of release 1.1
     - SIGNOFF PASS, 27 checks (record written)
   * - T-S8, sign-off of the top of release 1.1
     - SIGNOFF PASS, 29 checks (record written)
   * - Routed checks, views and hand-off timing of release 1.1
     - passed (scan shift of every chain, lane equivalence, four-state on RTL and routed netlists, targets, hold
       report, views, hand-off timing)
   * - ECO sign-off steps of both levels
     - SIGNOFF ERROR: the command refuses ``--release`` with ``--record``, which the make target passed together
   * - Checks on the ECO'd layouts
     - scan shift of every chain PASS at both levels, four-state reset check of the ECO'd netlists PASS (bad
       netlists fail), targets and hold report complete, views of both levels PASS, models against flat timing
       PASS (M-2), masks and spare tables PASS; hand-off timing FAIL only because the top's ECO sign-off report
       was missing

The routed DEFs of release 1.1 equal those of run D-1 on this machine byte for byte (lane 9526d455, top
bde92895, MD5), and their sign-off figures equal C-5's to the digits recorded. C-5's own files were on an earlier
machine and no checksum of them was kept, so the byte comparison with C-5 itself could not be made.

After C-6, on its layouts and with the same files:

* E-L1 (``svr_lane_eco1``, with ``--record``): SIGNOFF PASS, 28 checks. Frozen: cells added, removed, moved and
  resized 0, nets rerouted 18.
* R-L3 (``svr_lane_eco1 --release``): SIGNOFF PASS, 29 checks.
* E-T1 (``svr_eco1``, with ``--record``) was started, passed its first checks (grid, bench with 16 of 16 runs,
  macros) and was stopped unfinished at the end of the working session, so the top's ECO has no full sign-off
  verdict yet and R-T3 was not run. On the same ECO (development layouts,
  identical change list) ``equiv``, ``rtl``, ``frozen`` and ``slack`` passed: 0 cells added, removed, moved or
  resized, 42 nets rerouted, worst setup +56.9 ps and hold +9.9 ps.

Figures of the ECO'd lane (E-L1, ps; SS, TT, FF)::

   func   setup +89.1 +221.5 +259.3    hold +24.6 +14.7 +8.3
   shift  setup +875.3 +904.0 +920.2   hold +24.6 +14.2 +8.0
   static drop 0.33%    power 6.33 mW

The lane's LEF equals release 1.1's (checked by make). Masks that differ from release 1.1 (checks/gds_layers.py):
lane V1, M2, V2, M3, V3, M4; top's own wiring M2 to M7 and V1 to V6, since the changed nets are routed again whole
and their old wiring reached M7. M1, the base layers and every frozen layer are unchanged.

Clean-checkout run C-7: release 1.2
-----------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean checkout of commit 1a89d95, with an
empty build folder, in a new session on a machine of the same kind (15 cores), then the two release runs of ``make
eco1-release`` on its layouts. The lane's release run was started by hand with the make target's command line
(``-j 4``) while the top of release 1.1 was still in sign-off, and the top's once E-T2 had written its record.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - L-S13, sign-off of the lane of release 1.1
     - SIGNOFF PASS, 27 checks
   * - T-S9, sign-off of the top of release 1.1
     - SIGNOFF PASS, 29 checks
   * - Routed checks, views and hand-off timing of release 1.1
     - passed: scan shift through every chain of both levels, the routed lane EQUIVALENT to its RTL, four-state
       reset check on the RTL and the routed netlists (bad netlists fail), targets, hold report, views, hand-off
       timing (every port group within 2 ps)
   * - E-L2, sign-off of the ECO'd lane (``svr_lane_eco1``)
     - SIGNOFF PASS, 28 checks
   * - E-T2, sign-off of the ECO'd top (``svr_eco1``)
     - SIGNOFF PASS, 30 checks (record written for the first time)
   * - Checks on the ECO'd layouts
     - passed: lane LEF equal to release 1.1's, scan shift through every chain of both levels, four-state reset
       check of the ECO'd netlists, targets, hold report, views of both levels, hand-off timing (every port group
       within 2 ps), timing models against flat timing (M-3), masks (frozen layers unchanged) and spare tables
   * - R-L4, ``signoff run signoff/svr_lane_eco1.toml --release``
     - SIGNOFF PASS, 29 checks
   * - R-T3, ``signoff run signoff/svr_eco1.toml --release``
     - SIGNOFF PASS, 31 checks (record among them)

Excerpt of E-T2's summary (sign-off command, ``svr_eco1``; check, result, items, elapsed seconds)::

   PASS  frozen       11 of 11 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  bench        16 of 16 items passed, 656 s
   PASS  slack        36 of 36 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1991 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 4144 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS svr_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

and of R-T3's, on the same layouts with that record::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS svr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEFs of release 1.1 equal those of C-6 and D-1 byte for byte (MD5: lane 9526d455, top bde92895), so
the 1.1 part of the run repeats C-6; its sign-off figures equal C-5's to the digits recorded,
and the record of both 1.1 levels did not change. C-5's own files are gone and no checksum of them was kept, so the
comparison with C-5 stands on the figures alone. The ECO'd lane's figures
equal E-L1's.

Frozen figures (sign-off's ``frozen`` check):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added, removed, moved, resized
     - Nets rerouted
     - Held unchanged (``[frozen]``)
     - Layers that differ from release 1.1 (GDS XOR)
   * - ``svr_lane_eco1`` (E-L2)
     - 0, 0, 0, 0
     - 18
     - ports, clock tree, placement, base layers, pins, pin order, outline; V4, M5, V5, M6
     - V1, M2, V2, M3, V3, M4
   * - ``svr_eco1`` (E-T2)
     - 0, 0, 0, 0
     - 42
     - ports, clock tree, placement, base layers, pins, pin order, outline; V7, M8, V8, M9
     - V1 to V6 and M2 to M7 in the top's own wiring; inside the merged lanes, the lane's layers

Worst slack by mode and corner (sign-off, ps; SS, TT, FF)::

   svr_lane_eco1 (E-L2)
     func   setup +89.1 +221.5 +259.3    hold +24.6 +14.7 +8.3
     shift  setup +875.3 +904.0 +920.2   hold +24.6 +14.2 +8.0
     static drop 0.25% VDD, 0.33% VSS    power 6.33 mW    23,845 placed cells
   svr_eco1 (E-T2)
     func   setup +56.9 +184.5 +231.1    hold +34.1 +21.8 +13.8
     shift  setup +128.4 +227.7 +283.5   hold +23.1 +14.3 +9.9
     static drop 1.59% VDD, 1.39% VSS    power 129.99 mW   69,602 placed cells
     clock skew at the port registers 17.1 ps, clock slew at most 32.5 ps

Against release 1.1 (T-S9) the top lost 18.9 ps of setup at SS in ``func``, on the new read-data logic
(``s_axi_rready`` to ``s_axi_rdata[1]``); every other slack moved by less than 0.5 ps. The flat check on the
ECO'd layouts (``make targets``) gives +36.8 ps on the same path with the flow's parasitics, hold +8.6 ps at FF
in both modes, and a flat skew of 38.7 ps over every register of both levels (limit 100 ps; 38.4 ps in 1.1).

What is not done: a branch-only route that would keep the old wiring of nets that only gain a load, which would
spare the top's upper masks (M5 to M7 and V4 to V6 change only because the touched nets are routed again whole).

