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
the routed database. ``make signoff`` then runs the sign-off and the
project's own checks on the finished build, once ``signoff/pending`` holds
what the finished build shows.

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
