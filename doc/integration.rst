Integration notes
=================

``hebe`` is one flat block with seven SRAM macros, placed as a 4:1 strip
between the RF front end to the north and the lane PHY row to the south. These
notes give what the top level needs to place, clock, power and time it.

Outline and pins
----------------

============ ===================================================================
edge         pins
============ ===================================================================
west         ``core_clk``, ``core_rst_n``, the AXI4-Lite ports, ``irq``, the scan ports
north        ``tap_weight[127:0]`` and ``tap_load``, above the fit
south        lane group ``k`` (``lane_clk``\ k, ``lane_rst_n``\ k, ``lane_data``\ k)
             within 60 um, centred at ``x = (2k + 1) W / 8``
============ ===================================================================

The pins are on met2 (north and south) and met3 (west). Signals use met1 to
met4 only. The power grid uses met4 and met5, and the block is fed at the ends
of its met5 straps on the west and east edges and of its met4 straps on the north
and south edges.

Clocks
------

=============== ========== ===================================================
clock           period     note
=============== ========== ===================================================
``core_clk``    12.195 ns  from the chip PLL
``axi_clk``     24.39 ns   from the chip divider, rising edges aligned with
                           ``core_clk``'s at the block's pins
``lane_clk``\ k 32.0 ns    recovered by lane PHY ``k``, asynchronous
``scan_clk``    50.0 ns    scan shift only
=============== ========== ===================================================

The timed 2:1 transfers between ``axi_clk`` and ``core_clk`` need the two
clocks to arrive at the block's pins with aligned rising edges. Each root has a
test multiplexer that selects ``scan_clk`` when ``test_mode`` is 1.

Port timing
-----------

The chip's budgets are applied as follows. Budgets on ``core_clk`` and
``axi_clk`` ports count from the mean clock arrival at the block's registers,
and lane data counts from the lane clock at its pin, since the PHY's window is
source synchronous.

================== ========== ========= ========= ===========================
ports              clock      max (ns)  min (ns)  reference
================== ========== ========= ========= ===========================
``lane_data``\ k   lane_clk k 13.3      1.0       lane clock pin
``tap_*``          core_clk   4.9       0.3       mean register clock arrival
``axi_*``, ``irq`` axi_clk    12.2      1.0       mean register clock arrival
================== ========== ========= ========= ===========================

We assume every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output
sees 0.2 pF, which is about 1 mm of met3 to the first repeater at the chip level
plus that repeater's input. The resets are asynchronous and are bounded only as
wires (10 ns).

Power
-----

For the IR analysis each 512x32 SRAM draws 6 mW and each 256x32 draws 4 mW
when accessed every cycle. The static drop of the block is held to 3% of the
supply on each rail. The chip's own grid above the block adds its drop on top,
so the top level must share the chip's budget out between the two levels.

Hand-off views
--------------

``make views`` writes the GDS, the LVS netlist, the LEF abstract, Liberty views
at the slow and fast corners, the SPEF, and the SDC of both modes under
``build/views/``, together with the Gray-bus report.
