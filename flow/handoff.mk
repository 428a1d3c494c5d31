# Hand-off views

ifndef handoff_included
handoff_included := 1
HANDOFF_ROOT := build/handoff
HANDOFF_WORK := $(HANDOFF_ROOT)/work
HANDOFF_LEVELS := ldpc_slice_ns ldpc_slice_we ldpc_xbar ldpc_dec
HANDOFF_PARTITIONS := ldpc_slice_ns ldpc_slice_we ldpc_xbar
HANDOFF_TOP := ldpc_dec
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_NETS := VDD VSS
# Set to 0 to accept a sign-off run of another GDS; the manifest then says so
HANDOFF_GDS_CHECK ?= 1

# A revision is a set of databases and sign-off runs, one of each for every level:
# HANDOFF_DB_<revision>_<level> holds final.odb and final.spef, HANDOFF_GDS_ the GDS
# that sign-off read, HANDOFF_ABSTRACT_ a partition's LEF and Liberty, HANDOFF_SIGNOFF_
# the run's folder. HANDOFF_MAKE_ lists the flow's targets that are made first.

# Base revision
HANDOFF_DIR_base := $(HANDOFF_ROOT)/base
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_DB_base_$(level) ?= build/$(call level_of,$(level))/$(level)))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_GDS_base_$(level) ?= build/$(level)/final/$(level).gds))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval HANDOFF_ABSTRACT_base_$(level) ?= build/$(call level_of,$(level))/$(level)/abstract))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_SIGNOFF_base_$(level) ?= build/signoff/$(level)))

# The partitions' views and GDS come from the flow's own rules. The top's layout is
# never made from here: its synthesis reads the partitions' views found when make
# starts, so it is made by a make of its own (make signoff-layouts).
HANDOFF_MAKE_base ?= $(foreach level,$(HANDOFF_PARTITIONS),build/$(level)/final/$(level).gds \
    $(HANDOFF_ABSTRACT_base_$(level))/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ABSTRACT_base_$(level))/$(level)_$(corner).lib))
HANDOFF_HINT_base := make signoff-layouts builds the layouts

# ECO revision: new slice layouts, the base's crossbar (with its run made from the
# patched copy), and the base's top with the ECO slices in its GDS and views. Its
# layouts are made by eco/eco.mk alone.
HANDOFF_DIR_eco := $(HANDOFF_ROOT)/eco
HANDOFF_ECO_BUILD ?= build/eco
$(foreach level,ldpc_slice_ns ldpc_slice_we,$(eval HANDOFF_DB_eco_$(level) ?= $(HANDOFF_ECO_BUILD)/$(level)))
$(foreach level,ldpc_slice_ns ldpc_slice_we,$(eval HANDOFF_GDS_eco_$(level) ?= $(HANDOFF_ECO_BUILD)/$(level)/final.gds))
$(foreach level,ldpc_slice_ns ldpc_slice_we,$(eval HANDOFF_ABSTRACT_eco_$(level) ?= $(HANDOFF_ECO_BUILD)/$(level)/abstract))
$(foreach level,ldpc_slice_ns ldpc_slice_we,$(eval HANDOFF_SIGNOFF_eco_$(level) ?= build/signoff/$(level)_eco))
HANDOFF_DB_eco_ldpc_xbar ?= $(HANDOFF_DB_base_ldpc_xbar)
HANDOFF_GDS_eco_ldpc_xbar ?= $(HANDOFF_GDS_base_ldpc_xbar)
HANDOFF_ABSTRACT_eco_ldpc_xbar ?= $(HANDOFF_ABSTRACT_base_ldpc_xbar)
HANDOFF_SIGNOFF_eco_ldpc_xbar ?= build/signoff/ldpc_xbar_eco
HANDOFF_DB_eco_ldpc_dec ?= $(HANDOFF_DB_base_ldpc_dec)
HANDOFF_GDS_eco_ldpc_dec ?= $(HANDOFF_ECO_BUILD)/ldpc_dec/final.gds
HANDOFF_SIGNOFF_eco_ldpc_dec ?= build/signoff/ldpc_dec_eco
HANDOFF_MAKE_eco ?=
HANDOFF_HINT_eco := the ECO's targets build them (make eco-help): eco-layout-LAYOUT, eco-views-LAYOUT, eco-top-gds, and the ECO configurations' sign-off runs

