r26: clean sign-off of release 1.1
==================================

r26 is ``make signoff`` in a fresh clone of commit 0980fcb with an empty build
folder and the locked limits in place, run end to end without a stop. The
flow is that of commit eebf2bc (the two later commits change only run records,
the README, the integration notes and the specification). It is the run of
record of release 1.1, and ``runs/signoff.csv`` holds its figures.
Placement is that of r24 and r25: ``4_place.def``, ``4_place.v`` and the
routed database ``5_route.odb`` have the same sha256 sums as r25's, so what
differs from r25 is the ECO stage alone.

Verdict
-------

``SIGNOFF OPEN hebe (not signed off): 28 passed; open: goals; not applicable:
frozen, rebuilt, levels, faults, record``. No check fails. The one open item
is the die-area goal, under its row in ``signoff/pending``. The design is not
signed off: only ``SIGNOFF PASS`` would sign it off.

.. code-block:: text

   PASS  electrical   slew/func/ss_100C_1v60 0 pins over; worst u_bank0.macro/addr1[6] 0.6559 ns
                      (at most 0.75); capacitance worst u_estimates.macro/dout0[5] 17.88 fF
                      (at most 27.56); the same in every mode and corner
   PASS  slack        setup/func/ss_100C_1v60 0.28163 ns, u_bin_update.estimate_line[0][0]/Q to
                      u_bin_update.denominator[28]/D; hold/func/ss 0.19501 ns,
                      hold/func/ff_n40C_1v95 0.068321 ns, hold/shift/ff_n40C_1v95 0.055458 ns
                      (shift tt +0.105, ss +0.268)
   PASS  clocks       25 of 25 items; slew/func/tt_025C_1v80 139.9 ps (at most 150),
                      u_regs.irq_status[1]/CLK; core_clk port skew 0.1962 ns (at most 0.5)
   PASS  antenna      1 of 1 items
   PASS  ir           VGND 0.850 % (at most 3)
   PASS  drc, lvs, rtl, equiv, gatesim, bench, coverage, mutants, power, ...
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

The verdict lines and the own checks' output stand in the make's log. The
sign-off folder of this run (``build/signoff/whole``) was emptied afterwards
in the clone: a dry run of ``make signoff`` executes the recipe line that
calls ``$(MAKE)``, and with it ``signoff run ... --record``, which empties its
output folder first. That run was stopped within its first checks; it changed
no committed file and no stage of the flow. The figures recorded before it
(``runs/signoff.csv``, the check texts above) were read from r26's own report.

