.PHONY: views-bank congestion-bank floorplan-bank pdn-bank place-bank abstract-bank reference-pins-bank
.PHONY: check-floorplan-bank check-floorplan-bad
.PHONY: cts-bank grt-bank route-bank eco-bank finish-bank gds-bank picture-bank

BANK := wib_bank
BANK_BUILD ?= $(BUILD)/$(BANK)
BANK_NETLIST ?= $(BANK_BUILD)/synth.v
BANK_SDC ?= constraints/$(BANK).func.sdc
BANK_CORNERS := slow typical fast
BANK_ABSTRACT_FROM ?= final
SCAN_INSERT ?= flow/scan_insert.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl
BANK_REVISION ?=
BANK_SETTINGS ?= flow/bank/settings.tcl $(BANK_REVISION)
BANK_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SRAM_LIB)
BANK_COMMON := flow/bank/settings.tcl tools/tools.mk flow/platform.mk

# cores for the layout runs, for example BANK_CPUS=4-7; empty leaves them to the system
BANK_CPUS ?=
BANK_PIN = $(if $(BANK_CPUS),taskset -c $(BANK_CPUS))

BANK_ENV = KIT_DIR="$(KIT_DIR)" SRAM_CELL="$(SRAM_CELL)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
  SRAM_LEF="$(SRAM_LEF)" SRAM_LIB="$(SRAM_LIB)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  TYPICAL_LIBS="$(TYPICAL_LIBS)" BANK_BUILD="$(BANK_BUILD)" BANK_NETLIST="$(BANK_NETLIST)" \
  BANK_SDC="$(BANK_SDC)" SCAN_INSERT="$(SCAN_INSERT)" SCAN_STITCH="$(SCAN_STITCH)" \
  CTS_ARGS="$(BANK_CTS_ARGS)" REPORTS_DIR="$(BANK_BUILD)/reports" BANK_REVISION="$(BANK_REVISION)"

# each stage starts from the database of the one before
define bank_stage
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	@start=$$(date +%s); \
	$(BANK_ENV) $(2) $(BANK_PIN) $(PNR) -log $(BANK_BUILD)/logs/$(1).log flow/bank/$(3).tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(BANK_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(BANK) $(1) $$(( $$(date +%s) - start )) s" | tee $(BANK_BUILD)/reports/$(1)_runtime.txt
endef

floorplan-bank: $(BANK_BUILD)/floorplan.odb

$(BANK_BUILD)/floorplan.sha256: $(BANK_NETLIST) FORCE
	$(call content_stamp,$(BANK_NETLIST) flow/bank/floorplan.tcl $(BANK_COMMON) $(BANK_VIEWS)$(if $(BANK_REVISION), $(BANK_REVISION)),$(SLOW_LIBS),$(PNR_VERSION))

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/floorplan.sha256
	$(call bank_stage,floorplan,,floorplan)

pdn-bank: $(BANK_BUILD)/pdn.odb

$(BANK_BUILD)/pdn.sha256: $(BANK_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/floorplan.odb flow/bank/pdn.tcl $(BANK_COMMON),,$(PNR_VERSION))

$(BANK_BUILD)/pdn.odb: $(BANK_BUILD)/pdn.sha256
	$(call bank_stage,pdn,,pdn)

place-bank: $(BANK_BUILD)/place.odb

$(BANK_BUILD)/place.sha256: $(BANK_BUILD)/pdn.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/pdn.odb flow/bank/place.tcl $(SCAN_INSERT) $(SCAN_STITCH) $(BANK_SDC) $(BANK_COMMON),,$(PNR_VERSION))

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/place.sha256
	$(call bank_stage,place,,place)

cts-bank: $(BANK_BUILD)/cts.odb

$(BANK_BUILD)/cts.sha256: $(BANK_BUILD)/place.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/place.odb flow/bank/cts.tcl $(BANK_SDC) $(BANK_COMMON),$(FAST_LIBS),$(PNR_VERSION))

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/cts.sha256
	$(call bank_stage,cts,,cts)

grt-bank: $(BANK_BUILD)/grt.odb

$(BANK_BUILD)/grt.sha256: $(BANK_BUILD)/cts.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/cts.odb flow/bank/route.tcl $(BANK_SDC) $(BANK_COMMON),global,$(PNR_VERSION))

$(BANK_BUILD)/grt.odb: $(BANK_BUILD)/grt.sha256
	$(call bank_stage,grt,BANK_ROUTE_STEP=global,route)

route-bank: $(BANK_BUILD)/route.odb

$(BANK_BUILD)/route.sha256: $(BANK_BUILD)/grt.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/grt.odb $(BANK_BUILD)/route.guide flow/bank/route.tcl $(BANK_SDC) $(BANK_COMMON),detailed,$(PNR_VERSION))

