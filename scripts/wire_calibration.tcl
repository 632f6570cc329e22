# ----------------------------------------------------------------------------
# wire_calibration.tcl  Route estimate against extracted wires on worst paths
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/stage.tcl
source flow/lib/post_cts.tcl

# BUILD_DIR must be a calibration folder holding copies of the stage outputs,
# never the flow's build folder: read_corners writes its fast SRAM views into
# BUILD_DIR/lib, and every table of this script goes to BUILD_DIR as well.
set stage          $::env(STAGE)
set path_count     [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 200}]
set endpoint_file  [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : [file join $build_dir routed_endpoints.txt]}]
set layer_rc_file  [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : [file join $build_dir layer_rc.tcl]}]

if {$stage ni {routed global calibrated}} {
    error "STAGE must be routed, global or calibrated, not '$stage'"
}

proc out_file {name} {
    return [file join $::build_dir ${::stage}_$name]
}

# ----------------------------------------------------------------------------
# Estimate with clock values of their own
# ----------------------------------------------------------------------------
# A layer_rc file may give clock nets values of their own
# (clock_layer_rc, layer resistance capacitance). set_layer_rc has no
# clock option, and est::estimate_parasitic_net falls back to a Steiner
# tree with the set_wire_rc values, so the block is estimated once with
# each set of values and the two SPEFs are merged, clock nets from the
# second. The writer leaves the pin nodes out of each CAP section, which
# the D_NET total still counts, so that difference is shared out over the
# net's pins before the merged file is read. Note that a net named after its
# driving instance (spare_tie_34, sram_clock_buffer_1_delay_0) loses its
# internal nodes in the SPEF reader, as it does in the routed SPEF.
proc spef_sections {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set header [string range $text 0 [expr {[string first "*D_NET" $text] - 1}]]
    set sections [dict create]
    foreach section [lrange [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] \x01] 1 end] {
        dict set sections [lindex [regexp -all -inline {\S+} [string range $section 0 [string first \n $section]]] 1] $section
    }
    return [list $header $sections]
}

# Names keep their escapes (u_queue.entry\[3\]_reg:SE), so lines are cut
# into words with regexp and never parsed as Tcl lists.
proc restore_pin_caps {section} {
    set lines [split [string trimright $section] \n]
    set total [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 2]
    set pins {}
    set listed 0.0
    set count 0
    set part conn
    set kept {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            *CAP { set part cap }
            *RES {
                set missing [expr {$total - $listed}]
                if {$part ne "cap"} {
                    lappend kept *CAP
                }
                if {$missing > 0 && [llength $pins] > 0} {
                    foreach pin $pins {
                        lappend kept "[incr count] $pin [expr {$missing / [llength $pins]}]"
                    }
                }
                set part res
            }
            *I - *P { lappend pins [lindex $words 1] }
            default {
                if {$part eq "cap" && [llength $words] == 3} {
                    set listed [expr {$listed + [lindex $words 2]}]
                    set count [lindex $words 0]
                }
            }
        }
        lappend kept $line
    }
    return "[join $kept \n]\n\n"
}

