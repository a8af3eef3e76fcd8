set meco_dir $::env(MECO_DIR)
set start $::env(MECO_START)
read_db $start.odb
source $meco_dir/meco_patch_data.tcl
source [file dirname [info script]]/meco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $meco_dir/reports
set log [open $meco_dir/reports/meco_connections.txt w]

proc note {line} {
    global log
    puts $line
    puts $log $line
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# cells before the patch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# free spare gates and the groups' tie cells
# A spare gate is free while its output is open. Its family is read from its master.
set free_gates {}
set ties {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x} $master -> kind]} {
        lappend ties [list $inst $kind]
        continue
    }
    if {![regexp {^(NAND2|NOR2|AND2|OR2|XOR2|INV|BUF|AOI22|OAI22)x} $master -> family]} continue
    if {[[output_of $inst] getNet] eq "NULL"} {
        lappend free_gates [list $inst $family]
    }
}
note "free spare gates: [llength $free_gates], spare tie cells: [llength $ties]"
if {[llength $ties] == 0} {
    error "no spare tie cells found"
}

set touched [dict create]
set opened {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Spare cells are dont_touch, so that no repair takes them. The flag is lifted for each change
# of their connections and set again afterwards.
proc reconnect {iterm net} {
    global opened
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        touch $old
    } else {
        lappend opened $iterm
    }
    if {$net ne "NULL"} {
        set net_keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_keep
        touch $net
    }
    $inst setDoNotTouch $keep
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    set to [expr {$net eq "NULL" ? "open" : [$net getName]}]
    note "  [$inst getName]/[[$iterm getMTerm] getName]: $from -> $to"
}

# Net of the nearest group's tie cell of a value. A tie-high cell has no net until first used.
proc tie_net {value near} {
    global ties block
    set kind [expr {$value ? "HI" : "LO"}]
    set best ""
    foreach item $ties {
        lassign $item inst tie_kind
        if {$tie_kind ne $kind} continue
        if {$best eq "" || [distance $inst $near] < [distance $best $near]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no spare tie cell of value $value"
    }
    set output [output_of $best]
    if {[$output getNet] eq "NULL"} {
        regexp {^(spare_[0-9]+)_} [$best getName] -> group
        set net [odb::dbNet_create $block ${group}_high]
        reconnect $output $net
    }
    return [$output getNet]
}

# ties at the cut: dropped registers held at their constants, or readers of them
note "pins tied at the cut: [llength $meco_ties]"
foreach item $meco_ties {
    lassign $item reader pin value register
    set inst [$block findInst $reader]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "pin $reader/$pin of the cut is not in the design"
    }
    if {$reader eq $register} {
        note "$reader/$pin tied to $value, so that the register holds its constant of the new synthesis"
    } else {
        note "$reader/$pin read $register, tied to $value"
    }
    reconnect [$inst findITerm $pin] [tie_net $value $inst]
}

