Midzorwave-SVR interface
========================

The receiver takes converter samples on its west edge, sends decisions to the
FEC decoder on its east edge and is configured through an AXI4-Lite port on its
north edge. The top drives each lane through the lane ports below. The
architecture, the latency and the reset lengths are in the specification. This
is the interface of release 1.2, and `Changes from release 1.1`_ lists what
differs from the release before.

We name edges as follows. R0 is the last clk_core edge that samples
``core_rst_n`` low before a release, and R1, R2 and so on are the clk_core
edges after it. A1 is the first clk_core edge that samples ``core_rst_n`` low
at an assertion, and H1 is the first clk_half edge that samples ``half_rst_n``
low. S is the edge at which an AXI transaction starts (see `AXI4-Lite port`_).
An offset added to a clk_core edge (R5) counts clk_core edges, and one added to
a clk_half edge (S + 2, P + 4) counts clk_half edges. A value launched by an
edge is held until the next edge of the same clock.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 6 49

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - W
     - Core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - W
     - Core reset, active low, may change at any time
   * - ``adc_s1_data``
     - in
     - 80
     - clk_core
     - W
     - Ten samples of S1, sample i in [8i+7:8i], sample 0 the oldest, 8-bit
       two's complement
   * - ``adc_s2_data``
     - in
     - 80
     - clk_core
     - W
     - Ten samples of S2, as S1
   * - ``adc_s3_data``
     - in
     - 80
     - clk_core
     - W
     - Ten samples of S3, as S1
   * - ``fec_clk``
     - out
     - 1
     -
     - E
     - Forwarded clk_half, 531.25 MHz, 25% duty cycle, see `Forwarded clocks`_
   * - ``fec_data``
     - out
     - 96
     - fec_clk
     - E
     - Decision vector of lane k in [12k+11:12k]
   * - ``fec_valid``
     - out
     - 8
     - fec_clk
     - E
     - Bit k marks the decision vector of lane k as valid
   * - ``axi_clk``
     - out
     - 1
     -
     - N
     - Forwarded clk_half, the clock of the AXI4-Lite port, see
       `Forwarded clocks`_
   * - ``half_rst_n``
     - in
     - 1
     - none
     - N
     - Half reset and AXI ARESETn, active low, may change at any time
   * - ``s_axi_awaddr``
     - in
     - 16
     - axi_clk
     - N
     - Write address (byte address)
   * - ``s_axi_awprot``
     - in
     - 3
     - axi_clk
     - N
     - Ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - N
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - N
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - N
     - Write strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - N
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - N
     - Write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - N
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - N
     - Read address (byte address)
   * - ``s_axi_arprot``
     - in
     - 3
     - axi_clk
     - N
     - Ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - N
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - N
     - Read data, zero with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - N
     - Read response, OKAY (00) or SLVERR (10)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - N
     - Read data handshake
   * - ``scan_clk``
     - in
     - 1
     -
     - S
     - Scan clock, 125 MHz in shift mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - S
     - High in shift mode, low in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - S
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - S
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - S
     - Chain outputs

The FEC and AXI ports are timed against their forwarded clock at its own pin.
Their external delays and the block's share of each period are given in the
specification (section Port budgets).

Forwarded clocks
~~~~~~~~~~~~~~~~

``fec_clk`` and ``axi_clk`` rise on clk_core rising edges and are high for half
a clk_core period. Their period is 2 clk_core cycles, except that one period of
3 clk_core cycles (edges at R2 and R5) can occur at the release of a core
reset, depending on the phase before it. No period is shorter than 2 clk_core
cycles. Both keep running during a core reset. In ``shift`` they carry
``scan_clk``.

Lane ports
----------

