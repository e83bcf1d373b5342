.. Changed layers from build/eco1/masks/LEVEL.json (checks/gds_layers.py, make eco1-masks) of run C-6; run C-7 gave the same tables.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Level
     - Layer
     - GDS
     - Shapes differing
     - Area (um2)
     - Frozen layers, unchanged
   * - ``svr_lane``
     - M2
     - 20/0
     - 143
     - 4.2276
     - V4, M5, V5, M6
   * - ``svr_lane``
     - V1
     - 21/0
     - 79
     - 0.0256
     - V4, M5, V5, M6
   * - ``svr_lane``
     - V2
     - 25/0
     - 235
     - 0.0761
     - V4, M5, V5, M6
   * - ``svr_lane``
     - M3
     - 30/0
     - 110
     - 2.4803
     - V4, M5, V5, M6
   * - ``svr_lane``
     - V3
     - 35/0
     - 4
     - 0.0017
     - V4, M5, V5, M6
   * - ``svr_lane``
     - M4
     - 40/0
     - 2
     - 0.0676
     - V4, M5, V5, M6
   * - ``svr``
     - M2
     - 20/0
     - 1,593
     - 39.3022
     - V7, M8, V8, M9
   * - ``svr``
     - V1
     - 21/0
     - 799
     - 0.2589
     - V7, M8, V8, M9
   * - ``svr``
     - V2
     - 25/0
     - 2,688
     - 0.8709
     - V7, M8, V8, M9
   * - ``svr``
     - M3
     - 30/0
     - 1,286
     - 35.3224
     - V7, M8, V8, M9
   * - ``svr``
     - V3
     - 35/0
     - 54
     - 0.0233
     - V7, M8, V8, M9
   * - ``svr``
     - M4
     - 40/0
     - 31
     - 1.3026
     - V7, M8, V8, M9
   * - ``svr``
     - V4
     - 45/0
     - 10
     - 0.0058
     - V7, M8, V8, M9
   * - ``svr``
     - M5
     - 50/0
     - 6
     - 0.3180
     - V7, M8, V8, M9
   * - ``svr``
     - V5
     - 55/0
     - 2
     - 0.0015
     - V7, M8, V8, M9
   * - ``svr``
     - M6
     - 60/0
     - 5
     - 0.3691
     - V7, M8, V8, M9
   * - ``svr``
     - V6
     - 65/0
     - 8
     - 0.0082
     - V7, M8, V8, M9
   * - ``svr``
     - M7
     - 70/0
     - 4
     - 1.4262
     - V7, M8, V8, M9
