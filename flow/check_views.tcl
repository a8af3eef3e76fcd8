set platform_dir $::env(PLATFORM_DIR)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set session $::env(CHECK_SESSION)
set name [string tolower $corner]
set model_path [expr {$mode eq "func" ? "$view_dir/dgu_$name.lib" : "$view_dir/dgu_${mode}_$name.lib"}]
set early_path [expr {[info exists ::env(CHECK_EARLY_MODEL)] ? $::env(CHECK_EARLY_MODEL) : "[file rootname $model_path]_early.lib"}]
set handoff_path [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$view_dir/dgu_${mode}_$name.sdc"}]
set compare_path $work_dir/compare_${mode}_$name.sdc
source $platform_dir/liberty_suppressions.tcl
file mkdir $work_dir

# The netlist session runs first and writes the constraints that both sessions read.
if {$session eq "model"} {
    set inputs [list $view_dir/dgu.lef $model_path $early_path $compare_path]
} else {
    set inputs [list $view_dir/dgu.v $view_dir/dgu.spef $handoff_path]
}
foreach path $inputs {
    if {![file exists $path]} {
        error "$path does not exist"
    }
}

# platform libraries, for the drivers and the SRAM derates in either session
set lib_dir $platform_dir/lib/NLDM
set vt_names [dict create L LVT R RVT SL SLVT]
foreach vt $::env(PNR_VTS) {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef

if {$session eq "model"} {
    # The block is one instance of its abstract in a top of the same ports, timed as the chip
    # times it, with the late model for setup and the early model for hold.
    read_lef $view_dir/dgu.lef
    read_liberty -max $model_path
    read_liberty -min $early_path
    set widths [dict create]
    set directions [dict create]
    foreach mterm [[[ord::get_db] findMaster dgu] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set port [$mterm getName]
        set index ""
        regexp {^(.+)\[([0-9]+)\]$} $port -> port index
        dict set directions $port [string tolower [$mterm getIoType]]
        if {$index ne ""} {
            set width [expr {$index + 1}]
            if {![dict exists $widths $port] || [dict get $widths $port] < $width} {
                dict set widths $port $width
            }
        }
    }
    set declarations {}
    set connections {}
    dict for {port direction} $directions {
        if {[dict exists $widths $port]} {
            lappend declarations "  $direction \[[expr {[dict get $widths $port] - 1}]:0\] $port;"
        } else {
            lappend declarations "  $direction $port;"
        }
        lappend connections "    .$port\($port\)"
    }
    set top_path $work_dir/dgu_top.v
    set file [open $top_path w]
    puts $file "module dgu_top ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  dgu u_dgu ("
    puts $file [join $connections ",\n"]
    puts $file "  );"
    puts $file "endmodule"
    close $file
    read_verilog $top_path
    link_design dgu_top
} elseif {$session eq "netlist"} {
    foreach vt $::env(PNR_VTS) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_verilog $view_dir/dgu.v
    link_design dgu
    read_spef $view_dir/dgu.spef

    # The clock ports are compared without their drivers, at the transitions at which the
    # model was characterized. On the model the driver would see the port wire as one lumped
    # load, while the model's clock arcs already contain that wire.
    set file [open $handoff_path]
    set handoff [split [read $file] "\n"]
    close $file
    set clock_ports {}
    foreach line $handoff {
        if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port_name]} {
            lappend clock_ports $port_name
        }
    }
    set clock_drivers {}
    foreach line $handoff {
        if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port_name] && $port_name in $clock_ports} {
            lappend clock_drivers $line
            eval $line
        }
    }
    if {[llength $clock_drivers] != [llength $clock_ports]} {
        error "$handoff_path: [llength $clock_drivers] drivers for the clock ports $clock_ports"
    }
    set transitions {}
    foreach port_name $clock_ports {
        set vertex [lindex [[sta::get_port_pin [get_ports $port_name]] vertices] 0]
        foreach edge {rise fall} {
            set slew [sta::time_sta_ui [$vertex slew $edge max]]
            lappend transitions [format {set_input_transition -%s %.3f [get_ports {%s}]} $edge $slew $port_name]
        }
    }
    puts [join $transitions "\n"]

    # A driver takes precedence over an input transition and OpenSTA can't remove it, so the
    # session is cleared and the clock drivers are left out of the copy that both sessions read.
    sta::clear_sta
    read_spef $view_dir/dgu.spef
    set copy [open $compare_path w]
    foreach line $handoff {
        if {$line ni $clock_drivers} {
            puts $copy $line
        }
    }
    puts $copy [join $transitions "\n"]
    close $copy
} else {
    error "CHECK_SESSION is model or netlist, not $session"
}

# Every warning while the constraints are read fails the check, because an object
# that matches nothing leaves a path untimed.
utl::teeStringBegin
read_sdc $compare_path
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    error "reading $compare_path: $line"
}

