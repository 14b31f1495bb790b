# the 128-bin derivative: the low-power revision's copy with the unit patches of b128/rtl and the bench patch put over
# it, in a build folder of its own; a patch taken out leaves no newer file behind, so the copy follows a sum of the list
# and its contents
B128 := build/b128
B128_PATCHES := $(sort $(wildcard b128/rtl/*.patch))
B128_BENCH_PATCH := $(wildcard b128/bench.patch)
B128_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
.PHONY: b128-src

b128-src: $(B128)/src/applied.txt

$(B128)/sums/patches.sum: FORCE
	@mkdir -p $(@D)
	@{ echo 'patches: $(B128_PATCHES) $(B128_BENCH_PATCH)'; sha256sum /dev/null $(B128_PATCHES) $(B128_BENCH_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B128)/src/applied.txt: $(LP)/src/applied.txt $(B128)/sums/patches.sum
	rm -rf $(B128)/src && mkdir -p $(B128)
	cp -r $(LP)/src $(B128)/src
	rm $(B128)/src/applied.txt
	for patch in $(B128_PATCHES) $(B128_BENCH_PATCH); do \
	  patch -d $(B128)/src -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(B128)/src && sha256sum rtl/* tb/* > applied.txt

# the derivative laid out from synthesis by the released stages with its own settings and macros, and the drive bus
# revision's constraints, in its own build folder; b128-STAGE runs one stage there. The macros feed the synthesis
# libraries, and every stage runs on 8 threads
B128_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("b128/dcal_b128.json"))["files"]))')
B128_SETTINGS := b128/settings.tcl
B128_FLOW = $(MAKE) B=$(B128) SETTINGS=$(B128_SETTINGS) FLOW_SDC=$(ECO_SDC) RTL_FILES="$(B128_RTL)" \
  MACROS="$(B128_MACROS)" POST_TREE_FILES="b128/post_tree.tcl grade/useful_skew.tcl" THREADS=8
.PHONY: b128 b128-% b128-early b128-check-floorplan b128-pins b128-channels
b128: b128-channels
	$(B128_FLOW) gds

# the global route's track demand across the channels and gaps, before detailed routing
b128-channels: $(B128)/src/applied.txt scripts/channel_demand.tcl
	$(B128_FLOW) grt
	DCAL_BUILD=$(B128) DCAL_SETTINGS=$(B128_SETTINGS) $(call timer,$(B128)/logs/channels.log,scripts/channel_demand.tcl)

b128-%: $(B128)/src/applied.txt
	$(B128_FLOW) $*

# sign-off's early checks on the placed derivative
b128-early: $(B128)/src/applied.txt
	$(B128_FLOW) place
	signoff run signoff/dcal_b128.toml --early $(B128)/6_place.def

# the floorplan check on the placed derivative, then on the low-power revision's layout, which must fail on its outline
b128-check-floorplan: $(B128)/src/applied.txt $(LP)/6_place.def scripts/check_floorplan.py $(B128_SETTINGS)
	$(B128_FLOW) place
	python3 scripts/check_floorplan.py --def $(B128)/6_place.def --settings $(B128_SETTINGS) > $(B128)/reports/check_floorplan.txt.new \
	  || { grep -v '^pass' $(B128)/reports/check_floorplan.txt.new; exit 1; }
	! python3 scripts/check_floorplan.py --def $(LP)/6_place.def --settings $(B128_SETTINGS) > $(B128)/reports/check_floorplan_lp.txt
	grep -m 1 'FAIL  die ' $(B128)/reports/check_floorplan_lp.txt
	mv $(B128)/reports/check_floorplan.txt.new $(B128)/reports/check_floorplan.txt
	tail -n 1 $(B128)/reports/check_floorplan.txt

# the pin order of the final layout, held to the committed copy
b128-pins: $(B128)/src/applied.txt scripts/pin_order.py
	$(B128_FLOW) final
	python3 scripts/pin_order.py $(B128)/final/$(TOP).def > $(B128)/reports/pins.txt
	diff doc/pins_b128.txt $(B128)/reports/pins.txt

# the derivative's own checks, as the low-power revision's: scan shift through every chain of its stitched and final
# netlist, then through stitched copies with chain 2 cut and chain 3 crossed; known outputs on its synthesized and final
# netlist, then on its RTL with the probe scrambler never loaded; the floorplan check on its placed and final DEF, then
# on the low-power revision's final layout. Each broken copy must fail. The memory models are the derivative's
BD := $(DFT)/b128
B128_SRC_RTL := $(filter $(B128)/src/%,$(B128_RTL))
.PHONY: b128-checks
b128-checks: MACROS := $(B128_MACROS)
b128-checks: $(B128)/src/applied.txt $(LP)/final/$(TOP).def tests/scan/scan_tb.sv tests/xprop/xprop_tb.sv \
    scripts/check_floorplan.py $(B128_SETTINGS)
	$(B128_FLOW) final
	rm -rf $(BD) && mkdir -p $(BD)/bad
	cp $(B128)/reports/scan_chains.txt $(BD)/scan_chains.txt
	cp $(B128)/5_stitch.v $(BD)/stitch.v
	cp $(B128)/final/$(TOP).v $(BD)/final.v
	cp $(B128)/synth/$(TOP).v $(BD)/synth.v
	$(call simulate,scan_tb,$(BD)/stitch.v tests/scan/scan_tb.sv,$(BD)/scan_stitch.log,+chains=$(BD)/scan_chains.txt)
	$(call simulate,scan_tb,$(BD)/final.v tests/scan/scan_tb.sv,$(BD)/scan_final.log,+chains=$(BD)/scan_chains.txt)
	sed 's/\.SCD(scan_in\[2\])/.SCD()/' $(BD)/stitch.v > $(BD)/scan_cut.v
	$(call simulate_fails,scan_tb,$(BD)/scan_cut.v tests/scan/scan_tb.sv,$(BD)/scan_cut.log,+chains=$(BD)/scan_chains.txt,FAIL chain 2: scan_out is x)
	sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' $(BD)/stitch.v > $(BD)/scan_crossed.v
	$(call simulate_fails,scan_tb,$(BD)/scan_crossed.v tests/scan/scan_tb.sv,$(BD)/scan_crossed.log,+chains=$(BD)/scan_chains.txt,FAIL chain 3: scan_out differs)
	$(call simulate,xprop_tb,$(BD)/synth.v tests/xprop/xprop_tb.sv,$(BD)/xprop_synth.log)
	$(call simulate,xprop_tb,$(BD)/final.v tests/xprop/xprop_tb.sv,$(BD)/xprop_final.log)
	sed "s/state <= {seed\[22:1\], 1'b1};/state <= state;/" $(B128)/src/rtl/dcal_probe.sv > $(BD)/bad/dcal_probe.sv
	! cmp -s $(B128)/src/rtl/dcal_probe.sv $(BD)/bad/dcal_probe.sv || { echo "$(B128)/src/rtl/dcal_probe.sv: no scrambler load to break"; exit 1; }
	$(call simulate_fails,xprop_tb,$(patsubst $(B128)/src/rtl/dcal_probe.sv,$(BD)/bad/dcal_probe.sv,$(B128_SRC_RTL)) tests/xprop/xprop_tb.sv,$(BD)/xprop_bad.log,,prb_data is)
	python3 scripts/check_floorplan.py --def $(B128)/6_place.def --settings $(B128_SETTINGS) > $(BD)/check_floorplan_place.txt \
	  || { grep -v '^pass' $(BD)/check_floorplan_place.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(B128)/final/$(TOP).def --settings $(B128_SETTINGS) > $(BD)/check_floorplan_final.txt \
	  || { grep -v '^pass' $(BD)/check_floorplan_final.txt; exit 1; }
	! python3 scripts/check_floorplan.py --def $(LP)/final/$(TOP).def --settings $(B128_SETTINGS) > $(BD)/check_floorplan_lp.txt
	grep -m 1 'FAIL  die ' $(BD)/check_floorplan_lp.txt
	grep -h '^chain .* on \|^checked' $(BD)/scan_stitch.log $(BD)/scan_final.log $(BD)/xprop_synth.log $(BD)/xprop_final.log
	tail -n 1 $(BD)/check_floorplan_place.txt $(BD)/check_floorplan_final.txt

# the derivative's clocks, as the low-power revision's, with the estimate macros that its useful skew step clocks
# earlier reported on their own; the parasitics are extracted from the final DEF as for the hand-off views
BCK := $(B128)/clocks
.PHONY: b128-clocks
b128-clocks: clock_report = DCAL_BUILD=$(B128) DCAL_SETTINGS=$(B128_SETTINGS) DCAL_SDC=$(ECO_SDC) DCAL_DB=$(1) DCAL_CORNER=$(2) \
  DCAL_VIEWS=$(B128)/views DCAL_OUT=$(BCK)/$(3).txt $(call timer,$(BCK)/$(3).log,scripts/clock_report.tcl)
b128-clocks: $(B128)/src/applied.txt scripts/clock_report.tcl flow/extract.tcl $(B128_SETTINGS) $(ECO_SDC)
	$(B128_FLOW) final
	rm -rf $(BCK) $(B128)/views $(B128)/reports/clocks.txt && mkdir -p $(BCK) $(B128)/views/work
	DCAL_SETTINGS=$(B128_SETTINGS) DCAL_DEF=$(B128)/final/$(TOP).def DCAL_VIEWS=$(B128)/views \
	  openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(BCK)/extract.log 2>&1 || { tail -25 $(BCK)/extract.log; exit 1; }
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

# the derivative's spares held to its own placed design, as the low-power revision's; then a copy of its layout
# without group 22 in the canceller channel, which must fail
.PHONY: spare-map-b128
spare-map-b128: $(B128)/src/applied.txt scripts/spare_map.py $(B128_SETTINGS)
	$(B128_FLOW) final
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(B128)/final/$(TOP).def --placed $(B128)/6_place.def --settings $(B128_SETTINGS) \
	  --revision "128-bin derivative" --out $(SPARE_MAP)/spares_b128.txt
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; if (inside && /^    - $(SPARE_REMOVED)/) removed++; next } \
	  /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } inside && /^    - $(SPARE_REMOVED)/ { next } { print }' \
	  $(B128)/final/$(TOP).def $(B128)/final/$(TOP).def > $(SPARE_MAP)/group_removed_b128.def
	! python3 scripts/spare_map.py --def $(SPARE_MAP)/group_removed_b128.def --settings $(B128_SETTINGS) --revision "128-bin derivative" \
	  --out $(SPARE_MAP)/group_removed_b128.txt > $(SPARE_MAP)/group_removed_b128.log 2>&1
	grep -m 1 'from the nearest spare group .*, over the reach of' $(SPARE_MAP)/group_removed_b128.log
	head -2 $(SPARE_MAP)/spares_b128.txt