Every lane port is on the lane's clk_core pin or one of its two gated branches.
``svr`` drives the lane ports and no lane port reaches a top pin directly.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 6 49

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - N
     - Lane clock pin, both branches are made inside the lane
   * - ``core_clk_en``
     - in
     - 1
     - clk_core
     - N
     - Enable of the lane's clk_core branch
   * - ``half_clk_en``
     - in
     - 1
     - clk_core
     - N
     - Enable of the lane's clk_half branch, high in a cycle whose ending
       clk_core edge is a clk_half edge
   * - ``core_rst_n``
     - in
     - 1
     - clk_core
     - N
     - Synchronized core reset, active low
   * - ``half_rst_n``
     - in
     - 1
     - clk_half
     - N
     - Synchronized half reset, active low
   * - ``sc_data``
     - in
     - 54
     - clk_core
     - W
     - Component c in [18c+17:18c], I in [18c+8:18c], Q in [18c+17:18c+9],
       9-bit two's complement
   * - ``dec_data``
     - out
     - 12
     - clk_half
     - E
     - Decision of output o in [4o+3:4o], I in [4o+1:4o], Q in [4o+3:4o+2]
   * - ``dec_valid``
     - out
     - 1
     - clk_half
     - E
     - High for decisions built only from samples taken after the core reset
   * - ``tap_load_valid``
     - in
     - 1
     - clk_half
     - N
     - A load word is present
   * - ``tap_load_index``
     - in
     - 3
     - clk_half
     - N
     - Word index in the set
   * - ``tap_load_data``
     - in
     - 64
     - clk_half
     - N
     - Load word
   * - ``tap_snap_req``
     - in
     - 1
     - clk_half
     - N
     - One-cycle snapshot request
   * - ``tap_snap_valid``
     - out
     - 1
     - clk_half
     - N
     - A snapshot word is present
   * - ``tap_snap_index``
     - out
     - 3
     - clk_half
     - N
     - Word index in the set
   * - ``tap_snap_data``
     - out
     - 64
     - clk_half
     - N
     - Snapshot word
   * - ``lreg_valid``
     - in
     - 1
     - clk_half
     - N
     - One-cycle lane register request
   * - ``lreg_write``
     - in
     - 1
     - clk_half
     - N
     - High for a write
   * - ``lreg_addr``
     - in
     - 4
     - clk_half
     - N
     - Lane register number r
   * - ``lreg_wdata``
     - in
     - 32
     - clk_half
     - N
     - Write data
   * - ``lreg_ack``
     - out
     - 1
     - clk_half
     - N
     - High exactly one clk_half cycle after each request
   * - ``lreg_rdata``
     - out
     - 32
     - clk_half
     - N
     - Read data, valid with ``lreg_ack``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - S
     - Scan shift enable
   * - ``scan_in``
     - in
     - 1
     - scan_clk
     - S
     - Chain input
   * - ``scan_out``
     - out
     - 1
     - scan_clk
     - S
     - Chain output

Data formats
------------

Converter words
~~~~~~~~~~~~~~~

Converter word i after a release is the word on the ``adc_*`` pins in the
clk_core cycle that ends at R(i + 1), and it is captured at that edge. The mix
multiplies sample p of word i by (-j)^(10i + p), except that word 0 takes the
signs of an odd word, because the channelizer's cycle parity is released with
word 2. Words captured up to R1 only affect outputs that are not valid.

Decisions
~~~~~~~~~

Each rail of a 16QAM decision is two Gray-coded bits, labeled as the FEC
decoder labels them. Bit 1 is set for a positive level and bit 0 for an outer
level. Every lane codes ``dec_data`` this way, and so ``fec_data`` carries the
same labeling in all eight lanes.

.. list-table::
   :header-rows: 1

   * - Level
     - Bits [1:0]
   * - -3
     - 01
   * - -1
     - 00
   * - +1
     - 10
   * - +3
     - 11

The lane inverts bit 0 of each rail between its decision register and the
port, and the slicer, the LMS and the quadrant turn are as in release 1.1. The
turn only swaps rails and negates levels, and a negation inverts bit 1 alone
in either labeling, so the turn and the inversion can come in either order.

Lane alignment
~~~~~~~~~~~~~~

* Lane cycle 0 is the first clk_core cycle in which the lane's ``core_rst_n``
  port is high, which is the cycle from R2 to R3. The ``sc_data`` value in lane
  cycle m is sample m. It is built from converter words m - 18 to m - 10, so it
  holds only words taken after the release from lane cycle 18 on. Its newest
  half-band output is centred on converter sample 10(m - 10) - 4, where sample
  p of converter word i is converter sample 10i + p.
* A symbol pairs the sample presented in a cycle with ``half_clk_en`` high
  (the even sample) with the sample of the next cycle (the odd sample). The
  even samples are samples 2, 4, 6 and so on.
