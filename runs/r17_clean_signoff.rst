r17: the whole flow from a fresh clone
======================================

r17 is the flow of commit 640c840 (RTL of b9e5af6, the channel widths of
r15, the fitted wire model, the trunk spacing rule and the shift-mode lane
balance), run with ``make`` in a fresh clone of main beside the checkout, with
an empty ``build`` folder, on the thread counts that the Makefile pins (four,
eight for detailed routing and the ECO).

How it was run
--------------

``make signoff`` was started in the clone at commit 640c840. During the first
ECO round we found that the sign-off recipe did not record the run's figures
(``--record``), so the ``record`` check would have compared r17 with r13's
``runs/signoff.csv``, and that ``signoff/pending`` still held r13's rows. The
make was stopped, the clone pulled commit 95ce3e7 (which changes only the
Makefile's sign-off recipe), and ``make finish`` went on from the stage keys:
synthesis to detailed routing were not rebuilt, the ECO started again from
the routed database.

The first ECO round did not finish in time. Its detailed routing after the
repair went from 9,391 violations to 3 in 35 iterations and then held at 3
through the stubborn-tile iterations, about 7 minutes each, with 64 allowed.
So no ``make signoff`` completed, and ``runs/signoff.csv`` still holds r13's
figures.

To judge what the fixes did, r17's routed database before the ECO
(``5_route.odb``, 0 router violations, no antenna diodes) was finished by hand
in a copy of the clone beside the checkout: ``flow/finish.tcl`` and
``flow/gds.py`` on it as the ECO's output, then ``signoff run
signoff/hebe.toml -j 10``, ``make own-checks``, ``make handoff``, ``make
gray-bus-report`` and ``make latency-table`` (the last four with the finish
stamp taken as done, ``make -o``). That run is not a sign-off of the block.

Stages
------

=================== ==================================================================
stage               result
=================== ==================================================================
synthesis           41,508 cells, 2,182,330 um2 with the macros
floorplan           core 4,554.92 x 1,139.68 um, die 4,574.92 x 1,159.68 um (5.305 mm2)
placement           ss setup -0.216 ns (TNS -1.840), the fitted wire model
clock tree          ss setup -0.279 ns; ``axi_clk`` 3 delay cells; 3 scan_clk delay
                    cells on each lane mux
global route        8 overflowed edges; ss setup -0.201 ns after repair, ff hold +0.051
detailed route      0 violations
extracted route     ss setup -0.232 ns (TNS -4.375), ss hold +0.280, ff hold +0.034;
                    ``core_clk`` 4.030 ns insertion and 0.573 ns skew, ``axi_clk``
                    0.202 ns behind (``scripts/clock_report.tcl``)
ECO round 1         44 slew and 13 capacitance misses repaired, 591 nets routed again;
                    346 cells legalized around the locked ones, no placement rule
                    broken; detailed routing took 64 iterations and left 3 violations
=================== ==================================================================

Sign-off run on r17 before its ECO
----------------------------------

``signoff run signoff/hebe.toml -j 10`` in the copy: ``SIGNOFF FAIL``, 22
checks pass; ``rtl``, ``crossings`` and ``clocks`` fail; ``antenna``,
``slack``, ``electrical``, ``goals`` (the die) and ``record`` (r13's figures)
are open on the pending list written for that copy.

=============== ======== =================================================================
check           result   figure
=============== ======== =================================================================
lock            pass     the locked limits equal the checkout's
design, bench   pass     21 bench items, 4,295 cycles, latency spread 10.792 ns
coverage,       pass
mutants
size, structure pass     41,508 cells
equiv, gatesim  pass
rtl             fail     5 of 8,181 registers differ, 10 RTL registers without partner
                         (r13: 262 without partner, 5 differ)
crossings       fail     the word-lock flag now carries the RTL's name ``aligner.state[1]``;
                         with the configuration's entry named so, ``crossings`` passes
                         (``--only crossings``, 6 of 6)
antenna         open     no diodes before the ECO
slack           open     setup -0.232 ns ss; hold in ``shift`` -2.604 ns ss
electrical      open     46 slews and 8 capacitances at ss
clocks          fail     ``shift`` port skew 2.317 ns (limit 1.5); clock slew 170.9 ps at tt
                         (limit 150)
grid, ir        pass     static drop 0.85% (limit 3%)
placement,      pass     router violations 0
routing
macros, corners pass
parasitics,     pass
power
lvs             pass
constrained,    pass
exceptions, sdc
drc             pass     0 findings in the GDS, npc.2 clean (density not checked)
=============== ======== =================================================================

The shift-mode hold and port skew come from the scan_clk delay cells on the
lane muxes, sized at the clock tree stage from the depth below each mux only.
The scan_clk wire to the lane muxes runs from the west pin along the south
edge and arrives 1.3 ns after it reaches the core mux, and the three
``clkdlybuf4s50_2`` cells took 2.8 ns rather than the 2.1 ns planned, so the
lane trees are now about 2.3 ns late in ``shift`` where r13's were 2 ns early
(hold -2.604 ns on the core-to-lane read pointers, against -1.205 ns on the
lane-to-core flags in r13). The cells must be sized on the scan_clk arrival at
each mux's input, measured with a clock on the scan_clk port.

Own checks on the same layout: the floorplan check passes (utilization
46.4%), the Gray-bus report (worst pointer 0.987 ns, spread 0.233 ns,
storage to read register 4.330 ns at ss), the release path, the scan flush
of all 8 chains (7,846 flops) and the four-state run pass; the clock report
fails on the core clock's insertion (4.030 ns).

The layout is ``r17_units.png`` and the congestion picture of its global
route ``r17_congestion.png`` (5 overflowed GCells in the picture, 8 edges in
the router's report).

Release bars
------------

``signoff run signoff/hebe.toml --release -j 6`` on the same layout, with the
crossing entry renamed: ``SIGNOFF FAIL hebe (not signed off): 23 passed;
failed: rtl, antenna, slack, clocks, electrical, goals, record``. Under the
release bars an open item fails, so every pending row shows as a failure.
``crossings`` passes there.
