r05: first routed pass and whole sign-off run
=============================================

This is the first pass through the clock tree, routing, finishing and GDS, and
the first whole ``signoff run``. It was built from a copy of the placement of
14:13, whose netlist came from the RTL before commit cb1d48a, with
``TAPS_PER_BRANCH`` = 4, an earlier working copy of the multiplier and no
scan stitching. The stages ran from scripts rather than through ``make``,
because the stage keys had moved on with the later commits. The pass is
therefore dirty on purpose: it shows what the back end meets on this floorplan,
and it does not stand for the current RTL.

Clock trees
-----------

The core clock gets the designed structure of the specification: the root
multiplexer fixed at mid-height in the west channel, one ``clkbuf_16`` trunk in
each band with spine drivers to the west and east halves, 14 tap drivers, and
the three clock gates cloned to the taps. The tree builder works below the taps
only.

=============================== ======================= ===============
tree                            core insertion / skew   axi offset
=============================== ======================= ===============
stock tree, estimated           5.158 / 0.732 ns        -3.664 ns
designed trunks, at CTS         3.155 / 0.452 ns        -0.084 ns
designed trunks, routed (SPEF)  4.029 / 0.744 ns        -0.663 ns
limit                           3.5 / 0.7 ns            0.3 ns
=============================== ======================= ===============

Hold buffers at CTS fell from 182 with the stock tree to 80. After routing the
spine stage costs more than estimated: the tap inputs arrive at 2.03 to 2.18 ns
against 1.48 to 1.58 ns at CTS, which takes the core tree over both caps. The
lane trees pass routed (at most 2.062 ns and 0.389 ns).

Routing
-------

Global routing overflowed on 1,948 edges, mostly on met2, and detailed routing
was stopped after four rounds with 1,268 violations (1,056 shorts), 1,029 of
them over the SRAMs. The cause is the floorplan. Each 10.9 um channel between
two macros carries about 16 side pins and about 11 nets that cross the row,
which is its whole track count, so the router spills over the macros. Antenna
repair was off, since its incremental reroute did not finish while the channels
overflowed (500 nets break a rule).

Timing
------

========================== ================== ============ ============= ============
stage                      ss setup (ns)      ss hold      ff setup      ff hold
========================== ================== ============ ============= ============
after CTS repair           +0.097 / 0         +0.307       +4.267        +0.052
global route, repaired     -0.071 / -0.65     +0.323       +4.146        +0.058
routed, extracted          -1.519 / -108.1    -0.217       +3.862        -0.081
========================== ================== ============ ============= ============

Sign-off
--------

The whole run gave these results (``build/signoff/hebe``):

.. code-block:: text

   PASS  lock, design, size, bench, equiv, grid, corners, coverage, macros,
         gatesim, power, ir, mutants, constrained
   FAIL  structure    scan ports constant or unread (no stitching in this layout)
   FAIL  crossings    the test-mode reset entry matches no crossing
   FAIL  parasitics   axi_rdata[30] and axi_rresp[0] only partly routed
   FAIL  electrical   clock-gate enables unbuffered across the band (8.6 ns slew)
   FAIL  slack        setup -1.519 ns at ss, hold -0.217 ns at ss
   FAIL  antenna      500 nets
   FAIL  clocks       281 clock pins at 400 ps of typical slew behind clkbuf_2 balancing buffers
   FAIL  exceptions   the four scan-port bounds match no path without chains
   FAIL  sdc          shift-mode port delays are not counted from the mean clock arrival
   FAIL  placement    fill without taps in the rows beside the root multiplexer
   FAIL  routing      1,268 router markers and 87 shorts
   FAIL  rtl          the layout's netlist predates the RTL (TAPS_PER_BRANCH, multiplier)
   FAIL  lvs          wires touching the SRAMs' inner met1, 20 shorts, one VPWR open
   FAIL  drc          nine rules (ct.2, m1.1, m1.2, m1.7, m2.2, m2.7, m3.2, m4.2, npc.2)
   PASS  goals        iteration cycles and latency spread

The first run of the command was cut short during DRC. It was started again
on the same layout and completed with ``SIGNOFF OPEN``: 15 checks pass and
every failing check stands in ``signoff/pending``.

Static IR drop passed, and so did power and gate-level simulation of the bench
on both netlists, which shows the netlist of this layout to be functionally
right at 4 taps per branch.

What follows
------------

- The channels must carry the crossing nets. The plan allows 15 um channels at a
  row width of 4,510 um, which puts utilization at about 45%, or the crossing
  nets can be moved to the west and east ends of the row.
- The balance buffers of the core tree become ``clkbuf_8``, the clock-gate
  enable nets are buffered, and the trunk and spine get double-width routing.
- The rows beside the root multiplexer are kept out of fill or given taps.
- ``shift.sdc`` counts its port delays from the mean clock arrival.
- The next pass runs through ``make`` from the current commit.

.. image:: r05_routed.png