# Sources of a level: $(1) revision, $(2) level
handoff_block_libs = $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_ABSTRACT_$(1)_$(level))/$(level)_SS.lib)
handoff_block_lefs = $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_ABSTRACT_$(1)_$(level))/$(level).lef)
handoff_layout = $(HANDOFF_DB_$(1)_$(2))/final.odb $(HANDOFF_DB_$(1)_$(2))/final.spef \
    $(if $(filter $(2),$(HANDOFF_TOP)),$(foreach corner,$(HANDOFF_CORNERS),$(subst _SS.lib,_$(corner).lib,$(call handoff_block_libs,$(1)))))
handoff_sources = $(call handoff_layout,$(1),$(2)) $(HANDOFF_GDS_$(1)_$(2)) \
    $(if $(filter $(2),$(HANDOFF_PARTITIONS)),$(HANDOFF_ABSTRACT_$(1)_$(2))/$(2).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ABSTRACT_$(1)_$(2))/$(2)_$(corner).lib))

# Check, or copy with --out, a level's sign-off reports: $(1) revision, $(2) level
handoff_run_check = $(PYTHON) scripts/handoff.py reports --level $(2) --run $(HANDOFF_SIGNOFF_$(1)_$(2)) \
    --gds $(HANDOFF_GDS_$(1)_$(2)) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --nets $(HANDOFF_NETS) \
    $(if $(filter 0,$(HANDOFF_GDS_CHECK)),--any-gds)

# Views of a level, from its folder
handoff_views = $(2).gds $(2).lef $(2).v $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc) reports/run.txt

# Copy a file where its content differs
define handoff_copy
	@mkdir -p $(@D)
	@if ! cmp -s $(1) $@; then cp $(1) $@.part && mv $@.part $@ && echo "handoff: copied $(1) to $@"; fi
endef

# Views of one level: $(1) revision, $(2) level
define handoff_level
$(HANDOFF_WORK)/$(1)/$(2)/layout.sha: FORCE | handoff-check-$(1)
	$$(call stamp,$(call handoff_layout,$(1),$(2)) constraints/$(call level_of,$(2)).func.sdc,handoff $(1) $(2))

$(HANDOFF_DIR_$(1))/$(2)/$(2).gds: FORCE | handoff-check-$(1)
	$$(call handoff_copy,$(HANDOFF_GDS_$(1)_$(2)))

$(HANDOFF_DIR_$(1))/$(2)/$(2)_%.spef: FORCE | handoff-check-$(1)
	$$(call handoff_copy,$(HANDOFF_DB_$(1)_$(2))/final.spef)

$(HANDOFF_DIR_$(1))/$(2)/$(2).%.sdc: constraints/$(call level_of,$(2)).%.sdc
	$$(call handoff_copy,$$<)

# Netlist of the routed layout without fill and taps
$(HANDOFF_DIR_$(1))/$(2)/$(2).v: $(HANDOFF_WORK)/$(1)/$(2)/layout.sha scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	@echo "handoff: netlist of $(2) from $(HANDOFF_DB_$(1)_$(2))/final.odb"
	env NETLIST_DB=$(HANDOFF_DB_$(1)_$(2))/final.odb NETLIST_OUT=$(HANDOFF_WORK)/$(1)/$(2)/$(2).v \
	    $$(PNR_RUN) scripts/write_netlist.tcl > $(HANDOFF_WORK)/$(1)/$(2)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/netlist.log; exit 1; }
	@mv $(HANDOFF_WORK)/$(1)/$(2)/$(2).v $$@

# Timing and drop reports of the level's sign-off run
.PHONY: handoff-reports-$(1)-$(2)
handoff-reports-$(1)-$(2): | handoff-check-$(1)
	$$(call handoff_run_check,$(1),$(2)) --out $(HANDOFF_DIR_$(1))/$(2)/reports
