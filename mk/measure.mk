# The project's own layout figures: make targets
# Included by the Makefile; runs alone too.

BUILD ?= build
MEASURE := $(BUILD)/measure
MEASURE_SCRIPT := python3 scripts/measure_layout.py

# Kit cells of every flavour and the SRAMs of both levels
MEASURE_KIT := $(FLOW_HOME)/platforms/asap7/lef
MEASURE_LEFS := $(foreach flavour,L R SL,$(MEASURE_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(MEASURE_KIT)/$(memory).lef)

# Final layouts of both levels and the slice's abstract
MEASURE_SLICE_DEF ?= $(BUILD)/layout/sge_slice/final.def
MEASURE_TOP_DEF ?= $(BUILD)/layout/sge_top/final.def
MEASURE_SLICE_LEF ?= $(BUILD)/layout/sge_slice/sge_slice.lef

MEASURE_CASES := $(sort $(wildcard tests/cases/measure_bad_*))

.PHONY: measure measure-bad

# The layouts are no prerequisite: measuring never starts the flow, and a missing layout is an error.
measure:
	@mkdir -p $(MEASURE)
	$(MEASURE_SCRIPT) --slice $(MEASURE_SLICE_DEF) --top $(MEASURE_TOP_DEF) \
	  --lef $(MEASURE_LEFS) $(MEASURE_SLICE_LEF) --report $(MEASURE)/report.txt

# Each bad case must fail with every line of its expected file; the good case must pass.
measure-bad:
	@failed=0; \
	for case in $(MEASURE_CASES); do \
	  output=$$($(MEASURE_SCRIPT) --slice $$case/slice.def --top $$case/top.def \
	    --lef $(MEASURE_LEFS) $$case/sge_slice.lef 2>&1); status=$$?; \
	  missing=$$(while read -r line; do printf '%s\n' "$$output" | grep -qF -- "$$line" || echo "$$line"; done < $$case/expected); \
	  if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	    echo "$$case: failed, as it must"; \
	  else \
	    echo "$$case: exit $$status, without '$$missing'"; printf '%s\n' "$$output"; failed=1; \
	  fi; \
	done; \
	if output=$$($(MEASURE_SCRIPT) --slice tests/cases/measure_good/slice.def --top tests/cases/measure_good/top.def \
	  --lef $(MEASURE_LEFS) tests/cases/measure_good/sge_slice.lef 2>&1); then \
	  echo "tests/cases/measure_good: passed, as it must"; \
	else \
	  echo "tests/cases/measure_good: failed"; printf '%s\n' "$$output"; failed=1; \
	fi; \
	test $$failed -eq 0
