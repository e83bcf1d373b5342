Midzorwave-SVR specification
============================

The design
----------

Midzorwave-SVR is the Stokes-vector subcarrier receiver of one wavelength in a
400G direct-detection module DSP. It is built in ASAP7 at 1.0625 GHz and the
DSP places it eight times, once per wavelength.

The converter delivers the three Stokes components (S1, S2, S3), ten 8-bit
samples of each per clock, which is 10.625 GS/s per component. Each component
carries eight Nyquist subcarriers of 0.53125 GBd. The receiver separates the
subcarriers, equalizes each one with a real 3x3 MIMO FIR that a
decision-directed LMS engine adapts every symbol, and sends one 12-bit 16QAM
decision vector per subcarrier per symbol to the FEC decoder.

The design has two levels:

* ``svr_lane``, the hardened lane partition, is placed eight times
  (``u_lane0`` to ``u_lane7``). Lane k equalizes subcarrier m = k + 1.
* ``svr``, the top, holds the channelizer, the eight tap banks, the register
  file and the gather, and places the eight lanes.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Clock
     - Function
   * - ``adc_capture``
     - clk_core
     - West input registers for the 240 sample bits
   * - ``hb_r2c`` (x3)
     - clk_core
     - fs/4 mix and half-band low-pass with decimation by 2, from 10 real to
       5 complex samples per clock
   * - ``pfb`` (x3)
     - clk_core
     - 10-branch polyphase filter bank, decimation 5
   * - ``dft10`` (x3)
     - clk_core
     - 10-point DFT, only the eight subcarrier bins built, and the bus
       registers at the hub
   * - ``clock_ctrl``
     - clk_core
     - Scan clock mux, clk_half phase register, the top's ICGs and the lane
       clock enables
   * - ``reset_sync`` (x2)
     - clk_core, clk_half
     - Reset synchronizer of each domain
   * - ``axi_regs``
     - clk_half
     - AXI4-Lite slave and register file
   * - ``tap_ctrl``
     - clk_core, clk_half
     - Tap loads, snapshots and AXI access to the tap banks, with the set lock
   * - ``tap_bank_ram`` (x8)
     - read clk_core, write clk_half
     - Wrapper of ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits)
   * - ``gather``
     - clk_half
     - FEC output registers and the ``fec_valid`` blanking

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Clock
     - Function
   * - ``lane_clocks``
     - clk_core
     - The lane's two ICGs, for its clk_core and clk_half branches
   * - ``lane_input``
     - clk_core
     - Input register and sample delay lines
   * - ``mimo_fir``
     - clk_core
     - Real 3x3 FIR, T taps per path, the same taps on I and Q
   * - ``derotator``
     - clk_half
     - Decision-directed phase rotation common to the three outputs
   * - ``slicer``
     - clk_half
     - 16QAM decisions and errors
   * - ``lane_output``
     - clk_half
     - Decision register with the quadrant setting
   * - ``lms``
     - clk_half
     - Tap update every symbol
   * - ``lane_regs``
     - clk_half
     - Lane registers, tap load and snapshot staging

Frequency plan
--------------

The input rate is fs = 10.625 GS/s. Subcarrier m (m = 1 to 8) is centred at
m x 531.25 MHz, which is m/20 of fs, and occupies 0.025 fs on either side. The
carrier at DC and the band above 4.78 GHz are not used.

Each ``hb_r2c`` multiplies the real input by the sequence 1, -j, -1, j, which
moves subcarrier m to (m - 5)/20 of fs. The negative-frequency copy of
subcarrier m lands at -(m + 5)/20 of fs (modulo fs), and decimation by 2 folds
it onto the position of subcarrier 10 - m. The half-band filter must therefore
meet two limits:

* The passband is flat to 0.225 of fs. Subcarrier 1 sits at -0.2 of fs after the
  mix and spans 0.175 to 0.225, so a passband that ends at 0.175 would tilt it.
  The lane's real taps have a conjugate-symmetric response and cannot correct
  an asymmetric tilt.
* The rejection is at least 40 dB from 0.325 to 0.5 of fs, where the images of
  subcarriers 2 to 8 lie.

The image of subcarrier 1 lies between 0.275 and 0.325 of fs and folds onto the
unused position of a ninth subcarrier, so it needs no rejection.

After decimation by 2 the rate is 5.3125 GS/s, five complex samples per
clk_core cycle, and subcarrier m is at (m - 5)/10 of that rate. The polyphase
bank has ten channels 531.25 MHz apart and decimates by 5, so each channel
leaves at one complex sample per clk_core cycle, two samples per symbol.

.. list-table::
   :header-rows: 1

   * - Subcarrier m
     - Lane
     - Centre (MHz)
     - After the mix (fs)
     - DFT bin
     - Image falls on
   * - 1
     - 0
     - 531.25
     - -0.20
     - 6
     - unused position
   * - 2
     - 1
     - 1062.50
     - -0.15
     - 7
     - 8
   * - 3
     - 2
     - 1593.75
     - -0.10
     - 8
     - 7
   * - 4
     - 3
     - 2125.00
     - -0.05
     - 9
     - 6
   * - 5
     - 4
     - 2656.25
     - 0
     - 0
     - 5
   * - 6
     - 5
     - 3187.50
     - 0.05
     - 1
     - 4
   * - 7
     - 6
     - 3718.75
     - 0.10
     - 2
     - 3
   * - 8
     - 7
     - 4250.00
     - 0.15
     - 3
     - 2

Subcarrier m leaves the DFT in bin (m - 5) mod 10. Bins 4 and 5 carry no
subcarrier and are not built.

Channelizer
-----------

Each of the three component paths has its own ``hb_r2c``, ``pfb`` and
``dft10``. The paths share the capture register, a cycle parity flop and the
bus registers. The parity flop is set by the core reset and toggles on every
clk_core edge after it, so the sign pattern of the mix and the bin phases are
tied to the first cycle after the release.

Half-band filter
~~~~~~~~~~~~~~~~

The half-band is built as the half-band sections of *Multi-bit sigma-delta
converter with variable resolution* (section 5.6, Filter types and their
properties, and section 5.8, Specifications of the individual half-band filter
sections). Every second coefficient is zero apart from the centre one of 1/2,
the DC gain is 1 and each coefficient has few nonzero bits, so every product is
a short sum of shifted copies. The sections given there are monotonic and too
short for this plan (the 3-, 7- and 11-tap sections reject only 11 to 24 dB
at 0.325 of fs), so we keep their construction and size our own section to the
limits of the frequency plan.

