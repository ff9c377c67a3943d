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
PLACE_INPUTS = flow/scan_chains.tcl flow/pins.tcl flow/set_rc.tcl
DETAIL_INPUTS = flow/post_resize.tcl flow/buffer_chains.tcl flow/pre_detail_place.tcl flow/spares.tcl flow/release_fences.tcl
LATE_INPUTS = flow/clock_gates.tcl flow/cts.tcl flow/post_cts.tcl flow/sram_antennas.tcl flow/global_route_start.tcl flow/global_route_end.tcl \
  flow/final_timing.tcl flow/scaled_spef.tcl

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
ECO_INPUTS = flow/eco.tcl flow/eco_passes.py flow/scaled_spef.tcl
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
HANDOFF_INPUTS = $(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds) $(HANDOFF_SLOW_SPEF) $(HANDOFF_FAST_SPEF) \
  $(HANDOFF_PORT_REPORTS)/regfile_ports_slow.log $(HANDOFF_PORT_REPORTS)/regfile_ports_fast.log
HANDOFF_MODELS = slow fast shift_slow shift_fast
HANDOFF_VIEWS = $(HANDOFF_MODELS) func shift netlist abstract
HANDOFF_LOAD_POINTS = 0 1 2 3 4 5 6
HANDOFF_ENV = HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SLOW_SPEF=$(HANDOFF_SLOW_SPEF) \
  HANDOFF_FAST_SPEF=$(HANDOFF_FAST_SPEF) HANDOFF_SDC=$(FLOW_ROOT)/constraints/hyacinth_cf.sdc

.PHONY: handoff
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "No hand-off input at $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@for view in $(HANDOFF_VIEWS); do \
	  echo "Writing the $$view view"; \
	  cd $(FLOW_ROOT) && HANDOFF_VIEW=$$view $(HANDOFF_ENV) \
	    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/$$view.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$$view.log; exit 1; }; \
	done
	@# Output arcs
	@# Each model's outputs are timed flat, in its mode and at its corner, at
	@# every point of the model's load axis, in a session a point, and the tables
	@# are written from those arrivals: the latest into the model and the
	@# earliest into its early twin.
	@for model in $(HANDOFF_MODELS); do \
	  mv $(HANDOFF_OUT)/hyacinth_cf_$$model.lib $(HANDOFF_LOGS)/written_$$model.lib || exit 1; \
	  $(PYTHON_EXE) flow/output_arcs.py loads $(HANDOFF_LOGS)/written_$$model.lib \
	    --points $(words $(HANDOFF_LOAD_POINTS)) > $(HANDOFF_LOGS)/loads_$$model.txt || exit 1; \
	  arrivals=; \
	  for point in $(HANDOFF_LOAD_POINTS); do \
	    echo "Timing the $$model outputs at load point $$point"; \
	    arrivals="$$arrivals $(HANDOFF_LOGS)/arrivals_$${model}_$$point.txt"; \
	    cd $(FLOW_ROOT) && HANDOFF_VIEW=$${model}_outputs $(HANDOFF_ENV) HANDOFF_LOAD_POINT=$$point \
	      HANDOFF_LOADS=$(HANDOFF_LOGS)/loads_$$model.txt HANDOFF_ARRIVALS=$(HANDOFF_LOGS)/arrivals_$${model}_$$point.txt \
	      openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	      > $(HANDOFF_LOGS)/$${model}_outputs_$$point.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$${model}_outputs_$$point.log; exit 1; }; \
	  done; \
	  $(PYTHON_EXE) flow/output_arcs.py patch $(HANDOFF_LOGS)/written_$$model.lib $$arrivals --library hyacinth_cf_$$model \
	    --late $(HANDOFF_OUT)/hyacinth_cf_$$model.lib --early $(HANDOFF_OUT)/hyacinth_cf_$${model}_early.lib || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/hyacinth_cf.gds
	cp $(HANDOFF_SLOW_SPEF) $(HANDOFF_OUT)/hyacinth_cf_slow.spef
	cp $(HANDOFF_FAST_SPEF) $(HANDOFF_OUT)/hyacinth_cf_fast.spef
	cp $(HANDOFF_PORT_REPORTS)/regfile_ports_slow.log $(HANDOFF_PORT_REPORTS)/regfile_ports_fast.log $(HANDOFF_OUT)/
	@for view in hyacinth_cf.lef hyacinth_cf.v $(foreach model,$(HANDOFF_MODELS),hyacinth_cf_$(model).lib \
	  hyacinth_cf_$(model)_early.lib) hyacinth_cf_func.sdc hyacinth_cf_shift.sdc; do \
	  test -s $(HANDOFF_OUT)/$$view || { echo "No $$view was written"; exit 1; }; \
	done
	@# Manifest: one line a view with its SHA-256, its size in bytes and its name
	@cd $(HANDOFF_OUT) && { \
	  echo "# Views written by make handoff from $(HANDOFF_RESULTS)"; \
	  echo "# with $(HANDOFF_SLOW_SPEF) and $(HANDOFF_FAST_SPEF)"; \
	  for view in $$(ls | grep -v '^MANIFEST'); do \
	    echo "$$(sha256sum $$view | cut -d' ' -f1)  $$(stat -c %s $$view)  $$view"; \
	  done; } > MANIFEST.txt
	@cat $(HANDOFF_OUT)/MANIFEST.txt

