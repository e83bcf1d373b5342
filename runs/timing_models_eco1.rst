Timing models and forwarded clocks of release 1.2
=================================================

Run M-2 repeats M-1 on the routed lane and top of release 1.2, the metal-only ECO, with the project's own check:
``checks/models_flat.tcl`` in the router, judged by ``checks/models_flat.py``, run by ``make
models-flat`` (``checks/models.mk``, ``tools/models.mk``). It also measures the forwarded clocks and the mean clock
arrival at the registers, which the integration notes still took from release 1.0.

What was run
------------

The check times the top in one router session for each kind, mode and corner, 18 in all:

* model: flat, the lane's netlist and SPEF under every copy, with the mode's SDC without its driving cell, as the
  models were written. Scan ports get delays of 0 at the clock pin and no uncertainty, so setup is the period less
  the setup slack and hold is the negative hold slack. Clock to output is the arrival at ``scan_out`` less half a
  period.
* flat and view: the sign-off SDC of the mode, flat and with the lanes' functional views, for the lanes' scan ports
  in shift, the mean clock arrival and the forwarded clocks.

The judge reads each model's tables at zero transitions and the SDC's 5 fF load, puts the SDC's 5% derates on the
clock-to-output delays, and fails when a port, lane or corner has no figure, when a model names another corner,
when the views' copy of the netlist or SPEF is not the file that was timed flat, or when a model or the lane's view
is more than 3 ps from flat timing. M-1's largest difference was 1.7 ps, and a model of another corner is off by
tens of ps on nearly every arc.

The hand-off folder's models were written before the top's ECO was routed again, and the check refused them::

   FAIL layout: .../eco1/views/svr/svr.v differs from .../eco1/svr/stages/6_final.v, so the models are of another layout
   FAIL layout: .../eco1/views/svr/svr.spef differs from .../eco1/svr/stages/6_final.spef, so the models are of another layout

We wrote the models of the layout now in the stage folders with ``tools/views.mk`` into the run's own folder (24 s
for the six) and checked those against it::

   make -j 3 models-flat ECO1_CHECKS=1 svr_lane_STAGES=build/eco1/svr_lane/stages svr_STAGES=build/eco1/svr/stages \
     LANE_ABSTRACT=build/eco1/svr/lane_abstract VIEWS_DIR=<run folder>/views MODELS_DIR=<run folder> \
     -o build/eco1/svr_lane/stages/6_final.def -o build/eco1/svr/stages/6_final.def
   timing models against flat timing: PASS

The 18 sessions took 127 s at three at a time with four threads each: about 27 s for a flat session and 8 s for
one with the lanes' views. The judge takes 2 s.

Models against flat timing
--------------------------

Model minus flat, ps, over the eight chains and both edges. At scan_in the figures lie within 0.005 ps, the
rounding of the models' tables.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  scan_in setup   scan_in hold    scan_out late   scan_out early
======  ======  ==============  ==============  ==============  ==============
shift   SS      0.00            0.00            +0.63 to +1.47  -0.85 to +0.18
shift   TT      0.00            0.00            +0.66 to +1.90  -0.25 to +0.50
shift   FF      0.00            0.00            +0.45 to +1.23  -0.27 to +0.45
func    SS      0.00            0.00            +0.70 to +1.74  -0.22 to +0.34
func    TT      0.00            0.00            +0.55 to +1.43  -0.16 to +0.50
func    FF      0.00            0.00            +0.54 to +1.31  -0.17 to +0.45
======  ======  ==============  ==============  ==============  ==============

The scan arcs of the models, ps, at zero transitions and 5 fF, with the derates on the clock to output:

======  ======  ================  ==============  ===========================
Mode    Corner  scan_in setup     scan_in hold    scan_out after falling edge
======  ======  ================  ==============  ===========================
shift   SS      -382.3 to -288.4  407.4 to 493.1  615.2 to 871.0
shift   TT      -270.8 to -204.7  288.6 to 351.3  443.7 to 644.7
shift   FF      -209.1 to -161.6  225.5 to 271.6  345.7 to 514.6
func    SS      -171.8 to -77.9   173.0 to 258.7  413.4 to 643.1
func    TT      -132.7 to -66.6   135.5 to 198.2  309.3 to 492.1
func    FF      -112.3 to -64.8   118.8 to 164.8  250.9 to 407.3
======  ======  ================  ==============  ===========================

Lane's functional view in shift against flat
--------------------------------------------

View minus flat over the eight lanes, ps. Into the lane is the path from the top's lockup latch to the lane's
first scan flop, and scan_out is the arrival at the top's port.

======  ======================  =====================  ======================  =======================
Corner  into lane, setup slack  into lane, hold slack  scan_out, late arrival  scan_out, early arrival
======  ======================  =====================  ======================  =======================
SS      +0.42 to +0.49          -0.61 to -0.55         +1.01 to +1.28          +0.43 to +0.60
TT      +0.25 to +0.51          -0.65 to -0.36         +0.68 to +1.24          +0.28 to +0.67
FF      +0.10 to +0.43          -0.57 to -0.18         +0.43 to +1.06          +0.07 to +0.56
======  ======================  =====================  ======================  =======================

Worst slacks on these paths are 3,628.8 ps setup into a lane (SS, flat) and 4,066.6 ps hold (FF, views).

Forwarded clocks
----------------

Arrival of the rising clk_core edge at each pin in ``func``, ps, flat. The sessions with the lanes' views give the
same figures to 0.01 ps, and the final report of the ECO's flow gives 462.8 ps at SS for ``fec_clk``.

