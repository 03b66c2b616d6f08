Runs
====

One row per run that decided something. Timing is at ss (1.60 V, 100 C) in
the ``func`` mode with scan flops, clock gates, 5% OCV (10% on the SRAMs) and
3% setup uncertainty, with ideal clocks and wires estimated from placement
unless the stage says otherwise. Hold is the worst at ff. From r05 on, timing is extracted from the routed
layout with propagated clocks (the flow's own extraction after finishing; r11
after detailed routing). The DRC column counts the router's markers (r05, r11)
or the sign-off deck's findings in the GDS (r12, r13). Every figure that
includes an SRAM arc rests on the typical-only SRAM model and is an estimate.

===== =========== ================ ========= ========== ========= ========= ===== ============== ===========================
run   commit      stage reached    WNS (ns)  TNS (ns)   hold (ns) overflow  DRC   area (um2)     record
===== =========== ================ ========= ========== ========= ========= ===== ============== ===========================
r01   a5d16de     placement        -11.040   -1384.08   +0.073    n/a       n/a   not kept       ``r01_ripple_adders.rst``
r02   ac5c7ee     placement        -1.458    -11.25     +0.073    n/a       n/a   2,340,369      ``r02_kogge_stone.rst``
r03   cb1d48a     placement        -0.639    -1.475     +0.084    n/a       n/a   2,324,917      ``r03_booth_multiplier.rst``
r04   555ac40     placement        +0.003    0          +0.084    n/a       n/a   2,325,949      ``r04_placement_repair.rst``
r05   before cb1d routed, GDS      -1.519    -108.1     -0.081    1,948     1,268 2,351,765      ``r05_first_routed_pass.rst``
r06   555ac40     global route     -0.066    -0.066     +0.045    2,194     n/a   see record     ``r06_current_rtl_global_route.rst``
r07   555ac40+    global route     -0.078    -0.133     +0.028    1,261     n/a   see record     ``r06_current_rtl_global_route.rst``
r08   718bb24*    global route     -0.021    -0.060     +0.055    157       n/a   see record     ``r08_channel_width.rst``
r09   718bb24*    global route     -0.048    -0.090     +0.055    43        n/a   see record     ``r08_channel_width.rst``
r10   718bb24*    global route     -0.047    -0.139     +0.057    14        n/a   see record     ``r08_channel_width.rst``
r11   ec8f187     detailed route   -1.167    -39.16     -0.038    14        0     see record     ``r11_r13_full_pass.rst``
r12   821b1f4     GDS, sign-off    -1.892    -15.14     -0.075    13        15    see record     ``r11_r13_full_pass.rst``
r13   f6f0cab     GDS, sign-off    -0.879    -3.168     +0.043    13        15    see record     ``r11_r13_full_pass.rst``
r14   0fc026a     global route     -0.438    -1.580     +0.053    17        n/a   see record     ``r14_wire_model.rst``
r15   see record  global route     -0.008    see record +0.054    10        n/a   see record     ``r15_outline_channels.rst``
r16   640c840*    clock tree       -0.170    -0.213     +0.060    n/a       n/a   see record     ``r16_core_trunk.rst``
r17   640c840     ECO, stopped     -0.232    -4.375     +0.034    8         0     see record     ``r17_clean_signoff.rst``
r18   0c7dd82*    GDS, sign-off    -0.560    -1.113     +0.059    2         0     see record     ``r18_r19_closure.rst``
r19   05277b7     ECO, stopped     -5.788    -9.680     +0.031    2         0     see record     ``r18_r19_closure.rst``
r20   0e27c2a     GDS, sign-off    -0.180    -2.245     +0.053    1         0     see record     ``r20_clean_signoff.rst``
r21   a4c6a20+    GDS, sign-off    +0.174    0.000      +0.065    1         0     see record     ``r21_closure.rst``
r22   41de5d1     GDS, sign-off    +0.174    0.000      +0.065    1         0     see record     ``r22_clean_signoff.rst``
r23   aead571     GDS, sign-off    +0.239    0.000      +0.067    1         0     see record     ``r23_core_tree.rst``
r24   a9ceccd+    GDS, sign-off    +0.312    0.000      +0.068    1         0     see record     ``r24_miss_fixes.rst``
r25   d408001     GDS, sign-off    +0.205    0.000      +0.084    1         0     see record     ``r25_clean_signoff.rst``
r26   0980fcb     GDS, sign-off    +0.282    0.000      +0.068    1         0     see record     ``r26_clean_signoff.rst``
r27   66ddc58     GDS, sign-off    +0.042    0.000      +0.067    1         0     see record     ``r29_clean_signoff.rst``
r28   b782808     ECO, stopped     +0.123    0.000      +0.068    1         0     see record     ``r29_clean_signoff.rst``
r29   87b5dc5     GDS, sign-off    +0.051    0.000      +0.069    1         0     see record     ``r29_clean_signoff.rst``
r30   8c1fded     GDS              +0.049    0.000      +0.069    1         n/a   see record     ``r31_antenna_diodes.rst``
r31   372c034*    GDS, sign-off    +0.231    0.000      +0.080    1         0     see record     ``r31_antenna_diodes.rst``
===== =========== ================ ========= ========== ========= ========= ===== ============== ===========================

r01, r02 and r05 were built with ``TAPS_PER_BRANCH`` = 4, the others with 3.
r07 is r06 with the narrowest macro channel set to 15 um. r16 (marked ``*``) is
640c840 with repeaters on the outer half of each spine. r17's and r19's figures are their
extracted routes before the ECO. r18 (marked ``*``) ran 0c7dd82 on r17's
netlist, with two changes in its checkout (``r18_r19_closure.rst``). r20 is the
clean ``make signoff`` of r20's flow; its figures and r18's are the sign-off
run's. r21 (marked ``+``) stopped in its ECO with a script error and was resumed
in its clone from the ECO stage at 41de5d1 (``r21_closure.rst``). r22 is the
clean ``make signoff`` of release 1.0, and r23 the first clean run of release
1.1's clock tree. r24 (marked ``+``) started at b5076f1 and was fast-forwarded to
a9ceccd before its ECO stage (``r24_miss_fixes.rst``). r25 is the clean ``make
signoff`` of d408001, and r26 that of 0980fcb, the run of record of release
1.1 (r23 had been its first candidate). r27 is the ``make signoff`` of the
AXI slave's core reset change, r28 (stopped in its ECO once r27 had shown its
misses, with r27's placement and routing) that of the finished bench, and r29
the clean ``make signoff`` of 87b5dc5; r28's figures are its extracted route
before the ECO. r30 is ``make finish`` of 8c1fded from an empty build folder,
with the flow's own extraction after finishing and no sign-off run. r31 (marked
``*``) ran the flow of 372c034 from the clock tree on, after r30's stages, and
``make signoff``; it is the run of record. r08, r09 and r10 have
20, 30 and 40 um channels; they ran the flow of 718bb24 (marked ``*``) before
it added the repair margins and the antenna step at global route.
The area is the design area that OpenROAD reports after repair (standard
cells and macros) in a core of 4,476 x 1,121 um (r01 to r06); from r10 on the
core is 4,706 x 1,178 um, and the records give the areas.
