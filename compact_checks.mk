# the compact part's own checks, as the re-spin's: scan shift through every chain of its stitched and final netlist,
# then through stitched copies with chain 2 cut and chain 3 crossed; known outputs on its synthesized and final
# netlist, then on its RTL with the probe scrambler never loaded; the floorplan check on its placed, treed and final
# DEF, then on the re-spin's final layout, which must fail on its outline. Each broken copy must fail
CD := $(DFT)/compact
.PHONY: compact-checks
compact-checks: $(CP)/5_stitch.odb $(CP)/7_cts.odb $(CP)/final/$(TOP).odb $(LP)/src/applied.txt $(LP)/final/$(TOP).def tests/scan/scan_tb.sv \
    tests/xprop/xprop_tb.sv scripts/check_floorplan.py $(COMPACT_SETTINGS)
	rm -rf $(CD) && mkdir -p $(CD)/bad
	cp $(CP)/reports/scan_chains.txt $(CD)/scan_chains.txt
	cp $(CP)/5_stitch.v $(CD)/stitch.v
	cp $(CP)/final/$(TOP).v $(CD)/final.v
	cp $(CP)/synth/$(TOP).v $(CD)/synth.v
	$(call simulate,scan_tb,$(CD)/stitch.v tests/scan/scan_tb.sv,$(CD)/scan_stitch.log,+chains=$(CD)/scan_chains.txt)
	$(call simulate,scan_tb,$(CD)/final.v tests/scan/scan_tb.sv,$(CD)/scan_final.log,+chains=$(CD)/scan_chains.txt)
	sed 's/\.SCD(scan_in\[2\])/.SCD()/' $(CD)/stitch.v > $(CD)/scan_cut.v
	! cmp -s $(CD)/stitch.v $(CD)/scan_cut.v || { echo "$(CD)/stitch.v: no scan input of chain 2 to cut"; exit 1; }
	$(call simulate_fails,scan_tb,$(CD)/scan_cut.v tests/scan/scan_tb.sv,$(CD)/scan_cut.log,+chains=$(CD)/scan_chains.txt,FAIL chain 2: scan_out is x)
	sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' $(CD)/stitch.v > $(CD)/scan_crossed.v
	! cmp -s $(CD)/stitch.v $(CD)/scan_crossed.v || { echo "$(CD)/stitch.v: no scan input of chain 3 to cross"; exit 1; }
	$(call simulate_fails,scan_tb,$(CD)/scan_crossed.v tests/scan/scan_tb.sv,$(CD)/scan_crossed.log,+chains=$(CD)/scan_chains.txt,FAIL chain 3: scan_out differs)
	$(call simulate,xprop_tb,$(CD)/synth.v tests/xprop/xprop_tb.sv,$(CD)/xprop_synth.log)
	$(call simulate,xprop_tb,$(CD)/final.v tests/xprop/xprop_tb.sv,$(CD)/xprop_final.log)
	sed "s/state <= {seed\[22:1\], 1'b1};/state <= state;/" $(LP)/src/rtl/dcal_probe.sv > $(CD)/bad/dcal_probe.sv
	! cmp -s $(LP)/src/rtl/dcal_probe.sv $(CD)/bad/dcal_probe.sv || { echo "$(LP)/src/rtl/dcal_probe.sv: no scrambler load to break"; exit 1; }
	$(call simulate_fails,xprop_tb,$(patsubst $(LP)/src/rtl/dcal_probe.sv,$(CD)/bad/dcal_probe.sv,$(LP_RTL)) tests/xprop/xprop_tb.sv,$(CD)/xprop_bad.log,,prb_data is)
	python3 scripts/check_floorplan.py --def $(CP)/6_place.def --settings $(COMPACT_SETTINGS) > $(CD)/check_floorplan_place.txt \
	  || { grep -v '^pass' $(CD)/check_floorplan_place.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(CP)/7_cts.def --settings $(COMPACT_SETTINGS) > $(CD)/check_floorplan_cts.txt \
	  || { grep -v '^pass' $(CD)/check_floorplan_cts.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(CP)/final/$(TOP).def --settings $(COMPACT_SETTINGS) > $(CD)/check_floorplan_final.txt \
	  || { grep -v '^pass' $(CD)/check_floorplan_final.txt; exit 1; }
	! python3 scripts/check_floorplan.py --def $(LP)/final/$(TOP).def --settings $(COMPACT_SETTINGS) > $(CD)/check_floorplan_lp.txt
	grep -m 1 'FAIL  die ' $(CD)/check_floorplan_lp.txt
	grep -h '^chain .* on \|^checked' $(CD)/scan_stitch.log $(CD)/scan_final.log $(CD)/xprop_synth.log $(CD)/xprop_final.log
	grep -h 'utilization' $(CD)/check_floorplan_place.txt $(CD)/check_floorplan_cts.txt $(CD)/check_floorplan_final.txt
	tail -n 1 $(CD)/check_floorplan_place.txt $(CD)/check_floorplan_cts.txt $(CD)/check_floorplan_final.txt

# the compact part's spare map, as the re-spin's: its spares held to its own placed design, then a copy of its layout
# without the same group, which must fail
.PHONY: spare-map-compact
spare-map-compact: $(CP)/final/$(TOP).def $(CP)/6_place.odb scripts/spare_map.py $(COMPACT_SETTINGS)
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(CP)/final/$(TOP).def --placed $(CP)/6_place.def --settings $(COMPACT_SETTINGS) \
	  --revision "compact revision" --out $(SPARE_MAP)/spares_compact.txt
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; if (inside && /^    - $(SPARE_REMOVED)/) removed++; next } \
	  /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } inside && /^    - $(SPARE_REMOVED)/ { next } { print }' \
	  $(CP)/final/$(TOP).def $(CP)/final/$(TOP).def > $(SPARE_MAP)/group_removed_compact.def
	! cmp -s $(CP)/final/$(TOP).def $(SPARE_MAP)/group_removed_compact.def || { echo "$(CP)/final/$(TOP).def: no group $(SPARE_REMOVED) to remove"; exit 1; }
	! python3 scripts/spare_map.py --def $(SPARE_MAP)/group_removed_compact.def --settings $(COMPACT_SETTINGS) --revision "compact revision" \
	  --out $(SPARE_MAP)/group_removed_compact.txt > $(SPARE_MAP)/group_removed_compact.log 2>&1
	grep -m 1 'from the nearest spare group .*, over the reach of' $(SPARE_MAP)/group_removed_compact.log
	head -2 $(SPARE_MAP)/spares_compact.txt

