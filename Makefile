# Fanon-RAST build: synthesis, layout stages, views and sign-off of both levels.
# Tool commands are defined in tools/*.mk; build/ holds every result and starts empty on a clean checkout.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
THREADS ?= 8

# GRADES
# GRADE names the speed grade that a make call builds: empty for the 1.06 GHz design of release 1.5, 1200 for the
# 1,200 MHz grade (make signoff-1200 and the other *-1200 targets below). A grade's levels keep the module names
# rast_lane and fanon_rast; LANE_NAME and TOP_NAME name its configurations, constraints, build folders and
# hand-off files, and GRADE_DEFINES its define, which the design descriptions give the simulators too.
GRADE ?=
ifeq ($(GRADE),)
LANE_NAME := rast_lane
TOP_NAME := fanon_rast
GRADE_DEFINES :=
else ifeq ($(GRADE),1200)
LANE_NAME := rast_lane_1200
TOP_NAME := fanon_rast_1200
GRADE_DEFINES := FANON_GRADE_1200=1
else
$(error GRADE is empty or 1200)
endif

# PARTS
# PART names a derivative of the 1.06 GHz design: empty for the 16-lane slice, l12 for the 12-lane part
# fanon_rast_l12 (the *-l12 targets below). A part is a top alone. It takes the released rast_lane as it stands,
# with the 1.06 GHz constraints, and its define (PART_DEFINES) selects its RTL.
PART ?=
ifeq ($(PART),)
TOP_CONSTRAINTS := $(TOP_NAME)
else ifeq ($(PART)$(GRADE),l12)
TOP_NAME := fanon_rast_l12
TOP_CONSTRAINTS := fanon_rast
PART_DEFINES := FANON_L12=1
PART_LANES := 12
else
$(error PART is empty or l12, without GRADE)
endif

LANE := build/$(LANE_NAME)
TOP := build/$(TOP_NAME)
METAL := $(TOP)/metal
# The top's last routed stage: the metal revision for the 1.06 GHz design, the port slew stage for the 1,200 MHz
# grade. A part has no metal revision yet, so its base layout ends with the ECO stage.
ifneq ($(PART),)
TOP_OUT := $(TOP)/eco
TOP_OUT_STAGE := top-eco
else ifeq ($(GRADE),)
TOP_OUT := $(METAL)
TOP_OUT_STAGE := top-metal
else
TOP_OUT := $(TOP)/port_slew
TOP_OUT_STAGE := top-port-slew
endif

# The top is synthesized against the lane's slow timing view.
LANE_VIEW ?= $(LANE)/view/rast_lane_ss.lib

# BASE RTL
# Release 1.5 is a metal revision of release 1.4.2, which changes the base layers in metal alone. The base layers
# are laid out from rtl/ with the define FANON_BASE, which selects release 1.4.2's RTL in the top files that the
# revision changed.
BASE_DEFINES := FANON_BASE=1

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk

STAGE := flow/stage.sh
PYTHON_EXE ?= python3
PICTURE := $(PYTHON_EXE)
LANE_SCRIPTS := flow/libs.tcl flow/kit_libs.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/hold_swap.tcl
LANE_SDC := constraints/$(LANE_NAME).func.sdc

.PHONY: all signoff handoff grade-handoff pictures path-classes top-abstract lane-slot-assert-fails lane top bench bench-probes bench-skew model vectors lanes dispatch-check dispatch-check-fails lane-floorplan lane-place lane-cts lane-route lane-final lane-signoff top-cts top-shift-hold top-route top-eco1 top-eco top-port-eco top-port-setup top-port-slew top-metal top-final top-signoff lane-picture lane-views lane-flow-check \
  top-floorplan top-place top-lane-clock top-picture top-flow-check check-floorplan check-floorplan-fails clean

all: lane top

# THE 1,200 MHz GRADE
# Each target below makes its namesake for the grade's levels, rast_lane_1200 and fanon_rast_1200: make signoff-1200
# builds both from their sources to GDS, runs the sign-off command on each and the own checks.
GRADE_1200_TARGETS := $(addsuffix -1200,signoff handoff pictures path-classes top-ir-placed top-trunk-stages bump-pitch-analysis lane top lane-final top-final lane-views bench \
  bench-probes lane-place top-place lane-signoff top-signoff)
.PHONY: $(GRADE_1200_TARGETS)
$(GRADE_1200_TARGETS):
	$(MAKE) GRADE=1200 $(@:-1200=)

# THE 12-LANE PART
# Each target below makes its namesake for fanon_rast_l12 on the released lane's build (build/rast_lane), whose
# views it reads as they stand.
PART_L12_TARGETS := $(addsuffix -l12,top-synth top-floorplan top-place top-picture top-flow-check check-floorplan \
  path-classes)
