include tools/checks.mk

# REVISION is _eco for the next stepping; GRADE (from the Makefile) names the speed grade.
CHECKS := build/checks$(REVISION)$(G)
CHECK_FLOW ?= build/flow
PYTHON ?= python3
CHECK_STAGE ?= final
REVISION ?=

# LIMITS
SKEW_LIMIT_PS ?= 100
SLVT_LIMIT_PCT ?= 32

# INPUTS
# CHECK_STAGE=placed works on the placed netlists until sign-off has routed results. Their
# parasitics are estimated from the placement, and the flat run keeps ideal clocks, since there is
# no tree yet.
ifeq ($(CHECK_STAGE),placed)
SLICE_NETLIST ?= $(CHECK_FLOW)/acu_slice$(G)/detail.v
TOP_NETLIST ?= $(CHECK_FLOW)/acu_top$(G)/detail.v
SLICE_DEF ?= $(CHECK_FLOW)/acu_slice$(G)/detail.def
TOP_DEF ?= $(CHECK_FLOW)/acu_top$(G)/detail.def
SLICE_PARASITICS ?= $(CHECKS)/placed/acu_slice
TOP_PARASITICS ?= $(CHECKS)/placed/acu_top
FLAT_CLOCKS ?= ideal
ESTIMATED := $(CHECKS)/placed/acu_slice/SS.spef $(CHECKS)/placed/acu_top/SS.spef
else
SLICE_NETLIST ?= build/signoff/acu_slice$(REVISION)$(G)_full/layout/final.v
TOP_NETLIST ?= build/signoff/acu_top$(REVISION)$(G)_full/layout/final.v
SLICE_PARASITICS ?= build/signoff/acu_slice$(REVISION)$(G)_full/parasitics
TOP_PARASITICS ?= build/signoff/acu_top$(REVISION)$(G)_full/parasitics
FLAT_CLOCKS ?= propagated
ESTIMATED :=
endif

CHECK_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_128x64.sv
CHECK_CELLS := $(CHECKS)/cells/asap7.v

CHECK_TARGETS := check-flat-timing check-flat-timing-fault check-clock-skew check-slvt-share check-scan-shift check-reset-x \
	check-pins
.PHONY: checks $(CHECK_TARGETS) check-macro-reads check-stall-select check-shared-patch

# $(call run,CHECK,LOG,COMMAND) runs the command into the log and prints the check's lines from it.
# Only an exit of 0 with a PASS verdict passes. A run that stops without a verdict of its own shows
# the end of its log.
run = { $(3); } > $(2) 2>&1; code=$$?; grep -h '^$(1)[ :]' $(2); \
	if [ $$code -eq 0 ] && ! grep -q '^$(1).*: PASS$$' $(2); then \
		echo "$(1) ERROR no verdict in $(2)"; code=1; \
	elif [ $$code -ne 0 ] && ! grep -q '^$(1).*\(: FAIL\| ERROR \)' $(2); then \
		echo "$(1) ERROR exit $$code, see $(2)"; tail -5 $(2); fi; \
	test $$code -eq 0

# ALL
# Every check runs, whatever the ones before it gave.
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; echo "checks: PASS"

# FLAT TIMING
flat_inputs = export SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	SLICE_SPEF=$(SLICE_PARASITICS)/$$corner.spef TOP_SPEF=$(TOP_PARASITICS)/$$corner.spef

check-flat-timing: $(ESTIMATED)
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; for mode in func shift; do for corner in SS FF; do \
		$(flat_inputs) MODE=$$mode CORNER=$$corner CLOCKS=$(FLAT_CLOCKS) \
			PATHS=$(CHECKS)/flat_timing/$$mode.$$corner.paths.txt; \
		$(call run,flat_timing,$(CHECKS)/flat_timing/$$mode.$$corner.log,$(call check_layout,scripts/flat_timing.tcl)) \
		|| status=1; \
	done; done; exit $$status

# FLAT TIMING ON A FAULT
# The func SS run on a copy of the top's parasitics without one routed net, which must fail on
# that net's driver. tests/flat_timing/drop_net.awk picks the net.
FLAT_FAULT := $(CHECKS)/flat_timing_fault
.PHONY: check-flat-timing-fault

