set checkpoint 5_route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $build_dir/reports
set summary $build_dir/reports/repair_timing.txt
file delete $summary

# routed parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_corner_timing "routed" $summary

# setup by threshold voltage alone
# A cell swapped for its SLVT twin keeps its outline and pins, so the routed wires stand and
# no cell moves. Only the swap is allowed here, because anything that moves a cell would need
# a new detailed route.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp
report_corner_timing "after threshold swaps" $summary

# The database is checked for anything other than a swap before it is written.
check_placement -verbose
write_db $build_dir/5_2_repair.odb
