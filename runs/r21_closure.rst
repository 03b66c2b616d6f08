r21: closure trials on r20's databases, and the stopped run r21
================================================================

r20 (``runs/r20_clean_signoff.rst``) left setup at the bin update (-0.180 ns),
hold in ``shift`` on the lane-to-core synchronizer inputs (-0.286 ns), 36 slew
misses and a core clock insertion of 4.556 ns whose rise since r17 was not
traced. The fixes were tried on r20's own databases in a scratch checkout
before they went into a run: the clock tree stage on r20's placement, and the
ECO rounds and the finishing stage on r20's routed database. Each trial ran the
committed scripts of the time with ``FLOW_BUILD`` pointing at a copy of r20's
stage outputs. Figures are at ss unless named.

Core clock insertion: cause traced
----------------------------------

r20's core paths pass two ``buf_16`` cells on each band's trunk (``wire4365``
to ``wire4368``), between the band driver and the spine drivers. They are in
r20's clock tree database and not in r17's; the clock tree stage's
``repair_clock_nets`` put them in (``RSZ-0058 Using max wire length 2745um``
in both runs). The trunk from the root window to the band's centre is about
2.6 mm, close to that length, and r20's came out over it. Each repeater costs
about 0.45 ns, less the wire delay it saves, which accounts for most of the
rise from 4.030 ns (r17) to 4.556 ns (r20). Without them the band driver would
carry about 0.46 pF of trunk, the load that passes 0.76 ns of slew on a spine,
so they stay.

Clock spines
------------

The slew misses of r20 on the clock were all on the spines: the north-west
spine driver carried 0.498 pF (0.435 pF of wire, 23 pins of which 13 antenna
diodes) and passed 0.764 ns at its output and 0.833 ns at its far tap, and the
south-west spine 0.757 ns at its far tap (r20 extraction).

=================================== ============================ ==============
trial (clock tree stage, r20's       spine driver slew at CTS     balance
placement)                           (estimate)                   buffers
=================================== ============================ ==============
r20 as run: one spine per half       0.60 to 0.76 ns              146 in 6 rounds
A: outer quarter driven from the     not read                     889 in 8 rounds;
trunk where it passes                                             setup -0.962 ns
B: inner and outer spine per half,   0.31 to 0.64 ns              292 in 5 rounds;
both from the centre                                              setup +0.005 ns
=================================== ============================ ==============

Trial A's outer quarter skipped the centre and the heavy spine and came out
about 1 ns ahead of the other taps, so every leaf under it took delay buffers.
Trial B is in the flow. Its core clock insertion at the clock tree stage is
4.134 ns mean and 4.407 ns latest, against 4.326 and 4.501 ns for r20's tree
(same estimate).

Hold in shift
-------------

``flow/shift_hold.tcl`` on r20's routed database and extraction: worst
``shift`` hold -0.236 ns before; 41 cells in the first pass (-0.043 ns) and 20
in the second, +0.032 ns after, all on data pins of the lanes' ``write_pointer``,
``buffer_high`` and ``word_lock`` synchronizers. Its first form put cells on
every bit of any register group below the margin, including 18 scan pins of a
butterfly delay line at 0.047 ns, and listed 331 cells; scan pins now get a cell
only if they miss outright. After the first ECO round of the trials, the next
list found +0.036 to +0.043 ns and added one cell.

ECO
---

All three trials start from r20's routed database (-0.068 ns extracted, 32
electrical misses) with the shift-hold list above and r20's clock tree.

=========================================== ============== ============== ============
trial                                        round 1,        round 2,        note
                                             routed          routed
=========================================== ============== ============== ============
r20 as run: round 1 routes every wire        -0.362 ns       -0.180 ns       36 slews
1: only changed nets routed (330 nets, 6     -0.427 ns       stopped         repair on
   iterations)                                                               wire load
                                                                             models
