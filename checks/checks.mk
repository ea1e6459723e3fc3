.PHONY: checks checks-bad check-scan-bank check-scan-top check-scan-bad check-xprop check-xprop-bad \
  check-slvt-bank check-slvt-top check-slvt-bad check-clock-bank check-clock-top check-clock-bad \
  check-flat check-flat-missing check-flat-unexplained flat-timing-trial

include tools/checks.mk

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_BANK_BUILD ?= $(BUILD)/wib_bank
CHECK_TOP_BUILD ?= $(BUILD)/wib_top

# the latest database and DEF of each level
latest = $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix .$(2),$(3)))))
CHECK_BANK_DB ?= $(call latest,$(CHECK_BANK_BUILD),odb,final route cts place)
CHECK_TOP_DB ?= $(call latest,$(CHECK_TOP_BUILD),odb,final route cts place)
CHECK_BANK_DEF ?= $(call latest,$(CHECK_BANK_BUILD),def,final route cts place)
CHECK_TOP_DEF ?= $(call latest,$(CHECK_TOP_BUILD),def,final route cts place)
CHECK_BANK_CHAINS ?= $(CHECK_BANK_BUILD)/reports/scan_chains.txt
CHECK_TOP_CHAINS ?= $(CHECK_TOP_BUILD)/reports/scan_chains.txt

checks: check-scan-bank check-scan-top check-xprop check-slvt-bank check-slvt-top check-clock-bank \
  check-clock-top check-flat

checks-bad: check-scan-bad check-xprop-bad check-slvt-bad check-clock-bad check-flat-missing \
  check-flat-unexplained

# each check is one shell command, so that its bad case can run it and read its log
need = { [ -n "$(strip $(1))" ] && [ -r "$(strip $(1))" ] || { echo "missing $(2): '$(strip $(1))'"; false; }; }

# netlist of a level from its database; a bit number as second argument cuts that chain halfway
define write_netlist
$(call need,$(1),database (final, route, cts or place .odb in $(3))) && mkdir -p $(@D) && \
{ CHECK_DB="$(strip $(1))" CHECK_NETLIST="$@" CUT_CHAIN="$(2)" \
  $(PNR) -log $(@D)/netlist.log checks/write_netlist.tcl > /dev/null 2>&1 \
  || { tail -n 20 $(@D)/netlist.log; rm -f $@; false; }; } && \
{ grep -h "chain .* cut at" $(@D)/netlist.log || true; }
endef

# written afresh each time, as the database named may change between runs
$(CHECKS_BUILD)/wib_bank/netlist.v: FORCE
	@$(call write_netlist,$(CHECK_BANK_DB),,$(CHECK_BANK_BUILD))

$(CHECKS_BUILD)/wib_top/netlist.v: FORCE
	@$(call write_netlist,$(CHECK_TOP_DB),,$(CHECK_TOP_BUILD))

$(CHECKS_BUILD)/bank_cut/netlist.v: FORCE
	@$(call write_netlist,$(CHECK_BANK_DB),2,$(CHECK_BANK_BUILD))

# kit cell models, one copy per threshold; flip-flops, latches and clock gates come from
# sequential_cells.v instead, whose outputs lag the clock so that zero-delay trees do not race
KIT_CELL_MODELS := $(wildcard $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_*.v OA_RVT_TT_*.v \
  SIMPLE_RVT_TT_*.v INVBUF_RVT_TT_*.v)) $(KIT_DIR)/verilog/stdcell/empty.v
CHECK_CELLS := $(foreach flavour,L R SL,$(CHECKS_BUILD)/cells/kit_$(flavour).v) checks/sequential_cells.v

$(CHECKS_BUILD)/cells/kit_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@[ $(words $(KIT_CELL_MODELS)) -eq 5 ] || { echo "kit cell models missing in $(KIT_DIR)/verilog/stdcell"; exit 1; }
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan shift through every chain, both clocks at 100 MHz
# $(call scan_shift,NETLIST,LOG,TOP,CHAINS,PARTITION_CHAINS,PARTITION_NETLIST)
define scan_shift
$(call need,$(4),chain report) && $(if $(5),$(call need,$(5),chain report) &&) mkdir -p $(dir $(2)) && \
python3 checks/scan_bench.py --netlist $(1) --top $(3) --chains $(4) $(if $(5),--partition-chains $(5)) \
  --out $(dir $(2))scan_tb.sv && \
