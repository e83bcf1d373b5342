Closure
=======

Both levels of release 1.1 are signed off by the sign-off command from one ``make signoff`` on a clean checkout
(run C-5, with L-S11 and T-S7 in ``runs/``). This page gives the hold report that the requirements ask for at
each level. The record of how the top's clock, hold and drop misses were first closed is in the top closure
record, and that of the spare cells in the spare-cell record.

Hold report
-----------

The report is written by ``make hold-report`` (``checks/hold_report.py``) from the routed netlists and extracted
parasitics of that run, one timer session for each mode and corner, with the sign-off constraints and propagated
clocks. It is the only table of hold slack by path group. The top is timed with each lane by its timing view of
the same corner and each tap bank by the kit's typical view, so its rows are estimates, and the lanes' own
registers are left to the lane's rows. Hold buffers are the cells that hold repair and the hold ECO added, counted
by their names.

Path groups
~~~~~~~~~~~

Each path counts in one group at most.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Group
     - Mode
     - Paths
   * - clk_core to clk_half
     - func
     - Launched by clk_core and captured by clk_half, fec_clk or axi_clk, from a register, latch or input port of
       the level's own logic to a register or latch of its own. An input port counts with the clock of its
       budget, so scan_in, which is on clk_core in the functional mode, to the first flop of a chain on clk_half
       is in this group.
   * - clk_half to clk_core
     - func
     - The same in the other direction.
   * - Tap-bank (SRAM) pins
     - func
     - Every path that ends at a tap-bank input, on the read port (checked at rclk, on clk_core) or on the write
       port (checked at wclk, on clk_half), and every path from the read data, which leaves the bank at rclk.
       The read address runs from clk_half registers in the tap control to the read port on clk_core. It is
       counted here and not as clk_half to clk_core. The lane holds no tap bank.
   * - Scan shift
     - shift
     - Every path captured by scan_clk in the shift mode: flop to flop along the chains, through the lockup
       latches, and from the input ports, which have a quarter of the scan_clk period in this mode.

Paths that start or end at a lane pin of the top are in neither crossing group, because the lane's timing view
refers every pin to its clk_core pin, whatever register inside serves it. The lane's own crossings are in the
lane's rows, and the JSON file keeps the top's worst lane-pin path as ``block_pins``. Where the worst path to an
endpoint starts at a tap-bank or lane pin, the report times that endpoint again from the level's own registers
and ports, so that a crossing behind it is still counted. The report fails when a crossing group's worst path
starts or ends at a tap-bank or lane pin, or when a tap-bank group's worst path does not touch a tap bank.

Release 1.0 counted the read address in both the tap-bank group and the clk_half to clk_core group, while the
flat timing of ``make targets`` counted it in the tap-bank group alone, so the two tables of the top disagreed.
The table of ``make targets`` is gone, and its hold-buffer and SLVT shares remain.
On the layout of 1.0, the rule above gives the following for the top (ps at SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Group
     - Read address in both groups (1.0)
     - Each path in one group
   * - clk_half to clk_core
     - +126.3 / +73.2 / +40.6
     - +494.3 / +493.8 / +492.6
   * - Tap-bank (SRAM) pins
     - +86.2 / +43.8 / +16.3
     - +58.5 / +43.8 / +16.3

The tap-bank group at SS is now the read data into the tap control (+58.5 ps), which 1.0 counted as clk_core to
clk_half without changing that group's worst path. The other groups are unchanged.

Why the figures differ from sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command gives one worst hold slack for each mode and corner, for example +13.8 ps in the functional
mode and +9.9 ps in shift at FF in T-S7 (+8.6 and +5.6 ps in T-S3 of release 1.0). The report's figures differ
from it for two reasons.

* The paths differ. Sign-off takes the worst of every hold check of the mode, and each group holds a part of
  them. In the functional mode the worst path at FF runs between two channelizer registers on clk_core in
  T-S7 (from a converter input to its capture flop in T-S3), which is in none of the four groups. The JSON file keeps the worst of all paths of each mode as
  ``all_paths_func`` and ``all_paths_shift``. In the shift mode the scan shift group holds every path, so both figures are of the same kind.
* The parasitics differ. The report reads the flow's extracted file, and the sign-off command extracts its own
  from the final layout. Wire capacitances on the clock tree differ by a few percent between the two, so the
  clock arrivals move by a few ps, and with them the mean arrival that the port budgets are counted from.

Both read each lane by its timing view and each tap bank by its typical view. Neither is flat timing. On the
layout of 1.0 we ran the top's sessions once more with the sign-off command's own parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flow's parasitics
     - Sign-off's parasitics
     - Sign-off
   * - Scan shift at SS
     - +17.7
     - +15.2
     - +15.5
   * - Scan shift at FF
     - +8.7
     - +6.7
     - +5.6
   * - All functional paths at FF
     - +10.7
     - +9.6
     - +8.6

With the sign-off command's parasitics the worst path is the sign-off's own in each row. We have not traced the
0.3 to 1.1 ps that remain. The flat timing of ``make targets`` reads the lanes' netlists with their parasitics
under each copy and judges the worst setup and hold of all paths, without groups.

.. include:: hold_report.rst

Release 2.0: the lane's port hold and the top's setup after routing
-------------------------------------------------------------------

C-8 gave the lane +5.8 ps (functional) and +5.1 ps (shift) of hold at FF, below release 1.2's +8.3 and +8.0, on
the input ports' paths (``sc_data[23]`` to ``u_input.line[23]``). The lane's flow repairs hold to 10 ps on its own
estimate before routing, and nothing repaired it after. The lane now gets the top's routed ECO (``tools/eco.tcl``
from ``make svr_lane-eco``): hold in both modes at SS, TT and FF on the extracted routed wires, with 15 ps kept.
The ECO's timing read 5.5 ps before repair, as sign-off did, and sign-off read +15.4 ps after it (run L-H1, 671
hold buffers, +0.024 mW).