Our section has 27 taps. The centre tap is 1/2 and the seven odd-tap
coefficients on each side, from the centre outwards and in units of 2^-11,
are:

.. list-table::
   :header-rows: 1

   * - Offset
     - Coefficient
     - Canonic signed digits
   * - +-1
     - 656
     - 512 + 128 + 16
   * - +-3
     - -216
     - -256 + 32 + 8
   * - +-5
     - 125
     - 128 - 4 + 1
   * - +-7
     - -82
     - -64 - 16 - 2
   * - +-9
     - 50
     - 64 - 16 + 2
   * - +-11
     - -30
     - -32 + 2
   * - +-13
     - 9
     - 8 + 1

The odd coefficients of both sides sum to 1/2, so with the centre tap the DC
gain is exactly 1. The 14 nonzero odd taps use 19 nonzero digits in all. The
response is within +0.08 and -0.07 dB from 0 to 0.175 of fs and within +0.47
and -0.55 dB from 0.175 to 0.225 (subcarrier 1). The rejection is at least
41.1 dB from 0.325 to 0.5 of fs.

The mix and the filter are merged. After the mix the I rail holds the even
input samples and the Q rail the odd ones, each with alternating sign. Each
decimated output is centred on an even sample, so its I part is that sample
times the centre tap and its Q part needs only the odd taps. The RTL works in
units of half an input LSB (twice the filter output), so the I part is the mixed
sample itself and the Q part is the sum of the seven pre-added odd-tap pairs,
rounded by 10 bits.

The mix negates -128, which would need a ninth bit. It saturates instead, so
-128 negated is +127.

Polyphase filter bank and DFT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prototype low-pass has 30 symmetric taps in units of 2^-6, each with at
most two nonzero digits. The first 15 are

   -8, -12, -12, -12, -10, -5, 5, 17, 33, 48, 68, 80, 96, 112, 112

and the last 15 mirror them. They sum to 1,024, a DC gain of 16. Branch r
(r = 0 to 9) holds taps r, r + 10 and r + 20, and ``pfb`` shifts five new
half-band outputs in per clock (decimation 5, twice oversampled).

The taps are a least-squares fit with the passband to 0.45 and the stopband
from 0.75 channel spacings. Against the channel centre the response is
-0.13 dB at 0.25 spacings, -3.9 dB at 0.5 (the channel edge), -19 dB at 0.75 and
-36 dB at 1.0, and it stays below -31.7 dB beyond one spacing. The response is
symmetric about each channel centre, so the lane's real taps can equalize it. A
narrower passband lowers the crosstalk only slightly and keeps the equalizer
from converging when alternate subcarriers are off.

Branch r feeds DFT input (r + 2) mod 10, which refers every bin to absolute
time. Because the bank decimates by half its branch count, the odd bins change
sign on every second output. ``pfb`` takes that into account by reversing the
difference of the radix-2 pass on alternate cycles. ``dft10`` then computes the
eight used bins with two five-point Winograd transforms. Their constants, in
units of 2^-6 of four times the value, are 143 for (cos u - cos 2u)/2, 243 for
sin u and 150 for sin 2u (u = 72 degrees), the nearest integers to the exact
values, within 0.32%. Each rail's bins b and 10 - b share one rounded imaginary
part, rounded half up in bins 1, 2, 6 and 7, and bins 9, 8, 4 and 3 take its
negation. Each bin saturates to +-255.

Word widths
~~~~~~~~~~~

We size each stage with the word-growth rule of *Third order CMOS decimator
design for sigma delta modulators* (section 3.1.1, First Order Digital
Integrator, equation 3.5). The register width is the sign bit and the input
bits plus the growth that the stage's gain allows, so a stage whose weights
have an absolute sum W multiplies its input bound by W. Each section is then
rounded back at its output, as *Multi-bit sigma-delta converter with variable
resolution* (section 6.2, Finite word length effects in the different filter
sections) does for its half-band sections. Where a full-scale input can
overflow, the stage saturates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sum of abs weights
     - Bound
     - Width
   * - Capture
     -
     - 128
     - 8
   * - Mix, saturating
     - 1
     - 128
     - 8
   * - Half-band pre-added pairs
     - 2
     - 256
     - 9
   * - Half-band Q sum (2^-10 units, not registered)
     - 1,168
     - 1,168 x 256
     - 20
   * - Half-band output, I (centre sample) and Q (rounded by 2^10)
     -
     - 128, 292
     - 8, 10
   * - Polyphase branch sum (2^-6 units)
     - at most 129
     - 129 x 292
     - 17
   * - Polyphase branch output (rounded by 2^6)
     -
     - 589
     - 11
   * - Radix-2 pass
     - 2
     - 1,178
     - 12
   * - Five-point pre-additions
     - 4
     - 4,712
     - 14
   * - DFT products (not registered)
     -
     -
     - 22
   * - DFT real and imaginary parts (rounded by 2^6)
     -
     - 19,951 and 14,467
     - 16
   * - Bins (rounded by 2^3)
     -
     - 4,302
     - 14
   * - Bus output, saturated
     -
     - 255
     - 9

Rounding is half up (add half, then shift right) at every rounding point. The
planned signal levels use less than half of the bus range, so only inputs near
full scale reach the bus limit of +-255. The limit is symmetric so that a
quarter turn further down never overflows. A model test recomputes these
bounds from the coefficients and reads the widths from the RTL.

The channelizer has 12 register stages, so the bus register loads 11 clk_core
cycles after the edge that captures a converter word.

.. list-table::
   :header-rows: 1

   * - Edge after the pins
     - Register
     - Unit
   * - 1
     - Capture
     - ``adc_capture``
   * - 2
     - Mix and sample history
     - ``hb_r2c``
   * - 3
     - Pre-added pairs
     - ``hb_r2c``
   * - 4
     - Half-band output
     - ``hb_r2c``
   * - 5
     - Partial sums of the older taps
     - ``pfb``
   * - 6
     - Branch outputs
     - ``pfb``
   * - 7
     - Sign correction and radix-2 pass
     - ``pfb``
   * - 8
     - Five-point pre-additions
     - ``pfb``
   * - 9
     - DFT products
     - ``dft10``
   * - 10
     - Bins, rounded
     - ``dft10``
   * - 11
     - Bins, saturated
     - ``dft10``
   * - 12
     - Subcarrier bus register
     - ``channelizer``

