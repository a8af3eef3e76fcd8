set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set database $::env(ARRIVAL_DATABASE)
set output $::env(ARRIVAL_FILE)
set limit [expr {[info exists ::env(ARRIVAL_LIMIT_PS)] ? $::env(ARRIVAL_LIMIT_PS) : 5.0}]
source $platform_dir/liberty_suppressions.tcl

# one corner a session
set lib_dir $platform_dir/lib/NLDM
set vt_names [dict create L LVT R RVT SL SLVT]
foreach vt $::env(PNR_VTS) {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $database.odb
read_spef $database.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max

# late clock arrival at every flop and SRAM clock pin
set pins [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]]
set arrivals [dict create]
foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {[$path arrival] * 1e12}]
}
set file [open $output w]
dict for {name arrival} $arrivals {
    puts $file [format "%s %.3f" $name $arrival]
}
close $file
puts "$corner: [dict size $arrivals] clock pins written to $output"

# against the base
if {![info exists ::env(ARRIVAL_REFERENCE)]} {
    exit
}
set file [open $::env(ARRIVAL_REFERENCE)]
set reference [dict create]
while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lindex $line 1]
}
close $file
set failed 0
set widest 0.0
set widest_pin ""
dict for {name arrival} $reference {
    if {![dict exists $arrivals $name]} {
        puts "missing clock pin $name"
        incr failed
        continue
    }
    set shift [expr {abs([dict get $arrivals $name] - $arrival)}]
    if {$shift > $widest} {
        set widest $shift
        set widest_pin $name
    }
    if {$shift > $limit} {
        incr failed
    }
}
dict for {name arrival} $arrivals {
    if {![dict exists $reference $name]} {
        puts "new clock pin $name"
        incr failed
    }
}
puts [format "%s: largest change %.2f ps at %s, limit %.1f ps, %d pins over it or unmatched" \
    $corner $widest $widest_pin $limit $failed]
if {$failed > 0} {
    exit 1
}
