# pset implementation: synthesis in OpenROAD-flow-scripts, then the project's own OpenROAD stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
BUILD ?= build
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
CHAINS_EXPECTED ?= 0

OUT := $(BUILD)/pset
FINAL := $(OUT)/final
MACROS := $(BUILD)/macros
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/pset/base
LOGS := $(OUT)/logs

RTL := rtl/pset_pkg.sv $(filter-out rtl/pset_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard flow/constraints/*.sdc))
COMMON_TCL := flow/scripts/load.tcl flow/scripts/settings.tcl

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_SOURCES := $(foreach macro,$(SRAMS),$(SRAM_KIT)/lef/$(macro).lef $(wildcard $(SRAM_KIT)/lib/$(macro)_TT_*.lib))
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(MACROS)/$(macro).lef $(MACROS)/$(macro).lib)

SYNTH_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
SYNTH_DB := $(ORFS_RESULTS)/1_synth.odb

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_WORK)) PSET_BUILD=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) \
	PSET_RTL="$(abspath $(RTL))"

OPENROAD := PSET_MACROS=$(abspath $(MACROS)) NUM_CORES=$(NUM_CORES) \
	$(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit

# build/ may be a link to a folder that does not exist yet.
$(shell mkdir -p "$$(readlink -m $(BUILD))")

.PHONY: all synth floorplan gplace scan place cts route repair eco gds clock-report route-report ci ci-function ci-flow ci-early check check-broken picture routed-picture congestion-picture clean FORCE
all: place

# Continuous integration: sign-off's function checks on the RTL, the flow
# through global placement with the project check, and sign-off's early
# checks on the placed database. The function checks run beside the flow,
# each sign-off run in a folder of its own: one after the other they took
# 24 and 18 minutes on 4 threads beside a detailed route (r19).
SIGNOFF_CORES ?= $(NUM_CORES)
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-flow ci-early

ci-function:
	signoff run signoff/pset.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function \
		--only lock,design,bench,coverage,mutants

ci-early: gplace
	signoff run signoff/pset.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early --early $(OUT)/gplaced.odb

synth: $(SYNTH_DB)
floorplan: $(OUT)/floorplan.odb
gplace: $(OUT)/gplaced.odb
scan: $(OUT)/scanned.odb
place: $(OUT)/placed.odb
cts: $(OUT)/cts.odb
route: $(FINAL)/5_2_route.odb
repair: $(FINAL)/5_3_repaired.odb
eco: $(FINAL)/6_final.odb

ci-flow: gplace
	$(MAKE) --no-print-directory check CHECK_DB=$(OUT)/gplaced.odb
	$(MAKE) --no-print-directory check-broken CHECK_DB=$(OUT)/gplaced.odb
	$(MAKE) --no-print-directory check-reset check-reset-broken

# The whole sign-off: every stage to GDS, the signoff command, then the
# project's own design checks. A failure of either is reported at the end.
.PHONY: signoff
signoff: gds
	status=0; \
	signoff run signoff/pset.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory design-checks CHAINS_EXPECTED=1 || status=1; \
	exit $$status

# Content stamps
# A stage's stamp holds a hash of its input files and settings, and is
# rewritten only when that hash changes. Stages depend on stamps, not on their
# inputs' dates, so a touched file with the same content reruns nothing.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# SRAM views
$(OUT)/macros.stamp: FORCE
	$(call stamp,$(SRAM_SOURCES) flow/scripts/sram_views.py,$(SRAMS))

$(SRAM_VIEWS) &: $(OUT)/macros.stamp
	$(PYTHON_EXE) flow/scripts/sram_views.py --kit $(SRAM_KIT) --out $(MACROS) $(SRAMS)

# Synthesis
$(OUT)/synth.stamp: $(SRAM_VIEWS) FORCE
	$(call stamp,$(RTL) flow/config.mk $(CONSTRAINTS) $(SRAM_VIEWS),$(RTL))

$(SYNTH_DB) $(SYNTH_NETLIST) &: $(OUT)/synth.stamp
	@mkdir -p $(LOGS) $(OUT)/synth
	$(ORFS) clean_synth
	@# One job: the flow's rule for 1_2_yosys.v and 1_2_yosys.sdc is not a
	@# grouped target, so under a parallel make both run Yosys at once and
	@# write the same memory report (mem.json) over each other.
	$(ORFS) -j1 synth 2>&1 | tee $(LOGS)/synth.log
	cp $(SYNTH_NETLIST) $(OUT)/synth/1_synth.v
	cp $(ORFS_WORK)/reports/sky130hd/pset/base/synth_stat.txt $(OUT)/synth/
	@touch $(SYNTH_DB) $(SYNTH_NETLIST)

# Floorplan, scan flops, taps and power grid
$(OUT)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(COMMON_TCL) flow/scripts/floorplan.tcl flow/scripts/pdn.tcl $(CONSTRAINTS) $(SRAM_VIEWS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	@mkdir -p $(LOGS)
	PSET_SYNTH_DB=$(SYNTH_DB) PSET_OUT=$(OUT)/outline.odb \
		$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	PSET_IN=$(OUT)/outline.odb PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

# Global placement
$(OUT)/gplace.stamp: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(OUT)/floorplan.odb $(COMMON_TCL) flow/scripts/global_place.tcl $(CONSTRAINTS) $(SRAM_VIEWS))

$(OUT)/gplaced.odb: $(OUT)/gplace.stamp
	PSET_IN=$(OUT)/floorplan.odb PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

# Scan chains, stitched by placement
$(OUT)/scan.stamp: $(OUT)/gplaced.odb FORCE
	$(call stamp,$(OUT)/gplaced.odb $(COMMON_TCL) flow/scripts/scan.tcl $(SRAM_VIEWS))

$(OUT)/scanned.odb: $(OUT)/scan.stamp
	PSET_IN=$(OUT)/gplaced.odb PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(LOGS)/scan.log

# Repair and detailed placement
$(OUT)/place.stamp: $(OUT)/scanned.odb FORCE
	$(call stamp,$(OUT)/scanned.odb $(COMMON_TCL) flow/scripts/place.tcl $(CONSTRAINTS) $(SRAM_VIEWS))

$(OUT)/placed.odb: $(OUT)/place.stamp
	PSET_IN=$(OUT)/scanned.odb PSET_OUT=$@ PSET_REPORTS=$(OUT)/reports \
		$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/place.log

# Clock trees, post-tree repair and legalization
$(OUT)/cts.stamp: $(OUT)/placed.odb FORCE
	$(call stamp,$(OUT)/placed.odb $(COMMON_TCL) flow/scripts/cts.tcl $(CONSTRAINTS) $(SRAM_VIEWS))

$(OUT)/cts.odb: $(OUT)/cts.stamp
	PSET_IN=$(OUT)/placed.odb PSET_OUT=$@ \
		$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Routing, fill and the final database
# PSET_ROUTE_OVERFLOW is the most global-route overflow, in tracks summed
# over the router's congestion report, from which detailed routing starts
# and runs to its end. That report counts each overflowing gcell once per
# direction: 202 tracks in r11's full pass, whose router reported a total of
# 2,375 over all layers. "allow" starts from any overflow, capped at
# PSET_ROUTE_ITERATIONS, for a dirty first pass.
PSET_ROUTE_OVERFLOW ?= 3000
PSET_ROUTE_ITERATIONS ?= 64
export PSET_ROUTE_OVERFLOW PSET_ROUTE_ITERATIONS

$(OUT)/route.stamp: $(OUT)/cts.odb FORCE
	$(call stamp,$(OUT)/cts.odb $(COMMON_TCL) flow/scripts/route.tcl flow/scripts/guides.tcl $(CONSTRAINTS) $(SRAM_VIEWS),$(PSET_ROUTE_OVERFLOW) $(PSET_ROUTE_ITERATIONS))

$(FINAL)/5_2_route.odb: $(OUT)/route.stamp
	@mkdir -p $(FINAL)
	PSET_IN=$(OUT)/cts.odb PSET_OUT=$@ PSET_REPORTS=$(OUT)/reports \
		$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/route.log

# Routed ECO: repair on extracted parasitics, its route, then antennas and
# fill. PSET_ECO=on (the default) runs the stages; off passes the routed
# database on unchanged. The setting is part of each stage's stamp, so a
# later make with the other setting redoes the stages. The repair's
# parasitics come from an extraction run of their own (scripts/extract.tcl
# says why). Each stage saves its database, so that a change to a later
# stage redoes only that one.
PSET_ECO ?= on
export PSET_ECO
ECO_TCL := flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl flow/scripts/guides.tcl
ECO_ROUTE_TCL := flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl flow/scripts/guides.tcl
ANTENNA_TCL := flow/scripts/antenna.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl flow/scripts/guides.tcl

# An ECO stage that routes runs again, up to six times in all, while its
# route stops with DRT-1231 on a pin of a net that kept its wires. Each
# such pin goes into the stage's reroute list, whose nets lose their wires
# in the next attempt (unroute_listed_pins in scripts/eco_common.tcl).
# $(1) names the stage's log and list, $(2) is its command.
define eco_attempts
	@mkdir -p $(LOGS) $(OUT)/reports
	rm -f $(OUT)/reports/$(1)_reroute.txt $(LOGS)/$(1).log
	for attempt in 1 2 3 4 5 6; do \
		PSET_REROUTE=$(OUT)/reports/$(1)_reroute.txt $(2) 2>&1 | tee $(LOGS)/$(1)_attempt.log; \
		status=$${PIPESTATUS[0]}; \
		cat $(LOGS)/$(1)_attempt.log >> $(LOGS)/$(1).log; \
		[ $$status -eq 0 ] && exit 0; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOGS)/$(1)_attempt.log); \
		[ -n "$$pins" ] || exit $$status; \
		echo "$$pins" >> $(OUT)/reports/$(1)_reroute.txt; \
		echo "$(1), attempt $$attempt: DRT-1231 on $$pins, the stage runs again"; \
	done; \
	exit 1
endef

$(OUT)/eco.stamp: $(FINAL)/5_2_route.odb FORCE
	$(call stamp,$(FINAL)/5_2_route.odb $(COMMON_TCL) $(ECO_TCL) $(CONSTRAINTS) $(SRAM_VIEWS),$(PSET_ECO))

$(FINAL)/5_3_unrouted.odb: $(OUT)/eco.stamp
	@mkdir -p $(OUT)/reports $(LOGS)
	if [ "$(PSET_ECO)" = on ]; then \
		PSET_IN=$(FINAL)/5_2_route.odb PSET_EXTRACT=$(OUT)/reports/eco_before \
			$(OPENROAD) flow/scripts/extract.tcl || exit 1; \
	fi 2>&1 | tee $(LOGS)/eco.log
	PSET_IN=$(FINAL)/5_2_route.odb PSET_OUT=$@ PSET_REPORTS=$(OUT)/reports \
		$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(LOGS)/eco.log

$(OUT)/eco_route.stamp: $(FINAL)/5_3_unrouted.odb FORCE
	$(call stamp,$(FINAL)/5_3_unrouted.odb $(COMMON_TCL) $(ECO_ROUTE_TCL) $(CONSTRAINTS) $(SRAM_VIEWS),$(PSET_ECO))

$(FINAL)/5_3_repaired.odb: $(OUT)/eco_route.stamp
	$(call eco_attempts,eco_route,PSET_IN=$(FINAL)/5_3_unrouted.odb PSET_OUT=$@ PSET_REPORTS=$(OUT)/reports \
		$(OPENROAD) flow/scripts/eco_route.tcl)

# Antenna rounds of the ECO, each a repair and a detailed route; every
# route but the last is capped (scripts/antenna.tcl says why one is the
# default)
PSET_ANTENNA_ROUNDS ?= 1
export PSET_ANTENNA_ROUNDS

$(OUT)/antenna.stamp: $(FINAL)/5_3_repaired.odb FORCE
	$(call stamp,$(FINAL)/5_3_repaired.odb $(COMMON_TCL) $(ANTENNA_TCL) $(CONSTRAINTS) $(SRAM_VIEWS),$(PSET_ECO) $(PSET_ANTENNA_ROUNDS))

$(FINAL)/6_final.odb $(FINAL)/6_final.def &: $(OUT)/antenna.stamp
	$(call eco_attempts,antenna,PSET_IN=$(FINAL)/5_3_repaired.odb PSET_OUT=$(FINAL)/6_final.odb PSET_REPORTS=$(OUT)/reports \
		$(OPENROAD) flow/scripts/antenna.tcl)

# Clock and routing reports
clock-report: $(OUT)/cts.odb
	for corner in typical slow; do \
		PSET_IN=$(OUT)/cts.odb PSET_CORNER=$$corner $(OPENROAD) flow/scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/clock_report.log

route-report: $(FINAL)/6_final.odb
	PSET_IN=$(FINAL)/6_final.odb $(OPENROAD) flow/scripts/route_report.tcl 2>&1 | tee $(LOGS)/route_report.log

# GDS
# KLayout reads the DEF with the LEFs named in the technology file, relative
# to the DEF's folder, so the stream runs inside that folder. Streamed from
# elsewhere, the signal vias go missing with only a warning.
STREAM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAMS),$(MACROS)/$(macro).lef)
STREAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAMS),$(SRAM_KIT)/gds/$(macro).gds)

gds: $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(FINAL)/6_final.def $(STREAM_LEFS) flow/scripts/pin_drawing.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $(FINAL)/klayout.lyt --lef-files $(abspath $(STREAM_LEFS)) --reference-dir $(FINAL)
	cd $(FINAL) && klayout -zz -rd design_name=pset -rd in_def=6_final.def -rd in_files="$(STREAM_GDS)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=klayout.lyt -rd out_file=6_final.gds \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(abspath $(LOGS))/gds.log
	klayout -zz -rd gds=$(FINAL)/6_final.gds -rd top=pset -r flow/scripts/pin_drawing.py 2>&1 | tee -a $(LOGS)/gds.log
	@! grep -q "ERROR" $(LOGS)/gds.log

# Project check
# check-broken runs the check on a copy with a pin moved to the wrong side and
# a table turned the wrong way, and passes only if the check flags both.
CHECK_DB ?= $(OUT)/placed.odb

check: $(SRAM_VIEWS)
	PSET_IN=$(CHECK_DB) PSET_CHAINS_EXPECTED=$(CHAINS_EXPECTED) \
		$(OPENROAD) flow/scripts/check.tcl

check-broken: $(SRAM_VIEWS)
	@mkdir -p $(LOGS)
	PSET_IN=$(CHECK_DB) PSET_OUT=$(OUT)/broken.odb $(OPENROAD) flow/scripts/break.tcl
	PSET_IN=$(OUT)/broken.odb PSET_CHAINS_EXPECTED=$(CHAINS_EXPECTED) \
		$(OPENROAD) flow/scripts/check.tcl > $(LOGS)/check_broken.log 2>&1; \
		status=$$?; cat $(LOGS)/check_broken.log; \
		if [ $$status -eq 0 ]; then echo "check-broken: the check passed a broken layout"; exit 1; fi; \
		for item in pins/cand0_valid orientation/; do \
			grep -q "^FAIL $$item" $(LOGS)/check_broken.log || { echo "check-broken: no failure reported for $$item"; exit 1; }; \
		done; \
		echo "check-broken: the check failed as expected"

# Design checks
# Scan shift through every chain, X after reset, clock insertion delay and
# the trunk's layers and rule. Each *-broken target runs its check on a copy
# that is wrong on purpose, and passes only if the check fails on the items
# that the copy breaks.
CHECKS_OUT := $(BUILD)/checks
SCAN_DB ?= $(FINAL)/6_final.odb
RESET_NETLIST ?= $(OUT)/synth/1_synth.v
CLOCK_DB ?= $(FINAL)/6_final.odb
INSERTION_LIMIT ?= 3.5
BROKEN_INSERTION_LIMIT ?= $(INSERTION_LIMIT)
CHECK_OPENROAD := PSET_MACROS=$(abspath $(MACROS)) PSET_WORK=$(abspath $(CHECKS_OUT)) \
	$(OPENROAD_EXE) -no_splash -threads 1 -exit

# $(call expect_failure,command,log,items)
define expect_failure
	$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "$@: the check passed a bad input"; exit 1; fi; \
	for item in $(3); do \
		grep -q "^FAIL $$item" $(2) || { echo "$@: no failure reported for $$item"; exit 1; }; \
	done; \
	echo "$@: the check failed as expected"
endef

.PHONY: design-checks check-scan check-scan-broken check-reset check-reset-broken \
	check-clock check-clock-broken check-trunk check-trunk-broken

design-checks: check-scan check-scan-broken check-reset check-reset-broken check-mutants check-mutants-broken \
	check-clock check-clock-broken check-trunk check-trunk-broken check-exceptions check-exceptions-broken

$(CHECKS_OUT)/scan/pset.v: FORCE
	@mkdir -p $(dir $@)
	PSET_IN=$(SCAN_DB) PSET_OUT=$@ $(CHECK_OPENROAD) checks/write_netlist.tcl

check-scan: $(CHECKS_OUT)/scan/pset.v
	$(PYTHON_EXE) checks/scan_shift.py --netlist $< --work $(CHECKS_OUT)/scan

check-scan-broken: $(CHECKS_OUT)/scan/pset.v
	cd checks && $(PYTHON_EXE) break_scan.py --netlist $(abspath $<) --out $(abspath $(CHECKS_OUT))/scan/broken.v
	$(call expect_failure,$(PYTHON_EXE) checks/scan_shift.py --netlist $(CHECKS_OUT)/scan/broken.v \
		--work $(CHECKS_OUT)/scan_broken,$(CHECKS_OUT)/scan_broken.log,scan/trace scan/chain5 scan/coverage)

check-reset:
	checks/reset_x.sh $(RESET_NETLIST) $(CHECKS_OUT)/reset

check-reset-broken:
	@mkdir -p $(CHECKS_OUT)/reset_broken
	$(PYTHON_EXE) checks/break_reset.py --netlist $(RESET_NETLIST) --out $(CHECKS_OUT)/reset_broken/pset.v
	$(call expect_failure,checks/reset_x.sh $(CHECKS_OUT)/reset_broken/pset.v $(CHECKS_OUT)/reset_broken,\
		$(CHECKS_OUT)/reset_broken.log,reset/ahb_hresp)

check-clock: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_OUT)
	PSET_IN=$(CLOCK_DB) PSET_LIMIT=$(INSERTION_LIMIT) $(CHECK_OPENROAD) checks/clock_tree.tcl

check-clock-broken: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_OUT)
	PSET_IN=$(CLOCK_DB) PSET_OUT=$(CHECKS_OUT)/slow_tree.odb PSET_BREAK=slow $(CHECK_OPENROAD) checks/break_clock.tcl
	$(call expect_failure,PSET_IN=$(CHECKS_OUT)/slow_tree.odb PSET_LIMIT=$(BROKEN_INSERTION_LIMIT) \
		$(CHECK_OPENROAD) checks/clock_tree.tcl,$(CHECKS_OUT)/clock_broken.log,clock/insertion)

check-trunk:
	PSET_IN=$(CLOCK_DB) $(CHECK_OPENROAD) checks/clock_trunk.tcl

check-trunk-broken:
	@mkdir -p $(CHECKS_OUT)
	PSET_IN=$(CLOCK_DB) PSET_OUT=$(CHECKS_OUT)/low_trunk.odb PSET_BREAK=trunk $(CHECK_OPENROAD) checks/break_clock.tcl
	$(call expect_failure,PSET_IN=$(CHECKS_OUT)/low_trunk.odb $(CHECK_OPENROAD) checks/clock_trunk.tcl,\
		$(CHECKS_OUT)/trunk_broken.log,trunk/layers trunk/rule)

# Timing exceptions: the endpoints of every exception in each mode, judged
# against their reasons. The broken copy has one register-to-register path
# from clk_fabric to clk_core outside the handshake.
EXCEPTIONS_DB ?= $(FINAL)/6_final.odb
EXCEPTION_MODES := func shift
.PHONY: check-exceptions check-exceptions-broken

check-exceptions: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_OUT)
	status=0; for mode in $(EXCEPTION_MODES); do \
		PSET_IN=$(EXCEPTIONS_DB) PSET_MODE=$$mode $(CHECK_OPENROAD) checks/timing_exceptions.tcl || status=1; \
	done; exit $$status

check-exceptions-broken: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_OUT)
	PSET_IN=$(EXCEPTIONS_DB) PSET_OUT=$(CHECKS_OUT)/crossing_broken.odb $(CHECK_OPENROAD) checks/break_crossing.tcl
	$(call expect_failure,PSET_IN=$(CHECKS_OUT)/crossing_broken.odb PSET_MODE=func $(CHECK_OPENROAD) checks/timing_exceptions.tcl,\
		$(CHECKS_OUT)/exceptions_broken_func.log,exceptions/func/crossing_max_fabric_core exceptions/func/crossing_hold_fabric_core)
	$(call expect_failure,PSET_IN=$(CHECKS_OUT)/crossing_broken.odb PSET_MODE=shift $(CHECK_OPENROAD) checks/timing_exceptions.tcl,\
		$(CHECKS_OUT)/exceptions_broken_shift.log,exceptions/shift/crossing_max_fabric_core exceptions/shift/crossing_hold_fabric_core)

# Congestion picture of the global route: cells by unit, SRAMs and the
# overflowing gcells
CONGESTION_DB ?= $(FINAL)/5_1_grt.odb
CONGESTION_REPORT ?= $(OUT)/reports/congestion.rpt

congestion-picture:
	PSET_IN=$(CONGESTION_DB) PSET_OUT=$(OUT)/congestion.txt $(OPENROAD_EXE) -no_splash -exit flow/scripts/congestion_dump.tcl
	$(PYTHON_EXE) flow/scripts/congestion_picture.py --dump $(OUT)/congestion.txt \
		--report $(CONGESTION_REPORT) --out $(OUT)/congestion.png

# Layout picture of the placed design
PICTURE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAMS),$(MACROS)/$(macro).lef)

picture: $(OUT)/placed.png

$(OUT)/placed.png: $(OUT)/placed.odb flow/scripts/picture.py
	echo "read_db $(OUT)/placed.odb; write_def $(OUT)/placed.def" | $(OPENROAD_EXE) -no_splash -exit
	$(PYTHON_EXE) flow/scripts/picture.py --def $(OUT)/placed.def --lef $(PICTURE_LEFS) --out $@ --size 700

# Layout picture of the routed design
routed-picture: $(FINAL)/routed.png

$(FINAL)/routed.png: $(FINAL)/6_final.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py --def $(FINAL)/6_final.def --lef $(PICTURE_LEFS) --out $@ --size 700

clean:
	rm -rf $(OUT) $(MACROS) $(ORFS_WORK)

FORCE:
include flow/handoff.mk
include checks/mutants.mk
