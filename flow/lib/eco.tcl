# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted parasitics, incremental route
# ----------------------------------------------------------------------------
# One round: repair on the routed SPEF, legalize new and resized cells only,
# strip the wires of every net whose pins changed or moved, and route them
# again. With nothing to repair the routed database
# passes through unchanged.
#
# A scan_out gate whose enable arrives late is tapped earlier on the scan_en
# tree first, since shift mode leaves 2 ns between the scan_en and scan_out
# ports. The gates have their own branch at the port, so this is a repair.

source flow/lib/common.tcl
source flow/lib/stage.tcl
source flow/lib/post_cts.tcl
source flow/lib/clock.tcl
source flow/lib/clock_eco.tcl
source flow/lib/held_wires.tcl

set start [clock seconds]

open_timed_database 5_2_route.odb
set block [ord::get_db_block]

# The port budgets' register is chosen on the parasitics that are in when
# the SDC is read, so the SPEF goes in before it as well as after it: read
# with none, after the final route of revision A's global route stage in
# run 23, it took a register 23.5 ps (SS) and 17.5 ps (FF) later than the
# mean.
set spef [file join $build_dir 5_2_route.spef]
read_both_corners $spef
read_sdc_on_parasitics [list read_both_corners $spef]
clock_budget $block "ECO: routed database, before the ECO"