check-flat-timing-fault: $(ESTIMATED)
	@rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	@net=$$(awk -v out=$(FLAT_FAULT)/SS.spef -f tests/flat_timing/drop_net.awk $(TOP_PARASITICS)/SS.spef) \
		|| { echo "flat_timing_fault ERROR no routed net to leave out of $(TOP_PARASITICS)/SS.spef"; exit 1; }; \
	corner=SS; $(flat_inputs) TOP_SPEF=$(FLAT_FAULT)/SS.spef MODE=func CORNER=SS CLOCKS=$(FLAT_CLOCKS) \
		PATHS=$(FLAT_FAULT)/paths.txt; \
	$(call run,flat_timing,$(FLAT_FAULT)/run.log,$(call check_layout,scripts/flat_timing.tcl)); \
	code=$$?; rm -f $(FLAT_FAULT)/SS.spef; \
	if [ $$code -ne 0 ] && grep -F "(net $$net," $(FLAT_FAULT)/run.log | grep -q '^flat_timing .*  FAIL$$' \
		&& grep -q '^flat_timing func SS: FAIL' $(FLAT_FAULT)/run.log && ! grep -q '^flat_timing ERROR' $(FLAT_FAULT)/run.log; then \
		echo "flat_timing_fault: net $$net left out and caught: PASS"; \
	else \
		echo "flat_timing_fault: net $$net left out and not caught: FAIL"; exit 1; \
	fi

# PINS
# Every grade and stepping keeps the released pins (constraints/LEVEL.pins, written from the
# released layouts by scripts/released_pins.py).
check-pins:
	@mkdir -p $(CHECKS)/pins
	@status=0; for level in acu_slice acu_top; do \
		$(call run,pins,$(CHECKS)/pins/$${level}.log,$(PYTHON) scripts/released_pins.py check \
			$(CHECK_FLOW)/$${level}$(REVISION)$(G)/final.def constraints/$${level}.pins) || status=1; \
	done; exit $$status

# CLOCK SKEW
check-clock-skew: $(ESTIMATED)
	@mkdir -p $(CHECKS)/clock_skew
	@status=0; for corner in SS FF; do \
		$(flat_inputs) MODE=func CORNER=$$corner CLOCKS=propagated SKEW_LIMIT=$(SKEW_LIMIT_PS); \
		$(call run,clock_skew,$(CHECKS)/clock_skew/$$corner.log,$(call check_layout,scripts/flat_skew.tcl)) \
		|| status=1; \
	done; exit $$status

# SLVT SHARE
check-slvt-share:
	@mkdir -p $(CHECKS)/slvt_share
	@$(call run,slvt_share,$(CHECKS)/slvt_share/run.log,\
		$(PYTHON) scripts/vt_share.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) --limit $(SLVT_LIMIT_PCT))

# SCAN SHIFT
# $(call scan_shift,LEVEL,NETLIST_OPTIONS[,FOLDER])
scan_shift = mkdir -p $(or $(3),$(CHECKS)/scan_shift/$(1)) && $(call run,scan_shift,$(or $(3),$(CHECKS)/scan_shift/$(1))/run.log,\
	$(PYTHON) scripts/scan_shift.py --level $(1) $(2) --cells $(CHECK_CELLS) --macros $(CHECK_MACRO_MODELS) \
		--out $(or $(3),$(CHECKS)/scan_shift/$(1)) \
	&& $(call check_simulate,$(or $(3),$(CHECKS)/scan_shift/$(1))/files.f,scan_shift_tb,-nospecify))

check-scan-shift: $(CHECK_CELLS)
	@status=0; \
	$(call scan_shift,acu_slice,--netlist $(SLICE_NETLIST)) || status=1; \
	$(call scan_shift,acu_top,--netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST)) || status=1; \
	exit $$status

# RESET IN FOUR STATES
# $(call reset_x,LEVEL,RUN,NETLIST_OPTIONS), without netlists on the RTL of designs/LEVEL.json
reset_x = mkdir -p $(CHECKS)/reset_x/$(1)_$(2) && $(call run,reset_x,$(CHECKS)/reset_x/$(1)_$(2)/run.log,\
	$(PYTHON) scripts/reset_x.py --level $(1) --design designs/$(1)$(REVISION)$(G).json $(3) --cells $(CHECK_CELLS) --macros $(CHECK_MACRO_MODELS) \
		--out $(CHECKS)/reset_x/$(1)_$(2) \
	&& $(call check_simulate,$(CHECKS)/reset_x/$(1)_$(2)/files.f,reset_x_tb,-nospecify))

