r23: the inverter-repeated core clock tree
==========================================

r23 is ``make signoff`` in a fresh clone of commit aead571, with an empty build
folder and the locked limits in place, run end to end without a stop. It is
the run of record of release 1.1, and ``runs/signoff.csv`` holds its figures.
The RTL and the placement are those of r22; what changed is the core clock
tree, the ``shift`` delay cells that go with it, the ``axi_clk`` balancing and
the ``shift`` hold step.

Verdict
-------

``SIGNOFF FAIL hebe (not signed off): 25 passed; failed: antenna, clocks,
electrical; open: goals; not applicable: frozen, rebuilt, levels, faults,
record``. The design is not signed off.

.. code-block:: text

   FAIL  antenna      nets 1 nets break an antenna rule: bank_write_address[10] on met1 at
                      _37333_/A0 (ratio 414.00, at most 400.00)
   FAIL  electrical   capacitance/func/ss_100C_1v60 1 pins over; worst u_refbins.macro/dout0[2]
                      40.89 fF (at most 27.56), the same pin in every mode and corner
   PASS  slack        setup/func/ss_100C_1v60 0.23898 ns, u_bin_update.estimate_line[0][0]/Q to
                      u_bin_update.denominator[28]/D
                      hold/func/ff_n40C_1v95 0.067493 ns
                      hold/shift/ff_n40C_1v95 0.056106 ns, u_lane_rx1.read_gray[2]/Q to
                      u_lane_rx1.read_pointer_sync.synchronizer_first[2]/D (tt +0.135, ss +0.314)
   FAIL  clocks       slew/func/tt_025C_1v80 159.87 ps (at most 150), u_lane_rx0.aligner.group[19]/CLK;
                      2 of 8003 pins over (the same in shift); shift port skew 0.703 ns (at most 1.5)
   PASS  ir           VGND 0.85033 % (at most 3), VPWR 0.54172 %
   PASS  drc, lvs, rtl, equiv, gatesim, bench, coverage, mutants, power, ...
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

All three failures are new against r22, and none is in the core clock tree:

- The antenna miss is a met1 side-area ratio on one net. Each of the three
  diode rounds of the last ECO round put in a diode, and the ratio stayed at
  414, since a diode does not mend a side-area violation.
- ``u_refbins.macro/dout0[2]`` drives a 30 um net to its read data
  multiplexer, which the router took round the macro's keep-out. The
  extraction showed it over the limit before each ECO round, and repair left
  the macro output alone every time.
- The two lane 0 registers hang on the first-level net of the tree builder's
  lane 0 tree, not on a leaf. Their slew rose from r22's figure because the
  core leaves' 60 um span was set through the same setting
  (``clock_cluster_diameter``) that gives the tree builder its cluster
  diameter, so the lane trees were clustered again at 60 um instead of 80 um.

Commit b5076f1 has a fix for each: the lane and AXI trees keep 80 um
clusters under a setting of their own, a macro output over its capacitance
limit gets a buffer at its edge in the ECO, and what the diode rounds leave
was to take a jumper. A replay of r23's last ECO round on t23b's database with
that ECO script buffered the macro output, but ``repair_antennas
-jumper_only`` put in no jumper and the antenna miss stayed. Commit a9ceccd
replaces the jumper step: each gate under an antenna miss on a round's input
database takes the next size of its cell (``mux2_1`` to ``mux2_2``, whose input
gate area of 0.159 um2 against 0.126 brings the ratio to about 328). That
step was tried on r23's round 3 input up to the resize, not through routing.
The fixes are not proven by a whole run here.

