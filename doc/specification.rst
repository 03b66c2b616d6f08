Hebe-SIC specification
======================

Hebe-SIC is the tap-weight adaptation engine of the analog canceller. It receives
the transmit reference and the receive residual on four 8b/10b lanes, captures a
snapshot of 1,024 samples of each stream, splits both streams into 64 subbands,
updates a normalized LMS estimate of the leakage in each subband and fits eight
complex tap weights, which it loads into the canceller's DAC bank. The block is
one flat level, ``hebe``, in sky130hd at 82 MHz, with about 38,000 standard
cells and seven SRAM macros.

Ports, registers and the outcome of every collision are in ``interface.rst``.
The bit-exact reference model is ``model/hebe_model.py``. Where this document and
the model disagree, the model is wrong.

Data flow
---------

.. code-block:: text

   lane_data0..3 -> lane_rx x4 -> deskew -> unpack -> capture -> bank0..bank3
   bank0..bank3 -> channelizer (polyphase + FFT) -> bin_update <-> refbins, estimates
   estimates, matrix -> fit -> tap_weight, tap_load

Lane mapping: lane 0 carries reference I, lane 1 reference Q, lane 2 residual I
and lane 3 residual Q. Each lane carries 12-bit two's complement samples at
40 MS/s.

Lane format
-----------

Each lane PHY delivers a 20-bit code group on every rising edge of its lane clock
(31.25 MHz). ``lane_data[0]`` is the earliest bit on the line, so the serial
stream is ``bit[20n + i] = lane_data[i]`` of group ``n``. The PHY does not align
the groups, so a code group can start at any of the 20 bit positions.

A 10-bit symbol is sent as ``a b c d e i f g h j`` with ``a`` first. A word is two
symbols. The first symbol carries the low byte of the 16-bit word and the second
the high byte. The transmitter keeps one running disparity across all symbols.

A lane frame is 25 words (800 ns):

- word 0 is the alignment marker: K28.5 (comma) as the first symbol and D21.5
  (0xB5) as the second;
- words 1 to 24 carry 32 samples in 8 groups of three words. Group ``g`` holds
  samples ``4g`` to ``4g + 3``. With ``{w2, w1, w0}`` as a 48-bit value, sample
  ``4g + k`` is bits ``12k + 11`` to ``12k``.

The lanes carry no idle words. The four lanes are sent from one transmitter, so
they have the same word rate, but each arrives with its own phase and with up to
4 words of skew against the others.

Lane receive
------------

Word alignment
~~~~~~~~~~~~~~

The aligner keeps the last two code groups as a 40-bit window, earlier group in
the low half. It looks for the comma pattern ``0011111`` or ``1100000`` in bits
``a`` to ``f`` of a symbol that starts at offset ``o`` (1 to 20) of the window.
Offset 0 is left out because a word found there lies wholly in the earlier group,
and would reach the buffer one lane cycle later than the same word found at
offset 20.

- HUNT: at the first comma, the aligner takes its offset and starts counting
  words. Nothing is written to the elastic buffer.
- CHECK: 25 words later there must be a comma at the same offset. If there is,
  the lane has word lock. If not, the aligner goes back to HUNT.
- LOCK: every word at the held offset is decoded and written to the elastic
  buffer. A lane that sends a valid stream reaches LOCK within two frames
  (1.6 us) of its reset being released. The reset synchronizer before the
  aligner and the synchronizer that carries word lock into ``STATUS`` add a few
  cycles of their clocks on top. A comma must appear at the held offset every 25 words. Two missed
  commas in a row drop word lock and return the aligner to HUNT.

Decode
~~~~~~

Each symbol is decoded with the standard 8b/10b table (both disparity columns).
A symbol is valid only when all ten bits equal one of the 268 codes (256 data and
12 control characters) in either column. Any other symbol is a code error.
Running disparity is not checked. Control characters other than K28.5 decode
without an error and without the marker flag. A word is stored as 18 bits: the 16-bit data, a marker flag (first
symbol is K28.5) and a code-error flag (either symbol invalid).

Elastic buffer
~~~~~~~~~~~~~~

Eight entries of 18 bits, with 4-bit pointers. The write side (``lane_clk``)
writes one word per lane cycle while the lane has word lock and never refuses a
word, because the PHY cannot stall. The write pointer crosses to ``core_clk`` as
a Gray code through a two-stage synchronizer. The read side (``core_clk``) holds
the read pointer, the synchronizer, the read multiplexer and the read register,
and sits beside its lane.

- The buffer is empty when the synchronized write pointer equals the read
  pointer. A read of an empty buffer never happens.
- Overflow is judged on the read side: the synchronized write pointer is 8 or
  more ahead of the read pointer (difference modulo 16). The synchronized
  pointer can be one word late, so a seen fill of 8 already means that an
  unread entry may have been written again.
