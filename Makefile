# ----------------------------------------------------------------------------
# Makefile  Divider-VXR flow from synthesis to GDS, and sign-off
# ----------------------------------------------------------------------------

# Every stage runs at six threads, so that both revisions' stages can run side
# by side, and the detailed router, which runs alone, at twelve. Both counts
# enter the stages' stamps, since results repeat only at a fixed count.
REV          ?= vxr_a
THREADS      ?= 6
ROUTE_THREADS ?= 12
DESIGN_JSON  ?= design.json
BUILD_ROOT   ?= build
FLOW_HOME    ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    := $(BUILD_ROOT)/$(REV)
SYNTH_DIR    := $(BUILD_ROOT)/vxr_a
LOG_DIR      := $(BUILD_DIR)/logs
REPORT_DIR   := $(BUILD_DIR)/reports

REFERENCE_DIR := $(SYNTH_DIR)

export PLATFORM_DIR BUILD_DIR REV THREADS ROUTE_THREADS REFERENCE_DIR

SHELL        := /bin/bash
PYTHON_EXE   ?= python3
OPENROAD     := openroad -no_init -no_splash -exit
YOSYS        := yosys

ifeq ($(filter $(REV),vxr_a vxr_b),)
$(error REV must be vxr_a or vxr_b, not '$(REV)')
endif

.DELETE_ON_ERROR:
.PHONY: sim sim-depths sim-depth synth floorplan global-place place cts global-route route eco final feeds signoff ir image check-floorplan check-floorplan-global check-floorplan-bad check-floorplan-final check-floorplan-final-bad ci-flow ci clean FORCE

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------
json_field = $(shell python3 -c 'import json,sys; v=json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)

json_field_bench = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["$(1)"]))' 2>/dev/null)

TOP          := $(call json_field,top)
RTL_FILES    := $(call json_field,files)
INCLUDE_DIRS := $(call json_field,inc)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs and settings changes, not when a
# file is merely touched. The stamp is rewritten only when the hash differs.
# The temporary file is named by the shell's PID, since both revisions' runs
# stamp revision A's netlist.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runs one tool step with its log, and shows the log's end if it fails.
define run_logged
	@mkdir -p $(LOG_DIR)
	@echo "== $(2)"
	@start=$$(date +%s); \
	if $(1) > $(LOG_DIR)/$(2).log 2>&1; then \
	    echo "   $$(( $$(date +%s) - start )) s, log $(LOG_DIR)/$(2).log"; \
	else \
	    tail -40 $(LOG_DIR)/$(2).log; echo "$(2) failed, log $(LOG_DIR)/$(2).log"; exit 1; \
	fi
endef

COMMON_TCL   := flow/lib/common.tcl

# One database stage: its name, its script and its inputs, the first of which
# is the netlist or database that it starts from.
define database_stage
$(BUILD_DIR)/$(1).hash: $(firstword $(3)) FORCE
	$$(call stamp,$(3),$$(THREADS) $(4))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).hash
	$$(call run_logged,$$(OPENROAD) $(2),$(1))
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Revision B is laid out from revision A's netlist, unchanged. The stamp
# takes the top, the include folders and the sources from design.json, not
# the whole file, so that a change to its bench entries leaves the layout.
SYNTH_INPUTS := $(RTL_FILES) flow/lib/synth.tcl

synth: $(BUILD_DIR)/1_synth.v

