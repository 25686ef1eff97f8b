# Hand-off to the chip: the views of the routed block that the integrator reads

HANDOFF ?= $(OUT)/handoff
HANDOFF_DB ?= $(FINAL)/6_final.odb
HANDOFF_DEF ?= $(FINAL)/6_final.def
HANDOFF_GDS ?= $(FINAL)/6_final.gds
HANDOFF_LOGS := $(HANDOFF)/logs
VIEWS := views
STA_EXE ?= sta

# Corners as the sign-off configuration names them, each extracted with the
# kit's rules for its RC corner
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
rc_ss_100C_1v60 := max
rc_tt_025C_1v80 := nom
rc_ff_n40C_1v95 := min
rc_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc_$(1)).calibre

MODEL_CORNER := ss_100C_1v60
MODEL := pset_$(MODEL_CORNER).lib
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pset_$(corner).spef)
HANDOFF_SDC := $(HANDOFF)/pset_func.sdc $(HANDOFF)/pset_shift.sdc
HANDOFF_VIEWS := $(HANDOFF)/pset.v $(HANDOFF)/pset_pg.v $(HANDOFF)/pset.lef
HANDOFF_FILES := $(HANDOFF)/pset.gds $(HANDOFF_VIEWS) $(HANDOFF)/$(MODEL) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(HANDOFF)/clock_trunk.rpt

.PHONY: handoff handoff-check handoff-check-broken handoff-views port-report
handoff: handoff-check

# Every whole sign-off run compares the committed views with these.
signoff: $(HANDOFF)/pset.lef $(HANDOFF)/$(MODEL)

# GDS, with the SRAM layouts that the stream merged in
$(HANDOFF)/pset.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	rm -f $@
	cp $< $@.part
	mv $@.part $@

# Netlists and abstract
$(HANDOFF_VIEWS) &: $(HANDOFF_DB) flow/scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_VIEWS)
	PSET_IN=$(HANDOFF_DB) PSET_HANDOFF=$(HANDOFF) \
		$(OPENROAD) flow/scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views.log

# Parasitics
$(HANDOFF)/pset_%.spef: $(HANDOFF_DB) flow/scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $@
	PSET_IN=$(HANDOFF_DB) PSET_RULES=$(call rc_rules,$*) PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/handoff_spef.tcl 2>&1 | tee $(HANDOFF_LOGS)/spef_$*.log

