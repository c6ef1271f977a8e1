# REORDER BUFFER RATE
# The rate bench's runs: the batch in each slice order, a long stream with one
# forced wait, the reorder buffer's macro drained under res_ready stalls, a long
# res_ready stall under a steady stream, and STALE_WAYS read after each of 34
# stale ways. They run on the RTL of both revisions and on the base's routed
# netlists, where each run takes minutes.
RATE_JOBS ?= 4
RATE_ARGUMENTS = $(SRAM_MODELS:%=--model %) --simulate "$(CHECK_SIMULATE)" --jobs $(RATE_JOBS)
RATE_TOP_NETLIST ?= $(LAYOUT_DIR)/top/final.v
RATE_SLICE_NETLIST ?= $(LAYOUT_DIR)/slice/final.v

.PHONY: rate-cases rate-cases-layout rate-cases-revb rate-cases-revb-layout rate-cases-bad rate-cases-released-bad
rate-cases:
	$(PYTHON) scripts/check_rate.py --design design.json $(RATE_ARGUMENTS) --work $(CHECKS_DIR)/rate/rtl

rate-cases-layout: $(CHECK_LAYOUT_TARGETS)
	$(PYTHON) scripts/check_rate.py --design design.json --netlist $(RATE_TOP_NETLIST) --netlist $(RATE_SLICE_NETLIST) \
	  --platform $(CHECK_PLATFORM) $(RATE_ARGUMENTS) --work $(CHECKS_DIR)/rate/final

rate-cases-revb: eco
	$(PYTHON) scripts/check_rate.py --design design_eco.json $(RATE_ARGUMENTS) --work $(CHECKS_DIR)/rate/revb

rate-cases-revb-layout: eco
	$(PYTHON) scripts/check_rate.py --design design_eco.json --netlist $(REVB_TOP_NETLIST) --netlist $(REVB_SLICE_NETLIST) \
	  --platform $(CHECK_PLATFORM) $(RATE_ARGUMENTS) --work $(CHECKS_DIR)/rate/revb_final

# Release 1.0's top put back by a reverse patch. Its reorder buffer stays at half
# rate once its macro holds verdicts, so the drain cases must fail.
rate-cases-bad:
	$(call expect_failure,$(CHECKS_DIR)/rate_bad.log,$(PYTHON) scripts/check_rate.py --design design.json \
	  --patch tests/cases/rob_release_1_0.patch $(RATE_ARGUMENTS) --work $(CHECKS_DIR)/rate/bad,did not recover after the drain)

# The slice's in-flight match with the retiring entry put back. A lookup that reaches S1
# together with its twin's release is then a copy of a verdict that has left.
rate-cases-released-bad:
	$(call expect_failure,$(CHECKS_DIR)/rate_released_bad.log,$(PYTHON) scripts/check_rate.py --design design.json \
	  --patch tests/cases/inflight_match_retiring.patch --run +test=released $(RATE_ARGUMENTS) --work $(CHECKS_DIR)/rate/released_bad,before this lookup was accepted)