$(SYNTH_DIR)/1_synth.hash: FORCE
	@test -n "$(TOP)" -a -n "$(RTL_FILES)" || { echo "no top or files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(THREADS) $(INCLUDE_DIRS))

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/1_synth.hash
	$(call run_logged,env TOP=$(TOP) RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)" SYNTH_NETLIST=$@ $(YOSYS) -c flow/lib/synth.tcl,1_synth)

ifneq ($(REV),vxr_a)
$(BUILD_DIR)/1_synth.v: $(SYNTH_DIR)/1_synth.v
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@
endif

# ----------------------------------------------------------------------------
# Floorplan: scan flops, outline, keep-out, macros, taps, pins, power grid
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(COMMON_TCL) flow/$(REV)/floorplan.tcl flow/lib/floorplan_stage.tcl \
                    flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pdn.tcl

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(eval $(call database_stage,2_floorplan,flow/$(REV)/floorplan.tcl,$(FLOORPLAN_INPUTS)))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
GLOBAL_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(COMMON_TCL) flow/lib/scan.tcl flow/lib/global_place.tcl \
                 constraints/flow.sdc
PLACE_INPUTS  := $(BUILD_DIR)/3_1_global_place.odb $(COMMON_TCL) flow/lib/place.tcl flow/lib/spares.tcl \
                 constraints/flow.sdc
REPORT_INPUTS := $(BUILD_DIR)/3_place.odb $(COMMON_TCL) flow/lib/report.tcl \
                 constraints/func.sdc constraints/shift.sdc

global-place: $(BUILD_DIR)/3_1_global_place.odb

place: $(BUILD_DIR)/3_place.odb $(REPORT_DIR)/place.done

$(eval $(call database_stage,3_1_global_place,flow/lib/global_place.tcl,$(GLOBAL_INPUTS)))
$(eval $(call database_stage,3_place,flow/lib/place.tcl,$(PLACE_INPUTS)))

$(BUILD_DIR)/reports/place.hash: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(REPORT_INPUTS),$(THREADS))

$(REPORT_DIR)/place.done: $(BUILD_DIR)/reports/place.hash
	$(call run_logged,env MODE=func $(OPENROAD) flow/lib/report.tcl,report_func)
	$(call run_logged,env MODE=shift $(OPENROAD) flow/lib/report.tcl,report_shift)
	@cat $(REPORT_DIR)/summary_func.txt $(REPORT_DIR)/summary_shift.txt
	@touch $@

# ----------------------------------------------------------------------------
# Clock tree and post-tree repair
# ----------------------------------------------------------------------------
CTS_INPUTS   := $(BUILD_DIR)/3_place.odb $(COMMON_TCL) flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/stage.tcl \
                flow/lib/clock_eco.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl constraints/flow.sdc

cts: $(BUILD_DIR)/4_cts.odb

$(eval $(call database_stage,4_cts,flow/lib/cts.tcl,$(CTS_INPUTS)))

# The tree stage stops if a link's port register stands more than 50 ps from
# the register mean (flow/lib/clock_eco.tcl, clock_budget). Its bad case:
# the tree database with the ingress input gate's clock pin moved onto a
# register leaf, as the clock-pin slew repair of run 38 did, must be
# rejected, after the database as written has passed.
.PHONY: clock-budget-bad
CLOCK_BUDGET_BAD_DIR = $(BUILD_DIR)/bad_case/clock_budget
clock-budget-bad: $(BUILD_DIR)/4_cts.odb
	@mkdir -p $(CLOCK_BUDGET_BAD_DIR)
	@log=$(CLOCK_BUDGET_BAD_DIR)/check.log; \
	if env BAD_DIR=$(CLOCK_BUDGET_BAD_DIR) $(OPENROAD) tests/cases/gate_on_register_leaf.tcl > $$log 2>&1; then \
	    grep -E "^(tree database|bad case)" $$log; echo "the port budget passed a gate on a register leaf"; exit 1; \
	elif grep -q "^tree database: .* within the budget" $$log && grep -q "^bad case: .* moved" $$log \
	     && grep -q "clock budget: a port register stands" $$log; then \
	    grep -E "^(tree database|bad case)|clock budget: a port" $$log; \
	    echo "the port budget rejected the gate on a register leaf, as it must"; \
	else \
	    grep -E "^(tree database|bad case)|Error|error" $$log; echo "the port budget's bad case failed for another reason, log $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Routing: global route with repair, detailed route, extraction
# ----------------------------------------------------------------------------
GRT_INPUTS   := $(BUILD_DIR)/4_cts.odb $(COMMON_TCL) flow/lib/global_route.tcl flow/lib/stage.tcl \
                flow/lib/post_cts.tcl constraints/flow.sdc
