# Hyacinth-CF build and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/hyacinth_cf.toml
JOBS ?= 8

include flow/flow.mk
include flow/metal_eco.mk
include scripts/checks.mk

.PHONY: all cases check-generated bench function ci signoff

all: flow-place-gp

# Generated sources
cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/make_rtl_tables.py

# The committed cases and tables must be what the model writes today.
check-generated:
	@rm -rf build/generated && mkdir -p build/generated/cases
	$(PYTHON) model/make_cases.py --out build/generated/cases > /dev/null
	diff -r tests/cases build/generated/cases --exclude='*.tcl' --exclude='*_damage.py'
	@echo "generated cases match the model"

# Testbench on the RTL, with the lock and design.json
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# The same with coverage and mutants, as CI runs it
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: check-generated function check-reset-x ci-flow

# Flow to GDS, the ECO on the routed design, the sign-off run, and the own
# checks on the final views
# The own checks read the sign-off run's parasitics where it left them, and
# they run even when sign-off fails.
# SIGNOFF_ARGS=--release runs the release bars as well.
SIGNOFF_OUT ?= build/signoff/hyacinth_cf
SIGNOFF_ARGS ?=

signoff: flow-eco
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	slow=$$(find $(SIGNOFF_OUT) -name '*.spef*' -path '*slow*' 2>/dev/null | sort | head -n 1); \
	fast=$$(find $(SIGNOFF_OUT) -name '*.spef*' -path '*fast*' 2>/dev/null | sort | head -n 1); \
	$(MAKE) --no-print-directory own-checks SLOW_SPEF=$(or $(SLOW_SPEF),$$slow) FAST_SPEF=$(or $(FAST_SPEF),$$fast) || status=1; \
	exit $$status

# The kit's extra DRC rules, which whole runs leave out, on their own
# The copy of the configuration keeps its name, so its report reads as the
# block's. It runs the drc check alone, and takes hours.
EXTRA_DRC_OUT ?= build/signoff/extra_rules
EXTRA_DRC_JOBS ?= 4

.PHONY: signoff-extra-drc
signoff-extra-drc:
	@mkdir -p build/extra_rules
	sed 's/^extra_rules = false/extra_rules = true/' $(CONFIG) > build/extra_rules/hyacinth_cf.toml
	grep -q '^extra_rules = true' build/extra_rules/hyacinth_cf.toml
	$(SIGNOFF) run build/extra_rules/hyacinth_cf.toml -j $(EXTRA_DRC_JOBS) --only drc --out $(EXTRA_DRC_OUT)
