Project checks on bad inputs
============================

Every check that the project writes was run once on an input made to fail, to
see that it fails. The inputs were scratch copies under ``build/`` and are not
kept.

============================ ============================================================================== =====================================================================================================================================================
check                        bad input                                                                      what it printed (exit 1)
============================ ============================================================================== =====================================================================================================================================================
``check_floorplan.py``       placed database with bank2 turned to MX                                        ``check_floorplan: FAIL bank2 (u_bank2.macro) is MX, expected R0``
``check_floorplan.py``       final database of r05 (10.9 um channels)                                       ``FAIL west channel is 30.00 um, expected 50.0`` and ``FAIL channels between macros are 10.11 to 10.11 um``
``xprop_sim.py``             netlist with the ``irq`` flop unreset                                          ``FAIL 214 of 1712 ... X or Z``
``clock_report.tcl``         placed database without a clock tree                                           ``no tree`` on every clock, FAIL
``gray_report.tcl``          one synchronizer flop moved 4 mm away                                          ``lane 0 write pointer spread 2.791 ns over 2.0``
``release_path.tcl``         one read-pointer flop moved away                                               ``misses a core cycle by 7.860 ns``
``scan_shift_sim.py``        one chain link broken                                                          ``scan_out[4] is still unknown after 23 shifts``
``scan_shift_sim.py``        wrong chain length given                                                       ``first known bit after 6 shifts, expected 7``
``hebe_model.py check``      5b/6b table entry 101001 changed                                               6 failures (disparity, round trip, lane round trip)
``make cases``               generator seed changed from 2024 to 2025                                       ``git diff --exit-code`` lists 10 changed case files
``gray_report.tcl``          ``POINTER_LIMIT_NS=0.9`` at ss on r13                                          7 FAIL lines (pointer delays over 0.9 ns)
``gray_report.tcl``          ss SPEF given with ``CORNER=ff``                                               FAIL, the SPEF names the other corner
``gray_report.tcl``          a write-pointer first stage renamed                                            ``has 3 first-stage flops, not 4``
``latency_table.py``         r13 netlist with lane 2 bit 0 tied to 0                                        the bench's word lock error, then FAIL
``wire_rc.py``               SPEF with one resistor line cut short                                          ``unparsed resistor line``
``wire_rc.py``               ``4_place.odb`` as the routed database                                         ``no routed net with a SPEF entry``
``handoff_check_lef.py``     LEF without ``irq`` and without met3 OBS                                       FAIL on the missing pin and layer
``handoff_check_lef.py``     one pin moved 10 um off the edge                                               FAIL, pin not on the block edge
``handoff_sdc.tcl``          ``axi_outside_late`` raised by 0.1 ns                                          FAIL, AXI port rows differ from the original by 0.1 ns
``clock_trunk.py`` parity    tree with one trunk repeater and ``clkbuf_16`` taps (trial on r22's placement) ``clock_trunk: FAIL clock_tap_north_west_inner_43/A sees 3 inverters`` and 7,729 more lines
``clock_parity_selftest.py`` final or clock tree database with an inverter put in front of one leaf buffer  ``clock_parity_selftest: PASS the check stops on 2 pins, first: clock_leaf_north_0_0/A sees 5 inverters`` (the self-test passes when the check fails)
``clock_report.tcl``         tree with a tap of its own for a lone leaf buffer (trial on r22's placement)   ``FAIL core_clk back-to-back clock buffers clock_tap_north_0_0 -> clock_leaf_north_0_0`` and 18 more pairs
bench ``reset_lane``         mutant 104 (capture left armed after an abandon)                               ``CAPTURE_TIME moved from 15481 to 22173 after re-lock without a START``
bench ``marker_error``       mutant 95 (``write_pointer[1]`` of lane 2 stuck at 1)                          ``LANE_ERROR 0x1211 after lane 2 re-locked from a reset cut into code errors``
``antenna_gds_selftest.py``  ``antenna_gds.py`` whose layers other than the gate were not declared as       ``long exit 0 (expected 1), ratio None (expected 4273)  WRONG``, FAIL
                             conductors on their own, so no net reached its metal
``antenna_gds_selftest.py``  ``antenna_gds.py`` with a variable named as its diffusion layer, which         ``diode exit 1 (expected 0)  WRONG``, FAIL
                             carried the first net's diffusion area to every later net
``antenna_gds.py``           an expression that KLayout cannot evaluate (``net.circuit``)                   ``cannot run: the canary layout gave None on li1, expected 133.7``, exit 2
============================ ============================================================================== =====================================================================================================================================================