DRT_INPUTS   := $(BUILD_DIR)/5_1_global_route.odb $(COMMON_TCL) flow/lib/detail_route.tcl flow/lib/stage.tcl \
                flow/lib/post_cts.tcl constraints/flow.sdc

global-route: $(BUILD_DIR)/5_1_global_route.odb

route: $(BUILD_DIR)/5_2_route.odb

$(eval $(call database_stage,5_1_global_route,flow/lib/global_route.tcl,$(GRT_INPUTS)))
$(eval $(call database_stage,5_2_route,flow/lib/detail_route.tcl,$(DRT_INPUTS),$$(ROUTE_THREADS)))

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO routes its changed nets in a session of their own, with every
# other wire held (ECO_ROUTE=held, flow/lib/held_route.tcl), and falls back
# to a route of the whole block from its guides if that fails. The
# router's incremental route on the database (ECO_ROUTE=incremental) swept
# the whole block in its first pass and stopped on DRT-1231 (runs 12, 13,
# 25 and 27), and the route from the guides (ECO_ROUTE=full) took about 100
# minutes a revision (runs 28 and 29; runs/README.rst, records 09, 18 and
# 20). ECO_ROUTE is part of the stage's stamp.
ECO_ROUTE    ?= held
export ECO_ROUTE
ECO_INPUTS   := $(BUILD_DIR)/5_2_route.odb $(COMMON_TCL) flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/clock_eco.tcl flow/lib/stage.tcl \
                flow/lib/post_cts.tcl flow/lib/held_wires.tcl flow/lib/held_route.tcl constraints/flow.sdc

eco: $(BUILD_DIR)/5_3_eco.odb

$(eval $(call database_stage,5_3_eco,flow/lib/eco.tcl,$(ECO_INPUTS),$$(ROUTE_THREADS) $$(ECO_ROUTE)))

# ----------------------------------------------------------------------------
# Fill, final database, GDS and picture
# ----------------------------------------------------------------------------
# KLayout finds the LEFs relative to the DEF's folder, so the DEF is named by
# its real path: through the build link the relative paths would miss and
# the GDS would lose its vias with only a warning.
KLAYOUT      ?= klayout
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
REAL_BUILD   = $(realpath $(BUILD_DIR))
# NO_ECO=1 takes the routed database to the final stage without the ECO, for
# a first pass through sign-off; its figures are then the route's.
FINAL_SOURCE := $(if $(NO_ECO),5_2_route,5_3_eco)
export FINAL_SOURCE
FINAL_INPUTS := $(BUILD_DIR)/$(FINAL_SOURCE).odb $(COMMON_TCL) flow/lib/final.tcl flow/lib/stage.tcl

final: $(BUILD_DIR)/6_final.gds runs/$(REV)_final.png

