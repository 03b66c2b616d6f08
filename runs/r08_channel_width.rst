r08 to r10: channel width at global route
=========================================

The same netlist as r06 (commit 555ac40 RTL, stitched chains) was taken
through ``make global-route`` three times from the floorplan, with every
channel between the SRAMs set to 20, 30 and 40 um (the west channel 10 um
wider), a 4 um keep-out along the macros' pin edges in place of 2 um,
``clkbuf_8`` balancing buffers and ``repair_design`` on the global routes.
Commit 718bb24 holds these settings at 40 um, with slew and capacitance margins
on that repair added after these runs.

Why the channels
----------------

In r06 the router's congestion report put 1,742 of the 1,978 overflowed
edges over the SRAMs themselves, where the capacity is zero: about twenty
nets between the north and south bands ran straight across a macro for its
whole height, because the 10.9 um channels were full with the macros' side
pins (address, chip select, write enable, clock; up to 16 nets a channel)
and the 88 nets that the clock-tree stage buffers as crossings. The SRAMs
obstruct met1 to met4 over their whole area, so nothing but a channel can
carry a crossing net.

Results
-------

=========== ========= ============== ========== ========== =========== ============= ============
run         channels  core (um)      est. util  placed WNS CTS WNS     GR overflow   GR WNS / hold
=========== ========= ============== ========== ========== =========== ============= ============
r06         10.9      4,476 x 1,121  45.6%      +0.003     +0.017      2,194         -0.066 / +0.045
r07         15        4,511 x 1,129  44.9%      +0.017     +0.030      1,261         -0.078 / +0.028
r08         20        4,546 x 1,137  44.3%      -0.003     +0.084      157           -0.021 / +0.055
r09         30        4,626 x 1,159  42.7%      +0.003     +0.029      43            -0.048 / +0.055
r10         40        4,706 x 1,178  41.4%      +0.007     +0.039      14            -0.047 / +0.057
=========== ========= ============== ========== ========== =========== ============= ============

Setup (WNS, ns) is at ss and hold at ff, after the stage's own repair. The
overflow is the count in the congestion report after repair and rerouting.
In r09 and r10 what is left lies in the GCells that straddle the macros'
top edges, at the pin mouths. The utilization is the floorplan's estimate
with taps; the placement check reads 42.2% on r10.

Decision
--------

r10's 40 um channels are taken for the full pass (r11): it is the only one
near zero overflow, which detailed routing needs, and it meets setup and hold
at the clock tree stage. It costs utilization: the macro row now sets the
core width at 4,706 um, against 4,457 um at 46% and 4:1, so the utilization
target is missed (41.4% estimated) and listed with its figure.
