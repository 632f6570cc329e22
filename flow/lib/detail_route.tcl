# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed route, M2 to M7, and extraction
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/stage.tcl
source flow/lib/post_cts.tcl

set start [clock seconds]

open_timed_database 5_1_global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layers come from set_routing_layers, M2 to M7. The router takes its
# own thread count, pinned in make, and writes its markers after every pass.
set_thread_count $::env(ROUTE_THREADS)
file delete [report_file route_drc.rpt]
detailed_route -output_drc [report_file route_drc.rpt] -drc_report_iter_step 1 -verbose 1
set_thread_count $::env(THREADS)

set violations [count_router_violations [report_file route_drc.rpt]]
puts "Detailed route violations: $violations"

# The database is written before extraction, which drops the router's patches.
save_database 5_2_route.odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set spef [file join $build_dir 5_2_route.spef]
extract_to $spef
read_sdc_on_parasitics [list read_both_corners $spef]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    > [report_file route_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
    > [report_file route_hold.rpt]
write_timing_summary [report_file route.txt] [list "router violations" $violations]

stage_time route $start
