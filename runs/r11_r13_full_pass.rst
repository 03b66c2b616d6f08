r11 to r13: the current RTL through detailed routing, ECO, fill and GDS
=======================================================================

The runs take the netlist of r06 to r10 (RTL of commit 555ac40, which the
RTL freeze keeps) through the committed flow with 40 um channels.

r11
---

r11 is the flow of commit ec8f187, with the row pieces still in the channels.
Its early sign-off check on the placement failed: 3.5% of the rows lay over
15 um from a well tap (limit 2%), because the 40 um channels kept their row
pieces but lost their taps. Its detailed routing converged to 0 violations
in 23 rounds (about 30 minutes on eight threads), and the extraction of that
routing gave -1.167 ns of setup slack at ss, against -0.060 ns estimated on the
global routes. The worst paths are long strings of repair buffers
(``load_slew*``, ``wire*``) on high-fanout nets, whose coupling capacitance the
placement and global-route estimates leave out, and the reset recovery paths
to the fit's tap registers (-0.54 ns). r11 was stopped after its first round
of antenna diodes, which cost a full incremental detailed route (16,826
violations to clear); the ECO was tried on its routing in a scratch folder,
where it took setup from -1.167 ns to +0.001 ns (estimated on the
unchanged parasitics) with 970 resized cells, 98 buffers and 39 hold buffers,
and its detailed routing and three antenna rounds converged.

r12
---

r12 is the committed flow: the channel row pieces are removed at the
floorplan (1,063 pieces), and the antenna rounds run in the ECO stage after
the timing repair, so that one incremental routing serves both.

======================== ==================================================
stage                    result
======================== ==================================================
placement                WNS +0.007 ns (ss), hold +0.082 ns (ff); early
                         sign-off check on the placement passes (lock,
                         constrained, sdc, exceptions, placement)
clock tree               WNS +0.039 ns, hold +0.052 ns; 107 ``clkbuf_8``
                         balancing buffers; ``axi_clk`` 2 delay cells
global route             13 overflowed edges, all at the macros' top-edge
                         pin mouths; WNS -0.060 ns, hold +0.057 ns after
                         repair
detailed route           0 violations in 21 rounds
extraction of the route  WNS -1.456 ns, TNS -43.8 ns at ss; hold -0.053 ns
                         (ss), -0.035 ns (ff)
ECO repair               966 cells resized and 99 buffers for slew and
                         capacitance, 69 cells resized and 23 pin swaps for
                         setup (+0.006 ns on the unchanged parasitics), 36
                         hold buffers; 3,540 nets routed again
======================== ==================================================

The ECO's first routing stopped on a flop's reset pin with no access point
(DRT-1231); a second routing in the same session kept the broken state
(6,646 violations for 50 rounds), so the stage now lists such a pin and
runs again from its start, destroying the wires of the nets beside it.

After finishing, r12 read -1.892 ns of setup and -0.153 / -0.075 ns of hold at
ss / ff in the flow's extraction. Its whole sign-off run, with the
configuration of commit 821b1f4, ended in ``SIGNOFF FAIL``. The deciding findings:

- the first ECO round put 2,689 antenna diodes in after its timing repair, so
  their load went unrepaired: 992 pins over the slew limit at ss, up to
  9.17 ns on the scan-enable net of the channelizer's clock gates;
- power and IR could not run: the SPEF lost the inner nodes of five port
  nets, because the registers behind the output buffers carry the ports'
  names, so ``NAME:N`` read as a pin of the register;
- the shift-mode reset crossing entry matched nothing, since ``crossings``
  does not search the shift mode, and the feed points in the configuration
  were those of the older die.

r13
---

r13 is r12 with a second ECO round on the extraction of the first (commit
f6f0cab), the registers named after ports renamed with ``_reg`` and the
configuration fixed. The second round resized 119 cells, added 41 buffers for
slew and capacitance, resized 7 cells and swapped 15 pins for setup, and added
18 hold buffers; 532 nets were routed again, then three antenna rounds put in
37 and 1 diodes and found none left. The locked legalization broke a tie
cell's padding once, and the stage legalized again with every cell free.

=============================== ==============================================
figure (flow's extraction)      r13
=============================== ==============================================
setup, ss                       -0.879 ns, TNS -3.168 ns
hold, ss / ff                   +0.172 / +0.043 ns
``core_clk`` insertion / skew    4.100 / 0.555 ns (limits 3.5 / 0.7)
lane trees                      at most 2.011 / 0.400 ns (3.0 / 0.5)
``axi_clk`` offset               -0.765 ns (limit 0.3)
Gray pointers, worst / spread   0.996 / 0.236 ns (6.0 / 2.0)
storage to read register        3.873 ns (10)
deskew release slack            +3.356 ns
scan flush, final netlist       8 chains, 7,853 flops, pass
four-state run, final netlist   pass
floorplan check, final layout   pass, utilization 42.9% against 46% (noted)
=============================== ==============================================

The clock figures come from ``scripts/clock_report.tcl``, the others from the
scripts named in ``scripts/README.rst``, all through ``make own-checks``.
The layout is ``r13_routed.png``; r12 and r13 share the placement and
global route, whose congestion picture is ``r12_congestion.png`` (RUDY bands
of the placement, overflowed GCells of the global route in black).

Worst paths
-----------

.. code-block:: text

   setup  func ss  -0.879 ns  axi_address[11]/Q -> core_read_data[13]/D   (9 endpoints miss)
   hold   shift ss -1.205 ns  u_lane_rx0.buffer_high_sync.data_in/Q
                              -> u_lane_rx0.buffer_high_sync.synchronizer_first/D (28 endpoints)

The setup path runs from an AXI address register through the register
file's read decode, a ``nand4b`` and a string of ``load_slew`` and ``wire``
buffers that repair built, to the read multiplexer. The shift-mode hold misses are the lane-to-core crossings, which
``func`` bounds as asynchronous, timed in ``shift`` as one ``scan_clk``
domain: the lane trees are about 2 ns shorter than the core trunk.

Whole sign-off run on r13
-------------------------

``signoff run signoff/hebe.toml -j 10 --record`` on r13's GDS, from a copy of
the checkout at commit f6f0cab (so ``lock`` had no locked limits beside it and
was not applicable; it passed in the run on r12 from the checkout). Verdict
``SIGNOFF FAIL``: 22 checks pass; ``antenna`` failed only because the pending
list still held its row (the check itself passed, and the row is removed);
open are:

.. code-block:: text

   OPEN  rtl         262 RTL registers without partner, 5 differ (equiv and gatesim pass)
   OPEN  drc         npc.2: 15 (every other rule passes; density not checked); the three
                     traced sit where an and2_0 abuts an o21ai_0 or a decap cell
   OPEN  slack       setup/func/ss -0.879 ns (9 endpoints); hold/shift -1.205 ns ss,
                     -0.783 ns tt, -0.552 ns ff (lane-to-core synchronizer inputs)
   OPEN  clocks      port_skew/shift/ss/scan_clk 1.505 ns (at most 1.5)
   OPEN  electrical  slew ss 740 pins (2.44 ns at an antenna diode), capacitance ss 92,
                     slew tt 90, capacitance tt 84, slew ff 26

Figures written to ``runs/signoff.csv``: cell area 506,879 um2, core
5.53 mm2, die 5.66 mm2, 41,509 cells after synthesis, power 105.95 mW, wire
length 2.17 m, setup slack -0.879 ns, hold slack -1.205 ns (the shift mode).
