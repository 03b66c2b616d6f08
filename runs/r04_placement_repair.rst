r04: setup repair at placement, scan chains stitched
====================================================

This run adds ``repair_timing -setup`` at ss after ``repair_design`` in the
placement stage, and is the first with the eight scan chains stitched between
global and detailed placement. The RTL is that of r03.

=================== ========= ========= ============== ==========
run                 WNS (ns)  TNS (ns)  area (um2)     hold (ns)
=================== ========= ========= ============== ==========
r03                 -0.639    -1.475    2,324,917      +0.084
r04                 +0.003    0         2,325,949      +0.084
=================== ========= ========= ============== ==========

Repair resized and buffered the fit's complex product sum and cost 1,032 um2.
Setup at ff has 4.29 ns of margin, hold at ss 0.32 ns and at ff 0.084 ns.
Clocks are still ideal, so hold is judged again after the tree.

The scan stitching adds five lockup latches and moves the worst setup path by
1 ps. The project's checks on the placed database are listed in
``r04_checks.txt``.

.. image:: r04_placed.png
