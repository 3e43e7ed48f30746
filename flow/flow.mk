# Mudgee-ROB flow through placement

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 8
PYTHON_EXE ?= python3

# Design
# LANES = 1 builds the released block mudgee_rob in build/, and LANES = 2 the
# two-lane derivative mudgee_rob_lanes2 in build/lanes2. The RTL reads the
# lane count from the define ROB_LANES.
LANES ?= 1
ifeq ($(LANES),1)
DESIGN := mudgee_rob
BUILD_ROOT := $(PROJECT_ROOT)/build
else ifeq ($(LANES),2)
DESIGN := mudgee_rob_lanes2
BUILD_ROOT := $(PROJECT_ROOT)/build/lanes2
else
$(error LANES must be 1 or 2, not $(LANES))
endif
SYNTH_BUILD := $(BUILD_ROOT)/synth
FLOW_BUILD := $(BUILD_ROOT)/flow
MACRO_VIEWS := $(FLOW_BUILD)/views
STAMPS := $(FLOW_BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_BUILD)/mudgee_rob.v
POWER_SOURCES_CHECKED ?= $(PROJECT_ROOT)/signoff/$(if $(filter 2,$(LANES)),mudgee_rob_lanes2.power_sources.toml,power_sources.toml)
ORFS_RESULTS := $(SYNTH_BUILD)/orfs/results/sky130hd/mudgee_rob/base

FLOW_ENV := PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	SYNTH_BUILD=$(SYNTH_BUILD) FLOW_BUILD=$(FLOW_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) ROB_LANES=$(LANES) DESIGN=$(DESIGN)
OPENROAD_RUN = $(FLOW_ENV) openroad -threads $(THREADS) -no_init -exit

# CI's own placement
# make ci sets QUICK_PLACE = 1. Global placement then runs without its
# timing-driven repair, and it and the scan stitch write to flow_ci, which no
# later stage reads. Every other value builds the full flow's placement.
QUICK_PLACE ?= 0
ifeq ($(QUICK_PLACE),1)
PLACE_BUILD := $(BUILD_ROOT)/flow_ci
PLACE_SCRIPT := $(PROJECT_ROOT)/flow/global_place_quick.tcl
QUICK_INPUTS := $(PLACE_SCRIPT)
PLACE_RUN = $(FLOW_ENV) FLOW_BUILD=$(PLACE_BUILD) openroad -threads $(THREADS) -no_init -exit
else
PLACE_BUILD := $(FLOW_BUILD)
PLACE_SCRIPT := $(PROJECT_ROOT)/flow/global_place.tcl
QUICK_INPUTS :=
PLACE_RUN = $(OPENROAD_RUN)
endif
PLACE_STAMPS := $(PLACE_BUILD)/stamps
CI_ODB := $(PLACE_BUILD)/4_1_global.odb
STITCH_ODB := $(PLACE_BUILD)/4_2_stitch.odb

.PHONY: synth floorplan place cts route eco finish views skew-check skew-check-final skew-capture-fails skew-check-fails scan-check-fails scan-shift scan-shift-final scan-shift-fails flow-ci floorplan-check floorplan-check-fails power-sources-check power-sources-check-fails FORCE

# Stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds a hash of its stage's inputs, upstream stamps included, and
# is rewritten only when that hash changes.
define update_stamp
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

# SRAM views
VIEW_INPUTS := $(PROJECT_ROOT)/flow/macro_views.py \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef)

$(STAMPS)/views: FORCE
	$(call update_stamp,$(VIEW_INPUTS))

$(MACRO_VIEWS)/done: $(STAMPS)/views
	python3 $(PROJECT_ROOT)/flow/macro_views.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(MACRO_VIEWS)
	touch $@

# Synthesis
# ORFS runs synthesis alone, from a clean work folder each time.
SYNTH_INPUTS = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(PROJECT_ROOT)/flow/synth/config.mk \
	$(PROJECT_ROOT)/flow/synth/count_cells.tcl $(STAMPS)/views

