# ---------------------------------------------------------------------------
# constraint_report.tcl   Unmatched constraints and unconstrained endpoints
# ---------------------------------------------------------------------------

source flow/load.tcl
read_timing_views
read_db $::env(CONSTRAINT_DB)

set sdc $::env(CONSTRAINT_SDC)
puts "constraints: reading $sdc"
read_sdc $sdc
check_setup -verbose -unconstrained_endpoints
puts "constraints: done $sdc"
exit
