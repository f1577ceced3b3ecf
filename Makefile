BUILD := build/flow
SIGNOFF := build/signoff

# SPEED GRADES
# The released grade runs clk_core at 800 MHz and builds in build/flow/LEVEL. GRADE=900 builds the
# 900 MHz grade of every level in build/flow/LEVEL_900 from the same RTL, with its own functional
# constraints (constraints/LEVEL_900.func.sdc, written by scripts/grade_constraints.py), its own
# flow settings (flow/LEVEL_900.tcl) and its own sign-off configurations (signoff/LEVEL_900.toml).
GRADES := 900
GRADE ?=
export GRADE
G := $(if $(GRADE),_$(GRADE))

SLICE := $(BUILD)/acu_slice$(G)
TOP := $(BUILD)/acu_top$(G)

include tools/flow.mk
include scripts/checks.mk

SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
TOP_RTL := $(SLICE_RTL) $(wildcard rtl/top/*.sv)
FLOW_SETUP := flow/platform.tcl flow/load.tcl $(LAYOUT_HOOKS)
SLICE_SDC := constraints/acu_slice$(G).func.sdc
TOP_SDC := constraints/acu_top$(G).func.sdc
SLICE_SETUP := $(FLOW_SETUP) flow/acu_slice.tcl $(SLICE_SDC) constraints/acu_slice.pins flow/released_pins.tcl \
	$(if $(GRADE),flow/acu_slice$(G).tcl)
TOP_SETUP := $(FLOW_SETUP) flow/acu_top.tcl $(TOP_SDC) constraints/acu_top.pins flow/released_pins.tcl \
	$(if $(GRADE),flow/acu_top$(G).tcl)

.PHONY: all slice top ci ci-function ci-function-eco ci-stall-select-eco ci-grade model signoff handoff
.PHONY: slice-synth slice-floorplan slice-global slice-place slice-cts slice-route slice-fill slice-gds slice-views
.PHONY: slice-report slice-equiv slice-early slice-images
.PHONY: top-synth top-floorplan top-global top-place top-cts top-route top-fill top-gds top-report top-views top-early top-images top-check top-cut
.PHONY: top-hold top-flathold top-extraction-gap top-limits
.PHONY: check-floorplan ci-flow ci-equiv ci-early signoff-design signoff-grade signoff-slice signoff-top signoff-slice-eco signoff-top-eco clean-flow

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

$(SLICE)/synth.v: $(SLICE_RTL) designs/acu_slice.json $(SLICE_SDC) flow/platform.tcl tools/synth.tcl
	$(call synthesize,acu_slice)

$(SLICE)/floorplan.odb: $(SLICE)/synth.v $(SLICE_SETUP) flow/slice_floorplan.tcl flow/scan_replace.tcl
	$(call layout,acu_slice,flow/slice_floorplan.tcl,floorplan)
	python3 scripts/released_pins.py check $(SLICE)/floorplan.def constraints/acu_slice.pins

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

# The netlist and DEF are written with the final database.
$(SLICE)/final.v $(SLICE)/final.def: $(SLICE)/final.odb ;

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
	signoff run signoff/acu_slice$(G).toml -j $(THREADS) --early $(SLICE)/global.def --out $(SIGNOFF)/acu_slice$(G).early

slice-images: $(SLICE)/final.odb
	$(call draw,$(SLICE)/floorplan.def,$(SLICE)/floorplan.png)
	$(call draw,$(SLICE)/detail.def,$(SLICE)/detail.png)
	$(call draw,$(SLICE)/final.def,$(SLICE)/final.png)

# TOP
top: top-gds top-images top-limits

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/detail.odb $(TOP)/detail.report.txt
top-cts: $(TOP)/cts.odb $(TOP)/cts.report.txt
top-route: $(TOP)/ports.odb
top-flathold: $(TOP)/flathold.odb
top-fill: $(TOP)/final.odb $(TOP)/final.report.txt
top-gds: $(TOP)/final.gds
top-limits: $(TOP)/limits.passed
top-report: $(TOP)/detail.report.txt
top-views: $(TOP)/views/acu_top.lef

# Synthesis reads the slice's slow view when it exists and keeps the slice as a black box
# otherwise, so CI can synthesize the top without building the slice's layout. A top is
# synthesized again when its slice's view changes: a top kept from an earlier slice layout came
# out different from a clean build's.
# A grade's top is always synthesized against its own slice's timing view.
$(TOP)/synth.v: $(TOP_RTL) designs/acu_top.json $(TOP_SDC) flow/platform.tcl tools/synth.tcl \
		$(if $(GRADE),$(SLICE)/views/acu_slice.lef,$(wildcard $(SLICE)/views/acu_slice.lef))
	$(call synthesize,acu_top)

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_SETUP) flow/top_floorplan.tcl flow/scan_replace.tcl $(SLICE)/views/acu_slice.lef
	$(call layout,acu_top,flow/top_floorplan.tcl,floorplan)
	python3 scripts/released_pins.py check $(TOP)/floorplan.def constraints/acu_top.pins

$(TOP)/global.odb: $(TOP)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(call layout,acu_top,flow/global_place.tcl,global_place)

$(TOP)/detail.odb: $(TOP)/global.odb flow/detail_place.tcl
	$(call layout,acu_top,flow/detail_place.tcl,detail_place)

$(TOP)/cts.odb: $(TOP)/detail.odb flow/top_tree.tcl flow/slice_clock_procs.tcl flow/scan_reorder.tcl flow/tree_repair.tcl \
		flow/hold_repair.tcl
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

# Input ports that keep too little hold in the flat design get delay cells on the routed
# database. A cell changes the load, and with it the delay, of the net it leaves, so later rounds
# take the pins that the one before pushed below the target. The flat run is read again on the
# result.
# The released grade's 9 ps rests on one path's gap of 4.8 ps. Over every hold-critical input-port
# endpoint of the released top the flow read up to 9.47 ps better than sign-off, and two extractions
# of the same wires moved that gap by up to 2.5 ps (make top-extraction-gap), so the grade takes
# 9.47 + 2.5 and a picosecond of rounding, 13 ps.
FLAT_HOLD_TARGET := $(if $(GRADE),13,9)
FLAT_MODES := func shift
flat_paths = $(foreach mode,$(FLAT_MODES),MODE=$(mode) SLICE=$(SLICE) HOLD_TARGET=$(FLAT_HOLD_TARGET) \
	LIST=$(TOP)/$(1).flat.$(mode).txt $(call layout,acu_top,flow/flat_paths.tcl,$(1)_flat_$(mode),$(1)) &&) true
flat_hold = LISTS="$(foreach mode,$(FLAT_MODES),$(TOP)/$(1).flat.$(mode).txt)" CORNERS="SS FF" TO=$(2) \
	$(call layout,acu_top,flow/flat_hold.tcl,$(2),$(1))
# A grade first sets the slices' clock pin delays again on the routed wires.
TOP_ROUTED := $(if $(GRADE),clocks,ports)
$(TOP)/clocks.odb: $(TOP)/ports.odb flow/slice_clocks.tcl flow/slice_clock_procs.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/slice_clocks.tcl,clocks)
	grep '^slice clocks:' $(TOP)/clocks.log

$(TOP)/flathold.odb: $(TOP)/$(TOP_ROUTED).odb $(SLICE)/final.v $(SLICE)/final.spef flow/flat_paths.tcl flow/flat_hold.tcl \
		flow/limits.tcl
	$(call flat_paths,$(TOP_ROUTED))
	$(call flat_hold,$(TOP_ROUTED),flathold1)
	$(call flat_paths,flathold1)
	$(call flat_hold,flathold1,flathold2)
	$(call flat_paths,flathold2)
	$(call flat_hold,flathold2,flathold)
	$(call flat_paths,flathold)
	grep -h '^flat hold:' $(TOP)/flathold1.log $(TOP)/flathold2.log $(TOP)/flathold.log $(TOP)/flathold_flat_*.log

$(TOP)/final.odb: $(TOP)/flathold.odb flow/finish.tcl
	$(call layout,acu_top,flow/finish.tcl,final,flathold)

# The final wires keep the level's slew and capacitance margin (flow/limits.tcl).
$(TOP)/limits.passed: $(TOP)/final.odb flow/check_limits.tcl flow/limits.tcl
	CORNERS="SS FF" $(call layout,acu_top,flow/check_limits.tcl,final_limits,final)
	grep '^limits:' $(TOP)/final_limits.log
	touch $@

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

# The flat hold slack of every input-port endpoint below 30 ps at FF, on the flow's parasitics of the
# flat-hold stage and on sign-off's, and the gap between the two, which sets FLAT_HOLD_TARGET.
top-extraction-gap: $(TOP)/flathold.odb
	$(foreach mode,$(FLAT_MODES),FLOW_TOP_NETLIST=$(TOP)/flathold.v FLOW_TOP_SPEF=$(TOP)/flathold.spef \
		FLOW_SLICE_NETLIST=$(SLICE)/final.v FLOW_SLICE_SPEF=$(SLICE)/final.spef \
		SIGNOFF_TOP_NETLIST=$(SIGNOFF)/acu_top$(G)_full/layout/final.v \
		SIGNOFF_TOP_SPEF=$(SIGNOFF)/acu_top$(G)_full/parasitics/FF.spef \
		SIGNOFF_SLICE_NETLIST=$(SIGNOFF)/acu_slice$(G)_full/layout/final.v \
		SIGNOFF_SLICE_SPEF=$(SIGNOFF)/acu_slice$(G)_full/parasitics/FF.spef \
		SLACK_WINDOW=30 MODE=$(mode) GAPS=$(TOP)/extraction_gap.$(mode).txt \
		$(call check_layout,scripts/extraction_gap.tcl) > $(TOP)/extraction_gap.$(mode).log 2>&1 \
		|| { tail -5 $(TOP)/extraction_gap.$(mode).log; exit 1; }; grep '^extraction gap:' $(TOP)/extraction_gap.$(mode).log &&) true

# Hold buffers by the class of path they serve, and the hold slack of each class before repair
# (the tree's stage with its hold buffers taken out).
top-hold: $(TOP)/final.odb
	CORNERS="SS FF" STRIP=1 HOLD_REPORT=$(TOP)/cts.hold.txt $(call layout,acu_top,scripts/hold_classes.tcl,cts_hold,cts)
	CORNERS="SS FF" HOLD_REPORT=$(TOP)/final.hold.txt $(call layout,acu_top,scripts/hold_classes.tcl,final_hold,final)

top-early: $(TOP)/global.odb
	signoff run signoff/acu_top$(G).toml -j $(THREADS) --early $(TOP)/global.def --out $(SIGNOFF)/acu_top$(G).early

top-images: $(TOP)/final.odb
	$(call draw,$(TOP)/floorplan.def,$(TOP)/floorplan.png,$(SLICE)/views/acu_slice.lef)
	$(call draw,$(TOP)/detail.def,$(TOP)/detail.png,$(SLICE)/views/acu_slice.lef)
	$(call draw,$(TOP)/final.def,$(TOP)/final.png,$(SLICE)/views/acu_slice.lef)

# FLOORPLAN RULES
check-floorplan: $(SLICE)/detail.odb
	$(call inspect,acu_slice,$(SLICE)/detail.def,scripts/check_floorplan.tcl)

# Nets and M6 blockage at the most crowded cut, for the die-height derivation in the plan.
top-cut: $(TOP)/final.odb
	$(call layout,acu_top,scripts/cut_tracks.tcl,cut)
	grep '^cut:' $(TOP)/cut.log

top-check: $(TOP)/detail.odb
	$(call layout,acu_top,flow/check_placed.tcl,detail_checks,detail)
	$(call inspect,acu_top,$(TOP)/detail.def,scripts/check_floorplan.tcl)

# ERROR-RESPONSE BOUND
# The fan-out's bound on the oldest error's wait is proved by induction on both steppings' sources.
# The cover runs reach a pop at the bound and a later one after a wait for a credit.
ERROR_BOUND := build/formal/error_bound
ERROR_BOUND_TASKS := base eco base_cover eco_cover

.PHONY: check-error-bound
check-error-bound: eco-sources
	@mkdir -p $(ERROR_BOUND)
	@for task in $(ERROR_BOUND_TASKS); do \
		sby -f -d $(ERROR_BOUND)/$$task formal/error_bound.sby $$task > $(ERROR_BOUND)/$$task.log 2>&1; \
		echo "error_bound $$task: $$(grep -o 'DONE ([A-Z]*' $(ERROR_BOUND)/$$task.log | cut -c7-)"; \
		grep -q 'DONE (PASS, rc=0)' $(ERROR_BOUND)/$$task.log || { tail -5 $(ERROR_BOUND)/$$task.log; exit 1; }; \
	done

# CI
# The slice is the main partition: it is placed through global placement, checked, and proved.
ci: ci-function ci-function-eco check-macro-reads check-stall-select ci-stall-select-eco ci-flow ci-equiv check-floorplan ci-early \
	ci-grade check-error-bound

# Benches, coverage and mutants of both levels, from the sources alone.
ci-function:
	signoff run signoff/acu_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_function_slice
	signoff run signoff/acu_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_function_top

# The next stepping's benches on its patched sources; its coverage and mutants run in its sign-off.
ci-function-eco: eco-sources
	signoff run signoff/acu_slice_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/ci_function_slice_eco
	signoff run signoff/acu_top_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/ci_function_top_eco

# The stalled-match run on the next stepping's sources.
ci-stall-select-eco: eco-sources
	$(MAKE) --no-print-directory check-stall-select STALL_SELECT_SOURCES=$(ECO_SRC) STALL_SELECT=$(CHECKS)/stall_select_eco

ci-flow: $(SLICE)/global.odb
	$(call layout,acu_slice,flow/check_placed.tcl,global_checks,global)

ci-equiv: slice-equiv

# Each further grade: its generated constraints, its configurations, and its slice through global
# placement with the early sign-off. The grade's benches are the released ones on the same RTL.
ci-grade: eco-sources
	python3 scripts/grade_constraints.py --check
	$(foreach grade,$(GRADES),$(foreach level,acu_slice acu_top acu_slice_eco acu_top_eco,\
		signoff run signoff/$(level)_$(grade).toml --only lock,design --out $(BUILD)/ci_design_$(level)_$(grade) &&) \
		$(MAKE) --no-print-directory GRADE=$(grade) ci-flow slice-early &&) true

# CI does not place the top, so its constraints are held against the synthesized netlist.
ci-early: slice-early $(TOP)/synth.v
	signoff run signoff/acu_top.toml -j $(THREADS) --early $(TOP)/synth.v

# NEXT STEPPING
# The revision's RTL, bench and model are the frozen sources with the patches in eco/ applied, in
# a copy under build/, so that the base stepping still builds from rtl/ and tb/ as they stand.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv tb/*/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The revised top is the base top's database, frozen, with the revised slice's layout merged in.
SLICE_ECO := $(BUILD)/acu_slice_eco$(G)
TOP_ECO := $(BUILD)/acu_top_eco$(G)

.PHONY: top-eco
top-eco: $(TOP_ECO)/final.gds

$(TOP_ECO)/final.def: $(TOP)/final.odb
	mkdir -p $(TOP_ECO)
	cp $(TOP)/final.def $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.spef $(TOP_ECO)/
	cmp $(TOP)/final.def $(TOP_ECO)/final.def

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_ECO)/views/acu_slice.lef
	cmp $(SLICE)/views/acu_slice.lef $(SLICE_ECO)/views/acu_slice.lef
	$(call stream,acu_top,$(SLICE_ECO)/views/acu_slice.lef,$(SLICE_ECO)/final.gds,acu_top_eco$(G))

