# ============================================================================
# pre_global_route.tcl : share of failing endpoints that the repair works on
# ============================================================================

# The flow's repair on the global routes works on the worst
# HRD_GRT_TNS_END_PERCENT percent of the endpoints that fail setup, where
# the flow's default is all of them. In run 035 it worked on 649 endpoints
# for 2 h 19 min and left setup at SS -66.4 ps, on paths that its own hold
# repair had lengthened; in run 031 the whole stage took 20 min. The clock
# stage and the threshold-voltage ECO work on the routed block afterwards.
set ::env(TNS_END_PERCENT) $::env(HRD_GRT_TNS_END_PERCENT)
puts "pre_global_route: repair on the worst $::env(TNS_END_PERCENT)% of failing endpoints"
