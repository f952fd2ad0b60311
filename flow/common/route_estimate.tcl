# ============================================================================
# route_estimate.tcl : global routing overflow of a placed level
# ============================================================================

read_db $::env(ODB_FILE)
source $::env(FASTROUTE_TCL)

# Congestion only; the database is not written back
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_FILE)
