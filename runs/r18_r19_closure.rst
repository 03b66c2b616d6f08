r18 and r19: read data, scan clock, antennas and the ECO's routing
==================================================================

r17 left five classes open after its routed database (``r17_clean_signoff.rst``):
setup at the SRAM read data (-0.232 ns), hold in ``shift`` (-2.604 ns), clock
slew at tt (170.9 ps on 83 pins), the RTL comparison, and an ECO whose second
detailed routing did not converge after 1,292 antenna diodes. r18 and r19 are
the runs that found and tested the fixes. Neither is a run of record.

Causes found in r17
-------------------

- Setup. Every one of the 42 failing endpoints was a wrapper read data register
  (``u_bank3.port0_read_data``, ``u_matrix.port0_read_data``), launched on the
  macro's falling clock edge and so given half a cycle. The registers stood up
  to 2 mm from their macros, next to their readers, with 16 ``buf_6`` repeaters
  on the way::

     u_bank3.macro/dout0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)   10.310
     wire4064 ... wire4048 (16 x sky130_fd_sc_hd__buf_6)          14.381
     u_bank3.port0_read_data[8]/D                                 15.074   -0.232 slack

  Placement now holds each read data register in front of its ``dout`` pin
  during global placement. A placer region diverged (GPL-0304), so the
  registers are placed FIRM there and legalized with the rest.
- Clock slew at tt. The clock pins over 150 ps were behind ``clkbuf_8`` balance
  buffers, one of them in front of a leaf whose sinks spread from x = 126 to
  562 um. Balance buffers are now ``clkbuf_16`` and leaf clusters hold 18
  sinks.
- Shift hold. The lane multiplexers' ``scan_clk`` delay cells were sized from
  the tree depths alone. They are now sized on the ``scan_clk`` arrival at each
  multiplexer, measured with a probe clock on the ``scan_clk`` port.
- ECO routing. The first ECO round's diodes (1,292) went in after detailed
  routing, and its second routing held at about 1,370 violations. Diodes and
  layer jumpers now go in on the global routes.

r18
---

r18 ran the flow of commit 0c7dd82 (read data placement, measured ``scan_clk``
sizing, ``clkbuf_16`` balance buffers, antennas on the global routes) on r17's
netlist, from r17's scan database, with two changes made in its checkout:
``-allow_congestion`` on the antenna repair, which stopped with GRT-0232 on
the two overflowed edges otherwise, and an ECO that routed every wire again in
both rounds. Its layout was finished and judged by a whole ``signoff run``
(without ``--record``).

==================================== ============= =============
figure (ss)                          r17           r18
==================================== ============= =============
setup after placement                -0.216 ns     -0.305 ns
setup after the clock tree           -0.279 ns     +0.017 ns
setup at global route                -0.201 ns     -0.161 ns
global route overflow                8 edges       2 edges
antenna nets after detailed routing  386           43
setup, routed and extracted          -0.232 ns     -0.088 ns
ECO round 1 detailed routing         43 iterations 0 violations, full route
setup before ECO round 2             (not reached) -0.999 ns
==================================== ============= =============

At global route 491 antenna violations were found, and 273 layer jumpers and
1,026 diodes left 2. The ECO put in 189 more diodes in three rounds, and the
sign-off antenna check found no net over the ratio. The full routing of the
first ECO round took new detours, though, and the bin update's ``denominator``
registers went from met to -0.999 ns. The second round repaired them, routed
every wire again, and left new misses.

Sign-off run of r18: ``SIGNOFF FAIL``, 23 passed (DRC, LVS, antenna nets,
clocks, IR 0.85%, equiv, gatesim, bench, coverage, mutants among them). The
clock tree passed slew at tt and the ``shift`` port skew. What failed:

.. code-block:: text

   setup/func/ss      -0.55956 ns, u_bin_update.estimate_line[0][0]/Q to u_bin_update.denominator[31]/D; 2 endpoints
   hold/shift/ss      -0.22575 ns, u_lane_rx1.read_gray[1]/Q to u_lane_rx1.read_pointer_sync.synchronizer_first[1]/D; 6 endpoints
   slew/func/ss       31 pins over; worst _57780_/B 1.02 ns (at most 0.75)
   registers (rtl)    5 of 8181 registers' next states differ from the RTL (r17's netlist)
   die_area_um2       5.3054e+06 (at most 5.08e+06)

The ``antenna`` and ``clocks`` checks failed only because their pending rows
had nothing left to cover. The shift hold miss comes from lane 1, whose delay
cells overshot the core arrival by 0.37 ns at the clock tree stage, because a
cell was added while the remaining difference exceeded half its delay. The
rule now stops within 0.125 ns, and the lanes aim 0.3 ns ahead of the core,
since the core-to-lane read pointers had about 0.14 ns of hold margin at equal
arrival. The core clock's insertion was 4.183 ns (``scripts/clock_report.tcl``
on the final database and its ss extraction).

r19
---

r19 ran ``make signoff`` in a fresh clone of commit 05277b7, with the
synthesis that keeps every RTL register (``rtl`` passed on its netlist alone:
"8173 of 8191 registers' next states proved equal to the RTL", 41,642 cells).
Its placement missed setup by 5.442 ns on one endpoint:

.. code-block:: text

   u_bank2.port0_read_data[23]/Q                         0.76
   _49427_/Y (sky130_fd_sc_hd__a222oi_1)                 1.77
   wire2801 ... (65 repeaters, 0.01 pF each)            16.77
   u_regs.core_read_data[23]/D                          16.98   -5.44 slack

The memory read multiplexer's ``a222oi_1`` drove 1.7 mm to the register
block. ``repair_design`` on r19's stitched placement, run alone, put 69
repeaters on that net, about 24 um apart. ``a222oi_1`` is the only cell of
its function in the library, so repair cannot size the driver up, and it is
the only single-size logic cell in the netlist. An earlier try of r19 (commit
d075123) had the same chain with delay cells in it; delay cells are now kept
out of repair as well (about 230 in each run as repeaters). The clock tree and
global route stages did not remove the chain (-5.621 and -5.797 ns), and the
run was stopped in its first ECO round. Synthesis now leaves ``a222oi_1`` out
(41,701 cells).

Not checked
-----------

- That the chain forms only with a single-size driver was not shown by an
  experiment: the run with a buffer put in behind ``_49427_`` crashed in
  ``insert_buffer``, and a second one was stopped before it ended.
- r18's layout has r17's netlist, so its ``rtl`` result says nothing of the
  new synthesis.
