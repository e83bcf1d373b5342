Lane sign-off runs
==================

Run L-S1 judged the unstitched lane (L-R1). Every check passed but ``structure`` and ``record``::

   21 constant outputs not listed under [[allow]] what = "constant_output": lreg_rdata[16] ...
   27 unread inputs ... lreg_wdata[12] ...

These are register-map bits with no field (``lreg_rdata[31:16]`` reads zero, ``lreg_wdata[7:6]`` and
``[31:12]`` are not used, bits 63:60 of a tap word are zero by format), plus the scan ports before stitching. We
listed the register-map bits under ``[[allow]]`` with their reasons, and stitching took the scan ports off the
list. No RTL change.

Run L-S4 judged the stitched lane (L-R2). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +80.4
     - +25.9
   * - func
     - TT
     - +221.8
     - +14.6
   * - func
     - FF
     - +257.9
     - +9.5
   * - shift
     - SS
     - +868.9
     - +26.1
   * - shift
     - TT
     - +900.0
     - +15.1
   * - shift
     - FF
     - +917.6
     - +9.5

Other figures of L-S4: clock skew 8.5 ps, port skew 4.7 ps at SS, clock slew 18.8 ps at TT, static drop 0.35% on
VDD and 0.27% on VSS against the lane's 0.8%, power 8.02 mW at TT on the workload, no router violation, open or
short, and no DRC marker beyond the classes that stock blocks show.

L-S4 was left open by two items. ``gatesim`` failed in the ``lanes`` run from random start seed 3 on both
netlists. The RTL failed the same way, so this was no layout fault: the bench marked the lanes as exact one
``fec_clk`` sample before it asserted a core reset, and with some AXI handshake delays it judged one decision of
the old stream. The bench now marks them after the reset; the twelve runs then passed 252 of 252 random starts.
``record`` failed because ``runs/signoff.csv`` had no row yet.

Run L-S5 judged the same routed lane (L-R2) with the bench's fix and the recorded figures, and passed::

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS svr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The DRC deck ran on 36 of the die's 70 windows (the command's sample for a die of this size), and 12,171 markers
lie in 12 rules that stock blocks break too, which the command does not judge.
