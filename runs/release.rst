Clean-checkout sign-off and release
===================================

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
