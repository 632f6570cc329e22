# ----------------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered along the clock tree's leaves
# ----------------------------------------------------------------------------
# The chains are stitched by place before the tree exists (scan.tcl), so
# neighbours on a chain sit on different gated branches, whose arrivals lie
# up to 180 ps apart at SS. Every SI pin is a direct flop-to-flop path, so
# the tree's repair put in some 8,000 hold buffers, and 7,126 of revision
# A's 8,576 chains of them end on an SI pin (run 25's tree stage).
#
# Once the tree is built, the chains are stitched again leaf by leaf. The
# flops are grouped by the leaf net that clocks them, the groups are taken
# west to east by their centre, and each chain takes whole groups up to its
# old length, the group at its band's edge being split by x. Each chain
# then runs south along the west half of its band and back north along the
# east half, a group's flops one after another, and within every few
# neighbouring groups the latest clock goes first, so that most links
# between groups go from a later clock to an earlier one. Each chain keeps
# its length, and so its polarity, its ports and its scan_out gate. The
# buffers that repair had put on the old links and that now drive nothing
# are removed.

# Window of leaves, in place order, that are taken latest first.
set scan_order_window 4

# Flops at each end of a chain among which the one clocked nearest the mean
# arrival becomes its first or last flop (see scan_port_ends).
set scan_port_window 64

# Each chain traced back from its scan_out gate: the net at its first
# flop's SI (behind the scan_in port's buffer), its flops in order from
# scan_in, and the buffers that repair put on its links.
proc scan_output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_chain_trace {block chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        error "scan chain $chain has no scan_out_gate_$chain"
    }
    set net [[$gate findITerm B] getNet]
    set flops {}
    set buffers {}
    set head ""
    while 1 {
        set driver [scan_output_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} break
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            set flops [linsert $flops 0 $driver]
            set head [[$driver findITerm SI] getNet]
            set net $head
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend buffers $driver
            set net [[$driver findITerm A] getNet]
        } else {
            puts "scan chain $chain: trace stops at [$driver getName] ($master) after [llength $flops] flops"
            break
        }
    }
    return [list $head $flops $buffers]
}

proc scan_chain_orders {block} {
    set chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        lappend chains [lindex [scan_chain_trace $block $chain] 1]
    }
    return $chains
}

# First stages of synchronizers: flops whose D comes from the asynchronous
# reset port, directly or through buffers. By the tree stage the port has a
# buffer of its own, so scan.tcl's test on the port net alone finds none:
# run 26 of revision B ended chain 5 on u_reset_sync.first_stage_reg, whose
# D sat behind wire6502 (make check-floorplan-final failed on it).
proc scan_sync_first_stages {block} {
    set names {}
    set queue [list [[$block findBTerm $::reset_port] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend names [$inst getName]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {![llength $names]} {
        error "scan reorder: no synchronizer first stage found behind $::reset_port"
    }
    return $names
}

# Clock arrival (s) of a flop at one corner, from a measure dict.
proc scan_flop_arrival {pins inst corner} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq "" || ![dict exists $pins $pin $corner]} {
        return ""
    }
    return [dict get $pins $pin $corner]
}

# Offset (s) of a flop's clock from the mean arrival, the larger of the two
# corners; a flop without an arrival counts as far off.
proc scan_port_offset {pins means inst} {
    set worst 0.0
    foreach corner {slow fast} {
        set arrival [scan_flop_arrival $pins $inst $corner]
        if {$arrival eq ""} {
            return 1.0
        }
        set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
    }
    return $worst
}