Own checks (``make own-checks`` in the same make): ``clock_report`` PASS
(``core_clk`` 3.104 ns insertion, 0.641 ns skew; lanes at most 2.037 /
0.369 ns; ``axi_clk`` 0.004 ns ahead of the core's mean), ``clock_parity``
and its self-test, ``gray_report``, ``release_path`` (worst 3.903 ns),
``check_floorplan`` (47.1%), ``scan_shift_sim`` (8 chains, 7,894 flops) and
``xprop_sim`` pass.

The mutant check passes at 90% (control 85%) and lists the same survivors as
r23; they are described with their readers in ``tb/README.rst``.

ECO rounds
----------

The routed database had -0.142 ns of setup at ss on the global route's
estimate and +0.023 ns at the clock tree stage; the figures below are each
round's input extraction, as its log gives them.

=========== ============ ===================================================
round       input setup  what the round did (the round's log)
=========== ============ ===================================================
1           -0.019 ns    23 drivers over the slew limit, 10 resized and 13
                         buffered; 59 gates under antenna misses, 41
                         resized; 29 ``shift`` hold cells; 510 nets routed
                         again
2           +0.173 ns    6 drivers listed, 4 resized, 2 buffered; 67 nets
3           +0.177 ns    7 drivers listed, 5 resized (among them three
                         ``xnor2_2`` to ``xnor2_4``), 2 buffered; 38 nets
4           +0.279 ns    electrical round: 2 drivers listed
                         (``u_regs.snapshot_end_time[29]`` and ``_65250_``),
                         both buffered; 4 nets
5           +0.281 ns    electrical round: nothing to mend, the ECO stops
=========== ============ ===================================================

In r25 the three ``xnor2_2`` to ``xnor2_4`` resizes of round 3 had left
their fan-in nets over the limit with nothing after them. Here the fan-in
check held them to 0.45 ns, and the electrical round 4 mended the two nets
that round 3's own routing had left over the limit. Round 5's extraction is the
one that sign-off judged, and it shows no slew, capacitance or fanout miss at
any corner.

Core clock tree
---------------

The tree is r23's (``runs/r23_core_tree.rst`` gives its design and the
trials that led to it). Its latest paths in r26's final layout, extracted at
ss (``scripts/clock_report.tcl``, figures with the 5% derate):

.. code-block:: text

   core_clk stages to the latest gated sink, u_fit.active/CLK (ss, ns)
     instance                                     cell           cell   wire arrival   slew fanout  run um
     u_core_clock_mux.multiplexer                 mux2_4        0.346  0.001   0.368  0.131      2      10
     clock_trunk_north_root                       clkbuf_16     0.502  0.073   0.944  0.429      1    1672
     clock_trunk_north_repeater_0                 clkinv_16     0.424  0.062   1.430  0.348      4     990
     clock_spine_north_west_outer_driver          clkinv_16     0.404  0.110   1.945  0.439      3    1760
     clock_spine_north_west_outer_repeater_8      clkinv_16     0.346  0.006   2.296  0.226      6     138
     clock_tap_north_west_outer_55                clkinv_8      0.313  0.012   2.621  0.275     12     251
     u_fit_clock_gate.gate_north_3_52             sdlclkp_4     0.481  0.001   3.104  0.173      7      20

   core_clk stages to the latest sink without a gate, u_matrix.macro/clk1 (ss, ns)
     ... the same stages to the tap ...
     clock_tap_north_west_outer_55                clkinv_8      0.313  0.012   2.621  0.275     12     218
     clock_leaf_north_3_201                       clkbuf_4      0.338  0.000   2.960  0.097      1       9

   core_clk stages to the earliest sink, u_deskew.was_in_reset[0]/CLK (ss, ns)
     u_core_clock_mux.multiplexer                 mux2_4        0.346  0.001   0.368  0.131      2       8
     clock_trunk_south_root                       clkbuf_16     0.499  0.068   0.935  0.417      1    1671
     clock_trunk_south_repeater_0                 clkinv_16     0.406  0.057   1.399  0.328      4     989
     clock_spine_south_west_inner_driver          clkinv_16     0.262  0.022   1.682  0.170      1     645
     clock_spine_south_west_inner_repeater_13     clkinv_16     0.287  0.019   1.989  0.254      5     384
     clock_tap_south_west_inner_76                clkinv_8      0.233  0.005   2.227  0.145      9      54
     clock_leaf_south_6_108                       clkbuf_8      0.236  0.000   2.463  0.043      1       4

   core_clk: 1097 buffers, inverters and gates, 0 back to back
   core_clk     6969     14 built        3.104    3.5   0.641    0.7  pass

=================================== ===================== =====================
figure (ss, routed and extracted)   r22 (release 1.0)     r26 (release 1.1)
=================================== ===================== =====================
``core_clk`` insertion              4.404 ns              3.104 ns
``core_clk`` skew                   0.554 ns              0.641 ns
stages, root to latest sink         10, two of them       7
                                    ``repair_clock_nets``
                                    repeaters
balance buffers on ``core_clk``     292                   none
back-to-back clock buffers          243 (*)               0
``axi_clk`` against the core mean   0.087 ns ahead        0.004 ns ahead
clock pin slew at tt                within 150 ps         139.9 ps
setup at ss after the ECO           +0.174 ns             +0.282 ns
hold at ff, ``func`` / ``shift``    see r22's record      +0.068 / +0.055 ns
=================================== ===================== =====================

(*) r22's count is that of trial 0 in ``runs/r23_core_tree.rst``, r22's tree
built again on the same placement.

The core clock insertion meets the chip's 3.5 ns cap with 0.396 ns to spare,
and the skew meets 0.7 ns with 0.059 ns to spare; the lone-register leaves of
the sparse regions still set the skew, as in r23.

Runs that led here
------------------

================ =========================================================
run              what it showed
================ =========================================================
r22              release 1.0: ``core_clk`` 4.404 ns on the ``clkbuf_16``
                 fishbone (``runs/r22_clean_signoff.rst``)
r23              the inverter-repeated tree, 3.102 ns; failed clock pin
                 slew at tt, one macro output's capacitance and one met1
                 antenna ratio; trials 0 to 11 of the tree at the clock
                 tree stage (``runs/r23_core_tree.rst``)
r24              the three fixes pass; the last ECO round's routing left
                 five slew pins at 0.88 ns (``runs/r24_miss_fixes.rst``)
r25              the slew step took cells to their largest size and left
                 17 pins on their fan-in nets at up to 1.129 ns; replays
                 on its round 3 input led to the fan-in limit and the
                 electrical rounds (``runs/r25_clean_signoff.rst``)
r26              this run: no check fails
================ =========================================================

Reports from this run
---------------------

In r26's clone after its make, with no stage run again (the stage keys
matched): ``make unit-image gray-bus-report latency-table`` and ``make
handoff``, and ``scripts/clock_insertion.tcl`` on the final database. Their
outputs are committed as ``runs/r26_units.png``,
``runs/gray_bus_report.txt`` and ``runs/latency_results.rst``, and the
integration notes take the insertion table and the model margins from them.

A second clone of the same commit, whose build folder took r25's stages up to
the routed database (their keys and contents equal), ran the ECO, finishing
and sign-off ahead of r26 to see the result early. It gave the same verdict,
and its final DEF and netlist have the same sha256 sums as r26's. It is not a
run of record.

Release run
-----------

``signoff run signoff/hebe.toml --release -j 8 --out build/signoff/release``
in r26's clone, fast-forwarded after the make to commit 851f4e5, which adds
this record, r26's ``runs/signoff.csv`` and the documents and changes no
flow file (no stage was run again):

.. code-block:: text

   FAIL  goals        2 of 3 items passed
                      fail die_area_um2: 5.3054e+06 (at most 5.08e+06) [open: r22, r23 and r26: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL hebe (not signed off): 29 passed; failed: goals; not applicable: frozen,
   rebuilt, levels, faults

In a release run the open die-area goal counts as a failure. Every other
check passes, and the record check finds the layout's figures within its
tolerance of the committed ones.

``make handoff`` in the same clone (rc 0) built every view: the six SDC files
give the slacks of the project's constraints at every corner, and the model
margins are those of the integration notes.

