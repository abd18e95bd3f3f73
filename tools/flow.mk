# Synthesis, layout and equivalence commands

SYNTH_SCRIPT := tools/synth.tcl

# Synthesize one level: design, results folder, SDC, RTL files, black boxes, macro Liberty, workload scope
# A level with a workload scope is synthesized with the workload's power priced.
define synthesize
mkdir -p $(2)
DESIGN=$(1) RESULTS_DIR=$(2) SDC_FILE=$(3) RTL_FILES="$(4)" BLACKBOXES="$(5)" MACRO_LIBS="$(6)" \
  ACTIVITY_VCD=$(WORKLOAD_VCD) ACTIVITY_SCOPE="$(7)" \
  TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" SDC_HELPER_DIR=$(SIGNOFF_DIR) \
  gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(2)/1_synth.log
endef

# Run one layout stage: design, results folder, script, log name, macro Liberty
define layout_stage
mkdir -p $(2)
DESIGN=$(1) RESULTS_DIR=$(2) MACRO_LIBS="$(5)" \
  laypnr -no_splash -threads $(THREADS) -exit $(3) 2>&1 | tee $(2)/$(4).log
endef

# Write one corner's abstract views: design, results folder, corner, Liberty, macro Liberty, more variables
define write_view
mkdir -p $(2)/views
DESIGN=$(1) RESULTS_DIR=$(2) VIEWS_DIR=$(2)/views VIEW_CORNER=$(3) CORNER_LIBS="$(4)" MACRO_LIBS="$(5)" $(6) \
  laypnr -no_splash -threads $(THREADS) -exit flow/write_views.tcl 2>&1 | tee $(2)/views/$(1)_$(3).log
endef

# Prove a placed netlist equal to the RTL: design, results folder, netlist, RTL files, macro Liberty
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Scan is held off and the scan outputs are taken off both sides.
define prove_equivalence
rm -rf $(2)/equivalence && mkdir -p $(2)/equivalence/inputs
gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(5),--lib $(lib)) --remove-port scan_out \
  --threads $(THREADS) -o $(2)/equivalence/inputs/reference.v $(4) 2>&1 | tee $(2)/equivalence/reference.log
cp -r $(2)/1_stages $(2)/equivalence/inputs/stages
sed -e 's/^\(\s*\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
  -e '/^module $(1)\b/,/);/{/^\s*scan_out,\s*$$/d;s/\bscan_out, //}' $(3) > $(2)/equivalence/inputs/netlist.v
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(5),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
  "report_json: 'report.json'" > $(2)/equivalence/job.yaml
cd $(realpath $(2))/equivalence && eqcheck --config job.yaml 2>&1 | tee check.log
endef

EQUIVALENCE_WALL_S ?= 1800
comma := ,
space := $(subst ,, )
