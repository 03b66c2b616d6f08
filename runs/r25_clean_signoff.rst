r25: clean sign-off of the ECO slew step
========================================

r25 is ``make signoff`` in a fresh clone of commit d408001 with an empty build
folder, end to end without a stop. d408001 adds to r24's flow the ECO's
listing of slew drivers on each round's input extraction before repair and a
``buf_8`` after a logic driver at its cell's largest size. Placement is the
same as r24's: ``4_place.def`` and ``4_place.v`` have equal sha256 sums.

Verdict
-------

``SIGNOFF FAIL hebe (not signed off): 27 passed; failed: electrical; open:
goals; not applicable: frozen, rebuilt, levels, faults, record``.

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60 17 pins over; worst _39275_/B 1.129 ns (at most 0.75),
                      _39272_/Y 1.129 ns; the same pins in shift
   PASS  slack        setup/func/ss_100C_1v60 0.20532 ns; hold/func/ss_100C_1v60 0.19586 ns
   PASS  clocks       25 of 25 items; core_clk port skew 0.196 ns (at most 0.5)
   PASS  antenna      0 nets break an antenna rule
   PASS  ir           VGND 0.850 %, VPWR 0.542 %
   PASS  drc, lvs, rtl, equiv, gatesim, bench, coverage, mutants, power, ...
   OPEN  goals        die_area_um2 5.3054e+06 (at most 5.08e+06)

Own checks (``make own-checks`` in the same make): ``clock_report`` PASS
(``core_clk`` 3.105 ns insertion, 0.640 ns skew; lanes at most 2.037 /
0.369 ns; ``axi_clk`` 0.007 ns ahead of the core's mean), ``clock_parity``
and its self-test, ``gray_report``, ``release_path``, ``check_floorplan``
(47.1%), ``scan_shift_sim`` (8 chains, 7,894 flops) and ``xprop_sim`` pass.

The miss
--------

All 17 pins are on five fan-in nets of cells that round 3's slew step took
to their cell's largest size: ``_39252_``, ``_39267_`` and ``_39275_``
(``xnor2_2`` to ``xnor2_4``) and ``_49510_`` (``nor2_2`` to ``nor2_8``); one
more pair, ``_39270_`` into ``_39275_/A``. The larger input pins load weak
drivers: ``_39272_`` (``xnor2_1``) drives 31 fF, of which 16 fF is
``_39275_/B``, at 1.13 ns. The step did not look at the nets that drive the
cells it resized, and each resized cell moved, so its fan-in nets were routed
again.

ECO rounds
----------

=========== ================================================================
round       figures (the round's log)
=========== ================================================================
1           23 drivers over the slew limit on the input extraction; 15
            upsized, 8 buffered; 61 gates under antenna misses, 43 resized;
            29 ``shift`` hold cells; 511 nets routed again
2           input setup +0.148 ns; 11 drivers listed, 10 upsized, 1 buffered;
            95 nets
3           input setup +0.131 ns; 8 drivers listed, 6 upsized (among them
            the four above), 2 buffered; 67 nets
=========== ================================================================

Replays after r25
-----------------

On r25's round 3 input, in sessions outside the flow:

- Resizing to the smallest size that mends the output, with the fan-in nets
  held under the slew limit on their extraction, still left ``_39266_`` and
  ``_39251_`` at 0.96 ns: the fan-in check passed at 0.65 ns, and the fan-in
  nets were routed again when the resized cells moved.
- With the fan-in nets held at 0.45 ns (``eco_fanin_slew``), the round
  buffered five drivers and resized three, and the routed result had nine
  pins over the limit on one flop's net, ``u_regs.time_counter[29]``: the
  round's repair had resized and moved one of its loads, and the net was
  routed again with 44 fF of wire instead of 23 (0.61 to 0.94 ns).
- One electrical round (round 4 of commit eebf2bc) on that result buffered two
  drivers and resized one, changed 7 nets, and the flow's extraction of its
  output showed no pin over the slew or capacitance limit, setup +0.231 ns
  at ss, hold +0.196 ns at ss and +0.068 ns at ff. Antennas were checked by
  the round's own repair (three diode rounds ran; the sign-off antenna check
  was not run on it).

Commit eebf2bc carries both changes. No whole run of it was made.

Reports
-------

``make unit-image gray-bus-report latency-table`` ran in r25's clone after its
finishing stage (latency spread 10.792 ns, Gray report pass at ss and ff).
Their outputs were not committed: r23 stays the run of record of release 1.1,
whose reports are committed. No ``--release`` run and no ``make handoff`` was
made on r25.
