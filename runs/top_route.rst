Top clock tree and routing
==========================

The top was placed against the views of the routed lane and taken to GDS in four runs. Figures are the flow's
own, at SS and FF, in ps; area includes the eight lanes and the eight tap banks.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - clk_core WNS
     - clk_half WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - Hold buffers
   * - T-1 clock tree
     - -418
     - -
     - -78.8 ns
     - -502.3 / -368.4
     - -
     - 10,726
   * - T-2 clock tree
     - -73.2
     - +362.4
     - -209.3
     - +20.6 / +5.4
     - -
     - 2,217
   * - T-2 global route
     - -
     - -
     - -
     - -
     - failed (GRT-0232)
     - -
   * - T-3 final
     - +275.2
     - +380.0
     - -2.4 ns
     - -109.1 / -11.5
     - 0
     - 2,217
   * - T-3b final
     - +221.7
     - +380.1
     - 0
     - -34.2 / -8.3
     - 0
     - 1,413
   * - T-4 final
     - +221.2
     - +378.0
     - 0
     - -0.6 / -2.2
     - 0
     - 3,005

T-1. The tap banks' clock pins are taken off the tree before it is built and joined to it afterwards, so that
they are clocked about 60 ps ahead of the registers that drive them. In T-1 every bank's read clock joined one
leaf net across the hub; the clk_half source latency went to 868 ps and 748 endpoints missed setup. The join now
takes only tree nets driven within 25 um of the bank.

T-2. The stock incremental repair at global routing buffered 11,932 nets that pass over the lanes, and the router
then failed near tap banks 2 and 3::

   GRT-0232 Routing congestion too high.

We turned that repair off (``SKIP_INCREMENTAL_REPAIR``); slew and timing are repaired after the tree and judged on
the extracted layout.

T-3. Six banks had joined the root net out of the scan clock mux (an AO22 driving 172 fF with a 730 ps slew), which
made lanes 0, 3 and 5 660 to 700 ps late and gave -109 ps of hold. T-3b keeps the root net out of the joins. Hold
then moved 30 to 40 ps between the placement estimate and the routes, so T-4 repairs hold on the global routes
before detailed routing.

T-4 is the routed top: 56,268 placed cells, SLVT 4.8%, 58.6% of the core, hold buffers 2.4% of the top's own
standard-cell area, no overflow, and no router violation after 5,382 markers at the first iteration.

The clock budgets are missed on T-4 (SS, extracted wires, no derates):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Budget
   * - Top pin to lane clock pin
     - 263.6 to 370.0 ps (lanes 0, 3 and 5 over)
     - 300 ps
   * - Top registers against the lanes' registers
     - -48 to +58 ps
     - within 20 ps
   * - Skew through the hierarchy
     - about 123 ps
     - 100 ps
   * - Tap-bank read clocks ahead of their drivers
     - 36 to 164 ps
     - about 60 ps
   * - Tap-bank write clocks ahead of their drivers
     - -32 to +90 ps
     - about 60 ps

The west lanes are fed across the placement blockage west of the hub, where no clock buffer may stand, and the tree
builder balanced by its own model. The next run needs buffer sites for the clock in the west channel and the bank
joins made at leaf level with a wider reach. Not done in this pass.
