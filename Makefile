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
# The new stamp is written under a name of its own make process, so that two
# make calls in one checkout never move each other's half-written stamps.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$PPID
@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "stamp: $(@F) changed"; fi
endef

build/stamps/synth.sha256: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/floorplan.sha256: $(NETLIST) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl \
		flow/pins.tcl flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/place.sha256: build/flow/floorplan.def $(SDC) flow/setup.tcl flow/scan.tcl \
		flow/place.tcl flow/checks.tcl tools/tools.mk FORCE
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

# Clock tree, routing and layout
.PHONY: cts route gds routed-picture

cts: build/flow/cts.def
route: build/flow/route.def
gds: build/flow/hdm.gds
routed-picture: runs/routed.png

build/stamps/cts.sha256: build/flow/place.def $(SDC) flow/corners.tcl flow/cts.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/route.sha256: build/flow/cts.def $(SDC) flow/corners.tcl flow/route.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/gds.sha256: build/flow/route.def flow/gds.py FORCE
	$(stamp)

build/stamps/routed-picture.sha256: build/flow/route.def flow/route_picture.tcl tools/tools.mk FORCE
	$(stamp)

build/flow/cts.def: build/stamps/cts.sha256
	$(LAYOUT) flow/cts.tcl 2>&1 | tee build/flow/cts.log

build/flow/route.def: build/stamps/route.sha256
	$(LAYOUT) flow/route.tcl 2>&1 | tee build/flow/route.log

# Merge the kit's cell and SRAM layouts into the routed DEF
build/flow/hdm.gds: build/stamps/gds.sha256
	python3 flow/gds.py build/flow/route.def $@ 2>&1 | tee build/flow/gds.log

runs/routed.png: build/stamps/routed-picture.sha256
	$(PICTURE) flow/route_picture.tcl 2>&1 | tee build/flow/route_picture.log
	convert build/flow/routed.png -colors 32 -set comment "make routed-picture, from build/flow/route.def" PNG8:$@

# Checks
.PHONY: ci model-test cases bench mutants equivalence early floorplan-check eco-bench eco-mutants

ci: model-test cases bench place equivalence early floorplan-check eco-bench grade-bench grade-mutants \
		grade-formal grade-products grade-early grade-equivalence power-bench power-mutants spare-bench \
		spare-mutants survivors-bench metal-cases metal-bench metal-mutants metal-checker-fail \
		metal-restart-mutants memtest-cases memtest-bench memtest-mutants memtest-faults memtest-place \
		memtest-equivalence memtest-early memtest-floorplan-check
	@echo "ci: $(words $^) passed, 0 failed"

model-test:
	python3 model/test_model.py

# Measure the CORDIC's phase error against atan2
.PHONY: cordic-error arctan-error
cordic-error:
	python3 model/cordic_error.py

# Measure the arctangent's error table of both releases through their models
# Release 1.1 must meet the accuracy target at every magnitude.
arctan-error: build/eco/src.done
	@mkdir -p build/own
	python3 -u model/arctan_error.py --model model 2>&1 | tee build/own/arctan_error_1.0.log
	python3 -u model/arctan_error.py --model $(ECO_SRC)/model --target 2>&1 | tee build/own/arctan_error_1.1.log

# Regenerate the vectors and the sine table, which must equal the committed files
cases:
	python3 model/gen_cases.py
	python3 model/gen_sine_table.py
	git diff --exit-code --stat -- tests/cases rtl/hdm_sine_table.sv
	@new=$$(git ls-files --others --exclude-standard -- tests/cases); \
	if [ -n "$$new" ]; then echo "cases: files not in the repository:"; echo "$$new"; exit 1; fi
	@echo "cases: vectors and sine table match the model"

# Sign-off runs
# Each run has its own folder, which it empties first. A run passes on exit 0
# with a verdict of PASS, PARTIAL or OPEN, and PARTIAL is the best that an
# --only or --early run can reach. FAIL and ERROR exit non-zero, and a run
# that ends without a verdict fails too.
SIGNOFF = signoff run signoff/hdm.toml -j $(THREADS)

define signoff_run
@mkdir -p build/signoff
$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/$@ 2>&1 | tee build/signoff/$@.log
@grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\) ' build/signoff/$@.log || { echo "$@: no passing verdict"; exit 1; }
endef

bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
mutants: SIGNOFF_ARGS = --only mutants
early: SIGNOFF_ARGS = --early build/flow/place.def

bench mutants:
	$(signoff_run)

# Release 1.1 on its patched copy of the sources
eco-bench: SIGNOFF = signoff run signoff/hdm-1.1.toml -j $(THREADS)
eco-bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
eco-mutants: SIGNOFF = signoff run signoff/hdm-1.1.toml -j $(THREADS)
eco-mutants: SIGNOFF_ARGS = --only mutants

eco-bench eco-mutants: build/eco/src.done
	$(signoff_run)

early: build/flow/place.def
	$(signoff_run)

# Prove the placed netlist equal to the RTL
equivalence: build/flow/place.def
	$(EQUIVALENCE) $(NETLIST) build/flow/place.v build/equivalence $(RTL) 2>&1 | tee build/equivalence.log

# Hold the placed design to the floorplan and scan plan
floorplan-check: build/flow/place.def
	$(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee build/flow/floorplan_check.log

clean:
	rm -rf build/synth build/flow build/stamps build/equivalence build/equivalence.log build/handoff \
		build/handoff_check build/handoff_damage

# Own sign-off checks
# They judge the layout as it was last built and start no stage of the flow,
# so run the stages first. Each writes to build/own and ends with a PASS or
# FAIL line.
.PHONY: own-checks scan-sim reset-sim layout-figures tm2-check

own-checks: scan-sim reset-sim layout-figures tm2-check
	@echo "own-checks: $(words $^) passed, 0 failed"

# Shift a pattern through every scan chain of the latest netlist
scan-sim:
	@mkdir -p build/own
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --out build/own/scan_sim 2>&1 | tee build/own/scan_sim.log

# Release both resets from an all-X start, on the RTL and the latest netlist
reset-sim:
	@mkdir -p build/own
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --out build/own/reset_sim 2>&1 | tee build/own/reset_sim.log

# Measure utilization, clock latency, skew and SRAM clock advance of the routed layout
layout-figures:
	@mkdir -p build/own
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --out build/own/layout_figures 2>&1 \
		| tee build/own/layout_figures.log

# Check the TopMetal2 wide-line spacing on the GDS
tm2-check:
	@mkdir -p build/own
	python3 -u scripts/check_tm2.py build/flow/hdm.gds --markers build/own/tm2_check.lyrdb 2>&1 \
		| tee build/own/tm2_check.log

# Report the stall paths, the worst paths of each clock and the leakage
# The parasitics are those of the last full sign-off run.
.PHONY: timing-paths
timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --out build/own/timing_paths

# Prove the two surviving mutants unobservable at their units' outputs
# Each proof runs beside a control mutant that must be caught.
.PHONY: formal
formal:
	python3 -u scripts/formal_mutants.py --out build/formal 2>&1 | tee build/formal.log

# Prove release 1.1's new surviving mutant unobservable at the arctangent
# Its other survivors lie in units that the ECO does not change, whose proofs
# are those of release 1.0.
.PHONY: eco-formal
eco-formal: build/eco/src.done
	python3 -u scripts/formal_mutants.py --release 1.1 --out build/eco/formal 2>&1 | tee build/eco/formal.log

# Count the SRAM input pins whose cones scan does not observe
.PHONY: sram-cones
sram-cones:
	@mkdir -p build/own
	$(LAYOUT) scripts/sram_cones.tcl 2>&1 | tee build/own/sram_cones.log

# Full sign-off
# Rebuilds the seven configurations to GDS, runs the sign-off command on each
# and then its own checks and hand-off views, with the mutant proofs and the
# timing record of release 1.0. The verdict line decides: PASS signs off,
# OPEN leaves every miss on the pending list, FAIL and ERROR stop make. Each
# configuration's checks run in a make call of its own, so the views that
# several of them compare with, release 1.0's and release 1.4's, are built
# first, by the make call above them.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-140

signoff: signoff-1.0 signoff-1.1 signoff-140 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6
	@echo "signoff: releases 1.0, 1.1, 1.2 (the 140 MHz grade), 1.3, 1.4, 1.5 and 1.6 passed"

signoff-1.0: build/flow/hdm.gds
	@mkdir -p build/signoff
	signoff run signoff/hdm.toml -j $(THREADS) 2>&1 | tee build/signoff/hdm.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' build/signoff/hdm.log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) own-checks formal timing-paths handoff handoff-damage

signoff-1.1: build/eco/flow/hdm.gds build/handoff/hdm.lef
	@mkdir -p build/signoff
	signoff run signoff/hdm-1.1.toml -j $(THREADS) --out build/signoff/hdm-1.1 2>&1 | tee build/signoff/hdm-1.1.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' build/signoff/hdm-1.1.log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) eco-checks eco-handoff

# Hand-off views
# Built from the routed layout for the chip's top level. Each timing view is
# written in a session with only its own corner loaded, since with both loaded
# the fast view gets the slow delays and hides hold misses at the top. The
# views are then checked against the routed DEF and, in a small top, against
# the last full sign-off run, which must be of the same layout.
.PHONY: handoff handoff-check handoff-damage

HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := hdm.gds hdm.lef hdm.v hdm_slow.lib hdm_fast.lib hdm_shift_slow.lib hdm_shift_fast.lib \
	hdm_slow.latency hdm_fast.latency hdm_shift_slow.latency hdm_shift_fast.latency \
	hdm_slow.spef hdm_fast.spef hdm_func.sdc hdm_shift.sdc hdm_pin_order.txt
HANDOFF_SIGNOFF ?= build/signoff/hdm

handoff: build/handoff/hdm.lef
	$(handoff_check)
	python3 -u scripts/check_lef.py 2>&1 | tee build/flow/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views build/handoff --out build/handoff_check \
		--signoff $(HANDOFF_SIGNOFF) --sta "$(TIMER)" 2>&1 | tee build/flow/handoff_liberty_check.log

handoff-check:
	$(handoff_check)

# Damage copies of the views and see every check fail on them
handoff-damage: build/handoff/hdm.lef
	python3 -u scripts/damage_views.py build/handoff_damage/lef 2>&1 | tee build/flow/handoff_damage_lef.log
	python3 -u scripts/damage_liberty.py --views build/handoff --out build/handoff_damage/liberty -- \
		--signoff $(HANDOFF_SIGNOFF) --sta "$(TIMER)" 2>&1 | tee build/flow/handoff_damage_liberty.log

build/stamps/handoff.sha256: build/flow/hdm.gds build/flow/route.def constraints/hdm_func.sdc \
		constraints/hdm_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

# Copy the layout and the netlist, extract it, write the views of each corner
# and mode, the antenna figures of the abstract and the pin order
# The extraction runs in the open tools, as at sign-off. The timing views are
# written from the constraints without set_driving_cell, since the model would
# count the clock driver into every arc.
build/handoff/hdm.lef: build/stamps/handoff.sha256
	rm -rf build/handoff
	mkdir -p build/handoff
	cp build/flow/hdm.gds build/handoff/hdm.gds
	cp build/flow/route.v build/handoff/hdm.v
	HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl 2>&1 | tee build/flow/handoff_extract.log
	HANDOFF_CORNER=slow $(LAYOUT) flow/handoff.tcl 2>&1 | tee build/flow/handoff_slow.log
	HANDOFF_CORNER=fast $(LAYOUT) flow/handoff.tcl 2>&1 | tee build/flow/handoff_fast.log
	HANDOFF_CORNER=slow HANDOFF_MODE=shift $(LAYOUT) flow/handoff.tcl 2>&1 | tee build/flow/handoff_shift_slow.log
	HANDOFF_CORNER=fast HANDOFF_MODE=shift $(LAYOUT) flow/handoff.tcl 2>&1 | tee build/flow/handoff_shift_fast.log
	$(LAYOUT) scripts/lef_antenna.tcl 2>&1 | tee build/flow/handoff_antenna.log
	python3 scripts/pin_order.py build/flow/route.def build/handoff/hdm_pin_order.txt

# Check the views
# Every view must hold something, and the timing views, the abstract and the
# pin order must name exactly the ports of the netlist, bit by bit.
define handoff_check
@fail=0; dir=$(HANDOFF_DIR); \
for view in $(HANDOFF_VIEWS); do \
	if [ -s $$dir/$$view ]; then echo "handoff: $$view, $$(stat -c %s $$dir/$$view) bytes"; \
	else echo "handoff: $$view is missing or empty"; fail=1; fi; \
done; \
ports=$$(awk '/^ *(input|output|inout) / { sub(/;.*/, ""); if (NF == 2) { print $$2; next } \
	split($$2, range, /[^0-9]+/); for (bit = range[3]; bit <= range[2]; bit++) print $$3 "[" bit "]" }' \
	$$dir/hdm.v 2>/dev/null | sort); \
echo "handoff: $$(echo "$$ports" | grep -c .) ports in hdm.v"; \
[ -n "$$ports" ] || fail=1; \
for view in hdm_slow.lib hdm_fast.lib hdm_shift_slow.lib hdm_shift_fast.lib hdm.lef hdm_pin_order.txt; do \
	[ -n "$$ports" ] || break; \
	case $$view in \
	*.lib) names=$$(sed -n 's/^ *pin("\(.*\)").*/\1/p' $$dir/$$view 2>/dev/null) ;; \
	*.lef) names=$$(awk '$$1 == "PIN" { name = $$2 } $$1 == "USE" && $$2 == "SIGNAL" { print name }' $$dir/$$view 2>/dev/null) ;; \
	*) names=$$(awk '$$1 ~ /^(west|north|east|south)$$/ { print $$5 }' $$dir/$$view 2>/dev/null) ;; \
	esac; \
	missing=$$(comm -23 <(echo "$$ports") <(echo "$$names" | sort)); \
	extra=$$(comm -13 <(echo "$$ports") <(echo "$$names" | sort)); \
	if [ -z "$$missing$$extra" ]; then echo "handoff: $$view names every port"; continue; fi; \
	fail=1; \
	echo "handoff: $$view: $$(echo "$$missing" | grep -c .) ports missing, $$(echo "$$extra" | grep -c .) names extra"; \
	echo "$$missing" | grep . | head -5 | sed 's/^/handoff:     missing /'; \
	echo "$$extra" | grep . | head -5 | sed 's/^/handoff:     extra /'; \
done; \
if [ $$fail = 0 ]; then echo "handoff: PASS"; else echo "handoff: FAIL"; exit 1; fi
endef

# One testbench run in the simulator, outside sign-off
# The clock gate's model is the project's own, and the SRAM's comes from the
# kit at run time.
TEST ?= workload
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: sim

sim:
	$(SIMULATE) -DFUNCTIONAL --top hdm_tb $(RTL) tb/hdm_stream_checker.sv tb/hdm_tb.sv $(SRAM_MODELS) \
		tests/models/sg13g2_slgcp_1.v +test=$(TEST) +period_ns=8.333 $(PLUSARGS)

# Release 1.1
# The normalized arctangent is a set of patches in eco/, applied to a copy of
# the sources in build/eco/src. The patched model writes the copy's vectors.
# Release 1.0 builds from the tree as it stands.
.PHONY: eco-source eco-synth eco-cases

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST := build/eco/synth/hdm.v

eco-source: build/eco/src.done
eco-synth: $(ECO_NETLIST)

build/stamps/eco-source.sha256: $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) \
		$(shell git ls-files tests) $(ECO_PATCHES) FORCE
	$(stamp)

# Copy, patch and generate the vectors
build/eco/src.done: build/stamps/eco-source.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/gen_cases.py
	touch $@

# The copy's vectors, as the patched model writes them again
eco-cases: build/eco/src.done
	cp -r $(ECO_SRC)/tests/cases build/eco/cases.kept
	python3 $(ECO_SRC)/model/gen_cases.py
	diff -r build/eco/cases.kept $(ECO_SRC)/tests/cases
	rm -rf build/eco/cases.kept
	@echo "eco-cases: vectors of release 1.1 match its model"

# The copy's RTL is written by the rule above
$(ECO_RTL): build/eco/src.done ;

build/stamps/eco-synth.sha256: build/eco/src.done $(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO_NETLIST): build/stamps/eco-synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE) $@ $(THREADS) $(ECO_RTL) 2>&1 | tee build/eco/synth/synth.log

# ECO layout of release 1.1
# The ECO netlist is release 1.0's routed netlist with the arctangent's
# narrowing and input cones replaced by those of the new synthesis, the new
# registers stitched into the chains and clocked from new leaves. The layout
# stage has release 1.0's routed database take it on. The cells of release
# 1.0 that it removed or moved must be exactly those that the sign-off
# configuration of release 1.1 lists.
.PHONY: eco-netlist eco-route eco-gds

ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

eco-netlist: build/eco/flow/eco.v
eco-route: build/eco/flow/route.def
eco-gds: build/eco/flow/hdm.gds

build/stamps/eco-netlist.sha256: $(ECO_NETLIST) build/flow/route.def flow/eco_netlist.py FORCE
	$(stamp)

build/stamps/eco-route.sha256: build/eco/flow/eco.v build/flow/route.def constraints/hdm_func.sdc \
		flow/eco.tcl flow/eco_except.py signoff/hdm-1.1-frozen.toml tools/tools.mk FORCE
	$(stamp)

build/stamps/eco-gds.sha256: build/eco/flow/route.def flow/gds.py FORCE
	$(stamp)

build/eco/flow/eco.v: build/stamps/eco-netlist.sha256
	@mkdir -p $(@D)
	python3 -u flow/eco_netlist.py --old build/flow/route.v --def build/flow/route.def --new $(ECO_NETLIST) \
		--liberty $(ECO_LIBERTY) --scope 'arctan\.input_' 'arctan\.narrow_' \
		--out $@ --report build/eco/flow/eco_netlist.txt 2>&1 | tee build/eco/flow/eco_netlist.log

