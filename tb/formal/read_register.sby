[tasks]
history
history_fails
read_flag
read_flag_fails

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
history: read_slang -D HISTORY formal_models.sv fp32_fma.sv fp32_to_int.sv nav_filter_sequencer.sv sram_256x32.sv sram_512x32.sv nav_filter.sv read_register_proof.sv --top read_register_proof
history_fails: read_slang -D HISTORY_FAULT formal_models.sv fp32_fma.sv fp32_to_int.sv nav_filter_sequencer.sv sram_256x32.sv sram_512x32.sv nav_filter.sv read_register_proof.sv --top read_register_proof
read_flag: read_slang -D READ_FLAG formal_models.sv fp32_fma.sv fp32_to_int.sv nav_filter_sequencer.sv sram_256x32.sv sram_512x32.sv nav_filter.sv read_register_proof.sv --top read_register_proof
read_flag_fails: read_slang -D READ_FLAG_FAULT formal_models.sv fp32_fma.sv fp32_to_int.sv nav_filter_sequencer.sv sram_256x32.sv sram_512x32.sv nav_filter.sv read_register_proof.sv --top read_register_proof
prep -top read_register_proof
cutpoint -blackbox

[files]
read_register_proof.sv
formal_models.sv
rtl/fp32_fma.sv
rtl/fp32_to_int.sv
rtl/nav_filter_sequencer.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/nav_filter.sv
