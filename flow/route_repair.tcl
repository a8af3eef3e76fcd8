set checkpoint 5_route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $build_dir/reports
set summary $build_dir/reports/repair_timing.txt
file delete $summary
set block [ord::get_db_block]

# routed parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_corner_timing "routed" $summary

# setup by threshold voltage alone
# A cell swapped for its SLVT twin keeps its outline and pins, so the routed wires stand and
# no cell moves.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp
report_corner_timing "after threshold swaps" $summary

# hold endpoints left by the routed wires
# Each endpoint under 5 ps of hold slack at FF gets one buffer right before its pin. The other
# cells are locked while the new ones are legalized, so only the nets at those pins are
# routed again. scan_en is free, so that the shift paths are seen too.
unset_case_analysis [get_ports scan_en]
set short_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    lappend short_pins [get_property $path endpoint]
}
set_case_analysis 0 [get_ports scan_en]
puts "hold endpoints under 5 ps: [llength $short_pins]"

if {[llength $short_pins] > 0} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -start_incremental

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set rerouted {}
    set index 0
    foreach pin $short_pins {
        set load [sta::sta_to_db_pin $pin]
        set net [$load getNet]
        lappend rerouted $net
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
            -buffer_name holdbuf_routed_${index}_ -net_name holdnet_routed_${index}_
        puts "hold buffer before [get_full_name $pin]"
        incr index
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $build_dir/reports/repair_drc.rpt -verbose 1
    set violations 0
    if {[file exists $build_dir/reports/repair_drc.rpt]} {
        set file [open $build_dir/reports/repair_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    puts "detailed route violations after the hold buffers: $violations"
}

check_placement -verbose
write_db $build_dir/5_2_repair.odb
