# Layout figures

LAYOUT_CHECKS_DIR ?= build/layout_checks
LAYOUT_CHECKS_THREADS ?= 3
DEF ?=

# Fast corner views, the slow ones' FF twins, where the flow does not name them
FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))
export FAST_LIB_FILES LAYOUT_CHECKS_THREADS

.PHONY: layout-figures layout-figures-selftest

# Utilization, SLVT share, clock insertion, skew and port register offsets of the DEF that DEF names
layout-figures:
	@if [ -z "$(DEF)" ]; then echo "layout figures: FAIL, give the layout as DEF=FILE"; exit 1; fi
	@scripts/layout_figures.sh $(DEF) $(LAYOUT_CHECKS_DIR)

# Run the figures on a copy of DEF cut short and on one with 40% SLVT, and expect both to fail
layout-figures-selftest:
	@if [ -z "$(DEF)" ]; then echo "layout-figures-selftest: FAIL, give the layout as DEF=FILE"; exit 1; fi
	@scripts/layout_figures_selftest.sh $(DEF) $(LAYOUT_CHECKS_DIR)/selftest
