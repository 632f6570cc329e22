# ----------------------------------------------------------------------------
# post_cts.tcl  Stage opening and extraction after the clock tree
# ----------------------------------------------------------------------------

# A database with its built tree, timed as sign-off times it.
proc open_timed_database {name} {
    open_database $name
    read_corners
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc
    set_wire_parasitics
    set_routing_settings
    set_dont_use_cells
}

# ASAP7 has one rule set, so both corners take the same SPEF.
proc read_both_corners {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc extract_to {spef} {
    define_process_corner -ext_model_index 0 $::rcx_rules
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_both_corners $spef
}

# Port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival in constraints/flow.sdc), and that register is chosen when
# the SDC is read. open_timed_database reads it before any parasitics are
# set. On revision A's global route of run 22 the register so chosen stood
# 17.5 ps (SS) and 12.2 ps (FF) later than the mean once the route's
# parasitics were in, and the input ports' hold read that much better than
# sign-off, which chooses its register on the extracted wires: run 20 read
# +6.8 ps of hold at SS on desc_data[58] in the flow and -12.2 ps in
# sign-off. Read again with the parasitics in, the SDC took a register
# within 0.1 ps of the mean at both corners (runs/15_port_reference.rst).
# The parasitics are set before the SDC is read, so that the register is
# chosen on the current wires, and again after it, since a load that the
# SDC sets after them is timed wrongly until they are. Set only after it, a
# caller whose parasitics were not yet in chose on none: revision A's final
# read in the global route stage of run 23 took a register 23.5 ps (SS)
# and 17.5 ps (FF) later than the mean.
proc read_sdc_on_parasitics {reload} {
    uplevel #0 $reload
    read_sdc constraints/flow.sdc
    uplevel #0 $reload
    set reference [lindex $::outside 3]
    lassign [::clock_arrival::measure core_clk] - - means
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] core_clk]
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [format "%s %+.1f ps" $corner [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]]
    }
    puts "Port budgets from [sta::get_full_name $reference], off the mean arrival by [join $offsets {, }]"
}

# The router's marker report, which the caller deletes before the route: a
# report that is missing after it is an error, not a clean route.
proc count_router_violations {report} {
    if {![file exists $report]} {
        error "no router marker report $report"
    }
    set input [open $report]
    set count [regexp -all -line {^violation type:} [read $input]]
    close $input
    return $count
}
