# Project checks that the sign-off command does not make, included from the top-level Makefile

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
PYTHON ?= python3
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
OPENROAD ?= openroad
CHECK_THREADS ?= 4

# Netlist under test, where empty means the RTL. The scan check needs a
# stitched netlist and the log of the step that stitched it.
NETLIST ?=
SCAN_NETLIST ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/6_final.v
SCAN_LOG ?= $(CHECKS_ROOT)/build/flow/logs/ihp-sg13g2/hyacinth_cf/base/3_1_place_gp_skip_io.log

# Databases for the timing checks, and optional parasitics by corner
CLOCK_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/4_cts.odb
REGFILE_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/6_final.odb
SLOW_SPEF ?=
FAST_SPEF ?=
CHECKS_SDC ?= $(CHECKS_ROOT)/constraints/hyacinth_cf.sdc

# Kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

CHECK_RTL = $(shell cd $(CHECKS_ROOT) && $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-reset-x check-reset-x-fault check-scan-shift check-scan-shift-fault check-clocks check-clocks-fault \
  check-utilization check-utilization-fault check-regfile-ports check-regfile-ports-fault check-spares \
  check-spares-fault checks checks-fault own-checks

checks: check-reset-x check-scan-shift check-clocks check-utilization check-regfile-ports check-spares

# Each check must fail on its planted fault.
checks-fault: check-reset-x-fault check-scan-shift-fault check-clocks-fault check-utilization-fault \
  check-regfile-ports-fault check-spares-fault

# Cell models with a flop delay
# The kit's flops switch Q in zero time, so a flop behind a few more clock
# buffers samples its neighbour's new value. A 100 ps delay on every Q keeps
# the netlist's shift and capture order.
$(CHECKS_WORK)/cells/sg13g2_stdcell.v: $(CELL_MODELS)
	@mkdir -p $(dir $@)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
	  -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@
	@grep -q 'buf #0.1 (Q, int_fwire_IQ)' $@ || { echo "No flop output found to delay in $<"; exit 1; }

# RTL elaboration for Icarus
# Icarus 13 rejects assignment patterns on unpacked arrays and unpacked-array
# localparams, which the RTL uses. Yosys's slang front end elaborates the same
# files into plain Verilog, which keeps X and Z and is what runs here.
$(CHECKS_WORK)/rtl/hyacinth_cf.v: $(addprefix $(CHECKS_ROOT)/,$(CHECK_RTL)) $(CHECKS_ROOT)/design.json
	@mkdir -p $(dir $@)
	cd $(CHECKS_ROOT) && $(YOSYS) -q -l $(CHECKS_WORK)/rtl/elaborate.log -p "\
	  read_liberty -lib $(CELL_LIBERTY) $(SRAM_LIBERTY); \
	  read_slang --top hyacinth_cf --ignore-assertions $(CHECK_RTL); \
	  proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
	  write_verilog -noattr $@"

# Four-state reset and scan exit
RESET_X_DESIGN = $(if $(NETLIST),$(abspath $(NETLIST)),$(CHECKS_WORK)/rtl/hyacinth_cf.v)
RESET_X_WORK = $(CHECKS_WORK)/reset_x/$(if $(NETLIST),$(basename $(notdir $(NETLIST))),rtl)
RESET_X_PLUSARGS ?=

define reset_x_run
	@mkdir -p $(RESET_X_WORK)
	$(PYTHON) $(CHECKS_ROOT)/scripts/sram_pins.py $(RESET_X_DESIGN) > $(RESET_X_WORK)/sram_pins.svh
	$(IVERILOG) -g2012 -DFUNCTIONAL $(1) -I$(RESET_X_WORK) -s reset_x_tb -o $(RESET_X_WORK)/reset_x$(2).vvp \
	  $(CHECKS_ROOT)/tests/reset_x/reset_x_tb.sv $(RESET_X_DESIGN) $(SRAM_MODELS) \
	  $(CHECKS_WORK)/cells/sg13g2_stdcell.v $(CELL_PRIMITIVES) 2>&1 | grep -v 'sorry: ifnone' || true
	$(VVP) -n $(RESET_X_WORK)/reset_x$(2).vvp $(RESET_X_PLUSARGS) > $(RESET_X_WORK)/reset_x$(2).log 2>&1 || true
	@grep -E '^(FIGURE|scan shift|reset_x|[0-9.]+ ns:)' $(RESET_X_WORK)/reset_x$(2).log || true
endef

check-reset-x: $(RESET_X_DESIGN) $(CHECKS_WORK)/cells/sg13g2_stdcell.v
	$(call reset_x_run,,)
	@grep -qx 'reset_x PASS' $(RESET_X_WORK)/reset_x.log

# With s_axi_arvalid left floating, the same testbench must fail.
check-reset-x-fault: $(RESET_X_DESIGN) $(CHECKS_WORK)/cells/sg13g2_stdcell.v
	$(call reset_x_run,-DFAULT_UNDRIVEN,_fault)
	@grep -q '^reset_x FAIL' $(RESET_X_WORK)/reset_x_fault.log || \
	  { echo "The reset check did not fail with s_axi_arvalid undriven"; exit 1; }
	@echo "The reset check failed with s_axi_arvalid undriven, as it should"

# Scan shift through every chain
# Each chain's length is found by simulation and must equal what the flow's
# stitching step reported, and all chains together must hold every flip-flop.
# Verilator runs it by default. Icarus (SCAN_SIMULATOR=icarus) is kept for a
# four-state run but is far slower at this size.
SCAN_WORK = $(CHECKS_WORK)/scan_shift
SCAN_SIMULATOR ?= verilator
VERILATOR ?= verilator
SCAN_SOURCES = $(CHECKS_ROOT)/tests/scan_shift/scan_shift_tb.sv

$(CHECKS_WORK)/cells/sg13g2_stdcell_verilator.v: $(CELL_MODELS) $(CHECKS_ROOT)/tests/scan_shift/cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(CHECKS_ROOT)/tests/scan_shift/cell_models.py $< $@

# Simulators: netlist, log suffix
define scan_shift_icarus
	$(IVERILOG) -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SCAN_WORK)/scan_shift$(2).vvp \
	  $(SCAN_SOURCES) $(1) $(SRAM_MODELS) $(CHECKS_WORK)/cells/sg13g2_stdcell.v $(CELL_PRIMITIVES) 2>&1 | \
	  grep -v 'sorry: ifnone' || true
	$(VVP) -n $(SCAN_WORK)/scan_shift$(2).vvp $$(cat $(SCAN_WORK)/lengths$(2)) > $(SCAN_WORK)/scan_shift$(2).log 2>&1 || true
