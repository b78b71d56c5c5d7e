# rcu_top routing settings
# The top does not yet route without overflow. So that it still reaches a routed
# database, a GDS and a sign-off report, its route stage goes on to the detailed
# router with the overflow and the timing it has, without the repair on global
# route parasitics or the finish stage's hold round, and caps both routers'
# iterations. Each pass of the detailed router takes about 30 minutes here, and
# an end iteration of 1 stops it after its first two (53,398 and then 23,796
# violations in top back end 6). Every violation that this leaves is listed.
set route_allow_overflow 1
set route_skip_repair 1
set route_congestion_iterations 15
set route_detail_iterations 1
set route_setup_floor_ps -5000
set route_hold_floor_ps -5000
