SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck
PICTURE := openroad

# messages that fail a stage: a constraint that names nothing
SYNTHESIS_REFUSED := SDC-002\] .*(nothing is named|names nothing)
ROUTER_REFUSED := ^\[WARNING STA-[0-9]+\] .* not found\.

# synthesis against the functional constraints: run_synthesis(out folder, flat or units)
run_synthesis = { $(SYNTHESIS) tools/synth.tcl $(abspath $(1)) $(BUILD) $(THREADS) "$(RANGE_CORRELATORS)" $(2) $(FUNC_SDC) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }; }
refuse_synthesis = { ! grep -E '$(SYNTHESIS_REFUSED)' $(1)/synth.log || { echo "a constraint matches nothing"; false; }; }

# one stage of the layout: run_layout(script, log)
run_layout = { $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(2) | tail -5; false; }; } && \
	{ ! grep -E '$(ROUTER_REFUSED)' $(2) || { echo "a constraint matches nothing"; false; }; }

# The hand-off parasitics come from the open extractor that sign-off runs, on the routed DEF,
# because the router's extraction reads more capacitance on every pin than sign-off does.
# run_extraction(script, log)
EXTRACTOR := openroad
run_extraction = { $(EXTRACTOR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	&& ! grep -E '^\[ERROR|^Error' $(2) || { tail -5 $(2); false; }; }

# The repair check times in the open timer that sign-off runs, because the router's timer leaves
# pins that case analysis holds constant out of its slew check (3 of the 14 pins over the limit in
# shift mode on the last repair of release 2.1) and its delays differ from sign-off's by a few
# picoseconds. run_open_timing(script, log)
TIMER := openroad
run_open_timing = { $(TIMER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	&& ! grep -E '^\[ERROR|^Error' $(2) || { tail -5 $(2); false; }; }

# pictures come from the open tools, which read the DEF
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# equivalence of the scan netlist of the layout with the RTL, scan ports off both sides:
# run_reference(reference, log, sources)
run_reference = $(SYNTHESIS) ref --top cittern_nav $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
	$(if $(RANGE_CORRELATORS),-G RANGE_CORRELATORS=$(RANGE_CORRELATORS)) -o $(1) $(3) > $(2) 2>&1
run_equivalence = cd $(1) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1

# four-state simulation of the reset: run_xcheck(design files, log, plusargs)
SIMULATOR := poppy
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog
run_xcheck = $(SIMULATOR) sim -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(1) tb/xcheck/reset_xcheck_tb.sv \
	--top reset_xcheck_tb $(3) > $(2) 2>&1; grep -q '^XCHECK PASS' $(2)

# shift through every scan chain of a netlist with its chains stitched: run_scan(log, plusargs)
run_scan = $(SIMULATOR) sim -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(LAYOUT_NETLIST) \
	tb/xcheck/scan_shift_tb.sv --top scan_shift_tb $(2) > $(1) 2>&1; grep -q '^SCAN PASS' $(1)

# bench runs with the probes that reach inside the design: run_probe(log, plusargs)
run_probe = $(SIMULATOR) sim --threads 1 --build-threads 1 -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= -v $(CELL_MODELS)/primitives.v \
	-v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(RTL_FILES) $(BENCH_FILES) tb/probes/accel_step_check.sv tb/probes/probe_tb.sv --top probe_tb $(2) > $(1) 2>&1

# the macros preloaded, every chain shifted, the macros read back: run_macro_shift(netlist, log, plusargs)
run_macro_shift = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(1) tb/probes/macro_shift_tb.sv --top macro_shift_tb $(3) > $(2) 2>&1; \
	grep -q '^MACRO SHIFT PASS' $(2)

# Release 1.3's RTL against release 2.3's synthesized netlist, since the golden must be word level
# and the other side a netlist. The reference keeps the scan outputs, which the netlist before
# stitching also has: run_release_reference(reference, log, sources)
run_release_reference = $(SYNTHESIS) ref --top cittern_nav $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) --threads $(THREADS) \
	$(if $(RANGE_CORRELATORS),-G RANGE_CORRELATORS=$(RANGE_CORRELATORS)) -o $(1) $(3) > $(2) 2>&1

# A macro pin that is left unconnected in both designs is no compare point: set_pins_aside(pins, design, copy)
close_paren := )
set_pins_aside = sed -E -e '' $(foreach pin,$(1),-e 's/\.$(pin)\([^$(close_paren)]*\)/.$(pin)()/') $(2) > $(3)

# the carry run with loads placed after Ka dumps, on given design and bench files:
# run_tag_probe(design files, bench files, log, plusargs)
run_tag_probe = $(SIMULATOR) sim --threads 1 --build-threads 1 -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= -v $(CELL_MODELS)/primitives.v \
	-v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(1) $(2) tb/probes/probe_tb.sv tb/probes/tag_hold_tb.sv --top tag_hold_tb +test=carry $(4) > $(3) 2>&1

# one run of the testbench on given design and bench files: run_bench(design files, bench files, log, plusargs)
run_bench = $(SIMULATOR) sim --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= -v $(CELL_MODELS)/primitives.v \
	-v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(1) $(2) --top cittern_nav_tb $(4) > $(3) 2>&1