endef

# The simulation itself takes a second, so Verilator's C++ is compiled without
# optimization, which saves about three minutes of the build.
define scan_shift_verilator
	rm -rf $(SCAN_WORK)/verilator$(2)
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -DFUNCTIONAL --top-module scan_shift_tb \
	  -Mdir $(SCAN_WORK)/verilator$(2) -o scan_shift \
	  $(SCAN_SOURCES) $(1) $(SRAM_MODELS) $(CHECKS_WORK)/cells/sg13g2_stdcell_verilator.v $(CELL_PRIMITIVES) \
	  > $(SCAN_WORK)/verilator$(2).log 2>&1 || { tail -20 $(SCAN_WORK)/verilator$(2).log; exit 1; }
	$(SCAN_WORK)/verilator$(2)/scan_shift $$(cat $(SCAN_WORK)/lengths$(2)) > $(SCAN_WORK)/scan_shift$(2).log 2>&1 || true
endef

define scan_shift_run
	@mkdir -p $(SCAN_WORK)
	@test -f $(1) || { echo "No stitched netlist at $(1)"; exit 1; }
	@test -f $(SCAN_LOG) || { echo "No stitching log at $(SCAN_LOG)"; exit 1; }
	sed -n 's/^Scan chain \([0-7]\): \([0-9]*\) registers.*/+length\1=\2/p' $(SCAN_LOG) > $(SCAN_WORK)/lengths$(2)
	grep -E '^\s*sg13g2_s?df[a-z]*_[0-9]+ ' $(1) | grep -cv '^\s*[a-z0-9_]* spare_' | sed 's/^/+scan_flops=/' \
	  >> $(SCAN_WORK)/lengths$(2)
	@grep -E '^\s*sg13g2_s?df[a-z]*_[0-9]+ spare_' $(1) | wc -l | sed 's/$$/ spare flip-flops, in no chain/'
	$(call scan_shift_$(SCAN_SIMULATOR),$(1),$(2))
	@grep -E '^(FIGURE|chain|scan_shift)' $(SCAN_WORK)/scan_shift$(2).log || true