* Symbol n has its even sample at m_n. The FIR uses the even sample as its
  newest sample (tap k = 0) and the T - 1 samples before it.
* Symbol n is clean when m_n - T + 1 >= FILL_CYCLES, where FILL_CYCLES is the
  constant of ``svr_pkg`` (24 at present). Only clean symbols update the taps
  and the phase and have ``dec_valid`` high.
* The decision of symbol n is launched on ``dec_data`` by the clk_half edge
  8 clk_core cycles after the edge that captured its even sample, together with
  ``dec_valid``.
* ``dec_valid`` rises at the first clk_half edge that ends a lane cycle c with
  c >= FILL_CYCLES + T + 7 (lane cycle 34 at T = 2, which is edge R37) and stays
  high until the next core reset.

FEC port
--------

``fec_data`` is ``dec_data`` of every lane delayed by two clk_half edges, lane
k in [12k+11:12k]. It is never blanked. Each decision leaves at the fixed
latency given in the specification (section Latency, loop delay and
throughput). ``fec_valid[k]`` is ``dec_valid[k]`` delayed the same way, and it
is forced low in these cases:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - ``fec_valid[k]``
   * - Core reset asserted
     - Low from the first ``fec_clk`` edge after A2 (3 or 4 clk_core edges
       after the pin falls), every bit
   * - Core reset released
     - Follows ``dec_valid`` two clk_half edges later, high from edge R41 at
       T = 2
   * - Lane k stops (``run[k]`` falls at clk_half edge F)
     - May be high in the cycle after F with the lane's last decision, low from
       F + 1
   * - Lane k restarts (``run[k]`` rises at clk_half edge U)
     - Low until U + 10, the first edge after which it can be high
   * - Half reset
     - Unchanged for running lanes. A stopped lane restarts and is blanked as
       above

When ``fec_valid[k]`` is high, ``fec_data[12k+11:12k]`` is a decision at the
fixed latency. No valid decision is repeated or dropped while the bit stays
high.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave on ``axi_clk`` with 16-bit byte addresses and
32-bit data.

* Each channel (AW, W, AR) has one holding register, and its READY is high
  whenever that register is empty and the half reset is not asserted. READY
  does not wait for VALID. A holding register empties at the response
  handshake of its transaction.
* A write is complete when both AW and W are held, in either order and with
  any skew between them.
* One transaction is executed at a time, up to its response handshake. A
  transaction starts at S, which is its handshake edge (for a write the later
  of AW and W) when the slave is idle, and otherwise the response handshake
  edge of the transaction before it.
* When a complete write and a read are both waiting as the slave goes idle,
  they alternate, so the kind not served last goes first. After a half reset
  the write goes first. A single waiting transaction is served at once.
* Responses come in the order of execution. BVALID, RVALID, the response codes
  and RDATA are registers and hold until accepted. RDATA is zero with SLVERR,
  and it holds the last read's value while RVALID is low (zero after a half
  reset).
* Address bits [1:0], AWPROT and ARPROT are ignored.
* WSTRB must be 1111. A write with any other strobe ends with SLVERR and has no
  effect.

Response latency
~~~~~~~~~~~~~~~~

Counted in clk_half cycles from S to the edge that raises BVALID or RVALID:

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles
   * - Local register (0x0000 to 0x001F), read or write
     - 2
   * - Any access that ends with SLVERR without reaching a lane or bank
     - 2
   * - Lane register, read or write
     - 4
   * - Tap-bank write, low half
     - 4
   * - Tap-bank write, high half
     - 6, plus every cycle spent waiting for the bank
   * - Tap-bank read
     - 7, plus every cycle spent waiting for the bank
   * - Tap-bank access ended by a core reset
     - Z + 1 - S, where Z is the first edge from S + 3 that samples
       ``core_reset_active`` high

