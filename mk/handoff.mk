# Hand-off of each routed level to build/handoff/LEVEL
# Included by the Makefile after the layout rules, whose folders, corners and stamp it uses.

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := sge_slice sge_top
HANDOFF_LOGS := $(HANDOFF)/logs

MODES_sge_slice := func shift
MODES_sge_top := func iso shift

# Layout run of each level as runs/runs.csv names it, for the manifest
# make handoff HANDOFF_RUN_sge_top='2026-12-24_sge_top_route run 7'
HANDOFF_RUN_sge_slice ?=
HANDOFF_RUN_sge_top ?=

# Commit of the checkout, marked when tracked or new files differ from it
handoff_commit = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)

.PHONY: handoff

handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/MANIFEST.txt)

# Timing views of the routed top, one session a corner
TOP_VIEWS := $(CORNERS:%=$(TOP_LAYOUT)/sge_top_%.lib)

$(STAMPS)/layout-views-sge_top.sha256: $(TOP_PNR)/final.odb $(SLICE_VIEWS) FORCE
	$(call stamp,$(TOP_PNR)/final.odb $(SLICE_VIEWS) $(VIEWS) $(LEVEL_SDC_sge_top) flow/sge_top/setup.tcl flow/lib/views.tcl $(STAGE_LIBRARY),$(PNR_SETTINGS))

$(TOP_VIEWS): $(TOP_LAYOUT)/sge_top_%.lib: $(STAMPS)/layout-views-sge_top.sha256
	VIEW_LEVEL=sge_top VIEW_STAGE=final VIEW_CORNER=$* $(call place_and_route,flow/lib/views.tcl,$(TOP_LAYOUT)/views_$*.log)

# Views of the blocks that a level holds
HANDOFF_BLOCKS_sge_slice :=
HANDOFF_BLOCKS_sge_top := $(SLICE_VIEWS)

# Files of one level: $(call handoff_files,LEVEL)
# Each mode has an SDC per corner, because the register nearest the mean clock arrival differs by corner.
handoff_sdc = $(foreach mode,$(MODES_$(1)),$(CORNERS:%=$(1)_$(mode)_%.sdc))
handoff_files = $(1).gds $(1).lef $(1).v $(CORNERS:%=$(1)_%.lib) $(CORNERS:%=$(1)_%.spef) $(call handoff_sdc,$(1))
handoff_arrivals = $(foreach mode,$(MODES_$(1)),$(CORNERS:%=$(HANDOFF_LOGS)/$(1)_$(mode)_%_arrival.txt))

CHECK_HANDOFF_SDC := python3 scripts/check_handoff_sdc.py

# Rules of one level: $(call handoff_level,LEVEL)
define handoff_level
# Layout, abstract, netlist and timing views, as the flow wrote them
$(STAMPS)/handoff-copies-$(1).sha256: $(LAYOUT)/$(1)/final.gds $(LAYOUT)/$(1)/$(1).lef $(LAYOUT)/$(1)/final.v $(CORNERS:%=$(LAYOUT)/$(1)/$(1)_%.lib) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),)

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) &: $(STAMPS)/handoff-copies-$(1).sha256
	@mkdir -p $(HANDOFF)/$(1)
	cp $(LAYOUT)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(LAYOUT)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(LAYOUT)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(CORNERS:%=$(LAYOUT)/$(1)/$(1)_%.lib) $(HANDOFF)/$(1)/

# Parasitics, one session a corner
$(STAMPS)/handoff-spef-$(1).sha256: $(PNR)/$(1)/final.odb $(HANDOFF_BLOCKS_$(1)) FORCE
	$$(call stamp,$(PNR)/$(1)/final.odb $(HANDOFF_BLOCKS_$(1)) $$(VIEWS) flow/$(1)/setup.tcl flow/lib/spef.tcl $$(STAGE_LIBRARY),$$(PNR_SETTINGS))

$(HANDOFF)/$(1)/$(1)_%.spef: $(STAMPS)/handoff-spef-$(1).sha256
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	SPEF_LEVEL=$(1) SPEF_CORNER=$$* SPEF_FILE=$$@ $$(call place_and_route,flow/lib/spef.tcl,$(HANDOFF_LOGS)/$(1)_spef_$$*.log)

# Stamp of the reference registers' sessions, whose rules follow the level's
$(STAMPS)/handoff-arrival-$(1).sha256: $(PNR)/$(1)/final.odb $(HANDOFF_BLOCKS_$(1)) FORCE
	$$(call stamp,$(PNR)/$(1)/final.odb $(HANDOFF_BLOCKS_$(1)) $$(VIEWS) $(LEVEL_SDC_$(1)) flow/$(1)/setup.tcl flow/lib/handoff_arrival.tcl $$(STAGE_LIBRARY),$$(PNR_SETTINGS))

# Constraints of each mode and corner: the files that it sources from constraints/ inlined, and the reference pins
# written in, so that nothing outside the hand-off is read
$(STAMPS)/handoff-sdc-$(1).sha256: FORCE
	$$(call stamp,$(LEVEL_SDC_$(1)) flow/lib/stages.tcl flow/lib/handoff_sdc.tcl,)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_LOGS)/$(1)_%_arrival.txt $(STAMPS)/handoff-sdc-$(1).sha256
	@mkdir -p $(HANDOFF)/$(1)
	stem=$$*; tclsh flow/lib/handoff_sdc.tcl $(1) $$$${stem%_*} $$$${stem##*_} $$< $$@

# Manifest, written again for a new commit or run name
# SDC files that an earlier hand-off wrote and this one does not are removed first, and the check then reads every
# SDC in the folder.
$(STAMPS)/handoff-manifest-$(1).sha256: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) FORCE
	$$(call stamp,$(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) $(call handoff_arrivals,$(1)) $(PNR)/$(1)/final.odb $(PNR)/$(1)/finish.log,$$(handoff_commit) $$(HANDOFF_RUN_$(1)))

