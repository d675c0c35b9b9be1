# routing layers
# Signals route on M2 to M7, over the partitions on M6 and M7 only, since their abstracts block M1 to M5. The clock
# routes on M4 to M7 around the M5 and M6 on which its wires were estimated. M1 holds the cell pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# global routing capacity
# M2 keeps 30% of its tracks for pin access and M3 a quarter, M4 a fifth, and M5 to M7 a tenth. On the 150-row
# band, with a fifth of M2 and M3 and a twentieth of M4 to M7 kept, the global route converged, but the band's
# centre then carried 881 routes on M2, 696 on M4 and 460 on M6, and the detailed route could not place them. On
# the 200-row band, these settings moved about 80 of the centre's routes from M2 to M6 against a quarter and 15%
# kept, and converged after two extra iterations. Keeping half of M2 and 40% of M4 in the band alone, to send
# routes onto M6 over the partitions, had not converged after ten extra iterations of a minute each.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# hold repair on the global routes (flow/lib/hold.tcl), with the clock stage's margin
set route_hold_margin 10

# detailed route passes
# The first pass on the 150-row band took two hours on six threads. On the partition, the first three passes took
# four fifths of the route's time and the five after them the rest. The top's route is capped at eleven passes
# (-droute_end_iter counts from pass 0 and runs the pass it names), so that it ends with a database, markers and
# all, within the time of a run.
set route_end_iter 10
