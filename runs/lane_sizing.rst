Lane sizing and first placement
===============================

We synthesized the lane at 2, 3 and 4 taps per path (``make lane-sizes``) and placed it at 3 and 2 with the same
flow. The top's own logic synthesized to about 50,000 cells, most of it the channelizer.

.. list-table::
   :header-rows: 1

   * - Taps per path
     - Synthesized cells
     - Placed cells
     - Eight lanes plus the top, placed
   * - 2
     - 21,249
     - 22,812
     - about 236,000
   * - 3
     - 28,967
     - 30,816
     - about 300,000
   * - 4
     - 37,891
     - not placed
     - about 370,000

Two taps per path comes nearest the planned 242,000 placed cells, so ``TAPS_PER_PATH`` is 2. The link-delay
sweep of the model (``model/tests/test_link_delay.py``) later showed what this costs: at some delays two real
taps cannot close the eye. That is listed as an open item in the specification.

Placed at 2 taps per path (run L-P1), the lane met both clocks at SS with margin, so no RTL change followed::

   detailed placement  clk_core +42.6 ps  clk_half +83.2 ps  TNS 0  22,812 cells  SLVT 21.7%  utilization 60.8%
   worst clk_core path u_fir.product[14][0] -> u_fir.path_sum[7][20]
   worst clk_half path u_fir.path_sum[1][3] -> u_fir.output_q[3]

With RVT allowed, synthesis took RVT for 54% of the cells and needed 6% more of them, so the flow uses LVT and
SLVT only. Threshold swaps in setup repair raised SLVT from 22% to 37.6%, over the 35% limit, so repair runs
without them.