# The first and last flops of a chain are port registers: sign-off holds
# their clocks within 50 ps of the mean arrival at every corner. The leaf
# order alone put u_replicator's copy_clk branch at the end of a chain in
# run 26 of revision B, and record_data[63]_reg stood 112.0 ps late at SS.
# Among the first and the last scan_port_window flops, the one nearest the
# mean moves to the chain's head and to its tail (never a synchronizer's
# first stage). Returns the order and the two offsets before and after.
proc scan_port_ends {ordered pins means first_stages} {
    set before [list [scan_port_offset $pins $means [lindex $ordered 0]] \
                     [scan_port_offset $pins $means [lindex $ordered end]]]
    set window [expr {min($::scan_port_window, [llength $ordered] / 2)}]
    set best 0
    set best_offset [scan_port_offset $pins $means [lindex $ordered 0]]
    for {set i 1} {$i < $window} {incr i} {
        set offset [scan_port_offset $pins $means [lindex $ordered $i]]
        if {$offset < $best_offset} {
            set best $i
            set best_offset $offset
        }
    }
    set ordered [linsert [lreplace $ordered $best $best] 0 [lindex $ordered $best]]
    set last [expr {[llength $ordered] - 1}]
    set best -1
    set best_offset 2.0
    for {set i $last} {$i > $last - $window} {incr i -1} {
        set inst [lindex $ordered $i]
        if {[$inst getName] in $first_stages} continue
        set offset [scan_port_offset $pins $means $inst]
        if {$offset < $best_offset} {
            set best $i
            set best_offset $offset
        }
    }
    if {$best < 0} {
        error "scan reorder: no flop to end a chain among its last $window"
    }
    set ordered [concat [lreplace $ordered $best $best] [list [lindex $ordered $best]]]
    set after [list [scan_port_offset $pins $means [lindex $ordered 0]] \
                    [scan_port_offset $pins $means [lindex $ordered end]]]
    return [list $ordered $before $after]
}

# Links (count) whose capture flop's clock arrives more than a threshold
# after its launch flop's, at FF, and links within one leaf net.
proc scan_link_figures {chains pins threshold} {
    set links 0
    set same_leaf 0
    set late 0
    set length 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach order $chains {
        set previous ""
        foreach inst $order {
            if {$previous ne ""} {
                incr links
                lassign [inst_center $previous] x0 y0
                lassign [inst_center $inst] x1 y1
                set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
                if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                    incr same_leaf
                }
                set launch [scan_flop_arrival $pins $previous fast]
                set capture [scan_flop_arrival $pins $inst fast]
                if {$launch ne "" && $capture ne "" && $capture - $launch > $threshold} {
                    incr late
                }
            }
            set previous $inst
        }
    }
    return [list links $links same_leaf $same_leaf capture_later $late \
                 link_length_um [expr {round($length / double($dbu))}]]
}

