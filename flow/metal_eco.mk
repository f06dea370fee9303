# metal-only change on a finished layout
METAL_ECO_PATCH ?= eco/metal_revision.patch
METAL_ECO_BASE ?= $(BUILD_DIR)
METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_BASE_DB ?= $(METAL_ECO_BASE)/final/$(DESIGN).odb
METAL_ECO_BASE_DEF ?= $(METAL_ECO_BASE)/final/$(DESIGN).def
METAL_ECO_BASE_NETLIST ?= $(METAL_ECO_BASE)/synth/$(DESIGN).v
# METAL_ECO_ROUTE=0 stops after the connections, for a base database without routes
METAL_ECO_ROUTE ?= 1
# rounds of mapping and route, each without the spares that carried
# violations in the rounds before
METAL_ECO_ROUNDS ?= 3
METAL_ECO_MEASURE = /usr/bin/time -f '$@: %e s elapsed, %M kB peak' -a -o $(METAL_ECO_DIR)/resources.txt

# the release build's final views come from its final stage
ifeq ($(METAL_ECO_BASE),$(BUILD_DIR))
$(METAL_ECO_BASE_DB) $(METAL_ECO_BASE_DEF): $(FINAL_GDS)
endif

METAL_ECO_RTL = $(METAL_ECO_DIR)/rtl/done
METAL_ECO_SYNTH = $(METAL_ECO_DIR)/synth/$(DESIGN).v
METAL_ECO_PLAN = $(METAL_ECO_DIR)/plan/plan.txt
METAL_ECO_DB = $(METAL_ECO_DIR)/eco/$(DESIGN).odb
METAL_ECO_GDS = $(METAL_ECO_DIR)/final/$(DESIGN).gds
# the spare kinds that logic is mapped onto: every spare master but the ties
# and flops
METAL_ECO_SPARE_MASTERS = $(filter-out TIE% SDF% DFF%,$(filter %_ASAP7_75t_R,$(SPARE_CELLS)))

.PHONY: metal-eco-rtl metal-eco-synth metal-eco-plan metal-eco metal-eco-final metal-eco-test
metal-eco-rtl: $(METAL_ECO_RTL)
metal-eco-synth: $(METAL_ECO_SYNTH)
metal-eco-plan: $(METAL_ECO_PLAN)
metal-eco: $(METAL_ECO_DB)
metal-eco-final: $(METAL_ECO_GDS)

