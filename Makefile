BUILD ?= build/tredegar_che
# The stages repeat exactly only at a fixed thread count: 8 up to global
# route and 12 from the router on, as run 15 was built.
THREADS ?= 8
ROUTE_THREADS ?= 12
DESIGN_JSON ?= design.json
PYTHON_EXE ?= python3
SLANG_FLAGS ?=

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export BUILD THREADS
export TMPDIR := /tmp
export TERM ?= xterm

SYNTH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
FLOW_COMMON = flow/settings.tcl flow/common.tcl
OPENROAD = openroad -no_init -exit

.PHONY: synth floorplan global-place place check-floorplan ci-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/reports/floorplan_check_setup_shift.txt
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place.png
ci-flow: floorplan global-place

# A stage reruns only when the content of its inputs changes: each stamp is
# rewritten only when the checksums of those inputs differ from the last run.
define stamp
@mkdir -p $(@D) $(BUILD)/reports $(BUILD)/logs
@md5sum $(1) > $@.new
@echo "$(2)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(SYNTH_FILES) $(wildcard $(addsuffix /*,$(SYNTH_INCLUDES))) flow/synth.tcl flow/settings.tcl,$(SLANG_FLAGS))

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON) constraints/func.sdc)

$(BUILD)/stamps/global_place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/global_place.tcl $(FLOW_COMMON) constraints/func.sdc)

$(BUILD)/stamps/place: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$(BUILD)/3_1_global_place.odb flow/place.tcl $(FLOW_COMMON) constraints/func.sdc)

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SLANG_FLAGS="$(SLANG_FLAGS)" yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }

# The final revision is built from a copy of the sources with the ECO patch
# applied. The copy's design.json names every file from the project root, so
# the flow runs on it as it stands, for example
#   make global-route BUILD=build/tredegar_che_final DESIGN_JSON=build/final_src/design.json
FINAL_SRC ?= build/final_src
ECO_PATCH = eco/header_token.patch
FINAL_COPY = rtl tb model tests sim design.json
FINAL_INPUTS = $(sort $(shell find rtl tb model tests sim -type f -not -path '*/__pycache__/*'))

.PHONY: final-source
final-source: $(FINAL_SRC)/design.json

$(FINAL_SRC)/stamps/source: FORCE
	$(call stamp,$(FINAL_INPUTS) design.json $(ECO_PATCH) scripts/source_design.py)

# a failed patch removes the half-made design.json, so that the next make tries again
$(FINAL_SRC)/design.json: $(FINAL_SRC)/stamps/source
	rm -rf $(addprefix $(FINAL_SRC)/,$(FINAL_COPY))
	cp -r $(FINAL_COPY) $(FINAL_SRC)/
	patch -p1 -s -d $(FINAL_SRC) --no-backup-if-mismatch -r - < $(ECO_PATCH) || { rm -f $@; exit 1; }
	$(PYTHON_EXE) scripts/source_design.py $(FINAL_SRC) || { rm -f $@; exit 1; }

# synthesis of the final revision makes its source copy first
$(BUILD)/stamps/synth: $(filter $(FINAL_SRC)/design.json,$(DESIGN_JSON))

# cells by unit, from a mapping with the units kept apart
.PHONY: unit-count
unit-count:
	mkdir -p $(BUILD)/units/reports
	BUILD=$(BUILD)/units HIERARCHICAL=1 SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SLANG_FLAGS="$(SLANG_FLAGS)" yosys -c flow/synth.tcl > $(BUILD)/units/synth.log 2>&1
	cat $(BUILD)/units/reports/synth_cells_by_unit.txt | sed -n '1,/^total/p'

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/2_floorplan.log || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }

# the shift mode is only read and checked here, the flow times func
$(BUILD)/reports/floorplan_check_setup_shift.txt: $(BUILD)/2_floorplan.odb constraints/shift.sdc flow/check_mode.tcl
	MODE=shift $(OPENROAD) flow/check_mode.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/2_check_shift.log || { tail -20 $(BUILD)/logs/2_check_shift.log; exit 1; }

$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/3_1_global_place.log || { tail -20 $(BUILD)/logs/3_1_global_place.log; exit 1; }

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(OPENROAD) flow/place.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/3_place.log || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/3_place.def $@

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v STA-1212 | tee $(BUILD)/logs/check_floorplan.log

# continuous integration: the flow scripts' own tests, the function checks
# and four-state simulation of both revisions, the flow through global
# placement, the early sign-off on that database and the floorplan check
.PHONY: ci test test-final xprop-final
test:
	signoff run signoff/tredegar_che.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function