proc write_merged_spef {signal_file clock_file clock_names output} {
    lassign [spef_sections $signal_file] header signal
    lassign [spef_sections $clock_file] - clock
    set channel [open $output w]
    puts -nonewline $channel $header
    dict for {name section} $signal {
        if {[dict exists $clock_names $name]} {
            set section [dict get $clock $name]
        }
        puts -nonewline $channel [restore_pin_caps $section]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
if {$stage eq "routed"} {
    open_timed_database 5_2_route.odb
    read_sdc_on_parasitics [list read_both_corners [file join $build_dir 5_2_route.spef]]
} else {
    open_timed_database 5_1_global_route.odb
    set block [ord::get_db_block]
    if {![grt::have_routes]} {
        error "5_1_global_route.odb holds no global route to estimate from"
    }
    if {$stage eq "calibrated"} {
        source $layer_rc_file
    }

    # The writer adds the corner to the name, and both corners carry the same
    # values, so only the slow one is kept.
    estimate_parasitics -global_routing -spef_file [out_file estimate.spef]
    file delete [out_file estimate_fast.spef]

    if {[info exists clock_layer_rc]} {
        set clock_names [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                dict set clock_names [$net getName] 1
            }
        }
        foreach {layer resistance capacitance} $clock_layer_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
        estimate_parasitics -global_routing -spef_file [out_file clock_estimate.spef]
        file delete [out_file clock_estimate_fast.spef]
        source $layer_rc_file
        set merged [out_file merged.spef]
        write_merged_spef [out_file estimate_slow.spef] [out_file clock_estimate_slow.spef] $clock_names $merged
        read_sdc_on_parasitics [list read_both_corners $merged]
    } else {
        read_sdc_on_parasitics {estimate_parasitics -global_routing}
    }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set slow  [sta::find_scene slow]

write_timing_summary [out_file summary.txt]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set channel [open [out_file cells.txt] w]
puts $channel "nets [llength [$block getNets]]"
foreach inst [$block getInsts] {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Setup is taken at the slow corner and hold at the fast one, over all path
# groups.
set checks {setup max slow hold min fast}

proc worst_endpoints {min_max corner count} {
    set ends [find_timing_paths -path_delay $min_max -corner $corner \
        -group_path_count $count -endpoint_path_count 1]
    set ranked {}
    foreach end $ends {
        lappend ranked [list [get_full_name [$end pin]] [$end slack]]
    }
    set names {}
    foreach pair [lsort -real -index 1 $ranked] {
        set name [lindex $pair 0]
        if {$name ni $names} {
            lappend names $name
        }
        if {[llength $names] == $count} {
            break
        }
    }
    return $names
}

set endpoints [dict create]
if {$stage ne "routed" && [file exists $endpoint_file]} {
    set channel [open $endpoint_file]
    foreach line [split [string trim [read $channel]] \n] {
        dict lappend endpoints [lindex $line 0] [lindex $line 1]
    }
    close $channel
} else {
    foreach {check min_max corner} $checks {
        dict set endpoints $check [worst_endpoints $min_max $corner $path_count]
    }
}

set channel [open [out_file endpoints.txt] w]
foreach {check min_max corner} $checks {
    foreach name [dict get $endpoints $check] {
        puts $channel [list $check $name]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Paths to the endpoints
# ----------------------------------------------------------------------------
# One line a path with its slack, arrival, required time, check margin and
# the clock latencies in seconds, one line a point of its data path, and one
# line a net of the path with its role: data, launch clock or capture clock.
# The launch latency is read at the register's clock pin, since a path end
# gives no source latency when the clock is propagated. The JSON report
# rounds arrivals to four digits, so the data path points are written here
# at full precision.
proc launch_latency {clock_pin corner side} {
    set vertex [lindex [$clock_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set times [::clock_arrival::edges $vertex $edge $side]
    dict for {key time} $times {
        if {[lindex $key 1] eq $corner && [lindex $key 2] eq $edge} {
            return $time
        }
    }
    return ""
}

proc pin_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} {
        return ""
    }
    return [get_full_name $net]
}

set path_channel [open [out_file paths.txt] w]
set net_channel  [open [out_file path_nets.txt] w]
set point_channel [open [out_file points.txt] w]
puts $path_channel "check endpoint startpoint slack arrival required margin launch capture"
foreach {check min_max corner} $checks {
    set pins {}
    foreach name [dict get $endpoints $check] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "Endpoint $name is not in this database"
            continue
        }
        lappend pins $pin
    }
    # The report comes first: a later search frees the path ends of an
    # earlier one, and OpenROAD aborts on the first call to a freed end.
    set group_count [expr {[llength $pins] + 10}]
    report_checks -to $pins -path_delay $min_max -corner $corner \
        -group_path_count $group_count -endpoint_path_count 1 \
        -fields {slew cap fanout input_pin net} -format json > [out_file $check.json]
    set ends [find_timing_paths -to $pins -path_delay $min_max -corner $corner \
        -group_path_count $group_count -endpoint_path_count 1]

    foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        set start_pin [sta::path_end_property $end startpoint]
        set start_path [[$end path] start_path]
        set launch_pins [lrange [$start_path pins] 1 end]
        set launch ""
        if {[llength $launch_pins] > 0} {
            set launch [launch_latency [lindex $launch_pins 0] $corner $min_max]
        }
        set capture ""
        set capture_pins {}
        set target [$end target_clk_path]
        if {$target ne "NULL" && $target ne ""} {
            set capture [$end target_clk_delay]
            set capture_pins [$target pins]
        }
        puts $path_channel [list $check $endpoint [get_full_name $start_pin] [$end slack] \
            [$end data_arrival_time] [$end data_required_time] [$end margin] \
            [expr {$launch eq "" ? "-" : $launch}] [expr {$capture eq "" ? "-" : $capture}]]

        foreach point [sta::path_end_property $end points] {
            set pin [$point pin]
            puts $point_channel [list $check $endpoint [get_full_name $pin] [pin_net $pin] [$point arrival]]
        }

        set data_pins [lrange [[$end path] pins] 0 end-[llength $launch_pins]]
        foreach {role role_pins} [list data $data_pins launch $launch_pins capture $capture_pins] {
            set seen {}
            foreach pin $role_pins {
                set net [pin_net $pin]
                if {$net ne "" && $net ni $seen} {
                    lappend seen $net
                    puts $net_channel [list $check $endpoint $role $net]
                }
            }
        }
    }
}
close $path_channel
close $net_channel
close $point_channel

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------
# A guide is a row of gcells, so its length is the long side less the short
# one, and a guide of one gcell counts as a via stack with no length. A routed
# shape is measured the same way along its centre line.
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getName] ne "V0"} {
        lappend cut_layers [$layer getName]
    }
}

