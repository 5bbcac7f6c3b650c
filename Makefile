# Mahimahi-SGE: synthesis, sign-off views, benches and sign-off runs

SHELL := /bin/bash
BUILD := build
LEVELS := sge_slice sge_top

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: all synth-slice synth-top synth-unit views early-slice early-top bench mutants model-test validate test clean FORCE

all: synth-slice synth-top

# Sources in the order that the design files give
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

FILES_sge_slice := $(call design_files,sge_slice)
FILES_sge_top := $(call design_files,sge_top)

# The top holds the four slices as hardened blocks.
BOXES_sge_slice :=
BOXES_sge_top := sge_slice

SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

# Cores for each sign-off run
SIGNOFF_JOBS ?= 8
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)

# Constraints of each level: its own modes and the shared margins
LEVEL_SDC_sge_slice := $(wildcard constraints/sge_slice_*.sdc) constraints/sge_margins.sdc
LEVEL_SDC_sge_top := $(wildcard constraints/sge_top_*.sdc) constraints/sge_margins.sdc

# Content stamps
# A stamp holds the sha256 of a stage's inputs and settings, and is rewritten only when they change,
# so a stage reruns on content alone. Each make writes its own new copy, since CI's lanes run side by side and
# each of them weighs the stamps of the stages that it reads.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

STAMPS := $(BUILD)/stamps

FORCE:

# Synthesis
synth-slice: $(BUILD)/synth/sge_slice/synth.v
synth-top: $(BUILD)/synth/sge_top/synth.v

$(STAMPS)/synth-%.sha256: FORCE
	$(call stamp,$(FILES_$*) $(LEVEL_SDC_$*) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) $(SYNTH_THREADS) $(BOXES_$*))

$(BUILD)/synth/%/synth.v: $(STAMPS)/synth-%.sha256
	@mkdir -p $(@D)
	@printf '%s\n' $(FILES_$*) > $(@D)/files.f
	$(call synthesise,$*,$(@D),$(@D)/files.f,constraints/$*_func.sdc,$(BOXES_$*))
	@grep -h "FLOW-040" $(@D)/synth.log

