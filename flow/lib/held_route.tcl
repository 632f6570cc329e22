# ----------------------------------------------------------------------------
# held_route.tcl  The ECO's changed nets routed with every other wire held
# ----------------------------------------------------------------------------
# A session of its own, started by eco.tcl with HELD_DIR, which holds the
# ECO's database as DEF (eco.def) and the guides of its unrouted nets
# (guides.txt). Every routed signal net is held as special wiring, which the
# detailed router reads as fixed, so that it routes only the nets without a
# wire. The new wires go to wires.txt, which eco.tcl reads back, and the
# router's markers to the file ROUTE_DRC; the route stops after
# ROUTE_END_ITER passes.
#
# The design is read from the DEF, not from the database: on a copy of
# revision A's route of run 27 the same route, started from the database,
# crashed in the router's write-back of access points (runs/18_eco_route.rst),
# and the sign-off tool's notes on closing (ECOs) report the same crash and
# the DEF as the way round it.

source flow/lib/common.tcl
source flow/lib/held_wires.tcl

set start [clock seconds]
set held_dir $::env(HELD_DIR)

read_views
read_def [file join $held_dir eco.def]
set block [ord::get_db_block]
set_routing_settings
read_guides [file join $held_dir guides.txt]
puts "Held route: design and guides read in [expr {[clock seconds] - $start}] s"

held_wires_hold $block
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
        lappend routed $net
    }
}
puts "Held route: [llength $routed] nets to route"

set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
puts "Held route: detailed route [expr {[clock seconds] - $route_start}] s"

set written [held_wires_write $routed [file join $held_dir wires.txt]]
if {$written != [llength $routed]} {
    error "held route: [expr {[llength $routed] - $written}] of [llength $routed] nets without a wire after the route"
}
puts "Held route: $written wires written in [expr {[clock seconds] - $start}] s"
