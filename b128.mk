# the 128-bin derivative: the released low-power units' copy with the unit patches of b128/rtl and the bench patch put over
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

$(B128)/src/applied.txt: $(LPB)/src/applied.txt $(B128)/sums/patches.sum
	rm -rf $(B128)/src && mkdir -p $(B128)
	cp -r $(LPB)/src $(B128)/src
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

# the power split and phase energies of the derivative's final layout, by the same rules as metal revision 1's and
# the low-power revision's; it needs the final layout, its typical SPEF view, its settings and its sign-off
# configuration
$(eval $(call power_split,b128,$(B128)/final/$(TOP).v,$(B128)/final/$(TOP).odb,$(V)/b128/$(TOP)_typ_1p20V_25C.spef,$(B128)/src,signoff/dcal_b128.toml,$(B128_MACROS),$(B128_SETTINGS)))

# the derivative's runs in the four-state simulator, each of which must pass; its bench carries the unsigned source
# slot, so no run is expected to fail
FS_B128 := build/fourstate/b128
.PHONY: b128-fourstate
b128-fourstate: MACROS = $(B128_MACROS)
b128-fourstate: $(B128)/src/applied.txt b128/dcal_b128.json
	rm -rf $(FS_B128) && mkdir -p $(FS_B128)
	python3 -c 'import json, sys; [print(a.split()[0].split("=")[1].replace(",", "+"), a) for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	  b128/dcal_b128.json > $(FS_B128)/runs.txt
	while read -r run args; do \
	  if $(call bench_run,-I$(B128)/src/tb $(B128_RTL) $(B128)/src/tb/dcal_model.sv $(B128)/src/tb/dcal_tb.sv,$(FS_B128)/$$run.log,$$args); \
	  then echo "b128 $$run: pass"; else echo "b128 $$run: fail"; fi; \
	done < $(FS_B128)/runs.txt > $(FS_B128)/summary.txt
	cat $(FS_B128)/summary.txt
	test $$(wc -l < $(FS_B128)/summary.txt) -eq $$(wc -l < $(FS_B128)/runs.txt)
	! grep -q ': fail$$' $(FS_B128)/summary.txt

# the derivative's final layout, cells coloured by unit, with its own macro views
B128_PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
$(eval $(call content,unit_picture_b128,$(B128)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))
runs/layout_b128.png: PICTURE_LEFS = $(B128_PICTURE_LEFS)
runs/layout_b128.png: $(B)/sums/unit_picture_b128.sum | $(P)
	$(call unit_picture,$(B128)/final/$(TOP).def,128-bin derivative,$@)
