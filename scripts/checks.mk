# Own checks of what the sign-off does not measure

PYTHON ?= python3
CHECKS := build/checks
CHECKS_ENV = PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" THREADS="$(THREADS)"
CHECK_LAYOUTS := ldpc_slice_ns ldpc_slice_we ldpc_xbar ldpc_dec
# The top's database: final once routed, else place; TOP_STAGE=cts reads another stage
TOP_STAGE ?=

# Run a check on a bad input: $(1) name, $(2) command, $(3) what is bad, $(4) an
# extended regular expression (no commas) for the fault that the bad input must give.
# A check that stops without that fault, for a missing file or a crash, fails here too:
# it did not judge the bad input.
define expect_fail
	@echo "== $(1): $(3)"
	@mkdir -p $(CHECKS)/bad/logs
	@status=0; { $(2); } > $(CHECKS)/bad/logs/$(1).log 2>&1 || status=$$?; cat $(CHECKS)/bad/logs/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed on $(3)"; exit 1; fi; \
	fault=$$(grep -E -m1 -e '$(4)' $(CHECKS)/bad/logs/$(1).log); \
	if [ -z "$$fault" ]; then echo "$(1): FAIL, the check stopped (exit $$status) without the fault that $(3) must give ($(4))"; exit 1; fi; \
	echo "$(1): PASS, the check failed on $(3), as it must: $$fault"
endef

# The faults that the scan shift and the flat timing must give on their bad inputs, in
# both revisions: mismatches in the swapped chain, and the tall copy without parasitics
SCAN_BAD_FAULT := chain 3 scan_in.3. to scan_out.3.: [0-9]+ flops. [1-9][0-9]* mismatches. FAIL
FLAT_BAD_FAULT := fault: flat_func_SS: [0-9]+ drivers of g_slice.1..g_we.u_slice without parasitics

# Scan shift through every chain
define scan_shift_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	$$(CHECKS_ENV) $$(PYTHON) scripts/scan_shift.py --layout $(1) $(if $(filter ldpc_dec,$(1)),$$(if $$(TOP_STAGE),--stage $$(TOP_STAGE)))
endef
$(foreach layout,$(CHECK_LAYOUTS),$(eval $(call scan_shift_rule,$(layout))))

.PHONY: scan-shift scan-shift-bad
scan-shift: $(addprefix scan-shift-,$(CHECK_LAYOUTS))

