SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -exit -no_init -threads 8
YOSYS := yosys
RTL_FILES := $(sort $(wildcard rtl/*.v))
COMMON := flow/common/platform.tcl flow/common/report.tcl

LANE := build/dve_lane
TOP := build/dve

# DEFAULT
# Build the deepest level whose RTL is in the tree.
ifneq ($(wildcard rtl/dve.v),)
all: top-place
else
all: lane-place
endif

# SYNTHESIS
# The lane's netlist depends on the lane's own files only, so that a change
# in the top's RTL leaves the hardened lane alone.
LANE_RTL_FILES := $(sort $(wildcard rtl/dve_lane*.v rtl/dve_lz4_*.v) rtl/dve_ram_256x128.v rtl/dve_icg.v)
$(LANE)/synth.v: $(LANE_RTL_FILES)
$(TOP)/synth.v: $(RTL_FILES)

build/%/synth.v: flow/synth.tcl flow/icg_map.v
	mkdir -p $(@D)
	LEVEL=$* OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	cat $(@D)/synth_stat.txt

# FLOORPLAN, POWER GRID, GLOBAL PLACEMENT WITH SCAN, REPAIR AND LEGAL PLACEMENT
build/%/floorplan.odb: build/%/synth.v flow/%/floorplan.tcl flow/%/setup.tcl flow/scan_replace.tcl $(COMMON) constraints/%_func.sdc
	$(OPENROAD) flow/$*/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

build/%/pdn.odb: build/%/floorplan.odb flow/%/pdn.tcl
	$(OPENROAD) flow/$*/pdn.tcl 2>&1 | tee $(@D)/pdn.log

build/%/global_place.odb: build/%/pdn.odb flow/%/global_place.tcl flow/scan_stitch.tcl
	$(OPENROAD) flow/$*/global_place.tcl 2>&1 | tee $(@D)/global_place.log

build/%/place.odb: build/%/global_place.odb flow/%/place.tcl
	$(OPENROAD) flow/$*/place.tcl 2>&1 | tee $(@D)/place.log

# LANE VIEWS FOR THE TOP
# One session a corner: SS with the abstract, then TT and FF.
$(LANE)/views/dve_lane.lef $(LANE)/views/dve_lane_ss.lib $(LANE)/views/dve_lane_tt.lib $(LANE)/views/dve_lane_ff.lib &: $(LANE)/place.odb flow/dve_lane/views.tcl
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/dve_lane/views.tcl 2>&1 | tee $(LANE)/views_$$corner.log || exit 1; \
	done

$(TOP)/floorplan.odb: $(LANE)/views/dve_lane.lef $(LANE)/views/dve_lane_ss.lib $(LANE)/place.odb

# TARGETS
.PHONY: all lane-synth lane-floorplan lane-pdn lane-global-place lane-place lane-views \
  top-synth top-floorplan top-pdn top-global-place top-place clean-lane clean-top
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-global-place: $(LANE)/global_place.odb
lane-place: $(LANE)/place.odb
lane-views: $(LANE)/views/dve_lane.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

.PRECIOUS: build/%/synth.v build/%/floorplan.odb build/%/pdn.odb build/%/global_place.odb build/%/place.odb

include flow/backend.mk

# LANDING CHECKS
# The test command of the project: own tests, sign-off function and early
# runs, and the flow through placement.
.PHONY: ci
ci:
	tests/ci.sh

# WHOLE SIGN-OFF
# Lane and both outlines from their netlists to GDS, the sign-off command at
# each level and outline, hand-off views, pictures and the project's own
# checks on the final databases (flow/release.sh). From an empty build on 15
# cores and 47 GB it took 5 h 26 min in the ninth pass (commit adf4768); in
# the thirteenth pass (commit 7b3a632) its build step alone had not ended
# after 5 h 32 min, with the base in its second patch round; that round run
# alone and the rest, resumed from the kept build, took 56 min and 2 h 42 min.
# After a new checkout beside a kept build, run flow/restore_dates.sh first.
.PHONY: signoff
signoff:
	flow/release.sh

# MODEL
# The table protocol's Murphi models, outside CI.
.PHONY: model
model:
	model/murphi/run.sh

# PLACED PICTURES
# Metal of the placed stage, streamed with the kit's cells; the top's lanes
# come from the placed lane's own stream.
build/%/place.def: build/%/place.odb flow/common/write_def.tcl
	ODB=$< DEF=$@ $(OPENROAD) flow/common/write_def.tcl > $(@D)/write_def.log 2>&1

$(LANE)/place.gds: $(LANE)/place.def flow/gds.py
	$(STREAM) -rd design=dve_lane -rd def_file=$< -rd lef_files="$(KIT_LEFS)" \
	  -rd gds_files="$(KIT_GDS)" -rd out_file=$@ > $(LANE)/place_gds.log 2>&1

$(TOP)/place.gds: $(TOP)/place.def $(LANE)/place.gds flow/gds.py
	$(STREAM) -rd design=dve -rd def_file=$< -rd lef_files="$(KIT_LEFS) $(abspath $(LANE)/views/dve_lane.lef)" \
	  -rd gds_files="$(KIT_GDS) $(abspath $(LANE)/place.gds)" -rd out_file=$@ > $(TOP)/place_gds.log 2>&1

runs/dve_lane-placed.png: $(LANE)/place.gds flow/picture.py
	$(PICTURE) -rd gds_file=$< -rd out_file=$@

runs/dve-placed.png: $(TOP)/place.gds flow/picture.py
	$(PICTURE) -rd gds_file=$< -rd out_file=$@

.PHONY: placed-pictures
placed-pictures: runs/dve_lane-placed.png runs/dve-placed.png
