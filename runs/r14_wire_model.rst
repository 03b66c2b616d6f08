r14: wire model fitted to the extraction
========================================

Placement and global-route timing were 1.1 to 1.9 ns optimistic against the
extraction of the detailed route: r12 and r13 read -0.060 ns at ss on the global
routes and -1.456 ns on the extracted route of the same netlist. The flow
estimated every wire with the technology LEF's met2 (signal) and met3 (clock)
figures, 0.893 and 0.157 ohm/um with 0.078 and 0.086 fF/um. The LEF
capacitance holds the area and fringe terms of an isolated wire and no
coupling. It is about half of what the flow's extraction at ss
(``rules.openrcx.sky130A.max.calibre``) gives on a routed wire, and the
extraction's resistance is 1.5 to 1.9 times the LEF's. No ``set_layer_rc`` was
set, so global routing used the LEF figures of each layer.

Method
------

``flow/wire_rc.py`` reads a detail-routed database and its SPEF. For every net it
measures the routed length on each layer and counts the vias on each cut layer,
and it takes the total capacitance (ground and coupling) and the sum of the
resistors from the SPEF. It then fits three sets of figures by least squares:

- a reference fit on the routed length: capacitance against the length per
  layer, resistance against the length per layer and the via counts;
- the layer figures written to ``set_layer_rc``: capacitance, and resistance
  less that of the vias, against the length that the global-route estimate
  sees on each layer;
- the signal and clock averages written to ``set_wire_rc``: against the
  Steiner length of the placement estimate.

The estimated lengths come from the estimates themselves. The generator runs
``estimate_parasitics -placement`` on the routed database, and
``estimate_parasitics -global_routing`` on the global-route database once per
layer, with probe figures of 1 ohm/um on one layer and nearly nothing elsewhere,
so each net's resistance in the written SPEF is its length. The average
capacitance is the ratio of the totals. The signal resistance is a least-squares
fit of the wire resistance, which the long nets decide. The clock resistance is
that of the clock layers (met3 and met4). 62% of the clock nets' routed length
is on met1 and met2, which we take to be mostly the access to each sink, where
a wire drives one pin and adds little delay. Via resistance is left out of
both averages, because most of it is the contact stack at each pin (14 ohm for
mcon and via).

The input was r13's ``5_route.odb``, extracted at ss in a session of its own as
``flow/extract.tcl`` does (the result is identical to the flow's own
``5_4_eco_before_ss.spef`` apart from the date line), with ``5_2_global_route.odb``
for the guides. ``6_final.odb`` with ``6_final_ss.spef`` was fitted alone for
comparison. The generator took 27 s and the extraction 11 s.

Fit
---

========= ========== ========== ============ ============ ========== ============ ============ ==========
layer     routed um  guide um   R routed     R written    R LEF      C routed     C written    C LEF
========= ========== ========== ============ ============ ========== ============ ============ ==========
met1      855,519    1,398,692  1.665        1.487        0.893      0.166        0.151        0.085
met2      646,360    646,149    1.668        1.466        0.893      0.184        0.160        0.078
met3      610,691    618,832    0.232        0.254        0.157      0.174        0.176        0.086
met4      55,313     58,774     0.233        0.220        0.157      0.185        0.180        0.076
met5      0          0          not fitted   LEF          0.018      not fitted   LEF          0.088
========= ========== ========== ============ ============ ========== ============ ============ ==========

Resistance is in ohm/um and capacitance in fF/um. No signal or clock wire is
routed on li1 or met5, so met5 keeps its LEF figures. The fitted via resistances
are 9.47 ohm (mcon, 170,366 vias), 4.83 (via, 177,244), 3.57 (via2, 17,892) and
3.30 (via3, 2,249), within 8% of the LEF. Fitted alone, ``6_final`` gives
met1 0.176 fF/um against 0.166, the other layers' capacitance within 3% and
their resistance within 0.1%.