Own checks on the final database (``make own-checks``): ``clock_report``
PASS (``core_clk`` 3.102 ns insertion, 0.666 ns skew, lanes at most
2.061 / 0.379 ns, ``axi_clk`` 0.002 ns behind the core's mean),
``clock_parity`` and its self-test, ``gray_report`` (ss and ff),
``release_path`` (3.741 ns), ``check_floorplan`` (47.1%), ``scan_shift_sim``
(8 chains, 7,894 flops) and ``xprop_sim`` pass.

Core clock tree
---------------

The three trunks of release 1.0 were ``clkbuf_16`` fishbones with the tree
builder below their taps. r22 passed 4.404 ns of insertion at ss, and the
stage listing of the same tree at the clock tree stage on r22's placement
(trial 0 below) shows where it went: 2.6 ns to a spine's far end through two
``repair_clock_nets`` repeaters and a spine driver with 0.72 ns of slew, then
the clock gate, the builder's root buffer and two more levels, 1.88 ns. The
new tree is built down to its leaves by ``flow/clock_trunk.py`` (the
specification's clock section gives its stages and their sizes). Its latest
path in r23's final layout, extracted at ss:

.. code-block:: text

   core_clk stages to the latest gated sink, u_fit.active/CLK (ss, ns)
     instance                                     cell           cell   wire arrival   slew fanout  run um
     u_core_clock_mux.multiplexer                 mux2_4        0.347  0.001   0.369  0.131      2      10
     clock_trunk_north_root                       clkbuf_16     0.485  0.075   0.929  0.410      2    1672
     clock_trunk_north_repeater_0                 clkinv_16     0.414  0.065   1.409  0.351      4     990
     clock_spine_north_west_outer_driver          clkinv_16     0.401  0.128   1.938  0.461      3    1760
     clock_spine_north_west_outer_repeater_8      clkinv_16     0.352  0.005   2.296  0.228      6     138
     clock_tap_north_west_outer_55                clkinv_8      0.312  0.011   2.618  0.272     12     249
     u_fit_clock_gate.gate_north_3_52             sdlclkp_4     0.482  0.002   3.102  0.175      7      38

   core_clk stages to the latest sink without a gate, u_matrix.macro/clk1 (ss, ns)
     ... the same stages to the tap ...
     clock_tap_north_west_outer_55                clkinv_8      0.312  0.011   2.618  0.272     12     218
     clock_leaf_north_3_201                       clkbuf_4      0.337  0.000   2.956  0.097      1       9

   core_clk stages to the earliest sink, u_deskew.was_in_reset[0]/CLK (ss, ns)
     u_core_clock_mux.multiplexer                 mux2_4        0.347  0.001   0.369  0.131      2       8
     clock_trunk_south_root                       clkbuf_16     0.500  0.069   0.938  0.420      1    1671
     clock_trunk_south_repeater_0                 clkinv_16     0.407  0.057   1.401  0.326      4     989
     clock_spine_south_west_inner_driver          clkinv_16     0.259  0.017   1.676  0.163      1     645
     clock_spine_south_west_inner_repeater_13     clkinv_16     0.279  0.014   1.969  0.245      5     376
     clock_tap_south_west_inner_76                clkinv_8      0.227  0.005   2.201  0.141      9      62
     clock_leaf_south_6_108                       clkbuf_8      0.234  0.000   2.435  0.043      1       4

   core_clk: 1097 buffers, inverters and gates, 0 back to back
   core_clk     6969     14 built        3.102    3.5   0.666    0.7  pass

The north band driver's fanout of 2 is an antenna diode from the ECO.

=================================== ===================== =====================
figure (ss, routed and extracted)   r22 (release 1.0)     r23 (release 1.1)
=================================== ===================== =====================
``core_clk`` insertion              4.404 ns              3.102 ns
``core_clk`` skew                   0.554 ns              0.666 ns
stages, root to latest sink         10, two of them       7
                                    ``repair_clock_nets``
                                    repeaters
balance buffers on ``core_clk``     292                   none
clock gate copies (*)               14                    771
buffers and inverters (*)           1,136                 326
back-to-back pairs (*)              243                   0
``axi_clk`` against the core mean   0.087 ns ahead        0.002 ns behind
setup at ss after the ECO           +0.174 ns             +0.238 ns
=================================== ===================== =====================

(*) r22's column counts trial 0, r22's tree built again on the same placement.

The core clock insertion now meets the chip's 3.5 ns cap with 0.40 ns to
spare. The skew rose, because the lone-register leaves of the sparse regions
(a ``clkbuf_8`` for one or two registers) are about 0.25 ns faster than the full
leaves. It is within the 0.7 ns cap by only 0.034 ns; sizing the leaves to
their load is the next step and was not run.

Trials at the clock tree stage
------------------------------

Every trial below ran ``flow/clock_trunk.py`` and the clock tree stage up to
the crossing buffers on r22's placement (same netlist, same placement, the
fitted wire model), then ``scripts/clock_report.tcl`` on the estimate. The
figures include the 5% late derate. The clock report's stage listing is what
each change was judged on.

=== ================================================= ========= ======= ======================================================
    tree                                              insertion skew    finding
=== ================================================= ========= ======= ======================================================
0   r22's tree (41de5d1's scripts)                    4.483     0.506   gate, builder root buffer and two levels below a tap
                                                                        take 1.88 ns from the spine to the latest sink