# Acceptance checks of the hand-off views, as the chip's top-level owner runs them
# They read the views in ACCEPT_VIEWS and the routed database they came from,
# and each fails on a miss. Each -fault target plants a fault in a copy of a
# view, and the check must fail for that fault's reason.
ACCEPT_VIEWS ?= $(HANDOFF_OUT)
ACCEPT_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
ACCEPT_WORK ?= $(FLOW_ROOT)/build/accept
ACCEPT_THREADS ?= 2
ACCEPT_TOLERANCE ?= 0.005
ACCEPT_CORNERS = slow fast
ACCEPT_MODELS = $(ACCEPT_CORNERS) $(addprefix shift_,$(ACCEPT_CORNERS))
PYTHON ?= python3

.PHONY: accept accept-fault accept-lef accept-lef-fault accept-liberty accept-liberty-fault accept-pair \
  accept-pair-fault

accept: accept-lef accept-liberty accept-pair
accept-fault: accept-lef-fault accept-liberty-fault accept-pair-fault

# LEF against the database and the GDS
$(ACCEPT_WORK)/lef/layout.txt: $(ACCEPT_DATABASE)
	@mkdir -p $(dir $@)
	ACCEPT_DATABASE=$< ACCEPT_LAYOUT=$@.part openroad -exit -no_init -no_splash -threads $(ACCEPT_THREADS) \
	  $(FLOW_ROOT)/scripts/accept_lef.tcl > $(ACCEPT_WORK)/lef/layout.log 2>&1 || { tail -5 $(ACCEPT_WORK)/lef/layout.log; exit 1; }
	mv $@.part $@

accept-lef: $(ACCEPT_WORK)/lef/layout.txt
	$(PYTHON) $(FLOW_ROOT)/scripts/accept_lef.py $(ACCEPT_VIEWS)/hyacinth_cf.lef $< $(ACCEPT_VIEWS)/hyacinth_cf.gds \
	  > $(ACCEPT_WORK)/lef/accept_lef.log || true
	@grep -v '^FIGURE' $(ACCEPT_WORK)/lef/accept_lef.log
	@grep -qx 'accept_lef PASS' $(ACCEPT_WORK)/lef/accept_lef.log

# A pin moved to the wrong edge, Metal4 left unobstructed and a TopMetal2 strap must each fail.
accept-lef-fault: $(ACCEPT_WORK)/lef/layout.txt
	$(PYTHON) $(FLOW_ROOT)/tests/cases/lef_damage.py $(ACCEPT_VIEWS)/hyacinth_cf.lef $(ACCEPT_WORK)/lef/damaged.lef
	$(PYTHON) $(FLOW_ROOT)/scripts/accept_lef.py $(ACCEPT_WORK)/lef/damaged.lef $< $(ACCEPT_VIEWS)/hyacinth_cf.gds \
	  > $(ACCEPT_WORK)/lef/accept_lef_fault.log || true
	@for rule in 'sides hit_data\[0\]' 'obstruction Metal4' 'topmetal2 VDD'; do \
	  grep -q "^FAIL $$rule" $(ACCEPT_WORK)/lef/accept_lef_fault.log || \
	    { echo "The LEF check did not fail $$rule on the damaged LEF"; exit 1; }; \
	done
	@echo "The LEF check failed the moved pin, the missing Metal4 obstruction and the TopMetal2 strap, as it should"

