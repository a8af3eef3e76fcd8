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
# The repairer's own threshold swap stopped with signal 11 in the global router's callback on
# swapMaster, so the swaps are made here with replace_cell. Each round swaps every LVT cell
# but flops and clock gates on the paths with less than 5 ps of setup slack at SS.
set swapped_total 0
for {set round 1} {$round <= 10} {incr round} {
    set swap_cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow \
            -group_path_count 200 -endpoint_path_count 5 -slack_max 5] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {$name eq ""} continue
            set cell [get_property [get_cells $name] ref_name]
            if {[string match SDF* $cell] || [string match ICG* $cell] || ![string match *_ASAP7_75t_L $cell]} continue
            dict set swap_cells $name $cell
        }
    }
    if {[dict size $swap_cells] == 0} break
    dict for {name cell} $swap_cells {
        replace_cell [get_cells $name] [regsub {_L$} $cell {_SL}]
    }
    incr swapped_total [dict size $swap_cells]
    puts "threshold swap round $round: [dict size $swap_cells] cells"
}
puts "cells swapped to SLVT for setup: $swapped_total"
report_corner_timing "after threshold swaps" $summary

# slew on routed wires
# The electrical repair ran on global-route estimates, and a few routed nets come out near the
# 320 ps limit of the library. The drivers of pins over 300 ps are swapped for their SLVT
# twins, which drive harder in the same outline. Clock drivers are left alone.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers [dict create]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        if {![get_property $driver is_clock]} {
            dict set slew_drivers [get_full_name [$driver instance]] 1
        }
    }
}
set swapped 0
foreach name [dict keys $slew_drivers] {
    set cell [get_property [get_cells $name] ref_name]
    if {![string match *_ASAP7_75t_L $cell]} continue
    replace_cell [get_cells $name] [regsub {_L$} $cell {_SL}]
    incr swapped
}
puts "drivers of pins over 300 ps swapped to SLVT: $swapped"
report_check_types -max_slew -violators

# ECO port reserve
# The base keeps 130 ps of setup slack on the sel_ and val_ port paths, because the ECO adds
# 100 ps to their external delays. Every LVT cell on such a path with less than 145 ps is
# swapped for its SLVT twin. Flops and clock gates keep their threshold, so that no clock
# arrival moves.
set reserve_paths [list \
    [list -from [get_ports {sel_valid sel_bits* val_ready}]] \
    [list -to [get_ports {sel_ready val_valid val_data* val_count* val_last}]]]
set reserve_cells [dict create]
foreach selection $reserve_paths {
    foreach path_end [find_timing_paths {*}$selection -path_delay max -corner slow \
            -group_path_count 1000 -endpoint_path_count 20 -slack_max 145] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {$name ne ""} {
                dict set reserve_cells $name 1
            }
        }
    }
}
set swapped 0
foreach name [dict keys $reserve_cells] {
    set cell [get_property [get_cells $name] ref_name]
    if {[string match SDF* $cell] || [string match ICG* $cell] || ![string match *_ASAP7_75t_L $cell]} continue
    replace_cell [get_cells $name] [regsub {_L$} $cell {_SL}]
    incr swapped
}
puts "port path cells swapped to SLVT: $swapped"
report_corner_timing "after port path swaps" $summary

# The database is checked for anything other than a swap before it is written.
check_placement -verbose
write_db $build_dir/5_2_repair.odb
