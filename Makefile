include tools/tools.mk

TOP := dcal
B ?= build/flow
SETTINGS ?= flow/settings.tcl
THREADS ?= 8
RTL ?= real
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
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
# scripts that a settings file sources in the clock tree stage, so that a change to them builds the tree again
POST_TREE_FILES ?=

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
	rm -rf $(B)/synth $(B)/sums $(B)/logs $(B)/reports $(B)/[0-9]_* $(B)/1[0-9]_* $(B)/final

$(B)/sums $(B)/logs $(B)/reports $(B)/synth:
	mkdir -p $@

# content(stage, files, words): a sum that changes only when the files, the words or the clock period do, so a stage reruns only then
define content
$(B)/sums/$(1).sum: FORCE $(2) | $(B)/sums
	@{ sha256sum $(2) && echo '$(3) $(DCAL_CLK_PERIOD)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(RTL_FILES) $(FUNC_SDC) $(SLOW_LIBS) $(SYNTH_DONT_USE)))
$(eval $(call content,floorplan,$(B)/synth/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call content,scan,$(B)/2_floorplan.odb flow/scan_insert.tcl $(FLOW_COMMON)))
$(eval $(call content,gplace,$(B)/3_scan.odb flow/place.tcl $(FLOW_COMMON)))
$(eval $(call content,stitch,$(B)/4_gplace.odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call content,place,$(B)/5_stitch.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON)))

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
.PHONY: cts grt route repair final gds layout
cts: $(B)/7_cts.odb
grt: $(B)/8_grt.odb
route: $(B)/9_route.odb
repair: $(B)/10_repair.odb
final: $(B)/final/$(TOP).odb
gds: $(B)/final/$(TOP).gds
layout: $(B)/final/$(TOP).gds

$(B)/final:
	mkdir -p $@

$(eval $(call content,cts,$(B)/6_place.odb flow/cts.tcl $(POST_TREE_FILES) $(FLOW_COMMON)))
$(eval $(call content,grt,$(B)/7_cts.odb flow/global_route.tcl $(FLOW_COMMON)))
$(eval $(call content,route,$(B)/8_grt.odb flow/route.tcl $(FLOW_COMMON)))
$(eval $(call content,repair,$(B)/9_route.odb flow/repair.tcl $(FLOW_COMMON)))
$(eval $(call content,final,$(B)/10_repair.odb flow/final.tcl $(FLOW_COMMON)))
$(eval $(call content,gds,$(B)/final/$(TOP).def scripts/merge_gds.py $(SETTINGS)))

$(B)/7_cts.odb: $(B)/sums/cts.sum | $(B)/logs $(B)/reports
	$(call layout,7_cts,flow/cts.tcl)

$(B)/8_grt.odb: $(B)/sums/grt.sum | $(B)/logs $(B)/reports
	$(call layout,8_grt,flow/global_route.tcl)

$(B)/9_route.odb: $(B)/sums/route.sum | $(B)/logs $(B)/reports
	$(call layout,9_route,flow/route.tcl)

$(B)/10_repair.odb: $(B)/sums/repair.sum | $(B)/logs $(B)/reports
	$(call layout,10_repair,flow/repair.tcl)

$(B)/final/$(TOP).odb: $(B)/sums/final.sum | $(B)/logs $(B)/reports $(B)/final
	$(call layout,final,flow/final.tcl)

$(B)/final/$(TOP).def: $(B)/final/$(TOP).odb ;

# the cells' and macros' layouts merged into the routed DEF by KLayout, with pin shapes and labels
$(B)/final/$(TOP).gds: $(B)/sums/gds.sum | $(B)/logs
	klayout -b -r scripts/merge_gds.py -rd settings_file=$(SETTINGS) -rd def_file=$(B)/final/$(TOP).def -rd gds_file=$@.new \
	  > $(B)/logs/gds.log 2>&1 || { tail -25 $(B)/logs/gds.log; exit 1; }
	mv $@.new $@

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

# metal revision 1: a copy of the RTL and testbench with the change applied, which its design description names
M := build/metal
METAL_PATCHES := eco/metal1_rtl.patch eco/metal1_bench.patch
.PHONY: metal-src
metal-src: $(M)/src/applied.txt

$(M)/src/applied.txt: $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(M)/src && mkdir -p $(M)/src
	cp -r rtl tb $(M)/src/
	for patch in $(METAL_PATCHES); do patch -d $(M)/src -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(M)/src && sha256sum rtl/* tb/* > applied.txt

# metal revision 1: the patched RTL synthesized as the reference, then an ECO on the drive bus revision's final
# database that puts the change on spares, routes the changed nets in a scratch session and splices their wiring in
METAL_RTL := $(addprefix $(M)/src/,$(RTL_FILES))
.PHONY: metal
metal: $(M)/final/$(TOP).gds $(M)/synth/$(TOP).v

$(M)/sums $(M)/logs $(M)/final $(M)/synth $(M)/resynth:
	mkdir -p $@

$(M)/resynth/$(TOP).v: RTL_FILES := $(METAL_RTL)
$(M)/resynth/$(TOP).v: $(M)/src/applied.txt tools/synth.tcl $(SDC_FILES) | $(M)/resynth
	$(call synth_netlist,$(M)/resynth,netlist)

# the reference that sign-off compares the layout with: the resynthesized netlist, its register of ERROR_SEEN
# named after the spare flop that holds it, since registers are paired by name
$(M)/synth/$(TOP).v: $(M)/resynth/$(TOP).v $(M)/reports/spares_used.txt | $(M)/synth
	flop=$$(awk -F '\t' '$$2 ~ /dfrbp/ && $$5 == "ERROR_SEEN" { print $$1; exit }' $(M)/reports/spares_used.txt) && test -n "$$flop" && \
	  grep -c '^ *sg13g2_[a-z0-9_]* \\u_regs\.error_seen\$$_DFFE_PP0P_  *($$' $< | grep -qx 1 && \
	  sed 's/^\( *sg13g2_[a-z0-9_]* \)\\u_regs\.error_seen\$$_DFFE_PP0P_  *($$/\1'"$$flop"' (/' $< > $@.new
	mv $@.new $@

$(M)/sums/metal.sum: FORCE $(E)/final/$(TOP).odb $(B)/synth/$(TOP).v eco/metal1.tcl eco/metal1_cones.tcl eco/metal1_route.tcl \
    eco/metal1_final.tcl scripts/splice_nets.py $(ECO_SDC) $(FLOW_COMMON) | $(M)/sums
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M)/final/$(TOP).odb: $(M)/sums/metal.sum | $(M)/logs $(M)/final
	rm -rf $(M)/work $(M)/reports
	DCAL_REGISTERS=$(B)/synth/synth_registers.tsv $(call eco_layout,$(M),$(E)/final/$(TOP).odb,,metal1,eco/metal1.tcl)
	$(call eco_layout,$(M),,,metal1_route,eco/metal1_route.tcl)
	python3 scripts/splice_nets.py --patched $(M)/work/patched.def --scratch $(M)/work/scratch.def \
	  --changed $(M)/reports/changed_nets.txt --branches $(M)/work/branches.txt --out $(M)/work/spliced.def
	$(call eco_layout,$(M),,$(ECO_SDC),metal1_final,eco/metal1_final.tcl)
	grep -h 'metal revision 1:\|router violations\|antenna violations' $(M)/logs/metal1*.log

$(M)/final/$(TOP).def $(M)/reports/spares_used.txt $(M)/reports/changed_nets.txt: $(M)/final/$(TOP).odb ;

$(M)/sums/metal_gds.sum: FORCE $(M)/final/$(TOP).def scripts/merge_gds.py $(SETTINGS) | $(M)/sums
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M)/final/$(TOP).gds: $(M)/sums/metal_gds.sum | $(M)/logs
	klayout -b -r scripts/merge_gds.py -rd settings_file=$(SETTINGS) -rd def_file=$(M)/final/$(TOP).def -rd gds_file=$@.new \
	  > $(M)/logs/gds.log 2>&1 || { tail -25 $(M)/logs/gds.log; exit 1; }
	mv $@.new $@

# the 130 MHz grade: metal revision 1's RTL laid out afresh with clk at 7.69 ns, by the same stages with the grade's
# settings and the drive bus revision's constraints (synthesis reads the base constraints at the same period, since it
# cannot source one file from another folder), in a build folder of its own; grade-STAGE runs a stage there
GB := build/g130
GRADE_PERIOD := 7.69
GRADE = $(MAKE) B=$(GB) SETTINGS=grade/settings.tcl FLOW_SDC=$(ECO_SDC) RTL_FILES="$(METAL_RTL)" \
  DCAL_CLK_PERIOD=$(GRADE_PERIOD)
ifdef DCAL_CLK_PERIOD
export DCAL_CLK_PERIOD
endif
.PHONY: grade grade-%
grade: grade-layout
grade-%: $(M)/src/applied.txt
	$(GRADE) $*

# metal revision 1's own checks on its routed netlist and layout, as for the drive bus revision
.PHONY: metal-checks
metal-checks: $(M)/final/$(TOP).odb tests/scan/scan_tb.sv tests/xprop/xprop_tb.sv scripts/check_floorplan.py eco/settings.tcl | $(DFT)
	cp $(B)/reports/scan_chains.txt $(DFT)/scan_chains.txt
	cp $(M)/final/$(TOP).v $(DFT)/metal.v
	$(call simulate,scan_tb,$(DFT)/metal.v tests/scan/scan_tb.sv,$(DFT)/scan_metal.log,+chains=$(DFT)/scan_chains.txt)
	$(call simulate,xprop_tb,$(DFT)/metal.v tests/xprop/xprop_tb.sv,$(DFT)/xprop_metal.log)
	mkdir -p $(M)/reports
	python3 scripts/check_floorplan.py --def $(M)/final/$(TOP).def --settings eco/settings.tcl > $(M)/reports/check_floorplan.txt \
	  || { grep -v '^pass' $(M)/reports/check_floorplan.txt; exit 1; }
	grep -h '^chain .* on \|^checked' $(DFT)/scan_metal.log $(DFT)/xprop_metal.log
	tail -n 1 $(M)/reports/check_floorplan.txt

# the grade's own checks, in a folder of its own since its chains differ from the base's: shift through every chain
# of its stitched and final netlist, then through the stitched copies with chain 2 cut and chain 3 crossed, which
# must fail; known outputs on its synthesized and final netlist, then on its RTL with the probe scrambler never
# loaded, which must fail; the floorplan check on its placed and final DEF, then on the base layout, which must fail
GD := $(DFT)/g130
.PHONY: grade-checks
grade-checks: $(GB)/5_stitch.odb $(GB)/final/$(TOP).odb $(M)/src/applied.txt tests/scan/scan_tb.sv tests/xprop/xprop_tb.sv \
    scripts/check_floorplan.py grade/settings.tcl
	rm -rf $(GD) && mkdir -p $(GD)/bad
	cp $(GB)/reports/scan_chains.txt $(GD)/scan_chains.txt
	cp $(GB)/5_stitch.v $(GD)/stitch.v
	cp $(GB)/final/$(TOP).v $(GD)/final.v
	cp $(GB)/synth/$(TOP).v $(GD)/synth.v
	$(call simulate,scan_tb,$(GD)/stitch.v tests/scan/scan_tb.sv,$(GD)/scan_stitch.log,+chains=$(GD)/scan_chains.txt)
	$(call simulate,scan_tb,$(GD)/final.v tests/scan/scan_tb.sv,$(GD)/scan_final.log,+chains=$(GD)/scan_chains.txt)
	sed 's/\.SCD(scan_in\[2\])/.SCD()/' $(GD)/stitch.v > $(GD)/scan_cut.v
	$(call simulate_fails,scan_tb,$(GD)/scan_cut.v tests/scan/scan_tb.sv,$(GD)/scan_cut.log,+chains=$(GD)/scan_chains.txt,FAIL chain 2: scan_out is x)
	sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' $(GD)/stitch.v > $(GD)/scan_crossed.v
	$(call simulate_fails,scan_tb,$(GD)/scan_crossed.v tests/scan/scan_tb.sv,$(GD)/scan_crossed.log,+chains=$(GD)/scan_chains.txt,FAIL chain 3: scan_out differs)
	$(call simulate,xprop_tb,$(GD)/synth.v tests/xprop/xprop_tb.sv,$(GD)/xprop_synth.log)
	$(call simulate,xprop_tb,$(GD)/final.v tests/xprop/xprop_tb.sv,$(GD)/xprop_final.log)
	sed "s/state <= {seed\[22:1\], 1'b1};/state <= state;/" $(M)/src/rtl/dcal_probe.sv > $(GD)/bad/dcal_probe.sv
	$(call simulate_fails,xprop_tb,$(patsubst $(M)/src/rtl/dcal_probe.sv,$(GD)/bad/dcal_probe.sv,$(METAL_RTL)) tests/xprop/xprop_tb.sv,$(GD)/xprop_bad.log,,prb_data is)
	python3 scripts/check_floorplan.py --def $(GB)/6_place.def --settings grade/settings.tcl > $(GD)/check_floorplan_place.txt \
	  || { grep -v '^pass' $(GD)/check_floorplan_place.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(GB)/final/$(TOP).def --settings grade/settings.tcl > $(GD)/check_floorplan_final.txt \
	  || { grep -v '^pass' $(GD)/check_floorplan_final.txt; exit 1; }
	! python3 scripts/check_floorplan.py --def $(B)/final/$(TOP).def --settings grade/settings.tcl > $(GD)/check_floorplan_base.txt
	grep -m 1 'FAIL  pin drv_valid on the north edge' $(GD)/check_floorplan_base.txt
	grep -h '^chain .* on \|^checked' $(GD)/scan_stitch.log $(GD)/scan_final.log $(GD)/xprop_synth.log $(GD)/xprop_final.log
	tail -n 1 $(GD)/check_floorplan_place.txt $(GD)/check_floorplan_final.txt

# the grade's floorplan check on its placed design, then on the base's, which must fail on the drive pins
.PHONY: grade-check-floorplan
grade-check-floorplan: $(GB)/6_place.odb $(B)/6_place.odb scripts/check_floorplan.py grade/settings.tcl
	mkdir -p $(GB)/reports
	python3 scripts/check_floorplan.py --def $(GB)/6_place.def --settings grade/settings.tcl > $(GB)/reports/check_floorplan.txt.new \
	  || { grep -v '^pass' $(GB)/reports/check_floorplan.txt.new; exit 1; }
	! python3 scripts/check_floorplan.py --def $(B)/6_place.def --settings grade/settings.tcl > $(GB)/reports/check_floorplan_base.txt
	grep -m 1 'FAIL  pin drv_valid on the north edge' $(GB)/reports/check_floorplan_base.txt
	mv $(GB)/reports/check_floorplan.txt.new $(GB)/reports/check_floorplan.txt
	tail -n 1 $(GB)/reports/check_floorplan.txt

# the low-power revision: metal revision 1's patched copy with the released low-power units of lp/rtl put over it,
# then the re-spin's units of lp/respin, laid out afresh at 8.70 ns by the same stages with its own settings and the
# drive bus revision's constraints, in a build folder of its own; lp-STAGE runs a stage there. The copy with the
# released units alone stays the 128-bin derivative's base
LP := build/lp
LPB := build/lpbase
LP_RTL := $(addprefix $(LP)/src/,$(RTL_FILES))
LP_BASE_UNITS := $(wildcard lp/rtl/*.sv)
LP_UNITS := $(wildcard lp/respin/*.sv)
LOWPOWER = $(MAKE) B=$(LP) SETTINGS=lp/settings.tcl FLOW_SDC=$(ECO_SDC) RTL_FILES="$(LP_RTL)" POST_TREE_FILES=lp/post_tree.tcl
.PHONY: lp lp-src lp-%
lp: lp-layout
lp-src: $(LP)/src/applied.txt

# a unit taken out of a list leaves no newer file behind, so each copy follows a sum of its list and the contents
# unit_sum(sum file, units)
define unit_sum
$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo 'units: $(2)'; $(if $(2),sha256sum $(2);) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call unit_sum,$(LPB)/sums/units.sum,$(LP_BASE_UNITS)))
$(eval $(call unit_sum,$(LP)/sums/units.sum,$(LP_UNITS)))

$(LPB)/src/applied.txt: $(M)/src/applied.txt $(LPB)/sums/units.sum
	rm -rf $(LPB)/src && mkdir -p $(LPB)
	cp -r $(M)/src $(LPB)/src
	$(if $(LP_BASE_UNITS),cp $(LP_BASE_UNITS) $(LPB)/src/rtl/)
	cd $(LPB)/src && sha256sum rtl/* tb/* > applied.txt

$(LP)/src/applied.txt: $(LPB)/src/applied.txt $(LP)/sums/units.sum
	rm -rf $(LP)/src && mkdir -p $(LP)
	cp -r $(LPB)/src $(LP)/src
	$(if $(LP_UNITS),cp $(LP_UNITS) $(LP)/src/rtl/)
	cd $(LP)/src && sha256sum rtl/* tb/* > applied.txt

lp-%: $(LP)/src/applied.txt
	$(LOWPOWER) $*

# the revision's own checks, as the grade's: scan shift through every chain of its stitched and final netlist, then
# through stitched copies with chain 2 cut and chain 3 crossed; known outputs on its synthesized and final netlist, then
# on its RTL with the probe scrambler never loaded; the floorplan check on its placed and final DEF, then on the base
# layout. Each broken copy must fail
LD := $(DFT)/lp
.PHONY: lp-checks
lp-checks: $(LP)/5_stitch.odb $(LP)/final/$(TOP).odb $(LP)/src/applied.txt $(B)/final/$(TOP).def tests/scan/scan_tb.sv \
    tests/xprop/xprop_tb.sv scripts/check_floorplan.py lp/settings.tcl
	rm -rf $(LD) && mkdir -p $(LD)/bad
	cp $(LP)/reports/scan_chains.txt $(LD)/scan_chains.txt
	cp $(LP)/5_stitch.v $(LD)/stitch.v
	cp $(LP)/final/$(TOP).v $(LD)/final.v
	cp $(LP)/synth/$(TOP).v $(LD)/synth.v
	$(call simulate,scan_tb,$(LD)/stitch.v tests/scan/scan_tb.sv,$(LD)/scan_stitch.log,+chains=$(LD)/scan_chains.txt)
	$(call simulate,scan_tb,$(LD)/final.v tests/scan/scan_tb.sv,$(LD)/scan_final.log,+chains=$(LD)/scan_chains.txt)
	sed 's/\.SCD(scan_in\[2\])/.SCD()/' $(LD)/stitch.v > $(LD)/scan_cut.v
	$(call simulate_fails,scan_tb,$(LD)/scan_cut.v tests/scan/scan_tb.sv,$(LD)/scan_cut.log,+chains=$(LD)/scan_chains.txt,FAIL chain 2: scan_out is x)
	sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' $(LD)/stitch.v > $(LD)/scan_crossed.v
	$(call simulate_fails,scan_tb,$(LD)/scan_crossed.v tests/scan/scan_tb.sv,$(LD)/scan_crossed.log,+chains=$(LD)/scan_chains.txt,FAIL chain 3: scan_out differs)
	$(call simulate,xprop_tb,$(LD)/synth.v tests/xprop/xprop_tb.sv,$(LD)/xprop_synth.log)
	$(call simulate,xprop_tb,$(LD)/final.v tests/xprop/xprop_tb.sv,$(LD)/xprop_final.log)
	sed "s/state <= {seed\[22:1\], 1'b1};/state <= state;/" $(LP)/src/rtl/dcal_probe.sv > $(LD)/bad/dcal_probe.sv
	! cmp -s $(LP)/src/rtl/dcal_probe.sv $(LD)/bad/dcal_probe.sv || { echo "$(LP)/src/rtl/dcal_probe.sv: no scrambler load to break"; exit 1; }
	$(call simulate_fails,xprop_tb,$(patsubst $(LP)/src/rtl/dcal_probe.sv,$(LD)/bad/dcal_probe.sv,$(LP_RTL)) tests/xprop/xprop_tb.sv,$(LD)/xprop_bad.log,,prb_data is)
	python3 scripts/check_floorplan.py --def $(LP)/6_place.def --settings lp/settings.tcl > $(LD)/check_floorplan_place.txt \
	  || { grep -v '^pass' $(LD)/check_floorplan_place.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(LP)/final/$(TOP).def --settings lp/settings.tcl > $(LD)/check_floorplan_final.txt \
	  || { grep -v '^pass' $(LD)/check_floorplan_final.txt; exit 1; }
	! python3 scripts/check_floorplan.py --def $(B)/final/$(TOP).def --settings lp/settings.tcl > $(LD)/check_floorplan_base.txt
	grep -m 1 'FAIL  pin drv_valid on the north edge' $(LD)/check_floorplan_base.txt
	grep -h '^chain .* on \|^checked' $(LD)/scan_stitch.log $(LD)/scan_final.log $(LD)/xprop_synth.log $(LD)/xprop_final.log
	tail -n 1 $(LD)/check_floorplan_place.txt $(LD)/check_floorplan_final.txt

# the revision's floorplan check on its placed design, then on the base's, which must fail on the drive pins
.PHONY: lp-check-floorplan
lp-check-floorplan: $(LP)/6_place.odb $(B)/6_place.odb scripts/check_floorplan.py lp/settings.tcl
	mkdir -p $(LP)/reports
	python3 scripts/check_floorplan.py --def $(LP)/6_place.def --settings lp/settings.tcl > $(LP)/reports/check_floorplan.txt.new \
	  || { grep -v '^pass' $(LP)/reports/check_floorplan.txt.new; exit 1; }
	! python3 scripts/check_floorplan.py --def $(B)/6_place.def --settings lp/settings.tcl > $(LP)/reports/check_floorplan_base.txt
	grep -m 1 'FAIL  pin drv_valid on the north edge' $(LP)/reports/check_floorplan_base.txt
	mv $(LP)/reports/check_floorplan.txt.new $(LP)/reports/check_floorplan.txt
	tail -n 1 $(LP)/reports/check_floorplan.txt

# global routing must stop on overflow, also one within the tracks held back for detailed routing: it is run
# again on the built tree with the upper layers held back as they were before the pin access rule, and overflows
G := $(B)/guards/grt
.PHONY: grt-guard
grt-guard: $(B)/7_cts.odb
	rm -rf $(G)
	mkdir -p $(G)
	cp $(B)/7_cts.odb $(G)/
	sed 's/^set layer_adjustments .*/set layer_adjustments {Metal2 0.35 Metal3 0.45 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}/' $(SETTINGS) > $(G)/settings.tcl
	! $(MAKE) -s -o $(G)/7_cts.odb $(G)/8_grt.odb B=$(G) SETTINGS=$(G)/settings.tcl > $(G)/make.log 2>&1
	grep -m 1 'global routing leaves overflow' $(G)/logs/8_grt.log

