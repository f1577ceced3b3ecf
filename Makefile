BUILD := build/flow
SLICE := $(BUILD)/acu_slice
TOP := $(BUILD)/acu_top

include tools/flow.mk
include scripts/checks.mk

SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
TOP_RTL := $(SLICE_RTL) $(wildcard rtl/top/*.sv)
FLOW_SETUP := flow/platform.tcl flow/load.tcl
SLICE_SETUP := $(FLOW_SETUP) flow/acu_slice.tcl constraints/acu_slice.func.sdc
TOP_SETUP := $(FLOW_SETUP) flow/acu_top.tcl constraints/acu_top.func.sdc

.PHONY: all slice top ci ci-function model signoff handoff
.PHONY: slice-synth slice-floorplan slice-global slice-place slice-cts slice-route slice-fill slice-gds slice-views
.PHONY: slice-report slice-equiv slice-early slice-images
.PHONY: top-synth top-floorplan top-global top-place top-cts top-route top-fill top-gds top-report top-views top-early top-images top-check
.PHONY: top-hold
.PHONY: check-floorplan ci-flow ci-equiv ci-early signoff-design signoff-slice signoff-top clean-flow

all: slice top

# SLICE
slice: slice-gds slice-views slice-images

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-global: $(SLICE)/global.odb
slice-place: $(SLICE)/detail.odb $(SLICE)/detail.report.txt
slice-cts: $(SLICE)/cts.odb $(SLICE)/cts.report.txt
slice-route: $(SLICE)/eco.odb
slice-fill: $(SLICE)/final.odb $(SLICE)/final.report.txt
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/views/acu_slice.lef
slice-report: $(SLICE)/detail.report.txt

$(SLICE)/synth.v: $(SLICE_RTL) designs/acu_slice.json constraints/acu_slice.func.sdc flow/platform.tcl tools/synth.tcl
	$(call synthesize,acu_slice)

$(SLICE)/floorplan.odb: $(SLICE)/synth.v $(SLICE_SETUP) flow/slice_floorplan.tcl flow/scan_replace.tcl
	$(call layout,acu_slice,flow/slice_floorplan.tcl,floorplan)

$(SLICE)/global.odb: $(SLICE)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(call layout,acu_slice,flow/global_place.tcl,global_place)

$(SLICE)/detail.odb: $(SLICE)/global.odb flow/detail_place.tcl
	$(call layout,acu_slice,flow/detail_place.tcl,detail_place)

# Everything after the tree is repaired and reported at SS and FF together.
$(SLICE)/cts.odb: $(SLICE)/detail.odb flow/slice_tree.tcl flow/macro_clocks.tcl flow/tree_repair.tcl flow/hold_repair.tcl
	CORNERS="SS FF" $(call layout,acu_slice,flow/slice_tree.tcl,cts)

$(SLICE)/groute.odb: $(SLICE)/cts.odb flow/global_route.tcl flow/hold_repair.tcl
	CORNERS="SS FF" $(call layout,acu_slice,flow/global_route.tcl,groute)

$(SLICE)/route.odb: $(SLICE)/groute.odb flow/detail_route.tcl
	CORNERS="SS FF" $(call layout,acu_slice,flow/detail_route.tcl,route)

# The last router markers are cleared by rerouting their nets first.
$(SLICE)/eco.odb: $(SLICE)/route.odb flow/eco.tcl flow/hold_repair.tcl
	CORNERS="SS FF" $(call layout,acu_slice,flow/eco.tcl,eco)

$(SLICE)/final.odb: $(SLICE)/eco.odb flow/finish.tcl
	$(call layout,acu_slice,flow/finish.tcl,final)

$(SLICE)/final.gds: $(SLICE)/final.odb
	$(call stream,acu_slice)

$(SLICE)/%.report.txt: $(SLICE)/%.odb flow/report.tcl
	CORNERS="SS FF" $(call layout,acu_slice,flow/report.tcl,$*_report,$*)

# The views are written one corner a session.
$(SLICE)/views/acu_slice.lef: $(SLICE)/final.odb flow/abstract.tcl
	CORNER=SS $(call layout,acu_slice,flow/abstract.tcl,views_SS)
	CORNER=TT $(call layout,acu_slice,flow/abstract.tcl,views_TT)
	CORNER=FF $(call layout,acu_slice,flow/abstract.tcl,views_FF)

slice-equiv: $(SLICE)/global.odb
	$(call prove,acu_slice,$(SLICE)/global.v)

slice-early: $(SLICE)/global.odb
	signoff run signoff/acu_slice.toml -j $(THREADS) --early $(SLICE)/global.def

slice-images: $(SLICE)/final.odb
	$(call draw,$(SLICE)/floorplan.def,$(SLICE)/floorplan.png)
	$(call draw,$(SLICE)/detail.def,$(SLICE)/detail.png)
	$(call draw,$(SLICE)/final.def,$(SLICE)/final.png)

# TOP
top: top-gds top-images

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/detail.odb $(TOP)/detail.report.txt
top-cts: $(TOP)/cts.odb $(TOP)/cts.report.txt
top-route: $(TOP)/ports.odb
top-fill: $(TOP)/final.odb $(TOP)/final.report.txt
top-gds: $(TOP)/final.gds
top-report: $(TOP)/detail.report.txt
top-views: $(TOP)/views/acu_top.lef

# Synthesis reads the slice's slow view when it exists and keeps the slice as a black box
# otherwise, so CI can synthesize the top without building the slice's layout.
$(TOP)/synth.v: $(TOP_RTL) designs/acu_top.json constraints/acu_top.func.sdc flow/platform.tcl tools/synth.tcl
	$(call synthesize,acu_top)

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_SETUP) flow/top_floorplan.tcl flow/scan_replace.tcl $(SLICE)/views/acu_slice.lef
	$(call layout,acu_top,flow/top_floorplan.tcl,floorplan)

$(TOP)/global.odb: $(TOP)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(call layout,acu_top,flow/global_place.tcl,global_place)

$(TOP)/detail.odb: $(TOP)/global.odb flow/detail_place.tcl
	$(call layout,acu_top,flow/detail_place.tcl,detail_place)

$(TOP)/cts.odb: $(TOP)/detail.odb flow/top_tree.tcl flow/scan_reorder.tcl flow/tree_repair.tcl flow/hold_repair.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/top_tree.tcl,cts)

$(TOP)/groute.odb: $(TOP)/cts.odb flow/global_route.tcl flow/hold_repair.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/global_route.tcl,groute)

$(TOP)/route.odb: $(TOP)/groute.odb flow/detail_route.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/detail_route.tcl,route)

# The last router markers are cleared by rerouting their nets first.
$(TOP)/eco.odb: $(TOP)/route.odb flow/eco.tcl flow/hold_repair.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/eco.tcl,eco)

# Repair may take out the buffer behind an input port; it is put back on the routed database.
$(TOP)/ports.odb: $(TOP)/eco.odb flow/port_buffers.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/port_buffers.tcl,ports)

$(TOP)/final.odb: $(TOP)/ports.odb flow/finish.tcl
	$(call layout,acu_top,flow/finish.tcl,final,ports)

# The slices' own layout is merged into the top's.
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds
	$(call stream,acu_top,$(SLICE)/views/acu_slice.lef,$(SLICE)/final.gds)

$(TOP)/%.report.txt: $(TOP)/%.odb flow/report.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/report.tcl,$*_report,$*)

# The top's own views, for the cluster that places it, one corner a session as the slice's.
$(TOP)/views/acu_top.lef: $(TOP)/final.odb flow/abstract.tcl
	CORNER=SS $(call layout,acu_top,flow/abstract.tcl,views_SS)
	CORNER=TT $(call layout,acu_top,flow/abstract.tcl,views_TT)
	CORNER=FF $(call layout,acu_top,flow/abstract.tcl,views_FF)

# Hold buffers by the class of path they serve, and the hold slack of each class before repair
# (the tree's stage with its hold buffers taken out).
top-hold: $(TOP)/final.odb
	CORNERS="SS FF" STRIP=1 HOLD_REPORT=$(TOP)/cts.hold.txt $(call layout,acu_top,scripts/hold_classes.tcl,cts_hold,cts)
	CORNERS="SS FF" HOLD_REPORT=$(TOP)/final.hold.txt $(call layout,acu_top,scripts/hold_classes.tcl,final_hold,final)

top-early: $(TOP)/global.odb
	signoff run signoff/acu_top.toml -j $(THREADS) --early $(TOP)/global.def

top-images: $(TOP)/final.odb
	$(call draw,$(TOP)/floorplan.def,$(TOP)/floorplan.png,$(SLICE)/views/acu_slice.lef)
	$(call draw,$(TOP)/detail.def,$(TOP)/detail.png,$(SLICE)/views/acu_slice.lef)
	$(call draw,$(TOP)/final.def,$(TOP)/final.png,$(SLICE)/views/acu_slice.lef)

# FLOORPLAN RULES
check-floorplan: $(SLICE)/detail.odb
	$(call inspect,acu_slice,$(SLICE)/detail.def,scripts/check_floorplan.tcl)

top-check: $(TOP)/detail.odb
	$(call layout,acu_top,flow/check_placed.tcl,detail_checks,detail)
	$(call inspect,acu_top,$(TOP)/detail.def,scripts/check_floorplan.tcl)

# CI
# The slice is the main partition: it is placed through global placement, checked, and proved.
ci: ci-function ci-flow ci-equiv check-floorplan ci-early

# Benches, coverage and mutants of both levels, from the sources alone.
ci-function:
	signoff run signoff/acu_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_function_slice
	signoff run signoff/acu_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_function_top

ci-flow: $(SLICE)/global.odb
	$(call layout,acu_slice,flow/check_placed.tcl,global_checks,global)

ci-equiv: slice-equiv

# CI does not place the top, so its constraints are held against the synthesized netlist.
ci-early: slice-early $(TOP)/synth.v
	signoff run signoff/acu_top.toml -j $(THREADS) --early $(TOP)/synth.v

# SIGN-OFF
# Every level is rebuilt to GDS and judged whole, the slice first: the top's check of the levels
# reads the slice's run.
SIGNOFF := build/signoff

signoff: signoff-slice signoff-top
	$(MAKE) checks check-floorplan

signoff-slice: slice-gds slice-views
	signoff run signoff/acu_slice.toml -j $(THREADS) --out $(SIGNOFF)/acu_slice_full

signoff-top: signoff-slice top-gds
	signoff run signoff/acu_top.toml -j $(THREADS) --out $(SIGNOFF)/acu_top_full

signoff-design:
	signoff run signoff/acu_slice.toml --only lock,design --out $(BUILD)/so_design_slice
	signoff run signoff/acu_top.toml --only lock,design --out $(BUILD)/so_design_top

# HAND-OFF
HANDOFF := build/handoff

handoff: slice-gds slice-views top-gds top-views
	mkdir -p $(HANDOFF)/acu_slice $(HANDOFF)/acu_top
	cp $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.sdc $(HANDOFF)/acu_slice/
	cp $(SLICE)/views/acu_slice.lef $(SLICE)/views/acu_slice_*.lib $(HANDOFF)/acu_slice/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.sdc $(HANDOFF)/acu_top/
	cp $(TOP)/views/acu_top.lef $(TOP)/views/acu_top_*.lib $(HANDOFF)/acu_top/

clean-flow:
	rm -rf $(BUILD)/acu_slice $(BUILD)/acu_top

# PROTOCOL MODELS
# Outside CI: each model runs for a few minutes.
model:
	$(MAKE) -C model
