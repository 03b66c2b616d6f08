r01: first placement of the full RTL
====================================

The first placement of the whole design at ``TAPS_PER_BRANCH`` = 4 reached
detailed placement with a worst setup slack of -11.04 ns at ss (TNS -1,384 ns,
396 failing endpoints). Hold was met at both corners.

Cause
-----

Every failing path ends in a wide adder. Yosys's generic ``synth`` runs its own
technology-free ABC pass before mapping, and the carry lookahead of the adders
came out of it as long chains of ``maj3`` cells at about 0.9 ns a bit:

.. code-block:: text

   u_bin_update.correlation[32]/D   required 11.34   arrival 22.38   slack -11.04
   u_fit.sum_q[31]/D                required 11.28   arrival 19.20   slack  -7.92
   core_read_data[31]/D             required 11.36   arrival 18.36   slack  -7.00

Fix
---

Synthesis stops the generic script before its ABC pass, maps the adders as
Kogge-Stone trees (``techmap -map +/choices/kogge-stone.v``) and lets the
Liberty ABC pass map for 8 ns, which leaves room for wires, scan multiplexers
and derates. See r02.

The die was sized here. At 46% the 4:1 core would be 4,462 um wide, which is
short of the macro row (4,475 um with 10 um channels), so the row sets the
width and the core is 4,476 x 1,121 um with 10.9 um channels (D9). Placed
utilization reads 46.6%.
