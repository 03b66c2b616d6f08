r29: AXI ready around a core reset, clean sign-off
==================================================

r29 is ``make signoff`` in a fresh clone of commit 87b5dc5 with an empty build
folder and the locked limits in place, which now plan 38,000 cells, so the
``size`` check allows 57,000. It is the first layout of the AXI slave's new
handling of a core reset, and ``runs/signoff.csv`` holds its figures.

The change
----------

The slave decided each handshake from ``core_ready`` as it was at an AXI edge
and held the registered ready for a whole AXI cycle, while ``core_ready``
followed the core reset two core edges late through a synchronizer with
synchronous assertion. The AXI side could therefore raise a ready up to two
core cycles into a reset and complete the handshake one AXI cycle later: up to
3.8 core cycles after the fall (the bound is three), and, after a pulse shorter
than about four core cycles, after the release while the core was still held,
so that a transfer accepted after the release was answered SLVERR and a write
was lost.

Commit 66ddc58 takes the reset into the slave from the first stage of the
core's synchronizer (``core_ready``) and from the second (``core_in_reset``).
When the slave first sees the reset, it tells from the two whether the fall
came before or after the handshake of the transfer that it holds. A transfer
accepted after the fall is kept, with its request to the core, and served once
the core runs again. One accepted before the fall gets SLVERR, unless the core
had already answered it. The core's answer is no longer taken at the
handshake edge, because a reset that fell in the core cycle before that edge
is seen only one AXI edge later; a write's response now comes at the first AXI
edge after the handshake, as a register read's did. The slave has two new
registers (``taken``, ``retry``), and synthesis gives 41,766 cells (r26:
41,701).

The bench's ``reset_core`` runs now pulse ``core_rst_n`` 48 times while the
master reads ``ID``, the matrix and ``EPS`` and writes ``EPS`` back to back
(``tb/README.rst``, core reset pulses). On the earlier slave (52dd2f0) both
runs fail:

.. code-block:: text

   seed 1: read of 0x0024 taken 35.966 ns after core_rst_n fell (fall 12.814 ns after an
           AXI edge, 162.155 ns low) answered 2 with 0x00000000, expected OKAY and 0x00000100
           axi_arready 1 3.59 core cycles into a core reset
   seed 5: read of 0x0000 taken 0.418 ns after core_rst_n fell (fall 23.972 ns after an
           AXI edge, 23.905 ns low) answered 2 with 0x00000000, expected OKAY and 0x48454245
           axi_arready 1 3.06 core cycles into a core reset

On 66ddc58 they pass, with 9 transfers in each run that must be answered
SLVERR (all were) and the others answered normally.

Runs that led here
------------------

r27 was ``make signoff`` in a fresh clone of 66ddc58, started as soon as the
RTL was fixed, while the bench's pulse test was still being written. Its
verdict was ``SIGNOFF FAIL hebe (not signed off): 26 passed; failed: clocks,
electrical; open: goals``:

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: 2 pins over; worst _32834_/A 1.154 ns (at most 0.75),
                      _35799_/A 1.154 ns (at most 0.75)
   FAIL  clocks       slew/func/tt_025C_1v80: 153.62 ps (at most 150), u_lane_rx0.lane_buffer_high/CLK;
                      1 of 8005 pins over

- Slew. In the first ECO round ``_32834_`` (``nand2_1``) and ``_35799_``
  (``maj3_1``) took the next size for a met2 side-area ratio of 640 on
  ``crossing_buffer_37_net``, whose route crossed the macro row in the 15 um
  channel between bank0 and bank1. The resize routed the net again, and the
  incremental global route took it round bank1 through the channel between
  bank1 and bank2: 0.089 pF became 0.305 pF, with 1,161 um of met1. Its driver
  is a ``buf_16``, which no size mends, so the electrical rounds left it.
  Routing the net again alone on r27's final ECO database gave the same path,
  to the micron.
- Clock slew. The tree builder had hung ``u_lane_rx0.lane_buffer_high`` on the
  branch net of ``clkbuf_1_0`` of lane 0's tree, 150 um from the driver, beside
  six leaf buffers. ``u_lane_rx2.aligner.word_valid`` sat on a branch net of
  lane 2 in the same way, within the limit.

r28, ``make signoff`` in a fresh clone of b782808 (the finished bench), was
stopped in its fourth ECO round once r27 had shown the misses. Its placement,
netlist and routed database had the same sha256 sums as r27's.

Commit 87b5dc5 adds two steps to the ECO (Hebe-SIC specification, ECO):

