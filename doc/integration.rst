Midzorwave-SVR integration notes
================================

The receiver is delivered as one hard block, ``svr``, which the DSP places eight times, once per wavelength. The
copies share nothing. Each has its own converter, its own clk_core from a PLL locked to that converter's sample
clock, its own FEC decoder and its own AXI4-Lite master. These notes give what the DSP needs to place and time
the block. Behaviour at the ports and registers is defined in the interface specification, and the design and
its budgets in the specification.

We name the run behind every measured figure, as in the table of runs. The lane (``svr_lane``) is signed off in
run L-S5 on its routed database L-R2. The top is routed in run T-13 and judged in its sign-off run T-S2, which
passed every check of the design and wrote the top's record. The clean-checkout run of ``make signoff`` (L-S6 and
T-S3) repeats these layouts and signs off both levels. Figures of the top that rest on the lane's timing view (an
abstract) or on the tap bank's only Liberty view, which is typical, are marked as estimates.

Outline and pins
----------------

* The outline is 365.90 x 261.31 um (1.400:1, 95,615 um2) in T-13.
* Signals use M1 to M7 inside the block, and M8 and M9 carry its power grid. The DSP must route nothing across
  the block, because it uses every layer over its whole outline.
* We have built and checked the block in R0 only.
* The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, DEF, SPEF and the SDC of both modes) are
  listed in the README (section Hand-off views). The kit has no layout of the tap-bank macro. The GDS holds an
  empty cell in its place, and its layout must come from the memory's supplier.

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
     - 458.6
     -
     -
     - 595
     - T-13, flat check
   * - ``clk_core`` pin to the latest clk_half register, late derate
     - 492.5
     -
     -
     - 714
     - T-13, flat check
   * - ``clk_core`` pin to the mean clk_core register (estimate)
     - 383.8
     - 293.8
     - 244.0
     -
     - T-S2
   * - ``clk_core`` pin to the mean clk_half register (estimate)
     - 404.5
     - 309.4
     - 257.5
     -
     - T-S2
   * - ``scan_clk`` pin to the mean register in shift (estimate)
     - 533.1
     - 386.0
     - 303.7
     -
     - T-S2
   * - ``clk_core`` pin to the ``fec_clk`` pin, early derate
     - 472.4
     -
     -
     -
     - T-13, flow report
   * - ``clk_core`` pin to the ``axi_clk`` pin, early derate
     - 464.9
     -
     -
     -
     - T-13, flow report
   * - ``clk_core`` pin to the lane clock pins, late derate
     - 246.7 to 263.8
     -
     -
     - 300
     - T-13, flat check
   * - Mean top register against the mean lane register
     - +3.5
     -
     -
     - 20
     - T-13, flat check
   * - Skew of every register of the top and the lanes, measured flat
     - 92.5
     -
     -
     - 100
     - T-13, flat check
   * - Skew at the port registers (estimate)
     - 64.2
     -
     -
     -
     - T-S2

``clk_core`` enters at the middle of the west edge, level with the root of the clock tree at the centre of the
hub, so the tree reaches the north and south lanes alike. Every clock figure of T-13 is within its limit.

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

Hold at each level
------------------

The requirements ask for the hold-buffer share and the worst hold slack of four path groups at each level. The
project's hold report (``make hold-report``) times each level with its sign-off SDC, propagated clocks and the
extracted parasitics, one corner per session, and the top with each lane by its timing view of the same corner.
The figures below are from the hold report on L-R2 and T-13. Those of the top are estimates, because they rest on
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
     - +27.2
     - +16.5
     - +10.5
   * - svr_lane
     - clk_half to clk_core
     - +67.2
     - +46.0
     - +32.8
   * - svr_lane
     - Tap-bank read and write pins
     - no path: the lane holds no SRAM
     - no path: the lane holds no SRAM
     - no path: the lane holds no SRAM
   * - svr_lane
     - Scan shift
     - +26.2
     - +15.5
     - +9.2
   * - svr
     - clk_core to clk_half
     - +51.7
     - +30.5
     - +19.3
   * - svr
     - clk_half to clk_core
     - +126.3
     - +73.2
     - +40.6
   * - svr
     - Tap-bank read and write pins
     - +86.2
     - +43.8
     - +16.3
   * - svr
     - Scan shift
     - +17.7
     - +14.0
     - +8.7

