if {$::env(PLACE_STEP) eq "global"} {
    set checkpoint 2_scan
} else {
    set checkpoint 3_2_scan
}
source [file dirname [info script]]/common.tcl
read_sdc $::env(SDC_FILE)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$::env(PLACE_STEP) eq "global"} {
    # The return crossbar's wires converge on the centre of the middle band, so that area
    # is held to a lower cell density than the rest. The partial blockage is removed once the
    # cells are spread, because the detailed placer would take it for a hard one.
    set core [$block getCoreArea]
    set band_low [$core yMin]
    set band_high [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} {
            set band_low [expr {max($band_low, [$box yMax])}]
        } else {
            set band_high [expr {min($band_high, [$box yMin])}]
        }
    }
    set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
    set centre_y [expr {double($band_low + $band_high) / 2 / $dbu}]
    set half_width [expr {double([$core dx]) / 6 / $dbu}]
    set half_height [expr {double($band_high - $band_low) / 4 / $dbu}]
    set centre [create_blockage -max_density 60 -region [list \
        [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
        [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]]]

    global_placement -timing_driven -routability_driven -density 0.60
    odb::dbBlockage_destroy $centre
    write_db $build_dir/3_1_global.odb
    exit
}

# ports, electrical repair and legal placement
# The functional constraints hold scan_en at 0, and repair_design leaves a constant net alone.
# It is freed for the repair so that the scan enable of every flop gets its buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement

# A buffer of 61 loads met its slew at placement and reached 318 ps of the 320 ps limit once
# routed, where its wire grew. Nets are split at 40 loads here, for this repair only. The
# 40-load buffers of that split then met 320 ps at placement and global route but reached
# 325 ps once routed, so the repair works to 10% below the slew and capacitance limits.
set_max_fanout 40 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 4
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/3_place.odb

# reports
file mkdir $build_dir/reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/place_setup.rpt
report_worst_slack -max
report_tns -digits 1
report_design_area
global_route -allow_congestion -congestion_report_file $build_dir/reports/place_congestion.rpt -verbose