printf '%s\n' $(CHECK_CELLS) $(SRAM_MODEL) $(6) $(1) $(dir $(2))scan_tb.sv > $(dir $(2))scan.f && \
{ start=$$(date +%s); \
  $(call CHECK_NETLIST_SIM,$(dir $(2))scan.f,scan_shift_tb,$(2)); status=$$?; \
  grep -E "^(chain|scan_out|scan shift)|ERROR|rror:" $(2) | tail -n 50; \
  echo "scan shift $(3) $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] && grep -q "^scan shift pass" $(2); }
endef

check-scan-bank: $(CHECKS_BUILD)/wib_bank/netlist.v $(CHECK_CELLS)
	@$(call scan_shift,$<,$(CHECKS_BUILD)/wib_bank/scan.log,wib_bank,$(CHECK_BANK_CHAINS))

# the partitions are simulated as their own netlists
check-scan-top: $(CHECKS_BUILD)/wib_top/netlist.v $(CHECKS_BUILD)/wib_bank/netlist.v $(CHECK_CELLS)
	@$(call scan_shift,$<,$(CHECKS_BUILD)/wib_top/scan.log,wib_top,$(CHECK_TOP_CHAINS),$(CHECK_BANK_CHAINS),$(word 2,$^))

CUT_LOG := $(CHECKS_BUILD)/bank_cut/scan.log

check-scan-bad: $(CHECKS_BUILD)/bank_cut/netlist.v $(CHECK_CELLS)
	@rm -f $(CUT_LOG)
	@if $(call scan_shift,$<,$(CUT_LOG),wib_bank,$(CHECK_BANK_CHAINS)); then \
	  echo "the scan shift check passed a cut chain"; exit 1; \
	elif grep -q "^chain 2 .* errors [1-9]" $(CUT_LOG) && ! grep -q "^chain [013] .* errors [1-9]" $(CUT_LOG); then \
	  echo "the scan shift check rejected chain 2, cut halfway, as it should"; \
	else \
	  echo "the scan shift check failed on the cut netlist, but not on chain 2 alone"; exit 1; \
	fi

# four states on the rtl, inputs known, no control output unknown after reset
XPROP_CELLS := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
XPROP_BAD_FILE ?= rtl/wib_axi_regs.sv
XPROP_BAD_LINE ?= ^ *s_axi_bresp <= OKAY;$$
XPROP_BAD := $(CHECKS_BUILD)/xprop_bad

# $(call xprop,SOURCES,LOG)
define xprop
{ [ -n "$(XPROP_CELLS)" ] || { echo "no kit model of the clock gate"; false; }; } && mkdir -p $(dir $(2)) && \
printf '%s\n' $(1) $(SRAM_MODEL) $(XPROP_CELLS) checks/xcheck_tb.sv > $(dir $(2))xcheck.f && \
{ start=$$(date +%s); \
  $(call CHECK_RTL_SIM,$(dir $(2))xcheck.f,wib_xcheck_tb,$(2)); status=$$?; \
  grep -E "^x check|rror:" $(2) | tail -n 30; \
  echo "x check $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] && grep -q "^x check pass" $(2); }
endef

check-xprop: $(RTL) $(SRAM_MODEL) checks/xcheck_tb.sv
	@$(call xprop,$(RTL),$(CHECKS_BUILD)/xprop/xcheck.log)

# a copy of the rtl with one register left without reset
$(XPROP_BAD)/rtl.done: $(RTL)
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL) $(@D)/rtl/
	@sed -i '/$(XPROP_BAD_LINE)/d' $(@D)/rtl/$(notdir $(XPROP_BAD_FILE))
	@if cmp -s $(XPROP_BAD_FILE) $(@D)/rtl/$(notdir $(XPROP_BAD_FILE)); then \
	  echo "no line of $(XPROP_BAD_FILE) matches '$(XPROP_BAD_LINE)'"; exit 1; fi
	@diff $(XPROP_BAD_FILE) $(@D)/rtl/$(notdir $(XPROP_BAD_FILE)) || true
	@touch $@

check-xprop-bad: $(XPROP_BAD)/rtl.done $(SRAM_MODEL) checks/xcheck_tb.sv
	@rm -f $(XPROP_BAD)/xcheck.log
	@if $(call xprop,$(addprefix $(XPROP_BAD)/rtl/,$(notdir $(RTL))),$(XPROP_BAD)/xcheck.log); then \
	  echo "the x check passed rtl with a register left without reset"; exit 1; \
	elif grep -q "^x check: .* unknown at cycle" $(XPROP_BAD)/xcheck.log; then \
	  echo "the x check rejected the register left without reset, as it should"; \
	else \
	  echo "the x check failed, but found no unknown output"; exit 1; \
	fi

# share of slvt cells; the top counts each partition instance with the partition's own cells
check-slvt-bank:
	@$(call need,$(CHECK_BANK_DEF),DEF (final, route, cts or place in $(CHECK_BANK_BUILD))) && \
	python3 checks/slvt_share.py $(CHECK_BANK_DEF) --report $(CHECKS_BUILD)/slvt_wib_bank.txt

check-slvt-top:
	@$(call need,$(CHECK_TOP_DEF),DEF (final, route, cts or place in $(CHECK_TOP_BUILD))) && \
	$(call need,$(CHECK_BANK_DEF),DEF (final, route, cts or place in $(CHECK_BANK_BUILD))) && \
	python3 checks/slvt_share.py $(CHECK_TOP_DEF) --partition wib_bank=$(CHECK_BANK_DEF) \
	  --report $(CHECKS_BUILD)/slvt_wib_top.txt

check-slvt-bad:
	@python3 checks/slvt_share.py tests/cases/slvt_over.def; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the slvt check gave $$status on a share over the limit"; exit 1; fi
	@python3 checks/slvt_share.py tests/cases/slvt_truncated.def; status=$$?; \
	if [ $$status -ne 2 ]; then echo "the slvt check gave $$status on a DEF it cannot read"; exit 1; fi
	@echo "the slvt check rejected a share over the limit and an unreadable DEF, as it should"

# clock insertion delay and skew per level, one corner a session, from a database with its tree
CLOCK_MAX_FANOUT ?= 64
CLOCK_BANK_DB ?= $(call latest,$(CHECK_BANK_BUILD),odb,final route cts)
CLOCK_TOP_DB ?= $(call latest,$(CHECK_TOP_BUILD),odb,final route cts)
CLOCK_BANK_LIB_slow ?= $(CHECK_BANK_BUILD)/wib_bank_slow.lib
CLOCK_BANK_LIB_fast ?= $(CHECK_BANK_BUILD)/wib_bank_fast.lib

# $(call clock_tree,DB,LEVEL,CORNER,LIBS,REPORT)
define clock_tree
$(call need,$(1),database of $(2) after the clock tree (final, route or cts .odb)) && mkdir -p $(dir $(5)) && \
{ CLOCK_DB="$(strip $(1))" CLOCK_CORNER=$(3) CLOCK_LIBS="$(4)" CLOCK_SDC=constraints/$(2).func.sdc \
  CLOCK_REPORT=$(5) CLOCK_MAX_FANOUT=$(CLOCK_MAX_FANOUT) KIT_DIR=$(KIT_DIR) \
  $(PNR) -log $(basename $(5)).log checks/clock_tree.tcl > /dev/null 2>&1; status=$$?; \
  grep -E "^(clock |insertion|spread|stages|largest|no clock)" $(5) 2>/dev/null; \
  [ $$status -eq 0 ] || { grep -h "^Error" $(basename $(5)).log; false; }; }
endef

check-clock-bank:
	@$(call clock_tree,$(CLOCK_BANK_DB),wib_bank,slow,$(SLOW_LIBS) $(SRAM_LIB),$(CHECKS_BUILD)/wib_bank/clock_slow.txt)
	@$(call clock_tree,$(CLOCK_BANK_DB),wib_bank,fast,$(FAST_LIBS) $(SRAM_LIB),$(CHECKS_BUILD)/wib_bank/clock_fast.txt)

check-clock-top:
	@$(call clock_tree,$(CLOCK_TOP_DB),wib_top,slow,$(SLOW_LIBS) $(CLOCK_BANK_LIB_slow),$(CHECKS_BUILD)/wib_top/clock_slow.txt)
	@$(call clock_tree,$(CLOCK_TOP_DB),wib_top,fast,$(FAST_LIBS) $(CLOCK_BANK_LIB_fast),$(CHECKS_BUILD)/wib_top/clock_fast.txt)

# the placed bank has no tree yet
CLOCK_BAD := $(CHECKS_BUILD)/clock_bad/clock_slow.txt

check-clock-bad:
	@rm -f $(CLOCK_BAD)
	@if $(call clock_tree,$(CHECK_BANK_BUILD)/place.odb,wib_bank,slow,$(SLOW_LIBS) $(SRAM_LIB),$(CLOCK_BAD)); then \
	  echo "the clock check passed a placement without a tree"; exit 1; \
	elif grep -q "^no clock tree" $(CLOCK_BAD); then \
	  echo "the clock check rejected the placed bank, as it should"; \
	else \
	  echo "the clock check failed on the placed bank without finding it had no tree"; exit 1; \
	fi

# flat timing across the hierarchy from each level's sign-off extraction, one corner a session; the
# sign-off command names its extractions by the kit's corners (SS, FF)
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/wib_top/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_SIGNOFF)/wib_bank/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/wib_top/parasitics/CORNER.spef
FLAT_BANK_SPEF ?= $(FLAT_SIGNOFF)/wib_bank/parasitics/CORNER.spef
FLAT_RUNS := func:slow func:fast shift:slow shift:fast

