# Layout stages: floorplan, placement and abstracts of every level

THREADS ?= 4
# tools/tools.mk defines PNR_RUN; this default serves until it is included
PNR_RUN ?= openroad -no_init -no_splash -exit -threads $(THREADS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
PICTURE_SIZE ?= 560

LAYOUTS := ldpc_slice_ns ldpc_slice_we ldpc_xbar ldpc_dec
PARTITIONS := ldpc_slice_ns ldpc_slice_we ldpc_xbar
SETUP_TCL = flow/common/setup.tcl flow/$(call level_of,$(1))/setup.tcl tools/layout.tcl
FLOORPLAN_TCL = $(SETUP_TCL) $(addprefix flow/common/,floorplan.tcl checks.tcl tracks.tcl pins.tcl scan_swap.tcl) \
    $(addprefix flow/$(call level_of,$(1))/,floorplan.tcl pdn.tcl)
GLOBAL_PLACE_TCL = $(SETUP_TCL) flow/common/global_place.tcl
PLACE_TCL = $(SETUP_TCL) $(addprefix flow/common/,place.tcl report.tcl) $(wildcard flow/$(call level_of,$(1))/place.tcl)
STAGE_TCL = $(SETUP_TCL) flow/$(call level_of,$(1))/backend.tcl $(addprefix flow/common/,$(2).tcl checks.tcl report.tcl clock.tcl) \
    $(STAGE_SCRIPT_$(1)_$(2)) $(patsubst PNR_SETTINGS=%,%,$(STAGE_ENV_$(1)))

# Corners of the stages after the tree: setup at the first, hold at both
REPAIR_CORNERS ?= SS FF
ROUTE_THREADS ?= $(THREADS)

# Run one stage of a layout: $(1) layout, $(2) script, $(3) log name, $(4) extra variables
define run_stage
	@mkdir -p build/$(call level_of,$(1))/$(1)/logs
	@echo "== $(3) of $(1)"
	cd $(CURDIR) && env LEVEL=$(call level_of,$(1)) LAYOUT=$(1) \
	    RESULTS=build/$(call level_of,$(1))/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(THREADS) PNR_HOOKS=tools/layout.tcl NETLIST=$(NETLIST_$(1)) SDC=constraints/$(call level_of,$(1)).func.sdc \
	    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" $(STAGE_ENV_$(1)) $(4) \
	    $(PNR_RUN) $(or $(STAGE_SCRIPT_$(1)_$(2)),flow/common/$(2).tcl) > build/$(call level_of,$(1))/$(1)/logs/$(3).log 2>&1 \
	    || { tail -30 build/$(call level_of,$(1))/$(1)/logs/$(3).log; exit 1; }
	@grep -E '^(saved|scan|clock tree|macro placement|supply|constraints|ports|limits|placed|utilization|wns|tns|setup_|hold_|overflow|drc)' \
	    build/$(call level_of,$(1))/$(1)/logs/$(3).log || true
endef

# Netlists from synthesis, followed by content: a synthesis run that writes the same
# netlist again remakes no layout stage
$(foreach layout,$(LAYOUTS),$(eval NETLIST_$(layout) ?= $(call synth_dir,$(layout))/$(layout).v))
%.v.sha: %.v FORCE
	$(call stamp,$<,netlist)

# Kit views for the GDS merge
SRAM_MASTERS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
MERGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
    $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Abstracts of the partitions for the top, from the final layout
ABSTRACT_CORNERS := SS TT FF
abstract_dir = build/$(call level_of,$(1))/$(1)/abstract
BLOCK_LEFS_ldpc_dec := $(foreach p,$(PARTITIONS),$(call abstract_dir,$(p))/$(p).lef)
BLOCK_LIBS_ldpc_dec := $(foreach p,$(PARTITIONS),$(call abstract_dir,$(p))/$(p)_SS.lib)

# The top follows the views by content, so that a new view remakes its floorplan but
# the top never remakes a partition's stages
BLOCK_VIEWS_ldpc_dec := build/ldpc_dec/ldpc_dec/views.sha
build/ldpc_dec/ldpc_dec/views.sha: FORCE
	$(call stamp,$(BLOCK_LEFS_ldpc_dec) $(BLOCK_LIBS_ldpc_dec),partition views)

# The top's own stage scripts: its scan chains run through the partitions, its clock
# trees take in their pins, and its GDS takes in their layouts
STAGE_SCRIPT_ldpc_dec_scan := flow/ldpc_dec/scan.tcl
STAGE_SCRIPT_ldpc_dec_cts := flow/ldpc_dec/cts.tcl
STAGE_SCRIPT_ldpc_dec_groute := flow/ldpc_dec/groute.tcl
STAGE_SCRIPT_ldpc_dec_route := flow/ldpc_dec/route.tcl
STAGE_SCRIPT_ldpc_dec_check_scan := flow/ldpc_dec/check_scan.tcl
STAGE_SCRIPT_ldpc_dec_final_report := flow/ldpc_dec/final_report.tcl
STAGE_ENV_ldpc_dec := PNR_SETTINGS=tools/top_layout.tcl
GDS_SCRIPT_ldpc_dec := flow/ldpc_dec/gds.py
PARTITION_GDS := $(foreach p,$(PARTITIONS),build/$(call level_of,$(p))/$(p)/final.gds)
GDS_INPUTS_ldpc_dec := build/ldpc_dec/ldpc_dec/partition_gds.sha
GDS_ARGS_ldpc_dec = --partition $(join $(addsuffix =,$(PARTITIONS)),$(PARTITION_GDS)) --block-lef $(BLOCK_LEFS_ldpc_dec)

# The top's GDS follows the partitions' layouts by content alone, so that making it
# never remakes a partition
build/ldpc_dec/ldpc_dec/partition_gds.sha: FORCE
	$(call stamp,$(PARTITION_GDS),partition layouts)

# Picture of a layout: $(1) layout, $(2) stage, $(3) picture name, $(4) extra variables
define picture
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(call level_of,$(1))/$(1)/$(or $(2),place).def $(4) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef) $(BLOCK_LEFS_$(1))" \
	    PICTURE_PNG=doc/images/$(or $(3),$(1)).png PICTURE_SIZE=$(PICTURE_SIZE) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > build/$(call level_of,$(1))/$(1)/logs/picture.log 2>&1 \
	    || { tail -5 build/$(call level_of,$(1))/$(1)/logs/picture.log; exit 1; }
	@echo "picture: doc/images/$(or $(3),$(1)).png"
