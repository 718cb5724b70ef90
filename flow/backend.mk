# CLOCK TREE, ROUTING AND FINISHING
# Each stage starts from the database of the stage before it. The top's
# stages after placement write to build/dve-base.
BASE := build/dve-base
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT := klayout -zz
BACKEND := flow/common/backend.tcl flow/common/platform.tcl
NICE_OPENROAD := nice $(OPENROAD)
# Sessions that run the detailed router hold up to about 28 GB each at the
# top, so with 47 GB on this machine they run one at a time: each takes this
# lock for the whole session. The other stages run beside them.
ROUTE_LOCK := flock build/detailed_route.lock
# Those sessions are the whole build's critical path, so they take 14 of the
# 15 cores and run without nice, ahead of the stages beside them. The router
# gives the same result at any thread count here (the south's route from its
# global route ended its first iteration with 16,967 violations on 8 threads
# and on 14), in 8 min 50 s on 14 against 13 min 33 s on 8, holding 27.1 GB
# against 25.6.
ROUTE_THREADS := 14
ROUTE_OPENROAD := openroad -exit -no_init -threads $(ROUTE_THREADS)

# A repair session (eco, patch) whose route of its changed nets stops with
# DRT-1231 or ends with violations exits with status 3 and leaves
# <stage>_full_route_input.odb; a session of its own then routes every
# signal net of it (flow/common/route_changed.tcl says why). $(1) is the
# level's flow folder, $(2) the stage, $(3) its build folder, $(4) the
# environment of the stage's sessions.
full_route = if [ -f $(3)/$(2)_full_route_input.odb ]; then \
  FULL_ROUTE_STAGE=$(2) $(4) $(ROUTE_LOCK) $(ROUTE_OPENROAD) $(1)/full_route.tcl 2>&1 | tee $(3)/$(2)_full_route.log; fi; \
  test -f $(3)/$(2).odb
REPAIR_ROUTE := flow/common/route_changed.tcl flow/common/full_route.tcl

KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(PLATFORM)/lef/$(ram).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM := $(KLAYOUT) -r flow/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt
PICTURE := $(KLAYOUT) -r flow/picture.py -rd layers=$(PLATFORM)/KLayout/asap7.lyp -rd width=480
ROUTED_PICTURE := $(KLAYOUT) -r flow/routed_picture.py
PICTURE_SHAPES := openroad -python -exit flow/picture_shapes.py

# LANE
# The trunk and tree are built in one session and repaired in the next, with
# a timing graph built afresh, as at the top.
$(LANE)/cts.odb: $(LANE)/place.odb flow/dve_lane/cts.tcl flow/dve_lane/clock_trunk.tcl flow/dve_lane/cts_repair.tcl flow/scan_reorder.tcl \
  flow/common/clock_tree.tcl flow/common/clock_balance.tcl $(BACKEND)
	$(NICE_OPENROAD) flow/dve_lane/cts.tcl 2>&1 | tee $(LANE)/cts.log
	$(NICE_OPENROAD) flow/dve_lane/cts_repair.tcl 2>&1 | tee $(LANE)/cts_repair.log

$(LANE)/grt.odb: $(LANE)/cts.odb flow/dve_lane/global_route.tcl
	$(NICE_OPENROAD) flow/dve_lane/global_route.tcl 2>&1 | tee $(LANE)/grt.log

$(LANE)/route.odb: $(LANE)/grt.odb flow/dve_lane/route.tcl
	$(ROUTE_LOCK) $(ROUTE_OPENROAD) flow/dve_lane/route.tcl 2>&1 | tee $(LANE)/route.log

# Post-route repair: extraction in one session, repair and routing of the
# changes in the next (flow/common/eco.tcl).
$(LANE)/eco.odb: $(LANE)/route.odb flow/dve_lane/eco.tcl flow/common/eco.tcl $(REPAIR_ROUTE) flow/dve_lane/full_route.tcl
	rm -f $@
	ECO_STEP=extract $(NICE_OPENROAD) flow/dve_lane/eco.tcl 2>&1 | tee $(LANE)/eco_extract.log
	ECO_STEP=repair $(ROUTE_LOCK) $(ROUTE_OPENROAD) flow/dve_lane/eco.tcl 2>&1 | tee $(LANE)/eco_repair.log || test $$? -eq 3
	$(call full_route,flow/dve_lane,eco,$(LANE),)

