r22: clean sign-off run of commit 41de5d1
=========================================

r22 is ``make signoff`` in a fresh clone of commit 41de5d1, with an empty build
folder and the locked limits in place, run end to end without a stop:
synthesis to GDS, the whole ``signoff run`` with ``--record``, and the
project's own checks. It is the run of record, and ``runs/signoff.csv`` holds
its figures. Release 1.0 is this commit.

Verdict
-------

``SIGNOFF OPEN hebe (not signed off): 28 passed; open: goals; not applicable:
frozen, rebuilt, levels, faults, record``. No check failed; ``goals`` is open
only on the die area, under its pending row. Among the passes are slack,
electrical, clocks, antenna, drc, lvs, rtl, equiv, gatesim, bench, coverage,
mutants, power and ir. The design is not signed off, since only ``SIGNOFF
PASS`` signs it off.

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60: +0.17383 ns, u_bin_update.estimate_line[0][0]/Q to
                      u_bin_update.denominator[28]/D
                      hold/func/ff_n40C_1v95: +0.065175 ns
                      hold/shift/ff_n40C_1v95: +0.051589 ns, u_lane_rx0.aligner.state[1]/Q to
                      u_lane_rx0.word_lock_sync.synchronizer_first/D (tt +0.116, ss +0.373)
   PASS  electrical   no slew, capacitance or fanout miss in either mode at ss, tt or ff
   PASS  clocks       clock pin slew at tt 137.13 ps (at most 150); shift port skew 0.611 ns at ss
                      (at most 1.5)
   PASS  ir           VGND 0.85122 % (at most 3), VPWR 0.54489 %
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

Own checks on the final database: ``clock_report`` FAIL (``core_clk``
insertion 4.404 ns against 3.5; skew 0.554 ns, lanes at most 2.046 / 0.369 ns,
``axi_clk`` 0.087 ns ahead of the core's mean), ``gray_report`` (ss and ff),
``release_path`` (3.804 ns), ``check_floorplan`` (47.1%), ``scan_shift_sim``
(8 chains, 7,894 flops) and ``xprop_sim`` pass.

Stages
------

=============================== =============================================
stage                           figure (ss unless named)
=============================== =============================================
synthesis                       41,701 cells
placement                       -0.150 ns
clock tree                      +0.005 ns; 292 balance buffers in 5 rounds;
                                lane scan delay cells 2, 2, 0, 0
global route                    -0.736 ns before repair, -0.156 ns after the
                                antenna step
detailed route                  0 violations
extracted route                 -0.095 ns, 5 electrical lines
ECO round 1                     341 nets changed (42 ``shift`` hold cells),
                                routed incrementally; -0.053 ns
ECO round 2                     62 nets; +0.080 ns
ECO round 3                     33 nets; +0.173 ns, no electrical miss
=============================== =============================================

What changed since r20
----------------------

The fixes and their trials are in ``runs/r21_closure.rst``: an inner and an
outer clock spine per half band from the centre; delay cells on the
synchronizer inputs that miss hold in ``shift``, listed before each ECO round;
ECO rounds that route only their changed nets, time them on the placement
estimate under the extraction, aim for 0.3 ns of setup margin and upsize the
drivers whose extracted slew stays over the limit; a third ECO round.

What is left
------------

- ``core_clk`` insertion 4.404 ns against the 3.5 ns cap (r20 4.556 ns). The
  routed trunk and spines through the macro row cost about 4.4 ns at ss; three
  trunk designs missed by about 0.5 ns (``runs/r16_core_trunk.rst``), and the
  two repeaters on each trunk are needed for its slew.
- Die area 5.305 mm2 against the 5.08 mm2 goal, after three outline attempts
  (``runs/r08_channel_width.rst``, ``r15_outline_channels.rst``,
  ``r15_outline_reorder.rst``).

Both are in ``signoff/pending``.

Release run
-----------

``signoff run signoff/hebe.toml --release -j 4`` on the final layout of
41de5d1 (r21's clone, whose final DEF and netlist equal r22's; it ran while
r22's own sign-off run went on). Its verdict, as it is:

.. code-block:: text

   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 5.3054e+06 (at most 5.08e+06) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL hebe (not signed off): 29 passed; failed: goals; not applicable:
   frozen, rebuilt, levels, faults

In the release run the die-area goal, open under its pending row in the
normal run, counts as a failure. Its figures: setup slack 0.17383 ns, hold
slack 0.051589 ns, 33,948 timed endpoints, power 111.84 mW, wire length
2.3635e+06 um.

Reports and pictures
--------------------

r22's final DEF and netlist are byte-identical to those of r21's clone at the
same commit (sha256 6874ea27... and 0733f883...; the GDS differs only in its
time stamps), as the flow is pinned to fixed thread counts. The Gray-bus report
(``runs/gray_bus_report.txt``) was made from r22's final database. The
latency results (``runs/latency_results.rst``), the clock insertion table of
the integration notes and the
pictures ``runs/r22_units.png`` and ``runs/r22_congestion.png`` (the global
route's congestion, from the same global route) were made in r21's clone,
while r22's sign-off run went on. ``make handoff`` was run in r22's clone
after its ``make signoff`` and built every view (rc 0); its model comparison
is the same as the one made in r21's clone, which the integration notes give.

Checks run beside it
--------------------

``.ci/run`` from a fresh clone of 41de5d1 with an empty HOME: 8 passed, 0
failed.