- A buffer or inverter that no size mends gets a ``buf_8`` repeater at the
  first point past half of its routed path to the farthest load that lies
  outside the macros, and the loads beyond that point move to it. An
  electrical round with this step on r27's final ECO database put the repeater
  at (3168.2, 365.9) um, 1,110 of 2,126 um along the route, and its own
  extraction then showed no slew, capacitance or antenna miss, with setup
  +0.041 ns at ss (r27's sign-off: +0.042 ns).
- The first round gives each register of an AXI or lane tree that sits on a
  branch net beside its leaf buffers a ``clkbuf_8`` of its own.

The first version of the clock step put the buffers in before the round's
repair, and ``repair_design`` stopped on them (EST-0104, inconsistent
parasitics state); they now go in after it, and rounds 2 and 3 repair on the
new tree. The ``axi_clk`` balancing cells, which go in before repair as well,
would meet the same stop; no run since r13 has added one.

A replay of the whole ECO of 87b5dc5 on r27's routed database, in a build
folder of its own and with the flow's thread counts, gave the result below
about an hour ahead of r29; the sign-off checks ``clocks``, ``electrical``,
``slack`` and ``antenna`` passed on it (``signoff run --only``). It is not a
run of record.

Verdict
-------

``SIGNOFF OPEN hebe (not signed off): 28 passed; open: goals; not applicable:
frozen, rebuilt, levels, faults, record``. No check fails. The one open item
is the die-area goal, under its row in ``signoff/pending``. The design is not
signed off: only ``SIGNOFF PASS`` would sign it off. The make took 2 h 16 min
from synthesis to the end of the own checks, beside other jobs on the machine.

.. code-block:: text

   PASS  size         cells 41580 cells (at most 57000), buffers and ties aside; 38000 planned
   PASS  slack        setup/func/ss_100C_1v60 0.050667 ns, u_bin_update.estimate_line[0][1]/Q to
                      u_bin_update.denominator[31]/D; hold/func/ff_n40C_1v95 0.068612 ns;
                      hold/shift/ff_n40C_1v95 0.056042 ns (shift tt +0.131, ss +0.345)
   PASS  clocks       25 of 25 items; slew/func/tt_025C_1v80 135.6 ps (at most 150),
                      u_sequencer.fit_tail[0]/CLK
   PASS  electrical   slew/func/ss_100C_1v60 0 pins over; worst u_bank0.macro/addr0[0] 0.6264 ns
   PASS  mutants      all 90 % (27 of 30 caught), control 95 % (19 of 20 caught)
   PASS  ir           VPWR 0.54117 %, VGND 0.85017 % (at most 3)
   PASS  bench, coverage, gatesim, rtl, equiv, crossings, drc, lvs, antenna, power, ...
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

Own checks (``make own-checks`` in the same make): ``clock_report`` PASS
(``core_clk`` 3.109 ns insertion, 0.638 ns skew; lanes at most 2.032 /
0.110 ns; ``axi_clk`` 0.036 ns ahead of the core's mean), ``clock_parity``
and its self-test, ``gray_report``, ``release_path``, ``check_floorplan``,
``scan_shift_sim`` (8 chains, 7,896 flops) and ``xprop_sim`` pass.

The placement, netlist and routed database have the same sha256 sums as r27's
and r28's, and the final DEF and netlist the same as the ECO replay's.

ECO rounds
----------

Each round's input extraction, as its log gives it:

=========== ============ ===================================================
round       input setup  what the round did
=========== ============ ===================================================
1           +0.123 ns    2 registers on lane branch nets given a leaf
                         buffer (``u_lane_rx0.lane_buffer_high``,
                         ``u_lane_rx2.aligner.word_valid``); 23 drivers over
                         the slew limit, 9 resized and 14 buffered; 52 gates
                         under antenna misses, 33 resized; 21 ``shift`` hold
                         cells; 502 nets routed again
2           +0.032 ns    5 drivers listed, 5 resized; 56 nets
3           +0.053 ns    3 drivers listed: ``crossing_buffer_37`` repeated
                         at (3168.2, 365.9) um, 1,110 of 2,127 um along its
                         route, one driver buffered and one resized; 23 nets
4           +0.049 ns    electrical round: 1 driver resized
                         (``u_regs.snapshot_end_time[28]``); 5 nets
5           +0.049 ns    electrical round: nothing to mend, the ECO stops
=========== ============ ===================================================

As in r27, the antenna resizes of round 1 rerouted ``crossing_buffer_37_net``
and its routing in round 2 took the path round bank1; round 3 repeated it.

Before and after
----------------

=================================== ===================== =====================
figure (ss, routed and extracted)   r26 (release 1.1)     r29
=================================== ===================== =====================
standard cells after synthesis      41,694                41,759
``size`` check's bar                114,000 cells         57,000 cells
setup at ss                         +0.282 ns             +0.051 ns
hold at ff, ``func`` / ``shift``    +0.068 / +0.055 ns    +0.069 / +0.056 ns
``core_clk`` insertion / skew       3.104 / 0.641 ns      3.109 / 0.638 ns
lane trees, worst skew              0.369 ns              0.110 ns
clock pin slew at tt                139.9 ps              135.6 ps
scan flops                          7,894                 7,896
ECO rounds                          5                     5
=================================== ===================== =====================

Reports from this run
---------------------

In r29's clone after its make, with no stage run again: ``make unit-image
gray-bus-report latency-table``, ``make handoff`` (rc 0, all six SDC files
compared PASS) and ``scripts/clock_insertion.tcl``. Their outputs are
committed as ``runs/r29_units.png``, ``runs/gray_bus_report.txt`` and
``runs/latency_results.rst``, and the integration notes take the insertion
table, the scan table (``build/flow/reports/scan_chains.txt``: eight chains of
987, five lockup latches), the model margins and the pin table (unchanged)
from them. ``.ci/run`` in a fresh clone of 87b5dc5 with an empty home folder
gave ``ci: 8 passed, 0 failed``.

What was not run or stays open
------------------------------

- The die-area goal stays open (``signoff/pending``).
- No ``signoff run --release`` was made on this layout.
- The setup margin at ss is +0.051 ns, against +0.282 ns in r26. The worst
  path is the bin update's ``estimate_line`` to ``denominator`` path across the
  macro row, as in r26; the new placement lengthened it, and the ECO's repair
  did not recover it.
- The repeater step was seen on one net in r27's replay and in this run. The
  ``axi_clk`` balancing cells of the first round go in before repair, which
  stops on cells put in after the extraction was read (EST-0104); no run since
  r13 has added one, and the step was not changed.