$(eval $(call database_stage,6_final,flow/lib/final.tcl,$(FINAL_INPUTS)))

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(CELL_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) \
	    -rd in_def=$(REAL_BUILD)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	    -rd out_file=$(REAL_BUILD)/6_final.gds -rd tech_file=$(REAL_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	$(call run_logged,$(PYTHON_EXE) flow/lib/gds_check.py $@ $(BUILD_DIR)/6_final.def $(REPORT_DIR)/gds_check.txt,6_gds_check)
	@cat $(REPORT_DIR)/gds_check.txt

runs/$(REV)_final.png: $(BUILD_DIR)/6_final.odb flow/lib/image.tcl flow/lib/image.py
	@mkdir -p runs
	$(call run_logged,env IMAGE_DB=6_final.odb $(OPENROAD) flow/lib/image.tcl,image_final_boxes)
	$(call run_logged,$(PYTHON_EXE) flow/lib/image.py $(REPORT_DIR)/image_boxes_6_final.txt $@,image_final)

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------
feeds: signoff/$(REV).feeds.toml

signoff/$(REV).feeds.toml: $(BUILD_DIR)/6_final.odb scripts/feed_points.tcl flow/lib/feeds.tcl
	$(call run_logged,env FEEDS=$@ $(OPENROAD) scripts/feed_points.tcl,feed_points)

# ----------------------------------------------------------------------------
# Sign-off of both revisions
# ----------------------------------------------------------------------------
# Revision B runs to its global route beside revision A's flow, and takes the
# router once A's final database is written, because two detailed routes
# need more memory than the machine has (about 30 GB each, record 07). Revision A's
# own checks run beside B's route: each is a single session of a few GB.
# B's ECO, which took up to 15.9 GB with its held route (run 32), runs
# alone, since its fallback, a route of the whole block, takes 30 GB again. The two sign-off runs then
# go side by side at seven jobs each, with B's own checks beside them: a
# sign-off run took up to 15.4 GB (revision A, run 29), so a sign-off run
# beside a route can exhaust the machine's 47 GB, as a memory watch found in
# run 27. The own checks are the four-state reset check and, for each
# revision, the floorplan check, the scan shift simulation, the Vt mix, the
# spare-cell listing and the hand-off views with their read-back checks, the
# routed tree's clock figures (a report), the bad case of the tree stage's
# port budget (clock-budget-bad), and then the pin comparison of B
# against A, each beside the bad case that it must reject. A failing check
# does not stop the others; the target fails if any failed. Note that make -n
# runs this recipe for real, since it calls make. The wall time and the
# largest process's peak memory of each step go to $(SIGNOFF_OUT)/time_*.txt,
# and the own checks' output to $(SIGNOFF_OUT)/checks_REV.log.
TIMED = /usr/bin/time -f "%e s wall, %M kB peak" -o $(SIGNOFF_OUT)/time_$(1).txt

.PHONY: own-checks
own-checks:
	@status=0; \
	for check in check-floorplan-final scan-sim vt-mix spares-list views; do \
	    $(MAKE) REV=$(REV) $$check || status=1; \
	    $(MAKE) REV=$(REV) $$check-bad || status=1; \
	done; \
	$(MAKE) REV=$(REV) clock-figures || status=1; \
	$(MAKE) REV=$(REV) clock-budget-bad || status=1; \
	if [ $$status = 0 ]; then echo "own checks of $(REV): PASS"; else echo "own checks of $(REV): FAIL"; fi; \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); status=0; \
	$(call TIMED,vxr_b_global_route) $(MAKE) REV=vxr_b global-route > $(SIGNOFF_OUT)/make_vxr_b_global_route.log 2>&1 & \
	pre_b=$$!; \
	$(call TIMED,vxr_a_final) $(MAKE) REV=vxr_a final feeds || status=1; \
	wait $$pre_b || { status=1; tail -20 $(SIGNOFF_OUT)/make_vxr_b_global_route.log; }; \
	$(call TIMED,vxr_a_checks) $(MAKE) REV=vxr_a own-checks > $(SIGNOFF_OUT)/checks_vxr_a.log 2>&1 & \
	checks_a=$$!; \
	$(call TIMED,vxr_b_route) $(MAKE) REV=vxr_b route || status=1; \
	wait $$checks_a || status=1; \
	$(call TIMED,vxr_b_final) $(MAKE) REV=vxr_b final feeds || status=1; \
	$(call TIMED,vxr_a_signoff) signoff run signoff/vxr_a.toml --record -j 7 --out $(SIGNOFF_OUT)/vxr_a \
	    > $(SIGNOFF_OUT)/signoff_vxr_a.log 2>&1 & \
	signoff_a=$$!; \
	$(call TIMED,vxr_b_checks) $(MAKE) REV=vxr_b own-checks > $(SIGNOFF_OUT)/checks_vxr_b.log 2>&1 & \
	checks_b=$$!; \
	$(call TIMED,vxr_b_signoff) signoff run signoff/vxr_b.toml --record -j 7 --out $(SIGNOFF_OUT)/vxr_b || status=1; \
	wait $$signoff_a || status=1; \
	wait $$checks_b || status=1; \
	cat $(SIGNOFF_OUT)/signoff_vxr_a.log $(SIGNOFF_OUT)/checks_vxr_a.log $(SIGNOFF_OUT)/checks_vxr_b.log; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-bad || status=1; \
	$(MAKE) pins || status=1; \
	$(MAKE) pins-bad || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s wall"; \
	grep -H . $(SIGNOFF_OUT)/time_*.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Static IR estimate on the placed grid
