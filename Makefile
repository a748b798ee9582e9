# Fanon-RAST build: synthesis, layout stages, views and sign-off of both levels.
# Tool commands are defined in tools/*.mk; build/ holds every result and starts empty on a clean checkout.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
THREADS ?= 8

include tools/synth.mk
include tools/layout.mk

STAGE := flow/stage.sh
PYTHON_EXE ?= python3
PICTURE := $(PYTHON_EXE)
LANE := build/rast_lane
TOP := build/fanon_rast
LANE_SCRIPTS := flow/libs.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
LANE_SDC := constraints/rast_lane.func.sdc

.PHONY: all lane top bench model vectors lane-floorplan lane-place lane-picture top-floorplan top-place check-floorplan ci signoff clean

all: lane top

# MODEL AND VECTORS
model:
	python3 -m unittest discover -s model -p 'test_*.py'

vectors:
	python3 model/gen_vectors.py --out tests/cases

# LANE
lane: lane-place

lane-floorplan: lane-synth
	$(STAGE) $(LANE)/floorplan "$(LANE)/synth/rast_lane.v $(LANE_SDC) $(LANE_SCRIPTS) flow/rast_lane/floorplan.tcl flow/rast_lane/pins.tcl flow/rast_lane/pdn.tcl" \
	  env NETLIST=$(LANE)/synth/rast_lane.v SDC=$(LANE_SDC) OUT=$(LANE)/floorplan $(PNR) flow/rast_lane/floorplan.tcl

lane-place: lane-floorplan
	$(STAGE) $(LANE)/place "$(LANE)/floorplan/rast_lane.odb $(LANE_SDC) $(LANE_SCRIPTS) flow/rast_lane/place.tcl" \
	  env IN=$(LANE)/floorplan SDC=$(LANE_SDC) OUT=$(LANE)/place $(PNR) flow/rast_lane/place.tcl

lane-picture: lane-place
	$(STAGE) $(LANE)/picture "$(LANE)/place/rast_lane.def flow/picture.py" \
	  $(PICTURE) flow/picture.py --def $(LANE)/place/rast_lane.def --out $(LANE)/picture/rast_lane.png

check-floorplan: lane-place
	python3 flow/check_floorplan.py --level rast_lane --def $(LANE)/place/rast_lane.def

# TOP
top: top-place

# VERIFICATION
bench:
	signoff run signoff/rast_lane.toml --only lock,design,bench
	signoff run signoff/fanon_rast.toml --only lock,design,bench

clean:
	rm -rf build/*