$(STAMPS)/synth: $(MACRO_VIEWS)/done FORCE
	$(call update_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_BUILD)/orfs
	mkdir -p $(SYNTH_BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/synth/config.mk \
		WORK_HOME=$(SYNTH_BUILD)/orfs PROJECT_ROOT=$(PROJECT_ROOT) MACRO_VIEWS=$(MACRO_VIEWS) ROB_LANES=$(LANES) \
		NUM_CORES=$(THREADS) $(ORFS_RESULTS)/1_2_yosys.v
	$(FLOW_ENV) SYNTH_NETLIST=$(ORFS_RESULTS)/1_2_yosys.v openroad -threads $(THREADS) -no_init -exit \
		$(PROJECT_ROOT)/flow/synth/count_cells.tcl
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(SYNTH_NETLIST)

# Floorplan, power grid and scan flops
FLOORPLAN_INPUTS = $(PROJECT_ROOT)/flow/floorplan.tcl $(PROJECT_ROOT)/flow/load.tcl \
	$(PROJECT_ROOT)/constraints/func.sdc $(SYNTH_NETLIST) $(STAMPS)/views

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/1_floorplan.log $(PROJECT_ROOT)/flow/floorplan.tcl

$(STAMPS)/pdn: $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/pdn.tcl $(STAMPS)/floorplan)

$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/2_pdn.log $(PROJECT_ROOT)/flow/pdn.tcl

$(STAMPS)/scan: $(FLOW_BUILD)/2_pdn.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/scan_replace.tcl $(STAMPS)/pdn)

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/3_scan.log $(PROJECT_ROOT)/flow/scan_replace.tcl

floorplan: $(FLOW_BUILD)/3_scan.odb

# Placement
# Global placement is a stage of its own, since CI stops there.
$(PLACE_STAMPS)/global: $(PLACE_BUILD)/3_scan.odb FORCE
	$(call update_stamp,$(QUICK_INPUTS) $(PROJECT_ROOT)/flow/global_place.tcl $(PROJECT_ROOT)/flow/load.tcl $(STAMPS)/scan)

$(CI_ODB): $(PLACE_STAMPS)/global
	$(PLACE_RUN) -log $(PLACE_BUILD)/4_1_global.log $(PLACE_SCRIPT)

# Link CI's folder to the scan stage's database, which both its placement and
# the floorplan check read from there
ifneq ($(PLACE_BUILD),$(FLOW_BUILD))
$(PLACE_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.odb
	mkdir -p $(PLACE_BUILD)
	ln -sfn ../flow/3_scan.odb $@
endif

# Stitch the chains by location
$(PLACE_STAMPS)/stitch: $(CI_ODB) FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/constraints/skew_schedule.tsv $(PLACE_STAMPS)/global)

$(STITCH_ODB): $(PLACE_STAMPS)/stitch
	$(PLACE_RUN) -log $(PLACE_BUILD)/4_2_stitch.log $(PROJECT_ROOT)/flow/scan_stitch.tcl

$(STAMPS)/place: $(FLOW_BUILD)/4_2_stitch.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/place.tcl $(PROJECT_ROOT)/flow/report_paths.tcl $(STAMPS)/stitch)

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/place
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/4_place.log $(PROJECT_ROOT)/flow/place.tcl

place: $(FLOW_BUILD)/4_place.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/layout_picture.py $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/reports/placed.png \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
	CHECK_DB=$(FLOW_BUILD)/4_place.odb $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Clock trees with the skew schedule, and repair
$(STAMPS)/cts: $(FLOW_BUILD)/4_place.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/cts.tcl $(PROJECT_ROOT)/constraints/skew_schedule.tsv \
		$(PROJECT_ROOT)/constraints/shift.sdc $(PROJECT_ROOT)/flow/report_paths.tcl $(STAMPS)/place)

$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/cts
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/5_cts.log $(PROJECT_ROOT)/flow/cts.tcl

