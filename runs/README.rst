Runs
====

Every run of the flow that decided something, failed ones included. Slack is in ps at SS with 5% OCV and the
specification's uncertainties; hold is the worst at FF. Area is standard-cell area without fill, taps or macros.
A dash means the stage was not reached or the figure does not apply.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 9 9 7 8 9 7 15

   * - Run
     - Level
     - Stage reached
     - WNS clk_core
     - WNS clk_half
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area (um2)
   * - L-T3
     - svr_lane
     - detailed placement
     - +61.6
     - +116.8
     - 0
     - -
     - -
     - -
     - 30,816 cells
   * - L-P1
     - svr_lane
     - detailed placement
     - +42.6
     - +83.2
     - 0
     - -
     - -
     - -
     - 3,176.0
   * - L-R1
     - svr_lane
     - final (routed, extracted)
     - +69.1
     - +72.6
     - 0
     - +6.4
     - 0
     - 0
     - 3,237.4
   * - L-R2
     - svr_lane
     - final (routed, extracted)
     - +76.5
     - +112.6
     - 0
     - +9.8
     - 0
     - 0
     - 3,301.5
   * - L-S1
     - svr_lane
     - sign-off on L-R1 (failed: structure)
     - not kept
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 3,237.4
   * - L-S4
     - svr_lane
     - sign-off on L-R2 (open: gatesim, record)
     - +80.4
     - (one figure for both clocks)
     - 0
     - +9.5
     - 0
     - 0
     - 3,301.5
   * - L-S5
     - svr_lane
     - sign-off on L-R2 (SIGNOFF PASS)
     - +80.4
     - (one figure for both clocks)
     - 0
     - +9.5
     - 0
     - 0
     - 3,301.5
   * - T-3b
     - svr
     - final (routed, extracted)
     - +221.7
     - +380.1
     - 0
     - -8.3
     - 0
     - 0
     - 55,035.6 (with macros)
   * - T-4
     - svr
     - final (routed, extracted)
     - +221.2
     - +378.0
     - 0
     - -2.2
     - 0
     - 0
     - 55,170.0 (with macros)

   * - T-S1
     - svr
     - sign-off on T-4, DRC deck run alone (fail: slack, ir, record)
     - +34.7 (one figure for both clocks)
     -
     - -
     - -5.1 (func), -23.4 (shift)
     - 0
     - 0 judged
     - 56,252 cells

   * - T-6
     - svr
     - final (routed, extracted)
     - +245.1
     - +376.8
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - 65,802 cells
   * - T-7
     - svr
     - T-6 with the hold ECO
     - +245.0
     - +376.8
     - 0
     - +9.5 (ECO)
     - 0
     - 0
     - -
   * - T-10
     - svr
     - final with the ECO
     - +240.5
     - +376.9
     - 0
     - -0.4 (shift TT, sign-off)
     - 0
     - 0
     - -
   * - T-13
     - svr
     - final with the ECO (15 ps)
     - +239.2
     - +380.5
     - 0
     - +5.6 (shift FF, sign-off)
     - 0
     - 0
     - 68,483 cells

   * - T-S2
     - svr
     - whole sign-off on T-13, recording (fail: stale pending row only)
     - +25.1
     - (one figure for both clocks)
     - 0
     - +8.6 (func), +5.6 (shift)
     - 0
     - 0 judged
     - 68,483 cells
   * - C-1
     - both
     - make signoff, clean checkout f3cadea (fail: levels, record)
     - +25.1
     - -
     - 0
     - +5.6 (shift)
     - 0
     - 0 judged
     - -
   * - L-S6
     - svr_lane
     - make signoff, clean checkout a855052 (SIGNOFF PASS)
     - +80.4
     - (one figure for both clocks)
     - 0
     - +9.5
     - 0
     - 0
     - 3,301.5
   * - T-S3
     - svr
     - make signoff, clean checkout a855052 (SIGNOFF PASS)
     - +25.1
     - (one figure for both clocks)
     - 0
     - +8.6 (func), +5.6 (shift)
     - 0
     - 0 judged
     - 68,483 cells
   * - L-S7
     - svr_lane
     - sign-off with spare flops (FAIL: unclocked spare flops, tie net named as its cell)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - L-S8
     - svr_lane
     - sign-off with 27 spare clusters (SIGNOFF PASS)
     - +87.6
     - (one figure for both clocks)
     - 0
     - +9.0
     - 0
     - 0
     - 3,322.3
   * - T-S4
     - svr
     - sign-off with spares between the tap banks (FAIL: clock slew 66.6 ps, levels, record)
     - +35.4
     - (one figure for both clocks)
     - 0
     - +13.4
     - 0
     - -
     - -
   * - C-3
     - both
     - make signoff, clean checkout b3b1fcd (lane PASS, L-S9; top FAIL, T-S5: setup, clock slew 62.6 ps)
     - -82.1 (top)
     - (one figure for both clocks)
     - -
     - -
     - 0
     - -
     - -
   * - C-4
     - both
     - make signoff, clean checkout f9203dd (lane PASS, L-S10; top FAIL, T-S6: record only)
     - +75.8 (top)
     - (one figure for both clocks)
     - 0
     - +9.9 (top, shift)
     - 0
     - 0 judged
     - 69,602 cells
   * - L-S11
     - svr_lane
     - make signoff, clean checkout 686a001, release 1.1 (C-5)
     - +89.1
     - (one figure for both clocks)
     - 0
     - +8.1
     - 0
     - 0
     - 3,321.4
   * - T-S7
     - svr
     - make signoff, clean checkout 686a001, release 1.1 (C-5)
     - +75.8
     - (one figure for both clocks)
     - 0
     - +13.8 (func), +9.9 (shift)
     - 0
     - 0 judged
     - 69,602 cells
   * - L-S12
     - svr_lane
     - make signoff, clean checkout 802578c (C-6)
     - +89.1
     - (one figure for both clocks)
     - 0
     - +8.1
     - 0
     - 0
     - 3,321.4
   * - T-S8
     - svr
     - make signoff, clean checkout 802578c (C-6)
     - +75.8
     - (one figure for both clocks)
     - 0
     - +13.8 (func), +9.9 (shift)
     - 0
     - 0 judged
     - 69,602 cells
   * - E-L1
     - svr_lane_eco1
     - ECO sign-off on C-6's lane
     - +89.1
     - (one figure for both clocks)
     - 0
     - +8.3 (func), +8.0 (shift)
     - 0
     - 0
     - 3,321.4
   * - E-T1
     - svr_eco1
     - ECO sign-off on C-6's top, stopped unfinished
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - L-S13
     - svr_lane
     - make signoff, clean checkout 1a89d95 (C-7)
     - +89.1
     - (one figure for both clocks)
     - 0
     - +8.1
     - 0
     - 0
     - 3,321.4
   * - T-S9
     - svr
     - make signoff, clean checkout 1a89d95 (C-7)
     - +75.8
     - (one figure for both clocks)
     - 0
     - +13.8 (func), +9.9 (shift)
     - 0
     - 0 judged
     - 69,602 cells
   * - E-L2
     - svr_lane_eco1
     - ECO sign-off in C-7, release 1.2
     - +89.1
     - (one figure for both clocks)
     - 0
     - +8.3 (func), +8.0 (shift)
     - 0
     - 0
     - 3,321.4
   * - E-T2
     - svr_eco1
     - ECO sign-off in C-7, release 1.2
     - +56.9
     - (one figure for both clocks)
     - 0
     - +13.8 (func), +9.9 (shift)
     - 0
     - 0 judged
     - 69,602 cells
   * - L-S14
     - svr_lane
     - make signoff, clean checkout 018805d (C-8), release 2.0 candidate
     - +37.5
     - (one figure for both clocks)
     - 0
     - +5.8 (func), +5.1 (shift)
     - 0
     - 0
     - 3,288.9
   * - T-S10
     - svr
     - make signoff, clean checkout 018805d (C-8), release 2.0 candidate
     - +46.5
     - (one figure for both clocks)
     - 0
     - +14.2 (func), +14.2 (shift)
     - 0
     - 0 judged
     - 69,547 cells
   * - L-H1
     - svr_lane
     - routed with the lane ECO at 15 ps (commit 79d62a5 on C-8's sources); sign-off power and timing checks only
     - +37.5
     - (one figure for both clocks)
     - 0
     - +15.4 (func), +15.4 (shift)
     - 0
     - -
     - -
   * - L-H2
     - svr_lane
     - as L-H1 with 12 ps in the ECO; stopped in its sign-off checks
     - -
     - -
     - -
     - +13.9 (ECO's own timing)
     - 0
     - -
     - -
   * - L-K1
     - svr_lane
     - as L-H1 with GPL_KEEP_OVERFLOW = 0; sign-off power and timing checks only
     - +35.7
     - (one figure for both clocks)
     - 0
     - +15.4 (func), +15.4 (shift)
     - 0
     - -
     - -
   * - T-A1
     - svr
     - routed, latch and focus spares in the hub, lane ECO; sign-off slack check only
     - +21.6
     - (one figure for both clocks)
     - 0
     - +12.9
     - 0
     - -
     - -
   * - T-A2
     - svr
     - as T-A1 with the top ECO at 25 ps setup, 18 ps hold; stopped in the ECO's routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - T-B1
     - svr
     - routed, commit 1deeb9a's placement (GPL_KEEP_OVERFLOW = 0); sign-off slack and power checks only
     - +38.2
     - (one figure for both clocks)
     - 0
     - +14.4
     - 0
     - -
     - -
   * - L-S15
     - svr_lane
     - make signoff, clean checkout b4b46c7 (F-1): SIGNOFF OPEN, goals only
     - +33.8
     - (one figure for both clocks)
     - 0
     - +15.3 (func), +15.2 (shift)
     - 0
     - 0
     - 3,335.1
   * - T-S11
     - svr
     - make signoff, clean checkout b4b46c7 (F-1): SIGNOFF FAIL, electrical (one port without a buffer); layout of T-B1
     - +38.2
     - (one figure for both clocks)
     - 0
     - +14.4
     - 0
     - 0 judged
     - 9,464.7
   * - T-S12
     - svr
     - top of 2d80ac5 rebuilt from its floorplan in a copy of F-1's build (F-2): SIGNOFF FAIL, levels and goals, the lane's GDS merged again
     - +27.9
     - (one figure for both clocks)
     - 0
     - +11.7 (func), +6.8 (shift)
     - 0
     - 0 judged
     - 9,455.9
   * - L-S16
     - svr_lane
     - make svr_lane-signoff on F-2's build (lane DEF equal to L-S15's, GDS merged again): SIGNOFF OPEN, goals only
     - +33.8
     - (one figure for both clocks)
     - 0
     - +15.3 (func), +15.2 (shift)
     - 0
     - 0
     - 3,335.1
   * - T-C1
     - svr
     - top of 3f7dafd from its floorplan on F-2's lane (a copy of F-2's build); sign-off slack and electrical checks only: both pass
     - +37.0
     - (one figure for both clocks)
     - 0
     - +14.3 (func), +14.3 (shift)
     - 0
     - -
     - -
   * - L-S17
     - svr_lane
     - make signoff, clean checkout 3f7dafd (F-3): SIGNOFF OPEN, goals only (power 6.094 mW)
     - +33.8
     - (one figure for both clocks)
     - 0
     - +15.2 (func), +15.2 (shift)
     - 0
     - 0
     - 3,332.9
   * - T-S13
     - svr
     - make signoff, clean checkout 3f7dafd (F-3): SIGNOFF OPEN, levels and goals (power 93.385 mW, top 31.445 mW); every other check passed
     - +53.9
     - (one figure for both clocks)
     - 0
     - +14.2 (func), +14.2 (shift)
     - 0
     - 0 judged
     - 9,446.9
   * - L-S18
     - svr_lane
     - make signoff, clean checkout 9e5982f (F-4, release 2.1): SIGNOFF OPEN, goals only (power 6.030 mW)
     - +38.3
     - (one figure for both clocks)
     - 0
     - +15.3 (func), +15.3 (shift)
     - 0
     - 0
     - 3,415.3
   * - T-S14
     - svr
     - make signoff, clean checkout 9e5982f (F-4, release 2.1): SIGNOFF OPEN, levels and goals (power 92.979 mW, top 31.551 mW); every other check passed
     - +50.8
     - (one figure for both clocks)
     - 0
     - +13.9 (func), +13.9 (shift)
     - 0
     - 0 judged
     - 9,512.1

T-5, T-8, T-9, T-11 and T-12 are in the top closure record; their figures were not kept for this table in full. The
records also hold the hand-off timing runs (H-1, H-2), the timing-model runs M-1, M-2 and M-3, the drop runs
against supply site spacing (I-2 to I-16), the release runs (R-L1 to R-L7, R-T1 to R-T5), the release builds B-1
to B-3, the rebuild D-1 and the ECO's development runs (E-L0, E-T0).

Records of the runs above:

.. toctree::
   :maxdepth: 1

   lane_sizing
   lane_route
   lane_signoff
   top_route
   top_targets
   top_signoff
   top_closure
   bench_mutants
   release
   spare_cells
   handoff_timing
   timing_models
   timing_models_eco1
   supply_spacing
   eco1
   power