# sign-off's ten worst setup ends at the slow corner and hold ends at the fast corner, in each mode of each
# revision, with the cells of their paths timed again on sign-off's database and parasitics
WP := build/paths
RUNS ?= dcal dcal_eco
.PHONY: worst-paths
worst-paths:
	mkdir -p $(WP)
	for run in $(RUNS); do for mode in func shift capture; do for corner in slow fast; do \
	  sdc=constraints/dcal_$$mode.sdc; case $$run.$$mode in *eco*.func) sdc=eco/dcal_func.sdc;; esac; \
	  kind=max; test $$corner = fast && kind=min; name=$(WP)/$$run.$$mode.$$corner; \
	  python3 scripts/worst_paths.py ends build/signoff/$$run/timing/$$mode/$${corner}_*/sta.tsv $$kind 10 > $$name.ends || exit 1; \
	  DCAL_SETTINGS=$(SETTINGS) DCAL_RUN=build/signoff/$$run DCAL_CORNER=$$corner DCAL_ENDS=$$name.ends DCAL_SDC=$$sdc \
	    $(call timer,$$name.log,scripts/worst_paths.tcl) || exit 1; \
	  python3 scripts/worst_paths.py table $$name.log > $$name.txt || exit 1; \
	done; done; done
	head -n 4 $(WP)/*.txt

# the drive bus revision's own checks on its routed netlist and layout: shift through every chain, known
# outputs after both resets, and the floorplan check against the revision's pin table, which must fail on the base
.PHONY: eco-checks
eco-checks: $(E)/final/$(TOP).odb $(B)/final/$(TOP).odb tests/scan/scan_tb.sv tests/xprop/xprop_tb.sv scripts/check_floorplan.py eco/settings.tcl | $(DFT)
	cp $(B)/reports/scan_chains.txt $(DFT)/scan_chains.txt
	cp $(E)/final/$(TOP).v $(DFT)/eco.v
	$(call simulate,scan_tb,$(DFT)/eco.v tests/scan/scan_tb.sv,$(DFT)/scan_eco.log,+chains=$(DFT)/scan_chains.txt)
	$(call simulate,xprop_tb,$(DFT)/eco.v tests/xprop/xprop_tb.sv,$(DFT)/xprop_eco.log)
	python3 scripts/check_floorplan.py --def $(E)/final/$(TOP).def --settings eco/settings.tcl > $(E)/reports/check_floorplan.txt \
	  || { grep -v '^pass' $(E)/reports/check_floorplan.txt; exit 1; }
	! python3 scripts/check_floorplan.py --def $(B)/final/$(TOP).def --settings eco/settings.tcl > $(DFT)/check_floorplan_base.txt
	grep -m 1 'FAIL  pin drv_valid on the north edge' $(DFT)/check_floorplan_base.txt
	grep -h '^chain .* on \|^checked' $(DFT)/scan_eco.log $(DFT)/xprop_eco.log
	tail -n 1 $(E)/reports/check_floorplan.txt

# the spare map of each revision, written into the build folder once every check holds, which sign-off holds to the
# committed copy in doc/, and the spares of both final layouts
# held to the placed design; then a copy of the base layout without the group in the channel of lane 1, whose
# cells are then out of reach, which must fail
SPARE_MAP := build/spare-map
SPARE_REMOVED := spare_g22_
.PHONY: spare-map
spare-map: $(B)/final/$(TOP).def $(E)/final/$(TOP).def $(B)/6_place.odb scripts/spare_map.py $(SETTINGS)
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(B)/final/$(TOP).def --placed $(B)/6_place.def --settings $(SETTINGS) \
	  --revision base --out $(SPARE_MAP)/spares_base.txt
	python3 scripts/spare_map.py --def $(E)/final/$(TOP).def --placed $(B)/6_place.def --settings $(SETTINGS) \
	  --revision "drive bus" --out $(SPARE_MAP)/spares_eco.txt
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; if (inside && /^    - $(SPARE_REMOVED)/) removed++; next } \
	  /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } inside && /^    - $(SPARE_REMOVED)/ { next } { print }' \
	  $(B)/final/$(TOP).def $(B)/final/$(TOP).def > $(SPARE_MAP)/group_removed.def
	! python3 scripts/spare_map.py --def $(SPARE_MAP)/group_removed.def --settings $(SETTINGS) --revision base \
	  --out $(SPARE_MAP)/group_removed.txt > $(SPARE_MAP)/group_removed.log 2>&1
	grep -m 1 'from the nearest spare group .*, over the reach of' $(SPARE_MAP)/group_removed.log
	head -2 $(SPARE_MAP)/spares_base.txt $(SPARE_MAP)/spares_eco.txt

# metal revision 1: the spares that the ECO connects are held to its list, every other spare stays tied; the map
# must then fail on a copy of the list without the first spare it names
SPARES_USED := $(M)/reports/spares_used.txt
.PHONY: spare-map-m1
spare-map-m1: $(M)/final/$(TOP).def $(SPARES_USED) $(B)/6_place.odb scripts/spare_map.py $(SETTINGS)
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(M)/final/$(TOP).def --placed $(B)/6_place.def --settings $(SETTINGS) \
	  --used $(SPARES_USED) --revision "metal revision 1" --out $(SPARE_MAP)/spares_m1.txt
	cell=$$(awk -F '\t' '!/^#/ && NF { print $$1; exit }' $(SPARES_USED)) && test -n "$$cell" && \
	  awk -F '\t' -v cell="$$cell" '$$1 != cell' $(SPARES_USED) > $(SPARE_MAP)/spare_unlisted.txt && \
	  ! python3 scripts/spare_map.py --def $(M)/final/$(TOP).def --placed $(B)/6_place.def --settings $(SETTINGS) \
	    --used $(SPARE_MAP)/spare_unlisted.txt --revision "metal revision 1" --out $(SPARE_MAP)/spare_unlisted_map.txt \
	    > $(SPARE_MAP)/spare_unlisted.log 2>&1 && \
	  grep -m 1 "^FAIL $$cell .*, and the list of used spares does not name it" $(SPARE_MAP)/spare_unlisted.log
	grep -h '^# [0-9]' $(SPARE_MAP)/spares_m1.txt

# the 130 MHz grade: its spares held to its own placed design; then a copy of its layout without the group in the
# channel of lane 1, which must fail
.PHONY: spare-map-g130
spare-map-g130: $(GB)/final/$(TOP).def $(GB)/6_place.odb scripts/spare_map.py grade/settings.tcl
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(GB)/final/$(TOP).def --placed $(GB)/6_place.def --settings grade/settings.tcl \
	  --revision "130 MHz grade" --out $(SPARE_MAP)/spares_g130.txt
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; if (inside && /^    - $(SPARE_REMOVED)/) removed++; next } \
	  /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } inside && /^    - $(SPARE_REMOVED)/ { next } { print }' \
	  $(GB)/final/$(TOP).def $(GB)/final/$(TOP).def > $(SPARE_MAP)/group_removed_g130.def
	! python3 scripts/spare_map.py --def $(SPARE_MAP)/group_removed_g130.def --settings grade/settings.tcl --revision "130 MHz grade" \
	  --out $(SPARE_MAP)/group_removed_g130.txt > $(SPARE_MAP)/group_removed_g130.log 2>&1
	grep -m 1 'from the nearest spare group .*, over the reach of' $(SPARE_MAP)/group_removed_g130.log
	head -2 $(SPARE_MAP)/spares_g130.txt

# the low-power revision, as the grade
.PHONY: spare-map-lp
spare-map-lp: $(LP)/final/$(TOP).def $(LP)/6_place.odb scripts/spare_map.py lp/settings.tcl
	mkdir -p $(SPARE_MAP)
	python3 scripts/spare_map.py --def $(LP)/final/$(TOP).def --placed $(LP)/6_place.def --settings lp/settings.tcl \
	  --revision low-power --out $(SPARE_MAP)/spares_lp.txt
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; if (inside && /^    - $(SPARE_REMOVED)/) removed++; next } \
	  /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } inside && /^    - $(SPARE_REMOVED)/ { next } { print }' \
	  $(LP)/final/$(TOP).def $(LP)/final/$(TOP).def > $(SPARE_MAP)/group_removed_lp.def
	! python3 scripts/spare_map.py --def $(SPARE_MAP)/group_removed_lp.def --settings lp/settings.tcl --revision low-power \
	  --out $(SPARE_MAP)/group_removed_lp.txt > $(SPARE_MAP)/group_removed_lp.log 2>&1
	grep -m 1 'from the nearest spare group .*, over the reach of' $(SPARE_MAP)/group_removed_lp.log
	head -2 $(SPARE_MAP)/spares_lp.txt

# the whole sign-off from a clean checkout: layout to GDS, the sign-off command, and the project's own checks,
# then the drive bus revision and metal revision 1, their checks and spare maps, the 130 MHz grade and the low-power
# revision with their checks and spare maps, the pin order of all five, their sign-off, and the hand-off views;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The low-power revision is signed off after the views of the earlier
# builds, and the 128-bin derivative follows with its layout, checks, four-state runs, spare map, pin order, views,
# clocks and sign-off, so that its open items hold up no released build. Last comes the low-power revision's power
# goal with the macro clock pins counted, which stands in for sign-off's figure and fails while it is over the goal.
# The compact part comes after the derivative with its layout, checks, spare map, pin order, views, clocks, gate proof and
# sign-off, and its counted power is held to the re-spin's in the same run
.PHONY: signoff
signoff: layout
	$(MAKE) scan-sim xprop-sim check-floorplan grt-guard
	$(MAKE) eco eco-checks metal metal-checks spare-map spare-map-m1
	$(MAKE) grade
	$(MAKE) lp
	$(MAKE) grade-checks spare-map-g130 grade-resend lp-checks spare-map-lp lockstep lp-gate-proof pin-order
	signoff run signoff/dcal.toml --out build/signoff/dcal $(SIGNOFF_FLAGS)
	signoff run signoff/dcal_eco.toml --out build/signoff/dcal_eco $(SIGNOFF_FLAGS)
	signoff run signoff/dcal_m1.toml --out build/signoff/dcal_m1 $(SIGNOFF_FLAGS)
	signoff run signoff/dcal130.toml --out build/signoff/dcal130 $(SIGNOFF_FLAGS)
	$(MAKE) views
	$(MAKE) grade-clocks grade-budget lp-clocks
	signoff run signoff/dcal_lp.toml --out build/signoff/dcal_lp $(SIGNOFF_FLAGS)
	$(MAKE) b128
	$(MAKE) b128-checks b128-fourstate spare-map-b128 b128-pins b128-views b128-clocks
	signoff run signoff/dcal_b128.toml --out build/signoff/dcal_b128 $(SIGNOFF_FLAGS)
	$(MAKE) compact
	$(MAKE) compact-checks spare-map-compact compact-pins compact-views compact-clocks compact-gate-proof
	signoff run signoff/dcal_compact.toml --out build/signoff/dcal_compact $(SIGNOFF_FLAGS)
	$(MAKE) lp-power-goal compact-power-check

# the kit's extra DRC rules, which a release run of over 10,000 cells leaves out: sign-off's DRC check alone, outside
# a release, on the final layout of each revision side by side; the run fails if its report says they were left out
DX := build/signoff
.PHONY: drc-extra
drc-extra: layout eco
	signoff run signoff/dcal.toml --only drc --out $(DX)/dcal_drc_extra > $(DX)/dcal_drc_extra.log 2>&1 & base=$$!; \
	signoff run signoff/dcal_eco.toml --only drc --out $(DX)/dcal_eco_drc_extra > $(DX)/dcal_eco_drc_extra.log 2>&1; eco=$$?; \
	wait $$base && test $$eco = 0 || { tail -n 15 $(DX)/dcal_drc_extra.log $(DX)/dcal_eco_drc_extra.log; exit 1; }
	for run in dcal_drc_extra dcal_eco_drc_extra; do \
	  grep -q 'SIGNOFF PARTIAL' $(DX)/$$run.log && ! grep -q 'extra rules were not run' $(DX)/$$run.log \
	    && python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); sys.exit(r["checks"]["drc"]["status"] != "pass" or any("extra rules" in n for n in r["checks"]["drc"]["notes"]))' $(DX)/$$run/report.json \
	    || { echo "$$run: the extra rules did not run and pass"; exit 1; }; \
	  grep -h 'drc\b' $(DX)/$$run.log; \
	done

# pictures of the final layouts: cells coloured by unit for all three revisions, metal revision 1's with its used
# spares and changed nets, and the routed base; each is made in the build folder, and its copy into runs/ adds a
# note of the script and commit and fails on a missing image
P := build/pictures
PICTURE_LEFS := $(CELL_LEFS)
PICTURE_COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':(exclude)runs/*.png' 2>/dev/null || echo -dirty)
PYTHON_EXE ?= python3
.PHONY: picture
picture: runs/layout.png runs/layout_routed.png runs/layout_eco.png runs/layout_m1.png runs/layout_g130.png runs/layout_lp.png runs/layout_b128.png \
  $(P)/guards.txt $(P)/guards_m1.txt

$(P):
	mkdir -p $@

$(eval $(call content,picture,$(B)/final/$(TOP).def flow/picture.tcl scripts/png_note.py $(SETTINGS)))
$(eval $(call content,unit_picture,$(B)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))
$(eval $(call content,unit_picture_eco,$(E)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))
$(eval $(call content,unit_picture_g130,$(GB)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))
$(eval $(call content,unit_picture_lp,$(LP)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))
$(eval $(call content,unit_picture_m1,$(M)/final/$(TOP).def $(SPARES_USED) $(M)/reports/changed_nets.txt \
  $(E)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))

# unit_picture(DEF, revision, image, options)
unit_picture = rm -f $(P)/$(notdir $(3)); \
  $(PYTHON_EXE) scripts/unit_picture.py --def $(1) --lef $(PICTURE_LEFS) --title "dcal, $(2), commit $(PICTURE_COMMIT)" $(4) \
  --out $(P)/$(notdir $(3)) > $(P)/$(basename $(notdir $(3))).log 2>&1 || { cat $(P)/$(basename $(notdir $(3))).log; exit 1; }; \
  python3 scripts/png_note.py $(P)/$(notdir $(3)) $(3) "generated by scripts/unit_picture.py from $(1) at commit $(PICTURE_COMMIT)"

runs/layout.png: $(B)/sums/unit_picture.sum | $(P)
	$(call unit_picture,$(B)/final/$(TOP).def,base revision,$@)

runs/layout_eco.png: $(B)/sums/unit_picture_eco.sum | $(P)
	$(call unit_picture,$(E)/final/$(TOP).def,drive bus revision,$@)

# the branches of nets that keep their wiring are told apart by the drive bus revision's DEF
M1_MARKS := --used $(SPARES_USED) --changed $(M)/reports/changed_nets.txt --before $(E)/final/$(TOP).def

runs/layout_m1.png: $(B)/sums/unit_picture_m1.sum | $(P)
	$(call unit_picture,$(M)/final/$(TOP).def,metal revision 1,$@,$(M1_MARKS))

runs/layout_g130.png: $(B)/sums/unit_picture_g130.sum | $(P)
	$(call unit_picture,$(GB)/final/$(TOP).def,130 MHz grade,$@)

runs/layout_lp.png: $(B)/sums/unit_picture_lp.sum | $(P)
	$(call unit_picture,$(LP)/final/$(TOP).def,low-power revision,$@)

runs/layout_routed.png: $(B)/sums/picture.sum | $(P)
	rm -f $(P)/layout_routed.png
	DCAL_SETTINGS=$(SETTINGS) DCAL_DEF=$(B)/final/$(TOP).def DCAL_IMAGE=$(P)/layout_routed.png DCAL_IMAGE_WIDTH=1280 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(P)/layout_routed.log 2>&1 \
	  || { tail -25 $(P)/layout_routed.log; exit 1; }
	python3 scripts/png_note.py $(P)/layout_routed.png $@ "generated by flow/picture.tcl from $(B)/final/$(TOP).def at commit $(PICTURE_COMMIT)"

# both guards on broken inputs, each of which must fail: a DEF cut off inside its components and an empty image
$(P)/guards.txt: $(B)/sums/unit_picture.sum | $(P)
	sed '/^END COMPONENTS/,$$d' $(B)/final/$(TOP).def > $(P)/cut.def
	! $(PYTHON_EXE) scripts/unit_picture.py --def $(P)/cut.def --lef $(PICTURE_LEFS) --title cut --out $(P)/cut.png > $(P)/cut.log 2>&1
	grep -F 'no COMPONENTS section' $(P)/cut.log
	: > $(P)/empty.png
	! python3 scripts/png_note.py $(P)/empty.png $(P)/empty_noted.png empty > $(P)/empty.log 2>&1
	grep -F 'is not a whole PNG image' $(P)/empty.log
	cat $(P)/cut.log $(P)/empty.log > $@

# metal revision 1's marks must fail on a used spare listed with the wrong master, and on branches compared with
# the revision's own DEF, which leaves them no new wiring
$(P)/guards_m1.txt: $(B)/sums/unit_picture_m1.sum | $(P)
	awk -F '\t' -v OFS='\t' '!done && !/^#/ && NF { $$2 = "no_such_master"; done = 1 } { print }' \
	  $(SPARES_USED) > $(P)/wrong_master.txt
	! $(PYTHON_EXE) scripts/unit_picture.py --def $(M)/final/$(TOP).def --lef $(PICTURE_LEFS) --title wrong \
	  --used $(P)/wrong_master.txt --out $(P)/wrong_master.png > $(P)/wrong_master.log 2>&1
	grep -F 'not a no_such_master' $(P)/wrong_master.log
	! $(PYTHON_EXE) scripts/unit_picture.py --def $(M)/final/$(TOP).def --lef $(PICTURE_LEFS) --title same \
	  --changed $(M)/reports/changed_nets.txt --before $(M)/final/$(TOP).def --out $(P)/same_before.png > $(P)/same_before.log 2>&1
	grep -F 'has no wiring that' $(P)/same_before.log
	cat $(P)/wrong_master.log $(P)/same_before.log > $@

# hand-off views of each revision, from its final database: the signed-off GDS, netlists without and with
# supplies, the LEF abstract, SPEF and Liberty at sign-off's three corners, and the constraints of each mode
V := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEW_FILES := $(TOP).gds $(TOP).v $(TOP).pg.v $(TOP).lef work/constraints_read.txt \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).lib))
.PHONY: views pin-order
views: $(addprefix $(V)/base/,$(VIEW_FILES)) $(addprefix $(V)/eco/,$(VIEW_FILES)) $(addprefix $(V)/m1/,$(VIEW_FILES)) \
  $(addprefix $(V)/g130/,$(VIEW_FILES) work/period.txt) $(addprefix $(V)/lp/,$(VIEW_FILES))
pin-order: $(V)/base/pins.txt $(V)/eco/pins.txt $(V)/m1/pins.txt $(V)/g130/pins.txt $(V)/lp/pins.txt

# the low-power revision's views alone; without this rule lp-views would reach lp-% and write the base's views from
# build/lp
.PHONY: lp-views
lp-views: $(addprefix $(V)/lp/,$(VIEW_FILES) pins.txt)

# metal revision 1, the 130 MHz grade and the low-power revision keep the drive bus revision's pins, so their pin
# order is held to the same committed file
PINS_COMMITTED_m1 := doc/pins_eco.txt
PINS_COMMITTED_g130 := doc/pins_eco.txt
PINS_COMMITTED_lp := doc/pins_eco.txt

# views(revision, final folder, func constraints)
define views
$(V)/$(1)/logs $(V)/$(1)/work:
	mkdir -p $$@

$(V)/$(1)/$(TOP).gds: $(2)/$(TOP).gds | $(V)/$(1)/logs
	cp $$< $$@

# one extraction as sign-off makes it, by OpenROAD from the DEF, with its capacitance scaled for each corner
$(foreach corner,$(VIEW_CORNERS),$(V)/$(1)/$(TOP)_$(corner).spef) &: $(2)/$(TOP).def flow/extract.tcl $(SETTINGS) | $(V)/$(1)/logs $(V)/$(1)/work
	DCAL_SETTINGS=$(SETTINGS) DCAL_DEF=$(2)/$(TOP).def DCAL_VIEWS=$(V)/$(1) \
	  openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(V)/$(1)/logs/extract.log 2>&1 \
	  || { tail -25 $(V)/$(1)/logs/extract.log; exit 1; }

$(V)/$(1)/$(TOP).v $(V)/$(1)/$(TOP).pg.v $(V)/$(1)/work/$(TOP).whole.lef &: $(2)/$(TOP).odb flow/views.tcl $(FLOW_COMMON) | $(V)/$(1)/logs $(V)/$(1)/work
	DCAL_VIEW=abstract $(call eco_layout,$(V)/$(1),$(2)/$(TOP).odb,,abstract,flow/views.tcl)

# the pins cut out of the obstructions, then the check against the DEF and the cell LEFs, which must fail on a copy
# with clk moved and on a copy without the antenna areas
$(V)/$(1)/$(TOP).lef: $(V)/$(1)/work/$(TOP).whole.lef $(2)/$(TOP).def $(TECH_LEF) $(CELL_LEFS) scripts/cut_obstructions.py scripts/check_lef.py scripts/layout_pins.py
	python3 scripts/cut_obstructions.py $$< $(TECH_LEF) $$@.new
	python3 scripts/check_lef.py --lef $$@.new --def $(2)/$(TOP).def $(LEF_CHECK)
	sed '/^  PIN clk/,/^  END clk/s/^\( *RECT \).*/\1 1.0 1745.28 1.2 1746 ;/' $$@.new > $(V)/$(1)/work/clk_moved.lef
	! python3 scripts/check_lef.py --lef $(V)/$(1)/work/clk_moved.lef --def $(2)/$(TOP).def $(LEF_CHECK) \
	  > $(V)/$(1)/work/clk_moved.txt && grep -m 1 'FAIL pin clk: LEF shapes' $(V)/$(1)/work/clk_moved.txt \
	  || { echo "the LEF check passed a copy with clk moved"; exit 1; }
	sed '/ANTENNA\(GATE\|DIFF\)AREA/d' $$@.new > $(V)/$(1)/work/no_antenna.lef
	! python3 scripts/check_lef.py --lef $(V)/$(1)/work/no_antenna.lef --def $(2)/$(TOP).def $(LEF_CHECK) \
	  > $(V)/$(1)/work/no_antenna.txt && grep -m 1 'FAIL pin clk: no ANTENNAGATEAREA' $(V)/$(1)/work/no_antenna.txt \
	  && grep -m 1 'FAIL pin prb_data\[0\]: no ANTENNADIFFAREA' $(V)/$(1)/work/no_antenna.txt \
	  || { echo "the LEF check passed a copy without antenna areas"; exit 1; }
	mv $$@.new $$@

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(1),$(2),$(if $(filter func,$(mode)),$(3),constraints/dcal_$(mode).sdc),$(mode))))

