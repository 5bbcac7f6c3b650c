# Isolation test and clamp check on a netlist of the top, and the scan flush of each level's netlist
# Included at the end of the Makefile; needs BUILD, PNR, NETLIST_sge_slice and NETLIST_sge_top.

$(if $(NETLIST_sge_slice),,$(error tools/iso.mk needs NETLIST_sge_slice))
$(if $(NETLIST_sge_top),,$(error tools/iso.mk needs NETLIST_sge_top))

ISO_NETLIST := $(BUILD)/iso_netlist
ISO_SEEDS ?= 1 2 3 4

# The top's netlist for the isolation test and the clamp check
ISO_TOP_NETLIST ?= $(NETLIST_sge_top)

# Build folder of one netlist: build/pnr/sge_top/placed.v runs in build/iso_netlist/pnr_sge_top_placed.
iso_folder = $(ISO_NETLIST)/$(subst /,_,$(patsubst $(BUILD)/%.v,%,$(1)))
ISO_FOLDER := $(call iso_folder,$(ISO_TOP_NETLIST))

.PHONY: iso-netlist clamps-netlist clamps-netlist-bad scan-flush scan-flush-bad

# Four-state isolation test: the top's cells from the kit's models, the slices as their RTL
iso-netlist: $(ISO_TOP_NETLIST)
	SEEDS="$(ISO_SEEDS)" tools/iso/run_iso.sh --netlist $< --out $(ISO_FOLDER)

# Every slice output reaching the top passes a clamp that the UPF names, with its value and enable
clamps-netlist: $(ISO_TOP_NETLIST)
	python3 scripts/check_clamps.py --netlist $< --build $(ISO_FOLDER)/clamps

# The netlist with one clamp taken out must fail the check on that slice output and on the missing clamp.
CLAMP_DROPPED := u_iso/g_s1_rs_out_data[17]/u_cell
CLAMP_DROPPED_OUTPUT := u_slice1/rs_out_data[17]

clamps-netlist-bad: $(ISO_TOP_NETLIST)
	@mkdir -p $(ISO_FOLDER)/dropped
	python3 scripts/drop_clamp.py $< $(ISO_FOLDER)/dropped/netlist.v --clamp '$(CLAMP_DROPPED)'
	@status=0; python3 scripts/check_clamps.py --netlist $(ISO_FOLDER)/dropped/netlist.v \
	  --build $(ISO_FOLDER)/dropped/clamps > $(ISO_FOLDER)/dropped/check.log 2>&1 || status=$$?; \
	tail -1 $(ISO_FOLDER)/dropped/check.log; \
	if [ $$status -ne 0 ] && grep -qF 'FAIL  $(CLAMP_DROPPED_OUTPUT): reaches' $(ISO_FOLDER)/dropped/check.log \
	  && grep -qF 'names $(subst /,.,$(CLAMP_DROPPED)), which is not in the design' $(ISO_FOLDER)/dropped/check.log; then \
	  echo "the check failed the netlist without $(CLAMP_DROPPED), as it must"; \
	else \
	  echo "the check did not fail $(CLAMP_DROPPED_OUTPUT) in the netlist without $(CLAMP_DROPPED)"; exit 1; \
	fi

# Scan flush of each level's netlist in shift mode
# The chains are stitched after the first global placement and not again, so the placed chain lists hold.
SCAN := $(BUILD)/scan
SCAN_RUN := tools/scan/run_scan.sh
SCAN_CHAINS_sge_slice := $(PNR)/sge_slice/scan_chains.txt
SCAN_CHAINS_sge_top := $(PNR)/sge_top/scan_chains.txt

# Build folder of one level's run: build/scan/sge_slice_placed, build/scan/sge_slice_final
scan_folder = $(SCAN)/$(1)_$(notdir $(basename $(NETLIST_$(1))))

# The top's run takes the slice's netlist into all four slices and checks their chains beside the top's own.
SCAN_SLICES := $(NETLIST_sge_slice) $(SCAN_CHAINS_sge_slice)

scan-flush: $(NETLIST_sge_slice) $(NETLIST_sge_top)
	$(SCAN_RUN) sge_slice $(NETLIST_sge_slice) $(SCAN_CHAINS_sge_slice) $(call scan_folder,sge_slice)
	$(SCAN_RUN) sge_top $(NETLIST_sge_top) $(SCAN_CHAINS_sge_top) $(call scan_folder,sge_top) $(SCAN_SLICES)

# Two cut chains of the slice must fail the flush, and no other chain: one at the scan input of the 9,600th scan
# flop, one at the scan mux of the 300th reset flop on a chain.
SCAN_CUTS := scan:9600 reset:300
SCAN_CUT_FOLDER = $(call scan_folder,sge_slice)_cut

# A top whose slices take their reset from the power controller's flop, not held off by scan_mode, must fail the
# slice chains alone.
SCAN_BYPASS_FOLDER = $(call scan_folder,sge_top)_slice_reset

scan-flush-bad: $(NETLIST_sge_slice) $(NETLIST_sge_top)
	@rm -f $(SCAN_CUT_FOLDER)/run.log $(SCAN_BYPASS_FOLDER)/run.log
	@status=0; $(SCAN_RUN) sge_slice $(NETLIST_sge_slice) $(SCAN_CHAINS_sge_slice) $(SCAN_CUT_FOLDER) $(SCAN_CUTS) || status=$$?; \
	cuts=$$(wc -l < $(SCAN_CUT_FOLDER)/cut_chains.txt); missing=0; \
	for chain in $$(cat $(SCAN_CUT_FOLDER)/cut_chains.txt); do \
	  grep -F "clk chain $$chain: " $(SCAN_CUT_FOLDER)/run.log | grep -q ": FAIL$$" || missing=$$((missing + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$cuts -eq 2 ] && [ $$missing -eq 0 ] \
	  && grep -q "^scan flush sge_slice: $$cuts chains FAIL" $(SCAN_CUT_FOLDER)/run.log; then \
	  echo "the flush failed the $$cuts cut chains and no other, as it must"; \
	else \
	  echo "the flush did not fail the cut chains alone"; exit 1; \
	fi
	@mkdir -p $(SCAN_BYPASS_FOLDER)
	python3 tb/scan/reconnect_slice_reset.py $(NETLIST_sge_top) $(SCAN_BYPASS_FOLDER)/bypassed.v
	@status=0; $(SCAN_RUN) sge_top $(SCAN_BYPASS_FOLDER)/bypassed.v $(SCAN_CHAINS_sge_top) $(SCAN_BYPASS_FOLDER) $(SCAN_SLICES) \
	  || status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq "^scan flush sge_top: 0 top chains FAIL, [1-9][0-9]* slice chains FAIL" \
	  $(SCAN_BYPASS_FOLDER)/run.log; then \
	  echo "the flush failed the slice chains of the top whose slices reset from the power controller, as it must"; \
	else \
	  echo "the flush did not fail the slice chains alone on the top whose slices reset from the power controller"; exit 1; \
	fi