======  =============  ============  =============  ============
Corner  fec_clk early  fec_clk late  axi_clk early  axi_clk late
======  =============  ============  =============  ============
SS      462.8          534.7         454.1          525.1
TT      342.9          394.9         337.1          388.5
FF      277.5          318.7         273.1          313.8
======  =============  ============  =============  ============

Mean clock arrival at the registers
-----------------------------------

ps from the clock pin, midway between the early and the late arrival, over the rising-edge registers of each
clock. Lockup latches, clock gates and the tap banks are left out. The top's registers give the same mean flat
and with the lanes' views.

========  =====  ======  =========  ===========  =========
Clock     Mode   Corner  Top        Lanes, flat  All, flat
========  =====  ======  =========  ===========  =========
clk_core  func   SS      350.1      353.8        351.8
clk_core  func   TT      262.5      269.2        265.6
clk_core  func   FF      214.5      222.3        218.1
clk_half  func   SS      361.7      353.0        354.1
clk_half  func   TT      270.0      268.7        268.9
clk_half  func   FF      220.1      221.9        221.7
scan_clk  shift  SS      560.0      561.9        561.2
scan_clk  shift  TT      399.9      405.4        403.2
scan_clk  shift  FF      310.9      317.7        315.1
========  =====  ======  =========  ===========  =========

The sign-off report of the ECO'd top did not exist when we ran, so the judge compared nothing with it. To see how
our figure relates to the sign-off command's, we ran the sessions with the lanes' views on the routed top of
release 1.1 (17 s) and set them beside that release's sign-off report:

========  =====  ======  ===========  ====================
Clock     Mode   Corner  Check (ps)   Sign-off report (ps)
========  =====  ======  ===========  ====================
clk_core  func   SS      350.1        350.5
clk_core  func   TT      262.5        263.4
clk_core  func   FF      214.5        215.8
clk_half  func   SS      361.3        361.5
clk_half  func   TT      269.8        270.6
clk_half  func   FF      219.9        221.1
scan_clk  shift  SS      560.0        555.0
scan_clk  shift  TT      399.8        396.8
scan_clk  shift  FF      310.8        309.2
========  =====  ======  ===========  ====================

The sign-off command extracts its own parasitics and picks its own registers, so its figure is within 1.3 ps of
ours for clk_core and clk_half and up to 5.0 ps below ours for scan_clk. The mean that the hand-off SDC's header
gives for the ECO'd layout, from the sign-off command's procedure in the router, is within 0.1 ps of the "Top"
column. On the 1.1 layout the forwarded clocks and the means are the same as on the ECO'd layout within 0.4 ps.

What differs from M-1
---------------------

* The scan_in arcs agree within 0.005 ps rather than 0.05 ps, since the session sets no uncertainty and keeps
  three decimals instead of subtracting the SDC's uncertainty afterwards.
* The functional models are compared too, and agree as closely as the shift models.
* The scan arcs differ from those of release 1.0 (shift SS: setup -356 to -299 ps, hold 404 to 462 ps, clock to
  output 605 to 856 ps). The shift model of release 1.1 at SS gives the ranges of M-2 within 0.4 ps, so they moved
  with the layout of 1.1 and not with the ECO.
* Against release 1.0 (T-13, T-S2), ``fec_clk`` arrives 9.6 ps and ``axi_clk`` 10.8 ps earlier at SS. The mean
  clk_core arrival at the top's registers at SS is 350.1 ps against 383.8 ps, clk_half 361.7 ps against 404.5 ps
  and scan_clk 560.0 ps against 533.1 ps.

Bad inputs
----------

``make models-flat-selftest`` runs the judge on the same sessions three times and each run must fail. With a
tolerance of 0 every figure fails (459 lines). With each model replaced by the next corner's, every library name
fails, and 383 of the 384 arcs are 4.6 to 368 ps off::

   FAIL shift_SS: library svr_shift_TT, expected svr_shift_SS
   FAIL shift_SS: scan_in[0] rise setup differs by +94.13 ps, more than 3 ps
   FAIL shift_FF: scan_out[0] rise late differs by +350.66 ps, more than 3 ps

With scan_in[3] taken out of one session and the view session of shift at FF removed::

   FAIL view_shift_FF: no results .../selftest/results/view_shift_FF.txt
   FAIL func_TT: scan_in[3] rise: no flat figure for setup

Not run
-------

* The hand-off folder's own models, which are of the layout before the top's ECO was routed again. They pass only
  once the views are written from the current stage folders.
* The comparison with the ECO'd top's sign-off report, which did not exist yet.
* A shift view of the lane, which M-1 found equal to the functional view within 0.23 ps.

Run M-3, in C-7
---------------

``make signoff`` on a clean checkout of commit 1a89d95 (run C-7) ran the same check as its step
``eco1-models-flat``, this time after the top's ECO sign-off (E-T2) and with views written from the final ECO'd
layouts: timing models against flat timing PASS, and each bad input failed as above. Every figure in the tables
above came out the same to the digits given. With E-T2's report present, the judge also set the sign-off
command's mean arrival beside its own:

========  =====  ======  ==========  ===============
Clock     Mode   Corner  Top (ps)    Sign-off report
========  =====  ======  ==========  ===============
clk_core  func   SS      350.1       350.5
clk_core  func   TT      262.5       263.4
clk_core  func   FF      214.5       215.8
clk_half  func   SS      361.7       361.8
clk_half  func   TT      270.0       270.8
clk_half  func   FF      220.1       221.2
scan_clk  shift  SS      560.0       555.0
scan_clk  shift  TT      399.9       396.9
scan_clk  shift  FF      310.9       309.3
========  =====  ======  ==========  ===============

The integration notes take the mean arrivals, the forwarded clocks and the scan arcs of release 1.2 from M-3.