- The read pointer crosses back to the lane as a Gray code through a two-stage
  synchronizer. The write side uses it for the buffer-high warning: occupancy as
  seen from the write side of 7 or more sets the lane's ``BUFFER_HIGH`` status
  bit, which follows that occupancy and is not sticky. The warning is conservative (the read pointer it sees is late) and drops
  no lock.

Storage words travel to the read register under a 10 ns bound and the Gray
pointers under 6 ns with 2 ns of bit-to-bit spread (see the constraints).

Deskew
------

Deskew runs in ``core_clk`` and controls the four read pointers.

1. Disarmed until all four lanes report word lock (through synchronizers).
2. Search: each lane with a non-marker word at its read head drops that word.
   A lane with a marker at its head waits. When the first lane shows a marker,
   a window of 16 core cycles opens. If all four show a marker by its end, one
   release consumes the four markers on the same cycle and deskew is locked.
   Otherwise every lane waiting at a marker drops it, each lane that showed no
   marker gets ``MARKER``, and the search continues.
3. Locked: the four buffers are read in lockstep whenever all four are
   non-empty. Every 25th word must be a marker on all four lanes and no other
   word may be one.

Lock drops and the search restarts (from step 1) on any of these events. Each
sets the named sticky bit of the affected lane in ``LANE_ERROR``:

======================================== ==================
event                                    bit
======================================== ==================
marker missing, or marker out of place   ``MARKER``
code error in a marker word              ``CODE``
overflow                                 ``OVERFLOW``
lane reset, or loss of word lock         ``LINK``
======================================== ==================

A code error in a payload word sets ``CODE`` but does not drop lock.

The first window after deskew arms can expire normally, because a lane whose
marker went by while deskew was disarmed shows its next marker a frame later.
``MARKER`` can therefore be set during lock-up and after a lane reset, and
firmware clears ``LANE_ERROR`` once deskew reports lock.

The window of 16 core cycles (195 ns) accepts about 6 words of skew, which
leaves 2 words of margin over the 4 that deskew must absorb. With more skew than
the window accepts, no release happens and ``MARKER`` is set on every expired
window. Skew alone cannot overflow a buffer, because deskew drops words while it
searches. ``OVERFLOW`` flags a lane whose words arrive faster than the lockstep
reads take them, which only a lane clock off its nominal rate can cause.

The release path runs from the four registered head-is-marker flags through one
AND gate to the four read-pointer enables in one core cycle.

Unpack and capture
------------------

After release, unpack turns every three lockstep payload words of a lane into
four samples and pairs the lanes into a reference sample (lane 0 as I, lane 1 as
Q) and a residual sample (lane 2 as I, lane 3 as Q).

A capture starts at the first lockstep marker read after the sequencer enters
the capture phase, and stores the 1,024 samples of each stream that follow it.
Sample ``n`` (0 to 63) of 64-sample frame ``f`` (0 to 15) of stream ``s``
(0 reference, 1 residual) is written to bank ``(f + 2s) mod 4`` at address
``256s + 64(f div 4) + n``. The word is ``{Q, I}``, each sign-extended to 16
bits. Reference and residual samples of one frame go to different banks.

``CAPTURE_TIME`` holds the value of the cycle counter (``TIME``) in the cycle in
which the write of reference sample 0 is presented to its bank.

A capture is abandoned when deskew lock drops before the last sample is written,
for any reason in the table above. ``IRQ_STATUS.ABANDONED`` is set and the
sequencer returns to idle (or, with ``CTRL.RUN`` set, waits for lock and starts a
new capture). Once the last sample is written, the lanes are no longer needed and
the iteration runs to its end whatever the lanes do.

Channelizer
-----------

``P`` is the parameter ``TAPS_PER_BRANCH`` (3 or 4). There are ``K = 17 - P``
outputs per stream. Outputs are produced in the order reference 0, residual 0,
reference 1, residual 1, and so on, one complex sample every two cycles, 64
samples an output, with no gap between outputs.

Polyphase filter
~~~~~~~~~~~~~~~~

``x_s[m]`` is sample ``m`` (0 to 1023) of stream ``s``, with 12-bit components.
``h[i]`` (``i`` from 0 to ``64P - 1``) is the prototype filter, 16-bit signed
integers generated by the model into ``rtl/hebe_coeff_pkg.sv``. For output ``k``
and ``n`` from 0 to 63, with ``a`` standing for the I or the Q component:

.. code-block:: text

   acc_a = sum over p = 0..P-1 of h[64p + n] * x_s[64(k + p) + n].a      (exact)
   v_a   = sat16((acc_a + 2048) >>> 12)

Output ``k`` reads frames ``k`` to ``k + P - 1``, one from each bank, so every
bank is read at most once per sample.

