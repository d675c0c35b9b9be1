# routed ECO repairs (flow/lib/routed_eco.tcl), on the extracted wires
# Slew and capacitance keep a 10% margin, since a repaired net routes again on its own and can come out longer.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