.PHONY: $(PART_L12_TARGETS)
$(PART_L12_TARGETS):
	$(MAKE) PART=l12 $(@:-l12=)

# MODEL AND VECTORS
model:
	python3 -m unittest discover -s model -p 'test_*.py'

vectors:
	python3 model/gen_vectors.py --out tests/cases

vectors-check:
	python3 model/gen_vectors.py --check

# The same top bench at 12 and 14 lanes, outside sign-off.
lanes:
	sh tests/top/run_lanes.sh

# DISPATCH WINDOWS
# Window rules, first jobs after idle and credit waits of the 12-lane derivative, with the 16-lane design as
# reference. The job traces of each run are compared job by job with the model's dispatcher.
DISPATCH_RUN := build/dispatch_sim

dispatch-check:
	sh tests/dispatch/run.sh $(SIMULATE) designs/fanon_rast_l12.json $(DISPATCH_RUN)/l12 +test=rules +trace
	python3 tests/dispatch/compare.py --lanes 12 $(DISPATCH_RUN)/l12/run.log
	sh tests/dispatch/run.sh $(SIMULATE) designs/fanon_rast_l12.json $(DISPATCH_RUN)/l12_workload +test=workload +trace
	python3 tests/dispatch/compare.py --lanes 12 $(DISPATCH_RUN)/l12_workload/run.log
	sh tests/dispatch/run.sh $(SIMULATE) designs/fanon_rast.json $(DISPATCH_RUN)/l16 +test=rules +trace
	python3 tests/dispatch/compare.py --lanes 16 $(DISPATCH_RUN)/l16/run.log

# A dispatcher whose continued start goes back to lane 0 gives lane 0 two jobs within 8 cycles, so the run must
# fail.
dispatch-check-fails:
	! sh tests/dispatch/run.sh $(SIMULATE) designs/fanon_rast_l12.json $(DISPATCH_RUN)/damaged +test=rules \
	  +define+DAMAGE_LANE_ZERO
	grep -q "^DISPATCH FAIL at cycle [0-9]*: lane 0 took jobs [1-7] cycles apart" $(DISPATCH_RUN)/damaged/run.log

# A level's top bench runs with probes inside the design, which sign-off's bench rules leave out: no lane takes two
# jobs within 8 cycles, and a failed pixel spacing assertion in a blender ends the run as a bench failure in any
# simulator.
BENCH_DESIGN ?= designs/$(TOP_NAME).json

bench-probes:
	python3 tests/top/bench_runs.py --simulator $(SIMULATE) --design $(BENCH_DESIGN) \
	  --work build/top_bench/$(basename $(notdir $(BENCH_DESIGN)))

# The tile count's clear against reads, with a synchronizer model in which every bit reaches its capture flop after
# a random delay of up to one clk period, the bound of the crossing constraints. Ideal wires would read a count
# that clears several bits at once as a whole. The model is outside sign-off's file list, so the runs are here, for
# the 1.06 GHz design, the 1,200 MHz grade and the 12-lane part.
bench-skew:
	status=0; \
	for design in fanon_rast fanon_rast_1200 fanon_rast_l12; do \
	  python3 tests/top/bench_runs.py --simulator $(SIMULATE) --design designs/$$design.json \
	    --replace rtl/common/sync_2ff.v=tests/top/sync_2ff_skew.sv --define BENCH_SYNC_SKEW \
	    --run '+test=reset_tiles_skew +seed=21' --run '+test=reset_lastbeat +seed=22' \
	    --work build/top_bench/skew/$$design || status=1; \
	done; \
	exit $$status

# LANE
lane: lane-place

# The grade's lanes have their scan inputs at the west end and their scan outputs at the east end of the south edge
# (flow/rast_lane/pins.tcl).
LANE_FLOORPLAN_ENV := $(if $(GRADE),SCAN_PINS_AT_ENDS=1)

lane-floorplan: lane-synth
	$(STAGE) $(LANE)/floorplan "$(LANE)/synth/rast_lane.v $(LANE_SDC) $(LANE_SCRIPTS) flow/rast_lane/floorplan.tcl flow/rast_lane/pins.tcl flow/rast_lane/pdn.tcl" \
	  env NETLIST=$(LANE)/synth/rast_lane.v SDC=$(LANE_SDC) OUT=$(LANE)/floorplan $(LANE_FLOORPLAN_ENV) $(PNR) flow/rast_lane/floorplan.tcl

lane-place: lane-floorplan
	$(STAGE) $(LANE)/place "$(LANE)/floorplan/rast_lane.odb $(LANE_SDC) $(LANE_SCRIPTS) flow/rast_lane/place.tcl" \
	  env IN=$(LANE)/floorplan SDC=$(LANE_SDC) OUT=$(LANE)/place $(PNR) flow/rast_lane/place.tcl