$(BANK_BUILD)/route.odb: $(BANK_BUILD)/route.sha256
	$(call bank_stage,route,BANK_ROUTE_STEP=detailed,route)

eco-bank: $(BANK_BUILD)/eco.odb

$(BANK_BUILD)/eco.sha256: $(BANK_BUILD)/route.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/route.odb flow/bank/eco.tcl $(BANK_SDC) $(BANK_COMMON)$(if $(BANK_REVISION), $(BANK_REVISION)),,$(PNR_VERSION))

$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/eco.sha256
	$(call bank_stage,eco,,eco)

finish-bank: $(BANK_BUILD)/final.odb

$(BANK_BUILD)/final.sha256: $(BANK_BUILD)/eco.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/eco.odb flow/bank/finish.tcl $(BANK_COMMON),,$(PNR_VERSION))

$(BANK_BUILD)/final.odb: $(BANK_BUILD)/final.sha256
	$(call bank_stage,finish,,finish)

$(BANK_BUILD)/final.def: $(BANK_BUILD)/final.odb

# stream out: cells stay instances of the kit's layouts, and the register file has none
gds-bank: $(BANK_BUILD)/final.gds

PYTHON_EXE ?= python3
BANK_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
BANK_CELL_GDS := $(CELL_GDS_LVT) $(CELL_GDS_RVT) $(CELL_GDS_SLVT)

$(BANK_BUILD)/gds.sha256: $(BANK_BUILD)/final.odb FORCE
	$(call content_stamp,$(BANK_BUILD)/final.odb flow/def_to_gds.py $(BANK_GDS_LEFS) $(BANK_CELL_GDS),$(SRAM_CELL),$(PYTHON_EXE) -c "import klayout.db; print(klayout.db.__version__)")

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/gds.sha256
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/def_to_gds.py --def $(BANK_BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(BANK_GDS_LEFS) \
	  --gds $(BANK_CELL_GDS) --allow-empty '$(SRAM_CELL)' --out $@ > $(BANK_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/logs/gds.log; exit 1; }; \
	echo "$(BANK) gds $$(( $$(date +%s) - start )) s" | tee $(BANK_BUILD)/reports/gds_runtime.txt

# layout picture, drawn from the final DEF
BANK_PICTURE ?= $(BANK_BUILD)/$(BANK).png

picture-bank: $(BANK_PICTURE)

$(BANK_PICTURE): $(BANK_BUILD)/final.odb flow/bank/picture.tcl
	@mkdir -p $(@D)
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SRAM_LEF="$(SRAM_LEF)" PICTURE_DEF="$(BANK_BUILD)/final.def" \
	  PICTURE_PNG="$@" PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(BANK_PIN) openroad -gui -no_splash -no_init flow/bank/picture.tcl > $(BANK_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/logs/picture.log; exit 1; }

# congestion over the register files at global route of the placed bank, drawn by layer
BANK_CONGESTION := $(BANK_BUILD)/congestion

congestion-bank: $(BANK_CONGESTION)/report.txt

$(BANK_CONGESTION)/report.txt: $(BANK_BUILD)/place.odb flow/bank/congestion.tcl
	@mkdir -p $(@D)
	$(BANK_ENV) CONGESTION_DEF="$(BANK_BUILD)/place.def" CONGESTION_PREFIX="$(@D)/congestion" CONGESTION_REPORT="$@.new" \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(BANK_PIN) openroad -gui -no_splash -no_init flow/bank/congestion.tcl \
	  > $(@D)/congestion.log 2>&1 && [ -s $@.new ] || { tail -n 20 $(@D)/congestion.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# hand-off views: abstract, timing view for each corner, routed netlist and its extraction
views-bank: abstract-bank $(BANK_BUILD)/final.odb
	@ls -l $(BANK_BUILD)/$(BANK).lef $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/$(BANK)_$(corner).lib) \
	  $(BANK_BUILD)/final.v $(BANK_BUILD)/final.spef

# one corner a session, or every view takes the slow clock-to-output
abstract-bank: $(BANK_BUILD)/$(BANK).lef $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/$(BANK)_$(corner).lib)

$(BANK_BUILD)/abstract.sha256: $(BANK_BUILD)/$(BANK_ABSTRACT_FROM).odb FORCE
	$(call content_stamp,$(BANK_BUILD)/$(BANK_ABSTRACT_FROM).odb flow/bank/abstract.tcl $(BANK_SDC) $(BANK_COMMON),$(BANK_ABSTRACT_FROM),$(PNR_VERSION))

$(BANK_BUILD)/$(BANK)_%.lib: $(BANK_BUILD)/abstract.sha256
	$(call bank_stage,abstract_$*,BANK_CORNER=$* BANK_ABSTRACT_FROM=$(BANK_ABSTRACT_FROM),abstract)