# hand-off views of the compact part and their check against the block. The rules are written with its own settings in
# place of the base's, which are put back afterwards; the recipes that read SETTINGS when they run get the compact
# part's by target
KEPT_SETTINGS := $(SETTINGS)
KEPT_FLOW_COMMON := $(FLOW_COMMON)
SETTINGS := $(COMPACT_SETTINGS)
FLOW_COMMON := flow/common.tcl $(SETTINGS) $(SDC_FILES) $(filter-out $(SDC_FILES),$(ECO_SDC))
$(eval $(call views,compact,$(CP)/final,$(ECO_SDC)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_check,compact,$(mode))))
SETTINGS := $(KEPT_SETTINGS)
FLOW_COMMON := $(KEPT_FLOW_COMMON)
$(V)/compact/%: SETTINGS := $(COMPACT_SETTINGS)

.PHONY: compact-views
compact-views: $(addprefix $(V)/compact/,$(VIEW_FILES) pins.txt)
view-check: $(foreach mode,$(VIEW_MODES),$(V)/compact/check/$(mode)/compare.txt)

# the compact part's clocks, as the re-spin's, with its macros, which the early clock step clocks early, reported apart
CCK := $(CP)/clocks
.PHONY: compact-clocks
compact-clocks: clock_report = DCAL_BUILD=$(CP) DCAL_SETTINGS=$(COMPACT_SETTINGS) DCAL_SDC=$(ECO_SDC) DCAL_DB=$(1) DCAL_CORNER=$(2) \
  DCAL_VIEWS=$(V)/compact DCAL_OUT=$(CCK)/$(3).txt $(call timer,$(CCK)/$(3).log,scripts/clock_report.tcl)
compact-clocks: $(CP)/final/$(TOP).odb $(foreach corner,$(VIEW_CORNERS),$(V)/compact/$(TOP)_$(corner).spef) scripts/clock_report.tcl \
    $(COMPACT_SETTINGS) $(ECO_SDC)
	rm -rf $(CCK) $(CP)/reports/clocks.txt && mkdir -p $(CCK)
	( $(call clock_report,$(CP)/6_place.odb,slow,no_tree) ) > $(CCK)/no_tree.out 2>&1; \
	  test ! -e $(CCK)/no_tree.txt && grep -m 1 'ERROR: clk has no clock tree' $(CCK)/no_tree.log \
	  || { echo "the clock report passed a database without a clock tree"; exit 1; }
	for corner in slow fast; do \
	  $(call clock_report,$(CP)/final/$(TOP).odb,$$corner,$$corner) || exit 1; \
	  tail -n 1 $(CCK)/$$corner.txt | grep -qx "end of the $$corner corner" || { echo "$(CCK)/$$corner.txt is missing or cut short"; exit 1; }; \
	done
	cat $(CCK)/slow.txt $(CCK)/fast.txt > $(CP)/reports/clocks.txt.new
	mv $(CP)/reports/clocks.txt.new $(CP)/reports/clocks.txt
	cat $(CP)/reports/clocks.txt

# the stricter antenna deck on the compact part's layout
.PHONY: compact-antenna-strict
compact-antenna-strict: $(CP)/final/$(TOP).gds
	$(MAKE) antenna-strict ANTENNA_GDS=$(CP)/final/$(TOP).gds ANTENNA_OUT=build/antenna-compact