A read of a local register returns the value that the register holds in the
clk_half cycle that ends at S + 2, the edge that raises RVALID.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5356_5202
     - Design identifier
   * - 0x0004
     - LANE_ENABLE
     - RW
     - 0x0000_00FF
     - [7:0] enable of lane k
   * - 0x0008
     - LANE_STATUS
     - RO
     - 0x0000_00FF
     - [7:0] ``run`` (lane clocks on), [15:8] stop pending (``run`` and not
       enabled, draining)
   * - 0x0010
     - TAP_COMMAND
     - WO
     -
     - [2:0] lane k, [5:3] set s, [8] operation (0 load set s into lane k,
       1 snapshot lane k into set s)
   * - 0x0014
     - TAP_STATUS
     - RO, W1C
     - 0x0000_0000
     - [7:0] busy per lane, [15:8] refused per lane (sticky, write 1 to
       clear), [16] queue full
   * - 0x0100 + 0x40k + 4r
     - Lane k register r
     - see below
     - see below
     - r = 0 to 15, reached through the lane register port
   * - 0x1000 + 0x200k + 8a + 4h
     - Tap bank k, word a, half h
     - RW
     - unknown
     - a = 8s + w for word w of set s, h = 0 for bits [31:0] and h = 1 for
       bits [63:32]

* Unused bits read as zero and writes to them are ignored.
* A write to ID or LANE_STATUS and a read of TAP_COMMAND end with SLVERR
  after the usual 2 cycles and change nothing. RDATA is zero, as with every
  SLVERR.
* A write to TAP_STATUS clears the refused bits that are set in wdata[15:8].
  A refusal in the same cycle wins over the clear.
* Every other address, including 0x000C, 0x0018 and 0x001C, ends with SLVERR.
* LANE_ENABLE takes a written value at S + 2.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 12 8 14 60

   * - r
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] lms_enable, [1] derotator_enable, [5:4] quadrant q
   * - 1
     - STEP
     - RW
     - 0x0000_0203
     - [3:0] LMS step shift s, [11:8] derotator gain shift g
   * - 2
     - STATUS
     - RO
     - 0
     - [0] ``dec_valid`` (path filled since the last core reset), [1] snapshot
       in progress, from the edge H that copies the taps until word 7 is
       launched at H + 8
   * - 3
     - PHASE
     - RO
     - 0
     - [15:0] derotator phase (2 pi = 65536)
   * - 4 to 15
     -
     -
     -
     - Read as zero, writes ignored

A lane register access for lane k sends its request in the clk_half cycle that
ends at S + 3, and the lane takes a write at that edge. A read returns the
value before that edge.

* A new quadrant applies from the ``dec_data`` launched at S + 4, which is the
  ``fec_data`` launched at S + 6.
* New values of lms_enable, derotator_enable, s and g apply from the tap and
  phase updates registered at S + 4.
* A core reset does not change the lane registers, and they can be read and
  written during one. A half reset sets them to their reset values.

Acquisition
~~~~~~~~~~~

The decision-directed equalizer converges up to a signed permutation of its
three outputs, and the derotator up to a quarter turn common to them. Neither
shows in the slicer error, so the receiver cannot tell. Software resolves both
from the FEC's framing status of each output, after each acquisition and after
each core reset:

* A quarter turn common to the three outputs is undone with the quadrant q.
* A swap or negation of outputs is undone with a tap load. Software takes a
  snapshot, permutes and negates the rows of the taps (w(i, j, k) for output
  i) by the inverse of what it found, writes the set back and loads it. A load
  replaces every tap at one symbol.
* When the equalizer does not converge at all, the main tap of the identity
  preset sits near the symbol transition. Software then loads the tap-bank
  presets in turn (for example one with the main tap one lane sample older)
  until the FEC frames.

Tap-bank window
~~~~~~~~~~~~~~~

* A write with h = 0 goes to one 32-bit staging register, shared by all banks
  and holding no address. It does not touch a bank and does not wait.
* A write with h = 1 writes the written high half and the staging register,
  as one 64-bit word, to word a of bank k. The low half is whatever the last
  h = 0 write left in staging, whichever word that write addressed. Staging is
  cleared only by a half reset.
* A read returns bits [32h+31:32h] of the stored word and leaves staging
  unchanged.
* Reading the two halves of a word takes two transactions. A load or snapshot
  of the set can fall between them.

Tap commands
~~~~~~~~~~~~

A write to TAP_COMMAND is refused when, in the cycle that ends at S + 2,
lane k is not enabled, the queue holds 8 commands, or ``core_reset_active`` is
high. A refused command sets refused bit k of TAP_STATUS, queues nothing and
ends with OKAY. Otherwise it is appended to the queue at S + 2 (edge P), and
busy bit k is high from P until the command has finished.