test-final: final-source
	signoff run signoff/tredegar_che_final.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function_final

# the flow scripts' own tests, on report excerpts
.PHONY: test-flow
test-flow:
	tclsh tests/flow/router_violations_test.tcl
	bash tests/flow/route_retry_test.sh

# the function checks and the flow run side by side, to keep CI near 20 minutes
ci: test-flow final-source
	$(MAKE) -j 5 test test-final xprop xprop-final ci-flow
	signoff run signoff/tredegar_che.toml --early $(BUILD)/3_1_global_place.odb -j $(THREADS) --out build/signoff/ci_early
	CHECK_DB=$(BUILD)/3_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v STA-1212 | tee $(BUILD)/logs/check_floorplan_ci.log

# clock tree, routing and the hand-off views
# CTS_INPUT names the database that the tree is built on
CTS_INPUT ?= 3_5_scan.odb
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS = utilization vt_share clock_tree outline
TIMED = /usr/bin/time -f '%e s, %M kB peak' -o
FINAL_VIEWS = $(addprefix $(BUILD)/6_final,.gds .v _slow.spef _fast.spef)

.PHONY: cts global-route route eco eco-fix vt-swap slew-reroute clock-slew final gds own-checks signoff

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
eco-fix: $(BUILD)/5_3_fix.odb
vt-swap: $(BUILD)/5_4_vt.odb
slew-reroute: $(BUILD)/5_5_slew.odb
clock-slew: $(BUILD)/5_6_clock.odb
final: $(FINAL_VIEWS) $(BUILD)/reports/6_final_timing_slow.txt $(BUILD)/reports/6_final_timing_fast.txt
gds: $(BUILD)/6_final.gds

$(BUILD)/stamps/cts: $(BUILD)/$(CTS_INPUT) FORCE
	$(call stamp,$(BUILD)/$(CTS_INPUT) flow/cts.tcl flow/clock_gates.tcl flow/electrical.tcl flow/scan_reorder.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc,$(CTS_INPUT))

# GRT_ALLOW_CONGESTION=1 lets a pass go on with overflow in global routing,
# and GRT_HOLD_REPAIR=0 leaves hold repair to the eco stage
GRT_ALLOW_CONGESTION ?= 0
GRT_HOLD_REPAIR ?= 1
export GRT_ALLOW_CONGESTION GRT_HOLD_REPAIR

$(BUILD)/stamps/global_route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/global_route.tcl flow/useful_skew.tcl flow/electrical.tcl flow/clock_detours.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc,$(GRT_ALLOW_CONGESTION) $(GRT_HOLD_REPAIR))

$(BUILD)/stamps/route: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/route_steps.tcl $(FLOW_COMMON))

$(BUILD)/stamps/eco: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb flow/eco.tcl flow/electrical.tcl flow/route_steps.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc)

$(BUILD)/stamps/eco_fix: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(BUILD)/5_3_eco.odb $(BUILD)/reports/eco_drc.rpt flow/eco_fix.tcl flow/hold_procs.tcl flow/router_violations.tcl flow/no_access.tcl flow/route_retry.sh $(NO_ACCESS_FILE) flow/extract_routed.tcl flow/route_steps.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc)

# VT_INPUT names the database that the threshold swaps start from: the eco
# stage's, or 5_3_fix.odb after the hold buffers and router fixes of make
# eco-fix (the final revision's)
VT_INPUT ?= 5_3_eco.odb

$(BUILD)/stamps/vt_swap: $(BUILD)/$(VT_INPUT) FORCE
	$(call stamp,$(BUILD)/$(VT_INPUT) flow/vt_swap.tcl flow/vt_procs.tcl flow/extract_routed.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc,$(VT_INPUT))

$(BUILD)/stamps/slew_reroute: $(BUILD)/5_4_vt.odb FORCE
	$(call stamp,$(BUILD)/5_4_vt.odb flow/slew_reroute.tcl flow/useful_skew.tcl flow/vt_procs.tcl flow/no_access.tcl flow/route_retry.sh $(NO_ACCESS_FILE) flow/extract_routed.tcl flow/route_steps.tcl flow/electrical.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc)

$(BUILD)/stamps/clock_slew: $(BUILD)/5_5_slew.odb FORCE
	$(call stamp,$(BUILD)/5_5_slew.odb flow/clock_slew.tcl flow/clock_slew_pins.tcl flow/view_corners.tcl flow/vt_procs.tcl flow/hold_procs.tcl flow/extract_routed.tcl flow/route_steps.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc)