The datapath registers have no reset. A bus word depends only on the last 9
captured words, so ``sc_data`` holds only samples taken after a core reset from
lane cycle 18 on.

A subcarrier whose complex envelope is A converter LSB appears on ``sc_data``
as 8A. The lane's 16QAM levels of +-32 and +-96 therefore match an envelope of
+-4 and +-12 LSB per rail.

Measured on the model, the image rejection is at least 40.6 dB for every
subcarrier. Against subcarrier 5, subcarrier 1 is flat within -0.59 and
+0.45 dB and subcarriers 2 to 8 within 0.16 dB peak to peak.

Crosstalk between subcarriers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The subcarriers are 531.25 MHz apart and run at 0.53125 GBd, so adjacent
subcarriers meet at the channel edge and overlap by their roll-off. A channel
filter with a finite transition band lets part of each neighbour in. With the
bit-exact channelizer, all eight subcarriers on, RRC roll-off 0.05, no noise and
the best complex 3-tap equalizer per subcarrier (a bound on what the lane's real
3x3 FIR can do), the signal to interference ratio is 13.0 to 16.0 dB. One
subcarrier alone reaches 21 to 22 dB. 16QAM needs about 20 dB for error-free
decisions, so with all eight subcarriers on, the decisions are not error-free.
Longer prototypes help little (40 taps give about 13 dB, 120 taps 17 dB).
We therefore check error-free decisions with subcarriers 1, 3, 5 and 7 on and
the others off. This is listed under `Open items`_.

Lane datapath
-------------

Lane alignment
~~~~~~~~~~~~~~

The lane numbers its samples from the release of the core reset and pairs
them into symbols at the clk_half edges. The numbering, the rule for clean
symbols and the constant FILL_CYCLES are defined in the interface
specification (section Lane alignment). FILL_CYCLES is at least the first lane
cycle whose ``sc_data`` is built only from converter samples taken after the
release, so no stale sample reaches the LMS.

FIR
~~~

``mimo_fir`` computes, for each output i and each rail (I and Q),

   y_i[n] = sum over j and k of w(i, j, k) x_j[m_n - k]

where j is the input component, k = 0 to T - 1 is the tap delay in samples
(k = 0 is the newest), m_n is the index of the even sample of symbol n, and T is
``TAPS_PER_PATH``. The taps are real and the same on both rails, because a
polarization rotation is real in Stokes space.

The FIR is two-phase. Its 9T multipliers (9 x 12 bits) serve the I rail in the
first clk_core cycle of a symbol and the Q rail in the second. The path sums,
the output sum and the shift to the output format follow, and the I result is
held one cycle so that both rails enter the clk_half registers together.

T is 2 to 4 and is set after the first synthesis to bring eight lanes and the
top nearest 242,000 placed cells. Throughput does not depend on it. The first
syntheses gave about 21,700 lane cells at T = 2 and 30,900 at T = 3, and with
about 57,000 placed cells in the top, T = 2 gives about 253,000 placed cells
against about 330,000 for T = 3, so T is 2. After a core reset the taps hold
the identity preset, in which tap k_c = (T - 1) div 2 of each path with i = j
is 1.0 and every other tap is 0.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 26 44

   * - Word
     - Bits
     - LSB
     - Rounding and limits
   * - Sample x (I, Q)
     - 9
     - input LSB
     - from ``sc_data``
   * - Tap w
     - 12
     - 2^-10 (range -2 to 2 - 2^-10)
     - top 12 bits of the accumulator
   * - LMS accumulator
     - 22
     - 2^-20
     - saturates at -2^21 and 2^21 - 1
   * - Product, path sum, output sum
     - 21, 23, 25
     - 2^-10 input LSB
     - exact
   * - FIR output y
     - 12
     - 1/4 input LSB
     - floor(sum / 2^8), saturates at -2048 and 2047
   * - Cosine, sine
     - 10
     - 1/512
     - round(511 cos) and round(511 sin) of 2 pi p / 256, p = phase[15:8]
   * - Derotated z
     - 13
     - 1/4 input LSB
     - zI = floor((yI c + yQ s) / 2^9), zQ = floor((yQ c - yI s) / 2^9)
   * - Full error
     - 16
     - 1/16 input LSB
     - eI = (dI c - dQ s) - 4 yI, eQ = (dI s + dQ c) - 4 yQ, exact
   * - Error e
     - 8
     - 1/2 input LSB
     - floor(full / 8), saturates at -128 and 127
   * - Gradient
     - 18
     - e times x
     - eI xI + eQ xQ, exact
   * - LMS step
     - 18
     - 2^-20
     - floor(gradient / 2^s)
   * - Phase
     - 16
     - 2 pi / 2^16
     - wraps
   * - Phase step
     - 16
     - phase LSB
     - floor(detector / 2^g), added modulo 2^16

Derotator
~~~~~~~~~

Real taps cannot rotate a complex signal. The link delay turns subcarrier m by
m x 2 pi x delay x 531.25 MHz (m x 18 degrees for one input sample of 94 ps),
and all three components share the turn. ``derotator`` multiplies the three FIR
outputs by one common phase and updates it from the decisions.

The phase detector sums sgn(zI) zQ - sgn(zQ) zI over the outputs whose
magnitude estimate max(abs zI, abs zQ) + floor(min(abs zI, abs zQ) / 2) exceeds
500, which are the corner points of the 16QAM grid (sgn(0) = +1). A detector
that uses every point locks falsely beyond about 20 degrees. With corners only,
the pull-in range is +-45 degrees and the loop settles at a multiple of 90
degrees. The loop gain is about 0.055 / 2^g per symbol of the residual phase,
which is a time constant of about 70 symbols at g = 2.

Slicer and quadrant
~~~~~~~~~~~~~~~~~~~

``slicer`` decides each derotated output on the levels +-A and +-3A with
A = 32 input LSB (thresholds 0 and +-256 in z units, and a value on a threshold
takes the higher level) and forms the error. The error is taken in the FIR's
own frame. The decision is turned by the derotator's phase and the FIR output
subtracted, so the LMS needs no separate back-rotation.

16QAM is unchanged by a turn of 90 degrees, so the derotator can settle in any
of four quadrants with the same error. The quadrant setting q of each lane
turns its decisions by +q x 90 degrees in the decision register, which for
q = 1 maps (I, Q) to (-Q, I). The turn is exact on the Gray bits, because
negating a level inverts only bit 1. The receiver cannot tell the right
quadrant, so software sets q from the FEC framing status after each
acquisition and after each core reset.

