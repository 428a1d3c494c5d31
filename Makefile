# Capricorn-LDPC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
LEVELS := ldpc_slice ldpc_xbar ldpc_dec

# Libraries at the slow corner, unpacked at run time
VT_FLAVOURS := L R SL
KIT_LIB_NAMES := $(foreach vt,$(VT_FLAVOURS),\
    asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib \
    asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib \
    asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib \
    asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
KIT_LIBS := $(addprefix $(BUILD)/kit/lib/,$(KIT_LIB_NAMES))
SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT)/lib/NLDM/$(sram).lib)

$(BUILD)/kit/lib/%.lib: | $(BUILD)/kit/lib
	@echo "unpacking $*"
	@if [ -f $(KIT)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(KIT)/lib/NLDM/$*.lib.gz > $@.part; \
	else cp $(KIT)/lib/NLDM/$*.lib $@.part; fi
	@mv $@.part $@

$(BUILD)/kit/lib:
	mkdir -p $@

# RTL of each level; a partition is a black box at the top
RTL_ldpc_xbar := $(sort $(wildcard rtl/xbar/*.sv))
RTL_ldpc_slice := $(sort $(wildcard rtl/slice/*.sv)) \
    $(wildcard rtl/common/ldpc_sram_256x64.sv rtl/common/ldpc_sram_256x32.sv rtl/common/ldpc_sram_64x256.sv)
RTL_ldpc_dec := $(sort $(wildcard rtl/top/*.sv)) $(wildcard rtl/common/ldpc_sram_128x64.sv)
RTL_ALL := $(sort $(wildcard rtl/*/*.sv))
MODELS := $(sort $(wildcard models/*.v))

# Layout of a name: the slice's two layouts share the level ldpc_slice
level_of = $(if $(filter ldpc_slice_%,$(1)),ldpc_slice,$(1))

# Synthesis of each top module: one for each slice layout, one for each other level
SYNTH_TOPS := ldpc_slice_ns ldpc_slice_we ldpc_xbar ldpc_dec
synth_dir = $(BUILD)/$(call level_of,$(1))/synth$(if $(filter ldpc_slice_%,$(1)),/$(1))

# Partitions' timing views, once the layout flow has written them; until then the top
# sees only their RTL ports
VIEW_ldpc_slice_ns ?= $(wildcard $(BUILD)/ldpc_slice/ldpc_slice_ns/abstract/ldpc_slice_ns_SS.lib)
VIEW_ldpc_slice_we ?= $(wildcard $(BUILD)/ldpc_slice/ldpc_slice_we/abstract/ldpc_slice_we_SS.lib)
VIEW_ldpc_xbar ?= $(wildcard $(BUILD)/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar_SS.lib)
SYNTH_MACROS_ldpc_dec := $(VIEW_ldpc_slice_ns) $(VIEW_ldpc_slice_we) $(VIEW_ldpc_xbar)
BLACKBOXES_ldpc_dec := $(if $(VIEW_ldpc_slice_ns),,ldpc_slice_ns) $(if $(VIEW_ldpc_slice_we),,ldpc_slice_we) \
    $(if $(VIEW_ldpc_xbar),,ldpc_xbar)

SYNTH_FILES_ldpc_xbar := $(RTL_ldpc_xbar)
SYNTH_FILES_ldpc_slice_ns := $(RTL_ldpc_slice)
SYNTH_FILES_ldpc_slice_we := $(RTL_ldpc_slice)
SYNTH_FILES_ldpc_dec := $(RTL_ldpc_dec) \
    $(if $(VIEW_ldpc_slice_ns)$(VIEW_ldpc_slice_we),,$(RTL_ldpc_slice)) $(if $(VIEW_ldpc_xbar),,$(RTL_ldpc_xbar))
RESETS_ldpc_xbar :=
RESETS_ldpc_slice_ns := rst_n cfg_rst_n
RESETS_ldpc_slice_we := rst_n cfg_rst_n
RESETS_ldpc_dec := rst_n axi_rst_n

# Rewrite a stamp only when the content of its inputs or the command changes,
# so that make redoes a stage on content, never on dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
define synth_top
$(call synth_dir,$(1))/inputs.sha: FORCE
	$$(call stamp,$$(SYNTH_FILES_$(1)) $$(SYNTH_MACROS_$(1)) constraints/$(call level_of,$(1)).func.sdc tools/synth.tcl,$$(SYNTH_STAMP) $$(RESETS_$(1)))

$(call synth_dir,$(1))/$(1).v: $(call synth_dir,$(1))/inputs.sha | $$(KIT_LIBS)
	@echo "synthesis: $(1)"
	$$(SYNTH_RUN) -top $(1) -out $(call synth_dir,$(1)) \
	    -files "$$(SYNTH_FILES_$(1))" -sdc constraints/$(call level_of,$(1)).func.sdc \
	    -libs "$$(KIT_LIBS)" -macro_libs "$$(SRAM_LIBS) $$(SYNTH_MACROS_$(1))" \
	    -blackboxes "$$(BLACKBOXES_$(1))" \
	    -resets "$$(RESETS_$(1))" > $(call synth_dir,$(1))/synth.log 2>&1 \
	    || { tail -30 $(call synth_dir,$(1))/synth.log; exit 1; }
	@grep -h "FLOW-040" $(call synth_dir,$(1))/synth.log >> $(call synth_dir,$(1))/summary.txt
	@cat $(call synth_dir,$(1))/summary.txt

.PHONY: synth-$(1)
synth-$(1): $(call synth_dir,$(1))/$(1).v
endef
$(foreach top,$(SYNTH_TOPS),$(eval $(call synth_top,$(top))))

.PHONY: synth synth-ldpc_slice
synth-ldpc_slice: synth-ldpc_slice_ns synth-ldpc_slice_we
synth: $(addprefix synth-,$(SYNTH_TOPS))

# Model and test cases
.PHONY: model cases
model:
	python3 -m model.check
	python3 -m model.schedule

cases:
	python3 -m model.cases

# Codewords decoded right and later wrong, 30 iterations at four points, four processes
.PHONY: model-flips
model-flips:
	python3 -m model.flips 40 3.0,3.25,3.5,4.0 30

# Lint of each level with Verilator
LINT := verilator --lint-only -Wall --timing
.PHONY: lint
lint:
	$(LINT) --top-module ldpc_xbar $(RTL_ldpc_xbar)
	$(LINT) --top-module ldpc_slice_ns $(RTL_ldpc_slice) $(MODELS)
	$(LINT) --top-module ldpc_slice_we $(RTL_ldpc_slice) $(MODELS)
	$(LINT) --top-module ldpc_dec $(RTL_ALL) $(MODELS)

# Sign-off of the RTL and the testbench
.PHONY: bench
bench:
	signoff run signoff/ldpc_dec.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Equivalence of the slice's placed netlist with its RTL
EQUIV_LAYOUT := ldpc_slice_ns
EQUIV_DEF ?= $(BUILD)/ldpc_slice/$(EQUIV_LAYOUT)/global_place.def
EQUIV_DIR := $(BUILD)/ldpc_slice/equiv/$(EQUIV_LAYOUT)
PLATFORM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef)

$(EQUIV_DIR)/inputs.sha: FORCE
	$(call stamp,$(EQUIV_DEF) $(RTL_ldpc_slice) $(call synth_dir,$(EQUIV_LAYOUT))/$(EQUIV_LAYOUT).v tools/equiv.sh tools/remove_port.py,$(EQUIV_STAMP))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha | $(KIT_LIBS)
	@rm -f $@
	mkdir -p $(EQUIV_DIR)
	NETLIST_LEFS="$(PLATFORM_LEFS)" NETLIST_DEF=$(EQUIV_DEF) NETLIST_OUT=$(EQUIV_DIR)/netlist.v \
	    $(DEF_NETLIST_RUN) > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(EQUIV_RUN) -top $(EQUIV_LAYOUT) -work $(EQUIV_DIR)/job -netlist $(EQUIV_DIR)/netlist.v \
	    -hints $(call synth_dir,$(EQUIV_LAYOUT))/hints -clock clk -reset rst_n=0 -reset cfg_rst_n=0 -budget 1800 \
	    $(addprefix -lib ,$(KIT_LIBS) $(SRAM_LIBS)) -- $(RTL_ldpc_slice)
	touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

# Early sign-off of every level, on its latest placed DEF, else on its netlist
early_input = $(or $(wildcard $(BUILD)/$(2)/$(1)/place.def),$(wildcard $(BUILD)/$(2)/$(1)/global_place.def),$(call synth_dir,$(1))/$(1).v)

.PHONY: early early-ldpc_slice_ns early-ldpc_slice_we early-ldpc_xbar early-ldpc_dec
early: early-ldpc_slice_ns early-ldpc_slice_we early-ldpc_xbar early-ldpc_dec

early-ldpc_slice_ns: synth-ldpc_slice_ns
	signoff run signoff/ldpc_slice_ns.toml --early $(call early_input,ldpc_slice_ns,ldpc_slice)

early-ldpc_slice_we: synth-ldpc_slice_we
	signoff run signoff/ldpc_slice_we.toml --early $(call early_input,ldpc_slice_we,ldpc_slice)

early-ldpc_xbar: synth-ldpc_xbar
	signoff run signoff/ldpc_xbar.toml --early $(call early_input,ldpc_xbar,ldpc_xbar)

early-ldpc_dec: synth-ldpc_dec
	signoff run signoff/ldpc_dec.toml --early $(call early_input,ldpc_dec,ldpc_dec)

# Floorplan check of the layout that CI places
.PHONY: ci-floorplan
ci-floorplan:
	python3 scripts/check_floorplan.py --layout ldpc_slice_ns --def $(BUILD)/ldpc_slice/ldpc_slice_ns/global_place.def

# Layout stages
-include flow/flow.mk

# The project's own checks of what the sign-off does not measure
-include scripts/checks.mk

# Hand-off views, and the ECO revision
-include flow/handoff.mk
-include eco/eco.mk

# Continuous integration: every part runs, and each is timed
# Early sign-off runs its four levels side by side, about three threads each
CI_PARTS := bench gpl-ldpc_slice_ns equiv early ci-floorplan
CI_JOBS_early := 4
.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@$(TOOL_CHECK) | tee $(BUILD)/ci/versions.txt
	@: > $(BUILD)/ci/times.txt; passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    echo "ci: $$part"; start=$$(date +%s); \
	    jobs=1; [ $$part = early ] && jobs=$(CI_JOBS_early); \
	    if $(MAKE) --no-print-directory -j$$jobs $$part; then passed=$$((passed + 1)); verdict=passed; \
	    else failed=$$((failed + 1)); verdict=FAILED; fi; \
	    echo "ci: $$part $$verdict in $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci/times.txt; \
	    tail -1 $(BUILD)/ci/times.txt; \
	done; \
	cat $(BUILD)/ci/times.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level to GDS, then the whole sign-off of each, one run at a time (SIGNOFF_FLAGS,
# such as --record, go to every run)
# and the partitions first, because the top's check of its levels reads their runs,
# then the project's own checks of what the sign-off does not measure
PARTITION_RUNS := signoff/ldpc_xbar.toml signoff/ldpc_slice_ns.toml signoff/ldpc_slice_we.toml
.PHONY: signoff
# The top is made by a make of its own, which finds the partitions' views that the
# first one wrote
.PHONY: signoff-layouts
signoff-layouts:
	$(MAKE) --no-print-directory $(foreach p,ldpc_xbar ldpc_slice_ns ldpc_slice_we,signoff-files-$(p) abstract-$(p))
	$(MAKE) --no-print-directory signoff-files-ldpc_dec

# The ECO revision's layouts: the ECO on each slice's routed database, its views, and
# the top's GDS with the ECO slices (eco/eco.mk); they start from the base's layouts
.PHONY: signoff-eco-layouts
signoff-eco-layouts: signoff-layouts
	$(MAKE) --no-print-directory $(foreach p,$(ECO_LAYOUTS),eco-layout-$(p) eco-views-$(p)) eco-top-gds

# Both revisions: the base's partitions, the ECO's slices (from the patched copy), the
# crossbar's layout again from the patched copy, whose RTL it is part of (its own
# folder, which the ECO top's check of levels reads), the base's top, the top with the
# ECO slices, then the own checks of each revision
ECO_PARTITION_RUNS := signoff/ldpc_slice_ns_eco.toml signoff/ldpc_slice_we_eco.toml
signoff: signoff-layouts signoff-eco-layouts
	@failed=0; for run in $(PARTITION_RUNS); do \
	    echo "signoff: $$run"; signoff run $$run $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	for run in $(ECO_PARTITION_RUNS); do \
	    echo "signoff: $$run (ECO revision)"; (cd $(ECO_SRC) && signoff run $$run $(SIGNOFF_FLAGS)) || failed=1; \
	done; \
	echo "signoff: signoff/ldpc_xbar.toml (ECO revision)"; \
	(cd $(ECO_SRC) && signoff run signoff/ldpc_xbar.toml --out build/signoff/ldpc_xbar_eco $(SIGNOFF_FLAGS)) || failed=1; \
	echo "signoff: signoff/ldpc_dec.toml"; signoff run signoff/ldpc_dec.toml $(SIGNOFF_FLAGS) || failed=1; \
	echo "signoff: signoff/ldpc_dec_eco.toml (ECO revision)"; \
	(cd $(ECO_SRC) && signoff run signoff/ldpc_dec_eco.toml $(SIGNOFF_FLAGS)) || failed=1; \
	echo "signoff: the project's own checks"; $(MAKE) --no-print-directory own-checks || failed=1; \
	echo "signoff: the project's own checks on the ECO revision"; $(MAKE) --no-print-directory own-checks-eco || failed=1; \
	[ $$failed -eq 0 ]

.PHONY: help
help:
	@echo "synth-ldpc_slice   synthesis of the slice partition's two layouts into build/ldpc_slice/synth/LAYOUT"
	@echo "synth-ldpc_xbar    synthesis of the crossbar partition into build/ldpc_xbar/synth"
	@echo "synth-ldpc_dec     synthesis of the top, partitions as black boxes, into build/ldpc_dec/synth"
	@echo "synth              synthesis of every level"
	@echo "model              the model's own checks and the schedule figures"
	@echo "cases              rewrite the test cases in tests/cases"
	@echo "model-flips        count decoded words that turn wrong in later iterations (about a minute)"
	@echo "lint               lint of every level with Verilator"
	@echo "bench              sign-off of the top's design description, testbench, coverage and mutants"
	@echo "early              early sign-off of every level, on its placed DEF or its netlist"
	@echo "equiv              equivalence of the placed slice (ns) with its RTL"
	@echo "ci                 every check of continuous integration, timed"
	@echo "ci-floorplan       floorplan check of the slice (ns) after global placement"
	@echo "signoff            both revisions' layouts to GDS, the whole sign-off of every level of each, then the own checks"
	@echo "floorplan-LAYOUT   floorplan, pins, macros, grid and scan swap of one layout"
	@echo "gpl-LAYOUT         the same, then global placement"
	@echo "place-LAYOUT       the same, then repair, detailed placement, the floorplan check and a picture"
	@echo "scan-LAYOUT        the placed layout with its scan chains stitched"
	@echo "cts-LAYOUT         the same, with its clock tree and repair"
	@echo "groute-LAYOUT      the same, globally routed and repaired"
	@echo "route-LAYOUT       the same, with detailed routing"
	@echo "final-LAYOUT       the routed layout filled, with its parasitics and final reports"
	@echo "gds-LAYOUT         the final layout merged into GDS"
	@echo "signoff-files-LAYOUT  the final DEF and GDS where the sign-off configuration reads them"
	@echo "picture-LAYOUT     a picture of the routed layout"
	@echo "abstract-LAYOUT    LEF and timing views of a partition layout for the top"
	@echo "place-all          every layout through placement"
	@echo "                   (LAYOUT: ldpc_slice_ns, ldpc_slice_we, ldpc_xbar, ldpc_dec)"
