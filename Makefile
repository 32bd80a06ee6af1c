# Concrete-HDM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/hdm_func.sdc
NETLIST := build/synth/hdm.v

.PHONY: synth floorplan place picture clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: build/flow/floorplan.def
place: build/flow/place.def
picture: runs/placed.png

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns after a real edit and not after a touch or a fresh checkout.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

build/stamps/synth.sha256: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/floorplan.sha256: $(NETLIST) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl \
		flow/pins.tcl flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/place.sha256: build/flow/floorplan.def $(SDC) flow/setup.tcl flow/scan.tcl \
		flow/place.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/picture.sha256: build/flow/place.def flow/picture.tcl tools/tools.mk FORCE
	$(stamp)

# Stages
$(NETLIST): build/stamps/synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE) $@ $(THREADS) $(RTL) 2>&1 | tee build/synth/synth.log

build/flow/floorplan.def: build/stamps/floorplan.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee build/flow/floorplan.log

build/flow/place.def: build/stamps/place.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/place.tcl 2>&1 | tee build/flow/place.log

# Reduce the picture to 32 colours to keep it small in the repository
runs/placed.png: build/stamps/picture.sha256
	$(PICTURE) flow/picture.tcl 2>&1 | tee build/flow/picture.log
	convert build/flow/placed.png -colors 32 -set comment "make picture, from build/flow/place.def" PNG8:$@

clean:
	rm -rf build/synth build/flow build/stamps
