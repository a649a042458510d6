lassign $argv out build threads range_correlators kind sdc
set repository [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $threads

# libraries, the macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build/kit/$macro.lib
}
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Scan flops come in after the floorplan, so synthesis maps only to flops whose scan twin the
# swap knows. Latches and plain clock gates have no place in the design.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp_*
}

# Registers keep their names, polarity and number, so that the constraints, the sign-off
# comparison with the RTL and the equivalence check find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$range_correlators ne ""} {
    read_rtl -top cittern_nav -parameter RANGE_CORRELATORS=$range_correlators [lsort [glob $out/rtl/*.sv]]
} else {
    read_rtl -top cittern_nav [lsort [glob $out/rtl/*.sv]]
}

# The count by unit optimizes across the module borders as the flat run does and only groups the
# cells by module afterwards.
if {$kind eq "units"} {
    set_keep_hierarchy -all -across
}
link_design cittern_nav
read_sdc -read_dir /opt/signoff $repository/$sdc

synthesize -stages $out/stages

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/cittern_nav.v
if {$kind eq "units"} {
    write_netlist -flat -paths $out/cittern_nav_paths.v
}
