Design review
=============

The review findings of the plan, D1 to D11, and a second set, R1 to R5, are
faults of the plan, each shown with a concrete case. C1 to C5 are faults of
the first plan for the inverter-repeated core clock tree of release 1.1. T1 to
T6 came from a further review of the tree as the specification describes it,
made on the requirements and the specification alone, with figures estimated
from the Liberty. Rows marked *open* are not fixed. Every case below led to a
change of the plan or the specification. The last column names
the test or run that shows the fix. A row marked *open* has no such test or run
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A lane 4 words behind its neighbour locks one frame apart, because the
       release paired marker m+1 with marker m. Nothing re-armed deskew after a
       lane reset or a lost alignment.
     - serious
     - Deskew arms only with four word-locked lanes, releases only when all four
       markers arrive within 16 core cycles, checks that markers coincide every
       25 words, and re-arms with a sticky lane error on a miss, a lane reset, a
       loss of lock or a marker code error.
     - bench runs ``latency`` (20 resets, 0 to 4 words of skew) and
       ``marker_error``
   * - D2
     - The update's memory ports are booked every cycle with no gap between
       frames, so the last bins of one frame collide with the first of the next.
     - serious
     - Every access stream keeps one fixed offset from the FFT output in every
       frame, with estimates reads on even and writes on odd cycles. The SRAM
       wrappers assert one request per port and cycle.
     - bench run ``workload`` against the bit-exact model at the built
       ``TAPS_PER_BRANCH`` and ``make bench-taps4`` at the other value, with the
       port assertion live
   * - D3
     - With 4 words of skew, a write side that judges full from the late read
       pointer refuses words while only 7 entries are in use.
     - serious
     - The write side never refuses a word. Overflow is judged on the read side
       when the synchronized write pointer is more than 8 ahead.
     - bench runs ``skew4`` (4 words with drifting phase and no lost word,
       then 8 words, which the window refuses with ``MARKER``) and ``skew5``
       (a 5-word slip after lock at 4 words flags ``OVERFLOW``, then re-lock).
       A plain 5 words of skew cannot overflow, because the 16-cycle window
       accepts about 6 words and deskew drops words while it searches
   * - D4
     - A reset of one domain alone leaves the buffer pointers out of step, so
       the core reads stale entries.
     - serious
     - Either reset clears both sides of the buffer, asserted asynchronously and
       released by each side's synchronizer. Deskew re-arms and a capture caught
       by the reset is abandoned.
     - bench runs ``reset_core``, ``reset_axi`` and ``reset_lane``
   * - D5
     - A shifted pattern through a reset synchronizer resets its domain during
       scan shift.
     - serious
     - In ``test_mode`` each internal reset comes from its port through a
       multiplexer after the synchronizer, and synchronizer flops stay off the
       chains.
     - ``scripts/scan_shift_sim.py`` (0011 flush through all eight chains) on
       the final netlist of r13 (``make own-checks``), and the ``crossings``
       check of the whole sign-off run on r13, which passes
   * - D6
     - An AXI reset edge close to a core edge lets the core capture a half
       cleared request of the timed 2:1 interface.
     - serious
     - Both sides of that interface take a synchronously asserted reset, see each
       other's reset state and hold the AXI ready outputs low. The slave sees a
       core reset from the first stage of the core's synchronizer, so ready is
       low within three core cycles of the fall. A transfer accepted before the
       fall and not yet answered by the core gets SLVERR, and one accepted after
       it is served once the core runs again.
     - bench runs ``reset_axi`` and ``reset_core``, whose 48 ``core_rst_n``
       pulses (1 ns to four core cycles, and 8 to 16 cycles, at random phases)
       check the ready bound at every AXI edge and every answer
   * - D7
     - One west-fed core clock trunk through the macro row reaches about 4.0 ns
       of insertion against the 3.5 ns cap.
     - serious
     - A root multiplexer at mid-height in the west channel and a trunk in
       each band. Up to r22 the trunks were ``clkbuf_16`` stages with the
       clock gates as rib drivers; from r23 they are repeated by inverters
       down to the taps, with the clock gates' copies as leaves (C1 to C5).
       The trunk and spine wires take three times the minimum spacing.
     - ``scripts/clock_report.tcl``: 4.100 ns and 0.555 ns routed and extracted
       (r13), 4.017 ns and 0.546 ns with the spacing rule (r14); spine
       repeaters made it worse (4.384 against 4.241 ns at the tree stage,
       r16). 4.556 ns and 0.637 ns in r20, with leaf clusters of 18 and
       ``clkbuf_16`` balance buffers; the rise since r17 comes from two
       ``buf_16`` repeaters that ``repair_clock_nets`` puts on each 2.6 mm
       trunk, which keep its slew under the limit
       (``runs/r21_closure.rst``). 4.404 ns and 0.554 ns in r22, with an
       inner and an outer spine per half band (``runs/r16_core_trunk.rst``,
       ``runs/r20_clean_signoff.rst``). Met with the inverter-repeated tree
       of C1 to C5: 3.102 ns and 0.666 ns in r23 (``runs/r23_core_tree.rst``),
       3.104 ns and 0.641 ns in r26 (release 1.1), 3.109 ns and 0.638 ns
       in r29 (``runs/r29_clean_signoff.rst``), 3.107 ns and 0.619 ns in r31,
       the run of record (``runs/r31_antenna_diodes.rst``)
   * - D8
     - ``set_max_delay -datapath_only`` is not an OpenSTA option.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` in CI reads both modes' SDC
   * - D9
     - The macro row (4,475 to 4,510 um) is wider than the 46% strip at 4:1.
     - minor
     - The width comes from the measured area, the channels go toward 10 um, and
       any utilization or area miss is listed with its figure. Global routing
       showed that equal 10.9 um channels overflow (r06), so each channel is now
       sized to the nets that cross it (50 um west; 40, 30, 10.9, 15, 10.9,
       10.9 and 10.9 um east of the macros): die 4,575 x 1,160 um (5.31 mm2)
       against 5.08 mm2, a listed miss.
     - ``scripts/check_floorplan.py`` in CI (placement) and in ``make
       own-checks`` (final database); runs r06 to r10 and r15
       (``runs/r15_outline_channels.rst``)
   * - D10
     - A local ``axi_clk`` tree forces hold buffers on every 2:1 bit.
     - minor
     - The ``axi_clk`` tree is balanced to the core tree within 0.3 ns, on the
       fitted wire model at the clock tree stage and again on the extraction in
       the first ECO round.
     - ``scripts/clock_report.tcl``: 0.765 ns early routed in r13 (balanced on
       LEF wire figures), 0.222 ns late routed in r14 with the fitted wire model,
       0.247 ns early in r20, 0.087 ns early in r22, 0.002 ns late in r23,
       0.004 ns early in r26, 0.036 ns early in r29 and in r31, the run of
       record (limit 0.3)
   * - D11
     - The lane-to-snapshot latency had no stated reference, so the 20-reset
       test could not be judged.
     - minor
     - Latency counts from the release marker at the last lane's pins to the
       first snapshot write, and one marker's words from all four lanes must
       land in the same samples.
     - bench run ``latency``
   * - R1
     - ``H_b`` integrated residual that the eight taps cannot cancel, grew to
       saturation in about 60 iterations, and then corrupted good tap weights.
     - serious
     - ``H_b`` restarts from zero in every iteration. The fit adds its result to
       eight 24-bit tap accumulators, which are rounded to the 8-bit codes.
     - bench run ``workload`` (accumulated taps against the model over
       back-to-back iterations)
   * - R2
     - A lane reset cleared core-side read registers asynchronously while the
       deskew and the other lanes kept running.
     - serious
     - The read side takes the lane reset through a ``core_clk`` synchronizer
       for assertion as well as release.
     - bench run ``reset_lane``
   * - R3
     - Nothing initialized ``P_b`` and ``H_b`` in the estimates SRAM, so the
       first taps after power-up were arbitrary.
     - serious
     - The first reference output of an iteration sets ``P_b`` from the bin's
       power and the first residual output starts ``H_b`` from zero, so no
       stored value reaches the taps.
     - gate-level runs of the bench from random memory contents (``signoff``
       gatesim)
   * - R4
     - A loss of deskew lock during capture left a gap in the snapshot, or a
       stopped lane clock left the capture waiting forever.
     - serious
     - Overflow drops lock, and any loss of lock during capture abandons it with
       ``ABANDONED`` and returns the sequencer to idle.
     - bench runs ``skew5`` and ``marker_error``
   * - R5
     - A lane reset during processing abandoned an iteration that had already
       updated half of the estimates.
     - serious
     - A lane reset abandons only a capture. After the last sample is stored the
       iteration completes.
     - bench run ``reset_lane``
   * - C1
     - ``clkinv_16`` band drivers put 77 fF on the root ``mux2_4``, which
       would then take about 0.58 ns and pass 0.40 ns of slew, where 15 fF of
       ``clkbuf_16`` inputs leave it at 0.35 ns.
     - serious
     - The band drivers are ``clkbuf_16``.
     - stage listing of the latest paths in ``scripts/clock_report.tcl``
       (multiplexer 0.354 ns at the clock tree stage)
   * - C2
     - The four spine drivers at a band's centre load the trunk like 1 mm of
       wire. With segments of 0.8 to 1.2 mm the inner taps would see four
       inversions and the outer ones five, an inverted clock into the
       latch-based clock gates.
     - serious
     - The count is set by the structure, not by segment lengths: one trunk
       repeater, the spine driver, one spine repeater and an inverting tap give
       four to every gate, leaf and sink, with the centre load counted when the
       trunk repeater is placed.
     - the parity check of ``flow/clock_trunk.py`` (``flow/clock_parity.py``),
       which stopped the tree on a trial with an odd count, and
       ``scripts/clock_parity_selftest.py`` in ``make own-checks``
   * - C3
     - Two levels of the tree builder below a tap cost about 1.05 ns, not the
       0.6 ns planned (r16).
     - serious
     - One level below the taps: each tap drives leaf drivers directly.
     - stage listing and insertion at the clock tree stage and routed
       (``runs/r23_core_tree.rst``)
   * - C4
     - ``clock_tree_synthesis -clk_nets`` puts a root buffer behind every tap,
       and a clock gate driving a 0.10 to 0.15 pF first-level net takes 0.68 to
       0.84 ns.
     - serious
     - Taps and leaves are built on OpenDB by the tree script, and each clock
       gate is copied for every cluster of at most 8 registers, so it drives
       0.03 to 0.05 pF as a leaf.
     - ``scripts/clock_report.tcl`` fails on a buffer or inverter whose only
       load is another one within 100 um (two were found and removed in the
       trials)
   * - C5
     - In ``shift`` the faster core tree leaves the lanes 0.8 ns or more late,
       and the core-to-lane read pointers would miss hold by about 0.65 ns at
       ss. The lanes' delay cells can only add delay.
     - minor
     - The core multiplexer's ``scan_clk`` input takes delay cells in ``shift``
       only, until the latest lane is 0.3 ns ahead; padding of the read-pointer
       synchronizer inputs by ``flow/shift_hold.tcl`` remains the fallback.
     - ``shift`` hold at ss and ff and the ``shift`` port skew in the sign-off
       runs of ``runs/r23_core_tree.rst``, ``runs/r26_clean_signoff.rst`` and
       ``runs/r29_clean_signoff.rst`` (r29: +0.345 ns at ss, +0.056 ns at ff,
       port skew 0.532 ns) and ``runs/r31_antenna_diodes.rst`` (r31: +0.351 ns
       at ss, +0.064 ns at ff, port skew 0.563 ns)
   * - T1
     - The core skew (0.647 ns at the clock tree stage) carries the late
       derate on both ends. With the early derate on the earliest sink and no
       common-path credit it would be about 0.9 ns.
     - serious
     - The specification now defines insertion and skew as the clock report
       measures them (late arrivals, late derate, no common-path credit).
       Every path is timed with both derates and common-path credit by the
       sign-off slack check. Whether the chip's 0.7 ns cap means the early and
       late derated spread is not settled here: *open*.
     - ``scripts/clock_report.tcl`` and ``func`` hold at ss, tt and ff in the
       sign-off runs of ``runs/r23_core_tree.rst``,
       ``runs/r26_clean_signoff.rst``, ``runs/r29_clean_signoff.rst`` and
       ``runs/r31_antenna_diodes.rst``
   * - T2
     - In ``shift`` the core multiplexer's ``scan_clk`` input had delay cells
       that the AXI multiplexer's lacked, so ``axi_clk`` led ``core_clk`` by
       about 1 ns and the timed AXI-to-core paths (the matrix macro's inputs)
       missed hold (-0.605 ns at ss at the clock tree stage).
     - serious
     - The AXI multiplexer's ``scan_clk`` input hangs on the core's delay
       cells.
     - ``shift`` hold at ss and ff in the sign-off run (-0.140 ns at the clock
       tree stage, before the ECO's ``shift`` hold cells)
   * - T3
     - The root ``mux2_4`` passes a falling edge about 0.2 ns slower than a
       rising one at ss, and the half-cycle SRAM read path also absorbs the
       source duty cycle and a typical-only macro model.
     - minor
     - OpenSTA times each edge through every stage, so the sign-off setup
       check includes the distortion of the tree. The source duty cycle is not
       in the constraints, and the macro's ss delay is unknown: *open*.
     - setup at ss in the sign-off run (read data registers)
   * - T4
     - The 0.15 ns slew limit had no stated scope, and a clock gate copy with
       8 registers has little headroom at tt.
     - minor
     - The specification states the limit (every register and macro clock pin
       at tt). Taps and gate copies are bounded by count and span, not by
       capacitance: a gate copy that misses cannot be upsized further.
     - ``clocks`` check of the sign-off run (clock pin slew at tt)
   * - T5
     - ``axi_clk`` is balanced to the core tree's mean, while its core-side
       registers hang on the west outer spine, about 0.1 ns later than the
       mean, so 2:1 bits can miss hold at ff.
     - minor
     - Not changed. Hold repair covers the bits that miss.
     - ``func`` hold at ff in the sign-off run
   * - T6
     - The specification said the macros are clocked on the falling edge,
       which reads as an inverted clock pin against the parity rule. The parity
       check was not stated to run on the final database.
     - minor
     - The sentence now says that the macro drives its read data after the
       falling edge of a true clock. ``flow/clock_parity.py``, its self-test
       and the clock report run on the final database in ``make own-checks``.
       The ECO's slew step touches only signal nets, so it never resizes a
       clock cell.
     - ``make own-checks`` in the run of record