endef

SCAN_CELLS = $(CHECKS_WORK)/cells/$(if $(filter icarus,$(SCAN_SIMULATOR)),sg13g2_stdcell.v,sg13g2_stdcell_verilator.v)

check-scan-shift: $(SCAN_CELLS)
	$(call scan_shift_run,$(SCAN_NETLIST),)
	@grep -qx 'scan_shift PASS' $(SCAN_WORK)/scan_shift.log

# A copy of the netlist with two scan inputs of chain 3 swapped must fail.
check-scan-shift-fault: $(SCAN_CELLS)
	@mkdir -p $(SCAN_WORK)
	$(PYTHON) $(CHECKS_ROOT)/tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(SCAN_WORK)/broken.v
	$(call scan_shift_run,$(SCAN_WORK)/broken.v,_fault)
	@grep -q '^scan_shift FAIL' $(SCAN_WORK)/scan_shift_fault.log || \
	  { echo "The scan check did not fail the broken chain"; exit 1; }
	@echo "The scan check failed the broken chain, as it should"

# Clock insertion delay and skew, and register-file ports
# Each corner runs in its own session, and every corner must pass.
FLOW_HOME ?= /opt/orfs/flow
CHECK_CORNERS = slow fast
CLOCK_LIMITS ?=
REGFILE_REQUIRED_SLACK ?= 0.0

# timing_run: script, database, log folder, log stem, extra environment
define timing_run
	@mkdir -p $(CHECKS_WORK)/$(3)
	@test -f $(2) || { echo "No database at $(2)"; exit 1; }
	@for spef in $(SLOW_SPEF) $(FAST_SPEF); do \
	  test -f $$spef || { echo "No parasitics at $$spef"; exit 1; }; \
	done
	@for corner in $(CHECK_CORNERS); do \
	  cd $(CHECKS_ROOT) && CHECK_CORNER=$$corner CHECK_DATABASE=$(2) CHECK_SDC=$(CHECKS_SDC) \
	    SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) FLOW_HOME=$(FLOW_HOME) $(5) \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/$(1) \
	    > $(CHECKS_WORK)/$(3)/$(4)_$$corner.log 2>&1; \
	  grep -q '^Corner' $(CHECKS_WORK)/$(3)/$(4)_$$corner.log || tail -5 $(CHECKS_WORK)/$(3)/$(4)_$$corner.log; \
	  sed -n '/^Corner/,$$p' $(CHECKS_WORK)/$(3)/$(4)_$$corner.log | grep -v '^FIGURE'; \
	done
endef

check-clocks:
	$(call timing_run,clock_report.tcl,$(CLOCK_DATABASE),clocks,clock_report,CLOCK_LIMITS="$(CLOCK_LIMITS)")
	@for corner in $(CHECK_CORNERS); do \
	  grep -qx 'clock_report PASS' $(CHECKS_WORK)/clocks/clock_report_$$corner.log || exit 1; \
	done

# A skew limit of 1 ps must fail.
check-clocks-fault:
	$(call timing_run,clock_report.tcl,$(CLOCK_DATABASE),clocks,clock_report_fault,CLOCK_LIMITS="skew 0.001")
	@grep -q '^clock_report FAIL' $(CHECKS_WORK)/clocks/clock_report_fault_slow.log || \
	  { echo "The clock report did not fail a 1 ps skew limit"; exit 1; }
	@echo "The clock report failed the 1 ps skew limit, as it should"

check-regfile-ports:
	$(call timing_run,regfile_ports.tcl,$(REGFILE_DATABASE),regfile,regfile_ports,REQUIRED_SLACK=$(REGFILE_REQUIRED_SLACK))
	@for corner in $(CHECK_CORNERS); do \
	  grep -qx 'regfile_ports PASS' $(CHECKS_WORK)/regfile/regfile_ports_$$corner.log || exit 1; \
	done

