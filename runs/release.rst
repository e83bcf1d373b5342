Clean-checkout sign-off and release
===================================

Releases
--------

Releases 1.0 to 1.2 are each the commit from whose clean checkout one ``make signoff`` gave SIGNOFF PASS at both
levels, and on whose layouts ``signoff run signoff/NAME.toml --release`` passed. Releases 2.0 and 2.1 are each
the commit that holds the record of its clean-checkout run (F-3, F-4), and they are released without sign-off,
open only on their power goals (sections Release 2.0 and Release 2.1). The commits after a release change only documents, the release list of ``release.mk`` and
the record of sign-off figures (``runs/signoff.csv``), which no build step reads, unless a row below says
otherwise.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Runs
     - Contents
   * - 1.0
     - a855052
     - C-2 (L-S6, T-S3), R-L1, R-T1
     - Both levels signed off, hold ECO at the top
   * - 1.1
     - 686a001
     - C-5 (L-S11, T-S7), R-L2, R-T2
     - Spare cells, plain hand-off SDCs, shift-mode models of the top, one hold report, the lane's port bench
   * - 1.2
     - 1a89d95
     - C-7 (L-S13, T-S9, E-L2, E-T2), R-L4, R-T3
     - Metal-only ECO of 1.1: FEC bit labeling, SLVERR for read-only and write-only registers, ID 0x5356_5202
   * - 2.0
     - 5c1b160
     - F-3 (L-S17, T-S13), R-L6, R-T4; not signed off
     - Power recovery on all layers, a drop-in for 1.2: tap-bank clock gating, register clock gating, smaller tree
       buffers, SLVT-to-LVT recovery in the lane, spare flops, routed ECOs at both levels
   * - 2.1
     - 1d62e57
     - F-4 (L-S18, T-S14), R-L7, R-T5; not signed off
     - A lane cancels a pending tap swap when either registered reset is low in the swap's own cycle; a new layout
       of both levels from a clean checkout, a drop-in for 2.0

Release 2.0's build inputs are those of commit 3f7dafd, which F-3 built. 5c1b160 adds F-3's record and
documents only, and the release runs compared the layouts with that record. The later commit 51ee126 changes the
ECO's summary lines (``tools/eco.tcl``), which is a build input, and no ``make signoff`` of it or of any later
commit was made, so those commits are not release 2.0.

Release 2.1's build inputs are those of commit 9e5982f, which F-4 built. 8169618 changes documents only, and
1d62e57 adds F-4's record. The commit after it, 7f06236, adds a make include with the lane bench's runs at other
tap counts (``tools/lane_bench.mk``), which no target of ``make signoff`` or ``make ci`` calls.

The RTL was frozen from commit 37bac0b to release 1.2; release 2.0 opens it for power work, and release 2.1 for
the swap mend, each change named in its commit. A clone holds no tags, so releases are named by commit alone.

Building a release
~~~~~~~~~~~~~~~~~~

``make release-build RELEASE=<commit>`` checks the commit out in a work tree of its own under the build folder
(``git worktree``) and runs that commit's own make targets there, in a clean environment and with a build folder
of its own; the targets and the checksums to compare for each release are listed in ``release.mk``. Main's own
``make signoff`` builds the current sources only. Releases 1.0 and 1.1 build with their commit's own
``make signoff``; release 1.2's ECO stage also ran from its commit's ``make signoff``.