# The model carries no OCV, so the derates of the SDC are removed in both sessions.
unset_timing_derate

# Ports under set_max_delay -ignore_clock_latency are reported but not compared, because the
# model folds the clock latency into its check arcs, where the exception can't remove it.
set file [open $compare_path]
set sdc_text [read $file]
close $file
set uncompared {}
foreach line [regexp -all -inline -line {^set_max_delay -ignore_clock_latency .*$} $sdc_text] {
    foreach {-> port_name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        lappend uncompared $port_name
    }
}

# port slacks
set exempt {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend exempt [get_full_name $source]
    }
}
set table [dict create]
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {$port_name in $exempt || [sta::pin_case_logic_value $pin] in {0 1}} continue
    set figures [list [get_property $port direction]]
    foreach side {slack_max slack_min} {
        set slack [get_property $port $side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend figures [format %.2f $slack]
        } else {
            lappend figures none
        }
    }
    dict set table $port_name $figures
}
set output [open $work_dir/${session}_${mode}_$name.txt w]
dict for {port_name figures} $table {
    puts $output "$port_name $figures"
}
close $output
puts "$session $mode $corner: [dict size $table] ports written to $work_dir/${session}_${mode}_$name.txt"

# against the netlist
if {$session ne "model" || ![info exists ::env(CHECK_REFERENCE)]} {
    exit
}
set reference [dict create]
set file [open $::env(CHECK_REFERENCE)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
        error "$::env(CHECK_REFERENCE): unreadable line: $line"
    }
    foreach figure [lrange $line 2 3] {
        if {$figure ne "none" && ![string is double -strict $figure]} {
            error "$::env(CHECK_REFERENCE): unreadable figure in: $line"
        }
    }
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file

# tolerances on the netlist slack minus the model slack, in ps
# The models differ from the netlist through their lumped port loads and table interpolation.
set tolerances [dict create input {setup 3 hold 3} output {setup 3 hold 3}]

# Every port must be timed for setup in both sessions, and every output for hold. An input
# may lack hold in both, where an exception removes it.
set failures {}
set ranges [dict create]
foreach port_name [lsort -unique [concat [dict keys $table] [dict keys $reference]]] {
    if {![dict exists $table $port_name] || ![dict exists $reference $port_name]} {
        lappend failures "$port_name: missing from the [expr {[dict exists $table $port_name] ? "netlist" : "model"}] report"
        continue
    }
    lassign [dict get $reference $port_name] direction netlist_setup netlist_hold
    lassign [dict get $table $port_name] model_direction model_setup model_hold
    if {$direction ne $model_direction} {
        lappend failures "$port_name: $direction in the netlist, $model_direction in the model"
        continue
    }
    foreach check {setup hold} netlist [list $netlist_setup $netlist_hold] model [list $model_setup $model_hold] {
        if {$netlist eq "none" && $model eq "none" && $direction eq "input" && $check eq "hold"} continue
        if {$netlist eq "none" || $model eq "none"} {
            set where [expr {$netlist eq $model ? "either session" : ($netlist eq "none" ? "the netlist" : "the model")}]
            lappend failures "$port_name: no $check slack in $where"
            continue
        }
        set difference [expr {$netlist - $model}]
        if {$port_name in $uncompared} {
            puts [format "%s: %s slack %.2f on the netlist, %.2f on the model, not compared" $port_name $check $netlist $model]
            continue
        }
        set class "$direction $check"
        if {![dict exists $ranges $class]} {
            dict set ranges $class [list $difference $port_name $difference $port_name]
        }
        lassign [dict get $ranges $class] low low_port high high_port
        if {$difference < $low} {
            dict set ranges $class [list $difference $port_name $high $high_port]
        } elseif {$difference > $high} {
            dict set ranges $class [list $low $low_port $difference $port_name]
        }
        if {abs($difference) > [dict get $tolerances $direction $check]} {
            lappend failures [format "%s: %s slack %.2f on the netlist, %.2f on the model" $port_name $check $netlist $model]
        }
    }
}

# range of the differences by class
foreach direction {input output} {
    foreach check {setup hold} {
        set tolerance [dict get $tolerances $direction $check]
        if {![dict exists $ranges "$direction $check"]} {
            lappend failures "no $direction $check slack compared"
            continue
        }
        lassign [dict get $ranges "$direction $check"] low low_port high high_port
        puts [format "%s %s %s %s: %+.2f ps (%s) to %+.2f ps (%s), tolerance %g ps" \
            $mode $corner $direction $check $low $low_port $high $high_port $tolerance]
    }
}
foreach failure [lrange $failures 0 19] {
    puts $failure
}
if {[llength $failures]} {
    puts "FAIL: $mode $corner, failures [llength $failures]"
    exit 1
}
puts "PASS: $mode $corner, [dict size $table] ports within tolerance"