# each mode's constraints alone in a fresh session of each corner, without a warning
$(V)/$(1)/work/constraints_read.txt: $(foreach mode,$(VIEW_MODES),$(V)/$(1)/$(TOP)_$(mode).sdc)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call read_view,$(1),$(2),$(mode),$(corner));))
	echo "$(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) read cleanly at $(VIEW_CORNERS)" > $$@

# the pin order of the final DEF must equal the committed one, and must differ for a DEF with clk moved
$(V)/$(1)/pins.txt: $(2)/$(TOP).def $(or $(PINS_COMMITTED_$(1)),doc/pins_$(1).txt) scripts/pin_order.py scripts/layout_pins.py | $(V)/$(1)/work
	python3 scripts/pin_order.py $(2)/$(TOP).def > $$@.new
	diff $(or $(PINS_COMMITTED_$(1)),doc/pins_$(1).txt) $$@.new || { echo "$(or $(PINS_COMMITTED_$(1)),doc/pins_$(1).txt) differs from $$@.new"; exit 1; }
	awk '/^    - clk /{clk=1} clk && /FIXED/{sub(/FIXED \( [0-9]+/, "FIXED ( 1000"); clk=0} {print} /^END PINS/{exit}' \
	  $(2)/$(TOP).def > $(V)/$(1)/work/clk_moved.def
	python3 scripts/pin_order.py $(V)/$(1)/work/clk_moved.def > $(V)/$(1)/work/clk_moved.txt
	! diff $(or $(PINS_COMMITTED_$(1)),doc/pins_$(1).txt) $(V)/$(1)/work/clk_moved.txt > $(V)/$(1)/work/clk_moved.diff
	grep -m 1 '^> clk ' $(V)/$(1)/work/clk_moved.diff
	mv $$@.new $$@