# ----------------------------------------------------------------------------
IR_INPUTS := $(BUILD_DIR)/3_place.odb $(COMMON_TCL) flow/lib/ir.tcl flow/lib/feeds.tcl

ir: $(REPORT_DIR)/ir.txt

$(REPORT_DIR)/ir.hash: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(IR_INPUTS),$(THREADS))

$(REPORT_DIR)/ir.txt: $(REPORT_DIR)/ir.hash
	$(call run_logged,$(OPENROAD) flow/lib/ir.tcl,ir)
	@cat $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
image: runs/$(REV)_place.png

runs/$(REV)_place.png: $(BUILD_DIR)/3_place.odb flow/lib/image.tcl flow/lib/image.py
	@mkdir -p runs
	$(call run_logged,env IMAGE_DB=3_place.odb $(OPENROAD) flow/lib/image.tcl,image_boxes)
	$(call run_logged,$(PYTHON_EXE) flow/lib/image.py $(REPORT_DIR)/image_boxes_3_place.txt $@,image)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# Revision B is compared with revision A's pins, so A's floorplan comes first.
check-floorplan: $(BUILD_DIR)/3_place.odb
ifeq ($(REV),vxr_b)
	$(MAKE) REV=vxr_a floorplan
endif
	$(OPENROAD) scripts/check_floorplan.tcl

# The same check on the globally placed database, as CI reaches it.
check-floorplan-global: $(BUILD_DIR)/3_1_global_place.odb
ifeq ($(REV),vxr_b)
	$(MAKE) REV=vxr_a floorplan
endif
	env PLACED=3_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the globally placed database with one macro turned and shifted
# must fail.
BAD_DIR := $(BUILD_DIR)/bad_case

check-floorplan-bad: $(BUILD_DIR)/3_1_global_place.odb
	@mkdir -p $(BAD_DIR)
	cp $(BUILD_DIR)/2_floorplan.odb $(BAD_DIR)/2_floorplan.odb
	env PLACED=3_1_global_place.odb BAD_DIR=$(BAD_DIR) $(OPENROAD) tests/cases/moved_macro.tcl
	@if env PLACED=3_1_global_place.odb BUILD_DIR=$(BAD_DIR) $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1; then \
	    cat $(BAD_DIR)/check.log; echo "the check passed a database with a moved macro"; exit 1; \
	elif grep -q "^FAIL pair " $(BAD_DIR)/check.log; then \
	    grep -E "^FAIL" $(BAD_DIR)/check.log; echo "the check rejected the moved macro, as it must"; \
	else \
	    grep -E "^FAIL|Error" $(BAD_DIR)/check.log; echo "the check failed for another reason"; exit 1; \
	fi

# The same check on the floorplan database, as CI reaches revision B. The
# parts that need placed cells, stitched chains or signal wires print N/A.
.PHONY: check-floorplan-early check-floorplan-early-bad

check-floorplan-early: $(BUILD_DIR)/2_floorplan.odb
ifeq ($(REV),vxr_b)
	$(MAKE) REV=vxr_a floorplan
endif
	env PLACED=2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy of revision B's floorplan database with its keep-out taken from B's
# own height and one west pin moved must fail on those two and nothing else.
EARLY_BAD_DIR := $(BAD_DIR)/floorplan

