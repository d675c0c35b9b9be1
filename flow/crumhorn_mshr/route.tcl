# routing layers
# Signals route on M2 to M7, over the partitions on M6 and M7 only, since their abstracts block M1 to M5. The clock
# routes on M4 to M7 around the M5 and M6 on which its wires were estimated. M1 holds the cell pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# global routing capacity
# M2 and M3 keep a fifth of their tracks for pin access, and M4 to M7 a twentieth. With a quarter kept on every
# layer the global route after the tree did not converge at the band's centre and over the partitions' north
# edges, where the banks' channels run to the shared file. With a quarter and a tenth it converged after five extra
# iterations, and the incremental route after timing repair then stopped on one gcell at the band's centre, one
# track over (GRT-0116).
set_global_routing_layer_adjustment M2-M3 0.2
set_global_routing_layer_adjustment M4-M7 0.05
