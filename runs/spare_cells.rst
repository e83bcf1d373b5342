Spare cells
===========

Release 1.1 adds spare-cell clusters to both levels (specification, section Spare cells). Three runs in the
working build decided the set and its placement before the clean-checkout run.

L-S7: a spare flop is refused
-----------------------------

The first set had a tenth cell in each cluster, an SDFHx1 with D, SI and SE tied low and its clock pin left
open, 24 clusters in the lane. The layout was clean, but sign-off failed its constraint check on every spare
flop::

   FAIL  constrained  16 of 19 items passed
         fail clock/func: 24 register clock pins have no clock: spare_000_flop/CLK, spare_001_flop/CLK, ...
         fail registers: 24 registers are clocked in no mode: spare_000_flop/CLK, ...

A register that no clock reaches is an unclocked register to the command in every mode, and tying its clock pin
changes nothing in that. We took the flop out of the set. The same run also failed the netlist checks, because
each cluster's tie net and tie cell had the same name (``spare_000_tie``), which a Verilog reader refuses. The
tie net is now ``spare_NNN_low``.

L-S8: the lane with spares
--------------------------

27 clusters of nine cells (243 cells, 26.4 um2) in a 5 x 3 grid and six each beside ``u_regs`` and ``u_lms``.
SIGNOFF PASS, 28 checks, with setup +87.6 ps (func, SS), hold +9.0 ps (FF) and 6.32 mW on the workload at TT.
The floorplan check found all 15 grid cells held, every focus cluster within 2.1 um of a register of its
logic, and every spare fixed from detailed placement on.

The lane keeps its outline (91.53 x 61.02 um, core 5,260.3 um2), which the floorplan script derives from the
synthesized netlist. In release 1.1 (L-S11) its cells take 3,321.4 um2, 63.1% of the core, and 3,295.0 um2 or
62.6% without the spares' 26.4 um2. The top's 684 spares take 74.2 um2 of its 9,655.6 um2 of standard cells.

T-S4: spares between the tap banks
----------------------------------

The top's first placement put its grid below the tap-bank row, but moved the clusters beside the register file
and the tap control into the strips between the tap banks, where most of those registers stand. Sign-off failed
one clock pin's slew at TT::

   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 66.595 ps (at most 60), u_tap_ctrl.ram_read_data_q[92]$_DFFE_PP_/CLK; 1 of 10484 pins over

The pin is one of 28 sinks of a leaf buffer that stood in the strip between tap banks 2 and 3, 13 um from the
sink, with tap-control clusters beside it. The worst clock slew of the top without spares had been 52.0 ps, also
at a ``ram_read_data_q`` register. We took the clusters for the cause and kept the spares below the tap-bank row
and its halo, with a cluster whose logic lies outside that region at its edge, in three staggered rows. The
floorplan check fails a spare in the row (``checks/test_floorplan_check.py``). T-S5 showed that the cause lay
elsewhere.

T-S5: the clean checkout of commit b3b1fcd
------------------------------------------

Run C-3 rebuilt both levels from a clean checkout with the spares below the tap-bank row. The lane passed
(L-S9), and the top failed two checks::

   FAIL  slack   setup/func/SS: -0.082088 ns, u_channelizer.g_component[1].u_hb_r2c.pair_sum[0][2][1]$_DFF_P_/QN
                 to u_channelizer.g_component[1].u_hb_r2c.half_band_data[17]$_DFF_P_/D; 7 of 22659 endpoints miss
   FAIL  clocks  slew/func/TT: 62.621 ps (at most 60), u_tap_ctrl.ram_read_data_q[92]$_DFFE_PP_/CLK

The new placement left the channelizer's half-band adder chains 132 ps short when the ECO began, and its three
rounds reached -108 ps in the router. The ECO now aims for 10 ps of setup in hand, with six rounds and the extra
ones that a narrow miss gets. On the same layout that closed setup to +38 ps in the router, and sign-off's slack
check then passed with the clock slew unchanged.

The slew miss was at the same pin as in T-S4, so the spares between the tap banks had not been its cause. The pin
is one of 27 registers on a leaf that the tree builder placed in the strip between tap banks 2 and 3. After the
tree is built, the top hangs each tap bank's clock pin on a tree net of the right arrival (``flow/svr/after_cts.tcl``),
and tap bank 1's write clock had joined this leaf, whose driver stood 20 um from the bank's pin edge. That wire
was not in the tree builder's balance, and the register at its far end, 14 um from the driver, saw the slow edge.
Each bank's clock pin now has a buffer of its own beside the driver of the net that it joins, so the leaf keeps
its short wires, and the choice of net counts the buffer's 20 ps.

T-S4 also failed ``levels``, since the working build's lane had been rebuilt after its own run, and with it the
record's power, which then left out the lanes. Both depend on the order of the runs, which ``make signoff`` keeps.
Setup was +35.4 ps (func, SS) and hold +13.4 ps. The ECO added 2,095 hold buffers to the 3,447 of the flow, and
the targets' hold-buffer count now reads the ECO's log as well as the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Spares
     - Result
   * - L-S7
     - svr_lane
     - 24 clusters of ten, with a flop
     - FAIL: constrained (unclocked spare flops), netlist checks (tie net named as its cell)
   * - L-S8
     - svr_lane
     - 27 clusters of nine
     - SIGNOFF PASS
   * - T-S4
     - svr
     - 76 clusters of nine, focus clusters between the tap banks
     - FAIL: clock slew 66.6 ps at one pin, levels and record (run order)
   * - T-S5 (C-3)
     - svr
     - 76 clusters of nine, below the tap-bank row
     - FAIL: setup -82.1 ps (func, SS), clock slew 62.6 ps at the same pin
