Midzorwave-SVR integration notes
================================

The receiver is delivered as one hard block, ``svr``, which the DSP places eight times, once per wavelength. The
copies share nothing. Each has its own converter, its own clk_core from a PLL locked to that converter's sample
clock, its own FEC decoder and its own AXI4-Lite master. These notes give what the DSP needs to place and time
the block. Behaviour at the ports and registers is defined in the interface specification, and the design and
its budgets in the specification.

We name the run behind every measured figure, as in the table of runs. Release 2.1, the current release, is the
clean-checkout run F-4 of ``make signoff`` (lane L-S18, top T-S14) and is not signed off (section Release 2.1
below), and so is release 2.0 (run F-3). Release 1.2 is the clean-checkout run C-7
of ``make signoff``: it rebuilt release 1.1, in which the lane (``svr_lane``) is signed off in run L-S13 and the
top in run T-S9, and applied the metal-only ECO of release 1.2 to both levels, signed off in runs E-L2 (lane) and
E-T2 (top). Release 1.1 was the clean-checkout run C-5 (L-S11, T-S7). Both levels carry spare cells
(specification, section Spare cells). The ECO moves no cell and changes a few wires, so figures of the layout of
1.1 that these notes give stand for 1.2 unless a row names a 1.2 run. Figures that these notes still take from
release 1.0 name its runs (L-R2, L-S4, L-S5, T-13, T-S2). Figures of the top that rest on the lane's timing view (an
abstract) or on the tap bank's only Liberty view, which is typical, are marked as estimates.

Release 2.1
-----------

Release 2.1 is commit 1d62e57, whose build inputs are those of commit 9e5982f that run F-4 built from a clean
checkout. It has the function of release 2.0 with one change at the lane's transfer ports: a lane cancels a
pending tap swap when either of its registered resets is low in the cycle of the swap. In release 2.0 a load
whose swap edge fell at H4 of a half reset, one edge after the cut-off, still swapped in the new taps; in 2.1 it
changes no tap, as the interface specification's section Resets during transfers requires. Software that reloads the taps after every half reset is not affected. Both levels
were laid out anew from that RTL. Their outline, every pin and the lane's LEF pins and size equal releases 1.2
and 2.0 (``make footprint`` on F-4), so 2.1 is a drop-in for both. ID still reads 0x5356_5202, so software
cannot tell 1.2, 2.0 and 2.1 apart by the register file.

Release 2.1 is not signed off. The sign-off command gives SIGNOFF OPEN at both levels, open only on the three power
goals and, at the top, on the levels item, which stays open while the lane's verdict is open. Every other check of
the command and every project check passed on F-4, and the release runs R-L7 and R-T5 fail on those items alone
(run record Clean-checkout sign-off and release).

The hand-off set of release 2.1 is what ``make views`` wrote from F-4's routed layouts, checked by ``make
views-check`` and timed by ``make handoff-timing`` (every port group within 2 ps of the sign-off SDC). The routed
DEFs and GDS are these, by MD5:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``svr_lane``
     - ``svr``
   * - DEF
     - 0a20eb0a3e31de481515453ecfc4db18
     - 440494287eb67c9d361b1d3aacaf07ce
   * - GDS
     - 3cd9dd716cc40621601e02dd03eec8cd
     - 4291437acab96d9cd015857206aa5569

Known open points of release 2.1, with their figures from F-4:

* The lane draws 6.03 mW against its goal of 5.70 mW, the top's own cells 31.55 mW against 28.8 mW, and the block
  92.98 mW against 86.4 mW (91.79 mW with each tap bank counted at 1.5 mW, the goal's basis). Section Power gives
  the figures against release 1.2.
* The scan output buffers are not ``dont_touch`` (only the data port buffers are), so repair and legalization can
  move them. In F-4 each of the eight stands within 2 um of its pin, and the shift models carry at most 0.22 fF of
  pin capacitance on a scan output. F-3 left those of ``scan_out[0]`` and ``scan_out[2]`` about 44 um away (4.5 fF
  on the model's pin), within every limit.
* Every figure at the tap banks' pins rests on the kit's typical view, as in release 1.2.

Hand-off views
~~~~~~~~~~~~~~

``make views`` collects the views of each level from its routed database into ``build/views/svr_lane`` and
``build/views/svr``, and ``make views-check`` checks that every file is there, is not empty and names its level,
and that every timing model times the scan ports of its mode.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - Files
     - Source
   * - GDS
     - ``NAME.gds``
     - The flow's final GDS. The top's holds the lane's layout, merged in from the lane's GDS, and the check
       requires the lane cell in it to hold shapes.
   * - LEF
     - ``NAME.lef``
     - The lane's is the abstract that the top was built with. The top's is written from its routed DEF
       (``flow/views/top_abstract.tcl``): M1 to M7 are blocked over the whole outline, the signal pins stand on
       their edges on M4 and M5, and VDD and VSS are pins on the M8 and M9 straps.
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``; the top's ``svr_shift_SS.lib``, ``svr_shift_TT.lib``,
       ``svr_shift_FF.lib``
     - Written from the extracted layout, one corner and mode a session, from the mode's SDC without its driving
       cell. The top reads the lanes' views of the same corner and the tap bank's typical view. The shift models
       time the scan ports on scan_clk (section Timing models).
   * - Netlist
     - ``NAME.v``
     - The routed netlist. The top's instantiates ``svr_lane``, whose netlist is the lane's own.
   * - DEF
     - ``NAME.def``
     - The routed DEF.
   * - SPEF
     - ``NAME.spef``
     - The flow's extraction. ASAP7's extraction rules hold a single model, so the same file serves SS, TT and
       FF, and its name carries no corner.
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Plain SDC of both modes, written from the routed layout by ``flow/views/handoff_sdc.tcl``. Each port
       budget counts from the clock pin of the register nearest the mean clock arrival at SS, TT and FF
       (section Constraints).

The kit has no layout of the tap-bank macro (``fakeregfile_64x64``). The top's GDS holds an empty cell of that
name at each of its eight places, and the integrator must take its layout from the memory's supplier.

Release 2.0
-----------

Release 2.0 is commit 5c1b160, whose build inputs are those of commit 3f7dafd that run F-3 built from a clean
checkout, with the power recovery of all layers for the function of release 1.2. It is not signed off, open only
on the same power goals as 2.1 (lane 6.09 mW, top 31.45 mW, block 93.39 mW in F-3). Its lane lets a tap swap
through at the edge after the one that registers a half reset (section Release 2.1). Its routed DEFs are lane
cc7d055bc749960fc32b239a465bc039 and top 659e1d93810c56d12f33a08d2fbbc1b2 by MD5, and ``make release-build
RELEASE=5c1b160`` rebuilds them (run B-2).

Release 1.2
-----------

Release 1.2 is a metal-only ECO of both levels of release 1.1 (commit 686a001), made for three changes that the
chip team asked for:

1. FEC bit labeling. The FEC decoder labels each rail of a 16QAM decision with bit 1 set for a positive level and
   bit 0 set for an outer level, so -3 is 01, -1 is 00, +1 is 10 and +3 is 11. Release 1.1 set bit 0 for an inner
   level.
2. A write to ID (0x0000) or LANE_STATUS (0x0008), and a read of TAP_COMMAND (0x0010), end with SLVERR instead of
   OKAY.
3. ID reads 0x5356_5202.

No cell is added, removed, moved or resized, and the outline, the pins, the placement and the clock tree are
those of release 1.1. In each lane six spare inverters invert bit 0 of each rail (``dec_data`` bits 0, 2, 4, 6, 8
and 10) between the decision register and the output buffers. The slicer, the LMS error and the quadrant turn
are unchanged, because a negation inverts bit 1 alone and so commutes with the inversion. In the top, 19 spare
gates near the register file form the new response error and the new ID bits. The changed nets, among them the
tie nets of the clusters that were used, are routed again on M1 to M3 with the wiring of every other net held as
it was. Measured figures elsewhere in these notes that name a run of release 1.1 or 1.0 are of those layouts;
rows that name C-7, E-L2, E-T2 or M-3 are measured on the ECO'd layouts of release 1.2. The ECO changed the
top's worst setup slack at SS from +75.8 to +56.9 ps (E-T2, on the new read-data logic) and moved every other
sign-off slack by less than 0.5 ps.

At the ports the block differs from release 1.1 only here:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Port and case
     - Release 1.1
     - Release 1.2
   * - ``fec_data``, every even bit (bit 0 of each rail, in all eight lanes)
     - Set for an inner level
     - Set for an outer level, as the FEC decoder labels it
   * - ``s_axi_bresp`` of a write to ID or LANE_STATUS
     - OKAY
     - SLVERR
   * - ``s_axi_rresp`` of a read of TAP_COMMAND
     - OKAY, ``s_axi_rdata`` zero
     - SLVERR, ``s_axi_rdata`` zero
   * - ``s_axi_rdata`` of a read of ID
     - 0x5356_5201
     - 0x5356_5202

The new SLVERR responses come after the same 2 clk_half cycles as before and have no other effect. Every other
access keeps its response of release 1.1. The interface specification gives the new rules in full and lists the
rows that changed (section Changes from release 1.1).

The hand-off views of release 1.2 are written from the ECO'd layouts. Apart from the generator's header, two
hand-off SDCs differ from release 1.1's, and only in their reference register: the register nearest the mean
arrival moved by a few tenths of a ps with the rerouted nets, so another register of the same arrival is named.
Every delay, load, driver and exception is unchanged, and the other two SDCs are equal to release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``svr_lane``
     - ``svr``
   * - GDS
     - Changed
     - Changed, and it holds the ECO'd lane
   * - Netlist, DEF, SPEF
     - Changed
     - Changed
   * - LEF
     - Unchanged, and the build checks that it equals release 1.1's
     - Written again from the ECO'd top, and equal to release 1.1's
   * - Liberty
     - Written again from the ECO'd layout
     - Written again from the ECO'd top, the functional and the shift set
   * - Hand-off SDC
     - Written again; the functional SDC names another reference register for clk_half
     - Written again; the shift SDC names another reference register for scan_clk

Masks
~~~~~

The table below gives, for each level, the layers whose masks differ from release 1.1.

.. include:: eco1_masks.rst

Spare cells used
~~~~~~~~~~~~~~~~

The ECO takes for each new gate the nearest free spare of its kind, and the table below lists every spare cell
that it connected at each level.

.. include:: eco1_spares.rst

The spare clusters of releases 1.1 and 1.2 have no flip-flop, because the sign-off command's constraint check
fails a scan flop with its clock tied off as an unclocked register. A fix that needs new state therefore cannot
be made in the metal layers alone and needs a base-layer change.

Outline and pins
----------------

* The outline is 365.90 x 261.31 um (1.400:1, 95,615 um2), the same in every release.
* Signals use M1 to M7 inside the block, and M8 and M9 carry its power grid. The DSP must route nothing across
  the block, because it uses every layer over its whole outline.
* We have built and checked the block in R0 only.
* The hand-off views (GDS, LEF, Liberty at SS, TT and FF with the top's shift models, netlist, DEF, SPEF and the
  plain SDC of both modes) are listed in section Hand-off views above. The kit has no layout of the tap-bank
  macro. The GDS holds an empty cell in its place, and its layout must come from the memory's supplier.

Signal pins stand on the die edge. The positions below are the spans of pin centres along each edge in T-13,
measured from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 40

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - West
     - ``clk_core``, ``core_rst_n``, ``adc_s1_data``, ``adc_s2_data``, ``adc_s3_data`` (242)
     - M4
     - y = 86.4 to 214.5, ``clk_core`` at 126.7 and ``core_rst_n`` at 101.1
   * - East
     - ``fec_clk``, ``fec_data``, ``fec_valid`` (105)
     - M4
     - y = 26.5 to 200.8, ``fec_clk`` at 162.9
   * - North
     - ``axi_clk``, ``half_rst_n``, ``s_axi_*`` (122)
     - M5
     - x = 0.8 to 245.7, ``axi_clk`` at 245.7 and ``half_rst_n`` at 193.2
   * - South
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (19)
     - M5
     - x = 12.4 to 263.0, ``scan_clk`` at 29.9
   * - Top
     - ``VDD``, ``VSS``
     - M9
     - The M9 straps, see `Power`_

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 60

   * - Pin
     - Dir
     - Frequency
     - Use
   * - ``clk_core``
     - in
     - 1.0625 GHz
     - Core clock from the converter's PLL. It clocks the converter port.
   * - ``fec_clk``
     - out
     - 531.25 MHz
     - Forwarded clk_half. The FEC decoder must sample ``fec_data`` and ``fec_valid`` on it.
   * - ``axi_clk``
     - out
     - 531.25 MHz
     - Forwarded clk_half. The AXI4-Lite master must run on it.
   * - ``scan_clk``
     - in
     - 125 MHz
     - Scan clock, used in shift mode only

None of these clocks is asynchronous to another. Inside the block clk_half is made from clk_core by clock gates
that open on alternate cycles, so every clk_half edge is a rising clk_core edge through the same kind of cell,
and clk_half is high for half a clk_core period (25% duty cycle). In the SDC it is a generated clock with edges
1, 2 and 5 of clk_core. Every path between the two clocks is a single-cycle path, timed both ways without
exception.

``fec_clk`` and ``axi_clk`` are two more gated branches of the same kind, driven straight to their pins. Their
rising edges are clk_core rising edges and their period is two clk_core cycles. At the release of a core reset
one period can last three clk_core cycles, and no period is ever shorter than two. Both keep running while the
core reset is asserted. In shift mode they carry scan_clk, and the FEC decoder and the AXI master must ignore
them while ``scan_mode`` is high. The FEC and AXI port budgets count from these pins, and the block's
insertion delay does not enter them.

Insertion and skew from the block pins, in ps:

.. list-table::
   :header-rows: 1
   :widths: 44 9 9 9 10 19

   * - Figure
     - SS
     - TT
     - FF
     - Limit
     - Run
   * - ``clk_core`` pin to the latest register, late derate
     - 395.5
     -
     -
     - 595
     - C-7, flat check, release 1.2
   * - ``clk_core`` pin to the latest clk_half register, late derate
     - 407.2
     -
     -
     - 714
     - C-7, flat check, release 1.2
   * - ``clk_core`` pin to the mean clk_core register of the top
     - 350.1
     - 262.5
     - 214.5
     -
     - M-3, release 1.2
   * - ``clk_core`` pin to the mean clk_half register of the top
     - 361.7
     - 270.0
     - 220.1
     -
     - M-3, release 1.2
   * - ``scan_clk`` pin to the mean register of the top in shift
     - 560.0
     - 399.9
     - 310.9
     -
     - M-3, release 1.2
   * - ``clk_core`` pin to the ``fec_clk`` pin, early derate
     - 462.8
     - 342.9
     - 277.5
     -
     - M-3, release 1.2
   * - ``clk_core`` pin to the ``axi_clk`` pin, early derate
     - 454.1
     - 337.1
     - 273.1
     -
     - M-3, release 1.2
   * - ``clk_core`` pin to the lane clock pins, late derate
     - 209.0 to 235.8
     -
     -
     - 300
     - C-7, flat check, release 1.2
   * - Mean top register against the mean lane register
     - -1.9
     -
     -
     - 20
     - C-7, flat check, release 1.2
   * - Skew of every register of the top and the lanes, measured flat
     - 38.7
     -
     -
     - 100
     - C-7, flat check, release 1.2
   * - Skew of the clk_core port registers about their mean (estimate)
     - 6.1
     - 5.2
     - 4.5
     - 47
     - T-S7

``clk_core`` enters at the middle of the west edge, level with the root of the clock tree at the centre of the hub,
so the tree reaches the north and south lanes alike. Every clock figure of releases 1.1 and 1.2 is within its
limit. The mean arrivals and the forwarded clocks come from the project's check of the timing models against flat
timing on the routed layouts of release 1.2 (run M-3, ``make eco1-models-flat``): the means are midway between the
early and the late arrival over the top's rising-edge registers of each clock, lockup latches, clock gates and tap
banks left out, and the same flat and with the lanes' views. The sign-off command's own mean in E-T2's report, from
its own extraction, lies within 1.3 ps of these for clk_core and clk_half and up to 5.0 ps below them for scan_clk.
Release 1.0's figures (T-13, T-S2) were 383.8, 404.5 and 533.1 ps for the three means at SS, and 472.4 and 464.9 ps
for the two forwarded clocks; the layout of 1.1, which the ECO keeps, moved them.

Port budgets
------------

Every external delay counts from the mean arrival of its clock at the block's port registers, not from the
clock pin, and every minimum delay is 0 ps from the same point. For the converter port this means that the DSP
must keep ``adc_*`` stable until the mean clk_core arrival at the port registers, which the table of insertion
gives for each corner. The FEC and AXI ports count from the forwarded clock at its own pin.

Functional mode (``func``, ``scan_mode`` low):

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 18 24

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left for the block at SS (ps)
   * - ``adc_s1_data``, ``adc_s2_data``, ``adc_s3_data``
     - clk_core
     - 376 max, 0 min
     -
     - 537
   * - ``fec_data``, ``fec_valid``
     - fec_clk
     -
     - 850 max, 0 min
     - 976
   * - ``s_axi_*``
     - axi_clk
     - 1,035 max, 0 min
     - 1,035 max, 0 min
     - 791
   * - ``scan_in``
     - clk_core
     - 470 max, 0 min
     -
     - 443
   * - ``scan_out``
     - clk_core
     -
     - 10 max, 0 min
     - not read in this mode

Scan shift mode (``shift``, ``scan_mode`` and ``scan_en`` high):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``scan_in``, ``adc_*``, ``s_axi_*`` inputs
     - scan_clk
     - 2,000 max, 0 min
     -
   * - ``scan_out``, ``fec_*``, ``s_axi_*`` outputs, ``fec_clk``, ``axi_clk``
     - scan_clk
     -
     - 2,000 max, 0 min

* ``core_rst_n`` and ``half_rst_n`` are asynchronous in both modes. Each has a maximum delay of 470 ps from its
  pin to the first stage of its synchronizer and no hold check.
* ``scan_mode`` is static. ``scan_en`` is held high in ``shift`` and low in ``func`` and is timed in neither,
  because no capture mode is constrained. The tester must change it with scan_clk stopped.
* With these minimum delays, hold is met at every input in both modes at SS, TT and FF in T-S2. The least hold
  slack of the block is at the converter inputs, +8.6 ps in ``func`` and +5.6 ps in ``shift``, both at FF.

Constraints
-----------

The hand-off views hold one SDC for each mode of the block, ``svr_func.sdc`` and ``svr_shift.sdc``, and the same
two for the lane, ``svr_lane_func.sdc`` and ``svr_lane_shift.sdc``. Each is plain SDC. It sources no file and uses
only commands of the SDC standard, so the chip's timer reads it as it is. The files are written by
``flow/views/handoff_sdc.tcl`` from the project's sign-off SDC of the same mode, read on the routed layout with its
extracted parasitics and propagated clocks at SS, TT and FF, and their first lines say so and name the layout.

The sign-off SDC measures the mean clock arrival at the port registers while it is read. The hand-off SDC keeps
the meaning of every such budget with the standard option ``-reference_pin``, which names the clock pin of one
register. A timer with propagated clocks then counts the budget from the clock's arrival at that pin. The register
is the one whose arrival stays nearest the mean of all registers of its clock at SS, TT and FF together, so one
file serves every corner. The FEC and AXI budgets name no register, since they count from the forwarded clock at
its own pin. The reference registers of the layout of this release and their arrivals from the clock pin of the
level, midway between the early and the late edge, are below in ps, with the mean of the registers in brackets.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 36 12 12 12

   * - Level
     - Mode
     - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - svr
     - func
     - clk_core
     - ``u_channelizer.g_component[2].u_pfb.history_i[3][0][6]$_DFF_P_``
     - 350.0 (350.1)
     - 262.4 (262.4)
     - 214.5 (214.5)
   * - svr
     - shift
     - scan_clk
     - ``u_channelizer.g_component[2].u_pfb.history_i[3][1][4]$_DFF_P_``
     - 559.7 (560.0)
     - 399.7 (399.8)
     - 310.8 (310.8)
   * - svr_lane
     - func
     - clk_core
     - ``u_fir.product[13][17]$_DFF_P_``
     - 153.3 (153.3)
     - 112.9 (112.9)
     - 90.2 (90.2)
   * - svr_lane
     - func
     - clk_half
     - ``u_regs.tap_snap_data[29]$_DFF_P_``
     - 152.5 (152.6)
     - 112.4 (112.5)
     - 89.8 (89.9)
   * - svr_lane
     - shift
     - scan_clk
     - ``u_lms.accumulator[13][20]$_SDFFE_PP0P_``
     - 152.9 (152.9)
     - 112.7 (112.7)
     - 90.1 (90.0)

Each reference register lies within 0.3 ps of the mean at every corner (C-5). Counted from the ``clk_core`` pin,
the converter data may therefore arrive until 350.0 + 376 = 726.0 ps after the clock edge at SS and 214.5 + 376
= 590.5 ps at FF, and must stay until 350.0 ps and 214.5 ps after it. In shift every port counts from 559.7 ps
after the scan_clk edge at SS and 310.8 ps at FF. The register, and so these figures, follow the layout, and the
hand-off SDC of each release names its own.

The lane's SDC states its budgets as shares of the clock period, and the hand-off file holds them as numbers.
clk_core's period is 941.176 ps and clk_half's 1,882.352 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Lane ports
     - Mode
     - Budget
     - Maximum delay (ps)
   * - ``sc_data``, ``core_rst_n``
     - func
     - 60% of clk_core
     - 564.706
   * - ``core_clk_en``, ``half_clk_en``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 50% of clk_core
     - 470.588
   * - ``half_rst_n``, clk_half inputs and outputs, ``dec_*``
     - func
     - 60% of clk_half
     - 1,129.411
   * - ``scan_in``
     - shift
     - 62.5% of scan_clk
     - 5,000
   * - ``scan_out``
     - shift
     - 37.5% of scan_clk
     - 3,000
   * - every other port
     - shift
     - 50% of scan_clk
     - 4,000

Every minimum delay of the lane is 0 ps in both modes, and the lane's ``scan_out`` has no setup check in
``func``.

We timed each level from its hand-off views alone, with the hand-off SDC of each mode, and again with the sign-off
SDC in the same way (``make handoff-timing``; run record Hand-off timing). The worst setup at SS and hold at SS,
TT and FF of every port group agree to 0.01 ps. Sign-off times each corner in a session of its own, where the
sign-off SDC takes the register nearest that corner's mean, which is often another register. Timed that way,
every figure under 30 ps of slack lies within 1.7 ps of the hand-off's, and every figure under 100 ps within
3.0 ps. The largest difference, 11.7 ps, is in the hold of the AXI outputs in shift at TT, at 169 ps of slack.
These differences come from the clock reconvergence credit between the launching register and the reference
register, which changes with the register.

The sign-off command extracts its own parasitics, while the hand-off SPEF is the flow's. On the same layout
the block's worst setup in ``func`` at SS is therefore 11.7 ps lower with the hand-off views than in the sign-off
report, and its worst hold up to 3.8 ps higher (``shift``, SS). The SDC has no part in this, because the sign-off
SDC gives the same figures on the same views.

Hold at each level
------------------

The requirements ask for the hold-buffer share and the worst hold slack of four path groups at each level. The
project's hold report (``make hold-report``) times each level with its sign-off SDC, propagated clocks and the
extracted parasitics, one corner per session, and the top with each lane by its timing view of the same corner.
The figures below are from the hold report of C-5. Those of the top are estimates, because they rest on
the lanes' timing views and the tap banks' typical view.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 18 18

   * - Level
     - Path group
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - svr_lane
     - clk_core to clk_half
     - +28.1
     - +17.6
     - +11.7
   * - svr_lane
     - clk_half to clk_core
     - +60.4
     - +40.2
     - +28.4
   * - svr_lane
     - Tap-bank (SRAM) pins
     - no path: the lane holds no SRAM
     - no path: the lane holds no SRAM
     - no path: the lane holds no SRAM
   * - svr_lane
     - Scan shift
     - +25.1
     - +13.5
     - +7.5
   * - svr
     - clk_core to clk_half
     - +77.5
     - +47.5
     - +33.4
   * - svr
     - clk_half to clk_core
     - +490.6
     - +490.4
     - +488.5
   * - svr
     - Tap-bank (SRAM) pins
     - +88.5
     - +44.9
     - +19.3
   * - svr
     - Scan shift
     - +27.0
     - +17.5
     - +14.2

Hold buffers take 0.65% of the lane's standard-cell area (257 buffers) and 3.23% of the top's own (4,502
buffers), against a limit of 8% at each level. Hold is met in both modes at every corner on both levels. Part of
the top's hold buffers come from the ECO on the routed top, which times the sign-off constraints of both modes at
SS, TT and FF on the extracted wires and repairs hold with 15 ps and setup with 10 ps in hand. Each path counts
in one group at most, and the closure notes say which paths each group holds. The report gives the
endpoint of every worst path.

The worst slacks of the top in ps are below. The sign-off figures are from T-S7, with each lane by its timing
view, and the flat figures from the flat check of C-5, which times the top and the eight lanes as one netlist at
SS and FF. All are estimates, because the tap banks are timed by their typical view.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup, sign-off
     - Hold, sign-off
     - Setup, flat
     - Hold, flat
   * - ``func``
     - SS
     - +75.8
     - +34.1
     - +66.6
     - +25.1
   * - ``func``
     - TT
     - +184.8
     - +21.8
     -
     -
   * - ``func``
     - FF
     - +231.3
     - +13.8
     - +228.7
     - +8.6
   * - ``shift``
     - SS
     - +128.4
     - +22.8
     - +114.7
     - +25.1
   * - ``shift``
     - TT
     - +227.7
     - +13.9
     -
     -
   * - ``shift``
     - FF
     - +283.5
     - +9.9
     - +278.0
     - +8.6

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 50

   * - Pin
     - Edge
     - Minimum length
     - Notes
   * - ``core_rst_n``
     - West
     - 16 clk_core cycles low
     - Active low, asynchronous, synchronized inside the block on clk_core
   * - ``half_rst_n``
     - North
     - 8 clk_half edges low
     - Active low, asynchronous, synchronized on clk_half. It is also the AXI ARESETn, which resets the AXI master
       and the register file together.

* Either reset may be asserted and released at any time, alone or with the other.
* At power-up, and whenever both are asserted together, the 8 clk_half edges of the half reset count after the
  core reset has been released, because the clock phase has no defined value before the first release. The half
  reset is therefore released last.
* A core reset restarts every lane from its identity taps and phase 0, clears ``fec_valid`` until the path has
  refilled, and keeps the register file and the tap banks. ``fec_valid`` is high again from edge R41 after the
  release, counted in clk_core edges as the interface specification defines them.
* A half reset resets the register file and every lane's CONTROL and STEP registers, which returns the quadrant
  setting to 0. The decisions keep flowing.

The full behaviour of each reset is in the specification (section Resets) and the outcome of each transfer that
a reset cuts is in the interface specification (section Resets during transfers).

Scan chains
-----------

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain k passes through about an eighth of the top's
registers and then through lane k's chain. Lockup latches sit where a chain changes clock branch and at the end
of each level's part. The chains shift at up to 125 MHz with ``scan_mode`` and ``scan_en`` high. Each chain ends
on a latch that opens on the falling edge, so ``scan_out`` changes half a scan_clk period after the rising edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Lane flops
     - Shift length
   * - 0, 1, 2, 5, 6, 7
     - 1,309
     - 2,086
     - 3,395
   * - 3, 4
     - 1,308
     - 2,086
     - 3,394

The figures are from the chain lists of T-13 and L-R2.

Timing models
-------------

The block's Liberty views come as one set for each mode, all with the single cell ``svr``. Each view is written
from the routed top and its extracted parasitics in a session of its own for each corner and mode, from that
mode's SDC without its driving cell, with the lanes' views of the same corner and the tap bank's typical view.
A chip reads the functional set for its functional timing and the shift set for its scan shift timing.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 44

   * - Mode
     - Files (library names)
     - Clock pin
     - Arcs
   * - ``func``
     - ``svr_SS.lib``, ``svr_TT.lib``, ``svr_FF.lib`` (``svr_SS``, ``svr_TT``, ``svr_FF``)
     - ``clk_core``
     - Setup and hold at the timed inputs, ``scan_in`` included, and clock to output at the timed outputs, with
       ``scan_out`` on the falling edge
   * - ``shift``
     - ``svr_shift_SS.lib``, ``svr_shift_TT.lib``, ``svr_shift_FF.lib`` (``svr_shift_SS``, ``svr_shift_TT``,
       ``svr_shift_FF``)
     - ``scan_clk``
     - The same kinds of arc on scan_clk, which the root mux passes to every register in shift

Every arc of a set refers to its clock pin. ``scan_en`` and ``scan_mode`` have no arcs in either set, because
both SDCs hold them constant, and the tester changes them with scan_clk stopped. ``fec_clk`` and ``axi_clk``
appear only as outputs driven from the clock pin, so the FEC and AXI ports must be timed against the forwarded
clocks from the netlist and SPEF, or from the port budgets above. The setup and hold values already hold the
SDC's 5% derate, while the delays are given without it, so a chip applies its own OCV to the delays only. The
early delays stand in the timing groups that carry an ``sdf_cond``.

The scan arcs of the shift models in ps, over the eight chains, at zero input transition and a 5 fF load, with
5% OCV applied to the delays:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` after the falling scan_clk edge (estimate)
   * - SS
     - -382.3 to -288.4
     - 407.4 to 493.1
     - 615.2 to 871.0
   * - TT
     - -270.8 to -204.7
     - 288.6 to 351.3
     - 443.7 to 644.7
   * - FF
     - -209.1 to -161.6
     - 225.5 to 271.6
     - 345.7 to 514.6

A negative setup lets the data arrive after the clock edge at the pin. The figures are from the models of the
routed top of release 1.2 (run M-3, ``make eco1-models-flat``). The check timed the same ports flat, with the
lane's netlist and parasitics under every copy and the models' SDC, and the models of both modes agree with it
within 0.005 ps at ``scan_in`` and 1.9 ps at ``scan_out`` at each corner. The ``scan_out`` figures rest on the
lane's view. Release 1.0's models (run M-1) gave -356 to -299, 404 to 462 and 605 to 856 ps at SS; the layout of
release 1.1 moved them, and the ECO moved them by under 0.4 ps.

The lane has functional views only (``svr_lane_SS.lib``, ``svr_lane_TT.lib``, ``svr_lane_FF.lib``), and these
serve the top in both modes. In shift the root mux drives every lane's ``clk_core`` pin from scan_clk. The lane's
view times ``scan_in`` (setup and hold at the lane's first scan flop, which the top's lockup latch feeds) and
``scan_out`` (from the lane's own lockup latch, on the falling edge) against that pin, whatever the clock's
period. The lane's ``scan_en`` is constant in shift, so its arcs go unused there. The top's sign-off, its hold
ECO, the hold report and the shift models above read these views in shift as well.

The project's check (run M-3, on the routed lane and top of release 1.2) timed the top in shift with its sign-off
SDC at SS, TT and FF, once with every lane by its functional view and once flat, and compared the paths through
the scan ports of all eight lanes. The table gives the figure with the views minus the flat one, in ps, over the
eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Path
     - Figure
     - SS
     - TT
     - FF
   * - Top's lockup latch to the lane's first scan flop
     - Setup slack
     - +0.42 to +0.49
     - +0.25 to +0.51
     - +0.10 to +0.43
   * - Top's lockup latch to the lane's first scan flop
     - Hold slack
     - -0.61 to -0.55
     - -0.65 to -0.36
     - -0.57 to -0.18
   * - Lane's lockup latch to ``scan_out``
     - Late arrival
     - +1.01 to +1.28
     - +0.68 to +1.24
     - +0.43 to +1.06
   * - Lane's lockup latch to ``scan_out``
     - Early arrival
     - +0.43 to +0.60
     - +0.28 to +0.67
     - +0.07 to +0.56

At ``scan_out`` the arrivals are compared, because the port budget counts from the register clock pin nearest the
mean scan_clk arrival, and the two sessions may choose it from different registers. Every one of these paths has
more than 3,600 ps of slack in both sessions, since the lockup latches give it half a scan_clk period. Release
1.0's comparison (run M-1) lay within the same 0.7 ps into the lane and 1.4 ps at ``scan_out``. A lane shift view
written in the same way, from the lane's shift SDC without its driving cell, differed in M-1 from the functional
one by at most 0.23 ps at ``scan_out`` at SS and FF, had no ``scan_en`` arcs, and gave a minimum period at
``clk_core`` of 1,722.6 ps at SS, against 864.7 ps. Both periods lie far below the 8,000 ps of scan_clk, so the
lane's shift view would add nothing, and it is not delivered.

Power
-----

The block is fed through its M9 straps, which are its VDD and VSS pins. They run north to south over the height of
the core (y = 1.07 to 260.02 um) and are 2 um wide. The straps of each rail stand 10.8 um apart, and the two rails
alternate 5.4 um apart. The DSP's supply grid must join every M9 strap of each rail at least every 43.2 um along
it. The sign-off holds the drop with sites every 10.8 um, as below, and the drop against site spacing follows
further down. The strap positions are those of the pins in the DEF of release 1.1 (run C-5), the same as in 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 36 36 18

   * - Rail
     - Strap centres, x (um)
     - Sites along each strap, y (um)
     - Sites
   * - VDD
     - 10.48 + 10.8 n, n = 0 to 32
     - 6.47 + 10.8 m, m = 0 to 22
     - 759 on 33 straps
   * - VSS
     - 5.08 + 10.8 n, n = 0 to 33
     - 6.47 + 10.8 m, m = 0 to 22
     - 782 on 34 straps

Static IR drop is limited to 3% per rail, from the supply sites to the pins of the cells, and the two levels
share it because their drops add. The top takes 2.2% and each lane 0.8%, which at the nominal 0.7 V is 15.4 mV
and 5.6 mV. The DSP's own drop up to the supply sites is outside this budget, and the DSP must hold every site at
the nominal supply. The budget counts 1.5 mW for each tap bank, as the requirements state.

Every power figure below rests on one activity: the testbench's sustained workload (``+test=workload``, all
eight subcarriers at the full rate, 16,687 ns of simulated time), simulated without cell delays, so glitch power
is left out, and timed in the functional mode at TT. The lane's figure comes from its own sign-off run, which
simulates the same workload with the lane's routed netlist, and the top counts each lane with that figure. The
tap banks count by the kit's typical view. These figures replace those of the 1.0 notes (8.02 mW a lane from
run L-S4, 63.10 mW for eight lanes from T-S2), which came from earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Value
     - Limit
     - Run
   * - Static IR drop in a lane, VDD and VSS
     - 0.25%, 0.33%
     - 0.8%
     - L-S11
   * - Static IR drop in the top, VDD and VSS, estimate
     - 1.59%, 1.39%
     - 2.2%
     - T-S7
   * - Power of one lane
     - 6.33 mW
     -
     - L-S11
   * - Power of the whole block, estimate
     - 129.97 mW
     -
     - T-S7
   * - Of which eight lanes, each with its own run's figure
     - 50.66 mW
     -
     - T-S7
   * - Of which eight tap banks by the typical view, estimate
     - 47.30 mW
     -
     - T-S7
   * - Of which the top's own cells, spares included
     - 32.01 mW
     -
     - T-S7
   * - Leakage of the top's own cells and the tap banks, estimate
     - 1.14 mW
     -
     - T-S7

The worst drop of both rails lies in the hub, at tap bank 5 (x = 212.0, y = 147.0 um). Note that the kit's typical
view puts each tap bank at 5.91 mW on the workload, about four times the 1.5 mW that the IR budget counts.

Releases 2.0 and 2.1: power before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 2.0 below are those of run F-3 (one ``make signoff`` of commit 3f7dafd, runs L-S17 and
T-S13), and those of release 2.1 of run F-4 (commit 9e5982f, runs L-S18 and T-S14), on the same workload, mode,
corner and method as release 1.2's. The outline, every pin of both levels and the lane's LEF pins and size equal
release 1.2's (``make footprint``), so the supply straps and sites above are unchanged. Each tap bank's two clocks
are gated, the register file, tap control, gather and the lane's register unit have clock gates, the trees use
smaller buffers below their roots, and the lane's cells with slack moved from SLVT to LVT (run record Power, rows
P-1 to P-9).

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - Figure
     - Release 1.2
     - Release 2.0
     - Release 2.1
     - Goal
     - Runs
   * - Power of one lane
     - 6.33 mW
     - 6.09 mW
     - 6.03 mW
     - 5.70 mW
     - E-L2, L-S17, L-S18
   * - Each tap bank, Liberty (per-instance list)
     - 4.41 mW
     - 0.148 mW
     - 0.148 mW
     - 1.5 mW
     - E-T2, T-S13, T-S14
   * - Each tap bank as the sign-off total counts it (with the limits' 1.5 mW)
     - 5.91 mW
     - 1.65 mW
     - 1.65 mW
     -
     - E-T2, T-S13, T-S14
   * - The top's own cells, clock gates included
     - 32.01 mW
     - 31.45 mW
     - 31.55 mW
     - 28.8 mW
     - E-T2, T-S13, T-S14
   * - Whole block, each lane by its own run
     - 129.99 mW
     - 93.39 mW
     - 92.98 mW
     - 86.4 mW
     - E-T2, T-S13, T-S14
   * - Whole block with each tap bank at 1.5 mW, the goal's basis
     - 94.69 mW
     - 92.20 mW
     - 91.79 mW
     - 86.4 mW
     - E-T2, T-S13, T-S14
   * - Static IR drop in a lane, VDD and VSS
     - 0.25%, 0.33%
     - 0.29%, 0.35%
     - 0.26%, 0.23%
     - 0.8%
     - L-S11, L-S17, L-S18
   * - Static IR drop in the top, VDD and VSS, estimate
     - 1.59%, 1.39%
     - 1.02%, 0.74%
     - 1.09%, 0.72%
     - 2.2%
     - T-S7, T-S13, T-S14

The goals of the lane, the top's own cells and the block are not met and stand open in the pending list with their
causes: the lane's and the channelizer's registers load in every cycle, so gating does not reach them, and the
limits add 1.5 mW to each tap bank on top of its Liberty figure, so the eight banks count 13.2 mW where the goal's
sum allows 12.0. A gated tap bank with tap traffic stays near its leakage: one tap load and one snapshot a lane
every 10 us add about 6.5 uW a bank (an estimate from the typical view's energies, run record Power). The first
candidate, C-8, drew 6.02 mW a lane, 31.06 mW in the top's own cells and 92.38 mW in all; the lane's routed hold
repair and the placement changes that closed F-1 to F-3 cost 0.08 mW a lane and 0.39 mW at the top.

Drop against site spacing
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command's drop check on copies of the top's sign-off configuration with fewer supply sites
(``make supply-spacing``, runs I-5 to I-7 on the layout of release 1.1). A wider spacing keeps every second or
fourth site on every strap of both rails, and the project's own configuration is left as it is.

.. list-table::
   :header-rows: 1

   * - Site spacing along each strap (um)
     - Sites, VDD + VSS
     - Drop VDD
     - Drop VSS
     - Within 2.2%
     - Run
   * - 10.8, as signed off
     - 759 + 782
     - 1.59% (11.1 mV)
     - 1.39% (9.7 mV)
     - yes
     - I-5
   * - 21.6
     - 396 + 408
     - 1.75% (12.2 mV)
     - 1.46% (10.2 mV)
     - yes
     - I-6
   * - 43.2
     - 198 + 204
     - 2.11% (14.8 mV)
     - 1.61% (11.3 mV)
     - yes, 0.09% in hand
     - I-7

The block needs its sites at most 43.2 um apart along every M9 strap of both rails (402 sites), which leaves
0.09% of the top's 2.2% at VDD. At 21.6 um (804 sites) 0.45% is left. On the layout of 1.0 the 43.2 um spacing
read 2.30% on VDD (run I-4), so the margin at that spacing follows the placement and should not be counted on for
a later layout. If the DSP feeds the straps from bumps with no grid of its own between them, each site is a bump,
and whether the package can carry bumps of each rail that close is for the chip team to check. We list that as a
risk.

At the 2.0 candidate's power (C-8, 31.06 mW in the top's own cells instead of 32.01, and 1.65 mW a tap bank instead
of 5.91), the same three spacings read (``make supply-spacing`` on C-8's layout, runs I-8 to I-10):

.. list-table::
   :header-rows: 1

   * - Site spacing along each strap (um)
     - Sites, VDD + VSS
     - Drop VDD
     - Drop VSS
     - Within 2.2%
     - Run
   * - 10.8, as signed off
     - 759 + 782
     - 0.91% (6.4 mV)
     - 0.85% (5.9 mV)
     - yes
     - I-8
   * - 21.6
     - 396 + 408
     - 0.99% (6.9 mV)
     - 0.86% (6.0 mV)
     - yes
     - I-9
   * - 43.2
     - 198 + 204
     - 1.23% (8.6 mV)
     - 0.99% (7.0 mV)
     - yes, 0.97% in hand
     - I-10

With the tap banks gated the 43.2 um spacing leaves 0.97% of the top's 2.2% at VDD, where release 1.1's layout
left 0.09%. On F-4's layout, release 2.1 (31.55 mW in the top's own cells), the same three spacings read
(``make supply-spacing`` after F-4's ``make signoff``, in its work tree, runs I-14 to I-16; the routed DEFs and
GDS of both levels were equal by MD5 before and after):

.. list-table::
   :header-rows: 1

   * - Site spacing along each strap (um)
     - Sites, VDD + VSS
     - Drop VDD
     - Drop VSS
     - Within 2.2%
     - Run
   * - 10.8, as signed off
     - 759 + 782
     - 1.09% (7.6 mV)
     - 0.71% (5.0 mV)
     - yes
     - I-14
   * - 21.6
     - 396 + 408
     - 1.17% (8.2 mV)
     - 0.73% (5.1 mV)
     - yes
     - I-15
   * - 43.2
     - 198 + 204
     - 1.41% (9.9 mV)
     - 0.86% (6.0 mV)
     - yes, 0.79% in hand
     - I-16

With release 2.1 the block needs its sites at most 43.2 um apart, the same as releases 1.2 and 2.0 (F-3, runs I-11
to I-13, read 1.33% at VDD there), and that spacing leaves 0.79% of the 2.2% at VDD. The lane's own drop at F-4 is
0.26% (VDD) and 0.23% (VSS) against its 0.8%.

Tap sets and quadrant after reset
---------------------------------

The decision-directed equalizer converges up to a signed permutation of its three outputs, and the derotator up
to a quarter turn common to them. The receiver cannot see either, so software resolves them from the FEC's
framing status of each output. It does this for each lane after the first acquisition and again after every
core reset, because a core reset restarts the taps from the identity preset and the phase from 0.

1. After power-up, with both resets released, write the acquisition presets into the tap banks through the
   AXI window. The tap banks have no reset value, and both resets leave them as they are.
2. Set LANE_ENABLE and each lane's STEP, and leave CONTROL at its reset value (LMS and derotator on,
   quadrant 0).
3. Wait until ``fec_valid[k]`` is high, which is from edge R41 after a core reset, and give the LMS and the
   derotator time to settle (the derotator's time constant is about 70 symbols at the reset gain).
4. When none of lane k's outputs frames, load the presets in turn (TAP_COMMAND, operation 0), for example the
   one with the main tap one lane sample older, until the FEC frames.
5. When the outputs frame but are turned by a quarter turn, write the quadrant q into CONTROL. It applies from
   the ``fec_data`` launched 6 clk_half edges after the write starts.
6. When outputs are swapped or negated, take a snapshot into a free set (TAP_COMMAND, operation 1), read the set,
   permute and negate its rows by the inverse of what was found, write it back and load it. A load replaces every
   tap of the lane at one symbol.
7. Check TAP_STATUS after each command. A command is refused while its lane is disabled, the queue is full or a
   core reset is active.

After a half reset, CONTROL and STEP must be written again, because the half reset returns the quadrant to 0
while the taps and the phase keep their values. Addresses, fields and the timing of each step are in the
interface specification (sections Register map, Lane registers, Acquisition, Tap-bank window and Tap commands).

Functional limits
-----------------

Two limits of the design are listed misses and stand as they are in this release.

* With all eight subcarriers on, the channelizer leaves a signal to interference ratio of 13.0 to 16.0 dB, below
  the about 20 dB that error-free 16QAM needs. The decisions are bit-exact to the model but not error-free. With
  subcarriers 1, 3, 5 and 7 on and the others off, they are error-free. These figures come from the model's
  crosstalk test (``model/tests/test_crosstalk.py``).
* The block is built with two taps per path, and the receiver is not error-free at every link delay. The
  specification's Open items give the delays, the figures and what defines them, from the model's link-delay
  sweep (``model/tests/test_link_delay.py``).

The specification gives both limits in full (sections Crosstalk between subcarriers and Open items).