# The lane repairs hold to 3 ps after the tree and to 7 ps on the global routes. With 5 and 6 ps, as before the
# spare cells, a working build took 945 hold cells and signed off at +4.9 ps; with 3 and 7 ps, 905 cells and
# +6.4 ps, since the tree stage's estimate had asked for hold cells that routing then did not need. After detailed
# routing, ends under 7 ps on the extracted wires take a delay cell in place of their hold buffer (flow/route.tcl):
# the first build with the joined-input pass had three seam inputs at 1.0 to 3.3 ps there, and 923 hold cells.
LANE_LATE := DESIGN=rast_lane LIB_CORNERS="SS FF" SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 MAX_SKEW=40 SCAN_CHAINS="0 1" \
  ROUTE_HOLD_MARGIN=7 CTS_HOLD_MARGIN=3 ROUTE_ECO_HOLD_MARGIN=7 ROUTE_ECO_SETUP_MARGIN=10

lane-cts: lane-place
	$(STAGE) $(LANE)/cts "$(LANE)/place/rast_lane.odb $(LANE_SDC) constraints/rast_lane.shift.sdc $(LANE_SCRIPTS) flow/cts.tcl flow/scan_restitch.tcl" \
	  env IN=$(LANE)/place SDC=$(LANE_SDC) SHIFT_SDC=constraints/rast_lane.shift.sdc OUT=$(LANE)/cts $(LANE_LATE) \
	  $(PNR) flow/cts.tcl

lane-route: lane-cts
	$(STAGE) $(LANE)/route "$(LANE)/cts/rast_lane.odb $(LANE_SDC) $(LANE_SCRIPTS) flow/route.tcl" \
	  env IN=$(LANE)/cts SDC=$(LANE_SDC) OUT=$(LANE)/route $(LANE_LATE) THREADS=$(THREADS) \
	  $(PNR) flow/route.tcl

lane-final: lane-route
	$(STAGE) $(LANE)/final "$(LANE)/route/rast_lane.def flow/gds.py" \
	  $(PYTHON_EXE) flow/gds.py --def $(LANE)/route/rast_lane.def --top rast_lane --out $(LANE)/final/rast_lane.gds

lane-signoff: lane-final
	signoff run signoff/$(LANE_NAME).toml

lane-picture: lane-place
	$(STAGE) $(LANE)/picture "$(LANE)/place/rast_lane.def flow/picture.py" \
	  $(PICTURE) flow/picture.py --def $(LANE)/place/rast_lane.def --out $(LANE)/picture/rast_lane.png

# PLACED PATH CLASSES
# The worst placed setup slack of each class of paths at SS, one path an endpoint, as the grade's trial read them.
PATH_CLASSES := $(TOP)/path_classes

ifeq ($(PART),)
path-classes: lane-place top-place
	mkdir -p $(PATH_CLASSES)/lane $(PATH_CLASSES)/top
	env IN=$(LANE)/place DESIGN=rast_lane SDC=$(LANE_SDC) OUT=$(PATH_CLASSES)/lane PATHS=4000 \
	  $(PNR) flow/trial/path_summary.tcl > $(PATH_CLASSES)/lane/log 2>&1
	env IN=$(TOP)/place DESIGN=fanon_rast SDC=$(TOP_SDC) OUT=$(PATH_CLASSES)/top PATHS=5000 $(TOP_ENV) \
	  $(PNR) flow/trial/path_summary.tcl > $(PATH_CLASSES)/top/log 2>&1
	python3 flow/trial/path_classes.py --level lane $(PATH_CLASSES)/lane/paths_max.txt
	python3 flow/trial/path_classes.py --level top $(PATH_CLASSES)/top/paths_max.txt
else
# A part's lanes are the released lane, whose classes the 1.06 GHz design reads, so a part reads its top alone.
path-classes: top-place
	mkdir -p $(PATH_CLASSES)/top
	env IN=$(TOP)/place DESIGN=fanon_rast SDC=$(TOP_SDC) OUT=$(PATH_CLASSES)/top PATHS=5000 $(TOP_ENV) \
	  $(PNR) flow/trial/path_summary.tcl > $(PATH_CLASSES)/top/log 2>&1
	python3 flow/trial/path_classes.py --level top $(PATH_CLASSES)/top/paths_max.txt
endif