LMS
~~~

``lms`` updates every tap once per symbol:

   w(i, j, k) += 2^-(19 + s) (eI_i xI_j[m_n - k] + eQ_i xQ_j[m_n - k])

where e = d A e^(j phase) - y is the error of output i in input LSB and s is
the step shift of the lane register STEP. The CONTROL bits lms_enable and
derotator_enable stop the tap and phase updates. The taps and the phase update
only from clean symbols, so both stay frozen after a core reset until the whole
path from the west pins has filled. A tap load
replaces the accumulators at a symbol boundary (the load wins over the LMS
update of that edge). The errors of the three symbols already computed with the
old taps then update the new ones.

Tap sets
--------

A tap set is eight 64-bit words. Word w holds taps 5w to 5w + 4, tap 5w + p in
bits [12p + 11 : 12p] (p = 0 to 4), and bits [63:60] are zero. The tap index is

   t = (3 i + j) T + k

for the path from input component j to output i, k = 0 to T - 1. A set holds 40
slots, enough for the 36 taps of T = 4. Slots with t >= 9T read as zero in a
snapshot and are ignored by a load. At T = 2 the 18 taps fill words 0 to 3, and
word 3 holds taps 15 to 17.

Tap bank k belongs to lane k and holds eight sets, set s in words 8s to 8s + 7.
The sets hold acquisition presets and snapshots.

* A load sends the eight words of a set to the lane, which collects them in
  staging registers and replaces all its taps at the clk_half edge after word 7.
* A snapshot copies all of the lane's taps at one clk_half edge into the same
  staging registers and sends them from there, so a set written by a snapshot
  holds taps that were in use together.
* The staging registers are shared, so a lane takes one load or snapshot at a
  time. ``tap_ctrl`` runs the commands of one lane one at a time in arrival
  order.

The tap bank is read on clk_core and written on clk_half. The kit's macro has
no timing arc between its two clocks, so a set is locked while one port works
on it and writes are whole 64-bit words (``wmask`` tied high). The ordering
rules between loads, snapshots and AXI accesses are in the interface
specification (section Where requests meet).

Latency, loop delay and throughput
----------------------------------

We count latency from the clk_core edge that captures the newest input sample
of a decision at the west pins to the ``fec_clk`` edge after which that
decision is valid at the east pins. The requirement is a fixed latency of at
most 32 clk_core cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - clk_core cycles
   * - ADC capture (the count starts at its edge)
     - ``adc_capture``
     - 0
   * - Half-band
     - ``hb_r2c``
     - 3
   * - Polyphase branches
     - ``pfb``
     - 4
   * - DFT and bus register
     - ``dft10``
     - 4
   * - Lane input register
     - ``lane_input``
     - 1
   * - FIR to the symbol boundary
     - ``mimo_fir``
     - 4
   * - Alignment to clk_half
     - ``mimo_fir``
     - 0
   * - Derotation, slicer and error
     - ``derotator``, ``slicer``
     - 2
   * - Decision register
     - ``lane_output``
     - 2
   * - Gather and FEC register
     - ``gather``
     - 4
   * - Total
     -
     - 24

The latency is exactly 24 clk_core cycles, which leaves 8 spare. The lane takes
the newest sample of each symbol at a clk_half edge, so the alignment to
clk_half costs no cycle, and the release rule of the clock phase fixes which
samples those are. The latency therefore does not change from one reset to the
next.

With the filters' group delay added, the figure is 24 + 1.3 + 2.9 = 28.2
clk_core cycles (26.5 ns) at T = 2:

* The half-band has 27 taps at 10.625 GS/s, so its group delay is 13 converter
  samples, 1.3 cycles.
* The prototype has 30 taps at 5.3125 GS/s, so its group delay is 14.5 of those
  samples (29 converter samples), 2.9 cycles.
* The lane's FIR starts from the identity preset with its centre tap at
  k_c = (T - 1) div 2, which adds k_c cycles (none at T = 2, one at T = 3 and
  T = 4). Adaptation can move this by a fraction of a sample.

The LMS loop uses the same stage list. Counting clk_half edges from the edge
that captures the newest sample of symbol n, the FIR output is registered at
edge 2 (symbol n + 2), the decision and error at edge 3, and the tap update at
edge 4. The products of symbol n + 4, which start at edge 4, are the first to
use it, so the loop delay is exactly 4 symbols against the requirement of at
most 6. The phase loop takes the detector output of symbol n at edge 3, updates
the phase at edge 4 and has the new cosine and sine at edge 5, which derotate
symbol n + 3. The reference model applies both updates with exactly these
delays.

Throughput is one 12-bit decision vector per lane per clk_half cycle, so the
receiver delivers 8 x 12 bits x 531.25 MHz = 51.0 Gb/s. It does not depend on
T or on the data.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - clk_core
     - 1.0625 GHz (941.176 ps)
     - Chip PLL, locked to the converter's sample clock, west pin
     - Channelizer, tap-bank reads, lane FIR, clock phase
   * - clk_half
     - 531.25 MHz
     - ICG branches of clk_core
     - Lane symbol-rate logic, register file, tap control, gather, tap-bank
       writes
   * - fec_clk
     - 531.25 MHz
     - ICG branch of clk_core, east output pin
     - FEC interface
   * - axi_clk
     - 531.25 MHz
     - ICG branch of clk_core, north output pin
     - AXI4-Lite interface
   * - scan_clk
     - 125 MHz
     - Test controller, south pin
     - Every flop in shift mode

None of the clocks is asynchronous to another. Flops that exchange data
between clk_core and clk_half are timed as one domain in both directions, and
every crossing is a single-cycle path with no exception.

ICG divider
~~~~~~~~~~~

