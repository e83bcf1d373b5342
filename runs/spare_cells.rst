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

L-S12: clocked spare flops in the lane
--------------------------------------

Release 2.0 adds two flops to each cluster, an SDFHx1 on each clock domain (``spare_NNN_flop_core`` and
``spare_NNN_flop_half``), with D, SI and SE on the cluster's tie net and QN open. Their clock pins join the
outputs of the lane's two clock gates when the spares are added after the first global placement, so the tree
builder balances them with the registers. In 1.1 (L-S7) a flop with its clock pin tied was an unclocked register
to the sign-off command; on a clock branch it is an ordinary one. The lane keeps its 27 clusters, now of eleven
cells (297 cells, 46.1 um2, 1.27% of the other placed logic).

The tree builder reached every spare flop through three buffers below its gate, and the spare flop check
(``checks/spare_flops.py``) passed on the placed, clock-tree and routed layouts::

   PASS spare_flop_clocks: 27 on core (at most 3 cells between), 27 on half (at most 3 cells between); roots and
        their copies core u_clocks.u_core_gate.u_icg/GCLK, half u_clocks.u_half_gate.u_icg/GCLK

The sign-off command ran on the routed lane with ``--only design,equiv,rtl,structure,clocks,constrained,placement,
slack``, and all eight checks passed with no new entry in the configuration. The constraint check counted no
register clock pin without a clock and no unconstrained endpoint, the clock check took 2,142 clock pins (2,088
registers and latches and the 54 spare flops), and equivalence compared the 2,087 registers of the synthesized
netlist, since the spare flops feed nothing::

   PASS  equiv        5 of 5 items passed, 168 s
   PASS  constrained  19 of 19 items passed, 527 s
   PASS  clocks       13 of 13 items passed, 527 s

Setup was +92.6 ps (func, SS) and hold +9.5 ps (FF). The floorplan check knew only the nine gate kinds and failed
``spare_clusters`` and ``spare_ties`` on this layout (54 flops of no spare kind, and the flops' data pins on the tie
nets); it now takes a flop of each domain named in ``SPARE_CLOCKS`` as a spare kind whose clock pin is left to
the spare flop check, and every item passed on the globally placed lane of run T3 (27 clusters, 297 cells,
1.31%). The bench, gate simulation, scan shift simulation and the rest of sign-off were not run on L-S12.

T-S6: spare flops at the top, covering the register file, tap control and gather
---------------------------------------------------------------------------------

Every register of ``u_axi_regs``, ``u_tap_ctrl`` and ``u_gather`` must have a spare flop of each domain within
20 um (x plus y, centre to centre). On 1.2's placed top these 1,281 registers stand from the hub's south channel to
the channel north of the tap banks, 872 of them tap control, many in the strips between the banks, and the grid and
focus clusters below the bank row left 168 register-file, 110 tap-control and 129 gather registers more than 20 um
from the nearest cluster's centre in a straight line (at most 46.6 um). The clusters beside the register file and tap control are therefore replaced by
a cover: after an 8 x 4 grid in the hub, clusters are added at register positions until every such register is
within 14 um of one at global placement, between the tap banks and in the channels too. The top's clk_core flops
hang on the root clock mux's output and its clk_half flops on the clk_half gate's.

The first run counted each register where global placement left it. Gather registers that it put in the ring east
of the lanes were moved into the logic's region afterwards, and the routed top had 69 clusters and 9 registers
beyond the reach (at most 25.5 um). The tree builder had also made three copies of the root clock mux (CTS-0908),
and each spare clk_core flop hung on a copy. The spare flop check now takes a cell of the root's function with
every input on the root's nets as a copy of the root, and a cell that differs in one input as another cell.

The second run counted those registers at the region's nearest point, but the point lay on the region's east side,
where no row reaches, and the two clusters meant for it were put 30 um south of it. The third run held such a
point half a cluster's width inside the region, and every register came within 16.0 um (clk_core) and 17.0 um
(clk_half) of a spare flop at detailed placement, with 48 clusters. That is 528 cells, 0.84% of the top's other
logic, below the floorplan check's 0.9%, so the last run put back four focus clusters beside the register file
and eight beside the tap control, in the hub below the bank row (``SPARE_FOCUS`` may not be left empty, since the
floorplan check then reads the next line as its value). It was run through the clock tree::

   spare cells: 1281 registers to cover within 14 um, 904 beyond the other clusters, 17 clusters added
   spare cells: 61 clusters, 671 cells
   PASS spare_flop_clocks: 61 on core (at most 7 cells between), 61 on half (at most 3 cells between)
   PASS spare_flop_reach: 1281 registers (169 u_axi_regs.*, 872 u_tap_ctrl.*, 240 u_gather*); nearest flop at
        most 15.4 um for core (u_gather.blank_count[19]$_DFFE_PP_), 15.3 um for half (u_gather.fec_data[65]$_DFF_P_)

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters
     - Farthest register from a clk_core / clk_half spare flop (um)
     - Registers beyond 20 um
   * - 1.2 (release build, placed)
     - 76, none with a flop
     - 46.6 to the nearest cluster's centre, straight line
     - 407 (straight line)
   * - T-S6, first run (routed)
     - 69
     - 25.5 / 24.9
     - 9
   * - T-S6, third run (placed)
     - 48
     - 16.0 / 17.0
     - 0
   * - T-S6, last run (placed / clock tree)
     - 61
     - 15.7 / 15.8, then 15.4 / 15.3
     - 0

Setup at the clock tree was +269.7 ps on clk_core at SS in the router's estimate. The floorplan check now counts
the cover clusters (``SPARE_COVER``) without a fixed number and lets them stand outside the hub slot. The same
settings were routed in run T3 with the rest of release 2.0's changes (63 clusters, 693 cells, 126 spare flops):
the spare flop check passed on the routed top (every register of the three units within 15.7 um of a clk_core
flop and 16.7 um of a clk_half flop), and the floorplan check passed every spare item at global placement but
failed two at detailed placement: ``spare_place`` (27 cells of the focus clusters legalized just north of the hub
slot, at y = 131.8 to 133.1 um) and ``keep_out`` (3 logic cells west of the hub). That check at the top is not a
step of ``make signoff``; both items stay open. The top's sign-off was not run on T3.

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
   * - L-S12
     - svr_lane
     - 27 clusters of eleven, a clk_core and a clk_half flop in each
     - sign-off PASS in the eight checks run; floorplan check passes (run T3)
   * - T-S6
     - svr
     - 8 x 4 grid, 4 + 8 focus and 17 cover clusters of eleven, a clk_core and a clk_half flop in each
     - through the clock tree; every register of the three units within 15.4 um of a spare flop of each domain;
       routed in T3 (within 15.7 / 16.7 um); floorplan check fails spare_place and keep_out at detailed placement