check-floorplan-early-bad: $(BUILD_DIR)/2_floorplan.odb
	@test "$(REV)" = vxr_b || { echo "check-floorplan-early-bad is a case of revision B"; exit 1; }
	$(MAKE) REV=vxr_a floorplan
	@mkdir -p $(EARLY_BAD_DIR)
	env BAD_DIR=$(EARLY_BAD_DIR) $(OPENROAD) tests/cases/keepout_and_west_pin.tcl
	@log=$(EARLY_BAD_DIR)/check.log; \
	if env PLACED=2_floorplan.odb BUILD_DIR=$(EARLY_BAD_DIR) $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    cat $$log; echo "the check passed B's floorplan with the keep-out from B's height and a west pin moved"; exit 1; \
	elif grep -q "^FAIL keep-out size" $$log && grep -q "^FAIL pins against A: 1 of .*desc_data\[100\]" $$log \
	     && [ "$$(grep -c '^FAIL' $$log)" = 2 ]; then \
	    grep -E "^(FAIL|N/A)" $$log; echo "the check rejected the keep-out and the moved west pin, as it must"; \
	else \
	    grep -E "^FAIL|Error" $$log; echo "the check failed for another reason, log $$log"; exit 1; \
	fi

# The same check on the final database, which adds the signal wiring in the
# keep-out, and a copy of it with one M2 wire through the keep-out and a third
# of its cells in SLVT, which it must reject on both counts.
check-floorplan-final: $(BUILD_DIR)/6_final.odb
ifeq ($(REV),vxr_b)
	$(MAKE) REV=vxr_a floorplan
endif
	env PLACED=6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-final-bad: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(BAD_DIR)
	cp $(BUILD_DIR)/2_floorplan.odb $(BAD_DIR)/2_floorplan.odb
	env PLACED=6_final.odb BAD_DIR=$(BAD_DIR) $(OPENROAD) tests/cases/routed_bad_case.tcl
	@if env PLACED=6_final.odb BUILD_DIR=$(BAD_DIR) $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_final.log 2>&1; then \
	    cat $(BAD_DIR)/check_final.log; echo "the check passed a database with a wire in the keep-out and too much SLVT"; exit 1; \
	elif grep -q "^FAIL keep-out signal wiring" $(BAD_DIR)/check_final.log && grep -q "^FAIL SLVT share" $(BAD_DIR)/check_final.log; then \
	    grep -E "^FAIL" $(BAD_DIR)/check_final.log; echo "the check rejected the wire in the keep-out and the SLVT share, as it must"; \
	else \
	    grep -E "^FAIL|Error" $(BAD_DIR)/check_final.log; echo "the check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Continuous integration: revision A through global placement
# ----------------------------------------------------------------------------
CI_LOG_DIR := $(SYNTH_DIR)/logs

ci-flow:
	$(MAKE) REV=vxr_a global-place
	@mkdir -p $(CI_LOG_DIR)
	@status=0; for mode in flow func shift; do \
	    env REV=vxr_a BUILD_DIR=$(SYNTH_DIR) MODE=$$mode $(OPENROAD) flow/lib/ci_check.tcl \
	        > $(CI_LOG_DIR)/ci_check_$$mode.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|Error)|ci_check" $(CI_LOG_DIR)/ci_check_$$mode.log; \
	done; exit $$status

# The whole CI run: bench, coverage and mutants through the sign-off command;
# revision A through global placement with its checks in the flow, func and
# shift modes; revision B's floorplan; early sign-off of A's globally placed
# and B's floorplan database; and the floorplan check of the same two
# databases, each beside its bad case. Revision B is floorplanned only, to
# keep CI short.
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

ci:
	signoff run signoff/vxr_a.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_bench
	$(MAKE) ci-flow
	$(MAKE) REV=vxr_b floorplan
	signoff run signoff/vxr_a.toml --early $(SYNTH_DIR)/3_1_global_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early_a
	signoff run signoff/vxr_b.toml --early $(BUILD_ROOT)/vxr_b/2_floorplan.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early_b
	$(MAKE) REV=vxr_a check-floorplan-global
	$(MAKE) REV=vxr_a check-floorplan-bad
	$(MAKE) REV=vxr_b check-floorplan-early
	$(MAKE) REV=vxr_b check-floorplan-early-bad

# ----------------------------------------------------------------------------
# Four-state reset check and scan shift simulation
# ----------------------------------------------------------------------------
.PHONY: xcheck xcheck-bad scan-netlist scan-sim scan-sim-bad

