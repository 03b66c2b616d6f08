r15: each channel as wide as the nets that cross it
===================================================

The outline goal is a die of at most 5,080,000 um2, a 4,457 x 1,114 um core
at 46% and 4:1. r13's row of seven SRAMs with 40 um channels (50 um at the
west end) is 4,705 um wide, so the die is 5.661 mm2. These runs keep the
macro order and orientation and give each channel its own width, from the
nets that crossed it at global route. All were taken through
``make global-route`` from the floorplan on four threads.

Cause
-----

We counted, on r13's global routes and again on its detailed routes, the nets
whose wires cross the middle of the macro row, by channel. Of 127 crossing
nets, 78 use the channel east of the matrix and 24 the one east of the
estimates. Both bundles belong to the bin update, whose placement straddles
the row: 99 of its named cells, among them its 32-bit denominator register,
were placed south of the row under the estimates, while their operands
(``u_bin_update.estimate_line[0]``) are in the north band. The channel east
of bank0 carries 15 nets (bank0's port 1 address and buffered crossings of the
channelizer), the west channel 8, and the other four at most 2. Each channel
also carries the live side pins of the two macros beside it, 6 to 16 nets
(port 0 address, clock, chip select and write enable on the west side, port 1
address and chip select on the east side). The refbins' port 1 is tied off,
so its east side has no live pin, and no other side is free.

=================== ====================== ==========
channel             crossing nets in r13   side pins
=================== ====================== ==========
west                8                      10
east of matrix      78                     15
east of estimates   24                     13
east of refbins     2                      10
east of bank0       15                     16
east of bank1       1                      16
east of bank2       0                      16
east of bank3       0                      6
=================== ====================== ==========

None of r13's 13 overflowed edges lies in a channel. All are in the GCells
that straddle the macros' top edges.

Fix
---

``channel_widths`` (one width east of each macro, in row order) replaces
``channel_gap`` and ``channel_gap_min``. The floorplan sums it for the row.

The met5 straps are offset by 49.0 um instead of 27.2 um. With a shorter
core, the row's middle moved, and no VPWR strap crossed the eight-row root
clock window in the west channel. The power grid check then failed
(PSM-0069 on VPWR), because the window's rails have no other connection.

The first sizing moved the top-edge overflow from 13 to 80 edges. The
congestion report lists nets between cells in the first row above the
keep-out, for example ``fit_matrix_read_data[8]`` at y 795.8 um fed from a
``mux2_1`` at 793.0 um. The row's top edge (787.4 um) is 0.8 um into a
6.9 um GCell (786.6 to 793.5 um), whose vertical capacity is 0 or 1, and the
first row above the 4 um keep-out now starts at 791.52 um, inside that GCell.
In r13 it started at 813.28 um, above the GCell line at 814.2 um. So the
floorplan now removes every row piece that starts (above a macro) or ends
(below one) inside the GCell that holds the macro's edge. This costs one
cell row over the row's length.

Results
-------

The first sizing ran on the netlist of r13. The RTL change of commit 67ca7d0
(register reads start the read multiplexer from a core register) came in
while these runs were made, so the runs ``rows``, ``tight`` and ``quiet``
are built from it (41,361 cells after synthesis, 7,859 scan flops). ``rows``
was run again on r13's netlist (``rows_r13``) to separate the two changes.

=============== ======== ========================== ===== ======== ======== ================= ======== ===============
run             netlist  channels (west, then east  die   core     util.    GR WNS ss (ns)    hold ff  overflow
                         of each macro), um         mm2   um                (before repair)   (ns)     met1/2/3/4 = total
=============== ======== ========================== ===== ======== ======== ================= ======== ===============
r13             r13      50, 40 x 7                 5.661 4706     42.6%    -0.060 (-0.519)   +0.057   0/12/0/1 = 13
sized           r13      50, 40 30 15 20 15 15 15   5.355 4576     45.0%    -0.104 (-0.590)   +0.049   1/66/4/9 = 80
rows_r13        r13      as sized, edge rows out    5.355 4576     45.0%    -0.064 (-0.558)   +0.058   0/7/2/1 = 10
rows            67ca7d0  as sized, edge rows out    5.355 4576     45.0%    -0.037 (-0.646)   +0.055   0/6/4/1 = 11
quiet           67ca7d0  50, 40 30 10.9 15 10.9     5.305 4554     45.4%    -0.008 (-0.590)   +0.054   0/8/1/1 = 10
                         10.9 10.9
tight           67ca7d0  50, 35 20 10.9 15 10.9     5.275 4539     45.7%    -0.042 (-0.622)   +0.056   0/26/0/2 = 28
                         10.9 10.9
=============== ======== ========================== ===== ======== ======== ================= ======== ===============

Placed setup at ss was -0.005, -0.021, +0.062, +0.021 and +0.011 ns, and
clock-tree setup +0.061, +0.075, +0.018, +0.062 and +0.092 ns (sized,
rows_r13, rows, quiet, tight). The core is 4:1 in every run (1,142, 1,137 and
1,134 um high).

Setup is at ss after the global-route repair, with the figure before the
repair in parentheses. Hold is at ff after the repair. The utilization is the
cell and macro area over the core at global route.

Every overflowed GCell of rows_r13, rows and quiet is on a macro's top edge,
1 to 3 per macro. None is in a channel, not even the 10.9 um ones. In tight,
22 of the 28 edges are on the estimates' and refbins' top edge (773.6 um), beside
the channel east of the estimates. There 20 um carried 41 crossing nets, and the
router bent them over the pin mouths. In quiet that channel is 30 um and carried
38. The congestion picture of quiet is ``r15_quiet_congestion.png``; the others
were looked at and not kept.

The narrowest outline without overflow in a channel is quiet's, which the
flow now uses: die
4,575 x 1,160 um (5.305 mm2), 45.4% at global route, with 10 edges left at the
pin mouths, the same count as r13. What limits it:

- the west channel stays at 50 um because the eight-row clock root window needs
  both a VPWR and a VGND met4 strap. At 30 um only one strap fell in the window and
  the power grid check failed on the other net (tried on a scratch floorplan, not
  routed);
- about 75 nets cross east of the matrix and 25 to 40 east of the estimates, all
  from the bin update that straddles the row, so these channels keep 40 and 30 um;
- the other five channels are down to their side pins (10.9 um).

The goal of 5.08 mm2 leaves 82 um for all eight channels, so a single row cannot
reach it with these crossings. The next step is to fence the bin update, its
named cells and the logic between them, in the north band over the estimates
and refbins, and then narrow the two busy channels. We did not run that.

What failed or went unchecked
-----------------------------

- ``scripts/check_floorplan.py`` stopped on the missing ``channel_gap`` setting
  in these runs, so the floorplan check did not run on them. It now reads
  ``channel_widths``, and the specification's Floorplan section gives the
  widths.
- The first run of rows_r13, and of quiet, was terminated from outside during
  placement. Both were started again from their stamps.
- The met5 offset of 49.0 um suits these core heights only.
- The 10 pin-mouth edges are left, and detailed routing was not run.