# Last repair on the routed database: extraction as sign-off extracts, then
# Vt swaps for setup, buffers for slew and larger clock buffers, with only
# the changed nets routed again (flow/common/patch.tcl).
$(LANE)/patch.odb: $(LANE)/eco.odb flow/dve_lane/patch.tcl flow/common/patch.tcl $(REPAIR_ROUTE) flow/dve_lane/full_route.tcl
	rm -f $@
	ECO_STEP=extract $(NICE_OPENROAD) flow/dve_lane/patch.tcl 2>&1 | tee $(LANE)/patch_extract.log
	ECO_STEP=patch $(ROUTE_LOCK) $(ROUTE_OPENROAD) flow/dve_lane/patch.tcl 2>&1 | tee $(LANE)/patch.log || test $$? -eq 3
	$(call full_route,flow/dve_lane,patch,$(LANE),)

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef &: $(LANE)/patch.odb flow/dve_lane/finish.tcl
	$(NICE_OPENROAD) flow/dve_lane/finish.tcl 2>&1 | tee $(LANE)/finish.log

$(LANE)/final.gds: $(LANE)/final.def flow/gds.py
	$(STREAM) -rd design=dve_lane -rd def_file=$< -rd lef_files="$(KIT_LEFS)" \
	  -rd gds_files="$(KIT_GDS)" -rd out_file=$@ 2>&1 | tee $(LANE)/gds.log

# HAND-OFF VIEWS
# The routed lane's timing views, one corner a session, and its abstract,
# whose size and pins must equal those of the placed lane's abstract that the
# top was built with. Their obstructions differ only on the implant layers,
# which fill reaches. Netlist and parasitics are final.v and final.spef.
$(LANE)/handoff/dve_lane_%.lib: $(LANE)/final.odb $(LANE)/final.spef flow/dve_lane/views_corner.tcl flow/common/hold_view.tcl
	mkdir -p $(@D)
	CORNER=$* $(NICE_OPENROAD) flow/dve_lane/views_corner.tcl 2>&1 | tee $(LANE)/handoff_$*.log

LANE_VIEWS := $(foreach corner,ss tt ff,$(LANE)/handoff/dve_lane_$(corner).lib)

# The top's stages depend on the content of the lane's views, not on their
# dates: the sum is rewritten only when a view changes, so a lane rebuilt to
# the same views leaves the top alone, and a changed lane rebuilds every top
# stage from the tree on.
LANE_VIEWS_SUM := $(LANE)/handoff/views.sha256
$(LANE_VIEWS_SUM): $(LANE_VIEWS) $(LANE)/views/dve_lane.lef FORCE
	sha256sum $(LANE_VIEWS) $(LANE)/views/dve_lane.lef > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: FORCE
FORCE:

lane-handoff: $(LANE_VIEWS) $(LANE)/final.gds
	diff <(sed '/^  OBS/,/^  END/d' $(LANE)/handoff/dve_lane.lef) <(sed '/^  OBS/,/^  END/d' $(LANE)/views/dve_lane.lef)

runs/dve_lane-routed.png: $(LANE)/final.odb flow/picture_shapes.py flow/routed_picture.py
	$(PICTURE_SHAPES) $< $(LANE)/picture.json
	$(ROUTED_PICTURE) -rd shapes=$(LANE)/picture.json -rd out_file=$@

# TOP
# The same stages serve both outlines: $(1) is base or south, $(2) the folder
# of that outline's placed database. Each stage writes to build/dve-$(1).
define top_backend
# The tree and the scan order are built in one session and repaired in the
# next, with a timing graph built afresh: repair in the session that had
# restitched the chains crashed in repair_design (signal 11).
build/dve-$(1)/cts.odb: $(2)/place.odb $$(LANE_VIEWS_SUM) flow/dve/cts.tcl flow/dve/clock_trunk.tcl \
  flow/common/clock_tree.tcl flow/common/clock_balance.tcl flow/dve/clock_trunk_report.tcl flow/dve/cts_repair.tcl flow/scan_reorder.tcl $$(BACKEND)
	mkdir -p $$(@D)/reports
	OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/cts.tcl 2>&1 | tee $$(@D)/cts.log
	OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/cts_repair.tcl 2>&1 | tee $$(@D)/cts_repair.log

