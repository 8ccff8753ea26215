# LLC sub-bank build

.PHONY: check picture all bench model synth floorplan place early check-floorplan equiv clean

all: place

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/own_checks.mk
include scripts/layout_checks.mk

clean:
	rm -rf build/*

# Picture of the placed layout
picture: $(PLACE_DEF)
	LAYOUT_DEF=$(PLACE_DEF) LAYOUT_PICTURE=build/place/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > build/place/picture.log 2>&1 || { tail -n 20 build/place/picture.log; exit 1; }
	test -s build/place/layout.png

# Test command of the project, as CI runs it
check:
	scripts/run_checks.sh