Hold buffers take 0.67% of the lane's standard-cell area (265 buffers, L-R2) and 3.38% of the top's own (4,271
buffers, T-13), against a limit of 8% at each level. Hold is met in both modes at every corner on both levels. Of
the top's hold buffers, 1,779 come from the hold ECO on the routed top, which times the sign-off constraints of
both modes at SS, TT and FF on the extracted wires and repairs hold with 15 ps in hand. The report gives the
endpoint of every worst path.

The worst slacks of the top in ps are below. The sign-off figures are from T-S2, with each lane by its timing
view, and the flat figures from the flat check of T-13, which times the top and the eight lanes as one netlist at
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
     - +25.1
     - +26.1
     - +13.4
     - +26.2
   * - ``func``
     - TT
     - +191.2
     - +17.6
     -
     -
   * - ``func``
     - FF
     - +237.3
     - +8.6
     - +220.5
     - +10.0
   * - ``shift``
     - SS
     - +251.2
     - +15.5
     - +239.2
     - +15.4
   * - ``shift``
     - TT
     - +315.9
     - +11.6
     -
     -
   * - ``shift``
     - FF
     - +351.3
     - +5.6
     - +346.0
     - +10.0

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

Power
-----

The block is fed through its M9 straps, which are its VDD and VSS pins. They run north to south over the height of
the core (y = 1.07 to 260.02 um) and are 2 um wide. The straps of each rail stand 10.8 um apart, and the two rails
alternate 5.4 um apart. The DSP's supply grid must join every M9 strap of each rail every 10.8 um along it, at the
supply sites below, because the drop figures hold only with all of them. The strap positions are those of the pins
in the DEF of T-13, and the sites are the ones that the sign-off of T-S2 holds at the nominal supply.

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

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Value
     - Limit
     - Run
   * - Static IR drop in a lane, VDD and VSS
     - 0.35%, 0.27%
     - 0.8%
     - L-S4
   * - Static IR drop in the top, VDD and VSS, estimate
     - 1.77%, 1.88%
     - 2.2%
     - T-S2
   * - Power at TT on the sustained workload, whole block, estimate
     - 130.55 mW
     -
     - T-S2
   * - Of which eight lanes by their views, estimate
     - 63.10 mW
     -
     - T-S2
   * - Of which eight tap banks by the typical view, estimate
     - 35.30 mW
     -
     - T-S2
   * - Of which the top's own cells
     - 32.16 mW
     -
     - T-S2
   * - Leakage of the top's own cells and the tap banks, estimate
     - 1.15 mW
     -
     - T-S2
   * - Power of one lane at TT on the sustained workload
     - 8.02 mW
     -
     - L-S4

The worst drop of both rails lies in the hub, in the logic between tap banks 2 and 3 (x = 172.5, y = 140.7 um).
Note that the kit's typical view puts each tap bank at 4.41 mW on the workload, about three times the
1.5 mW that the IR budget counts.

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
* The block is built with two taps per path. At link delays of 2/8, 5/8, 6/8 and 7/8 of a symbol the best real
  taps reach only 14.0 to 16.2 dB, so those delays cannot be equalized at all, where three taps per path reach
  20.5 dB or more at every delay. From the identity preset the receiver is error-free only at 0 and 1/8 symbol,
  and a preset with the main tap one lane sample older acquires at 3/8 and 4/8. These figures come from the
  model's link-delay sweep (``model/tests/test_link_delay.py``). Covering every delay needs three taps per path,
  about 300,000 placed cells against the requirement's 242,000, and that choice is the customer's.

The specification gives both limits in full (sections Crosstalk between subcarriers and Open items).
