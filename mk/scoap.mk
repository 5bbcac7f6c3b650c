# Testability measures of both synthesised netlists: make targets
# Included by the Makefile; runs alone too.

BUILD ?= build
SCOAP := $(BUILD)/scoap
SCOAP_SCRIPT := python3 scripts/scoap.py

# Cell functions are the same at every corner, so the typical libraries serve.
SCOAP_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCOAP_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT,\
  $(wildcard $(SCOAP_KIT)/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))) \
  $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(SCOAP_KIT)/$(memory).lib)

# Capture: the scan controls sit at their functional value.
SCOAP_HOLD := --hold scan_en=0 --hold scan_mode=0
SCOAP_LIMIT ?= 100

SCOAP_ARGS_sge_slice :=
SCOAP_ARGS_sge_top := --box sge_slice=$(BUILD)/synth/sge_slice/synth.v

# The reset flops that placement put behind a scan mux are scan flops as well, so each level needs its placed mux list.
SCOAP_PNR ?= $(BUILD)/pnr

.PHONY: scoap scoap-bad

# The netlists are no prerequisite: the measures never start synthesis, and a missing netlist is an error.
scoap:
	@mkdir -p runs/scoap
	@for level in sge_slice sge_top; do \
	  mkdir -p $(SCOAP)/$$level; \
	  case $$level in sge_top) extra="$(SCOAP_ARGS_sge_top)";; *) extra="$(SCOAP_ARGS_sge_slice)";; esac; \
	  $(SCOAP_SCRIPT) $(BUILD)/synth/$$level/synth.v --liberty $(SCOAP_LIBERTY) $$extra \
	    --setup flow/$$level/setup.tcl --scan-muxes $(SCOAP_PNR)/$$level/scan_muxes.txt $(SCOAP_HOLD) --limit $(SCOAP_LIMIT) \
	    --points $(SCOAP)/$$level/points.csv --summary $(SCOAP)/$$level/summary.csv \
	    > $(SCOAP)/$$level/scoap.log 2>&1 || { cat $(SCOAP)/$$level/scoap.log; exit 1; }; \
	  tail -1 $(SCOAP)/$$level/scoap.log; \
	  cp $(SCOAP)/$$level/summary.csv runs/scoap/$$level.csv; \
	done

# Each netlist under tests/cases/scoap_bad must fail with the line in its expected file; missing.v does not exist.
# A case reads CASE.scan_muxes.txt as its mux list; mux_missing has none.
SCOAP_BAD := tests/cases/scoap_bad
SCOAP_BAD_LIBERTY := $(foreach group,INVBUF SEQ SIMPLE,$(wildcard $(SCOAP_KIT)/asap7sc7p5t_$(group)_RVT_TT_nldm_*.lib*))

scoap-bad:
	@failed=0; \
	for expected in $(sort $(wildcard $(SCOAP_BAD)/*.expected)); do \
	  case=$${expected%.expected}; \
	  output=$$($(SCOAP_SCRIPT) $$case.v --liberty $(SCOAP_BAD_LIBERTY) --setup flow/sge_slice/setup.tcl \
	    --scan-muxes $$case.scan_muxes.txt \
	    --points $(SCOAP)/bad/points.csv --summary $(SCOAP)/bad/summary.csv 2>&1); status=$$?; \
	  if [ $$status -ne 0 ] && printf '%s\n' "$$output" | grep -qF -- "$$(cat $$expected)"; then \
	    echo "$$case: failed, as it must"; \
	  else \
	    echo "$$case: exit $$status, without '$$(cat $$expected)'"; printf '%s\n' "$$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
