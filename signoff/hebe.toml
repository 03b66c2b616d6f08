include = "signoff/hebe.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, which no kit cell can drive. These pins are held to the SDC's 0.75 ns design limit, and timing through them rests on the typical view's extrapolated tables."

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 200

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after synthesis and the chains are stitched by location in layout. The RTL ties scan_out low."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray"]
reason = "Gray-coded elastic buffer pointers, lane to core and core to lane, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.aligner.word_lock", "u_lane_rx*.buffer_high_sync.data_in", "u_lane_rx*.lane_reset_sync.synchronizer_second"]
reason = "Word lock, buffer high and lane-in-reset, levels from the lane domain into two-flop synchronizers in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.storage"]
reason = "Elastic buffer words, read by the core only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "lane_rst_n*"]
modes = ["func"]
reason = "Asynchronous reset ports, asserted directly and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "lane_rst_n*"]
modes = ["shift"]
reason = "In shift the reset ports are held inactive and reach every domain through the test bypass after its synchronizer"
