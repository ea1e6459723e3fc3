.PHONY: floorplan-top pdn-top place-top picture-top check-floorplan-top check-floorplan-top-bad grid-study-top long-paths-top
.PHONY: cts-top grt-top route-top eco-top finish-top gds-top abstract-top reference-pins-top

TOP := wib_top
TOP_BUILD ?= $(BUILD)/$(TOP)
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC ?= constraints/$(TOP).func.sdc
TOP_BANK_BUILD ?= $(BUILD)/wib_bank
TOP_BANK_LEF ?= $(TOP_BANK_BUILD)/wib_bank.lef
TOP_BANK_SLOW_LIB ?= $(TOP_BANK_BUILD)/wib_bank_slow.lib
TOP_BANK_FAST_LIB ?= $(TOP_BANK_BUILD)/wib_bank_fast.lib
TOP_BANK_TYPICAL_LIB ?= $(TOP_BANK_BUILD)/wib_bank_typical.lib
TOP_BANK_GDS ?= $(TOP_BANK_BUILD)/final.gds
TOP_SCAN_INSERT ?= flow/scan_insert.tcl
TOP_SCAN_STITCH ?= flow/scan_stitch.tcl
TOP_PICTURE ?= doc/images/wib_top.png
TOP_COMMON := flow/top/settings.tcl tools/tools.mk flow/platform.mk
TOP_REVISION ?=
TOP_FIRST_DEF ?=
TOP_SETTINGS ?= flow/top/settings.tcl $(TOP_REVISION)

# the top depends on the partition's views and the synthesized netlist, so make rebuilds them first when
# their sources changed; to place against the present ones, add -o for each, for example
# make place-top -o build/wib_top/synth.v -o build/wib_bank/wib_bank.lef -o build/wib_bank/wib_bank_slow.lib -o build/wib_bank/wib_bank_fast.lib

# cores for the layout runs, for example TOP_CPUS=8-11; empty leaves them to the system
TOP_CPUS ?=
TOP_PIN = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))

TOP_ENV = KIT_DIR="$(KIT_DIR)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" TOP_BUILD="$(TOP_BUILD)" \
  TOP_NETLIST="$(TOP_NETLIST)" TOP_SDC="$(TOP_SDC)" BANK_LEF="$(TOP_BANK_LEF)" \
  BANK_SLOW_LIB="$(TOP_BANK_SLOW_LIB)" BANK_FAST_LIB="$(TOP_BANK_FAST_LIB)" BANK_TYPICAL_LIB="$(TOP_BANK_TYPICAL_LIB)" \
  SCAN_INSERT="$(TOP_SCAN_INSERT)" SCAN_STITCH="$(TOP_SCAN_STITCH)" REPORTS_DIR="$(TOP_BUILD)/reports" \
  CTS_ARGS="$(TOP_CTS_ARGS)" TOP_REVISION="$(TOP_REVISION)" TOP_FIRST_DEF="$(TOP_FIRST_DEF)"

# each stage starts from the database of the one before
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	$(TOP_ENV) $(2) $(TOP_PIN) $(PNR) -log $(TOP_BUILD)/logs/$(1).log flow/top/$(if $(3),$(3),$(1)).tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(TOP) $(1) $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/reports/$(1)_runtime.txt
endef

floorplan-top: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.sha256: $(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) flow/top/floorplan.tcl $(TOP_COMMON) $(TECH_LEF) $(CELL_LEFS) $(TOP_REVISION) $(TOP_FIRST_DEF),$(SLOW_LIBS),$(PNR_VERSION))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha256
	$(call top_stage,floorplan)

pdn-top: $(TOP_BUILD)/pdn.odb

$(TOP_BUILD)/pdn.sha256: $(TOP_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) $(TOP_REVISION),,$(PNR_VERSION))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha256
	$(call top_stage,pdn)

place-top: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/place.sha256: $(TOP_BUILD)/pdn.odb $(TOP_BANK_FAST_LIB) FORCE
	$(call content_stamp,$(TOP_BUILD)/pdn.odb flow/top/place.tcl $(TOP_SCAN_INSERT) $(TOP_SCAN_STITCH) $(TOP_SDC) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB) $(TOP_COMMON),$(FAST_LIBS),$(PNR_VERSION))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha256
	$(call top_stage,place)
	@cat $(TOP_BUILD)/reports/place_figures.txt

