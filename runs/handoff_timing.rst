Hand-off timing
===============

Every SDC of both levels sourced the sign-off command's own Tcl file for the mean clock arrival of its port
budgets, and the hand-off views copied them as they were, so a chip's timer could not read them. The hand-off SDC
of each level and mode is now written by ``flow/views/handoff_sdc.tcl`` as plain SDC. The router reads the
sign-off SDC on the routed layout with its extracted parasitics at SS, TT and FF, and the generator writes the
constraints back with each port budget counted from one register's clock pin (``-reference_pin``), the register
whose clock arrival stays nearest the mean at all three corners. Port commands are merged by port list, library
names that belong to one corner's file are left out, and any command outside the SDC standard stops the
generator.

H-1 times both levels of the baseline rebuild of commit 5ba08a0, whose sign-off runs passed with the figures of
L-S6 and T-S3, with ``make handoff-timing``. Each level is read from its hand-off views alone: the netlist, the
SPEF, the kit's cells, for the top the lane's abstract and the tap bank's typical view, and the hand-off SDC of
each mode, in one router session a mode with SS, TT and FF. The same views are timed with the sign-off SDC in
the same way, and again one corner a session as the sign-off command does. The comparison passed::

   PASS svr shift group converter: 4 figures within 0.00 ps, 1.73 ps from the sign-off SDC by corner
   PASS svr shift group axi_outputs: 4 figures within 0.00 ps, 11.66 ps from the sign-off SDC by corner
   handoff timing: PASS, every port group within 2 ps