endef

# A partition's LEF and Liberty are the flow's abstracts
define handoff_partition
$(HANDOFF_DIR_$(1))/$(2)/$(2).lef: FORCE | handoff-check-$(1)
	$$(call handoff_copy,$(HANDOFF_ABSTRACT_$(1)_$(2))/$(2).lef)

$(HANDOFF_DIR_$(1))/$(2)/$(2)_%.lib: FORCE | handoff-check-$(1)
	$$(call handoff_copy,$(HANDOFF_ABSTRACT_$(1)_$(2))/$(2)_$$*.lib)
endef

# The top writes its own with the partitions' abstract script, the LEF in one session
# and the Liberty in one a corner, with the revision's partition views
define handoff_top
handoff_top_env_$(1) = cd $(CURDIR) && env LEVEL=$(call level_of,$(2)) LAYOUT=$(2) RESULTS=$(HANDOFF_DB_$(1)_$(2)) \
    FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR_HOOKS=tools/layout.tcl \
    SDC=constraints/$(call level_of,$(2)).func.sdc BLOCK_LEFS="$(call handoff_block_lefs,$(1))" \
    BLOCK_LIBS="$(call handoff_block_libs,$(1))" ABSTRACT_OUT=$(HANDOFF_DIR_$(1))/$(2)

$(HANDOFF_DIR_$(1))/$(2)/$(2).lef: $(HANDOFF_WORK)/$(1)/$(2)/layout.sha flow/common/abstract.tcl
	@echo "handoff: LEF abstract of $(2)"
	$$(handoff_top_env_$(1)) ABSTRACT=lef $$(PNR_RUN) flow/common/abstract.tcl > $(HANDOFF_WORK)/$(1)/$(2)/view_lef.log 2>&1 \
	    || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/$(2)/view_lef.log; exit 1; }

$(HANDOFF_DIR_$(1))/$(2)/$(2)_%.lib: $(HANDOFF_WORK)/$(1)/$(2)/layout.sha flow/common/abstract.tcl
	@echo "handoff: timing model of $(2) at $$*"
	$$(handoff_top_env_$(1)) ABSTRACT=$$* CORNER=$$* $$(PNR_RUN) flow/common/abstract.tcl \
	    > $(HANDOFF_WORK)/$(1)/$(2)/view_$$*.log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/$(2)/view_$$*.log; exit 1; }
endef

# A whole revision: $(1) revision
define handoff_revision
# Stop before any copy when a source is missing, and name every one
.PHONY: handoff-check-$(1)
handoff-check-$(1): $(HANDOFF_MAKE_$(1))
	@missing=0; for file in $(sort $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(1),$(level)))); do \
	    [ -f $$$$file ] || { echo "handoff $(1): missing $$$$file"; missing=$$$$((missing + 1)); }; \
	done; \
	if [ $$$$missing -gt 0 ]; then echo "handoff $(1): $$$$missing sources missing; $(HANDOFF_HINT_$(1))"; fi; \
	runs=0; $(foreach level,$(HANDOFF_LEVELS),$$(call handoff_run_check,$(1),$(level)) || runs=$$$$((runs + 1)); ) \
	if [ $$$$runs -gt 0 ]; then echo "handoff $(1): $$$$runs levels lack sign-off reports of their GDS"; fi; \
	[ $$$$missing -eq 0 ] && [ $$$$runs -eq 0 ]
	@echo "handoff $(1): every layout, view and sign-off report is there"

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(1),$(level))))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(1),$(level))))
$(eval $(call handoff_top,$(1),$(HANDOFF_TOP)))

$(HANDOFF_DIR_$(1))/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR_$(1))/$(level)/,$(filter-out reports/%,$(call handoff_views,$(1),$(level)))) \
    handoff-reports-$(1)-$(level)) FORCE
	$$(PYTHON) scripts/handoff.py manifest --revision $(1) --dir $(HANDOFF_DIR_$(1)) \
	    --expect $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_views,$(1),$(level))))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR_$(1))/MANIFEST.txt
endef
$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: handoff-base
endif
