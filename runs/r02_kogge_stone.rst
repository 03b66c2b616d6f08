r02: Kogge-Stone adders
=======================

With the adders mapped as Kogge-Stone trees, the same RTL placed with a worst
slack of -1.458 ns at ss (TNS -11.25 ns) and 2% more standard-cell area
(44,743 cells against 43,925 after synthesis). Hold stayed met.

=================== ========= ========== ============
run                 WNS (ns)  TNS (ns)   cells
=================== ========= ========== ============
r01 (generic ABC)   -11.040   -1384.08   43,925
r02 (Kogge-Stone)   -1.458    -11.25     44,743
=================== ========= ========== ============

What is left
------------

Every remaining violator is the first stage of the two-stage ``multiplier``
in ``bin_update`` and ``fit``, where ``a * b`` over half of the second operand
is still mapped as an array with ``maj3`` carry chains:

.. code-block:: text

   u_bin_update.step_multiplier.low_product[23]/D   11.34   12.79   -1.46
   u_fit.multiplier_qq.low_product[22]/D            11.35   11.96   -0.61

Yosys's ``-booth`` option made the ``bin_update`` netlist slower (12.49 ns
against 11.77 ns of logic), so the multiplier is rewritten in the RTL as a
radix-4 Booth multiplier with a carry-save tree, as the channelizer's already
is, with its two-cycle latency kept.

Congestion estimated by RUDY peaks at 241% in a row of tiles at y = 362 um,
under bank1 to bank3, where their port-0 pins sit. The median tile is at 16%.

.. image:: r02_placed.png