# $(call flat_timing,RUNS,OUT,TOP_NETLIST,BANK_NETLIST,TOP_SPEF,BANK_SPEF,CLOCKS)
define flat_timing
mkdir -p $(2) && failed=0 && \
for run in $(1); do \
  mode=$${run%%:*}; corner=$${run##*:}; \
  case $$corner in slow) libs="$(SLOW_LIBS)"; extraction=SS;; fast) libs="$(FAST_LIBS)"; extraction=FF;; \
    *) echo "no corner $$corner"; exit 1;; esac; \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=wib_top FLAT_PARTITION=wib_bank FLAT_CLOCKS=$(7) \
  FLAT_TOP_NETLIST=$(3) FLAT_PARTITION_NETLIST=$(4) \
  FLAT_TOP_SPEF=$(subst CORNER,$$extraction,$(5)) FLAT_PARTITION_SPEF=$(subst CORNER,$$extraction,$(6)) \
  FLAT_LIBS="$$libs $(SRAM_LIB)" FLAT_SDC=constraints/wib_top.$$mode.sdc FLAT_REPORT=$(2)/$${mode}_$$corner.txt \
  $(PNR) -log $(2)/$${mode}_$$corner.log checks/flat_timing.tcl > /dev/null 2>&1 || failed=1; \
  grep -h "^flat timing\|^Error" $(2)/$${mode}_$$corner.log | tail -n 1; \
