Mutant survivors
================

The sign-off command's mutant check passed at both levels, but three mutants had survived in earlier draws. Two
of them needed vectors that drive a limit and come back from it; the third needs a reset shorter than the
specified minimum.

.. list-table::
   :header-rows: 1

   * - Mutant (lane draw)
     - Why it survived
     - Now
   * - ``rtl/lms.sv`` line 44, a bit of the accumulator's positive limit inverted (default draw)
     - It sits on an off-diagonal older-sample tap, which no run took to its limit.
     - Caught by ``fullscale``: the case ``taprelease`` loads six tap sets that put each tap position of every
       output at its positive limit and let it come back down.
   * - ``rtl/mimo_fir.sv`` line 67, the FIR output's positive saturation off (draw ``--seed 2``)
     - No run took an FIR output past +2047.
     - Caught by ``fullscale``: the case ``overload`` lets the main taps reach +2047 and then sends a clipped burst.
   * - ``rtl/lms.sv`` line 58, a tap load that ignores a core reset in the same cycle (draw ``--seed 1``)
     - A core reset of the specified minimum of 16 cycles clears the accumulator again at the next clk_half edges.
     - Not caught. With a legal reset the mutant only changes ``fec_data`` while ``fec_valid`` is low, which the
       specification leaves free. A three-cycle reset catches it, but its outcome is not specified, so the bench
       does not use one.

Both new cases are written by ``python3 -m model.stimulus NAME tests/cases/NAME``. Before each load every lane's
taps are snapshotted and compared with the model. Model tests break the model's accumulator limit by 16 LSB or
turn one FIR output's saturation into a wrap, and see the cases' outputs change.

Runs (``signoff run ... --only lock,design,bench,mutants``): the lane's default draw caught 30 of 30 mutants and
19 of 20 control mutants, ``--seed 1`` 29 of 30 and 19 of 20, ``--seed 2`` 30 of 30 and 19 of 20; the top caught
30 of 30 and 20 of 20. These draws ran with the three-cycle reset step still in the bench; the bench without it
passed bench, coverage and mutants at both levels in the default draw. Their control survivors are taken up
below.

Survivors of the release draws
-------------------------------

The lane's own sign-off run keeps one control survivor in its default draw, ``lreg_ack`` stuck at 1
(``rtl/lane_regs.sv`` line 93), and the draws ``--seed 1`` and ``--seed 2`` keep three more besides the line 58
mutant above. We repeated the three draws on the present bench, then applied each of the four mutations by hand
to a copy of the RTL and ran the bench's twelve runs on each copy. All four passed every run, so we looked at what
each one changes and whether any stimulus at the top's pins can show it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Mutant
     - Draw
     - What it changes
     - Verdict
   * - ``rtl/lane_regs.sv`` line 93, ``u_regs.lreg_ack`` stuck at 1
     - default
     - ``lreg_ack`` is high in every cycle, not only in the cycle after a request.
     - Breaks the rule that ``lreg_ack`` is high exactly one clk_half cycle after each request (interface
       specification, sections Lane ports and Lane transfer ports). The top reads ``lreg_ack`` only in the cycle
       after its own request, where the lane always answers (section SLVERR cases, "cannot happen with
       ``svr_lane``"), so no stimulus at the top's pins shows it. Caught by the lane bench.
   * - ``rtl/lane_regs.sv`` line 106, ``tap_load_valid && transfer_enable`` stuck at 1 for tap 0
     - ``--seed 2``
     - Staging slot 0 takes ``tap_load_data[11:0]`` in every cycle with ``tap_load_index`` 0, with or without
       ``tap_load_valid``, and also during resets.
     - Breaks "Each word with ``tap_load_valid`` high writes staging slots 5w to 5w + 4" (section Lane transfer
       ports). The top sends the eight words back to back (section Tap commands, word w at P + 4 + w), and an AXI
       read of the bank, which also moves ``tap_load_index``, waits while the lane's engine runs (section Tap
       banks). Index 0 with ``tap_load_valid`` low therefore never falls between word 0 and the swap, and a
       snapshot sends word 0 at the edge where the slot is first overwritten. Caught by the lane bench.
   * - ``rtl/lane_regs.sv`` line 130, reset value of ``snap_word`` 4 instead of 0
     - ``--seed 1``
     - ``tap_snap_index`` and ``tap_snap_data`` while ``tap_snap_valid`` is low, from a reset to the next
       snapshot request.
     - Left free by the specification. The interface specification gives the snapshot words only with
       ``tap_snap_valid``: "Words 0 to 7 follow with ``tap_snap_valid`` in the cycles after edges H + 1 to H + 8"
       (section Lane transfer ports), and ``tap_snap_valid`` means "A snapshot word is present" (section Lane
       ports). For the load port it adds that "``tap_load_data`` shows the bank read register also while
       ``tap_load_valid`` is low", and it says nothing of the kind for the snapshot port. The top writes the bank
       only with ``tap_snap_valid``.
   * - ``rtl/lms.sv`` line 45, ``sum[15]`` stuck at 0 in ``sum[t] < ACCUMULATOR_MIN``
     - ``--seed 1``
     - Nothing.
     - Equivalent to the design. The limit -2^21 has its 21 low bits zero, so for a 23-bit sum the comparison
       depends on bits 22 and 21 alone. Over all 8,388,608 values of the sum, clearing bit 15 never changes the
       result, and only bits 21 and 22 do when inverted. The sign-off command's proof of this mutant ran out of
       its time and left an empty log, so the mutant counts as a survivor in that draw. No vector can catch it.

This record had listed line 45 as a limit that no run reached. Whether a run reaches it does not matter, since
the mutant changes nothing.

Lane bench
~~~~~~~~~~