VERIF_DIR      := $(BUILD_ROOT)/verif
IVERILOG       := iverilog -g2012 -gsupported-assertions
XCHECK_DIR     := $(VERIF_DIR)/xcheck
XCHECK_BAD_DIR := $(XCHECK_DIR)/bad_case
XCHECK_BENCH   := tests/xcheck/kit_models.sv tests/xcheck/xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(IVERILOG) -s xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp $(RTL_FILES) $(XCHECK_BENCH) \
	    > $(XCHECK_DIR)/compile.log 2>&1 || { cat $(XCHECK_DIR)/compile.log; exit 1; }
	@vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	grep -E "^(cycle|desc_ready|xcheck|PASS|FAIL)" $(XCHECK_DIR)/xcheck.log; \
	test $$status -eq 0 && grep -q "^PASS xcheck" $(XCHECK_DIR)/xcheck.log

# The same check on a copy of the RTL whose input valid bit has no reset
# must fail on unknown values.
xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	cp --parents $(RTL_FILES) $(XCHECK_BAD_DIR)
	patch -s -p1 -d $(XCHECK_BAD_DIR) < tests/cases/stage1_valid_no_reset.patch
	$(IVERILOG) -s xcheck_tb -o $(XCHECK_BAD_DIR)/xcheck.vvp $(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES)) $(XCHECK_BENCH) \
	    > $(XCHECK_BAD_DIR)/compile.log 2>&1 || { cat $(XCHECK_BAD_DIR)/compile.log; exit 1; }
	@if vvp -n $(XCHECK_BAD_DIR)/xcheck.vvp > $(XCHECK_BAD_DIR)/xcheck.log 2>&1; then \
	    cat $(XCHECK_BAD_DIR)/xcheck.log; echo "the check passed RTL with an unreset valid bit"; exit 1; \
	elif grep -q "^FAIL xcheck: unknown values" $(XCHECK_BAD_DIR)/xcheck.log; then \
	    grep -E "^(cycle|xcheck|FAIL)" $(XCHECK_BAD_DIR)/xcheck.log; echo "the check rejected the unreset valid bit, as it must"; \
	else \
	    grep -v "^ERROR" $(XCHECK_BAD_DIR)/xcheck.log | tail -20; echo "the check failed for another reason"; exit 1; \
	fi

SCAN_DIR       := $(VERIF_DIR)/$(REV)
SCAN_BAD_DIR   := $(SCAN_DIR)/bad_case
STDCELL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
STDCELL_MODELS := $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*.v) $(STDCELL_DIR)/empty.v

