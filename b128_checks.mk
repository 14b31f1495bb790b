# the derivative's own checks, as the low-power revision's: scan shift through every chain of its stitched and final
# netlist, then through stitched copies with chain 2 cut and chain 3 crossed; known outputs on its synthesized and
# final netlist, then on its RTL with the probe scrambler never loaded; the floorplan check on its placed and final
# DEF, then on the low-power revision's final layout, which must fail on its outline. Each broken copy must fail.
# Its netlists hold its own macros, whose simulation models MACROS names
BD := $(DFT)/b128
.PHONY: b128-checks
b128-checks: MACROS := $(B128_MACROS)
b128-checks: $(B128)/5_stitch.odb $(B128)/final/$(TOP).odb $(B128)/src/applied.txt $(LP)/final/$(TOP).def tests/scan/scan_tb.sv \
    tests/xprop/xprop_tb.sv scripts/check_floorplan.py $(B128_SETTINGS)
	rm -rf $(BD) && mkdir -p $(BD)/bad
	cp $(B128)/reports/scan_chains.txt $(BD)/scan_chains.txt
	cp $(B128)/5_stitch.v $(BD)/stitch.v
	cp $(B128)/final/$(TOP).v $(BD)/final.v
	cp $(B128)/synth/$(TOP).v $(BD)/synth.v
	$(call simulate,scan_tb,$(BD)/stitch.v tests/scan/scan_tb.sv,$(BD)/scan_stitch.log,+chains=$(BD)/scan_chains.txt)
	$(call simulate,scan_tb,$(BD)/final.v tests/scan/scan_tb.sv,$(BD)/scan_final.log,+chains=$(BD)/scan_chains.txt)
	sed 's/\.SCD(scan_in\[2\])/.SCD()/' $(BD)/stitch.v > $(BD)/scan_cut.v
	! cmp -s $(BD)/stitch.v $(BD)/scan_cut.v || { echo "$(BD)/stitch.v: no scan input of chain 2 to cut"; exit 1; }
	$(call simulate_fails,scan_tb,$(BD)/scan_cut.v tests/scan/scan_tb.sv,$(BD)/scan_cut.log,+chains=$(BD)/scan_chains.txt,FAIL chain 2: scan_out is x)
	sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' $(BD)/stitch.v > $(BD)/scan_crossed.v
	! cmp -s $(BD)/stitch.v $(BD)/scan_crossed.v || { echo "$(BD)/stitch.v: no scan input of chain 3 to cross"; exit 1; }
	$(call simulate_fails,scan_tb,$(BD)/scan_crossed.v tests/scan/scan_tb.sv,$(BD)/scan_crossed.log,+chains=$(BD)/scan_chains.txt,FAIL chain 3: scan_out differs)
	$(call simulate,xprop_tb,$(BD)/synth.v tests/xprop/xprop_tb.sv,$(BD)/xprop_synth.log)
	$(call simulate,xprop_tb,$(BD)/final.v tests/xprop/xprop_tb.sv,$(BD)/xprop_final.log)
	sed "s/state <= {seed\[22:1\], 1'b1};/state <= state;/" $(B128)/src/rtl/dcal_probe.sv > $(BD)/bad/dcal_probe.sv
	! cmp -s $(B128)/src/rtl/dcal_probe.sv $(BD)/bad/dcal_probe.sv || { echo "$(B128)/src/rtl/dcal_probe.sv: no scrambler load to break"; exit 1; }
	$(call simulate_fails,xprop_tb,$(patsubst $(B128)/src/rtl/dcal_probe.sv,$(BD)/bad/dcal_probe.sv,$(B128_RTL)) tests/xprop/xprop_tb.sv,$(BD)/xprop_bad.log,,prb_data is)
	python3 scripts/check_floorplan.py --def $(B128)/6_place.def --settings $(B128_SETTINGS) > $(BD)/check_floorplan_place.txt \
	  || { grep -v '^pass' $(BD)/check_floorplan_place.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(B128)/final/$(TOP).def --settings $(B128_SETTINGS) > $(BD)/check_floorplan_final.txt \
	  || { grep -v '^pass' $(BD)/check_floorplan_final.txt; exit 1; }
	! python3 scripts/check_floorplan.py --def $(LP)/final/$(TOP).def --settings $(B128_SETTINGS) > $(BD)/check_floorplan_lp.txt
	grep -m 1 'FAIL  die ' $(BD)/check_floorplan_lp.txt
	grep -h '^chain .* on \|^checked' $(BD)/scan_stitch.log $(BD)/scan_final.log $(BD)/xprop_synth.log $(BD)/xprop_final.log
	grep -h 'utilization' $(BD)/check_floorplan_place.txt $(BD)/check_floorplan_final.txt
	tail -n 1 $(BD)/check_floorplan_place.txt $(BD)/check_floorplan_final.txt

# the derivative's spare map, as the low-power revision's: its spares held to its own placed design, then a copy of
# its layout without the same group, which lies in the canceller channel here, and which must fail
.PHONY: spare-map-b128
spare-map-b128: $(B128)/final/$(TOP).def $(B128)/6_place.odb scripts/spare_map.py $(B128_SETTINGS)
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(B128)/final/$(TOP).def --placed $(B128)/6_place.def --settings $(B128_SETTINGS) \
	  --revision "128-bin derivative" --out $(SPARE_MAP)/spares_b128.txt
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; if (inside && /^    - $(SPARE_REMOVED)/) removed++; next } \
	  /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } inside && /^    - $(SPARE_REMOVED)/ { next } { print }' \
	  $(B128)/final/$(TOP).def $(B128)/final/$(TOP).def > $(SPARE_MAP)/group_removed_b128.def
	! cmp -s $(B128)/final/$(TOP).def $(SPARE_MAP)/group_removed_b128.def || { echo "$(B128)/final/$(TOP).def: no group $(SPARE_REMOVED) to remove"; exit 1; }
	! python3 scripts/spare_map.py --def $(SPARE_MAP)/group_removed_b128.def --settings $(B128_SETTINGS) --revision "128-bin derivative" \
	  --out $(SPARE_MAP)/group_removed_b128.txt > $(SPARE_MAP)/group_removed_b128.log 2>&1
	grep -m 1 'from the nearest spare group .*, over the reach of' $(SPARE_MAP)/group_removed_b128.log
	head -2 $(SPARE_MAP)/spares_b128.txt