Two of the survivors break the lane port's rules in ways that ``svr`` never exercises, so only a bench at the
lane's ports can catch them. The sign-off command keeps a bench out of the inside of ``dut``, so
``tb/svr_lane_tb.sv`` is a second bench
with one ``svr_lane`` as its ``dut``, written from the interface specification (sections Lane ports, Lane
registers and Lane transfer ports):

* register requests of one clk_half cycle, with the shared write, address and data lines changing between them,
  covering reset values, unused registers and field masks
* requests during a core reset, which keeps the registers, and during a half reset, which resets them, with a
  write in the cycle of the half reset's release that is lost because the lane registers ``half_rst_n``
* the identity preset after a core reset
* a load in order and a load out of order, with gaps in which the load lines show every word index in turn and
  other data, then load words sent during a core reset, which must not be taken
* a monitor that checks ``lreg_ack`` after every clk_half edge, and that ``tap_snap_valid`` is high only in the
  eight cycles of a requested snapshot
* a load whose word 7 is taken at the edge that registers a half reset, so that its swap falls at the edge after
  it: with the reset one cycle earlier the swap completes (step "a swap at the edge that registers the half reset
  completes"), and with it at that edge the swap is cancelled (step "a swap at the edge after the registered half
  reset is cancelled")

Taps are read back by snapshots with the LMS stopped (lms_enable 0, ``sc_data`` zero). The run, ``+test=ports``,
covers under 400 clk_half cycles.

Runs of the lane bench on hand-mutated copies of the RTL, three seeds each:

.. list-table::
   :header-rows: 1

   * - RTL
     - Lane bench
     - Top bench (12 runs)
   * - unchanged
     - pass
     - pass
   * - line 93, ``lreg_ack`` stuck at 1
     - fail, ``lreg_ack 1 after a clk_half cycle with lreg_valid 0``
     - pass
   * - line 106, tap 0 load condition stuck at 1
     - fail, snapshot word 0 differs in tap 0
     - pass
   * - line 130, ``snap_word`` reset value 4
     - pass
     - pass
   * - ``rtl/lms.sv`` line 45, ``sum[15]`` stuck at 0
     - pass
     - pass
   * - line 106, reset gating of every load slot lost
     - fail, the word 7 swap after a reset takes the words sent during it
     - not run
   * - line 57, a CONTROL write taken during a half reset
     - fail, ``lane register 0 read 0x00000031, expected 0x00000003``
     - not run

The last two mutants check the bench's own reset steps. The lane bench, before its two swap steps were added, also
passed on the lane's synthesized and final netlists of a build of release 2.0's RTL, from three random starts and
from all ones.

``make lane-bench-sizes`` runs the lane bench in the simulator at TAPS_PER_PATH = 2, 3 and 4; the sign-off command
runs it at the package's value, 2. Run on commit a50216a (seed 1), it passes at 2, 3 and 4; seeds 2, 3 and 17, run
by hand on the same copies, pass at each size. In the step "load words during a core reset are not taken" the
load of word 7 alone after the reset writes that word's slots, which hold tap 35 at 4 taps per path (interface
specification, section Lane transfer ports), so the step expects the set held before the reset with word 7's
slots from the word sent after it. The target's results on the lane's sources of commit a50216a and, through
``LANE_BENCH_RTL``, on two other copies of them, all with the bench of that commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - TAPS_PER_PATH = 2
     - 3
     - 4
   * - unchanged
     - pass
     - pass
     - pass
   * - hand-mutated ``rtl/lane_regs.sv``, the staging's load write and clock enable gated by the half reset alone, so load
       words are taken during a core reset
     - fail, 4 errors in "load words during a core reset are not taken"
     - fail, 6 errors, same step
     - fail, 7 errors, same step
   * - ``rtl/`` of commit 9e5982f's parent, before the swap mend, the registered strobe not cancelled in the swap's own cycle
     - fail, 4 errors in "a swap at the edge after the registered half reset is cancelled"
     - fail, 6 errors, same step
     - fail, 8 errors, same step

The sign-off command takes a second bench of a design as ``[[extra_bench]]`` in its configuration. Such a bench
counts for coverage and mutants but not at a release, where the design's own bench binds. The lane's
configuration names the lane bench; the runs below were made from a copy of the configuration that added::

   [[extra_bench]]
   top = "svr_lane_tb"
   files = ["tb/svr_lane_tb.sv"]
   plusargs = ["+test=ports"]

Runs (``--only lock,design,bench,coverage,mutants``), caught of drawn:

.. list-table::
   :header-rows: 1

   * - Draw
     - Lane configuration, all
     - Lane configuration, control
     - With the lane bench, all
     - With the lane bench, control
     - Survivors left
   * - default
     - 30 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 1``
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
     - ``rtl/lms.sv`` lines 45 and 58, ``rtl/lane_regs.sv`` line 130
   * - ``--seed 2``
     - 30 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
     - none

In ``--seed 1`` one more control mutant was proved equivalent and replaced. Every run passed lock, design,
bench, coverage and mutants. The default draw, by the lane's configuration and then with the lane bench::

   PASS  mutants      2 of 2 items passed, 115 s
           note: survivor 106 (control): rtl/lane_regs.sv:93: u_regs.lreg_ack stuck at 1

   PASS  mutants      2 of 2 items passed, 109 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the lane bench the command notes that by the design's own bench alone the control figures stay at 95%, 90%
and 95%, which is what a release judges, so ``lreg_ack`` stuck at 1 remains a survivor of the default draw at a
release whether or not the configuration names the lane bench.

Left open: the ``rtl/lms.sv`` line 58 mutant of ``--seed 1`` (above), which no legal reset shows, line 45, which
is equivalent, and line 130, which the specification leaves free. The top's configuration and bench were not
changed, so its mutant run was not repeated.
