# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, early SRAM branch, post-tree repair
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/clock_eco.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl

set start [clock seconds]

open_database 3_place.odb
read_corners
read_sdc constraints/flow.sdc
set_wire_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_settings
set_dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The SRAM clock pins leave the net first. The tree builder would give them a
# macro tree of their own, balanced apart from the registers; they go on an
# early branch of the register tree instead.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins [detach_sram_clocks $block $clock_net]

# Dummy loads are left out: the tree builder stops with CTS-0118 looking for
# the master of its RVT dummy inverter, although the LEF has it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
hang_sram_clocks $block $clock_net $sram_pins

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder's own latency balancing leaves gated branches up to 47 ps
# off the register mean at SS, and -balance_levels is obsolete in this
# release (CTS-0132), so the branches are balanced here. The SRAM branch
# goes first because its taps slow the trunk nets they load.
balance_branches $block $clock_net
clock_budget $block "tree stage: after branch balance"

# ----------------------------------------------------------------------------
# Leaf slew and port registers
# ----------------------------------------------------------------------------
clock_eco_repair_slew $block 1
estimate_parasitics -placement
clock_budget $block "tree stage: after clock-pin slew repair"
clock_eco_repair_port_skew $block 1
estimate_parasitics -placement
clock_budget $block "tree stage: after port-register skew repair"

# ----------------------------------------------------------------------------
# Scan chains along the tree's leaves
# ----------------------------------------------------------------------------
# With the tree built, each chain is stitched again leaf by leaf
# (scan_order.tcl), before the hold repair sees its links.
scan_reorder_chains $block
estimate_parasitics -placement
set pre_repair [clock_figures $sram_pins]

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
# The SDC is read again with the built tree, so the port budgets count from
# the registers' mean arrival. scan_en is free in the flow SDC, so hold repair
# covers both the D and the SI path of every scan flop.
read_sdc constraints/flow.sdc
estimate_parasitics -placement

set before_hold [instance_names $block]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set after_setup [instance_names $block]
# Every SI pin is a direct flop-to-flop path, so the tree's skew gives
# thousands of hold misses. With plain buffers the repair stopped at its
# buffer limit (RSZ-0060) after 10,900 of them, so the delay cells, which
# the platform bars with the other xp cells, are freed for this step.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use_cells
set hold_buffers [new_instances $block $after_setup]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clock_report [report_file cts.txt] $pre_repair [clock_figures $sram_pins] \
    [llength [new_instances $block $before_hold]] $hold_buffers $sram_pins
report_cts -out_file [report_file cts_tree.txt]
# The tree's port budget, after every clock edit; the stage stops here if
# the last measure breaks it.
clock_budget_write [report_file cts_clock_budget.txt] \
    [clock_budget $block "tree stage: after repair and legalization"]
utl::redirectFileBegin [report_file cts_skew.txt]
report_clock_skew
report_clock_latency
utl::redirectFileEnd

save_database 4_cts.odb
stage_time cts $start
