# SRAM derates and the slack of the SRAMs' own paths on the routed levels
# Included by the Makefile; needs BUILD and LAYOUT.

# SRAM_LAYOUT=FOLDER reads the routed levels of another build, SRAM_MARGINS=FILE another set of margins.
SRAM_LAYOUT ?= $(LAYOUT)
SRAM_VIEWS ?= $(BUILD)/views
SRAM_MARGINS ?= constraints/sge_margins.sdc
SRAM_LABEL ?= current
SRAM_OUT ?= $(BUILD)/reports/sram_paths/$(SRAM_LABEL)
SRAM_THREADS := 4
SRAM_NETLISTS = $(SRAM_LAYOUT)/sge_slice/final.v $(SRAM_LAYOUT)/sge_top/final.v
CORNER_RATIOS := python3 scripts/corner_ratios.py

.PHONY: sram-derates sram-derates-bad sram-paths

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

# One session a level and corner; every failing end fails the target once the table is written.
sram-paths:
	@rm -rf $(SRAM_OUT)
	@mkdir -p $(SRAM_OUT)
	@for level in sge_slice sge_top; do \
	  for corner in SS FF; do \
	    SRAM_LEVEL=$$level SRAM_CORNER=$$corner SRAM_LAYOUT=$(SRAM_LAYOUT) SRAM_VIEWS=$(SRAM_VIEWS) \
	      SRAM_MARGINS=$(SRAM_MARGINS) SRAM_LABEL=$(SRAM_LABEL) SRAM_OUT=$(SRAM_OUT)/$$level.$$corner \
	      sta -threads $(SRAM_THREADS) -no_init -no_splash -exit scripts/sram_paths.tcl \
	      > $(SRAM_OUT)/$$level.$$corner.log 2>&1 || { tail -3 $(SRAM_OUT)/$$level.$$corner.log; exit 1; }; \
	  done; \
	done
	@{ echo "margins $(SRAM_MARGINS), layouts $(SRAM_LAYOUT)"; \
	  echo "level     corner kind check slack_ps ends failing  worst path | SRAM arc or check on it"; \
	  cat $(SRAM_OUT)/*/table.txt; } > $(SRAM_OUT)/table.txt
	@cat $(SRAM_OUT)/table.txt
	@awk 'NR > 2 && $$7 > 0 { failing += $$7 } END { if (failing) { print failing " failing SRAM path ends"; exit 1 } }' \
	  $(SRAM_OUT)/table.txt