The top's setup after routing moves by tens of picoseconds with any change of placement. After the lockup latch
and the focus spares were kept inside the hub (commit 1deeb9a), the routed top had -21.7 ps before its ECO, the
ECO ended at +13.6 ps and sign-off read +21.6 ps (run T-A1), under the 25 ps that 2.0 keeps; the path was a
half-band adder chain with a 17.9 fF wire after a rebuffer. An ECO with 25 ps of setup and 18 ps of hold in hand
took 5,584 hold buffers in its first round and its routing did not converge (run T-A2, stopped). With the placer's
own buffering dropped (``GPL_KEEP_OVERFLOW = 0``, run T-B1) the routed top had +32.9 ps before its ECO and
sign-off read +38.2 ps of setup and +14.4 ps of hold at FF with the ECO's margins unchanged (10 ps setup, 15 ps
hold). That is the placement of release 2.0.

Run F-1 (clean checkout of commit b4b46c7) rebuilt T-B1's layouts byte for byte, and its top failed the sign-off's
electrical check on one item: repair after placement had rebuilt the logic behind ``s_axi_wdata[23]`` and folded
the port's input buffer into it (``remap85973``), so the port met logic with no buffer between. T-B1 had run only
the slack and power checks and did not show it. The top's port buffers are now dont_touch from the end of global
placement (``flow/common/port_buffers.tcl``, commit e5faf16), and run F-2 rebuilt the top from its floorplan with
that alone changed; the lane's layout is unchanged (its DEF equals F-1's by MD5).

Release 2.0: port budgets in the ECO, the spares' reach and the models' ports
-------------------------------------------------------------------------------

F-2's top read +6.8 ps of hold at FF in scan shift on two input ports (``adc_s2_data[56]``, ``s_axi_awaddr[11]``),
where the routed ECO had read +15.0 ps on the same layout. Both constraints give the input delays of those ports
with ``-reference_pin``, a register whose clock arrival lies nearest the tree's mean, which the SDC chooses as it
is read. The ECO read its SDCs before it had set its corners and before it had extracted the wires, so it chose on
the session's default corner with no wires: a spare flop that arrives 10.3 ps after the mean once the wires count
(``spare_048_flop_half``, 282.4 ps at FF). Sign-off, one corner a run with its own extraction, chose a
half-band register at 272.3 ps. With the corners and the extracted wires set first and the SDCs read after them
(``tools/eco.tcl``), the ECO chose a ten-point DFT register at 271.05 ps and read the two ports at +10.8 and
+9.7 ps on F-2's layout (probe on F-2's database); the 4 ps left between it and sign-off's +6.8 are the two
extractions. The ECO's setup margin at the top went from 10 to 27 ps: flat timing with the lanes' netlists read
what the ECO read (F-2: +22.4 against +22.41 ps on the same DFT path), and the flat check wants 25.

F-2's summary of the ECO (``stages/eco.txt``) also printed, for each scene, the first path group's worst path
instead of the worst of all groups: +122.8, +88.2 and +66.6 ps of functional hold at SS, TT and FF, which the
records of F-2 took as the top's figures. Sign-off read +27.5, +14.8 and +11.7 ps there, on
``adc_s2_data[56]``, so F-2's functional hold at FF was also below release 1.2's +13.8 ps. The ECO's own rounds
judge the worst path over all scenes (its ``RCX-0911`` lines), so its repair was not misled, only the summary.

