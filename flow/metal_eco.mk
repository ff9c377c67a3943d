# Metal-only ECO on a routed database, included from the top-level Makefile
# The frozen RTL stays as it is: the ECO's RTL change is a patch in eco/, which
# is applied to a copy for synthesis and sign-off.

METAL_ECO_VARIANT ?= metal1
METAL_ECO_START ?= $(ECO_FINAL)
METAL_ECO_START_SDC ?= $(patsubst %.odb,%.sdc,$(METAL_ECO_START))
METAL_ECO_CHANGES ?= $(FLOW_ROOT)/eco/$(METAL_ECO_VARIANT)/changes.txt
METAL_ECO_THREADS ?= 8
METAL_ECO_ORFS = $(ORFS) NUM_CORES=$(METAL_ECO_THREADS)

.PHONY: metal-eco metal-eco-check metal-eco-spares metal-eco-rtl metal-eco-synth

# metal_eco_inputs: files that must exist
define metal_eco_inputs
	@for input in $(1); do \
	  test -s $$input || { echo "No metal ECO input at $$input"; exit 1; }; \
	done
endef

# Stage
# The variant's folders are emptied first, so nothing of an earlier run is
# taken for this one's result. The variants base and eco are never written.
METAL_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hyacinth_cf/$(METAL_ECO_VARIANT)
METAL_ECO_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/hyacinth_cf/$(METAL_ECO_VARIANT)/5_metal_eco.log
METAL_ECO_FOLDERS = $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/ihp-sg13g2/hyacinth_cf/$(METAL_ECO_VARIANT))

