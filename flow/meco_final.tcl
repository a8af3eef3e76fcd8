set checkpoint 5_meco_route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports
check_antennas -report_file $build_dir/reports/meco_antennas.rpt

# The start's fill stands, since no cell moved. A gap or overlap would show here.
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match FILLER* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/6_final.v

# parasitics and timing on the ECO budgets
set ::clock_tree_built 1
read_sdc $::env(MECO_SDC_FILE)
set summary $build_dir/reports/meco_final_timing.txt
file delete $summary
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_timing "metal-only final" $summary
report_clock_skew > $build_dir/reports/meco_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/meco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/meco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/meco_electrical.rpt

# changed paths
# Worst setup and hold slack of the paths through each changed net, at each corner. A net that
# only ties pins carries no path.
set file [open $build_dir/meco_route_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set paths [open $build_dir/reports/meco_paths.txt w]
puts $paths [format "%-32s %12s %12s %12s %12s" net "SS setup ps" "SS hold ps" "FF setup ps" "FF hold ps"]
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "changed net $name is not in the timing graph"
    }
    set row [list $name]
    foreach corner {slow fast} {
        foreach delay {max min} {
            set ends [find_timing_paths -through $net -path_delay $delay -corner $corner]
            if {[llength $ends] == 0} {
                lappend row "no path"
            } else {
                lappend row [format "%.1f" [get_property [lindex $ends 0] slack]]
            }
        }
    }
    puts $paths [format "%-32s %12s %12s %12s %12s" {*}$row]
}
close $paths

# clock nets, for the capacitance comparison with the base
set file [open $build_dir/reports/clock_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $file [$net getName]
    }
}
close $file
