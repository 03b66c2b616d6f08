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
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, which no kit cell can drive. These pins are held to the SDC's 0.75 ns design limit, and timing through them rests on the typical view's extrapolated tables."

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 200

# The tester drives every input and samples every output within 20 ns of a scan_clk edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [1.0, 20.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after synthesis and the chains are stitched by location in layout. The RTL ties scan_out low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (dlxtn) on the launching flop's clock, one wherever a scan chain passes into another clock domain"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Every register is a 32-bit word, so the byte offset bits are ignored (doc/interface.rst, AXI4-Lite interface)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray"]
reason = "Gray-coded elastic buffer pointers, lane to core and core to lane, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.aligner.state", "u_lane_rx*.buffer_high_sync.data_in", "u_lane_rx*.lane_reset_sync.synchronizer_second"]
reason = "Word lock (the aligner's state bit that marks lock), buffer high and lane-in-reset, levels from the lane domain into two-flop synchronizers in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.storage"]
reason = "Elastic buffer words, read by the core only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "lane_rst_n*"]
modes = ["func"]
reason = "Asynchronous reset ports, asserted directly and released through a reset synchronizer in each domain"

# FEED POINTS
# The block is fed at the ends of its met5 straps on the west and east edges and of its met4 straps on the
# north and south edges, 1 um inside the die. flow/pdn.tcl lists them for the current die in
# build/flow/reports/power_sources.toml, and they must follow it when the die changes.
[power]
sources.VPWR = [
    ["met5", 1.000, 1120.680], ["met5", 4573.920, 1120.680], ["met5", 1.000, 1066.280], ["met5", 4573.920, 1066.280],
    ["met5", 1.000, 1011.880], ["met5", 4573.920, 1011.880], ["met5", 1.000, 957.480], ["met5", 4573.920, 957.480],
    ["met5", 1.000, 903.080], ["met5", 4573.920, 903.080], ["met5", 1.000, 848.680], ["met5", 4573.920, 848.680],
    ["met5", 1.000, 794.280], ["met5", 4573.920, 794.280], ["met5", 1.000, 739.880], ["met5", 4573.920, 739.880],
    ["met5", 1.000, 685.480], ["met5", 4573.920, 685.480], ["met5", 1.000, 631.080], ["met5", 4573.920, 631.080],
    ["met5", 1.000, 576.680], ["met5", 4573.920, 576.680], ["met5", 1.000, 522.280], ["met5", 4573.920, 522.280],
    ["met5", 1.000, 467.880], ["met5", 4573.920, 467.880], ["met5", 1.000, 413.480], ["met5", 4573.920, 413.480],
    ["met5", 1.000, 359.080], ["met5", 4573.920, 359.080], ["met5", 1.000, 304.680], ["met5", 4573.920, 304.680],
    ["met5", 1.000, 250.280], ["met5", 4573.920, 250.280], ["met5", 1.000, 195.880], ["met5", 4573.920, 195.880],
    ["met5", 1.000, 141.480], ["met5", 4573.920, 141.480], ["met5", 1.000, 87.080], ["met5", 4573.920, 87.080],
    ["met4", 4536.520, 1158.680], ["met4", 4536.520, 1.000], ["met4", 4481.320, 1158.680], ["met4", 4481.320, 1.000],
    ["met4", 4426.120, 1158.680], ["met4", 4426.120, 1.000], ["met4", 4370.920, 1158.680], ["met4", 4370.920, 1.000],
    ["met4", 4315.720, 1158.680], ["met4", 4315.720, 1.000], ["met4", 4260.520, 1158.680], ["met4", 4260.520, 1.000],
    ["met4", 4205.320, 1158.680], ["met4", 4205.320, 1.000], ["met4", 4150.120, 1158.680], ["met4", 4150.120, 1.000],
    ["met4", 4094.920, 1158.680], ["met4", 4094.920, 1.000], ["met4", 4039.720, 1158.680], ["met4", 4039.720, 1.000],
    ["met4", 3984.520, 1158.680], ["met4", 3984.520, 1.000], ["met4", 3929.320, 1158.680], ["met4", 3929.320, 1.000],
    ["met4", 3874.120, 1158.680], ["met4", 3874.120, 1.000], ["met4", 3818.920, 1158.680], ["met4", 3818.920, 1.000],
    ["met4", 3763.720, 1158.680], ["met4", 3763.720, 1.000], ["met4", 3708.520, 1158.680], ["met4", 3708.520, 1.000],
    ["met4", 3653.320, 1158.680], ["met4", 3653.320, 1.000], ["met4", 3598.120, 1158.680], ["met4", 3598.120, 1.000],
    ["met4", 3542.920, 1158.680], ["met4", 3542.920, 1.000], ["met4", 3487.720, 1158.680], ["met4", 3487.720, 1.000],
    ["met4", 3432.520, 1158.680], ["met4", 3432.520, 1.000], ["met4", 3377.320, 1158.680], ["met4", 3377.320, 1.000],
    ["met4", 3322.120, 1158.680], ["met4", 3322.120, 1.000], ["met4", 3266.920, 1158.680], ["met4", 3266.920, 1.000],
    ["met4", 3211.720, 1158.680], ["met4", 3211.720, 1.000], ["met4", 3156.520, 1158.680], ["met4", 3156.520, 1.000],
    ["met4", 3101.320, 1158.680], ["met4", 3101.320, 1.000], ["met4", 3046.120, 1158.680], ["met4", 3046.120, 1.000],
    ["met4", 2990.920, 1158.680], ["met4", 2990.920, 1.000], ["met4", 2935.720, 1158.680], ["met4", 2935.720, 1.000],
    ["met4", 2880.520, 1158.680], ["met4", 2880.520, 1.000], ["met4", 2825.320, 1158.680], ["met4", 2825.320, 1.000],
    ["met4", 2770.120, 1158.680], ["met4", 2770.120, 1.000], ["met4", 2714.920, 1158.680], ["met4", 2714.920, 1.000],
    ["met4", 2659.720, 1158.680], ["met4", 2659.720, 1.000], ["met4", 2604.520, 1158.680], ["met4", 2604.520, 1.000],
    ["met4", 2549.320, 1158.680], ["met4", 2549.320, 1.000], ["met4", 2494.120, 1158.680], ["met4", 2494.120, 1.000],
    ["met4", 2438.920, 1158.680], ["met4", 2438.920, 1.000], ["met4", 2383.720, 1158.680], ["met4", 2383.720, 1.000],
    ["met4", 2328.520, 1158.680], ["met4", 2328.520, 1.000], ["met4", 2273.320, 1158.680], ["met4", 2273.320, 1.000],
    ["met4", 2218.120, 1158.680], ["met4", 2218.120, 1.000], ["met4", 2162.920, 1158.680], ["met4", 2162.920, 1.000],
    ["met4", 2107.720, 1158.680], ["met4", 2107.720, 1.000], ["met4", 2052.520, 1158.680], ["met4", 2052.520, 1.000],
    ["met4", 1997.320, 1158.680], ["met4", 1997.320, 1.000], ["met4", 1942.120, 1158.680], ["met4", 1942.120, 1.000],
    ["met4", 1886.920, 1158.680], ["met4", 1886.920, 1.000], ["met4", 1831.720, 1158.680], ["met4", 1831.720, 1.000],
    ["met4", 1776.520, 1.000], ["met4", 1776.520, 1158.680], ["met4", 1721.320, 1158.680], ["met4", 1721.320, 1.000],
    ["met4", 1666.120, 1158.680], ["met4", 1666.120, 1.000], ["met4", 1610.920, 1158.680], ["met4", 1610.920, 1.000],
    ["met4", 1555.720, 1158.680], ["met4", 1555.720, 1.000], ["met4", 1500.520, 1158.680], ["met4", 1500.520, 1.000],
    ["met4", 1445.320, 1158.680], ["met4", 1445.320, 1.000], ["met4", 1390.120, 1158.680], ["met4", 1390.120, 1.000],
    ["met4", 1334.920, 1158.680], ["met4", 1334.920, 1.000], ["met4", 1279.720, 1.000], ["met4", 1279.720, 1158.680],
    ["met4", 1224.520, 1158.680], ["met4", 1224.520, 1.000], ["met4", 1169.320, 1158.680], ["met4", 1169.320, 1.000],
    ["met4", 1114.120, 1158.680], ["met4", 1114.120, 1.000], ["met4", 1058.920, 1158.680], ["met4", 1058.920, 1.000],
    ["met4", 1003.720, 1158.680], ["met4", 1003.720, 1.000], ["met4", 948.520, 1158.680], ["met4", 948.520, 1.000],
    ["met4", 893.320, 1158.680], ["met4", 893.320, 1.000], ["met4", 838.120, 1158.680], ["met4", 838.120, 1.000],
    ["met4", 782.920, 1158.680], ["met4", 782.920, 1.000], ["met4", 727.720, 1158.680], ["met4", 727.720, 1.000],
    ["met4", 672.520, 1158.680], ["met4", 672.520, 1.000], ["met4", 617.320, 1158.680], ["met4", 617.320, 1.000],
    ["met4", 562.120, 1158.680], ["met4", 562.120, 1.000], ["met4", 506.920, 1158.680], ["met4", 506.920, 1.000],
    ["met4", 451.720, 1158.680], ["met4", 451.720, 1.000], ["met4", 396.520, 1158.680], ["met4", 396.520, 1.000],
    ["met4", 341.320, 1158.680], ["met4", 341.320, 1.000], ["met4", 286.120, 1158.680], ["met4", 286.120, 1.000],
    ["met4", 230.920, 1158.680], ["met4", 230.920, 1.000], ["met4", 175.720, 1158.680], ["met4", 175.720, 1.000],
    ["met4", 120.520, 1158.680], ["met4", 120.520, 1.000], ["met4", 65.320, 1158.680], ["met4", 65.320, 1.000]
]
sources.VGND = [
    ["met5", 1.000, 1093.480], ["met5", 4573.920, 1093.480], ["met5", 1.000, 1039.080], ["met5", 4573.920, 1039.080],
    ["met5", 1.000, 984.680], ["met5", 4573.920, 984.680], ["met5", 1.000, 930.280], ["met5", 4573.920, 930.280],
    ["met5", 1.000, 875.880], ["met5", 4573.920, 875.880], ["met5", 1.000, 821.480], ["met5", 4573.920, 821.480],
    ["met5", 1.000, 767.080], ["met5", 4573.920, 767.080], ["met5", 1.000, 712.680], ["met5", 4573.920, 712.680],
    ["met5", 1.000, 658.280], ["met5", 4573.920, 658.280], ["met5", 1.000, 603.880], ["met5", 4573.920, 603.880],
    ["met5", 1.000, 549.480], ["met5", 4573.920, 549.480], ["met5", 1.000, 495.080], ["met5", 4573.920, 495.080],
    ["met5", 1.000, 440.680], ["met5", 4573.920, 440.680], ["met5", 1.000, 386.280], ["met5", 4573.920, 386.280],
    ["met5", 1.000, 331.880], ["met5", 4573.920, 331.880], ["met5", 1.000, 277.480], ["met5", 4573.920, 277.480],
    ["met5", 1.000, 223.080], ["met5", 4573.920, 223.080], ["met5", 1.000, 168.680], ["met5", 4573.920, 168.680],
    ["met5", 1.000, 114.280], ["met5", 4573.920, 114.280], ["met5", 1.000, 59.880], ["met5", 4573.920, 59.880],
    ["met4", 4564.120, 1.000], ["met4", 4564.120, 1158.680], ["met4", 4508.920, 1158.680], ["met4", 4508.920, 1.000],
    ["met4", 4453.720, 1158.680], ["met4", 4453.720, 1.000], ["met4", 4398.520, 1158.680], ["met4", 4398.520, 1.000],
    ["met4", 4343.320, 1158.680], ["met4", 4343.320, 1.000], ["met4", 4288.120, 1158.680], ["met4", 4288.120, 1.000],
    ["met4", 4232.920, 1158.680], ["met4", 4232.920, 1.000], ["met4", 4177.720, 1158.680], ["met4", 4177.720, 1.000],
    ["met4", 4122.520, 1158.680], ["met4", 4122.520, 1.000], ["met4", 4067.320, 1158.680], ["met4", 4067.320, 1.000],
    ["met4", 4012.120, 1158.680], ["met4", 4012.120, 1.000], ["met4", 3956.920, 1158.680], ["met4", 3956.920, 1.000],
    ["met4", 3901.720, 1158.680], ["met4", 3901.720, 1.000], ["met4", 3846.520, 1158.680], ["met4", 3846.520, 1.000],
    ["met4", 3791.320, 1158.680], ["met4", 3791.320, 1.000], ["met4", 3736.120, 1158.680], ["met4", 3736.120, 1.000],
    ["met4", 3680.920, 1158.680], ["met4", 3680.920, 1.000], ["met4", 3625.720, 1158.680], ["met4", 3625.720, 1.000],
    ["met4", 3570.520, 1158.680], ["met4", 3570.520, 1.000], ["met4", 3515.320, 1158.680], ["met4", 3515.320, 1.000],
    ["met4", 3460.120, 1158.680], ["met4", 3460.120, 1.000], ["met4", 3404.920, 1158.680], ["met4", 3404.920, 1.000],
    ["met4", 3349.720, 1158.680], ["met4", 3349.720, 1.000], ["met4", 3294.520, 1158.680], ["met4", 3294.520, 1.000],
    ["met4", 3239.320, 1158.680], ["met4", 3239.320, 1.000], ["met4", 3184.120, 1158.680], ["met4", 3184.120, 1.000],
    ["met4", 3128.920, 1158.680], ["met4", 3128.920, 1.000], ["met4", 3073.720, 1158.680], ["met4", 3073.720, 1.000],
    ["met4", 3018.520, 1158.680], ["met4", 3018.520, 1.000], ["met4", 2963.320, 1158.680], ["met4", 2963.320, 1.000],
    ["met4", 2908.120, 1158.680], ["met4", 2908.120, 1.000], ["met4", 2852.920, 1158.680], ["met4", 2852.920, 1.000],
    ["met4", 2797.720, 1158.680], ["met4", 2797.720, 1.000], ["met4", 2742.520, 1158.680], ["met4", 2742.520, 1.000],
    ["met4", 2687.320, 1158.680], ["met4", 2687.320, 1.000], ["met4", 2632.120, 1158.680], ["met4", 2632.120, 1.000],
    ["met4", 2576.920, 1158.680], ["met4", 2576.920, 1.000], ["met4", 2521.720, 1158.680], ["met4", 2521.720, 1.000],
    ["met4", 2466.520, 1158.680], ["met4", 2466.520, 1.000], ["met4", 2411.320, 1158.680], ["met4", 2411.320, 1.000],
    ["met4", 2356.120, 1158.680], ["met4", 2356.120, 1.000], ["met4", 2300.920, 1158.680], ["met4", 2300.920, 1.000],
    ["met4", 2245.720, 1158.680], ["met4", 2245.720, 1.000], ["met4", 2190.520, 1158.680], ["met4", 2190.520, 1.000],
    ["met4", 2135.320, 1158.680], ["met4", 2135.320, 1.000], ["met4", 2080.120, 1158.680], ["met4", 2080.120, 1.000],
    ["met4", 2024.920, 1158.680], ["met4", 2024.920, 1.000], ["met4", 1969.720, 1158.680], ["met4", 1969.720, 1.000],
    ["met4", 1914.520, 1158.680], ["met4", 1914.520, 1.000], ["met4", 1859.320, 1158.680], ["met4", 1859.320, 1.000],
    ["met4", 1804.120, 1158.680], ["met4", 1804.120, 1.000], ["met4", 1748.920, 1158.680], ["met4", 1748.920, 1.000],
    ["met4", 1693.720, 1158.680], ["met4", 1693.720, 1.000], ["met4", 1638.520, 1158.680], ["met4", 1638.520, 1.000],
    ["met4", 1583.320, 1158.680], ["met4", 1583.320, 1.000], ["met4", 1528.120, 1158.680], ["met4", 1528.120, 1.000],
    ["met4", 1472.920, 1158.680], ["met4", 1472.920, 1.000], ["met4", 1417.720, 1158.680], ["met4", 1417.720, 1.000],
    ["met4", 1362.520, 1158.680], ["met4", 1362.520, 1.000], ["met4", 1307.320, 1158.680], ["met4", 1307.320, 1.000],
    ["met4", 1252.120, 1158.680], ["met4", 1252.120, 1.000], ["met4", 1196.920, 1158.680], ["met4", 1196.920, 1.000],
    ["met4", 1141.720, 1158.680], ["met4", 1141.720, 1.000], ["met4", 1086.520, 1158.680], ["met4", 1086.520, 1.000],
    ["met4", 1031.320, 1158.680], ["met4", 1031.320, 1.000], ["met4", 976.120, 1158.680], ["met4", 976.120, 1.000],
    ["met4", 920.920, 1158.680], ["met4", 920.920, 1.000], ["met4", 865.720, 1158.680], ["met4", 865.720, 1.000],
    ["met4", 810.520, 1158.680], ["met4", 810.520, 1.000], ["met4", 755.320, 1.000], ["met4", 755.320, 1158.680],
    ["met4", 700.120, 1158.680], ["met4", 700.120, 1.000], ["met4", 644.920, 1158.680], ["met4", 644.920, 1.000],
    ["met4", 589.720, 1158.680], ["met4", 589.720, 1.000], ["met4", 534.520, 1158.680], ["met4", 534.520, 1.000],
    ["met4", 479.320, 1158.680], ["met4", 479.320, 1.000], ["met4", 424.120, 1158.680], ["met4", 424.120, 1.000],
    ["met4", 368.920, 1158.680], ["met4", 368.920, 1.000], ["met4", 313.720, 1158.680], ["met4", 313.720, 1.000],
    ["met4", 258.520, 1158.680], ["met4", 258.520, 1.000], ["met4", 203.320, 1158.680], ["met4", 203.320, 1.000],
    ["met4", 148.120, 1158.680], ["met4", 148.120, 1.000], ["met4", 92.920, 1158.680], ["met4", 92.920, 1.000],
    ["met4", 37.720, 1.000], ["met4", 37.720, 1158.680]
]
