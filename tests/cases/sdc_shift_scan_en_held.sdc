# Bad case for the constraint check: the partition's constraints with scan_en held at 1 in shift, which leaves every
# register behind a clock gate unclocked (OpenSTA passes no clock edge through a clock gate whose test enable is a
# constant 1).
source [file join [file dirname [info script]] .. .. constraints mshr_bank.sdc]
if {$::sdc_mode eq "shift"} {
    # the case under test
    set_case_analysis 1 [get_ports scan_en]
}
