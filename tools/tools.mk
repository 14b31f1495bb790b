# synthesis by gatesyn, layout by laypnr, equivalence by eqcheck; the make file reaches them only through these

synth_netlist = DCAL_TOP=$(TOP) DCAL_SYNTH_DIR=$(1) DCAL_THREADS=$(THREADS) DCAL_LIBS="$(SLOW_LIBS)" \
  DCAL_TECH_LEF=$(TECH_LEF) DCAL_DONT_USE="$(SYNTH_DONT_USE)" DCAL_RTL="$(RTL_FILES)" \
  DCAL_SDC_DIR=/opt/signoff DCAL_SDC=$(FUNC_SDC) gatesyn tools/synth.tcl $(2) > $(1)/$(2).log 2>&1 \
  || { tail -25 $(1)/$(2).log; exit 1; }

layout = DCAL_BUILD=$(B) DCAL_NETLIST=$(B)/synth/$(TOP).v DCAL_SDC="$(FLOW_SDC)" DCAL_SETTINGS=$(SETTINGS) \
  laypnr -threads $(THREADS) -no_splash -exit -log $(B)/logs/$(1).log $(2) > /dev/null \
  || { tail -25 $(B)/logs/$(1).log; exit 1; }

equivalence = $(MAKE) -f tools/eqcheck.mk B=$(B) TOP=$(TOP) THREADS=$(THREADS) \
  RTL_FILES="$(RTL_FILES)" LIBS="$(SLOW_LIBS)" $(1)

# simulation by poppy, in four states; netlists start from X with the kit's cell and memory models
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v)

# simulation(top, files, log, plusargs): true only if the run ends cleanly and the bench printed its pass line
simulation = timeout 120 poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --seed 1 \
  --top $(1) $(addprefix -v ,$(SIM_MODELS)) $(2) $(4) > $(3) 2>&1 && grep -q ': pass$$' $(3)

simulate = $(simulation) || { tail -25 $(3); exit 1; }

# report_run(tops, files, log, plusargs): a run that only has to end cleanly, for a bench that prints a report
report_run = timeout 120 poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --seed 1 \
  $(addprefix --top ,$(1)) $(addprefix -v ,$(SIM_MODELS)) $(2) $(4) > $(3) 2>&1 || { tail -25 $(3); exit 1; }

# simulate_fails(top, files, log, plusargs, message): the run must fail and print the message
simulate_fails = ! { $(simulation); } && grep -m 1 -F -- '$(5)' $(3) \
  || { echo "$(3): expected a failure with '$(5)'"; tail -25 $(3); exit 1; }

# bench_run(files, log, plusargs): a run of the locked testbench, true only if it ends cleanly with BENCH PASS
bench_run = timeout 120 poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads 1 --build-threads 1 --seed 1 \
  --top dcal_tb $(addprefix -v ,$(SIM_MODELS)) $(1) $(3) > $(2) 2>&1 && grep -qx 'BENCH PASS' $(2)

# eco_layout(build folder, start database, constraints, log name, script): a layout script on a finished database
eco_layout = DCAL_BUILD=$(1) DCAL_BASE_DB=$(2) DCAL_SDC="$(3)" DCAL_SETTINGS=$(SETTINGS) \
  laypnr -threads $(THREADS) -no_splash -exit -log $(1)/logs/$(4).log $(5) > /dev/null \
  || { tail -25 $(1)/logs/$(4).log; exit 1; }

# timer(log, script): a timing script of the layout tool's, with no database written
timer = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null || { tail -25 $(1); exit 1; }