# new functions on spare gates
set new_nets 0
set used_gates {}
foreach item $meco_functions {
    lassign $item cell pin leaves alternatives register
    set target [$block findInst $cell]
    if {$target eq "NULL" || [$target findITerm $pin] eq "NULL"} {
        error "pin $cell/$pin of the cut is not in the design"
    }
    note "$cell/$pin takes the new function of $register"

    # Each leaf takes the nearest of the nets that carry it, among those routed on M2 to M5
    # only, since a net that gains a pin is routed again whole.
    set leaf_nets {}
    foreach candidates $leaves {
        set best ""
        set best_distance 0
        foreach name $candidates {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "leaf net $name is not in the design"
            }
            if {[$net getSigType] eq "CLOCK"} continue
            if {[llength [fixed_layers $net]] > 0} continue
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} continue
            set gap [distance $driver $target]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "no net on M2 to M5 carries a leaf of $register among $candidates"
        }
        lappend leaf_nets $best
    }

    # The cheapest mapping that the free gates within reach can build, each gate on the nearest
    # free gate of its family.
    set reach [expr {30 * $dbu}]
    set chosen ""
    set chosen_cost 0
    foreach alternative $alternatives {
        lassign $alternative gates output
        set taken {}
        set cost 0
        set feasible 1
        foreach gate $gates {
            lassign $gate gate_name family inputs
            set best ""
            foreach item $free_gates {
                lassign $item inst inst_family
                if {$inst_family ne $family || $inst in $taken || $inst in $used_gates} continue
                if {[distance $inst $target] > $reach} continue
                if {$best eq "" || [distance $inst $target] < [distance $best $target]} {
                    set best $inst
                }
            }
            if {$best eq ""} {
                set feasible 0
                break
            }
            lappend taken $best
            incr cost [distance $best $target]
        }
        if {$feasible && ($chosen eq "" || $cost < $chosen_cost)} {
            set chosen [list $gates $output $taken]
            set chosen_cost $cost
        }
    }
    if {$chosen eq ""} {
        error "no mapping of the new function of $register fits the free spare gates within 30 um of $cell"
    }
    lassign $chosen gates output taken
    note [format "%s/%s: %d spare gates, %.1f um from the cut in all" $cell $pin [llength $gates] \
        [expr {double($chosen_cost) / $dbu}]]

    # outputs first, so that every reference has its net
    set refs [dict create]
    foreach gate $gates inst $taken {
        set gate_name [lindex $gate 0]
        incr new_nets
        while {[$block findNet meco_net$new_nets] ne "NULL"} {
            incr new_nets
        }
        set net [odb::dbNet_create $block meco_net$new_nets]
        dict set refs $gate_name $net
        note "[$inst getName] ([[$inst getMaster] getName]) as $gate_name [lindex $gate 1]"
        reconnect [output_of $inst] $net
        lappend used_gates $inst
    }
    set number 0
    foreach leaf $leaf_nets {
        dict set refs leaf:$number $leaf
        incr number
    }
    foreach gate $gates inst $taken {
        lassign $gate gate_name family inputs
        set pins [dict get {INV {A} BUF {A} AND2 {A B} NAND2 {A B} OR2 {A B} NOR2 {A B} XOR2 {A B}
            AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2}} $family]
        foreach input $inputs input_pin $pins {
            if {[regexp {^const:([01])$} $input -> value]} {
                set net [tie_net $value $inst]
            } else {
                set net [dict get $refs $input]
            }
            reconnect [$inst findITerm $input_pin] $net
        }
    }
    if {[regexp {^const:([01])$} $output -> value]} {
        set net [tie_net $value $target]
    } else {
        set net [dict get $refs $output]
    }
    reconnect [$target findITerm $pin] $net
}

# no cell added, moved, resized or removed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name]} {
        note "cell added: $name"
        incr changed
    } elseif {[dict get $before $name] ne $now} {
        note "cell changed: $name [dict get $before $name] -> $now"
        incr changed
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    note "cell removed: $name"
    incr changed
}
if {$changed > 0} {
    error "the patch changed $changed cells"
}
note "cells added, moved, resized or removed: 0"

# wiring over the new pins
# A spare's output was open in the base, so its routing may cross that pin where the router must
# place the pin's via. Each unchanged net with an M2 wire or a V1 cut within one M2 pitch of
# such a pin is routed again with the changed nets.
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set pin_boxes {}
foreach iterm $opened {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    set crossing 0
    $itr begin [$net getWire]
    while {!$crossing && [$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ne "M2"} {
                continue
            }
            foreach box $pin_boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                    set crossing 1
                }
            }
            if {$crossing} break
        }
    }
    if {!$crossing} continue
    set outside [fixed_layers $net]
    if {[llength $outside] > 0} {
        note "net [$net getName] crosses a new pin but has wiring on [join $outside {, }], so it stays"
    } else {
        note "net [$net getName] crosses a new pin and is routed again"
        touch $net
    }
}

# changed nets
# Every net that gained or lost a pin is routed again whole, so its old wiring must lie on
# M2 to M5, or the metal-only change would reach another mask.
set route_nets {}
set outside 0
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set layers [wiring_layers $net]
    foreach layer [fixed_layers $net] {
        note "changed net $name has wiring on $layer"
        incr outside
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    note "changed net $name: $pins pins, wiring on [expr {[llength $layers] ? [join [lsort $layers] {, }] : {none}}]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$pins >= 2} {
        lappend route_nets $net
    }
}
if {$outside > 0} {
    error "$outside changed nets have wiring outside M2 to M5"
}
set file [open $meco_dir/meco_nets.txt w]
foreach net $route_nets {
    puts $file [$net getName]
}
close $file
set file [open $meco_dir/meco_spares.txt w]
foreach inst $used_gates {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
note "spare gates used: [llength $used_gates], nets to route: [llength $route_nets]"

write_route_guides $route_nets $meco_dir/5_meco_patch.guide
close $log

set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match FILLER* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $meco_dir/5_meco_patch.v
write_def $meco_dir/5_meco_patch.def
write_db $meco_dir/5_meco_patch.odb