cts: $(FLOW_BUILD)/5_cts.odb

# Skew schedule, insertion delay, skew and hold buffer area after the tree
skew-check: $(FLOW_BUILD)/5_cts.odb
	CORNER=ss_100C_1v60 $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl
	CORNER=ff_n40C_1v95 $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl
	CORNER=tt_025C_1v80 $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl
	$(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_hold_area.tcl

# The same on the final database with its extracted wires
# Each corner writes the table of achieved latencies that the skew schedule
# document includes once it is copied to runs/.
skew-check-final: $(FLOW_BUILD)/views/$(DESIGN)_ff_n40C_1v95.lib
	status=0; for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do \
		CORNER=$$corner CHECK_DB=$(FLOW_BUILD)/final.odb SPEF=$(FLOW_BUILD)/views/$(DESIGN)_$$corner.spef \
		SKEW_TABLE=$(FLOW_BUILD)/reports/skew_table_$$corner.tsv \
		$(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl || status=1; done; \
	CHECK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_hold_area.tcl || status=1; \
	exit $$status

# Show once that the capture rule catches an early descriptor read clock
skew-capture-fails: $(FLOW_BUILD)/5_cts.odb
	$(OPENROAD_RUN) $(PROJECT_ROOT)/tests/cases/skew_capture_fault.tcl
	if CORNER=ff_n40C_1v95 CHECK_DB=$(FLOW_BUILD)/skew_fault/5_cts.odb $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl \
		> $(FLOW_BUILD)/skew_fault/check.log; then echo "skew check passed an early descriptor read clock"; exit 1; fi
	grep "FAIL  descriptor/macro/macro/clk1 .*worst margin -" $(FLOW_BUILD)/skew_fault/check.log

# Show once that both checks reject a faulty input
skew-check-fails: $(FLOW_BUILD)/5_cts.odb
	if CORNER=ss_100C_1v60 SKEW_SCHEDULE=$(PROJECT_ROOT)/tests/cases/skew_schedule_fault.tsv \
		$(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl; then echo "skew check passed a faulty table"; exit 1; fi
	mkdir -p $(FLOW_BUILD)/skew_doubled
	if CORNER=ff_n40C_1v95 SKEW_SCHEDULE=$(PROJECT_ROOT)/tests/cases/skew_schedule_doubled.tsv \
		$(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl > $(FLOW_BUILD)/skew_doubled/check.log; \
		then echo "skew check passed a sink in two groups"; exit 1; fi
	grep "descriptor/macro/macro/clk1 is in two groups" $(FLOW_BUILD)/skew_doubled/check.log
	$(OPENROAD_RUN) $(PROJECT_ROOT)/tests/cases/hold_area_fault.tcl
	if CHECK_DB=$(FLOW_BUILD)/fault/5_cts.odb $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_hold_area.tcl; \
		then echo "hold area check passed a faulty copy"; exit 1; fi
	$(OPENROAD_RUN) $(PROJECT_ROOT)/tests/cases/skew_slew_fault.tcl
	if CHECK_DB=$(FLOW_BUILD)/skew_slew_fault/5_cts.odb CORNER=tt_025C_1v80 $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_skew.tcl; \
		then echo "skew check passed a slow clock"; exit 1; fi

# Global route and antennas
$(STAMPS)/grt: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/global_route.tcl $(PROJECT_ROOT)/flow/row_repeaters.tcl \
		$(PROJECT_ROOT)/flow/load.tcl $(STAMPS)/cts)

$(FLOW_BUILD)/6_1_grt.odb: $(STAMPS)/grt
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/6_1_grt.log $(PROJECT_ROOT)/flow/global_route.tcl

# Detailed route
$(STAMPS)/route: $(FLOW_BUILD)/6_1_grt.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/detail_route.tcl $(PROJECT_ROOT)/flow/load.tcl $(STAMPS)/grt)

$(FLOW_BUILD)/6_2_route.odb: $(STAMPS)/route
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/6_2_route.log $(PROJECT_ROOT)/flow/detail_route.tcl

# Congestion map of the global routes
$(FLOW_BUILD)/reports/congestion.png: $(FLOW_BUILD)/6_1_grt.odb $(PROJECT_ROOT)/flow/congestion_picture.py
	$(FLOW_ENV) openroad -python -exit $(PROJECT_ROOT)/flow/congestion_picture.py $(FLOW_BUILD)/6_1_grt.odb $@

route: $(FLOW_BUILD)/6_2_route.odb $(FLOW_BUILD)/reports/congestion.png

# ECO on the routed database
# The stage repairs what the extracted wires break and routes the changed
# nets again; finish reads its database.
$(STAMPS)/eco: $(FLOW_BUILD)/6_2_route.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/eco.tcl $(PROJECT_ROOT)/flow/macro_repeaters.tcl $(PROJECT_ROOT)/flow/clock_leaves.tcl \
		$(PROJECT_ROOT)/flow/lift_guides.tcl $(PROJECT_ROOT)/flow/load.tcl $(PROJECT_ROOT)/scripts/tree_procs.tcl $(STAMPS)/route)

$(FLOW_BUILD)/7_eco.odb: $(STAMPS)/eco
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/7_eco.log $(PROJECT_ROOT)/flow/eco.tcl

eco: $(FLOW_BUILD)/7_eco.odb

# Fill, netlist, parasitics and GDS
$(STAMPS)/finish: $(FLOW_BUILD)/7_eco.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/finish.tcl $(STAMPS)/eco)

