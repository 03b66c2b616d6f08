Hebe-SIC interface
==================

This is what is seen at the ports and registers of ``hebe``. The processing that
connects them is in ``specification.rst``.

Ports
-----

============================ ===== ====== ========== =========================================
port                         dir   width  clock      function
============================ ===== ====== ========== =========================================
``core_clk``                 in    1                 main clock, 82 MHz
``core_rst_n``               in    1      async      core reset, active low
``axi_clk``                  in    1                 AXI clock, 41 MHz, 2:1 to ``core_clk``
``axi_rst_n``                in    1      async      AXI reset, active low
``axi_awaddr``               in    16     axi_clk    write address (byte)
``axi_awvalid``              in    1      axi_clk
``axi_awready``              out   1      axi_clk
``axi_wdata``                in    32     axi_clk
``axi_wstrb``                in    4      axi_clk    byte enables
``axi_wvalid``               in    1      axi_clk
``axi_wready``               out   1      axi_clk
``axi_bresp``                out   2      axi_clk    OKAY 0, SLVERR 2, DECERR 3
``axi_bvalid``               out   1      axi_clk
``axi_bready``               in    1      axi_clk
``axi_araddr``               in    16     axi_clk    read address (byte)
``axi_arvalid``              in    1      axi_clk
``axi_arready``              out   1      axi_clk
``axi_rdata``                out   32     axi_clk
``axi_rresp``                out   2      axi_clk    OKAY 0, SLVERR 2, DECERR 3
``axi_rvalid``               out   1      axi_clk
``axi_rready``               in    1      axi_clk
``irq``                      out   1      axi_clk    level, ``IRQ_STATUS & IRQ_ENABLE`` not 0
``tap_weight``               out   128    core_clk   tap ``t`` in bits ``16t+15:16t``, Q above I
``tap_load``                 out   1      core_clk   one cycle with each new ``tap_weight``
``lane_clk0`` .. ``3``       in    1                 lane PHY clock, 31.25 MHz
``lane_rst_n0`` .. ``3``     in    1      async      lane reset, active low
``lane_data0`` .. ``3``      in    20     lane_clkK  code group, bit 0 earliest
``scan_clk``                 in    1                 scan clock, 20 MHz
``scan_en``                  in    1      static     scan shift enable
``test_mode``                in    1      static     selects ``scan_clk`` and the reset bypass
``scan_in``                  in    8      scan_clk   chain inputs
``scan_out``                 out   8      scan_clk   chain outputs
============================ ===== ====== ========== =========================================

Every output is driven straight from a register. In the functional mode
``test_mode`` and ``scan_en`` are 0.

AXI4-Lite
---------

The slave accepts one transfer at a time. It raises ``axi_awready`` and
``axi_wready`` together once both the address and the data are valid, and
``axi_arready`` once the read address is valid. A write and a read that are both
valid in the same cycle are served write first. The response is presented at
the first AXI edge after the handshake, or one AXI cycle later for a memory
read that is served, and is held until the master takes it. Only whole 32-bit words are
addressed (``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored). ``axi_wstrb``
selects the bytes written, in registers and in the matrix.

``axi_awready`` and ``axi_arready`` are low while ``axi_rst_n`` is asserted,
from at most three core cycles after ``core_rst_n`` falls while it stays
asserted, and for the cycles that the synchronizers take after the later of the
two releases. This holds for a ``core_rst_n`` pulse of any width and phase. The
answer to a transfer depends on whether its handshake came before or after the
fall of ``core_rst_n``:

- a transfer accepted after the fall, also one accepted after a short pulse
  has ended, is held until the core runs again and is then served and answered
  normally, so a write accepted then is performed after the reset;
- a transfer accepted before the fall is answered with SLVERR and ``rdata`` 0
  if the core had not answered it by the fall, and normally if the core
  answered it more than one core cycle before the fall. Within that cycle
  either answer can be given. The core answers a write, and an access that it
  refuses, one core cycle before its handshake, a register read at the
  handshake and a memory read two core cycles after it.

A transfer answered with SLVERR has changed no register, since the reset clears
them, but a matrix write that the macro had already taken stays written. A
normal answer given before the reset does not survive it either: the reset
clears the register afterwards.

The core clock and the AXI clock must have aligned rising edges, as the
integration notes state.

Address map
-----------

=============== ========================= ====== =================================
address         region                    access a memory access while BUSY
=============== ========================= ====== =================================
0x0000..0x00FF  registers                 RW     (registers are always served)
0x1000..0x17FF  matrix, 512 words         RW     SLVERR, nothing written, rdata 0
0x2000..0x23FF  estimates, 256 words      RO     SLVERR, rdata 0
0x4000..0x47FF  bank0, 512 words          RO     SLVERR, rdata 0
0x4800..0x4FFF  bank1                     RO     SLVERR, rdata 0
0x5000..0x57FF  bank2                     RO     SLVERR, rdata 0
0x5800..0x5FFF  bank3                     RO     SLVERR, rdata 0
other                                            DECERR, nothing written, rdata 0
=============== ========================= ====== =================================