# The revised top's abstract and timing views, one corner a session, with the revised slice's views.
$(TOP_ECO)/views/acu_top.lef: $(TOP_ECO)/final.def $(SLICE_ECO)/views/acu_slice.lef flow/abstract.tcl
	CORNER=SS $(call layout_in,acu_top,$(TOP_ECO),flow/abstract.tcl,views_SS)
	CORNER=TT $(call layout_in,acu_top,$(TOP_ECO),flow/abstract.tcl,views_TT)
	CORNER=FF $(call layout_in,acu_top,$(TOP_ECO),flow/abstract.tcl,views_FF)

# FUNCTIONAL PATCH
# The revised slice as a small patch on the routed base, read as it stands. The base RTL is
# synthesized again with the ALU kept, so that the ALU's borders can be found by value in the
# routed netlist. The patched netlist is compared by random values with the revision's own
# synthesis before it is proved against the revised RTL.
SLICE_PATCH := $(BUILD)/acu_slice_patch$(G)

.PHONY: slice-patch slice-patch-equiv slice-patch-apply
slice-patch: $(SLICE_PATCH)/edits.json
slice-patch-equiv: $(SLICE_PATCH)/proof/proved
slice-patch-apply: $(SLICE_PATCH)/patched.odb $(SLICE_PATCH)/proof_database/proved

