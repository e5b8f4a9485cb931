# Slice flow stages

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/flow/common/dont_use.mk

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= n
MODE ?= func
LEVEL = rlq_slice-$(VARIANT)
WORK ?= $(ROOT)/build/$(LEVEL)
RESULTS = $(WORK)/results/asap7/$(LEVEL)/base
LOGS = $(WORK)/logs/asap7/$(LEVEL)/base
STAMPS = $(WORK)/stamps
STAGE = $(ROOT)/flow/common/stage.sh $(STAMPS)

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk WORK_HOME=$(WORK) \
       SLICE_VARIANT=$(VARIANT) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# stage inputs
SLICE_RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))
RTL = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(SLICE_RTL_FILES)
COMMON_SETTINGS = $(ROOT)/flow/slice/config.mk $(wildcard $(ROOT)/flow/common/*.mk)
CONSTRAINTS = $(wildcard $(ROOT)/flow/constraints/rlq_slice_*.sdc)
SYNTH_VARIABLES = SYNTH_ARGS ABC_AREA ADDER_MAP_FILE ASAP7_USE_VT
FLOORPLAN_VARIABLES = CORE_UTILIZATION
PLACE_VARIABLES = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/slice/,scan_replace.tcl scan_chains.tcl pins.tcl macros.tcl pdn.tcl)
PLACE_SCRIPTS = $(addprefix $(ROOT)/flow/slice/,scan_stitch.tcl scan_chains.tcl repair_place.tcl connect_supply.tcl)

.PHONY: synth floorplan place report check check-only ci sdc overrides views

# Write the flow's SDC, which reads the mode's committed file in place.
sdc:
	@mkdir -p $(WORK) $(STAMPS)
	@echo "source $(ROOT)/flow/constraints/rlq_slice_$(MODE).sdc" > $(WORK)/flow.sdc

# Record command-line settings per stage, so that a change reruns the stage.
overrides:
	@mkdir -p $(STAMPS)
	@printf '%s\n' $(foreach v,$(SYNTH_VARIABLES),'$(v)=$($(v))') > $(STAMPS)/synth.settings
	@printf '%s\n' $(foreach v,$(FLOORPLAN_VARIABLES),'$(v)=$($(v))') > $(STAMPS)/floorplan.settings
	@printf '%s\n' $(foreach v,$(PLACE_VARIABLES),'$(v)=$($(v))') > $(STAMPS)/place.settings

synth: sdc overrides
	@$(STAGE) yosys $(RESULTS)/1_2_yosys.v $(RTL) $(COMMON_SETTINGS) $(ROOT)/flow/slice/synth.mk $(STAMPS)/synth.settings -- \
	  $(ORFS) do-yosys-canonicalize do-yosys
	@$(STAGE) synth $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v $(WORK)/flow.sdc $(CONSTRAINTS) -- \
	  $(ORFS) do-1_synth
	@ln -sf $(RESULTS)/1_2_yosys.v $(WORK)/1_synth.v
	@awk '/ cells$$/ {print "synthesized cells:", $$1}' $(WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(STAMPS)/synth.key $(FLOORPLAN_SCRIPTS) $(COMMON_SETTINGS) \
	  $(ROOT)/flow/slice/floorplan.mk $(STAMPS)/floorplan.settings -- $(ORFS) do-floorplan
	@ln -sf $(RESULTS)/2_floorplan.odb $(WORK)/floorplan.odb

place: floorplan
	@$(STAGE) place $(RESULTS)/3_place.odb $(STAMPS)/floorplan.key $(PLACE_SCRIPTS) $(COMMON_SETTINGS) $(ROOT)/flow/slice/place.mk \
	  $(STAMPS)/place.settings -- $(ORFS) do-place
	@ln -sf $(RESULTS)/3_place.odb $(WORK)/placed.odb
	@ln -sf $(RESULTS)/3_place.sdc $(WORK)/placed.sdc

# Time the placed design at SS in the flow's mode, and list stage run times.
report: place
	@$(STAGE) report $(WORK)/place_timing.rpt $(STAMPS)/place.key $(ROOT)/flow/slice/report_timing.tcl -- \
	  env SLICE_ODB=$(WORK)/placed.odb SLICE_SDC=$(WORK)/flow.sdc SLICE_REPORT=$(WORK)/place_timing.rpt \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/report_timing.tcl
	@cat $(STAMPS)/times.txt

# Hold the placed design to its constraints and floorplan targets. Any warning
# or error printed while the constraints are read fails the check.
CHECK_ODB ?= $(WORK)/placed.odb
CHECK_SDC ?= $(WORK)/flow.sdc
CHECK_FLOORPLAN_ODB ?= $(RESULTS)/2_1_floorplan.odb
check: place check-only

check-only:
	env SLICE_ODB=$(CHECK_ODB) SLICE_SDC=$(CHECK_SDC) \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/check_place.tcl RUN_LOG_NAME_STEM=check_place
	@if sed -n '/^check: reading constraints/,/^check: constraints read/p' $(LOGS)/check_place.log \
	  | grep -E '^\[?(WARNING|ERROR)|^(Warning|Error):'; then \
	  echo "check sdc: FAIL the constraints give warnings"; exit 1; \
	else echo "check sdc: pass the constraints read cleanly"; fi
	env SLICE_ODB=$(CHECK_ODB) SLICE_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

ci: check

# Back-end stages run in OpenROAD sessions of their own, each from the
# database of the stage before and with the settings file of its stage.
BACKEND = $(ROOT)/flow/slice/load.tcl $(ROOT)/flow/slice/repair.sdc $(COMMON_SETTINGS) $(CONSTRAINTS)
BACKEND_RUN = env SLICE_STAGE_INPUT=$(1) $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/$(2).mk run \
  RUN_SCRIPT=$(ROOT)/flow/slice/$(3).tcl RUN_LOG_NAME_STEM=$(4)

.PHONY: cts route eco final gds handoff handoff-only

# Build the clock tree and repair setup and hold on it.
cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb $(STAMPS)/place.key $(BACKEND) $(ROOT)/flow/slice/cts.tcl $(ROOT)/flow/slice/cts.mk -- \
	  $(call BACKEND_RUN,3_place.odb,cts,cts,4_cts)
	@ln -sf $(RESULTS)/4_cts.odb $(WORK)/cts.odb

# Route globally with repair, route in detail, then fill the rows.
route: cts
	@$(STAGE) grt $(RESULTS)/5_1_grt.odb $(STAMPS)/cts.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,grt.tcl fastroute.tcl cts.mk route.mk) -- \
	  $(call BACKEND_RUN,4_cts.odb,route,grt,5_1_grt)
	@$(STAGE) route $(RESULTS)/5_2_route.odb $(STAMPS)/grt.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,route.tcl fastroute.tcl cts.mk route.mk) -- \
	  $(call BACKEND_RUN,5_1_grt.odb,route,route,5_2_route)
	@$(STAGE) fill $(RESULTS)/5_3_fill.odb $(STAMPS)/route.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,fill.tcl cts.mk route.mk) -- \
	  $(call BACKEND_RUN,5_2_route.odb,route,fill,5_3_fill)
	@ln -sf $(RESULTS)/5_2_route.odb $(WORK)/routed.odb

# The second ECO pass runs in a flow variant of its own, whose file names
# are those of the first pass. Its first session balances the clock and
# mends hold; where it finds nothing to mend, the route and the swaps after
# it pass the database on unchanged.
ECO2 = $(WORK)/results/asap7/$(LEVEL)/eco2
ECO2_RUN = env SLICE_STAGE_INPUT=$(1) SLICE_STAGE_OUTPUT=$(2) SLICE_ECO_STATUS=balance.txt \
  $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/$(3).mk FLOW_VARIANT=eco2 run \
  RUN_SCRIPT=$(ROOT)/flow/slice/$(4).tcl RUN_LOG_NAME_STEM=$(5)
PASS_ON = bash -c 'if grep -qx unchanged $(ECO2)/balance.txt; then cp $(1) $(2); else exec "$$@"; fi' pass-on

# A third pass in the same form, with the settings of eco_touchup.mk, mends
# only what still fails after the second pass's route. Its first session
# names the second pass's cells after that pass (eco_names.tcl).
ECO3 = $(WORK)/results/asap7/$(LEVEL)/eco3
ECO_RUN = env SLICE_STAGE_INPUT=$(2) SLICE_STAGE_OUTPUT=$(3) SLICE_ECO_STATUS=balance.txt \
  $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/$(4).mk FLOW_VARIANT=$(1) run \
  RUN_SCRIPT=$(ROOT)/flow/slice/$(5).tcl RUN_LOG_NAME_STEM=$(6)
PASS_ON_IN = bash -c 'if grep -qx unchanged $(1)/balance.txt; then cp $(2) $(3); else exec "$$@"; fi' pass-on

# Repair the last setup, hold and slew misses on the routed and extracted
# slice, and route the changed nets globally. A session of its own then
# routes them in detail and fills the rows again, a third swaps threshold
# voltages on the extracted route, which keeps every wire, and a fourth
# adds the grid's jumpers to the rails beside the macros. Each key follows
# the one before, so that a change to a later session reruns that session
# alone. A second and a third pass follow (see ECO2 and ECO3 above). The
# third ends with threshold swaps on the clock branches of any register
# whose hold its route leaves short (eco_clock.tcl), which keep every wire.
eco: route
	@$(STAGE) eco-repair $(RESULTS)/5_4_eco_repair.odb $(STAMPS)/fill.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco.tcl fastroute.tcl cts.mk route.mk eco.mk) -- \
	  $(call BACKEND_RUN,5_3_fill.odb,eco,eco,5_4_eco_repair)
	@$(STAGE) eco $(RESULTS)/5_4_eco.odb $(STAMPS)/eco-repair.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco_metal.tcl fastroute.tcl cts.mk route.mk eco.mk) -- \
	  $(call BACKEND_RUN,5_4_eco_repair.odb,eco,eco_metal,5_4_eco)
	@$(STAGE) eco-vt $(RESULTS)/5_4_eco_vt.odb $(STAMPS)/eco.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco_vt.tcl fastroute.tcl cts.mk route.mk eco.mk eco_vt.mk) -- \
	  $(call BACKEND_RUN,5_4_eco.odb,eco_vt,eco_vt,5_4_eco_vt)
	@$(STAGE) eco-grid $(RESULTS)/5_4_eco_grid.odb $(STAMPS)/eco-vt.key $(ROOT)/flow/slice/eco_grid.tcl -- \
	  $(call BACKEND_RUN,5_4_eco_vt.odb,eco,eco_grid,5_4_eco_grid)
	@$(STAGE) eco2-repair $(ECO2)/5_4_eco_repair.odb $(STAMPS)/eco-grid.key $(BACKEND) \
	  $(addprefix $(ROOT)/flow/slice/,eco_balance.tcl fastroute.tcl cts.mk route.mk eco.mk eco_balance.mk) -- \
	  $(call ECO2_RUN,../base/5_4_eco_grid.odb,5_4_eco_repair.odb,eco_balance,eco_balance,5_4_eco_repair)
	@$(STAGE) eco2 $(ECO2)/5_4_eco.odb $(STAMPS)/eco2-repair.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco_metal.tcl fastroute.tcl cts.mk route.mk eco.mk) -- \
	  $(call PASS_ON,$(ECO2)/5_4_eco_repair.odb,$(ECO2)/5_4_eco.odb) \
	  $(call ECO2_RUN,5_4_eco_repair.odb,5_4_eco.odb,eco,eco_metal,5_4_eco)
	@$(STAGE) eco2-vt $(ECO2)/5_4_eco_vt.odb $(STAMPS)/eco2.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco_vt.tcl fastroute.tcl cts.mk route.mk eco.mk eco_vt.mk) -- \
	  $(call PASS_ON,$(ECO2)/5_4_eco.odb,$(ECO2)/5_4_eco_vt.odb) \
	  $(call ECO2_RUN,5_4_eco.odb,5_4_eco_vt.odb,eco_vt,eco_vt,5_4_eco_vt)
	@$(STAGE) eco3-names $(ECO3)/5_4_eco_named.odb $(STAMPS)/eco2-vt.key $(ROOT)/flow/slice/eco_names.tcl -- \
	  env SLICE_ECO_PASS_NAME=eco2 $(call ECO_RUN,eco3,../eco2/5_4_eco_vt.odb,5_4_eco_named.odb,eco_touchup,eco_names,5_4_eco_named)
	@$(STAGE) eco3-repair $(ECO3)/5_4_eco_repair.odb $(STAMPS)/eco3-names.key $(BACKEND) \
	  $(addprefix $(ROOT)/flow/slice/,eco_balance.tcl fastroute.tcl cts.mk route.mk eco.mk eco_balance.mk eco_touchup.mk) -- \
	  $(call ECO_RUN,eco3,5_4_eco_named.odb,5_4_eco_repair.odb,eco_touchup,eco_balance,5_4_eco_repair)
	@$(STAGE) eco3 $(ECO3)/5_4_eco.odb $(STAMPS)/eco3-repair.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco_metal.tcl fastroute.tcl cts.mk route.mk eco.mk) -- \
	  $(call PASS_ON_IN,$(ECO3),$(ECO3)/5_4_eco_repair.odb,$(ECO3)/5_4_eco.odb) \
	  $(call ECO_RUN,eco3,5_4_eco_repair.odb,5_4_eco.odb,eco,eco_metal,5_4_eco)
	@$(STAGE) eco3-vt $(ECO3)/5_4_eco_vt.odb $(STAMPS)/eco3.key $(BACKEND) $(addprefix $(ROOT)/flow/slice/,eco_vt.tcl fastroute.tcl cts.mk route.mk eco.mk eco_vt.mk) -- \
	  $(call PASS_ON_IN,$(ECO3),$(ECO3)/5_4_eco.odb,$(ECO3)/5_4_eco_vt.odb) \
	  $(call ECO_RUN,eco3,5_4_eco.odb,5_4_eco_vt.odb,eco_vt,eco_vt,5_4_eco_vt)
	@$(STAGE) eco3-clock $(ECO3)/5_4_eco_clock.odb $(STAMPS)/eco3-vt.key $(BACKEND) \
	  $(addprefix $(ROOT)/flow/slice/,eco_clock.tcl fastroute.tcl cts.mk route.mk eco.mk eco_vt.mk eco_clock.mk) -- \
	  $(call ECO_RUN,eco3,5_4_eco_vt.odb,5_4_eco_clock.odb,eco_clock,eco_clock,5_4_eco_clock)

# Write the final database with its parasitics, then time it in each mode at
# slow and fast, and the clock pins at typical.
FINAL_SETTINGS = $(addprefix $(ROOT)/flow/slice/,cts.mk route.mk finish.mk)
FINAL_REPORT = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/finish.mk run RUN_SCRIPT=$(ROOT)/flow/slice/report_modes.tcl

final: eco
	@$(STAGE) final $(RESULTS)/6_final.odb $(STAMPS)/eco3-clock.key $(BACKEND) $(ROOT)/flow/slice/finish.tcl $(FINAL_SETTINGS) -- \
	  $(call BACKEND_RUN,../eco3/5_4_eco_clock.odb,finish,finish,6_final)
	@set -e; for mode in func shift; do \
	  $(STAGE) final-$$mode $(WORK)/final_$$mode.rpt $(STAMPS)/final.key $(ROOT)/flow/slice/report_modes.tcl $(FINAL_SETTINGS) $(CONSTRAINTS) -- \
	    env SLICE_MODE=$$mode SLICE_MODE_SDC=$(ROOT)/flow/constraints/rlq_slice_$$mode.sdc SLICE_REPORT=$(WORK)/final_$$mode.rpt \
	    $(FINAL_REPORT) RUN_LOG_NAME_STEM=6_report_$$mode; \
	done
	@$(STAGE) final-typical $(WORK)/final_typical.rpt $(STAMPS)/final.key $(ROOT)/flow/slice/report_modes.tcl $(FINAL_SETTINGS) $(CONSTRAINTS) -- \
	  env SLICE_MODE=func SLICE_MODE_SDC=$(ROOT)/flow/constraints/rlq_slice_func.sdc SLICE_REPORT=$(WORK)/final_typical.rpt \
	  $(FINAL_REPORT) CORNERS=typical RUN_LOG_NAME_STEM=6_report_typical
	@ln -sf $(RESULTS)/6_final.odb $(WORK)/6_final.odb
	@cat $(WORK)/final_func.rpt $(WORK)/final_shift.rpt $(WORK)/final_typical.rpt

# Stream the GDS from the final DEF with the platform's layer map.
gds: final
	@$(STAGE) gds $(RESULTS)/6_final.gds $(STAMPS)/final.key -- \
	  $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/finish.mk do-gds
	@ln -sf $(RESULTS)/6_final.gds $(WORK)/6_final.gds
	@cat $(STAMPS)/times.txt

# Write the hand-off views from the newest slice database, the abstract LEF
# and one Liberty view a corner, each in an OpenROAD session of its own.
VIEW_DATABASES = $(wildcard $(addprefix $(RESULTS)/,6_final.odb 4_cts.odb 3_place.odb))
VIEW_SOURCE ?= $(if $(VIEW_DATABASES),$(firstword $(shell ls -t $(VIEW_DATABASES))))
VIEW_PARASITICS = $(wildcard $(basename $(VIEW_SOURCE)).spef)
VIEW_SDC = $(ROOT)/flow/slice/views.sdc
VIEW_SCRIPT = $(ROOT)/flow/slice/views.tcl
VIEW_STEM = $(WORK)/rlq_slice_$(VARIANT)
VIEW_CORNERS = slow:WC typical:TC fast:BC

views:
	@if [ -z "$(VIEW_SOURCE)" ]; then \
	  echo "views: no placed database in $(RESULTS), run make slice-$(VARIANT)-place first"; exit 1; fi
	@echo "views: rlq_slice_$(VARIANT) from $(VIEW_SOURCE)"
	@$(STAGE) views-lef $(VIEW_STEM).lef $(VIEW_SOURCE) $(VIEW_SCRIPT) -- \
	  $(ROOT)/flow/slice/view.sh $(VIEW_STEM).lef \
	  env SLICE_VIEW=lef SLICE_VIEW_SOURCE=$(VIEW_SOURCE) SLICE_VIEW_OUTPUT=$(VIEW_STEM).lef \
	  $(ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_lef
	@set -e; for pair in $(VIEW_CORNERS); do \
	  view=$${pair%:*}; corner=$${pair#*:}; \
	  $(STAGE) views-$$view $(VIEW_STEM)_$$view.lib $(VIEW_SOURCE) $(VIEW_PARASITICS) $(VIEW_SCRIPT) $(VIEW_SDC) \
	    $(COMMON_SETTINGS) -- \
	    $(ROOT)/flow/slice/view.sh $(VIEW_STEM)_$$view.lib \
	    env SLICE_VIEW=$$view SLICE_VIEW_SOURCE=$(VIEW_SOURCE) SLICE_VIEW_OUTPUT=$(VIEW_STEM)_$$view.lib SLICE_VIEW_SDC=$(VIEW_SDC) \
	    $(ORFS) run CORNER=$$corner RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$$view; \
	done

# Build the slice to GDS and its views, then write its hand-off set.
handoff: gds views handoff-only

# Write the hand-off set of the final slice under build/handoff: GDS, the
# abstract LEF, Liberty at each corner, the netlist without and with its
# physical-only cells, the parasitics and the constraints of every mode.
# It reads the final database and its files where they stand and writes
# nothing beside them, each view in an OpenROAD session of its own.
HANDOFF_DIR ?= $(ROOT)/build/handoff/$(LEVEL)
HANDOFF_STEM = $(HANDOFF_DIR)/rlq_slice_$(VARIANT)
HANDOFF_SOURCE = $(RESULTS)/6_final.odb
HANDOFF_SPEF = $(RESULTS)/6_final.spef
HANDOFF_STAGE = $(ROOT)/flow/common/stage.sh $(HANDOFF_DIR)/stamps
HANDOFF_ORFS = $(ORFS) WORK_HOME=$(HANDOFF_DIR)/orfs
HANDOFF_SCRIPT = $(ROOT)/flow/slice/handoff.tcl
HANDOFF_MODES = func shift mbist

handoff-only:
	@for file in $(HANDOFF_SOURCE) $(RESULTS)/6_final.gds $(HANDOFF_SPEF); do \
	  if [ ! -s $$file ]; then echo "handoff: no $$file, build the final slice first"; exit 1; fi; \
	done
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: rlq_slice_$(VARIANT) from $(HANDOFF_SOURCE)"
	@$(HANDOFF_STAGE) gds $(HANDOFF_STEM).gds $(RESULTS)/6_final.gds -- cp $(RESULTS)/6_final.gds $(HANDOFF_STEM).gds
	@$(HANDOFF_STAGE) spef $(HANDOFF_STEM).spef $(HANDOFF_SPEF) -- cp $(HANDOFF_SPEF) $(HANDOFF_STEM).spef
	@$(HANDOFF_STAGE) lef $(HANDOFF_STEM).lef $(HANDOFF_SOURCE) $(VIEW_SCRIPT) -- \
	  $(ROOT)/flow/slice/view.sh $(HANDOFF_STEM).lef \
	  env SLICE_VIEW=lef SLICE_VIEW_SOURCE=$(HANDOFF_SOURCE) SLICE_VIEW_OUTPUT=$(HANDOFF_STEM).lef \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=handoff_lef
	@set -e; for pair in $(VIEW_CORNERS); do \
	  view=$${pair%:*}; corner=$${pair#*:}; \
	  $(HANDOFF_STAGE) $$view $(HANDOFF_STEM)_$$view.lib $(HANDOFF_SOURCE) $(HANDOFF_SPEF) $(VIEW_SCRIPT) $(VIEW_SDC) \
	    $(COMMON_SETTINGS) -- \
	    $(ROOT)/flow/slice/view.sh $(HANDOFF_STEM)_$$view.lib \
	    env SLICE_VIEW=$$view SLICE_VIEW_SOURCE=$(HANDOFF_SOURCE) SLICE_VIEW_OUTPUT=$(HANDOFF_STEM)_$$view.lib SLICE_VIEW_SDC=$(VIEW_SDC) \
	    $(HANDOFF_ORFS) run CORNER=$$corner RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=handoff_$$view; \
	done
	@$(HANDOFF_STAGE) netlist $(HANDOFF_STEM)_physical.v $(HANDOFF_SOURCE) $(HANDOFF_SCRIPT) -- \
	  $(ROOT)/flow/slice/view.sh $(HANDOFF_STEM)_physical.v \
	  env SLICE_VIEW=netlist SLICE_VIEW_SOURCE=$(HANDOFF_SOURCE) SLICE_HANDOFF_STEM=$(HANDOFF_STEM) \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_netlist
	@test -s $(HANDOFF_STEM).v || { echo "handoff: $(HANDOFF_STEM).v was not written"; exit 1; }
	@set -e; for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_STAGE) sdc-$$mode $(HANDOFF_STEM)_$$mode.sdc $(HANDOFF_SOURCE) $(HANDOFF_SPEF) $(HANDOFF_SCRIPT) \
	    $(FINAL_SETTINGS) $(CONSTRAINTS) -- \
	    $(ROOT)/flow/slice/view.sh $(HANDOFF_STEM)_$$mode.sdc \
	    env SLICE_VIEW=$$mode SLICE_VIEW_SOURCE=$(HANDOFF_SOURCE) SLICE_VIEW_SPEF=$(HANDOFF_SPEF) \
	    SLICE_MODE_SDC=$(ROOT)/flow/constraints/rlq_slice_$$mode.sdc SLICE_HANDOFF_STEM=$(HANDOFF_STEM) \
	    $(HANDOFF_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/finish.mk run RUN_SCRIPT=$(HANDOFF_SCRIPT) \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode; \
	done
	@ls -l $(HANDOFF_DIR)
