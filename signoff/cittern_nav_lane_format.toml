include = "signoff/cittern_nav.limits.toml"
name = "cittern_nav_lane_format"

# Release 1.2, the lane sample format as an ECO on the routed layout of release 1.1. The patched
# sources are a copy under the build folder, and everything below the files and the frozen
# layout repeats the configuration of release 1.1.
design = "$build/lane_format/source/design.json"

[vars]
build = "build"

[files]
synth = "$build/lane_format/synth/cittern_nav.v"
def = "$build/lane_format/final/cittern_nav.def"
gds = "$build/lane_format/final/cittern_nav.gds"

# Release 1.1's layout holds its ports, pins, outline, placement and clock tree. The patch sweeps
# the read-back gates of CONTROL bits 5:4 that the new cones leave without a load, and adds the
# flops of the format to free leaves of the core clock tree.
[frozen]
start = "$build/final/cittern_nav.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the new flops, on free core clock leaves
    "u_ka.control[4]*", "u_ka.control[5]*", "u_ka.held_half*", "u_ka.half_held*", "u_ka.break_delayed*",
    "u_x.control[4]*", "u_x.control[5]*", "u_x.held_half*", "u_x.half_held*", "u_x.break_delayed*",
    # swept by the patch, written by scripts/frozen_except.py from the patch stage's cell report
    "_087365_",
    "_087481_",
    "_087514_",
    "_087515_",
    "_087516_",
    "_087517_",
    "_087518_",
    "_087519_",
    "_087520_",
    "_093098_",
    "_093099_",
    "_093100_",
    "_093101_",
    "_093102_",
    "_093103_",
    "_093104_",
    "_093105_",
    "_093106_",
    "_093107_",
    "_093269_",
    "_093274_",
    "_093277_",
    "_093545_",
    "_093546_",
    "_093547_",
    "_093548_",
    "_093550_",
    "_093626_",
    "_093991_",
    "_097362_",
    "_097363_",
    "_097364_",
    "_097417_",
    "_097537_",
    "_097538_",
    "_097539_",
    "_097540_",
    "_097543_",
    "_097544_",
    "_097545_",
    "_097546_",
    "_097642_",
    "_101187_",
    "_101188_",
    "_101189_",
    "_101190_",
    "_101191_",
    "_101192_",
    "_101193_",
    "_101194_",
    "_101195_",
    "_101292_",
    "_101293_",
    "_103396_",
    "_105542_",
    "_105543_",
    "_106658_",
    "load_slew36777",
    "load_slew37562",
    "load_slew37612",
    "load_slew37629",
    "load_slew49671",
    "rebuffer18033",
    "rebuffer18034",
    "rebuffer19011",
    "rebuffer19012",
    "rebuffer19261",
    "rebuffer19263",
    "rebuffer19264",
    "rebuffer19296",
    "rebuffer19425",
    "rebuffer20090",
    "rebuffer20091",
    "rebuffer20092",
    "rebuffer20263",
    "rebuffer20276",
    "rebuffer20286",
    "rebuffer20288",
    "rebuffer20636",
    "rebuffer20727",
    "rebuffer20833",
    "rebuffer20856",
    "rebuffer20910",
    "rebuffer21339",
    "rebuffer22691",
    "rebuffer22692",
    "rebuffer22774",
    "rebuffer23036",
    "rebuffer34736",
    "rebuffer34737",
    "rebuffer34768",
    "rebuffer34889",
    "rebuffer34890",
    "rebuffer34956",
    "rebuffer34957",
    "rebuffer35493",
    "remap43542",
    "remap44266",
    "remap44267",
    "remap44269",
    "remap44644",
    "remap44727",
    "remap45298",
    "remap45577",
    "remap48455",
    "remap48602",
    "remap48603",
    "remap48767",
    "remap48768",
    "remap48950",
]
reason = "the new flops of the format join free core clock leaves, and the read-back gates of CONTROL bits 5:4 that the new cones replace are left without a load and swept, with the buffers and diodes on their nets"

# goals from the estimate of the patch, written down before its first layout run
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "cells_removed"
max = 220

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/cittern_nav_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cittern_nav_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "exc_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*"]
reason = "the kit's 0.04 ns transition limit on the SRAM address pins is met by no cell, on port 0 and on the tied address of the unused port 1; the constraints hold these nets to 0.5 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ka_fifo.write_gray", "u_ka_fifo.read_gray", "u_x_fifo.write_gray", "u_x_fifo.read_gray"]
reason = "Gray pointers of the sample FIFOs, one bit changing per step, each bit through a dual-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ka_fifo.break_toggle", "u_ka_fifo.overflow_toggle", "u_x_fifo.break_toggle", "u_x_fifo.overflow_toggle"]
reason = "break and overflow events cross as toggles, each through a dual-flop synchronizer and an edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_ka_reset_sync.second_stage", "u_x_reset_sync.second_stage"]
reason = "the lane side's release from the core reset reaches the FIFO's read side as a level through a dual-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ka_fifo.storage", "u_x_fifo.storage"]
to = ["u_ka_fifo.read_data", "u_x_fifo.read_data"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "the core reset pin is asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ka_lane_rst_n", "x_lane_rst_n"]
reason = "each lane reset pin enters its lane domain only through a two-flop synchronizer clocked by the lane clock"