$(SLICE_PATCH)/boundary/synth.v: $(SLICE_RTL) designs/acu_slice.json $(SLICE_SDC) flow/platform.tcl tools/synth.tcl
	$(call synthesize_to,acu_slice,$(SLICE_PATCH)/boundary,$(SOURCE_ROOT),acu_alu)

$(SLICE_PATCH)/revised/synth.v: $(ECO_SRC)/patched designs/acu_slice.json $(SLICE_SDC) flow/platform.tcl tools/synth.tcl
	$(call synthesize_to,acu_slice,$(SLICE_PATCH)/revised,$(ECO_SRC))

$(SLICE_PATCH)/edits.json: flow/eco_patch.py scripts/netlist.py $(SLICE)/final.v $(SLICE)/final.def \
		$(SLICE_PATCH)/boundary/synth.v $(SLICE_PATCH)/revised/synth.v
	python3 flow/eco_patch.py --routed $(SLICE)/final.v --def $(SLICE)/final.def \
		--boundary $(SLICE_PATCH)/boundary/synth.v --revised $(SLICE_PATCH)/revised/synth.v \
		--lib-dir $(KIT)/lib/NLDM --out $(SLICE_PATCH) > $(SLICE_PATCH)/patch.log 2>&1 \
		|| { tail -20 $(SLICE_PATCH)/patch.log; exit 1; }