endef

define layout_rules
$(1)_DIR := build/$(call level_of,$(1))/$(1)

floorplan-$(1): $$($(1)_DIR)/floorplan.odb
place-$(1): $$($(1)_DIR)/place.checked
gpl-$(1): $$($(1)_DIR)/global_place.odb

$$($(1)_DIR)/floorplan.odb: $$(NETLIST_$(1)).sha constraints/$(call level_of,$(1)).func.sdc $(call FLOORPLAN_TCL,$(1)) \
    $$(BLOCK_VIEWS_$(1))
	$$(call run_stage,$(1),floorplan,floorplan)

$$($(1)_DIR)/global_place.odb: $$($(1)_DIR)/floorplan.odb $(call GLOBAL_PLACE_TCL,$(1))
	$$(call run_stage,$(1),global_place,global_place)

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/global_place.odb $(call PLACE_TCL,$(1))
	$$(call run_stage,$(1),place,place)

$$($(1)_DIR)/place.checked: $$($(1)_DIR)/place.odb scripts/check_floorplan.py scripts/layout_picture.tcl
	$(PYTHON) scripts/check_floorplan.py --layout $(1)
	$$(call picture,$(1))
	@touch $$@

# Scan chains, clock tree, global and detailed routes, fill
scan-$(1): $$($(1)_DIR)/scan.odb
cts-$(1): $$($(1)_DIR)/cts.odb
groute-$(1): $$($(1)_DIR)/groute.odb
route-$(1): $$($(1)_DIR)/route.odb
final-$(1): $$($(1)_DIR)/final.odb

$$($(1)_DIR)/scan.odb: $$($(1)_DIR)/place.odb $(call STAGE_TCL,$(1),scan)
	$$(call run_stage,$(1),scan,scan)

$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/scan.odb $(call STAGE_TCL,$(1),cts)
	$$(call run_stage,$(1),cts,cts,CORNERS="$(REPAIR_CORNERS)")

$$($(1)_DIR)/groute.odb: $$($(1)_DIR)/cts.odb $(call STAGE_TCL,$(1),groute)
	$$(call run_stage,$(1),groute,groute,CORNERS="$(REPAIR_CORNERS)")