# FINISH_INPUT names the database that finishing starts from: the repaired
# one after its threshold swaps, slew buffers and clock buffers sized for
# the typical corner's clock slew, 5_5_slew.odb without the last, 5_4_vt.odb
# without the slew buffers, 5_3_eco.odb without the swaps either, or
# 5_2_route.odb for a pass that leaves the eco stage out
FINISH_INPUT ?= 5_6_clock.odb

$(BUILD)/stamps/finish: $(BUILD)/$(FINISH_INPUT) FORCE
	$(call stamp,$(BUILD)/$(FINISH_INPUT) flow/finish.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc,$(FINISH_INPUT))

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	CTS_INPUT=$(CTS_INPUT) $(TIMED) $(BUILD)/logs/4_cts.time $(OPENROAD) flow/cts.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/4_cts.log || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/global_route
	$(TIMED) $(BUILD)/logs/5_1_grt.time $(OPENROAD) flow/global_route.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/5_1_grt.log || { tail -20 $(BUILD)/logs/5_1_grt.log; exit 1; }

# The router frees and takes back tens of GB between its batches of workers.
# With glibc the second batch of run 11 took 5 GB more than the first, so
# the routing stages run with jemalloc where it is installed.
JEMALLOC ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
ROUTER_ENV = $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC))
# The eco stage runs without it: under it, run 18's final revision and
# run 20's base both crashed in dbWire::destroy as the stage took the wires
# off after the extraction (see their run records), and sessions that took
# the same wires off without it did not. Run 17's eco stage ran under it.
ECO_JEMALLOC ?=
ECO_ENV = $(if $(ECO_JEMALLOC),LD_PRELOAD=$(ECO_JEMALLOC))

# line-buffered, so that the router's iterations can be followed in the log
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route
	THREADS=$(ROUTE_THREADS) $(ROUTER_ENV) $(TIMED) $(BUILD)/logs/5_2_route.time $(OPENROAD) flow/detail_route.tcl 2>&1 | grep --line-buffered -v STA-1212 > $(BUILD)/logs/5_2_route.log || { tail -20 $(BUILD)/logs/5_2_route.log; exit 1; }

# the last setup and hold misses, repaired on the routed database
$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco
	THREADS=$(ROUTE_THREADS) $(ECO_ENV) $(TIMED) $(BUILD)/logs/5_3_eco.time $(OPENROAD) flow/eco.tcl 2>&1 | grep --line-buffered -v STA-1212 > $(BUILD)/logs/5_3_eco.log || { tail -20 $(BUILD)/logs/5_3_eco.log; exit 1; }

# NO_ACCESS_FILE names pins whose nets the eco fixes and the slew buffers
# route again from the first try: those that an earlier run of the same
# revision found with no access point (DRT-1231).
NO_ACCESS_FILE ?=

# the hold misses and router violations that the eco stage's reroute
# leaves, by slower threshold flavours on the hold paths, delay buffers
# where those leave an endpoint short, and a blockage
# around each violation while its nets are routed again, every other wire
# kept; without jemalloc, as the eco stage of the final revision. Where
# its router stops with DRT-1231, it runs again as the slew buffers do
# (flow/route_retry.sh, NO_ACCESS_FILE above).
$(BUILD)/5_3_fix.odb: $(BUILD)/stamps/eco_fix
	NO_ACCESS_FILE=$(NO_ACCESS_FILE) THREADS=$(ROUTE_THREADS) $(TIMED) $(BUILD)/logs/5_3_fix.time flow/route_retry.sh $(BUILD)/logs/5_3_fix.log 4 $(OPENROAD) flow/eco_fix.tcl

# the setup misses that the eco stage's reroute leaves, by threshold swaps
# that keep every wire
$(BUILD)/5_4_vt.odb: $(BUILD)/stamps/vt_swap
	VT_INPUT=$(VT_INPUT) THREADS=$(ROUTE_THREADS) $(TIMED) $(BUILD)/logs/5_4_vt.time $(OPENROAD) flow/vt_swap.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/5_4_vt.log || { tail -20 $(BUILD)/logs/5_4_vt.log; exit 1; }