proc box_length {box} {
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    return [expr {max($dx, $dy) - min($dx, $dy)}]
}

proc guide_lengths {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        dict incr lengths [[$guide getLayer] getName] [box_length [$guide getBox]]
    }
    return $lengths
}

proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getVia]
                }
                if {$via ne "NULL" && $via ne ""} {
                    dict incr lengths [[[$via getBottomLayer] getUpperLayer] getName]
                }
                continue
            }
            set layer [odb::dbWirePathShape_layer_get $shape]
            if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} {
                continue
            }
            dict incr lengths [$layer getName] [box_length $box]
        }
    }
    return $lengths
}

set timed_nets {}
set channel [open [out_file nets.txt] w]
puts $channel "net clock pins [join $routing_layers { }] [join $cut_layers { }]"
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [get_full_name $sta_net]
    lappend timed_nets $sta_net $name
    if {$stage eq "routed"} {
        set lengths [wire_lengths $net]
    } else {
        set lengths [guide_lengths $net]
    }
    set row {}
    foreach layer $routing_layers {
        set value [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        lappend row [format %.3f [expr {$value / $dbu}]]
    }
    foreach layer $cut_layers {
        lappend row [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    }
    set is_clock [expr {[$net getSigType] eq "CLOCK" ? 1 : 0}]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $channel "$name $is_clock $pin_count [join $row { }]"
}
close $channel

# ----------------------------------------------------------------------------
# Estimator's own length by layer
# ----------------------------------------------------------------------------
# Each net's capacitance, estimated with 1 fF/um on one layer at a time,
# reads as the length that the estimator charges to that layer, pin stubs
# included. The other layers get 1e-10 and not zero, because the estimator
# falls back to the LEF values for a layer whose value is zero.
if {$stage eq "global"} {
    set basis_layers {M1 M2 M3 M4 M5 M6 M7}
    set basis [dict create]
    foreach layer $basis_layers {
        foreach other $basis_layers {
            set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
        }
        estimate_parasitics -global_routing
        foreach {sta_net name} $timed_nets {
            dict lappend basis $name \
                [format %.3f [expr {[sta::Net_wire_capacitance $sta_net $slow max] * 1e15}]]
        }
    }
    set channel [open [out_file basis.txt] w]
    puts $channel "net [join $basis_layers { }]"
    dict for {name lengths} $basis {
        puts $channel "$name [join $lengths { }]"
    }
    close $channel
}
