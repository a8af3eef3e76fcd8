# ps and fF, as in the ASAP7 libraries

# The ECO revision keeps every constraint of the base and only widens two external budgets.
source [file join [file dirname [info script]] dgu_func.sdc]

# bitmap, 650 ps after the ECO
set_input_delay {*}$core_clock -max 650 [get_ports {sel_valid sel_bits[*]}]
set_output_delay {*}$core_clock -max 650 [get_ports sel_ready]

# values, 500 ps after the ECO
set_input_delay {*}$core_clock -max 500 [get_ports val_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {val_valid val_data[*] val_count[*] val_last}]