Worst slack in ps of each port group, with the hand-off SDC, and the largest difference from the sign-off SDC
over the four figures, in the same session and one corner a session:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Port group
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
     - Largest difference from the sign-off SDC (ps)
     - The same, by corner (ps)
   * - svr
     - func
     - all paths
     - +13.35
     - +28.63
     - +18.55
     - +10.46
     - 0.00
     - 0.21
   * - svr
     - func
     - axi_inputs
     - +203.36
     - +168.92
     - +120.21
     - +89.85
     - 0.00
     - 0.00
   * - svr
     - func
     - axi_outputs
     - +200.68
     - +118.46
     - +79.22
     - +53.83
     - 0.00
     - 0.00
   * - svr
     - func
     - converter
     - +155.73
     - +31.48
     - +20.32
     - +10.46
     - 0.00
     - 1.48
   * - svr
     - func
     - fec
     - +639.14
     - +105.34
     - +74.51
     - +55.78
     - 0.00
     - 0.00
   * - svr
     - func
     - forwarded_clocks
     - no path
     - no path
     - no path
     - no path
     - 0.00
     - 0.00
   * - svr
     - func
     - resets
     - +239.25
     - no path
     - no path
     - no path
     - 0.00
     - 0.00
   * - svr
     - func
     - scan_in
     - +145.50
     - +52.66
     - +29.96
     - +17.78
     - 0.00
     - 1.49
   * - svr
     - func
     - scan_out
     - +98.58
     - +539.51
     - +522.84
     - +511.46
     - 0.00
     - 1.22
   * - svr
     - shift
     - all paths
     - +239.25
     - +19.37
     - +13.94
     - +8.09
     - 0.00
     - 1.67
   * - svr
     - shift
     - axi_inputs
     - +5461.21
     - +19.85
     - +13.94
     - +8.09
     - 0.00
     - 1.73
   * - svr
     - shift
     - axi_outputs
     - +5280.43
     - +243.83
     - +169.44
     - +124.24
     - 0.00
     - 11.66
   * - svr
     - shift
     - converter
     - +5573.20
     - +19.37
     - +14.11
     - +8.09
     - 0.00
     - 1.73
   * - svr
     - shift
     - fec
     - +5526.36
     - +239.05
     - +170.85
     - +131.11
     - 0.00
     - 6.40
   * - svr
     - shift
     - forwarded_clocks
     - +1803.21
     - +66.91
     - +46.17
     - +33.99
     - 0.00
     - 2.98
   * - svr
     - shift
     - resets
     - +239.25
     - no path
     - no path
     - no path
     - 0.00
     - 0.00
   * - svr
     - shift
     - scan_in
     - +5684.96
     - +40.54
     - +23.75
     - +15.42
     - 0.00
     - 1.74
   * - svr
     - shift
     - scan_out
     - +1645.36
     - +4056.32
     - +4041.86
     - +4031.68
     - 0.00
     - 1.74
   * - svr_lane
     - func
     - all paths
     - +76.45
     - +26.17
     - +14.95
     - +9.42
     - 0.00
     - 0.02
   * - svr_lane
     - func
     - decisions
     - +547.25
     - +76.34
     - +50.94
     - +35.31
     - 0.00
     - 0.09
   * - svr_lane
     - func
     - enables
     - +199.16
     - +38.12
     - +22.43
     - +13.58
     - 0.00
     - 0.23
   * - svr_lane
     - func
     - half_inputs
     - +334.62
     - +29.01
     - +16.74
     - +9.42
     - 0.00
     - 0.08
   * - svr_lane
     - func
     - half_outputs
     - +524.91
     - +73.74
     - +49.57
     - +34.67
     - 0.00
     - 0.09
   * - svr_lane
     - func
     - resets
     - +198.55
     - +42.31
     - +23.64
     - +13.63
     - 0.00
     - 0.13
   * - svr_lane
     - func
     - samples
     - +191.60
     - +26.17
     - +14.95
     - +10.07
     - 0.00
     - 0.23
   * - svr_lane
     - func
     - scan
     - +154.40
     - +32.62
     - +17.55
     - +10.61
     - 0.00
     - 0.23
   * - svr_lane
     - shift
     - all paths
     - +848.98
     - +26.19
     - +15.55
     - +9.23
     - 0.00
     - 0.15
   * - svr_lane
     - shift
     - decisions
     - +3821.94
     - +77.09
     - +51.39
     - +35.66
     - 0.00
     - 0.18
   * - svr_lane
     - shift
     - enables
     - +3727.88
     - +39.14
     - +23.02
     - +13.89
     - 0.00
     - 0.15
   * - svr_lane
     - shift
     - half_inputs
     - +3610.42
     - +28.65
     - +16.52
     - +9.23
     - 0.00
     - 0.15
   * - svr_lane
     - shift
     - half_outputs
     - +3799.60
     - +74.48
     - +50.02
     - +35.02
     - 0.00
     - 6.63
   * - svr_lane
     - shift
     - resets
     - +3821.39
     - +41.95
     - +23.41
     - +13.44
     - 0.00
     - 0.15
   * - svr_lane
     - shift
     - samples
     - +3814.43
     - +27.19
     - +15.55
     - +10.38
     - 0.00
     - 0.15
   * - svr_lane
     - shift
     - scan
     - +848.98
     - +33.64
     - +18.14
     - +10.92
     - 0.00
     - 0.15

Against the sign-off SDC in the same session every figure is equal, because the sign-off SDC takes the same
reference register there. One corner a session, the sign-off SDC takes the register nearest that corner's mean,
and the figures move by the clock reconvergence credit between the launching register and the new reference
register. Every figure under 30 ps of slack stays within 1.7 ps, and every figure under 100 ps within 3.0 ps.
The largest moves are 11.7 ps in the hold of the AXI outputs in shift at TT (169 ps of slack) and 6.6 ps in the
lane's setup of its clk_half outputs in shift (3.8 ns of slack). In the lane's case the per-corner register
``u_lms.accumulator[17][15]$_SDFFE_PP0P_`` shares more of the tree with the launching register than
``u_regs.staging[61]$_DFFE_PP_`` does, and the credit is 21.1 ps against 14.3 ps.