build/eco/flow/route.def: build/stamps/eco-route.sha256
	$(LAYOUT) flow/eco.tcl 2>&1 | tee build/eco/flow/eco.log
	python3 flow/eco_except.py --start build/flow/route.def --final $@ \
		--netlist-report build/eco/flow/eco_netlist.txt --out build/eco/flow/frozen.toml \
		--cells build/eco/flow/eco_cells.txt
	@cmp -s build/eco/flow/frozen.toml signoff/hdm-1.1-frozen.toml || { \
		echo "eco: the removed and moved cells differ from signoff/hdm-1.1-frozen.toml"; \
		diff build/eco/flow/frozen.toml signoff/hdm-1.1-frozen.toml | head -20; rm -f $@; exit 1; }

build/eco/flow/hdm.gds: build/stamps/eco-gds.sha256
	python3 flow/gds.py build/eco/flow/route.def $@ 2>&1 | tee build/eco/flow/gds.log

# Own checks of release 1.1
# The chain order is compared with release 1.0's, and the paths through the
# new cells and into the new scan links are timed with the parasitics of the
# last full sign-off run of release 1.1.
.PHONY: eco-checks eco-chains eco-paths eco-scan-sim eco-reset-sim eco-layout-figures eco-tm2-check eco-arctan-gates

ECO_PARASITICS ?= build/signoff/hdm-1.1/parasitics

eco-checks: eco-chains eco-paths eco-scan-sim eco-reset-sim eco-layout-figures eco-tm2-check arctan-error \
		eco-arctan-gates eco-formal eco-timing-paths
	@echo "eco-checks: $(words $^) passed, 0 failed"

eco-chains:
	@mkdir -p build/own/eco
	python3 -u scripts/chain_order.py --before build/flow/route.v --after build/eco/flow/route.v 2>&1 \
		| tee build/own/eco/chain_order.log

# Report the stall paths, the worst paths of each clock and the leakage of
# release 1.1, as make timing-paths does for release 1.0
.PHONY: eco-timing-paths
eco-timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --def build/eco/flow/route.def \
		--parasitics $(ECO_PARASITICS) --out build/own/eco/timing_paths --target eco-timing-paths

eco-paths:
	@mkdir -p build/own/eco
	ECO_MODE=func ECO_CORNER=slow ECO_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef ECO_OUT=build/own/eco/paths_func_slow.txt \
		$(LAYOUT) scripts/eco_paths.tcl 2>&1 | tee build/own/eco/paths_func_slow.log
	ECO_MODE=func ECO_CORNER=fast ECO_SPEF=$(ECO_PARASITICS)/fast_1p32V_m40C.spef ECO_OUT=build/own/eco/paths_func_fast.txt \
		$(LAYOUT) scripts/eco_paths.tcl 2>&1 | tee build/own/eco/paths_func_fast.log
	ECO_MODE=shift ECO_CORNER=fast ECO_SPEF=$(ECO_PARASITICS)/fast_1p32V_m40C.spef ECO_OUT=build/own/eco/paths_shift_fast.txt \
		$(LAYOUT) scripts/eco_paths.tcl 2>&1 | tee build/own/eco/paths_shift_fast.log

eco-scan-sim:
	@mkdir -p build/own/eco
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --netlist build/eco/flow/route.v \
		--out build/own/eco/scan_sim 2>&1 | tee build/own/eco/scan_sim.log

eco-reset-sim:
	@mkdir -p build/own/eco
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --rtl $(ECO_RTL) --netlist build/eco/flow/route.v \
		--out build/own/eco/reset_sim 2>&1 | tee build/own/eco/reset_sim.log

eco-layout-figures:
	@mkdir -p build/own/eco
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --db build/eco/flow/route.odb \
		--spef build/eco/flow/route.spef --out build/own/eco/layout_figures 2>&1 | tee build/own/eco/layout_figures.log

# Run the directed arctangent case on the routed netlist of release 1.1
# Sign-off's gate-level runs take the twelve runs of the main bench only.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

eco-arctan-gates:
	@mkdir -p build/own/eco
	$(SIMULATE) -DFUNCTIONAL -nospecify --top hdm_tb $(CELL_MODELS) $(SRAM_MODELS) build/eco/flow/route.v \
		$(ECO_SRC)/tb/hdm_stream_checker.sv $(ECO_SRC)/tb/hdm_tb.sv +test=arctan +period_ns=8.333 2>&1 \
		| tee build/own/eco/arctan_gates.log
	@grep -q '^BENCH PASS' build/own/eco/arctan_gates.log || { echo "eco-arctan-gates: no BENCH PASS"; exit 1; }

eco-tm2-check:
	@mkdir -p build/own/eco
	python3 -u scripts/check_tm2.py build/eco/flow/hdm.gds --markers build/own/eco/tm2_check.lyrdb 2>&1 \
		| tee build/own/eco/tm2_check.log

# Hand-off views of release 1.1
# Built and checked as release 1.0's, from the ECO layout and the last full
# sign-off run of release 1.1. The abstract and the pin order must equal
# release 1.0's byte for byte, so that the chip's floorplan keeps its block.
.PHONY: eco-handoff

ECO_HANDOFF_SIGNOFF ?= build/signoff/hdm-1.1

eco-handoff: HANDOFF_DIR := build/eco/handoff
eco-handoff: build/eco/handoff/hdm.lef build/handoff/hdm.lef
	$(handoff_check)
	python3 -u scripts/check_lef.py --lef build/eco/handoff/hdm.lef --def build/eco/flow/route.def \
		--pin-order build/eco/handoff/hdm_pin_order.txt 2>&1 | tee build/eco/flow/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views build/eco/handoff --out build/eco/handoff_check \
		--signoff $(ECO_HANDOFF_SIGNOFF) --def build/eco/flow/route.def --sta "$(TIMER)" 2>&1 \
		| tee build/eco/flow/handoff_liberty_check.log
	@for view in hdm.lef hdm_pin_order.txt; do \
		if cmp -s build/eco/handoff/$$view build/handoff/$$view; then \
			echo "eco-handoff: $$view equals release 1.0's"; \
		else echo "eco-handoff: FAIL, $$view differs from release 1.0's"; exit 1; fi; \
	done
	@echo "eco-handoff: PASS"

build/stamps/eco-handoff.sha256: build/eco/flow/hdm.gds build/eco/flow/route.def constraints/hdm_func.sdc \
		constraints/hdm_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

