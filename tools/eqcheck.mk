# equivalence of the synthesized and the placed netlist with the RTL, by eqcheck
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real build folder
# with its inputs one folder below

EQ := $(realpath $(B))/eq
BUDGET ?= 1800
comma := ,
LIB_LIST := $(subst $() ,$(comma) ,$(foreach lib,$(LIBS),'$(lib)'))
LIB_ARGS := $(foreach lib,$(LIBS),--lib $(lib))

.PHONY: all synth place eco

all: synth place

# job(name, netlist, reference flags): reference, netlist copy, hints and job file, then the proof
define job
$(1):
	rm -rf $(EQ)/$(1) && mkdir -p $(EQ)/$(1)/in
	gatesyn ref --top $(TOP) $(LIB_ARGS) $(3) -o $(EQ)/$(1)/in/ref.v --findings $(EQ)/$(1)/in/ref.findings $(abspath $(RTL_FILES)) \
	  > $(EQ)/$(1)/ref.log 2>&1 || { tail $(EQ)/$(1)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(2) $(EQ)/$(1)/in/net.v $(4)
	cp -r $(realpath $(B))/synth/stages $(EQ)/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ)/$(1)/job.yaml
	cd $(EQ)/$(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "Verdict" run.log | tail -1 > summary.txt; $(verdict_$(VERDICT))
endef

# VERDICT is what a job must end with: equivalent (exit 0); different, a planted fault that must be shown not
# equivalent (exit 1), with the difference and its suspect cell in summary.txt; unproved, a planted fault that must
# not pass but may end with no answer (exit 1 or 2). A crash, a refused job or a time-out fails every one of them.
VERDICT ?= equivalent
verdict_equivalent = cat summary.txt; test $$$$status -eq 0 || { tail -20 run.log; exit 1; }
verdict_different = grep -h "Found difference for\|suspect:" run.log >> summary.txt; \
  python3 -c 'import json; print("report:", json.load(open("report.json"))["why"])' >> summary.txt; cat summary.txt; \
  test $$$$status -eq 1 || { tail -20 run.log; echo "expected NOT EQUIVALENT (exit 1), got exit $$$$status"; exit 1; }
verdict_unproved = grep -h "suspect:\|no trace:" run.log >> summary.txt; cat summary.txt; \
  case $$$$status in 1|2) ;; *) tail -20 run.log; echo "expected exit 1 or 2, got exit $$$$status"; exit 1;; esac

$(eval $(call job,synth,$(B)/synth/$(TOP).v,,))
$(eval $(call job,place,$(B)/6_place.v,--remove-port scan_out,scan_out))

# the drive bus revision's routed netlist, given as ECO_NETLIST
$(eval $(call job,eco,$(ECO_NETLIST),--remove-port scan_out,scan_out))