$$($(1)_DIR)/route.odb: THREADS = $(ROUTE_THREADS)
$$($(1)_DIR)/route.odb: $$($(1)_DIR)/groute.odb $(call STAGE_TCL,$(1),route)
	$$(call run_stage,$(1),route,route)

# Repair on the routed database, then fill
eco-$(1): $$($(1)_DIR)/eco.odb
$$($(1)_DIR)/eco.odb: $$($(1)_DIR)/route.odb $(call STAGE_TCL,$(1),eco)
	$$(call run_stage,$(1),eco,eco,CORNERS="$(REPAIR_CORNERS)")

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/eco.odb $(call STAGE_TCL,$(1),final)
	$$(call run_stage,$(1),final,final,CORNERS="$(REPAIR_CORNERS)")

# GDS of the final layout, and the copies that the sign-off configuration names
gds-$(1): $$($(1)_DIR)/final.gds
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb $(or $(GDS_SCRIPT_$(1)),flow/common/gds.py) $(GDS_INPUTS_$(1))
	$(PYTHON) $(or $(GDS_SCRIPT_$(1)),flow/common/gds.py) $(GDS_ARGS_$(1)) --def $$($(1)_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(MERGE_LEFS) --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds) \
	    --abstract $(SRAM_MASTERS) --out $$@.part > $$($(1)_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $$($(1)_DIR)/logs/gds.log; exit 1; }
	@mv $$@.part $$@
	@cat $$($(1)_DIR)/logs/gds.log

# Scan chains of the final layout traced against their report
check-scan-$(1): $$($(1)_DIR)/final.odb flow/common/check_scan.tcl
	$$(call run_stage,$(1),check_scan,check_scan)
	@grep "^scan check" $$($(1)_DIR)/logs/check_scan.log

# Picture of the routed layout, smaller than the placed one
picture-$(1): PICTURE_SIZE = 440
picture-$(1): $$($(1)_DIR)/final.odb scripts/layout_picture.tcl
	$$(call picture,$(1),final,$(1)_routed,PICTURE_ROUTED=1)

signoff-files-$(1): build/$(1)/final/$(1).gds
build/$(1)/final/$(1).gds: $$($(1)_DIR)/final.gds
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/final.def $$(@D)/$(1).def
	cp $$< $$@

.PHONY: floorplan-$(1) place-$(1) gpl-$(1) scan-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) signoff-files-$(1) picture-$(1) check-scan-$(1)
endef
$(foreach layout,$(LAYOUTS),$(eval $(call layout_rules,$(layout))))

# Abstract views: the LEFs in one session, the Liberty in one session a corner
define abstract_rules
$(call abstract_dir,$(1))/$(1).lef: build/$(call level_of,$(1))/$(1)/final.odb flow/common/abstract.tcl
	$$(call run_stage,$(1),abstract,abstract_lef,ABSTRACT=lef)

$(call abstract_dir,$(1))/$(1)_%.lib: build/$(call level_of,$(1))/$(1)/final.odb flow/common/abstract.tcl
	$$(call run_stage,$(1),abstract,abstract_$$*,ABSTRACT=$$* CORNER=$$*)

abstract-$(1): $(call abstract_dir,$(1))/$(1).lef $(foreach c,$(ABSTRACT_CORNERS),$(call abstract_dir,$(1))/$(1)_$(c).lib)
.PHONY: abstract-$(1)
endef
$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

# Every placed level
place-all: $(foreach layout,$(LAYOUTS),place-$(layout))
.PHONY: place-all

# Where the early sign-off and the equivalence check find the placed layouts
$(foreach layout,$(LAYOUTS),$(eval EARLY_$(layout) := build/$(call level_of,$(layout))/$(layout)/place.def))
EQUIV_DEF := build/ldpc_slice/ldpc_slice_ns/global_place.def

# Final reports of the top in both modes at every corner
TOP_MODES := func shift
final-reports-ldpc_dec: $(foreach m,$(TOP_MODES),build/ldpc_dec/ldpc_dec/reports/final_$(m).summary)
build/ldpc_dec/ldpc_dec/reports/final_%.summary: build/ldpc_dec/ldpc_dec/final.odb constraints/ldpc_dec.%.sdc \
    $(call SETUP_TCL,ldpc_dec) $(STAGE_SCRIPT_ldpc_dec_final_report) flow/common/report.tcl flow/common/clock.tcl
	$(call run_stage,ldpc_dec,final_report,final_report_$*,CORNERS="SS TT FF" MODE=$*)
.PHONY: final-reports-ldpc_dec
