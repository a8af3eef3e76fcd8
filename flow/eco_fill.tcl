set checkpoint 5_eco_route
source [file dirname [info script]]/common.tcl
set block [ord::get_db_block]
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# fill and final database
set fillers {}
foreach vt $::env(PNR_VTS) {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/6_final.v
