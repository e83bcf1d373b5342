Top targets and flat timing
===========================

The project's checks of the targets that sign-off does not measure, on the routed lane (L-R2) and the routed top
(T-4), with ``make targets``. Flat timing reads the top's netlist and parasitics and each lane copy's netlist with
its parasitics under the copy's path, with the committed SDC of each mode.

::

   PASS svr_lane:hold_buffer_share 0.67% (265 buffers, 22.0 of 3301.5 um2; limit under 8%)
   PASS svr_lane:slvt_share 19.3% (4575 of 23725 cells; limit 35%)
   PASS svr_lane:insertion_clk_core 171.5 ps (latest register from the clock pin, late derate; budget 260 ps)
   PASS svr:hold_buffer_share 2.97% (3005 buffers, 255.9 of 8616.1 um2; limit under 8%)
   PASS svr:slvt_share 4.8% (2717 of 56252 cells; limit 35%)
   PASS svr:insertion_clk_core 532.6 ps (latest register from the block pin, late derate; limit 595 ps)
   PASS svr:insertion_clk_half 538.0 ps (latest register from the block pin, late derate; limit 714 ps)
   PASS svr:lane_skew 8.6 ps in u_lane0 (both domains as one, nominal arrivals; limit 80 ps)
   FAIL svr:flat_skew 113.7 ps (every register of the top and the lanes, nominal arrivals; limit 100 ps)
   FAIL svr:top_to_block_pin 361.7 ps at u_lane3/clk_core (late derate; budget 300 ps)
   PASS svr:top_balance -3.4 ps (mean top register 430.4 against mean lane register 433.8 ps; limit 20 ps)
   FAIL svr:tap_bank_lead: 13 of 16 clock pins outside 60 +- 20 ps ahead of their drivers
   PASS svr:flat_func_SS:setup worst slack 20.8 ps
   PASS svr:flat_func_SS:hold worst slack 1.4 ps
   PASS svr:flat_func_FF:setup worst slack 196.7 ps
   FAIL svr:flat_func_FF:hold worst slack -2.6 ps, 6 failing endpoints, from adc_s3_data[53] to u_adc_capture
   PASS svr:flat_shift_SS:setup worst slack 221.2 ps
   FAIL svr:flat_shift_SS:hold worst slack -27.2 ps, 62 failing endpoints, from s_axi_araddr[9] to u_axi_regs
   PASS svr:flat_shift_FF:setup worst slack 342.0 ps
   FAIL svr:flat_shift_FF:hold worst slack -26.5 ps, 84 failing endpoints, from s_axi_araddr[15] to u_axi_regs

Worst hold slack in ps by path group, counting the level's own registers:

.. list-table::
   :header-rows: 1

   * - Level
     - Path group
     - SS
     - TT
     - FF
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
     - scan shift
     - +26.2
     - +15.5
     - +9.2
   * - svr
     - clk_core to clk_half
     - +32.8
     - +39.6
     - +26.4
   * - svr
     - clk_half to clk_core
     - +499.9
     - +495.9
     - +490.4
   * - svr
     - tap-bank (SRAM) pins
     - +87.2
     - +43.2
     - +17.1
   * - svr
     - scan shift
     - -27.2
     - -26.7
     - -26.5

Diagnosis. The top's clock tree reaches the west lanes (0, 3 and 5) late, because no clock buffer may stand in the
channel west of the hub, so the flat skew and the path to lane 3's clock pin are over budget. The tap-bank clock
pins join tree nets within 25 um of the bank, which leaves their lead far from 60 ps. The flat hold misses are
input ports: the converter inputs at FF in func mode (-2.6 ps), and the AXI inputs in shift mode, whose minimum
input delay of 0 against scan_clk leaves them no hold margin once the top's tree delays the capture registers.
The next run adds buffer sites for the clock in the west channel, joins the banks at leaf level, and repairs hold
at the input ports in shift mode. Not done in this pass.
