SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

include flow/config.mk

export BUILD_DIR = build/$(DESIGN)
export KIT_COPY_DIR = $(BUILD_DIR)/kit
export SYNTH_FILES := $(shell jq -r '.files[]' design.json)
export FLOW_SDC := $(shell jq -r '.flow.sdc[0]' design.json)
DESIGN_SOURCES := $(shell jq -c '{top, files, inc}' design.json)
SDC_INPUTS = $(wildcard constraints/*.sdc constraints/*.tcl)
# the stages before the ECO read the flow's mode alone
FLOW_SDC_INPUTS = $(FLOW_SDC) constraints/functional.tcl constraints/clock_pins.tcl

# synthesis runs in one thread, with a fixed home folder, made if missing,
# so that Yosys starts from the same state in every run
YOSYS_HOME = /tmp/release_home
YOSYS = env HOME=$(YOSYS_HOME) YOSYS_MAX_THREADS=1 yosys -q
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
MEASURE = /usr/bin/time -f '$@: %e s elapsed, %M kB peak' -a -o $(BUILD_DIR)/resources.txt

SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB = $(BUILD_DIR)/floorplan/$(DESIGN).odb
PDN_DB = $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE_DB = $(BUILD_DIR)/place/$(DESIGN).odb
SCAN_DB = $(BUILD_DIR)/scan/$(DESIGN).odb
CTS_DB = $(BUILD_DIR)/cts/$(DESIGN).odb
GROUTE_DB = $(BUILD_DIR)/groute/$(DESIGN).odb
DROUTE_DB = $(BUILD_DIR)/droute/$(DESIGN).odb
DROUTE_SPEF = $(BUILD_DIR)/droute/$(DESIGN).spef
ECO_DB = $(BUILD_DIR)/eco/$(DESIGN).odb
FINAL_DB = $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_GDS = $(BUILD_DIR)/final/$(DESIGN).gds
CI_DB = $(BUILD_DIR)/ci/$(DESIGN).odb

.PHONY: check-spares ci-spares handoff-correct synth floorplan pdn place scan cts groute droute eco final check-clocks check-scan ci-flow early check-floorplan ci ci-function ci-model ci-switch-clock check-switch-clock clean-flow bumps check-slvt check-four-state check-clocks-final check-scan-final signoff-run signoff handoff integration-figures readback FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
scan: $(SCAN_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
droute: $(DROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)

# each stage reruns when the content of its input files or the values of its
# settings change: the hash file keeps its old time stamp while the hash is unchanged
define input_hash
	@mkdir -p "$$(readlink -m build)" $(@D)
	@new=$@.new.$$$$; { sha1sum $(filter-out FORCE,$^); $(foreach name,$(STAGE_SETTINGS),echo '$(name)=$($(name))';) } | sha1sum >$$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# a stage writes into its folder's name with .partial added, and that folder
# takes the stage folder's place, with the stage's hash file, once the last
# command has finished. A stage stopped at any point so leaves no file that
# make takes as done, and runs again whole at the next make.
define stage_start
	rm -rf $(@D).partial
	mkdir -p $(@D).partial/reports
endef

define stage_finish
	cp -p $(@D)/inputs.sha $(@D).partial/
	rm -rf $(@D)
	mv $(@D).partial $(@D)
endef

COMMON_SETTINGS = DESIGN FLOW_HOME VT_FLAVORS MACROS FLOW_THREADS
SYNTH_SETTINGS = $(COMMON_SETTINGS) DESIGN_SOURCES SYNTH_OPTIONS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD_FF DONT_USE_CELLS TIE_LOW TIE_HIGH
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) CORE_UTILIZATION DIE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y PAIR_CHANNEL \
  REGFILE_CHANNEL REGFILE_RAISE MACRO_HALO_X MACRO_HALO_Y TAP_CELL TAP_DISTANCE SOUTH_PIN_LAYER NORTH_PIN_LAYER \
  SIDE_PIN_LAYER SOUTH_PIN_PITCH_TRACKS NORTH_PIN_PITCH_TRACKS SIDE_PIN_PITCH TIE_LOW TIE_HIGH SPARE_CELLS SPARE_REACH \
  SPARE_MARGIN SPARE_SHARE_PCT SPARE_CLOCK_PIN
PDN_SETTINGS = $(COMMON_SETTINGS) RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP M8_STRAP M9_STRAP V6_CUT_PITCH V8_CUT_PITCH \
  MACRO_HALO_X MACRO_HALO_Y
PLACE_SETTINGS = $(COMMON_SETTINGS) DONT_USE_CELLS TIE_LOW TIE_HIGH METAL_TIE_PATTERN METAL_TIE_BITS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_PAD \
  GPL_MAX_PHI_COEF GPL_TIMING_DRIVEN GPL_REWEIGHT_OVERFLOW GPL_KEEP_RESIZE_OVERFLOW SETUP_MARGIN_PS REPAIR_TNS_PCT REPORT_CORNER SLVT_MAX_PCT
SCAN_SETTINGS = $(COMMON_SETTINGS) DONT_USE_CELLS SCAN_CHAINS SCAN_ROOT_ORDER SCAN_END_EXCLUDE SCAN_BAND_HEIGHT SCAN_LOCKUP_LATCH \
  SCAN_BUFFER SCAN_OUT_GATE SCAN_OUT_GATE_DATA SCAN_OUT_GATE_ENABLE SCAN_ENABLE_FANOUT
CTS_SETTINGS = $(COMMON_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_BUFFERS CTS_ROOT_BUFFER \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_WIRE_LAYER CLOCK_MIN_LAYER CLOCK_MAX_LAYER TRUNK_NDR BRANCH_MACROS BRANCH_CHANNEL_WIDTH ACLK_TAP_DEPTH ACLK_INVERTER \
  SETUP_MARGIN_PS REPAIR_TNS_PCT HOLD_MARGIN_PS HOLD_MAX_BUFFER_PCT
GROUTE_SETTINGS = $(COMMON_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER CLOCK_MIN_LAYER \
  CLOCK_MAX_LAYER GRT_LAYER_ADJUSTMENT GRT_CONGESTION_ITERATIONS ROUTE_SETUP_MARGIN_PS REPAIR_TNS_PCT HOLD_MARGIN_PS \
  HOLD_MAX_BUFFER_PCT
DROUTE_SETTINGS = $(COMMON_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER CLOCK_MAX_LAYER ROUTE_THREADS DROUTE_END_ITER FILL_CELLS
ECO_SETTINGS = $(COMMON_SETTINGS) DONT_USE_CELLS CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER CLOCK_MAX_LAYER ROUTE_THREADS DROUTE_END_ITER FILL_CELLS ECO_CLOCK_SLEW_PS ECO_SLEW_MARGIN_PCT ECO_SETUP_MARGIN_PS ECO_VT_SETUP_MARGIN_PS ECO_VT_MAX_SWAPS \
  ECO_HOLD_MARGIN_PS ECO_ROUTED_HOLD_MARGIN_PS REPAIR_TNS_PCT HOLD_MAX_BUFFER_PCT
FINAL_SETTINGS = $(COMMON_SETTINGS) GDS_ALLOW_EMPTY FINAL_SOURCE
CI_SETTINGS = $(PLACE_SETTINGS)

$(BUILD_DIR)/synth/inputs.sha: STAGE_SETTINGS = $(SYNTH_SETTINGS)
$(BUILD_DIR)/synth/inputs.sha: flow/synth.tcl $(SYNTH_FILES) FORCE
	$(input_hash)

$(BUILD_DIR)/floorplan/inputs.sha: STAGE_SETTINGS = $(FLOORPLAN_SETTINGS)
$(BUILD_DIR)/floorplan/inputs.sha: $(SYNTH_NETLIST) flow/platform.tcl flow/checks.tcl flow/units.tcl flow/floorplan.tcl flow/spares.tcl $(FLOW_SDC_INPUTS) FORCE
	$(input_hash)

$(BUILD_DIR)/pdn/inputs.sha: STAGE_SETTINGS = $(PDN_SETTINGS)
$(BUILD_DIR)/pdn/inputs.sha: $(FLOORPLAN_DB) flow/platform.tcl flow/checks.tcl flow/pdn.tcl FORCE
	$(input_hash)

$(BUILD_DIR)/place/inputs.sha: STAGE_SETTINGS = $(PLACE_SETTINGS)
$(BUILD_DIR)/place/inputs.sha: $(PDN_DB) flow/platform.tcl flow/checks.tcl flow/units.tcl flow/place.tcl $(FLOW_SDC_INPUTS) flow/layout_image.py FORCE
	$(input_hash)

$(BUILD_DIR)/scan/inputs.sha: STAGE_SETTINGS = $(SCAN_SETTINGS)
$(BUILD_DIR)/scan/inputs.sha: $(PLACE_DB) flow/platform.tcl flow/checks.tcl flow/scan.tcl $(FLOW_SDC_INPUTS) FORCE
	$(input_hash)

$(BUILD_DIR)/cts/inputs.sha: STAGE_SETTINGS = $(CTS_SETTINGS)
$(BUILD_DIR)/cts/inputs.sha: $(SCAN_DB) flow/platform.tcl flow/one_corner.tcl flow/checks.tcl flow/divided_clocks.tcl flow/branch_arrivals.tcl flow/cts.tcl $(FLOW_SDC_INPUTS) FORCE
	$(input_hash)

$(BUILD_DIR)/groute/inputs.sha: STAGE_SETTINGS = $(GROUTE_SETTINGS)
$(BUILD_DIR)/groute/inputs.sha: $(CTS_DB) flow/platform.tcl flow/checks.tcl flow/divided_clocks.tcl flow/route.tcl $(FLOW_SDC_INPUTS) flow/layout_image.py FORCE
	$(input_hash)

$(BUILD_DIR)/droute/inputs.sha: STAGE_SETTINGS = $(DROUTE_SETTINGS)
$(BUILD_DIR)/droute/inputs.sha: $(GROUTE_DB) flow/platform.tcl flow/checks.tcl flow/extract.tcl flow/droute.tcl FORCE
	$(input_hash)

$(BUILD_DIR)/final/inputs.sha: STAGE_SETTINGS = $(FINAL_SETTINGS)
$(BUILD_DIR)/eco/inputs.sha: STAGE_SETTINGS = $(ECO_SETTINGS)
$(BUILD_DIR)/eco/inputs.sha: $(DROUTE_DB) flow/platform.tcl flow/one_corner.tcl flow/checks.tcl flow/extract.tcl flow/divided_clocks.tcl flow/eco.tcl $(SDC_INPUTS) FORCE
	$(input_hash)

# FINAL_SOURCE=droute takes the routed database without the ECO stage
export FINAL_SOURCE ?= eco
$(BUILD_DIR)/final/inputs.sha: $(BUILD_DIR)/$(FINAL_SOURCE)/$(DESIGN).odb flow/platform.tcl flow/checks.tcl flow/extract.tcl flow/final.tcl flow/gds.py FORCE
	$(input_hash)

$(BUILD_DIR)/ci/inputs.sha: STAGE_SETTINGS = $(CI_SETTINGS)
$(BUILD_DIR)/ci/inputs.sha: $(PDN_DB) flow/platform.tcl flow/checks.tcl flow/units.tcl flow/place.tcl $(FLOW_SDC_INPUTS) FORCE
	$(input_hash)

# run-time copy of the slow Liberty files, which ABC reads uncompressed
$(KIT_COPY_DIR)/done:
	@mkdir -p "$$(readlink -m build)" $(@D)
	for file in $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file >$(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	touch $@

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha $(KIT_COPY_DIR)/done
	$(stage_start)
	mkdir -p $(YOSYS_HOME)
	STAGE_DIR=$(@D).partial $(MEASURE) $(YOSYS) -l $(@D).partial/synth.log -c flow/synth.tcl
	$(stage_finish)

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) $(OPENROAD) -log $(@D).partial/floorplan.log flow/floorplan.tcl
	$(stage_finish)

$(PDN_DB): $(BUILD_DIR)/pdn/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) $(OPENROAD) -log $(@D).partial/pdn.log flow/pdn.tcl
	$(stage_finish)

$(PLACE_DB): $(BUILD_DIR)/place/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial PLACE_STEPS=all $(MEASURE) $(OPENROAD) -log $(@D).partial/place.log flow/place.tcl
	LAYOUT_DEF=$(@D).partial/$(DESIGN).def LAYOUT_PNG=$(@D).partial/reports/layout.png $(PYTHON_EXE) flow/layout_image.py
	$(stage_finish)

$(SCAN_DB): $(BUILD_DIR)/scan/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) $(OPENROAD) -log $(@D).partial/scan.log flow/scan.tcl
	$(stage_finish)

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) $(OPENROAD) -log $(@D).partial/cts.log flow/cts.tcl
	$(stage_finish)

$(GROUTE_DB): $(BUILD_DIR)/groute/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) $(OPENROAD) -log $(@D).partial/groute.log flow/route.tcl
	$(stage_finish)

$(DROUTE_DB): $(BUILD_DIR)/droute/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D).partial/droute.log flow/droute.tcl
	$(stage_finish)

# parasitics of the routed database, which the ECO stage reads. The
# detailed-route stage writes them after the database, so they are made
# again only in a build folder whose stage stopped between the two before
# stages took their place whole
$(DROUTE_SPEF): $(DROUTE_DB)
	$(MEASURE) $(OPENROAD) -log $(@D)/extract.log flow/droute_extract.tcl

$(ECO_DB): $(BUILD_DIR)/eco/inputs.sha $(DROUTE_SPEF)
	$(stage_start)
	for step in clock setup hold shift_hold_ff shift_hold_ss route routed_hold routed_shift_hold_ff routed_shift_hold_ss reroute setup_vt hold_vt_func_f1 hold_vt_func_f2 hold_vt_scan_shift; do \
	  ECO_STEP=$$step STAGE_DIR=$(@D).partial $(MEASURE) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
	    -log $(@D).partial/eco_$$step.log flow/eco.tcl || exit 1; \
	done
	cp $(@D).partial/setup_vt.odb $(@D).partial/$(DESIGN).odb
	$(stage_finish)

# the layout in GDS, with the kit's cell layouts merged in
GDS_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(VT_FLAVORS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
GDS_CELLS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FINAL_GDS): $(BUILD_DIR)/final/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial $(MEASURE) $(OPENROAD) -log $(@D).partial/final.log flow/final.tcl
	GDS_DEF=$(@D).partial/$(DESIGN).def GDS_OUT=$(@D).partial/$(@F) GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  $(MEASURE) klayout -b -r flow/gds.py >$(@D).partial/gds.log 2>&1 || { tail -20 $(@D).partial/gds.log; exit 1; }
	tail -3 $(@D).partial/gds.log
	LAYOUT_DEF=$(@D).partial/$(DESIGN).def LAYOUT_PNG=$(@D).partial/reports/layout.png $(PYTHON_EXE) flow/layout_image.py
	$(stage_finish)

# shift through every chain of the stitched netlist; CHECK_SCAN_NETLIST
# names another netlist, such as one with a broken chain
CHECK_SCAN_DIR = $(BUILD_DIR)/check_scan
CHECK_SCAN_DB ?= $(SCAN_DB)
CHECK_SCAN_CHAINS ?= $(BUILD_DIR)/scan/reports/chains.txt
check-scan: $(CHECK_SCAN_DB)
	mkdir -p $(CHECK_SCAN_DIR)
	CHECK_SCAN_DB=$(CHECK_SCAN_DB) CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) CHECK_SCAN_DIR=$(CHECK_SCAN_DIR) \
	  scripts/scan_shift_sim.sh

# insertion delay and skew in both functional modes, one corner a session;
# CHECK_CLOCKS_DB names another database, such as the final one
CHECK_CLOCKS_DB ?= $(CTS_DB)
check-clocks: $(CHECK_CLOCKS_DB)
	mkdir -p $(BUILD_DIR)/check_clocks
	CHECK_CLOCKS_DB=$(CHECK_CLOCKS_DB) CHECK_CLOCKS_SPEF=$(CHECK_CLOCKS_SPEF) CHECK_CLOCKS_DIR=$(BUILD_DIR)/check_clocks \
	  $(OPENROAD) -log $(BUILD_DIR)/check_clocks/check_clocks.log scripts/check_clocks.tcl

# core_clk phases and the output through a switch from F1 to F2 and back,
# on the RTL with a probe bound onto core_clk
SWITCH_CLOCK_DIR = $(BUILD_DIR)/switch_clock
SWITCH_CLOCK_DESIGN ?= design.json
check-switch-clock:
	SWITCH_CLOCK_DIR=$(SWITCH_CLOCK_DIR) SWITCH_CLOCK_DESIGN=$(SWITCH_CLOCK_DESIGN) scripts/switch_clock_sim.sh

# continuous integration: through global placement, with the flow's checks
$(CI_DB): $(BUILD_DIR)/ci/inputs.sha
	$(stage_start)
	STAGE_DIR=$(@D).partial PLACE_STEPS=global $(MEASURE) $(OPENROAD) -log $(@D).partial/ci.log flow/place.tcl
	$(stage_finish)

ci-flow: $(CI_DB)

early: $(CI_DB)
	signoff run signoff/$(DESIGN).toml --early $(CI_DB) --out build/signoff/early

check-floorplan: $(CI_DB)
	CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_PLACED_DB=$(CI_DB) CHECK_CONFIG=flow/config.mk \
	  $(OPENROAD) -log $(BUILD_DIR)/ci/check_floorplan.log scripts/check_floorplan.tcl

# every step runs and prints its result; any failure fails the target at the
# end. The simulations run beside the flow steps, to keep CI near 20 minutes.
CI_SIMULATION_STEPS = function model switch-clock
ci-spares: $(CI_DB)
	$(MAKE) --no-print-directory check-spares CHECK_SPARES_DB=$(CI_DB) CHECK_SPARES_METAL_TIES=0

# the checks of the placed design run side by side once it is built
CI_PLACED_STEPS = early check-floorplan ci-spares
CI_STEPS = $(CI_SIMULATION_STEPS) ci-flow $(CI_PLACED_STEPS)
CI_LOG_DIR = build/ci_logs
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

ci-model:
	python3 -m pytest -q model

ci-switch-clock: check-switch-clock

ci:
	@mkdir -p "$$(readlink -m build)" $(CI_LOG_DIR); \
	rm -f $(CI_LOG_DIR)/*; \
	for step in $(CI_SIMULATION_STEPS); do \
	  ( $(MAKE) --no-print-directory ci-$$step >$(CI_LOG_DIR)/$$step.log 2>&1; echo $$? >$(CI_LOG_DIR)/$$step.status ) & \
	done; \
	failed=""; \
	echo "== ci-flow"; \
	if $(MAKE) --no-print-directory ci-flow; then echo "== ci-flow: pass"; else echo "== ci-flow: FAIL"; failed=" ci-flow"; fi; \
	for step in $(CI_PLACED_STEPS); do \
	  if [ -z "$$failed" ]; then \
	    ( $(MAKE) --no-print-directory $$step >$(CI_LOG_DIR)/$$step.log 2>&1; echo $$? >$(CI_LOG_DIR)/$$step.status ) & \
	  else \
	    echo "not run: ci-flow failed" >$(CI_LOG_DIR)/$$step.log; \
	  fi; \
	done; \
	wait; \
	for step in $(CI_PLACED_STEPS) $(CI_SIMULATION_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOG_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null)" = 0 ]; then echo "== $$step: pass"; else echo "== $$step: FAIL"; failed="$$failed $$step"; fi; \
	done; \
	echo "== ci results"; \
	passed=0; failures=0; \
	for step in $(CI_STEPS); do \
	  case " $$failed " in *" $$step "*) echo "  $$step FAIL"; failures=$$((failures + 1)) ;; *) echo "  $$step pass"; passed=$$((passed + 1)) ;; esac; \
	done; \
	echo "ci: $$passed passed, $$failures failed"; \
	test -z "$$failed"

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(BUILD_DIR)/scan $(BUILD_DIR)/cts $(BUILD_DIR)/groute \
	  $(BUILD_DIR)/droute $(BUILD_DIR)/eco $(BUILD_DIR)/final $(BUILD_DIR)/handoff $(BUILD_DIR)/check_clocks $(BUILD_DIR)/check_scan \
	  $(BUILD_DIR)/four_state $(BUILD_DIR)/switch_clock $(BUILD_DIR)/ci

# share of SLVT cells; CHECK_SLVT_DB names another database
CHECK_SLVT_DB ?= $(FINAL_DB)
check-slvt:
	CHECK_SLVT_DB=$(CHECK_SLVT_DB) $(OPENROAD) -log $(BUILD_DIR)/check_slvt.log scripts/check_slvt.tcl

# spare clusters and the metal revision's ties: reach from every register,
# share of the cell area; CHECK_SPARES_DB names another database
CHECK_SPARES_DB ?= $(FINAL_DB)
CHECK_SPARES_METAL_TIES ?= 1
check-spares:
	mkdir -p $(BUILD_DIR)/check_spares
	CHECK_SPARES_DB=$(CHECK_SPARES_DB) CHECK_SPARES_METAL_TIES=$(CHECK_SPARES_METAL_TIES) $(OPENROAD) -log $(BUILD_DIR)/check_spares/check_spares.log scripts/check_spares.tcl

# figures for the integration notes from a finished run: port margins and
# reference arrivals one mode and corner a session, two sessions at a time,
# then tables from the clock check, scan, sign-off and drop reports. At SS
# and FF the sessions also write each port's slack under the read-back's
# second set of top conditions. BUILD_DIR and SIGNOFF_DIR may name another
# run's folders
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
INTEGRATION_DIR ?= $(BUILD_DIR)/integration
INTEGRATION_SESSIONS = $(foreach mode,func_f1 func_f2 scan_shift,$(foreach corner,ss tt ff,$(mode).$(corner)))
integration-figures:
	mkdir -p $(INTEGRATION_DIR)
	rm -f $(INTEGRATION_DIR)/*.txt $(INTEGRATION_DIR)/*.log
	printf '%s\n' $(INTEGRATION_SESSIONS) | xargs -P 2 -I {} bash -c 'session={}; \
	  INTEGRATION_MODE=$${session%.*} INTEGRATION_CORNER=$${session#*.} INTEGRATION_REFERENCES=signoff INTEGRATION_DB=$(BUILD_DIR)/final/$(DESIGN).odb \
	  INTEGRATION_SPEF=$(BUILD_DIR)/final/$(DESIGN).spef INTEGRATION_SIGNOFF_DIR=$(SIGNOFF_DIR) INTEGRATION_DIR=$(INTEGRATION_DIR) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl >$(INTEGRATION_DIR)/$$session.log 2>&1 || \
	  { echo "integration-figures: $$session failed, $$(grep -m 1 "^Error" $(INTEGRATION_DIR)/$$session.log) ($(INTEGRATION_DIR)/$$session.log)"; exit 1; }'
	INTEGRATION_SIGNOFF_DIR=$(SIGNOFF_DIR) INTEGRATION_DIR=$(INTEGRATION_DIR) $(PYTHON_EXE) scripts/integration_tables.py
	@echo "integration-figures: tables in $(INTEGRATION_DIR)"

# the hand-off views read as the transceiver top reads them: the abstract
# routed in a small top, and each timing model in plain OpenSTA, port by
# port against the flat figures of integration-figures, which must be
# there, once with the mode's written constraints and once with the second
# set of top conditions (other drivers, loads and port delays). It fails
# where a model reads a port more than 1 ps better than the flat design, a
# group's worst port more than 10 ps worse, or the forwarded clock's
# arrival 2 ps off, with either set. HANDOFF_DIR, BUILD_DIR,
# INTEGRATION_DIR and READBACK_DIR may name another run's folders
READBACK_DIR ?= $(BUILD_DIR)/readback
READBACK_SESSIONS = abstract $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(foreach set,written other,$(mode).$(corner).$(set))))
readback:
	mkdir -p $(READBACK_DIR)
	rm -f $(READBACK_DIR)/*.txt $(READBACK_DIR)/*.log $(READBACK_DIR)/*.v $(READBACK_DIR)/*.sdc $(READBACK_DIR)/*.rpt $(READBACK_DIR)/*.rst
	printf '%s\n' $(READBACK_SESSIONS) | xargs -P 2 -I {} bash -c 'session={}; \
	  export READBACK_HANDOFF_DIR=$(HANDOFF_DIR) READBACK_INTEGRATION_DIR=$(INTEGRATION_DIR) READBACK_DIR=$(READBACK_DIR); \
	  if [ $$session = abstract ]; then \
	    openroad -no_init -no_splash -threads 2 -exit scripts/readback_abstract.tcl; \
	  else \
	    mode=$${session%%.*}; rest=$${session#*.}; \
	    READBACK_MODE=$$mode READBACK_CORNER=$${rest%.*} READBACK_CONDITIONS=$${rest#*.} sta -no_splash -threads 2 -exit scripts/readback_model.tcl; \
	  fi >$(READBACK_DIR)/$$session.log 2>&1 || \
	  { echo "readback: $$session failed, $$(grep -m 1 "^Error" $(READBACK_DIR)/$$session.log) ($(READBACK_DIR)/$$session.log)"; exit 1; }'
	READBACK_HANDOFF_DIR=$(HANDOFF_DIR) READBACK_INTEGRATION_DIR=$(INTEGRATION_DIR) READBACK_DIR=$(READBACK_DIR) \
	  tclsh scripts/readback_table.tcl
	@cat $(READBACK_DIR)/abstract.txt

# the static drop analysis's feed points, from the power grid
bumps: $(PDN_DB)
	BUMPS_DB=$(PDN_DB) BUMPS_OUT=signoff/brora_dpd.bumps.toml.partial $(OPENROAD) -log $(BUILD_DIR)/pdn/bumps.log flow/bumps.tcl
	mv signoff/brora_dpd.bumps.toml.partial signoff/brora_dpd.bumps.toml

# the whole sign-off: the layout from a clean checkout to GDS, the sign-off
# run in every mode and corner, and the project's own checks on the final
# layout. Every step runs; any failure fails the target at the end.
# the hand-off views come ahead of the sign-off run, which compares them with
# the committed ones, and the read-back of the views comes last, since its
# flat figures need the sign-off's reference registers and the clock and
# scan checks' reports
SIGNOFF_STEPS = final bumps handoff signoff-run integration-figures readback
# the checks of the final layout alone run beside the sign-off run (the
# hand-off runs many sessions of its own), and the integration figures wait for them
SIGNOFF_BESIDE_STEPS = check-clocks-final check-scan-final check-four-state check-slvt check-spares check-switch-clock
SIGNOFF_BESIDE_AFTER = handoff
SIGNOFF_BESIDE_UNTIL = integration-figures
signoff-run: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml --record --out build/signoff/$(DESIGN)

check-clocks-final: $(FINAL_GDS)
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS_DB=$(FINAL_DB) CHECK_CLOCKS_SPEF=$(BUILD_DIR)/final/$(DESIGN).spef

check-scan-final: $(FINAL_GDS)
	$(MAKE) --no-print-directory check-scan CHECK_SCAN_DB=$(FINAL_DB)

# SIGNOFF_BESIDE_STEPS start side by side once SIGNOFF_BESIDE_AFTER has
# passed, and the main steps wait for them before SIGNOFF_BESIDE_UNTIL;
# their logs follow the main steps' output
SIGNOFF_LOG_DIR = build/signoff_logs
signoff:
	@failed=""; \
	mkdir -p "$$(readlink -m build)" $(SIGNOFF_LOG_DIR); \
	rm -f $(SIGNOFF_LOG_DIR)/*; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$step" = "$(SIGNOFF_BESIDE_UNTIL)" ]; then wait; fi; \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "== $$step: pass"; else echo "== $$step: FAIL"; failed="$$failed $$step"; fi; \
	  if [ "$$step" = "$(SIGNOFF_BESIDE_AFTER)" ]; then \
	    for side in $(SIGNOFF_BESIDE_STEPS); do \
	      case " $$failed " in \
	        *" $$step "*) echo "not run: $$step failed" >$(SIGNOFF_LOG_DIR)/$$side.log ;; \
	        *) ( $(MAKE) --no-print-directory $$side >$(SIGNOFF_LOG_DIR)/$$side.log 2>&1; echo $$? >$(SIGNOFF_LOG_DIR)/$$side.status ) & ;; \
	      esac; \
	    done; \
	  fi; \
	done; \
	wait; \
	for side in $(SIGNOFF_BESIDE_STEPS); do \
	  echo "== $$side (beside the main steps)"; \
	  cat $(SIGNOFF_LOG_DIR)/$$side.log 2>/dev/null; \
	  if [ "$$(cat $(SIGNOFF_LOG_DIR)/$$side.status 2>/dev/null)" = 0 ]; then echo "== $$side: pass"; else echo "== $$side: FAIL"; failed="$$failed $$side"; fi; \
	done; \
	echo "== signoff results"; \
	for step in $(SIGNOFF_STEPS) $(SIGNOFF_BESIDE_STEPS); do \
	  case " $$failed " in *" $$step "*) echo "  $$step FAIL" ;; *) echo "  $$step pass" ;; esac; \
	done; \
	test -z "$$failed"

# four-state simulation from an unknown state through reset; FOUR_STATE_NETLIST
# names another netlist
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
check-four-state: $(FOUR_STATE_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)
	FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) FOUR_STATE_DIR=$(FOUR_STATE_DIR) scripts/four_state_sim.sh

# hand-off views: GDS, netlists with and without supplies, SPEF (the kit
# has one extraction corner, which serves SS and FF), the abstract, the pin
# table, each mode's constraints with every value resolved, and a timing
# model for each mode at each corner. The pin table must keep the
# integration notes' edges and south order.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_MODES = func_f1 func_f2 scan_shift
HANDOFF_VIEWS = $(DESIGN).lef $(DESIGN).pins.tsv \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc $(DESIGN)_$(mode)_ss.lib $(DESIGN)_$(mode)_ff.lib)
# HANDOFF_JOBS sessions at a time, each with the final layout loaded (about
# 2.5 GB)
HANDOFF_JOBS ?= 9
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(mode).constraints.ss $(mode).model.ss $(mode).model.ff)
handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR).partial
	mkdir -p $(HANDOFF_DIR).partial
	printf '%s\n' $(HANDOFF_SESSIONS) | xargs -P $(HANDOFF_JOBS) -I {} bash -c 'session={}; mode=$${session%%.*}; rest=$${session#*.}; \
	  HANDOFF_DIR=$(HANDOFF_DIR).partial HANDOFF_VIEW=$${rest%.*} HANDOFF_CORNER=$${rest#*.} HANDOFF_MODE=$$mode \
	    $(OPENROAD) -log $(HANDOFF_DIR).partial/$$session.log flow/handoff.tcl >/dev/null 2>&1 || \
	  { echo "handoff: $$session failed ($(HANDOFF_DIR).partial/$$session.log)"; exit 1; }'
	$(MAKE) --no-print-directory handoff-correct HANDOFF_WORK=$(HANDOFF_DIR).partial
	tclsh scripts/check_pin_order.tcl $(HANDOFF_DIR).partial/$(DESIGN).pins.tsv
	cp $(FINAL_GDS) $(BUILD_DIR)/final/$(DESIGN).v $(BUILD_DIR)/final/$(DESIGN).pwr.v $(BUILD_DIR)/final/$(DESIGN).spef $(HANDOFF_DIR).partial/
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)

# the models corrected for on-chip variation: the flat design's slack at
# every port, with the reference registers that the constraints choose, at
# the written constraints and at each driver and load of the correction,
# one mode and corner a session, HANDOFF_CORRECT_JOBS at a time, then each
# raw model against it. HANDOFF_WORK is the folder of a hand-off being
# written
HANDOFF_CORRECT_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(mode).ss $(mode).ff)
HANDOFF_CORRECT_JOBS ?= 3
handoff-correct:
	test -n "$(HANDOFF_WORK)"
	mkdir -p $(HANDOFF_WORK)/work
	printf '%s\n' $(HANDOFF_CORRECT_SESSIONS) | xargs -P $(HANDOFF_CORRECT_JOBS) -I {} bash -c 'session={}; \
	  INTEGRATION_MODE=$${session%.*} INTEGRATION_CORNER=$${session#*.} INTEGRATION_REFERENCES=constraints \
	  INTEGRATION_DB=$(BUILD_DIR)/final/$(DESIGN).odb INTEGRATION_SPEF=$(BUILD_DIR)/final/$(DESIGN).spef \
	  INTEGRATION_DIR=$(HANDOFF_WORK)/work \
	  openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl >$(HANDOFF_WORK)/work/$$session.flat.log 2>&1 || \
	  { echo "handoff: flat figures $$session failed ($(HANDOFF_WORK)/work/$$session.flat.log)"; exit 1; }'
	printf '%s\n' $(HANDOFF_CORRECT_SESSIONS) | xargs -P $$(( 2 * $(HANDOFF_CORRECT_JOBS) )) -I {} bash -c 'session={}; \
	  for step in forwarded ports; do \
	    HANDOFF_DIR=$(HANDOFF_WORK) HANDOFF_MODE=$${session%.*} HANDOFF_CORNER=$${session#*.} HANDOFF_STEP=$$step \
	    sta -no_splash -threads 1 -exit flow/model_correct.tcl >$(HANDOFF_WORK)/work/$$session.$$step.log 2>&1 || \
	    { echo "handoff: model correction $$session $$step failed ($(HANDOFF_WORK)/work/$$session.$$step.log)"; exit 1; }; \
	  done'

# the views that the repository keeps, from the last make handoff

.PHONY: views
views:
	cd $(HANDOFF_DIR) && cp $(HANDOFF_VIEWS) $(CURDIR)/views/

# the README's floorplan picture: units by colour, macros, clock trunk and pins
floorplan-image: $(FINAL_GDS)
	FLOORPLAN_DB=$(FINAL_DB) FLOORPLAN_PNG=runs/floorplan.png \
	  openroad -python -no_init -no_splash -exit flow/floorplan_image.py
