# GLOBAL ROUTE OF THE PLACED TOP
# Every net is routed before the clock tree, so that crowding at the corner shows early.
read_db $::env(STAGE).odb
source $::env(LAYERS_TCL)
global_route -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -allow_congestion -verbose
write_guides $::env(ROUTE_DIR)/route.guide