scan-shift-bad:
	$(call expect_fail,scan-shift-bad,$(CHECKS_ENV) $(PYTHON) scripts/scan_shift.py --layout ldpc_slice_ns \
	    --swap 3:10:500 --out $(CHECKS)/bad/scan,two flops of chain 3 swapped in the report's order,$(SCAN_BAD_FAULT))

# Control outputs known after reset, in the RTL and the synthesized netlists
.PHONY: reset-x reset-x-rtl reset-x-gates reset-x-bad
reset-x: reset-x-rtl reset-x-gates

reset-x-rtl:
	$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view rtl

reset-x-gates:
	$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view gates

reset-x-bad:
	$(call expect_fail,reset-x-bad,$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view rtl --skip-reset axi \
	    --out $(CHECKS)/bad/reset_x,axi_rst_n never asserted,[1-9][0-9]* unknown values)
	$(call expect_fail,reset-x-unmapped-bad,$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view rtl --unmapped-access \
	    --out $(CHECKS)/bad/reset_x_unmapped,every access sent to an unmapped address,[1-9][0-9]* of [0-9]+ accesses not answered OKAY)

# Flat timing of the whole hierarchy, setup at SS and hold at SS and FF in both modes,
# each corner and mode in a session of its own
STA ?= sta
STA_RUN ?= $(STA) -no_init -exit
FLAT_JOBS ?= 2
.PHONY: flat-timing flat-timing-bad
flat-timing:
	$(CHECKS_ENV) STA_RUN="$(STA_RUN)" $(PYTHON) scripts/flat_timing.py --jobs $(FLAT_JOBS) $(if $(TOP_STAGE),--stage $(TOP_STAGE))

flat-timing-bad:
	$(call expect_fail,flat-timing-bad,$(CHECKS_ENV) STA_RUN="$(STA_RUN)" $(PYTHON) scripts/flat_timing.py \
	    --corners SS --modes func --no-views --out $(CHECKS)/bad/flat_timing \
	    --spef "g_slice[1].g_we.u_slice=build/ldpc_slice/ldpc_slice_ns/final.spef",the wide slice's parasitics on the tall copy g_slice[1].g_we.u_slice,$(FLAT_BAD_FAULT))

# Utilization, SLVT share and channels, from the final DEFs (placed where not routed)
.PHONY: layout-utilization layout-slvt layout-channels layout-targets-bad
layout-utilization:
	$(PYTHON) scripts/layout_targets.py --only utilization

layout-slvt:
	$(PYTHON) scripts/layout_targets.py --only slvt

layout-channels:
	$(PYTHON) scripts/layout_targets.py --only channels

layout-targets-bad:
	$(PYTHON) tests/unit/check_bad_defs.py
	$(call expect_fail,layout-utilization-bad,$(PYTHON) scripts/layout_targets.py --only utilization \
	    --layout ldpc_slice_ns --def ldpc_slice_ns=$(CHECKS)/bad/ldpc_slice_ns_small_die.def,the wide slice in a die 4.4 um lower,fault: ldpc_slice_ns: utilization [0-9.]+ % is off the target)
	$(call expect_fail,layout-slvt-bad,$(PYTHON) scripts/layout_targets.py --only slvt \
	    --layout ldpc_xbar --def ldpc_xbar=$(CHECKS)/bad/ldpc_xbar_all_slvt.def,the crossbar with every cell in SLVT,fault: ldpc_xbar: SLVT share [0-9.]+ % over)
	$(call expect_fail,layout-channels-bad,$(PYTHON) scripts/layout_targets.py --only channels \
	    --def ldpc_dec=$(CHECKS)/bad/ldpc_dec_wide_channel.def,the top with the east slice 4 um further east,fault: top: channel between)

# Clock insertion delay and skew of each routed level at SS and FF
.PHONY: clock-skew clock-skew-bad
SKEW_JOBS ?= 2
clock-skew clock-skew-bad: THREADS = 2
clock-skew:
	$(CHECKS_ENV) $(PYTHON) scripts/clock_skew.py --jobs $(SKEW_JOBS)

clock-skew-bad:
	@mkdir -p $(CHECKS)/bad
	@mkdir -p $(CHECKS)/bad/slow_leaf
	BAD_SOURCE=build/ldpc_xbar/ldpc_xbar/final.odb BAD_OUT=$(CHECKS)/bad/slow_leaf/final.odb \
	    $(PNR_RUN) tests/unit/check_slow_clock_leaf.tcl > $(CHECKS)/bad/slow_leaf.log 2>&1
	@grep "^bad input" $(CHECKS)/bad/slow_leaf.log
	@# The wires are the crossbar's, so are its parasitics
	cp build/ldpc_xbar/ldpc_xbar/final.spef $(CHECKS)/bad/slow_leaf/final.spef
	$(call expect_fail,clock-skew-bad,$(CHECKS_ENV) $(PYTHON) scripts/clock_skew.py --layout ldpc_xbar \
	    --db ldpc_xbar=$(CHECKS)/bad/slow_leaf/final.odb --out $(CHECKS)/bad/clock_skew,one clock leaf of the crossbar on a slow buffer,fault: ldpc_xbar clk (SS|FF): skew [0-9.]+ ps at the flip-flops)

# Static drop of the top with each partition's current spread over the vias on its
# supply pins, where the sign-off's drop item puts it on one node; it reads the whole
# runs' power (the top's instance table, each partition's own figure)
IR_ESTIMATE = PNR_RUN="$(PNR_RUN)" $(PYTHON) scripts/ir_estimate.py
.PHONY: ir-estimate ir-estimate-bad ir-estimate-eco
ir-estimate:
	$(IR_ESTIMATE)

ir-estimate-bad:
	$(call expect_fail,ir-estimate-bad,$(IR_ESTIMATE) --model point --out $(CHECKS)/bad/ir_estimate,each partition's current on the one via array nearest its centre,ir_estimate: FAIL. worst [0-9.]+ % of the supply)

ir-estimate-eco:
	$(IR_ESTIMATE) --run build/signoff/ldpc_dec_eco --partition-run ldpc_slice_ns=build/signoff/ldpc_slice_ns_eco \
	    --partition-run ldpc_slice_we=build/signoff/ldpc_slice_we_eco --out $(CHECKS)/eco/ir_estimate

# Every own check, and every check on its bad input
.PHONY: own-checks own-checks-bad
own-checks:
	@failed=0; for check in scan-shift reset-x flat-timing layout-utilization layout-slvt layout-channels clock-skew ir-estimate; do \
	    echo "own check: $$check"; $(MAKE) -k --no-print-directory $$check || failed=$$((failed + 1)); \
	done; echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

own-checks-bad: scan-shift-bad reset-x-bad flat-timing-bad layout-targets-bad clock-skew-bad ir-estimate-bad

# The scan shift and flat timing on the ECO revision: the ECO's slice layouts from
# build/eco, the base's crossbar and top
ECO_CHECK_LAYOUTS := ldpc_slice_ns ldpc_slice_we ldpc_dec
define scan_shift_eco_rule
.PHONY: scan-shift-eco-$(1)
scan-shift-eco-$(1):
	$$(CHECKS_ENV) $$(PYTHON) scripts/scan_shift.py --revision eco --layout $(1) $(if $(filter ldpc_dec,$(1)),$$(if $$(TOP_STAGE),--stage $$(TOP_STAGE)))
endef
$(foreach layout,$(ECO_CHECK_LAYOUTS),$(eval $(call scan_shift_eco_rule,$(layout))))

.PHONY: scan-shift-eco scan-shift-eco-bad flat-timing-eco flat-timing-eco-bad
scan-shift-eco: $(addprefix scan-shift-eco-,$(ECO_CHECK_LAYOUTS))

scan-shift-eco-bad:
	$(call expect_fail,scan-shift-eco-bad,$(CHECKS_ENV) $(PYTHON) scripts/scan_shift.py --revision eco --layout ldpc_slice_ns \
	    --swap 3:10:753 --out $(CHECKS)/eco/bad/scan,the ECO's new flop at position 753 of chain 3 swapped with position 10,$(SCAN_BAD_FAULT))

flat-timing-eco:
	$(CHECKS_ENV) STA_RUN="$(STA_RUN)" $(PYTHON) scripts/flat_timing.py --revision eco --jobs $(FLAT_JOBS) \
	    $(if $(TOP_STAGE),--stage $(TOP_STAGE))

flat-timing-eco-bad:
	$(call expect_fail,flat-timing-eco-bad,$(CHECKS_ENV) STA_RUN="$(STA_RUN)" $(PYTHON) scripts/flat_timing.py \
	    --revision eco --corners SS --modes func --no-views --out $(CHECKS)/eco/bad/flat_timing \
	    --spef "g_slice[1].g_we.u_slice=build/eco/ldpc_slice_ns/final.spef",the ECO wide slice's parasitics on the tall copy g_slice[1].g_we.u_slice,$(FLAT_BAD_FAULT))

# The ECO revision keeps the top's own layout as the base routed it: the DEF that the
# ECO top's sign-off reads is the base flow's routed DEF, byte for byte
ECO_TOP_DEF := build/ldpc_dec/final/ldpc_dec.def
.PHONY: eco-top-frozen eco-top-frozen-bad
eco-top-frozen:
	cmp build/ldpc_dec/ldpc_dec/final.def $(ECO_TOP_DEF)
	@echo "eco top frozen: PASS, $(ECO_TOP_DEF) is the base's routed DEF byte for byte"

eco-top-frozen-bad:
	$(call expect_fail,eco-top-frozen-bad,cmp build/ldpc_dec/ldpc_dec/route.def $(ECO_TOP_DEF),the base top's DEF before its repair and fill,differ: byte [0-9]+)

.PHONY: own-checks-eco own-checks-eco-bad
own-checks-eco:
	@failed=0; for check in scan-shift-eco flat-timing-eco ir-estimate-eco eco-top-frozen; do \
	    echo "own check: $$check"; $(MAKE) -k --no-print-directory $$check || failed=$$((failed + 1)); \
	done; echo "own checks, ECO revision: $$failed failed"; [ $$failed -eq 0 ]

own-checks-eco-bad: scan-shift-eco-bad flat-timing-eco-bad eco-top-frozen-bad
