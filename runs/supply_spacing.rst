Supply site spacing
===================

The top's static drop was signed off with the DSP's supply grid joining every M9 strap of each rail every 10.8 um
along it, 1,541 sites in all. Runs I-2 to I-4 measure what the drop becomes with fewer sites, so that the
integration notes can state the spacing that the block needs.

Method
------

``make supply-spacing`` (``flow/svr/supply.mk``) writes a copy of the top's sign-off configuration for each
spacing with ``flow/svr/bumps.py``, which finds the M9 straps in the routed DEF, and runs the sign-off command's
drop check on it alone (``signoff run COPY --only ir -j 4``, each run in its own folder). The project's
configuration is not changed. A wider spacing keeps every second or every fourth site of the signed-off set, so
the sites stay where the DSP's grid crosses the straps, and the kept set is centred on the strap as near as the
10.8 um grid allows:

.. list-table::
   :header-rows: 1

   * - Spacing (um)
     - Sites along each strap, y (um)
     - Sites per strap
     - Sites, VDD + VSS
   * - 10.8
     - 6.47 + 10.8 m, m = 0 to 22
     - 23
     - 759 + 782
   * - 21.6
     - 6.47 + 21.6 m, m = 0 to 11
     - 12
     - 396 + 408
   * - 43.2
     - 17.27 + 43.2 m, m = 0 to 5
     - 6
     - 198 + 204

Every strap of both rails keeps its sites (33 VDD and 34 VSS straps). The power is the sign-off's own, on the
sustained workload at TT with 1.5 mW for each tap bank.

The runs read the layout of a rebuild of the release 1.0 scripts at commit 5ba08a0, whose sign-off gave SIGNOFF
PASS at both levels with the figures of T-S3 (drop 1.77% VDD and 1.88% VSS, power 130.55 mW). Each run took about
7 minutes on 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Site spacing (um)
     - Drop VDD
     - Drop VSS
     - Within 2.2%
   * - I-2
     - 10.8 (as signed off)
     - 1.77% (12.4 mV)
     - 1.88% (13.2 mV)
     - yes
   * - I-3
     - 21.6
     - 1.92% (13.4 mV)
     - 1.96% (13.7 mV)
     - yes
   * - I-4
     - 43.2
     - 2.30% (16.1 mV)
     - 2.06% (14.4 mV)
     - no, VDD 0.10% over

The sign-off command's lines::

   I-2  PASS  ir  2 of 2 items passed
          drop/VDD 1.7693 % (at most 2.2), 12.4 mV at _060038_ (172.476, 140.67)
          drop/VSS 1.881 % (at most 2.2), 13.2 mV at clkbuf_2_1__f__011904_ (172.476, 140.94)
   I-3  PASS  ir  2 of 2 items passed
          drop/VDD 1.9166 % (at most 2.2), 13.4 mV at _060038_ (172.476, 140.67)
          drop/VSS 1.957 % (at most 2.2), 13.7 mV at clkbuf_2_1__f__011904_ (172.476, 140.94)
   I-4  FAIL  ir  1 of 2 items passed
          drop/VDD 2.3039 % (at most 2.2), 16.1 mV at _060038_ (172.476, 140.67)
          drop/VSS 2.0641 % (at most 2.2), 14.4 mV at clkbuf_2_1__f__011904_ (172.476, 140.94)

I-2 repeats the sign-off's figures to the last digit, so the copy of the configuration and the run's own folder
change nothing but the sites. The worst point of both rails stays in the hub, in the logic between tap banks 2
and 3, at every spacing. Halving the sites adds 0.15% on VDD and 0.08% on VSS, and halving them again adds
0.39% and 0.11%. The drop grows far slower than the distance between the sites, so most of it arises below
M9, in the hub's own grid.

The block needs its sites at most 21.6 um apart along every M9 strap of both rails (804 sites), which leaves
0.24% of the 2.2%. At 43.2 um VDD misses by 0.10%.

I-5 to I-7: release 1.1
-----------------------

``make supply-spacing`` on the layout of release 1.1 (run C-4, which C-5 repeats), with the same copies of the
configuration:

.. list-table::
   :header-rows: 1

   * - Run
     - Site spacing (um)
     - Sites, VDD + VSS
     - Drop VDD
     - Drop VSS
     - Within 2.2%
   * - I-5
     - 10.8
     - 759 + 782
     - 1.59% (11.1 mV)
     - 1.39% (9.7 mV)
     - yes
   * - I-6
     - 21.6
     - 396 + 408
     - 1.75% (12.2 mV)
     - 1.46% (10.2 mV)
     - yes
   * - I-7
     - 43.2
     - 198 + 204
     - 2.11% (14.8 mV)
     - 1.61% (11.3 mV)
     - yes

I-5 repeats the sign-off's figures of the release (T-S7). The worst point of both rails is now at tap bank 5
(x = 212.0, y = 147.0 um), and the hub's logic between tap banks 2 and 3, the worst point of 1.0, no longer
binds. On this layout the block needs its sites at most 43.2 um apart (402 sites), with 0.09% in hand on VDD. The
same spacing missed by 0.10% on the 1.0 layout, so the margin follows the placement, and the integration notes
say so.

What was not checked
--------------------

* Spacings over 43.2 um, sites on fewer straps, and sites that are not on the 10.8 um grid.
* The drop is static, with every site held at the nominal supply. The DSP's own drop up to the sites, and any
  difference between the sites, are outside it.
* The sites are where the DSP's supply grid joins the straps. If the DSP feeds the straps from bumps with no
  grid of its own between, each site is a bump, and the bumps of each rail would have to stand at most 43.2 um
  apart along every strap on the 1.1 layout. Whether a package can carry that was not checked, and it stands as a risk for the
  chip team.

I-8 to I-10: release 2.0 candidate
----------------------------------

The same three spacings on the routed top of run C-8 (commit 018805d), whose tap banks are gated. The table is the
output of ``make supply-spacing`` on that build, copied unchanged apart from the report paths, which are C-8's build
folder.

.. Generated by flow/svr/bumps.py (make supply-spacing); regenerate it rather than edit it.

.. list-table::
   :header-rows: 1

   * - Site spacing (um)
     - Sites, VDD + VSS
     - Drop VDD
     - Drop VSS
     - Within 2.2%
     - Report
   * - 10.8
     - 759 + 782
     - 0.91% (6.4 mV)
     - 0.85% (5.9 mV)
     - yes
     - ``C-8/supply_spacing/10.8/signoff/report.json``
   * - 21.6
     - 396 + 408
     - 0.99% (6.9 mV)
     - 0.86% (6.0 mV)
     - yes
     - ``C-8/supply_spacing/21.6/signoff/report.json``
   * - 43.2
     - 198 + 204
     - 1.23% (8.6 mV)
     - 0.99% (7.0 mV)
     - yes
     - ``C-8/supply_spacing/43.2/signoff/report.json``

I-14 to I-16: release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The same three spacings on the routed top of run F-4 (commit 9e5982f, release 2.1), by ``make supply-spacing``
in F-4's work tree after its ``make signoff``; the routed DEFs and GDS of both levels were equal by MD5 before and
after. The table is the generator's output with the report paths of F-4's build folder. Release 2.0's layout
(F-3, I-11 to I-13) read 1.02%, 1.09% and 1.33% at VDD (release record, section Release 2.0).

.. Generated by flow/svr/bumps.py (make supply-spacing); regenerate it rather than edit it.

.. list-table::
   :header-rows: 1

   * - Site spacing (um)
     - Sites, VDD + VSS
     - Drop VDD
     - Drop VSS
     - Within 2.2%
     - Report
   * - 10.8
     - 759 + 782
     - 1.09% (7.6 mV)
     - 0.71% (5.0 mV)
     - yes
     - ``F-4/supply_spacing/10.8/signoff/report.json``
   * - 21.6
     - 396 + 408
     - 1.17% (8.2 mV)
     - 0.73% (5.1 mV)
     - yes
     - ``F-4/supply_spacing/21.6/signoff/report.json``
   * - 43.2
     - 198 + 204
     - 1.41% (9.9 mV)
     - 0.86% (6.0 mV)
     - yes
     - ``F-4/supply_spacing/43.2/signoff/report.json``