clk_half is made by clock gates, not by a divider flop, so no branch starts
with a divider's late edge. A phase register ``phase`` in ``clock_ctrl``
toggles on clk_core. Every clk_half branch is an ICG on clk_core whose enable is
``phase`` (or a lane's ``half_clk_en``), so its rising edges are clk_core edges
through the same cell type as the clk_core branches. Its duty cycle is 25%.
When the enable is high during clk_core cycle c, the clk_core edge that ends
cycle c is also a clk_half edge.

The phase register has no reset and follows this rule, where the release pulse
is high in the first clk_core cycle in which the synchronized core reset is
released:

   phase <= release_pulse ? 0 : ~phase

clk_half therefore runs while the core reset is asserted, and its alignment is
set at the release. Let R0 be the last clk_core edge that samples
``core_rst_n`` low and R1, R2 and so on the edges after it. The synchronized
core reset is high from R2, and from then on clk_half edges fall at R5, R7, R9
and so on in every case. Before R5 there is either one clk_half edge at R2 (a
gap of 3 clk_core cycles to R5) or edges at R1 and R3. A clk_half period is
never shorter than 2 clk_core cycles.

In the timing constraints the clk_half branches are generated clocks on the ICG
outputs with edges 1, 2 and 5 of clk_core.

Lane clocks
~~~~~~~~~~~

Each lane has one clock pin, ``clk_core``, and two enables from the top:

   core_clk_en[k] = run[k] | reset_hold

   half_clk_en[k] = phase & (run[k] | reset_hold)

``run[k]`` is high while lane k runs (see `Lane stop`_). ``reset_hold`` is
high while either synchronized reset is asserted, for 3 clk_core cycles after
the core reset's release and for one clk_half cycle after the half reset's
release. A lane that software has stopped therefore gets both clocks during
either reset and sees the release. ``lane_clocks`` builds both branches at one
point, so every crossing between a lane's two domains is timed in the lane's
own sign-off.

The top's own branches are the ungated root for the channelizer, the tap-bank
read clocks, the core reset synchronizer and the phase register, and one ICG
enabled by ``phase`` for the register file, tap control, gather and tap-bank
write clocks. Two more ICGs enabled by ``phase`` drive the ``fec_clk`` and
``axi_clk`` pins directly. No ICG has its enable tied high, because the timer
passes no clock edge through such a gate. Every ICG's test enable is
``scan_en``.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - clk_core
     - clk_half
   * - Insertion from the block pin to registers (requirement)
     - 595 ps
     - 714 ps
   * - Top, block pin to lane clock pin, latest arrival
     - 300 ps
     - 300 ps
   * - Lane, clock pin to its latest register
     - 260 ps
     - 260 ps
   * - Skew inside a lane, both domains as one (requirement 80 ps)
     - 60 ps
     - 60 ps
   * - Top registers against the lanes' measured register arrival
     - within 20 ps
     - within 20 ps
   * - Skew through the hierarchy, measured flat at registers (requirement)
     - 100 ps
     - 100 ps
   * - Tap-bank clock pins against the registers that drive them
     - aim of about 60 ps early, not a limit
     - aim of about 60 ps early, not a limit

The budgets are latest arrivals, including the spread of the lane's registers.
The 300 ps and 260 ps add to 560 ps, and with 5% late OCV that is
560 x 1.05 = 588 ps, within the 595 ps limit. Both lane branches share the same
top path, so the clk_half branch has 714 - 588 = 126 ps in hand. The top's
registers are balanced to the lanes' measured register arrival, not to the
lane clock pins, because the skew limit applies at registers. The routed lane
has 134.7 to 171.5 ps from its clock pin to its registers at SS, well inside
its 260 ps.

We measure the budgets on the extracted design at SS in ``func`` with
propagated clocks:

* Insertion is the arrival at the latest register with the 5% late derate,
  from the level's clk_core pin. The lane is judged against 260 ps and the flat
  top against 595 ps and 714 ps.
* Skew is the spread of nominal arrivals, taken midway between the early and
  late derated ones, with both domains as one.
* Top balance is the mean nominal arrival of the top's registers less the mean
  of all lane registers, measured flat, and must be within 20 ps.
* Tap-bank lead is the mean nominal arrival of the registers that drive a
  macro clock pin's inputs less the pin's own nominal arrival. It is reported,
  not judged.

The tap-bank clock pins are joined to the register tree after it is built, at
a tree net driven within 25 um of the bank whose arrival is nearest 60 ps ahead
of the registers that drive the bank. The lead takes up part of the macro's
50 ps hold on its 1,136 clocked inputs, so fewer hold buffers are needed. The
tree's nets near a bank offer only a few arrivals, so the lead comes out
between about -60 and +120 ps and is not a limit. What the tap banks need is
met setup and hold at their read and write pins at SS, TT and FF, with at least
10 ps in hand, which the sign-off timing and the hold report measure (run T-7).
The macro's hold, and so every figure at its pins, is an estimate, because it
comes from the macro's only Liberty view, which is typical.

Resets
------

Two reset pins are provided, ``core_rst_n`` (west) and ``half_rst_n`` (north,
which is also the AXI ARESETn). Each is active low and may change at any time.

* Each passes through ``reset_sync`` in its own domain, two plain flops with no
  asynchronous pin, so assertion and release are both synchronous. The core
  synchronizer runs on the ungated root and the half synchronizer on the top's
  clk_half branch.
* No register in the design has an asynchronous reset. Every other register
  has a synchronous reset or none.
* The top's clk_half logic sees the core reset as ``core_reset_active``, which
  stays high for 3 clk_core cycles after the synchronized release. The clk_core
  logic reads the synchronized half reset directly, because both come from one
  root.
* Lanes get the synchronized resets as ports and register each once, the core
  reset on their clk_core branch and the half reset on their clk_half branch.

Core reset alone
~~~~~~~~~~~~~~~~

* The channelizer restarts its cycle parity. Its datapath has no reset, and
  ``sc_data`` holds only samples taken after the release from lane cycle 18
  on.
* Every lane clears its fill count, so ``dec_valid`` drops, sets its taps to
  the identity preset, its phase to 0 and its cosine and sine to (511, 0), and
  cancels any tap swap or snapshot. The datapath registers have no reset.
* The LMS and derotator stay frozen until the first clean symbol, that is,
  until samples taken after the release have filled the whole path from the
  west pins, including every filter's memory.
* A lane that is stopped when the core reset comes resets with the others, but
  it counts its fill only while it runs. After its restart the LMS and the
  derotator stay frozen until samples taken after the restart have filled its
  path, so its decisions are not those of a lane that ran from the release.
* ``gather`` clears every ``fec_valid`` bit and holds it low until ``dec_valid``
  returns.
* ``tap_ctrl`` clears its command queue and its eight load and snapshot
  engines, and sets the refused bit of every lane that had a command queued or
  running at the first clk_half edge that samples ``core_reset_active`` high, a
  command whose last edge (the swap of a load or the bank write of snapshot
  word 7) is that edge included. An AXI tap-bank access that is in progress, or that arrives while
  ``core_reset_active`` is high, ends with SLVERR.
* The register file keeps its contents (LANE_ENABLE, TAP_STATUS, the staging
  register and every lane register), the tap banks keep theirs, and the AXI
  port stays ready. clk_half, ``fec_clk`` and ``axi_clk`` keep running.

Half reset alone
~~~~~~~~~~~~~~~~

* ``axi_regs``, ``tap_ctrl`` and the lane run state in ``clock_ctrl`` return
  to their reset values. Every lane is enabled, TAP_STATUS and the staging
  register are cleared, and the queue and engines are emptied.
* ``gather`` has no half reset. The half reset belongs to the configuration
  port and must not interrupt the decisions to the FEC, so ``fec_data``,
  ``fec_valid`` and the restart blanking keep running.
* Every lane resets CONTROL and STEP and cancels any tap swap or snapshot.
* An AXI transaction in flight gets no response, and the AXI port accepts
  nothing while the reset is asserted.
* The datapath keeps running. Decisions, ``dec_valid`` and the taps are not
  touched, except that a lane that was stopped restarts, which blanks its
  ``fec_valid`` as any restart does.

Minimum lengths
~~~~~~~~~~~~~~~

* ``core_rst_n`` must stay low for at least 16 clk_core cycles.
* ``half_rst_n`` must stay low for at least 8 clk_half edges. At power-up, and
  whenever both resets are asserted together, the 8 edges are counted after the
  core reset has ended, because the phase register has no defined value until
  the first release.

Counting from the first clk_core edge that samples ``core_rst_n`` low, the
synchronizer output falls after edge 2, and from then the forced enables open
the clock gates of a stopped lane. The lane registers the reset at edge 3, its
clk_core logic resets at edge 4 and its clk_half logic at the first clk_half
edge after edge 3. The top's clk_half logic resets at the first clk_half edge
after edge 2. Everything has seen the reset by edge 5, so 16 cycles leave a
margin of more than three times. The half reset reaches the top's registers at
the third clk_half edge that samples it low and the lane registers at the
fourth, so 8 edges leave a margin of two.

Lane stop
~~~~~~~~~

``run[k]`` is a register on clk_half. A half reset sets it, and otherwise

   run[k] <= LANE_ENABLE[k] | (run[k] & busy[k])

where ``busy[k]`` is high while a tap command for lane k is queued or running,
or a lane register access to it is in flight. Clearing a lane's enable bit
refuses new accesses to that lane at once. Both lane clocks keep running until
the accepted work has finished, and only then do the enables drop. A core reset
cancels tap commands, so a lane that is draining stops then. ``gather`` holds
``fec_valid[k]`` low while lane k is stopped and after a restart until the
lane's sample line and pipeline no longer hold samples from before the stop.
The exact edges are given in the interface specification.

Modes and scan
--------------

* ``func`` is the functional mode, ``scan_mode`` low.
* ``shift`` is scan shift at scan_clk 125 MHz, with ``scan_mode`` and
  ``scan_en`` high. A root mux in ``clock_ctrl`` selects scan_clk for clk_core,
  and ``scan_en`` opens every ICG through its test enable.

Scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.

* Chain k runs through 1,308 or 1,309 of the top's 10,470 registers, taken as
  an angular sector of the hub turned toward lane k's ``scan_in`` pin, and then
  through lane k's chain of 2,086 registers.
* Each level's part of a chain takes one clock branch at a time. A lockup
  latch (``DLLx1``) sits at every change of clock branch and at the end of each
  level's part, 2 in a lane and 14 in the top.
* The flow swaps in the scan flops after the floorplan and stitches them by
  location after the first global placement. ASAP7's scan flop ``SDFHx1`` has
  only an inverted output, and the chain takes each flop's inverted output as
  it is.
* No chain ends on the first stage of a synchronizer. Each synchronizer's
  second stage follows its first stage directly in the chain.
* ``scan_en`` has its own buffer tree (117 cells in a lane, 631 in the top).

The lockup latch that closes a level's part opens on the falling edge, so
``scan_out`` changes half a period after the clock. The tester reads the scan
outputs in ``shift`` only. In ``func`` the lane's ``scan_out`` has no setup
check, and the top's ``scan_out`` ports have an output delay of only 10 ps,
which such a chain end meets.

Register map
------------

The AXI4-Lite port has a 16-bit byte address and 32-bit data. The map has four
regions:

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
   * - 0x0000 to 0x0014
     - ID, LANE_ENABLE, LANE_STATUS, TAP_COMMAND, TAP_STATUS
   * - 0x0100 to 0x02FF
     - Sixteen lane registers for each lane, 0x40 bytes a lane
   * - 0x1000 to 0x1FFF
     - Tap-bank window, 0x200 bytes a bank
   * - any other address
     - SLVERR

Fields, reset values and access rules are in the interface specification.

Floorplan
---------

Lane
~~~~

The lane is a rectangle 1.5 times as wide as it is tall, logic only, at 58%
utilization. We derive its outline from the synthesized netlist, as the flow
does:

* At T = 2 synthesis gives 21,249 cells with 2,875 um2 of cell area, of which
  2,086 are flops.
* Swapping each flop for a scan flop adds 0.27 x 0.27 um (SDFHx1 is 1.35 um
  wide against 1.08 um), 152 um2 in all, and the tap cells add 22 um2. The
  cells then take 3,049 um2.
* At 58% the core is 3,049 / 0.58 = 5,257 um2. With a core inset of 1.08 um on
  every side and a die of 1.5:1, (1.5 H - 2.16)(H - 2.16) = 5,257 um2 gives
  H = 61.02 um and W = 91.53 um.

After placement the lane holds 22,812 cells (3,176 um2, 60.8% of the core),
because timing repair adds buffers. The plan's figure of about 95 x 63 um
assumed 28,000 cells at T = 3.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
   * - West
     - ``sc_data`` (54)
   * - East
     - ``dec_data``, ``dec_valid`` (13)
   * - North
     - clock, enables, resets, tap load, snapshot and lane register ports (213)
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out`` (3)

* The lane routes signals on M1 to M6. Its grid has M1 and M2 rails and M5 and
  M6 straps 5.4 um apart, and its power pins are on M6.
* Tap cells are placed every 25 um.
* Both lane ICGs are placed under the clock pin at the middle of the north
  edge, so the two branches start at one point.

Top
~~~

The top is a 3 x 3 grid of slots with 12 um channels between them and a
routing ring of at least 12 um around the grid, so every lane edge faces a
channel or the ring.
The eight lanes fill the outer slots, all in R0, row by row from the north-west
(``u_lane0`` to ``u_lane2`` in the north row from west to east, ``u_lane3``
west and ``u_lane4`` east in the middle row, ``u_lane5`` to ``u_lane7`` in the
south row). The top's logic and the eight SRAMs fill the centre slot (the hub)
and the channels north, south and east of it.

* The converter pins spread along the west edge and the ring. The channels
  west of the hub carry the west column's subcarrier buses (360 to 420 wires
  against about 500 horizontal tracks) and stay free of top logic. The
  placement blockages outside the hub are soft, so clock buffers and repeaters
  may stand in the channels and the ring, and the synthesized logic is put back
  into the hub after each placement step.