# The proofs take their hints from the revised synthesis, whose names are the revised RTL's. With the
# base synthesis's hints the search for the patched netlist ended without an answer once the base
# slice's fan-out had changed.
REVISED_STAGES := $(SLICE_PATCH)/revised/stages
$(SLICE_PATCH)/proof/proved: $(SLICE_PATCH)/edits.json
	$(call prove_to,acu_slice,$(SLICE_PATCH)/patched.v,$(REVISED_STAGES),$(SLICE_PATCH)/proof,$(ECO_SRC))
	touch $@

# The database is edited from the same list, and its netlist is proved as well.
$(SLICE_PATCH)/patched.odb: $(SLICE_PATCH)/edits.json $(SLICE)/final.odb flow/eco_apply.tcl
	$(call layout_to,acu_slice,flow/eco_apply.tcl,$(SLICE_PATCH),apply,final)

$(SLICE_PATCH)/proof_database/proved: $(SLICE_PATCH)/patched.odb
	$(call prove_to,acu_slice,$(SLICE_PATCH)/patched_db.v,$(REVISED_STAGES),$(SLICE_PATCH)/proof_database,$(ECO_SRC))
	touch $@

# SLICE REVISION
# The patched database is repaired and routed incrementally with every base cell locked, then
# filled, streamed and given its views. Its netlist is proved against the revised RTL, its chains
# are shifted in simulation, and its final DEF is held to the floorplan rules.
.PHONY: slice-eco slice-eco-route slice-eco-equiv slice-eco-scan slice-eco-floorplan
slice-eco: $(SLICE_ECO)/final.gds $(SLICE_ECO)/views/acu_slice.lef $(SLICE_ECO)/synth.v \
	slice-eco-equiv slice-eco-scan slice-eco-floorplan
