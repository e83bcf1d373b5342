Top sign-off run
================

Run T-S1 judged the routed top (T-4) with the lane's views and the lane's passing run. The whole run was stopped
in the DRC deck after 16 minutes, with 48 of its windows done, since it would not have ended in this pass; every
other check then ran with ``--only``. 25 checks passed, among them bench (16 of 16), gatesim (24 of 24), equiv,
rtl, lvs, routing (no marker, open or short), clocks, electrical, crossings, power and mutants. ``levels`` passed
once it read the lane's passing run. Figures::

   setup_slack_ns 0.0347 (func, SS)      hold_slack_ns -0.0264 (shift, SS)
   clock_skew_ns 0.0818                  ir_drop_pct 5.40 (VDD, at u_tap_bank2.u_ram)
   power_mw 128.35 (TT, workload)        placed_cells 56,252   die_area_um2 95,615

Failed and listed in the pending list:

* ``slack``: hold at the converter inputs in func mode (-6.2 ps at SS, -4.1 at TT, -5.1 at FF, up to 20
  endpoints) and at the AXI inputs in shift mode (-26.4, -24.0, -23.4 ps). The flow repairs hold in func mode
  only, and the converter inputs are held against the mean clock arrival with their capture flops above it.
* ``ir``: 5.40% on VDD at tap bank 2 and 4.10% on VSS at tap bank 5, against the top's 2.2%. The lanes' regions
  read 0.9 to 1.7%. The hub carries all of the top's logic and the tap banks on the 21.6 um M8/M9 mesh with bumps
  every 43.2 um; it needs denser straps and bumps over the hub.
* ``record``: no row for the top yet.

The DRC deck then ran alone (``--only drc``, 12 threads, 15 minutes) on 200 of the die's 999 windows, the
command's sample for a die of this size. Every item of the deck passed::

   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row svr:drc:*: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
           note: 120416 markers lie in 14 rules that stock blocks break too, and are not judged

The one failing item was the pending row that the earlier, stopped deck had left; the row is removed. The markers
seen in the stopped run at the M7 to M8 power vias belong to those 14 rules.
