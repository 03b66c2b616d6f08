r14 and r16: the core clock trunk against its insertion cap
==========================================================

The core clock's insertion is capped at 3.5 ns at ss, macro clock pins
included (aim: about 3.2 ns routed). r13 reached 4.100 ns routed and
extracted, 3.274 ns at the clock tree stage. Two trunk changes were tried
after r13, each judged with the fitted wire model (``r14_wire_model.rst``),
which now puts the clock tree stage's estimate within about 0.2 ns of the
extraction.

Cause
-----

The latest sink of r13 and of r14 sits behind four ``clkbuf_16`` stages on the
trunk and below three tree levels (r14, routed and extracted at ss):

.. code-block:: text

   u_core_clock_mux.multiplexer/X   0.13 ns slew            0.37
   clock_trunk_south_root/X         0.37 pF  0.57 ns slew   0.95
   clock_spine_south_west/X         0.42 pF  0.64 ns slew   1.92
   clock_tap_south_1/X              0.01 pF  0.07 ns slew   2.55
   clkbuf_0 / clkbuf_1 / leaf                                3.67
   latest sink (u_fit.weight_q[151])                         4.017

The band driver and the spine driver each carry about 2.3 mm of met3. The
spine driver takes 0.97 ns and the tap buffer 0.62 ns, mostly because of the
slews they receive, and the tree builder's own root buffer follows each tap
buffer at no distance.

Attempts
--------

- r14: the trunk and spine wires take a non-default rule at three times the
  minimum spacing on met3 and met4. Their load fell from 0.447 and 0.476 pF
  (r13) to 0.37 and 0.42 pF, and the routed insertion from 4.100 to
  4.017 ns. Skew 0.546 ns.
- r16: each spine's outer half hangs on a repeater at the quarter point, on
  the final run's placement (commit 640c840 with this change to
  ``flow/clock_trunk.py`` only), judged at the clock tree stage. The spine
  driver's load fell to 0.27 pF, but it still received a 0.69 ns slew from the
  band driver and took 0.93 ns, and the repeater added 0.64 ns. The
  insertion rose from 4.241 to 4.384 ns (estimates on the same placement),
  and the balancing needed 492 delay buffers instead of about 140. The change
  was not kept, and its global route was stopped.

================================= =========== ============ ========== =========
run                               stage       insertion    skew       axi_clk
================================= =========== ============ ========== =========
r13, trunk at minimum spacing     routed      4.100        0.555      -0.765
r14, trunk and spines at 3x       routed      4.017        0.546      +0.222
final run, as r14                 tree stage  4.241        0.451      +0.183
r16, spine repeaters              tree stage  4.384        0.433      +0.064
================================= =========== ============ ========== =========

All figures are ns at ss from ``scripts/clock_report.tcl`` (the tree stage
with the fitted estimates, routed with the flow's extraction). The
``axi_clk`` column is its mean arrival behind ``core_clk``'s.

What limits it
--------------

The cap is missed by about 0.5 ns on three trunks. The slew at the band
driver's output sets the spine driver's delay, and each added stage costs
about 0.4 ns at ss. The next step, not run, is a repeater at the middle of
each band trunk together with tap drivers that feed the tree builder's level-1
buffers directly, which would take one back-to-back stage out of every path.