# Constraints of each mode, self-contained
$(HANDOFF_SDC): $(HANDOFF)/pset_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(CONSTRAINTS) flow/scripts/handoff_sdc.tcl $(COMMON_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $@ $@.reference $@.readback
	PSET_IN=$(HANDOFF_DB) PSET_MODE=$* PSET_CORNERS="$(HANDOFF_CORNERS)" PSET_SPEF_DIR=$(HANDOFF) PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$*.log

# Timing model of the functional mode at the slow corner
$(HANDOFF)/$(MODEL): $(HANDOFF_DB) $(HANDOFF)/pset_$(MODEL_CORNER).spef $(HANDOFF)/pset_func.sdc \
		flow/scripts/handoff_model.tcl $(COMMON_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $@
	PSET_IN=$(HANDOFF_DB) PSET_CORNER=$(MODEL_CORNER) PSET_SPEF=$(HANDOFF)/pset_$(MODEL_CORNER).spef \
		PSET_SDC=$(HANDOFF)/pset_func.sdc PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/handoff_model.tcl 2>&1 | tee $(HANDOFF_LOGS)/model.log

# Trunk layers
# The report is handed over whatever its verdict, since the trunk's miss is
# an open item of its own. A check that stopped before its results fails.
$(HANDOFF)/clock_trunk.rpt: $(HANDOFF_DB) checks/clock_trunk.tcl checks/clock_network.tcl
	@mkdir -p $(HANDOFF)
	rm -f $@
	$(MAKE) -s --no-print-directory check-trunk CLOCK_DB=$(HANDOFF_DB) > $@.part; cat $@.part
	grep -Eq '^(PASS|FAIL) trunk/(layers|routed):' $@.part && grep -Eq '^(PASS|FAIL) routing/signal_layers:' $@.part \
		|| { echo "$@: the trunk check stopped before its results"; rm -f $@.part; exit 1; }
	mv $@.part $@

# Checks
# Ports without arcs in the functional model: the supplies, the inputs that
# the slave never reads (the sign-off configuration's unread inputs) and the
# test inputs that the mode holds by case analysis. The SDC drops the hold
# check of the asynchronous core reset.
HANDOFF_CLOCKS := clk_core clk_fabric
MODEL_UNREAD := VDD VSS ahb_hburst* ahb_hprot* ahb_htrans\[0\] scan_enable test_mode
MODEL_NO_HOLD := rst_core_n

lef_check = $(PYTHON_EXE) flow/scripts/handoff_check_lef.py --lef $(1) --def $(HANDOFF_DEF) --netlist $(HANDOFF)/pset_pg.v
lib_check = PSET_LIB=$(1) PSET_CLOCKS="$(HANDOFF_CLOCKS)" PSET_UNREAD="$(MODEL_UNREAD)" PSET_NO_HOLD="$(MODEL_NO_HOLD)" \
	$(STA_EXE) -no_splash -exit flow/scripts/handoff_check_lib.tcl
gds_check = $(PYTHON_EXE) flow/scripts/handoff_check_gds.py --gds $(1) --def $(HANDOFF_DEF) \
	$(foreach macro,$(SRAMS),--macro $(macro) $(MACROS)/$(macro).lef)
sdc_check = PSET_VERIFY=1 PSET_IN=$(HANDOFF_DB) PSET_MODE=$(2) PSET_CORNERS="$(HANDOFF_CORNERS)" PSET_OUT=$(1) \
	$(OPENROAD) flow/scripts/handoff_sdc.tcl

handoff-check: $(HANDOFF_FILES)
	status=0; \
	$(call lef_check,$(HANDOFF)/pset.lef) || status=1; \
	$(call lib_check,$(HANDOFF)/$(MODEL)) || status=1; \
	$(call gds_check,$(HANDOFF)/pset.gds) || status=1; \
	for mode in func shift; do \
		$(call sdc_check,$(HANDOFF)/pset_$$mode.sdc,$$mode) 2>&1 | grep -E '^(PASS|FAIL|Error)' || status=1; \
	done; \
	ls -l $(HANDOFF_FILES); \
	exit $$status

# Each check on a copy that is wrong on purpose: a LEF with a pin missing,
# VDD on met3, met3 closed over the notch and the strip pins on its west edge,
# a hole in the met1 obstruction and the bounding box for its outline, a model
# without one input's arcs and without clk_core's late insertion delay, a GDS
# whose 2 kB SRAM cell is empty, and a functional SDC with another strip
# budget.
BROKEN := $(HANDOFF)/broken

handoff-check-broken: $(HANDOFF_FILES)
	@mkdir -p $(BROKEN)
	$(PYTHON_EXE) flow/scripts/handoff_break.py lef $(HANDOFF)/pset.lef $(BROKEN)/pset.lef
	$(call expect_failure,$(call lef_check,$(BROKEN)/pset.lef),$(BROKEN)/lef.log,\
		lef/pins lef/supply lef/notch/met3 lef/strip lef/access lef/cover/met1 lef/outline)
	$(PYTHON_EXE) flow/scripts/handoff_break.py lib $(HANDOFF)/$(MODEL) $(BROKEN)/$(MODEL)
	$(call expect_failure,$(call lib_check,$(BROKEN)/$(MODEL)),$(BROKEN)/lib.log,lib/arcs lib/insertion/clk_core)
	$(PYTHON_EXE) flow/scripts/handoff_break.py gds $(HANDOFF)/pset.gds $(BROKEN)/pset.gds
	$(call expect_failure,$(call gds_check,$(BROKEN)/pset.gds),$(BROKEN)/gds.log,gds/sram/sky130_sram_2kbyte_1rw1r_32x512_8)
	rm -f $(BROKEN)/pset.gds
	$(PYTHON_EXE) flow/scripts/handoff_break.py sdc $(HANDOFF)/pset_func.sdc $(BROKEN)/pset_func.sdc
	cp $(HANDOFF)/pset_func.sdc.reference $(BROKEN)/pset_func.sdc.reference
	$(call expect_failure,$(call sdc_check,$(BROKEN)/pset_func.sdc,func),$(BROKEN)/sdc.log,sdc/func)

# Committed views, renewed from a checked hand-off
handoff-views: handoff-check
	cp $(HANDOFF)/pset.lef $(VIEWS)/pset.lef
	cp $(HANDOFF)/$(MODEL) $(VIEWS)/$(MODEL)

# Worst port slacks at each corner, from the hand-off SDC and SPEF
port-report: $(HANDOFF_SPEF) $(HANDOFF)/pset_func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
		PSET_IN=$(HANDOFF_DB) PSET_CORNER=$$corner PSET_SPEF=$(HANDOFF)/pset_$$corner.spef \
			PSET_SDC=$(HANDOFF)/pset_func.sdc $(OPENROAD) flow/scripts/port_report.tcl || exit 1; \
	done 2>&1 | tee $(HANDOFF_LOGS)/port_report.log
