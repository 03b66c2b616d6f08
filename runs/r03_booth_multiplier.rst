r03: Booth multipliers
======================

The two-stage ``multiplier`` of ``bin_update`` and ``fit`` was rewritten as a
radix-4 Booth multiplier with a carry-save tree, keeping its ports and its
two-cycle latency, so the memory schedules did not move and the bench still
matches the model bit for bit. The fit's accumulator now applies its
first-product select at the end of the carry chain. ``TAPS_PER_BRANCH`` is 3
from this run on.

=================== ========= ========= ============
run                 WNS (ns)  TNS (ns)  cells
=================== ========= ========= ============
r02                 -1.458    -11.25    44,743
r03                 -0.639    -1.475    41,516
=================== ========= ========= ============

No multiplier path fails any more. Four endpoints remain, all in the fit's
complex product sum:

.. code-block:: text

   u_fit.sum_i[32]/D   required 11.27   arrival 11.91   slack -0.64
   u_fit.sum_i[31]/D   required 11.33   arrival 11.76   slack -0.42
   u_fit.sum_q[31]/D   required 11.45   arrival 11.53   slack -0.08

The 33-bit subtraction ``product_ii - product_qq`` comes out of ABC as a chain
of ``maj3`` and ``a311o`` cells (10.9 ns of logic). Mapping with an ABC delay
target of 6 ns in place of 8 ns gave exactly the same netlist (41,516 cells,
2,182,935 um2), so the target is not the lever. The miss is 0.03 ns over the
5% of the period that the placement stage allows (-0.61 ns). The next run adds
setup repair at placement.
