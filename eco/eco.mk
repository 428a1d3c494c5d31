# Functional ECO: a second offset for flagged layers

ECO_PATCH := eco/second_offset.patch
ECO_DIR := $(BUILD)/eco
ECO_ROOT := $(abspath $(ECO_DIR))
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUTS := ldpc_slice_ns ldpc_slice_we
ECO_SIGNOFF = cd $(ECO_SRC) && signoff run

# Patched copy: the committed files with the patch applied. Its build folder is a link
# to this one, so that its configurations name the same paths from either root, and the
# checkout's neighbours that hold a lock folder are linked beside it, where the lock
# check looks. Its table of recorded sign-off figures is the checkout's, so that a
# recorded ECO run lands beside the base's.
$(ECO_SRC)/patched.sha: FORCE
	$(call stamp,$(ECO_PATCH),$(shell git rev-parse HEAD^{tree}))

# The copy is made beside the old one and takes its place only once the patch applies,
# so that a patch that no longer fits leaves the last good copy in place. Git must not
# take the copy for part of the checkout: where the build folder lies inside it, git
# apply would skip every path outside the copy's own folder, that is the whole patch,
# and report no error. The reverse check shows that every hunk is in place.
$(ECO_SRC)/patched: $(ECO_SRC)/patched.sha
	@echo "eco: patched copy of $$(git rev-parse --short HEAD) in $(ECO_SRC)"
	rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new
	git archive HEAD | tar -x -C $(ECO_DIR)/src.new
	cd $(ECO_DIR)/src.new && export GIT_CEILING_DIRECTORIES=$(abspath $(ECO_DIR)) && \
	    git apply --whitespace=nowarn $(abspath $(ECO_PATCH)) && git apply --check -R $(abspath $(ECO_PATCH))
	ln -sfn $(abspath $(BUILD)) $(ECO_DIR)/src.new/build
	ln -sfn $(abspath runs/signoff.csv) $(ECO_DIR)/src.new/runs/signoff.csv
	for entry in $(patsubst %/lock,%,$(filter-out $(CURDIR)/lock,$(wildcard $(abspath ..)/*/lock))); do ln -sfn $$entry $(ECO_DIR)/; done
	cp $(ECO_SRC)/patched.sha $(ECO_DIR)/src.new/
	rm -rf $(ECO_DIR)/src.old && mv $(ECO_SRC) $(ECO_DIR)/src.old && mv $(ECO_DIR)/src.new $(ECO_SRC)
	rm -rf $(ECO_DIR)/src.old
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# Model self-check of the patched copy, its cases included
.PHONY: eco-model
eco-model: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(PYTHON) -m model.check

# The patched copy's testbench: its twelve runs, the second-offset run, coverage and
# mutants, through the top's configuration with the ECO slices
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/patched
	$(ECO_SIGNOFF) signoff/ldpc_dec_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(ECO_ROOT)/so-bench

# The second-offset run alone in the simulator
ECO_BENCH_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*/*.sv)) $(sort $(wildcard $(ECO_SRC)/models/*.v)) \
    $(addprefix $(ECO_SRC)/tb/,tb_pkg.sv tb_axil_master.sv tb_dec_monitor.sv tb_rx_driver.sv ldpc_dec_tb.sv)

.PHONY: eco-directed
eco-directed: $(ECO_SRC)/patched
	@mkdir -p $(ECO_DIR)/directed
	@printf '%s\n' $(abspath $(ECO_BENCH_FILES)) > $(ECO_DIR)/directed/files.f
	cd $(ECO_SRC) && bash tools/eco_sim.sh -threads $(THREADS) -files $(ECO_ROOT)/directed/files.f \
	    -top ldpc_dec_tb -log $(ECO_ROOT)/directed/second_offset.log -- +test=second_offset

# The base's testbench and cases, unchanged, on the ECO's RTL
ECO_BASE_BENCH := $(ECO_DIR)/base-bench
.PHONY: eco-base-bench
eco-base-bench: $(ECO_SRC)/patched
	rm -rf $(ECO_BASE_BENCH) && mkdir -p $(ECO_BASE_BENCH)
	git archive HEAD | tar -x -C $(ECO_BASE_BENCH)
	rm -rf $(ECO_BASE_BENCH)/rtl && cp -r $(ECO_SRC)/rtl $(ECO_BASE_BENCH)/rtl
	ln -sfn $(abspath $(BUILD)) $(ECO_BASE_BENCH)/build
	cd $(ECO_BASE_BENCH) && signoff run signoff/ldpc_dec.toml --only design,bench -j $(THREADS) \
	    --out $(ECO_ROOT)/so-base-bench -v

# Synthesis of the patched slice, one netlist for each layout, by the patched copy's own
# synthesis rule with its build folder moved under the ECO's
ECO_SYNTH := $(ECO_ROOT)/synth
eco_netlist = $(ECO_DIR)/synth/ldpc_slice/synth/$(1)/$(1).v

define eco_synth_rules
$(call eco_netlist,$(1)): $(ECO_SRC)/patched
	$$(MAKE) --no-print-directory -C $(ECO_SRC) synth-$(1) BUILD=$(ECO_SYNTH) THREADS=$(THREADS)

.PHONY: eco-synth-$(1)
eco-synth-$(1): $(call eco_netlist,$(1))
endef
$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_synth_rules,$(layout))))

# ECO on each routed slice layout: the cones of the changed registers from the ECO
# netlist, then the edit, placement, routing and extraction on the base's final database
ECO_CORNERS ?= SS FF
ECO_CHECKS ?= lock,design,bench,mutants,size,equiv,rtl,structure,frozen,placement,routing,parasitics,slack,goals

eco_env = env LEVEL=ldpc_slice LAYOUT=$(1) RESULTS=$(ECO_DIR)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
    THREADS=$(THREADS) PNR_HOOKS=tools/layout.tcl SDC=constraints/ldpc_slice.func.sdc BLOCK_LEFS= BLOCK_LIBS=

define eco_layout_rules
$(ECO_DIR)/$(1)/cones.tcl: $(call eco_netlist,$(1)) flow/eco/cones.tcl flow/eco/setup.tcl
	@mkdir -p $(ECO_DIR)/$(1)/logs
	@echo "== cones of $(1)"
	$(call eco_env,$(1)) ECO_NETLIST=$(call eco_netlist,$(1)) ECO_TOP=$(1) \
	    $$(PNR_RUN) flow/eco/cones.tcl > $(ECO_DIR)/$(1)/logs/cones.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/$(1)/logs/cones.log; exit 1; }
	@grep "^cones:" $(ECO_DIR)/$(1)/logs/cones.log

# The base's layout is followed by content, never named as a prerequisite, so that no
# rule of the base's flow runs from here
$(ECO_DIR)/$(1)/start.sha: FORCE
	$$(call stamp,build/ldpc_slice/$(1)/final.odb build/ldpc_slice/$(1)/reports/scan_chains.rpt,base layout)

$(ECO_DIR)/$(1)/final.odb: $(ECO_DIR)/$(1)/cones.tcl $(ECO_DIR)/$(1)/start.sha flow/eco/eco.tcl flow/eco/setup.tcl
	@echo "== ECO of $(1)"
	$(call eco_env,$(1)) CORNERS="$(ECO_CORNERS)" ECO_START=build/ldpc_slice/$(1)/final.odb \
	    ECO_BASE_RESULTS=build/ldpc_slice/$(1) $$(PNR_RUN) flow/eco/eco.tcl > $(ECO_DIR)/$(1)/logs/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/$(1)/logs/eco.log; exit 1; }
	@grep -E "^(eco|drc|saved|wns|setup_|hold_)" $(ECO_DIR)/$(1)/logs/eco.log | grep -v "^eco: swept"

$(ECO_DIR)/$(1)/final.gds: $(ECO_DIR)/$(1)/final.odb flow/common/gds.py
	$$(PYTHON) flow/common/gds.py --def $(ECO_DIR)/$(1)/final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $$(MERGE_LEFS) --gds $$(wildcard $$(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds) \
	    --abstract $$(SRAM_MASTERS) --out $$@.part > $(ECO_DIR)/$(1)/logs/gds.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/$(1)/logs/gds.log; exit 1; }
	@mv $$@.part $$@
	@cat $(ECO_DIR)/$(1)/logs/gds.log

# Views of the ECO layout for the top, as the partitions' own stage writes them
$(ECO_DIR)/$(1)/abstract/$(1).lef: $(ECO_DIR)/$(1)/final.odb flow/common/abstract.tcl
	$(call eco_env,$(1)) ABSTRACT=lef $$(PNR_RUN) flow/common/abstract.tcl > $(ECO_DIR)/$(1)/logs/abstract_lef.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/$(1)/logs/abstract_lef.log; exit 1; }

$(ECO_DIR)/$(1)/abstract/$(1)_%.lib: $(ECO_DIR)/$(1)/final.odb flow/common/abstract.tcl
	$(call eco_env,$(1)) ABSTRACT=$$* CORNER=$$* $$(PNR_RUN) flow/common/abstract.tcl \
	    > $(ECO_DIR)/$(1)/logs/abstract_$$*.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/logs/abstract_$$*.log; exit 1; }

.PHONY: eco-cones-$(1) eco-layout-$(1) eco-views-$(1) eco-check-$(1)
eco-cones-$(1): $(ECO_DIR)/$(1)/cones.tcl
eco-layout-$(1): $(ECO_DIR)/$(1)/final.gds
eco-views-$(1): $(ECO_DIR)/$(1)/abstract/$(1).lef $(foreach corner,SS TT FF,$(ECO_DIR)/$(1)/abstract/$(1)_$(corner).lib)

# Sign-off items of the ECO layout, from the patched copy
eco-check-$(1): $(ECO_DIR)/$(1)/final.gds $(ECO_SRC)/patched
	$$(ECO_SIGNOFF) signoff/$(1)_eco.toml --only $$(ECO_CHECKS) -j $$(THREADS) --out $(ECO_ROOT)/so-$(1)
endef
$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_layout_rules,$(layout))))

# The top's GDS with the ECO slices; the top's own layout is the base's
ECO_PARTITION_GDS := ldpc_slice_ns=$(ECO_DIR)/ldpc_slice_ns/final.gds ldpc_slice_we=$(ECO_DIR)/ldpc_slice_we/final.gds \
    ldpc_xbar=build/ldpc_xbar/ldpc_xbar/final.gds
ECO_BLOCK_LEFS := $(ECO_DIR)/ldpc_slice_ns/abstract/ldpc_slice_ns.lef $(ECO_DIR)/ldpc_slice_we/abstract/ldpc_slice_we.lef \
    build/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar.lef

$(ECO_DIR)/ldpc_dec/base.sha: FORCE
	$(call stamp,build/ldpc_dec/ldpc_dec/final.def build/ldpc_xbar/ldpc_xbar/final.gds,base layouts)

$(ECO_DIR)/ldpc_dec/final.gds: $(foreach layout,$(ECO_LAYOUTS),$(ECO_DIR)/$(layout)/final.gds $(ECO_DIR)/$(layout)/abstract/$(layout).lef) \
    $(ECO_DIR)/ldpc_dec/base.sha flow/ldpc_dec/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/ldpc_dec/gds.py --partition $(ECO_PARTITION_GDS) --block-lef $(ECO_BLOCK_LEFS) \
	    --def build/ldpc_dec/ldpc_dec/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(MERGE_LEFS) --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds) \
	    --abstract $(SRAM_MASTERS) --out $@.part > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@mv $@.part $@

.PHONY: eco-top-gds
eco-top-gds: $(ECO_DIR)/ldpc_dec/final.gds

.PHONY: eco-help
eco-help:
	@echo "eco-src              patched copy of the committed files in $(ECO_SRC)"
	@echo "eco-model            model self-check of the patched copy"
	@echo "eco-bench            sign-off's lock, design, bench, coverage and mutants of the patched copy"
	@echo "eco-directed         the second-offset run alone in the simulator"
	@echo "eco-base-bench       the base's bench and cases on the ECO's RTL"
	@echo "eco-synth-LAYOUT     synthesis of the patched slice for one layout"
	@echo "eco-cones-LAYOUT     fan-in cones of the changed registers in that netlist"
	@echo "eco-layout-LAYOUT    the ECO on the layout's routed database, to DEF, GDS, SPEF and netlist"
	@echo "eco-views-LAYOUT     LEF and timing views of the ECO layout for the top"
	@echo "eco-check-LAYOUT     sign-off items ECO_CHECKS of the ECO layout"
	@echo "eco-top-gds          the top's GDS with both ECO slices"
	@echo "                     (LAYOUT: ldpc_slice_ns, ldpc_slice_we; results in $(ECO_DIR))"