================================= ============ ============ ==========================
average                            R (ohm/um)   C (fF/um)    routed / Steiner length
================================= ============ ============ ==========================
signal, 44,925 nets                1.066        0.194        1.071
clock, 673 nets                    0.232        0.167        1.026
signal, per routed um with vias    2.393        0.181
clock, per routed um with vias     2.392        0.163
================================= ============ ============ ==========================

.. code-block:: text

   wire_rc: C on routed length per layer: R2 0.980, relative rms 0.148, fitted/extracted total 0.968
   wire_rc: R on routed length per layer and vias: R2 1.000, relative rms 0.010, fitted/extracted total 1.002
   wire_rc: C on guide length per layer (45598 nets): R2 0.972, relative rms 1.788, fitted/extracted total 1.113
   wire_rc: R of the wire on guide length per layer: R2 0.974, relative rms 2.381, fitted/extracted total 1.207
   wire_rc: signal C on Steiner length: R2 0.959, relative rms 0.276, fitted/extracted total 1.000
   wire_rc: clock C on Steiner length: R2 0.956, relative rms 0.165, fitted/extracted total 1.000

The routed-length fit is close: the extraction is linear in the length per
layer. The guide fit is worse per net because the global-route estimate gives
short nets more length than they are routed with: 2.2 times for nets under
20 um, 1.4 times at 20 to 50 um, and 1.0 to 1.1 times above 200 um. Most of
the excess is on met1 (1,399 mm of guides against 856 mm routed). No per-layer
figure can remove that, so the global-route estimate stays pessimistic on the
many short nets.

Before and after
----------------

Every figure is setup slack or arrival at ss in ``func`` with propagated clocks,
loaded as ``flow/route.tcl`` does. The estimates were run on
``5_2_global_route.odb`` and the extraction on ``5_route.odb``, which have the same
netlist. "LEF" is the former ``set_wire_rc -layer`` setting, "fitted" is
``source flow/wire_rc.tcl``.

============================== ========= ========= ========= ========= ==========
figure (ns)                    placement placement global    global    extracted
                               LEF       fitted    LEF       fitted
============================== ========= ========= ========= ========= ==========
``core_clk`` worst slack       +0.443    -1.143    -0.060    -1.509    -1.456
``core_clk`` TNS               0         -61.98    -0.149    -158.18   -43.82
``axi_clk``                    +5.208    +3.583    +4.902    +3.342    +3.631
``lane_clk0``                  +14.420   +14.208   +14.400   +14.160   +14.336
``lane_clk1``                  +14.505   +14.395   +14.482   +14.354   +14.427
``lane_clk2``                  +14.341   +14.093   +14.318   +14.099   +14.160
``lane_clk3``                  +17.245   +17.470   +17.208   +17.581   +17.125
``core_clk`` mean sink arrival 3.100     4.029     3.121     4.190     3.890
``core_clk`` latest sink       3.286     4.262     3.303     4.423     4.075
============================== ========= ========= ========= ========= ==========

The ten worst endpoints of the extraction:

======================================== ========= ========= ========= ========= ==========
endpoint                                 placement placement global    global    extracted
                                         LEF       fitted    LEF       fitted
======================================== ========= ========= ========= ========= ==========
``core_read_data[18]/D``                 +2.276    -0.792    +1.604    -0.717    -1.456
``u_bin_update.denominator[31]/D``       +0.521    -0.778    -0.059    -1.439    -1.252
``u_bin_update.denominator[29]/D``       +0.557    -0.686    +0.004    -1.337    -1.144
``u_bin_update.estimate_line[0][30]/D``  +0.540    -1.048    -0.005    -1.416    -0.934
``u_bin_update.correlation[32]/D``       +0.873    -1.143    +0.275    -1.468    -0.905
``u_fit.sum_i[31]/D``                    +0.471    -0.922    -0.025    -1.163    -0.847
``u_fit.sum_q[31]/D``                    +0.667    -1.136    +0.105    -1.509    -0.783
``core_read_data[22]/D``                 +2.657    -0.073    +2.089    +0.029    -0.751
``u_fit.sum_i[32]/D``                    +0.443    -0.827    -0.060    -1.226    -0.739
``core_read_data[29]/D``                 +2.612    -0.198    +1.898    -0.281    -0.734
mean error against the extraction        +2.116    +0.194    +1.537    -0.098
largest error                            3.732     0.678     3.060     0.780
======================================== ========= ========= ========= ========= ==========

