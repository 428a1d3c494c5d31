# Own checks of what the sign-off does not measure

PYTHON ?= python3
CHECKS := build/checks
CHECKS_ENV = PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" THREADS="$(THREADS)"
CHECK_LAYOUTS := ldpc_slice_ns ldpc_slice_we ldpc_xbar ldpc_dec

# Run a check on a bad input: $(1) name, $(2) command, $(3) what is bad
define expect_fail
	@echo "== $(1): $(3)"
	@if $(2); then echo "$(1): FAIL, the check passed on $(3)"; exit 1; \
	else echo "$(1): PASS, the check failed on $(3), as it must"; fi
endef

# Scan shift through every chain
define scan_shift_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	$$(CHECKS_ENV) $$(PYTHON) scripts/scan_shift.py --layout $(1)
endef
$(foreach layout,$(CHECK_LAYOUTS),$(eval $(call scan_shift_rule,$(layout))))

.PHONY: scan-shift scan-shift-bad
scan-shift: $(addprefix scan-shift-,$(CHECK_LAYOUTS))

scan-shift-bad:
	$(call expect_fail,scan-shift-bad,$(CHECKS_ENV) $(PYTHON) scripts/scan_shift.py --layout ldpc_slice_ns \
	    --swap 3:10:500 --out $(CHECKS)/bad/scan,two flops of chain 3 swapped in the report's order)

# Control outputs known after reset, in the RTL and the synthesized netlists
.PHONY: reset-x reset-x-rtl reset-x-gates reset-x-bad
reset-x: reset-x-rtl reset-x-gates

reset-x-rtl:
	$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view rtl

reset-x-gates:
	$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view gates

reset-x-bad:
	$(call expect_fail,reset-x-bad,$(CHECKS_ENV) $(PYTHON) scripts/reset_x.py --view rtl --skip-reset axi \
	    --out $(CHECKS)/bad/reset_x,axi_rst_n never asserted)