endef

# mode_views(revision, final folder, constraints, mode): the mode's constraints, written in one session with all
# three corners so that the register each port delay counts from lies near the mean clock arrival at every
# corner, and its timing models, one session a corner with only that corner's libraries and parasitics
define mode_views
$(V)/$(1)/$(TOP)_$(4).sdc $(V)/$(1)/work/$(TOP)_$(4)_model.sdc &: $(2)/$(TOP).odb $(3) $(V)/$(1)/$(TOP)_slow_1p08V_125C.spef flow/views.tcl $(FLOW_COMMON)
	DCAL_VIEW=constraints DCAL_MODE=$(4) $$(call eco_layout,$(V)/$(1),$(2)/$(TOP).odb,$(3),constraints_$(4),flow/views.tcl)

$(V)/$(1)/$(TOP)_$(4)_%.lib: $(2)/$(TOP).odb $(V)/$(1)/$(TOP)_%.spef $(V)/$(1)/work/$(TOP)_$(4)_model.sdc flow/views.tcl $(FLOW_COMMON)
	DCAL_VIEW=model DCAL_MODE=$(4) DCAL_CORNER=$$* $$(call eco_layout,$(V)/$(1),$(2)/$(TOP).odb,,model_$(4)_$$*,flow/views.tcl)
endef

LEF_CLOSED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
LEF_CHECK := --tech-lef $(TECH_LEF) --cells $(CELL_LEFS) --closed $(LEF_CLOSED) --free TopMetal2
read_view = DCAL_VIEW=check DCAL_MODE=$(3) DCAL_CORNER=$(4) $(call eco_layout,$(V)/$(1),$(2)/$(TOP).odb,,read_$(3)_$(4),flow/views.tcl)
$(eval $(call views,base,$(B)/final,$(FUNC_SDC)))
$(eval $(call views,eco,$(E)/final,$(ECO_SDC)))
$(eval $(call views,m1,$(M)/final,$(ECO_SDC)))
$(eval $(call views,g130,$(GB)/final,$(ECO_SDC)))
$(eval $(call views,lp,$(LP)/final,$(ECO_SDC)))

# the grade's func constraints take their clk period from the environment, which no other revision's views get;
# its written view must then give clk that period, and a copy with the base period must fail
$(V)/g130/$(TOP)_func.sdc $(V)/g130/work/$(TOP)_func_model.sdc: export DCAL_CLK_PERIOD = $(GRADE_PERIOD)
$(V)/g130/work/period.txt: $(V)/g130/$(TOP)_func.sdc
	grep -x 'create_clock -name clk -period $(GRADE_PERIOD)00 \[get_ports {clk}\]' $< > $@.new \
	  || { echo "$<: clk is not at $(GRADE_PERIOD) ns"; exit 1; }
	sed 's/^\(create_clock -name clk -period \)[0-9.]*/\18.7000/' $< > $(V)/g130/work/base_period.sdc
	! grep -x 'create_clock -name clk -period $(GRADE_PERIOD)00 \[get_ports {clk}\]' $(V)/g130/work/base_period.sdc
	mv $@.new $@
	cat $@

# the grade's clock insertion delay and skew per clock at the slow and fast corner, on its final database and its
# views' parasitics, with the estimate macros' clock pins reported apart; a Tcl error may still end the layout tool's
# session with status 0, so each corner's report must exist and end with its last line. First the placed database,
# which has no clock tree, must leave no report
CK := $(GB)/clocks
.PHONY: grade-clocks
grade-clocks: export DCAL_CLK_PERIOD = $(GRADE_PERIOD)
grade-clocks: clock_report = DCAL_BUILD=$(GB) DCAL_SETTINGS=grade/settings.tcl DCAL_SDC=$(ECO_SDC) DCAL_DB=$(1) DCAL_CORNER=$(2) \
  DCAL_VIEWS=$(V)/g130 DCAL_OUT=$(CK)/$(3).txt $(call timer,$(CK)/$(3).log,scripts/clock_report.tcl)
grade-clocks: $(GB)/final/$(TOP).odb $(foreach corner,$(VIEW_CORNERS),$(V)/g130/$(TOP)_$(corner).spef) scripts/clock_report.tcl \
    grade/settings.tcl $(ECO_SDC)
	rm -rf $(CK) $(GB)/reports/clocks.txt && mkdir -p $(CK)
	( $(call clock_report,$(GB)/6_place.odb,slow,no_tree) ) > $(CK)/no_tree.out 2>&1; \
	  test ! -e $(CK)/no_tree.txt && grep -m 1 'ERROR: clk has no clock tree' $(CK)/no_tree.log \
	  || { echo "the clock report passed a database without a clock tree"; exit 1; }
	for corner in slow fast; do \
	  $(call clock_report,$(GB)/final/$(TOP).odb,$$corner,$$corner) || exit 1; \
	  tail -n 1 $(CK)/$$corner.txt | grep -qx "end of the $$corner corner" || { echo "$(CK)/$$corner.txt is missing or cut short"; exit 1; }; \
	done
	cat $(CK)/slow.txt $(CK)/fast.txt > $(GB)/reports/clocks.txt.new
	mv $(GB)/reports/clocks.txt.new $(GB)/reports/clocks.txt
	cat $(GB)/reports/clocks.txt

# the worst setup slack of each budget row of the plan at the slow corner: at placement with ideal clocks, after the
# tree with the useful skew, and on the final layout with the views' slow-corner parasitics; a report, which must
# first fail on a placed database whose estimate macros are missing
BR := $(GB)/budget
.PHONY: grade-budget
grade-budget: export DCAL_CLK_PERIOD = $(GRADE_PERIOD)
grade-budget: budget_rows = rm -f $(BR)/$(4).txt; DCAL_SETTINGS=grade/settings.tcl DCAL_DB=$(1) DCAL_PROPAGATED=$(2) DCAL_SDC=$(ECO_SDC) \
  DCAL_PARASITICS=$(3) DCAL_OUT=$(BR)/$(4).txt $(call timer,$(BR)/$(4).log,scripts/budget_rows.tcl)
grade-budget: $(GB)/6_place.odb $(GB)/7_cts.odb $(GB)/final/$(TOP).odb $(V)/g130/$(TOP)_slow_1p08V_125C.spef scripts/budget_rows.tcl
	rm -rf $(BR) && mkdir -p $(BR)
	cp $(GB)/6_place.odb $(BR)/no_macros.odb
	DCAL_BUILD=$(BR) DCAL_SETTINGS=grade/settings.tcl $(call timer,$(BR)/no_macros_cut.log,tests/budget/drop_est_macros.tcl)
	( $(call budget_rows,$(BR)/no_macros.odb,0,placement,no_macros) ) > $(BR)/no_macros.out 2>&1; \
	  test ! -e $(BR)/no_macros.txt && grep -m 1 'ERROR: budget row est read to u_cancel matches nothing' $(BR)/no_macros.log \
	  || { echo "the budget report passed a database without its estimate macros"; exit 1; }
	$(call budget_rows,$(GB)/6_place.odb,0,placement,place)
	$(call budget_rows,$(GB)/7_cts.odb,1,placement,cts)
	$(call budget_rows,$(GB)/final/$(TOP).odb,1,$(V)/g130/$(TOP)_slow_1p08V_125C.spef,final)
	for stage in place cts final; do \
	  test $$(grep -c . $(BR)/$$stage.txt 2>/dev/null || echo 0) -eq 19 || { echo "$(BR)/$$stage.txt is missing or cut short"; exit 1; }; \
	done
	cut -f 2 $(BR)/cts.txt > $(BR)/cts.column
	cut -f 2 $(BR)/final.txt > $(BR)/final.column
	paste $(BR)/place.txt $(BR)/cts.column $(BR)/final.column \
	  | sed '1s/.*/# row\tplaced (ns)\tstart\tend\tafter the tree (ns)\tfinal (ns)/' > $(GB)/reports/budget.txt
	cat $(GB)/reports/budget.txt

# the low-power revision's clocks, as the grade's, with the clock pins of any macros that its settings clock apart
# reported on their own
LCK := $(LP)/clocks
.PHONY: lp-clocks
lp-clocks: clock_report = DCAL_BUILD=$(LP) DCAL_SETTINGS=lp/settings.tcl DCAL_SDC=$(ECO_SDC) DCAL_DB=$(1) DCAL_CORNER=$(2) \
  DCAL_VIEWS=$(V)/lp DCAL_OUT=$(LCK)/$(3).txt $(call timer,$(LCK)/$(3).log,scripts/clock_report.tcl)