* The longest subcarrier bus runs from the hub to the west edges of the west
  column, about 200 um. It sets where the bus registers are placed.
* The eight SRAMs (8.36 x 28.0 um each, pins on one long edge) stand in a row
  along the hub's north edge, ``u_tap_bank0`` to ``u_tap_bank7`` from west to
  east, in MY and R0 pairs whose pin edges face a shared strip of logic.
* The top routes signals on M1 to M7. M7 (vertical) crosses the lanes and
  horizontal traffic uses the channels. M8 and M9 carry power and join the
  lanes' M6 pins through M7 straps.
* Top pins are west for ``clk_core``, ``core_rst_n`` and the converter data,
  east for the FEC port, north for ``axi_clk``, ``half_rst_n`` and the AXI port,
  and south for scan. ``clk_core`` stands at the middle of the west edge, level
  with the hub's centre.
* The root clock mux and the three clock gates behind it stand side by side at
  the hub's centre, just below the tap banks, so the tree starts at equal
  distance from the north and south lanes. Clock nets route on M5 to M7.
* The top's grid has M1 and M2 rails, M5 and M6 straps 5.4 um apart, M7 straps
  10.8 um apart, and M8 and M9 straps of 2 um for each rail 10.8 um apart. Each
  tap bank has M5 straps every 2.16 um over its M4 supply pins.