# PICTURES
# The committed pictures in runs/ are made by this target from the placed and routed layouts.
pictures: lane-final top-final
	$(PICTURE) flow/picture.py --def $(LANE)/place/rast_lane.def --out runs/$(LANE_NAME)_placed.png
	$(PICTURE) flow/picture.py --def $(LANE)/route/rast_lane.def --out runs/$(LANE_NAME)_routed.png
	$(PICTURE) flow/picture.py --def $(TOP)/place/fanon_rast.def --lef $(LANE)/view/rast_lane.lef \
	  --out runs/$(TOP_NAME)_placed.png --width 2400
	$(PICTURE) flow/picture.py --def $(TOP_OUT)/fanon_rast.def --lef $(LANE)/view/rast_lane.lef \
	  $(if $(GRADE),,--mark $(METAL)/used_spares.tsv) --out runs/$(TOP_NAME)_routed.png --width 2400

# FLOW CHECKS
# Each check is also run once on a damaged input, where it must fail.
lane-flow-check: lane-place
	python3 flow/check_flow_log.py $(LANE)/floorplan/log $(LANE)/place/log

top-flow-check: top-place
	python3 flow/check_flow_log.py $(TOP)/floorplan/log $(TOP)/place/log

ifeq ($(PART),)
check-floorplan: lane-place top-place
	python3 flow/check_floorplan.py --level rast_lane --def $(LANE)/place/rast_lane.def --script flow/rast_lane/floorplan.tcl
	python3 flow/check_floorplan.py --level fanon_rast --def $(TOP)/place/fanon_rast.def --script flow/fanon_rast/floorplan.tcl \
	  --lef $(LANE)/view/rast_lane.lef
else
check-floorplan: top-place
	python3 flow/check_floorplan.py --level fanon_rast --lanes $(PART_LANES) --def $(TOP)/place/fanon_rast.def \
	  --script flow/fanon_rast/floorplan.tcl --lef $(LANE)/view/rast_lane.lef
endif

check-floorplan-fails: lane-place
	mkdir -p build/damaged
	sed -e '/- vout_data\[5\] + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1000 )/' $(LANE)/place/rast_lane.def > build/damaged/rast_lane.def
	! python3 flow/check_floorplan.py --level rast_lane --def build/damaged/rast_lane.def --script flow/rast_lane/floorplan.tcl
	printf 'CHECK SETUP BEGIN\nWarning: There is 1 unconstrained endpoint.\nCHECK SETUP END\n' > build/damaged/place.log
	! python3 flow/check_flow_log.py $(LANE)/floorplan/log build/damaged/place.log

# TOP
top: top-place

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command on the lane and then on the top (whose levels check
# reads the lane's verdict), then the project's own checks, whose timing sessions run four at a time (a flat
# session takes about 8 GB).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: lane-final lane-views top-final
	status=0; \
	signoff run signoff/$(LANE_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j4 scan-check reset-check vt-check flat-timing model-agreement buffer-count || status=1; \
	$(MAKE) ir-sum seam-nets bump-sources-check bump-currents spare-check || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views that chip integration takes, for both levels: GDS, abstract, timing views, netlists, parasitics and the
# constraints of both modes as sign-off reads them. The extraction rules have one corner, so each corner's
# parasitics are the same extraction under its corner's name.
HANDOFF := build/handoff
HANDOFF_STA := sta -threads 2 -no_splash -exit

top-abstract: $(TOP_OUT_STAGE)
	$(STAGE) $(TOP)/abstract "$(TOP_OUT)/fanon_rast.odb $(TOP_LEFS) $(TOP_LIBS) flow/libs.tcl flow/kit_libs.tcl flow/fanon_rast/abstract.tcl" \
	  env IN=$(TOP_OUT) OUT=$(TOP)/abstract $(TOP_ENV) $(PNR) flow/fanon_rast/abstract.tcl

# make handoff writes both grades' views; make handoff-1200 the grade's alone.
handoff: grade-handoff
	$(if $(GRADE),,$(MAKE) GRADE=1200 grade-handoff)

grade-handoff: lane-final lane-views top-final top-abstract
	rm -rf $(HANDOFF)/$(LANE_NAME) $(HANDOFF)/$(TOP_NAME)
	mkdir -p $(HANDOFF)/$(LANE_NAME) $(HANDOFF)/$(TOP_NAME)
	cp $(LANE)/final/rast_lane.gds $(HANDOFF)/$(LANE_NAME)/$(LANE_NAME).gds
	cp $(LANE)/view/rast_lane.lef $(HANDOFF)/$(LANE_NAME)/$(LANE_NAME).lef
	for corner in ss tt ff; do \
	  cp $(LANE)/view/rast_lane_$$corner.lib $(HANDOFF)/$(LANE_NAME)/$(LANE_NAME)_$$corner.lib || exit 1; \
	done
	cp $(LANE)/route/rast_lane.v $(HANDOFF)/$(LANE_NAME)/$(LANE_NAME).v
	cp $(TOP)/final/fanon_rast.gds $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME).gds
	cp $(TOP)/abstract/fanon_rast.lef $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME).lef
	cp $(TOP_OUT)/fanon_rast.v $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME).v
	cat $(TOP_OUT)/fanon_rast.v $(LANE)/route/rast_lane.v > $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME)_with_lanes.v
	for corner in ss tt ff; do \
	  cp $(LANE)/route/rast_lane.spef $(HANDOFF)/$(LANE_NAME)/$(LANE_NAME)_$$corner.spef; \
	  cp $(TOP_OUT)/fanon_rast.spef $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME)_$$corner.spef; \
	done
	for mode in func shift; do \
	  lane_sdc=constraints/$(LANE_NAME).func.sdc; top_sdc=constraints/$(TOP_NAME).func.sdc; \
	  if [ $$mode = shift ]; then lane_sdc=constraints/rast_lane.shift.sdc; top_sdc=constraints/fanon_rast.shift.sdc; fi; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=rast_lane NETLIST=$(LANE)/route/rast_lane.v SPEF=$(LANE)/route/rast_lane.spef \
	    SDC=$$lane_sdc OUT=$(HANDOFF)/$(LANE_NAME)/$(LANE_NAME).$$mode.sdc \
	    $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF)/$(LANE_NAME)/sdc_$$mode.log 2>&1 || exit 1; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=fanon_rast NETLIST=$(TOP_OUT)/fanon_rast.v SPEF=$(TOP_OUT)/fanon_rast.spef \
	    EXTRA_LIBS="$(TOP_LIBS)" SDC=$$top_sdc OUT=$(HANDOFF)/$(TOP_NAME)/$(TOP_NAME).$$mode.sdc \
	    $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF)/$(TOP_NAME)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	! grep -l '^Error' $(HANDOFF)/$(LANE_NAME)/sdc_*.log $(HANDOFF)/$(TOP_NAME)/sdc_*.log
	ls -l $(HANDOFF)/$(LANE_NAME) $(HANDOFF)/$(TOP_NAME)

