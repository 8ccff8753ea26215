# Layout figures

LAYOUT_CHECKS_DIR ?= build/layout_checks
LAYOUT_CHECKS_THREADS ?= 3
DEF ?=

# Fast corner views
# Where the flow does not name them, they are the FF twins of the slow ones.
FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))
export FAST_LIB_FILES LAYOUT_CHECKS_THREADS

.PHONY: layout-figures layout-figures-selftest

# Figures of the layout in DEF
layout-figures:
	@if [ -z "$(DEF)" ]; then echo "layout figures: FAIL, give the layout as DEF=FILE"; exit 1; fi
	@scripts/layout_figures.sh $(DEF) $(LAYOUT_CHECKS_DIR)

# Failures on broken copies of DEF
layout-figures-selftest:
	@if [ -z "$(DEF)" ]; then echo "layout-figures-selftest: FAIL, give the layout as DEF=FILE"; exit 1; fi
	@scripts/layout_figures_selftest.sh $(DEF) $(LAYOUT_CHECKS_DIR)/selftest
