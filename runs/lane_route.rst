Lane routing
============

Run L-R1 took the lane from placement to GDS without scan chains; run L-R2 is the same flow with the chains
stitched after global placement (one chain of 2,086 flops and 2 lockup latches).

.. list-table::
   :header-rows: 1

   * - Run and stage
     - clk_core WNS
     - clk_half WNS
     - Hold (FF)
     - Overflow
     - DRC
     - Hold buffers
   * - L-R1 clock tree
     - +65.1
     - +70.7
     - +10.1
     - -
     - -
     - 0.47%
   * - L-R1 final
     - +69.1
     - +72.6
     - +6.4
     - 0
     - 0
     - 0.56%
   * - L-R2 clock tree
     - +74.9
     - +112.6
     - +10.0
     - -
     - -
     - 0.58%
   * - L-R2 final
     - +76.5
     - +112.6
     - +9.8
     - 0
     - 0
     - 0.67%

The clock tree is built of BUFx12f cells with clock wires estimated on M5 and a 40 ps skew bound. At SS with
derates the latest register is clocked at 171.5 ps against the 240 ps budget, and both branches taken as one
spread by 36.8 ps.

The first global route of L-R2 reported one gcell edge over its adjusted capacity::

   GRT-9010 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks

The routes after repair carry no congestion marker, and detailed routing went from 2,612 markers at its first
iteration to none at the fifth. We tried more congestion iterations in global routing, which left the same
edge, and went back to the stock setting.

Not checked here: the top's use of these views, which the top's runs cover.