# clock tree, against the partitions' timing views at both corners
cts-top: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.sha256: $(TOP_BUILD)/place.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/place.odb flow/top/cts.tcl $(TOP_SDC) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB) $(TOP_COMMON),$(FAST_LIBS) $(TOP_CTS_ARGS),$(PNR_VERSION))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha256
	$(call top_stage,cts)
	@cat $(TOP_BUILD)/reports/cts_banks.txt

# global route, judged before the detailed route starts
grt-top: $(TOP_BUILD)/grt.odb

$(TOP_BUILD)/grt.sha256: $(TOP_BUILD)/cts.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/cts.odb flow/top/route.tcl $(TOP_SDC) $(TOP_COMMON),global,$(PNR_VERSION))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.sha256
	$(call top_stage,grt,TOP_ROUTE_STEP=global,route)

route-top: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.sha256: $(TOP_BUILD)/grt.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/grt.odb $(TOP_BUILD)/route.guide flow/top/route.tcl $(TOP_SDC) $(TOP_COMMON),detailed,$(PNR_VERSION))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha256
	$(call top_stage,route,TOP_ROUTE_STEP=detailed,route)

# repair rounds on the routed top, against extracted wires
eco-top: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/eco.sha256: $(TOP_BUILD)/route.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/route.odb flow/top/eco.tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_REVISION),,$(PNR_VERSION))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sha256
	$(call top_stage,eco)

# fill, and the final database, DEF and netlist
finish-top: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.sha256: $(TOP_BUILD)/eco.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/eco.odb flow/top/finish.tcl $(TOP_COMMON),,$(PNR_VERSION))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sha256
	$(call top_stage,finish)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# stream out: cells stay instances of the kit's layouts, and each partition an instance of its own GDS
gds-top: $(TOP_BUILD)/final.gds

PYTHON_EXE ?= python3
TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF)
TOP_CELL_GDS := $(CELL_GDS_LVT) $(CELL_GDS_RVT) $(CELL_GDS_SLVT)

$(TOP_BUILD)/gds.sha256: $(TOP_BUILD)/final.odb $(TOP_BANK_GDS) FORCE
	$(call content_stamp,$(TOP_BUILD)/final.odb $(TOP_BANK_GDS) flow/top/merge_gds.py $(TOP_GDS_LEFS) $(TOP_CELL_GDS),$(SRAM_CELL),$(PYTHON_EXE) -c "import klayout.db; print(klayout.db.__version__)")

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sha256
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(TOP_BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_GDS_LEFS) --gds $(TOP_CELL_GDS) --block $(TOP_BANK_GDS) --allow-empty '$(SRAM_CELL)' \
	  --out $@ > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }; \
	echo "$(TOP) gds $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/reports/gds_runtime.txt

# abstract and timing views of the routed top, one corner a session as for the partition
TOP_CORNERS := slow typical fast
TOP_BANK_LIBS = $(foreach corner,$(TOP_CORNERS),$(TOP_BANK_BUILD)/wib_bank_$(corner).lib)

abstract-top: $(TOP_BUILD)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/$(TOP)_$(corner).lib)

$(TOP_BUILD)/abstract.sha256: $(TOP_BUILD)/final.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/final.odb $(TOP_BANK_LEF) $(TOP_BANK_LIBS) flow/top/abstract.tcl $(TOP_SDC) $(TOP_COMMON),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(PNR_VERSION))

$(TOP_BUILD)/$(TOP)_%.lib: $(TOP_BUILD)/abstract.sha256
	$(call top_stage,abstract_$*,TOP_CORNER=$*,abstract)

$(TOP_BUILD)/$(TOP).lef: $(TOP_BUILD)/$(TOP)_slow.lib

# reference pins of each mode's port budgets on the routed top, with the abstracts' wires at every corner
TOP_MODES := $(patsubst constraints/$(TOP).%.sdc,%,$(wildcard constraints/$(TOP).*.sdc))
TOP_MODE_SDCS := $(foreach mode,$(TOP_MODES),constraints/$(TOP).$(mode).sdc)
TOP_SPEFS = $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/abstract_$(corner).spef)

reference-pins-top: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reference_pins_$(mode).txt)

