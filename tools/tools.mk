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
