# ----------------------------------------------------------------------------
# global_route.tcl  Global route, repair on its parasitics
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/stage.tcl
source flow/lib/post_cts.tcl

set start [clock seconds]

open_timed_database 4_cts.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The stage stops on any overflow of the final route, with the congestion
# report left behind, so that no detailed route starts from a congested plan.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2

proc route_globally {report} {
    utl::redirectStringBegin
    set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $report -verbose -allow_congestion} message]
    set log [utl::redirectStringEnd]
    puts $log
    if {$failed} {
        error $message
    }
    set overflow 0
    foreach line [split $log \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
            set overflow $value
        }
    }
    return $overflow
}

set first_overflow [route_globally [report_file congestion_first.rpt]]
puts "Global route overflow before repair: $first_overflow"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The resizer reroutes each net that it touches. Incremental routes between
# the repairs are left out: with them, each reroute in the hold repair went
# through the router's congestion passes, and 500 hold misses took over ten
# minutes. The cells are legalized once, at the end.
read_sdc_on_parasitics {estimate_parasitics -global_routing}
report_worst_slack -max
report_worst_slack -min

# The detailed route took 35 to 38 ps more from the data paths of the worst
# endpoints than this estimate gave, with all endpoints unbiased, so setup is
# repaired here to a margin that covered 99% (A) and 92% (B) of those losses
# on the first routes (runs/11_setup_paths.rst).
set route_setup_margin 70.0

# Hold is repaired to the flow's margin of 10 ps, once. Run 22 repaired it to
# 25 ps, twice: that added about 4,600 hold buffers to revision A, most of
# them in the spine, and its detailed route still had 2,649 markers after
# the third pass where run 19's, with the 10 ps repair, had 144
# (runs/14_route_hold_margin.rst). What the routed wires take from hold is
# repaired in the ECO stage on the extracted parasitics.
#
# Hold buffers are kept off paths with less than 40 ps of setup slack, a
# little over the 25 ps that revision A's route of run 19 took from its
# worst setup path after global route: without that, run 21 put four on the
# queue read pointer's path to u_replicator.current[49]_reg (A) and left
# setup at -18.6 ps (A) and -14.7 ps (B) after the final route.
#
# Slew and capacitance: 19 pins over 0.32 ns and one over 23.04 fF after
# extraction with a margin of 20% (run 20), so the margin is 30% here.
set hold_setup_guard 40.0
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final route
# ----------------------------------------------------------------------------
# The repair crowds the spine (up to 2 tracks over at x 170 to 214 um, y 116
# to 121 um in revision A, after an incremental route). A full route with
# rip-up over the legalized cells clears such spots.
set overflow [route_globally [report_file congestion.rpt]]
puts "Global route overflow: $overflow"
if {$overflow > 0} {
    error "global route left $overflow overflow; see [report_file congestion.rpt]"
}

# ----------------------------------------------------------------------------
# Hold on the final route
# ----------------------------------------------------------------------------
# The final route moves the clock wires as well, and with them the late
# gated branches: in run 26 of revision B the first repair had left every
# hold endpoint at +10 ps or more, and the final route's estimate read
# -14.9 ps at FF on u_queue.entry[3306]_reg/D, whose capture clock stands
# 88 ps after its launch (27 endpoints under zero). The detailed route took
# another 9.7 ps (-24.6 ps in sign-off). Hold is therefore repaired once more
# on the final route, to a margin that covers that loss, with the cells in
# place kept where they are and only the new buffers' nets routed again
# (runs/17_grt_hold.rst).
set final_hold_margin 15.0
read_sdc_on_parasitics {estimate_parasitics -global_routing}
set block [ord::get_db_block]
set placed_before [$block getInsts]
global_route -start_incremental

# The final route can take back what the first repair gave. In run 51
# revision B left this stage at -42.3 ps at SS (A at +19.4 ps), on the
# replicator's list write data, whose wire crosses the block twice when
# routed again. Setup is repaired again, to the same margin, only when the
# final route reads below zero, so that a route which reads zero or more
# keeps its cells where they are. Resized cells are left free for the
# legalization below.
set final_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$final_setup < 0.0} {
    puts [format "Setup on the final route: %.1f ps at SS, repaired again" $final_setup]
    set masters [dict create]
    foreach inst $placed_before {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
    set placed_before {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            lappend placed_before $inst
        }
    }
}

repair_timing -hold -hold_margin $final_hold_margin -setup_margin $hold_setup_guard
set locked {}
foreach inst $placed_before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set incremental_report [report_file congestion_hold.rpt]
file delete -force $incremental_report
global_route -end_incremental -congestion_report_file $incremental_report
if {[file exists $incremental_report] && [file size $incremental_report] > 0} {
    error "the incremental route after the hold repair left overflow; see $incremental_report"
}

# The worst hold endpoints on the final route's estimate are kept, for the
# ECO stage's repair on the extracted wires to be compared with.
read_sdc_on_parasitics {estimate_parasitics -global_routing}
report_checks -path_delay min -group_path_count 40 -format end \
    > [report_file global_route_hold_ends.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
    > [report_file global_route_hold_paths.rpt]
write_timing_summary [report_file global_route.txt] [list "global route overflow" $overflow]

save_database 5_1_global_route.odb
stage_time global_route $start