$(TOP_BUILD)/reference_pins.sha256: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/$(TOP)_$(corner).lib) FORCE
	$(call content_stamp,$(TOP_BUILD)/final.odb $(TOP_SPEFS) $(TOP_BANK_LEF) $(TOP_BANK_LIBS) $(TOP_MODE_SDCS) /opt/signoff/sdc.tcl flow/reference_pins.tcl flow/top/reference_pins.tcl $(TOP_COMMON),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(PNR_VERSION))

$(TOP_BUILD)/reference_pins_%.txt: $(TOP_BUILD)/reference_pins.sha256
	$(call top_stage,reference_pins_$*,REFERENCE_SDC=constraints/$(TOP).$*.sdc REFERENCE_PINS=$@,reference_pins)

# layout picture for the README, drawn from the routed DEF at 1200 pixels and scaled down
picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_BUILD)/eco.odb flow/picture.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" PICTURE_LEFS="$(TOP_BANK_LEF)" \
	  PICTURE_DEF="$(TOP_BUILD)/eco.def" PICTURE_PNG="$(TOP_BUILD)/layout.png" PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	magick $(TOP_BUILD)/layout.png -resize 500x -colors 64 -strip $@

# floorplan and scan targets of the placed top
top_check = python3 scripts/check_floorplan.py --level top --settings $(1) --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF)
TOP_CHECK = $(call top_check,$(TOP_SETTINGS))

check-floorplan-top: $(TOP_BUILD)/place.odb
	$(TOP_CHECK) --scan-def $(TOP_BUILD)/scan.def --def $(TOP_BUILD)/place.def \
	  --chains $(TOP_BUILD)/reports/scan_chains.txt

# the check is seen to reject a top with a wide channel, a partition out of the column and misplaced pins,
# an outline far from 1:2, a pin below 92% of the height but above the pin line, settings that build 11 um
# channels under a 12 um limit, and core chains 5.2% apart
TOP_BAD_CASES := top_floorplan_bad:channels top_outline_bad:outline top_pin_line_bad:pin.heights \
  top_channels_bad:settings top_chains_bad:scan.chains

check-floorplan-top-bad:
	$(call floorplan_bad,top_check,$(TOP_SETTINGS),$(TOP_BAD_CASES))

# grid study: the drop of each rail with the partitions' power alone, from the power grid's DEF; a design
# aid for the grid in minutes, not a sign-off check (the partitions' power is that of the top's sign-off run 011)
GRID_STUDY ?= $(TOP_BUILD)/grid_study
PARTITION_WATTS ?= 0.02343
grid-study-top: $(TOP_BUILD)/pdn.odb
	@mkdir -p $(GRID_STUDY)
	$(PYTHON_EXE) scripts/bump_sources.py $(TOP_BUILD)/pdn.def --boxes $(GRID_STUDY)
	@for net in VDD VSS; do \
	  GRID_DEF=$(TOP_BUILD)/pdn.def GRID_NET=$$net GRID_OUT=$(GRID_STUDY) GRID_VOLTS=0.7 \
	    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" BANK_LEF="$(TOP_BANK_LEF)" BANK_CELL=wib_bank \
	    PARTITION_WATTS=$(PARTITION_WATTS) openroad -no_splash -no_init -threads 2 -exit flow/top/grid_study.tcl \
	    > $(GRID_STUDY)/$$net.log 2>&1 & \
	done; wait; \
	for net in VDD VSS; do \
	  grep -q "Worstcase IR drop" $(GRID_STUDY)/$$net.log || { tail -n 20 $(GRID_STUDY)/$$net.log; exit 1; }; \
	  echo "$$net: $$(grep 'Worstcase IR drop' $(GRID_STUDY)/$$net.log | tr -s ' '), $$(grep 'Percentage drop' $(GRID_STUDY)/$$net.log | tr -s ' ')"; \
	done | tee $(GRID_STUDY)/summary.txt

# the one-cycle paths that the column's length stretches, timed at a stage's database (place, cts or grt)
LONG_PATHS_STAGE ?= grt
long-paths-top:
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) LONG_PATHS_STAGE=$(LONG_PATHS_STAGE) $(PNR) -log $(TOP_BUILD)/logs/long_paths.log flow/top/long_paths.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/long_paths.log; exit 1; }
	@grep -m 4 "^[a-z].*: slack" $(TOP_BUILD)/reports/long_paths_$(LONG_PATHS_STAGE).txt