1   inverter trunk and spines, 24 ``clkbuf_16`` taps  3.741     0.946   a tap of the channelizer drives 45 leaves, 0.75 ns
    per band, one per slot
2   taps split to at most 14 leaves per slot          3.603     0.825   19 taps with a single leaf right behind them
3   taps on the band line                             3.454     0.661   the spine stubs to the taps had loaded the spines
4   taps grouped along each spine, gate copies of     3.342     0.532   the clock gate copy (0.55 to 0.69 ns) and the
    10 registers                                                        ``clkbuf_16`` tap (0.5 ns) dominate
5   one trunk repeater, ``clkbuf_16`` taps            stopped   n/a     parity check: 7,730 pins see 3 inverters
6   one trunk repeater, ``clkinv_8`` taps             3.612     0.907   one spine repeater carries 26 taps, 0.64 ns
7   as 6, spine runs of at most 8 taps                3.321     0.700   two spine repeaters right in front of a lone tap
8   as 7, lone outer taps moved to the inner spine    3.737     0.960   rejected: taps 680 to 790 um from their leaves
9   as 7, a lone tap's repeater halfway back          3.321     0.649   clean; routed trial 3.140 ns (below)
10  as 9, gate copies of 8, leaves within 60 um,      3.304     0.647   clock pin slew at tt within 0.15 ns on core_clk
    ``clkinv_16`` inner spine drivers                                   (788 pins over with 12 registers and 80 um)
11  as 10, ``axi_clk`` delay by largest fitting cell  3.306     0.647   ``axi_clk`` 0.039 ns behind (was 0.254 ns late);
    and shared ``scan_clk`` delay with the AXI mux                      ``shift`` hold -0.140 ns before the ECO (was -0.605)
=== ================================================= ========= ======= ======================================================