* The queue has 8 entries for all lanes together and keeps strict arrival
  order. Only the head is started, and it starts when its lane's engine is idle
  and no AXI access holds that bank. A head that waits also holds back the
  commands behind it.
* A load of set s into lane k, pushed at P into an empty queue with the lane
  idle, puts word w on the lane's load port in the clk_half cycle that ends at
  P + 4 + w. The lane swaps in the new taps at P + 12, and the symbol whose even
  sample is captured at P + 12 is the first to use them. Busy falls at P + 12.
* A snapshot of lane k into set s, pushed at P in the same conditions, raises
  ``tap_snap_req`` in the cycle that ends at P + 2. The lane copies the taps in
  use in the symbol period that ends at P + 2, and word w is written to bank
  word 8s + w at edge P + 4 + w. Busy falls at P + 11.

A command that waits starts at the first edge at which its lane's engine is
idle and no AXI access holds the bank, which is 12 edges after the start of a
load of that lane and 11 after the start of a snapshot. It keeps the offsets
above from its start edge, which is P + 1 for a command pushed into an empty
queue with the lane idle.

Lane transfer ports
-------------------

These are internal to ``svr`` and are given here so that a lane can be tested
where it stands.

* Register port. ``lreg_valid`` is high for exactly one clk_half cycle.
  ``lreg_write``, ``lreg_addr`` and ``lreg_wdata`` are shared by all lanes.
  ``lreg_ack`` is high exactly one clk_half cycle later, with ``lreg_rdata``
  for a read, also during resets. A write while the lane's registered half
  reset is low is lost.
* Load port. Each word with ``tap_load_valid`` high writes staging slots 5w to
  5w + 4 at the edge that ends its cycle. Words may come in any order and with
  gaps, and word 7 must come last. Word 7 sets a swap strobe, and at the next
  clk_half edge every accumulator takes its staging value with 10 zero
  fraction bits. The swap wins over the LMS update of that edge. The errors of
  the three symbols already computed with the old taps then update the new
  ones.
* Snapshot port. ``tap_snap_req`` in the cycle that ends at edge H copies every
  tap into staging at H. Words 0 to 7 follow with ``tap_snap_valid`` in the
  cycles after edges H + 1 to H + 8.
* A lane takes a load or snapshot only while its registered core and half
  resets are both released, and either reset cancels the swap strobe and the
  snapshot at once (``tap_snap_valid`` low from the next edge).
* ``tap_load_data`` shows the bank read register also while
  ``tap_load_valid`` is low.

Where requests meet
-------------------

AXI reads and writes
~~~~~~~~~~~~~~~~~~~~

A read never overlaps a write. A read of an address that is being written
returns the old value when the read was chosen first and the new value when
the write was chosen first, by the alternation rule above. This holds for
every address, lane registers and tap-bank words included.

Tap banks
~~~~~~~~~

An AXI tap-bank access to set s of bank k (a read, or a write with h = 1)
waits while either of these holds:

* a queued command names lane k and set s, or
* lane k's engine is running a load or snapshot of any set, because the bank's
  ports are shared.

While an AXI access waits only for the second reason, a command for lane k at
the head of the queue is not started, so the AXI access goes next. While it
waits for the first, commands keep starting, so it ends.

An access asks for the bank from S + 4 and its waiting cycles count from there,
so a command that can start before S + 4 starts first. A high-half write
writes the bank one edge before BVALID rises.

The result is that operations on one set happen in the order in which their
AXI transactions were executed, a TAP_COMMAND counting at its own execution:

* A load whose TAP_COMMAND came first reads the set before a later AXI write
  changes it.
* A snapshot whose TAP_COMMAND came first writes the set before a later AXI
  read returns it.
* An AXI write that came first is in the set before a later load reads it.
* No set is read and written on the same edge, and no word is read while it is
  written.

Commands for one lane run one at a time in arrival order. A snapshot that
follows a load of the same lane copies the loaded taps or later ones.

