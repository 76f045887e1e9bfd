FLOW_OUT ?= build/flow
FLOW_THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_CHECK_DB ?= $(FLOW_OUT)/placed.odb
export FLOW_HOME PYTHON_EXE FLOW_OUT FLOW_THREADS FLOW_CHECK_DB

FLOW_ORFS_WORK = $(abspath $(FLOW_OUT))/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_WORK)/results/asap7/cdeq_slice/base
FLOW_SOURCES = $(wildcard rtl/*.sv) $(FLOW_OUT)/files.txt

include flow/dont_use.mk

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RUN = mkdir -p $(FLOW_OUT)/logs && \
	$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_OUT)/logs/$(1).log flow/$(1).tcl

.PHONY: synth floorplan pdn scan place stitch cts grt route eco final gds views check-views check-views-test vt-mix leakage clock-report scan-shift check-floorplan ci-flow clean-flow

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
scan: $(FLOW_OUT)/scan.odb
place: $(FLOW_OUT)/placed.odb
stitch: $(FLOW_OUT)/stitched.odb
cts: $(FLOW_OUT)/cts.odb
grt: $(FLOW_OUT)/grt.odb
route: $(FLOW_OUT)/routed.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final/cdeq_slice.odb
gds: $(FLOW_OUT)/final/cdeq_slice.gds

# design.json also holds the bench's runs, so synthesis follows only its
# file list, which is rewritten when its content changes
$(FLOW_OUT)/files.txt: FORCE
	mkdir -p $(FLOW_OUT)
	$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# one job: the platform's rule writes 1_2_yosys.v and 1_2_yosys.sdc as two
# targets of one recipe, so a parallel make ran synthesis twice in one folder
$(FLOW_OUT)/synth.v: $(FLOW_SOURCES) flow/config.mk flow/dont_use.mk flow/synth_canonicalize.tcl constraints/cdeq_slice_func.sdc
	$(FLOW_ORFS) -j1 synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_ORFS_WORK)/reports/asap7/cdeq_slice/base/synth_stat.txt $(FLOW_OUT)/synth_stat.txt

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v flow/floorplan.tcl flow/common.tcl
	$(call FLOW_RUN,floorplan)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/floorplan.odb flow/pdn.tcl flow/common.tcl
	$(call FLOW_RUN,pdn)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/pdn.odb flow/scan.tcl flow/common.tcl
	$(call FLOW_RUN,scan)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/scan.odb flow/place.tcl flow/common.tcl flow/corners.tcl flow/reports.tcl \
		flow/picture.py constraints/cdeq_slice_func.sdc
	$(call FLOW_RUN,place)

FLOW_TIMED = flow/common.tcl flow/corners.tcl flow/cells.tcl flow/reports.tcl flow/repair.tcl constraints/cdeq_slice_func.sdc

$(FLOW_OUT)/stitched.odb: $(FLOW_OUT)/placed.odb flow/stitch.tcl $(FLOW_TIMED)
	$(call FLOW_RUN,stitch)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/stitched.odb flow/cts.tcl flow/clock_balance.tcl flow/gate_split.tcl flow/cts_repair.tcl $(FLOW_TIMED)
	$(call FLOW_RUN,cts)
	$(call FLOW_RUN,cts_repair)

# repair with timing, then the guides in a session without Liberty
$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/cts.odb flow/grt.tcl flow/grt_guides.tcl flow/route_layers.tcl flow/modes.tcl $(FLOW_TIMED)
	$(call FLOW_RUN,grt)
	$(call FLOW_RUN,grt_guides)

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/grt.odb flow/route.tcl $(FLOW_TIMED)
	$(call FLOW_RUN,route)

# repair with timing, flavour swaps, detailed route without timing (again
# in a new session while eco_route.tcl asks for another attempt), then
# extraction; FLOW_ECO_SWAP=0 leaves the swaps out. A second round of swaps
# (trim) then takes the rerouted database's own extraction, and where it
# swaps a cell, the database is extracted and timed again.
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/routed.odb flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl \
		flow/clock_balance.tcl flow/eco_swap.tcl flow/modes.tcl flow/route_layers.tcl $(FLOW_TIMED)
	$(call FLOW_RUN,eco)
	rm -f $(FLOW_OUT)/eco_swaps.txt $(FLOW_OUT)/eco_trims.txt
	if [ "$${FLOW_ECO_SWAP:-1}" = 0 ]; then \
	  cp $(FLOW_OUT)/eco_repaired.odb $(FLOW_OUT)/eco_swapped.odb; \
	else \
	  FLOW_SWAP_IN=eco_repaired.odb FLOW_SWAP_OUT=eco_swapped.odb \
	    $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_OUT)/logs/eco_swap.log flow/eco_swap.tcl; \
	fi
	rm -f $(FLOW_OUT)/eco_route_nets.txt $(FLOW_OUT)/eco_route.retry $(FLOW_OUT)/logs/eco_route_attempt_*.log
	until $(call FLOW_RUN,eco_route); do \
	  [ -f $(FLOW_OUT)/eco_route.retry ] || exit 1; \
	done
	$(call FLOW_RUN,eco_extract)
	if [ "$${FLOW_ECO_SWAP:-1}" != 0 ]; then \
	  FLOW_SWAP_IN=eco.odb FLOW_SWAP_OUT=eco.odb FLOW_SWAP_SPEF=eco.spef FLOW_SWAP_REPORT=eco_trims.txt \
	    $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_OUT)/logs/eco_trim.log flow/eco_swap.tcl && \
	  if [ -s $(FLOW_OUT)/eco_trims.txt ]; then $(call FLOW_RUN,eco_extract); fi; \
	fi

$(FLOW_OUT)/final/cdeq_slice.odb: $(FLOW_OUT)/eco.odb flow/final.tcl flow/common.tcl flow/cells.tcl flow/picture.py
	$(call FLOW_RUN,final)
	$(PYTHON_EXE) flow/picture.py $(FLOW_OUT)/final/cdeq_slice.def $(FLOW_OUT)/final/cdeq_slice.png

# the platform's klayout script streams the final def with every flavour's
# cell layouts; the fake macros have no layout, hence GDS_ALLOW_EMPTY
$(FLOW_OUT)/final/cdeq_slice.gds: $(FLOW_OUT)/final/cdeq_slice.odb
	mkdir -p $(FLOW_ORFS_RESULTS) $(FLOW_ORFS_WORK)/logs/asap7/cdeq_slice/base
	cp $(FLOW_OUT)/final/cdeq_slice.def $(FLOW_ORFS_RESULTS)/6_final.def
	$(FLOW_ORFS) ASAP7_USE_VT="RVT LVT SLVT" do-gds
	cp $(FLOW_ORFS_RESULTS)/6_final.gds $@

# hand-off views, one corner a session, the slow one first for the
# extraction that the others read
views: $(FLOW_OUT)/final/cdeq_slice.gds
	mkdir -p $(FLOW_OUT)/views $(FLOW_OUT)/logs
	rm -f $(FLOW_OUT)/views/cdeq_slice_*.spef
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	    -log $(FLOW_OUT)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done

check-views:
	$(PYTHON_EXE) flow/check_views.py $(FLOW_OUT)/views flow/pin_order.csv

# the checker must fail on a view with one pin taken out, and on a fast
# model that carries the slow delays
check-views-test:
	BUILD_DIR=$(FLOW_OUT)/check_views_test tests/check_views/run.sh $(FLOW_OUT)/views

# own checks of the final database
FLOW_FINAL_DB = $(FLOW_OUT)/final/cdeq_slice.odb

vt-mix: $(FLOW_FINAL_DB)
	mkdir -p $(FLOW_OUT)/logs
	FLOW_CHECK_DB=$(FLOW_FINAL_DB) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(FLOW_OUT)/logs/vt_mix.log flow/vt_mix.tcl

# cells, area and leakage by flavour at SS, TT and FF, for the integration notes
leakage: $(FLOW_FINAL_DB)
	mkdir -p $(FLOW_OUT)/reports
	$(PYTHON_EXE) flow/leakage.py $(FLOW_OUT)/final/cdeq_slice.def $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(FLOW_OUT)/reports/leakage.txt
	cat $(FLOW_OUT)/reports/leakage.txt

clock-report: $(FLOW_FINAL_DB)
	mkdir -p $(FLOW_OUT)/logs
	status=0; for corner in SS TT FF; do \
	  CORNER=$$corner FLOW_CHECK_DB=$(FLOW_FINAL_DB) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	    -log $(FLOW_OUT)/logs/clock_report_$$corner.log flow/clock_report.tcl || status=1; \
	done; exit $$status

scan-shift: $(FLOW_FINAL_DB)
	BUILD_DIR=$(FLOW_OUT)/scan_shift tests/scan_shift/run.sh $(FLOW_OUT)/final/cdeq_slice.v $(FLOW_OUT)/scan_chains.txt

check-floorplan: $(FLOW_OUT)/placed.odb
	$(call FLOW_RUN,check_floorplan)

# continuous integration places without timing repair in a folder of its own
ci-flow:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan FLOW_OUT=$(FLOW_OUT)-ci FLOW_CHECK_DB=$(FLOW_OUT)-ci/placed.odb FLOW_PLACE_REPAIR=0

clean-flow:
	rm -rf $(FLOW_OUT) $(FLOW_OUT)-ci
