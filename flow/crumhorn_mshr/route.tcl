# routing layers
# Signals route on M2 to M7, over the partitions on M6 and M7 only, since their abstracts block M1 to M5. The clock's
# inner nets route on M4 to M7; the global router keeps leaves, whose loads are clock pins, on the signal layers.
# With the clock held to M6 and M7, the inner nets of the shared file's gated trees, each with the tree's double
# spacing, crowded those layers over the band's centre and the global route had not converged after twelve extra
# iterations of a minute each. M1 holds the cell pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# global routing capacity
# M2 keeps half of its tracks, where the cells' pins need it, M3 30%, M4 a fifth and M5 to M7 a tenth. With 30% of
# M2 kept, the band's centre carried 959 routes on M2 at the committed placement, about 80% of its tracks clear of
# the rails, and the first detailed-route pass left 16,500 of its 17,822 markers between x = 175 and 400 um. Keeping
# half of M2 moved about 160 of them onto M4 and M6 (803 on M2) and converged after four extra iterations; keeping
# 40% of M3 and M4, 20% of M5 and 30% of M6 as well had not converged after fifteen. Keeping half of M2 and 40% of
# M4 in the band alone, to send routes onto M6 over the partitions, had not converged after ten extra iterations of
# a minute each (run records 08, 09).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# hold repair on the global routes (flow/lib/hold.tcl), with the clock stage's margin
set route_hold_margin 10

# detailed route passes
# The first pass on the 150-row band took two hours on six threads. On the partition, the first three passes took
# four fifths of the route's time and the five after them the rest. The top's route is capped at 21 passes
# (-droute_end_iter counts from pass 0 and runs the pass it names), so that it ends with a database, markers and
# all, within the time of a run; with the clock tree's spacing rule taken off it ended clean after five (run
# record 10).
set route_end_iter 20