The spare-flop check failed on F-2 on one register of the register file (``u_axi_regs.w_data[16]``), 39.6 um from
the nearest spare flop against the 20 um asked. The clusters that cover the register file, tap control and gather
are placed after global placement, when registers that still stand outside their region count at its nearest
point; the registers piled at the region's north edge were then spread along its edge row by legalization, this
one 29 um. After the top's last detailed placement, ``flow/common/spare_cover.tcl`` now gives each such register
that has no spare flop of each domain within 18 um a cluster among its neighbours. On F-2's placement that was one
cluster; 14 um would have taken 11 clusters for 28 registers. The floorplan check passed 19 of 19 with 67 clusters,
the spare-flop check at most 17.5 um.

The timing models missed flat timing by 3.0 to 4.3 ps on ``scan_out[2]`` and ``scan_out[4]`` in F-2. The views were
right; the project's judge read them wrongly. A model's output pin carries its port net's wire as its capacitance
(4.47 and 4.10 fF there, at most 0.8 fF elsewhere, since the two ports' buffers stood 44 and 39 um from their
pins after the tree), and the model's table counts that wire in the net's load, as a timer does; the judge read
the table at the 5 fF load alone. Read at the load plus the pin's capacitance (``checks/models_flat.py``), F-2's
models were within 2.3 ps of flat timing on every arc and ``scan_out[2]`` within 0.1 ps; with the pins'
capacitances set to zero the judge gave the eleven misses again. The self-test gained a case with 20 fF on every
``scan_out`` pin, which fails 192 arcs.

