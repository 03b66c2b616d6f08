r20: clean sign-off run of commit 0e27c2a
=========================================

r20 is ``make signoff`` in a fresh clone of commit 0e27c2a, with an empty build
folder and the locked limits in place, run end to end without a stop: synthesis
to GDS, the whole ``signoff run`` with ``--record``, and the project's own
checks. It is the run of record, and ``runs/signoff.csv`` holds its figures.

Verdict
-------

``SIGNOFF FAIL hebe (not signed off): 26 passed; failed: slack, electrical;
open: goals``. Among the passes are rtl, antenna, clocks (slew at tt and the
``shift`` port skew), drc, lvs, equiv, gatesim, bench, coverage, mutants and
ir. The design is not signed off.

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: 36 pins over; worst _42929_/B_N 0.8435 ns (at most 0.75)
   FAIL  slack        setup/func/ss_100C_1v60: -0.18009 ns, u_bin_update.estimate_line[0][0]/Q to
                      u_bin_update.denominator[12]/D; 19 of 16352 endpoints miss, by 2.245 ns in all
                      hold/shift/ss_100C_1v60: -0.28582 ns, u_lane_rx0.lane_buffer_high/Q to
                      u_lane_rx0.buffer_high_sync.synchronizer_first/D; 19 of 16274 endpoints miss
                      (tt -0.248, ff -0.194)
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

Own checks on the final database: ``clock_report`` FAIL (core_clk insertion
4.556 ns against 3.5), ``gray_report``, ``release_path``, ``check_floorplan``,
``scan_shift_sim`` and ``xprop_sim`` pass.

Stages
------

=============================== =============================================
stage                           figure (ss unless named)
=============================== =============================================
synthesis                       41,701 cells, no ``a222oi_1``
placement                       -0.150 ns, no repeater chain
clock tree                      0.000 ns; lane delay cells 3, 3, 1, 0
global route                    -0.715 ns before repair, -0.120 ns after;
                                1 overflowed edge; 418 antenna violations,
                                200 jumpers and 956 diodes
detailed route                  0 violations in 13 iterations; 48 antenna nets
extracted route                 -0.068 ns, 32 electrical misses
ECO round 1                     229 nets changed, every wire routed again;
                                -0.362 ns and 53 misses after it
ECO round 2                     73 nets changed and routed incrementally;
                                -0.180 ns
=============================== =============================================

Causes of what is left
----------------------

- Shift hold. The lanes' ``scan_clk`` arrival was aimed 0.3 ns ahead of the
  core's, from r18, where the core-to-lane read pointers missed by 0.226 ns
  with lane 1 0.37 ns late. The lane-to-core write pointers and the
  ``lane_buffer_high`` flag have less margin than the 0.8 ns assumed for them,
  and now miss by up to 0.286 ns. Together, r18 and r20 show that no single
  lane offset meets both directions with margin. Hold repair in ``shift`` on
  the synchronizer inputs is needed. Run alone on r20's final database with the
  ``shift`` constraints, ``repair_timing -hold`` put in 4 buffers and stopped
  with RSZ-0064 (ss -0.287 to -0.244 ns). Neither fix is in the flow.
- Setup. All 19 endpoints are the bin update's ``denominator`` register, from
  ``estimate_line[0][0]``. The path met at the extracted route (-0.068 ns
  overall). The first ECO round's full routing made it -0.362 ns, and the
  second round's repair did not recover it. The bin update sits across the
  macro row, and its crossing nets take new detours in each full routing.
- Electrical. 36 pins at ss, most on nets that the ECO's routing lengthened,
  and the north clock spine (``clock_tap_north_0/A`` 0.833 ns), which the
  repair does not touch.
- Core clock insertion, 4.556 ns against 4.030 ns in r17. It was not traced.
  The leaf clusters of 18 and the ``clkbuf_16`` balance buffers came in since
  r17 (skew 0.637 ns, limit 0.7).

Hand-off
--------

``make handoff``, ``make gray-bus-report`` and ``make latency-table`` ran on
r20's final database. ``runs/gray_bus_report.txt`` and
``runs/latency_results.rst`` are from it. Timing models against the full
netlist at ss: input setup +0.346 ns, input hold +0.231 ns, output setup
-0.128 ns and output hold +0.621 ns (model minus netlist).

Pictures: ``r20_units.png`` (units, macros and trunks) and
``r20_congestion.png`` (placement RUDY with the global route's one overflowed
GCell).