# the slew misses that the eco stage's reroute leaves, by a buffer on each
# such net's route, and the setup misses at an SRAM's inputs by delay cells
# ahead of its clock buffer (the split of long nets on setup misses is off,
# see flow/slew_reroute.tcl). It runs without jemalloc: under it, run 17's first try
# crashed in the router's reading of the design (in its handler of ports
# above the top routing layer, of which the block has none), though a trial
# of the same steps under jemalloc did not, and the try without it ran on.
# Where its router stops with DRT-1231, it runs again with the named pins'
# nets routed again too (flow/route_retry.sh).
$(BUILD)/5_5_slew.odb: $(BUILD)/stamps/slew_reroute
	NO_ACCESS_FILE=$(NO_ACCESS_FILE) THREADS=$(ROUTE_THREADS) $(TIMED) $(BUILD)/logs/5_5_slew.time flow/route_retry.sh $(BUILD)/logs/5_5_slew.log 4 $(OPENROAD) flow/slew_reroute.tcl

# the register clock pins over the sign-off's clock-slew limit at the
# typical corner, by drive steps up on the clock buffer that drives them
$(BUILD)/5_6_clock.odb: $(BUILD)/stamps/clock_slew
	THREADS=$(ROUTE_THREADS) $(TIMED) $(BUILD)/logs/5_6_clock.time $(OPENROAD) flow/clock_slew.tcl 2>&1 | grep --line-buffered -v STA-1212 > $(BUILD)/logs/5_6_clock.log || { tail -20 $(BUILD)/logs/5_6_clock.log; exit 1; }

$(BUILD)/6_final.odb: $(BUILD)/stamps/finish
	THREADS=$(ROUTE_THREADS) FINISH_INPUT=$(FINISH_INPUT) $(TIMED) $(BUILD)/logs/6_final.time $(OPENROAD) flow/finish.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/6_final.log || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef: $(BUILD)/6_final.odb

# each corner's timing in a session of its own
$(BUILD)/reports/6_final_timing_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final_%.spef flow/corner_timing.tcl
	CORNER=$* STAGE=6_final $(OPENROAD) flow/corner_timing.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/6_timing_$*.log || { tail -20 $(BUILD)/logs/6_timing_$*.log; exit 1; }

# The DEF is written by finishing and its rule has no recipe, so make keeps
# its time from before finishing ran: the GDS also names the database, or a
# second finish in one make call leaves the old GDS (run 17's threshold
# swaps, whose 3 cells and the fill around them the sign-off's lvs found
# missing from the GDS).
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/6_final.def flow/gds.py
	$(TIMED) $(BUILD)/logs/6_gds.time $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ tredegar_che > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }

# hand-off views of the finished database, for every sign-off corner and mode
TOP = tredegar_che
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_SPEFS = $(VIEW_CORNERS:%=$(BUILD)/views/$(TOP)_%.spef)
VIEWS = $(addprefix $(BUILD)/views/$(TOP),.gds .lef .v) $(VIEW_SPEFS) \
  $(VIEW_CORNERS:%=$(BUILD)/views/$(TOP)_%.lib) $(VIEW_MODES:%=$(BUILD)/views/$(TOP)_%.sdc)

.PHONY: views handoff
views: $(VIEWS)

# the views of both revisions, each from its own finished database
handoff: views final-source
	$(FINAL_MAKE) views

# The views take 6_final.odb as it stands and never rebuild it, so that a
# database copied without its earlier stages serves too. Run make final first
# to bring it up to date. The DEF and the netlist are written in the same
# session as the database, so its checksum stands for them.
$(BUILD)/stamps/views: FORCE
	@test -f $(BUILD)/6_final.odb || { echo "$(BUILD)/6_final.odb is missing, make final first"; exit 1; }
	@mkdir -p $(BUILD)/views
	$(call stamp,$(BUILD)/6_final.odb)

$(BUILD)/views/$(TOP).gds: $(BUILD)/stamps/views flow/gds.py
	$(TIMED) $(BUILD)/logs/views_gds.time $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ $(TOP) > $(BUILD)/logs/views_gds.log 2>&1 || { tail -20 $(BUILD)/logs/views_gds.log; exit 1; }

$(BUILD)/views/$(TOP).v: $(BUILD)/stamps/views
	cp $(BUILD)/6_final.v $@

$(BUILD)/views/$(TOP).lef: $(BUILD)/stamps/views flow/abstract.tcl flow/settings.tcl
	$(TIMED) $(BUILD)/logs/views_lef.time $(OPENROAD) flow/abstract.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/views_lef.log || { tail -20 $(BUILD)/logs/views_lef.log; exit 1; }

$(BUILD)/views/$(TOP)_%.spef: $(BUILD)/stamps/views flow/extract.tcl flow/settings.tcl
	CORNER=$* $(TIMED) $(BUILD)/logs/views_spef_$*.time $(OPENROAD) flow/extract.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/views_spef_$*.log || { tail -20 $(BUILD)/logs/views_spef_$*.log; exit 1; }