With the LEF figures both estimates were optimistic on every one of these
endpoints, and the core clock arrived 0.8 ns early. With the fitted figures
the worst slack is within 0.31 ns (placement) and 0.05 ns (global route) of
the extraction, the endpoints within 0.8 ns either way, and the insertion
delay 0.14 to 0.35 ns pessimistic. The three ``core_read_data`` endpoints stay
0.5 to 0.7 ns optimistic in both estimates. Their paths were not traced.

Variants tried
--------------

================================================== ============ ========== ==============
variant                                            WNS (ns)     TNS (ns)   mean arrival
================================================== ============ ========== ==============
layer figures of the routed-length fit, global     -1.876       -264.31    4.188
averages per routed um with vias, placement        -0.998       -40.87     4.619
clock resistance from the Steiner fit, placement   -1.162       -63.44     4.227
================================================== ============ ========== ==============

The routed-length layer figures made the global-route estimate 0.42 ns
pessimistic, with six times the extracted TNS, so the written layer figures
are fitted on the guides. Spreading the via resistance over the length doubled
the resistance per um and put the core clock 0.73 ns late.

What was not checked
--------------------

- Hold, and the ff corner. The file sets no ``-corner``, so the ff estimates use
  the ss figures, as they used the LEF figures before. No ff fit was made.
- One run and one netlist. The next run has other RTL (the register read
  path) and wider spacing on the clock trunks, which lowers their coupling, so
  the clock capacitance is likely to be high there. The file should be fitted
  again on that run's route.
- Only the estimates of the routed netlist were compared. The clock tree and
  the repairs were not run again with the new figures. They will see about
  twice the wire load, so the tree and the repair will differ from r13's.
- The global-route estimate stays pessimistic in TNS (-158 ns against -44 ns)
  because of the short nets.
- The effect of the via resistances on timing was not measured separately.
- ``5_route.odb`` predates the renaming of the registers that carry port names,
  so the extracted timing lost the inner nodes of four port nets
  (``axi_rdata[31]``, ``axi_rresp[0]``, ``axi_rresp[1]``, ``tap_weight[74]``,
  58 warnings). None of them is on the list of worst endpoints.

The generator stops with an error on a resistor line that it cannot parse, on
a database with no routed net in the SPEF, on more than 1% of routed nets
missing from the SPEF, on a failed estimate, and on a fitted figure that is
not positive. Three bad inputs were run: a SPEF with one resistor line cut
short, ``4_place.odb`` in place of the routed database, and a missing SRAM
Liberty folder. Each stopped with exit code 1.

Runs with the fitted figures
----------------------------

The next two runs used the fitted file from placement on. Their global-route
estimate, after the repair at that stage, came within about 0.1 ns of the
extraction of the detailed route, before the ECO, at ss:

============================= ================= ================== ==========
run                           global route      extracted route    error
============================= ================= ================== ==========
r13 (technology LEF figures)  -0.060            -1.456             +1.40
r14 (fitted)                  -0.438            -0.352             -0.09
final run (fitted)            -0.201            -0.232             +0.03
============================= ================= ================== ==========

The clock tree stage put the core clock's latest sink at 4.241 ns in the final
run and 4.22 ns in r14, against 4.017 ns routed and extracted in r14. The
figures were not fitted again on these runs.