slice-eco-route: $(SLICE_ECO)/eco.odb
slice-eco-equiv: $(SLICE_ECO)/proof/proved

$(SLICE_ECO)/synth.v: $(SLICE_PATCH)/revised/synth.v
	mkdir -p $(@D) && cp $< $@

$(SLICE_ECO)/patched.odb: $(SLICE_PATCH)/patched.odb $(SLICE_PATCH)/proof_database/proved
	mkdir -p $(@D) && cp $< $@

$(SLICE_ECO)/eco.odb: $(SLICE_ECO)/patched.odb $(SLICE_SETUP) flow/eco_route.tcl flow/hold_repair.tcl
	EDITS=$(SLICE_PATCH)/edits.txt CORNERS="SS FF" $(call layout_in,acu_slice,$(SLICE_ECO),flow/eco_route.tcl,eco)

$(SLICE_ECO)/final.odb: $(SLICE_ECO)/eco.odb flow/finish.tcl
	$(call layout_in,acu_slice,$(SLICE_ECO),flow/finish.tcl,final)

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.odb
	$(call stream,acu_slice,,,acu_slice_eco$(G))

# The revision keeps the base's pins and outline, so its abstract must equal the base's.
$(SLICE_ECO)/views/acu_slice.lef: $(SLICE_ECO)/final.odb flow/abstract.tcl $(SLICE)/views/acu_slice.lef
	CORNER=SS $(call layout_in,acu_slice,$(SLICE_ECO),flow/abstract.tcl,views_SS)
	CORNER=TT $(call layout_in,acu_slice,$(SLICE_ECO),flow/abstract.tcl,views_TT)
	CORNER=FF $(call layout_in,acu_slice,$(SLICE_ECO),flow/abstract.tcl,views_FF)
	cmp $(SLICE)/views/acu_slice.lef $@ || { rm -f $@; exit 1; }