lp-clocks: $(LP)/final/$(TOP).odb $(foreach corner,$(VIEW_CORNERS),$(V)/lp/$(TOP)_$(corner).spef) scripts/clock_report.tcl \
    lp/settings.tcl $(ECO_SDC)
	rm -rf $(LCK) $(LP)/reports/clocks.txt && mkdir -p $(LCK)
	( $(call clock_report,$(LP)/6_place.odb,slow,no_tree) ) > $(LCK)/no_tree.out 2>&1; \
	  test ! -e $(LCK)/no_tree.txt && grep -m 1 'ERROR: clk has no clock tree' $(LCK)/no_tree.log \
	  || { echo "the clock report passed a database without a clock tree"; exit 1; }
	for corner in slow fast; do \
	  $(call clock_report,$(LP)/final/$(TOP).odb,$$corner,$$corner) || exit 1; \
	  tail -n 1 $(LCK)/$$corner.txt | grep -qx "end of the $$corner corner" || { echo "$(LCK)/$$corner.txt is missing or cut short"; exit 1; }; \
	done
	cat $(LCK)/slow.txt $(LCK)/fast.txt > $(LP)/reports/clocks.txt.new
	mv $(LP)/reports/clocks.txt.new $(LP)/reports/clocks.txt
	cat $(LP)/reports/clocks.txt

# each mode's Liberty model at each corner timed as a cell of a small top, against the routed block with that
# corner's parasitics, under the same constraints; then the slow model in place of the fast one, which must fail
MODEL_TOLERANCE := 0.02
.PHONY: view-check
view-check: $(foreach revision,base eco m1 g130 lp b128,$(foreach mode,$(VIEW_MODES),$(V)/$(revision)/check/$(mode)/compare.txt))

# interface_slack(revision, mode, corner, block or model, figures, log)
interface_slack = DCAL_SETTINGS=$(SETTINGS) DCAL_VIEWS=$(V)/$(1) DCAL_MODE=$(2) DCAL_CORNER=$(3) DCAL_SIDE=$(4) DCAL_OUT=$(5) \
  sta -no_splash -threads $(THREADS) -exit tests/views/interfaces.tcl > $(6) 2>&1 || { tail -25 $(6); exit 1; }

# view_check(revision, mode)
define view_check
$(V)/$(1)/check/$(2):
	mkdir -p $$@

$(V)/$(1)/check/$(2)/block_%.txt: $(V)/$(1)/$(TOP).v $(V)/$(1)/$(TOP)_%.spef $(V)/$(1)/$(TOP)_$(2).sdc tests/views/interfaces.tcl | $(V)/$(1)/check/$(2)
	$(call interface_slack,$(1),$(2),$$*,block,$$@,$$(@:.txt=.log))

$(V)/$(1)/check/$(2)/model_%.txt: $(V)/$(1)/$(TOP)_$(2)_%.lib $(V)/$(1)/check/$(2)/block_%.txt tests/views/dcal_top.v tests/views/interfaces.tcl
	DCAL_MODEL=$(V)/$(1)/$(TOP)_$(2)_$$*.lib DCAL_REFERENCE=$(V)/$(1)/check/$(2)/block_$$*.txt \
	  $(call interface_slack,$(1),$(2),$$*,model,$$@,$$(@:.txt=.log))