proc violation_counts {} {
    set setup [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
    set hold  [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
    return [dict create \
        setup_wns [format %.1f [expr {$setup * 1e12}]] \
        hold_wns  [format %.1f [expr {$hold * 1e12}]] \
        slew      [sta::max_slew_violation_count] \
        cap       [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Scan output gates
# ----------------------------------------------------------------------------
# Latest arrival (s) at a pin, rise or fall, at the slow corner.
proc latest_arrival {pin} {
    set latest ""
    foreach edge {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
        while {[$paths has_next]} {
            set arrival [[$paths next] arrival]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

# Nets of the scan_en tree behind buffers and delay cells, each with its
# driver's place and arrival.
proc enable_tree_nets {block} {
    sta::worst_slack_cmd max
    set nets {}
    set queue [list [[$block findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            set pin [sta::find_pin "[$inst getName]/Y"]
            lassign [$output getAvgXY] - x y
            lappend nets [list [$output getNet] [latest_arrival $pin] $x $y]
            lappend queue [$output getNet]
        }
    }
    return $nets
}

# A gate whose enable arrives later than the lead after the tree's first net
# moves to the nearest tree net within it. Returns the moves as gate, enable
# pin, new net, distance in um.
#
# The enable pin is the gate input whose net is on the scan_en tree, not a
# fixed pin name: the resizer swaps the AND gate's inputs, and on revision
# A's route of run 25 scan_out_gate_7, 10 and 15 had the chain's last flop
# on A and the enable on B. The ECO of run 25 took pin A for the enable, so
# it would have tied those three chains' data inputs to scan_en; its route
# was stopped before the database was written (runs/16_scan_order.rst).
#
# Only a gate whose own paths miss or nearly miss is moved: the flow SDC
# times scan_en to scan_out with the shift mode's 2 ns (set_max_delay), and
# a gate with at least gate_slack_margin (ps) at its output keeps its
# enable, since a move strips the wires of two scan-enable tree nets.
set gate_lead 0.6e-9
set gate_slack_margin 50.0
proc scan_out_enable_pin {inst tree_nets} {
    set found ""
    foreach name {A B} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[lsearch -exact -index 0 $tree_nets [$iterm getNet]] >= 0
            || [llength [[$iterm getNet] getBTerms]]} {
            if {$found ne ""} {
                error "[$inst getName]: both inputs are on the scan_en tree"
            }
            set found $iterm
        }
    }
    return $found
}

proc plan_scan_out_taps {block} {
    set nets [enable_tree_nets $block]
    set first [tcl::mathfunc::min {*}[lmap item $nets {lindex $item 1}]]
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match scan_out_gate_* [$inst getName]]} continue
        set enable [scan_out_enable_pin $inst $nets]
        if {$enable eq ""} {
            error "[$inst getName]: no input on the scan_en tree"
        }
        set slack [get_property [sta::find_pin "[$inst getName]/Y"] slack_max]
        if {$slack ne "" && $slack >= $::gate_slack_margin} continue
        set current [lsearch -inline -index 0 $nets [$enable getNet]]
        if {$current ne "" && [lindex $current 1] <= $first + $::gate_lead} continue
        lassign [$enable getAvgXY] - gx gy
        set best ""
        set best_distance ""
        foreach item $nets {
            lassign $item net arrival x y
            if {$arrival > $first + $::gate_lead} continue
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "" || $best eq [$enable getNet]} continue
        lappend moves [list $inst [[$enable getMTerm] getName] $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
    return $moves
}

# Returns the nets whose pins changed.
proc tap_scan_out_gates {moves} {
    set changed {}
    foreach move $moves {
        lassign $move inst pin net distance
        set enable [$inst findITerm $pin]
        set old [$enable getNet]
        $enable disconnect
        $enable connect $net
        lappend changed $old $net
        puts [format "ECO: %s enable %s from %s to %s, %.1f um away" [$inst getName] $pin [$old getName] [$net getName] $distance]
    }
    return [lsort -unique $changed]
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net that shares its name with an instance (the spare tie cells and their
# outputs) makes the written Verilog illegal and the SPEF ambiguous: such a
# net takes the suffix _net.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        puts "ECO: net $name renamed ${name}_net"
    }
}

# ----------------------------------------------------------------------------
# Clock-pin slew on the routed wires
# ----------------------------------------------------------------------------
# The tree stage splits leaves whose pins read over 45 ps on the placement
# estimate, but a leaf's routed wire can read twice that: in run 26 of
# revision B, u_ingress.stage5_handle[20]_reg and [25]_reg sat 35 um west
# of their leaf buffer and read 89.4 ps at SS on the extracted wires
# (85.2 ps at TT in sign-off, against 60 ps). Leaves with a pin over 55 ps
# at SS on the SPEF are split here: the slow pins, and the pins nearer to
# them than to the driver, go to a copy of the driver at the slow pins'
# centre. The SRAM clock pins are left alone.
# The tree stage's repair names its copies eco_clock_split_N, which the
# routed database already holds, so the copies made here take names of their
# own; the helpers are the tree stage's.
set clock_eco(slew_target) 55e-12
proc eco_split_clock_leaves {block} {
    set changed {}
    set index 0
    foreach net [clock_eco_leaf_nets $block] {
        set sinks [clock_eco_sinks $net]
        if {[clock_eco_drives_buffers $net]} {
            # A register on a trunk goes to the nearest leaf of its gate.
            lappend changed {*}[clock_eco_move_to_leaf $block $net $sinks]
            continue
        }
        set slow {}
        foreach iterm $sinks {
            if {![[[$iterm getInst] getMaster] isBlock] && [clock_eco_slew $iterm] > $::clock_eco(slew_target)} {
                lappend slow $iterm
            }
        }
        if {![llength $slow] || [llength $sinks] < 2} continue
        # The pins over the target and, with them, the pins nearer to them
        # than to the driver go to a copy of the driver at their centre.
        set driver [clock_eco_driver $net]
        lassign [[$driver findITerm Y] getAvgXY] - dx dy
        set sx 0.0; set sy 0.0
        foreach iterm $slow {
            lassign [clock_eco_xy $iterm] x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $slow]}]
        set cy [expr {$sy / [llength $slow]}]
        set moved {}
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lassign [clock_eco_xy $iterm] x y
            if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
                lappend moved $iterm
            }
        }
        if {[llength $moved] == [llength $sinks]} continue
        set worst [tcl::mathfunc::max {*}[lmap iterm $slow {clock_eco_slew $iterm}]]
        while {[$block findInst "eco_route_clock_split_$index"] ne "NULL"} {
            incr index
        }
        set name "eco_route_clock_split_$index"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
        $copy setPlacementStatus PLACED
        puts [format "ECO clock slew: %s, %d of %d pins (worst %.1f ps) to %s" [$net getName] \
            [llength $moved] [llength $sinks] [expr {$worst * 1e12}] $name]
        lappend changed $net [[$driver findITerm A] getNet] $copy_net
    }
    return $changed
}
# A clock gate on a trunk net stays at its level. Over the target on the
# extracted wires its slew comes from the trunk's wire, not its driver: in
# run 42, u_context.u_gate_stored.u_icg read 74.3 ps at SS at the end of
# 73 um of clk_regs, whose driver is already the largest clock buffer. A
# repeater halfway along that wire (run 47) mended the slew but added 24 to
# 35 ps to the gate's branch, since the wire that it halved had given the
# pin a slow edge but little delay, and the port budget broke (60.4 ps).
# The gate's clock pin moves instead to another net of the ungated trunk,
# as the tree stage's branch balance moves a late branch: one whose driver
# is within reach of the pin, that is not a leaf of registers or SRAMs nor
# below the gate, and whose arrival (driver's output at SS on the extracted
# wires, then Elmore on M5 for the distance) is earlier than the pin's
# present arrival and nearest to the arrival that puts the gate's branch on
# the register mean. The branch so moves towards the mean, never away from
# it, and the pin hangs on a short wire of a large buffer. A gate with no
# such net within reach is left as it is and named in the log.
set clock_eco(tap_reach_um) 40.0
proc eco_tap_gate_pins {block} {
    set changed {}
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm clk] getNet]
    set offsets [branch_offsets $block [clock_eco_free_root $block]]
    set resistance  19.3
    set capacitance 0.172e-15
    # The trunk's nets that a gate may hang on, with the driver's arrival.
    set candidates {}
    foreach item [ungated_tree_nets $clock_net] {
        lassign $item net driver
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set leaf 1
                break
            }
        }
        if {$leaf} continue
        set arrival [pin_arrival [sta_pin $driver] slow]
        if {$arrival eq ""} continue
        lappend candidates [list $net $arrival {*}[iterm_xy $driver]]
    }
    set moves {}
    foreach net [clock_eco_leaf_nets $block] {
        if {![clock_eco_drives_buffers $net]} continue
        foreach iterm [clock_eco_sinks $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [clock_eco_is_register $inst]} continue
            set slew [clock_eco_slew $iterm]
            if {$slew <= $::clock_eco(slew_target)} continue
            set arrival [clock_eco_arrival $iterm]
            set root [$inst getName]
            set offset [expr {[dict exists $offsets $root] ? [dict get $offsets $root slow] : 0.0}]
            set target [expr {$arrival - $offset}]
            lassign [iterm_xy $iterm] px py
            set below [nets_below $inst]
            set best ""
            foreach candidate $candidates {
                lassign $candidate tap tap_arrival x y
                if {$tap eq $net || [dict exists $below [$tap getName]]} continue
                set length [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
                if {$length > $::clock_eco(tap_reach_um)} continue
                set estimate [expr {$tap_arrival + 0.5 * $resistance * $capacitance * $length * $length}]
                if {$estimate >= $arrival} continue
                set error [expr {abs($estimate - $target)}]
                if {$best eq "" || $error < [lindex $best 1]} {
                    set best [list $tap $error $estimate $length]
                }
            }
            if {$best eq ""} {
                puts [format "ECO clock slew: %s %.1f ps on trunk %s: no earlier trunk net within %.0f um, left" \
                    $root [expr {$slew * 1e12}] [$net getName] $::clock_eco(tap_reach_um)]
                continue
            }
            lassign $best tap - estimate length
            puts [format "ECO clock slew: %s %.1f ps on trunk %s (arrival %.1f ps, branch %+.1f ps at SS): to %s, %.0f um away, estimate %.1f ps" \
                $root [expr {$slew * 1e12}] [$net getName] [expr {$arrival * 1e12}] [expr {$offset * 1e12}] \
                [$tap getName] $length [expr {$estimate * 1e12}]]
            lappend moves [list $iterm $net $tap]
        }
    }
    # Moved after every choice, so that each is made on the same timing.
    foreach move $moves {
        lassign $move iterm net tap
        $iterm disconnect
        $iterm connect $tap
        lappend changed $net $tap
    }
    return $changed
}

