# power split of a final layout: sign-off's per-instance power of the whole workload run by kind and unit, and the
# layout tool's power of each phase of the run (the 24 captures, the read-back between them, the four captures with
# their updates) from the activity of that window on the final netlist
#
# Both tools weigh a macro clock pin's energy by the product of its enables' average probabilities over the window,
# which undercounts a macro that is clocked mostly while it is enabled, so the bench also counts each macro port's
# clock edges by state, and the phase energies take the macro clock pins from those counts.
# The locked bench runs here in Verilator, as sign-off runs it, because the simulator's random draws differ from
# Verilator's and its workload run is another run (535 us, with a bench mismatch on metal revision 1's own RTL).
PW := build/power
PW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PW_SRAM := $(KIT)/sg13g2_sram/verilog
pw_models = $(PW_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(PW_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,$(1),$(PW_SRAM)/$(m).v)
pw_liberty = $(foreach m,$(1),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
# the phases' energies must add up to the whole run's within this share, in percent
PW_TOLERANCE ?= 1.0
PW_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j $(THREADS) --output-split-cfuncs 1000
PW_SEED := +verilator+seed+1 +test=workload
# the clk period of the bench runs, for the phase report's cycle count; the grade's is set for its own split
PW_PERIOD_NS := 8.70
PW_BASIS = $(PW_SEED), func, $(notdir $(PW_LIB)), constraints $(ECO_SDC), macro clock pins counted

$(PW):
	mkdir -p $@

# cell models without delays from the typical Liberty; the clock gate, which they leave out, has a model of its own
$(PW)/cells.v: $(PW_LIB) | $(PW)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(PW_LIB); write_verilog -noattr $@.new"
	grep -q '^module sg13g2_sdfrbpq_1' $@.new
	mv $@.new $@

# power_split(name, final netlist, final database, typical SPEF, source folder, sign-off configuration, macros,
# settings): the netlist bench with every net traced and every macro port's clock edges counted, a whole run that
# also prints the bursts of drive samples, the phases cut at the first burst's end and the second burst's start and
# run side by side, then the reports, the splits and the phases' energies
define power_split
.PHONY: power-split-$(1)
power-split-$(1): $(PW)/$(1)/split.txt $(PW)/$(1)/phases.txt $(PW)/$(1)/counted.txt
	cat $(PW)/$(1)/counted.txt

$(PW)/$(1)/binds.sv: power.mk
	mkdir -p $(PW)/$(1)
	for macro in $(7); do \
	  echo "bind $$$$macro macro_edges port_a (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));"; \
	  case $$$$macro in *_2P_*) \
	    echo "bind $$$$macro macro_edges port_b (.clock(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN));";; esac; \
	done > $$@

$(PW)/$(1)/obj/bench: $(2) $(5)/applied.txt tests/power/power_window.sv tests/power/clock_gate_model.sv \
  tests/power/macro_edges.sv $(PW)/$(1)/binds.sv $(PW)/cells.v
	rm -rf $(PW)/$(1)/obj && mkdir -p $(PW)/$(1)
	$(PW_VERILATOR) --trace-saif --trace-underscore --Mdir $(PW)/$(1)/obj -o bench -I$(5)/tb $(PW)/cells.v \
	  tests/power/clock_gate_model.sv $(call pw_models,$(7)) $(2) $(5)/tb/dcal_model.sv $(5)/tb/dcal_tb.sv \
	  tests/power/power_window.sv tests/power/macro_edges.sv $(PW)/$(1)/binds.sv \
	  > $(PW)/$(1)/build.log 2>&1 || { tail -25 $(PW)/$(1)/build.log; exit 1; }

$(PW)/$(1)/windows.txt: $(PW)/$(1)/obj/bench
	cd $(PW)/$(1) && ./obj/bench $(PW_SEED) +window_file=whole.saif > whole.log 2>&1
	grep -q '^BENCH PASS' $(PW)/$(1)/whole.log || { tail -25 $(PW)/$(1)/whole.log; exit 1; }
	awk '/^burst end/ && !first_end { first_end = $$$$6 } /^burst start/ && ++starts == 2 { second = $$$$6 } \
	  END { if (!first_end || !second) exit 1; print "captures 0", first_end; print "readback", first_end, second; \
	  print "updates", second, 0 }' $(PW)/$(1)/whole.log > $$@.new || { echo "no bursts in $(PW)/$(1)/whole.log"; exit 1; }
	mv $$@.new $$@

$(PW)/$(1)/split.txt: $(PW)/$(1)/windows.txt $(3) $(4) scripts/power_report.tcl scripts/power_split.py scripts/saif_window.py
	while read phase from to; do \
	  ( cd $(PW)/$(1) && ./obj/bench $(PW_SEED) +window_file=$$$$phase.raw.saif +window_from_ns=$$$$from +window_to_ns=$$$$to \
	    > $$$$phase.log 2>&1 ) & \
	done < $(PW)/$(1)/windows.txt; wait
	while read phase from to; do \
	  python3 scripts/saif_window.py $(PW)/$(1)/$$$$phase.raw.saif $$$$from $(PW)/$(1)/$$$$phase.saif || exit 1; \
	done < $(PW)/$(1)/windows.txt
	for phase in whole captures readback updates; do \
	  mkdir -p $(PW)/$(1)/$$$$phase; \
	  DCAL_SETTINGS=$(8) DCAL_DB=$(3) DCAL_SPEF=$(4) DCAL_SDC=$(ECO_SDC) DCAL_ACTIVITY=$(PW)/$(1)/$$$$phase.saif \
	    DCAL_OUT=$(PW)/$(1)/$$$$phase $(call timer,$(PW)/$(1)/$$$$phase/report.log,scripts/power_report.tcl) || exit 1; \
	  test -s $(PW)/$(1)/$$$$phase/still_clocks.json || { echo "$(PW)/$(1)/$$$$phase: no report"; exit 1; }; \
	done
	signoff run $(6) --only power --out $(PW)/$(1)/signoff > $(PW)/$(1)/signoff.log 2>&1 || { tail $(PW)/$(1)/signoff.log; exit 1; }
	python3 scripts/power_split.py --netlist $(2) --power $(PW)/$(1)/signoff/power/instances.tsv \
	  --still-clocks $(PW)/$(1)/whole/still_clocks.json --with-clocks $(PW)/$(1)/whole/cells.json --activity $(PW)/$(1)/whole.saif \
	  --title "$(1): sign-off's power of the whole workload run" > $$@.new
	for phase in whole captures readback updates; do \
	  echo; python3 scripts/power_split.py --netlist $(2) --power $(PW)/$(1)/$$$$phase/cells.json \
	    --still-clocks $(PW)/$(1)/$$$$phase/still_clocks.json --title "$(1): the layout tool's power, $$$$phase" || exit 1; \
	done >> $$@.new
	mv $$@.new $$@
	grep -A 14 '^kind' $$@ | head -15

# the layout tool's whole run with the macro clock pins counted, by kind, unit and clock source
$(PW)/$(1)/counted.txt: $(PW)/$(1)/split.txt scripts/power_split.py
	python3 scripts/power_split.py --netlist $(2) --power $(PW)/$(1)/whole/cells.json \
	  --still-clocks $(PW)/$(1)/whole/still_clocks.json --activity $(PW)/$(1)/whole.saif --edges $(PW)/$(1)/whole.log \
	  $(addprefix --liberty ,$(call pw_liberty,$(7))) --groups --basis "$(PW_BASIS)" \
	  --title "$(1): the whole workload run, every kind at the typical Liberty's energies" > $$@.new
	grep -q '^whole run with the macro clock pins counted: [0-9.]* mW' $$@.new
	mv $$@.new $$@

$(PW)/$(1)/slews.tsv: $(2) $(4) scripts/clock_pin_slew.tcl
	mkdir -p $(PW)/$(1)
	DCAL_SETTINGS=$(8) DCAL_NETLIST=$(2) DCAL_SPEF=$(4) DCAL_SDC=$(ECO_SDC) DCAL_OUT=$$@ \
	  sta -threads $(THREADS) -no_splash -exit scripts/clock_pin_slew.tcl > $(PW)/$(1)/slews.log 2>&1 \
	  || { tail $(PW)/$(1)/slews.log; exit 1; }
	test -s $$@

.PHONY: power-clock-pins-$(1)
power-clock-pins-$(1): $(PW)/$(1)/slews.tsv $(PW)/$(1)/split.txt scripts/clock_pin_energy.py
	python3 scripts/clock_pin_energy.py --liberty $(PW_LIB) --activity $(PW)/$(1)/whole.saif --slews $(PW)/$(1)/slews.tsv \
	  --signoff $(PW)/$(1)/signoff/power/instances.tsv --with-clocks $(PW)/$(1)/whole/cells.json \
	  --still-clocks $(PW)/$(1)/whole/still_clocks.json --title "$(1): register clock pins by hand and by each tool" \
	  $(foreach register,$(PW_HAND_$(1)),'$(register)')

$(PW)/$(1)/phases.txt: $(PW)/$(1)/split.txt scripts/power_phases.py tests/test_power_phases.py
	DCAL_POWER_SPLIT=$(PW)/$(1) DCAL_POWER_NETLIST=$(2) DCAL_POWER_LIBERTY="$(call pw_liberty,$(7))" \
	  python3 -m unittest -v tests.test_power_phases > $(PW)/$(1)/phases_test.log 2>&1 || { tail -25 $(PW)/$(1)/phases_test.log; exit 1; }
	python3 scripts/power_phases.py --folder $(PW)/$(1) --netlist $(2) $(addprefix --liberty ,$(call pw_liberty,$(7))) \
	  --signoff $(PW)/$(1)/signoff/power/instances.tsv --tolerance $(PW_TOLERANCE) --period-ns $(PW_PERIOD_NS) \
	  --title "$(1): energy of the workload run by phase" > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

# pair reads of the lane and hit macros whose data forwarding replaces, counted on metal revision 1's RTL in the
# workload run, at the Liberty's read energy of each macro
.PHONY: power-forwarding
power-forwarding: $(PW)/forwarding.txt

$(PW)/forwarding/obj/bench: $(M)/src/applied.txt tests/power/forward_reads.sv tests/power/clock_gate_model.sv $(PW)/cells.v
	rm -rf $(PW)/forwarding && mkdir -p $(PW)/forwarding
	{ echo "bind dcal_lane forward_reads reads (.clock(lane_clk), .valid(valid), .take_sum(take_sum), .take_fwd(take_fwd));"; \
	  echo "bind dcal_hits forward_reads reads (.clock(clk), .valid(valid), .take_sum(take_sum), .take_fwd(take_fwd));"; \
	} > $(PW)/forwarding/binds.sv
	$(PW_VERILATOR) --top-module dcal_tb --Mdir $(PW)/forwarding/obj -o bench -I$(M)/src/tb $(PW)/cells.v \
	  tests/power/clock_gate_model.sv $(call pw_models,$(MACROS)) $(addprefix $(M)/src/,$(RTL_FILES)) \
	  $(M)/src/tb/dcal_model.sv $(M)/src/tb/dcal_tb.sv tests/power/forward_reads.sv $(PW)/forwarding/binds.sv \
	  > $(PW)/forwarding/build.log 2>&1 || { tail -25 $(PW)/forwarding/build.log; exit 1; }

$(PW)/forwarding.txt: $(PW)/forwarding/obj/bench scripts/forward_reads.py
	cd $(PW)/forwarding && ./obj/bench $(PW_SEED) > run.log 2>&1
	grep -q '^BENCH PASS' $(PW)/forwarding/run.log || { tail -25 $(PW)/forwarding/run.log; exit 1; }
	python3 scripts/forward_reads.py --log $(PW)/forwarding/run.log $(addprefix --liberty ,$(call pw_liberty,$(MACROS))) > $@.new
	mv $@.new $@
	cat $@

# savings of new clock gates on the revision, from its counted split and the forwarding count
.PHONY: power-estimates-lp
power-estimates-lp: $(PW)/lp/counted.txt $(PW)/forwarding.txt scripts/gate_estimate.py
	python3 scripts/gate_estimate.py --netlist $(LP)/final/$(TOP).v --with-clocks $(PW)/lp/whole/cells.json \
	  --still-clocks $(PW)/lp/whole/still_clocks.json --activity $(PW)/lp/whole.saif --edges $(PW)/lp/whole.log \
	  --forwarding $(PW)/forwarding.txt > $(PW)/lp/estimates.txt.new
	mv $(PW)/lp/estimates.txt.new $(PW)/lp/estimates.txt
	cat $(PW)/lp/estimates.txt

# one register of each kind in each build for the clock pin energy by hand; the spare flops have their clocks tied
PW_HAND_m1 := u_regs.acc_ack u_align.i_ll[1] spare_g00_dfrbp_0
PW_HAND_lp := u_regs.acc_ack u_align.chips_d2[12] spare_g00_dfrbp_0

$(eval $(call power_split,m1,$(M)/final/$(TOP).v,$(M)/final/$(TOP).odb,$(V)/m1/$(TOP)_typ_1p20V_25C.spef,$(M)/src,signoff/dcal_m1.toml,$(MACROS),$(SETTINGS)))
$(eval $(call power_split,lp,$(LP)/final/$(TOP).v,$(LP)/final/$(TOP).odb,$(V)/lp/$(TOP)_typ_1p20V_25C.spef,$(LP)/src,signoff/dcal_lp.toml,$(MACROS),$(SETTINGS)))

# the low-power revision's power goal, held to metal revision 1's power on the counted basis of both splits in place
# of sign-off's figure, which undercounts the macro clock pins and overcounts the register clock pins; the script
# must pass on a copy with the revision's figure under the goal and fail on a copy without that figure
PW_GOAL_RATIO := 0.85

.PHONY: lp-power-goal
lp-power-goal: $(PW)/m1/counted.txt $(PW)/lp/counted.txt scripts/power_goal.py
	sed 's/^\(whole run with the macro clock pins counted:\) [0-9.]* mW/\1 1.000 mW/' $(PW)/lp/counted.txt > $(PW)/lp/counted_under.txt
	python3 scripts/power_goal.py --reference $(PW)/m1/counted.txt --revision $(PW)/lp/counted_under.txt --ratio $(PW_GOAL_RATIO)
	grep -v '^whole run with the macro clock pins counted' $(PW)/lp/counted.txt > $(PW)/lp/counted_cut.txt
	! python3 scripts/power_goal.py --reference $(PW)/m1/counted.txt --revision $(PW)/lp/counted_cut.txt --ratio $(PW_GOAL_RATIO)
	python3 scripts/power_goal.py --reference $(PW)/m1/counted.txt --revision $(PW)/lp/counted.txt --ratio $(PW_GOAL_RATIO) \
	  > $(PW)/goal.txt; status=$$?; cat $(PW)/goal.txt; exit $$status

# the base and drive bus revisions run the locked bench of tb, which the split reads from a copy beside the list of
# sums it builds on, as it reads metal revision 1's patched copy
PW_LOCKED := $(PW)/locked
$(PW_LOCKED)/applied.txt: $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(PW_LOCKED) && mkdir -p $(PW_LOCKED)
	cp -r rtl tb $(PW_LOCKED)/
	cd $(PW_LOCKED) && sha256sum rtl/* tb/* > applied.txt

$(eval $(call power_split,base,$(B)/final/$(TOP).v,$(B)/final/$(TOP).odb,$(V)/base/$(TOP)_typ_1p20V_25C.spef,$(PW_LOCKED),signoff/dcal.toml,$(MACROS),$(SETTINGS)))
$(eval $(call power_split,eco,$(E)/final/$(TOP).v,$(E)/final/$(TOP).odb,$(V)/eco/$(TOP)_typ_1p20V_25C.spef,$(PW_LOCKED),signoff/dcal_eco.toml,$(MACROS),$(SETTINGS)))

# the grade's workload runs with clk at its own period, as sign-off runs it; the split takes the bench's arguments
# when it is defined, so they are set for this one build and put back
PW_SEED := +verilator+seed+1 +test=workload +period_ns=$(GRADE_PERIOD)
PW_PERIOD_NS := $(GRADE_PERIOD)
$(eval $(call power_split,g130,$(GB)/final/$(TOP).v,$(GB)/final/$(TOP).odb,$(V)/g130/$(TOP)_typ_1p20V_25C.spef,$(M)/src,signoff/dcal130.toml,$(MACROS),grade/settings.tcl))
PW_SEED := +verilator+seed+1 +test=workload
PW_PERIOD_NS := 8.70

# every build's workload power on the counted basis in one table, which must fail on a copy of the base split without
# sign-off's line; run it without -j, since every split takes THREADS threads and runs four benches at once
PW_BUILDS := base eco m1 g130 lp b128
.PHONY: power-builds
power-builds: $(foreach build,$(PW_BUILDS),$(PW)/$(build)/phases.txt) scripts/power_builds.py
	rm -rf $(PW)/cut/base && mkdir -p $(PW)/cut/base
	cp $(PW)/base/whole.log $(PW)/cut/base/
	grep -v '^sign-off, whole run' $(PW)/base/phases.txt > $(PW)/cut/base/phases.txt
	! python3 scripts/power_builds.py $(PW)/cut/base > $(PW)/cut/builds.txt 2>&1
	grep -q 'no sign-off figure' $(PW)/cut/builds.txt
	python3 scripts/power_builds.py $(addprefix $(PW)/,$(PW_BUILDS)) > $(PW)/builds.txt.new
	mv $(PW)/builds.txt.new $(PW)/builds.txt
	cat $(PW)/builds.txt

# the tree's power by gated group on the revision's final layout at the typical corner, from the workload run's
# activity: each clock port and clock gate output with the tree buffers and inverters below it
.PHONY: lp-tree-power
lp-tree-power: $(PW)/lp/tree_power.txt
	cat $<

$(PW)/lp/tree_power.txt: $(PW)/lp/split.txt $(LP)/final/$(TOP).odb scripts/tree_power.tcl lp/settings.tcl
	DCAL_BUILD=$(LP) DCAL_SETTINGS=lp/settings.tcl DCAL_SDC=$(ECO_SDC) DCAL_DB=$(LP)/final/$(TOP).odb \
	  DCAL_SPEF=$(V)/lp/$(TOP)_typ_1p20V_25C.spef DCAL_ACTIVITY=$(PW)/lp/whole.saif DCAL_OUT=$@ \
	  $(call timer,$(PW)/lp/tree_power.log,scripts/tree_power.tcl)
	grep -q '^tree buffers [0-9]*, internal' $@ || { echo "$@: no total line"; exit 1; }
