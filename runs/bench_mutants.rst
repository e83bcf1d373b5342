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
30 of 30 and 20 of 20. The control survivors of those draws (``rtl/lane_regs.sv`` lines 93, 106 and 130, and
the accumulator's negative limit at ``rtl/lms.sv`` line 45 in ``--seed 1``) are left for new vectors. These
draws ran with the three-cycle reset step still in the bench; the bench without it passed bench, coverage and
mutants at both levels in the default draw.