Run B-1 (``make release-build RELEASE=1a89d95 THREADS=4``, in this machine's session of 24 December 2026) built
release 1.2 through the ECO'd routed DEFs of both levels: the lane of 1.1 and its ECO (``svr_lane-eco1``), the top
of 1.1 (``svr-route``), then the top's ECO (``svr-eco1``). Routed DEFs, MD5:

.. list-table::
   :header-rows: 1

   * - DEF
     - B-1
     - Recorded for C-7
   * - 1.1 lane (``svr_lane/stages/6_final.def``)
     - 9526d4554f2a6bedcfeac498b1d4b3fa
     - 9526d4554f2a6bedcfeac498b1d4b3fa (equal)
   * - 1.1 top (``svr/stages/6_final.def``)
     - bde928951a2eb9a11bc0126e56039415
     - bde928951a2eb9a11bc0126e56039415 (equal)
   * - 1.2 lane, ECO'd (``eco1/svr_lane/stages/6_final.def``)
     - aa2e21c998fde418db3e10f9d62e6cc9
     - aa2e21c998fde418db3e10f9d62e6cc9 (read off C-7's build folder, equal)
   * - 1.2 top, ECO'd (``eco1/svr/stages/6_final.def``)
     - 367a6830e162571db1a18f7294e1d00a
     - 367a6830e162571db1a18f7294e1d00a (read off C-7's build folder, equal)

B-1 ran the flow steps only, not the sign-off command; the sign-off of these layouts is C-7's.

Release 1.0
-----------

``make signoff`` was run twice from a clean checkout, with an empty build folder, 4 threads for the flow and 8
jobs for the sign-off command.

C-1, on commit f3cadea, rebuilt both levels and passed every step but the top's sign-off, which failed two
checks::

   FAIL  levels  svr_lane: no run of its own has judged this GDS
   FAIL  record  power_mw: 79.453, recorded as 130.56 (within 2.61)

Every later target that names a level's final DEF had called the level's route target again, and the flow's
finish target merges the GDS anew each time, with a new date inside. The lane's GDS therefore changed after the
lane's own sign-off run had judged it, the top's check of its levels refused the lane's run, and the top's power
then left out the lanes' 51.1 mW. The route target now calls finish only when the final DEF is out of date or
the GDS is missing.

C-2, on commit a855052, passed every step in 55 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - L-S6, sign-off of the lane
     - SIGNOFF PASS, 27 checks; record within 2%
   * - Lane's routed checks
     - scan shift through the lane's chain PASS; routed netlist EQUIVALENT to the RTL
   * - T-S3, sign-off of the top
     - SIGNOFF PASS, 29 checks (DRC on the command's sample of 200 windows, LVS, levels, record)
   * - Top's routed checks
     - scan shift through all eight chains PASS; four-state reset check PASS at both levels; targets PASS (clock
       insertion, skew, lane clock pins, top balance, flat timing in both modes at SS and FF, hold-buffer and SLVT
       shares); hold report complete with no negative figure
   * - Views
     - every view of both levels present and named for its level

The routed top of C-2 is the same as run T-13: its final timing summary and ECO report are identical.

T-S3's figures (ps; SS, TT, FF)::

   func   setup +25.1 +191.2 +237.3    hold +26.1 +17.6 +8.6
   shift  setup +251.2 +315.9 +351.3   hold +15.5 +11.6 +5.6
   static drop 1.77% VDD, 1.88% VSS (limit 2.2%)    power 130.55 mW (TT, workload)
   placed cells 68,483    clock skew at port registers 91.2 ps

L-S6's figures are those of L-S5: setup +80.4 ps (func, SS), hold +9.5 ps (FF), drop 0.32%.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the layouts of C-2:

* R-L1 (svr_lane): SIGNOFF PASS, 27 checks.
* R-T1 (svr): SIGNOFF PASS, 29 checks.

Release 1.1
-----------

Release 1.1 adds spare cells to both levels, writes plain hand-off SDCs and shift-mode models of the top, keeps
one hold report and adds the lane's port bench. The RTL is unchanged. Three clean-checkout runs of ``make
signoff`` (4 threads for the flow, 8 jobs for the sign-off command) led to it:

* C-3, on commit b3b1fcd: the lane passed (L-S9), and the top failed setup by 82.1 ps and one clock pin's slew
  (T-S5). The spare-cell record gives the cause of each and the fixes.
* C-4, on commit f9203dd: the lane passed (L-S10), and the top passed every check but ``record`` (T-S6), because
  its setup slack (+75.8 ps) lay more than 2% of the period above the recorded +25.1 ps of 1.0. Every project
  check, the views and the hand-off timing passed. The new slack figures were recorded in commit 686a001.
* C-5, on commit 686a001: every step passed. L-S11 (SIGNOFF PASS, 28 checks) and T-S7 (SIGNOFF PASS, 30 checks,
  DRC on the command's sample of windows, LVS, levels and record among them); scan shift through every chain of
  both levels, the routed lane EQUIVALENT to its RTL, four-state reset check at both levels, targets, hold
  report, views of both levels and modes, and hand-off timing (every port group within 2 ps). The routed DEFs of
  both levels are byte for byte those of C-4.

T-S7's figures (ps; SS, TT, FF)::

   func   setup +75.8 +184.8 +231.3    hold +34.1 +21.8 +13.8
   shift  setup +128.4 +227.7 +283.5   hold +22.8 +13.9 +9.9
   static drop 1.59% VDD, 1.39% VSS (limit 2.2%)    power 129.97 mW (TT, workload)
   placed cells 69,602, of which 684 spares    clock slew at most 32.5 ps at TT

L-S11's figures: setup +89.1 ps (func, SS), hold +8.1 ps (shift, FF), drop 0.25% VDD and 0.33% VSS, 6.33 mW,
23,845 placed cells of which 243 spares.

Clock distribution of 1.1 beside T-13 (flat check, ps, late derate from the ``clk_core`` pin):

.. list-table::
   :header-rows: 1

   * - Figure
     - T-13 (1.0)
     - C-5 (1.1)
     - Limit
   * - Lane clock pins
     - 246.7 to 263.8
     - 209.0 to 235.8
     - 300
   * - u_lane0 to u_lane7
     - -
     - 235.7, 214.2, 228.8, 230.1, 223.5, 235.8, 209.0, 228.7
     -
   * - Mean top register against the mean lane register
     - +3.5
     - -1.9
     - 20
   * - Skew of every register of both levels
     - 92.5
     - 38.4
     - 100

The spares moved the top's placement, and the tree came out with less skew, not more, so the distribution from
the root to the lane pins needed no change beyond the tap banks' own clock buffers.

Release runs of 1.1
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` on the layouts of C-4, whose DEFs C-5 repeats byte for byte, with the
record of commit 686a001:

* R-L2 (svr_lane): SIGNOFF PASS, 28 checks.
* R-T2 (svr): SIGNOFF PASS, 30 checks.

Release 1.2
-----------

Release 1.2 is a metal-only ECO of both levels of release 1.1 for the chip team's change request (FEC bit
labeling, SLVERR for a write to ID or LANE_STATUS and a read of TAP_COMMAND, ID 0x5356_5202). The ECO and its
development runs are recorded in ``runs/eco1.rst``. Two clean-checkout runs of ``make signoff`` (4 threads for the
flow, 8 jobs for the sign-off command) led to it:

* C-6, on commit 802578c: release 1.1 was rebuilt and signed off (L-S12, T-S8), every project check passed on
  both ECO'd layouts but the top's hand-off timing, and the ECO's sign-off steps stopped with SIGNOFF ERROR,
  because the make target passed ``--release`` together with ``--record``. The ECO's sign-off runs now take no
  release flag, and ``make eco1-release`` runs the release bars on the same layouts. On C-6's layouts the lane's
  ECO was signed off (E-L1) and passed its release run (R-L3); the top's (E-T1) was stopped unfinished.
* C-7, on commit 1a89d95, in a new session with an empty build folder, with ``SIGNOFF_RECORD=--record``: every step
  passed. The table below gives each step.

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

The record of E-T2's figures, which ``svr_eco1`` had not had before, was committed after the run in commit
5ffc75c; R-T3 read it from the run's checkout before that commit, with the same content.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The columns give release 1.2: ``svr_lane`` is the ECO'd lane (sign-off run E-L2, ``svr_lane_eco1``) and ``svr``
the ECO'd top (E-T2, ``svr_eco1``); the project's checks ran on the same layouts in C-7. Slack is in ps at the
corner named, with extracted parasitics, 5% OCV and the specification's uncertainties.
"Sign-off" is the ``signoff`` command, and "check" is one of the project's own scripts (``make targets``,
``make hold-report``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 22 14

   * - Target
     - Required
     - svr_lane
     - svr
     - Met
   * - Setup at SS, 1.0625 GHz
     - 0 ps or more
     - +89.1 (sign-off)
     - +56.9 (sign-off); +36.8 flat (check)
     - yes
   * - Hold at SS, TT, FF, func
     - 0 ps or more
     - +8.3 at FF (sign-off)
     - +13.8 at FF (sign-off); +8.6 flat (check)
     - yes
   * - Hold in scan shift
     - 0 ps or more
     - +8.0 at FF (sign-off)
     - +9.9 at FF (sign-off); +8.6 flat (check)
     - yes
   * - Latency, west pins to east pins
     - at most 32 cycles, fixed
     - 24, spread 0 (bench)
     -
     - yes
   * - Throughput
     - 51 Gb/s
     - 51.000 (bench)
     -
     - yes
   * - Tap update after an error
     - within 6 symbols
     - 4 symbols (check on RTL)
     -
     - yes
   * - clk_core insertion from the block pin
     - at most 595 ps
     - 171.9 (check)
     - 395.5 (check, flat)
     - yes
   * - clk_half insertion from the block pin
     - at most 714 ps
     - 170.0 (check)
     - 407.2 (check, flat)
     - yes
   * - Lane clock pin from the top's pin (specification's budget)
     - at most 300 ps
     -
     - 209.0 to 235.8 (check)
     - yes
   * - Skew inside a partition
     - at most 80 ps
     - 8.0 (check)
     - 8.0 in the worst lane (check, flat)
     - yes
   * - Skew through the hierarchy
     - at most 100 ps
     -
     - 38.7 (check, flat)
     - yes
   * - Hold buffers, share of cell area
     - under 8%
     - 0.65% (257)
     - 3.23% (4,502)
     - yes
   * - SLVT share of cells
     - at most 35%
     - 18.3%
     - 6.4%
     - yes
   * - Outline
     - lane 1.5:1 at 58%; top about 1.4:1, channels at most 12 um
     - 91.53 x 61.02 um, 58.0% at the floorplan; 63.1% placed, 62.6% without the spares
     - 365.90 x 261.31 um (1.400:1), channels 12 um
     - yes
   * - Routing layers
     - lane M1 to M6; top M1 to M7, M8 and M9 power
     - M1 to M6 (sign-off)
     - M1 to M7 (sign-off)
     - yes
   * - Static IR drop
     - 3% per rail (0.8% lane, 2.2% top)
     - 0.25% VDD, 0.33% VSS (sign-off)
     - 1.59% VDD, 1.39% VSS (sign-off)
     - yes
   * - Placed cells
     - about 242,000
     - 23,845 each, 243 of them spares
     - 69,602 own, 684 of them spares; 260,362 in all
     - +7.6%, an open item (the top's own logic synthesizes to more cells than planned)

The top's worst setup path at SS is the new read-data logic of release 1.2 (``s_axi_rready`` to ``s_axi_rdata[1]``,
behind 1,035 ps of input delay and the spare gates); release 1.1's worst was +75.8 ps (sign-off) and +66.6 ps
(flat). The flat check reads the flow's parasitics and the sign-off command its own extraction; the 20 ps between
them on this path was not traced further. Every other row is within 0.4 ps of release 1.1's, since the ECO moved no
cell and left the clock tree as it was.

Hold report of release 1.2 (``make hold-report``, which ``make signoff`` runs on the ECO'd layouts; worst hold
slack in ps at SS / TT / FF, sign-off constraints, extracted wires; the top's rows rest on the lanes' timing views
and the tap bank's typical view, so they are estimates):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Path group
     - svr_lane
     - svr
   * - clk_core to clk_half
     - +28.1 / +17.6 / +11.7
     - +77.1 / +47.3 / +33.2
   * - clk_half to clk_core
     - +60.4 / +40.2 / +28.4
     - +490.9 / +490.6 / +488.6
   * - Tap-bank (SRAM) pins, read address and data, write port
     - no path: the lane holds no SRAM
     - +88.5 / +44.9 / +19.3
   * - Scan shift
     - +25.1 / +13.5 / +7.4
     - +26.7 / +17.4 / +14.0
   * - Hold buffers, share of standard-cell area
     - 257, 0.65%
     - 4,502, 3.23%

Each path counts in one group at most. ``doc/closure.rst`` says which paths each group holds, why the figures
differ from the sign-off command's worst hold, and where each worst path ends.

Release 2.0
-----------

Release 2.0 is released from run F-3 without sign-off. Its sources were first run twice in this way on 24 and
25 December 2026:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - F-1: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean checkout of b4b46c7,
       empty build folder
     - Lane (L-S15): SIGNOFF OPEN, 26 checks passed, open only the goals (``power_mw`` 6.0975 against 5.70).
       Top (T-S11): SIGNOFF FAIL on the electrical check (``port_buffers``: ``s_axi_wdata[23]`` met logic with no
       buffer between), open the goals and the levels item. The run was stopped in the top's routed checks.
   * - R-L5: ``signoff run signoff/svr_lane.toml --release`` on F-1's lane, in F-1's work tree with the record as
       F-1 wrote it (the lane's rows of ``runs/signoff.csv`` as committed with these notes)
     - SIGNOFF FAIL on the goals alone: a release allows nothing open. 27 checks passed, the record among them.
   * - F-2: the top of commit 2d80ac5 (its port buffers dont_touch) rebuilt from its floorplan in a copy of F-1's
       build folder, the lane unchanged (its routed DEF equals F-1's, MD5 a9a91f37...), then ``make top-signoff``
       with the record and the steps of ``make signoff`` after it
     - T-S12: SIGNOFF FAIL on levels and goals only, because F-2 merged the lane's GDS again and F-1's lane run
       had not judged it. L-S16 (the lane's sign-off on F-2's build): SIGNOFF OPEN, goals only. The top's power,
       levels and goals checks again with it: 93.067 mW, levels open, both power goals open. The record of
       ``runs/signoff.csv`` holds L-S16's lane rows and T-S12's top rows with that run's power figures.

F-1 and F-2 are not one ``make signoff`` of one commit: the lane of commit 2d80ac5 was not signed off from a clean
checkout, though its layout equals F-1's. F-3, on 25 December 2026, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - F-3: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean checkout of 3f7dafd,
       empty build folder (2 h 16 min)
     - Lane (L-S17): SIGNOFF OPEN, 26 checks passed, open only the goals (``power_mw`` 6.0942 against 5.70).
       Top (T-S13): SIGNOFF OPEN, 27 checks passed, open the goals (``power_mw`` 93.385 against 86.4,
       ``top_power_mw`` 31.445 against 28.8) and the levels item (the lane is open). Every later step of ``make
       signoff`` passed (make's status 0).
   * - Routed DEFs and GDS of F-3, MD5
     - lane DEF cc7d055bc749960fc32b239a465bc039, lane GDS 8a95d8d25a31b1ea54ea09f3ca32c9d8, top DEF
       659e1d93810c56d12f33a08d2fbbc1b2, top GDS 6fc7418b0f1d27b1543a63fc766fdc79
   * - Record
     - ``runs/signoff.csv`` as F-3 wrote it, committed in 5c1b160, the commit that the release runs below compared
       with (F-3's work tree checked out at 5c1b160, whose build inputs equal 3f7dafd's)
   * - R-L6: ``signoff run signoff/svr_lane.toml --release`` on F-3's lane (``make release-runs``' command, its own
       folder)
     - SIGNOFF FAIL on the goals alone (``power_mw`` 6.0942 against 5.70): 27 checks passed, the record among them
       (18 of 18 figures as recorded)
   * - R-T4: ``signoff run signoff/svr.toml --release`` on F-3's top
     - SIGNOFF FAIL on the goals (``power_mw`` 93.385 against 86.4, ``top_power_mw`` 31.445 against 28.8) and the
       levels item (the lane's run is open): 28 checks passed, the record (21 of 21) and DRC among them
   * - Drop against supply site spacing on F-3's layout (I-11 to I-13)
     - 1.02%, 1.09% and 1.33% at VDD for 10.8, 21.6 and 43.2 um, all within 2.2% (integration notes)

The release runs report these items as failed, and no others. R-L6::

   FAIL  goals        1 of 2 items passed, 0 s
           fail power_mw: 6.0942 (at most 5.7) [open: 6.094 mW against 5.70 mW ...]
   SIGNOFF FAIL svr_lane (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

R-T4::

   FAIL  levels       0 of 1 items passed, 0 s
           fail svr_lane: build/svr_lane/signoff/report.json says OPEN [open: listed at the block's level]
   FAIL  goals        4 of 6 items passed, 0 s
           fail power_mw: 93.385 (at most 86.4) [open: ...]
           fail top_power_mw: 31.445 (at most 28.8) [open: ...]
   SIGNOFF FAIL svr (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt,
   faults

The bracketed text of each item is its entry in ``tb/pending`` with the best figure and cause. The checks that
passed in R-L6 are lock, placement, size, structure, design, lvs, crossings, equiv, grid, routing, electrical,
parasitics, corners, slack, bench, rtl, coverage, exceptions, clocks, constrained, sdc, power, ir, drc, gatesim,
mutants and record. R-T4 passed the same checks with macros in addition. A release run fails every item that is
open, so ``signoff run --release`` cannot pass while a goal is listed as pending, and release 2.0 stands with
those three goals and the levels item as its only open items. Release 1.2 is the last release that passed its
release runs at every level.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

``make release-build RELEASE=5c1b160`` builds both levels of release 2.0 through the top's routed ECO with that
commit's own ``svr_lane-route`` and ``svr-route`` targets and 4 threads, as F-3 did, and compares the routed DEFs
with F-3's checksums (``release.mk``).

Run B-2 (``make release-build RELEASE=5c1b160 THREADS=4``, 25 December 2026, 13 minutes) gave both routed DEFs
equal to F-3's::

   release 5c1b160: svr_lane/stages/6_final.def cc7d055bc749960fc32b239a465bc039 equals the recorded checksum
   release 5c1b160: svr/stages/6_final.def 659e1d93810c56d12f33a08d2fbbc1b2 equals the recorded checksum
   release 5c1b160: svr_lane/stages/6_final.gds 01ac2873da021b9fb1869ea2137d1010
   release 5c1b160: svr/stages/6_final.gds e3190908ecf8ac1bf58f18789c14a5c7

The GDS files carry the date of their writing in the header of the library and of every structure, so their
checksums differ from F-3's. Compared record by record with those dates left out, both equal F-3's (a copy with
one byte changed elsewhere gave another digest). B-2 ran the flow steps only, not the sign-off command; the
sign-off of these layouts is F-3's.

Release 2.1
-----------

Release 2.1 mends the lane's tap swap at a half reset (commit 9e5982f): the strobe that reaches the LMS is the
registered strobe and the lane's transfer enable of the swap's own cycle, so a swap at H4 is cancelled. Both
levels were laid out anew from a clean checkout, on 25 December 2026:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - F-4: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean checkout of 9e5982f,
       empty build folder (96 min on a 15-core machine)
     - Lane (L-S18): SIGNOFF OPEN, 25 checks passed, open only the goals (``power_mw`` 6.0303 against 5.70).
       Top (T-S14): SIGNOFF OPEN, 26 checks passed, open the goals (``power_mw`` 92.979 against 86.4,
       ``top_power_mw`` 31.551 against 28.8) and the levels item (the lane is open). Every later step of ``make
       signoff`` passed (make's status 0). The work tree had no locked copy beside it, so the lock check was not
       applicable in these runs; ``signoff lock`` passes in the project's checkout (LOCK PASS).
   * - Routed DEFs and GDS of F-4, MD5
     - lane DEF 0a20eb0a3e31de481515453ecfc4db18, lane GDS 3cd9dd716cc40621601e02dd03eec8cd, top DEF
       440494287eb67c9d361b1d3aacaf07ce, top GDS 4291437acab96d9cd015857206aa5569
   * - Record
     - ``runs/signoff.csv`` as F-4 wrote it, committed in 1d62e57, the commit that the release runs below compared
       with (F-4's work tree checked out at 1d62e57, whose build inputs equal 9e5982f's)
   * - R-L7: ``signoff run signoff/svr_lane.toml --release`` on F-4's lane (``make release-runs``' command, its own
       folder)
     - SIGNOFF FAIL on the goals alone (``power_mw`` 6.0303 against 5.70): 26 checks passed, the record among them
       (18 of 18 figures as recorded)
   * - R-T5: ``signoff run signoff/svr.toml --release`` on F-4's top
     - SIGNOFF FAIL on the goals (``power_mw`` 92.979 against 86.4, ``top_power_mw`` 31.551 against 28.8) and the
       levels item (the lane's run is open): 27 checks passed, the record (21 of 21) and DRC among them
   * - Drop against supply site spacing on F-4's layout (I-14 to I-16)
     - 1.09%, 1.17% and 1.41% at VDD for 10.8, 21.6 and 43.2 um, all within 2.2% (integration notes)

The release runs report these items as failed, and no others. R-L7::

   FAIL  goals        1 of 2 items passed, 0 s
           fail power_mw: 6.0303 (at most 5.7) [open: 6.030 mW against 5.70 mW ...]
   SIGNOFF FAIL svr_lane (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults

R-T5::

   FAIL  levels       0 of 1 items passed, 0 s
           fail svr_lane: build/svr_lane/signoff/report.json says OPEN [open: listed at the block's level]
   FAIL  goals        4 of 6 items passed, 0 s
           fail power_mw: 92.979 (at most 86.4) [open: ...]
           fail top_power_mw: 31.551 (at most 28.8) [open: ...]
   SIGNOFF FAIL svr (not signed off): 27 passed; failed: levels, goals; not applicable: lock, frozen, antenna,
   rebuilt, faults

The checks that passed in R-L7 are placement, size, structure, design, lvs, crossings, equiv, grid, routing,
electrical, parasitics, corners, slack, bench, rtl, coverage, exceptions, clocks, constrained, sdc, power, ir, drc,
gatesim, mutants and record; R-T5 passed the same checks with macros in addition. Against R-L6 and R-T4 only the
lock check is missing, for the reason above.

A release run fails every item that is open, so release 2.1 stands, like 2.0, with the three power goals and the
levels item as its only open items.

The lane bench's two new steps ran in the sign-off's bench at TAPS_PER_PATH = 2 (L-S18, 15 of 15 items) and in the
simulator at 2, 3 and 4 (``make lane-bench-sizes``, bench record, section Lane bench). The lane bench also passed
on F-4's routed lane netlist with cell models written from Liberty, in four states from an unknown start and from
three random two-state starts (a run by hand with the cell-model script of the scan shift check, not a make
target).

Building release 2.1
~~~~~~~~~~~~~~~~~~~~

``make release-build RELEASE=1d62e57`` builds both levels of release 2.1 through the top's routed ECO with that
commit's own ``svr_lane-route`` and ``svr-route`` targets and 4 threads, as F-4 did, and compares the routed DEFs
with F-4's checksums (``release.mk``).

Run B-3 (``make release-build RELEASE=1d62e57 THREADS=4``, 25 December 2026, 10 minutes) gave both routed DEFs
equal to F-4's::

   release 1d62e57: svr_lane/stages/6_final.def 0a20eb0a3e31de481515453ecfc4db18 equals the recorded checksum
   release 1d62e57: svr/stages/6_final.def 440494287eb67c9d361b1d3aacaf07ce equals the recorded checksum
   release 1d62e57: svr_lane/stages/6_final.gds c95427580849018c7ac3c1636328717d
   release 1d62e57: svr/stages/6_final.gds 067e9a5f9b7c707031a8c62698a26aed

Compared record by record with the dates of the library and structure headers left out, both GDS files equal
F-4's (a copy with one byte changed gave another digest; a scratch script, not committed). B-3 ran the flow steps
only; the sign-off of these layouts is F-4's.
