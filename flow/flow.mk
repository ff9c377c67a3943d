# Implementation flow targets, included from the top-level Makefile
# ORFS decides by file dates, so a fresh checkout would rerun every stage. Each
# stage here waits on a stamp holding the sha256 of its inputs, rewritten only
# when they change, and runs ORFS's unconditional do- targets.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hyacinth_cf/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/hyacinth_cf/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

# Stage inputs
FLOW_RTL = $(shell cd $(FLOW_ROOT) && $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_INPUTS = $(DESIGN_JSON) $(FLOW_RTL) flow/config.mk flow/synth_registers.tcl constraints/hyacinth_cf.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/regions.tcl \
  flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_chains.tcl flow/pins.tcl
DETAIL_INPUTS = flow/post_resize.tcl flow/release_fences.tcl
LATE_INPUTS = flow/cts.tcl flow/post_cts.tcl flow/sram_antennas.tcl

# content_stamp: sha256 of the files (and earlier stamps), written only on change
define content_stamp
	@mkdir -p $(dir $@)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(1)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/synth.sha256: flow-force
	$(call content_stamp,$(SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.sha256: $(FLOW_STAMPS)/synth.sha256 flow-force
	$(call content_stamp,$(FLOW_STAMPS)/synth.sha256 $(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sha256: $(FLOW_STAMPS)/floorplan.sha256 flow-force
	$(call content_stamp,$(FLOW_STAMPS)/floorplan.sha256 $(PLACE_INPUTS))

$(FLOW_STAMPS)/detail.sha256: $(FLOW_STAMPS)/place.sha256 flow-force
	$(call content_stamp,$(FLOW_STAMPS)/place.sha256 $(DETAIL_INPUTS))

$(FLOW_STAMPS)/late.sha256: $(FLOW_STAMPS)/detail.sha256 flow-force
	$(call content_stamp,$(FLOW_STAMPS)/detail.sha256 $(LATE_INPUTS))

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing with timing repair and detailed placement, then the clock tree,
# routing and the final views. CI stops at global placement.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/detail.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/late.sha256
	$(ORFS) do-cts do-route do-finish do-gds

.PHONY: flow-synth flow-floorplan flow-place-gp flow-place flow-final flow-place-report
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-final: $(FLOW_RESULTS)/6_final.odb

# Timing and electrical ECO on the routed database
# Each pass repairs the routed design against sign-off's own extraction of its
# wires, so it sees the slews and slacks that sign-off will judge, and the
# next pass starts from its result. The passes stop once a design is met, when
# one gains nothing over the design before it, or after ECO_PASSES repairs.
# The best design is copied into the variant eco, which sign-off, the own
# checks and the hand-off read. Each pass keeps a content stamp and a record
# in build/flow/stamps and is not run again while its inputs are unchanged.
ECO_PASSES ?= 5
ECO_INPUTS = flow/eco.tcl flow/eco_passes.py
ECO_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/hyacinth_cf/eco/6_final.odb

$(FLOW_STAMPS)/eco.sha256: flow-force
	$(call content_stamp,$(ECO_INPUTS))

$(ECO_FINAL): $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco.sha256
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/eco_passes.py --root $(FLOW_ROOT) --work $(FLOW_WORK) --orfs "$(ORFS)" \
	  --signoff $(SIGNOFF) --jobs $(FLOW_CORES) --passes $(ECO_PASSES)

.PHONY: flow-eco
flow-eco: $(ECO_FINAL)

# Setup timing of the placed design at the slow corner, ideal clocks
flow-place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed HYACINTH_CF_MODE=func
	@grep -E '^(placed|worst|tns)' $(FLOW_LOGS)/report_placed.log

# Checks on the globally placed database
# Every mode's constraints must match the netlist without a warning and leave
# nothing untimed, and both supply grids must hold together.
FLOW_MODES = flow func shift

.PHONY: flow-check-constraints flow-check-floorplan flow-check-floorplan-fails flow-early-signoff ci-flow
flow-check-constraints: $(FLOW_RESULTS)/3_3_place_gp.odb
	@for mode in $(FLOW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    HYACINTH_CF_MODE=$$mode CHECK_DATABASE=3_3_place_gp.odb > /dev/null || \
	    { tail -20 $(FLOW_LOGS)/check_placed_$$mode.log; exit 1; }; \
	  if grep -E '\[(WARNING|ERROR) (STA|ORD|ODB|PSM)-' $(FLOW_LOGS)/check_placed_$$mode.log; then \
	    echo "Constraints in mode $$mode: the warnings above fail the check"; exit 1; \
	  fi; \
	  grep '^Check' $(FLOW_LOGS)/check_placed_$$mode.log; \
	done

flow-check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=3_3_place_gp.odb

# The damaged copy of the placed database must fail the floorplan check, and
# for the reasons that the damage plants.
flow-check-floorplan-fails: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/floorplan_damage.tcl RUN_LOG_NAME_STEM=floorplan_damage
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_damaged \
	  CHECK_DATABASE=3_3_place_gp_damaged.odb > /dev/null; then \
	  echo "The floorplan check passed a damaged floorplan"; exit 1; \
	fi
	@for rule in orientation pin_side halo; do \
	  grep -q "^FAIL $$rule" $(FLOW_LOGS)/check_floorplan_damaged.log || \
	    { echo "The floorplan check missed the planted $$rule fault"; exit 1; }; \
	done
	@echo "The floorplan check failed the damaged floorplan, as it should"

flow-early-signoff: $(FLOW_RESULTS)/3_3_place_gp.odb
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/hyacinth_cf.toml -j $(FLOW_CORES) \
	  --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_WORK)/signoff_early

ci-flow: flow-place-gp flow-check-constraints flow-check-floorplan flow-check-floorplan-fails flow-early-signoff

# IR-drop feed points where the chip's TopMetal2 straps cross the TopMetal1 pins
TOPMETAL2_PITCH ?= 100
POWER_SOURCES = $(FLOW_ROOT)/signoff/hyacinth_cf.power.toml

.PHONY: power-sources
power-sources: $(FLOW_RESULTS)/6_final.odb
	cd $(FLOW_WORK) && POWER_DATABASE=$< TOPMETAL2_PITCH=$(TOPMETAL2_PITCH) POWER_SOURCES=$(POWER_SOURCES) \
	  openroad -no_splash -exit -threads 1 $(FLOW_ROOT)/scripts/power_sources.tcl

# Hand-off views for chip integration
# Runs after 'make signoff' and reruns no stage of the flow. The inputs can be
# pointed at any routed result and its extraction. A missing input fails.
HANDOFF_RESULTS ?= $(ECO_FINAL:%/6_final.odb=%)
HANDOFF_SLOW_SPEF ?= $(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef
HANDOFF_FAST_SPEF ?= $(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef
HANDOFF_PORT_REPORTS ?= $(abspath $(OWN_WORK))/regfile
HANDOFF_OUT ?= $(FLOW_ROOT)/build/handoff
HANDOFF_LOGS = $(FLOW_WORK)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_INPUTS = $(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds v) $(HANDOFF_SLOW_SPEF) $(HANDOFF_FAST_SPEF) \
  $(HANDOFF_PORT_REPORTS)/regfile_ports_slow.log $(HANDOFF_PORT_REPORTS)/regfile_ports_fast.log
HANDOFF_VIEWS = slow fast func shift abstract

.PHONY: handoff
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "No hand-off input at $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@for view in $(HANDOFF_VIEWS); do \
	  echo "Writing the $$view view"; \
	  cd $(FLOW_ROOT) && HANDOFF_VIEW=$$view HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(HANDOFF_OUT) \
	    HANDOFF_SLOW_SPEF=$(HANDOFF_SLOW_SPEF) HANDOFF_FAST_SPEF=$(HANDOFF_FAST_SPEF) \
	    HANDOFF_SDC=$(FLOW_ROOT)/constraints/hyacinth_cf.sdc \
	    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/$$view.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$$view.log; exit 1; }; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/hyacinth_cf.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_OUT)/hyacinth_cf.v
	cp $(HANDOFF_SLOW_SPEF) $(HANDOFF_OUT)/hyacinth_cf_slow.spef
	cp $(HANDOFF_FAST_SPEF) $(HANDOFF_OUT)/hyacinth_cf_fast.spef
	cp $(HANDOFF_PORT_REPORTS)/regfile_ports_slow.log $(HANDOFF_PORT_REPORTS)/regfile_ports_fast.log $(HANDOFF_OUT)/
	@for view in hyacinth_cf.lef hyacinth_cf_slow.lib hyacinth_cf_fast.lib hyacinth_cf_func.sdc hyacinth_cf_shift.sdc; do \
	  test -s $(HANDOFF_OUT)/$$view || { echo "No $$view was written"; exit 1; }; \
	done
	@ls -l $(HANDOFF_OUT)