2: 1 with the placement estimate under the   -0.099 ns       -0.177 ns,      29 slew
   extraction, setup margin 0.15 ns          (planned        1 endpoint      lines
                                             +0.165)
3: 2 with unchanged cells free within 10 um  -1.001 ns       stopped         741 nets
   of changed ones (2,862 cells)                                             routed
=========================================== ============== ============== ============

- Trial 1: the worst path after round 1 was
  ``u_bin_update.estimate_line[0][1]`` to ``denominator[12]``, through a new
  ``wire5095`` buffer that repair had put on a crossing net (0.60 ns). The
  round-2 repair log claimed -0.445 to +0.122 ns with three resizes and seven
  pin swaps, timed on wire load models (``EST-0027``).
- Trial 2: with the estimate in, round 1 planned +0.165 ns and routed
  -0.099 ns; the worst path moved to ``u_regs.time_counter[0]`` to
  ``u_regs.last_cycles[31]`` (an ``o31ai_2`` driving 35 fF with a 1.12 ns slew).
  Round 2 fixed that net and left one endpoint at -0.177 ns, where an
  ``a22o_1``'s net went from 14 to 39 fF through the round's own routing, and a
  new 0.91 ns slew (``wire1260``). The old spines' slews were still there, since
  the trial kept r20's clock tree.
- Trial 3 is rejected.
- The legalizer moved a new cell by up to 235 um in every trial. The moved
  unchanged cells of trial 3 moved at most 34 um, so the long moves are new
  repair buffers, most likely set over a macro by repair and moved to its edge;
  this was not traced further.

What went into the flow: trial B's spines, the shift-hold step, incremental
routing in every round, the placement estimate under the extraction, a slew
step that upsizes the drivers that repair leaves over the limit, a setup margin
of 0.3 ns (from trial 2's 0.26 ns), and a third ECO round (since each round's
routing left a new worst path or slew).

The run r21
-----------

r21 was ``make signoff`` in a fresh clone of commit a4c6a20. Synthesis to
detailed routing matched the trials: clock tree stage +0.005 ns, global route
-0.156 ns after repair, detailed routing clean, -0.095 ns extracted before the
ECO, worst ``shift`` hold -0.261 ns. Its first ECO round stopped with a Tcl error in the new slew
step (a net name that OpenDB did not find, ``invalid command name "NULL"``),
which is fixed in commit 41de5d1 (the driver's net is taken from its own pin);
the fixed step ran on r21's routed database without error. r21 is not a run of
record.

r21 resumed at 41de5d1
----------------------

The clone of r21 was brought to commit 41de5d1 and ``make signoff`` run there
again. The stage keys of synthesis to detailed routing were unchanged, so only
the ECO, finishing and the sign-off run were redone. This is not a clean run;
r22 is (``runs/r22_clean_signoff.rst``).

============ ========================= ================= =================
ECO round    changed nets              setup after,      electrical lines
                                       routed            after
============ ========================= ================= =================
before                                 -0.095 ns         5
1            341 (42 shift-hold cells) -0.053 ns         11
2            62                        +0.080 ns         14
3            33                        +0.173 ns         0
============ ========================= ================= =================

Worst ``shift`` hold on each round's input: -0.261, +0.053 and +0.052 ns. The
slews after rounds 1 and 2 were in one place each time, the ``time_counter``
to ``last_cycles`` compare of ``u_regs``: a cell there that repair resized
(``o31ai_1`` to ``o31ai_2``) was legalized 41.7 um away among locked cells, and
its input nets, driven by ``o21ai_0``, ``a32oi_1`` and ``xnor2_1`` cells, passed
0.87 to 1.10 ns. The next round repaired each, and round 3 left none.

The sign-off run gave ``SIGNOFF OPEN hebe (not signed off): 28 passed; open:
goals``, with slack, electrical, clocks, drc and lvs among the passes. The own
clock report failed on ``core_clk`` insertion (4.404 ns).
