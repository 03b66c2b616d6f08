r06 and r07: the current RTL through global route, with 10.9 um and 15 um channels
==================================================================================

Both runs go through ``make global-route`` from commit 555ac40, with stitched
chains and setup repair at placement. r06 uses the flow as committed (10.9 um
channels). r07 sets the narrowest channel to 15 um, as the plan first asked,
which makes the row 4,510 um wide and the core 4,511 x 1,129 um.

Clock tree
----------

On r06 the project's clock report at the clock tree stage (parasitics estimated
from placement) gives:

.. code-block:: text

   core_clk     6930     14 built        3.208    3.5   0.449    0.7  pass
   lane_clk0     236      0 built        1.536    3.0   0.332    0.5  pass
   lane_clk3     235      0 built        1.787    3.0   0.058    0.5  pass
   axi_clk       103 built        2.955     3.046  -0.091    0.3  pass

Timing and overflow
-------------------

=========================== ========== ========== ========== ============ ============ =================
run                         placed WNS CTS WNS    GR WNS     GR hold (ff) overflow     placed utilization
=========================== ========== ========== ========== ============ ============ =================
r06, 10.9 um channels       +0.003     +0.017     -0.066     +0.045       2,194        45.6%
r07, 15 um channels         +0.017     +0.030     -0.078     +0.028       1,261        44.9%
=========================== ========== ========== ========== ============ ============ =================

The router's own layer table for r06 shows where the overflow is:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1     524538    119691     22.82%        2 /  1 / 132
   met2     812417     94881     11.68%        1 /  2 / 1899
   met3     601641     91174     15.15%        1 /  0 / 21
   met4     474155      8404      1.77%        0 /  2 / 142

Demand is 13% of the resource overall, and 87% of the overflow is on met2 at
the rows under the SRAMs' pin edges, which the placement estimate of r02
already showed as the hot spot. Wider channels cut the overflow by 43% but do
not remove it, and they cost 0.7 points of utilization, so the channel width
is not the whole cause. The next pass will judge at global route a wider
keep-out band along the macros' pin edges (it is 2 um now), so that the pin
escapes spread before they meet the cells, and a lighter met4 adjustment, since
met4 carries under 2% of the demand. Detailed routing of r06 was started but
not finished in this session.
