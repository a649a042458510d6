include = "signoff/cittern_nav.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cittern_nav.v"
def = "build/final/cittern_nav.def"
gds = "build/final/cittern_nav.gds"

[[mode]]
name = "func"
sdc = ["constraints/cittern_nav_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cittern_nav_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