Run F-3 (one ``make signoff`` of commit 3f7dafd from a clean checkout) built both levels with these changes. The
lane's ECO read +6.0 ps of hold before repair (F-1: +4.4) and put 646 hold buffers in; sign-off read +33.8 ps of
setup and +15.2 ps of hold at FF in both modes (L-S17). The top's routed setup was +48.5 ps before its ECO, so the
ECO repaired hold alone (4,088 buffers, -50.1 ps before, +15.0 after); sign-off read +53.9 ps of setup at SS and
+14.2 ps of hold at FF in both modes (T-S13), above release 1.2's +13.8 and +9.9, and the flat check +27.4 ps of
setup (now a lane's FIR path) and +15.0 ps of hold at FF. One cluster was added after legalization, and every
register of the register file, tap control and gather has a spare flop of each domain within 20 um. A trial of the
same commit's top on F-2's lane (run T-C1, the sign-off's slack and electrical checks) had read +37.0 and +14.3 ps.

Run F-4 (one ``make signoff`` of commit 9e5982f from a clean checkout, release 2.1) laid out both levels anew from
the RTL with the lane's swap mend and the same flow. The lane's ECO read +9.4 ps of hold before repair and put
553 hold buffers in; sign-off read +38.3 ps of setup and +15.3 ps of hold at FF in both modes (L-S18). The top's
routed setup was +43.3 ps before its ECO, so the ECO again repaired hold alone (4,007 buffers, -34.3 ps before,
+15.0 after); sign-off read +50.8 ps of setup at SS and +13.9 ps of hold at FF in both modes (T-S14), and the flat
check +33.5 ps of setup (a lane's FIR path) and +15.0 ps of hold at FF. Every register of the register file, tap
control and gather has a spare flop of each domain within 17.5 um.

Parasitics against the sign-off's extraction
--------------------------------------------

On release 1.2's layout the flat check gave the top 36.8 ps of setup at SS on ``s_axi_rdata[1]`` and the sign-off
command 56.9 ps. ``make extraction-compare`` (the last step of ``make signoff``) times the 20 worst setup paths of
each level at SS in the functional mode twice, once with the flow's parasitics (``6_final.spef``) and once with the
sign-off run's own extraction of the same layout (``parasitics/SS.spef``), with the same netlist, constraints and
views, so that only the parasitics differ. Each difference over 10 ps is broken down by part and by stage.

Release 1.2 (C-7's layouts). With the sign-off's extraction the ``s_axi_rdata[1]`` path has 56.6 ps, so the whole
difference is parasitics: +21.0 ps from the data path's cell delays, -1.0 from its net delays and -0.8 from the
input delay's reference. The flow's extraction gives the path's data nets 6.7% more wire capacitance (56.2 against
52.7 fF) with resistance within 2%, and four weak drivers on 1 to 2.4 kohm wires take 18.5 ps of it. The lane's
21 endpoints differed by 3.4 to 5.8 ps; 13 of the top's 32 by more than 10 ps, all in the same direction.

Release 2.0 candidate (C-8). Lane: 23 endpoints, the sign-off 2.8 to 7.4 ps better than the flow, none by more than
10 ps; every one of them ends in the FIR. Top: 22 endpoints, 4 differ by more than 10 ps, all in the channelizer's
ten-point DFT of component 1 (ps at SS, change is the sign-off's slack less the flow's):

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_channelizer.g_component[1].u_dft10.``)
     - Flow
     - Sign-off
     - Change
     - Path
   * - ``real_one_i[0][15]``
     - +34.3
     - +46.4
     - +12.1
     - same; data cells -12.0 ps, nets 0.0, clocks +0.1
   * - ``imag_two_i[0][14]``
     - +38.5
     - +50.0
     - +11.5
     - another path to the same endpoint is the sign-off's worst
   * - ``imag_two_i[0][15]``
     - +44.4
     - +55.2
     - +10.7
     - another path to the same endpoint is the sign-off's worst
   * - ``real_one_i[1][14]``
     - +48.3
     - +58.8
     - +10.5
     - same

In each of the four the change is in the data path's cell delays; the net delays, the clocks and the reconvergence
credit move by less than 1 ps. The cause is the capacitance of the two extractions: over the whole top the flow
gives the wires 122.6 pF, 44.7 of it coupling, and the sign-off 113.2 pF, 64.7 of it coupling, so the flow's wires
carry 8% more load, while the resistance agrees within 2% (22,951 against 23,313 kohm). The timer counts coupling
as ground, so only the total moves delay, and cells with small drive on the DFT's short adder wires slow the most
(data-net wire capacitance 19.3 to 19.9% above the sign-off's on these four paths). Every difference is on the flow's side,
so the flow's figure is the safe one, and the flat check (which reads the flow's parasitics) gives 33.3 ps where the
sign-off gives 46.5 ps.

Release 2.0 candidate (lane of F-1, top of F-2). Lane: 22 endpoints, none differing by more than 10 ps. Top: 21
endpoints, none differing by more than 10 ps (``make extraction-compare`` on F-2's build).

Release 2.0 (F-3). Lane: 22 endpoints, none differing by more than 10 ps. Top: 21 endpoints, one differs
by more than 10 ps, ``u_channelizer.g_component[1].u_pfb.branch_i[7][10]`` (flow +56.6 ps, sign-off +67.8 ps,
change +11.2 ps): the same path in both, a chain of full adders from ``u_pfb.history_i[1][2][2]`` that ends in two
hold buffers (HB2xp67, HB1xp67). By part the change is +11.8 ps in the data path's cells, -2.5 ps in the launch
clock and +1.3 ps in the capture clock; the flow gives the data nets' wires 20.5% more capacitance (5.46 against
4.53 fF, the sign-off counting 2.26 fF of it as coupling where the flow counts 0.48), with resistance within 2.2%,
and the two hold buffers on their longer wires take 4.5 ps of the change. It is the same cause as C-8's four: the
flow's extraction carries more load (124.9 against 115.2 pF over the whole top), and the flow's figure is the safe
one (``make extraction-compare`` on F-3's build).

Release 2.1 (F-4). Lane: 22 endpoints, none differing by more than 10 ps. Top: 23 endpoints, two differ by more
than 10 ps, ``u_channelizer.g_component[0].u_hb_r2c.half_band_data[17]`` (flow +52.4 ps, sign-off +62.4 ps,
change +10.0 ps) and ``u_channelizer.g_component[2].u_pfb.branch_i[4][9]`` (flow +56.4 ps, sign-off +68.4 ps,
change +12.0 ps), each the same path in both. By part the change is +10.3 and +10.2 ps in the data path's cells
(and +1.4 ps in the launch clock of the second). It is the same cause again: over the whole top the flow gives
the wires 124.8 pF (45.3 of it coupling) and the sign-off 115.1 pF (65.4 coupling), with resistance within 1.6%,
and the flow's figure is the safe one (``make extraction-compare`` on F-4's build).

Release 2.0: what was left as it is
-----------------------------------

These were seen in F-3 and not changed, because none of them moves a figure that sign-off or the project's checks
judge:

* The top's ``6_final.timing.txt``, the flow's stage summary, reports each clock's first path group. For clk_core
  that is the reset input's max-delay group (+244.7 ps in F-3), not the worst setup, which the sign-off and the
  ECO's rounds read over all groups.
* The ECO's summary lines (``stages/eco.txt``) gave each scene's first path group in F-1 to F-3. Commit 51ee126,
  after release 2.0, makes them give the worst over all groups on the final wires. The repair itself judged every
  group in those runs too.
* In the tap-bank clock-edge check's four-state runs, the bench's ``lanes`` argument set reports a change of
  ``fec_data`` on a stopped lane, as with release 1.2's ungated bank. The sign-off's two-state bench passes that
  set.