The prototype is a Hann-windowed sinc, ``h[i] = round(16384 * w(i) *
sinc((i - (64P - 1)/2) / 64))``, with ``w`` the periodic Hann window of length
``64P``.

FFT
~~~

The FFT input is ``z[n] = 2 v[n]`` as 18-bit components. The FFT is a 64-point
radix-2^2 decimation-in-frequency flow graph of six butterfly stages with spans
32, 16, 8, 4, 2 and 1, arranged as three stage pairs:

- first stage of a pair (BF2I, span ``L/2`` for a group of ``L`` points):
  ``a' = (a + b) >>> 1`` and ``b' = (a - b) >>> 1`` on each component (floor);
- between the two stages of a pair, the element at index ``m`` of the group is
  multiplied by ``-j`` (``(re, im) -> (im, -re)``) when ``m`` is in
  ``[3L/4, L)``;
- second stage of a pair (BF2II, span ``L/4``): as the first;
- after the first and second pairs (``L`` = 64 and 16), the element at index
  ``m = (L/2) k1 + (L/4) k2 + n3`` of the group is multiplied by the twiddle
  ``W_L^(n3 (k1 + 2 k2))``, ``W_L = exp(-j 2 pi / L)``; the third pair has no
  twiddle;
- each pair then works on the four groups of ``L/4`` consecutive elements.

A twiddle ``W = exp(-j theta)`` is stored as ``c = round(16384 cos theta)`` and
``s = round(16384 sin theta)``, and applied to ``(a, b)`` as

.. code-block:: text

   re = sat18((a c + b s + 8192) >>> 14)
   im = sat18((b c - a s + 8192) >>> 14)

After the six stages, element ``m`` holds bin ``bitrev6(m)``. The bins leave the
FFT in that order (``m`` = 0 to 63), one every two cycles. The channelizer output
is ``X = X18 >>> 2`` as 16-bit components, which cannot overflow.

Bin update
----------

Bins arrive in FFT output order. Every memory address below uses the bin
number ``b = bitrev6(m)``, not the position ``m``. For each bin ``b`` the update keeps ``P_b``
(32-bit unsigned) and ``H_b`` (16-bit components, Q2.14) in the estimates memory
and ``X_b`` and ``g_b`` in the refbins memory. ``MU_SHIFT``, ``P_SHIFT`` and
``EPS`` are registers.

Reference output ``k``, bin ``b`` (``X`` is the reference bin):

.. code-block:: text

   pow = X.i^2 + X.q^2                                  (31 bits)
   P   = pow                                   if k = 0
   P   = P_old + ((pow - P_old) >>> P_SHIFT)   otherwise (33-bit signed difference)
   D   = max(1, min(P + EPS, 2^32 - 1))
   e   = floor(log2 D)
   m9  = D >> (e - 8) if e >= 8, else D << (8 - e)      (256..511)
   r   = (2^17 + (m9 >> 1)) div m9                      (256..512)
   s   = min(63, e + max(MU_SHIFT, 5) - 5)
   g   = {s, r}

``P`` is written back, and ``X`` and ``g`` are written to refbins.

Residual output ``k``, bin ``b`` (``E`` is the residual bin, ``X`` and ``g`` are
read back from refbins):

.. code-block:: text

   C.i = E.i X.i + E.q X.q
   C.q = E.q X.i - E.i X.q
   dH  = sat16((C * r) >>> s)                        each component
   H   = sat16(dH)                          if k = 0
   H   = sat16(H_old + dH)                  otherwise

so ``H_b`` restarts from zero in every iteration, and ``H_b`` after the last
residual output is the correction measured by this iteration. This makes an
iteration independent of what the estimates memory held before, so neither
power-up contents nor a core reset during an update can reach the taps.

Memory schedule
~~~~~~~~~~~~~~~

The refbins memory holds ``X_b`` at address ``b`` and ``g_b`` at address
``64 + b``. The estimates memory holds ``P_b`` at address ``b`` and ``H_b`` at
address ``64 + b``. Port 0 of each is busy on every cycle of a frame and frames
follow each other without a gap, so every access stream keeps one fixed offset
(in cycles) from the FFT output in every frame:

- estimates: reads on even cycles of the bin slot and writes on odd ones;
  ``P_b`` and ``H_b`` share one read offset and one odd read-to-write latency;