# hand-off views of the derivative and their check against the block. The rules are written with its own settings
# and macro LEFs in place of the base's, which are put back afterwards; the recipes that read SETTINGS when they run
# get the derivative's by target
KEPT_SETTINGS := $(SETTINGS)
KEPT_CELL_LEFS := $(CELL_LEFS)
KEPT_LEF_CHECK := $(LEF_CHECK)
KEPT_FLOW_COMMON := $(FLOW_COMMON)
SETTINGS := $(B128_SETTINGS)
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach m,$(B128_MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
LEF_CHECK := --tech-lef $(TECH_LEF) --cells $(CELL_LEFS) --closed $(LEF_CLOSED) --free TopMetal2
FLOW_COMMON := flow/common.tcl $(SETTINGS) $(SDC_FILES) $(filter-out $(SDC_FILES),$(ECO_SDC))
$(eval $(call views,b128,$(B128)/final,$(ECO_SDC)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_check,b128,$(mode))))
SETTINGS := $(KEPT_SETTINGS)
CELL_LEFS := $(KEPT_CELL_LEFS)
LEF_CHECK := $(KEPT_LEF_CHECK)
FLOW_COMMON := $(KEPT_FLOW_COMMON)
$(V)/b128/%: SETTINGS := $(B128_SETTINGS)

.PHONY: b128-views
b128-views: $(addprefix $(V)/b128/,$(VIEW_FILES) pins.txt)

# the derivative's clocks, as the low-power revision's, with its estimate macros, which the useful skew step clocks
# early, reported apart
BCK := $(B128)/clocks
.PHONY: b128-clocks
b128-clocks: clock_report = DCAL_BUILD=$(B128) DCAL_SETTINGS=$(B128_SETTINGS) DCAL_SDC=$(ECO_SDC) DCAL_DB=$(1) DCAL_CORNER=$(2) \
  DCAL_VIEWS=$(V)/b128 DCAL_OUT=$(BCK)/$(3).txt $(call timer,$(BCK)/$(3).log,scripts/clock_report.tcl)
b128-clocks: $(B128)/final/$(TOP).odb $(foreach corner,$(VIEW_CORNERS),$(V)/b128/$(TOP)_$(corner).spef) scripts/clock_report.tcl \
    $(B128_SETTINGS) $(ECO_SDC)
	rm -rf $(BCK) $(B128)/reports/clocks.txt && mkdir -p $(BCK)
	( $(call clock_report,$(B128)/6_place.odb,slow,no_tree) ) > $(BCK)/no_tree.out 2>&1; \
	  test ! -e $(BCK)/no_tree.txt && grep -m 1 'ERROR: clk has no clock tree' $(BCK)/no_tree.log \
	  || { echo "the clock report passed a database without a clock tree"; exit 1; }
	for corner in slow fast; do \
	  $(call clock_report,$(B128)/final/$(TOP).odb,$$corner,$$corner) || exit 1; \
	  tail -n 1 $(BCK)/$$corner.txt | grep -qx "end of the $$corner corner" || { echo "$(BCK)/$$corner.txt is missing or cut short"; exit 1; }; \
	done
	cat $(BCK)/slow.txt $(BCK)/fast.txt > $(B128)/reports/clocks.txt.new
	mv $(B128)/reports/clocks.txt.new $(B128)/reports/clocks.txt
	cat $(B128)/reports/clocks.txt

# the stricter antenna deck on the derivative's layout
.PHONY: b128-antenna-strict
b128-antenna-strict: $(B128)/final/$(TOP).gds
	$(MAKE) antenna-strict ANTENNA_GDS=$(B128)/final/$(TOP).gds ANTENNA_OUT=build/antenna-b128
