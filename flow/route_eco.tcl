set checkpoint 5_2_repair
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
file mkdir $build_dir/reports
set summary $build_dir/reports/route_eco_timing.txt
file delete $summary

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco_before.spef
}
report_corner_timing "before the slew ECO" $summary

# buffers that miss the slew target on routed wires
# The fanout repair at placement leaves buffers of up to 40 loads, which the estimates pass
# and a few of which reach the 320 ps limit of the library once routed. A swap to SLVT is
# not enough for them, so each buffer whose loads see more than 300 ps is replaced by one
# two sizes larger of the same threshold, and its nets are routed again.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set slew_report [sta::redirect_string_end]
set buffers [dict create]
set others [dict create]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        if {[get_property $driver is_clock]} continue
        set inst [get_full_name [$driver instance]]
        if {[regexp {^BUFx\d+f?_ASAP7_75t_(L|SL)$} [get_property [$driver instance] ref_name]]} {
            dict set buffers $inst 1
        } else {
            dict set others $inst 1
        }
    }
}
puts "buffers over 300 ps: [dict size $buffers]"
if {[dict size $others] > 0} {
    puts "drivers over 300 ps that are not buffers, left as they are: [dict keys $others]"
}

set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set db [ord::get_db]
set resized {}
foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    regexp {^(BUFx\d+f?)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt
    set index [lsearch $sizes $size]
    if {$index < 0} {
        error "no larger buffer listed for $name ([[$inst getMaster] getName])"
    }
    set index [expr {min($index + 2, [llength $sizes] - 1)}]
    set master [$db findMaster [lindex $sizes $index]_ASAP7_75t_$vt]
    puts "slew ECO: $name [[$inst getMaster] getName] -> [$master getName]"
    lappend resized [list $inst $master]
}

# Every other cell is locked while the larger buffers are legalized, so that only they and
# their nets change.
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set nets {}
foreach entry $resized {
    lassign $entry inst master
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
check_placement -verbose

# detailed route of the changed nets, at the thread count of the routing stage
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $build_dir/reports/route_eco_drc.rpt \
    -verbose 1
set violations 0
if {[file exists $build_dir/reports/route_eco_drc.rpt]} {
    set file [open $build_dir/reports/route_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "slew ECO: [llength $resized] buffers resized, [llength [lsort -unique $nets]] nets routed again, $violations router markers"
write_db $build_dir/5_3_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_corner_timing "after the slew ECO" $summary
set_max_transition 320 [current_design]
report_check_types -max_slew -violators -corner slow