$(BANK_BUILD)/$(BANK).lef: $(BANK_BUILD)/$(BANK)_slow.lib

# reference pins of each mode's port budgets on the routed bank, with the abstracts' wires at every corner
BANK_MODES := $(patsubst constraints/$(BANK).%.sdc,%,$(wildcard constraints/$(BANK).*.sdc))
BANK_MODE_SDCS := $(foreach mode,$(BANK_MODES),constraints/$(BANK).$(mode).sdc)
BANK_SPEFS = $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/abstract_$(corner).spef)

reference-pins-bank: $(foreach mode,$(BANK_MODES),$(BANK_BUILD)/reference_pins_$(mode).txt)

$(BANK_BUILD)/reference_pins.sha256: $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/$(BANK)_$(corner).lib) FORCE
	$(call content_stamp,$(BANK_BUILD)/final.odb $(BANK_SPEFS) $(BANK_MODE_SDCS) /opt/signoff/sdc.tcl flow/reference_pins.tcl flow/bank/reference_pins.tcl $(BANK_COMMON),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(PNR_VERSION))

$(BANK_BUILD)/reference_pins_%.txt: $(BANK_BUILD)/reference_pins.sha256
	$(call bank_stage,reference_pins_$*,REFERENCE_SDC=constraints/$(BANK).$*.sdc REFERENCE_PINS=$@,reference_pins)

# floorplan and scan targets of the placed bank
bank_check = python3 scripts/check_floorplan.py --level bank --settings $(1) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
BANK_CHECK = $(call bank_check,$(BANK_SETTINGS))

check-floorplan-bank: $(BANK_BUILD)/place.odb
	$(BANK_CHECK) --scan-def $(BANK_BUILD)/scan.def --def $(BANK_BUILD)/place.def \
	  --chains $(BANK_BUILD)/reports/scan_chains.txt

# bad cases, each NAME:RULE with dots for spaces in the rule. The check reads tests/cases/NAME.def, with
# NAME.tcl over the level's settings and NAME.chains as its chain report where they exist, and must fail
# the case at its rule
# $(call floorplan_bad,CHECK,SETTINGS,CASES)
define floorplan_bad
	@mkdir -p $(BUILD)
	@for entry in $(3); do \
	  name=$${entry%%:*}; rule=$${entry#*:}; rule=$${rule//./ }; case=tests/cases/$$name.def; \
	  settings="$(2)"; chains=; \
	  [ -f tests/cases/$$name.tcl ] && settings="$$settings tests/cases/$$name.tcl"; \
	  [ -f tests/cases/$$name.chains ] && chains="--chains tests/cases/$$name.chains"; \
	  if $(call $(1),$$settings) --scan-def $$case --def $$case $$chains > $(BUILD)/$$name.txt 2>&1; then \
	    echo "check_floorplan.py passed $$case"; exit 1; \
	  elif grep -q "^FAIL $$rule:" $(BUILD)/$$name.txt; then \
	    echo "check_floorplan.py rejected $$case at rule $$rule, as it should"; \
	  else \
	    cat $(BUILD)/$$name.txt; echo "check_floorplan.py rejected $$case, but not at rule $$rule"; exit 1; \
	  fi; \
	done
endef

# a floorplan with faults at every rule, and settings that start the partition at 62%
BANK_BAD_CASES := bank_floorplan_bad:keep-outs bank_utilization_bad:settings

check-floorplan-bad:
	$(call floorplan_bad,bank_check,$(BANK_SETTINGS),$(BANK_BAD_CASES))

# second revision: the same netlist in a partition reshaped for the shorter column, in a build folder of
# its own; each target runs the first revision's with the revision's settings
BANK_REV2_STEPS := floorplan pdn place cts grt route eco finish gds abstract views picture check-floorplan
BANK_REV2_VARS := BANK_BUILD=$(BUILD)/$(BANK)_rev2 BANK_NETLIST=$(BUILD)/$(BANK)/synth.v BANK_REVISION=flow/bank/rev2.tcl
.PHONY: $(addsuffix -bank-rev2,$(BANK_REV2_STEPS))

$(addsuffix -bank-rev2,$(BANK_REV2_STEPS)):
	$(MAKE) --no-print-directory $(@:-rev2=) $(BANK_REV2_VARS)

# the second revision's check must reject a partition too short for the register files' halos and one
# above the utilization limit
BANK_REV2_BAD_CASES := bank_short_bad:keep-outs bank_dense_bad:utilization.limit
.PHONY: check-floorplan-bank-rev2-bad

check-floorplan-bank-rev2-bad:
	$(call floorplan_bad,bank_check,flow/bank/settings.tcl flow/bank/rev2.tcl,$(BANK_REV2_BAD_CASES))