# A required slack of 10 ns must fail.
check-regfile-ports-fault:
	$(call timing_run,regfile_ports.tcl,$(REGFILE_DATABASE),regfile,regfile_ports_fault,REQUIRED_SLACK=10.0)
	@grep -q '^regfile_ports FAIL' $(CHECKS_WORK)/regfile/regfile_ports_fault_slow.log || \
	  { echo "The port report did not fail a required slack of 10 ns"; exit 1; }
	@echo "The port report failed a required slack of 10 ns, as it should"

# Register-file port excerpt for the hand-off
# The document's first line names the run whose reports it shows, so the run
# has no default and must be given with its logs.
REGFILE_RUN ?=
REGFILE_LOGS ?= $(CHECKS_WORK)/regfile
REGFILE_EXCERPT ?= $(CHECKS_ROOT)/doc/regfile_ports.rst

.PHONY: regfile-excerpt regfile-excerpt-fault
regfile-excerpt:
	@test -n "$(REGFILE_RUN)" || { echo "REGFILE_RUN must name the run of the port reports"; exit 1; }
	$(PYTHON) $(CHECKS_ROOT)/scripts/regfile_excerpt.py --run "$(REGFILE_RUN)" --out $(REGFILE_EXCERPT) \
	  $(REGFILE_LOGS)/regfile_ports_slow.log $(REGFILE_LOGS)/regfile_ports_fast.log

# The same reports with the slow one cut off halfway must fail.
regfile-excerpt-fault:
	@mkdir -p $(CHECKS_WORK)/regfile_excerpt
	head -c $$(( $$(wc -c < $(REGFILE_LOGS)/regfile_ports_slow.log) / 2 )) $(REGFILE_LOGS)/regfile_ports_slow.log \
	  > $(CHECKS_WORK)/regfile_excerpt/regfile_ports_slow.log
	@if $(PYTHON) $(CHECKS_ROOT)/scripts/regfile_excerpt.py --run "a cut report" \
	  --out $(CHECKS_WORK)/regfile_excerpt/regfile_ports.rst \
	  $(CHECKS_WORK)/regfile_excerpt/regfile_ports_slow.log $(REGFILE_LOGS)/regfile_ports_fast.log; then \
	  echo "The excerpt was written from a cut report"; exit 1; \
	fi
	@echo "The excerpt failed on a cut report, as it should"

# Utilization
# Standard cells and macros over the core area, as OpenROAD counts it.
UTILIZATION_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/6_final.odb
UTILIZATION_LIMIT ?= 70

# utilization_run: limit, log stem
define utilization_run
	@mkdir -p $(CHECKS_WORK)/utilization
	@test -f $(UTILIZATION_DATABASE) || { echo "No database at $(UTILIZATION_DATABASE)"; exit 1; }
	UTILIZATION_DATABASE=$(UTILIZATION_DATABASE) UTILIZATION_LIMIT=$(1) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/utilization.tcl \
	  > $(CHECKS_WORK)/utilization/$(2).log 2>&1 || true
	@sed -n '/^Database/,$$p' $(CHECKS_WORK)/utilization/$(2).log | grep -v '^FIGURE' || true
endef

check-utilization:
	$(call utilization_run,$(UTILIZATION_LIMIT),utilization)
	@grep -qx 'utilization PASS' $(CHECKS_WORK)/utilization/utilization.log

# A limit of 1% must fail.
check-utilization-fault:
	$(call utilization_run,1,utilization_fault)
	@grep -q '^utilization FAIL' $(CHECKS_WORK)/utilization/utilization_fault.log || \
	  { echo "The utilization check did not fail a limit of 1%"; exit 1; }
	@echo "The utilization check failed a limit of 1%, as it should"

# Spare cells
# Every register must lie within SPARE_DISTANCE um of a free spare of each
# kind, and every spare must still be fixed in place.
SPARE_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/6_final.odb
SPARE_DISTANCE ?= 120

# spare_run: limit, log stem
define spare_run
	@mkdir -p $(CHECKS_WORK)/spares
	@test -f $(SPARE_DATABASE) || { echo "No database at $(SPARE_DATABASE)"; exit 1; }
	SPARE_DATABASE=$(SPARE_DATABASE) SPARE_DISTANCE=$(1) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/spare_cells.tcl \
	  > $(CHECKS_WORK)/spares/$(2).log 2>&1 || true
	@sed -n '/^kind/,$$p' $(CHECKS_WORK)/spares/$(2).log | grep -v '^FIGURE' || true
endef