build/dve-$(1)/grt.odb: build/dve-$(1)/cts.odb $$(LANE_VIEWS_SUM) flow/dve/global_route.tcl
	OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/global_route.tcl 2>&1 | tee $$(@D)/grt.log

build/dve-$(1)/route.odb: build/dve-$(1)/grt.odb $$(LANE_VIEWS_SUM) flow/dve/route.tcl
	OUTLINE=$(1) $$(ROUTE_LOCK) $$(ROUTE_OPENROAD) flow/dve/route.tcl 2>&1 | tee $$(@D)/route.log

build/dve-$(1)/eco.odb: build/dve-$(1)/route.odb $$(LANE_VIEWS_SUM) flow/dve/eco.tcl flow/common/eco.tcl $$(REPAIR_ROUTE) flow/dve/full_route.tcl
	rm -f $$@
	ECO_STEP=extract OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/eco.tcl 2>&1 | tee $$(@D)/eco_extract.log
	ECO_STEP=repair OUTLINE=$(1) $$(ROUTE_LOCK) $$(ROUTE_OPENROAD) flow/dve/eco.tcl 2>&1 | tee $$(@D)/eco_repair.log || test $$$$? -eq 3
	$$(call full_route,flow/dve,eco,$$(@D),OUTLINE=$(1))

build/dve-$(1)/patch.odb: build/dve-$(1)/eco.odb $$(LANE_VIEWS_SUM) flow/dve/patch.tcl flow/common/patch.tcl $$(REPAIR_ROUTE) flow/dve/full_route.tcl
	rm -f $$@
	ECO_STEP=extract OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/patch.tcl 2>&1 | tee $$(@D)/patch_extract.log
	ECO_STEP=patch OUTLINE=$(1) $$(ROUTE_LOCK) $$(ROUTE_OPENROAD) flow/dve/patch.tcl 2>&1 | tee $$(@D)/patch.log || test $$$$? -eq 3
	$$(call full_route,flow/dve,patch,$$(@D),OUTLINE=$(1))

# A second round on the first round's routed database: the top's first
# round left one slew pin and two clock pins over their limits.
build/dve-$(1)/patch2.odb: build/dve-$(1)/patch.odb flow/dve/patch.tcl flow/common/patch.tcl $$(REPAIR_ROUTE) flow/dve/full_route.tcl
	rm -f $$@
	PATCH_ROUND=2 ECO_STEP=extract OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/patch.tcl 2>&1 | tee $$(@D)/patch2_extract.log
	PATCH_ROUND=2 ECO_STEP=patch OUTLINE=$(1) $$(ROUTE_LOCK) $$(ROUTE_OPENROAD) flow/dve/patch.tcl 2>&1 | tee $$(@D)/patch2.log || test $$$$? -eq 3
	$$(call full_route,flow/dve,patch2,$$(@D),OUTLINE=$(1))

# A third round on the second's routed database. When a round's route of its
# changed nets stops with DRT-1231, every net is routed again and may come
# out longer than the round's extraction read; in the eleventh pass the base
# outline's second round did so and left two slew pins (348 ps against 320)
# on one net.
build/dve-$(1)/patch3.odb: build/dve-$(1)/patch2.odb flow/dve/patch.tcl flow/common/patch.tcl $$(REPAIR_ROUTE) flow/dve/full_route.tcl
	rm -f $$@
	PATCH_ROUND=3 ECO_STEP=extract OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/patch.tcl 2>&1 | tee $$(@D)/patch3_extract.log
	PATCH_ROUND=3 ECO_STEP=patch OUTLINE=$(1) $$(ROUTE_LOCK) $$(ROUTE_OPENROAD) flow/dve/patch.tcl 2>&1 | tee $$(@D)/patch3.log || test $$$$? -eq 3
	$$(call full_route,flow/dve,patch3,$$(@D),OUTLINE=$(1))

build/dve-$(1)/final.odb build/dve-$(1)/final.def build/dve-$(1)/final.v build/dve-$(1)/final.spef &: build/dve-$(1)/patch3.odb flow/dve/finish.tcl
	OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/finish.tcl 2>&1 | tee $$(@D)/finish.log