Stopped lanes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request for lane k with LANE_ENABLE[k] low
     - Outcome
   * - Lane register read or write
     - SLVERR, no request reaches the lane, also while the lane drains
   * - TAP_COMMAND
     - Refused (refused bit k set, OKAY)
   * - Tap-bank window of bank k
     - Served normally
   * - Clearing the bit with work accepted
     - The work finishes, then ``run[k]`` falls and both lane clocks stop
   * - Setting the bit at S + 2 (edge H)
     - ``run[k]`` is high after H + 1, lane clk_core edges resume after H + 1
       and lane clk_half edges from H + 2

A lane register access in flight counts as busy, so a lane is never stopped
under it. A core reset cancels tap commands, so a draining lane stops then.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

``core_reset_active`` is a clk_core signal, high from A2 to R5, which the
clk_half logic samples at its edges. The first clk_half edge at which the top's
clk_half logic acts outside a core reset is R7. An access whose last cycle has
ended when ``core_reset_active`` is first sampled high completes normally. For
example, a tap-bank read with no waiting has its last cycle end at S + 6 and
raises RVALID at S + 7, so it ends with OKAY when the first edge that samples
``core_reset_active`` high is S + 7.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Transfer
     - Core reset
     - Half reset
   * - Tap load
     - Cancelled on both sides, and the lane goes to its preset, refused bit
       set
     - A load whose swap edge is at or before H3 completes. A later swap is
       cancelled and no tap changes. TAP_STATUS cleared
   * - Snapshot
     - Cancelled, the set holds new words 0 to j - 1 and old words j to 7
       (0 <= j <= 8), refused bit set
     - Cancelled, the set holds the words written at edges up to H2 (the same
       prefix rule), TAP_STATUS cleared
   * - Queued tap command
     - Removed, refused bit set
     - Removed, TAP_STATUS cleared
   * - AXI tap-bank access
     - SLVERR with no write done (an h = 0 write leaves staging unchanged) when
       a clk_half edge from S + 3 to the edge before BVALID or RVALID rises
       samples ``core_reset_active`` high
     - No response. A bank write at an edge up to H2 is done, and none from H3
       on
   * - Other AXI access
     - Served normally
     - No response
   * - Lane register access
     - Served normally
     - No response

At a half reset the READY outputs are low from H2, the top's registers reset
at H3 and the lanes' at H4, and the tap banks' write enables are off from the
cycle after H2. A handshake at H1 or H2 is dropped, because the master is in
reset too. At the release the READY outputs are high from the second clk_half
edge that samples ``half_rst_n`` high, and the first handshake can be at the
edge after it.

After a core reset the AXI port stays ready throughout. A tap-bank access
whose edges from S + 3 on all fall at or after R7 is served normally.

SLVERR cases
~~~~~~~~~~~~

This is the complete list. Every other access ends with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Effect
   * - WSTRB other than 1111
     - No effect
   * - Write to ID or LANE_STATUS, read of TAP_COMMAND
     - No effect, read data zero
   * - Address outside the map
     - No effect, read data zero
   * - Lane register of a lane whose LANE_ENABLE bit is low, read or write
     - No request to the lane, read data zero
   * - Lane register with no ``lreg_ack`` one cycle after the request
     - Read data zero (cannot happen with ``svr_lane``)
   * - Tap-bank access while ``core_reset_active`` is high, or cut off by it
     - No write done, read data zero

Changes from release 1.1
------------------------

Release 1.2 changes the rows and sections below and nothing else. Every other
response, the response latency of every access included, is that of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Section
     - Row or rule
     - Release 1.1
     - Release 1.2
   * - `Decisions`_
     - Bit 0 of each rail of ``dec_data``, and so of ``fec_data``
     - Set for an inner level (-3 is 00, -1 is 01, +1 is 11, +3 is 10)
     - Set for an outer level (-3 is 01, -1 is 00, +1 is 10, +3 is 11)
   * - `Register map`_
     - ID, reset value
     - 0x5356_5201
     - 0x5356_5202
   * - `Register map`_
     - Write to ID or LANE_STATUS
     - OKAY, no effect
     - SLVERR, no effect
   * - `Register map`_
     - Read of TAP_COMMAND
     - Zero with OKAY
     - Zero with SLVERR
   * - `SLVERR cases`_
     - Write to ID or LANE_STATUS, read of TAP_COMMAND
     - Not a case
     - New row