# One unit alone against the core clock, for its owner: make synth-unit UNIT=sge_pool_adder
UNIT ?= sge_fifo
UNIT_FILES := rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(sort $(wildcard rtl/*.sv)))

synth-unit:
	@mkdir -p $(BUILD)/synth/unit/$(UNIT)
	@printf '%s\n' $(UNIT_FILES) > $(BUILD)/synth/unit/$(UNIT)/files.f
	$(call synthesise,$(UNIT),$(BUILD)/synth/unit/$(UNIT),$(BUILD)/synth/unit/$(UNIT)/files.f,constraints/sge_unit.sdc,)
	@grep -h "FLOW-040" $(BUILD)/synth/unit/$(UNIT)/synth.log

# Sign-off views of the SRAMs
VIEWS := $(SRAMS:%=$(BUILD)/views/%.lib)

views: $(VIEWS)

$(STAMPS)/views.sha256: FORCE
	$(call stamp,flow/macro_views.tcl $(SRAMS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib),)

$(VIEWS) &: $(STAMPS)/views.sha256
	tclsh flow/macro_views.tcl $(BUILD)/views $(SRAMS)

# Sign-off inputs of a level besides its netlist
signoff_inputs = signoff/$(1).toml signoff/$(1).limits.toml signoff/pending designs/$(1).json $(LEVEL_SDC_$(1))

# Constraints and taps on the synthesised netlist
early-slice: $(STAMPS)/early-sge_slice.passed
early-top: $(STAMPS)/early-sge_top.passed

$(STAMPS)/early-%.sha256: $(BUILD)/synth/%/synth.v $(VIEWS) FORCE
	$(call stamp,$(BUILD)/synth/$*/synth.v $(VIEWS) $(call signoff_inputs,$*),)

$(STAMPS)/early-%.passed: $(STAMPS)/early-%.sha256
	$(SIGNOFF) signoff/$*.toml --early $(BUILD)/synth/$*/synth.v --out $(BUILD)/early/$*
	@touch $@

# Benches of both levels on the RTL
BENCH_INPUTS = $(sort $(shell find rtl tb -type f))

bench: $(LEVELS:%=$(STAMPS)/bench-%.passed)

$(STAMPS)/bench-%.sha256: $(VIEWS) FORCE
	$(call stamp,$(BENCH_INPUTS) $(VIEWS) $(call signoff_inputs,$*),)

$(STAMPS)/bench-%.passed: $(STAMPS)/bench-%.sha256
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench --out $(BUILD)/checks/$*.bench
	@touch $@

# Both benches at LANES 16, a legal width that synthesis and sign-off do not build: the rates across range
# boundaries first, with the memory in AR order and with list bursts first, then every other run.
.PHONY: bench-lanes16

LANES16_SLICE_RUNS := ranges,round_trip=100 ranges ranges,list_first workload errors chain latency stalls trains
LANES16_TOP_RUNS := latency workload bags outer_only inner_first backpressure errors registers power resets status \
  symmetry

bench-lanes16:
	$(call bench_at_lanes,16,$(BUILD)/bench_lanes16,$(LANES16_SLICE_RUNS),$(LANES16_TOP_RUNS))

# Coverage and mutants of each level whose bench passes: both must meet their bars
MUTANT_LEVELS ?= sge_slice sge_top

mutants: $(MUTANT_LEVELS:%=$(STAMPS)/mutants-%.passed)

$(STAMPS)/mutants-%.sha256: $(STAMPS)/bench-%.passed FORCE
	$(call stamp,$(BENCH_INPUTS) $(VIEWS) $(call signoff_inputs,$*),)

$(STAMPS)/mutants-%.passed: $(STAMPS)/mutants-%.sha256
	$(SIGNOFF) signoff/$*.toml --only coverage,mutants --out $(BUILD)/checks/$*.mutants
	@touch $@

# Reference model
model-test:
	python3 -m pytest -q model/

# Configurations
validate:
	@for level in $(LEVELS); do signoff validate signoff/$$level.toml || exit 1; done

# What CI runs; every stage runs, and the last line counts them
# CI takes both levels through routing; the netlist checks read the routed netlists.
TEST_STAGES := views model-test bench bench-lanes16 $(if $(MUTANT_LEVELS),mutants) early-slice early-top place-top check-floorplan check-floorplan-bad early-placed
TEST_STAGES += gds-slice gds-top routed-check routed-check-bad stages-bad

# CI's schedule: phases separated by ';', lanes side by side separated by '|' (scripts/run_stages.py).
# The memories' views come first, since both lanes of the second phase read them. The benches at both widths and
# the mutants run beside synthesis and layout, on six sign-off jobs or four simulator threads against the layout's
# eight threads; then the checks of the netlists and layouts run in four lanes, each with its own build folders.
TEST_SCHEDULE := views ;
TEST_SCHEDULE += SIGNOFF_JOBS=6 model-test bench bench-lanes16 $(if $(MUTANT_LEVELS),mutants) | place-top gds-slice gds-top ;
TEST_SCHEDULE += early-slice early-top idle-power-block-bad | early-placed
TEST_SCHEDULE += | check-floorplan check-floorplan-bad routed-check routed-check-bad equiv-slice equiv-top-placed equiv-top
TEST_SCHEDULE +=   measure measure-bad power-sources-bad stacked-ir-bad clamps-netlist clamps-netlist-bad iso-netlist stages-bad
TEST_SCHEDULE +=   handoff-sdc-bad
TEST_SCHEDULE += | scan-flush scan-flush-bad reset-test reset-test-bad scoap-bad flat-timing-bad sram-derates sram-derates-bad

RUN_STAGES := python3 scripts/run_stages.py

test:
	@$(RUN_STAGES) --stages "$(TEST_STAGES)" --schedule "$(TEST_SCHEDULE)" --log-dir $(BUILD)/ci -- \
	  $(MAKE) --no-print-directory -k {stage} NETLIST_STAGE=final

# The runner's failing cases: a stage that fails must be counted, and a schedule that leaves out, repeats or
# invents a stage must stop the run before any stage starts.
STAGES_BAD := tests/cases/run_stages

.PHONY: stages-bad

stages-bad:
	@status=0; \
	for case in \
	  "fails|1|2 passed, 1 failed|good_a bad good_b|good_a | bad good_b" \
	  "left_out|2|left out: good_b|good_a good_b|good_a" \
	  "twice|2|named more than once: good_a|good_a good_b|good_a ; good_a good_b" \
	  "unknown|2|not a stage: other|good_a|good_a other" \
	  "good|0|2 passed, 0 failed|good_a good_b|good_a | good_b"; \
	do \
	  name=$${case%%|*}; rest=$${case#*|}; code=$${rest%%|*}; rest=$${rest#*|}; message=$${rest%%|*}; \
	  rest=$${rest#*|}; stages=$${rest%%|*}; schedule=$${rest#*|}; \
	  output=$$($(RUN_STAGES) --stages "$$stages" --schedule "$$schedule" --log-dir $(BUILD)/stages_bad/$$name -- \
	    bash $(STAGES_BAD)/stage.sh {stage} 2>&1); exit_code=$$?; \
	  if [ $$exit_code -eq $$code ] && printf '%s\n' "$$output" | grep -qF -- "$$message"; then \
	    echo "run_stages $$name: exit $$exit_code and '$$message', as it must"; \
	  else \
	    echo "run_stages $$name: exit $$exit_code, expected $$code and '$$message'"; printf '%s\n' "$$output"; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(BUILD)/early $(BUILD)/checks $(BUILD)/handoff $(STAMPS)

# Physical design: outline, floorplan and placement of both levels
PNR := $(BUILD)/pnr
PNR_LIBRARY := flow/common.tcl flow/lib/level.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl tools/tools.mk tools/router_hooks.tcl
PNR_SETTINGS = $(PNR_VERSION) $(PNR_THREADS)
SLICE_PNR := $(PNR)/sge_slice
TOP_PNR := $(PNR)/sge_top
CORNERS := slow typical fast

.PHONY: place-slice place-top slice-views pictures check-floorplan check-floorplan-bad

place-slice: $(SLICE_PNR)/placed.def
place-top: $(TOP_PNR)/placed.def
slice-views: $(CORNERS:%=$(SLICE_PNR)/sge_slice_%.lib)

# Outline of both levels, solved from both netlists
$(STAMPS)/pnr-outline.sha256: $(BUILD)/synth/sge_slice/synth.v $(BUILD)/synth/sge_top/synth.v FORCE
	$(call stamp,$(BUILD)/synth/sge_slice/synth.v $(BUILD)/synth/sge_top/synth.v flow/outline.tcl flow/sge_slice/setup.tcl flow/sge_top/setup.tcl $(PNR_LIBRARY),$(PNR_SETTINGS))

$(PNR)/outline.tcl: $(STAMPS)/pnr-outline.sha256
	@mkdir -p $(@D)
	$(call place_and_route,flow/outline.tcl,$(PNR)/outline.log)
	@cat $(PNR)/outline.txt

# Slice: floorplan, placement with its abstract, and a timing view per corner
$(STAMPS)/pnr-floorplan-sge_slice.sha256: $(PNR)/outline.tcl $(VIEWS) FORCE
	$(call stamp,$(PNR)/outline.tcl $(BUILD)/synth/sge_slice/synth.v $(VIEWS) $(LEVEL_SDC_sge_slice) flow/sge_slice/setup.tcl flow/sge_slice/floorplan.tcl flow/sge_slice/pdn.tcl flow/scan_swap.tcl $(PNR_LIBRARY),$(PNR_SETTINGS))

$(SLICE_PNR)/floorplan.odb $(SLICE_PNR)/floorplan.def &: $(STAMPS)/pnr-floorplan-sge_slice.sha256
	@mkdir -p $(@D)
	$(call place_and_route,flow/sge_slice/floorplan.tcl,$(SLICE_PNR)/floorplan.log)
	@grep -h "^floorplan:" $(SLICE_PNR)/floorplan.log

$(STAMPS)/pnr-place-sge_slice.sha256: $(SLICE_PNR)/floorplan.odb FORCE
	$(call stamp,$(SLICE_PNR)/floorplan.odb $(VIEWS) $(LEVEL_SDC_sge_slice) flow/sge_slice/setup.tcl flow/sge_slice/place.tcl flow/scan_mux.tcl flow/scan_stitch.tcl $(PNR_LIBRARY),$(PNR_SETTINGS))

$(SLICE_PNR)/placed.odb $(SLICE_PNR)/placed.def $(SLICE_PNR)/sge_slice.lef &: $(STAMPS)/pnr-place-sge_slice.sha256
	$(call place_and_route,flow/sge_slice/place.tcl,$(SLICE_PNR)/place.log)
	@grep -h "^placed:\|^worst setup" $(SLICE_PNR)/place.log

$(STAMPS)/pnr-views-sge_slice.sha256: $(SLICE_PNR)/placed.odb FORCE
	$(call stamp,$(SLICE_PNR)/placed.odb $(VIEWS) $(LEVEL_SDC_sge_slice) flow/sge_slice/setup.tcl flow/lib/views.tcl flow/lib/stages.tcl $(PNR_LIBRARY),$(PNR_SETTINGS))

# One session a corner
$(SLICE_PNR)/sge_slice_%.lib: $(STAMPS)/pnr-views-sge_slice.sha256
	VIEW_LEVEL=sge_slice VIEW_CORNER=$* $(call place_and_route,flow/lib/views.tcl,$(SLICE_PNR)/views_$*.log)

# Top: floorplan and placement on the slice's placed abstract
TOP_SLICE_VIEWS := $(SLICE_PNR)/sge_slice.lef $(SLICE_PNR)/sge_slice_slow.lib

$(STAMPS)/pnr-floorplan-sge_top.sha256: $(PNR)/outline.tcl $(TOP_SLICE_VIEWS) $(VIEWS) FORCE
	$(call stamp,$(PNR)/outline.tcl $(BUILD)/synth/sge_top/synth.v $(TOP_SLICE_VIEWS) $(VIEWS) $(LEVEL_SDC_sge_top) flow/sge_top/setup.tcl flow/sge_top/floorplan.tcl flow/sge_top/pdn.tcl flow/scan_swap.tcl $(PNR_LIBRARY),$(PNR_SETTINGS))

$(TOP_PNR)/floorplan.odb $(TOP_PNR)/floorplan.def &: $(STAMPS)/pnr-floorplan-sge_top.sha256
	@mkdir -p $(@D)
	$(call place_and_route,flow/sge_top/floorplan.tcl,$(TOP_PNR)/floorplan.log)
	@grep -h "^floorplan:" $(TOP_PNR)/floorplan.log

$(STAMPS)/pnr-place-sge_top.sha256: $(TOP_PNR)/floorplan.odb $(TOP_SLICE_VIEWS) FORCE
	$(call stamp,$(TOP_PNR)/floorplan.odb $(TOP_SLICE_VIEWS) $(VIEWS) $(LEVEL_SDC_sge_top) flow/sge_top/setup.tcl flow/sge_top/place.tcl flow/scan_mux.tcl flow/scan_stitch.tcl $(PNR_LIBRARY),$(PNR_SETTINGS))

$(TOP_PNR)/placed.odb $(TOP_PNR)/placed.def &: $(STAMPS)/pnr-place-sge_top.sha256
	$(call place_and_route,flow/sge_top/place.tcl,$(TOP_PNR)/place.log)
	@grep -h "^placed:\|^worst setup" $(TOP_PNR)/place.log

# Pictures of the placed levels, cells coloured by unit
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PICTURES := doc/images/sge_slice_placed.png doc/images/sge_top_placed.png

pictures: $(PICTURES)

doc/images/sge_slice_placed.png: $(SLICE_PNR)/placed.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ --width 500 --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

doc/images/sge_top_placed.png: $(TOP_PNR)/placed.def $(SLICE_PNR)/sge_slice.lef scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ --width 1100 --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(SLICE_PNR)/sge_slice.lef

# The placed levels against the floorplan and scan targets
# FLOORPLAN_PNR=FOLDER checks the placed levels of another build, with its outline and mux lists, and builds nothing.
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py
FLOORPLAN_PNR ?= $(PNR)

check-floorplan: $(FLOORPLAN_PNR)/sge_slice/placed.def $(FLOORPLAN_PNR)/sge_top/placed.def
	$(FLOORPLAN_CHECK) sge_slice $(FLOORPLAN_PNR)/sge_slice/placed.def --outline $(FLOORPLAN_PNR)/outline.tcl
	$(FLOORPLAN_CHECK) sge_top $(FLOORPLAN_PNR)/sge_top/placed.def --outline $(FLOORPLAN_PNR)/outline.tcl \
	  --slice-lef $(FLOORPLAN_PNR)/sge_slice/sge_slice.lef

# Each placed slice under tests/cases/floorplan_bad must fail, with every line of its expected file in the report.
# A case's mux list is CASE.scan_muxes.txt; long_chain has none.
FLOORPLAN_BAD := tests/cases/floorplan_bad

check-floorplan-bad:
	@failed=0; \
	for expected in $(sort $(wildcard $(FLOORPLAN_BAD)/*.expected)); do \
	  case=$${expected%.expected}; \
	  output=$$($(FLOORPLAN_CHECK) sge_slice $$case.def --outline $(FLOORPLAN_BAD)/outline.tcl \
	    --scan-muxes $$case.scan_muxes.txt 2>&1); status=$$?; \
	  missing=$$(while IFS= read -r line; do \
	    printf '%s\n' "$$output" | grep -qF -- "$$line" || printf '  %s\n' "$$line"; done < $$expected); \
	  if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	    echo "$$case: failed on all $$(grep -c . $$expected) expected faults, as it must"; \
	  else \
	    echo "$$case: exit $$status, without"; printf '%s\n' "$$missing"; printf '%s\n' "$$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Clock tree, routing and GDS of both levels
# Each stage reads the last one's database. The finish writes what sign-off reads under build/layout/LEVEL.
LAYOUT := $(BUILD)/layout
SLICE_LAYOUT := $(LAYOUT)/sge_slice
TOP_LAYOUT := $(LAYOUT)/sge_top
STAGE_LIBRARY := $(PNR_LIBRARY) flow/lib/stages.tcl
SLICE_VIEWS := $(SLICE_LAYOUT)/sge_slice.lef $(CORNERS:%=$(SLICE_LAYOUT)/sge_slice_%.lib)

# GDS by KLayout with the platform's layer map, the kit's cells merged in
KIT := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
def_to_gds = $(PYTHON_EXE) scripts/def_to_gds.py $(1) $(2) --tech $(KIT)/KLayout/asap7.lyt --cells $(KIT_GDS) --allow-empty 'fake.*' --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(3)

.PHONY: route-slice route-top gds-slice gds-top routed-pictures

route-slice: $(SLICE_PNR)/routed.odb
route-top: $(TOP_PNR)/routed.odb
gds-slice: $(SLICE_LAYOUT)/final.gds $(SLICE_VIEWS)
gds-top: $(TOP_LAYOUT)/final.gds

# Stages of one level: $(call stage_inputs,LEVEL,INPUT,SCRIPT)
stage_inputs = $(2) $(VIEWS) $(LEVEL_SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/$(3) $(STAGE_LIBRARY)

# Slice
$(STAMPS)/pnr-clock-sge_slice.sha256: $(SLICE_PNR)/placed.odb FORCE
	$(call stamp,$(call stage_inputs,sge_slice,$(SLICE_PNR)/placed.odb,clock.tcl),$(PNR_SETTINGS))

$(SLICE_PNR)/clock.odb: $(STAMPS)/pnr-clock-sge_slice.sha256
	$(call place_and_route,flow/sge_slice/clock.tcl,$(SLICE_PNR)/clock.log)
	@grep -h "^clock: setup" $(SLICE_PNR)/clock.log

$(STAMPS)/pnr-route-sge_slice.sha256: $(SLICE_PNR)/clock.odb FORCE
	$(call stamp,$(call stage_inputs,sge_slice,$(SLICE_PNR)/clock.odb,route.tcl),$(PNR_SETTINGS))

$(SLICE_PNR)/routed.odb: $(STAMPS)/pnr-route-sge_slice.sha256
	$(call place_and_route,flow/sge_slice/route.tcl,$(SLICE_PNR)/route.log)
	@grep -h "^global\|^routed:" $(SLICE_PNR)/route.log

$(STAMPS)/pnr-finish-sge_slice.sha256: $(SLICE_PNR)/routed.odb FORCE
	$(call stamp,$(call stage_inputs,sge_slice,$(SLICE_PNR)/routed.odb,finish.tcl),$(PNR_SETTINGS))

$(SLICE_PNR)/final.odb $(SLICE_LAYOUT)/final.def $(SLICE_LAYOUT)/final.v $(SLICE_LAYOUT)/sge_slice.lef &: $(STAMPS)/pnr-finish-sge_slice.sha256
	@mkdir -p $(SLICE_LAYOUT)
	$(call place_and_route,flow/sge_slice/finish.tcl,$(SLICE_PNR)/finish.log)
	@grep -h "^final:" $(SLICE_PNR)/finish.log

# The slice's pins are copied onto drawn metal, so that the top's wires meet metal at the slice's edge.
$(SLICE_LAYOUT)/final.gds: $(SLICE_LAYOUT)/final.def scripts/def_to_gds.py
	$(call def_to_gds,$<,$@,$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef) --pins-drawn > $(SLICE_LAYOUT)/gds.log 2>&1
	@tail -1 $(SLICE_LAYOUT)/gds.log

# Timing views of the routed slice, one session a corner
$(STAMPS)/layout-views-sge_slice.sha256: $(SLICE_PNR)/final.odb FORCE
	$(call stamp,$(SLICE_PNR)/final.odb $(VIEWS) $(LEVEL_SDC_sge_slice) flow/sge_slice/setup.tcl flow/lib/views.tcl $(STAGE_LIBRARY),$(PNR_SETTINGS))

$(SLICE_LAYOUT)/sge_slice_%.lib: $(STAMPS)/layout-views-sge_slice.sha256
	VIEW_LEVEL=sge_slice VIEW_STAGE=final VIEW_CORNER=$* $(call place_and_route,flow/lib/views.tcl,$(SLICE_LAYOUT)/views_$*.log)

# Top, on the routed slice's abstract and views
$(STAMPS)/pnr-clock-sge_top.sha256: $(TOP_PNR)/placed.odb $(SLICE_VIEWS) FORCE
	$(call stamp,$(call stage_inputs,sge_top,$(TOP_PNR)/placed.odb $(SLICE_VIEWS) flow/lib/floorplan.tcl flow/sge_top/ties.tcl,clock.tcl),$(PNR_SETTINGS))

$(TOP_PNR)/clock.odb: $(STAMPS)/pnr-clock-sge_top.sha256
	$(call place_and_route,flow/sge_top/clock.tcl,$(TOP_PNR)/clock.log)
	@grep -h "^ties:\|^clock: setup" $(TOP_PNR)/clock.log

$(STAMPS)/pnr-route-sge_top.sha256: $(TOP_PNR)/clock.odb FORCE
	$(call stamp,$(call stage_inputs,sge_top,$(TOP_PNR)/clock.odb $(SLICE_VIEWS) tools/router_hold.tcl,route.tcl),$(PNR_SETTINGS))

$(TOP_PNR)/routed.odb: $(STAMPS)/pnr-route-sge_top.sha256
	$(call place_and_route,flow/sge_top/route.tcl,$(TOP_PNR)/route.log)
	@grep -h "^global\|^routed:" $(TOP_PNR)/route.log

$(STAMPS)/pnr-finish-sge_top.sha256: $(TOP_PNR)/routed.odb FORCE
	$(call stamp,$(call stage_inputs,sge_top,$(TOP_PNR)/routed.odb $(SLICE_VIEWS),finish.tcl),$(PNR_SETTINGS))

$(TOP_PNR)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/sge_top.lef &: $(STAMPS)/pnr-finish-sge_top.sha256
	@mkdir -p $(TOP_LAYOUT)
	$(call place_and_route,flow/sge_top/finish.tcl,$(TOP_PNR)/finish.log)
	@grep -h "^final:" $(TOP_PNR)/finish.log

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(SLICE_LAYOUT)/final.gds $(SLICE_LAYOUT)/sge_slice.lef scripts/def_to_gds.py
	$(call def_to_gds,$<,$@,$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(SLICE_LAYOUT)/sge_slice.lef) --block sge_slice $(SLICE_LAYOUT)/final.gds > $(TOP_LAYOUT)/gds.log 2>&1
	@tail -1 $(TOP_LAYOUT)/gds.log

# Clock insertion, skew and hold cells of the routed top, by group and corner
.PHONY: clock-report

# One session a corner, each with its own libraries
clock-report: $(TOP_PNR)/final.odb
	@mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(BUILD)/reports/clock_sge_top_$$corner.txt \
	    $(call place_and_route,flow/lib/clock_report.tcl,$(BUILD)/reports/clock_sge_top_$$corner.log) || exit 1; \
	done
	@echo "corner group registers min_ps mean_ps max_ps spread_ps"
	@cat $(BUILD)/reports/clock_sge_top_slow.txt $(BUILD)/reports/clock_sge_top_fast.txt

# Pictures of the routed levels
ROUTED_PICTURES := doc/images/sge_slice_routed.png doc/images/sge_top_routed.png

routed-pictures: $(ROUTED_PICTURES)

doc/images/sge_slice_routed.png: $(SLICE_LAYOUT)/final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ --width 500 --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

doc/images/sge_top_routed.png: $(TOP_LAYOUT)/final.def $(SLICE_LAYOUT)/sge_slice.lef scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ --width 1100 --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(SLICE_LAYOUT)/sge_slice.lef

# Protocol models, outside CI (Debian package rumur)
MURPHI_MODELS := $(wildcard model/murphi/*.m)

.PHONY: model

model:
	@mkdir -p $(BUILD)/murphi
	@for m in $(MURPHI_MODELS); do \
	  name=$$(basename $$m .m); \
	  rumur $$m --output $(BUILD)/murphi/$$name.c || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(BUILD)/murphi/$$name $(BUILD)/murphi/$$name.c -lpthread || exit 1; \
	  timeout 300 $(BUILD)/murphi/$$name > $(BUILD)/murphi/$$name.log 2>&1; status=$$?; \
	  grep -h "rules fired in" $(BUILD)/murphi/$$name.log | sed "s/^/$$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/murphi/$$name.log; then echo "$$name: FAIL"; exit 1; fi; \
	  echo "$$name: PASS"; \
	done

# Constraints and taps on the placed levels
.PHONY: early-placed

early-placed: $(STAMPS)/early-placed-sge_slice.passed $(STAMPS)/early-placed-sge_top.passed

$(STAMPS)/early-placed-sge_slice.passed: $(SLICE_PNR)/placed.def
	$(SIGNOFF) signoff/sge_slice.toml --early $< --out $(BUILD)/early/sge_slice.placed
	@touch $@

$(STAMPS)/early-placed-sge_top.passed: $(TOP_PNR)/placed.def
	$(SIGNOFF) signoff/sge_top.toml --early $< --out $(BUILD)/early/sge_top.placed
	@touch $@

# Netlist of each level's placed stage; the finish writes build/layout/LEVEL/final.v
$(PNR)/%/placed.v: $(PNR)/%/placed.odb flow/lib/write_netlist.tcl
	NETLIST_LEVEL=$* $(call place_and_route,flow/lib/write_netlist.tcl,$(PNR)/$*/write_netlist.log)

# Netlist of each level for the equivalence check, the scan flush and the isolation test
# NETLIST_STAGE=final takes the routed ones; NETLIST_sge_slice=FILE or NETLIST_sge_top=FILE takes any other.
NETLIST_STAGE ?= placed
netlist_of = $(if $(filter final,$(NETLIST_STAGE)),$(LAYOUT)/$(1)/final.v,$(PNR)/$(1)/placed.v)
NETLIST_sge_slice ?= $(call netlist_of,sge_slice)
NETLIST_sge_top ?= $(call netlist_of,sge_top)

# Equivalence of each level's netlist with the RTL
include tools/equiv.mk

# Scan flush of each level's netlist; isolation test and clamp check on the top's netlist
include tools/iso.mk

# Four-state reset test of both levels, on the RTL and each level's netlist, and its failing case
include tools/reset.mk

# CI proves both routed levels and the placed top. The placed top runs first, because both top proofs share one
# folder and the routed one's should stay.
.PHONY: equiv-top-placed

equiv-top-placed:
	$(MAKE) --no-print-directory equiv-top NETLIST_STAGE=placed

TEST_STAGES += equiv-slice equiv-top-placed equiv-top

# The project's own layout figures, and their failing cases
include mk/measure.mk

TEST_STAGES += measure measure-bad

# Bump feeds, stacked IR drop and idle power, and the stacked IR script's failing cases
include mk/power.mk

TEST_STAGES += power-sources-bad stacked-ir-bad clamps-netlist clamps-netlist-bad iso-netlist scan-flush scan-flush-bad reset-test reset-test-bad

# Testability measures of the synthesised netlists, and the script's failing cases
include mk/scoap.mk

TEST_STAGES += scoap-bad

# Flat timing of the top with its four slices, and its failing cases (both read the routed levels)
include mk/flat.mk

# The failing cases of flat timing and of the whole block's idle power; the runs themselves belong to make signoff
TEST_STAGES += flat-timing-bad idle-power-block-bad

# SRAM derates against the kit's spread, and the slack of the SRAMs' paths on the routed levels
include mk/sram.mk

TEST_STAGES += sram-derates sram-derates-bad

# Router markers, wiring faults and negative slack of the routed levels against the pending list
include mk/routed.mk

# Hand-off views of both routed levels, and the whole sign-off with the project's own checks
include mk/handoff.mk
include mk/signoff.mk

# The hand-off SDC check's failing cases; the check itself runs in every make handoff
TEST_STAGES += handoff-sdc-bad