- refbins: the ``X_b`` stream and the ``g_b`` stream each keep their own
  offset (``g_b`` lags by the reciprocal's latency); ``E_b`` and ``X_b`` are held
  until ``g_b`` has been read.

The SRAM wrappers assert (in simulation) that no port receives two requests in
one cycle. A request presented in cycle ``t`` reaches the macro at the end of
``t``, the macro drives its output after the falling edge, and the wrapper's read
register holds the word from cycle ``t + 2``, so every read has a latency of two
cycles. A write presented in cycle ``t`` is seen by a read presented in cycle
``t + 1`` or later.

Fit
---

The fit runs after the last residual output has been written back. For tap
``t`` (0 to 7), with ``M[t][b]`` at matrix address ``64t + b`` as ``{Mq, Mi}``:

.. code-block:: text

   acc_t = sum over b = 0..63 of M[t][b] * H_b          (complex, exact, 40-bit)
   dw_t  = (acc_t + 8192) >>> 14                         each component
   w_t   = sat24(w_t + dw_t)                             tap accumulator
   code  = sat8((w_t + 64) >>> 7)                        each component

The tap accumulators ``w_t`` are registers, cleared by a core reset and by
``CTRL.CLEAR_TAPS``. After the last tap, ``tap_weight`` takes the eight codes
(tap ``t`` in bits ``16t + 15`` to ``16t``, Q above I) and ``tap_load`` is high
for exactly the first cycle in which the new value is driven. Without
saturation, accumulating ``dw`` gives the same taps as accumulating ``M H``.
A code has seven fraction bits, so 128 stands for a tap of 1.0.

Sequencer and clock gating
--------------------------

The sequencer runs one iteration through these phases:

============ =====================================================
phase        action
============ =====================================================
IDLE         waits for ``CTRL.START`` (or ``CTRL.RUN``)
LOCK         waits for deskew lock
CAPTURE      stores 1,024 samples per stream
PROCESS      channelizer and bin update over ``2K`` outputs
FIT          512 multiply-accumulates and rounding
LOAD         drives ``tap_weight`` and ``tap_load``, sets ``DONE``
============ =====================================================

The channelizer, bin update and fit are behind clock gates (``sdlclkp``) that
open a few cycles before their phase and close after it. The test enable of every
gate is ``scan_en``.

Iteration budget
----------------

Counted in core cycles after the last captured sample is written.

======================================================= ====== ======
phase                                                   P = 4  P = 3
======================================================= ====== ======
channelizer input, ``2 (17 - P) 64 x 2``                 3,328  3,584
FFT and update latency, with the memory offsets           224    224
fit, 512 multiply-accumulates and drain                   560    560
rounding, load, gate wake-up                               40     40
total                                                    4,152  4,408
======================================================= ====== ======

The bound is 5,400 cycles from the lane-pin arrival of the last captured sample
to ``tap_load``, which also covers the lane latency (about 35 cycles). The model
prints this budget for both values of ``P``.

Clocks and resets
-----------------

============= =============== ============ ========================================
clock         source          period (ns)  relation
============= =============== ============ ========================================
``core_clk``  west, chip PLL  12.195       main clock
``axi_clk``   west, divider   24.39        synchronous to ``core_clk`` at 2:1, timed
``lane_clk*`` south, PHY k    32.0         asynchronous to all others
``scan_clk``  west            50.0         ``shift`` mode only
============= =============== ============ ========================================

Every reset is asynchronous, active low, and released through a two-stage reset
synchronizer in its own domain. A reset of one domain does this:

- ``core_rst_n``: clears the core, both sides of every elastic buffer, the tap
  accumulators and ``tap_weight``. AXI transfers in flight are answered as the
  interface states (Hebe-SIC interface, AXI4-Lite).
- ``axi_rst_n``: clears the AXI slave. Core registers keep their values. A write
  presented when ``axi_rst_n`` falls may be performed, whether or not its
  handshake completed, and its response is dropped.
- ``lane_rst_nK``: clears lane K's aligner and both sides of its elastic
  buffer. The read side takes it through a ``core_clk`` synchronizer, for
  assertion as well as release, so core logic never sees an asynchronous edge.
  Deskew drops lock. A capture in progress is abandoned, a later phase is not.

The requests between ``axi_clk`` and ``core_clk`` are timed 2:1 transfers with no
synchronizers. The registers on both sides of that interface take a
synchronously asserted reset, each side sees the other's reset state, and
``axi_awready`` and ``axi_arready`` stay low while either domain is in reset.

A register read takes one core cycle more than a register write. The accepted
word address is first held in a core register, and the read multiplexer, whose
sources are spread over the whole strip, starts from that register. The memory
read multiplexer is selected in the same way, by a core register that holds the
decoded region of the accepted request. In r13 both decoded the AXI address
register directly, and the memory read path missed setup by 0.879 ns at ss.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 every domain runs on ``scan_clk``, so the AXI and core
sides of the 2:1 interface run 1:1 on one clock, which the handshake allows. Each
domain's internal reset then follows its reset port within the same
``scan_clk`` cycle, with no synchronizer delay.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1. A clock multiplexer at the
root of every domain selects ``scan_clk``, every domain's internal reset comes
straight from its reset port through a multiplexer after the synchronizer, and the
synchronizer flops are left off the chains. Eight chains of about equal length
are stitched by location. A chain that changes domain passes a lockup latch.

Floorplan
---------

The block is a 4:1 strip between the RF front end (north) and the lane PHY row
(south). The seven macros form one row across the middle, west to east:
matrix, estimates, refbins, bank0, bank1, bank2, bank3. The 2 KB macros
(683.1 x 416.5 um) stand in R0 and the 1 KB macros (479.8 x 397.5 um) in MX,
so that each macro's port 0 faces south and port 1 faces north.

The core size follows from 46% utilization at 4:1:

- cells as placed, scan flops included: 428,602 um2 (run r04);
- macros: 5 x 284,538 + 2 x 190,713 = 1,804,117 um2;
- core area at 46%: (428,602 + 1,804,117) / 0.46 = 4.85 mm2, or 4.97 mm2 with
  the taps (1.6% of the row area), which gives a 4:1 core 4,457 um wide;
- the row needs 3,415.5 + 959.6 = 4,375.1 um of macros, a channel at the west
  end and seven more (six between the macros, one at the east end).

With 10.9 um channels the row fitted the 46% strip (4,476 x 1,121 um), but
global routing overflowed 2,194 edges: the SRAMs obstruct met1 to met4 over
their whole area, so every net between the bands and every side pin of a
macro must pass a channel. Equal channels of 15 to 40 um left 1,261 to 14
overflowed edges (runs r07 to r10). The channels are now sized one by one
from the nets that cross them at global route (run r15):

=================== ============ ========================= ==========
channel             width (um)   crossing nets (r13)       side pins
=================== ============ ========================= ==========
west                50           8                         10
east of matrix      40           78                        15
east of estimates   30           24                        13
east of refbins     10.9         2                         10
east of bank0       15           15                        16
east of bank1       10.9         1                         16
east of bank2       10.9         0                         16
east of bank3       10.9         0                         6
=================== ============ ========================= ==========

The two busy channels carry the bin update, which is placed across the row.
The west channel holds the root clock multiplexer, the AXI and scan pins and
an eight-row window for the root, which needs a VPWR and a VGND met4 strap.
The row, 4,554 um, sets the width: the core is 4,555 x 1,140 um (4.0:1) and
the die 4,575 x 1,160 um (5.31 mm2), against 5.08 mm2 for a 46% strip at 4:1
(4,457 x 1,114 um core), a listed miss. No cells are placed in the channels:
they carry placement blockages over the height of the row, and their row
pieces are removed, except the root window, whose rows get well taps. A 4 um
keep-out runs along the macros' pin edges (their top and bottom), where the
met4 pins drop to the cells. Row pieces that would start or end inside the
6.9 um GCell holding a macro's top or bottom edge are removed as well, because
that GCell has almost no vertical capacity.

=========== =========================================================================
band        contents
=========== =========================================================================
north       channelizer over the banks, bin update over refbins and estimates, fit
            over the matrix, tap-weight pins on the north edge above the fit
south       AXI slave and registers at the west end, the four lane receivers above
            their PHYs, deskew in the middle, unpack and capture under the banks
=========== =========================================================================

Each macro's read data reaches its wrapper's read data register within half a
core cycle, because the macro drives its read data after the falling edge of its
clock (its clock pin sees the same edge as every register). Placed freely, the
registers follow their readers, up to 2 mm from the macro in r17, where that
path missed setup by 0.23 ns at ss. Global placement therefore holds each read
data register in front of its ``dout`` pin, in the first four rows beyond the
macro's keep-out, and the register is legalized with the rest. The long wire to
the readers then starts at the register and has a whole cycle.

Lane group ``k`` has its pins within 60 um centred at ``x = (2k + 1) W / 8``.
Signals route on met1 to met4. The grid has met4 straps (1.6 um every 55.2 um)
and met5 straps (3.2 um every 54.4 um, offset 49.0 um so that a VPWR strap
crosses the root window) over the met1 rails, and the macros'
met4 supply pins join the met5 straps.

Clock trees
-----------

The caps of the chip's clock budget are 3.5 ns of insertion and 0.7 ns of skew
for ``core_clk`` (macro clock pins included) and 3.0 ns and 0.5 ns for each
lane tree, at ss with the derates. We measure insertion as the latest rising
arrival at a register or macro clock pin, and skew as the latest less the
earliest such arrival, both with the late 5% derate and without common-path
credit (``scripts/clock_report.tcl``). Every path is timed in addition with
the early and late derates and common-path credit by the sign-off slack check,
which is what the hold and setup figures give. The clock-pin slew limit is the
sign-off one: 0.15 ns at tt on every register and macro clock pin, not on the
trunk. A stock tree on this floorplan reaches about
5.8 ns on ``core_clk``, because the macros block met1 to met4 across the middle
of the strip, and three ``clkbuf_16`` trunks with the tree builder below their
taps reached 4.03 to 4.56 ns routed (r14 to r22). Their stages received 0.57 to
0.64 ns of slew from 2 mm segments, each tap had the builder's root buffer and
two more levels below it (1.47 ns from a tap to its latest sink in r22), and
``repair_clock_nets`` split each trunk with two ``buf_16`` repeaters.

``core_clk`` is therefore built down to its leaves by ``flow/clock_trunk.py``
on OpenDB, and the tree builder only builds the AXI and lane trees. From the
root multiplexer in the west channel, every sink of a band passes these
stages:

=================== ============== ===================================================
stage               cell           drives
=================== ============== ===================================================
root multiplexer    ``mux2_4``     the two band drivers beside it
band driver         ``clkbuf_16``  the first trunk segment, about 1.6 mm
trunk repeater      ``clkinv_16``  the second segment to the band's centre and the
                                   four spine drivers there
spine driver        ``clkinv_16``  a feed along the inner or outer half of one side
spine repeater      ``clkinv_16``  a spine segment with at most 8 taps
tap                 ``clkinv_8``   at most 12 leaf drivers
leaf                ``clkbuf_8``   at most 18 registers within 60 um
(gated leaf)        ``sdlclkp_4``  a copy of the clock gate for at most 8 registers
(macro leaf)        ``clkbuf_4``   one SRAM clock pin
=================== ============== ===================================================

The choices follow from the ss Liberty and the clock wire of the fitted model
(0.167 fF and 0.23 ohm per um):

- A ``clkinv_16`` stage is about 0.3 ns/mm when it drives 1 to 1.7 mm, against
  about 0.5 ns/mm for a ``clkbuf_16``, whose small first stage turns a slow
  input slew into delay. Inverters repeat the clock from the band driver on.
- The band drivers are ``clkbuf_16``, because a ``clkinv_16`` has 38 fF of
  input and two of them would slow the ``mux2_4`` from about 0.35 to 0.58 ns.
- Every clock gate, leaf buffer, register and macro clock pin must see an even
  count of inverters, or the latch-based gates would get an inverted clock. With
  the trunk repeater, the spine driver, the spine repeater and the tap the
  count is four. The tree script stops on any odd count (``flow/clock_parity.py``),
  and ``scripts/clock_parity_selftest.py`` shows it stopping on a leaf with an
  extra inverter in front.
- A tap is an inverter, so the count is even with a single trunk repeater, and
  the tap itself takes about 0.3 ns where a ``clkbuf_16`` took about 0.5 ns. The
  trunk repeater sits where both trunk stages drive the same load counted as
  wire (about 1.3 mm from the root window), the pins counted at their
  capacitance.
- A spine repeater for a whole half side took up to 26 taps and 0.64 ns in the
  channelizer's region, so the taps of each half side are split into runs of at
  most 8 along it, each with its own repeater, all fed by the spine driver. A run
  of one tap has its repeater halfway back toward the spine's start, so that no
  buffer sits right in front of another.
- A gate copy with 12 registers passed about 0.19 ns of slew at tt on the
  placement estimate, over the 0.15 ns limit, so gate copies take at most 8
  registers and every leaf spans at most 60 um.
- The trunk and spine nets take a non-default rule of three times the minimum
  spacing on met3 and met4, which took most of the coupling off the 2 mm
  segments of the earlier trunks (0.45 to 0.4 pF in r13 and r14). They are
  held from ``repair_clock_nets``, which would split any net longer than
  its maximum wire length (2.57 mm in these runs) with ``buf_16`` repeaters.
- The tree builder's root buffer behind every tap is gone, and no balance
  buffers are added to ``core_clk``, because each would be a buffer right
  behind another. ``scripts/clock_report.tcl`` lists any such pair within
  100 um as a failure and prints the stages of the latest gated, the latest
  ungated and the earliest sink.

At r23's clock tree stage the placement estimate gives 3.294 ns of insertion
and 0.637 ns of skew. The latest path, with the 5% derate:

=========================== ========== ========== ==========
stage                       cell (ns)  wire (ns)  arrival (ns)
=========================== ========== ========== ==========
root multiplexer            0.354      0.000      0.382
band driver                 0.577      0.073      1.032
trunk repeater              0.488      0.055      1.575
spine driver (west, outer)  0.455      0.105      2.135
spine repeater              0.364      0.003      2.501
tap                         0.310      0.005      2.815
clock gate copy             0.478      0.000      3.294
=========================== ========== ========== ==========

The placement estimate is pessimistic for this tree. Routed and extracted, r23's
final layout has 3.102 ns of insertion and 0.666 ns of skew at ss, r26's
3.104 ns and 0.641 ns, and r29's 3.109 ns and 0.638 ns. The
lone-register leaves of the sparse regions, a ``clkbuf_8`` for one or two
registers, are the earliest sinks and set the skew. The trials and the stage
listings are in ``runs/r23_core_tree.rst``.

In ``shift`` mode ``scan_clk`` reaches every domain through its root
multiplexer, and the lane trees are shallower than the core tree. Delay cells
on each lane multiplexer's ``scan_clk`` input make up that difference, so that
the lane crossings meet hold in ``shift`` and the lane port registers stay
within the port skew limit. Delay cells can only add delay, and with the
inverter-repeated core tree a lane tree plus its longer ``scan_clk`` wire can
come later than the core tree less the 0.3 ns lead. The core multiplexer's
``scan_clk`` input therefore takes cells of the same kind first, until the
latest lane is 0.3 ns ahead again (two cells at the clock tree stage of the
final settings). The functional lane clocks do
not pass through these cells. The ``scan_clk`` wire reaches the lane
multiplexers up to 1.3 ns after the core multiplexer, so the cells are sized on
the measured arrival. The clock tree stage puts a probe clock on the
``scan_clk`` port and adds ``clkdlybuf4s50_2`` (0.92 ns) or ``clkbuf_8``
(0.25 ns) cells at each lane multiplexer until the lane's ``scan_clk`` arrival
plus its tree depth is within 0.125 ns of 0.3 ns ahead of the core's. In r17,
sized from the tree depths alone, they made the lanes 2.3 ns late. The lane
crossings in ``shift`` have little hold margin in either direction: with a lane
0.37 ns late the core-to-lane read pointers missed by 0.226 ns (r18), and with
the lanes about 0.25 ns ahead the lane-to-core write pointers missed by
0.286 ns (r20). No lane offset meets both, so the data paths get the delay:
before each ECO round, ``flow/shift_hold.tcl`` times the round's input in
``shift`` on the round's own extraction, puts a ``dlygate4sd1_1`` in front of
each synchronizer data pin that misses 0.05 ns of hold at ss or ff, one per
pass, and lists them; the round puts the same cells in. A synchronizer's cells
go on every bit of its register, so that a Gray pointer's bits keep their
spread in ``func``, where these inputs are bounded as asynchronous. A scan pin
gets a cell only if it misses outright, since the round's ``func`` repair holds
the chains to the margin. On r20's routed database the first list had 61
cells and took the worst ``shift`` hold from -0.236 to +0.032 ns; in r22 it had
42 and the sign-off run found +0.052 ns at ff.

``axi_clk`` is balanced to within 0.3 ns of the core tree's mean arrival, so
the timed 2:1 paths need no hold buffers on every bit. Delay cells at its root
are added at the clock tree stage on estimates, and the first ECO round adds
``clkbuf_8`` cells there if the extracted offset still exceeds the target.

Wire model
----------

Placement, clock-tree synthesis and global routing estimate wires with figures
fitted to the flow's own extraction at ss of a routed run. ``flow/wire_rc.py``
fits them and writes ``flow/wire_rc.tcl``. From r13, a signal wire costs
0.194 fF and 1.07 ohm per um of Steiner length, and a clock wire 0.167 fF and
0.23 ohm, the resistance of met3 and met4, on which the trees are built. Routed
wires carry 0.17 to 0.18 fF/um on every layer, about twice the technology LEF's
figures, because the LEF leaves out the coupling to neighbouring wires. With the
LEF figures the placement estimate of r13 was 1.9 ns optimistic in setup and
put the core clock 0.8 ns early. With the fitted figures it is within 0.31 ns
in setup and 0.14 ns in mean insertion of the extraction (``runs/r14_wire_model.rst``).
The figures are fitted again when the routing rules change, for example the
spacing of the clock trunks.

Antennas
--------

Layer jumpers and antenna diodes go in on the global routes, after the timing
repair there, so that detailed routing meets them once. The SRAM LEFs give
their inputs no gate area, so the flow's run-time copies give each input
0.06 um2. The ECO rounds repair what detailed routing leaves, with at most
three rounds of diodes, each followed by an incremental detailed route. In r17
incremental routing of the first round's changes took 43 iterations among the
diodes that the ECO then put in, so r18 to r20 routed every wire again in the
first round; that took new detours (the bin update's setup went from -0.068 to
-0.362 ns in r20's first round). With the diodes at global route, every ECO
round now routes only its changed nets, and routes every wire again only if
that leaves violations (6 iterations on 330 changed nets in a trial of r21).
In r17 every diode went in after detailed routing, and 1,292 diodes left 1,366
routing violations that the router did not clear.

The kit's cell LEF gives the diode cell's pin an ``ANTENNAGATEAREA`` of
0.4347 um2 beside its diffusion, though the cell has no gate. The antenna
checker added that area to the gates of every net with a diode and took the
ratio over the sum, so each diode seemed to lower the ratio as well as raise
the limit. The route stage therefore takes the diode's gate area out of the
database before the repair at global route, and the ECO does so again; every
later check, the sign-off one included, reads that database. In r30 (commit
8c1fded, before this) ``net3711``, driven by a ``buf_16`` with one diode,
passed ``check_antennas`` at a met3 ratio of 1,294, while on the GDS its met3
side area was 4,833 times the gate area at ``_43679_/A1`` against a limit of
4,199, and two more gates missed (``runs/r31_antenna_diodes.rst``). Judged by the
diffusion alone, repair at global route in r31 put in 1,630 diodes and 223
jumpers and left 10 nets (r30: 1,159 and 220, one net), detailed routing left
40 (r30: 45), and the first ECO round resized 39 of the 47 gates under them
and left none; r31's GDS has no gate over the limit.

The project's ``scripts/antenna_gds.py`` judges the final GDS itself, the
SRAMs' own metal and gates included, which the sign-off check, reading the
SRAMs' LEFs, does not see (``scripts/README.rst``, Method). ``make signoff``
runs it among the own checks.

ECO
---

The ECO has three repair rounds, each on the extraction of the database before it, and up to three electrical rounds after them (below).
Each round times every net on its extracted wires and the nets that repair
changes on the placement estimate, which goes in under the extraction:
without it, repair timed changed nets on wire load models and planned
+0.073 ns in r20's second round, which routed -0.180 ns. Repair aims for 0.3 ns
of setup margin, because the estimate of the changed nets was about 0.26 ns
optimistic after routing (a trial of r21: +0.165 ns planned, -0.099 ns
routed). A driver with a pin over 95% of the slew limit, on the round's input
extraction before repair or on the timing after it, takes the smallest
larger size of its cell that brings its nets under that figure, as long as
the nets that drive its inputs stay within 0.45 ns: those nets are routed
again when the resized cell moves (r25: cells taken to their largest size
left their fan-in nets at up to 1.13 ns). A logic driver that no size mends
keeps its cell and gets a ``buf_8`` at its output that takes the net's loads.
A buffer or inverter that no size mends drives a long route, so it gets a
``buf_8`` repeater at the first point past half of the routed path to its
farthest load that lies outside the macros, and the loads beyond that point
move to it. In r27 antenna resizes in the first round rerouted
``crossing_buffer_37_net``. The incremental global route found the 15 um
channel between bank0 and bank1 full, so the net went round bank1 through the
next channel (0.089 to 0.305 pF, 1.154 ns at ss), and routing it again alone
took the same path. The first round also gives a register that the tree
builder hung on a branch net of an AXI or lane tree, beside the leaf buffers
of that net, a leaf buffer of its own (r27: ``u_lane_rx0.lane_buffer_high``
at 153.6 ps of clock slew at tt, against 150).
After the third round, up to three electrical rounds run on its database:
each runs no timing repair and no ``shift`` hold cells, mends only what its
own extraction shows over a slew, capacitance or antenna limit, and the
first with nothing to mend ends the ECO (r29: round 4 resized one driver,
round 5 found nothing). New and resized cells are legalized among locked
unchanged cells; freeing the unchanged cells within 10 um of them moved 2,862
cells, rerouted 741 nets and left -1.001 ns (a trial of r21), so it is not
used. Each round's routing of its changed nets can leave a new worst path or
slew, which the next round repairs.

Repair leaves a macro output over its capacitance limit alone, so such a pin
gets a ``buf_4`` at its edge that takes the net's loads (r23:
``u_refbins.macro/dout0[2]`` at 40.9 fF against 27.6 fF through all three
rounds). A met1 side-area antenna violation is not mended by diodes, and
``repair_antennas -jumper_only`` put in no jumper for r23's, so each gate that
misses on a round's input database takes the next size of its cell, whose
larger input gate lowers the ratio (``mux2_1`` to ``mux2_2``: 414 to about
328 against 400).

The long legalizer moves were traced on a trial of the first round: every new
cell that moved more than 100 um (37 cells, 230 to 242 um) was a long-wire
buffer that ``repair_design`` put on a net crossing the macro row, on its
Steiner tree over an SRAM, where there are no rows. Holding those nets from
repair in a replay of that round moved no new cell more than 19 um and routed
+0.189 ns against +0.300 ns planned, where the round itself routed -0.119 ns
against +0.225 ns. This was tried on one round only and is not in the flow
(``runs/r23_core_tree.rst``).

Power
-----

The block is fed at the ends of its met5 straps on the west and east edges and
of its met4 straps on the north and south edges. The static drop limit is 3% of
the supply on each rail. For the analysis each 512x32 macro draws 6 mW and each
256x32 macro 4 mW.
