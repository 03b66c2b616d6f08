r11 and r12: the current RTL through detailed routing, ECO, fill and GDS
=========================================================================

Both runs take the netlist of r06 to r10 (RTL of commit 555ac40, which the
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