proc clock_slew_pins {block} {
    set count 0
    foreach net [clock_eco_leaf_nets $block] {
        foreach iterm [clock_eco_sinks $net] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[clock_eco_slew $iterm] > $::clock_eco(slew_target)} {
                incr count
            }
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------
# repair_design judges each net on its own estimate of the wire, not on the
# SPEF: it resizes a driver whose wire it reads short. In run 51 of revision
# B it repaired 58 of the 67 pins over the limit and left 9, each at the end
# of 60 to 117 um of wire, among them _45771_/B at 432 ps behind an OA222x2
# 97 um away and wire2411/A at 341 ps behind a BUFx16f 117 um away; on the
# placement estimate only 2 of the 9 read over the limit. A net with a load
# pin over the limit less slew_buffer(margin) on the extracted wires, and
# with a load at least slew_buffer(min_um) from its driver, gets a buffer
# halfway between the driver and the centre of its far loads (those at half
# the farthest load's distance or more), which drives the far loads; the
# wire's share of the slew grows with the square of its length, and each
# half is about a quarter of it. A point on a macro or its halo moves along
# the line towards the driver. Nets nearer than slew_buffer(min_um), and
# the rest, are left to repair_design, which follows.
set slew_buffer(margin)        0.10
set slew_buffer(min_um)        20.0
set slew_buffer(master)        BUFx6f_ASAP7_75t_R
set slew_buffer(macro_halo_um) 2.0
proc eco_slew_buffers {block} {
    global slew_buffer
    set limit [sta::max_slew_check_limit]
    set threshold [expr {$limit * (1.0 - $slew_buffer(margin))}]
    set dbu [$block getDbUnitsPerMicron]
    # The worst pin of each net over the threshold, either corner.
    set worst [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pin [sta_pin $iterm]
            if {$pin eq "" || $pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $threshold} continue
            set name [$net getName]
            if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
                dict set worst $name [list $net $slew]
            }
        }
    }
    set macros {}
    set halo [expr {round($slew_buffer(macro_halo_um) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set inserted 0
    dict for {name item} $worst {
        lassign $item net slew
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} {
            puts [format "ECO slew: %s %.1f ps: driven by or driving a port, left to repair_design" $name $slew]
            continue
        }
        lassign [iterm_xy $driver] dx dy
        set far_distance 0
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            set far_distance [expr {max($far_distance, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$far_distance < $slew_buffer(min_um) * $dbu} {
            puts [format "ECO slew: %s %.1f ps: farthest load %.1f um from the driver, left to repair_design" \
                $name $slew [expr {$far_distance / double($dbu)}]]
            continue
        }
        set far {}
        set cx 0.0
        set cy 0.0
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) >= 0.5 * $far_distance} {
                lappend far $iterm
                set cx [expr {$cx + $x}]
                set cy [expr {$cy + $y}]
            }
        }
        set cx [expr {$cx / [llength $far]}]
        set cy [expr {$cy / [llength $far]}]
        # Halfway, or the nearest point towards the driver off the macros.
        set bx ""
        foreach fraction {0.5 0.45 0.4 0.35 0.3 0.25 0.2 0.15 0.1 0.55 0.6 0.65 0.7} {
            set x [expr {round($dx + $fraction * ($cx - $dx))}]
            set y [expr {round($dy + $fraction * ($cy - $dy))}]
            set inside 0
            foreach box $macros {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set bx $x
                set by $y
                break
            }
        }
        if {$bx eq ""} {
            puts [format "ECO slew: %s %.1f ps: no point off the macros between driver and loads, left to repair_design" $name $slew]
            continue
        }
        # insert_buffer appends a number to the names that it is given.
        set buffer [get_full_name [insert_buffer -buffer_cell $slew_buffer(master) \
            -load_pins [lmap iterm $far {get_full_name [sta_pin $iterm]}] \
            -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
            -buffer_name eco_slew_ -net_name eco_slew_net_]]
        puts [format "ECO slew: %s %.1f ps, %s, %d of %d loads %.1f um away: %s at (%.1f, %.1f)" \
            $name $slew [[[$driver getInst] getMaster] getName] [llength $far] [llength $loads] \
            [expr {$far_distance / double($dbu)}] $buffer [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
        incr inserted
    }
    return $inserted
}

set before [violation_counts]
dict set before clock_slew [clock_slew_pins $block]
puts "ECO before: $before"
set gate_moves [plan_scan_out_taps $block]
set clean [expr {[dict get $before setup_wns] >= 0 && [dict get $before hold_wns] >= 0
                 && [dict get $before slew] == 0 && [dict get $before cap] == 0
                 && [dict get $before clock_slew] == 0 && ![llength $gate_moves]}]

if {$clean} {
    puts "ECO: nothing to repair"
    clock_budget_write [report_file eco_clock_budget.txt] \
        [clock_budget $block "ECO: nothing to repair, routed database unchanged"]
    save_database 5_3_eco.odb
    write_timing_summary [report_file eco.txt] [list "ECO" "nothing to repair" "before" $before]
    stage_time eco $start
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set snapshot [dict create]
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
set gate_nets [tap_scan_out_gates $gate_moves]
set clock_nets {}
if {[dict get $before clock_slew] > 0} {
    set clock_nets [lsort -unique [concat [eco_tap_gate_pins $block] [eco_split_clock_leaves $block]]]
}
set slew_buffers 0
if {[dict get $before slew] > 0} {
    set slew_buffers [eco_slew_buffers $block]
}
if {[dict get $before slew] > 0 || [dict get $before cap] > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {[dict get $before setup_wns] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
}
# Hold is repaired here to 3 ps, not to the flow's 10 ps: on the extracted
# wires the flow's figures stood within 0.3 ps of sign-off's at SS and FF
# (run 26 of revision B), and the global route stage now leaves 15 ps, so
# that every endpoint between 0 and 10 ps would only grow the ECO's route.
set eco_hold_margin 3.0
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set changed_insts {}
foreach net [concat $gate_nets $clock_nets] {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $snapshot $name]}]
    if {!$changed} {
        # A swap to another Vt keeps the footprint and the pins, so its wires stay.
        lassign [dict get $snapshot $name] master location
        set footprint_before [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
        set footprint_after [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
        set changed [expr {$footprint_before ne $footprint_after || $location ne [$inst getLocation]}]
    }
    if {!$changed} continue
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Wires over changed cells
# ------------------------
# The route holds every other net's wire as it is, and the router checks a
# held wire against the new wires, not against the cells: in run 51 of
# revision B, context_read_row[46]_reg grew from SDFHx1 to SDFHx2 under the
# held M2 wire of _04972_, a net that it does not drive or read, and
# sign-off's routing check found an M2 corner-spacing marker between the two
# (139.707, 147.627 um) that the ECO's route had not. Signal wires start on
# M2, and a held net's M1 and V1 stand only on its own pins, so only cells
# with shapes on M2 (flops, latches, clock gates and a few others in this
# library) can meet a held wire. A signal net with an M2 wire, or a via with
# an M2 end, within cross_halo_um of a new, resized or moved cell that has
# M2 shapes is routed again with the changed nets, on its own guides.
#
# Clock nets over such cells stay held and are named in the log. In run 52
# every net over a changed cell was routed again, whatever its layer and
# kind: on revision A, 79 nets over 43 changed cells, none of which has M2
# shapes. One of them was a clock net, after which u_queue.entry[1542]_reg
# was clocked 13.5 ps later and hold read -10.2 ps at FF, and the new route
# of fanout2759's net added 7 ps to the setup path into
# u_replicator.current[158]_reg, which read -4.8 ps at SS.
set cross_halo_um 0.05
proc nets_over_cells {block insts touched} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::cross_halo_um * $dbu)}]
    set bin [expr {10 * $dbu}]
    set bins [dict create]
    set with_m2 0
    foreach inst $insts {
        if {![master_has_m2 [$inst getMaster]]} continue
        incr with_m2
        set box [$inst getBBox]
        set cell [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lassign $cell x1 y1 x2 y2
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                dict lappend bins "$i,$j" $cell
            }
        }
    }
    set found {}
    set clocks {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # The guides bound the wire; only cells in their bins are compared.
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set box [[lindex $guides 0] getBox]
        set gx1 [$box xMin]; set gy1 [$box yMin]; set gx2 [$box xMax]; set gy2 [$box yMax]
        foreach guide [lrange $guides 1 end] {
            set box [$guide getBox]
            set gx1 [expr {min($gx1, [$box xMin])}]
            set gy1 [expr {min($gy1, [$box yMin])}]
            set gx2 [expr {max($gx2, [$box xMax])}]
            set gy2 [expr {max($gy2, [$box yMax])}]
        }
        set cells {}
        for {set i [expr {$gx1 / $bin}]} {$i <= $gx2 / $bin} {incr i} {
            for {set j [expr {$gy1 / $bin}]} {$j <= $gy2 / $bin} {incr j} {
                if {[dict exists $bins "$i,$j"]} {
                    lappend cells {*}[dict get $bins "$i,$j"]
                }
            }
        }
        if {![llength $cells]} continue
        set over 0
        foreach shape [held_wire_shapes $wire] {
            lassign $shape object x1 y1 x2 y2 is_via
            if {$is_via} {
                set bottom [[$object getBottomLayer] getRoutingLevel]
                if {$bottom != 1 && $bottom != 2} continue
            } elseif {[$object getRoutingLevel] != 2} {
                continue
            }
            foreach cell $cells {
                lassign $cell cx1 cy1 cx2 cy2
                if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                    set over 1
                    break
                }
            }
            if {$over} break
        }
        if {!$over} continue
        if {[$net getSigType] eq "CLOCK"} {
            lappend clocks [$net getName]
        } else {
            lappend found $net
        }
    }
    puts "ECO: [llength $insts] cells new, resized or moved, $with_m2 of them with M2 shapes;\
          [llength $found] signal nets over them routed again, [llength $clocks] clock nets held[expr {[llength $clocks] ? ": [join $clocks {, }]" : ""}]"
    return $found
}