$(FLOW_BUILD)/final.odb: $(STAMPS)/finish
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/final.log $(PROJECT_ROOT)/flow/finish.tcl

finish: $(FLOW_BUILD)/final.odb

# Hand-off views
# Each corner's Liberty model comes from a session with that corner alone,
# since with several corners loaded the fast model gets the slow delays.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

$(STAMPS)/handoff: $(FLOW_BUILD)/final.odb FORCE
	$(call update_stamp,$(PROJECT_ROOT)/flow/write_views.tcl $(PROJECT_ROOT)/constraints/func.sdc \
		$(PROJECT_ROOT)/constraints/shift.sdc $(STAMPS)/finish)

$(FLOW_BUILD)/views/$(DESIGN)_%.lib: $(STAMPS)/handoff
	CORNER=$* $(OPENROAD_RUN) -log $(FLOW_BUILD)/views_$*.log $(PROJECT_ROOT)/flow/write_views.tcl

views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/views/$(DESIGN)_$(corner).lib)

.NOTPARALLEL: views

# Floorplan and scan rules
floorplan-check: $(CI_ODB) $(STITCH_ODB)
	$(PLACE_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Show once that the rules catch a fault
# A copy of the placement in build/ gets a turned descriptor macro, a reset
# on the north edge, a narrow gap and a capture register far from its bank,
# and the check must name all four.
floorplan-check-fails: $(CI_ODB) $(STITCH_ODB)
	$(PLACE_RUN) $(PROJECT_ROOT)/tests/cases/floorplan_fault.tcl
	if CHECK_DB=$(PLACE_BUILD)/fault/4_1_global.odb $(PLACE_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
		> $(PLACE_BUILD)/fault/check.log; then echo "floorplan-check: the faulty copy passed"; exit 1; fi
	grep "FAIL.*not turned by 90" $(PLACE_BUILD)/fault/check.log
	grep "FAIL.*rst_core_n on north" $(PLACE_BUILD)/fault/check.log
	grep "FAIL  south row gaps" $(PLACE_BUILD)/fault/check.log
	grep "FAIL.*1 of 32 capture registers away" $(PLACE_BUILD)/fault/check.log
	@echo "floorplan-check: the faulty copy fails as it should"

# Show once that the chain rules catch a fault
# A copy of the stitched database gets a clk_stor flop moved into chain 0
# and chain 6 ended on a synchronizer's first stage, and the check must
# name both.
scan-check-fails: $(CI_ODB) $(STITCH_ODB)
	$(PLACE_RUN) $(PROJECT_ROOT)/tests/cases/scan_fault.tcl
	if CHECK_STITCH_DB=$(PLACE_BUILD)/scan_fault/4_2_stitch.odb $(PLACE_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
		> $(PLACE_BUILD)/scan_fault/check.log; then echo "scan-check: the faulty copy passed"; exit 1; fi
	grep "FAIL  chain 0: .*mixes in 1 on clk_stor" $(PLACE_BUILD)/scan_fault/check.log
	grep "FAIL.*chain 6 ends on synchronizer first stage" $(PLACE_BUILD)/scan_fault/check.log
	@echo "scan-check: the faulty copy fails as it should"

# Scan shift simulation through every chain
# The stitched netlist is shifted in CI, and the final one by make signoff.
scan-shift: $(STITCH_ODB)
	PDK_ROOT=$(PDK_ROOT) $(PROJECT_ROOT)/scripts/scan_shift.sh $(PLACE_BUILD)/4_2_stitch.v \
		$(PLACE_BUILD)/reports/scan_chains.txt $(PLACE_BUILD)/scan_shift

scan-shift-final: $(FLOW_BUILD)/final.odb
	PDK_ROOT=$(PDK_ROOT) $(PROJECT_ROOT)/scripts/scan_shift.sh $(FLOW_BUILD)/final.v \
		$(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_BUILD)/scan_shift_final

# Show once that the simulation catches a moved SCD
scan-shift-fails: $(STITCH_ODB)
	PDK_ROOT=$(PDK_ROOT) $(PROJECT_ROOT)/scripts/scan_shift.sh --fault $(PLACE_BUILD)/4_2_stitch.v \
		$(PLACE_BUILD)/reports/scan_chains.txt $(PLACE_BUILD)/scan_shift_fault

# CI: through global placement and the scan stitch
flow-ci: $(CI_ODB) $(STITCH_ODB) power-sources-check
	CHECK_MODE=func $(PLACE_RUN) $(PROJECT_ROOT)/flow/ci_checks.tcl
	CHECK_MODE=shift $(PLACE_RUN) $(PROJECT_ROOT)/flow/ci_checks.tcl
	$(PLACE_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Supply feed points against the power grid
# Sign-off reads the committed table, so a table left from another outline
# would feed the grid at points off the die.
POWER_SOURCES_BUILT := $(FLOW_BUILD)/power_sources.toml

power-sources-check: $(FLOW_BUILD)/2_pdn.odb
	POWER_SOURCES=$(POWER_SOURCES_BUILT) $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/power_sources.tcl
	@if cmp -s $(POWER_SOURCES_BUILT) $(POWER_SOURCES_CHECKED); then \
		echo "power-sources-check: $(POWER_SOURCES_CHECKED) matches the power grid"; \
	else \
		diff $(POWER_SOURCES_BUILT) $(POWER_SOURCES_CHECKED) | head -5; \
		echo "power-sources-check: FAIL, $(POWER_SOURCES_CHECKED) differs from the power grid;" \
			"run scripts/power_sources.tcl"; exit 1; \
	fi

# Show once that the comparison catches a table of another outline
power-sources-check-fails: $(FLOW_BUILD)/2_pdn.odb
	mkdir -p $(FLOW_BUILD)/power_fault
	sed 's/3042\.10/3097.76/' $(PROJECT_ROOT)/signoff/power_sources.toml > $(FLOW_BUILD)/power_fault/power_sources.toml
	if $(MAKE) --no-print-directory power-sources-check POWER_SOURCES_CHECKED=$(FLOW_BUILD)/power_fault/power_sources.toml; \
		then echo "power-sources-check passed a table of another outline"; exit 1; fi
	@echo "power-sources-check: the faulty table fails as it should"

FORCE:
