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


# the gate proof of the re-spin on the compact part's placed netlist, with the same planted faults
.PHONY: compact-gate-proof
compact-gate-proof: $(LP)/src/applied.txt
	$(COMPACT_FLOW) place
	$(MAKE) lp-gate-proof LPG_BUILD=$(CP) LPG=build/compact-gates

# the compact part's power split by the same rules as the re-spin's, and its counted power held to the re-spin's
# figure from the same run on the same basis; the check must first fail on a copy of the compact part's split whose
# figure stands 1 mW above the re-spin's
$(eval $(call power_split,compact,$(CP)/final/$(TOP).v,$(CP)/final/$(TOP).odb,$(V)/compact/$(TOP)_typ_1p20V_25C.spef,$(LP)/src,signoff/dcal_compact.toml,$(MACROS),$(COMPACT_SETTINGS)))

.PHONY: compact-power-check
compact-power-check: $(PW)/lp/counted.txt $(PW)/compact/counted.txt scripts/power_goal.py
	over=$$(sed -n 's/^whole run with the macro clock pins counted: \([0-9.]*\) mW.*/\1/p' $(PW)/lp/counted.txt | awk '{ printf "%.3f", $$1 + 1 }'); \
	  sed "s/^\(whole run with the macro clock pins counted:\) [0-9.]* mW/\1 $$over mW/" $(PW)/compact/counted.txt > $(PW)/compact/counted_over.txt
	! python3 scripts/power_goal.py --reference $(PW)/lp/counted.txt --revision $(PW)/compact/counted_over.txt --ratio 1 \
	  --reference-name "the re-spin" > $(PW)/compact/counted_over.verdict
	grep -m 1 '^FAIL the revision draws' $(PW)/compact/counted_over.verdict
	python3 scripts/power_goal.py --reference $(PW)/lp/counted.txt --revision $(PW)/compact/counted.txt --ratio 1 \
	  --reference-name "the re-spin" > $(PW)/compact_check.txt; status=$$?; cat $(PW)/compact_check.txt; exit $$status

# the compact part's final layout, cells coloured by unit
$(eval $(call content,unit_picture_compact,$(CP)/final/$(TOP).def scripts/unit_picture.py scripts/png_note.py))
picture: runs/layout_compact.png
runs/layout_compact.png: $(B)/sums/unit_picture_compact.sum | $(P)
	$(call unit_picture,$(CP)/final/$(TOP).def,compact revision,$@)
