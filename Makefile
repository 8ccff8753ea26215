# LLC sub-bank build

.PHONY: all bench model synth floorplan place early check-floorplan eqcheck signoff-front clean

all: place

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk

# Run the sign-off front checks
signoff-front:
	signoff run signoff/llc_subbank.toml --only lock,design,bench --out build/signoff/front

clean:
	rm -rf build/*