$(SLICE_ECO)/proof/proved: $(SLICE_ECO)/final.odb $(ECO_SRC)/patched
	$(call prove_to,acu_slice,$(SLICE_ECO)/final.v,$(REVISED_STAGES),$(SLICE_ECO)/proof,$(ECO_SRC))
	touch $@

slice-eco-scan: $(SLICE_ECO)/final.odb $(CHECK_CELLS)
	@$(call scan_shift,acu_slice,--netlist $(SLICE_ECO)/final.v,$(CHECKS)/scan_shift/acu_slice_eco)

slice-eco-floorplan: $(SLICE_ECO)/final.odb
	$(call inspect,acu_slice,$(SLICE_ECO)/final.def,scripts/check_floorplan.tcl) > $(SLICE_ECO)/floorplan.log 2>&1 \
		|| { grep -E 'FAIL|ERROR' $(SLICE_ECO)/floorplan.log; exit 1; }
	grep -E 'chain|FLOORPLAN' $(SLICE_ECO)/floorplan.log

# SIGN-OFF
# Every level is rebuilt to GDS and judged whole, the slice first: the top's check of the levels
# reads the slice's run.
# make signoff does this for the released grade and then for each grade of GRADES; make
# signoff-grade with GRADE set judges one grade alone.
signoff:
	$(MAKE) GRADE= signoff-grade
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) signoff-grade &&) true

signoff-grade: signoff-slice signoff-top signoff-slice-eco signoff-top-eco
	$(MAKE) checks check-floorplan
	$(MAKE) checks REVISION=_eco

signoff-slice: slice-gds slice-views
	signoff run signoff/acu_slice$(G).toml -j $(THREADS) --record --out $(SIGNOFF)/acu_slice$(G)_full

signoff-top: signoff-slice top-gds
	signoff run signoff/acu_top$(G).toml -j $(THREADS) --record --out $(SIGNOFF)/acu_top$(G)_full