check-spares:
	$(call spare_run,$(SPARE_DISTANCE),spare_cells)
	@grep -qx 'spare_cells PASS' $(CHECKS_WORK)/spares/spare_cells.log

# A distance of 1 um must fail.
check-spares-fault:
	$(call spare_run,1,spare_cells_fault)
	@grep -q '^FAIL nand2 within' $(CHECKS_WORK)/spares/spare_cells_fault.log || \
	  { echo "The spare check did not fail a distance of 1 um"; exit 1; }
	@echo "The spare check failed a distance of 1 um, as it should"

# Every check on the final views
# Each check runs in its own make, so that one miss does not stop the others,
# and the summary holds one line per check.
FINAL_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/eco
SCAN_PLACE_LOG ?= $(CHECKS_ROOT)/build/flow/logs/ihp-sg13g2/hyacinth_cf/base/3_1_place_gp_skip_io.log
OWN_WORK = $(CHECKS_WORK)/own
OWN_CHECKS = check-reset-x check-scan-shift check-clocks check-utilization check-regfile-ports check-spares
OWN_SETTINGS = CHECKS_WORK=$(OWN_WORK) NETLIST=$(FINAL_RESULTS)/6_final.v SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v \
  SCAN_LOG=$(SCAN_PLACE_LOG) \
  CLOCK_DATABASE=$(FINAL_RESULTS)/6_final.odb REGFILE_DATABASE=$(FINAL_RESULTS)/6_final.odb \
  UTILIZATION_DATABASE=$(FINAL_RESULTS)/6_final.odb SPARE_DATABASE=$(FINAL_RESULTS)/6_final.odb SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF)

own-checks:
	@rm -rf $(OWN_WORK) && mkdir -p $(OWN_WORK)
	@for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -C $(CHECKS_ROOT) $$check $(OWN_SETTINGS) > $(OWN_WORK)/$$check.log 2>&1; then \
	    echo "$$check PASS" >> $(OWN_WORK)/verdicts; \
	  else \
	    echo "$$check FAIL" >> $(OWN_WORK)/verdicts; \
	  fi; \
	  tail -n 4 $(OWN_WORK)/$$check.log; \
	done
	$(PYTHON) $(CHECKS_ROOT)/scripts/own_summary.py $(OWN_WORK) > $(OWN_WORK)/summary.txt
	@cat $(OWN_WORK)/summary.txt
	@! grep -q '^FAIL' $(OWN_WORK)/summary.txt

# Layout picture of a database, coloured by unit
PICTURE_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/3_3_place_gp.odb
PICTURE ?= $(CHECKS_WORK)/layout.png

.PHONY: layout-picture
layout-picture:
	@mkdir -p $(dir $(PICTURE)) $(CHECKS_WORK)/picture
	PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_BOXES=$(CHECKS_WORK)/picture/boxes.txt \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/layout_picture.tcl > $(CHECKS_WORK)/picture/dump.log
	$${PYTHON_EXE:-python3} $(CHECKS_ROOT)/scripts/layout_picture.py $(CHECKS_WORK)/picture/boxes.txt $(PICTURE)

# Global-route congestion picture of a database
# The router's heat map, saved by OpenROAD's GUI without a display, with the
# usage of every tile in a CSV beside it. ImageMagick shrinks it for a record.
CONGESTION_DATABASE ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/hyacinth_cf/base/5_1_grt.odb
CONGESTION_PICTURE ?= $(CHECKS_WORK)/congestion.png

.PHONY: congestion-picture
congestion-picture:
	@mkdir -p $(dir $(CONGESTION_PICTURE)) $(CHECKS_WORK)/congestion
	QT_QPA_PLATFORM=offscreen MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  PICTURE_DATABASE=$(CONGESTION_DATABASE) FASTROUTE_TCL=$(CHECKS_ROOT)/flow/fastroute.tcl \
	  PICTURE=$(CHECKS_WORK)/congestion/full.png \
	  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -gui $(CHECKS_ROOT)/scripts/congestion_picture.tcl \
	  > $(CHECKS_WORK)/congestion/picture.log 2>&1
	test -s $(CHECKS_WORK)/congestion/full.png.csv
	convert $(CHECKS_WORK)/congestion/full.png -resize 700x -colors 48 PNG8:$(CONGESTION_PICTURE)