# copies of the RTL and the testbench with the patch applied, and a design
# file that names them; rtl/ and tb/ themselves stay as they are
$(METAL_ECO_RTL): $(METAL_ECO_PATCH) $(filter rtl/%,$(SYNTH_FILES)) $(wildcard tb/*) design.json
	rm -rf $(@D) $(METAL_ECO_DIR)/tb
	mkdir -p $(@D) $(METAL_ECO_DIR)/tb
	cp -p rtl/* $(@D)/
	cp -p tb/* $(METAL_ECO_DIR)/tb/
	patch --no-backup-if-mismatch -p1 -d $(METAL_ECO_DIR) -i $(CURDIR)/$(METAL_ECO_PATCH)
	jq --arg dir $(METAL_ECO_DIR) '.files |= map(sub("^rtl/"; $$dir + "/rtl/")) | .bench.files |= map(sub("^tb/"; $$dir + "/tb/")) | .bench.inc |= map(sub("^tb$$"; $$dir + "/tb"))' \
	  design.json >$(METAL_ECO_DIR)/design.json
	touch $@

# the same synthesis script and settings as the synth stage
$(METAL_ECO_DIR)/synth/inputs.sha: STAGE_SETTINGS = $(SYNTH_SETTINGS) METAL_ECO_PATCH
$(METAL_ECO_DIR)/synth/inputs.sha: flow/synth.tcl $(METAL_ECO_RTL) FORCE
	$(input_hash)

$(METAL_ECO_SYNTH): $(METAL_ECO_DIR)/synth/inputs.sha $(KIT_COPY_DIR)/done
	$(stage_start)
	mkdir -p $(YOSYS_HOME)
	STAGE_DIR=$(@D).partial SYNTH_FILES="$(patsubst rtl/%,$(METAL_ECO_DIR)/rtl/%,$(SYNTH_FILES))" \
	  $(METAL_ECO_MEASURE) $(YOSYS) -l $(@D).partial/synth.log -c flow/synth.tcl
	$(stage_finish)

# changed cones: both netlists flattened under layout names, compared cone by
# cone, and the changed ones mapped onto the spare kinds alone
$(METAL_ECO_DIR)/plan/inputs.sha: STAGE_SETTINGS = DESIGN MACROS SPARE_CELLS
$(METAL_ECO_DIR)/plan/inputs.sha: $(METAL_ECO_SYNTH) $(METAL_ECO_BASE_NETLIST) flow/metal_eco_cones.py flow/metal_eco_map.tcl FORCE
	$(input_hash)

$(METAL_ECO_PLAN): $(METAL_ECO_DIR)/plan/inputs.sha $(KIT_COPY_DIR)/done
	$(stage_start)
	for side in base patched; do \
	  netlist=$$([ $$side = base ] && echo $(METAL_ECO_BASE_NETLIST) || echo $(METAL_ECO_SYNTH)); \
	  $(YOSYS) -l $(@D).partial/flatten_$$side.log -p "read_liberty -lib $(KIT_COPY_DIR)/*.lib; \
	    $(foreach macro,$(MACROS),read_liberty -lib $(KIT_LIB_DIR)/$(macro).lib;) \
	    read_verilog $$netlist; hierarchy -top $(DESIGN); flatten -separator /; write_json $(@D).partial/$$side.json"; \
	done
	METAL_ECO_WORK=$(@D).partial METAL_ECO_KIT=$(KIT_COPY_DIR) METAL_ECO_MODULES="$(METAL_ECO_BASE_NETLIST) $(METAL_ECO_SYNTH)" \
	  METAL_ECO_SPARE_MASTERS="$(METAL_ECO_SPARE_MASTERS)" \
	  $(METAL_ECO_MEASURE) $(PYTHON_EXE) flow/metal_eco_cones.py compare
	$(YOSYS) -l $(@D).partial/proof.log -p "read_verilog $(@D).partial/proof.v; hierarchy -top proof; sat -prove bad 0 -verify"
	METAL_ECO_WORK=$(@D).partial $(YOSYS) -l $(@D).partial/map.log -c flow/metal_eco_map.tcl
	METAL_ECO_WORK=$(@D).partial $(PYTHON_EXE) flow/metal_eco_cones.py plan
	mv $(@D).partial/plan.txt.new $(@D).partial/plan.txt
	cat $(@D).partial/summary.txt
	$(stage_finish)

# connections on the base layout, then the changed nets routed in a session
# of their own on a DEF copy, with every other net held
$(METAL_ECO_DIR)/eco/inputs.sha: STAGE_SETTINGS = $(COMMON_SETTINGS) TIE_LOW TIE_HIGH MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  CLOCK_MIN_LAYER CLOCK_MAX_LAYER ROUTE_THREADS DROUTE_END_ITER METAL_ECO_ROUTE METAL_ECO_ROUNDS
$(METAL_ECO_DIR)/eco/inputs.sha: $(METAL_ECO_PLAN) $(METAL_ECO_BASE_DB) flow/platform.tcl flow/checks.tcl flow/metal_eco.tcl \
  flow/metal_eco_route.tcl flow/metal_eco_wires.tcl FORCE
	$(input_hash)

# each round maps and routes in a folder of its own; one whose route leaves
# violations at used spares ends with exit code 3, and the next round leaves
# those spares out. The last clean round's files make up the stage
$(METAL_ECO_DB): $(METAL_ECO_DIR)/eco/inputs.sha
	$(stage_start)
	round=1; while :; do \
	  mkdir -p $(@D).partial/round_$$round/reports; \
	  status=0; \
	  STAGE_DIR=$(@D).partial/round_$$round METAL_ECO_BASE_DB=$(METAL_ECO_BASE_DB) METAL_ECO_PLAN=$(METAL_ECO_PLAN) \
	    METAL_ECO_ROUTE=$(METAL_ECO_ROUTE) METAL_ECO_ROUND=$$round METAL_ECO_ROUNDS=$(METAL_ECO_ROUNDS) \
	    METAL_ECO_UNUSABLE=$(@D).partial/unusable.txt METAL_ECO_ROUNDS_LOG=$(@D).partial/reports/rounds.txt \
	    $(METAL_ECO_MEASURE) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
	    -log $(@D).partial/round_$$round/metal_eco.log flow/metal_eco.tcl || status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 3 ] && [ $$round -lt $(METAL_ECO_ROUNDS) ] || { cat $(@D).partial/reports/rounds.txt 2>/dev/null; exit 1; }; \
	  round=$$((round + 1)); \
	done; \
	cp -rp $(@D).partial/round_$$round/. $(@D).partial/
	cat $(@D).partial/reports/rounds.txt $(@D).partial/reports/summary.txt
	$(stage_finish)

# the final stage's scripts on the ECO's database, then the comparison with
# the base layout's DEF
$(METAL_ECO_DIR)/final/inputs.sha: STAGE_SETTINGS = $(FINAL_SETTINGS)
$(METAL_ECO_DIR)/final/inputs.sha: $(METAL_ECO_DB) $(METAL_ECO_BASE_DEF) flow/platform.tcl flow/checks.tcl flow/extract.tcl flow/final.tcl \
  flow/gds.py flow/metal_eco_check.py FORCE
	$(input_hash)

$(METAL_ECO_GDS): $(METAL_ECO_DIR)/final/inputs.sha
	$(stage_start)
	BUILD_DIR=$(METAL_ECO_DIR) FINAL_SOURCE=eco STAGE_DIR=$(@D).partial \
	  $(METAL_ECO_MEASURE) $(OPENROAD) -log $(@D).partial/final.log flow/final.tcl
	GDS_DEF=$(@D).partial/$(DESIGN).def GDS_OUT=$(@D).partial/$(@F) GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  $(METAL_ECO_MEASURE) klayout -b -r flow/gds.py >$(@D).partial/gds.log 2>&1 || { tail -20 $(@D).partial/gds.log; exit 1; }
	tail -3 $(@D).partial/gds.log
	$(PYTHON_EXE) flow/metal_eco_check.py $(METAL_ECO_BASE_DEF) $(@D).partial/$(DESIGN).def $(METAL_ECO_DIR)/eco/changed_nets.txt \
	  | tee $(@D).partial/reports/check.txt
	$(stage_finish)

# the stage's own test: a change that needs spare gates, in a folder of its own
METAL_ECO_TEST_DIR ?= build/metal_eco_test
metal-eco-test:
	$(MAKE) --no-print-directory metal-eco-final METAL_ECO_PATCH=tests/cases/eco_logic.patch METAL_ECO_DIR=$(METAL_ECO_TEST_DIR)
