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

Five pins on two nets miss the 0.75 ns slew limit at ss. An earlier version
of this record gave them as one path left by the last round's routing; the
trace below, made afterwards in sessions on r24's databases, corrects that.

- ``_64846_`` (``a21oi_4``) drives ``wire615`` (``buf_6``) about 95 um away
  in the south band beside bank0 and bank1, on net ``_00058_`` with 75 fF of
  routed wire (``_64846_/Y`` 0.88 ns, ``wire615/A`` 0.88 ns). The net was
  over the limit on the routed database already (0.89 ns on round 1's
  input) and stayed so through all three rounds. ``repair_design`` on round
  3's input and extraction, replayed with the round's settings, repaired ten
  other nets and left this one at 0.88 ns; the slew step had no larger
  ``a21oi`` to take.
- ``_43131_`` drives ``_43132_/B`` and ``_65251_/A3`` on net ``_13537_``
  (57 fF). It was ``a32oi_2`` at 0.92 ns on round 3's input; the round's
  repair took it to ``a32oi_4``, whose estimate passed, and the routed net
  came out at 0.78 ns on the flow's extraction.

Commit d408001 lists the drivers over 95% of the limit on each round's input
extraction before repair as well as after it, and a logic driver at its
cell's largest size gets a ``buf_8`` at its output that takes the net's
loads. Replayed on r24's round 3 input, the round upsized four drivers and
buffered three (``_43131_``, ``_49654_``, ``_64846_``); on the flow's
extraction of its output no pin was over the slew or capacitance limit,
setup was +0.310 ns at ss and hold +0.195 ns at ss and +0.068 ns at ff.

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