# The lanes' layout comes from their own GDS, and their LEF is the one that
# the top was placed with.
build/dve-$(1)/final.gds: build/dve-$(1)/final.def $$(LANE)/final.gds flow/gds.py
	$$(STREAM) -rd design=dve -rd def_file=$$< -rd lef_files="$$(KIT_LEFS) $$(LANE)/views/dve_lane.lef" \
	  -rd gds_files="$$(KIT_GDS) $$(LANE)/final.gds" -rd out_file=$$@ 2>&1 | tee $$(@D)/gds.log

# The top's hand-off: timing views one corner a session, the abstract, and
# copies of the netlist, parasitics, GDS and constraints beside them.
build/dve-$(1)/handoff/dve_%.lib: build/dve-$(1)/final.odb build/dve-$(1)/final.spef $$(LANE_VIEWS_SUM) flow/dve/views_corner.tcl flow/common/hold_view.tcl
	mkdir -p $$(@D)
	CORNER=$$* OUTLINE=$(1) $$(NICE_OPENROAD) flow/dve/views_corner.tcl 2>&1 | tee build/dve-$(1)/handoff_$$*.log

top-$(1)-handoff: $$(foreach corner,ss tt ff,build/dve-$(1)/handoff/dve_$$(corner).lib) build/dve-$(1)/final.gds
	cp build/dve-$(1)/final.v build/dve-$(1)/handoff/dve.v
	cp build/dve-$(1)/final.spef build/dve-$(1)/handoff/dve.spef
	cp build/dve-$(1)/final.gds build/dve-$(1)/handoff/dve.gds
	cp constraints/dve_func.sdc constraints/dve_shift.sdc build/dve-$(1)/handoff/
	cp $$(LANE)/final.v build/dve-$(1)/handoff/dve_lane.v
	cp $$(LANE)/final.spef build/dve-$(1)/handoff/dve_lane.spef

runs/dve-$(1)-routed.png: build/dve-$(1)/final.odb flow/picture_shapes.py flow/routed_picture.py
	$$(PICTURE_SHAPES) $$< build/dve-$(1)/picture.json
	$$(ROUTED_PICTURE) -rd shapes=build/dve-$(1)/picture.json -rd out_file=$$@

# The package model's feed points lie on the M9 straps under each pad, so they
# are read from the power grid. The file is committed for the sign-off runs.
signoff/dve_bumps_$(1).toml: $(2)/pdn.odb flow/dve/bumps.tcl
	PDN_DB=$$< OUTLINE=$(1) BUMPS_TOML=$$@ $$(OPENROAD) flow/dve/bumps.tcl

signoff-top-$(1): build/dve-$(1)/final.odb build/dve-$(1)/final.gds $$(LANE_VIEWS_SUM) signoff/dve_bumps_$(1).toml
	signoff run $$(if $$(filter south,$(1)),signoff/dve_south.toml,signoff/dve.toml) -D outline=$(1) -j 6 --record 2>&1 | tee build/signoff-top-$(1).log

top-$(1)-cts: build/dve-$(1)/cts.odb
top-$(1)-grt: build/dve-$(1)/grt.odb
top-$(1)-route: build/dve-$(1)/route.odb
top-$(1)-eco: build/dve-$(1)/eco.odb
top-$(1)-patch: build/dve-$(1)/patch.odb
top-$(1)-final: build/dve-$(1)/final.odb
top-$(1)-gds: build/dve-$(1)/final.gds
top-$(1)-picture: runs/dve-$(1)-routed.png
.PHONY: top-$(1)-cts top-$(1)-grt top-$(1)-route top-$(1)-eco top-$(1)-patch top-$(1)-final top-$(1)-gds \
  top-$(1)-handoff top-$(1)-picture signoff-top-$(1)
.PRECIOUS: build/dve-$(1)/cts.odb build/dve-$(1)/grt.odb build/dve-$(1)/route.odb build/dve-$(1)/eco.odb build/dve-$(1)/patch.odb build/dve-$(1)/patch2.odb build/dve-$(1)/patch3.odb
endef

