# SRAM derates against the kit's spread
# Included by the Makefile; needs BUILD and LAYOUT.

# SRAM_LAYOUT=FOLDER reads the routed levels of another build, SRAM_MARGINS=FILE another set of margins.
SRAM_LAYOUT ?= $(LAYOUT)
SRAM_MARGINS ?= constraints/sge_margins.sdc
SRAM_NETLISTS = $(SRAM_LAYOUT)/sge_slice/final.v $(SRAM_LAYOUT)/sge_top/final.v
CORNER_RATIOS := python3 scripts/corner_ratios.py

.PHONY: sram-derates sram-derates-bad

# The kit's spread over the routed levels' cells, and the margins held against it
sram-derates:
	@mkdir -p $(BUILD)/reports
	$(CORNER_RATIOS) $(SRAM_NETLISTS) --check-sdc $(SRAM_MARGINS) --out $(BUILD)/reports/corner_ratios.txt

# A 10% derate on the delays alone, with the checks left at their typical values, must fail.
sram-derates-bad:
	@mkdir -p $(BUILD)/reports
	@if $(CORNER_RATIOS) $(SRAM_NETLISTS) --check-sdc tests/cases/sram_derates/typical_checks.sdc \
	    > $(BUILD)/reports/corner_ratios_bad.txt 2>&1; then \
	  echo "corner ratios passed the weak derates"; exit 1; \
	fi; \
	count=$$(grep -c '^FAIL' $(BUILD)/reports/corner_ratios_bad.txt); \
	if [ "$$count" -ne 4 ]; then \
	  echo "corner ratios failed the weak derates on $$count of 4 lines"; cat $(BUILD)/reports/corner_ratios_bad.txt; exit 1; \
	fi; \
	echo "corner ratios failed the weak derates on all 4 lines, as it must"
