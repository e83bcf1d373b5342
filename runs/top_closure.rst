Top closure
===========

Runs T-5 to T-13 took the top from T-4 (not signed off) to a layout that passes every timing, drop and clock
item. Each run was placed and routed from the committed scripts of its day against the routed lane (L-R2) and
judged with the sign-off command's ``slack``, ``electrical`` and ``ir`` checks and with the project's clock and
flat-timing checks. Figures are in ps at SS unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest lane clock pin
     - Flat skew
     - Worst hold (sign-off)
     - Static drop VDD / VSS
     - Other misses
   * - T-4
     - baseline
     - 361.7
     - 113.7
     - -6.2 func, -26.4 shift
     - 5.40% / 4.10%
     - 13 tap-bank leads
   * - T-5
     - soft blockages outside the hub (clock tree only)
     - 295.0 (estimate)
     - 97.9 (estimate)
     - -
     - -
     - 900 logic cells and 402 flops outside the hub
   * - T-6
     - logic put back into the hub, clocks on M5 to M7, new supply grid
     - 269.3
     - 86.4
     - -1.8 func FF, -23.3 shift
     - 1.62% / 1.39%
     - -
   * - T-7
     - T-6 with the hold ECO (8 ps)
     - 269.3
     - 86.4
     - met
     - -
     - slew 346 at the root clock mux
   * - T-8
     - every synthesized cell kept in the hub
     - 272.2
     - 104.9
     - met
     - -
     - slew 380 at the root clock mux
   * - T-9
     - only the clock controller's buffers kept in the hub
     - 271.0
     - 106.2
     - -
     - -
     - -
   * - T-10
     - repeaters on scan_mode
     - 308.0
     - 97.9
     - -0.4 shift TT
     - -
     - -
   * - T-11
     - T-10 with a skew limit of 20 ps for the tree builder
     - 274.6
     - 113.2
     - -4.8 shift TT
     - -
     - -
   * - T-13
     - clk_core at the middle of the west edge, clock root at the hub's centre, ECO with 15 ps
     - 263.8
     - 92.5
     - +5.6 shift FF, +8.6 func FF
     - 1.88% (worst rail)
     - none

T-12 (T-10 with the router's own even-out of the routed tree ahead of the ECO) changed no clock cell and was
dropped.

Clock distribution
------------------

T-4 blocked every site west of the hub, so the branches to lanes 0, 3 and 5 ran up to 150 um without a buffer.
T-5 made the blockages outside the hub soft: global placement keeps logic out of them, and the tree builder and
repair may put buffers there. Legalization and timing repair then moved logic out too (about 900 cells, 402 of
them flops), so from T-6 on the synthesized logic is put back into the hub after each placement step, and clock
nets route on M5 to M7. T-6 met every clock budget on the routed top::

   PASS svr:flat_skew 86.4 ps (every register of the top and the lanes, nominal arrivals; limit 100 ps)
   PASS svr:top_to_block_pin 269.3 ps at u_lane7/clk_core (late derate; budget 300 ps)

The next runs showed that the margins moved by 20 to 40 ps from one placement to the next (T-8 to T-11). The
arrivals of T-10 named the causes: clk_core entered at the south end of the west edge, 345 um from the root mux
at the hub's north side, so the north and south middle lanes (1 and 6) were 45 ps earlier than the corner lanes,
and the top's clk_half registers behind their gate were the latest of all. A tighter skew limit for the tree
builder made it worse (T-11), and evening out the routed tree changed nothing (T-12). T-13 moves the pin to the
middle of the west edge and fixes the root mux and the three clock gates side by side at the hub's centre::

   lane clock pins 246.7 to 263.8 ps (T-10: 255.1 to 308.0)
   PASS svr:flat_skew 92.5 ps    PASS svr:top_balance +3.5 ps    PASS svr:insertion_clk_half 492.5 ps

The latest registers are still the top's clk_half registers that capture the tap banks' read data (458 ps); the
earliest are channelizer registers near the root (366 ps).

Hold at the ports
-----------------

The converter inputs missed hold in func mode by up to 6.2 ps in T-4, and the AXI4-Lite inputs by 26.4 ps in
shift mode. The AXI misses are real to the timer: the scan flop's Liberty view has hold arcs on D with a condition
on SE and one default arc without it, so holding scan_en at 1 leaves D timed, and the AXI registers sit on the
clk_half branch, about 100 ps later than the mean scan_clk arrival that the port budget counts from. No flop of
u_axi_regs is off a chain. The ECO (``tools/eco.tcl``) times the sign-off constraints of both modes at SS, TT and
FF on extracted wires and repairs hold on the routed top. With 8 ps in hand (T-7, T-10) sign-off still found
0.4 to 4.8 ps misses at TT on AXI inputs, so T-13 keeps 15 ps. T-13 added 1,779 hold buffers in three rounds.

Static drop
-----------

A trial on T-4 with supply sites along every M9 strap (run I-1) read 3.35% on VDD, at tap bank 2, so the straps
below M9 and the banks' own supply were at fault as much as the sites. From T-6 on, M8 and M9 straps of each rail
stand 10.8 um apart and are 2 um wide, each tap bank has M5 straps every 2.16 um joined to its M4 pins and the
core's M6, and the DSP's grid joins every M9 strap every 10.8 um. The drop maps (scale 0 to 2.2%, white above)
are in ``doc/figures``: ``svr_drop_vdd_t4.png`` (T-S1 on T-4) and ``svr_drop_vdd_t13.png`` (T-S2 on
T-13), and the same for VSS, drawn by ``flow/svr/drop_map.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - T-4
     - 5.40% at u_tap_bank2
     - 4.10% at u_tap_bank5
   * - I-1 (T-4, dense sites)
     - 3.35% at u_tap_bank2
     - 2.87% at u_tap_bank2
   * - T-6
     - 1.62%, at a clock buffer next to the banks
     - 1.39% at u_tap_bank5
   * - T-13
     - 1.88% (worst of both rails)
     -

Cost and what was left
----------------------

* The top has 68,483 placed cells in T-13 against 56,252 in T-4: repeaters in the channels and 4,271 hold
  buffers (3.38% of the top's standard-cell area). With the lanes that is 258,283 placed cells against about
  242,000.
* 28 logic cells that repair or scan stitching added after the floorplan stand outside the hub, within 40 um of
  it, and 454 synthesized cells stand within 3 um of its edge.
* The worst setup slack fell from +34.7 to +25.1 ps (func, SS) with the ECO's hold buffers.
* The tap-bank clock lead is no longer judged (see the specification's clock budgets); the tap-bank pins meet
  setup and hold at SS, TT and FF.
