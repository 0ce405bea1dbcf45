# ============================================================================
# Makefile : build targets for trembler_hrd
# ============================================================================

SHELL      := /bin/bash
HRD_ROOT   := $(abspath .)
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# ============================================================================
# Physical flow
# ============================================================================

BUILD_DIR  ?= $(HRD_ROOT)/build/trembler_hrd
WORK_DIR   := $(BUILD_DIR)/orfs
RESULTS    := $(WORK_DIR)/results/asap7/trembler_hrd/base
LOGS       := $(WORK_DIR)/logs/asap7/trembler_hrd/base

# RTL file list, from design.json when it names one
RTL_FILES  ?= $(shell if [ -f design.json ]; then \
                $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
              else \
                echo rtl/hrd_pkg.sv $$(ls rtl/*.sv | grep -v hrd_pkg.sv); \
              fi)
RTL_PATHS  := $(foreach file,$(RTL_FILES),$(abspath $(file)))

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has
# no scan twin, and the scan script swaps only DFFHQN.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS       := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(HRD_ROOT)/flow/config.mk \
              WORK_HOME=$(WORK_DIR) \
              HRD_ROOT=$(HRD_ROOT) \
              HRD_RTL_FILES="$(RTL_PATHS)" \
              DONT_USE_CELLS="$(DONT_USE)"

# Synthesis reads no SDC (its clock period is a setting), so the SDC and
# the wire parasitics count from the floorplan on.
SETTINGS         := flow/config.mk
TIMING           := constraints/trembler_hrd.sdc flow/scripts/set_rc.tcl

SYNTH_INPUTS     := $(RTL_FILES) $(SETTINGS) flow/synth.mk \
                    flow/scripts/synth.tcl flow/scripts/hrd_clock_gate_map.v
FLOORPLAN_INPUTS := $(SETTINGS) $(TIMING) flow/floorplan.mk \
                    flow/scripts/scan_replace.tcl \
                    flow/scripts/floorplan.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
PLACE_INPUTS     := $(SETTINGS) $(TIMING) flow/place.mk flow/scripts/hold_registers.tcl \
                    flow/scripts/post_global_place.tcl flow/scripts/port_buffers.tcl \
                    flow/scripts/scan_stitch.tcl flow/scripts/release_registers.tcl \
                    flow/scripts/connect_supplies.tcl flow/scripts/place_repair.tcl
CTS_INPUTS       := $(SETTINGS) $(TIMING) flow/cts.mk flow/scripts/pre_cts.tcl \
                    flow/scripts/corner_slack.tcl flow/scripts/balance_register_tree.tcl \
                    flow/scripts/split_clock_nets.tcl \
                    flow/scripts/balance_clock_leaves.tcl flow/scripts/port_registers.tcl \
                    flow/scripts/scan_restitch.tcl flow/scripts/post_cts.tcl
GROUTE_INPUTS    := $(SETTINGS) $(TIMING) flow/route.mk flow/scripts/pre_global_route.tcl \
                    flow/scripts/post_global_route.tcl flow/scripts/port_skew.tcl \
                    flow/scripts/port_registers.tcl flow/scripts/balance_clock_leaves.tcl \
                    flow/scripts/corner_slack.tcl
ROUTE_INPUTS     := $(SETTINGS) flow/route.mk
FINAL_INPUTS     := $(SETTINGS) $(TIMING) flow/final.mk flow/scripts/pre_final_report.tcl \
                    flow/scripts/final_corners.tcl flow/scripts/corner_slack.tcl flow/scripts/port_registers.tcl
ECO_INPUTS       := $(SETTINGS) $(TIMING) flow/final.mk flow/scripts/eco_route.tcl \
                    flow/scripts/port_registers.tcl flow/scripts/corner_slack.tcl scripts/timing_session.tcl \
                    flow/scripts/pre_final_report.tcl flow/scripts/final_corners.tcl

# A stage reruns when the sha256 of its inputs differs from the stamp beside
# its result, never because of file dates. Arguments: stage, stamp of the
# stage before, inputs, result, commands, and the make variables that the
# commands pass on (their values join the hash).
define run_stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$( { echo "$(RTL_FILES) $(DONT_USE)$(if $(6), $(6))"; cat $(2) $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).sha256 && \
	  $(5) && \
	  echo $$hash > $(BUILD_DIR)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan place cts global-route route final ci-place check-floorplan region-density clean-flow

synth:
	$(call run_stage,synth,/dev/null,$(SYNTH_INPUTS),$(BUILD_DIR)/1_synth.odb, \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v && \
	  cp $(RESULTS)/1_synth.odb $(BUILD_DIR)/1_synth.odb)

floorplan: synth
	$(call run_stage,floorplan,$(BUILD_DIR)/synth.sha256,$(FLOORPLAN_INPUTS),$(BUILD_DIR)/2_floorplan.odb, \
	  cp constraints/trembler_hrd.sdc $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan && \
	  cp $(RESULTS)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.odb)

place: floorplan
	$(call run_stage,place,$(BUILD_DIR)/floorplan.sha256,$(PLACE_INPUTS),$(BUILD_DIR)/3_place.odb, \
	  $(ORFS) do-place && \
	  cp $(RESULTS)/3_place.odb $(BUILD_DIR)/3_place.odb && \
	  cp $(RESULTS)/3_place.sdc $(BUILD_DIR)/3_place.sdc)

cts: place
	$(call run_stage,cts,$(BUILD_DIR)/place.sha256,$(CTS_INPUTS),$(BUILD_DIR)/4_cts.odb, \
	  $(ORFS) do-cts && \
	  cp $(RESULTS)/4_cts.odb $(BUILD_DIR)/4_cts.odb && \
	  cp $(RESULTS)/4_cts.sdc $(BUILD_DIR)/4_cts.sdc)

# Congestion and timing are judged here, before detailed routing.
global-route: cts
	$(call run_stage,global_route,$(BUILD_DIR)/cts.sha256,$(GROUTE_INPUTS),$(BUILD_DIR)/5_1_grt.odb, \
	  $(ORFS) do-5_1_grt && \
	  cp $(RESULTS)/5_1_grt.odb $(BUILD_DIR)/5_1_grt.odb)

route: global-route
	$(call run_stage,route,$(BUILD_DIR)/global_route.sha256,$(ROUTE_INPUTS),$(BUILD_DIR)/5_route.odb, \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(RESULTS)/5_route.odb $(BUILD_DIR)/5_route.odb)

final: route
	$(call run_stage,final,$(BUILD_DIR)/route.sha256,$(FINAL_INPUTS),$(BUILD_DIR)/6_final.gds, \
	  $(ORFS) do-finish && \
	  $(ORFS) do-gds && \
	  for view in odb gds v sdc spef def; do \
	    cp $(RESULTS)/6_final.$$view $(BUILD_DIR)/6_final.$$view || exit 1; \
	  done)

# Sign-off, the check scripts, the views and the picture read the database
# after the ECO stage, by default the threshold-voltage ECO (7_vt), which
# keeps every wire. FINAL_STEM=6_final takes the routed database as it left
# the flow, with no ECO stage run.
FINAL_STEM  ?= 7_vt
FINAL_STAGE := $(if $(filter 7_vt,$(FINAL_STEM)),eco-vt,final)

# Layout picture for the documents: macros, cells coloured by unit, clock
# tree and pins of one database. A missing database fails the target.
# check-floorplan gives ODB its own default, so only an ODB from the
# command line or the environment replaces the ECO database here.
PICTURE_ODB    := $(if $(filter command line environment,$(origin ODB)),$(ODB),$(BUILD_DIR)/$(FINAL_STEM).odb)
IMAGE          ?= doc/images/layout.png
PICTURE_TITLE  ?= $(notdir $(PICTURE_ODB))
PICTURE_BOXES  := $(BUILD_DIR)/picture/boxes.txt

.PHONY: picture
picture:
	@test -f $(PICTURE_ODB) || { echo "picture: no database $(PICTURE_ODB)"; exit 1; }
	rm -f $(PICTURE_BOXES) $(IMAGE)
	mkdir -p $(dir $(PICTURE_BOXES)) $(dir $(IMAGE))
	HRD_ODB=$(PICTURE_ODB) HRD_BOXES=$(PICTURE_BOXES) \
	  openroad -no_splash -no_init -threads 2 -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py \
	  -rd boxes=$(PICTURE_BOXES) -rd image=$(IMAGE) -rd title="$(PICTURE_TITLE)"
	@test -s $(IMAGE) || { echo "picture: no image $(IMAGE)"; exit 1; }

# =====================================================================
# Hand-off views
# ============================================================================

# The views are written from the final database (FINAL_STEM). VIEWS_FROM
# may name another routed run's stem, and no stage is then run.
VIEWS_FROM    ?= $(BUILD_DIR)/$(FINAL_STEM)
VIEWS_DIR     ?= $(BUILD_DIR)/views
VIEWS_THREADS := 4
VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit
RELEASED      := views/trembler_hrd.lef views/trembler_hrd_func_ss.lib views/trembler_hrd_func_ff.lib

.PHONY: views release-views

views: $(if $(filter $(BUILD_DIR)/$(FINAL_STEM),$(VIEWS_FROM)),$(FINAL_STAGE))
	@for view in odb gds v spef; do \
	  test -f $(VIEWS_FROM).$$view || { echo "views: no $(VIEWS_FROM).$$view"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/model
	cp $(VIEWS_FROM).gds $(VIEWS_DIR)/trembler_hrd.gds
	cp $(VIEWS_FROM).v $(VIEWS_DIR)/trembler_hrd.v
	for mode in func shift; do \
	  HRD_ODB=$(VIEWS_FROM).odb HRD_SPEF=$(VIEWS_FROM).spef HRD_SDC=$(HRD_ROOT)/constraints/trembler_hrd.sdc \
	    HRD_MODE=$$mode HRD_OUT=$(VIEWS_DIR)/trembler_hrd_$$mode.sdc \
	    $(VIEWS_OPENROAD) flow/scripts/write_mode_sdc.tcl > $(VIEWS_DIR)/model/sdc_$$mode.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/model/sdc_$$mode.log; exit 1; }; \
	done
	# The models are written from the functional SDC without its drivers.
	sed '/^set_driving_cell /d' $(VIEWS_DIR)/trembler_hrd_func.sdc > $(VIEWS_DIR)/model/trembler_hrd_func_model.sdc
	for corner in SS FF; do \
	  suffix=$$(echo $$corner | tr A-Z a-z); \
	  HRD_ODB=$(VIEWS_FROM).odb HRD_CORNER=$$corner HRD_SDC=$(VIEWS_DIR)/model/trembler_hrd_func_model.sdc \
	    HRD_SPEF_OUT=$(VIEWS_DIR)/trembler_hrd_$$suffix.spef HRD_LIB_OUT=$(VIEWS_DIR)/trembler_hrd_func_$$suffix.lib \
	    $(VIEWS_OPENROAD) flow/scripts/write_timing_views.tcl > $(VIEWS_DIR)/model/model_$$suffix.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/model/model_$$suffix.log; exit 1; }; \
	  HRD_ODB=$(VIEWS_FROM).odb HRD_CORNER=$$corner HRD_SPEF=$(VIEWS_DIR)/trembler_hrd_$$suffix.spef \
	    HRD_LIB=$(VIEWS_DIR)/trembler_hrd_func_$$suffix.lib \
	    $(VIEWS_OPENROAD) flow/scripts/fold_model_derates.tcl > $(VIEWS_DIR)/model/fold_$$suffix.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/model/fold_$$suffix.log; exit 1; }; \
	  grep '^fold_model_derates:' $(VIEWS_DIR)/model/fold_$$suffix.log; \
	done
	HRD_ODB=$(VIEWS_FROM).odb HRD_LEF_OUT=$(VIEWS_DIR)/trembler_hrd.lef HRD_NETLIST_OUT=$(VIEWS_DIR)/trembler_hrd_power.v \
	  $(VIEWS_OPENROAD) flow/scripts/write_abstract.tcl > $(VIEWS_DIR)/model/abstract.log 2>&1 || \
	  { tail -5 $(VIEWS_DIR)/model/abstract.log; exit 1; }
	ls -l $(VIEWS_DIR)

# The abstract and the models are committed under views/, and the sign-off
# run compares them with the ones just built.
release-views:
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(RELEASED))) views/

# Each ECO stage runs in a flow variant of its own, whose final report and
# GDS then run as in the base flow.
ECO_RESULTS = $(WORK_DIR)/results/asap7/trembler_hrd/$(1)

# Far registers of slow clock leaf nets on a clock buffer of their own
# (eco_clock.tcl). A session at TT lists the register clock pins slower than
# CLOCK_SLEW_SELECT ps (sign-off limit 60 ps at TT); those of one leaf net
# within CLOCK_GROUP_SPAN um of each other get a CLOCK_BUFFER at their
# centre, driven by the leaf net. Only the new buffers are placed. With
# CLOCK_ROUTE=touched, the default, only the leaf nets and the new nets are
# routed and every other wire is kept (eco_route.tcl); with all the block is
# routed again from its global routes (2 h in run 029). The same session
# gives each long wire (over 35 ps at SS) of a setup path below 5 ps a
# repeater at its middle, chosen on the routed block's extraction
# (6_final.spef) with the SDC read after it (settings HRD_SETUP_WIRE_* in
# the environment, defaults in eco_clock.tcl). Its final report and
# GDS run as in the base flow,
# in the flow variant ecoclk, and the result is 6_clk. With CLOCK_ECO=1, the
# default since run 029 (worst clock slew at TT 78.9 ps before, 43.3 ps
# after, by the stage's own session), the threshold-voltage ECO starts from
# 6_clk; with CLOCK_ECO=0 from 6_final. The stage of run 028 routed four
# leaf nets at twice the width and spacing instead, took 3 h 37 min and
# gained 7 ps.
CLOCK_SLEW_SELECT ?= 45
CLOCK_GROUP_SPAN  ?= 15
CLOCK_BUFFER      ?= BUFx4f_ASAP7_75t_L
CLOCK_ROUTE       ?= touched
CLOCK_ECO         ?= 1
ECO_BASE          := $(if $(filter 1,$(CLOCK_ECO)),6_clk,6_final)
ECO_BASE_STAGE    := $(if $(filter 1,$(CLOCK_ECO)),eco-clock,final)
ECO_BASE_STAMP    := $(if $(filter 1,$(CLOCK_ECO)),eco_clock,final)
ECO_CLOCK_INPUTS  := $(ECO_INPUTS) flow/scripts/eco_clock_nets.tcl flow/scripts/eco_clock.tcl \
                     flow/scripts/eco_route_session.tcl

# An ECO stage's route goes on in new sessions (eco_route_session.tcl)
# while <prefix>.state in its results folder says again: the router is
# called once per session for the nets to route, since in run 039 a second
# call in the clock stage's session never cleared the violations that a
# new session cleared. ECO_ROUTE_SESSIONS counts the stage's own session.
# Arguments: the flow command with its variant, the variant's results
# folder, the file name prefix of the route.
ECO_ROUTE_SESSIONS ?= 4
define eco_route_sessions
{ state=$(2)/$(3).state; pass=1; \
  while [ "$$(cat $$state 2>/dev/null)" = again ]; do \
    pass=$$((pass + 1)); \
    if [ $$pass -gt $(ECO_ROUTE_SESSIONS) ]; then \
      echo "$(3): the route is not clean after the last of ECO_ROUTE_SESSIONS=$(ECO_ROUTE_SESSIONS) sessions"; exit 1; \
    fi; \
    $(1) HRD_ROUTE_PREFIX=$(3) HRD_ROUTE_PASS=$$pass \
      RUN_SCRIPT=$(HRD_ROOT)/flow/scripts/eco_route_session.tcl RUN_LOG_NAME_STEM=$(3)_$$pass run || exit 1; \
  done; \
  [ "$$(cat $$state 2>/dev/null)" = done ] || { echo "$(3): no route state in $$state"; exit 1; }; }
endef

.PHONY: eco-clock
eco-clock: final
	$(call run_stage,eco_clock,$(BUILD_DIR)/final.sha256,$(ECO_CLOCK_INPUTS),$(BUILD_DIR)/6_clk.gds, \
	  mkdir -p $(call ECO_RESULTS,ecoclk) && \
	  HRD_ODB=$(BUILD_DIR)/6_final.odb HRD_SDC=$(HRD_ROOT)/constraints/trembler_hrd.sdc FLOW_HOME=$(FLOW_HOME) \
	    HRD_NETS_OUT=$(BUILD_DIR)/6_clk_nets.txt HRD_CLOCK_SLEW_SELECT=$(CLOCK_SLEW_SELECT) \
	    openroad -no_splash -no_init -threads 4 -exit flow/scripts/eco_clock_nets.tcl \
	    > $(BUILD_DIR)/6_clk_nets.log 2>&1 && grep '^eco_clock_nets:' $(BUILD_DIR)/6_clk_nets.log && \
	  $(ORFS) FLOW_VARIANT=ecoclk HRD_ECO_ODB=$(BUILD_DIR)/6_final.odb HRD_CLOCK_PINS=$(BUILD_DIR)/6_clk_nets.txt \
	    HRD_CLOCK_BUFFER=$(CLOCK_BUFFER) HRD_CLOCK_GROUP_SPAN=$(CLOCK_GROUP_SPAN) HRD_CLOCK_ROUTE=$(CLOCK_ROUTE) \
	    RUN_SCRIPT=$(HRD_ROOT)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=7_0_clock_eco run && \
	  $(call eco_route_sessions,$(ORFS) FLOW_VARIANT=ecoclk,$(call ECO_RESULTS,ecoclk),7_clock_route) && \
	  cp $(BUILD_DIR)/6_final.sdc $(call ECO_RESULTS,ecoclk)/6_1_fill.sdc && \
	  cp $(BUILD_DIR)/6_final.sdc $(call ECO_RESULTS,ecoclk)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=ecoclk do-6_report && \
	  $(ORFS) FLOW_VARIANT=ecoclk do-gds && \
	  for view in odb gds v sdc spef def; do \
	    cp $(call ECO_RESULTS,ecoclk)/6_final.$$view $(BUILD_DIR)/6_clk.$$view || exit 1; \
	  done,CLOCK_SLEW_SELECT=$(CLOCK_SLEW_SELECT) CLOCK_GROUP_SPAN=$(CLOCK_GROUP_SPAN) CLOCK_BUFFER=$(CLOCK_BUFFER) CLOCK_ROUTE=$(CLOCK_ROUTE) ECO_ROUTE_SESSIONS=$(ECO_ROUTE_SESSIONS))

# Threshold-voltage swaps on the routed database (eco_vt.tcl): no cell
# moves and no wire changes, so only the final report and the GDS are made
# again, in the flow variant ecovt. Margins in ps: setup paths below
# VT_SETUP_MARGIN take faster twins, hold paths below VT_HOLD_MARGIN at FF
# take a slower twin on a cell with more than VT_SETUP_ROOM of setup slack.
# In run 017 the choosing session's extraction rewrote the wires, and its
# database failed routing and DRC; the swaps are now applied to the routed
# database in a session of their own (eco_vt_apply.tcl), and so applied
# they passed routing, drc, equiv and electrical in run 018.
VT_SETUP_MARGIN ?= 5
VT_SETUP_ROOM   ?= 30
VT_HOLD_MARGIN  ?= 3

.PHONY: eco-vt
eco-vt: $(ECO_BASE_STAGE)
	$(call run_stage,eco_vt,$(BUILD_DIR)/$(ECO_BASE_STAMP).sha256,$(ECO_INPUTS) flow/scripts/eco_vt.tcl flow/scripts/eco_vt_apply.tcl,$(BUILD_DIR)/7_vt.gds, \
	  $(ORFS) FLOW_VARIANT=ecovt HRD_ECO_ODB=$(BUILD_DIR)/$(ECO_BASE).odb \
	    HRD_VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) HRD_VT_SETUP_ROOM=$(VT_SETUP_ROOM) HRD_VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	    RUN_SCRIPT=$(HRD_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=7_1_vt_eco run && \
	  $(ORFS) FLOW_VARIANT=ecovt HRD_ECO_ODB=$(BUILD_DIR)/$(ECO_BASE).odb \
	    RUN_SCRIPT=$(HRD_ROOT)/flow/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=7_2_vt_apply run && \
	  cp $(call ECO_RESULTS,ecovt)/6_1_fill.sdc $(call ECO_RESULTS,ecovt)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=ecovt do-6_report && \
	  $(ORFS) FLOW_VARIANT=ecovt do-gds && \
	  for view in odb gds v sdc spef def; do \
	    cp $(call ECO_RESULTS,ecovt)/6_final.$$view $(BUILD_DIR)/7_vt.$$view || exit 1; \
	  done,VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_SETUP_ROOM=$(VT_SETUP_ROOM) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN))

# The whole sign-off: the flow to GDS, the sign-off command on its own
# folder, and the project's own check scripts (four-state alone where no
# other script target exists). Every step runs, and the target fails if
# any of them failed. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv, against which every later run is compared.
SIGNOFF_OUT   ?= build/signoff/trembler_hrd
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(FINAL_STAGE) views
	status=0; \
	signoff run signoff/trembler_hrd.toml -D build=$(patsubst $(HRD_ROOT)/%,%,$(BUILD_DIR)) -D final=$(FINAL_STEM) \
	  --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	if $(MAKE) -n check-scripts >/dev/null 2>&1; then \
	  $(MAKE) --no-print-directory -k check-scripts || status=1; \
	else \
	  $(MAKE) --no-print-directory four-state || status=1; \
	fi; \
	exit $$status

# CI stops after global placement and fails on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply.
ci-place: floorplan
	$(call run_stage,global_place,$(BUILD_DIR)/floorplan.sha256,$(PLACE_INPUTS),$(BUILD_DIR)/3_3_place_gp.odb, \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(RESULTS)/3_3_place_gp.odb $(BUILD_DIR)/3_3_place_gp.odb)
	for mode in func shift flow; do \
	  HRD_ODB=$(BUILD_DIR)/3_3_place_gp.odb HRD_MODE=$$mode \
	  HRD_SDC_FILE=$(HRD_ROOT)/constraints/trembler_hrd.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads 6 -exit flow/scripts/ci_checks.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan ODB=$(BUILD_DIR)/3_3_place_gp.odb

ODB ?= $(BUILD_DIR)/3_place.odb
check-floorplan:
	HRD_ODB=$(ODB) HRD_CONFIG="$(HRD_ROOT)/flow/config.mk $(HRD_ROOT)/flow/floorplan.mk" \
	  openroad -no_splash -no_init -threads 6 -exit scripts/check_floorplan.tcl

# Cell density per floorplan region, after global placement
GP_ODB ?= $(BUILD_DIR)/3_3_place_gp.odb
region-density:
	HRD_ODB=$(GP_ODB) openroad -no_splash -no_init -threads 2 -exit scripts/region_density.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Verification and sign-off
# ============================================================================

SIGNOFF      := signoff run signoff/trembler_hrd.toml
SIGNOFF_JOBS ?= 4

.PHONY: test cases four-state early ci

# The project's test command: lock, design, bench, mutants and coverage
test:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/test -j $(SIGNOFF_JOBS)

cases:
	$(PYTHON_EXE) model/gen_cases.py

four-state:
	tclsh scripts/four_state_sim

# Constraints and taps on the globally placed database
early: ci-place
	$(SIGNOFF) --early $(BUILD_DIR)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# Everything that continuous integration runs
ci: test four-state early test-route-sessions

# ============================================================================
# Sign-off scripts
# ============================================================================

# The project's own checks of what the sign-off command does not measure,
# on the final build. Each check is a target of its own, so make -k runs
# them all and reports every failure.
CHECK_DIR      ?= $(BUILD_DIR)/checks
FINAL_ODB      ?= $(BUILD_DIR)/$(FINAL_STEM).odb
FLOORPLAN_ODB  ?= $(BUILD_DIR)/2_floorplan.odb
CHECK_SDC      := $(HRD_ROOT)/constraints/trembler_hrd.sdc
CHECK_THREADS  ?= 2
CHECK_OPENROAD := openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit

CHECKS := check-four-state check-scan-shift check-vt-share check-utilization \
          check-clock-tree check-stall-reach check-models

.PHONY: check-scripts $(CHECKS) test-hold-classes test-reroute test-route-sessions

check-scripts: $(CHECKS)

check-four-state:
	tclsh scripts/four_state_sim -out $(CHECK_DIR)/four_state

check-scan-shift:
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift_sim -odb $(FINAL_ODB) -out $(CHECK_DIR)/scan_shift

check-vt-share:
	HRD_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/check_vt_share.tcl

# Starting utilization is one of the floorplan targets
check-utilization:
	HRD_ODB=$(FLOORPLAN_ODB) HRD_CONFIG="$(HRD_ROOT)/flow/config.mk $(HRD_ROOT)/flow/floorplan.mk" \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Hold and clock delay buffers by class, with the hold slack at FF of the
# clock tree stage against the final database's
check-clock-tree:
	for corner in SS FF; do \
	  HRD_ODB=$(FINAL_ODB) HRD_SDC=$(CHECK_SDC) HRD_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl || exit 1; \
	done
	HRD_ODB=$(FINAL_ODB) HRD_ODB_BEFORE=$(BUILD_DIR)/4_cts.odb HRD_SDC=$(CHECK_SDC) HRD_CORNER=FF \
	  HRD_OUT=$(CHECK_DIR)/hold_classes FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/hold_classes.tcl
	HRD_ODB=$(FINAL_ODB) HRD_SDC=$(CHECK_SDC) HRD_CORNER=SS \
	  HRD_OUT=$(CHECK_DIR)/hold_classes_ss FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/hold_classes.tcl

# The routed database routed again by the ECO stages' incremental route with
# nothing changed, which must leave no violation (about 45 min on six
# threads). REROUTE_KEEP_RULES=1 keeps the clock tree's non-default rules
# and shows the failure that the route avoids.
REROUTE_ODB        ?= $(BUILD_DIR)/6_final.odb
REROUTE_THREADS    ?= 6
REROUTE_KEEP_RULES ?= 0

test-reroute:
	HRD_ODB=$(REROUTE_ODB) HRD_OUT=$(BUILD_DIR)/tests/reroute HRD_ITERATIONS=1 \
	  HRD_KEEP_RULES=$(REROUTE_KEEP_RULES) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(REROUTE_THREADS) -exit tests/reroute_unchanged.tcl

# The ECO route's sessions on the flow's own gcd design for asap7, laid out
# to GDS in a folder of the test's (about 3 min on two threads): the first
# session takes the wires off 40 nets and stops the router after its first
# iteration, which leaves violations, and the sessions that the clock
# stage runs must then route the block clean. With ECO_ROUTE_SESSIONS=1
# the test must fail.
ROUTE_TEST_DIR     := $(BUILD_DIR)/tests/route_sessions
ROUTE_TEST_RESULTS := $(ROUTE_TEST_DIR)/results/asap7/gcd
ROUTE_TEST_ORFS    := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(ROUTE_TEST_DIR) \
                      NUM_CORES=2 HRD_FLOW_DIR=$(HRD_ROOT)/flow

test-route-sessions:
	mkdir -p $(ROUTE_TEST_DIR)
	test -f $(ROUTE_TEST_RESULTS)/base/6_final.odb || \
	  $(ROUTE_TEST_ORFS) finish > $(ROUTE_TEST_DIR)/gcd.log 2>&1 || { tail -5 $(ROUTE_TEST_DIR)/gcd.log; exit 1; }
	rm -rf $(ROUTE_TEST_RESULTS)/ecotest && mkdir -p $(ROUTE_TEST_RESULTS)/ecotest
	$(ROUTE_TEST_ORFS) FLOW_VARIANT=ecotest HRD_ECO_ODB=$(ROUTE_TEST_RESULTS)/base/6_final.odb \
	  RUN_SCRIPT=$(HRD_ROOT)/tests/route_sessions.tcl RUN_LOG_NAME_STEM=7_test_route_1 run \
	  > $(ROUTE_TEST_DIR)/session_1.log 2>&1 || { tail -5 $(ROUTE_TEST_DIR)/session_1.log; exit 1; }
	grep '^route_sessions:' $(ROUTE_TEST_DIR)/session_1.log
	$(call eco_route_sessions,$(ROUTE_TEST_ORFS) FLOW_VARIANT=ecotest,$(ROUTE_TEST_RESULTS)/ecotest,7_test_route) \
	  > $(ROUTE_TEST_DIR)/sessions.log 2>&1 || { tail -5 $(ROUTE_TEST_DIR)/sessions.log; exit 1; }
	grep '^eco_route: session' $(ROUTE_TEST_DIR)/sessions.log
	test -f $(ROUTE_TEST_RESULTS)/ecotest/6_1_fill.odb
	@echo "test-route-sessions: PASS"

# The class table against a missing database and a cut hold buffer
test-hold-classes:
	FLOW_HOME=$(FLOW_HOME) tclsh tests/hold_classes.tcl -odb $(BUILD_DIR)/4_cts.odb \
	  -out $(BUILD_DIR)/tests/hold_classes -threads $(CHECK_THREADS)

check-stall-reach:
	for corner in SS FF; do \
	  HRD_ODB=$(FINAL_ODB) HRD_SDC=$(CHECK_SDC) HRD_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_OPENROAD) scripts/check_stall_reach.tcl || exit 1; \
	done

# The models in the views folder, against the database they were written from
MODEL_DIR ?= $(VIEWS_DIR)
MODEL_ODB ?= $(VIEWS_FROM).odb

check-models:
	status=0; \
	for corner in SS FF; do \
	  suffix=$$(echo $$corner | tr A-Z a-z); \
	  HRD_ODB=$(MODEL_ODB) HRD_MODEL=$(MODEL_DIR)/trembler_hrd_func_$$suffix.lib HRD_CORNER=$$corner \
	    HRD_OUT=$(CHECK_DIR)/models FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_OPENROAD) scripts/check_models.tcl || status=1; \
	done; \
	exit $$status
