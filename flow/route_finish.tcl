# the router ends its rounds once the count of violations stops falling, and in
# the crowded expert map a few can be left; a second call goes on from the wires
# that stand and closes the route
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