With the plan's lane of 95 x 63 um and a hub of lane size, the outline would be

   width = 3 x 95 + 2 x 12 + 2 x 12 = 333 um

   height = 3 x 63 + 2 x 12 + 2 x 12 = 237 um

which is 1.41:1. The top's own logic is about three times the plan's (6,901 um2
of standard cells at T = 2), so the floorplan generator sizes the hub from the
synthesized area. The hub holds that area at 70% together with the tap banks
and their halos (2,403 um2), within its slot and the channels north, south and
east of it:

   hub width = (6,901 / 0.70 + 2,403 - 12 x H) / (H + 24)

where H is the lane height. At T = 2 (H = 61.02 um) this is 135.65 um, 44.12 um
more than a lane. The middle row takes the hub's width, and the north and south
rows keep their 12 um channels, with the difference going to the ring at their
ends. The width is

   width = 11.66 + 91.53 + 11.70 + 135.65 + 11.66 + 91.53 + 12.17 = 365.90 um

where the ring and channel widths are snapped to the routing grid.

No channel between partitions may be wider than 12 um, so the height is set by
the ring, which is not such a channel and is at least 12 um wide. The north and
south ring are widened equally until the die is 1.4:1:

   height = 365.90 / 1.4 = 261.36 um

   ring north and south = (261.36 - 3 x 61.02 - 2 x 12) / 2 = 27.15 um

Snapped to the M4 track pitch, the ring is 27.12 um and the die
365.90 x 261.31 um (1.400:1). The floorplan check holds the aspect ratio to
1.4 +- 0.05. A first floorplan with a 12 um ring all round was
366.34 x 231.07 um (1.585:1).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional fix found after hand-off
can be made in the metal layers alone. Like the tap and fill cells they are
physical cells, which serve no function until an ECO wires them in. They come
in clusters of nine cells, enough for a small fix such as a changed enable
term, a mux on a register input or an inverted bit:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Serves as
   * - ``spare_NNN_inv``, ``spare_NNN_buf``
     - INVx2, BUFx4
     - inverter, buffer or repeater
   * - ``spare_NNN_nand2``, ``spare_NNN_nor2``
     - NAND2x1, NOR2x1
     - two-input gate
   * - ``spare_NNN_aoi22``, ``spare_NNN_oai22``
     - AOI22x1, OAI22x1
     - complex gate
   * - ``spare_NNN_xor2``
     - XOR2x1
     - parity or compare bit
   * - ``spare_NNN_mux2``
     - AO22x1
     - two-input mux with the cluster's inverter
   * - ``spare_NNN_tie``
     - TIELOx1
     - drives ``spare_NNN_low``, which ties every input of the cluster low

The kit has no two-input mux cell outside its reduced-drive set, which the flow
does not use, so the AO22 serves with an inverter. The set has no spare flop.
A scan flop with its clock pin tied low is an unclocked register to the
sign-off command, which fails its constraint check on it (run L-S7 in the lane's
run record), so a fix that needs a new register remains an all-layer change.

We size the set at about 1% of each level's placed cells. The lane places
23,725 cells, so it takes 27 clusters (243 cells, 26.4 um2). The top places
68,483 cells of its own, so it takes 76 clusters (684 cells, 74.2 um2).

* The spares are created after the first global placement, once the scan
  chains are stitched, so no chain runs through them. The placement script
  finds where to put them by query: one cluster at the centre of each cell of
  an even grid over the region, and more beside the logic that is most likely
  to change, each at the centre of one slice (by x) of that logic's registers.
* The lane's region is its core, with a 5 x 3 grid, six clusters beside the
  lane register file (``u_regs``) and six beside the LMS engine (``u_lms``).
* The top's region is the hub slot below the tap-bank row and its 2 um halo,
  with a 12 x 4 grid, 14 clusters beside the register file (``u_axi_regs``)
  and 14 beside the tap control (``u_tap_ctrl``). No spare stands in a
  channel, the ring or the tap-bank row, whose strips between the tap
  banks hold the tap control's registers and clock leaves. Where the logic
  lies outside the region, as the register file does in the north channel,
  its clusters stand at the region's nearest edge, in three rows 1.62 um
  apart so that they do not form a line.
* Every input of a cluster is tied low by its own tie cell and every output is
  left open. An ECO disconnects the inputs that it needs from
  ``spare_NNN_low``.
* Detailed placement legalizes the spares, which are then fixed. The cells
  and their tie nets are marked dont_touch, so timing repair leaves them alone.