build/eco/handoff/hdm.lef: build/stamps/eco-handoff.sha256
	rm -rf build/eco/handoff
	mkdir -p build/eco/handoff
	cp build/eco/flow/hdm.gds build/eco/handoff/hdm.gds
	cp build/eco/flow/route.v build/eco/handoff/hdm.v
	HANDOFF_FROM=build/eco/flow HANDOFF_OUT=build/eco/handoff HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl \
		2>&1 | tee build/eco/flow/handoff_extract.log
	for view in slow:func fast:func slow:shift fast:shift; do \
		HANDOFF_FROM=build/eco/flow HANDOFF_OUT=build/eco/handoff HANDOFF_CORNER=$${view%:*} \
			HANDOFF_MODE=$${view#*:} $(LAYOUT) flow/handoff.tcl 2>&1 \
			| tee build/eco/flow/handoff_$${view#*:}_$${view%:*}.log || exit 1; \
	done
	HANDOFF_ODB=build/eco/flow/route.odb HANDOFF_LEF=build/eco/handoff/hdm.lef $(LAYOUT) scripts/lef_antenna.tcl \
		2>&1 | tee build/eco/flow/handoff_antenna.log
	python3 scripts/pin_order.py build/eco/flow/route.def build/eco/handoff/hdm_pin_order.txt

# Picture of release 1.1 with the added cells in red and the reused ones in blue
.PHONY: eco-picture
eco-picture: runs/eco.png

build/stamps/eco-picture.sha256: build/eco/flow/route.def build/flow/route.def flow/eco_picture.py FORCE
	$(stamp)

runs/eco.png: build/stamps/eco-picture.sha256
	python3 flow/eco_picture.py --out build/eco/flow/eco.png 2>&1 | tee build/eco/flow/eco_picture.log
	convert build/eco/flow/eco.png -colors 32 -set comment "make eco-picture, from build/eco/flow/route.def" PNG8:$@

# Release 1.2, the 140 MHz grade
# The grade's RTL is release 1.1's with the files of grade/rtl put in their
# place, in build/grade/src. Its testbench, model and vectors are release
# 1.1's. The flow runs with the grade's settings, which keep release 1.0's
# outline and write into build/grade.
.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-gds grade-trial

GRADE_SRC := build/grade/src
GRADE_FILES := $(sort $(wildcard grade/rtl/*.sv))
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL))
GRADE_SDC := constraints/hdm-140_func.sdc
GRADE_NETLIST := build/grade/synth/hdm.v
GRADE_LAYOUT = FLOW_SETTINGS=flow/hdm-140.tcl $(LAYOUT)
GRADE_FLOW := build/grade/flow
GRADE_FINAL := build/grade/eco

grade-source: build/grade/src.done
grade-synth: $(GRADE_NETLIST)
grade-floorplan: $(GRADE_FLOW)/floorplan.def
grade-place: $(GRADE_FLOW)/place.def
grade-cts: $(GRADE_FLOW)/cts.def
grade-route: $(GRADE_FLOW)/route.def
grade-eco: $(GRADE_FINAL)/route.def
grade-gds: $(GRADE_FINAL)/hdm.gds

build/stamps/grade-source.sha256: build/eco/src.done $(ECO_RTL) $(GRADE_FILES) FORCE
	$(stamp)

build/grade/src.done: build/stamps/grade-source.sha256
	rm -rf $(GRADE_SRC) $@
	mkdir -p $(GRADE_SRC)/rtl
	cp $(ECO_RTL) $(GRADE_SRC)/rtl/
	$(if $(GRADE_FILES),cp $(GRADE_FILES) $(GRADE_SRC)/rtl/)
	touch $@

$(GRADE_RTL): build/grade/src.done ;

build/stamps/grade-synth.sha256: build/grade/src.done $(GRADE_RTL) $(GRADE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/grade-floorplan.sha256: $(GRADE_NETLIST) $(GRADE_SDC) flow/config.tcl flow/hdm-140.tcl flow/setup.tcl \
		flow/floorplan.tcl flow/scan.tcl flow/pins_kept.tcl build/flow/route.def flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/grade-place.sha256: $(GRADE_FLOW)/floorplan.def $(GRADE_SDC) flow/config.tcl flow/hdm-140.tcl \
		flow/setup.tcl flow/scan.tcl flow/place.tcl flow/checks.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/grade-cts.sha256: $(GRADE_FLOW)/place.def $(GRADE_SDC) flow/config.tcl flow/hdm-140.tcl \
		flow/corners.tcl flow/cts.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/grade-route.sha256: $(GRADE_FLOW)/cts.def $(GRADE_SDC) flow/config.tcl flow/hdm-140.tcl \
		flow/corners.tcl flow/route.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/grade-eco.sha256: $(GRADE_FLOW)/route.def $(GRADE_SDC) flow/config.tcl flow/hdm-140.tcl \
		flow/route_eco.tcl tools/tools.mk FORCE
	$(stamp)

build/stamps/grade-gds.sha256: $(GRADE_FINAL)/route.def flow/gds.py FORCE
	$(stamp)

$(GRADE_NETLIST): build/stamps/grade-synth.sha256
	@mkdir -p $(@D)
	SYNTH_SDC=$(GRADE_SDC) $(SYNTHESIZE) $@ $(THREADS) $(GRADE_RTL) 2>&1 | tee build/grade/synth/synth.log

$(GRADE_FLOW)/floorplan.def: build/stamps/grade-floorplan.sha256
	@mkdir -p $(@D)
	$(GRADE_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(GRADE_FLOW)/floorplan.log

$(GRADE_FLOW)/place.def: build/stamps/grade-place.sha256
	$(GRADE_LAYOUT) flow/place.tcl 2>&1 | tee $(GRADE_FLOW)/place.log

$(GRADE_FLOW)/cts.def: build/stamps/grade-cts.sha256
	$(GRADE_LAYOUT) flow/cts.tcl 2>&1 | tee $(GRADE_FLOW)/cts.log

$(GRADE_FLOW)/route.def: build/stamps/grade-route.sha256
	$(GRADE_LAYOUT) flow/route.tcl 2>&1 | tee $(GRADE_FLOW)/route.log

# Fix the last timing misses on the routed database
$(GRADE_FINAL)/route.def: build/stamps/grade-eco.sha256
	@mkdir -p $(@D)
	$(GRADE_LAYOUT) flow/route_eco.tcl 2>&1 | tee $(GRADE_FINAL)/route_eco.log

$(GRADE_FINAL)/hdm.gds: build/stamps/grade-gds.sha256
	python3 flow/gds.py $(GRADE_FINAL)/route.def $@ 2>&1 | tee $(GRADE_FINAL)/gds.log

# Trial of release 1.1's RTL at 7.142 ns
# Synthesis and placement with the grade's constraints, settings and outline,
# then the worst placed path into each unit. The clock tree and routing of the
# trial follow, to see what placement does not.
TRIAL := build/grade/trial

grade-trial: build/eco/src.done
	@mkdir -p $(TRIAL)/synth $(TRIAL)/flow
	SYNTH_SDC=$(GRADE_SDC) $(SYNTHESIZE) $(TRIAL)/synth/hdm.v $(THREADS) $(ECO_RTL) 2>&1 | tee $(TRIAL)/synth/synth.log
	GRADE_DIR=$(TRIAL) $(GRADE_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(TRIAL)/flow/floorplan.log
	GRADE_DIR=$(TRIAL) $(GRADE_LAYOUT) flow/place.tcl 2>&1 | tee $(TRIAL)/flow/place.log
	GRADE_DIR=$(TRIAL) UNIT_PATHS=$(TRIAL)/paths_by_unit.txt $(GRADE_LAYOUT) scripts/unit_paths.tcl 2>&1 \
		| tee $(TRIAL)/unit_paths.log
	GRADE_DIR=$(TRIAL) $(GRADE_LAYOUT) flow/cts.tcl 2>&1 | tee $(TRIAL)/flow/cts.log
	GRADE_DIR=$(TRIAL) $(GRADE_LAYOUT) flow/route.tcl 2>&1 | tee $(TRIAL)/flow/route.log

# Checks of the grade
.PHONY: grade-bench grade-mutants grade-early grade-equivalence

grade-bench: SIGNOFF = signoff run signoff/hdm-140.toml -j $(THREADS)
grade-bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
grade-mutants: SIGNOFF = signoff run signoff/hdm-140.toml -j $(THREADS)
grade-mutants: SIGNOFF_ARGS = --only mutants
grade-early: SIGNOFF = signoff run signoff/hdm-140.toml -j $(THREADS)
grade-early: SIGNOFF_ARGS = --early $(GRADE_FLOW)/place.def

grade-bench grade-mutants: build/grade/src.done
	$(signoff_run)

grade-early: $(GRADE_FLOW)/place.def
	$(signoff_run)

grade-equivalence: $(GRADE_FLOW)/place.def
	$(EQUIVALENCE) $(GRADE_NETLIST) $(GRADE_FLOW)/place.v build/grade/equivalence $(GRADE_RTL) 2>&1 \
		| tee build/grade/equivalence.log

# Sign-off of the grade
# The frozen table compares the grade's pins with release 1.0's routed DEF.
signoff-140: $(GRADE_FINAL)/hdm.gds build/flow/route.def build/handoff/hdm.lef
	@mkdir -p build/signoff
	signoff run signoff/hdm-140.toml -j $(THREADS) --out build/signoff/hdm-140 2>&1 | tee build/signoff/hdm-140.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' build/signoff/hdm-140.log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) grade-checks grade-handoff grade-handoff-damage

# Own checks of the grade
# They judge the grade's layout as last built and the parasitics of its last
# full sign-off run.
.PHONY: grade-checks grade-scan-sim grade-reset-sim grade-layout-figures grade-tm2-check grade-arctan-gates \
	grade-timing-paths

GRADE_PARASITICS ?= build/signoff/hdm-140/parasitics

grade-checks: grade-scan-sim grade-reset-sim grade-layout-figures grade-tm2-check grade-arctan-gates \
		grade-timing-paths grade-block-end grade-port-paths grade-products grade-sram-sides grade-margins \
		grade-formal
	@echo "grade-checks: $(words $^) passed, 0 failed"

grade-scan-sim:
	@mkdir -p build/own/grade
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --netlist $(GRADE_FINAL)/route.v \
		--out build/own/grade/scan_sim 2>&1 | tee build/own/grade/scan_sim.log

grade-reset-sim: build/grade/src.done
	@mkdir -p build/own/grade
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --rtl $(GRADE_RTL) --netlist $(GRADE_FINAL)/route.v \
		--out build/own/grade/reset_sim 2>&1 | tee build/own/grade/reset_sim.log

# The SRAM clocks must lead their interface registers by 1.0 to 1.5 ns at the
# slow corner, around the grade's 1.2 ns
grade-layout-figures:
	@mkdir -p build/own/grade
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --db $(GRADE_FINAL)/route.odb \
		--spef $(GRADE_FINAL)/route.spef --constraints constraints/hdm-140 --advance 1.0 1.5 \
		--out build/own/grade/layout_figures 2>&1 | tee build/own/grade/layout_figures.log

grade-tm2-check:
	@mkdir -p build/own/grade
	python3 -u scripts/check_tm2.py $(GRADE_FINAL)/hdm.gds --markers build/own/grade/tm2_check.lyrdb 2>&1 \
		| tee build/own/grade/tm2_check.log

# Run the directed arctangent case on the grade's routed netlist
grade-arctan-gates:
	@mkdir -p build/own/grade
	$(SIMULATE) -DFUNCTIONAL -nospecify --top hdm_tb $(CELL_MODELS) $(SRAM_MODELS) $(GRADE_FINAL)/route.v \
		$(ECO_SRC)/tb/hdm_stream_checker.sv $(ECO_SRC)/tb/hdm_tb.sv +test=arctan +period_ns=7.142 2>&1 \
		| tee build/own/grade/arctan_gates.log
	@grep -q '^BENCH PASS' build/own/grade/arctan_gates.log || { echo "grade-arctan-gates: no BENCH PASS"; exit 1; }

# Hold every cell between a functional port and its registers to an edge of
# 0.5 ns at the slow corner, with the sign-off parasitics, so that no port
# path hangs on a cell too weak for its load
.PHONY: grade-port-paths
grade-port-paths:
	@mkdir -p build/own/grade
	PORTS_DB=$(GRADE_FINAL)/route.odb PORTS_SDC=constraints/hdm-140_func.sdc \
		PORTS_SPEF=$(GRADE_PARASITICS)/slow_1p08V_125C.spef PORTS_SLEW_NS=0.5 \
		PORTS_OUT=build/own/grade/port_paths.txt $(LAYOUT) scripts/port_paths.tcl 2>&1 \
		| tee build/own/grade/port_paths.log

grade-timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --def $(GRADE_FINAL)/route.def \
		--parasitics $(GRADE_PARASITICS) --constraints constraints/hdm-140 --out build/own/grade/timing_paths \
		--target grade-timing-paths

# Hand-off views of the grade
# Built and checked as release 1.0's, from the grade's layout and its last full
# sign-off run. The pin order must equal release 1.0's byte for byte, and the
# abstract must equal it but for the pins' antenna figures, which follow the
# grade's own port nets.
.PHONY: grade-handoff grade-handoff-damage

GRADE_HANDOFF := build/grade/handoff
GRADE_HANDOFF_SIGNOFF ?= build/signoff/hdm-140
GRADE_VIEWS = HANDOFF_FROM=$(GRADE_FINAL) HANDOFF_OUT=$(GRADE_HANDOFF) HANDOFF_CONSTRAINTS=constraints/hdm-140

grade-handoff: HANDOFF_DIR := $(GRADE_HANDOFF)
grade-handoff: $(GRADE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	$(handoff_check)
	python3 -u scripts/check_lef.py --lef $(GRADE_HANDOFF)/hdm.lef --def $(GRADE_FINAL)/route.def \
		--pin-order $(GRADE_HANDOFF)/hdm_pin_order.txt --same-as build/handoff/hdm.lef \
		--same-order-as build/handoff/hdm_pin_order.txt 2>&1 | tee $(GRADE_FINAL)/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views $(GRADE_HANDOFF) --out build/grade/handoff_check \
		--signoff $(GRADE_HANDOFF_SIGNOFF) --def $(GRADE_FINAL)/route.def --constraints constraints/hdm-140 \
		--sta "$(TIMER)" 2>&1 | tee $(GRADE_FINAL)/handoff_liberty_check.log
	@echo "grade-handoff: PASS"

# Damage copies of the grade's views, a moved pin among them, and see every
# check fail on them
grade-handoff-damage: $(GRADE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	python3 -u scripts/damage_views.py build/grade/handoff_damage/lef --lef $(GRADE_HANDOFF)/hdm.lef \
		--pin-order $(GRADE_HANDOFF)/hdm_pin_order.txt --def $(GRADE_FINAL)/route.def \
		--same-as build/handoff/hdm.lef --same-order-as build/handoff/hdm_pin_order.txt 2>&1 \
		| tee $(GRADE_FINAL)/handoff_damage_lef.log
	python3 -u scripts/damage_liberty.py --views $(GRADE_HANDOFF) --out build/grade/handoff_damage/liberty -- \
		--signoff $(GRADE_HANDOFF_SIGNOFF) --def $(GRADE_FINAL)/route.def --constraints constraints/hdm-140 \
		--sta "$(TIMER)" 2>&1 | tee $(GRADE_FINAL)/handoff_damage_liberty.log

build/stamps/grade-handoff.sha256: $(GRADE_FINAL)/hdm.gds $(GRADE_FINAL)/route.def constraints/hdm-140_func.sdc \
		constraints/hdm-140_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(GRADE_HANDOFF)/hdm.lef: build/stamps/grade-handoff.sha256
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)
	cp $(GRADE_FINAL)/hdm.gds $(GRADE_HANDOFF)/hdm.gds
	cp $(GRADE_FINAL)/route.v $(GRADE_HANDOFF)/hdm.v
	$(GRADE_VIEWS) HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl 2>&1 | tee $(GRADE_FINAL)/handoff_extract.log
	for view in slow:func fast:func slow:shift fast:shift; do \
		$(GRADE_VIEWS) HANDOFF_CORNER=$${view%:*} HANDOFF_MODE=$${view#*:} $(LAYOUT) flow/handoff.tcl 2>&1 \
			| tee $(GRADE_FINAL)/handoff_$${view#*:}_$${view%:*}.log || exit 1; \
	done
	HANDOFF_ODB=$(GRADE_FINAL)/route.odb HANDOFF_LEF=$(GRADE_HANDOFF)/hdm.lef $(LAYOUT) scripts/lef_antenna.tcl \
		2>&1 | tee $(GRADE_FINAL)/handoff_antenna.log
	python3 scripts/pin_order.py $(GRADE_FINAL)/route.def $(GRADE_HANDOFF)/hdm_pin_order.txt

# See the block-end assertion fire once
# A copy of the grade's RTL ends the block one tick early, which must stop the
# workload run on the assertion that nothing is in flight at the block end.
.PHONY: grade-block-end
grade-block-end: build/grade/src.done
	rm -rf build/grade/block_end
	mkdir -p build/grade/block_end build/own/grade
	cp $(GRADE_RTL) build/grade/block_end/
	sed -i "s/DRAIN_TICKS = 12'd44;/DRAIN_TICKS = 12'd43;/" build/grade/block_end/hdm_sequencer.sv
	grep -q "DRAIN_TICKS = 12'd43;" build/grade/block_end/hdm_sequencer.sv
	! $(SIMULATE) -DFUNCTIONAL --top hdm_tb $(patsubst $(GRADE_SRC)/rtl/%,build/grade/block_end/%,$(GRADE_RTL)) \
		$(ECO_SRC)/tb/hdm_stream_checker.sv $(ECO_SRC)/tb/hdm_tb.sv $(SRAM_MODELS) tests/models/sg13g2_slgcp_1.v \
		+test=workload +period_ns=7.142 > build/own/grade/block_end.log 2>&1
	grep -m3 "block end at tick" build/own/grade/block_end.log
	@echo "grade-block-end: PASS, the assertion fired with the block end one tick early"

# Compare the grade's mixer and filter products with release 1.1's for every
# pair of operands
.PHONY: grade-products

grade-products: build/eco/src.done
	@mkdir -p build/own/grade
	python3 -u scripts/lane_products.py --release $(ECO_SRC)/rtl/hdm_lane.sv --grade grade/rtl/hdm_lane.sv \
		--out build/own/grade/lane_products 2>&1 | tee build/own/grade/lane_products.log

# Picture of the grade's routed layout
.PHONY: grade-picture
grade-picture: runs/grade.png

build/stamps/grade-picture.sha256: $(GRADE_FINAL)/route.def flow/route_picture.tcl flow/hdm-140.tcl tools/tools.mk FORCE
	$(stamp)

runs/grade.png: build/stamps/grade-picture.sha256
	FLOW_SETTINGS=flow/hdm-140.tcl $(PICTURE) flow/route_picture.tcl 2>&1 | tee $(GRADE_FINAL)/route_picture.log
	convert $(GRADE_FINAL)/routed.png -colors 32 -set comment "make grade-picture, from $(GRADE_FINAL)/route.def" PNG8:$@

# Ends within a tenth of the period, by unit
# The grade's final layout with the sign-off parasitics at the slow corner
# shows what a clock 10% faster would meet first.
.PHONY: grade-margins
grade-margins:
	@mkdir -p build/own/grade
	UNIT_DEF=$(GRADE_FINAL)/route.def UNIT_SPEF=$(GRADE_PARASITICS)/slow_1p08V_125C.spef UNIT_BOUND=0.714 \
		UNIT_PATHS=build/own/grade/margins.txt $(GRADE_LAYOUT) scripts/unit_paths.tcl 2>&1 \
		| tee build/own/grade/margins.log

# Worst SRAM read and input paths at both corners, with the sign-off
# parasitics, which the SRAM clock advance trades against each other
.PHONY: grade-sram-sides
grade-sram-sides:
	@mkdir -p build/own/grade
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		SIDES_CORNER=$${view%:*} SIDES_DB=$(GRADE_FINAL)/route.odb SIDES_SDC=constraints/hdm-140_func.sdc \
			SIDES_SPEF=$(GRADE_PARASITICS)/$${view#*:}.spef SIDES_OUT=build/own/grade/sram_sides_$${view%:*}.txt \
			$(LAYOUT) scripts/sram_sides.tcl 2>&1 | tee build/own/grade/sram_sides_$${view%:*}.log || exit 1; \
	done

# Prove the grade's surviving arctangent mutant unobservable, as for release
# 1.1, beside a control mutant that must be caught
.PHONY: grade-formal
grade-formal: build/grade/src.done
	python3 -u scripts/formal_mutants.py --release 1.2 --out build/grade/formal 2>&1 | tee build/grade/formal.log

# Release 1.3, the power-recovered 120 MHz block
# Release 1.3's RTL is release 1.1's with the files of power/rtl put in their
# place, in build/power/src. Its testbench, model and vectors are release
# 1.1's. The flow runs with the settings of flow/hdm-1.3.tcl at 8.333 ns, in
# release 1.0's outline with its pins, and writes into build/power. A recovery
# stage on the routed database gives back the cells that repair grew where
# the slack allows, before the timing ECO. POWER_DIR=build/power/trial takes
# every stage and check below to the trial, which builds release 1.1's RTL
# unchanged, with stamps of its own.
.PHONY: power-source power-synth power-floorplan power-place power-cts power-route power-recover power-eco \
	power-gds power-trial

POWER_DIR ?= build/power
POWER_TRIAL := build/power/trial
POWER_NAME := $(subst /,-,$(patsubst build/%,%,$(POWER_DIR)))
POWER_STAMPS := build/stamps/$(POWER_NAME)
POWER_SRC := build/power/src
POWER_FILES := $(sort $(wildcard power/rtl/*.sv))
POWER_RTL := $(patsubst rtl/%,$(POWER_SRC)/rtl/%,$(RTL))
POWER_SDC := constraints/hdm_func.sdc
POWER_SETTINGS := flow/hdm-1.3.tcl
POWER_LAYOUT = POWER_DIR=$(POWER_DIR) FLOW_SETTINGS=$(POWER_SETTINGS) $(LAYOUT)
POWER_NETLIST := $(POWER_DIR)/synth/hdm.v
POWER_FLOW := $(POWER_DIR)/flow
POWER_RECOVER := $(POWER_DIR)/recover
POWER_FINAL := $(POWER_DIR)/eco

# RTL and design of the trial or of release 1.3
ifeq ($(POWER_DIR),$(POWER_TRIAL))
POWER_INPUT := $(ECO_RTL)
POWER_INPUT_DONE := build/eco/src.done
POWER_DESIGN := eco/design.json
else
POWER_INPUT := $(POWER_RTL)
POWER_INPUT_DONE := build/power/src.done
POWER_DESIGN := power/design.json
endif

power-source: build/power/src.done
power-synth: $(POWER_NETLIST)
power-floorplan: $(POWER_FLOW)/floorplan.def
power-place: $(POWER_FLOW)/place.def
power-cts: $(POWER_FLOW)/cts.def
power-route: $(POWER_FLOW)/route.def
power-recover: $(POWER_RECOVER)/route.def
power-eco: $(POWER_FINAL)/route.def
power-gds: $(POWER_FINAL)/hdm.gds

build/stamps/power-source.sha256: build/eco/src.done $(ECO_RTL) $(POWER_FILES) FORCE
	$(stamp)

# Copy release 1.1's RTL and put the files of power/rtl in their place
# A file that release 1.1 does not have would be left out of synthesis, so
# it stops the copy.
build/power/src.done: build/stamps/power-source.sha256
	rm -rf $(POWER_SRC) $@
	mkdir -p $(POWER_SRC)/rtl
	cp $(ECO_RTL) $(POWER_SRC)/rtl/
	for file in $(POWER_FILES); do \
		if [ ! -f $(ECO_SRC)/rtl/$$(basename $$file) ]; then \
			echo "power: $$file replaces no file of release 1.1"; exit 1; \
		fi; \
		cp $$file $(POWER_SRC)/rtl/; \
	done
	touch $@

$(POWER_RTL): build/power/src.done ;

$(POWER_STAMPS)-synth.sha256: $(POWER_INPUT_DONE) $(POWER_INPUT) $(POWER_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-floorplan.sha256: $(POWER_NETLIST) $(POWER_SDC) flow/config.tcl $(POWER_SETTINGS) flow/setup.tcl \
		flow/floorplan.tcl flow/scan.tcl flow/pins_kept.tcl build/flow/route.def flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-place.sha256: $(POWER_FLOW)/floorplan.def $(POWER_SDC) flow/config.tcl $(POWER_SETTINGS) \
		flow/setup.tcl flow/scan.tcl flow/place.tcl flow/checks.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-cts.sha256: $(POWER_FLOW)/place.def $(POWER_SDC) flow/config.tcl $(POWER_SETTINGS) \
		flow/corners.tcl flow/cts.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-route.sha256: $(POWER_FLOW)/cts.def $(POWER_SDC) flow/config.tcl $(POWER_SETTINGS) \
		flow/corners.tcl flow/route.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-recover.sha256: $(POWER_FLOW)/route.def $(POWER_SDC) flow/config.tcl $(POWER_SETTINGS) \
		flow/route_recover.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-eco.sha256: $(POWER_RECOVER)/route.def $(POWER_SDC) flow/config.tcl $(POWER_SETTINGS) \
		flow/route_eco.tcl scripts/port_cone.tcl tools/tools.mk FORCE
	$(stamp)

$(POWER_STAMPS)-gds.sha256: $(POWER_FINAL)/route.def flow/gds.py FORCE
	$(stamp)

$(POWER_NETLIST): $(POWER_STAMPS)-synth.sha256
	@mkdir -p $(@D)
	SYNTH_SDC=$(POWER_SDC) $(SYNTHESIZE) $@ $(THREADS) $(POWER_INPUT) 2>&1 | tee $(@D)/synth.log

$(POWER_FLOW)/floorplan.def: $(POWER_STAMPS)-floorplan.sha256
	@mkdir -p $(@D)
	$(POWER_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(POWER_FLOW)/floorplan.log

$(POWER_FLOW)/place.def: $(POWER_STAMPS)-place.sha256
	$(POWER_LAYOUT) flow/place.tcl 2>&1 | tee $(POWER_FLOW)/place.log

$(POWER_FLOW)/cts.def: $(POWER_STAMPS)-cts.sha256
	$(POWER_LAYOUT) flow/cts.tcl 2>&1 | tee $(POWER_FLOW)/cts.log

$(POWER_FLOW)/route.def: $(POWER_STAMPS)-route.sha256
	$(POWER_LAYOUT) flow/route.tcl 2>&1 | tee $(POWER_FLOW)/route.log

# Recover power on the routed database
$(POWER_RECOVER)/route.def: $(POWER_STAMPS)-recover.sha256
	@mkdir -p $(@D)
	$(POWER_LAYOUT) flow/route_recover.tcl 2>&1 | tee $(POWER_RECOVER)/route_recover.log

# Fix the last timing misses on the recovered database
$(POWER_FINAL)/route.def: $(POWER_STAMPS)-eco.sha256
	@mkdir -p $(@D)
	$(POWER_LAYOUT) flow/route_eco.tcl 2>&1 | tee $(POWER_FINAL)/route_eco.log

$(POWER_FINAL)/hdm.gds: $(POWER_STAMPS)-gds.sha256
	python3 flow/gds.py $(POWER_FINAL)/route.def $@ 2>&1 | tee $(POWER_FINAL)/gds.log

# Trial of release 1.1's RTL
# Synthesis and placement at 8.333 ns with release 1.3's settings, then the
# worst placed path into each unit, the clock tree and routing. Recovery, the
# timing ECO and the GDS follow with POWER_DIR=build/power/trial.
power-trial: build/eco/src.done
	$(MAKE) power-place POWER_DIR=$(POWER_TRIAL)
	POWER_DIR=$(POWER_TRIAL) UNIT_PATHS=$(POWER_TRIAL)/paths_by_unit.txt FLOW_SETTINGS=$(POWER_SETTINGS) \
		$(LAYOUT) scripts/unit_paths.tcl 2>&1 | tee $(POWER_TRIAL)/unit_paths.log
	$(MAKE) power-route POWER_DIR=$(POWER_TRIAL)

# Checks of release 1.3
.PHONY: power-bench power-mutants power-early power-equivalence

# Each run writes into build/signoff/hdm-1.3 with the check's name behind it,
# hdm-1.3-bench for power-bench and hdm-1.3-trial-bench for the trial's.
POWER_SIGNOFF = signoff run signoff/hdm-1.3.toml -D build=$(POWER_DIR) -D design=$(POWER_DESIGN) -j $(THREADS)
POWER_SIGNOFF_OUT := build/signoff/hdm-1.3$(patsubst power%,%,$(POWER_NAME))

define power_signoff_run
@mkdir -p build/signoff
$(POWER_SIGNOFF) $(SIGNOFF_ARGS) --out $(POWER_SIGNOFF_OUT)-$(@:power-%=%) 2>&1 | tee $(POWER_SIGNOFF_OUT)-$(@:power-%=%).log
@grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\) ' $(POWER_SIGNOFF_OUT)-$(@:power-%=%).log || { echo "$@: no passing verdict"; exit 1; }
endef

power-bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
power-mutants: SIGNOFF_ARGS = --only mutants
power-early: SIGNOFF_ARGS = --early $(POWER_FLOW)/place.def

power-bench power-mutants: $(POWER_INPUT_DONE)
	$(power_signoff_run)

power-early: $(POWER_FLOW)/place.def
	$(power_signoff_run)

power-equivalence: $(POWER_FLOW)/place.def
	$(EQUIVALENCE) $(POWER_NETLIST) $(POWER_FLOW)/place.v $(POWER_DIR)/equivalence $(POWER_INPUT) 2>&1 \
		| tee $(POWER_DIR)/equivalence.log

# Sign-off of release 1.3
# The frozen table compares the pins with release 1.0's routed DEF.
.PHONY: signoff-1.3

signoff-1.3: $(POWER_FINAL)/hdm.gds build/flow/route.def build/handoff/hdm.lef
	@mkdir -p build/signoff
	$(POWER_SIGNOFF) --out $(POWER_SIGNOFF_OUT) 2>&1 | tee $(POWER_SIGNOFF_OUT).log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' $(POWER_SIGNOFF_OUT).log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) power-checks power-handoff power-handoff-damage POWER_DIR=$(POWER_DIR)

# Own checks of release 1.3
# They judge the layout as last built and the parasitics of its last full
# sign-off run.
.PHONY: power-checks power-scan-sim power-reset-sim power-layout-figures power-tm2-check power-arctan-gates \
	power-timing-paths power-port-paths power-sram-sides power-clock-gates

POWER_OWN := build/own/$(subst -,/,$(POWER_NAME))
POWER_PARASITICS ?= $(POWER_SIGNOFF_OUT)/parasitics

power-checks: power-scan-sim power-reset-sim power-layout-figures power-tm2-check power-arctan-gates \
		power-timing-paths power-port-paths power-sram-sides power-clock-gates power-formal
	@echo "power-checks: $(words $^) passed, 0 failed"

power-scan-sim:
	@mkdir -p $(POWER_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --netlist $(POWER_FINAL)/route.v \
		--out $(POWER_OWN)/scan_sim 2>&1 | tee $(POWER_OWN)/scan_sim.log

power-reset-sim: $(POWER_INPUT_DONE)
	@mkdir -p $(POWER_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --rtl $(POWER_INPUT) --netlist $(POWER_FINAL)/route.v \
		--out $(POWER_OWN)/reset_sim 2>&1 | tee $(POWER_OWN)/reset_sim.log

# The SRAM clocks must lead their interface registers by release 1.0's 0.7
# to 1.2 ns at the slow corner
power-layout-figures:
	@mkdir -p $(POWER_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --db $(POWER_FINAL)/route.odb \
		--spef $(POWER_FINAL)/route.spef --constraints constraints/hdm --advance 0.7 1.2 \
		--out $(POWER_OWN)/layout_figures 2>&1 | tee $(POWER_OWN)/layout_figures.log

power-tm2-check:
	@mkdir -p $(POWER_OWN)
	python3 -u scripts/check_tm2.py $(POWER_FINAL)/hdm.gds --markers $(POWER_OWN)/tm2_check.lyrdb 2>&1 \
		| tee $(POWER_OWN)/tm2_check.log

# Run the directed arctangent case on the routed netlist
power-arctan-gates:
	@mkdir -p $(POWER_OWN)
	$(SIMULATE) -DFUNCTIONAL -nospecify --top hdm_tb $(CELL_MODELS) $(SRAM_MODELS) $(POWER_FINAL)/route.v \
		$(ECO_SRC)/tb/hdm_stream_checker.sv $(ECO_SRC)/tb/hdm_tb.sv +test=arctan +period_ns=8.333 2>&1 \
		| tee $(POWER_OWN)/arctan_gates.log
	@grep -q '^BENCH PASS' $(POWER_OWN)/arctan_gates.log || { echo "power-arctan-gates: no BENCH PASS"; exit 1; }

power-timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --def $(POWER_FINAL)/route.def \
		--parasitics $(POWER_PARASITICS) --constraints constraints/hdm --out $(POWER_OWN)/timing_paths \
		--target power-timing-paths

# Hold every cell between a functional port and its registers to an edge of
# 0.5 ns at the slow corner, with the sign-off parasitics
power-port-paths:
	@mkdir -p $(POWER_OWN)
	PORTS_DB=$(POWER_FINAL)/route.odb PORTS_SDC=$(POWER_SDC) \
		PORTS_SPEF=$(POWER_PARASITICS)/slow_1p08V_125C.spef PORTS_SLEW_NS=0.5 \
		PORTS_OUT=$(POWER_OWN)/port_paths.txt $(LAYOUT) scripts/port_paths.tcl 2>&1 \
		| tee $(POWER_OWN)/port_paths.log

# Worst SRAM read and input paths at both corners, with the sign-off
# parasitics, which the SRAM clock advance trades against each other
power-sram-sides:
	@mkdir -p $(POWER_OWN)
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		SIDES_CORNER=$${view%:*} SIDES_DB=$(POWER_FINAL)/route.odb SIDES_SDC=$(POWER_SDC) \
			SIDES_SPEF=$(POWER_PARASITICS)/$${view#*:}.spef SIDES_OUT=$(POWER_OWN)/sram_sides_$${view%:*}.txt \
			$(LAYOUT) scripts/sram_sides.tcl 2>&1 | tee $(POWER_OWN)/sram_sides_$${view%:*}.log || exit 1; \
	done

# Clock trees and clock gates of the routed layout
# Sinks, insertion delay and skew of every clock and of every gate's output,
# each gate's distance from its sinks, and the SRAM clock advance, at both
# corners with the layout's own extraction.
power-clock-gates:
	@mkdir -p $(POWER_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/clock_gates.py --db $(POWER_FINAL)/route.odb \
		--spef $(POWER_FINAL)/route.spef --constraints constraints/hdm --out $(POWER_OWN)/clock_gates 2>&1 \
		| tee $(POWER_OWN)/clock_gates.log

# Prove the surviving mutants of release 1.3 unobservable, each beside a
# control mutant that must be caught
.PHONY: power-formal
power-formal: build/power/src.done
	python3 -u scripts/formal_mutants.py --release 1.3 --out build/power/formal 2>&1 | tee build/power/formal.log

# Hand-off views of release 1.3
# Built and checked as the grade's, from release 1.3's layout and its last
# full sign-off run. The pin order must equal release 1.0's byte for byte, and
# the abstract must equal it but for the pins' antenna figures.
.PHONY: power-handoff power-handoff-damage

POWER_HANDOFF := $(POWER_DIR)/handoff
POWER_HANDOFF_SIGNOFF ?= $(POWER_SIGNOFF_OUT)
POWER_VIEWS = HANDOFF_FROM=$(POWER_FINAL) HANDOFF_OUT=$(POWER_HANDOFF) HANDOFF_CONSTRAINTS=constraints/hdm

power-handoff: HANDOFF_DIR := $(POWER_HANDOFF)
power-handoff: $(POWER_HANDOFF)/hdm.lef build/handoff/hdm.lef
	$(handoff_check)
	python3 -u scripts/check_lef.py --lef $(POWER_HANDOFF)/hdm.lef --def $(POWER_FINAL)/route.def \
		--pin-order $(POWER_HANDOFF)/hdm_pin_order.txt --same-as build/handoff/hdm.lef \
		--same-order-as build/handoff/hdm_pin_order.txt 2>&1 | tee $(POWER_FINAL)/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views $(POWER_HANDOFF) --out $(POWER_DIR)/handoff_check \
		--signoff $(POWER_HANDOFF_SIGNOFF) --def $(POWER_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(POWER_FINAL)/handoff_liberty_check.log
	@echo "power-handoff: PASS"

# Damage copies of the views, a moved pin among them, and see every check
# fail on them
power-handoff-damage: $(POWER_HANDOFF)/hdm.lef build/handoff/hdm.lef
	python3 -u scripts/damage_views.py $(POWER_DIR)/handoff_damage/lef --lef $(POWER_HANDOFF)/hdm.lef \
		--pin-order $(POWER_HANDOFF)/hdm_pin_order.txt --def $(POWER_FINAL)/route.def \
		--same-as build/handoff/hdm.lef --same-order-as build/handoff/hdm_pin_order.txt 2>&1 \
		| tee $(POWER_FINAL)/handoff_damage_lef.log
	python3 -u scripts/damage_liberty.py --views $(POWER_HANDOFF) --out $(POWER_DIR)/handoff_damage/liberty -- \
		--signoff $(POWER_HANDOFF_SIGNOFF) --def $(POWER_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(POWER_FINAL)/handoff_damage_liberty.log

$(POWER_STAMPS)-handoff.sha256: $(POWER_FINAL)/hdm.gds $(POWER_FINAL)/route.def constraints/hdm_func.sdc \
		constraints/hdm_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(POWER_HANDOFF)/hdm.lef: $(POWER_STAMPS)-handoff.sha256
	rm -rf $(POWER_HANDOFF)
	mkdir -p $(POWER_HANDOFF)
	cp $(POWER_FINAL)/hdm.gds $(POWER_HANDOFF)/hdm.gds
	cp $(POWER_FINAL)/route.v $(POWER_HANDOFF)/hdm.v
	$(POWER_VIEWS) HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl 2>&1 | tee $(POWER_FINAL)/handoff_extract.log
	for view in slow:func fast:func slow:shift fast:shift; do \
		$(POWER_VIEWS) HANDOFF_CORNER=$${view%:*} HANDOFF_MODE=$${view#*:} $(LAYOUT) flow/handoff.tcl 2>&1 \
			| tee $(POWER_FINAL)/handoff_$${view#*:}_$${view%:*}.log || exit 1; \
	done
	HANDOFF_ODB=$(POWER_FINAL)/route.odb HANDOFF_LEF=$(POWER_HANDOFF)/hdm.lef $(LAYOUT) scripts/lef_antenna.tcl \
		2>&1 | tee $(POWER_FINAL)/handoff_antenna.log
	python3 scripts/pin_order.py $(POWER_FINAL)/route.def $(POWER_HANDOFF)/hdm_pin_order.txt

# Picture of release 1.3's routed layout
# It is always drawn from build/power, never from a trial.
.PHONY: power-picture
power-picture: runs/power.png

build/stamps/power-picture.sha256: build/power/eco/route.def flow/route_picture.tcl $(POWER_SETTINGS) \
		tools/tools.mk FORCE
	$(stamp)

runs/power.png: build/stamps/power-picture.sha256
	POWER_DIR=build/power FLOW_SETTINGS=$(POWER_SETTINGS) $(PICTURE) flow/route_picture.tcl 2>&1 \
		| tee build/power/eco/route_picture.log
	convert build/power/eco/routed.png -colors 32 -set comment "make power-picture, from build/power/eco/route.def" \
		PNG8:$@

# Power breakdowns
# Release 1.1's layout with the parasitics of its sign-off run, and release
# 1.3's final layout with those of its own, each at the workload and the
# typical corner, by unit, kind, register bank and SRAM.
.PHONY: power-breakdown power-closing-breakdown

ECO_PARASITICS ?= build/signoff/hdm-1.1/parasitics

power-breakdown: build/eco/src.done
	@mkdir -p build/breakdown
	SIMULATE="$(SIMULATE)" SIMULATE_DUMP="$(SIMULATE_DUMP)" python3 -u scripts/power_breakdown.py run \
		--netlist build/eco/flow/route.v --bench $(ECO_SRC)/tb --def build/eco/flow/route.def \
		--spef $(ECO_PARASITICS)/typ_1p20V_25C.spef --signoff build/signoff/hdm-1.1 \
		--label "release 1.1, layout of run E2" --out build/breakdown/e2 2>&1 | tee build/breakdown/e2.log

power-closing-breakdown: build/eco/src.done
	@mkdir -p build/breakdown
	SIMULATE="$(SIMULATE)" SIMULATE_DUMP="$(SIMULATE_DUMP)" python3 -u scripts/power_breakdown.py run \
		--netlist $(POWER_FINAL)/route.v --bench $(ECO_SRC)/tb --def $(POWER_FINAL)/route.def \
		--spef $(POWER_PARASITICS)/typ_1p20V_25C.spef --signoff $(POWER_SIGNOFF_OUT) \
		--label "release 1.3, closing layout" --out build/breakdown/closing 2>&1 | tee build/breakdown/closing.log

# Power of each clock-gating measure at placement
# Each step takes release 1.1's RTL with the files of the measures up to it
# from power/rtl, through synthesis, placement and the clock tree with
# release 1.3's settings, and computes the power there with the workload's
# activity. The steps run side by side with make -j.
POWER_MEASURE_STEPS := 0 1 2 3 4 5 6
.PHONY: power-measures $(addprefix power-measure-,$(POWER_MEASURE_STEPS))

power-measures: $(addprefix power-measure-,$(POWER_MEASURE_STEPS))
	python3 -u scripts/power_measures.py --out build/power/measures 2>&1 | tee build/power/measures/measures.log

$(addprefix power-measure-,$(POWER_MEASURE_STEPS)): power-measure-%: build/eco/src.done build/flow/route.def
	@mkdir -p build/power/measures
	SYNTHESIZE="$(SYNTHESIZE)" LAYOUT="$(LAYOUT)" THREADS=$(THREADS) SIMULATE="$(SIMULATE)" \
		SIMULATE_DUMP="$(SIMULATE_DUMP)" python3 -u scripts/power_measures.py --step $* --out build/power/measures \
		2>&1 | tee build/power/measures/step-$*.log

# Release 1.4, the ECO-ready 120 MHz block
# Release 1.4's RTL is release 1.3's with the spare module of spare/rtl and
# the clusters that spare/hdm.patch adds to the top, in build/spare/src. Its
# testbench, model and vectors are release 1.1's. The flow runs with the
# settings of flow/hdm-1.4.tcl at 8.333 ns, in release 1.0's outline with its
# pins, places and fixes the spare clusters at the floorplan, bounds the
# tree's skew, and writes into build/spare.
.PHONY: spare-source spare-synth spare-floorplan spare-place spare-cts spare-route spare-recover spare-eco \
	spare-gds

SPARE_DIR ?= build/spare
SPARE_NAME := $(subst /,-,$(patsubst build/%,%,$(SPARE_DIR)))
SPARE_STAMPS := build/stamps/$(SPARE_NAME)
SPARE_SRC := build/spare/src
SPARE_FILES := $(sort $(wildcard spare/rtl/*.sv))
SPARE_PATCHES := $(sort $(wildcard spare/*.patch))
SPARE_RTL := $(sort $(POWER_RTL:$(POWER_SRC)/%=$(SPARE_SRC)/%) $(SPARE_FILES:spare/%=$(SPARE_SRC)/%))
SPARE_SDC := constraints/hdm_func.sdc
SPARE_SETTINGS := flow/hdm-1.4.tcl
SPARE_LAYOUT = SPARE_DIR=$(SPARE_DIR) FLOW_SETTINGS=$(SPARE_SETTINGS) CTS_OPTIONS="$(SPARE_CTS_OPTIONS)" \
	ESTIMATE_RULES=$(SPARE_ESTIMATE_RULES) $(LAYOUT)
SPARE_NETLIST := $(SPARE_DIR)/synth/hdm.v
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_RECOVER := $(SPARE_DIR)/recover
SPARE_FINAL := $(SPARE_DIR)/eco
SPARE_DESIGN := spare/design.json

spare-source: build/spare/src.done
spare-synth: $(SPARE_NETLIST)
spare-floorplan: $(SPARE_FLOW)/floorplan.def
spare-place: $(SPARE_FLOW)/place.def
spare-cts: $(SPARE_FLOW)/cts.def
spare-route: $(SPARE_FLOW)/route.def
spare-recover: $(SPARE_RECOVER)/route.def
spare-eco: $(SPARE_FINAL)/route.def
spare-gds: $(SPARE_FINAL)/hdm.gds

build/stamps/spare-source.sha256: build/power/src.done $(POWER_RTL) $(SPARE_FILES) $(SPARE_PATCHES) FORCE
	$(stamp)

# Copy release 1.3's RTL, add the spare module and patch the top
# A file of spare/rtl that release 1.3 already has would replace it, so it
# stops the copy.
build/spare/src.done: build/stamps/spare-source.sha256
	rm -rf $(SPARE_SRC) $@
	mkdir -p $(SPARE_SRC)
	cp -r $(POWER_SRC)/rtl $(SPARE_SRC)/
	for file in $(SPARE_FILES); do \
		if [ -f $(POWER_SRC)/rtl/$$(basename $$file) ]; then \
			echo "spare: $$file would replace a file of release 1.3"; exit 1; \
		fi; \
		cp $$file $(SPARE_SRC)/rtl/; \
	done
	for patch in $(SPARE_PATCHES); do \
		echo "spare: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(SPARE_SRC) < $$patch || exit 1; \
	done
	touch $@

$(SPARE_RTL): build/spare/src.done ;

$(SPARE_STAMPS)-synth.sha256: build/spare/src.done $(SPARE_RTL) $(SPARE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SPARE_STAMPS)-floorplan.sha256: $(SPARE_NETLIST) $(SPARE_SDC) flow/config.tcl $(SPARE_SETTINGS) flow/setup.tcl \
		flow/floorplan.tcl flow/scan.tcl flow/spares.tcl flow/pins_kept.tcl build/flow/route.def flow/pdn.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(SPARE_STAMPS)-place.sha256: $(SPARE_FLOW)/floorplan.def $(SPARE_SDC) flow/config.tcl $(SPARE_SETTINGS) \
		flow/setup.tcl flow/scan.tcl flow/place.tcl flow/checks.tcl tools/tools.mk FORCE
	$(stamp)

$(SPARE_STAMPS)-cts.sha256: $(SPARE_FLOW)/place.def $(SPARE_SDC) flow/config.tcl $(SPARE_SETTINGS) \
		flow/corners.tcl flow/cts.tcl tools/tools.mk $(SPARE_ESTIMATE_RULES) FORCE
	$(stamp)

$(SPARE_STAMPS)-route.sha256: $(SPARE_FLOW)/cts.def $(SPARE_SDC) flow/config.tcl $(SPARE_SETTINGS) \
		flow/corners.tcl flow/route.tcl tools/tools.mk $(SPARE_ESTIMATE_RULES) FORCE
	$(stamp)

$(SPARE_STAMPS)-recover.sha256: $(SPARE_FLOW)/route.def $(SPARE_SDC) flow/config.tcl $(SPARE_SETTINGS) \
		flow/route_recover.tcl tools/tools.mk FORCE
	$(stamp)

$(SPARE_STAMPS)-eco.sha256: $(SPARE_RECOVER)/route.def $(SPARE_SDC) flow/config.tcl $(SPARE_SETTINGS) \
		flow/route_eco.tcl scripts/port_cone.tcl tools/tools.mk FORCE
	$(stamp)

$(SPARE_STAMPS)-gds.sha256: $(SPARE_FINAL)/route.def flow/gds.py FORCE
	$(stamp)

$(SPARE_NETLIST): $(SPARE_STAMPS)-synth.sha256
	@mkdir -p $(@D)
	SYNTH_SDC=$(SPARE_SDC) $(SYNTHESIZE) $@ $(THREADS) $(SPARE_RTL) 2>&1 | tee $(@D)/synth.log

$(SPARE_FLOW)/floorplan.def: $(SPARE_STAMPS)-floorplan.sha256
	@mkdir -p $(@D)
	$(SPARE_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(SPARE_FLOW)/floorplan.log

$(SPARE_FLOW)/place.def: $(SPARE_STAMPS)-place.sha256
	$(SPARE_LAYOUT) flow/place.tcl 2>&1 | tee $(SPARE_FLOW)/place.log

$(SPARE_FLOW)/cts.def: $(SPARE_STAMPS)-cts.sha256
	$(SPARE_LAYOUT) flow/cts.tcl 2>&1 | tee $(SPARE_FLOW)/cts.log

$(SPARE_FLOW)/route.def: $(SPARE_STAMPS)-route.sha256
	$(SPARE_LAYOUT) flow/route.tcl 2>&1 | tee $(SPARE_FLOW)/route.log

# Recover power on the routed database
$(SPARE_RECOVER)/route.def: $(SPARE_STAMPS)-recover.sha256
	@mkdir -p $(@D)
	$(SPARE_LAYOUT) flow/route_recover.tcl 2>&1 | tee $(SPARE_RECOVER)/route_recover.log

# Fix the last timing misses on the recovered database
$(SPARE_FINAL)/route.def: $(SPARE_STAMPS)-eco.sha256
	@mkdir -p $(@D)
	$(SPARE_LAYOUT) flow/route_eco.tcl 2>&1 | tee $(SPARE_FINAL)/route_eco.log

$(SPARE_FINAL)/hdm.gds: $(SPARE_STAMPS)-gds.sha256
	python3 flow/gds.py $(SPARE_FINAL)/route.def $@ 2>&1 | tee $(SPARE_FINAL)/gds.log

# Checks of release 1.4
.PHONY: spare-bench spare-mutants spare-early spare-equivalence

SPARE_SIGNOFF = signoff run signoff/hdm-1.4.toml -D build=$(SPARE_DIR) -j $(THREADS)
SPARE_SIGNOFF_OUT := build/signoff/hdm-1.4$(patsubst spare%,%,$(SPARE_NAME))

define spare_signoff_run
@mkdir -p build/signoff
$(SPARE_SIGNOFF) $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF_OUT)-$(@:spare-%=%) 2>&1 | tee $(SPARE_SIGNOFF_OUT)-$(@:spare-%=%).log
@grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\) ' $(SPARE_SIGNOFF_OUT)-$(@:spare-%=%).log || { echo "$@: no passing verdict"; exit 1; }
endef

spare-bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
spare-mutants: SIGNOFF_ARGS = --only mutants
spare-early: SIGNOFF_ARGS = --early $(SPARE_FLOW)/place.def

spare-bench spare-mutants: build/spare/src.done
	$(spare_signoff_run)

spare-early: $(SPARE_FLOW)/place.def
	$(spare_signoff_run)

spare-equivalence: $(SPARE_FLOW)/place.def
	$(EQUIVALENCE) $(SPARE_NETLIST) $(SPARE_FLOW)/place.v $(SPARE_DIR)/equivalence $(SPARE_RTL) 2>&1 \
		| tee $(SPARE_DIR)/equivalence.log

# Sign-off of release 1.4
# The frozen table compares the outline and pins with release 1.0's routed DEF.
.PHONY: signoff-1.4

signoff-1.4: $(SPARE_FINAL)/hdm.gds build/flow/route.def build/handoff/hdm.lef
	@mkdir -p build/signoff
	$(SPARE_SIGNOFF) --out $(SPARE_SIGNOFF_OUT) 2>&1 | tee $(SPARE_SIGNOFF_OUT).log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' $(SPARE_SIGNOFF_OUT).log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) spare-checks spare-handoff spare-handoff-damage SPARE_DIR=$(SPARE_DIR)

# Own checks of release 1.4
# They judge the layout as last built and the parasitics of its last full
# sign-off run.
.PHONY: spare-checks spare-scan-sim spare-reset-sim spare-layout-figures spare-tm2-check spare-arctan-gates \
	spare-timing-paths spare-port-paths spare-sram-sides spare-clock-gates

SPARE_OWN := build/own/$(subst -,/,$(SPARE_NAME))
SPARE_PARASITICS ?= $(SPARE_SIGNOFF_OUT)/parasitics

spare-checks: spare-scan-sim spare-reset-sim spare-layout-figures spare-tm2-check spare-arctan-gates \
		spare-timing-paths spare-port-paths spare-sram-sides spare-clock-gates spare-report spare-reach
	@echo "spare-checks: $(words $^) passed, 0 failed"

spare-scan-sim:
	@mkdir -p $(SPARE_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --netlist $(SPARE_FINAL)/route.v \
		--out $(SPARE_OWN)/scan_sim 2>&1 | tee $(SPARE_OWN)/scan_sim.log

spare-reset-sim: build/spare/src.done
	@mkdir -p $(SPARE_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --rtl $(SPARE_RTL) --netlist $(SPARE_FINAL)/route.v \
		--out $(SPARE_OWN)/reset_sim 2>&1 | tee $(SPARE_OWN)/reset_sim.log

# The SRAM clocks must lead their interface registers by release 1.0's 0.7
# to 1.2 ns at the slow corner
spare-layout-figures:
	@mkdir -p $(SPARE_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --db $(SPARE_FINAL)/route.odb \
		--spef $(SPARE_FINAL)/route.spef --constraints constraints/hdm --advance 0.7 1.2 \
		--out $(SPARE_OWN)/layout_figures 2>&1 | tee $(SPARE_OWN)/layout_figures.log

spare-tm2-check:
	@mkdir -p $(SPARE_OWN)
	python3 -u scripts/check_tm2.py $(SPARE_FINAL)/hdm.gds --markers $(SPARE_OWN)/tm2_check.lyrdb 2>&1 \
		| tee $(SPARE_OWN)/tm2_check.log

# Run the directed arctangent case on the routed netlist
spare-arctan-gates:
	@mkdir -p $(SPARE_OWN)
	$(SIMULATE) -DFUNCTIONAL -nospecify --top hdm_tb $(CELL_MODELS) $(SRAM_MODELS) $(SPARE_FINAL)/route.v \
		$(ECO_SRC)/tb/hdm_stream_checker.sv $(ECO_SRC)/tb/hdm_tb.sv +test=arctan +period_ns=8.333 2>&1 \
		| tee $(SPARE_OWN)/arctan_gates.log
	@grep -q '^BENCH PASS' $(SPARE_OWN)/arctan_gates.log || { echo "spare-arctan-gates: no BENCH PASS"; exit 1; }

spare-timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --def $(SPARE_FINAL)/route.def \
		--parasitics $(SPARE_PARASITICS) --constraints constraints/hdm --out $(SPARE_OWN)/timing_paths \
		--target spare-timing-paths

# Hold every cell between a functional port and its registers to an edge of
# 0.5 ns at the slow corner, with the sign-off parasitics
spare-port-paths:
	@mkdir -p $(SPARE_OWN)
	PORTS_DB=$(SPARE_FINAL)/route.odb PORTS_SDC=$(SPARE_SDC) \
		PORTS_SPEF=$(SPARE_PARASITICS)/slow_1p08V_125C.spef PORTS_SLEW_NS=0.5 \
		PORTS_OUT=$(SPARE_OWN)/port_paths.txt $(LAYOUT) scripts/port_paths.tcl 2>&1 \
		| tee $(SPARE_OWN)/port_paths.log

# Worst SRAM read and input paths at both corners, with the sign-off
# parasitics
spare-sram-sides:
	@mkdir -p $(SPARE_OWN)
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		SIDES_CORNER=$${view%:*} SIDES_DB=$(SPARE_FINAL)/route.odb SIDES_SDC=$(SPARE_SDC) \
			SIDES_SPEF=$(SPARE_PARASITICS)/$${view#*:}.spef SIDES_OUT=$(SPARE_OWN)/sram_sides_$${view%:*}.txt \
			$(LAYOUT) scripts/sram_sides.tcl 2>&1 | tee $(SPARE_OWN)/sram_sides_$${view%:*}.log || exit 1; \
	done

# Clock trees and clock gates of the routed layout, at both corners
spare-clock-gates:
	@mkdir -p $(SPARE_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/clock_gates.py --db $(SPARE_FINAL)/route.odb \
		--spef $(SPARE_FINAL)/route.spef --constraints constraints/hdm --out $(SPARE_OWN)/clock_gates 2>&1 \
		| tee $(SPARE_OWN)/clock_gates.log

# Spare cells of release 1.4
# The report compares every cluster of the final routed layout with the
# RTL's group, gate and parent tables and the settings' places, and the
# damaged copies of the layout must each fail it. The reach tables give the
# distance from each unit's logic to the clusters and the spare flops.
.PHONY: spare-report spare-reach

spare-report: build/spare/src.done
	@mkdir -p $(SPARE_OWN)
	python3 -u scripts/spare_report.py --def $(SPARE_FINAL)/route.def --rtl $(SPARE_SRC)/rtl/hdm.sv \
		--settings $(SPARE_SETTINGS) --out $(SPARE_OWN)/spare_report.txt
	python3 -u scripts/spare_report.py --def $(SPARE_FINAL)/route.def --rtl $(SPARE_SRC)/rtl/hdm.sv \
		--settings $(SPARE_SETTINGS) --damage all --out $(SPARE_OWN)/spare_damage.txt

spare-reach: build/spare/src.done
	@mkdir -p $(SPARE_OWN)
	python3 -u scripts/spare_reach.py --def $(SPARE_FINAL)/route.def --rtl $(SPARE_SRC)/rtl/hdm.sv \
		--out $(SPARE_OWN)/spare_reach.txt

# Hand-off views of release 1.4
# Built and checked as release 1.3's. The pin order must equal release 1.0's
# byte for byte, and the abstract must equal it but for the pins' antenna
# figures.
.PHONY: spare-handoff spare-handoff-damage

SPARE_HANDOFF := $(SPARE_DIR)/handoff
SPARE_HANDOFF_SIGNOFF ?= $(SPARE_SIGNOFF_OUT)
SPARE_VIEWS = HANDOFF_FROM=$(SPARE_FINAL) HANDOFF_OUT=$(SPARE_HANDOFF) HANDOFF_CONSTRAINTS=constraints/hdm

spare-handoff: HANDOFF_DIR := $(SPARE_HANDOFF)
spare-handoff: $(SPARE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	$(handoff_check)
	python3 -u scripts/check_lef.py --lef $(SPARE_HANDOFF)/hdm.lef --def $(SPARE_FINAL)/route.def \
		--pin-order $(SPARE_HANDOFF)/hdm_pin_order.txt --same-as build/handoff/hdm.lef \
		--same-order-as build/handoff/hdm_pin_order.txt 2>&1 | tee $(SPARE_FINAL)/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views $(SPARE_HANDOFF) --out $(SPARE_DIR)/handoff_check \
		--signoff $(SPARE_HANDOFF_SIGNOFF) --def $(SPARE_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(SPARE_FINAL)/handoff_liberty_check.log
	@echo "spare-handoff: PASS"

# Damage copies of the views, a moved pin among them, and see every check
# fail on them
spare-handoff-damage: $(SPARE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	python3 -u scripts/damage_views.py $(SPARE_DIR)/handoff_damage/lef --lef $(SPARE_HANDOFF)/hdm.lef \
		--pin-order $(SPARE_HANDOFF)/hdm_pin_order.txt --def $(SPARE_FINAL)/route.def \
		--same-as build/handoff/hdm.lef --same-order-as build/handoff/hdm_pin_order.txt 2>&1 \
		| tee $(SPARE_FINAL)/handoff_damage_lef.log
	python3 -u scripts/damage_liberty.py --views $(SPARE_HANDOFF) --out $(SPARE_DIR)/handoff_damage/liberty -- \
		--signoff $(SPARE_HANDOFF_SIGNOFF) --def $(SPARE_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(SPARE_FINAL)/handoff_damage_liberty.log

$(SPARE_STAMPS)-handoff.sha256: $(SPARE_FINAL)/hdm.gds $(SPARE_FINAL)/route.def constraints/hdm_func.sdc \
		constraints/hdm_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(SPARE_HANDOFF)/hdm.lef: $(SPARE_STAMPS)-handoff.sha256
	rm -rf $(SPARE_HANDOFF)
	mkdir -p $(SPARE_HANDOFF)
	cp $(SPARE_FINAL)/hdm.gds $(SPARE_HANDOFF)/hdm.gds
	cp $(SPARE_FINAL)/route.v $(SPARE_HANDOFF)/hdm.v
	$(SPARE_VIEWS) HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl 2>&1 | tee $(SPARE_FINAL)/handoff_extract.log
	for view in slow:func fast:func slow:shift fast:shift; do \
		$(SPARE_VIEWS) HANDOFF_CORNER=$${view%:*} HANDOFF_MODE=$${view#*:} $(LAYOUT) flow/handoff.tcl 2>&1 \
			| tee $(SPARE_FINAL)/handoff_$${view#*:}_$${view%:*}.log || exit 1; \
	done
	HANDOFF_ODB=$(SPARE_FINAL)/route.odb HANDOFF_LEF=$(SPARE_HANDOFF)/hdm.lef $(LAYOUT) scripts/lef_antenna.tcl \
		2>&1 | tee $(SPARE_FINAL)/handoff_antenna.log
	python3 scripts/pin_order.py $(SPARE_FINAL)/route.def $(SPARE_HANDOFF)/hdm_pin_order.txt

# Picture of release 1.4's routed layout, with the spare clusters marked
# KLayout draws the GDS with every cluster's box on a marker layer.
PYTHON_EXE ?= python3
.PHONY: spare-picture
spare-picture: runs/spare.png

build/stamps/spare-picture.sha256: build/spare/eco/hdm.gds build/spare/eco/route.def scripts/spare_picture.py FORCE
	$(stamp)

runs/spare.png: build/stamps/spare-picture.sha256
	$(PYTHON_EXE) scripts/spare_picture.py --gds build/spare/eco/hdm.gds --def build/spare/eco/route.def \
		--out build/spare/eco/spare.png 2>&1 | tee build/spare/eco/spare_picture.log
	convert build/spare/eco/spare.png -colors 32 -set comment "make spare-picture, from build/spare/eco/hdm.gds" \
		PNG8:$@

# Schedule bench of release 1.3's surviving mutants
# The locked bench runs with the checker of tests/schedule bound into the
# design, without a mutant, with each survivor and with three controls, on
# releases 1.3 to 1.6, the last two with their own bench and vectors and
# release 1.6 with its own runs, faults and SRAM model.
.PHONY: survivors-bench

SCHEDULE_OUT ?= build/schedule

survivors-bench: build/eco/src.done build/power/src.done build/spare/src.done build/metal/src.done \
		build/memtest/src.done
	@mkdir -p $(SCHEDULE_OUT)
	SIMULATE="$(SIMULATE)" python3 -u scripts/schedule_bench.py $(POWER_SRC)/rtl --release 1.3 \
		--out $(SCHEDULE_OUT)/1.3 2>&1 | tee $(SCHEDULE_OUT)/1.3.log
	SIMULATE="$(SIMULATE)" python3 -u scripts/schedule_bench.py $(SPARE_SRC)/rtl --release 1.4 \
		--out $(SCHEDULE_OUT)/1.4 2>&1 | tee $(SCHEDULE_OUT)/1.4.log
	SIMULATE="$(SIMULATE)" python3 -u scripts/schedule_bench.py $(METAL_SRC)/rtl --release 1.5 \
		--sources $(METAL_SRC) --out $(SCHEDULE_OUT)/1.5 2>&1 | tee $(SCHEDULE_OUT)/1.5.log
	SIMULATE="$(SIMULATE)" python3 -u scripts/schedule_bench.py $(MEMTEST_SRC)/rtl --release 1.6 \
		--sources $(MEMTEST_SRC) --design $(MEMTEST_DESIGN) --sram-model memtest/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		--out $(SCHEDULE_OUT)/1.6 2>&1 | tee $(SCHEDULE_OUT)/1.6.log

# Release 1.5, the restart flag as a metal-only ECO
# Release 1.5's RTL is release 1.4's, and its model, bench and tests are
# release 1.1's copy, all with the patches of metal/ in build/metal/src. The
# patched model writes the copy's vectors again. The synthesis of the patched
# RTL is the reference of the equivalence check only and is never laid out.
.PHONY: metal-source metal-synth metal-cases metal-sim

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard metal/*.patch))
METAL_RTL := $(SPARE_RTL:$(SPARE_SRC)/%=$(METAL_SRC)/%)
METAL_NETLIST := $(METAL_DIR)/synth/hdm.v
METAL_DESIGN := metal/design.json
ECO_COPY := $(addprefix $(ECO_SRC)/,model/hdm_model.py model/gen_cases.py model/test_model.py \
	tb/hdm_tb.sv tb/hdm_stream_checker.sv)

metal-source: build/metal/src.done
metal-synth: $(METAL_NETLIST)

$(ECO_COPY): build/eco/src.done ;

build/stamps/metal-source.sha256: build/eco/src.done build/spare/src.done $(ECO_COPY) $(SPARE_RTL) \
		$(METAL_PATCHES) FORCE
	$(stamp)

# Copy, patch and generate the vectors
build/metal/src.done: build/stamps/metal-source.sha256
	rm -rf $(METAL_SRC) $@
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(SPARE_SRC)/rtl $(METAL_SRC)/
	rm -rf $(METAL_SRC)/tests/cases $(METAL_SRC)/model/__pycache__
	for patch in $(METAL_PATCHES); do \
		echo "metal: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	python3 $(METAL_SRC)/model/test_model.py
	python3 $(METAL_SRC)/model/gen_cases.py
	touch $@

# The copy's vectors, as the patched model writes them again
metal-cases: build/metal/src.done
	rm -rf $(METAL_DIR)/cases.kept
	cp -r $(METAL_SRC)/tests/cases $(METAL_DIR)/cases.kept
	python3 $(METAL_SRC)/model/gen_cases.py
	diff -r $(METAL_DIR)/cases.kept $(METAL_SRC)/tests/cases
	rm -rf $(METAL_DIR)/cases.kept
	@echo "metal-cases: vectors of release 1.5 match its model"

$(METAL_RTL): build/metal/src.done ;

# One run of release 1.5's bench on its RTL, as the sim target runs release
# 1.0's
metal-sim: build/metal/src.done
	$(SIMULATE) -DFUNCTIONAL --top hdm_tb $(METAL_RTL) $(METAL_SRC)/tb/hdm_stream_checker.sv \
		$(METAL_SRC)/tb/hdm_tb.sv $(SRAM_MODELS) $(CELL_MODELS) +test=$(TEST) \
		+period_ns=8.333 $(PLUSARGS)

build/stamps/metal-synth.sha256: build/metal/src.done $(METAL_RTL) $(SPARE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(METAL_NETLIST): build/stamps/metal-synth.sha256
	@mkdir -p $(@D)
	SYNTH_SDC=$(SPARE_SDC) $(SYNTHESIZE) $@ $(THREADS) $(METAL_RTL) 2>&1 | tee $(@D)/synth.log

# Metal-only ECO of release 1.5
# The stage reads release 1.4's routed database, moves the spare pins of
# metal/spares.txt onto their nets and takes the changed nets' wires away.
# A scratch session holds every other net as special wiring and routes the
# changed nets alone, below TopMetal1, and their wiring is spliced into the
# connected DEF. No cell is added, removed, resized or moved.
.PHONY: metal-connect metal-route metal-gds

METAL_STAMPS := build/stamps/metal
METAL_FINAL := $(METAL_DIR)/eco
METAL_STEP = METAL_OUT=$(METAL_FINAL) METAL_SDC=$(SPARE_SDC)

metal-connect: $(METAL_FINAL)/connected.def
metal-route: $(METAL_FINAL)/route.def
metal-gds: $(METAL_FINAL)/hdm.gds

$(METAL_STAMPS)-connect.sha256: $(SPARE_FINAL)/route.def metal/spares.txt flow/metal_eco.tcl tools/tools.mk FORCE
	$(stamp)

$(METAL_STAMPS)-route.sha256: $(METAL_FINAL)/connected.def flow/metal_eco.tcl flow/metal_splice.py \
		$(SPARE_SDC) tools/tools.mk FORCE
	$(stamp)

$(METAL_STAMPS)-gds.sha256: $(METAL_FINAL)/route.def flow/gds.py FORCE
	$(stamp)

# Reconnect the spares on release 1.4's routed database
# Only the step's own outputs are removed, since make keeps the state of
# files that it has already looked at, and the GDS of a folder removed here
# would read as present.
$(METAL_FINAL)/connected.def: $(METAL_STAMPS)-connect.sha256
	rm -f $(METAL_FINAL)/connected.def $(METAL_FINAL)/changed_nets.txt $(METAL_FINAL)/connections.txt
	mkdir -p $(METAL_FINAL)
	$(METAL_STEP) METAL_STEP=connect METAL_START=$(SPARE_FINAL)/route.odb METAL_SPARES=metal/spares.txt \
		$(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(METAL_FINAL)/connect.log

# Route the changed nets, splice their wiring and time the result
$(METAL_FINAL)/route.def: $(METAL_STAMPS)-route.sha256
	$(METAL_STEP) METAL_STEP=route $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(METAL_FINAL)/route.log
	python3 flow/metal_splice.py --connected $(METAL_FINAL)/connected.def --routed $(METAL_FINAL)/scratch.def \
		--changed $(METAL_FINAL)/changed_nets.txt --out $(METAL_FINAL)/route.def 2>&1 \
		| tee $(METAL_FINAL)/splice.log
	$(METAL_STEP) METAL_STEP=finish $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(METAL_FINAL)/finish.log

$(METAL_FINAL)/hdm.gds: $(METAL_STAMPS)-gds.sha256
	python3 flow/gds.py $(METAL_FINAL)/route.def $@ 2>&1 | tee $(METAL_FINAL)/gds.log

# Checks of release 1.5
.PHONY: metal-bench metal-mutants metal-equivalence signoff-1.5

METAL_SIGNOFF = signoff run signoff/hdm-1.5.toml -j $(THREADS)
METAL_SIGNOFF_OUT := build/signoff/hdm-1.5

define metal_signoff_run
@mkdir -p build/signoff
$(METAL_SIGNOFF) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT)-$(@:metal-%=%) 2>&1 | tee $(METAL_SIGNOFF_OUT)-$(@:metal-%=%).log
@grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\) ' $(METAL_SIGNOFF_OUT)-$(@:metal-%=%).log || { echo "$@: no passing verdict"; exit 1; }
endef

metal-bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
metal-mutants: SIGNOFF_ARGS = --only mutants

metal-bench metal-mutants: build/metal/src.done
	$(metal_signoff_run)

# Equivalence of the ECO netlist with the patched RTL's synthesis, register
# for register
metal-equivalence: $(METAL_FINAL)/route.def $(METAL_NETLIST)
	$(EQUIVALENCE) $(METAL_NETLIST) $(METAL_FINAL)/route.v $(METAL_DIR)/equivalence $(METAL_RTL) 2>&1 \
		| tee $(METAL_DIR)/equivalence.log

# Sign-off of release 1.5
# The frozen table compares the base layers, clock tree, pins and outline
# with release 1.4's routed DEF.
signoff-1.5: $(METAL_FINAL)/hdm.gds $(METAL_NETLIST) $(SPARE_FINAL)/route.def $(SPARE_FINAL)/hdm.gds build/handoff/hdm.lef \
		$(SPARE_HANDOFF)/hdm.lef
	@mkdir -p build/signoff
	$(METAL_SIGNOFF) --out $(METAL_SIGNOFF_OUT) 2>&1 | tee $(METAL_SIGNOFF_OUT).log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' $(METAL_SIGNOFF_OUT).log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) metal-checks metal-handoff metal-handoff-damage

# Own checks of release 1.5
# They judge the layout as last built and the parasitics of its last full
# sign-off run.
.PHONY: metal-checks metal-scan-sim metal-reset-sim metal-layout-figures metal-tm2-check metal-arctan-gates \
	metal-restart-gates metal-timing-paths metal-change-paths metal-port-paths metal-sram-sides \
	metal-clock-gates

METAL_OWN := build/own/metal
METAL_PARASITICS ?= $(METAL_SIGNOFF_OUT)/parasitics

metal-checks: metal-scan-sim metal-reset-sim metal-layout-figures metal-tm2-check metal-arctan-gates \
		metal-restart-gates metal-timing-paths metal-change-paths metal-port-paths metal-sram-sides \
		metal-clock-gates metal-report metal-reach metal-layers
	@echo "metal-checks: $(words $^) passed, 0 failed"

metal-scan-sim:
	@mkdir -p $(METAL_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --netlist $(METAL_FINAL)/route.v \
		--out $(METAL_OWN)/scan_sim 2>&1 | tee $(METAL_OWN)/scan_sim.log

metal-reset-sim: build/metal/src.done
	@mkdir -p $(METAL_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --rtl $(METAL_RTL) --netlist $(METAL_FINAL)/route.v \
		--out $(METAL_OWN)/reset_sim 2>&1 | tee $(METAL_OWN)/reset_sim.log

# The SRAM clocks must lead their interface registers by release 1.0's 0.7
# to 1.2 ns at the slow corner
metal-layout-figures:
	@mkdir -p $(METAL_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --db $(METAL_FINAL)/route.odb \
		--spef $(METAL_FINAL)/route.spef --constraints constraints/hdm --advance 0.7 1.2 \
		--out $(METAL_OWN)/layout_figures 2>&1 | tee $(METAL_OWN)/layout_figures.log

metal-tm2-check:
	@mkdir -p $(METAL_OWN)
	python3 -u scripts/check_tm2.py $(METAL_FINAL)/hdm.gds --markers $(METAL_OWN)/tm2_check.lyrdb 2>&1 \
		| tee $(METAL_OWN)/tm2_check.log

# Run the directed arctangent and restart cases on the routed netlist
metal-arctan-gates metal-restart-gates: build/metal/src.done
	@mkdir -p $(METAL_OWN)
	$(SIMULATE) -DFUNCTIONAL -nospecify --top hdm_tb $(CELL_MODELS) $(SRAM_MODELS) $(METAL_FINAL)/route.v \
		$(METAL_SRC)/tb/hdm_stream_checker.sv $(METAL_SRC)/tb/hdm_tb.sv +test=$(@:metal-%-gates=%) \
		+period_ns=8.333 2>&1 | tee $(METAL_OWN)/$(@:metal-%-gates=%)_gates.log
	@grep -q '^BENCH PASS' $(METAL_OWN)/$(@:metal-%-gates=%)_gates.log || { echo "$@: no BENCH PASS"; exit 1; }

metal-timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --def $(METAL_FINAL)/route.def \
		--parasitics $(METAL_PARASITICS) --constraints constraints/hdm --out $(METAL_OWN)/timing_paths \
		--target metal-timing-paths

# Setup and hold through every spare that the change takes, at both corners
metal-change-paths:
	@mkdir -p $(METAL_OWN)
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		CHANGE_CORNER=$${view%:*} CHANGE_DB=$(METAL_FINAL)/route.odb CHANGE_SDC=$(SPARE_SDC) \
			CHANGE_SPEF=$(METAL_PARASITICS)/$${view#*:}.spef CHANGE_SPARES=metal/spares.txt \
			CHANGE_OUT=$(METAL_OWN)/change_paths_$${view%:*}.txt $(LAYOUT) scripts/change_paths.tcl 2>&1 \
			| tee $(METAL_OWN)/change_paths_$${view%:*}.log || exit 1; \
	done

# Hold every cell between a functional port and its registers to an edge of
# 0.5 ns at the slow corner, with the sign-off parasitics
metal-port-paths:
	@mkdir -p $(METAL_OWN)
	PORTS_DB=$(METAL_FINAL)/route.odb PORTS_SDC=$(SPARE_SDC) \
		PORTS_SPEF=$(METAL_PARASITICS)/slow_1p08V_125C.spef PORTS_SLEW_NS=0.5 \
		PORTS_OUT=$(METAL_OWN)/port_paths.txt $(LAYOUT) scripts/port_paths.tcl 2>&1 \
		| tee $(METAL_OWN)/port_paths.log

# Worst SRAM read and input paths at both corners, with the sign-off
# parasitics
metal-sram-sides:
	@mkdir -p $(METAL_OWN)
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		SIDES_CORNER=$${view%:*} SIDES_DB=$(METAL_FINAL)/route.odb SIDES_SDC=$(SPARE_SDC) \
			SIDES_SPEF=$(METAL_PARASITICS)/$${view#*:}.spef SIDES_OUT=$(METAL_OWN)/sram_sides_$${view%:*}.txt \
			$(LAYOUT) scripts/sram_sides.tcl 2>&1 | tee $(METAL_OWN)/sram_sides_$${view%:*}.log || exit 1; \
	done

# Clock trees and clock gates of the routed layout, at both corners
metal-clock-gates:
	@mkdir -p $(METAL_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/clock_gates.py --db $(METAL_FINAL)/route.odb \
		--spef $(METAL_FINAL)/route.spef --constraints constraints/hdm --out $(METAL_OWN)/clock_gates 2>&1 \
		| tee $(METAL_OWN)/clock_gates.log

# Hand-off views of release 1.5
# Built and checked as release 1.4's. The pin order must equal release 1.0's
# byte for byte and the abstract release 1.4's byte for byte, antenna figures
# included, since the change touches no port net.
.PHONY: metal-handoff metal-handoff-damage

METAL_HANDOFF := $(METAL_DIR)/handoff
METAL_VIEWS = HANDOFF_FROM=$(METAL_FINAL) HANDOFF_OUT=$(METAL_HANDOFF) HANDOFF_CONSTRAINTS=constraints/hdm

define metal_same_views
cmp $(1)/hdm.lef $(SPARE_HANDOFF)/hdm.lef && echo "$(2): abstract equals release 1.4's byte for byte"
cmp $(1)/hdm_pin_order.txt build/handoff/hdm_pin_order.txt && echo "$(2): pin order equals release 1.0's byte for byte"
endef

metal-handoff: HANDOFF_DIR := $(METAL_HANDOFF)
metal-handoff: $(METAL_HANDOFF)/hdm.lef $(SPARE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	$(handoff_check)
	$(call metal_same_views,$(METAL_HANDOFF),metal-handoff)
	python3 -u scripts/check_lef.py --lef $(METAL_HANDOFF)/hdm.lef --def $(METAL_FINAL)/route.def \
		--pin-order $(METAL_HANDOFF)/hdm_pin_order.txt --same-as $(SPARE_HANDOFF)/hdm.lef \
		--same-order-as build/handoff/hdm_pin_order.txt 2>&1 | tee $(METAL_FINAL)/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views $(METAL_HANDOFF) --out $(METAL_DIR)/handoff_check \
		--signoff $(METAL_SIGNOFF_OUT) --def $(METAL_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(METAL_FINAL)/handoff_liberty_check.log
	@echo "metal-handoff: PASS"

# Damage copies of the views and see every check fail on them, the byte
# comparisons with a copy whose abstract differs in one antenna figure and
# whose pin order lists two pins the other way round
metal-handoff-damage: $(METAL_HANDOFF)/hdm.lef $(SPARE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	rm -rf $(METAL_DIR)/handoff_damage
	mkdir -p $(METAL_DIR)/handoff_damage/same
	cp $(METAL_HANDOFF)/hdm.lef $(METAL_HANDOFF)/hdm_pin_order.txt $(METAL_DIR)/handoff_damage/same/
	awk '!done && /ANTENNADIFFAREA/ { sub(/ANTENNADIFFAREA [0-9.]+/, "ANTENNADIFFAREA 9.999"); done = 1 } { print }' \
		$(METAL_HANDOFF)/hdm.lef > $(METAL_DIR)/handoff_damage/same/hdm.lef
	! cmp -s $(METAL_DIR)/handoff_damage/same/hdm.lef $(METAL_HANDOFF)/hdm.lef
	if cmp -s $(METAL_DIR)/handoff_damage/same/hdm.lef $(SPARE_HANDOFF)/hdm.lef; then \
		echo "metal-handoff-damage: a changed abstract passed"; exit 1; fi
	awk '/^(west|north|east|south) / && count < 2 { held[count++] = $$0; if (count == 2) { print held[1]; \
		print held[0] } next } { print }' \
		$(METAL_HANDOFF)/hdm_pin_order.txt > $(METAL_DIR)/handoff_damage/same/hdm_pin_order.txt
	if cmp -s $(METAL_DIR)/handoff_damage/same/hdm_pin_order.txt build/handoff/hdm_pin_order.txt; then \
		echo "metal-handoff-damage: a changed pin order passed"; exit 1; fi
	@echo "metal-handoff-damage: the byte comparisons fail on a changed abstract and a changed pin order"
	python3 -u scripts/damage_views.py $(METAL_DIR)/handoff_damage/lef --lef $(METAL_HANDOFF)/hdm.lef \
		--pin-order $(METAL_HANDOFF)/hdm_pin_order.txt --def $(METAL_FINAL)/route.def \
		--same-as $(SPARE_HANDOFF)/hdm.lef --same-order-as build/handoff/hdm_pin_order.txt 2>&1 \
		| tee $(METAL_FINAL)/handoff_damage_lef.log
	python3 -u scripts/damage_liberty.py --views $(METAL_HANDOFF) --out $(METAL_DIR)/handoff_damage/liberty -- \
		--signoff $(METAL_SIGNOFF_OUT) --def $(METAL_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(METAL_FINAL)/handoff_damage_liberty.log

$(METAL_STAMPS)-handoff.sha256: $(METAL_FINAL)/hdm.gds $(METAL_FINAL)/route.def constraints/hdm_func.sdc \
		constraints/hdm_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(METAL_HANDOFF)/hdm.lef: $(METAL_STAMPS)-handoff.sha256
	rm -rf $(METAL_HANDOFF)
	mkdir -p $(METAL_HANDOFF)
	cp $(METAL_FINAL)/hdm.gds $(METAL_HANDOFF)/hdm.gds
	cp $(METAL_FINAL)/route.v $(METAL_HANDOFF)/hdm.v
	$(METAL_VIEWS) HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl 2>&1 | tee $(METAL_FINAL)/handoff_extract.log
	for view in slow:func fast:func slow:shift fast:shift; do \
		$(METAL_VIEWS) HANDOFF_CORNER=$${view%:*} HANDOFF_MODE=$${view#*:} $(LAYOUT) flow/handoff.tcl 2>&1 \
			| tee $(METAL_FINAL)/handoff_$${view#*:}_$${view%:*}.log || exit 1; \
	done
	HANDOFF_ODB=$(METAL_FINAL)/route.odb HANDOFF_LEF=$(METAL_HANDOFF)/hdm.lef $(LAYOUT) scripts/lef_antenna.tcl \
		2>&1 | tee $(METAL_FINAL)/handoff_antenna.log
	python3 scripts/pin_order.py $(METAL_FINAL)/route.def $(METAL_HANDOFF)/hdm_pin_order.txt

# The patched checker must fail on a status header with bit 16 clear: the
# directed restart case on release 1.4's RTL, whose status header is 0
.PHONY: metal-checker-fail

metal-checker-fail: build/metal/src.done build/spare/src.done
	@mkdir -p $(METAL_OWN)
	if $(SIMULATE) -DFUNCTIONAL --top hdm_tb $(SPARE_RTL) $(METAL_SRC)/tb/hdm_stream_checker.sv \
		$(METAL_SRC)/tb/hdm_tb.sv $(SRAM_MODELS) $(CELL_MODELS) +test=restart +period_ns=8.333 \
		> $(METAL_OWN)/checker_fail.log 2>&1; then \
		echo "metal-checker-fail: the bench passed on release 1.4's RTL"; exit 1; fi
	grep -m1 'has interface revision 0, not 1' $(METAL_OWN)/checker_fail.log
	@if grep -q '^BENCH PASS' $(METAL_OWN)/checker_fail.log; then \
		echo "metal-checker-fail: BENCH PASS on release 1.4's RTL"; exit 1; fi
	@echo "metal-checker-fail: the checker rejects release 1.4's status header"

# Spares taken and nets routed by release 1.5's change, from the final DEF
.PHONY: metal-record
metal-record: runs/metal-spares.txt

build/stamps/metal-record.sha256: $(METAL_FINAL)/route.def $(SPARE_FINAL)/route.def metal/spares.txt \
		scripts/metal_record.py FORCE
	$(stamp)

runs/metal-spares.txt: build/stamps/metal-record.sha256
	python3 -u scripts/metal_record.py --base $(SPARE_FINAL)/route.def --final $(METAL_FINAL)/route.def \
		--spares metal/spares.txt --changed $(METAL_FINAL)/changed_nets.txt --out $@

# Spare report and reach of release 1.5
# The report checks every pin of metal/spares.txt against the net that its
# reference pin has in release 1.4's routed layout, the ties that the taken
# inputs leave open and the opened group's gate, and every other spare as
# release 1.4's report does. The reach leaves the taken spares out.
.PHONY: metal-report metal-reach

METAL_TAKEN := --taken metal/spares.txt --base $(SPARE_FINAL)/route.def

metal-report: build/metal/src.done
	@mkdir -p $(METAL_OWN)
	python3 -u scripts/spare_report.py --def $(METAL_FINAL)/route.def --rtl $(METAL_SRC)/rtl/hdm.sv \
		--settings $(SPARE_SETTINGS) $(METAL_TAKEN) --out $(METAL_OWN)/spare_report.txt
	python3 -u scripts/spare_report.py --def $(METAL_FINAL)/route.def --rtl $(METAL_SRC)/rtl/hdm.sv \
		--settings $(SPARE_SETTINGS) $(METAL_TAKEN) --damage all --out $(METAL_OWN)/spare_damage.txt

metal-reach: build/metal/src.done
	@mkdir -p $(METAL_OWN)
	python3 -u scripts/spare_reach.py --def $(METAL_FINAL)/route.def --rtl $(METAL_SRC)/rtl/hdm.sv \
		--taken metal/spares.txt --out $(METAL_OWN)/spare_reach.txt

# Mutants of the restart flag
# Each mutant changes one line that release 1.5's change adds, in a copy of
# the patched RTL, and runs the directed restart cases, the workload and the
# config case. A survivor or a mutant that does not build fails the target.
.PHONY: metal-restart-mutants

metal-restart-mutants: build/metal/src.done
	@mkdir -p $(METAL_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/restart_mutants.py --source $(METAL_SRC) --patch metal/rtl.patch \
		--work $(METAL_OWN)/restart_mutants --out $(METAL_OWN)/restart_mutants.txt 2>&1 \
		| tee $(METAL_OWN)/restart_mutants.log

# Clock, SRAM advance and power figures of release 1.5 beside release 1.4's,
# from both releases' layout figures and last full sign-off runs
# It reads release 1.4's sign-off and own checks, so it runs after make
# signoff rather than among release 1.5's own checks.
.PHONY: metal-figures
metal-figures:
	@mkdir -p $(METAL_OWN)
	python3 -u scripts/metal_compare.py --base-figures $(SPARE_OWN)/layout_figures \
		--figures $(METAL_OWN)/layout_figures --base-signoff $(SPARE_SIGNOFF_OUT) --signoff $(METAL_SIGNOFF_OUT) \
		--def $(METAL_FINAL)/route.def --gate 'spare_clusters[50].cluster_cells.group_gate.gate.gate' \
		--spares metal/spares.txt --labels 1.4 1.5 --out $(METAL_OWN)/figures.txt

# Layer comparison of release 1.5 with release 1.4
# Release 1.5 may differ from release 1.4 in the masks of Metal1 to Metal5
# and Via1 to Via4 alone. The damage run moves one logic cell of a copy of
# release 1.5's GDS by a site and must see the comparison fail on it, and a
# mask list without Metal5 must fail too.
.PHONY: metal-layers metal-picture

METAL_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

metal-layers: $(METAL_FINAL)/hdm.gds $(SPARE_FINAL)/hdm.gds
	@mkdir -p $(METAL_OWN)
	$(PYTHON_EXE) -u scripts/gds_layers.py --base $(SPARE_FINAL)/hdm.gds --changed $(METAL_FINAL)/hdm.gds \
		--masks "$(METAL_MASKS)" --out $(METAL_OWN)/layers.txt --damage $(METAL_OWN)/layers_damage 2>&1 \
		| tee $(METAL_OWN)/layers.log
	if $(PYTHON_EXE) -u scripts/gds_layers.py --base $(SPARE_FINAL)/hdm.gds --changed $(METAL_FINAL)/hdm.gds \
		--masks "$(filter-out Metal5,$(METAL_MASKS))" --out $(METAL_OWN)/layers_masks.txt \
		> $(METAL_OWN)/layers_masks.log 2>&1; then \
		echo "metal-layers: a mask list without Metal5 passed"; exit 1; fi
	grep -m1 'mask Metal5 differs' $(METAL_OWN)/layers_masks.txt
	@echo "metal-layers: the comparison fails on a moved cell and on a mask list without Metal5"

# Picture of release 1.5's routed layout, with its change marked
# KLayout draws the GDS with the used spare cells and the changed nets' new
# wires on marker layers, once for the whole die and once around the change.
$(METAL_FINAL)/changed_nets.txt: $(METAL_FINAL)/connected.def ;

build/stamps/metal-picture.sha256: $(METAL_FINAL)/hdm.gds $(METAL_FINAL)/route.def $(METAL_FINAL)/changed_nets.txt \
		metal/spares.txt scripts/metal_picture.py FORCE
	$(stamp)

metal-picture: runs/metal.png runs/metal-zoom.png

runs/metal.png runs/metal-zoom.png &: build/stamps/metal-picture.sha256
	$(PYTHON_EXE) scripts/metal_picture.py --gds $(METAL_FINAL)/hdm.gds --def $(METAL_FINAL)/route.def \
		--spares metal/spares.txt --changed-nets $(METAL_FINAL)/changed_nets.txt --out $(METAL_FINAL)/metal.png \
		--out-zoom $(METAL_FINAL)/metal-zoom.png 2>&1 | tee $(METAL_FINAL)/metal_picture.log
	convert $(METAL_FINAL)/metal.png -colors 32 -set comment "make metal-picture, from $(METAL_FINAL)/hdm.gds" \
		PNG8:runs/metal.png
	convert $(METAL_FINAL)/metal-zoom.png -colors 32 \
		-set comment "make metal-picture, from $(METAL_FINAL)/hdm.gds" PNG8:runs/metal-zoom.png

# Release 1.6, memory self-test
# Release 1.6's RTL is release 1.4's with the whole files of memtest/rtl put
# in their place or beside them, in build/memtest/src. Its model, bench and
# tests are release 1.5's copy with the patches of memtest/, and the patched
# model writes the copy's vectors again. The flow runs with the settings of
# flow/hdm-1.6.tcl, release 1.4's at 8.333 ns in release 1.0's outline with
# its pins and the spare clusters in release 1.4's places, and writes into
# build/memtest.
.PHONY: memtest-source memtest-cases memtest-sim memtest-synth memtest-floorplan memtest-place memtest-groute \
	memtest-cts memtest-route memtest-recover memtest-eco memtest-gds

MEMTEST_DIR ?= build/memtest
MEMTEST_NAME := $(subst /,-,$(patsubst build/%,%,$(MEMTEST_DIR)))
MEMTEST_STAMPS := build/stamps/$(MEMTEST_NAME)
MEMTEST_SRC := build/memtest/src
MEMTEST_FILES := $(sort $(wildcard memtest/rtl/*.sv))
MEMTEST_PATCHES := $(sort $(wildcard memtest/*.patch))
MEMTEST_RTL := $(sort $(SPARE_RTL:$(SPARE_SRC)/%=$(MEMTEST_SRC)/%) $(MEMTEST_FILES:memtest/%=$(MEMTEST_SRC)/%))
MEMTEST_SDC := constraints/hdm_func.sdc
MEMTEST_SETTINGS := flow/hdm-1.6.tcl
MEMTEST_LAYOUT = MEMTEST_DIR=$(MEMTEST_DIR) FLOW_SETTINGS=$(MEMTEST_SETTINGS) CTS_OPTIONS="$(SPARE_CTS_OPTIONS)" \
	ESTIMATE_RULES=$(SPARE_ESTIMATE_RULES) $(LAYOUT)
MEMTEST_NETLIST := $(MEMTEST_DIR)/synth/hdm.v
MEMTEST_FLOW := $(MEMTEST_DIR)/flow
MEMTEST_GROUTE := $(MEMTEST_FLOW)/groute
MEMTEST_RECOVER := $(MEMTEST_DIR)/recover
MEMTEST_FINAL := $(MEMTEST_DIR)/eco
MEMTEST_DESIGN := memtest/design.json
MEMTEST_METAL_COPY := $(addprefix $(METAL_SRC)/,model/hdm_model.py model/gen_cases.py model/test_model.py \
	tb/hdm_tb.sv tb/hdm_stream_checker.sv)

# The SRAM model with the fault plus-argument, once it exists, in place of
# the kit's two files
MEMTEST_SRAM_MODEL := $(wildcard memtest/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.v)
MEMTEST_SRAM_MODELS := $(or $(MEMTEST_SRAM_MODEL),$(SRAM_MODELS))

memtest-source: build/memtest/src.done
memtest-synth: $(MEMTEST_NETLIST)
memtest-floorplan: $(MEMTEST_FLOW)/floorplan.def
memtest-place: $(MEMTEST_FLOW)/place.def
memtest-groute: $(MEMTEST_GROUTE)/sram_edges.txt
memtest-cts: $(MEMTEST_FLOW)/cts.def
memtest-route: $(MEMTEST_FLOW)/route.def
memtest-recover: $(MEMTEST_RECOVER)/route.def
memtest-eco: $(MEMTEST_FINAL)/route.def
memtest-gds: $(MEMTEST_FINAL)/hdm.gds

$(MEMTEST_METAL_COPY): build/metal/src.done ;

build/stamps/memtest-source.sha256: build/spare/src.done build/metal/src.done $(SPARE_RTL) $(MEMTEST_FILES) \
		$(MEMTEST_METAL_COPY) $(MEMTEST_PATCHES) FORCE
	$(stamp)

# Copy, patch and generate the vectors
build/memtest/src.done: build/stamps/memtest-source.sha256
	rm -rf $(MEMTEST_SRC) $@
	mkdir -p $(MEMTEST_SRC)
	cp -r $(SPARE_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(METAL_SRC)/tests $(MEMTEST_SRC)/
	rm -rf $(MEMTEST_SRC)/tests/cases $(MEMTEST_SRC)/model/__pycache__
	cp $(MEMTEST_FILES) $(MEMTEST_SRC)/rtl/
	for patch in $(MEMTEST_PATCHES); do \
		echo "memtest: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(MEMTEST_SRC) < $$patch || exit 1; \
	done
	python3 $(MEMTEST_SRC)/model/test_model.py
	python3 $(MEMTEST_SRC)/model/gen_cases.py
	touch $@

# The copy's vectors, as the patched model writes them again
memtest-cases: build/memtest/src.done
	rm -rf $(MEMTEST_DIR)/cases.kept
	cp -r $(MEMTEST_SRC)/tests/cases $(MEMTEST_DIR)/cases.kept
	python3 $(MEMTEST_SRC)/model/gen_cases.py
	diff -r $(MEMTEST_DIR)/cases.kept $(MEMTEST_SRC)/tests/cases
	rm -rf $(MEMTEST_DIR)/cases.kept
	@echo "memtest-cases: vectors of release 1.6 match its model"

$(MEMTEST_RTL): build/memtest/src.done ;

# One run of release 1.6's bench on its RTL, as the sim target runs release
# 1.0's
memtest-sim: build/memtest/src.done
	$(SIMULATE) -DFUNCTIONAL --top hdm_tb $(MEMTEST_RTL) $(MEMTEST_SRC)/tb/hdm_stream_checker.sv \
		$(MEMTEST_SRC)/tb/hdm_tb.sv $(MEMTEST_SRAM_MODELS) $(CELL_MODELS) +test=$(TEST) \
		+period_ns=8.333 $(PLUSARGS)

$(MEMTEST_STAMPS)-synth.sha256: build/memtest/src.done $(MEMTEST_RTL) $(MEMTEST_SDC) tools/synth.tcl tools/tools.mk \
		FORCE
	$(stamp)

$(MEMTEST_STAMPS)-floorplan.sha256: $(MEMTEST_NETLIST) $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/spares.tcl flow/memtest_fences.tcl flow/pins_kept.tcl \
		build/flow/route.def flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

$(MEMTEST_STAMPS)-place.sha256: $(MEMTEST_FLOW)/floorplan.def $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/setup.tcl flow/scan.tcl flow/place.tcl flow/checks.tcl tools/tools.mk FORCE
	$(stamp)

$(MEMTEST_STAMPS)-groute.sha256: $(MEMTEST_FLOW)/place.def $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/corners.tcl flow/global_route.tcl flow/sram_corners.tcl flow/sram_edges.py tools/tools.mk \
		$(SPARE_ESTIMATE_RULES) FORCE
	$(stamp)

$(MEMTEST_STAMPS)-cts.sha256: $(MEMTEST_FLOW)/place.def $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/corners.tcl flow/cts.tcl flow/sram_bist_clock.tcl tools/tools.mk $(SPARE_ESTIMATE_RULES) FORCE
	$(stamp)

$(MEMTEST_STAMPS)-route.sha256: $(MEMTEST_FLOW)/cts.def $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/corners.tcl flow/route.tcl flow/sram_corners.tcl tools/tools.mk $(SPARE_ESTIMATE_RULES) FORCE
	$(stamp)

$(MEMTEST_STAMPS)-recover.sha256: $(MEMTEST_FLOW)/route.def $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/route_recover.tcl tools/tools.mk FORCE
	$(stamp)

$(MEMTEST_STAMPS)-eco.sha256: $(MEMTEST_RECOVER)/route.def $(MEMTEST_SDC) flow/config.tcl $(MEMTEST_SETTINGS) \
		flow/route_eco.tcl scripts/port_cone.tcl tools/tools.mk FORCE
	$(stamp)

$(MEMTEST_STAMPS)-gds.sha256: $(MEMTEST_FINAL)/route.def flow/gds.py FORCE
	$(stamp)

$(MEMTEST_NETLIST): $(MEMTEST_STAMPS)-synth.sha256
	@mkdir -p $(@D)
	SYNTH_SDC=$(MEMTEST_SDC) $(SYNTHESIZE) $@ $(THREADS) $(MEMTEST_RTL) 2>&1 | tee $(@D)/synth.log

$(MEMTEST_FLOW)/floorplan.def: $(MEMTEST_STAMPS)-floorplan.sha256
	@mkdir -p $(@D)
	$(MEMTEST_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(MEMTEST_FLOW)/floorplan.log

$(MEMTEST_FLOW)/place.def: $(MEMTEST_STAMPS)-place.sha256
	$(MEMTEST_LAYOUT) flow/place.tcl 2>&1 | tee $(MEMTEST_FLOW)/place.log

# Global routes of the placement, to judge a layout before the tree and
# detailed routing
# The stage writes nothing that a later stage reads. It puts the routing
# stage's diodes at the SRAM pins, routes the placed design globally with
# that stage's layers and adjustments, keeps any overflow, and tables each
# layer's use of the gcells along every SRAM's pin edge, with a picture of
# the worst use in each gcell. The clocks have no tree yet, so each clock
# net is routed as one net.
$(MEMTEST_GROUTE)/sram_edges.txt: $(MEMTEST_STAMPS)-groute.sha256
	rm -rf $(MEMTEST_GROUTE)
	mkdir -p $(MEMTEST_GROUTE)
	GROUTE_OUT=$(MEMTEST_GROUTE) $(MEMTEST_LAYOUT) flow/global_route.tcl 2>&1 | tee $(MEMTEST_GROUTE)/global_route.log
	python3 flow/sram_edges.py --dir $(MEMTEST_GROUTE) --out $@ 2>&1 | tee $(MEMTEST_GROUTE)/sram_edges.log

$(MEMTEST_FLOW)/cts.def: $(MEMTEST_STAMPS)-cts.sha256
	$(MEMTEST_LAYOUT) flow/cts.tcl 2>&1 | tee $(MEMTEST_FLOW)/cts.log

$(MEMTEST_FLOW)/route.def: $(MEMTEST_STAMPS)-route.sha256
	$(MEMTEST_LAYOUT) flow/route.tcl 2>&1 | tee $(MEMTEST_FLOW)/route.log

# Recover power on the routed database
$(MEMTEST_RECOVER)/route.def: $(MEMTEST_STAMPS)-recover.sha256
	@mkdir -p $(@D)
	$(MEMTEST_LAYOUT) flow/route_recover.tcl 2>&1 | tee $(MEMTEST_RECOVER)/route_recover.log

# Fix the last timing misses on the recovered database
$(MEMTEST_FINAL)/route.def: $(MEMTEST_STAMPS)-eco.sha256
	@mkdir -p $(@D)
	$(MEMTEST_LAYOUT) flow/route_eco.tcl 2>&1 | tee $(MEMTEST_FINAL)/route_eco.log

$(MEMTEST_FINAL)/hdm.gds: $(MEMTEST_STAMPS)-gds.sha256
	python3 flow/gds.py $(MEMTEST_FINAL)/route.def $@ 2>&1 | tee $(MEMTEST_FINAL)/gds.log

# Checks of release 1.6
.PHONY: memtest-bench memtest-mutants memtest-early memtest-equivalence

MEMTEST_SIGNOFF = signoff run signoff/hdm-1.6.toml -D build=$(MEMTEST_DIR) -j $(THREADS)
MEMTEST_SIGNOFF_OUT := build/signoff/hdm-1.6$(patsubst memtest%,%,$(MEMTEST_NAME))

define memtest_signoff_run
@mkdir -p build/signoff
$(MEMTEST_SIGNOFF) $(SIGNOFF_ARGS) --out $(MEMTEST_SIGNOFF_OUT)-$(@:memtest-%=%) 2>&1 | tee $(MEMTEST_SIGNOFF_OUT)-$(@:memtest-%=%).log
@grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\) ' $(MEMTEST_SIGNOFF_OUT)-$(@:memtest-%=%).log || { echo "$@: no passing verdict"; exit 1; }
endef

memtest-bench: SIGNOFF_ARGS = --only lock,design,bench,coverage
memtest-mutants: SIGNOFF_ARGS = --only mutants
memtest-early: SIGNOFF_ARGS = --early $(MEMTEST_FLOW)/place.def

memtest-bench memtest-mutants: build/memtest/src.done
	$(memtest_signoff_run)

memtest-early: $(MEMTEST_FLOW)/place.def build/memtest/src.done
	$(memtest_signoff_run)

memtest-equivalence: $(MEMTEST_FLOW)/place.def
	$(EQUIVALENCE) $(MEMTEST_NETLIST) $(MEMTEST_FLOW)/place.v $(MEMTEST_DIR)/equivalence $(MEMTEST_RTL) 2>&1 \
		| tee $(MEMTEST_DIR)/equivalence.log

# Hold release 1.6's placed design to its floorplan and scan plan, with
# release 1.0's outline and pins, the spare clusters in their places and each
# self-test collar in front of its SRAM's control pins
.PHONY: memtest-floorplan-check memtest-damage

memtest-floorplan-check: $(MEMTEST_FLOW)/place.def build/flow/route.def
	$(MEMTEST_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(MEMTEST_FLOW)/floorplan_check.log

# See the placement checks, the equivalence and the floorplan check of
# release 1.6 fail on damaged copies of their inputs
memtest-damage: $(MEMTEST_FLOW)/place.def build/flow/route.def
	MEMTEST_DIR=$(MEMTEST_DIR) FLOW_SETTINGS=$(MEMTEST_SETTINGS) CTS_OPTIONS="$(SPARE_CTS_OPTIONS)" \
		ESTIMATE_RULES=$(SPARE_ESTIMATE_RULES) LAYOUT='$(LAYOUT)' EQUIVALENCE='$(EQUIVALENCE)' \
		python3 -u scripts/memtest_damage.py \
		--out $(MEMTEST_DIR)/damage --memtest-dir $(MEMTEST_DIR) --settings $(MEMTEST_SETTINGS) \
		--sdc $(MEMTEST_SDC) --rtl $(MEMTEST_RTL) 2>&1 | tee $(MEMTEST_DIR)/damage.log

# Sign-off of release 1.6
# The frozen table compares the outline, pins and pin order with release
# 1.4's final routed DEF. The own checks and hand-off views follow the
# sign-off run.
.PHONY: signoff-1.6

signoff-1.6: $(MEMTEST_FINAL)/hdm.gds build/flow/route.def $(SPARE_FINAL)/route.def build/memtest/src.done
	@mkdir -p build/signoff
	$(MEMTEST_SIGNOFF) --out $(MEMTEST_SIGNOFF_OUT) 2>&1 | tee $(MEMTEST_SIGNOFF_OUT).log
	@grep -q '^SIGNOFF \(PASS\|OPEN\) ' $(MEMTEST_SIGNOFF_OUT).log || { echo "signoff: no passing verdict"; exit 1; }
	$(MAKE) memtest-checks memtest-handoff memtest-handoff-damage MEMTEST_DIR=$(MEMTEST_DIR)

# Own checks of release 1.6
# They judge the layout as last built and the parasitics of its last full
# sign-off run.
.PHONY: memtest-checks memtest-scan-sim memtest-reset-sim memtest-layout-figures memtest-tm2-check \
	memtest-arctan-gates memtest-restart-gates memtest-timing-paths memtest-test-paths memtest-port-paths \
	memtest-sram-sides memtest-clock-gates memtest-report memtest-reach memtest-power

MEMTEST_OWN := build/own/$(subst -,/,$(MEMTEST_NAME))
MEMTEST_PARASITICS ?= $(MEMTEST_SIGNOFF_OUT)/parasitics

memtest-checks: memtest-scan-sim memtest-reset-sim memtest-layout-figures memtest-tm2-check memtest-arctan-gates \
		memtest-restart-gates memtest-faults-gates memtest-timing-paths memtest-test-paths memtest-port-paths \
		memtest-sram-sides memtest-clock-gates memtest-report memtest-reach memtest-power
	@echo "memtest-checks: $(words $^) passed, 0 failed"

memtest-scan-sim:
	@mkdir -p $(MEMTEST_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/scan_sim.py --netlist $(MEMTEST_FINAL)/route.v \
		--out $(MEMTEST_OWN)/scan_sim 2>&1 | tee $(MEMTEST_OWN)/scan_sim.log

memtest-reset-sim: build/memtest/src.done
	@mkdir -p $(MEMTEST_OWN)
	SIMULATE="$(SIMULATE)" python3 -u scripts/reset_sim.py --rtl $(MEMTEST_RTL) --netlist $(MEMTEST_FINAL)/route.v \
		--out $(MEMTEST_OWN)/reset_sim 2>&1 | tee $(MEMTEST_OWN)/reset_sim.log

# The SRAM clocks must lead their interface registers by release 1.0's 0.7
# to 1.2 ns at the slow corner
memtest-layout-figures:
	@mkdir -p $(MEMTEST_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/layout_figures.py --db $(MEMTEST_FINAL)/route.odb \
		--spef $(MEMTEST_FINAL)/route.spef --constraints constraints/hdm --advance 0.7 1.2 \
		--out $(MEMTEST_OWN)/layout_figures 2>&1 | tee $(MEMTEST_OWN)/layout_figures.log

memtest-tm2-check:
	@mkdir -p $(MEMTEST_OWN)
	python3 -u scripts/check_tm2.py $(MEMTEST_FINAL)/hdm.gds --markers $(MEMTEST_OWN)/tm2_check.lyrdb 2>&1 \
		| tee $(MEMTEST_OWN)/tm2_check.log

# Run the directed arctangent and restart cases on the routed netlist
memtest-arctan-gates memtest-restart-gates: build/memtest/src.done
	@mkdir -p $(MEMTEST_OWN)
	$(SIMULATE) -DFUNCTIONAL -nospecify --top hdm_tb $(CELL_MODELS) $(MEMTEST_SRAM_MODELS) $(MEMTEST_FINAL)/route.v \
		$(MEMTEST_SRC)/tb/hdm_stream_checker.sv $(MEMTEST_SRC)/tb/hdm_tb.sv +test=$(@:memtest-%-gates=%) \
		+period_ns=8.333 2>&1 | tee $(MEMTEST_OWN)/$(@:memtest-%-gates=%)_gates.log
	@grep -q '^BENCH PASS' $(MEMTEST_OWN)/$(@:memtest-%-gates=%)_gates.log || { echo "$@: no BENCH PASS"; exit 1; }

memtest-timing-paths:
	LAYOUT="$(LAYOUT)" python3 -u scripts/timing_paths.py --def $(MEMTEST_FINAL)/route.def \
		--parasitics $(MEMTEST_PARASITICS) --constraints constraints/hdm --out $(MEMTEST_OWN)/timing_paths \
		--target memtest-timing-paths

# The self-test's own paths at both corners, with the sign-off parasitics:
# controller to collars, collars to the A_BIST pins beside the functional
# pins of each SRAM, and read registers to the fail flags
memtest-test-paths:
	@mkdir -p $(MEMTEST_OWN)
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		TEST_PATHS_CORNER=$${view%:*} TEST_PATHS_DB=$(MEMTEST_FINAL)/route.odb TEST_PATHS_SDC=$(MEMTEST_SDC) \
			TEST_PATHS_SPEF=$(MEMTEST_PARASITICS)/$${view#*:}.spef \
			TEST_PATHS_OUT=$(MEMTEST_OWN)/test_paths_$${view%:*}.txt $(LAYOUT) scripts/memtest_paths.tcl 2>&1 \
			| tee $(MEMTEST_OWN)/test_paths_$${view%:*}.log || exit 1; \
	done

# Hold every cell between a functional port and its registers to an edge of
# 0.5 ns at the slow corner, with the sign-off parasitics
memtest-port-paths:
	@mkdir -p $(MEMTEST_OWN)
	PORTS_DB=$(MEMTEST_FINAL)/route.odb PORTS_SDC=$(MEMTEST_SDC) \
		PORTS_SPEF=$(MEMTEST_PARASITICS)/slow_1p08V_125C.spef PORTS_SLEW_NS=0.5 \
		PORTS_OUT=$(MEMTEST_OWN)/port_paths.txt $(LAYOUT) scripts/port_paths.tcl 2>&1 \
		| tee $(MEMTEST_OWN)/port_paths.log

# Worst SRAM read and input paths at both corners, with the sign-off
# parasitics
memtest-sram-sides:
	@mkdir -p $(MEMTEST_OWN)
	for view in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		SIDES_CORNER=$${view%:*} SIDES_DB=$(MEMTEST_FINAL)/route.odb SIDES_SDC=$(MEMTEST_SDC) \
			SIDES_SPEF=$(MEMTEST_PARASITICS)/$${view#*:}.spef SIDES_OUT=$(MEMTEST_OWN)/sram_sides_$${view%:*}.txt \
			$(LAYOUT) scripts/sram_sides.tcl 2>&1 | tee $(MEMTEST_OWN)/sram_sides_$${view%:*}.log || exit 1; \
	done

# Clock trees and clock gates of the routed layout, at both corners
memtest-clock-gates:
	@mkdir -p $(MEMTEST_OWN)
	LAYOUT="$(LAYOUT)" python3 -u scripts/clock_gates.py --db $(MEMTEST_FINAL)/route.odb \
		--spef $(MEMTEST_FINAL)/route.spef --constraints constraints/hdm --out $(MEMTEST_OWN)/clock_gates 2>&1 \
		| tee $(MEMTEST_OWN)/clock_gates.log

# Spare clusters of release 1.6, all free, in release 1.4's places
memtest-report: build/memtest/src.done
	@mkdir -p $(MEMTEST_OWN)
	python3 -u scripts/spare_report.py --def $(MEMTEST_FINAL)/route.def --rtl $(MEMTEST_SRC)/rtl/hdm.sv \
		--settings $(MEMTEST_SETTINGS) --out $(MEMTEST_OWN)/spare_report.txt
	python3 -u scripts/spare_report.py --def $(MEMTEST_FINAL)/route.def --rtl $(MEMTEST_SRC)/rtl/hdm.sv \
		--settings $(MEMTEST_SETTINGS) --damage all --out $(MEMTEST_OWN)/spare_damage.txt

memtest-reach: build/memtest/src.done
	@mkdir -p $(MEMTEST_OWN)
	python3 -u scripts/spare_reach.py --def $(MEMTEST_FINAL)/route.def --rtl $(MEMTEST_SRC)/rtl/hdm.sv \
		--out $(MEMTEST_OWN)/spare_reach.txt

# Power at the typical corner and static drop during one whole self-test on
# the routed netlist, with the sign-off parasitics, beside the workload's on
# the same layout; at most 50.0 mW and 3% by the timer's figures
memtest-power:
	@mkdir -p $(MEMTEST_OWN)
	SIMULATE="$(SIMULATE)" SIMULATE_DUMP="$(SIMULATE_DUMP)" python3 -u scripts/memtest_power.py \
		--netlist $(MEMTEST_FINAL)/route.v --def $(MEMTEST_FINAL)/route.def \
		--spef $(MEMTEST_PARASITICS)/typ_1p20V_25C.spef --workload-bench $(MEMTEST_SRC)/tb \
		--signoff $(MEMTEST_SIGNOFF_OUT) --out $(MEMTEST_OWN)/power 2>&1 | tee $(MEMTEST_OWN)/power.log

# Hand-off views of release 1.6
# Built and checked as release 1.4's. The pin order must equal release 1.0's
# byte for byte, and the abstract must equal release 1.4's but for the pins'
# antenna figures.
.PHONY: memtest-handoff memtest-handoff-damage

MEMTEST_HANDOFF := $(MEMTEST_DIR)/handoff
MEMTEST_HANDOFF_SIGNOFF ?= $(MEMTEST_SIGNOFF_OUT)
MEMTEST_VIEWS = HANDOFF_FROM=$(MEMTEST_FINAL) HANDOFF_OUT=$(MEMTEST_HANDOFF) HANDOFF_CONSTRAINTS=constraints/hdm

memtest-handoff: HANDOFF_DIR := $(MEMTEST_HANDOFF)
memtest-handoff: $(MEMTEST_HANDOFF)/hdm.lef $(SPARE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	$(handoff_check)
	python3 -u scripts/check_lef.py --lef $(MEMTEST_HANDOFF)/hdm.lef --def $(MEMTEST_FINAL)/route.def \
		--pin-order $(MEMTEST_HANDOFF)/hdm_pin_order.txt --same-as $(SPARE_HANDOFF)/hdm.lef \
		--same-order-as build/handoff/hdm_pin_order.txt 2>&1 | tee $(MEMTEST_FINAL)/handoff_lef_check.log
	python3 -u scripts/check_liberty.py --views $(MEMTEST_HANDOFF) --out $(MEMTEST_DIR)/handoff_check \
		--signoff $(MEMTEST_HANDOFF_SIGNOFF) --def $(MEMTEST_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(MEMTEST_FINAL)/handoff_liberty_check.log
	@echo "memtest-handoff: PASS"

# Damage copies of the views, a moved pin among them, and see every check
# fail on them
memtest-handoff-damage: $(MEMTEST_HANDOFF)/hdm.lef $(SPARE_HANDOFF)/hdm.lef build/handoff/hdm.lef
	python3 -u scripts/damage_views.py $(MEMTEST_DIR)/handoff_damage/lef --lef $(MEMTEST_HANDOFF)/hdm.lef \
		--pin-order $(MEMTEST_HANDOFF)/hdm_pin_order.txt --def $(MEMTEST_FINAL)/route.def \
		--same-as $(SPARE_HANDOFF)/hdm.lef --same-order-as build/handoff/hdm_pin_order.txt 2>&1 \
		| tee $(MEMTEST_FINAL)/handoff_damage_lef.log
	python3 -u scripts/damage_liberty.py --views $(MEMTEST_HANDOFF) --out $(MEMTEST_DIR)/handoff_damage/liberty -- \
		--signoff $(MEMTEST_HANDOFF_SIGNOFF) --def $(MEMTEST_FINAL)/route.def --constraints constraints/hdm \
		--sta "$(TIMER)" 2>&1 | tee $(MEMTEST_FINAL)/handoff_damage_liberty.log

$(MEMTEST_STAMPS)-handoff.sha256: $(MEMTEST_FINAL)/hdm.gds $(MEMTEST_FINAL)/route.def constraints/hdm_func.sdc \
		constraints/hdm_shift.sdc flow/handoff.tcl scripts/pin_order.py scripts/lef_antenna.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(MEMTEST_HANDOFF)/hdm.lef: $(MEMTEST_STAMPS)-handoff.sha256
	rm -rf $(MEMTEST_HANDOFF)
	mkdir -p $(MEMTEST_HANDOFF)
	cp $(MEMTEST_FINAL)/hdm.gds $(MEMTEST_HANDOFF)/hdm.gds
	cp $(MEMTEST_FINAL)/route.v $(MEMTEST_HANDOFF)/hdm.v
	$(MEMTEST_VIEWS) HANDOFF_STEP=extract $(EXTRACT) flow/handoff.tcl 2>&1 | tee $(MEMTEST_FINAL)/handoff_extract.log
	for view in slow:func fast:func slow:shift fast:shift; do \
		$(MEMTEST_VIEWS) HANDOFF_CORNER=$${view%:*} HANDOFF_MODE=$${view#*:} $(LAYOUT) flow/handoff.tcl 2>&1 \
			| tee $(MEMTEST_FINAL)/handoff_$${view#*:}_$${view%:*}.log || exit 1; \
	done
	HANDOFF_ODB=$(MEMTEST_FINAL)/route.odb HANDOFF_LEF=$(MEMTEST_HANDOFF)/hdm.lef $(LAYOUT) scripts/lef_antenna.tcl \
		2>&1 | tee $(MEMTEST_FINAL)/handoff_antenna.log
	python3 scripts/pin_order.py $(MEMTEST_FINAL)/route.def $(MEMTEST_HANDOFF)/hdm_pin_order.txt

# Insertion delay of the scan enable's tree at both corners, on the routed
# layout with the parasitics of its hand-off views
.PHONY: memtest-scan-enable

memtest-scan-enable: $(MEMTEST_HANDOFF)/hdm.lef
	@mkdir -p $(MEMTEST_OWN)
	for corner in slow fast; do \
		SCAN_ENABLE_DEF=$(MEMTEST_FINAL)/route.def SCAN_ENABLE_SPEF=$(MEMTEST_HANDOFF)/hdm_$$corner.spef \
			SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_OUT=$(MEMTEST_OWN)/scan_enable_$$corner.txt \
			$(LAYOUT) scripts/scan_enable_delay.tcl 2>&1 | tee $(MEMTEST_OWN)/scan_enable_$$corner.log || exit 1; \
	done

# Own fault bench of release 1.6
# Each fault class in each SRAM in turn, resets and test_mode in mid-test, on
# the RTL and on the final netlist. Each run must flag its SRAM alone.
.PHONY: memtest-faults memtest-faults-gates

MEMTEST_FAULTS_OUT := build/own/memtest

memtest-faults: build/memtest/src.done
	@mkdir -p $(MEMTEST_FAULTS_OUT)
	SIMULATE="$(SIMULATE)" python3 -u scripts/memtest_faults.py --rtl $(MEMTEST_RTL) --jobs 2 \
		--out $(MEMTEST_FAULTS_OUT)/faults_rtl 2>&1 | tee $(MEMTEST_FAULTS_OUT)/faults_rtl.log

memtest-faults-gates:
	@mkdir -p $(MEMTEST_FAULTS_OUT)
	SIMULATE="$(SIMULATE)" python3 -u scripts/memtest_faults.py --netlist $(MEMTEST_FINAL)/route.v --jobs 2 \
		--out $(MEMTEST_FAULTS_OUT)/faults_gates 2>&1 | tee $(MEMTEST_FAULTS_OUT)/faults_gates.log

# Picture of release 1.6's routed layout, with the controller (yellow), the
# collars' access registers and gates (red) and their compare registers
# (blue) marked
.PHONY: memtest-picture
memtest-picture: runs/memtest.png

build/stamps/memtest-picture.sha256: $(MEMTEST_FINAL)/hdm.gds $(MEMTEST_FINAL)/route.def scripts/memtest_picture.py FORCE
	$(stamp)

runs/memtest.png: build/stamps/memtest-picture.sha256
	$(PYTHON_EXE) scripts/memtest_picture.py --gds $(MEMTEST_FINAL)/hdm.gds --def $(MEMTEST_FINAL)/route.def \
		--out $(MEMTEST_FINAL)/memtest.png 2>&1 | tee $(MEMTEST_FINAL)/memtest_picture.log
	convert $(MEMTEST_FINAL)/memtest.png -colors 32 -set comment "make memtest-picture, from $(MEMTEST_FINAL)/hdm.gds" \
		PNG8:$@
