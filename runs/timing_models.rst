Shift-mode models and the lane's view in shift
==============================================

Run M-1 read the routed lane and top of a clean rebuild at commit 5ba08a0, whose sign-off runs gave the figures
of L-S6 and T-S3, and wrote the models with ``tools/views.mk`` and ``flow/views/timing_model.tcl`` as committed
with this record, one router session a corner and mode.

Models written
--------------

``make views`` on the rebuild wrote svr_SS/TT/FF.lib and svr_shift_SS/TT/FF.lib (about 10 s a session) and the views check passed on
both levels (23 files). Every shift model times scan_in[0..7] (setup and hold) and scan_out[0..7] (falling edge)
on scan_clk, and every functional model the same ports on clk_core. scan_en and scan_mode have no arcs in either
set, since both SDCs hold them by case analysis. The session logs carry STA-3793 for u_lane*/scan_en (a tied pin
of a model).

Model against flat timing
-------------------------

Flat session: lane netlist and SPEF under each copy, the model's SDC (shift SDC without set_driving_cell), port
delays set to 0 on scan_clk. Setup arc = 8000 - 28 - setup slack, hold arc = -(hold slack) - 8. Model values at
zero transitions, clock to output at 5 fF by the table's linear interpolation, times 1.05 (late) and 0.95 (early).

======  ===============  ===============  =================  ==================
Corner  setup, model     hold, model      c-to-q late         c-to-q early
        minus flat       minus flat       minus flat          minus flat
======  ===============  ===============  =================  ==================
SS      -0.05 to +0.04   -0.04 to +0.05   +0.70 to +1.35      -0.59 to -0.09
TT      -0.05 to +0.05   -0.04 to +0.05   +0.85 to +1.70      -0.34 to +0.24
FF      -0.04 to +0.04   -0.04 to +0.04   +0.46 to +1.05      -0.34 to +0.23
======  ===============  ===============  =================  ==================

Lane's functional view in shift against flat
--------------------------------------------

The top in shift with constraints/svr_shift.sdc, once with the lanes' functional views (as sign-off, the hold
ECO and the hold report time it) and once flat. Figures are view minus flat over the eight lanes, in ps.

======  ======================  ======================  ======================  ======================
Corner  into lane, setup slack  into lane, hold slack   scan_out, late arrival  scan_out, early arrival
======  ======================  ======================  ======================  ======================
SS      +0.38 to +0.45          -0.59 to -0.51          +1.02 to +1.32          +0.42 to +0.57
TT      +0.25 to +0.47          -0.61 to -0.37          +0.76 to +1.26          +0.31 to +0.67
FF      +0.20 to +0.40          -0.54 to -0.25          +0.53 to +1.07          +0.20 to +0.57
======  ======================  ======================  ======================  ======================

At scan_out the slacks differ by up to 13.4 ps (required times by up to 12.1 ps): at_mean_arrival picks its
reference register from the top's registers and lane pins in the one session and from every flop in the other.
Worst slacks on these paths: 1,643.7 ps setup (scan_out, SS, views), 3,628.0 ps setup into the lane, 4,025.8 ps
hold.

A lane shift view written like the functional one (svr_lane_shift.sdc without set_driving_cell, SS and FF)
differs from it by at most 0.23 ps in any scan_in or scan_out table, has no scan_en arcs, and has a minimum
period of 1,722.6 ps at SS (functional view 864.7 ps).

Not reproduced: a session with SS and FF loaded (define_corners, write_timing_model -corner FF) gave the same
FF clock-to-output at scan_out as the one-corner session on the installed router, so the views check's corner
rule was seen to fail only on the stand-in of tests/cases/views_bad.
