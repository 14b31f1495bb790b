# the compact revision: the re-spin's RTL as released, laid out from synthesis by the released stages with its own
# settings in a die of its own, in a build folder of its own; compact-STAGE runs one stage there, on 8 threads
CP := build/compact
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_FLOW = $(MAKE) B=$(CP) SETTINGS=$(COMPACT_SETTINGS) FLOW_SDC=$(ECO_SDC) RTL_FILES="$(LP_RTL)" \
  POST_TREE_FILES="lp/post_tree.tcl compact/post_tree.tcl compact/early_clocks.tcl" THREADS=8
.PHONY: compact compact-% compact-early compact-check-floorplan compact-channels
compact: compact-channels
	$(COMPACT_FLOW) gds

# the global route's track demand across the channels and gaps, before detailed routing
compact-channels: $(LP)/src/applied.txt scripts/channel_demand.tcl
	$(COMPACT_FLOW) grt
	DCAL_BUILD=$(CP) DCAL_SETTINGS=$(COMPACT_SETTINGS) $(call timer,$(CP)/logs/channels.log,scripts/channel_demand.tcl)

compact-%: $(LP)/src/applied.txt
	$(COMPACT_FLOW) $*
# sign-off's early checks on the placed compact part
compact-early: $(LP)/src/applied.txt
	$(COMPACT_FLOW) place
	signoff run signoff/dcal_compact.toml --early $(CP)/6_place.def

# the floorplan check on the placed compact part, then on the re-spin's placed layout, which must fail on its outline
compact-check-floorplan: $(LP)/src/applied.txt $(LP)/6_place.def scripts/check_floorplan.py $(COMPACT_SETTINGS)
	$(COMPACT_FLOW) place
	python3 scripts/check_floorplan.py --def $(CP)/6_place.def --settings $(COMPACT_SETTINGS) > $(CP)/reports/check_floorplan.txt.new \
	  || { grep -v '^pass' $(CP)/reports/check_floorplan.txt.new; exit 1; }
	! python3 scripts/check_floorplan.py --def $(LP)/6_place.def --settings $(COMPACT_SETTINGS) > $(CP)/reports/check_floorplan_lp.txt
	grep -m 1 'FAIL  die ' $(CP)/reports/check_floorplan_lp.txt
	mv $(CP)/reports/check_floorplan.txt.new $(CP)/reports/check_floorplan.txt
	tail -n 1 $(CP)/reports/check_floorplan.txt

# the pin order of the final layout, held to the committed copy
compact-pins: $(LP)/src/applied.txt scripts/pin_order.py
	$(COMPACT_FLOW) final
	python3 scripts/pin_order.py $(CP)/final/$(TOP).def > $(CP)/reports/pins.txt
	diff doc/pins_compact.txt $(CP)/reports/pins.txt