The worst slack of each level and mode beside the sign-off reports of the same layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Hand-off SDC (ps)
     - Sign-off SDC by corner (ps)
     - Sign-off report (ps)
     - Hand-off less report (ps)
   * - svr_lane
     - func
     - setup SS
     - +76.45
     - +76.45
     - +80.40
     - -3.95
   * - svr_lane
     - func
     - hold SS
     - +26.17
     - +26.19
     - +25.90
     - +0.27
   * - svr_lane
     - func
     - hold TT
     - +14.95
     - +14.95
     - +14.63
     - +0.32
   * - svr_lane
     - func
     - hold FF
     - +9.42
     - +9.43
     - +9.54
     - -0.12
   * - svr_lane
     - shift
     - setup SS
     - +848.98
     - +848.83
     - +868.88
     - -19.90
   * - svr_lane
     - shift
     - hold SS
     - +26.19
     - +26.19
     - +26.14
     - +0.05
   * - svr_lane
     - shift
     - hold TT
     - +15.55
     - +15.55
     - +15.14
     - +0.41
   * - svr_lane
     - shift
     - hold FF
     - +9.23
     - +9.22
     - +9.54
     - -0.31
   * - svr
     - func
     - setup SS
     - +13.35
     - +13.35
     - +25.07
     - -11.72
   * - svr
     - func
     - hold SS
     - +28.63
     - +28.63
     - +26.08
     - +2.55
   * - svr
     - func
     - hold TT
     - +18.55
     - +18.55
     - +17.56
     - +0.99
   * - svr
     - func
     - hold FF
     - +10.46
     - +10.67
     - +8.55
     - +1.91
   * - svr
     - shift
     - setup SS
     - +239.25
     - +239.25
     - +251.24
     - -11.99
   * - svr
     - shift
     - hold SS
     - +19.37
     - +17.70
     - +15.54
     - +3.83
   * - svr
     - shift
     - hold TT
     - +13.94
     - +14.01
     - +11.56
     - +2.38
   * - svr
     - shift
     - hold FF
     - +8.09
     - +8.68
     - +5.60
     - +2.49

The sign-off command extracts its own parasitics, while the hand-off SPEF is the flow's, and this accounts for most
of the difference. Timed with the sign-off SDC on the sign-off command's parasitics, one corner a session, the
top gave setup +24.98 ps in func and +251.36 ps in shift at SS (report +25.07 and +251.24), and hold +27.45 ps in
func at SS, +15.20 ps in shift at SS and +6.71 ps in shift at FF (report +26.08, +15.54 and +5.60). The lane gave
+80.32 ps setup and +25.90 ps hold in func at SS (report +80.40 and +25.90). What remains, up to 1.4 ps in hold,
lies between the router's timer and the sign-off command's. The lane's shift setup stays 20 ps apart with either
parasitics (19.9 and 20.0 ps). There the sign-off command took ``u_input.line[3]$_DFF_P_``, on the clk_core
branch, as the reference of scan_out, where the router's session of the same SDC takes a register on the clk_half
branch.

Two more checks were run by hand and are not part of the target. A copy of the lane's functional hand-off SDC
without its reference pins failed the comparison in 32 figures, by up to 138 ps (hold at SS), so the check sees
a budget that counts from the wrong point. OpenSTA 3.1.0 on its own read the hand-off SDC of the top in func at
SS and of the lane in func at FF without a warning on the SDC and without the sign-off file, and gave setup
+13.44 ps and hold +28.73 ps for the top (router +13.35 and +28.63) and hold +10.00 ps for the lane (router
+9.42).

``make handoff-compare-selftest`` fails the comparison on the bad case in ``tests/cases/handoff_bad``: a group
3.43 ps apart, a group missing on the hand-off side, a figure missing on the sign-off side and a line that is no
report line.

Not checked: a commercial timer, and the hand-off timing inside a full ``make signoff``. H-1 ran on views copied
into a build folder of its own from the baseline's routed databases.

H-2: release 1.1
----------------

``make handoff-timing`` ran inside the clean-checkout ``make signoff`` of release 1.1 (run C-4, whose layouts C-5
repeats) and passed::

   handoff timing: PASS, every port group within 2 ps