check-reset-x: $(CHECK_CELLS)
	@status=0; \
	$(call reset_x,acu_slice,rtl) || status=1; \
	$(call reset_x,acu_slice,netlist,--netlist $(SLICE_NETLIST)) || status=1; \
	$(call reset_x,acu_top,rtl) || status=1; \
	$(call reset_x,acu_top,netlist,--netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST)) || status=1; \
	exit $$status

# MODELS AND STAND-INS
$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --kit $(CHECK_KIT_MODELS) --out $@

# $(call estimate,LEVEL,DEF): one SPEF from the placement, copied for both corners
estimate = mkdir -p $(CHECKS)/placed/$(1) && \
	LEVEL=$(1) FLOW_OUT=$(CHECK_FLOW)/$(1)$(G) DEF=$(2) SPEF=$(CHECKS)/placed/$(1)/SS.spef \
	$(call check_layout,scripts/estimate_parasitics.tcl) > $(CHECKS)/placed/$(1)/estimate.log 2>&1 \
	|| { tail -20 $(CHECKS)/placed/$(1)/estimate.log; exit 1; } ; \
	cp $(CHECKS)/placed/$(1)/SS.spef $(CHECKS)/placed/$(1)/FF.spef

$(CHECKS)/placed/acu_slice/SS.spef: $(SLICE_DEF) scripts/estimate_parasitics.tcl
	$(call estimate,acu_slice,$(SLICE_DEF))

$(CHECKS)/placed/acu_top/SS.spef: $(TOP_DEF) $(CHECK_FLOW)/acu_slice$(G)/views/acu_slice.lef scripts/estimate_parasitics.tcl
	$(call estimate,acu_top,$(TOP_DEF))

# WAITER MACRO READS
# The slice bench with tb/acu_slice_macro_reads.sv bound in, on every run of the bench group of
# designs/acu_slice.json. The sign-off bench may not reach inside the design, so this check runs
# here. MACRO_READS_RTL points it at a copy of the RTL.
MACRO_READS ?= $(CHECKS)/macro_reads
MACRO_READS_RTL ?= rtl