A write to a read-only memory is answered with SLVERR and changes nothing. A
write to a read-only register is answered OKAY and changes nothing. Unused
register addresses read 0.

The estimates memory holds ``P_b`` (32-bit unsigned) at word ``b`` and
``H_b`` as ``{H.q, H.i}`` (16 bits each) at word ``64 + b``. The bank words are
``{Q, I}``, each sign-extended to 16 bits. The matrix words are ``{M.q, M.i}``.
The refbins memory is internal only.

Registers
---------

======= ================== ====== ============ ==============================================
offset  name               access reset        fields
======= ================== ====== ============ ==============================================
0x00    ``ID``             RO     0x48454245   ASCII "HEBE"
0x04    ``CONFIG``         RO     see fields   [3:0] ``TAPS_PER_BRANCH``, [15:8] taps (8), [23:16] subbands (64)
0x08    ``CTRL``           RW     0            [0] ``RUN``, [1] ``START`` (reads 0), [2] ``CLEAR_TAPS`` (reads 0)
0x0C    ``STATUS``         RO                  [0] ``BUSY``, [3:1] phase, [7:4] word lock per lane, [8] deskew locked, [15:12] ``BUFFER_HIGH`` per lane
0x10    ``IRQ_STATUS``     W1C    0            [0] ``DONE``, [1] ``ABANDONED``, [2] ``LANE``
0x14    ``IRQ_ENABLE``     RW     0            same bits as ``IRQ_STATUS``
0x18    ``LANE_ERROR``     W1C    0            lane K: [4K] ``MARKER``, [4K+1] ``CODE``, [4K+2] ``OVERFLOW``, [4K+3] ``LINK``
0x1C    ``MU_SHIFT``       RW     8            [4:0]; values below 5 act as 5
0x20    ``P_SHIFT``        RW     2            [2:0]
0x24    ``EPS``            RW     0x100        [31:0]
0x28    ``ITERATIONS``     RO     0            completed iterations
0x2C    ``CAPTURE_TIME``   RO     0            ``TIME`` when reference sample 0 of the last capture was written
0x30    ``TIME``           RO     0            core cycles since the core reset was released (a fixed offset of a few cycles)
0x34    ``LAST_CYCLES``    RO     0            cycles from the cycle of the last snapshot write to the cycle of ``tap_load``, last iteration
0x40+4t ``TAP0..TAP7``     RO     0            [15:0] tap ``t`` code as driven on ``tap_weight``
======= ================== ====== ============ ==============================================

Bits that the table does not name read 0.

Phase codes: 0 IDLE, 1 LOCK, 2 CAPTURE, 3 PROCESS, 4 FIT, 5 LOAD. ``BUSY`` is 1 in
every phase but IDLE. ``BUSY`` falls two core cycles after ``tap_load``, and
``IRQ_STATUS.DONE`` is set one cycle later.

``IRQ_STATUS.LANE`` is set by every lane error event, also on a ``LANE_ERROR``
bit that is already set. Clearing ``LANE_ERROR`` does not clear it.

Collisions and ordering
-----------------------

=============================================== ==================================================
case                                            outcome
=============================================== ==================================================
``START`` while ``BUSY``                        ignored
``START`` and ``RUN`` written together          one iteration starts, then they repeat while ``RUN`` is 1
``RUN`` cleared while ``BUSY``                  the running iteration ends normally, no new one starts
``CLEAR_TAPS`` while ``BUSY``                   ignored
``CLEAR_TAPS`` while idle                       the accumulators are cleared; ``tap_weight`` and ``TAP0..TAP7`` keep their codes, without ``tap_load``, until the next LOAD
``CLEAR_TAPS`` and ``START`` written together   taps cleared first, then the iteration starts
AXI memory access while ``BUSY``                SLVERR, nothing written, rdata 0
register write while ``BUSY``                   performed; ``MU_SHIFT``, ``P_SHIFT`` and ``EPS`` are sampled at the start of PROCESS
W1C write and a new event on the same bit       the bit stays set
``IRQ_STATUS`` read and a new event, same cycle the read returns the old value, the bit stays set
AXI write and read in the same cycle            the write is served first
deskew lock lost during CAPTURE                 capture abandoned, ``ABANDONED``; with ``RUN`` a new capture follows lock
lane reset during CAPTURE                       same as above, and ``LINK`` of that lane
lane reset after CAPTURE                        the iteration completes normally; ``LINK`` is set
core reset during an iteration                  everything restarts; the next iteration does not depend on memory contents
AXI reset alone                                 core registers keep their values; a write presented when ``axi_rst_n`` falls may be performed, whether or not its handshake completed; its response is dropped
=============================================== ==================================================
