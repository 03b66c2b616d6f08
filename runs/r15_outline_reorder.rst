r15, reorder: estimates at the west end of the macro row
========================================================

The netlist of r13 (RTL of commit 555ac40) was taken through
``make global-route`` from the floorplan, with the estimates moved from
second to first place in the macro row (estimates, matrix, refbins, bank0 to
bank3) and every channel sized to the nets that crossed it. This changes the
macro order that the specification fixes (section Floorplan) and that
``scripts/check_floorplan.py`` checks.

Cause
-----

In r13, 127 nets cross the macro row, and the global routes put 78 of them in
the channel east of the matrix. The west channel is 50 um wide for the root
clock multiplexer, but only 8 nets crossed it. We moved the estimates to the
west end, expecting the bundle beside them to use the west channel. Tracing
done after this run showed that the bundle is the bin update's own logic.
Its operands are in the north band and its denominator register is south of
the row, under the estimates (see ``r15_outline_channels.rst``).

Fix
---

``macro_row`` lists the estimates first. ``channel_widths`` (new, one width
east of each macro) replaces the single channel width: 30, 30, 15, 20, 15,
15 and 15 um, with 50 um at the west end. The met5 straps are offset by
49.0 um instead of 27.2 um, because with the shorter core no VPWR strap
crossed the eight-row clock root window and the power grid check failed
(PSM-0069 on VPWR).

Results
-------

=========================== ======================= =======================
figure                      r13                     r15 reorder
=========================== ======================= =======================
die                         4,726 x 1,198 um,       4,586 x 1,162 um,
                            5.661 mm2               5.331 mm2
core                        4,706 x 1,175 um        4,566 x 1,140 um
utilization at global route 42.6%                   45.2%
placed WNS (ss)             +0.007 ns               +0.036 ns
clock tree WNS (ss)         +0.039 ns               +0.082 ns
global route WNS (ss)       -0.519 / -0.060 ns      -0.644 / -0.115 ns
(before / after repair)
hold at global route (ff)   +0.057 ns               +0.052 ns
overflow met1/2/3/4         0 / 12 / 0 / 1          3 / 142 / 2 / 7
overflow total              13                      154
=========================== ======================= =======================

The crossings moved with the estimates instead of to the west channel:

================== ===================== ===================
channel            r13 (all 40 um)       r15 reorder
================== ===================== ===================
west               8                     11 (50 um)
east of 1st macro  78 (matrix)           61 (estimates, 30 um)
east of 2nd macro  24 (estimates)        34 (matrix, 30 um)
east of 3rd macro  2                     3 (15 um)
east of bank0      15                    10 (20 um)
east of bank1      1                     2 (15 um)
east of bank2      0                     1 (15 um)
east of bank3      0                     0 (15 um)
================== ===================== ===================

None of the overflow is in a channel. Every overflowed GCell lies on the
row's top edge, 98 of the 154 edges over the matrix, the rest over the banks.
The congestion picture was looked at and not kept.

What failed
-----------

The reorder did not move the crossings. The bin update's cells on both sides
of the row moved with the estimates. The overflow at the top edge is the same effect
as in the sizing attempt (``r15_outline_channels.rst``), where it is traced to the
first cell row above the keep-out. We do not keep this order.
``scripts/check_floorplan.py`` stops on the missing ``channel_gap`` setting,
so the floorplan check did not run, and detailed routing was not run.
