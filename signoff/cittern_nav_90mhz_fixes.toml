include = "signoff/cittern_nav_90mhz_low_power.limits.toml"
name = "cittern_nav_90mhz_fixes"

# Release 2.3, release 2.1 with the RTL fixes: release 2.1's patched sources with the fix patches,
# laid out from synthesis in a build folder of its own with release 2.1's settings. Its design file
# is written from that of the patched sources with every run at the grade's clocks.
design = "$build/fixes_90mhz/design.json"

[vars]
build = "build"

[files]
synth = "$build/fixes_90mhz/synth/cittern_nav.v"
def = "$build/fixes_90mhz/final/cittern_nav.def"
gds = "$build/fixes_90mhz/final/cittern_nav.gds"

[[mode]]
name = "func"
sdc = ["constraints/cittern_nav_90mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cittern_nav_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/fixes_90mhz/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/fixes_90mhz/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