# 1 if a master has a pin or obstruction shape on M2 or above.
proc master_has_m2 {master} {
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] >= 2} {
            return 1
        }
    }
    return 0
}
set crossing [nets_over_cells $block $changed_insts $touched]
foreach net $crossing {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# ECO_ROUTE selects the route; the layers come from set_routing_layers, M2
# to M7.
#
# held (the default): the changed nets are routed in a session of their own
# (held_route.tcl), read from the DEF, with every other routed net held as
# special wiring, which the router reads as fixed; their new wires are
# copied back into this database. Any failure of that session, a marker
# left by its route or a changed net left without a wire falls back to the
# full route.
#
# incremental: the router on this database, keeping the wires of untouched
# nets. Here it swept the whole block in its first pass (19 minutes, 31 GB,
# revision B, run 27) and stopped with DRT-1231, a pin without an access
# point, on nets that the ECO did not touch (revision A: run 12, 47 minutes
# in; run 23 at u_queue.entry[3531]_reg/SE, with no changed cell within 2 um
# of the pin). The error names the pin in the log only, so the route's log
# is captured: the wires of the named pin's net are removed as well, and the
# route runs again, up to four times, as the sign-off tool's notes on
# closing (ASAP7 at 20,000 cells and more) advise. If that does not
# converge, the full route follows.
#
# full: every signal wire is removed and the whole block is routed again
# from its guides, as the first route did (about 100 minutes a revision,
# runs 28 and 29).
#
# A failed route writes nothing back to the database.
proc destroy_signal_wires {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "ECO: wires of $count nets removed, to be routed again from their guides"
}

# The nets that the router's markers name, by their names in the database.
proc marker_nets {block report} {
    set input [open $report]
    set text [read $input]
    close $input
    set nets {}
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
        # Split on spaces, not as a Tcl list, which would drop the
        # backslashes of escaped names (clknet_leaf_52_u_queue.gen_entry\[2\]...).
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![string match net:* $source]} continue
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net ne "NULL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Held nets whose guides reach a marker's box, widened by halo (um), on the
# marker's layer or the ones next to it. Used when no marker names a held
# net: revision A's second round of run 44 left one M4 short that named
# none, and the stage fell back to the route of the whole block.
proc nets_near_markers {block report halo} {
    set input [open $report]
    set text [read $input]
    close $input
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach {- x1 y1 x2 y2 layer} [regexp -all -inline -line \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        lappend boxes [list [expr {round(($x1 - $halo) * $dbu)}] [expr {round(($y1 - $halo) * $dbu)}] \
            [expr {round(($x2 + $halo) * $dbu)}] [expr {round(($y2 + $halo) * $dbu)}] $level]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set level [[$guide getLayer] getRoutingLevel]
            set near 0
            foreach marker $boxes {
                lassign $marker mx1 my1 mx2 my2 mlevel
                if {abs($level - $mlevel) <= 1 && [$box xMin] <= $mx2 && [$box xMax] >= $mx1
                        && [$box yMin] <= $my2 && [$box yMax] >= $my1} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# The held route, in rounds; returns 1 when every changed net has its new
# wire and the route left no marker, else 0. A held wire cannot move, so a
# changed net that finds no clean way leaves a marker against it: revision
# B's first held route of run 32 ended with four M2 shorts after 64 passes.
# The wires of the routed nets that the markers name are then removed in
# this database, and the next round routes them with the changed nets, as
# the sign-off tool's notes on closing (ASAP7 at 20,000 cells and more)
# advise for DRT-1231. In run 32 that took two rounds on each revision:
# revision A's first round left one marker after 30 passes and its second
# ended clean in its 20th; B's first left four (as a single round of 64
# passes had, from its tenth pass on) and its second ended clean in its
# eighth. A round stops after held_route_passes passes.
# Each round's log is kept as held_route_N.log.
set held_route_rounds 3
set held_route_passes 30
proc held_route {block drc_report} {
    set held_dir [file join $::build_dir eco_held]
    file delete -force $held_dir
    file mkdir $held_dir
    for {set round 1} {$round <= $::held_route_rounds} {incr round} {
        file delete [file join $held_dir wires.txt]
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
            if {[llength [$net getGuides]]} {
                lappend unrouted $net
            }
        }
        write_def [file join $held_dir eco.def]
        set guided [held_guides_write $unrouted [file join $held_dir guides.txt]]
        set log [file join $held_dir held_route_$round.log]
        puts "ECO: held route round $round, $guided nets, log $log"
        file delete $drc_report
        set round_start [clock seconds]
        if {[catch {exec env HELD_DIR=$held_dir ROUTE_DRC=$drc_report ROUTE_END_ITER=$::held_route_passes \
                        openroad -no_init -no_splash -exit flow/lib/held_route.tcl > $log 2>@1} message]} {
            puts "ECO: held route session failed: $message"
            return 0
        }
        set violations [count_router_violations $drc_report]
        puts "ECO: held route round $round: $violations markers in [expr {[clock seconds] - $round_start}] s"
        if {!$violations} {
            set names [held_wires_read [file join $held_dir wires.txt]]
            foreach net $unrouted {
                if {[$net getWire] eq "NULL"} {
                    puts "ECO: held route left [$net getName] without a wire"
                    return 0
                }
            }
            puts "ECO: held route wires of [llength $names] nets copied back"
            return 1
        }
        file copy -force $drc_report [file join $held_dir markers_$round.rpt]
        set held {}
        foreach net [marker_nets $block $drc_report] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            lappend held $net
        }
        set reason "named by the markers"
        if {![llength $held]} {
            set held [nets_near_markers $block $drc_report 0.5]
            set reason "with guides at the markers, which name no held net"
        }
        if {![llength $held]} {
            puts "ECO: no held net at the markers"
            return 0
        }
        set freed {}
        foreach net $held {
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
        }
        puts "ECO: wires of [llength $freed] held nets $reason removed: [join $freed {, }]"
    }
    return 0
}

# The nets of the pins that a DRT-1231 log names, as a list of dbNet.
proc pins_without_access {block log} {
    set nets {}
    foreach {- pin} [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log] {
        set cut [string last / $pin]
        set inst_name [string map {\\ ""} [string range $pin 0 [expr {$cut - 1}]]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        }
        if {$inst eq "NULL"} {
            puts "ECO: DRT-1231 pin $pin: no such instance"
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "ECO: DRT-1231 pin $pin: no such pin or no net"
            continue
        }
        lappend nets [$iterm getNet]
    }
    return $nets
}

set route_mode held
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} {
    set route_mode $::env(ECO_ROUTE)
}
if {$route_mode ni {held incremental full}} {
    error "ECO_ROUTE must be held, incremental or full, not '$route_mode'"
}
set drc_report [report_file eco_drc.rpt]
file delete $drc_report
set route_attempts 0
set freed_nets {}
set route_start [clock seconds]
if {$route_mode eq "held"} {
    incr route_attempts
    if {![held_route $block $drc_report]} {
        puts "ECO: held route failed; full route from the guides"
        set route_mode full
        file delete $drc_report
    }
}
if {$route_mode eq "full"} {
    destroy_signal_wires $block
}
if {$route_mode ne "held"} {
    set_thread_count $::env(ROUTE_THREADS)
    while 1 {
        incr route_attempts
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        if {$route_mode eq "full" || ![string match *DRT-1231* $message]} {
            error $message
        }
        set nets [pins_without_access $block $route_log]
        set fresh {}
        foreach net $nets {
            if {[$net getName] in $freed_nets} continue
            lappend fresh $net
        }
        if {$route_attempts < 5 && [llength $fresh]} {
            foreach net $fresh {
                lappend freed_nets [$net getName]
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            puts "ECO: incremental route stopped on DRT-1231 (attempt $route_attempts); wires of [join [lmap n $fresh {$n getName}] {, }] removed, route again"
            continue
        }
        puts "ECO: incremental route stopped on DRT-1231 (attempt $route_attempts, no new pin named); full route from the guides"
        set route_mode full
        destroy_signal_wires $block
    }
    set_thread_count $::env(THREADS)
}
set route_seconds [expr {[clock seconds] - $route_start}]
puts "ECO: $route_mode route in $route_seconds s"

save_database 5_3_eco.odb

# ----------------------------------------------------------------------------
# Figures on the new extraction
# ----------------------------------------------------------------------------
set spef [file join $build_dir 5_3_eco.spef]
extract_to $spef
read_sdc_on_parasitics [list read_both_corners $spef]
write_timing_summary [report_file eco.txt] [list "nets rerouted" [dict size $touched] \
    "detailed route" $route_mode \
    "route time (s)" $route_seconds \
    "route attempts" $route_attempts \
    "nets freed after DRT-1231" [llength $freed_nets] \
    "scan_out gates moved" [llength $gate_moves] \
    "clock nets split or moved" [llength $clock_nets] \
    "slew buffers on long wires" $slew_buffers \
    "signal nets over changed cells" [llength $crossing] \
    "router violations" [count_router_violations $drc_report] \
    "before" $before "after" [dict merge [violation_counts] [dict create clock_slew [clock_slew_pins $block]]]]

# The port budget on the new extraction, after the leaf splits and the
# repair; the stage fails here if it is broken.
clock_budget_write [report_file eco_clock_budget.txt] [clock_budget $block "ECO: after the ECO, extracted"]

stage_time eco $start