done; \
[ $$failed -eq 0 ]
endef

check-flat:
	@$(call flat_timing,$(FLAT_RUNS),$(CHECKS_BUILD)/flat,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),propagated)

FLAT_MISSING := $(CHECKS_BUILD)/flat_missing

check-flat-missing:
	@rm -rf $(FLAT_MISSING)
	@if $(call flat_timing,func:slow,$(FLAT_MISSING),$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_MISSING)/CORNER.spef,$(FLAT_MISSING)/CORNER.spef,propagated); then \
	  echo "flat timing passed without parasitics"; exit 1; \
	elif grep -q "no parasitics for wib_top" $(FLAT_MISSING)/func_slow.log; then \
	  echo "flat timing refused to run without parasitics, as it should"; \
	else \
	  echo "flat timing failed, but not for the missing parasitics"; exit 1; \
	fi

# the top's extraction less the wires of the nets listed, whose drivers then have no parasitics
# although they have loads
FLAT_UNEXPLAINED := $(CHECKS_BUILD)/flat_unexplained
FLAT_UNWIRED := tests/cases/flat_unwired_nets.txt

check-flat-unexplained:
	@rm -rf $(FLAT_UNEXPLAINED) && mkdir -p $(FLAT_UNEXPLAINED)
	@for extraction in SS FF; do \
	  awk 'NR == FNR { unwired[$$1] = 1; next } \
	    /^\*NAME_MAP/ { names = 1 } /^\*PORTS/ { names = 0 } \
	    names && ($$2 in unwired) { dropped[$$1] = 1 } \
	    /^\*D_NET/ { skip = ($$2 in dropped); if (skip) found++ } \
	    !skip { print } /^\*END/ { skip = 0 } \
	    END { if (found != length(unwired)) exit 1 }' \
	    $(FLAT_UNWIRED) $(subst CORNER,$$extraction,$(FLAT_TOP_SPEF)) > $(FLAT_UNEXPLAINED)/$$extraction.spef \
	  || { echo "not every net of $(FLAT_UNWIRED) was found in the $$extraction extraction"; exit 1; }; \
	done
	@if $(call flat_timing,func:slow,$(FLAT_UNEXPLAINED),$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_UNEXPLAINED)/CORNER.spef,$(FLAT_BANK_SPEF),propagated); then \
	  echo "flat timing passed with loaded nets left unwired"; exit 1; \
	elif grep -q "^flat timing .* [1-9][0-9]* unexplained), fail" $(FLAT_UNEXPLAINED)/func_slow.log; then \
	  echo "flat timing failed on the unwired nets, as it should"; \
	else \
	  echo "flat timing failed, but not for the unwired nets"; exit 1; \
	fi

