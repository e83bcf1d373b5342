Midzorwave-SVR design review
============================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below was shown with a
failing case and led to a change in the plan. The specification describes the
design as changed. A test or run marked planned does not exist yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After the fs/4 mix and decimation by 2, subcarrier m folds onto
       subcarrier 10 - m. The image of subcarrier 2 lies at 0.325 to 0.375 of
       the input rate, where the short monotonic half-band sections reject only
       11 to 24 dB, so subcarrier 8 sees about -18 dB of crosstalk.
     - high
     - The half-band keeps the sections' construction (zero even coefficients,
       few nonzero bits, unit DC gain) but is sized for at least 40 dB from
       0.325 to 0.5.
     - ``test_image_rejection_at_least_40_db``, ``+test=workload``
       (bit-exact against the model)
   * - DR-2
     - A link delay of one input sample turns subcarrier m by m x 18 degrees,
       common to the three components. Real taps cannot rotate it, so
       decisions fail without noise.
     - high
     - A decision-directed derotator per lane ahead of the slicer, with the
       error rotated back for the LMS, counted in the latency and the loop.
     - ``test_fractional_delay_and_phase_drift``,
       ``test_sparse_case_decides_without_error_after_convergence``,
       ``+test=sparse``
   * - DR-3
     - With both resets at power-up clk_half was stopped by the core reset, so
       a lane whose enable came up low got no clock edge and was never reset.
       A lane stopped in service missed every later reset.
     - high
     - The lane clock enables are forced on while the matching reset is
       asserted. Reset lengths are counted in clk_half edges after the core
       reset ends.
     - ``+test=reset_min``, ``+test=lanes``, four-state reset check of both
       levels
   * - DR-4
     - Seven outer lanes had pin edges on the die outline, which the top could
       not reach over the lanes with M7 alone, and the hub was not equidistant
       from the lanes' west edges.
     - high
     - A routing ring of at least 12 um around the grid, and bus registers
       placed for the longest run, to the west column.
     - Floorplan check of the top (lane pin edges against channels), placed
       timing of the top at SS
   * - DR-5
     - The clock plan balanced lane pins, not registers. Lane branches could
       sit 90 ps apart and top registers 180 to 240 ps ahead of lane registers,
       giving 150 to 280 ps of skew and about 3.7 times the top's hold-buffer
       budget.
     - high
     - One clock pin per lane with both ICGs inside it. The top balances its
       registers to the lanes' measured register arrival within 20 ps, and the
       100 ps is measured flat at registers.
     - Clock-target and hold-buffer share scripts on each routed level (lane
       passes, top's first run misses)
   * - DR-6
     - A reset of one domain during a tap load, snapshot or AXI tap-bank access
       cleared one side only. After a core reset RVALID never rose, and after
       a half reset a lane swapped in a partly loaded set.
     - medium
     - Either reset clears both sides of every transfer between the domains,
       and a cut-off AXI access ends with SLVERR.
     - ``+test=cut_load``, ``+test=cut_snapshot``, ``+test=cut_axi``
   * - DR-7
     - Accesses to a stopped lane were lost or hung AXI, reads returned frozen
       data, and ``fec_valid[k]`` stayed high on a stale decision after the
       stop and for about five symbols after the restart.
     - medium
     - SLVERR for a stopped lane's register accesses, refused tap commands, and
       ``fec_valid[k]`` low while stopped and until the path fills after a
       restart.
     - ``+test=lanes``
   * - DR-8
     - A tap load and an AXI rewrite of the same set ran on the two SRAM ports
       at once, so a word could be read and written on the same edge and a
       load could mix old and new words. No timer reports it.
     - medium
     - A per-set lock across both ports, served in arrival order, and whole
       64-bit writes from a staging register with ``wmask`` tied high.
     - ``+test=tapsets``
   * - DR-9
     - Each lane's two clocks came from separate top ICGs, so the lane's
       internal crossings (about 580 bits) met the top's spread only in flat
       timing, about 40 ps more hold that the top cannot repair.
     - medium
     - Both lane branches are made inside the lane (as DR-5), so its own
       sign-off times every crossing.
     - ``svr_lane`` sign-off hold at FF in func and shift, flat timing of the
       routed top (first run misses, see the specification's open items)
   * - DR-10
     - The tap banks have 1,136 clocked inputs with 50 ps hold from a
       typical-only view. About three buffers each would take 11% of the top's
       cell area against 8%.
     - medium
     - Tap-bank clock pins run about 60 ps ahead of the registers that drive
       them, and ``wmask`` is tied high.
     - Hold report of the SRAM-pin path group (planned), hold-buffer share of
       the top (2.28%)
   * - DR-11
     - The LMS loop (6 symbols) disagreed with the latency table (FIR 6
       cycles, slicer 4), which gives 7, so the model would be exact to a delay
       the RTL lacked.
     - medium
     - One stage list for both. FIR 4 cycles, derotation, slicing and error in
       one symbol, update in the next, loop 4 symbols, 6 cycles of latency
       spare.
     - ``FIGURE latency_cycles`` of ``+test=workload``,
       ``test_latency_is_fixed_at_24_cycles``,
       ``test_latency_is_fixed_at_24_cycles``,
       ``test_tap_update_reaches_fir_after_four_symbols``

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - An ICG with its enable tied high, or a scan enable held by case
       analysis, passes no edge in the flow's timer, so paths behind it go
       unrepaired.
     - low
     - No ICG enable is tied high, and the flow's constraints leave
       ``scan_en`` free.
     - Flow run through global placement, which fails on an unconstrained
       endpoint
   * - DR-13
     - The mix negates -128, which needs a ninth bit, and LMS taps can grow
       past full scale.
     - low
     - Both saturate.
     - ``+test=fullscale``, ``+test=tapsat``,
       ``test_negating_minus_128_saturates``,
       ``test_full_scale_input_saturates_the_output_without_wrapping``,
       ``test_taps_saturate_without_wrapping``, ``test_fir_output_saturates``
   * - DR-14
     - A 12-bit tap crosses the two 32-bit halves of a tap-bank word, so two
       AXI writes could leave a torn tap in the bank.
     - low
     - AXI writes go through a 64-bit staging register and reach the bank as
       one word.
     - ``+test=tapsets``
   * - DR-15
     - The channels west of the hub carry 360 to 420 wires against about 500
       horizontal tracks.
     - low
     - No top logic is placed in those channels.
     - Floorplan check of the top (keep-outs)
   * - DR-16
     - At about 3.7 W/mm2 the top's drop is the larger one, so an even split
       of the 3% fails in the top.
     - low
     - The IR limit is split as 0.8% in a lane and 2.2% in the top.
     - Sign-off IR check of the lane, of the top (planned)
   * - DR-17
     - Latency counted from the oldest sample of a decision and latency with
       group delay were both in use.
     - low
     - Latency counts from the newest sample, and the specification also
       gives the figure with the filters' group delay.
     - ``FIGURE latency_cycles`` of ``+test=workload``,
       ``test_latency_is_fixed_at_24_cycles``

Later review
------------

Later work found the cases below. DR-18 to DR-23 came from a second reading
of the revised plan, DR-24 records a change of the clock plan that DR-21 and
DR-22 called for, and DR-25 was measured on the channelizer's model.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - 16QAM is unchanged by a 90-degree turn, so the derotator can settle in
       any of four quadrants. A link phase of 100 degrees settles with 90 left
       and every decision is turned, with low slicer error. A core reset an
       odd number of cycles off turns odd subcarriers by 180 degrees.
     - high
     - A per-lane quadrant setting after the derotator, set by software from
       the FEC framing status after each acquisition and each core reset.
     - ``+test=sparse``, ``test_quadrant_setting_turns_decisions``,
       ``test_quadrant_rotation_on_gray_bits``
   * - DR-19
     - Subcarrier 1 lies at 0.175 to 0.225 of the input rate after the mix,
       beyond a passband that ended at 0.175. A short half-band tilts it by
       about 2.5 dB, which the real taps cannot correct, leaving an error floor
       near -22 dB.
     - high
     - The half-band passband extends to 0.225 (within +0.47 and -0.55 dB),
       with at least 41 dB from 0.325 kept. A ripple of about 1 dB remains
       across subcarrier 1.
     - ``test_passband_flatness_of_every_subcarrier``,
       ``test_half_band_meets_its_mask_and_has_unit_dc_gain``
   * - DR-20
     - Stopping a lane during a snapshot stopped both lane clocks with the set
       still locked, so the next AXI read of that set never ended. A lane
       register read in flight while the write channel stopped the lane hung
       the same way.
     - high
     - A stop refuses new accesses at once and keeps the lane clocks running
       until every accepted or queued transfer for that lane has ended.
     - ``+test=lanes``
   * - DR-21
     - An asynchronously asserted reset reached the D inputs of synchronous
       logic, so flops of one transfer could disagree about the reset. The
       phase register could go metastable and lose an accepted transfer.
     - high
     - Assertion and release are both synchronized by plain flops in each
       domain before any use. No register has an asynchronous reset.
     - ``+test=cut_load``, ``+test=cut_snapshot``, ``+test=cut_axi``,
       ``+test=reset_min``
   * - DR-22
     - After a core reset alone the gather kept ``fec_valid`` high, so about 13
       vectors from cleared filters reached the FEC marked valid, and the LMS
       adapted on them.
     - high
     - A core reset clears every ``fec_valid`` bit and freezes the LMS and
       derotator until samples taken after the release have filled the whole
       path, filter memories included.
     - ``+test=resets``, ``test_core_reset_freezes_until_path_filled``
   * - DR-23
     - A snapshot sent word by word could mix taps from before and after a
       load, or from different symbols of LMS adaptation, so a reloaded set
       gave a wrong equalizer.
     - medium
     - A snapshot copies all taps at one symbol boundary into staging
       registers and sends them from there. One load or snapshot per lane at a
       time, in arrival order.
     - ``+test=tapsets``, ``test_tap_snapshot_returns_words_in_order``
   * - DR-24
     - With the phase register reset by the core reset, clk_half stopped
       during it, so the half domain could not record an access that the reset
       cut off, and the gather could not drop ``fec_valid``.
     - high
     - The phase register has no reset. clk_half keeps running during a core
       reset and is aligned at its release, which stretches at most one
       clk_half period to 3 clk_core cycles and never shortens one.
     - ``+test=cut_axi``, ``+test=resets``,
       ``test_decisions_do_not_depend_on_the_clk_half_phase_before_release``
   * - DR-25
     - The subcarriers are spaced at the symbol rate, so neighbours overlap by
       the roll-off at every channel edge. With all eight on, the bit-exact
       channelizer and the best 3-tap equalizer leave 13.0 to 16.0 dB of signal
       to interference, below the 20 dB that error-free 16QAM needs.
     - high
     - None within the cell budget. The spacing is the customer's, and a
       prototype long enough for 20 dB would need several hundred taps. The
       figures are measured and reported, and error-free decisions are checked
       with alternate subcarriers off.
     - ``test_all_eight_subcarriers_are_measured``, ``+test=workload``
       (bit-exact only), ``+test=sparse``

Review of the specification
---------------------------

The specification and the interface specification were then reviewed against
the requirements, working each case through the documents' own figures.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The top's synthesized logic is about three times the plan's and does
       not fit a hub of lane size. Widening only the middle row by the
       shortfall gives a top of about 1.7:1.
     - high
     - The floorplan generator sizes the hub from the synthesized area and
       uses the channels north, south and east of it. The channels stay at
       12 um, and the north and south ring widen until the die is 1.4:1
       (365.90 x 261.31 um at T = 2).
     - Floorplan check of the top (aspect ratio held to 1.4 +- 0.05)
   * - DR-27
     - The clock insertion budget (330 ps in the top, 240 ps in the lane)
       left 25 ps under the 595 ps limit, less than the 5% OCV on 570 ps
       alone, with the lane's spread not counted.
     - medium
     - Budgets are latest arrivals, 300 ps to the lane pin and 260 ps to the
       lane's latest register, so 560 x 1.05 = 588 ps.
     - Clock-target script on each routed level (lane 171.5 ps, top first run
       misses)
   * - DR-28
     - The converter inputs were taken to need about 100 ps of hold padding
       per bit, because their capture clock arrives late after insertion.
     - none
     - Not a fault. Port delays count from the mean clock arrival at the
       registers, so the insertion adds nothing to the hold requirement.
     - Sign-off hold at SS, TT and FF (planned)
   * - DR-29
     - A real Stokes rotation that swaps or negates outputs (90 degrees about
       S3, or 180 degrees about S1) leaves every output on the 16QAM grid, so
       the LMS error is zero and wrong streams leave marked valid. The quadrant
       setting cannot undo it.
     - medium
     - The interface states the software procedure. A swap or negation of
       outputs is undone by a tap load with rows permuted by the inverse, and
       the quadrant covers a turn common to the three outputs. No RTL change.
     - ``+test=tapsets`` (loads and snapshots), the procedure itself planned
   * - DR-30
     - Swept over one symbol of link delay (our own model and delay
       reference), the receiver starting from the identity preset fails from
       1/4 to 3/4 symbol at every T from 2 to 4. The main tap sits on the
       symbol transition and the LMS cannot move it. At T = 2 the best real
       taps also reach only 14.0 to 16.2 dB at four of the eight delays.
     - high
     - Acquisition is by software trying tap-bank presets until the FEC
       frames, as the interface states. A preset one sample older acquires
       error-free at 3/8 and 4/8. The equalizer limit at T = 2 has no fix
       within the cell budget, because T = 3 takes about 300,000 placed cells,
       and it is left to the customer. Listed as open.
     - ``test_sparse_case_is_error_free_after_convergence_at_every_link_delay``
       (failing delays listed as misses),
       ``test_a_preset_one_sample_later_acquires_where_the_main_tap_sits_on_the_transition``
   * - DR-31
     - A half reset just before a load's swap edge cleared TAP_STATUS, but the
       lane, which sees the reset one edge later, still swapped in the new
       taps, so the load left no trace.
     - medium
     - The cut-off is stated: a load whose swap edge is at or before H3
       completes, and a later one changes no tap. Both registered resets of
       the lane cancel the swap also in the cycle of the swap itself.
     - Lane port bench (``+test=ports``), steps "a swap at the edge that
       registers the half reset completes" and "a swap at the edge after the
       registered half reset is cancelled"
   * - DR-32
     - The bank contents after a half reset that cut a tap-bank write or a
       snapshot were not stated, so a testbench could not check them.
     - low
     - Bank writes at edges up to H2 are done and none from H3 on, which also
       fixes the snapshot's prefix.
     - ``+test=cut_snapshot``, ``+test=cut_axi``
   * - DR-33
     - The specification reset every clk_half register of the top on a half
       reset, the gather included, while the interface kept ``fec_valid`` of
       running lanes.
     - medium
     - The gather has no half reset, and both documents say so with the
       reason.
     - ``+test=resets`` (half reset alone in mid-traffic)
   * - DR-34
     - The two documents gave different restart blanking (8 cycles against
       U + 10).
     - low
     - One figure, U + 10 as the RTL does it, in the interface only.
     - ``+test=lanes``
   * - DR-35
     - The response edge of a tap-bank access cut off by a core reset was not
       stated.
     - low
     - The interface gives it as one edge after the first edge that samples
       ``core_reset_active`` high.
     - ``+test=cut_axi``
   * - DR-36
     - The stretched period of ``fec_clk`` and ``axi_clk`` at a core reset's
       release was stated only in the specification, not at the ports.
     - low
     - The interface states it with the port rows.
     - Period check of the forwarded clocks in the bench (planned)


Release 2.0: power recovery
---------------------------

The plan of release 2.0 (power recovery, all layers, a drop-in for release 1.2) was read against the requirements
and the kit's views by a reader who had no part in it. It traced the gating of the tap-bank clocks through tap
control and the macro model (read data held, tap loads, snapshots, AXI reads and writes, resets of one domain in
mid-transfer, scan shift and a stopped lane) and found them as in 1.2; the faults below were in the budgets, the
gate's place in the tree, the spare flops and the four-state check.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The first targets (block 78 mW, lane 5.70, top 28.8) left 3.6 mW for
       eight tap banks. The typical view's clock energy (1.345 pJ per edge,
       rclk at 1.0625 GHz and wclk at 531.25 MHz) is 4.29 mW of a bank's
       5.91 mW and leakage 0.13 mW, so the last 1.5 mW would survive gating:
       8 x 1.62 + 74.4 = 87.4 mW, over 78.
     - high
     - The bank's figure is taken pin by pin first. The targets are one set:
       each bank at most 1.5 mW in the per-instance list (the IR budget's
       figure), lane 5.70, the top's own cells 28.8, the block at most their
       sum, 86.4 mW.
     - Breakdown tables of release 1.2 in the power record: the 1.5 mW is
       the limits' ``[power] macro_mw`` adder on each bank, not clock energy.
       Goals in both sign-off configurations, and the bank bound of the
       power breakdown check.
   * - DR-38
     - A gate beside the macro driving rclk or wclk directly: ICGx2 into
       25 fF gives about 150 ps of rise slew at SS against the 60 ps
       clock-pin limit. With 1.2's scripts the pin would hang behind the
       gate and end about 50 ps behind its driving registers, not 60 ps
       ahead: about 55 ps of hold at FF on 1,136 inputs.
     - medium
     - The gate drives the bank's buffer of 1.2 and the buffer the pin. The
       gate's clock pin is off the tree during clock tree synthesis and is
       joined at the arrival that keeps the pin ahead of its registers,
       with each bank's own delay through gate, wire and buffer. The
       clk_half tree offers no such arrival for the write gates, which take
       a trunk of their own from the clk_half root: their pins end 0 to
       12 ps ahead, not 60.
     - ``flow/svr/after_cts.tcl`` reports arrival, target and slew at the 16
       pins; hold report's SRAM-pin group; the top's hold-buffer share.
   * - DR-39
     - Spare flops clocked from the nearest leaf land beside the register
       file, tap control and lane registers, whose groups are the first to be
       gated; such a spare ticks only after a tap access, and its domain is
       whatever is nearest.
     - medium
     - Each cluster has one flop on a free-running clk_core branch and one on
       a free-running clk_half branch, named by domain, joined before clock
       tree synthesis and kept out of register gating.
     - ``make spare-flops-lane`` and ``spare-flops-top`` (each flop's clock
       traced to its domain's root, and the top's 20 um reach) on the routed
       layouts, in ``make signoff``; the sign-off's constrained, clocks and
       equivalence checks.
   * - DR-40
     - The gate model passes CLK & X as a 0-to-X edge, which the simulator
       takes as a rising edge, so a gated group whose enable is unknown after
       reset loads D and looks known: the four-state check would pass where
       silicon keeps a random value.
     - low
     - Register gating by the synthesis, RTL in enable form; the four-state
       check asserts that every clock gate's enable is known at each rising
       clock after reset.
     - The gate-enable checker in ``make fourstate`` (RTL of both levels)
       and ``fourstate-netlist`` (routed netlists); ``fourstate-gate-selftest``
       runs a lane whose clk_core gate has an enable that nothing resets and
       must fail.

Lesser points of the same reading: the reading took the workload to make no tap-bank access, so that a gated bank would show
about its leakage by construction, and asked for a second figure with tap loads and snapshots at a stated rate
(the workload in fact enables each bank's read for 0.54% of the run, about 48 reads of two clk_core cycles, and
its write three times); the bank's write
enable is combinational from lane k's ``tap_snap_valid`` and the core-reset flops, so the write gate's enable is a
lane-port and clk_core to clk_half path and is timed to the gate; and the lane SDC finds the clk_half gate by
``*half*/GCLK``, so new gates are named so that the query still finds one pin.

Outcome after the release 2.0 runs:

* DR-37: the last 1.5 mW of a bank was not wclk counted at clk_core's rate (that would be 1.428 mW). It is the
  limits' ``[power] macro_mw`` adder, which the sign-off command adds to every tap bank in ``power_mw`` as well as
  in the drop analysis. After gating, a bank's own Liberty figure is 0.148 mW on the workload (run T-S13), well
  within its 1.5 mW bound, and it counts 1.648 mW in the sign-off total. The block goal's sum counts each bank at
  1.5 mW, which is not the basis on which ``power_mw`` counts, so the power record gives the block figure on both
  bases. The goal is not changed.
* The power goals of the lane, the top's own cells and the block were missed after nine measured attempts (lane
  6.09 against 5.70 mW, top 31.45 against 28.8 mW, block 93.39 against 86.4 mW in F-3). The remaining power is in
  datapath flops that load every cycle. The goals stay listed as misses, and release 2.0 is released without
  SIGNOFF PASS.
