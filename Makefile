SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth-bank synth-top lint model clean FORCE

include tools/tools.mk
include flow/platform.mk

BUILD := build
PACKAGE := rtl/wib_pkg.sv
WRAPPERS := rtl/wib_sram_128x64.sv rtl/wib_clock_gate.sv rtl/wib_reset_sync.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
BANK_RTL := $(PACKAGE) $(filter-out $(PACKAGE) $(WRAPPERS),$(sort $(wildcard rtl/wib_bank*.sv))) $(WRAPPERS)
TOP_RTL := $(filter-out rtl/wib_bank_%.sv,$(RTL))
SRAM_MODEL := tb/models/$(SRAM_CELL).sv

all: synth-bank synth-top

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so dates alone never redo a stage
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

SYNTH_ENV = SLOW_LIBS="$(SLOW_LIBS)" SRAM_LIB="$(SRAM_LIB)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SRAM_LEF="$(SRAM_LEF)"
SYNTH_COMMON := $(SYNTH_SCRIPT) tools/tools.mk flow/platform.mk /opt/signoff/sdc.tcl

# synthesis, one level at a time
define synthesize
	@start=$$(date +%s); \
	$(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(@D) $(THREADS) $(2) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "$(1) synthesis $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	@cat $(@D)/cells.txt
endef

synth-bank: $(BUILD)/wib_bank/synth.v

$(BUILD)/wib_bank/inputs.sha256: FORCE
	$(call content_stamp,$(BANK_RTL) constraints/wib_bank.func.sdc $(SYNTH_COMMON),$(SLOW_LIBS) $(SRAM_LIB),$(SYNTH_VERSION))

$(BUILD)/wib_bank/synth.v: $(BUILD)/wib_bank/inputs.sha256
	$(call synthesize,wib_bank,$(BANK_RTL))

synth-top: $(BUILD)/wib_top/synth.v

$(BUILD)/wib_top/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/wib_top.func.sdc $(SYNTH_COMMON),$(SLOW_LIBS) $(SRAM_LIB),$(SYNTH_VERSION))

$(BUILD)/wib_top/synth.v: $(BUILD)/wib_top/inputs.sha256
	$(call synthesize,wib_top,$(TOP_RTL))

# rtl lint
# the clock gate cell is declared by its ports alone, as lint reads no Liberty
$(BUILD)/lint/kit_cells.sv:
	@mkdir -p $(@D)
	@printf 'module ICGx1_ASAP7_75t_R (\n  input  logic CLK,\n  input  logic ENA,\n  input  logic SE,\n  output logic GCLK\n);\nendmodule\n' > $@

lint: $(BUILD)/lint/kit_cells.sv
	$(call LINT,wib_top wib_bank,$(SRAM_MODEL) $<,$(RTL))

# protocol models
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing"; exit 1
else
include model/model.mk
endif

# layout of each level
-include flow/bank/bank.mk
-include flow/top/top.mk
include flow/views.mk
include tools/equiv.mk

# the project's own checks
include checks/checks.mk

clean::
	rm -rf $(BUILD)/wib_bank $(BUILD)/wib_top $(BUILD)/lint

# continuous integration, the test command of the README
.PHONY: ci
ci:
	bash scripts/ci.sh

# every level to gds, the sign-off command and the project's own scripts, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# slack and router markers of the last routed stage
.PHONY: check-flow-bank check-flow-top check-flow-bad
check-flow-bank:
	python3 scripts/check_flow.py --routed $(BUILD)/wib_bank/reports/eco_figures.txt

check-flow-top:
	python3 scripts/check_flow.py --routed $(BUILD)/wib_top/reports/eco_figures.txt

# negative slack, a missing corner and router markers must all be caught
check-flow-bad:
	@if python3 scripts/check_flow.py --routed tests/cases/flow_figures_bad.txt; then \
	  echo "check_flow.py passed a bad stage"; exit 1; \
	else \
	  echo "check_flow.py rejected the bad stage, as it should"; \
	fi