# a trial of the script on netlists of the latest databases, with ideal clocks and no parasitics
flat-timing-trial: $(CHECKS_BUILD)/wib_top/netlist.v $(CHECKS_BUILD)/wib_bank/netlist.v
	@$(call flat_timing,$(FLAT_RUNS),$(CHECKS_BUILD)/flat_trial,$<,$(word 2,$^),none,none,ideal)

clean::
	rm -rf $(CHECKS_BUILD)

# deepest arrival queue, empty cycles and hold count of each bench run, from the RTL with a probe bound in
QUEUE_DEPTH_RUNS := $(shell python3 -c "import json;print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))") \
  +test=backlog +test=merge_burst +test=no_credit
QUEUE_DEPTH := $(CHECKS_BUILD)/queue_depth
BENCH_SOURCES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: queue-depth
queue-depth: $(RTL) $(SRAM_MODEL) checks/queue_probe.sv
	@{ [ -n "$(XPROP_CELLS)" ] || { echo "no kit model of the clock gate"; false; }; } && mkdir -p $(QUEUE_DEPTH) && \
	printf '%s\n' $(RTL) $(SRAM_MODEL) $(XPROP_CELLS) $(BENCH_SOURCES) checks/queue_probe.sv > $(QUEUE_DEPTH)/bench.f && \
	printf '%s\n' $(QUEUE_DEPTH_RUNS) | xargs -P $(THREADS) -I{} sh -c \
	  'args=$$(echo {} | tr , " "); $(call CHECK_BENCH_SIM,$(QUEUE_DEPTH)/bench.f,$$args,$(QUEUE_DEPTH)/{}.log)'; \
	status=0; printf '%-28s %9s %13s %11s %12s\n' run arrivals empty_cycles hold_count held_cycles > $(QUEUE_DEPTH)/report.txt; \
	for run in $(QUEUE_DEPTH_RUNS); do \
	  log=$(QUEUE_DEPTH)/$$run.log; queue=$$(grep -h "^QUEUE" $$log); hold=$$(grep -h "^HOLD" $$log); \
	  if ! grep -q "^BENCH PASS" $$log || [ -z "$$queue" ] || [ -z "$$hold" ]; then \
	    echo "$$run: no pass or no figures, see $$log"; status=1; continue; fi; \
	  set -- $$queue $$hold; \
	  printf '%-28s %9s %13s %11s %12s\n' $$run $$3 $$5 $$8 "$${10}/$${12}" >> $(QUEUE_DEPTH)/report.txt; \
	done; cat $(QUEUE_DEPTH)/report.txt; exit $$status