signoff-slice-eco: slice-eco eco-sources
	signoff run signoff/acu_slice_eco$(G).toml -j $(THREADS) --record --out $(SIGNOFF)/acu_slice_eco$(G)_full

signoff-top-eco: signoff-slice-eco top-eco
	signoff run signoff/acu_top_eco$(G).toml -j $(THREADS) --record --out $(SIGNOFF)/acu_top_eco$(G)_full

signoff-design:
	signoff run signoff/acu_slice.toml --only lock,design --out $(BUILD)/so_design_slice
	signoff run signoff/acu_top.toml --only lock,design --out $(BUILD)/so_design_top

# HAND-OFF
# Every level of both steppings is handed off from its final layout: the database and its DEF, GDS,
# abstract, timing views, netlist, parasitics at each corner and standalone constraints for each mode
# and corner. The next stepping's folders are taken when they exist. Each hand-off SDC is timed
# against the project's own in fresh sessions, and a difference of more than a picosecond fails.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TOLERANCE_PS := 1.0
# Each grade's base levels are always handed off, its next stepping's once they are built.
HANDOFF_SUFFIXES := $(addprefix _,$(GRADES))
HANDOFF_BUILDS := acu_slice acu_top $(foreach g,$(HANDOFF_SUFFIXES),acu_slice$(g) acu_top$(g)) \
	$(patsubst $(BUILD)/%/final.odb,%,$(wildcard $(foreach g,"" $(HANDOFF_SUFFIXES),\
		$(BUILD)/acu_slice_eco$(subst ",,$(g))/final.odb $(BUILD)/acu_top_eco$(subst ",,$(g))/final.odb)))

# A top reads the slice of its own stepping and grade.
handoff_grade = $(firstword $(foreach grade,$(GRADES),$(if $(filter %_$(grade),$(1)),$(grade))))
handoff_module = $(firstword $(subst _eco, ,$(patsubst %_$(call handoff_grade,$(1)),%,$(1))))
handoff_sdc = constraints/$(2)$(if $(and $(filter func,$(3)),$(call handoff_grade,$(1))),_$(call handoff_grade,$(1))).$(3).sdc
handoff_slice = $(if $(filter acu_top,$(call handoff_module,$(1))),$(BUILD)/$(subst acu_top,acu_slice,$(1))/views)
handoff_lefs = $(addsuffix /acu_slice.lef,$(call handoff_slice,$(1)))
handoff_libs = $(addsuffix /acu_slice_$(2).lib,$(call handoff_slice,$(1)))

# $(call handoff_files,BUILD,MODULE)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2),.odb .def .gds .v .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))
handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/handoff/$(mode).$(corner).check.txt))

copy = mkdir -p $(@D) && cp $< $@

# $(call handoff_level,BUILD,MODULE)
define handoff_level
$(HANDOFF)/$(1)/$(2).odb: $(BUILD)/$(1)/final.odb ; $$(copy)
$(HANDOFF)/$(1)/$(2).def: $(BUILD)/$(1)/final.def ; $$(copy)
$(HANDOFF)/$(1)/$(2).gds: $(BUILD)/$(1)/final.gds ; $$(copy)
$(HANDOFF)/$(1)/$(2).v: $(BUILD)/$(1)/final.v ; $$(copy)
$(HANDOFF)/$(1)/$(2).lef: $(BUILD)/$(1)/views/$(2).lef ; $$(copy)
$(HANDOFF)/$(1)/$(2)_%.lib: $(BUILD)/$(1)/views/$(2)_%.lib ; $$(copy)
$(BUILD)/$(1)/views/$(2)_%.lib: $(BUILD)/$(1)/views/$(2).lef ;

$(HANDOFF)/$(1)/$(2)_%.spef: $(BUILD)/$(1)/final.odb flow/parasitics.tcl $(call handoff_lefs,$(1))
	mkdir -p $$(@D)
	$$(call extract,$(2),$(BUILD)/$(1),$$*,$$@)
endef

