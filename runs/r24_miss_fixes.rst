r24: the fixes for r23's three misses
=====================================

r24 is ``make signoff`` in a fresh clone of commit b5076f1 with an empty build
folder. Before its ECO stage began, the clone was fast-forwarded to a9ceccd,
which changes only ``flow/eco.tcl`` among the flow's inputs (and documents),
so every stage ran the scripts of a9ceccd: synthesis to detailed routing are
the same in both commits. It is therefore not a clean run of one commit, and
r23 stays the run of record of release 1.1. r24 checks the fixes on main.

Verdict
-------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  clocks       25 of 25 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst wire615/A 0.8829 ns (at most 0.75),
         _64846_/Y 0.8818 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: the same 5 pins
   PASS  slack        setup at ss +0.311 ns (flow's final timing)

``SIGNOFF FAIL hebe (not signed off): 27 passed; failed: electrical; open:
goals; not applicable: frozen, rebuilt, levels, faults, record``. DRC, LVS,
slack (setup +0.31193 ns, hold +0.054697 ns), clocks, antenna and IR pass.

What the fixes did
------------------

- Clock pin slew at tt: with the lane and AXI trees back on the tree
  builder's 80 um clusters, ``clocks`` passes (r23: 159.87 ps on two lane 0
  registers).
- Capacitance: no pin is over its limit. The ECO's macro output step found
  nothing to buffer in any round, because ``u_refbins.macro/dout0[2]`` was not
  over its limit in this run's routing.
- Antenna: ``antenna`` passes. The resize step of each round took the gates
  under antenna misses on the round's input: 44 of 62 in round 1, where the
  detailed route's 51 violating nets would also have taken diodes, and none
  in rounds 2 and 3. Resizing in round 1 is more than the miss needed; it
  changed 501 nets in that round (r23: 326).

The new miss
------------

Five pins of one path miss the 0.75 ns slew limit at ss: an ``a21oi_4``
(``_64846_``) drives a ``buf_6`` (``wire615``) about 100 um away in the south
band beside bank0 and bank1, and both pass 0.88 ns. The last ECO round's slew
step saw no driver over 95% of the limit on its input, so the miss came from
that round's routing of its 21 changed nets, which no later round repairs. The
cause was not traced further.

ECO and timing
--------------

=============================== =============================================
stage                           figure (ss)
=============================== =============================================
clock tree                      +0.023 ns; ``core_clk`` tree as in r23
global route                    -0.638 ns before repair, -0.142 ns after
detailed route                  0 violations, 51 antenna nets
extracted route                 -0.019 ns
ECO round 1                     501 nets, 29 ``shift`` hold cells, 44 gates
                                resized for antennas; +0.161 ns
ECO round 2                     64 nets; +0.216 ns
ECO round 3                     21 nets; +0.311 ns
=============================== =============================================

A stopped stage
---------------

While r24's sign-off run went on, ``make unit-image gray-bus-report
latency-table`` was started in the same clone. Its stage keys came from the
fast-forwarded files, so it took the ECO stage for stale and started it
again. It was stopped in its first round, before it wrote any database: the
final database, DEF, netlist and extractions keep their times from r24's own
finishing stage. The restarted round did overwrite the first round's log, its
``shift`` hold list and its input extraction, so the first round's figures
above come from the make log. The stamps of the ECO and finishing stages were
then set to a9ceccd's keys, which the stages had in fact run, so that ``make
own-checks`` would not build them again.

Own checks
----------

``make own-checks`` on r24's final database: ``clock_report`` PASS
(``core_clk`` 3.104 ns insertion and 0.643 ns skew, lanes at most 2.037 /
0.369 ns, ``axi_clk`` 0.007 ns behind the core's mean), ``clock_parity`` and
its self-test, ``gray_report`` (ss and ff), ``release_path`` (3.903 ns),
``check_floorplan``, ``scan_shift_sim`` and ``xprop_sim`` pass.

Release run
-----------

``signoff run signoff/hebe.toml --release -j 6`` on r24's final layout, in
its clone and beside its normal run: ``SIGNOFF FAIL hebe (not signed off): 28
passed; failed: electrical, goals``. Its record check compared against r23's
committed figures and passed (17 of 17). The Gray-bus report, latency results,
pictures and hand-off views were not made from r24.