# VERIFICATION
bench:
	signoff run signoff/$(LANE_NAME).toml --only lock,design,bench
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench

# The grade's resolve queue against the 1.06 GHz queue: cycle by cycle in simulation, and an induction proof of
# the two under a state mapping; each damaged copy must fail.
.PHONY: resolve-check resolve-check-fails
resolve-check:
	sh tests/resolve/run.sh
	sh tests/resolve/run.sh --prove

resolve-check-fails:
	for damage in slot last issue; do \
	  ! sh tests/resolve/run.sh --damaged $$damage --cycles 200000 || exit 1; \
	  ! sh tests/resolve/run.sh --prove --damaged $$damage || exit 1; \
	done

# The lane's slot assertion must fire when a neighbour's result meets the lane's own.
lane-slot-assert-fails:
	sh tests/lane/slot_assert_fails.sh

clean:
	rm -rf build/*

# LANE VIEWS
# One session a corner, since a session with several corners loaded gives the fast view slow clock-to-output arcs.
LANE_VIEW_STAGE ?= route
lane-views: lane-route
	for corner in SS TT FF; do \
	  $(STAGE) $(LANE)/views/$$corner "$(LANE)/$(LANE_VIEW_STAGE)/rast_lane.odb $(LANE_SDC) flow/libs.tcl flow/kit_libs.tcl flow/rast_lane/views.tcl" \
	    env IN=$(LANE)/$(LANE_VIEW_STAGE) SDC=$(LANE_SDC) OUT=$(LANE)/views/$$corner LIB_CORNER=$$corner \
	    $(PNR) flow/rast_lane/views.tcl || exit 1; \
	done
	mkdir -p $(LANE)/view
	# Copied only when changed, so that the top is not synthesized again for nothing.
	for view in SS/rast_lane.lef SS/rast_lane_ss.lib TT/rast_lane_tt.lib FF/rast_lane_ff.lib; do \
	  cmp -s $(LANE)/views/$$view $(LANE)/view/$$(basename $$view) || cp $(LANE)/views/$$view $(LANE)/view/; \
	done

# TOP LAYOUT
TOP_SCRIPTS := flow/libs.tcl flow/kit_libs.tcl flow/open_gates.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/hold_swap.tcl
TOP_SDC := constraints/$(TOP_CONSTRAINTS).func.sdc
TOP_NETLIST ?= $(TOP)/synth/fanon_rast.v
TOP_LEFS := $(LANE)/view/rast_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TOP_LIBS := $(LANE)/view/rast_lane_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_ENV := EXTRA_LEFS="$(TOP_LEFS)" EXTRA_LIBS="$(TOP_LIBS)"

# A part reads the released lane's views as they stand, and never builds the lane again.
ifeq ($(PART),)
$(LANE)/view/rast_lane_ss.lib $(LANE)/view/rast_lane.lef: lane-views
endif

top-floorplan: top-synth
	$(STAGE) $(TOP)/floorplan "$(TOP_NETLIST) $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/fanon_rast/floorplan.tcl flow/fanon_rast/pins.tcl flow/fanon_rast/pdn.tcl" \
	  env NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) OUT=$(TOP)/floorplan $(TOP_ENV) $(PNR) flow/fanon_rast/floorplan.tcl

# The grade's west scan chains start at the flop nearest to their heads, and its spare rows follow its channel
# (flow/fanon_rast/place.tcl).
TOP_PLACE_ENV := $(if $(GRADE),SCAN_NEAR_HEADS=1 SPARE_ROWS_FROM_CHANNEL=1)

top-place: top-floorplan
	$(STAGE) $(TOP)/place "$(TOP)/floorplan/fanon_rast.odb $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/fanon_rast/place.tcl" \
	  env IN=$(TOP)/floorplan SDC=$(TOP_SDC) OUT=$(TOP)/place $(TOP_ENV) $(TOP_PLACE_ENV) $(PNR) flow/fanon_rast/place.tcl

top-picture: top-place
	$(STAGE) $(TOP)/picture "$(TOP)/place/fanon_rast.def flow/picture.py" \
	  $(PICTURE) flow/picture.py --def $(TOP)/place/fanon_rast.def --lef $(LANE)/view/rast_lane.lef --out $(TOP)/picture/fanon_rast.png --width 2400

# The top's tree is held to 20 ps of skew. With 40 ps, the slot registers behind the ingress clock gates came
# about 20 ps after the mean at FF, and every beat bit into them took hold buffers. Clock nets are routed on M5 to
# M7 (wire to reach pins excepted): with M4 allowed, the router put 50 and 87 um of the lane trunk's east spans on
# M4 in the channel, where M6 is the one horizontal layer above it, and the east lanes' clock pins came 38 to 43 ps
# after the west ones and up to 269.6 ps after the port. On that placement, M5 to M7 kept every span on M6.
TOP_LATE := DESIGN=fanon_rast LIB_CORNERS="SS FF" SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 MAX_SKEW=20 CLOCK_VT=SL \
  SCAN_CHAINS="scan_head_0 scan_head_1 scan_head_2 scan_head_3 scan_head_4 scan_head_5 scan_head_6 scan_head_7 scan_head_hclk"

top-cts: top-place
	$(STAGE) $(TOP)/cts "$(TOP)/place/fanon_rast.odb $(TOP_SDC) constraints/fanon_rast.shift.sdc $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/cts.tcl flow/scan_restitch.tcl" \
	  env IN=$(TOP)/place SDC=$(TOP_SDC) SHIFT_SDC=constraints/fanon_rast.shift.sdc OUT=$(TOP)/cts $(TOP_ENV) $(TOP_LATE) \
	  $(PNR) flow/cts.tcl

# The lanes' clock pins come off the tree builder's tree onto a balanced trunk of their own.
# The grade's trunk nets are spaced at twice the layers' spacing, and its root is split in two, one buffer a half,
# both RVT, which delays every lane's clock alike toward the top's own tree (flow/fanon_rast/lane_clock.tcl).
TOP_LANE_CLOCK_ENV := $(if $(GRADE),TRUNK_NDR="-spacing {M5:M7 *2}" TRUNK_SPLIT_ROOT=1 TRUNK_ROOT_CELL=BUFx12f_ASAP7_75t_R)

top-lane-clock: top-cts
	$(STAGE) $(TOP)/lane_clock "$(TOP)/cts/fanon_rast.odb $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/fanon_rast/lane_clock.tcl" \
	  env IN=$(TOP)/cts SDC=$(TOP_SDC) OUT=$(TOP)/lane_clock $(TOP_ENV) $(TOP_LATE) $(TOP_LANE_CLOCK_ENV) \
	  $(PNR) flow/fanon_rast/lane_clock.tcl

top-shift-hold: top-lane-clock
	$(STAGE) $(TOP)/shift_hold "$(TOP)/lane_clock/fanon_rast.odb constraints/fanon_rast.shift.sdc $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/shift_hold.tcl" \
	  env IN=$(TOP)/lane_clock SHIFT_SDC=constraints/fanon_rast.shift.sdc OUT=$(TOP)/shift_hold $(TOP_ENV) $(TOP_LATE) \
	  $(PNR) flow/shift_hold.tcl

# The top's global-route repair sizes cells but adds no buffers (flow/route.tcl): its slew buffering there had
# taken the routed slice 741 cells over release 1.3's count.
top-route: top-shift-hold
	$(STAGE) $(TOP)/route "$(TOP)/shift_hold/fanon_rast.odb $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/route.tcl $(TRUNK_ROUTING_INPUT)" \
	  env IN=$(TOP)/shift_hold SDC=$(TOP_SDC) OUT=$(TOP)/route ROUTE_SKIP_FINISH=1 ROUTE_SKIP_BUFFERING=1 $(TOP_ENV) $(TOP_LATE) THREADS=$(THREADS) $(TRUNK_ROUTING_ENV) \
	  $(PNR) flow/route.tcl

# The last shift-mode hold misses after extraction are repaired on the routed database, in two rounds: the
# first also repairs the scan enable's tree, the second takes what the first one's routing changed. Setup is
# recovered to 19 ps on the flow's extraction, which read res_tready's paths into the resolve entries about 2 ps
# better than sign-off did. Paths from input ports are held to 20 ps in shift by delay cells (flow/eco.tcl), since
# sign-off read one 5.5 ps below the flow. The first round also moves the lane clock trunk's root buffer toward the
# later half, by the wire that routing gave that half more; the second picks the flavours of the earlier half's
# trunk buffers for what is left, or on the grade moves the root again by what the first move gave.
ECO_ENV := SDC=$(TOP_SDC) ECO_SDC=constraints/fanon_rast.shift.sdc ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=19 \
  ECO_PORT_HOLD_MARGIN=20
# The grade's trunk keeps one flavour on both halves, since a flavour step balances one corner only.
# The grade's trunk nets keep to M6 and M7 in every routing stage (tools/layout.mk).
TRUNK_ROUTING_ENV := $(if $(GRADE),NET_ROUTING_HOOK=$(TRUNK_LAYERS_HOOK) TRUNK_LAYERS=M6-M7 TRUNK_LENGTH_SLACK=3 TRUNK_MATCH_LEVELS="0 1")
TRUNK_ROUTING_INPUT := $(if $(GRADE),$(TRUNK_LAYERS_HOOK))
TRUNK_BALANCE := $(if $(GRADE),,TRUNK_BALANCE=1)
# The grade's second round moves the trunk's root again, by the gap that the first move left over the delay per
# micron that it gave (flow/eco.tcl).
TRUNK_TRIM := $(if $(GRADE),TRUNK_TRIM=1)
TRUNK_TRIM_INPUT := $(if $(GRADE),$(TOP)/eco1/trunk_move.tsv)
ECO_INPUTS := $(TOP_SDC) constraints/fanon_rast.shift.sdc $(TOP_LEFS) $(TOP_LIBS) $(TOP_SCRIPTS) flow/eco.tcl

top-eco1: top-route
	$(STAGE) $(TOP)/eco1 "$(TOP)/route/fanon_rast.odb $(TOP)/route/fanon_rast.spef $(ECO_INPUTS) $(TRUNK_ROUTING_INPUT)" \
	  env IN=$(TOP)/route OUT=$(TOP)/eco1 ECO_SCAN_ENABLE=1 TRUNK_MOVE=1 $(TRUNK_ROUTING_ENV) $(ECO_ENV) \
	  $(TOP_ENV) $(TOP_LATE) THREADS=$(THREADS) $(PNR) flow/eco.tcl

top-eco: top-eco1
	$(STAGE) $(TOP)/eco "$(TOP)/eco1/fanon_rast.odb $(TOP)/eco1/fanon_rast.spef $(ECO_INPUTS) $(TRUNK_ROUTING_INPUT) $(TRUNK_TRIM_INPUT)" \
	  env IN=$(TOP)/eco1 OUT=$(TOP)/eco $(TRUNK_BALANCE) $(TRUNK_TRIM) $(TRUNK_ROUTING_ENV) $(ECO_ENV) \
	  $(TOP_ENV) $(TOP_LATE) THREADS=$(THREADS) $(PNR) flow/eco.tcl

# PORT HOLD BY CORNER
# The grade's res_tready stem loses the hold buffers that the flow's two-corner sessions put on it, as far as hold
# at FF in both modes, read the way sign-off reads it with one corner loaded, stays at 15 ps or more
# (flow/fanon_rast/port_eco.tcl).
top-port-eco: top-eco
	$(STAGE) $(TOP)/port_eco "$(TOP)/eco/fanon_rast.odb $(TOP)/eco/fanon_rast.spef $(TOP_SDC) constraints/fanon_rast.shift.sdc $(TOP_LEFS) $(TOP_LIBS) flow/libs.tcl flow/kit_libs.tcl flow/open_gates.tcl flow/fanon_rast/port_eco.tcl $(TRUNK_ROUTING_INPUT)" \
	  env IN=$(TOP)/eco OUT=$(TOP)/port_eco DESIGN=fanon_rast LIB_CORNER=FF SDC=$(TOP_SDC) $(TRUNK_ROUTING_ENV) \
	  SHIFT_SDC=constraints/fanon_rast.shift.sdc PORT_ECO_PORTS=res_tready PORT_HOLD_MARGIN=15 PORT_BUFFER_CELL=BUFx6f_ASAP7_75t_SL \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 THREADS=$(THREADS) $(TOP_ENV) $(PNR) flow/fanon_rast/port_eco.tcl

# Setup read with the slow corner alone, as sign-off reads it, is repaired by sizing
# (flow/fanon_rast/port_setup.tcl).
top-port-setup: top-port-eco
	$(STAGE) $(TOP)/port_setup "$(TOP)/port_eco/fanon_rast.odb $(TOP)/port_eco/fanon_rast.spef $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) flow/libs.tcl flow/kit_libs.tcl flow/open_gates.tcl flow/fanon_rast/port_setup.tcl $(TRUNK_ROUTING_INPUT)" \
	  env IN=$(TOP)/port_eco OUT=$(TOP)/port_setup DESIGN=fanon_rast LIB_CORNER=SS SDC=$(TOP_SDC) PORT_SETUP_MARGIN=10 \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 THREADS=$(THREADS) $(TOP_ENV) $(TRUNK_ROUTING_ENV) $(PNR) flow/fanon_rast/port_setup.tcl

# The test ports' nets, which repair leaves alone under case analysis, take a buffer where their loads come within
# 10% of the slew limit, and a scan input under 15 ps of hold takes a buffer (flow/fanon_rast/port_slew.tcl).
top-port-slew: top-port-setup
	$(STAGE) $(TOP)/port_slew "$(TOP)/port_setup/fanon_rast.odb $(TOP)/port_setup/fanon_rast.spef $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) flow/libs.tcl flow/kit_libs.tcl flow/fanon_rast/port_slew.tcl $(TRUNK_ROUTING_INPUT)" \
	  env IN=$(TOP)/port_setup OUT=$(TOP)/port_slew DESIGN=fanon_rast LIB_CORNERS="SS FF" SDC=$(TOP_SDC) $(TRUNK_ROUTING_ENV) \
	  PORT_SLEW_PORTS="test_mode scan_en" PORT_SLEW_LIMIT=320 PORT_SLEW_BUFFER=BUFx6f_ASAP7_75t_SL \
	  SCAN_HOLD_MARGIN=15 SCAN_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 THREADS=$(THREADS) $(TOP_ENV) $(PNR) flow/fanon_rast/port_slew.tcl

# METAL REVISION
# The routed base takes the revision's logic on spare cells, in metal alone (flow/fanon_rast/metal_eco.tcl): no
# cell is added, moved or resized. The revision's netlist is synthesized from rtl/ for the equivalence checks,
# and its registers that the base lacks must be the ones the stage builds.

top-metal: top-eco top-revision-synth
	$(STAGE) $(METAL) "$(TOP)/eco/fanon_rast.odb $(TOP)/synth/registers.tsv $(TOP)/revision/registers.tsv $(TOP_SDC) constraints/fanon_rast.shift.sdc $(TOP_LEFS) $(TOP_LIBS) flow/libs.tcl flow/kit_libs.tcl flow/open_gates.tcl flow/fanon_rast/metal_eco.tcl" \
	  env IN=$(TOP)/eco OUT=$(METAL) SDC=$(TOP_SDC) SHIFT_SDC=constraints/fanon_rast.shift.sdc \
	  BASE_REGISTERS=$(TOP)/synth/registers.tsv REVISION_REGISTERS=$(TOP)/revision/registers.tsv \
	  $(TOP_ENV) $(TOP_LATE) THREADS=$(THREADS) $(PNR) flow/fanon_rast/metal_eco.tcl

top-final: $(TOP_OUT_STAGE) lane-final
	$(STAGE) $(TOP)/final "$(TOP_OUT)/fanon_rast.def $(LANE)/final/rast_lane.gds $(LANE)/view/rast_lane.lef flow/gds.py" \
	  $(PYTHON_EXE) flow/gds.py --def $(TOP_OUT)/fanon_rast.def --top fanon_rast --out $(TOP)/final/fanon_rast.gds \
	  --lef $(LANE)/view/rast_lane.lef --gds $(LANE)/final/rast_lane.gds --blackbox fakeregfile_64x64

top-signoff: top-final
	signoff run signoff/$(TOP_NAME).toml
include flow/checks.mk
include flow/analysis.mk
