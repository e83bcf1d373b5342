Closure
=======

Both levels are signed off by the sign-off command from one ``make signoff`` on a clean checkout (runs L-S6 and
T-S3 in ``runs/``). This page gives the hold report that the requirements ask for at each level. The routed top
is run T-13; the record of how its clock, hold and drop misses were closed is in the top closure record.

Hold report
-----------

The report is written by ``make hold-report`` (``checks/hold_report.py``) from the routed netlists and extracted
parasitics of that run, one timer session for each mode and corner, with the sign-off constraints. The top is
timed with each lane by its timing view of the same corner, so its rows are estimates, and the lanes' own
registers are left to the lane's rows. Paths that start or end at a lane pin are counted in neither crossing group
at the top, because the lane's view refers every pin to its clk_core pin. Hold buffers are the cells that hold
repair and the hold ECO added, counted by their names.

.. include:: hold_report.rst