check-macro-reads:
	@mkdir -p $(MACRO_READS)
	@$(PYTHON) scripts/bench_files.py --level acu_slice --rtl $(MACRO_READS_RTL) \
		--models $(CHECK_MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv \
		--extra tb/acu_slice_macro_reads.sv --out $(MACRO_READS) > $(MACRO_READS)/files.log 2>&1 \
		|| { echo "macro_reads ERROR file list, see $(MACRO_READS)/files.log"; cat $(MACRO_READS)/files.log; exit 1; }
	@status=0; run=0; while read -r plusargs; do \
		run=$$((run + 1)); log=$(MACRO_READS)/run$$run.log; \
		$(call check_simulate,$(MACRO_READS)/files.f,acu_slice_tb,$$plusargs +period_ns=1.25) < /dev/null > $$log 2>&1; \
		code=$$?; line=$$(grep -h '^macro_reads: ' $$log); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
			&& echo "$$line" | grep -q '^macro_reads: [1-9][0-9]* reads checked, 0 failures$$'; then \
			echo "macro_reads $$plusargs: $${line#macro_reads: }: PASS"; \
		else \
			echo "macro_reads $$plusargs: exit $$code, $${line:-no count}: FAIL, see $$log"; \
			grep -h -m 2 'Error\|ERROR' $$log; status=1; \
		fi; \
	done < $(MACRO_READS)/runs.txt; \
	if [ $$run -eq 0 ]; then echo "macro_reads ERROR no runs"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "macro_reads: PASS"; else echo "macro_reads: FAIL"; fi; \
	exit $$status

# STALL IN THE SELECTION CYCLE
# The slice bench's stall_select run on a copy of the RTL and bench with the patches of
# STALL_SELECT_PATCHES applied. They cut the pool to 32 records, with the free-record search
# numbering records by its group size. With 256 records the pool can't run dry while the head
# entry is open, so the run can't build its cycle there and fails.
# STALL_SELECT_FAULTS adds patches on top, for a fault that the run must catch, and
# STALL_SELECT_SOURCES=build/eco/src runs it on the next stepping.
STALL_SELECT ?= $(CHECKS)/stall_select
STALL_SELECT_SOURCES ?= .
STALL_SELECT_PATCHES ?= tests/stall_select/small_pool.patch
STALL_SELECT_FAULTS ?=

check-stall-select:
	@rm -rf $(STALL_SELECT)/src $(STALL_SELECT)/patch.log && mkdir -p $(STALL_SELECT)/src \
		&& cp -r $(STALL_SELECT_SOURCES)/rtl $(STALL_SELECT_SOURCES)/tb $(STALL_SELECT)/src/ \
		|| { echo "stall_select ERROR no sources in $(STALL_SELECT_SOURCES)"; echo "stall_select: FAIL"; exit 1; }
	@for patch in $(STALL_SELECT_PATCHES) $(STALL_SELECT_FAULTS); do \
		patch -d $(STALL_SELECT)/src -p1 --no-backup-if-mismatch < $$patch >> $(STALL_SELECT)/patch.log 2>&1 \
		|| { echo "stall_select ERROR $$patch does not apply, see $(STALL_SELECT)/patch.log"; echo "stall_select: FAIL"; exit 1; }; \
	done
	@$(PYTHON) scripts/bench_files.py --level acu_slice --rtl $(STALL_SELECT)/src/rtl \
		--models $(CHECK_MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv --out $(STALL_SELECT) > $(STALL_SELECT)/files.log 2>&1 \
		&& sed -i 's|^tb/|$(STALL_SELECT)/src/tb/|' $(STALL_SELECT)/files.f \
		|| { echo "stall_select ERROR file list, see $(STALL_SELECT)/files.log"; echo "stall_select: FAIL"; exit 1; }
	@log=$(STALL_SELECT)/run.log; \
	$(call check_simulate,$(STALL_SELECT)/files.f,acu_slice_tb,-I $(STALL_SELECT)/src/tb +test=stall_select +period_ns=1.25) < /dev/null > $$log 2>&1; \
	code=$$?; line=$$(grep -h '^stall_select: ' $$log); \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
		&& echo "$$line" | grep -q '^stall_select: [1-9][0-9]* cycles built'; then \
		echo "stall_select run: $${line#stall_select: }"; echo "stall_select: PASS"; \
	else \
		line=$${line#stall_select: }; echo "stall_select run: exit $$code, $${line:-no count}, see $$log"; \
		grep -h -m 4 'ERROR\| error: ' $$log; echo "stall_select: FAIL"; exit 1; \
	fi

# SHARED-WORD CHECK PATCH
# The top bench's shared-word check as corrected in tests/shared_check, against the bench before
# the correction, on copies of both steppings' sources: SHARED_SEEDS stimulus seeds of the shared
# run at both clocks, the directed cases, and planted faults. scripts/shared_check.py lists the
# runs and says what each must show. tb/ now holds the correction, so the patches no longer apply:
# this target runs at commit 38b0408 and is outside the build and CI.
SHARED_PATCH ?= $(CHECKS)/shared_patch
SHARED_SEEDS ?= 100
SHARED_JOBS ?= 12

check-shared-patch: CHECK_THREADS = 1
check-shared-patch:
	@mkdir -p $(SHARED_PATCH)
	@$(PYTHON) scripts/shared_check.py prepare --out $(SHARED_PATCH) --seeds $(SHARED_SEEDS) \
		|| { echo "shared_check: FAIL (the patches apply to tb/ of commit 38b0408 only)"; exit 1; }
	@xargs -P $(SHARED_JOBS) -L 1 sh -c 'tree=$$1; shift; \
		$(call check_simulate,$$tree/files.f,acu_top_tb,-I $$tree/tb "$$@") < /dev/null \
		> $(SHARED_PATCH)/logs/$$0.log 2>&1; exit 0' < $(SHARED_PATCH)/runs.txt
	@$(PYTHON) scripts/shared_check.py judge --out $(SHARED_PATCH) --seeds $(SHARED_SEEDS)
