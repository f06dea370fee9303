# unit tests of the clock controller, register file and bus slave
ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
OUT := $(ROOT)/build/control
FLOW_HOME ?= /opt/orfs/flow
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEEDS ?= 1 2 3 4 5 6 7 8

CLOCK_CTRL ?= $(RTL)/brora_clock_ctrl.sv
CLOCK_RTL := $(CLOCK_CTRL) $(RTL)/brora_clock_mux.sv $(RTL)/brora_clock_gate.sv \
             $(RTL)/brora_clock_or.sv $(RTL)/brora_sync.sv $(RTL)/brora_reset_sync.sv
REGS ?= $(RTL)/brora_regs.sv
SLAVE ?= $(RTL)/brora_axi_slave.sv
BUS_RTL := $(RTL)/brora_pkg.sv $(RTL)/brora_tie.sv $(REGS) $(SLAVE)

.PHONY: all clock axi lint mutants clean

all: clock axi

# the kit has RVT models only, and the clock cells are SLVT
$(OUT)/cells.v: $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	mkdir -p $(OUT)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

$(OUT)/tb_clock_ctrl.vvp: tb_clock_ctrl.sv $(CLOCK_RTL) $(OUT)/cells.v
	iverilog -g2012 -o $@ tb_clock_ctrl.sv $(CLOCK_RTL) $(OUT)/cells.v 2> $(OUT)/tb_clock_ctrl.build.log || \
	  (cat $(OUT)/tb_clock_ctrl.build.log; exit 1)

clock: $(OUT)/tb_clock_ctrl.vvp
	@for s in $(SEEDS); do \
	  vvp -n $< +seed=$$s > $(OUT)/tb_clock_ctrl.$$s.log; \
	  grep -E "^(PASS|FAIL|FIGURE)" $(OUT)/tb_clock_ctrl.$$s.log | tr '\n' ' '; echo; \
	  grep -q "^PASS" $(OUT)/tb_clock_ctrl.$$s.log || exit 1; \
	done

# brora_tie holds kit tie cells, read from the kit's models
$(OUT)/tb_axi_regs.vvp: tb_axi_regs.sv $(BUS_RTL) $(RTL)/brora_reset_sync.sv
	mkdir -p $(OUT)
	iverilog -g2012 -o $@ $(BUS_RTL) $(RTL)/brora_reset_sync.sv tb_axi_regs.sv \
	  -l $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v 2> $(OUT)/tb_axi_regs.build.log || \
	  (cat $(OUT)/tb_axi_regs.build.log; exit 1)

axi: $(OUT)/tb_axi_regs.vvp
	vvp -n $< > $(OUT)/tb_axi_regs.log; grep -E "^(ERROR|PASS|FAIL)" $(OUT)/tb_axi_regs.log | head -40; \
	  grep -q "^PASS" $(OUT)/tb_axi_regs.log

# each bad copy of a unit must fail its test
mutants: $(OUT)/cells.v
	sh mutants.sh $(OUT)/mutants

# whole top, with the kit cells as empty modules
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module brora_dpd \
	  -I$(RTL) $(RTL)/brora_pkg.sv $(filter-out $(RTL)/brora_pkg.sv,$(wildcard $(RTL)/*.sv)) lint_cells.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

clean:
	rm -f $(OUT)/*.vvp $(OUT)/*.log $(OUT)/cells.v