* The spares do not change the outline, which the floorplan script derives
  from the synthesized netlist. In the lane they take 0.5% of the core, so
  placement utilization rises by that much (see the lane's run record).
* The floorplan check holds the count, the contents and ties of each cluster
  and the spread over the grid at both levels.

Release 1.2 used them at both levels (integration notes, section Release 1.2).
For each gate that it needed, its ECO took the nearest free spare of that kind
by name (``spare_NNN_inv`` and so on) and connected it, and routed the changed
nets again together with the tie nets of the clusters that it used. That change
needed no new state, and a fix that does needs a base-layer change, because the
spares hold no flop.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. The
block's share is the period less the external delay and the setup uncertainty.
The minimum delays count from the same point, so the clock insertion adds
nothing to the hold requirement of an input such as the converter data.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left for the block at SS
   * - ``adc_*``
     - clk_core
     - 376 ps in
     - 941.176 - 376 - 28 = 537 ps
   * - ``fec_*``
     - fec_clk
     - 850 ps out
     - 1,882.353 - 850 - 56 = 976 ps
   * - ``s_axi_*``
     - axi_clk
     - 1,035 ps in and out
     - 1,882.353 - 1,035 - 56 = 791 ps

``fec_*`` and ``s_axi_*`` count from the forwarded clock at its own pin, so
their share also covers the difference between the register clock arrival and
the forwarded clock's arrival at the pin.

The lane's ports are split between the two levels. The top balances its
registers to the lanes' mean register arrival, so an input delay of the lane is
the top's clock-to-output time plus its wire, and every port has a minimum
delay of 0.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Clock
     - Top's share
     - Left for the lane
   * - ``sc_data``, ``core_rst_n``
     - clk_core
     - 60%, 565 ps
     - 941 - 565 - 28 = 348 ps
   * - ``core_clk_en``, ``half_clk_en``
     - clk_core
     - 50%, 471 ps
     - 941 - 471 - 28 = 442 ps, less the ICG's early clock
   * - Inputs on clk_half (tap, lane register, ``half_rst_n``)
     - clk_half
     - 60%, 1,129 ps
     - 1,882 - 1,129 - 56 = 697 ps
   * - Outputs on clk_half (``dec_*``, ``tap_snap_*``, ``lreg_ack``,
       ``lreg_rdata``)
     - clk_half
     - 60%, 1,129 ps
     - 697 ps
   * - ``scan_*`` in ``func``
     - clk_core
     - 50%
     - 442 ps

The 565 ps for ``sc_data`` covers the bus register's clock-to-output (about
50 ps at SS) and about 200 um of buffered wire to the west column (200 to
250 ps). The clock enables get less, because the ICG clock pins sit 150 to
200 ps ahead of the mean register arrival.

In ``shift`` the lane's ports have half the scan_clk period, 4,000 ps, except
at the two ends of its chain. Both ends are lockup latches that open on the
falling edge, so ``scan_in`` gets 5,000 ps of the top's and ``scan_out``
leaves 3,000 ps to the top, whose side is one wire to its port. The top's
ports have 2,000 ps in and out.

Power and cell budgets
----------------------

* Static IR drop is at most 3% per rail, shared as 0.8% inside a lane and 2.2%
  in the top, because the two drops add. At the nominal 0.7 V these are 5.6 mV
  and 15.4 mV. The top takes the larger share because its power density is the
  higher.
* Each tap-bank macro is counted at 1.5 mW, 12 mW for the eight.
* The top is fed from supply sites on its M9 straps: the DSP's grid joins
  every M9 strap of each rail every 10.8 um along it. The hub draws about
  8 W/mm2, so the grid over it must be dense; with sites every 43.2 um and
  straps every 21.6 um the hub dropped 5.4%.
* Hold buffers stay under 8% of standard-cell area at each level. With the
  placed lane's 3,176 um2 and the top's 6,901 um2 that is about 254 um2 and
  552 um2, or about 4,400 and 9,500 buffers of ``HB1xp67`` (0.058 um2). The
  tap banks' 1,136 clocked inputs would take about 200 um2 of that at three
  buffers each, which is why their clock pins run early.
* SLVT cells are at most 35% of the cells at each level, about 8,000 in a
  placed lane. LVT is the main flavour, and timing repair does not swap
  threshold voltage, because with swapping the lane's SLVT share rose to
  37.6%.

The kit ships a LEF and one typical Liberty view of ``fakeregfile_64x64``, with
no GDS. Every figure that rests on the macro's timing or power is an estimate.

Open items
----------

* With all eight subcarriers on, the channelizer leaves 13.0 to 16.0 dB of
  signal to interference ratio (see `Crosstalk between subcarriers`_), below
  the 20 dB that error-free 16QAM needs. The design is bit-exact to its model,
  but the decisions of the all-subcarrier workload are not error-free. No
  channelizer of affordable size closes this at a subcarrier spacing equal to
  the symbol rate.
* The receiver is not error-free at every link delay. A model test sweeps the
  delay of the case with subcarriers 1, 3, 5 and 7 over one symbol in steps of
  1/8, from the identity preset (delay 0 puts each symbol's centre on the
  sample that the identity preset's main tap reads, and error-free means no
  wrong decision after convergence, over the second half of a 6,000-cycle
  run). At T = 2 it is
  error-free at 0 and 1/8 symbol only, and at T = 3 also at 7/8. From 1/4 to
  3/4 symbol it fails at every T from 2 to 4, because the main tap of the
  identity preset samples near the symbol transition and the decision-directed
  LMS cannot move it. A preset one lane sample older acquires error-free at 3/8
  and 4/8 at every T. At T = 2 there is also an equalizer limit: the best real
  taps reach only 14.0 to 16.2 dB at 2/8, 5/8, 6/8 and 7/8, against 20.5 dB or
  more at every delay at T = 3. The failing delays stand as listed misses of
  the test. Acquisition needs software that tries tap-bank presets until the
  FEC frames (see the interface specification, section Acquisition), and full
  coverage of the delays needs T = 3 (about 300,000 placed cells against the
  requirement's 242,000). That choice is the customer's.
* The top's own logic synthesizes to 44,819 cells against the plan's 18,000,
  most of it the channelizer (about 8,900 of its 10,470 registers). The total at
  T = 2 is about 234,000 to 253,000 placed cells against the requirement's
  242,000.
* The top's placed cells grew from 56,252 to 68,483 with the repeaters in the
  channels and the hold ECO's buffers, 258,283 in all with the lanes against
  about 242,000.
