[tasks]
sram_512x32
sram_256x32

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# The gate model is read on its own, because its file also holds the macros as black boxes, whose
# pins the check cannot name.
read_slang formal_models.sv --top clock_gate
sram_512x32: read_slang macro_pins.sv sram_512x32.sv sram_256x32.sv macro_gate_proof.sv --top macro_gate_proof -G WORDS=512
sram_256x32: read_slang macro_pins.sv sram_512x32.sv sram_256x32.sv macro_gate_proof.sv --top macro_gate_proof -G WORDS=256
prep -top macro_gate_proof

[files]
formal_models.sv
macro_pins.sv
macro_gate_proof.sv
$MACRO_GATE_RTL/sram_512x32.sv
$MACRO_GATE_RTL/sram_256x32.sv
