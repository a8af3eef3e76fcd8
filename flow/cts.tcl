set checkpoint 3_place
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
read_sdc $::env(SDC_FILE)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is about 51 ohm/um, while the tree is routed on M4 to M7
# and M5 has 19. The stock figure makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build_dir/reports
set summary $build_dir/reports/cts_timing.txt
file delete $summary

# sram clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops. They are taken off the clock net here and fed from the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

# Port that drives a clock buffer through buffers alone, or nothing when a clock gate lies between.
proc ungated_root {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || [$inst findITerm A] eq "NULL"} {
            return ""
        }
    }
}

# ungated leaf buffers of clk
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0 || [ungated_root $inst] ne "clk"} continue
    lappend leaves $inst
}
puts "ungated clk leaf buffers: [llength $leaves]"

# Each SRAM gets a buffer of its own, driven from the input net of the nearest ungated leaf
# buffer and placed beside the SRAM's clock pin. Its clock then arrives with the leaf's flops,
# and neither the long wire to the macro edge nor the 25 fF pin loads a leaf net.
foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set box [$sram getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - round(4.0 * $dbu) - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + round(4.0 * $dbu)}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clock from the net of %s, %.1f um away" [$sram getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# scan order by clock leaf
# Chains were stitched by location before the tree existed, so neighbours in a chain can sit on
# leaves of different delay, and nearly every such shift path then needs hold buffers. Each chain
# is reordered so that the flops of one leaf net follow each other, in the order in which the
# leaves are first met. The first and last flops keep their places, so the scan ports and the
# rule on the chain's last stage are untouched.
set old_chains [open $build_dir/scan_chains.txt]
set new_chains [open $build_dir/4_cts_scan_chains.txt w]
set hops_before 0
set hops_after 0
while {[gets $old_chains line] >= 0} {
    set names [lrange $line 4 end]
    set insts [lmap name $names {$block findInst $name}]
    set leaf_order [dict create]
    set previous_leaf ""
    foreach inst $insts {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaf_order $leaf]} {
            dict set leaf_order $leaf [dict size $leaf_order]
        }
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr hops_before
        }
        set previous_leaf $leaf
    }
    set middle {}
    set position 0
    foreach inst [lrange $insts 1 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lappend middle [list [dict get $leaf_order $leaf] [incr position] $inst]
    }
    set order [concat [list [lindex $insts 0]] \
        [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $middle]] {lindex $entry 2}] \
        [list [lindex $insts end]]]

    set old_inputs {}
    foreach inst [lrange $order 1 end] {
        set input [$inst findITerm SI]
        lappend old_inputs [$input getNet]
        $input disconnect
    }
    set previous_leaf ""
    foreach inst $order {
        if {$previous_leaf ne ""} {
            [$inst findITerm SI] connect $source
        }
        set source [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr hops_after
        }
        set previous_leaf $leaf
    }

    # Buffers that fed only the old scan inputs are removed.
    foreach net $old_inputs {
        while {[llength [$net getBTerms]] == 0} {
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
    }
    puts $new_chains [concat [lrange $line 0 3] [lmap inst $order {$inst getName}]]
}
close $old_chains
close $new_chains
puts "scan shift paths between clock leaves: $hops_before before reordering, $hops_after after"

global_connect
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# Port delays are set against the mean clock arrival, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_clock_latency >> $build_dir/reports/cts_skew.rpt
report_corner_timing "cts before repair" $summary

# timing repair at both corners
# Setup is repaired in functional mode with scan_en at 0, and only on the worst tenth of the
# failing endpoints to bound its run time. For hold, scan_en is freed, so that the shift paths
# into each flop's scan input are repaired as well.
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15

# The repairer sets its count of inserted buffers back to zero whenever it undoes one that
# hurts the worst setup path, here the free scan_en, and then stops early (RSZ-0064) with
# the mirror SRAM address pins short. A second call starts from that state and closes them.
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "cts after repair" $summary
unset_case_analysis [get_ports scan_en]
report_corner_timing "cts after repair, scan_en free" $summary
set_case_analysis 0 [get_ports scan_en]

write_db $build_dir/4_cts.odb

# reports
report_clock_skew > $build_dir/reports/cts_skew_repaired.rpt
report_clock_latency >> $build_dir/reports/cts_skew_repaired.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/cts_hold.rpt
report_design_area
