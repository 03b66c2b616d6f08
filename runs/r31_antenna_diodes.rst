r30 and r31: the diode's gate area, and antenna ratios on the GDS
=================================================================

r30 is ``make finish`` of commit 8c1fded in an empty build folder: the layout
of r29's flow, built again on this machine. r31 is the flow with the change
below (the flow of commit 372c034, with the check of 701a97d): its build folder took r30's stages up
to the clock tree, whose keys are the same, and ``make signoff`` then ran the
routing, the ECO, finishing, the whole sign-off run and the own checks. r31 is
the run of record, and ``runs/signoff.csv`` holds its figures.

The fault
---------

On r30's GDS one gate breaks the technology LEF's side-area rule on met3 while
``check_antennas`` passes the net. ``scripts/antenna_gds.py`` (new) on r30's
final GDS:

.. code-block:: text

   layer     ratio    limit  gate um2  diff um2  side um2      x um      y um  instance
   met3     4832.6   4199.5    0.1590    3.9987    768.38    608.16    359.49  _43679_ (sky130_fd_sc_hd__o21ai_0)
   met3     5297.8   5085.1    0.1590    6.2127    842.35     29.89    269.83  _49228_ (sky130_fd_sc_hd__o21ai_0)
   met4     5958.2   5938.3    0.1590    8.3457    947.36    878.21    362.31  _44277_ (sky130_fd_sc_hd__o21ai_0)
   FAIL: 3 gate(s) over the antenna limit on nets of the routed layout; 0 inside macros as drawn

The first is ``net3711``: driver ``wire3712`` (``buf_16``, 3.564 um2 of
diffusion), one diode ``ANTENNA_748`` (0.4347 um2), ``_43679_/A1``
(``o21ai_0``, 0.159 um2) and ``u_matrix.macro/din0[29]``. ``check_antennas
-net net3711 -verbose`` on r30's final database gave a met3 side-area ratio
of 1,294.23 at ``_43679_/A1`` against 4,199.48: it took the ratio over
0.6537 um2, the gate, the SRAM pin's 0.06 um2 and the diode's 0.4347 um2,
since the kit's cell LEF gives the diode cell's pin an ``ANTENNAGATEAREA`` as
well as its ``ANTENNADIFFAREA``. The diode has no gate. On the GDS the SRAM's
gates behind ``din0[29]`` join the net only through met4, so at met3 the ratio
is over the o21ai's gate alone. The platform LEF of the installed flow scripts
gives the same diode cell no gate area.

The change
----------

``flow/route.tcl`` takes the diode's gate area out of the database before the
repair at global route (``createDefaultAntennaModel`` on its pin sets the model
back to empty; the diffusion stays on the pin), and ``flow/eco.tcl`` does it
again. The database carries the change, so the sign-off check reads it too.
Repair then judges a diode by its diffusion alone:

============================================ ================= =================
step                                         r30               r31
============================================ ================= =================
global route: nets over, first pass           443               443
global route: diodes / jumpers, 5 passes     1,159 / 220       1,630 / 223
global route: nets left                      1                 10
detailed route: nets over (check_antennas)   45                40
ECO round 1: gates under misses / resized    52 / 33           47 / 39
ECO rounds 1 to 3: nets left                 0                 0
diodes in the final layout                   1,294             1,772
final GDS, ``scripts/antenna_gds.py``        3 gates over      none
============================================ ================= =================

Verdict
-------

``SIGNOFF OPEN hebe (not signed off): 27 passed; open: goals; not applicable:
lock, frozen, rebuilt, levels, faults, record``. No check fails. ``lock`` had
nothing to compare, because the build's checkout has no locked copy beside
it; ``signoff run signoff/hebe.toml --only lock`` in the project's own
checkout of the same commit, on the same build, passed. The one open item is
the die-area goal, under its row in ``signoff/pending``. The design is not
signed off: only ``SIGNOFF PASS`` would sign it off.

.. code-block:: text

   PASS  size         41580 cells (at most 57000), buffers and ties aside; 38000 planned
   PASS  slack        setup/func/ss_100C_1v60 0.23096 ns, u_bin_update.estimate_line[0][1]/Q to
                      u_bin_update.denominator[31]/D; hold/func/ff_n40C_1v95 0.079644 ns;
                      hold/shift/ff_n40C_1v95 0.063873 ns (shift tt +0.133, ss +0.351)
   PASS  clocks       slew/func/tt_025C_1v80 136.43 ps (at most 150), u_sequencer.fit_tail[0]/CLK
   PASS  electrical   slew/func/ss_100C_1v60 0 pins over; worst u_bank0.macro/addr1[6] 0.6343 ns
   PASS  antenna      0 nets break an antenna rule
   PASS  mutants      all 90 % (27 of 30 caught), control 95 % (19 of 20 caught)
   PASS  ir           VPWR 0.54117 %, VGND 0.85022 % (at most 3)
   PASS  bench, coverage, gatesim, rtl, equiv, crossings, drc, lvs, power, ...
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

Own checks (``make own-checks`` in the same make): ``clock_report`` PASS
(``core_clk`` 3.107 ns insertion, 0.619 ns skew; lanes at most 2.035 /
0.107 ns; ``axi_clk`` 0.036 ns ahead of the core's mean), ``clock_parity`` and
its self-test, ``gray_report``, ``release_path``, ``check_floorplan``,
``scan_shift_sim`` (8 chains, 7,896 flops), ``xprop_sim`` and
``antenna_gds`` pass. The antenna check on r31's GDS:

.. code-block:: text

   worst ratio against its limit on each layer, over every gate:
     li1    no gate above 80% of its limit
     ...    (met1 to met5 the same)
   gate shapes on supply nets (joined to a well tap) over the limit, not judged: none
   PASS: 0 gate(s) over the antenna limit on nets of the routed layout; 0 inside macros as drawn

A trial of the check on r31's first ECO round, before supply nets were left
out, found 14 gate shapes over the limit on met4, all on two nets with 28,765
and 46,317 um2 of diffusion, far beyond the 22.5 um2 at which the LEF's PWL
ends: the supply nets as met4 joins them. The sign-off check judges signal
nets only, and so now does this one. The SRAMs' own cells alone have no gate
above 80% of its limit on any layer.

What was not done
-----------------

- No fresh clone was built from synthesis for r31: its stages up to the clock
  tree are r30's, whose keys equal r31's, and r30 itself ran from an empty
  build folder.
- ``make handoff`` was not run on r31, so the integration notes' timing-model
  margins are still r29's. ``hebe.lef``, written by ``write_abstract_lef``,
  states no antenna figures on its pins (357 pins, no ``ANTENNAGATEAREA`` or
  ``ANTENNADIFFAREA``, seen on an abstract of r30's clock-tree database).
- The pin map and the clock insertion table of the integration notes were not
  made again; pins and the clock tree come from the same placement and tree
  stages as r29's.
- ``signoff run --release`` was not run on r31.