proc scan_reorder_chains {block} {
    lassign [::clock_arrival::measure core_clk] - pins means
    set traces {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        lappend traces [scan_chain_trace $block $chain]
    }
    set chains [lmap trace $traces {lindex $trace 1}]
    set lengths [lmap order $chains {llength $order}]
    if {0 in $lengths} {
        error "scan reorder: a chain traced back from its scan_out gate has no flop (lengths $lengths)"
    }
    set before [scan_link_figures $chains $pins 10e-12]
    set first_stages [scan_sync_first_stages $block]

    # Leaf groups over the whole block, west to east by their centre.
    set groups [dict create]
    foreach order $chains {
        foreach inst $order {
            lassign [inst_center $inst] x y
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        }
    }
    set located {}
    dict for {leaf members} $groups {
        set xs [lmap member $members {lindex $member 1}]
        lappend located [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
    }
    set located [lsort -real -index 0 $located]

    # Each chain, west to east, takes whole groups up to its old length; the
    # group at a band's edge is split by x.
    set bands {}
    set band {}
    set chain 0
    set room [lindex $lengths 0]
    foreach item $located {
        set members [lsort -integer -index 1 [lindex $item 1]]
        while {[llength $members]} {
            set take [expr {min($room, [llength $members])}]
            lappend band [lrange $members 0 [expr {$take - 1}]]
            set members [lrange $members $take end]
            incr room -$take
            if {$room == 0} {
                lappend bands $band
                set band {}
                incr chain
                set room [expr {$chain < [llength $lengths] ? [lindex $lengths $chain] : 0}]
                if {$room == 0 && [llength $members]} {
                    error "scan reorder: more flops than the chains held"
                }
            }
        }
    }
    if {[llength $bands] != [llength $lengths]} {
        error "scan reorder: [llength $bands] bands for [llength $lengths] chains"
    }

    set new_chains {}
    foreach band $bands {
        # The band's halves split at the median x of its flops; a group goes
        # to the half of its centre.
        set xs [lsort -integer [concat {*}[lmap group $band {lmap member $group {lindex $member 1}}]]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach members $band {
            set xs [lmap member $members {lindex $member 1}]
            set ys [lmap member $members {lindex $member 2}]
            set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            set arrival [scan_flop_arrival $pins [lindex $members 0 0] fast]
            if {$arrival eq ""} {
                set arrival 0.0
            }
            # South along the west half, north along the east half; each
            # group's flops in the same direction.
            if {$cx < $middle} {
                lappend west [list $cy $arrival [lsort -integer -decreasing -index 2 $members]]
            } else {
                lappend east [list $cy $arrival [lsort -integer -increasing -index 2 $members]]
            }
        }
        set sequence [concat [lsort -real -decreasing -index 0 $west] [lsort -real -increasing -index 0 $east]]

        # Within each window of neighbouring groups, the latest clock first.
        set ordered {}
        for {set start 0} {$start < [llength $sequence]} {incr start $::scan_order_window} {
            set window [lrange $sequence $start [expr {$start + $::scan_order_window - 1}]]
            foreach group [lsort -real -decreasing -index 1 $window] {
                foreach member [lindex $group 2] {
                    lappend ordered [lindex $member 0]
                }
            }
        }

        # Head and tail near the mean arrival; a chain must not end on a
        # synchronizer's first stage.
        lassign [scan_port_ends $ordered $pins $means $first_stages] ordered ends_before ends_after
        puts [format "Scan chain %2d ends off the mean clock: head %.1f ps, tail %.1f ps (leaf order %.1f ps, %.1f ps)" \
            [llength $new_chains] {*}[lmap t [concat $ends_after $ends_before] {expr {$t * 1e12}}]]
        if {[[lindex $ordered end] getName] in $first_stages} {
            error "scan reorder: chain [llength $new_chains] ends on a synchronizer's first stage"
        }
        lappend new_chains $ordered
    }
    if {[lmap order $new_chains {llength $order}] ne $lengths} {
        error "scan reorder: lengths [lmap order $new_chains {llength $order}], not $lengths"
    }

    # Stitch again: SI from the previous flop's QN, the last QN to the
    # chain's scan_out gate. Each chain keeps its head net, behind its
    # scan_in port, and its gate.
    foreach order $chains {
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
    }
    set stale_buffers {}
    set chain 0
    foreach trace $traces ordered $new_chains {
        lassign $trace head - link_buffers
        lappend stale_buffers {*}$link_buffers
        set gate [$block findInst "scan_out_gate_$chain"]
        [$gate findITerm B] disconnect
        set previous_net $head
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $block $inst QN]
        }
        [$gate findITerm B] connect $previous_net
        incr chain
    }

    # Buffers of the old links that now drive nothing, chains of them too.
    set removed_buffers 0
    set names [lmap buffer $stale_buffers {$buffer getName}]
    set progress 1
    while {$progress} {
        set progress 0
        foreach name $names {
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} continue
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            foreach iterm [$buffer getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed_buffers
            set progress 1
        }
    }

    # QN nets made for the chain alone that now drive nothing.
    set removed 0
    foreach net [$block getNets] {
        if {![string match *_QN_scan [$net getName]]} continue
        if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
            incr removed
        }
    }

    set check [scan_chain_orders $block]
    if {[lmap order $check {llength $order}] ne $lengths} {
        error "scan reorder changed the chain lengths: $lengths before, [lmap order $check {llength $order}] after"
    }
    set after [scan_link_figures $check $pins 10e-12]
    puts "Scan reorder: chain lengths [lsort -integer -unique $lengths]; links before $before; after $after; $removed idle QN nets and $removed_buffers link buffers removed"
    return [list $before $after]
}