# Liberty against flat timing, one mode and corner a session
# flat_CORNER.txt is func mode and flat_shift_CORNER.txt scan shift.
# flat_timing: mode
define flat_timing
	@mkdir -p $(dir $@)
	cd $(FLOW_ROOT) && ACCEPT_MODE=$(1) ACCEPT_CORNER=$* ACCEPT_NETLIST=$< ACCEPT_SPEF=$(ACCEPT_VIEWS)/hyacinth_cf_$*.spef \
	  ACCEPT_SDC=$(FLOW_ROOT)/constraints/hyacinth_cf.sdc ACCEPT_FLAT=$@.part \
	  sta -no_init -no_splash -threads $(ACCEPT_THREADS) -exit scripts/accept_liberty.tcl 2>&1 | \
	  grep -v '^Warning 16[45][0-9]' > $(basename $@).log
	@test -s $@.part || { tail -5 $(basename $@).log; exit 1; }
	mv $@.part $@
endef

$(ACCEPT_WORK)/liberty/flat_%.txt: $(ACCEPT_VIEWS)/hyacinth_cf.v $(ACCEPT_VIEWS)/hyacinth_cf_%.spef
	$(call flat_timing,func)

$(ACCEPT_WORK)/liberty/flat_shift_%.txt: $(ACCEPT_VIEWS)/hyacinth_cf.v $(ACCEPT_VIEWS)/hyacinth_cf_%.spef
	$(call flat_timing,shift)

# Each mode and corner has a model for the latest and one for the earliest
# arrivals.
accept-liberty: $(foreach model,$(ACCEPT_MODELS),$(ACCEPT_WORK)/liberty/flat_$(model).txt)
	@status=0; for model in $(ACCEPT_MODELS); do \
	  for view in $$model $${model}_early; do \
	    $(PYTHON) $(FLOW_ROOT)/scripts/accept_liberty.py $(ACCEPT_VIEWS)/hyacinth_cf_$$view.lib \
	      $(ACCEPT_WORK)/liberty/flat_$$model.txt --corner $$view --tolerance $(ACCEPT_TOLERANCE) \
	      $$(test $$view = $$model || echo --early) > $(ACCEPT_WORK)/liberty/accept_liberty_$$view.log || status=1; \
	    grep -v '^FIGURE' $(ACCEPT_WORK)/liberty/accept_liberty_$$view.log; \
	  done; \
	done; exit $$status

# A fast model with the slow model's setup and hold must fail, and so must the
# early fast model in place of the late one and the slow func model in place of
# the shift one, which lacks the resets' bypass to the other clock's registers.
accept-liberty-fault: $(ACCEPT_WORK)/liberty/flat_fast.txt $(ACCEPT_WORK)/liberty/flat_shift_slow.txt
	$(PYTHON) $(FLOW_ROOT)/tests/cases/liberty_damage.py $(ACCEPT_VIEWS)/hyacinth_cf_slow.lib \
	  $(ACCEPT_VIEWS)/hyacinth_cf_fast.lib $(ACCEPT_WORK)/liberty/damaged_fast.lib
	$(PYTHON) $(FLOW_ROOT)/scripts/accept_liberty.py $(ACCEPT_WORK)/liberty/damaged_fast.lib $< --corner fast \
	  --tolerance $(ACCEPT_TOLERANCE) > $(ACCEPT_WORK)/liberty/accept_liberty_fault.log || true
	@for rule in 'setup hit_data' 'hold s_axi_'; do \
	  grep -q "^FAIL $$rule" $(ACCEPT_WORK)/liberty/accept_liberty_fault.log || \
	    { echo "The Liberty check did not fail $$rule with the slow constraints in the fast model"; exit 1; }; \
	done
	@echo "The Liberty check failed the fast model with the slow setup and hold, as it should"
	$(PYTHON) $(FLOW_ROOT)/scripts/accept_liberty.py $(ACCEPT_VIEWS)/hyacinth_cf_fast_early.lib $< --corner fast \
	  --tolerance $(ACCEPT_TOLERANCE) > $(ACCEPT_WORK)/liberty/accept_liberty_fault_early.log || true
	@grep -q '^FAIL clock_to_output' $(ACCEPT_WORK)/liberty/accept_liberty_fault_early.log || \
	  { echo "The Liberty check did not fail the early fast model read as the late one"; exit 1; }
	@echo "The Liberty check failed the early fast model read as the late one, as it should"
	$(PYTHON) $(FLOW_ROOT)/scripts/accept_liberty.py $(ACCEPT_VIEWS)/hyacinth_cf_slow.lib \
	  $(ACCEPT_WORK)/liberty/flat_shift_slow.txt --corner shift_slow --tolerance $(ACCEPT_TOLERANCE) \
	  > $(ACCEPT_WORK)/liberty/accept_liberty_fault_shift.log || true
	@for rule in 'setup rst_n against axi_clk' 'setup axi_rst_n against clk'; do \
	  grep -q "^FAIL $$rule" $(ACCEPT_WORK)/liberty/accept_liberty_fault_shift.log || \
	    { echo "The Liberty check did not fail $$rule with the func model read as the shift one"; exit 1; }; \
	done
	@echo "The Liberty check failed the func model read as the shift one, as it should"