$(HANDOFF)/$(1)/MANIFEST.txt: $(STAMPS)/handoff-manifest-$(1).sha256
	rm -f $$(filter-out $(addprefix $(HANDOFF)/$(1)/,$(call handoff_sdc,$(1))),$$(wildcard $(HANDOFF)/$(1)/*.sdc))
	$(CHECK_HANDOFF_SDC) $(HANDOFF)/$(1)
	$$(call write_manifest,$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Reference registers of one level at one corner, each mode in a session of its own, on the hand-off's SPEF:
# $(call handoff_arrival,LEVEL,CORNER)
define handoff_arrival
$(HANDOFF_LOGS)/$(1)_%_$(2)_arrival.txt: $(STAMPS)/handoff-arrival-$(1).sha256 $(HANDOFF)/$(1)/$(1)_$(2).spef
	@mkdir -p $(HANDOFF_LOGS)
	ARRIVAL_LEVEL=$(1) ARRIVAL_MODE=$$* ARRIVAL_CORNER=$(2) ARRIVAL_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef ARRIVAL_FILE=$$@ \
	  $$(call place_and_route,flow/lib/handoff_arrival.tcl,$(HANDOFF_LOGS)/$(1)_$$*_$(2)_arrival.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_arrival,$(level),$(corner)))))

# Manifest of one level: $(call write_manifest,LEVEL)
# The commit is read again here, so that a checkout that git cannot read stops the rule.
define write_manifest
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	database=$(PNR)/$(1)/final.odb; \
	finish=$$(grep -h '^final:' $(PNR)/$(1)/finish.log) || { echo "no final: line in $(PNR)/$(1)/finish.log"; exit 1; }; \
	{ \
	  echo "$(1) hand-off"; \
	  echo; \
	  echo "Commit: $$commit"; \
	  echo "Layout run: $(or $(HANDOFF_RUN_$(1)),not named (runs/runs.csv lists the runs))"; \
	  echo "Final database: $$database of $$(date -u -r $$database '+%Y-%m-%d %H:%M UTC'), sha256 $$(sha256sum < $$database | cut -c1-64)"; \
	  echo "$$finish" | sed 's/^/Finish: /'; \
	  echo; \
	  echo "Each $(1)_MODE_CORNER.sdc holds one mode's constraints for one corner and sources nothing. Its port"; \
	  echo "budgets count from the register that the routed clock tree put nearest the mean clock arrival at that"; \
	  echo "corner, named by -reference_pin, and its clocks are propagated."; \
	  echo; \
	  printf '%-28s  %-64s  %s\n' File sha256 Contents; \
	  for file in $(call handoff_files,$(1)); do \
	    kind=$${file##*_}; kind=$${kind%.*}; stem=$${file%_*}; mode=$${stem##*_}; \
	    case $$file in \
	      *.gds) what="layout (GDS) with the kit's cells and any blocks merged in";; \
	      *.lef) what="abstract (LEF) of the routed level";; \
	      *.v) what="routed netlist (Verilog) without taps and fillers";; \
	      *.lib) what="timing view (Liberty) at the $$kind corner on extracted wires";; \
	      *.spef) what="parasitics (SPEF) at the $$kind corner from the kit's extraction rules";; \
	      *.sdc) what="constraints of the $$mode mode at the $$kind corner, standing alone";; \
	    esac; \
	    printf '%-28s  %s  %s\n' $$file $$(sha256sum < $(HANDOFF)/$(1)/$$file | cut -c1-64) "$$what"; \
	  done; \
	  echo; \
	  echo "Reference registers of the port budgets, with their clock latency from the block's clock pin and the"; \
	  echo "mean latency of the clock's registers (ps):"; \
	  echo; \
	  printf '%-6s  %-8s  %-5s  %8s  %8s  %s\n' Mode Corner Clock Latency Mean Pin; \
	  for mode in $(MODES_$(1)); do \
	    for corner in $(CORNERS); do \
	      while read clock pin latency mean; do \
	        printf '%-6s  %-8s  %-5s  %8s  %8s  %s\n' $$mode $$corner $$clock $$latency $$mean "$$pin"; \
	      done < $(HANDOFF_LOGS)/$(1)_$${mode}_$${corner}_arrival.txt || exit 1; \
	    done; \
	  done; \
	} > $@.new && mv $@.new $@
	@cat $@
endef

# Failing cases of the hand-off SDC check: each case, the exit code and the line that the check must give
.PHONY: handoff-sdc-bad

HANDOFF_SDC_CASES := outside:1:'sources \.\./helpers/sdc\.tcl, outside the folder' \
  variable:1:"can't be resolved" mean:1:'calls at_mean_arrival' missing:1:'which is missing' \
  empty:1:'FAIL .*no SDC' good:0:'PASS .*2 SDC files'

handoff-sdc-bad:
	@status=0; \
	for case in $(HANDOFF_SDC_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; code=$${rest%%:*}; expected=$${rest#*:}; \
	  output=$$($(CHECK_HANDOFF_SDC) tests/cases/handoff_sdc_$$name 2>&1); exit_code=$$?; \
	  echo "$$output"; \
	  if [ $$exit_code -eq $$code ] && echo "$$output" | grep -Eq "$$expected"; then \
	    echo "handoff_sdc_$$name: exit $$exit_code, as it must"; \
	  else \
	    echo "handoff_sdc_$$name: exit $$exit_code, expected $$code and '$$expected'"; status=1; \
	  fi; \
	done; \
	exit $$status
