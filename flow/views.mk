# ----------------------------------------------------------------------------
# views.mk  Hand-off views, their read-back checks and pin comparison
# ----------------------------------------------------------------------------

.PHONY: views views-bad pins pins-bad

VIEWS_DIR      := $(BUILD_DIR)/views
VIEWS_WORK     := $(BUILD_DIR)/views_check
VIEWS_BAD_DIR  := $(VIEWS_WORK)/bad_case
CHECK_VIEWS    := $(PYTHON_EXE) scripts/check_views.py
VIEW           := $(VIEWS_DIR)/$(TOP)

VIEW_FILES     := $(addprefix $(VIEW),.gds .def .lef .v _pg.v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The DEF is written with the final database and has no rule of its own.
$(VIEW).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).def: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.def $@

# Abstract, both netlists and the SPEF come from one session.
$(VIEWS_WORK)/views.done: $(BUILD_DIR)/6_final.odb $(COMMON_TCL) flow/lib/views.tcl
	$(call run_logged,$(OPENROAD) flow/lib/views.tcl,views)
	@touch $@

$(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW).spef: $(VIEWS_WORK)/views.done

# Each corner has a session of its own.
$(VIEW)_ss.lib: $(VIEWS_WORK)/views.done $(COMMON_TCL) flow/lib/timing_model.tcl constraints/func.sdc
	$(call run_logged,env CORNER=slow $(OPENROAD) flow/lib/timing_model.tcl,timing_model_ss)

$(VIEW)_ff.lib: $(VIEWS_WORK)/views.done $(COMMON_TCL) flow/lib/timing_model.tcl constraints/func.sdc
	$(call run_logged,env CORNER=fast $(OPENROAD) flow/lib/timing_model.tcl,timing_model_ff)

$(VIEW)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@{ echo "# Signed-off $* mode of $(TOP), a copy of constraints/$*.sdc. It sources"; \
	   echo "# /opt/signoff/sdc.tcl for at_mean_arrival, which must be present where it is read."; \
	   cat $<; } > $@

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
$(VIEWS_WORK)/reference.done: $(VIEWS_WORK)/views.done $(COMMON_TCL) scripts/view_reference.tcl constraints/func.sdc
	$(call run_logged,$(OPENROAD) scripts/view_reference.tcl,view_reference)
	@touch $@

views: $(VIEW_FILES) $(VIEWS_WORK)/reference.done scripts/check_views.py
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	{ $(CHECK_VIEWS) lef $(VIEW).lef $(VIEW).def || status=1; \
	  $(CHECK_VIEWS) netlist $(VIEW).v $(VIEWS_WORK)/instances.txt || status=1; \
	  $(CHECK_VIEWS) netlist --supply $(VIEW)_pg.v $(VIEWS_WORK)/instances.txt || status=1; \
	  $(CHECK_VIEWS) liberty $(VIEW)_ss.lib $(VIEWS_WORK)/port_timing.txt slow || status=1; \
	  $(CHECK_VIEWS) liberty $(VIEW)_ff.lib $(VIEWS_WORK)/port_timing.txt fast || status=1; \
	} > $(REPORT_DIR)/views_check.txt 2>&1; \
	cat $(REPORT_DIR)/views_check.txt; exit $$status

# A damaged copy of one view, checked against the good inputs, must fail for
# the expected reason: the check's command, the log's name, the FAIL line
# expected and the damage.
define expect_rejection
	@if $(CHECK_VIEWS) $(1) > $(VIEWS_BAD_DIR)/$(2).log 2>&1; then \
	    cat $(VIEWS_BAD_DIR)/$(2).log; echo "the $(2) check passed $(4)"; exit 1; \
	elif grep -q -E '$(3)' $(VIEWS_BAD_DIR)/$(2).log; then \
	    grep -E "^FAIL" $(VIEWS_BAD_DIR)/$(2).log; echo "the $(2) check rejected $(4), as it must"; \
	else \
	    cat $(VIEWS_BAD_DIR)/$(2).log; echo "the $(2) check failed for another reason"; exit 1; \
	fi
endef

