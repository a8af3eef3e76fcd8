set checkpoint 5_3_stubs
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $build_dir/reports
set summary $build_dir/reports/final_timing.txt
file delete $summary

# fill
# Only plain fillers go in. The decap cells carry M1 shapes of their own, and placed after
# routing they can break spacing to the router's wires. Each threshold voltage needs its own
# fillers, so that the implant layers stay continuous along a row.
set fillers {}
foreach vt $::env(PNR_VTS) {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# global_connect passes over dont_touch cells, so the spare gates' own flag is lifted while
# the supplies are connected.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/6_final.v

# parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_timing "final" $summary
unset_case_analysis [get_ports scan_en]
report_corner_timing "final, scan_en free" $summary
set_case_analysis 0 [get_ports scan_en]
report_clock_skew > $build_dir/reports/final_skew.rpt
report_clock_latency >> $build_dir/reports/final_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/final_hold.rpt