$(V)/$(1)/check/$(2)/compare.txt: $(foreach corner,$(VIEW_CORNERS),$(V)/$(1)/check/$(2)/block_$(corner).txt $(V)/$(1)/check/$(2)/model_$(corner).txt) \
    $(V)/$(1)/$(TOP)_$(2)_slow_1p08V_125C.lib tests/views/compare.py
	python3 tests/views/compare.py --tolerance $(MODEL_TOLERANCE) --mode $(2) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(V)/$(1)/check/$(2)/block_$(corner).txt $(V)/$(1)/check/$(2)/model_$(corner).txt) \
	  > $$@.new || { cat $$@.new; exit 1; }
	DCAL_MODEL=$(V)/$(1)/$(TOP)_$(2)_slow_1p08V_125C.lib DCAL_REFERENCE=$(V)/$(1)/check/$(2)/block_fast_1p32V_m40C.txt \
	  $(call interface_slack,$(1),$(2),fast_1p32V_m40C,model,$(V)/$(1)/check/$(2)/slow_as_fast.txt,$(V)/$(1)/check/$(2)/slow_as_fast.log)
	! python3 tests/views/compare.py --tolerance $(MODEL_TOLERANCE) --mode $(2) fast_1p32V_m40C \
	  $(V)/$(1)/check/$(2)/block_fast_1p32V_m40C.txt $(V)/$(1)/check/$(2)/slow_as_fast.txt > $(V)/$(1)/check/$(2)/slow_as_fast.compare \
	  && grep -m 1 -E '^FAIL [a-z_]+ (setup|hold) at fast_1p32V_m40C in $(2): model differs' $(V)/$(1)/check/$(2)/slow_as_fast.compare \
	  || { echo "the comparison passed the slow $(2) model as the fast one"; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

$(foreach revision,base eco m1 g130 lp,$(foreach mode,$(VIEW_MODES),$(eval $(call view_check,$(revision),$(mode)))))

# the interface slack note from the last whole sign-off of the three revisions, the 130 MHz grade, the low-power
# revision, the 128-bin derivative and the compact revision, and the scan chain reports of the base layout, the
# grade's, the low-power revision's, the derivative's and the compact revision's; the generator must first fail on copies of the base run with one sta.tsv missing,
# one slack row garbled and the drive rows taken out, on a copy of metal revision 1's run with one drive input budget
# changed, on copies of the grade's run with one drive input budget and with the release bound of rst_n changed, on
# the grade's run held to the base chain report, on a copy of the low-power revision's run with one drive input budget
# changed, on its run held to the base chain report, on a copy of its limits without the IR drop limit, on the
# derivative's run held to a copy of its limits with the drive input budget changed and to one without the IR drop
# limit, and on its run held to the low-power revision's chain report, and on the compact revision's run held to the
# same three kinds of broken input (its limits with the drive input budget changed, without the IR drop limit, and
# the derivative's chain report)
.PHONY: slack-note
slack-note: SLACK := build/slack-note
slack-note: SLACK_RUNS ?= build/signoff
slack-note: SLACK_CHAINS ?= $(B)/reports/scan_chains.txt
slack-note: SLACK_GRADE_CHAINS ?= $(GB)/reports/scan_chains.txt
slack-note: SLACK_LP_CHAINS ?= $(LP)/reports/scan_chains.txt
slack-note: SLACK_B128_CHAINS ?= $(B128)/reports/scan_chains.txt
slack-note: SLACK_COMPACT_CHAINS ?= $(CP)/reports/scan_chains.txt
slack-note: SLACK_COMMIT ?= $(shell git log -1 --format=%h)
slack-note: scripts/interface_slack.py
	rm -rf $(SLACK) && mkdir -p $(SLACK)/copy
	cd $(SLACK_RUNS)/dcal && cp --parents report.json ir/VDD.log ir/VSS.log timing/*/*/sta.tsv $(CURDIR)/$(SLACK)/copy
	mkdir $(SLACK)/metal_budget
	cd $(SLACK_RUNS)/dcal_m1 && cp --parents report.json ir/VDD.log ir/VSS.log timing/*/*/sta.tsv $(CURDIR)/$(SLACK)/metal_budget
	for name in missing garbled no_drive; do cp -al $(SLACK)/copy $(SLACK)/$$name; done
	rm $(SLACK)/missing/timing/func/fast_*/sta.tsv
	sed -i '0,/^slack\t/s/^\(slack\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\1garbled/' $(SLACK)/garbled/timing/shift/typ_*/sta.tsv
	sed -i '/^slack\t.*\tdrv_[^\t]*$$/d' $(SLACK)/no_drive/timing/func/slow_*/sta.tsv
	sed -i '0,/^sdc\tset_input_delay\t.*\t-max\t.*ports:drv_/s/^\(sdc\tset_input_delay\t\)[^\t]*\(\t.*\t-max\t.*ports:drv_\)/\14.400000\2/' \
	  $(SLACK)/metal_budget/timing/func/slow_*/sta.tsv
	for case in 'missing:sta.tsv: missing' 'garbled:unparsed slack row' 'no_drive:no setup rows for drive in'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/interface_slack.py --base $(SLACK)/$$name --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK_RUNS)/dcal_m1 \
	    --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/$$name.rst > $(SLACK)/$$name.log 2>&1; then \
	    echo "$$name: the generator passed a broken copy"; exit 1; fi; \
	  grep -F -- "$$message" $(SLACK)/$$name.log || { echo "$$name: expected '$$message'"; cat $(SLACK)/$$name.log; exit 1; }; \
	done
	! python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK)/metal_budget \
	  --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/metal_budget.rst > $(SLACK)/metal_budget.log 2>&1
	grep -F "delays differ from dcal-eco's" $(SLACK)/metal_budget.log
	mkdir $(SLACK)/grade_budget
	cd $(SLACK_RUNS)/dcal130 && cp --parents report.json ir/VDD.log ir/VSS.log timing/*/*/sta.tsv $(CURDIR)/$(SLACK)/grade_budget
	cp -r $(SLACK)/grade_budget $(SLACK)/grade_reset
	sed -i '0,/^sdc\tset_input_delay\t.*\t-max\t.*ports:drv_/s/^\(sdc\tset_input_delay\t\)[^\t]*\(\t.*\t-max\t.*ports:drv_\)/\14.400000\2/' \
	  $(SLACK)/grade_budget/timing/func/slow_*/sta.tsv
	sed -i 's/^\(sdc\tset_max_delay\t.*\t-from\tports:rst_n\t.*\t\)[^\t]*$$/\18.000000/' $(SLACK)/grade_reset/timing/func/slow_*/sta.tsv
	for case in "grade_budget:$(SLACK)/grade_budget:$(SLACK_GRADE_CHAINS):func slow: delays differ from dcal-m1's" \
	    "grade_reset:$(SLACK)/grade_reset:$(SLACK_GRADE_CHAINS):max delays differ from dcal-m1's" \
	    "grade_chains:$(SLACK_RUNS)/dcal130:$(SLACK_CHAINS):against dcal130"; do \
	  name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; rest=$${rest#*:}; chains=$${rest%%:*}; message=$${rest#*:}; \
	  if python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK_RUNS)/dcal_m1 \
	    --grade $$run --grade-chains $$chains --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/$$name.rst \
	    > $(SLACK)/$$name.log 2>&1; then echo "$$name: the generator passed a broken copy"; exit 1; fi; \
	  grep -F -- "$$message" $(SLACK)/$$name.log || { echo "$$name: expected '$$message'"; cat $(SLACK)/$$name.log; exit 1; }; \
	done
	mkdir $(SLACK)/lp_budget
	cd $(SLACK_RUNS)/dcal_lp && cp --parents report.json ir/VDD.log ir/VSS.log timing/*/*/sta.tsv $(CURDIR)/$(SLACK)/lp_budget
	sed -i '0,/^sdc\tset_input_delay\t.*\t-max\t.*ports:drv_/s/^\(sdc\tset_input_delay\t\)[^\t]*\(\t.*\t-max\t.*ports:drv_\)/\14.400000\2/' \
	  $(SLACK)/lp_budget/timing/func/slow_*/sta.tsv
	sed '/^ir_drop_pct/d' signoff/dcal_lp.limits.toml > $(SLACK)/lp_limits.toml
	for case in "lp_budget:$(SLACK)/lp_budget:$(SLACK_LP_CHAINS):signoff/dcal_lp.limits.toml:dcal-lp func slow: delays differ from dcal-m1's" \
	    "lp_chains:$(SLACK_RUNS)/dcal_lp:$(SLACK_CHAINS):signoff/dcal_lp.limits.toml:against dcal-lp" \
	    "lp_limits:$(SLACK_RUNS)/dcal_lp:$(SLACK_LP_CHAINS):$(SLACK)/lp_limits.toml:lp_limits.toml: no IR drop limit"; do \
	  name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; rest=$${rest#*:}; chains=$${rest%%:*}; rest=$${rest#*:}; \
	  limits=$${rest%%:*}; message=$${rest#*:}; \
	  if python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK_RUNS)/dcal_m1 \
	    --grade $(SLACK_RUNS)/dcal130 --grade-chains $(SLACK_GRADE_CHAINS) --lp $$run --lp-chains $$chains --lp-limits $$limits \
	    --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/$$name.rst > $(SLACK)/$$name.log 2>&1; then \
	    echo "$$name: the generator passed a broken copy"; exit 1; fi; \
	  grep -F -- "$$message" $(SLACK)/$$name.log || { echo "$$name: expected '$$message'"; cat $(SLACK)/$$name.log; exit 1; }; \
	done
	sed '/^ir_drop_pct/d' signoff/dcal_b128.limits.toml > $(SLACK)/b128_limits.toml
	sed '/^name = "drv_\*"/,/^input_ns/s/^input_ns = \[0.0, 4.35\]$$/input_ns = [0.0, 4.4]/' signoff/dcal_b128.limits.toml \
	  > $(SLACK)/b128_budget.toml
	for case in "b128_budget:$(SLACK_B128_CHAINS):$(SLACK)/b128_budget.toml:input delay of 4.35 ns, $(SLACK)/b128_budget.toml gives 4.4" \
	    "b128_limits:$(SLACK_B128_CHAINS):$(SLACK)/b128_limits.toml:b128_limits.toml: no IR drop limit" \
	    "b128_chains:$(SLACK_LP_CHAINS):signoff/dcal_b128.limits.toml:against dcal-b128"; do \
	  name=$${case%%:*}; rest=$${case#*:}; chains=$${rest%%:*}; rest=$${rest#*:}; limits=$${rest%%:*}; message=$${rest#*:}; \
	  if python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK_RUNS)/dcal_m1 \
	    --grade $(SLACK_RUNS)/dcal130 --grade-chains $(SLACK_GRADE_CHAINS) --lp $(SLACK_RUNS)/dcal_lp --lp-chains $(SLACK_LP_CHAINS) \
	    --b128 $(SLACK_RUNS)/dcal_b128 --b128-chains $$chains --b128-limits $$limits \
	    --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/$$name.rst > $(SLACK)/$$name.log 2>&1; then \
	    echo "$$name: the generator passed a broken copy"; exit 1; fi; \
	  grep -F -- "$$message" $(SLACK)/$$name.log || { echo "$$name: expected '$$message'"; cat $(SLACK)/$$name.log; exit 1; }; \
	done
	sed '/^ir_drop_pct/d' signoff/dcal_compact.limits.toml > $(SLACK)/compact_limits.toml
	sed '/^name = "drv_\*"/,/^input_ns/s/^input_ns = \[0.0, 4.35\]$$/input_ns = [0.0, 4.4]/' signoff/dcal_compact.limits.toml \
	  > $(SLACK)/compact_budget.toml
	for case in "compact_budget:$(SLACK_COMPACT_CHAINS):$(SLACK)/compact_budget.toml:input delay of 4.35 ns, $(SLACK)/compact_budget.toml gives 4.4" \
	    "compact_limits:$(SLACK_COMPACT_CHAINS):$(SLACK)/compact_limits.toml:compact_limits.toml: no IR drop limit" \
	    "compact_chains:$(SLACK_B128_CHAINS):signoff/dcal_compact.limits.toml:against dcal-compact"; do \
	  name=$${case%%:*}; rest=$${case#*:}; chains=$${rest%%:*}; rest=$${rest#*:}; limits=$${rest%%:*}; message=$${rest#*:}; \
	  if python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK_RUNS)/dcal_m1 \
	    --grade $(SLACK_RUNS)/dcal130 --grade-chains $(SLACK_GRADE_CHAINS) --lp $(SLACK_RUNS)/dcal_lp --lp-chains $(SLACK_LP_CHAINS) \
	    --b128 $(SLACK_RUNS)/dcal_b128 --b128-chains $(SLACK_B128_CHAINS) \
	    --compact $(SLACK_RUNS)/dcal_compact --compact-chains $$chains --compact-limits $$limits \
	    --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out $(SLACK)/$$name.rst > $(SLACK)/$$name.log 2>&1; then \
	    echo "$$name: the generator passed a broken copy"; exit 1; fi; \
	  grep -F -- "$$message" $(SLACK)/$$name.log || { echo "$$name: expected '$$message'"; cat $(SLACK)/$$name.log; exit 1; }; \
	done
	python3 scripts/interface_slack.py --base $(SLACK_RUNS)/dcal --revision $(SLACK_RUNS)/dcal_eco --metal $(SLACK_RUNS)/dcal_m1 \
	  --grade $(SLACK_RUNS)/dcal130 --grade-chains $(SLACK_GRADE_CHAINS) --lp $(SLACK_RUNS)/dcal_lp --lp-chains $(SLACK_LP_CHAINS) \
	  --b128 $(SLACK_RUNS)/dcal_b128 --b128-chains $(SLACK_B128_CHAINS) \
	  --compact $(SLACK_RUNS)/dcal_compact --compact-chains $(SLACK_COMPACT_CHAINS) \
	  --chains $(SLACK_CHAINS) --commit $(SLACK_COMMIT) --out doc/interface_slack.rst
	head -1 doc/interface_slack.rst

# the layouts of two revisions compared layer by layer on the flattened top cell, a report and not a check; the
# comparison must first fail on a missing layout, a cut-off copy and a layout without the top cell
MASKS_A ?= build/eco/final/$(TOP).gds
MASKS_B ?= build/metal/final/$(TOP).gds
MASKS_OUT ?= build/masks/masks_m1.txt
MASKS_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: masks
masks: GUARDS := $(dir $(MASKS_OUT))guards
masks: compare = $(PYTHON_EXE) scripts/compare_masks.py $(1) $(2) --top $(TOP) --layers $(MASKS_LAYERS) --threads $(THREADS) --out $(3)
masks:
	rm -rf $(GUARDS) && mkdir -p $(GUARDS)
	head -c 1000000 $(MASKS_A) > $(GUARDS)/cut.gds
	$(PYTHON_EXE) -c 'import klayout.db as db; l = db.Layout(); l.create_cell("other").shapes(l.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000)); l.write("$(GUARDS)/other.gds")'
	for case in 'missing:$(GUARDS)/none.gds:no such file' 'cut:$(GUARDS)/cut.gds:cannot read it' 'other:$(GUARDS)/other.gds:no cell $(TOP)'; do \
	  name=$${case%%:*}; rest=$${case#*:}; layout=$${rest%%:*}; message=$${rest#*:}; \
	  if $(call compare,$(MASKS_A),$$layout,$(GUARDS)/$$name.txt) > $(GUARDS)/$$name.log 2>&1; then \
	    echo "$$name: the comparison passed a broken layout"; exit 1; fi; \
	  grep -F -- "$$message" $(GUARDS)/$$name.log || { echo "$$name: expected '$$message'"; cat $(GUARDS)/$$name.log; exit 1; }; \
	done
	$(call compare,$(MASKS_A),$(MASKS_B),$(MASKS_OUT))

# the kit's antenna deck made stricter, so that a diode counts only from the metal that joins it, run on one layout
# as a report: markers do not fail it, a failed run or an unreadable report does; first the stricter deck must find
# all 14 markers of the probe layout, where the kit's finds 7, and the run must fail on a report it cannot write
ANTENNA_GDS ?= build/metal/final/$(TOP).gds
ANTENNA_OUT ?= build/antenna-strict
ANTENNA_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict: PROBE := $(ANTENNA_OUT)/probe
# antenna(deck, layout, top cell, report, log): the deck finds a relative report path from the layout's folder, and
# still exits 0 when it cannot write the report, so its log is searched and the report must exist
antenna-strict: antenna = rm -f $(4); klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) \
  -rd threads=1 > $(5) 2>&1 && ! grep -q '^ERROR' $(5) && test -s $(4) || { tail -n 5 $(5); echo "$(4): the antenna run failed"; false; }
antenna-strict:
	rm -rf $(ANTENNA_OUT) && mkdir -p $(PROBE)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	$(PYTHON_EXE) scripts/antenna_probe.py $(PROBE)/probe.gds
	$(call antenna,$(ANTENNA_OUT)/strict.drc,$(PROBE)/probe.gds,probe,$(PROBE)/strict.lyrdb,$(PROBE)/strict.log)
	python3 scripts/antenna_summary.py $(PROBE)/strict.lyrdb --expect 14 > $(PROBE)/strict.txt
	$(call antenna,$(ANTENNA_DECKS)/antenna.drc,$(PROBE)/probe.gds,probe,$(PROBE)/kit.lyrdb,$(PROBE)/kit.log)
	! python3 scripts/antenna_summary.py $(PROBE)/kit.lyrdb --expect 14 > $(PROBE)/kit.txt 2>&1
	grep -F 'expected 14 markers, found 7' $(PROBE)/kit.txt
	! ( $(call antenna,$(ANTENNA_OUT)/strict.drc,$(PROBE)/probe.gds,probe,$(PROBE)/none/report.lyrdb,$(PROBE)/unwritten.log) ) > $(PROBE)/unwritten.txt 2>&1
	grep -F 'ReportDatabase::save' $(PROBE)/unwritten.log && grep -F 'the antenna run failed' $(PROBE)/unwritten.txt
	head -c 2000 $(PROBE)/strict.lyrdb > $(PROBE)/cut.lyrdb
	! python3 scripts/antenna_summary.py $(PROBE)/cut.lyrdb > $(PROBE)/cut.txt 2>&1
	grep -F 'cannot read the report' $(PROBE)/cut.txt
	$(call antenna,$(ANTENNA_OUT)/strict.drc,$(ANTENNA_GDS),$(TOP),$(ANTENNA_OUT)/antenna.lyrdb,$(ANTENNA_OUT)/antenna.log)
	python3 scripts/antenna_summary.py $(ANTENNA_OUT)/antenna.lyrdb --limit 200 --stand 220 > $(ANTENNA_OUT)/summary.txt
	cat $(ANTENNA_OUT)/summary.txt

# the stricter antenna deck on the low-power revision's layout
.PHONY: lp-antenna-strict
lp-antenna-strict: $(LP)/final/$(TOP).gds
	$(MAKE) antenna-strict ANTENNA_GDS=$(LP)/final/$(TOP).gds ANTENNA_OUT=build/antenna-lp

# the revision's gates proved against metal revision 1 with scan held off: its placed netlist against metal
# revision 1's RTL with only the units whose registers change taken from the revision (the delay line's, the estimate
# pins', the lanes' and hit counter's with their held-off reads, and the top's read buses, whose u_ctrl loses the
# scan enable that metal revision 1's control has no port for), so that every gate elsewhere is proved to keep its
# registers; then copies of the placed netlist with one planted enable fault each,
# which the same proof must not pass
LPG ?= build/lp-gates
# the build whose placed netlist the proof takes: the re-spin, or the compact part, which has the same RTL
LPG_BUILD ?= $(LP)
LP_REGISTERS_CHANGED := dcal.sv dcal_align.sv dcal_hits.sv dcal_lane.sv dcal_update.sv
LPG_RTL := $(addprefix $(LPG)/reference/,$(RTL_FILES))
# name, gate, the gate or constant (0, 1) that gives its enable, and the verdict: the first estimate macro's address gate
# tied low holds the macro's address pins where the reference loads them, which the proof must show as a
# difference; the drop counter's gate on the skip counter's enable changes a count that leaves the block only
# through a register read over the ring, and that proof ends with no answer
LPG_FAULTS := address,u_update.g_pins[0].u_address_gate.u_cell,0,different \
  drops,u_ctrl.u_drops_gate.u_cell,u_ctrl.u_skips_gate.u_cell,unproved
.PHONY: lp-gate-proof
lp-gate-proof: $(LPG_BUILD)/6_place.odb $(LP)/src/applied.txt $(M)/src/applied.txt tests/power/plant_gate_fault.py
	rm -rf $(LPG) && mkdir -p $(LPG)/reference/rtl
	cp $(M)/src/rtl/*.sv $(LPG)/reference/rtl/
	cp $(addprefix $(LP)/src/rtl/,$(LP_REGISTERS_CHANGED)) $(LPG)/reference/rtl/
	sed -i '/^  dcal_ctrl u_ctrl (/,/^  );/{/\.scan_en/d}' $(LPG)/reference/rtl/dcal.sv
	! cmp -s $(LP)/src/rtl/dcal.sv $(LPG)/reference/rtl/dcal.sv || { echo "the reference top still gives u_ctrl a scan enable"; exit 1; }
	$(call equivalence,place B=$(LPG_BUILD) EQ=$$(realpath $(LPG))/eq RTL_FILES="$(LPG_RTL)")
	for fault in $(LPG_FAULTS); do \
	  set -- $$(echo "$$fault" | tr , ' '); \
	  mkdir -p $(LPG)/$$1/synth && cp -r $(LPG_BUILD)/synth/stages $(LPG)/$$1/synth/stages || exit 1; \
	  python3 tests/power/plant_gate_fault.py $(LPG_BUILD)/6_place.v "$$2" "$$3" $(LPG)/$$1/6_place.v || exit 1; \
	  $(call equivalence,place B=$(LPG)/$$1 EQ=$$(realpath $(LPG))/eq_$$1 RTL_FILES="$(LPG_RTL)" VERDICT=$$4) \
	    > $(LPG)/$$1.log 2>&1 || { tail -25 $(LPG)/$$1.log; echo "planted fault $$1: the proof did not end as $$4"; exit 1; }; \
	  echo "planted fault $$1, $$4:"; cat $(LPG)/eq_$$1/place/summary.txt; \
	done

# the resend's clk edges after a release of rst_n, simulated on metal revision 1's RTL at 8.70 ns and at the grade's
# 7.69 ns and held to the numbers of the interface reference; the run at 8.70 ns must differ from the grade's numbers
RS := build/resend
.PHONY: grade-resend
grade-resend: $(M)/src/applied.txt tests/grade/resend_edges.sv tests/grade/resend_edges_870.txt tests/grade/resend_edges_769.txt
	rm -rf $(RS) && mkdir -p $(RS)
	$(call report_run,dcal_tb resend_edges,-I$(M)/src/tb $(METAL_RTL) $(M)/src/tb/dcal_model.sv $(M)/src/tb/dcal_tb.sv tests/grade/resend_edges.sv,$(RS)/run_870.log,+test=workload +period_ns=8.70)
	$(call report_run,dcal_tb resend_edges,-I$(M)/src/tb $(METAL_RTL) $(M)/src/tb/dcal_model.sv $(M)/src/tb/dcal_tb.sv tests/grade/resend_edges.sv,$(RS)/run_769.log,+test=workload +period_ns=7.69)
	grep '^edge' $(RS)/run_870.log > $(RS)/edges_870.txt
	grep '^edge' $(RS)/run_769.log > $(RS)/edges_769.txt
	diff tests/grade/resend_edges_870.txt $(RS)/edges_870.txt
	diff tests/grade/resend_edges_769.txt $(RS)/edges_769.txt
	! diff -q tests/grade/resend_edges_769.txt $(RS)/edges_870.txt > /dev/null
	cat $(RS)/edges_769.txt


# the low-power revision in lockstep with metal revision 1: both RTL sets with their modules renamed, side by side
# in one dcal that compares every output in every cycle, under every run of metal revision 1's testbench and under
# random traffic; then a copy of the revision with one planted difference, which must fail under both benches
LS := build/lockstep
LOCKSTEP_LP ?= build/lp/src
LOCKSTEP_SEEDS := 1 2 3 4
LOCKSTEP_CYCLES := 40000
# the planted difference: the Q sign of branch 6 inverted while the probes run
LOCKSTEP_PLANT_FILE := dcal_probe.sv
LOCKSTEP_PLANT := s/prb_data\[2\*i+1\] <= enable & (bit1 ^ code\[i\]);/prb_data[2*i+1] <= enable \& (bit1 ^ code[i] ^ (i == 6));/
LOCKSTEP_PLANTED_RUN := workload
LOCKSTEP_MESSAGE := LOCKSTEP prb_data differs at
# the second planted difference: a lane that leaves out the read of a pair whose bin only the pair four reads
# before has, which forwarding does not replace; the expression fits the released lane, the re-spin's and the fixture's
LOCKSTEP_HOLDOFF_FILE := dcal_lane.sv
LOCKSTEP_HOLDOFF_PLANT := s/rd_en   <= aux_rd_en | (\?pair_valid/& \& ~(valid[3] \& pair_addr == wr_addr)/
LOCKSTEP_HOLDOFF_RUN := workload
LOCKSTEP_HOLDOFF_MESSAGE := A_REN held off
# metal revision 1 with the lane and hit counter of tests/lockstep/holdoff, which hold off every read that
# forwarding replaces: the fixture must pass with such reads counted, and fail with the planted difference
LOCKSTEP_FIXTURE := $(wildcard tests/lockstep/holdoff/*.sv)
# two copies of the revision with a measure weakened, which change power alone and no port or macro pin beyond the
# reads that must be held off: a lane that reads again at distance one, and a lane that loads its delayed sums in
# every cycle after a pair; each must fail the lockstep's checks of the measures
LOCKSTEP_UNHELD_PLANT := s/(valid\[0\] & (pair_addr == rd_addr))/(valid[0] \& ~valid[0] \& (pair_addr == rd_addr))/
LOCKSTEP_UNHELD_MESSAGE := A_REN not held off on a read that forwarding replaces
LOCKSTEP_LOADS_PLANT := s/assign delayed_needed = valid\[3\] & (rd_addr == wr_addr);/assign delayed_needed = valid[3];/
LOCKSTEP_LOADS_MESSAGE := delayed sum loaded with no match three after it
# three copies with a clock that opens beyond the work in flight: the lane read bus one cycle early, and the clock of
# a lane and of the hit counter while their last pair address is not zero, which is nearly always
LOCKSTEP_OPEN_BUS_PLANT := s/\.enable      (lane_read_d\[2\]),/.enable      (lane_read_d[2] | lane_read_d[1]),/
LOCKSTEP_OPEN_BUS_MESSAGE := u_lane_bus_gate opened with no read in flight
LOCKSTEP_OPEN_UNIT_PLANT := s/assign active = pair_valid/assign active = (|addr2) | pair_valid/
LOCKSTEP_OPEN_LANE_MESSAGE := u_lane0 clock ran with nothing in flight
LOCKSTEP_OPEN_HITS_MESSAGE := u_hits clock ran with nothing in flight
LOCKSTEP_POWER_RUN := workload
# the copies of the revision, whose lanes have the gated sums and whose units and read buses have the clock gates
# that the lockstep checks; the fixture's have none
LOCKSTEP_GATED_COPIES := lp planted holdoff unheld loads open_bus open_lane open_hits
LOCKSTEP_BENCH = +incdir+$(M)/src/tb $(M)/src/tb/dcal_model.sv $(M)/src/tb/dcal_tb.sv
lockstep_files = $(wildcard $(LS)/ref/*.sv) $(wildcard $(LS)/$(1)/*.sv) tests/lockstep/lockstep.sv

# runs of the locked testbench that the simulator fails on metal revision 1 alone, its random draws differing from
# Verilator's, so they run in Verilator as sign-off runs the bench; the others run in the simulator. Verilator's runs
# start from random register values, as the simulator's start from X, so that a register of the revision that lost
# its reset shows at the ports
LOCKSTEP_VERILATED := workload forward cap amplitude ewls settings access resets
LOCKSTEP_VERILATOR_FLAGS := --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style

# lockstep_passed(log, pass line of the bench)
lockstep_passed = grep -qx 'lockstep: pass' $(1) && grep -qx '$(2)' $(1) && ! grep -q '^LOCKSTEP ' $(1) \
  || { echo "$(1): a lockstep difference or a failed check"; tail -25 $(1); exit 1; }

# verilated(binary, log, plusargs) and verilated_fails(binary, log, plusargs, message), as simulate and simulate_fails
verilated_run = timeout 120 $(1) +verilator+seed+1 +verilator+rand+reset+2 $(3) > $(2) 2>&1 \
  && grep -qx 'lockstep: pass' $(2) && grep -qx 'BENCH PASS' $(2) && ! grep -q '^LOCKSTEP ' $(2)
verilated = $(verilated_run) || { echo "$(2): a failed run, a lockstep difference or a failed check"; tail -25 $(2); exit 1; }
verilated_fails = ! { $(verilated_run); } && grep -m 1 -F -- '$(4)' $(2) \
  || { echo "$(2): expected a failure with '$(4)'"; tail -25 $(2); exit 1; }

# verilate(folder, RTL copy): the locked testbench with the lockstep in place of the design
verilate = verilator $(LOCKSTEP_VERILATOR_FLAGS) --top-module dcal_tb -Mdir $(1) -I$(M)/src/tb $(SIM_MODELS) $(call lockstep_files,$(2)) \
  $(M)/src/tb/dcal_model.sv $(M)/src/tb/dcal_tb.sv > $(LS)/logs/verilate_$(notdir $(1)).log 2>&1 \
  || { grep -m 10 -A 2 '^%Error' $(LS)/logs/verilate_$(notdir $(1)).log || tail -25 $(LS)/logs/verilate_$(notdir $(1)).log; exit 1; }

.PHONY: lockstep lockstep-runs
lockstep: $(M)/src/applied.txt $(LOCKSTEP_LP)/applied.txt tests/lockstep/lockstep.sv tests/lockstep/random_tb.sv \
    tests/lockstep/prefix_modules.py tests/lockstep/bench_runs.py design.json eco/dcal_m1.json $(LOCKSTEP_FIXTURE)
	rm -rf $(LS) && mkdir -p $(LS)/logs $(LS)/planted_src
	python3 tests/lockstep/prefix_modules.py --prefix ref_ --out $(LS)/ref $(M)/src/rtl/*.sv
	python3 tests/lockstep/prefix_modules.py --prefix lp_ --out $(LS)/lp $(LOCKSTEP_LP)/rtl/*.sv
	cp $(LOCKSTEP_LP)/rtl/*.sv $(LS)/planted_src/
	sed -i '$(LOCKSTEP_PLANT)' $(LS)/planted_src/$(LOCKSTEP_PLANT_FILE)
	! cmp -s $(LOCKSTEP_LP)/rtl/$(LOCKSTEP_PLANT_FILE) $(LS)/planted_src/$(LOCKSTEP_PLANT_FILE) \
	  || { echo "the planted change matches no line of $(LOCKSTEP_LP)/rtl/$(LOCKSTEP_PLANT_FILE)"; exit 1; }
	python3 tests/lockstep/prefix_modules.py --prefix lp_ --out $(LS)/planted $(LS)/planted_src/*.sv
	mkdir -p $(LS)/holdoff_src $(LS)/fixture_src $(LS)/fixture_holdoff_src
	cp $(LOCKSTEP_LP)/rtl/*.sv $(LS)/holdoff_src/
	cp $(M)/src/rtl/*.sv $(LS)/fixture_src/
	cp $(LOCKSTEP_FIXTURE) $(LS)/fixture_src/
	cp $(LS)/fixture_src/*.sv $(LS)/fixture_holdoff_src/
	for copy in holdoff fixture_holdoff; do sed -i '$(LOCKSTEP_HOLDOFF_PLANT)' $(LS)/$${copy}_src/$(LOCKSTEP_HOLDOFF_FILE); done
	! cmp -s $(LOCKSTEP_LP)/rtl/$(LOCKSTEP_HOLDOFF_FILE) $(LS)/holdoff_src/$(LOCKSTEP_HOLDOFF_FILE) \
	  || { echo "the held-off read matches no line of $(LOCKSTEP_LP)/rtl/$(LOCKSTEP_HOLDOFF_FILE)"; exit 1; }
	! cmp -s $(LS)/fixture_src/$(LOCKSTEP_HOLDOFF_FILE) $(LS)/fixture_holdoff_src/$(LOCKSTEP_HOLDOFF_FILE) \
	  || { echo "the held-off read matches no line of the fixture's $(LOCKSTEP_HOLDOFF_FILE)"; exit 1; }
	mkdir -p $(LS)/unheld_src $(LS)/loads_src
	cp $(LOCKSTEP_LP)/rtl/*.sv $(LS)/unheld_src/
	cp $(LOCKSTEP_LP)/rtl/*.sv $(LS)/loads_src/
	sed -i '$(LOCKSTEP_UNHELD_PLANT)' $(LS)/unheld_src/dcal_lane.sv
	sed -i '$(LOCKSTEP_LOADS_PLANT)' $(LS)/loads_src/dcal_lane.sv
	for copy in unheld loads; do ! cmp -s $(LOCKSTEP_LP)/rtl/dcal_lane.sv $(LS)/$${copy}_src/dcal_lane.sv \
	  || { echo "the $$copy plant matches no line of $(LOCKSTEP_LP)/rtl/dcal_lane.sv"; exit 1; }; done
	for copy in open_bus open_lane open_hits; do mkdir -p $(LS)/$${copy}_src && cp $(LOCKSTEP_LP)/rtl/*.sv $(LS)/$${copy}_src/; done
	sed -i '$(LOCKSTEP_OPEN_BUS_PLANT)' $(LS)/open_bus_src/dcal.sv
	sed -i '$(LOCKSTEP_OPEN_UNIT_PLANT)' $(LS)/open_lane_src/dcal_lane.sv
	sed -i '$(LOCKSTEP_OPEN_UNIT_PLANT)' $(LS)/open_hits_src/dcal_hits.sv
	for planted in open_bus/dcal.sv open_lane/dcal_lane.sv open_hits/dcal_hits.sv; do \
	  ! cmp -s $(LOCKSTEP_LP)/rtl/$$(basename $$planted) $(LS)/$$(dirname $$planted)_src/$$(basename $$planted) \
	  || { echo "the $$(dirname $$planted) plant matches no line of $(LOCKSTEP_LP)/rtl/$$(basename $$planted)"; exit 1; }; done
	for copy in holdoff fixture fixture_holdoff unheld loads open_bus open_lane open_hits; do \
	  python3 tests/lockstep/prefix_modules.py --prefix lp_ --out $(LS)/$$copy $(LS)/$${copy}_src/*.sv || exit 1; \
	done
	for copy in $(LOCKSTEP_GATED_COPIES); do echo '`define LOCKSTEP_GATED_SUMS' > $(LS)/$$copy/gated_sums.sv; done
	python3 tests/lockstep/bench_runs.py --design design.json --revision eco/dcal_m1.json --bench $(M)/src/tb/dcal_tb.sv \
	  --added errors seeds > $(LS)/runs.txt
	$(MAKE) -j 4 -k --no-print-directory lockstep-runs
	cat $(LS)/summary.txt

# the run names come from the list that lockstep writes, so these rules exist only in its own make call
ifneq ($(filter lockstep-runs,$(MAKECMDGOALS)),)
LOCKSTEP_RUNS := $(shell cut -d ' ' -f 1 $(LS)/runs.txt)
LOCKSTEP_BENCH_LOGS := $(LOCKSTEP_RUNS:%=$(LS)/logs/bench_%.log)
LOCKSTEP_VERILATED_LOGS := $(filter $(LOCKSTEP_VERILATED:%=$(LS)/logs/bench_%.log),$(LOCKSTEP_BENCH_LOGS))
LOCKSTEP_RANDOM_LOGS := $(LOCKSTEP_SEEDS:%=$(LS)/logs/random_%.log)
lockstep_args = $$(sed -n 's/^$(1) //p' $(LS)/runs.txt)

LOCKSTEP_FIXTURE_LOGS := $(LOCKSTEP_RUNS:%=$(LS)/logs/fixture_bench_%.log) $(LOCKSTEP_SEEDS:%=$(LS)/logs/fixture_random_%.log)
LOCKSTEP_PLANTED_LOGS := $(foreach copy,planted holdoff fixture_holdoff,$(LS)/logs/$(copy)_random.log $(LS)/logs/$(copy)_bench.log)

LOCKSTEP_POWER_LOGS := $(LS)/logs/unheld_bench.log $(LS)/logs/loads_bench.log $(LS)/logs/open_bus_bench.log \
  $(LS)/logs/open_lane_bench.log $(LS)/logs/open_hits_bench.log

lockstep-runs: $(LOCKSTEP_BENCH_LOGS) $(LOCKSTEP_RANDOM_LOGS) $(LOCKSTEP_FIXTURE_LOGS) $(LOCKSTEP_PLANTED_LOGS) \
  $(LOCKSTEP_POWER_LOGS)
	test -n "$(LOCKSTEP_RUNS)" || { echo "$(LS)/runs.txt lists no run"; exit 1; }
	for run in $(LOCKSTEP_RUNS); do \
	  case " $(LOCKSTEP_VERILATED) " in *" $$run "*) tool=Verilator;; *) tool=simulator;; esac; \
	  echo "$$run, $$tool: $$(sed -n 's/^lockstep: \(.*differences\)$$/\1/p' $(LS)/logs/bench_$$run.log)"; \
	done > $(LS)/summary.txt
	for seed in $(LOCKSTEP_SEEDS); do \
	  echo "random seed $$seed, simulator: $$(sed -n 's/^lockstep: \(.*differences\)$$/\1/p' $(LS)/logs/random_$$seed.log)"; \
	done >> $(LS)/summary.txt
	for seed in $(LOCKSTEP_SEEDS); do \
	  grep '^random traffic seed .*: pairs in the bin' $(LS)/logs/random_$$seed.log; \
	  grep '^lockstep: u_.* held off' $(LS)/logs/random_$$seed.log | sed "s/^lockstep:/random seed $$seed:/"; \
	done >> $(LS)/summary.txt
	for run in $(LOCKSTEP_RUNS); do \
	  echo "fixture, $$run: $$(sed -n 's/^lockstep: \(.*differences\)$$/\1/p' $(LS)/logs/fixture_bench_$$run.log)"; \
	done >> $(LS)/summary.txt
	for seed in $(LOCKSTEP_SEEDS); do \
	  grep '^lockstep: u_.* held off' $(LS)/logs/fixture_random_$$seed.log | sed "s/^lockstep:/fixture, random seed $$seed:/"; \
	done >> $(LS)/summary.txt
	for copy in planted holdoff fixture_holdoff; do for run in random bench; do \
	  echo "$$copy, $$run: $$(grep -m 1 '^LOCKSTEP ' $(LS)/logs/$${copy}_$$run.log)"; \
	done; done >> $(LS)/summary.txt
	for copy in unheld loads open_bus open_lane open_hits; do \
	  echo "$$copy, bench: $$(grep -m 1 '^LOCKSTEP ' $(LS)/logs/$${copy}_bench.log)"; \
	done >> $(LS)/summary.txt

$(LS)/bench/Vdcal_tb:
	$(call verilate,$(LS)/bench,lp)

$(LS)/%_bench/Vdcal_tb:
	$(call verilate,$(LS)/$*_bench,$*)

$(LOCKSTEP_VERILATED_LOGS): $(LS)/logs/bench_%.log: $(LS)/bench/Vdcal_tb
	$(call verilated,$<,$@,$(call lockstep_args,$*))

$(filter-out $(LOCKSTEP_VERILATED_LOGS),$(LOCKSTEP_BENCH_LOGS)): $(LS)/logs/bench_%.log:
	$(call simulate,dcal_tb,$(call lockstep_files,lp) $(LOCKSTEP_BENCH),$@,$(call lockstep_args,$*))
	$(call lockstep_passed,$@,BENCH PASS)

# the measures' checks must have something to judge: reads to hold off in every unit, and loads in every lane
must_hold_seen = awk '/^lockstep: u_.* must hold off [0-9]+ reads/ { units++; if ($$6 > 0) held++ } \
  /^lockstep: u_lane.* loaded its forwarded sums in/ { lanes++; if ($$8 > 0 && $$15 > 0) loaded++ } \
  END { exit !(units == 7 && held == 7 && lanes == 6 && loaded == 6) }' $(1) \
  || { echo "$(1): a unit with no read to hold off or a lane with no load"; grep 'must hold\|loaded its' $(1); exit 1; }

$(LOCKSTEP_RANDOM_LOGS): $(LS)/logs/random_%.log:
	$(call simulate,random_tb,$(call lockstep_files,lp) tests/lockstep/random_tb.sv,$@,+seed=$* +cycles=$(LOCKSTEP_CYCLES))
	$(call lockstep_passed,$@,random traffic seed $*: probes.* resets seen)
	$(call must_hold_seen,$@)

$(LS)/logs/unheld_bench.log: $(LS)/unheld_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_POWER_RUN)),$(LOCKSTEP_UNHELD_MESSAGE))

$(LS)/logs/loads_bench.log: $(LS)/loads_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_POWER_RUN)),$(LOCKSTEP_LOADS_MESSAGE))

$(LS)/logs/open_bus_bench.log: $(LS)/open_bus_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_POWER_RUN)),$(LOCKSTEP_OPEN_BUS_MESSAGE))

$(LS)/logs/open_lane_bench.log: $(LS)/open_lane_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_POWER_RUN)),$(LOCKSTEP_OPEN_LANE_MESSAGE))

$(LS)/logs/open_hits_bench.log: $(LS)/open_hits_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_POWER_RUN)),$(LOCKSTEP_OPEN_HITS_MESSAGE))

$(LS)/logs/planted_random.log:
	$(call simulate_fails,random_tb,$(call lockstep_files,planted) tests/lockstep/random_tb.sv,$@,+seed=1 +cycles=$(LOCKSTEP_CYCLES),$(LOCKSTEP_MESSAGE))

$(LS)/logs/planted_bench.log: $(LS)/planted_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_PLANTED_RUN)),$(LOCKSTEP_MESSAGE))

$(LS)/logs/holdoff_random.log $(LS)/logs/fixture_holdoff_random.log: $(LS)/logs/%_random.log:
	$(call simulate_fails,random_tb,$(call lockstep_files,$*) tests/lockstep/random_tb.sv,$@,+seed=1 +cycles=$(LOCKSTEP_CYCLES),$(LOCKSTEP_HOLDOFF_MESSAGE))

$(LS)/logs/holdoff_bench.log $(LS)/logs/fixture_holdoff_bench.log: $(LS)/logs/%_bench.log: $(LS)/%_bench/Vdcal_tb
	$(call verilated_fails,$<,$@,$(call lockstep_args,$(LOCKSTEP_HOLDOFF_RUN)),$(LOCKSTEP_HOLDOFF_MESSAGE))

# the fixture holds off exactly the reads that forwarding replaces, and the random runs must have some in every unit
fixture_held = awk '/^lockstep: u_.* held off [0-9]+ of [0-9]+ / { units++; if ($$5 != $$7) wrong++; if ($$5 > 0) seen++ } \
  END { exit !(units == 7 && !wrong && seen >= $(2)) }' $(1) \
  || { echo "$(1): the fixture's held-off reads differ from those that forwarding replaces"; grep 'held off' $(1); exit 1; }

$(filter $(LOCKSTEP_VERILATED:%=$(LS)/logs/fixture_bench_%.log),$(LOCKSTEP_FIXTURE_LOGS)): $(LS)/logs/fixture_bench_%.log: $(LS)/fixture_bench/Vdcal_tb
	$(call verilated,$<,$@,$(call lockstep_args,$*))
	$(call fixture_held,$@,0)

$(filter-out $(LOCKSTEP_VERILATED:%=$(LS)/logs/fixture_bench_%.log) $(LS)/logs/fixture_random_%.log,$(LOCKSTEP_FIXTURE_LOGS)): $(LS)/logs/fixture_bench_%.log:
	$(call simulate,dcal_tb,$(call lockstep_files,fixture) $(LOCKSTEP_BENCH),$@,$(call lockstep_args,$*))
	$(call lockstep_passed,$@,BENCH PASS)
	$(call fixture_held,$@,0)

$(LOCKSTEP_SEEDS:%=$(LS)/logs/fixture_random_%.log): $(LS)/logs/fixture_random_%.log:
	$(call simulate,random_tb,$(call lockstep_files,fixture) tests/lockstep/random_tb.sv,$@,+seed=$* +cycles=$(LOCKSTEP_CYCLES))
	$(call lockstep_passed,$@,random traffic seed $*: probes.* resets seen)
	$(call fixture_held,$@,7)
endif

# the locked testbench of metal revision 1 and of the low-power revision in the four-state simulator, once as
# released and once with the source slot held unsigned; the fixed copy must pass every run, and the released copy
# must fail exactly the runs of FOURSTATE_FAILING, whose observations come from an entry at a negative slot
FS := build/fourstate
FS_PATCH := tests/cases/bench_source_slot.patch
FOURSTATE_FAILING ?= workload forward cap amplitude ewls settings access resets

# fourstate_runs(revision, released bench folder, RTL files)
fourstate_runs = for run in $$(cut -d ' ' -f 1 $(FS)/$(1)/runs.txt); do \
    args=$$(sed -n "s/^$$run //p" $(FS)/$(1)/runs.txt); \
    for copy in released fixed; do \
      if [ $$copy = fixed ]; then tb=$(FS)/$(1)/fixed/tb; else tb=$(2); fi; \
      if $(call bench_run,-I$$tb $(3) $$tb/dcal_model.sv $$tb/dcal_tb.sv,$(FS)/$(1)/$${copy}_$$run.log,$$args); \
      then verdict=pass; else verdict=fail; fi; \
      expected=pass; \
      case " $(FOURSTATE_FAILING) " in *" $$run "*) if [ $$copy = released ]; then expected=fail; fi;; esac; \
      if [ $$verdict = $$expected ]; then note=; else note=", unexpected"; fi; \
      echo "$(1) $$copy $$run: $$verdict$$note"; \
    done; \
  done >> $(FS)/summary.txt

.PHONY: bench-fourstate
bench-fourstate: $(M)/src/applied.txt $(LP)/src/applied.txt $(FS_PATCH) tests/lockstep/bench_runs.py eco/dcal_m1.json lp/dcal_lp.json
	rm -rf $(FS) && mkdir -p $(FS)/metal/fixed $(FS)/lp/fixed
	cp -r $(M)/src/tb $(FS)/metal/fixed/ && patch -d $(FS)/metal/fixed -p1 --fuzz=0 --no-backup-if-mismatch -s < $(FS_PATCH)
	cp -r $(LP)/src/tb $(FS)/lp/fixed/ && patch -d $(FS)/lp/fixed -p1 --fuzz=0 --no-backup-if-mismatch -s < $(FS_PATCH)
	python3 tests/lockstep/bench_runs.py --design eco/dcal_m1.json --revision eco/dcal_m1.json \
	  --bench $(M)/src/tb/dcal_tb.sv > $(FS)/metal/runs.txt
	python3 tests/lockstep/bench_runs.py --design lp/dcal_lp.json --revision lp/dcal_lp.json \
	  --bench $(LP)/src/tb/dcal_tb.sv > $(FS)/lp/runs.txt
	$(call fourstate_runs,metal,$(M)/src/tb,$(METAL_RTL))
	$(call fourstate_runs,lp,$(LP)/src/tb,$(LP_RTL))
	cat $(FS)/summary.txt
	test $$(wc -l < $(FS)/summary.txt) -eq 48
	! grep -q 'unexpected$$' $(FS)/summary.txt

# the cap and workload runs of metal revision 1 traced in both simulators, with one random stream for each process
# of the bench so that both see the same stimulus: the released bench, the fixed one, and in Verilator a copy that
# reads a negative slot as '0 explicitly; each comparison lists the first differences of the design's signals, and
# the fixed four-state dumps are searched for macro writes and output pins with an unknown bit
BT := build/bench-trace
TRACE_RUNS := cap workload
TRACE_PINS := dcal_tb.dut.prb_en,dcal_tb.dut.prb_data,dcal_tb.dut.ring_out_valid,dcal_tb.dut.ring_out_data,dcal_tb.dut.scan_out
trace_copies := released fixed in_range
trace_files = -I$(BT)/$(1)/tb $(addprefix $(BT)/$(1)/,$(RTL_FILES)) $(BT)/$(1)/tb/dcal_model.sv $(BT)/$(1)/tb/dcal_tb.sv

.PHONY: bench-trace
bench-trace: $(M)/src/applied.txt $(FS_PATCH) tests/bench_trace/trace_bench.py tests/bench_trace/vcd_compare.py \
    tests/bench_trace/unknown_writes.py tests/lockstep/bench_runs.py eco/dcal_m1.json
	rm -rf $(BT) && mkdir -p $(BT)
	python3 tests/bench_trace/trace_bench.py --src $(M)/src --out $(BT)/released --same-random
	python3 tests/bench_trace/trace_bench.py --src $(M)/src --out $(BT)/fixed --same-random --patch $(FS_PATCH)
	python3 tests/bench_trace/trace_bench.py --src $(M)/src --out $(BT)/in_range --same-random --source-in-range
	python3 tests/lockstep/bench_runs.py --design eco/dcal_m1.json --revision eco/dcal_m1.json \
	  --bench $(M)/src/tb/dcal_tb.sv > $(BT)/runs.txt
	for copy in $(trace_copies); do \
	  verilator $(LOCKSTEP_VERILATOR_FLAGS) --trace --top-module dcal_tb -Mdir $(BT)/$$copy/obj $(SIM_MODELS) \
	    $(call trace_files,$$copy) > $(BT)/$$copy/verilate.log 2>&1 || { tail -25 $(BT)/$$copy/verilate.log; exit 1; }; \
	done
	for run in $(TRACE_RUNS); do \
	  args=$$(sed -n "s/^$$run //p" $(BT)/runs.txt); \
	  test -n "$$args" || { echo "$(BT)/runs.txt has no run $$run"; exit 1; }; \
	  for copy in released fixed; do \
	    { $(call bench_run,$(call trace_files,$$copy),$(BT)/$$copy/fourstate_$$run.log,$$args +dump=$(BT)/$$copy/fourstate_$$run.vcd) || true; }; \
	  done; \
	  for copy in $(trace_copies); do \
	    timeout 300 $(BT)/$$copy/obj/Vdcal_tb +verilator+seed+1 +verilator+rand+reset+2 $$args \
	      +dump=$(BT)/$$copy/verilator_$$run.vcd > $(BT)/$$copy/verilator_$$run.log 2>&1; \
	  done; \
	  for log in $(BT)/*/*_$$run.log; do grep -q '^summary '$$run': [0-9]* clk' $$log || { echo "$$log: the run did not end"; exit 1; }; done; \
	  python3 tests/bench_trace/vcd_compare.py $(BT)/released/fourstate_$$run.vcd $(BT)/released/verilator_$$run.vcd \
	    --from-ps 30000 --known --limit 30 > $(BT)/compare_released_$$run.txt || exit 1; \
	  python3 tests/bench_trace/vcd_compare.py $(BT)/fixed/fourstate_$$run.vcd $(BT)/fixed/verilator_$$run.vcd \
	    --from-ps 30000 --known --limit 200 > $(BT)/compare_fixed_$$run.txt || exit 1; \
	  python3 tests/bench_trace/unknown_writes.py $(BT)/fixed/fourstate_$$run.vcd --from-ps 30000 \
	    --pins $(TRACE_PINS) > $(BT)/unknown_writes_$$run.txt || exit 1; \
	  python3 tests/bench_trace/vcd_compare.py $(BT)/released/fourstate_$$run.vcd $(BT)/in_range/verilator_$$run.vcd \
	    --from-ps 30000 --known --limit 200 > $(BT)/compare_in_range_$$run.txt || exit 1; \
	  rm -f $(BT)/*/*_$$run.vcd; \
	done
	for file in $(BT)/*.txt; do echo "$$file: $$(tail -n 1 $$file)"; done
	grep -h -m 2 -E ' differs dcal_tb\.dut\.(obs_valid|pair_valid) ' $(BT)/compare_released_*.txt

include power.mk
include b128.mk
include b128_checks.mk
include compact.mk
include compact_checks.mk