views-bad: $(VIEW_FILES) $(VIEWS_WORK)/reference.done scripts/check_views.py tests/cases/damage_views.py
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	$(PYTHON_EXE) tests/cases/damage_views.py lef $(VIEW).lef $(VIEWS_BAD_DIR)/$(TOP).lef
	$(PYTHON_EXE) tests/cases/damage_views.py netlist $(VIEW).v $(VIEWS_BAD_DIR)/$(TOP).v
	$(PYTHON_EXE) tests/cases/damage_views.py liberty $(VIEW)_ss.lib $(VIEWS_BAD_DIR)/$(TOP)_ss.lib
	$(call expect_rejection,lef $(VIEWS_BAD_DIR)/$(TOP).lef $(VIEW).def,lef,^FAIL lef pin shapes: .*desc_data\[0\],a moved pin)
	$(call expect_rejection,netlist $(VIEWS_BAD_DIR)/$(TOP).v $(VIEWS_WORK)/instances.txt,netlist,^FAIL netlist \S+ instances: .*missing,a deleted instance)
	$(call expect_rejection,liberty $(VIEWS_BAD_DIR)/$(TOP)_ss.lib $(VIEWS_WORK)/port_timing.txt slow,liberty,^FAIL liberty \S+ desc_valid: setup rise,an altered setup value)

# ----------------------------------------------------------------------------
# Pin comparison of both revisions
# ----------------------------------------------------------------------------
# The other revision's database is made by its own make, and only when it is
# missing: a stale one is not rebuilt from here.
PINS_A         := $(BUILD_ROOT)/vxr_a/6_final.odb
PINS_B         := $(BUILD_ROOT)/vxr_b/6_final.odb
PINS_REPORT    := runs/pins_a_b.txt
PINS_BAD_DIR   := $(BUILD_ROOT)/pins_check/bad_case
OTHER_REV      := $(filter-out $(REV),vxr_a vxr_b)

$(BUILD_ROOT)/$(OTHER_REV)/6_final.odb:
	$(MAKE) REV=$(OTHER_REV) $@

pins: $(PINS_A) $(PINS_B) scripts/compare_pins.tcl
	@mkdir -p $(dir $(PINS_REPORT))
	env PINS_A=$(PINS_A) PINS_B=$(PINS_B) PINS_REPORT=$(PINS_REPORT) $(OPENROAD) scripts/compare_pins.tcl

# A copy of B's database with one east pin moved must fail.
pins-bad: $(PINS_A) $(PINS_B) scripts/compare_pins.tcl tests/cases/moved_east_pin.tcl tests/cases/move_pin.tcl
	@rm -rf $(PINS_BAD_DIR) && mkdir -p $(PINS_BAD_DIR)
	env PINS_SOURCE=$(PINS_B) PINS_COPY=$(PINS_BAD_DIR)/6_final.odb $(OPENROAD) tests/cases/moved_east_pin.tcl \
	    > $(PINS_BAD_DIR)/move.log 2>&1 || { cat $(PINS_BAD_DIR)/move.log; exit 1; }
	@if env PINS_A=$(PINS_A) PINS_B=$(PINS_BAD_DIR)/6_final.odb PINS_REPORT=$(PINS_BAD_DIR)/pins_a_b.txt \
	        PINS_TARGET=pins-bad $(OPENROAD) scripts/compare_pins.tcl > $(PINS_BAD_DIR)/compare.log 2>&1; then \
	    cat $(PINS_BAD_DIR)/compare.log; echo "the comparison passed a database with a moved east pin"; exit 1; \
	elif grep -q -E '^FAIL west and east pins: .*hdr_data\[100\]' $(PINS_BAD_DIR)/compare.log; then \
	    grep -E "^FAIL" $(PINS_BAD_DIR)/compare.log; echo "the comparison rejected the moved east pin, as it must"; \
	else \
	    grep -E "^FAIL|Error" $(PINS_BAD_DIR)/compare.log; echo "the comparison failed for another reason"; exit 1; \
	fi
	@rm -f $(PINS_BAD_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Clock figures of the routed tree
# ----------------------------------------------------------------------------
# A report, not a check: register arrival and SRAM lead on the SPEF of the
# views, with an excerpt in runs/ (RUN names the run of the database).
.PHONY: clock-figures
clock-figures: $(VIEWS_WORK)/views.done $(COMMON_TCL) flow/lib/clock.tcl scripts/clock_figures.tcl
	$(call run_logged,env CLOCK_REPORT=$(REPORT_DIR)/clock_final.txt $(OPENROAD) scripts/clock_figures.tcl,clock_figures)
	@{ echo "# Generated by 'make REV=$(REV) clock-figures' from $(BUILD_DIR)/6_final.odb$(if $(RUN), of run $(RUN))"; \
	   echo "# Copy of $(REPORT_DIR)/clock_final.txt; do not edit"; \
	   cat $(REPORT_DIR)/clock_final.txt; } > runs/$(REV)_clock_final.txt
	@echo "   copy in runs/$(REV)_clock_final.txt"
