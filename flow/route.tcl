set checkpoint 4_cts
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_wire_rc -clock -layer M5
file mkdir $build_dir/reports
set summary $build_dir/reports/route_timing.txt
file delete $summary

# global route
# At placement M3 carried 46% of its tracks and M2 35%, against about 20% on M4 and M5 and
# under 5% on M6 and M7. The lower layers are derated harder so that long wires move up and
# detailed routing has room for pin access on M2 and M3.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing "global route" $summary

# repair on global route parasitics
# scan_en is freed for the electrical repair and the hold repair, as at placement and CTS.
# Setup repair again covers only the worst tenth of the failing endpoints, to bound its run time.
# Routed hold at FF came out 14 ps below this estimate at the mirror 1 chip enable, so the
# hold margin is 20 ps here.
# The electrical repair keeps the margin of placement: without it, 40-load nets that this repair
# had left at 320 ps or less came out at up to 324.8 ps once routed.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corner_timing "global route after repair" $summary

# antennas
# The ASAP7 technology LEF carries no antenna rules and the kit has no diode cell, so the
# repair runs only if the check finds something.
if {[check_antennas -report_file $build_dir/reports/route_antennas_global.rpt] > 0} {
    repair_antennas
}

write_db $build_dir/5_1_grt.odb

# detailed route
# The thread count is fixed by the make variable, since the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set file [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "detailed route violations: $violations"

# A database with violations is still written, so that fill, GDS and sign-off can run on it and
# the markers can be read in the layout. Sign-off's DRC judges it.
write_db $build_dir/5_route.odb

# reports on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_timing "detailed route" $summary
unset_case_analysis [get_ports scan_en]
report_corner_timing "detailed route, scan_en free" $summary
set_case_analysis 0 [get_ports scan_en]
report_clock_skew > $build_dir/reports/route_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/route_hold.rpt
