THREADS ?= 8
SOURCE_ROOT ?= .
export FLOW_HOME ?= /opt/orfs/flow
# flow/load.tcl sources the hooks first, in every layout run.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# SYNTHESIS
# $(call synthesize,LEVEL), into the level's folder of the speed grade (G is _GRADE or empty)
synthesize = mkdir -p $(BUILD)/$(1)$(G) && \
	gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)$(G) $(SOURCE_ROOT) $(THREADS) > $(BUILD)/$(1)$(G)/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)$(G)/synth.log; exit 1; }

# LAYOUT
# $(call layout,LEVEL,SCRIPT,LOG[,FROM]), in the level's folder of the speed grade
layout = LEVEL=$(1) OUT=$(BUILD)/$(1)$(G) FROM=$(4) \
	laypnr -threads $(THREADS) -no_splash -exit $(2) > $(BUILD)/$(1)$(G)/$(3).log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)$(G)/$(3).log; exit 1; }

# EQUIVALENCE
# $(call prove,LEVEL,NETLIST)
prove = tclsh tools/eqcheck.tcl $(1) $(2) $(BUILD)/$(1)$(G)/stages $(BUILD)/$(1)$(G)/eqcheck $(SOURCE_ROOT) $(THREADS)

# PICTURES
# $(call draw,DEF,PNG[,EXTRA_LEFS])
draw = QT_QPA_PLATFORM=offscreen DEF=$(1) PNG=$(2) EXTRA_LEFS="$(3)" \
	openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

# CHECKS ON A DEF
# $(call inspect,LEVEL,DEF,SCRIPT)
inspect = LEVEL=$(1) DEF=$(2) openroad -threads $(THREADS) -no_splash -exit $(3)

# GDS
# $(call stream,LEVEL[,EXTRA_LEFS,EXTRA_GDS,FOLDER]), FOLDER under $(BUILD) being LEVEL by default
# The register files have no layout in the kit, so their cells may stay empty. The technology file
# sits beside the DEF because KLayout finds the LEFs from the DEF's folder. The merged GDS is written
# again as final.gds with zero time stamps, so that a level streamed again from the same DEF gives the
# same bytes.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
stream = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	--output $(BUILD)/$(or $(4),$(1)$(G))/klayout.lyt --lef-files $(KIT_LEFS) $(2) --reference-dir $(BUILD)/$(or $(4),$(1)$(G)) \
	> $(BUILD)/$(or $(4),$(1)$(G))/gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(or $(4),$(1)$(G))/final.def \
	-rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" -rd out_file=$(BUILD)/$(or $(4),$(1)$(G))/merged.gds \
	-rd tech_file=$(BUILD)/$(or $(4),$(1)$(G))/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	>> $(BUILD)/$(or $(4),$(1)$(G))/gds.log 2>&1 && \
	klayout -zz -rd merged=$(BUILD)/$(or $(4),$(1)$(G))/merged.gds -rd gds=$(BUILD)/$(or $(4),$(1)$(G))/final.gds \
	-r flow/clear_timestamps.py \
	>> $(BUILD)/$(or $(4),$(1)$(G))/gds.log 2>&1 || { tail -20 $(BUILD)/$(or $(4),$(1)$(G))/gds.log; exit 1; }

# HAND-OFF
# $(call extract,LEVEL,FOLDER,CORNER,SPEF): the level's final database, extracted for one corner
extract = LEVEL=$(1) OUT=$(2) FROM=final CORNER=$(3) SPEF=$(4) \
	laypnr -threads $(THREADS) -no_splash -exit flow/parasitics.tcl > $(2)/parasitics_$(3).log 2>&1 \
	|| { tail -30 $(2)/parasitics_$(3).log; exit 1; }

# $(call layout_in,LEVEL,FOLDER,SCRIPT,LOG): a stage on a level built in a folder of another name
layout_in = LEVEL=$(1) OUT=$(2) FROM= \
	laypnr -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(4).log 2>&1 \
	|| { tail -30 $(2)/$(4).log; exit 1; }

# $(call time_sdc,SCRIPT,LOG), with the script's inputs in the environment
time_sdc = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# FUNCTIONAL PATCH
# $(call synthesize_to,LEVEL,FOLDER,SOURCE_ROOT[,KEPT_MODULES])
synthesize_to = mkdir -p $(2) && \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) "$(4)" > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# $(call prove_to,LEVEL,NETLIST,STAGES,FOLDER,SOURCE_ROOT)
prove_to = tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(4) $(5) $(THREADS)

# $(call layout_to,LEVEL,SCRIPT,FOLDER,LOG[,FROM]): a stage that reads the level's folder and writes FOLDER
layout_to = LEVEL=$(1) OUT=$(BUILD)/$(1)$(G) FROM=$(5) TO=$(3) \
	laypnr -threads $(THREADS) -no_splash -exit $(2) > $(3)/$(4).log 2>&1 \
	|| { tail -30 $(3)/$(4).log; exit 1; }