# SOUTH OUTLINE PLACEMENT
# The same frozen netlist, floorplanned, placed and scan-stitched afresh in
# the south outline; only buffering, sizing and the scan order may differ
# from the base outline's netlist.
SOUTH := build/dve-south
$(SOUTH)/floorplan.odb: $(TOP)/synth.v flow/dve/floorplan.tcl flow/dve/setup.tcl flow/dve/pins.tcl \
  flow/scan_replace.tcl $(COMMON) constraints/dve_func.sdc $(LANE)/views/dve_lane.lef $(LANE)/views/dve_lane_ss.lib $(LANE)/place.odb
	mkdir -p $(@D)/reports
	OUTLINE=south $(OPENROAD) flow/dve/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(SOUTH)/pdn.odb: $(SOUTH)/floorplan.odb flow/dve/pdn.tcl
	OUTLINE=south $(OPENROAD) flow/dve/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(SOUTH)/global_place.odb: $(SOUTH)/pdn.odb flow/dve/global_place.tcl flow/scan_stitch.tcl
	OUTLINE=south $(OPENROAD) flow/dve/global_place.tcl 2>&1 | tee $(@D)/global_place.log

$(SOUTH)/place.odb: $(SOUTH)/global_place.odb flow/dve/place.tcl
	OUTLINE=south $(OPENROAD) flow/dve/place.tcl 2>&1 | tee $(@D)/place.log

.PHONY: top-south-place
top-south-place: $(SOUTH)/place.odb

$(eval $(call top_backend,base,$(TOP)))
$(eval $(call top_backend,south,$(SOUTH)))

# SCAN FLUSH
# Shifts every chain of the final netlists against the stitch reports
# (tests/scan/run.sh); scan-flush-cases must see each broken netlist fail.
SCAN_FLUSH_INPUTS = $(BASE)/final.v $(LANE)/final.v $(TOP)/scan_chains.txt $(LANE)/scan_chains.txt
.PHONY: scan-flush scan-flush-south scan-flush-cases scan-flush-placed-cases
scan-flush: $(BASE)/final.v $(LANE)/final.v
	tests/scan/run.sh --out build/scan/flush $(SCAN_FLUSH_INPUTS)

scan-flush-south: $(SOUTH)/final.v $(LANE)/final.v
	tests/scan/run.sh --out build/scan/flush-south $(SOUTH)/final.v $(LANE)/final.v $(SOUTH)/scan_chains.txt $(LANE)/scan_chains.txt

scan-flush-cases: $(BASE)/final.v $(LANE)/final.v
	tests/scan/run.sh --expect-fail --out build/scan/cases $(SCAN_FLUSH_INPUTS)

# The same cases on the placed netlists, for runs that route nothing.
build/%/global_place.v: build/%/global_place.odb flow/common/write_netlist.tcl
	ODB=$< NETLIST=$@ $(OPENROAD) flow/common/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

scan-flush-placed-cases: $(TOP)/global_place.v $(LANE)/global_place.v
	tests/scan/run.sh --expect-fail --out build/scan/placed_cases $^ $(TOP)/scan_chains.txt $(LANE)/scan_chains.txt

# SIGN-OFF
# A whole run takes many minutes, and each run empties its own folder.
signoff-lane: $(LANE)/final.odb $(LANE)/final.gds
	signoff run signoff/dve_lane.toml -j 6 --record 2>&1 | tee build/signoff-lane.log

signoff-top: signoff-top-base

# TARGETS
.PHONY: lane-cts lane-grt lane-route lane-eco lane-patch top-eco top-patch lane-final lane-gds lane-handoff lane-picture \
  top-cts top-grt top-route top-final top-gds top-handoff top-picture signoff-lane signoff-top
lane-cts: $(LANE)/cts.odb
lane-grt: $(LANE)/grt.odb
lane-route: $(LANE)/route.odb
lane-eco: $(LANE)/eco.odb
lane-patch: $(LANE)/patch.odb
lane-final: $(LANE)/final.odb
lane-gds: $(LANE)/final.gds
lane-picture: runs/dve_lane-routed.png
top-cts: $(BASE)/cts.odb
top-grt: $(BASE)/grt.odb
top-route: $(BASE)/route.odb
top-eco: $(BASE)/eco.odb
top-patch: $(BASE)/patch.odb
top-final: $(BASE)/final.odb
top-gds: $(BASE)/final.gds
top-picture: runs/dve-base-routed.png

.PRECIOUS: $(LANE)/cts.odb $(LANE)/grt.odb $(LANE)/route.odb $(LANE)/eco.odb $(LANE)/patch.odb $(BASE)/cts.odb $(BASE)/grt.odb $(BASE)/route.odb $(BASE)/eco.odb
top-handoff: top-base-handoff
.PHONY: top-base-handoff
