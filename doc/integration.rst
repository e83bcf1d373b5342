Midzorwave-SVR integration notes
================================

The receiver is delivered as one hard block, ``svr``, which the DSP places
eight times, once per wavelength. The copies share nothing. Each has its own
converter, its own clk_core from a PLL locked to that converter's sample clock,
its own FEC decoder and its own AXI4-Lite connection.

Block abstract
--------------

* The outline is 365.90 x 261.31 um (1.4:1) at placement. The routed figure
  will be in the README.
* Inside the block, signals use M1 to M7. M8 and M9 carry power only.
* Converter data, ``clk_core`` and ``core_rst_n`` are on the west edge, the
  FEC port and ``fec_clk`` on the east, the AXI port, ``axi_clk`` and
  ``half_rst_n`` on the north, and scan on the south.
* The abstract blocks M1 to M7 over the whole outline and shows the M9 straps
  as power pins.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top merged with the eight lane copies
   * - LEF
     - Abstract of ``svr``, pins and obstructions as above
   * - Liberty
     - Timing views of ``svr`` at SS, TT and FF, one written per corner
   * - Netlist
     - Verilog of the top with the lanes as instances of ``svr_lane``, and the
       lane's own netlist
   * - SPEF
     - Parasitics of the top and of the lane, for flat timing
   * - SDC
     - Constraints for ``func`` and ``shift``

The lane is routed to GDS at present and the top is placed. The top's routed
views, and the make target that collects the hand-off views, are not built yet.

The kit has only one typical Liberty view of the tap-bank macro and no GDS of
it. Every timing and power figure that involves the macro is an estimate, and
the hand-off GDS has no layout for it.

Clocks at the pins
------------------

* ``clk_core`` (1.0625 GHz) enters on the west edge. Its insertion and skew
  budgets are in the specification (section Clock budgets).
* ``fec_clk`` and ``axi_clk`` are outputs. They are clk_half (531.25 MHz) with a
  25% duty cycle, and their rising edges are clk_core rising edges. The FEC
  decoder and the AXI master must be clocked from these pins, because the
  port timing of the FEC and AXI interfaces counts from them.
* Both forwarded clocks keep running during a core reset. At the release of a
  core reset one period can be stretched to 3 clk_core cycles. Neither has a
  short period.
* In shift mode the root mux selects ``scan_clk``, so ``fec_clk`` and
  ``axi_clk`` then carry scan_clk. The FEC decoder and the AXI master must
  ignore them while ``scan_mode`` is high.

The external delays that the block assumes are those in the specification
(section Port budgets). The DSP must meet them at the block pins.

Resets at the pins
------------------

* ``core_rst_n`` and ``half_rst_n`` are active low and may be asserted and
  released at any time. Both are synchronized inside the block.
* Each must be held for its minimum length, given in the specification
  (section Resets). After a power-up with both asserted, the half reset is
  released last.
* ``half_rst_n`` is also the AXI ARESETn, so the AXI master and the block's
  register file are reset together.
* After a core reset software must repeat the acquisition of each lane (see the
  interface specification, section Acquisition), because the taps restart from
  the identity preset and the derotator from phase 0.

Power feed
----------

* The block is fed from bump sites over its M9 straps. M8 and M9 form the top's
  grid and M7 straps join it to the lanes' M6 pins.
* Static IR drop is within 3% per rail at the pins of the cells, of which the
  top's grid takes 2.2% and each lane's 0.8%. The figure assumes the DSP holds
  the M9 straps at the nominal supply.
* The figure counts 1.5 mW for each of the eight tap-bank macros. Each routed
  lane draws 8.02 mW at TT with the activity of the sustained workload, and its
  own IR drop is 0.353% on VDD and 0.269% on VSS. The top's power and drop are
  not measured yet.

Test
----

* Eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of about 3,400
  elements each, shift at up to 125 MHz with ``scan_mode`` and ``scan_en``
  high. The scan ports are timed with 2,000 ps outside the block in each
  direction.
* ``scan_mode`` is static. It must be low in functional operation.
* The chains pass through both clock domains and through the lanes. Lockup
  latches sit at each change of clock branch.