# $(call handoff_constraints,BUILD,MODULE,MODE,CORNER)
define handoff_constraints
$(HANDOFF)/$(1)/$(2).$(3).$(4).sdc: $(BUILD)/$(1)/final.def $(HANDOFF)/$(1)/$(2)_$(4).spef $(call handoff_sdc,$(1),$(2),$(3)) \
		scripts/handoff_sdc.tcl $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),$(4))
	mkdir -p $(BUILD)/$(1)/handoff
	GRADE=$(call handoff_grade,$(1)) LEVEL=$(2) MODE=$(3) CORNER=$(4) DEF=$(BUILD)/$(1)/final.def SPEF=$(HANDOFF)/$(1)/$(2)_$(4).spef \
		EXTRA_LEFS="$(call handoff_lefs,$(1))" EXTRA_LIBS="$(call handoff_libs,$(1),$(4))" \
		SDC_OUT=$$@ REPORT=$(BUILD)/$(1)/handoff/clock.$(3).$(4).txt \
		$$(call time_sdc,scripts/handoff_sdc.tcl,$(BUILD)/$(1)/handoff/sdc.$(3).$(4).log)

$(BUILD)/$(1)/handoff/$(3).$(4).check.txt: $(HANDOFF)/$(1)/$(2).$(3).$(4).sdc $(BUILD)/$(1)/final.v \
		scripts/sdc_slacks.tcl scripts/compare_slacks.tcl
	$$(foreach side,project handoff,LEVEL=$(2) CORNER=$(4) NETLIST=$(BUILD)/$(1)/final.v \
		SPEF=$(HANDOFF)/$(1)/$(2)_$(4).spef EXTRA_LEFS="$(call handoff_lefs,$(1))" \
		EXTRA_LIBS="$(call handoff_libs,$(1),$(4))" SLACKS=$(BUILD)/$(1)/handoff/$$(side).$(3).$(4).txt \
		$$(if $$(filter project,$$(side)),SDC=$(call handoff_sdc,$(1),$(2),$(3)) STANDALONE=0,SDC=$$< STANDALONE=1) \
		$$(call time_sdc,scripts/sdc_slacks.tcl,$(BUILD)/$(1)/handoff/$$(side).$(3).$(4).log) &&) true
	tclsh scripts/compare_slacks.tcl "$(1) $(3) $(4)" $(BUILD)/$(1)/handoff/project.$(3).$(4).txt \
		$(BUILD)/$(1)/handoff/handoff.$(3).$(4).txt $(HANDOFF_TOLERANCE_PS) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@ && cat $$@
endef

$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_level,$(build),$(call handoff_module,$(build)))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_constraints,$(build),$(call handoff_module,$(build)),$(mode),$(corner))))))

handoff: $(foreach build,$(HANDOFF_BUILDS),$(call handoff_files,$(build),$(call handoff_module,$(build))) \
		$(call handoff_checks,$(build)))
	cat $(foreach build,$(HANDOFF_BUILDS),$(call handoff_checks,$(build))) > $(HANDOFF)/sdc_checks.txt
	$(foreach build,$(HANDOFF_BUILDS),(cd $(HANDOFF)/$(build) && \
		sha256sum $(notdir $(call handoff_files,$(build),$(call handoff_module,$(build)))) > SHA256SUMS) &&) true

# DIGESTS
# The SHA-256 of the final DEF and GDS of every level built, both steppings and every grade. A level
# whose DEF is there without its GDS fails.
DIGEST_LEVELS = $(patsubst %/final.def,%,$(wildcard $(foreach level,acu_slice acu_slice_eco acu_top acu_top_eco,\
	$(BUILD)/$(level)/final.def $(foreach grade,$(GRADES),$(BUILD)/$(level)_$(grade)/final.def))))

.PHONY: digests
digests:
	@test -n "$(DIGEST_LEVELS)" || { echo "digests: no final DEF under $(BUILD)"; exit 1; }
	@sha256sum $(foreach level,$(DIGEST_LEVELS),$(level)/final.def $(level)/final.gds)

clean-flow:
	rm -rf $(BUILD)/acu_slice $(BUILD)/acu_top

# PROTOCOL MODELS
# Outside CI: each model runs for a few minutes.
model:
	$(MAKE) -C model