# second revision: the same netlist at 92% of the height, with the revision's partition and the first
# revision's pins, read from its floorplan, in build folders of their own
TOP_REV2_STEPS := floorplan pdn place cts grt route eco finish gds picture check-floorplan grid-study long-paths
TOP_REV2_VARS := $(BANK_REV2_VARS) TOP_BUILD=$(BUILD)/$(TOP)_rev2 TOP_NETLIST=$(BUILD)/$(TOP)/synth.v \
  TOP_BANK_BUILD=$(BUILD)/wib_bank_rev2 TOP_REVISION=flow/top/rev2.tcl TOP_FIRST_DEF=$(BUILD)/$(TOP)/floorplan.def \
  TOP_PICTURE=$(BUILD)/$(TOP)_rev2/$(TOP).png
.PHONY: $(addsuffix -top-rev2,$(TOP_REV2_STEPS)) gds-rev2 check-floorplan-top-rev2-bad

$(addsuffix -top-rev2,$(TOP_REV2_STEPS)): $(TOP_BUILD)/floorplan.odb
	$(MAKE) --no-print-directory $(@:-rev2=) $(TOP_REV2_VARS)

gds-rev2: gds-bank-rev2 gds-top-rev2

# pins of the two revisions' routed tops, edge, layer and box of each; west, east and south pins must be
# kept, and north pins moved with the edge in the same order
PIN_COMPARE_FIRST ?= $(TOP_BUILD)/final.def
PIN_COMPARE_SECOND ?= $(BUILD)/$(TOP)_rev2/final.def
PIN_COMPARE = $(PYTHON_EXE) scripts/pin_compare.py --settings flow/top/settings.tcl
.PHONY: pin-compare pin-compare-bad

pin-compare:
	@mkdir -p $(BUILD)/$(TOP)_rev2/reports
	$(PIN_COMPARE) $(PIN_COMPARE_FIRST) $(PIN_COMPARE_SECOND) --table $(BUILD)/$(TOP)_rev2/reports/pin_compare.tsv \
	  | tee $(BUILD)/$(TOP)_rev2/reports/pin_compare.txt; exit $${PIPESTATUS[0]}

# the comparison must reject the bad case, against the first revision's pins as placed, at each fault
# planted in it: a west pin one unit off, an east pin on another layer, a west pin moved into the strip
# given up, a north pin moved along the edge, a north pin moved by the wrong height and two north pins
# swapped
PIN_COMPARE_BAD_RULES := kept strip north order
pin-compare-bad:
	@mkdir -p $(BUILD)
	@if $(PIN_COMPARE) $(TOP_BUILD)/floorplan.def tests/cases/pin_compare_bad.def > $(BUILD)/pin_compare_bad.txt 2>&1; then \
	  echo "pin_compare.py passed tests/cases/pin_compare_bad.def"; exit 1; \
	fi
	@for rule in $(PIN_COMPARE_BAD_RULES); do \
	  grep -q "^FAIL $$rule:" $(BUILD)/pin_compare_bad.txt \
	    || { cat $(BUILD)/pin_compare_bad.txt; echo "pin_compare.py rejected the bad case, but not at rule $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(BUILD)/pin_compare_bad.txt
	@echo "pin_compare.py rejected tests/cases/pin_compare_bad.def at rules $(PIN_COMPARE_BAD_RULES), as it should"

# the second revision's check must reject a die taller than the revision's share of the first's height
check-floorplan-top-rev2-bad:
	@mkdir -p $(BUILD)
	@if $(call top_check,flow/top/settings.tcl flow/top/rev2.tcl) --scan-def tests/cases/top_rev2_height_bad.def --def tests/cases/top_rev2_height_bad.def \
	  > $(BUILD)/top_rev2_height_bad.txt 2>&1; then \
	  echo "check_floorplan.py passed tests/cases/top_rev2_height_bad.def"; exit 1; \
	elif grep -q "^FAIL input: die height" $(BUILD)/top_rev2_height_bad.txt; then \
	  echo "check_floorplan.py rejected tests/cases/top_rev2_height_bad.def at its die height, as it should"; \
	else \
	  cat $(BUILD)/top_rev2_height_bad.txt; echo "check_floorplan.py rejected tests/cases/top_rev2_height_bad.def, but not at its die height"; exit 1; \
	fi