Variants of the sizes around trials 7 and 10 (taps of 9 to 14 leaves, spine
runs of 5 or 6 taps, gate copies of 8 to 12 registers, the inner spine
driver's size, the outer repeaters moved toward the centre) moved the
estimate by -0.03 to +0.08 ns and were not taken.

The placement estimate is pessimistic for this tree. Trial 9 through detailed
routing (in the main checkout's build, not kept) gave 3.140 ns and 0.665 ns
skew extracted, against 3.321 ns estimated. Trial 11 is r23's tree: 3.294 ns at
r23's clock tree stage, 3.125 ns after detailed routing and 3.102 ns in the
final layout.

Shift mode
----------

The core tree now arrives about 1 ns earlier than r22's, and a lane tree plus
its longer ``scan_clk`` wire can come later than the core less the 0.3 ns
lead, which the lanes' delay cells cannot mend. The core multiplexer's
``scan_clk`` input therefore takes delay first (one ``clkdlybuf4s50_2``),
and the AXI multiplexer hangs on the same cell: with the core delayed alone,
``axi_clk`` led the core by about 1 ns in ``shift`` and the AXI-written
matrix inputs missed hold by 0.605 ns at ss at the clock tree stage. The lanes
then took 4, 1, 1 and 1 cells.

A trial of the whole flow in the main checkout (commit 1f89782's tree, core
delay alone) showed a second fault in ``flow/shift_hold.tcl``: a pin other
than a data pin was keyed by its instance, so only one of the matrix macro's
40 missing inputs got a cell per pass, and ``shift`` hold still missed by
0.088 ns after four passes. Keyed by pin, r23's first round put in 33 cells
and left ``shift`` hold at +0.060 ns before the ECO's routing.

Stages
------

=============================== =============================================
stage                           figure (ss unless named)
=============================== =============================================
synthesis                       41,701 cells
placement                       -0.150 ns
clock tree                      +0.023 ns; core_clk 3.294 ns estimated, 771
                                gate copies; ``axi_clk`` 4 delay cells;
                                ``scan_clk`` cells: core and AXI 1, lanes 4,
                                1, 1, 1
global route                    -0.633 ns before repair, -0.080 ns after the
                                antenna step
detailed route                  0 violations
extracted route                 -0.029 ns
ECO round 1                     326 nets changed (33 ``shift`` hold cells),
                                one pin-access retry; +0.003 ns
ECO round 2                     66 nets; +0.111 ns
ECO round 3                     18 nets; +0.238 ns
=============================== =============================================

ECO placement
-------------

The long legalizer moves of the ECO rounds were traced on the first round of
the main checkout's trial (same ECO script). All 37 new cells that moved more
than 100 um (230 to 242 um) were ``buf_12`` and ``buf_16`` long-wire buffers
that ``repair_design`` put on nets crossing the macro row, on their Steiner
tree straight over an SRAM, where there are no rows; the legalizer took each to
the nearest row at the macro row's edge. The rows there are crowded (about
half used within 20 um of the macro row, against 0.19 overall), which also
moves resized cells by 20 to 60 um. In that round the path through two such
cells routed -0.119 ns against +0.225 ns planned. A replay of the same round
with the nets across the macro row held from repair (``set_dont_touch`` during
``repair_design`` and ``repair_timing``, released before the slew step) moved
no new cell more than 19 um and routed +0.189 ns against +0.300 ns planned.
That change was tried on one round of one run only and is not in the flow; the
ECO's 0.3 ns margin stays.

What is left
------------

- Die area 5.305 mm2 against the 5.08 mm2 goal (``signoff/pending``).
- Skew 0.666 ns against 0.7 ns (own clock report), with little margin.
- The ECO's long moves (above): cause found, fix tried once, not in the flow.
- The six mutants that no specified port value shows (``tb/README.rst``).
- Review findings T1, T3 and T4 are open in part (``doc/design_review.rst``).

Release run
-----------

``signoff run signoff/hebe.toml --release -j 6`` on the final layout of
aead571, made in a second clone (t23b) whose final DEF and netlist equal
r23's (sha256 94cb32a7... and 181a16df...). t23b started from a copy of the
main checkout's placement, whose stage keys equal r23's, and ran from the
clock tree stage on; its own ``signoff run`` was stopped for the release run.
Its verdict, as it is:

.. code-block:: text

   FAIL  record       14 of 17 items passed
         fail excepted_endpoints: 428, recorded as 456 (within 0.02)
         fail power_mw: 109.2, recorded as 111.84 (within 2.24)
         fail timed_endpoints: 35448, recorded as 33948 (within 679)
   SIGNOFF FAIL hebe (not signed off): 25 passed; failed: antenna, clocks,
   electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

The record compared against r22's figures, which were the committed ones at
aead571; the 771 clock gate copies add timed endpoints. In the release run the
open die-area goal counts as a failure.

Reports and pictures
--------------------

The Gray-bus report (``runs/gray_bus_report.txt``: pointers at most
1.584 ns and spread at most 0.324 ns at ss, storage to read register at most
3.519 ns), the latency results (``runs/latency_results.rst``, spread
10.792 ns on the RTL and the final netlist), the insertion table of the
integration notes and ``runs/r23_units.png`` were made in t23b, on the same
final layout. ``make handoff`` was run in r23's clone after its ``make
signoff``.

Checks run beside it
--------------------

- b5076f1's ECO script on a copy of t23b's last ECO round input (5_5_eco.odb
  and its extraction), run to the end: the macro output step buffered
  ``u_refbins.macro/dout0[2]``; the jumper step found the antenna violation,
  put in nothing, and the final check still listed it.
- ``.ci/run`` was not run for this commit.