# The final database if there is one, else the placed one, copied first so
# that a flow run cannot change it during the trace. The kit's RVT models are
# copied under the L and SL names as well. Their flops get a 100 ps delay on
# QN, because with zero delays a clock that passes more buffers or a clock
# gate rises a few delta cycles late, and a flop on it could take the new
# value of its upstream neighbour.
scan-netlist:
	@mkdir -p $(SCAN_DIR)/models
	@database=$(BUILD_DIR)/6_final.odb; test -f $$database || database=$(BUILD_DIR)/3_place.odb; \
	echo "== $$database"; cp $$database $(SCAN_DIR)/design.odb
	env SCAN_DB=$(SCAN_DIR)/design.odb SCAN_NETLIST=$(SCAN_DIR)/netlist.v SCAN_CHAINS=$(SCAN_DIR)/chains.txt \
	    SCAN_ORDER=$(SCAN_DIR)/scan_order.txt $(OPENROAD) -threads 1 scripts/scan_chains.tcl \
	    > $(SCAN_DIR)/chains.log 2>&1 || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@grep -E "renamed|on chains" $(SCAN_DIR)/chains.log
	@for vt in R L SL; do for model in $(STDCELL_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/buf (QN, int_fwire_IQN)/buf #0.1 (QN, int_fwire_IQN)/" \
	        $$model > $(SCAN_DIR)/models/$$(basename $$model .v)_$$vt.v; \
	done; done

scan-sim: scan-netlist
	$(IVERILOG) -s scan_shift_tb -o $(SCAN_DIR)/scan.vvp scripts/scan_shift_tb.sv $(SCAN_DIR)/netlist.v \
	    $(SCAN_DIR)/models/*.v > $(SCAN_DIR)/compile.log 2>&1 || { cat $(SCAN_DIR)/compile.log; exit 1; }
	@vvp -n $(SCAN_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	grep -E "^(chain|scan_en|PASS|FAIL)" $(SCAN_DIR)/scan.log; \
	test $$status -eq 0 && grep -q "^PASS scan-sim" $(SCAN_DIR)/scan.log

# A copy of the netlist with one flop bypassed must fail on that chain alone.
scan-sim-bad: scan-netlist
	@mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON_EXE) tests/cases/break_scan_link.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_order.txt $(SCAN_BAD_DIR)/netlist.v
	$(IVERILOG) -s scan_shift_tb -o $(SCAN_BAD_DIR)/scan.vvp scripts/scan_shift_tb.sv $(SCAN_BAD_DIR)/netlist.v \
	    $(SCAN_DIR)/models/*.v > $(SCAN_BAD_DIR)/compile.log 2>&1 || { cat $(SCAN_BAD_DIR)/compile.log; exit 1; }
	@if vvp -n $(SCAN_BAD_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.txt > $(SCAN_BAD_DIR)/scan.log 2>&1; then \
	    cat $(SCAN_BAD_DIR)/scan.log; echo "the simulation passed a netlist with a bypassed flop"; exit 1; \
	elif [ "$$(grep -c '^chain .*FAIL$$' $(SCAN_BAD_DIR)/scan.log)" = 1 ]; then \
	    grep -E "FAIL" $(SCAN_BAD_DIR)/scan.log; echo "the simulation rejected the bypassed flop, as it must"; \
	else \
	    cat $(SCAN_BAD_DIR)/scan.log; echo "the simulation failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own simulation of the bench
# ----------------------------------------------------------------------------
# The bench with the project's SRAM and clock-gate models, every run of
# design.json, at the default replicate-queue depth and at both ends of the
# accepted range (4 and 16). The depth is changed in a copy of the top.
SIM_DIR      := $(BUILD_ROOT)/sim
BENCH_FILES  := $(call json_field_bench,files)
BENCH_RUNS   := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
SIM_DEPTHS   ?= 4 8 16

sim:
	$(MAKE) sim-depth DEPTH=16

sim-depths:
	@for depth in $(SIM_DEPTHS); do $(MAKE) --no-print-directory sim-depth DEPTH=$$depth || exit 1; done

sim-depth:
	@test -n "$(DEPTH)" || { echo "DEPTH is not set"; exit 1; }
	@mkdir -p $(SIM_DIR)/depth$(DEPTH)
	sed 's/parameter int REPL_DEPTH = [0-9]*/parameter int REPL_DEPTH = $(DEPTH)/' rtl/vxr.sv > $(SIM_DIR)/depth$(DEPTH)/vxr.sv
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module vxr_tb -Mdir $(SIM_DIR)/depth$(DEPTH)/obj \
	    $(filter-out rtl/vxr.sv,$(RTL_FILES)) $(SIM_DIR)/depth$(DEPTH)/vxr.sv $(BENCH_FILES) tb/models/*.sv \
	    > $(SIM_DIR)/depth$(DEPTH)/build.log 2>&1 || { tail -20 $(SIM_DIR)/depth$(DEPTH)/build.log; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	    $(SIM_DIR)/depth$(DEPTH)/obj/Vvxr_tb $$(echo $$run | tr ',' ' ') +period_ns=1 > $(SIM_DIR)/depth$(DEPTH)/$$run.log 2>&1; \
	    result=$$(tail -n 20 $(SIM_DIR)/depth$(DEPTH)/$$run.log | grep -E "^BENCH (PASS|FAIL)" | tail -1); \
	    echo "depth $(DEPTH) $$run: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Hand-off listings and views
# ----------------------------------------------------------------------------
include flow/handoff.mk
include flow/views.mk