# Two fitters in a top from the LEF and the Liberty models alone
# Yosys maps the top's router and merger registers, OpenROAD places them around
# the two blocks and finds access to every block pin, and each corner's session
# times every arc of its model. Slack is printed but not judged, since the top
# has no clock tree.
ACCEPT_PAIR_GAP ?= 20
ACCEPT_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ACCEPT_PAIR = $(ACCEPT_WORK)/pair

# pair_layout: damage script or empty, log stem
define pair_layout
	cd $(FLOW_ROOT) && ACCEPT_PAIR_STAGE=layout ACCEPT_VIEWS=$(ACCEPT_VIEWS) ACCEPT_PAIR_NETLIST=$(ACCEPT_PAIR)/pair.v \
	  ACCEPT_PAIR_GAP=$(ACCEPT_PAIR_GAP) ACCEPT_PAIR_DATABASE=$(ACCEPT_PAIR)/$(2).odb ACCEPT_PAIR_DAMAGE=$(1) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads $(ACCEPT_THREADS) scripts/accept_pair.tcl \
	  > $(ACCEPT_PAIR)/$(2).log 2>&1 || true
	@grep -E '^(Blocks|Block pins|#macro|FAIL|accept_pair)' $(ACCEPT_PAIR)/$(2).log || true
endef

$(ACCEPT_PAIR)/pair.v: $(FLOW_ROOT)/scripts/accept_pair.v $(ACCEPT_VIEWS)/hyacinth_cf_slow.lib
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_ROOT)/scripts/accept_pair.py $(ACCEPT_VIEWS)/hyacinth_cf_slow.lib > $(ACCEPT_PAIR)/arcs.txt
	yosys -q -l $(ACCEPT_PAIR)/synth.log -p "read_liberty -lib $(ACCEPT_CELL_LIBERTY); \
	  read_liberty -lib $(ACCEPT_VIEWS)/hyacinth_cf_slow.lib; read_verilog $<; \
	  synth -top hyacinth_cf_pair -flatten; dfflibmap -liberty $(ACCEPT_CELL_LIBERTY); \
	  abc -liberty $(ACCEPT_CELL_LIBERTY); opt_clean; write_verilog -noattr $@"

accept-pair: $(ACCEPT_PAIR)/pair.v
	$(call pair_layout,,layout)
	@grep -q '^#macroNoAp *= *0$$' $(ACCEPT_PAIR)/layout.log || { echo "Pin access left block pins without a point"; exit 1; }
	@status=0; grep -qx 'accept_pair PASS' $(ACCEPT_PAIR)/layout.log || status=1; \
	for corner in $(ACCEPT_CORNERS); do \
	  cd $(FLOW_ROOT) && ACCEPT_PAIR_STAGE=timing ACCEPT_CORNER=$$corner ACCEPT_VIEWS=$(ACCEPT_VIEWS) \
	    ACCEPT_PAIR_ARCS=$(ACCEPT_PAIR)/arcs.txt ACCEPT_PAIR_DATABASE=$(ACCEPT_PAIR)/layout.odb FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash -threads $(ACCEPT_THREADS) scripts/accept_pair.tcl \
	    > $(ACCEPT_PAIR)/timing_$$corner.log 2>&1; \
	  sed -n '/^Corner/,$$p' $(ACCEPT_PAIR)/timing_$$corner.log | grep -v '^FIGURE'; \
	  grep -qx 'accept_pair PASS' $(ACCEPT_PAIR)/timing_$$corner.log || status=1; \
	done; exit $$status

# The second block moved into the first must fail placement.
accept-pair-fault: $(ACCEPT_PAIR)/pair.v
	$(call pair_layout,$(FLOW_ROOT)/tests/cases/pair_damage.tcl,layout_fault)
	@grep -q '^FAIL placement .* apart' $(ACCEPT_PAIR)/layout_fault.log || \
	  { echo "The top's check did not fail the overlapping blocks"; exit 1; }
	@echo "The top's check failed the overlapping blocks, as it should"
