set checkpoint 6_final
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set summary $build_dir/reports/eco_final_timing.txt
file delete $summary

# A session of its own, because extraction drops the router's patches from the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_timing "ECO final" $summary
report_clock_skew > $build_dir/reports/eco_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_electrical.rpt

# clock nets, for the capacitance comparison with the base
set file [open $build_dir/reports/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $file [$net getName]
    }
}
close $file
