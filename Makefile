include tools/tools.mk

TOP := dcal
B ?= build/flow
SETTINGS ?= flow/settings.tcl
THREADS ?= 8
RTL ?= real
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2
FUNC_SDC := constraints/dcal_func.sdc
FLOW_SDC ?= constraints/dcal_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# the RTL list of design.json, else rtl/*.sv; RTL=standin takes the stand-in under the build folder
ifeq ($(RTL),standin)
RTL_FILES := $(sort $(wildcard $(B)/standin/*.sv))
else
RTL_FILES := $(shell python3 -c 'import json,os,glob; print(" ".join(json.load(open("design.json"))["files"]) if os.path.exists("design.json") else " ".join(sorted(glob.glob("rtl/*.sv"))))')
endif

FLOW_COMMON := flow/common.tcl $(SETTINGS) $(SDC_FILES) $(filter-out $(SDC_FILES),$(FLOW_SDC))

.PHONY: ci synth floorplan place equivalence early check-floorplan clean FORCE
synth: $(B)/synth/$(TOP).v $(B)/reports/cells_by_unit.txt
floorplan: $(B)/2_floorplan.odb
place: $(B)/6_place.odb
check-floorplan: $(B)/reports/check_floorplan.txt
ci:
	bash scripts/ci.sh
early: $(B)/6_place.odb
	signoff run signoff/dcal.toml --early $(B)/6_place.def
equivalence: $(B)/synth/$(TOP).v $(B)/6_place.odb
	$(call equivalence,all)
clean:
	rm -rf $(B)/synth $(B)/sums $(B)/logs $(B)/reports $(B)/[0-9]_*

$(B)/sums $(B)/logs $(B)/reports $(B)/synth:
	mkdir -p $@

# content(stage, files, words): a sum that changes only when the files or words do, so a stage reruns only then
define content
$(B)/sums/$(1).sum: FORCE $(2) | $(B)/sums
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(RTL_FILES) $(SLOW_LIBS) $(SYNTH_DONT_USE)))
$(eval $(call content,floorplan,$(B)/synth/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call content,scan,$(B)/2_floorplan.odb flow/scan_insert.tcl $(FLOW_COMMON)))
$(eval $(call content,gplace,$(B)/3_scan.odb flow/place.tcl $(FLOW_COMMON)))
$(eval $(call content,stitch,$(B)/4_gplace.odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call content,place,$(B)/5_stitch.odb flow/place.tcl $(FLOW_COMMON)))

$(B)/synth/$(TOP).v: $(B)/sums/synth.sum | $(B)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL: add rtl/*.sv or design.json, or use RTL=standin"; exit 1; }
	$(call synth_netlist,$(B)/synth,netlist)

$(B)/reports/cells_by_unit.txt: $(B)/sums/synth.sum scripts/cells_by_unit.py | $(B)/reports
	$(call synth_netlist,$(B)/synth,units)
	python3 scripts/cells_by_unit.py $(B)/synth/units.v $(B)/synth/$(TOP).v > $@

$(B)/2_floorplan.odb: $(B)/sums/floorplan.sum | $(B)/logs $(B)/reports
	$(call layout,2_floorplan,flow/floorplan.tcl)

$(B)/3_scan.odb: $(B)/sums/scan.sum | $(B)/logs $(B)/reports
	$(call layout,3_scan,flow/scan_insert.tcl)

$(B)/4_gplace.odb: $(B)/sums/gplace.sum | $(B)/logs $(B)/reports
	DCAL_PASS=first $(call layout,4_gplace,flow/place.tcl)

$(B)/5_stitch.odb: $(B)/sums/stitch.sum | $(B)/logs $(B)/reports
	$(call layout,5_stitch,flow/scan_stitch.tcl)

$(B)/6_place.odb: $(B)/sums/place.sum | $(B)/logs $(B)/reports
	DCAL_PASS=final $(call layout,6_place,flow/place.tcl)

# the check on the placed design, then on broken copies of it and of the floorplan's inputs, each of which must fail
$(B)/reports/check_floorplan.txt: $(B)/6_place.odb scripts/check_floorplan.py tests/test_check_floorplan.py tests/test_flow_guards.py $(SETTINGS)
	python3 scripts/check_floorplan.py --def $(B)/6_place.def --settings $(SETTINGS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	DCAL_PLACED_DEF=$(B)/6_place.def DCAL_BUILD_FLOW=$(B) python3 -m unittest -v tests.test_check_floorplan tests.test_flow_guards
	mv $@.new $@
	cat $@

DFT := build/dft

$(DFT) $(DFT)/bad:
	mkdir -p $@

# shift through every chain of the stitched and the placed netlist, then through copies with chain 2 cut
# from its scan input and with chain 3 fed from scan_in[4], each of which must fail
.PHONY: scan-sim xprop-sim
scan-sim: $(B)/5_stitch.odb $(B)/6_place.odb tests/scan/scan_tb.sv | $(DFT)
	cp $(B)/reports/scan_chains.txt $(DFT)/scan_chains.txt
	cp $(B)/5_stitch.v $(DFT)/stitch.v
	cp $(B)/6_place.v $(DFT)/place.v
	$(call simulate,scan_tb,$(DFT)/stitch.v tests/scan/scan_tb.sv,$(DFT)/scan_stitch.log,+chains=$(DFT)/scan_chains.txt)
	$(call simulate,scan_tb,$(DFT)/place.v tests/scan/scan_tb.sv,$(DFT)/scan_place.log,+chains=$(DFT)/scan_chains.txt)
	sed 's/\.SCD(scan_in\[2\])/.SCD()/' $(DFT)/stitch.v > $(DFT)/scan_cut.v
	$(call simulate_fails,scan_tb,$(DFT)/scan_cut.v tests/scan/scan_tb.sv,$(DFT)/scan_cut.log,+chains=$(DFT)/scan_chains.txt,FAIL chain 2: scan_out is x)
	sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' $(DFT)/stitch.v > $(DFT)/scan_crossed.v
	$(call simulate_fails,scan_tb,$(DFT)/scan_crossed.v tests/scan/scan_tb.sv,$(DFT)/scan_crossed.log,+chains=$(DFT)/scan_chains.txt,FAIL chain 3: scan_out differs)
	grep -h '^chain .* on ' $(DFT)/scan_place.log

# outputs known after both resets, on the RTL and on the synthesized netlist, then on RTL whose probe
# scrambler is never loaded, which must fail
xprop-sim: $(B)/synth/$(TOP).v tests/xprop/xprop_tb.sv | $(DFT)/bad
	cp $(B)/synth/$(TOP).v $(DFT)/synth.v
	$(call simulate,xprop_tb,$(RTL_FILES) tests/xprop/xprop_tb.sv,$(DFT)/xprop_rtl.log)
	$(call simulate,xprop_tb,$(DFT)/synth.v tests/xprop/xprop_tb.sv,$(DFT)/xprop_synth.log)
	sed 's/state <= seed;/state <= state;/' rtl/dcal_probe.sv > $(DFT)/bad/dcal_probe.sv
	$(call simulate_fails,xprop_tb,$(patsubst rtl/dcal_probe.sv,$(DFT)/bad/dcal_probe.sv,$(RTL_FILES)) tests/xprop/xprop_tb.sv,$(DFT)/xprop_bad.log,,prb_data is)
	grep -h '^checked' $(DFT)/xprop_rtl.log $(DFT)/xprop_synth.log

# layout from the placed design to GDS, each stage with its own database
.PHONY: cts grt route final gds picture layout
cts: $(B)/7_cts.odb
grt: $(B)/8_grt.odb
route: $(B)/9_route.odb
final: $(B)/final/$(TOP).odb
gds: $(B)/final/$(TOP).gds
picture: runs/layout.png
layout: $(B)/final/$(TOP).gds

$(B)/final:
	mkdir -p $@

$(eval $(call content,cts,$(B)/6_place.odb flow/cts.tcl $(FLOW_COMMON)))
$(eval $(call content,grt,$(B)/7_cts.odb flow/global_route.tcl $(FLOW_COMMON)))
$(eval $(call content,route,$(B)/8_grt.odb flow/route.tcl $(FLOW_COMMON)))
$(eval $(call content,final,$(B)/9_route.odb flow/final.tcl $(FLOW_COMMON)))
$(eval $(call content,gds,$(B)/final/$(TOP).def scripts/merge_gds.py $(SETTINGS)))
$(eval $(call content,picture,$(B)/final/$(TOP).def flow/picture.tcl $(SETTINGS)))

$(B)/7_cts.odb: $(B)/sums/cts.sum | $(B)/logs $(B)/reports
	$(call layout,7_cts,flow/cts.tcl)

$(B)/8_grt.odb: $(B)/sums/grt.sum | $(B)/logs $(B)/reports
	$(call layout,8_grt,flow/global_route.tcl)

$(B)/9_route.odb: $(B)/sums/route.sum | $(B)/logs $(B)/reports
	$(call layout,9_route,flow/route.tcl)

$(B)/final/$(TOP).odb: $(B)/sums/final.sum | $(B)/logs $(B)/reports $(B)/final
	$(call layout,final,flow/final.tcl)

$(B)/final/$(TOP).def: $(B)/final/$(TOP).odb ;

# the cells' and macros' layouts merged into the routed DEF by KLayout, with pin shapes and labels
$(B)/final/$(TOP).gds: $(B)/sums/gds.sum | $(B)/logs
	klayout -b -r scripts/merge_gds.py -rd settings_file=$(SETTINGS) -rd def_file=$(B)/final/$(TOP).def -rd gds_file=$@.new \
	  > $(B)/logs/gds.log 2>&1 || { tail -25 $(B)/logs/gds.log; exit 1; }
	mv $@.new $@

runs/layout.png: $(B)/sums/picture.sum | $(B)/logs
	mkdir -p runs
	DCAL_SETTINGS=$(SETTINGS) DCAL_DEF=$(B)/final/$(TOP).def DCAL_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(B)/logs/picture.log 2>&1 \
	  || { tail -25 $(B)/logs/picture.log; exit 1; }

# the drive bus revision: an ECO on the routed base database, in a build folder of its own
E := build/eco
ECO_SDC := eco/dcal_func.sdc
.PHONY: eco eco-equivalence
eco: $(E)/final/$(TOP).gds
eco-equivalence: $(B)/synth/$(TOP).v $(E)/final/$(TOP).odb
	$(call equivalence,eco EQ=$(realpath $(E))/eq ECO_NETLIST=$(E)/final/$(TOP).v)

$(E)/sums $(E)/logs $(E)/final:
	mkdir -p $@

$(E)/sums/eco.sum: FORCE $(B)/final/$(TOP).odb eco/drive_bus.tcl $(ECO_SDC) $(FLOW_COMMON) | $(E)/sums
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/sums/eco_gds.sum: FORCE $(E)/final/$(TOP).def scripts/merge_gds.py $(SETTINGS) | $(E)/sums
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/final/$(TOP).odb: $(E)/sums/eco.sum | $(E)/logs $(E)/final
	$(call eco_layout,$(E),$(B)/final/$(TOP).odb,$(ECO_SDC),drive_bus,eco/drive_bus.tcl)

$(E)/final/$(TOP).def: $(E)/final/$(TOP).odb ;

$(E)/final/$(TOP).gds: $(E)/sums/eco_gds.sum | $(E)/logs
	klayout -b -r scripts/merge_gds.py -rd settings_file=$(SETTINGS) -rd def_file=$(E)/final/$(TOP).def -rd gds_file=$@.new \
	  > $(E)/logs/gds.log 2>&1 || { tail -25 $(E)/logs/gds.log; exit 1; }
	mv $@.new $@

# the whole sign-off from a clean checkout: layout to GDS, the sign-off command, and the project's own checks,
# then the drive bus revision and its sign-off; SIGNOFF_FLAGS=--record renews runs/signoff.csv
.PHONY: signoff
signoff: layout
	$(MAKE) scan-sim xprop-sim check-floorplan
	signoff run signoff/dcal.toml --out build/signoff/dcal $(SIGNOFF_FLAGS)
	$(MAKE) eco
	signoff run signoff/dcal_eco.toml --out build/signoff/dcal_eco $(SIGNOFF_FLAGS)

# the interface slack note from the last whole sign-off of both revisions and the layout's scan chain report;
# the generator must first fail on copies of the base run with one sta.tsv missing, one slack row garbled and
# the drive rows taken out
.PHONY: slack-note
slack-note: SLACK := build/slack-note
slack-note: SLACK_RUNS ?= build/signoff
slack-note: SLACK_CHAINS ?= $(B)/reports/scan_chains.txt
slack-note: SLACK_COMMIT ?= $(shell git log -1 --format=%h)
slack-note: scripts/interface_slack.py
	rm -rf $(SLACK) && mkdir -p $(SLACK)/copy
	cd $(SLACK_RUNS)/dcal && cp --parents report.json ir/VDD.log ir/VSS.log timing/*/*/sta.tsv $(CURDIR)/$(SLACK)/copy
	for name in missing garbled no_drive; do cp -al $(SLACK)/copy $(SLACK)/$$name; done
	rm $(SLACK)/missing/timing/func/fast_*/sta.tsv
	sed -i '0,/^slack\t/s/^\(slack\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\1garbled/' $(SLACK)/garbled/timing/shift/typ_*/sta.tsv
	sed -i '/^slack\t.*\tdrv_[^\t]*$$/d' $(SLACK)/no_drive/timing/func/slow_*/sta.tsv
	for case in 'missing:sta.tsv: missing' 'garbled:unparsed slack row' 'no_drive:no setup rows for drive in'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/interface_slack.py --base $(SLACK)/$$name --revision $(SLACK_RUNS)/dcal_eco \
	    --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/$$name.rst > $(SLACK)/$$name.log 2>&1; then \
	    echo "$$name: the generator passed a broken copy"; exit 1; fi; \
	  grep -F -- "$$message" $(SLACK)/$$name.log || { echo "$$name: expected '$$message'"; cat $(SLACK)/$$name.log; exit 1; }; \
	done
	python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco \
	  --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out doc/interface_slack.rst
	head -1 doc/interface_slack.rst
