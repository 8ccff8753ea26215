# Layout figures

LAYOUT_CHECKS_DIR ?= build/layout_checks
LAYOUT_CHECKS_THREADS ?= 3
DEF ?=

export LAYOUT_CHECKS_THREADS

.PHONY: layout-figures layout-figures-selftest

# Figures of the layout in DEF
layout-figures:
	@if [ -z "$(DEF)" ]; then echo "layout figures: FAIL, give the layout as DEF=FILE"; exit 1; fi
	@scripts/layout_figures.sh $(DEF) $(LAYOUT_CHECKS_DIR)

# Failures on broken copies of DEF
layout-figures-selftest:
	@if [ -z "$(DEF)" ]; then echo "layout-figures-selftest: FAIL, give the layout as DEF=FILE"; exit 1; fi
	@scripts/layout_figures_selftest.sh $(DEF) $(LAYOUT_CHECKS_DIR)/selftest