# each corner's model in a session of its own
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views/$(TOP)_%.spef flow/timing_model.tcl flow/view_corners.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc
	CORNER=$* $(TIMED) $(BUILD)/logs/views_lib_$*.time $(OPENROAD) flow/timing_model.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/views_lib_$*.log || { tail -20 $(BUILD)/logs/views_lib_$*.log; exit 1; }

$(BUILD)/views/$(TOP)_%.sdc: $(VIEW_SPEFS) flow/mode_sdc.tcl flow/view_corners.tcl flow/corners.tcl $(FLOW_COMMON) constraints/%.sdc
	MODE=$* $(TIMED) $(BUILD)/logs/views_sdc_$*.time $(OPENROAD) flow/mode_sdc.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/views_sdc_$*.log || { tail -20 $(BUILD)/logs/views_sdc_$*.log; exit 1; }

# the project's own checks of the targets that signoff does not measure
own-checks: $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(OPENROAD) scripts/report_$$check.tcl > $(BUILD)/logs/check_$$check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(BUILD)/logs/check_$$check.log || { echo "FAIL $$check: no verdict, see $(BUILD)/logs/check_$$check.log"; status=1; }; \
	done; \
	exit $$status

# signoff reads the build folder that signoff/tredegar_che.toml names
signoff: final
	@grep -qx 'odb = "$(BUILD)/6_final.odb"' signoff/tredegar_che.toml || { echo "signoff/tredegar_che.toml does not read $(BUILD)"; exit 1; }
	@status=0; \
	signoff run signoff/tredegar_che.toml -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory signoff-final || status=1; \
	exit $$status

# The final revision runs the same flow on the patched copy, into a build
# folder of its own, and its [frozen] table starts from the base's floorplan
# database, which holds the base's pins and outline.
# Its utilization is held to the requirement's about 54%.
FINAL_BUILD ?= build/tredegar_che_final
# Its global route may end with a few gcells over capacity (GRT_ALLOW_CONGESTION=1):
# run 16 ended with 4 gcells one track over at the mouth of the channel between
# connection-table ways 2 and 3, against a capacity that global route derates
# to 75% of the tracks on M2 to M4 and 90% on M5 and M7, and the floorplan
# script that could widen that channel is the base's too.
FINAL_MAKE = $(MAKE) --no-print-directory BUILD=$(FINAL_BUILD) DESIGN_JSON=$(FINAL_SRC)/design.json GRT_ALLOW_CONGESTION=1 VT_INPUT=5_3_fix.odb \
  NO_ACCESS_FILE=flow/final_no_access_pins.txt

.PHONY: signoff-final
signoff-final: final-source $(BUILD)/2_floorplan.odb
	$(FINAL_MAKE) final
	@status=0; \
	signoff run signoff/tredegar_che_final.toml -j $(THREADS) --out build/signoff/final || status=1; \
	UTILIZATION_TARGET=54 UTILIZATION_TOLERANCE=2 $(FINAL_MAKE) own-checks || status=1; \
	FINAL_REVISION=1 $(FINAL_MAKE) check-floorplan | grep -q 'FLOORPLAN CHECK PASSED' || status=1; \
	$(FINAL_MAKE) scan-sim || status=1; \
	$(MAKE) --no-print-directory xprop-final || status=1; \
	exit $$status

# scan chains, stitched by placement on the placed database
.PHONY: scan
scan: $(BUILD)/3_5_scan.odb

$(BUILD)/stamps/scan: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) constraints/shift.sdc)

$(BUILD)/3_5_scan.odb: $(BUILD)/stamps/scan
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | grep -v STA-1212 > $(BUILD)/logs/3_5_scan.log || { tail -20 $(BUILD)/logs/3_5_scan.log; exit 1; }

# shift simulation through every chain of the final netlist, whose links the
# clock tree stage has reordered
.PHONY: scan-sim
scan-sim: $(BUILD)/6_final.v
	$(PYTHON_EXE) scripts/scan_shift_sim.py --build $(BUILD) --netlist $(BUILD)/6_final.v

# four-state simulation of the RTL from reset, every control output known
.PHONY: xprop
xprop:
	scripts/xprop_check.sh

xprop-final: final-source
	BUILD=$(FINAL_BUILD) DESIGN_JSON=$(FINAL_SRC)/design.json scripts/xprop_check.sh