Every port group agreed with the sign-off SDC in the same session within 0.00 ps. Beside the sign-off reports of
the same layouts (hand-off session minus report, ps)::

   svr_lane func setup_SS  -3.88   hold_SS +0.47   hold_TT -0.85   hold_FF -0.71
   svr_lane shift setup_SS -21.29  hold_SS +0.47   hold_TT -0.70   hold_FF -0.75
   svr func setup_SS       -9.13   hold_SS +1.09   hold_TT +1.06   hold_FF +1.22
   svr shift setup_SS      -13.72  hold_SS +3.24   hold_TT +3.21   hold_FF +3.98

As in H-1, the setup differences come from the parasitics (the hand-off SPEF is the flow's extraction, and the
sign-off command extracts its own), and the lane's shift setup from the register that each session takes as the
reference of ``scan_out``. The top's shift hold reads up to 4.0 ps better from the hand-off views than in the
sign-off report, so a chip team that times the block from them keeps that much in hand against the sign-off
figure. The table of H-2, written by ``checks/handoff_compare.py``:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Port group
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
     - Largest difference from the sign-off SDC (ps)
     - The same, by corner (ps)
   * - svr
     - func
     - all paths
     - +66.64
     - +35.18
     - +22.89
     - +15.01
     - 0.00
     - 0.00
   * - svr
     - func
     - axi_inputs
     - +215.68
     - +206.81
     - +145.73
     - +113.53
     - 0.00
     - 0.00
   * - svr
     - func
     - axi_outputs
     - +480.06
     - +89.49
     - +61.19
     - +43.17
     - 0.00
     - 0.00
   * - svr
     - func
     - converter
     - +198.10
     - +50.81
     - +34.05
     - +22.85
     - 0.00
     - 0.38
   * - svr
     - func
     - fec
     - +687.73
     - +71.51
     - +52.49
     - +38.77
     - 0.00
     - 0.00
   * - svr
     - func
     - forwarded_clocks
     - no path
     - no path
     - no path
     - no path
     - 0.00
     - 0.00
   * - svr
     - func
     - resets
     - +114.67
     - no path
     - no path
     - no path
     - 0.00
     - 0.00
   * - svr
     - func
     - scan_in
     - +122.31
     - +50.16
     - +33.35
     - +24.51
     - 0.00
     - 0.37
   * - svr
     - func
     - scan_out
     - +107.04
     - +529.25
     - +512.55
     - +501.57
     - 0.00
     - 0.38
   * - svr
     - shift
     - all paths
     - +114.67
     - +26.03
     - +17.09
     - +13.88
     - 0.00
     - 0.93
   * - svr
     - shift
     - axi_inputs
     - +5492.35
     - +26.03
     - +17.09
     - +13.88
     - 0.00
     - 0.93
   * - svr
     - shift
     - axi_outputs
     - +5529.62
     - +235.20
     - +166.08
     - +125.81
     - 0.00
     - 12.78
   * - svr
     - shift
     - converter
     - +5610.23
     - +30.47
     - +21.06
     - +14.31
     - 0.00
     - 0.93
   * - svr
     - shift
     - fec
     - +5543.65
     - +226.79
     - +163.78
     - +126.31
     - 0.00
     - 7.11
   * - svr
     - shift
     - forwarded_clocks
     - +1787.77
     - +99.30
     - +69.08
     - +52.64
     - 0.00
     - 2.62
   * - svr
     - shift
     - resets
     - +114.67
     - no path
     - no path
     - no path
     - 0.00
     - 0.00
   * - svr
     - shift
     - scan_in
     - +5656.44
     - +29.81
     - +20.36
     - +15.97
     - 0.00
     - 0.93
   * - svr
     - shift
     - scan_out
     - +1649.68
     - +4048.72
     - +4036.82
     - +4027.63
     - 0.00
     - 0.93
   * - svr_lane
     - func
     - all paths
     - +85.19
     - +25.10
     - +13.82
     - +7.58
     - 0.00
     - 0.03
   * - svr_lane
     - func
     - decisions
     - +549.25
     - +73.13
     - +48.54
     - +33.62
     - 0.00
     - 0.27
   * - svr_lane
     - func
     - enables
     - +203.45
     - +32.93
     - +18.67
     - +10.74
     - 0.00
     - 0.82
   * - svr_lane
     - func
     - half_inputs
     - +325.03
     - +29.69
     - +16.53
     - +9.24
     - 0.00
     - 0.26
   * - svr_lane
     - func
     - half_outputs
     - +525.75
     - +73.19
     - +49.56
     - +35.12
     - 0.00
     - 6.87
   * - svr_lane
     - func
     - resets
     - +208.24
     - +42.64
     - +25.19
     - +14.35
     - 0.00
     - 0.82
   * - svr_lane
     - func
     - samples
     - +205.71
     - +26.73
     - +13.82
     - +7.58
     - 0.00
     - 0.81
   * - svr_lane
     - func
     - scan
     - +151.91
     - +29.60
     - +15.62
     - +9.83
     - 0.00
     - 0.82
   * - svr_lane
     - shift
     - all paths
     - +854.04
     - +25.10
     - +13.52
     - +7.37
     - 0.00
     - 0.08
   * - svr_lane
     - shift
     - decisions
     - +3824.73
     - +72.76
     - +48.22
     - +33.33
     - 0.00
     - 4.15
   * - svr_lane
     - shift
     - enables
     - +3733.19
     - +32.45
     - +18.37
     - +10.53
     - 0.00
     - 0.08
   * - svr_lane
     - shift
     - half_inputs
     - +3599.73
     - +30.11
     - +16.83
     - +9.48
     - 0.00
     - 0.08
   * - svr_lane
     - shift
     - half_outputs
     - +3810.01
     - +65.80
     - +44.67
     - +31.96
     - 0.00
     - 4.56
   * - svr_lane
     - shift
     - resets
     - +3829.39
     - +42.16
     - +24.89
     - +14.18
     - 0.00
     - 0.08
   * - svr_lane
     - shift
     - samples
     - +3829.56
     - +26.25
     - +13.52
     - +7.37
     - 0.00
     - 0.08
   * - svr_lane
     - shift
     - scan
     - +854.04
     - +29.12
     - +15.32
     - +9.62
     - 0.00
     - 0.08

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Hand-off SDC (ps)
     - Sign-off SDC by corner (ps)
     - Sign-off report (ps)
     - Hand-off less report (ps)
   * - svr_lane
     - func
     - setup SS
     - +85.19
     - +85.19
     - +89.07
     - -3.88
   * - svr_lane
     - func
     - hold SS
     - +25.10
     - +25.10
     - +24.63
     - +0.47
   * - svr_lane
     - func
     - hold TT
     - +13.82
     - +13.85
     - +14.67
     - -0.85
   * - svr_lane
     - func
     - hold FF
     - +7.58
     - +7.59
     - +8.29
     - -0.71
   * - svr_lane
     - shift
     - setup SS
     - +854.04
     - +854.10
     - +875.33
     - -21.29
   * - svr_lane
     - shift
     - hold SS
     - +25.10
     - +25.10
     - +24.63
     - +0.47
   * - svr_lane
     - shift
     - hold TT
     - +13.52
     - +13.48
     - +14.22
     - -0.70
   * - svr_lane
     - shift
     - hold FF
     - +7.37
     - +7.45
     - +8.12
     - -0.75
   * - svr
     - func
     - setup SS
     - +66.64
     - +66.64
     - +75.77
     - -9.13
   * - svr
     - func
     - hold SS
     - +35.18
     - +35.18
     - +34.09
     - +1.09
   * - svr
     - func
     - hold TT
     - +22.89
     - +22.89
     - +21.83
     - +1.06
   * - svr
     - func
     - hold FF
     - +15.01
     - +15.01
     - +13.79
     - +1.22
   * - svr
     - shift
     - setup SS
     - +114.67
     - +114.67
     - +128.39
     - -13.72
   * - svr
     - shift
     - hold SS
     - +26.03
     - +26.96
     - +22.79
     - +3.24
   * - svr
     - shift
     - hold TT
     - +17.09
     - +17.48
     - +13.88
     - +3.21
   * - svr
     - shift
     - hold FF
     - +13.88
     - +14.21
     - +9.90
     - +3.98