metal-eco:
	$(call metal_eco_inputs,$(METAL_ECO_START) $(METAL_ECO_START_SDC) $(METAL_ECO_CHANGES))
	@case "$(strip $(METAL_ECO_VARIANT))" in ""|*" "*|base|eco) \
	  echo "METAL_ECO_VARIANT must be one new variant name, not '$(METAL_ECO_VARIANT)'"; exit 1;; esac
	rm -rf $(METAL_ECO_FOLDERS)
	mkdir -p $(METAL_ECO_RESULTS)
	@date +%s > $(METAL_ECO_RESULTS)/started.txt
	cp $(METAL_ECO_START) $(METAL_ECO_RESULTS)/5_metal_eco_start.odb
	cp $(METAL_ECO_START_SDC) $(METAL_ECO_RESULTS)/5_metal_eco_start.sdc
	cp $(METAL_ECO_CHANGES) $(METAL_ECO_RESULTS)/changes.txt
	$(METAL_ECO_ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=5_metal_eco METAL_ECO_CHANGES=$(METAL_ECO_RESULTS)/changes.txt METAL_ECO_ROUTE=1
	$(call metal_eco_inputs,$(METAL_ECO_RESULTS)/6_1_fill.odb $(METAL_ECO_RESULTS)/6_1_fill.sdc)
	$(METAL_ECO_ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(call metal_eco_inputs,$(addprefix $(METAL_ECO_RESULTS)/6_final.,odb gds v))
	@# Record of the stage beside its views
	@{ echo "# Written by make metal-eco from $(METAL_ECO_START)"; \
	  echo "# with $(METAL_ECO_CHANGES)"; \
	  grep '^Metal ECO' $(METAL_ECO_LOG); \
	  echo "Metal ECO stage: $$(( $$(date +%s) - $$(cat $(METAL_ECO_RESULTS)/started.txt) )) s with the final report and GDS"; \
	} > $(METAL_ECO_RESULTS)/metal_eco.txt
	@rm -f $(METAL_ECO_RESULTS)/started.txt
	@grep -v '^#' $(METAL_ECO_RESULTS)/metal_eco.txt

# Change file against a database, without routing
# Any database of the design serves, a placed one too: the edits are checked
# and applied in a scratch variant, and nothing is written.
METAL_ECO_CHECK_VARIANT = $(METAL_ECO_VARIANT)_check
METAL_ECO_CHECK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hyacinth_cf/$(METAL_ECO_CHECK_VARIANT)

metal-eco-check:
	$(call metal_eco_inputs,$(METAL_ECO_START) $(METAL_ECO_START_SDC) $(METAL_ECO_CHANGES))
	rm -rf $(METAL_ECO_CHECK_RESULTS)
	mkdir -p $(METAL_ECO_CHECK_RESULTS)
	ln -s $(abspath $(METAL_ECO_START)) $(METAL_ECO_CHECK_RESULTS)/5_metal_eco_start.odb
	ln -s $(abspath $(METAL_ECO_START_SDC)) $(METAL_ECO_CHECK_RESULTS)/5_metal_eco_start.sdc
	$(METAL_ECO_ORFS) FLOW_VARIANT=$(METAL_ECO_CHECK_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=5_metal_eco_check METAL_ECO_CHANGES=$(abspath $(METAL_ECO_CHANGES)) METAL_ECO_ROUTE=0

# Free spares nearest to a pin
# METAL_ECO_PIN=INSTANCE/PIN, as the database names it; METAL_ECO_KINDS
# lists spare kinds, and the first decides the order.
METAL_ECO_PIN ?=
METAL_ECO_KINDS ?= buf tiehi

metal-eco-spares:
	$(call metal_eco_inputs,$(METAL_ECO_START))
	@test -n '$(METAL_ECO_PIN)' || { echo "Give METAL_ECO_PIN=INSTANCE/PIN"; exit 1; }
	METAL_ECO_DATABASE=$(METAL_ECO_START) METAL_ECO_PIN='$(METAL_ECO_PIN)' METAL_ECO_KINDS='$(METAL_ECO_KINDS)' \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_ROOT)/flow/metal_eco_spares.tcl

# RTL of the ECO
# rtl/ and design.json are copied, the patch is applied to the copy, and the
# copy's design.json reads the patched files. A bench run that the change
# alters gets the plusargs that say what it should now read.
METAL_ECO_WORK ?= $(FLOW_ROOT)/build/metal_eco
METAL_ECO_COPY = $(METAL_ECO_WORK)/$(METAL_ECO_VARIANT)
METAL_ECO_PATCH ?= $(FLOW_ROOT)/eco/$(METAL_ECO_VARIANT)/rtl.patch
METAL_ECO_BENCH_RUN ?= +test=registers
METAL_ECO_BENCH_ARGS ?= +revision=01010001

$(METAL_ECO_COPY)/design.json: $(FLOW_ROOT)/design.json $(METAL_ECO_PATCH) $(wildcard $(FLOW_ROOT)/rtl/*) \
  $(FLOW_ROOT)/flow/metal_eco_design.py
	rm -rf $(METAL_ECO_COPY)/rtl
	mkdir -p $(METAL_ECO_COPY)
	cp -r $(FLOW_ROOT)/rtl $(METAL_ECO_COPY)/rtl
	patch -p1 -d $(METAL_ECO_COPY) --batch --forward --no-backup-if-mismatch -i $(METAL_ECO_PATCH)
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/metal_eco_design.py $(FLOW_ROOT)/design.json $(METAL_ECO_COPY) $@ \
	  $(if $(METAL_ECO_BENCH_ARGS),--bench '$(METAL_ECO_BENCH_RUN)' '$(METAL_ECO_BENCH_ARGS)')

metal-eco-rtl: $(METAL_ECO_COPY)/design.json

# Synthesis of the patched copy, with a work folder of its own
# Its netlist is files.synth of the ECO's sign-off configuration.
METAL_ECO_SYNTH_WORK = $(METAL_ECO_COPY)/flow
METAL_ECO_NETLIST = $(METAL_ECO_SYNTH_WORK)/results/ihp-sg13g2/hyacinth_cf/base/1_2_yosys.v

$(METAL_ECO_NETLIST): $(METAL_ECO_COPY)/design.json $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth_registers.tcl \
  $(FLOW_ROOT)/constraints/hyacinth_cf.sdc
	$(METAL_ECO_ORFS) DESIGN_JSON=$(METAL_ECO_COPY)/design.json WORK_HOME=$(METAL_ECO_SYNTH_WORK) \
	  do-yosys-canonicalize do-yosys do-1_synth

metal-eco-synth: $(METAL_ECO_NETLIST)
