if {$::env(SCAN_STEP) eq "replace"} {
    set checkpoint 2_pdn
} else {
    set checkpoint 3_1_spares
}
source [file dirname [info script]]/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

if {$::env(SCAN_STEP) eq "replace"} {
    # Every DFFHQN flop is rebuilt as the SDFH flop of the same drive and threshold voltage, by odb,
    # because scan_replace crashes on this platform and swapMaster refuses masters with more pins.
    # The reset synchronizers stay plain.
    set swapped 0
    set kept 0
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {[string match *reset_sync* [$inst getName]]} {
            incr kept
            continue
        }
        if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> edge drive library]} {
            set scan_master [$db findMaster SDF${edge}x${drive}$library]
            if {$scan_master eq "NULL"} {
                error "no scan twin for [$inst getName] ([$master getName])"
            }
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $scan_master $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            incr swapped
        } elseif {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend others "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $others] > 0} {
        error "flops without a scan twin: [lrange $others 0 9]"
    }
    global_connect
    puts "scan flops $swapped, reset synchronizer flops kept plain $kept"
    write_db $build_dir/2_scan.odb
    exit
}

# flops by clock domain, at their global placement
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_source $inst]
    if {$domain ni {clk reg_clk}} {
        error "scan flop [$inst getName] is clocked from '$domain'"
    }
    set box [$inst getBBox]
    dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains 0 to 14 are on clk and chain 15 on reg_clk, as the constraints expect.
set shares [dict create clk 15 reg_clk 1]
foreach domain [dict keys $shares] {
    if {![dict exists $flops $domain]} {
        error "no scan flops on $domain"
    }
}

# Each domain is cut into vertical stripes of equal flop count. A chain runs north through the
# west half of its stripe and back south through the east half, so that both ends are near the
# scan pins on the south edge.
set chains {}
dict for {domain members} $flops {
    set stripes [dict get $shares $domain]
    set members [lsort -integer -index 1 $members]
    set size [expr {double([llength $members]) / $stripes}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $members [expr {int(round($stripe * $size))}] [expr {int(round(($stripe + 1) * $size)) - 1}]]
        set middle [expr {[llength $part] / 2}]
        set order [concat \
            [lsort -integer -increasing -index 2 [lrange $part 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $part $middle end]]]
        set insts {}
        set x_sum 0
        foreach member $order {
            lappend insts [lindex $member 0]
            incr x_sum [lindex $member 1]
        }
        # The last flop feeds scan_out, which must never be the first stage of a synchronizer,
        # so such flops found at the end are moved to the front.
        for {set turn 0} {$turn < [llength $insts] && [captures_crossing [lindex $insts end]]} {incr turn} {
            set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
        }
        lappend chains [list [expr {$x_sum / [llength $insts]}] $domain $insts]
    }
}

# stitching, the clk chains numbered west to east like the scan pins
set chains [concat [lsort -integer -index 0 [lsearch -all -inline -index 1 $chains clk]] \
    [lsearch -all -inline -index 1 $chains reg_clk]]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain - domain insts
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low. The tie, and buffers left without loads, are removed.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} break
        if {$driver ne "" && ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
        set next "NULL"
        if {$driver ne ""} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        set old $next
    }

    puts $report "scan_in\[$index\] scan_out\[$index\] $domain [llength $insts] [lmap inst $insts {$inst getName}]"
    puts "chain $index: $domain, [llength $insts] flops"
    incr index
}
close $report

write_db $build_dir/3_2_scan.odb
