.PHONY: views

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast

# a file is copied only when its content changed, so that unchanged views keep their dates
view_copy = mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); }

# views of one revision: $(call revision_views,REVISION,BANK_BUILD,TOP_BUILD,MAKE_VARIABLES)
# The views are taken from the routed builds as they stand: both final databases are given to make with -o,
# so that no stage of the flow runs again here; only the abstracts and the reference pins are written, when
# they are missing or their database, scripts or constraints changed. The make variables are the revision's
# own, which its abstracts need.
define revision_views
views: views-$(1)

.PHONY: views-$(1)
views-$(1):
	@$$(MAKE) --no-print-directory abstract-bank reference-pins-bank BANK_BUILD=$(2) $(4) -o $(2)/final.odb
	@$$(MAKE) --no-print-directory abstract-top reference-pins-top TOP_BUILD=$(3) TOP_BANK_BUILD=$(2) $(4) -o $(3)/final.odb
	@$$(call view_copy,$(2)/final.gds,$(VIEWS)/$(1)/wib_bank/wib_bank.gds)
	@$$(call view_copy,$(2)/final.v,$(VIEWS)/$(1)/wib_bank/wib_bank.v)
	@$$(call view_copy,$(2)/wib_bank.lef,$(VIEWS)/$(1)/wib_bank/wib_bank.lef)
	@$$(foreach corner,$(VIEW_CORNERS),$$(call view_copy,$(2)/wib_bank_$$(corner).lib,$(VIEWS)/$(1)/wib_bank/wib_bank_$$(corner).lib) && \
	  $$(call view_copy,$(2)/abstract_$$(corner).spef,$(VIEWS)/$(1)/wib_bank/wib_bank_$$(corner).spef) &&) true
	@$$(foreach mode,$(BANK_MODES),$$(PYTHON_EXE) scripts/resolve_sdc.py constraints/wib_bank.$$(mode).sdc $(2)/reference_pins_$$(mode).txt \
	  --out $(VIEWS)/$(1)/wib_bank/constraints/wib_bank.$$(mode).sdc &&) true
	@$$(call view_copy,$(3)/final.gds,$(VIEWS)/$(1)/wib_top/wib_top.gds)
	@$$(call view_copy,$(3)/final.v,$(VIEWS)/$(1)/wib_top/wib_top.v)
	@$$(call view_copy,$(3)/wib_top.lef,$(VIEWS)/$(1)/wib_top/wib_top.lef)
	@$$(foreach corner,$(VIEW_CORNERS),$$(call view_copy,$(3)/wib_top_$$(corner).lib,$(VIEWS)/$(1)/wib_top/wib_top_$$(corner).lib) && \
	  $$(call view_copy,$(3)/abstract_$$(corner).spef,$(VIEWS)/$(1)/wib_top/wib_top_$$(corner).spef) &&) true
	@$$(foreach mode,$(TOP_MODES),$$(PYTHON_EXE) scripts/resolve_sdc.py constraints/wib_top.$$(mode).sdc $(3)/reference_pins_$$(mode).txt \
	  --out $(VIEWS)/$(1)/wib_top/constraints/wib_top.$$(mode).sdc &&) true
	@$$(PYTHON_EXE) scripts/check_views.py --level wib_bank --views $(VIEWS)/$(1)/wib_bank --def $(2)/final.def \
	  --report $(2)/reports/eco_figures.txt --constraints $(BANK_MODE_SDCS) --liberty $(SLOW_LIBS) \
	  $(foreach mode,$(BANK_MODES),--reference-pins $(mode)=$(2)/reference_pins_$(mode).txt) \
	  --stamp $(2)/gds.sha256:$(2)/final.odb --stamp $(2)/abstract.sha256:$(2)/final.odb \
	  --stamp $(2)/reference_pins.sha256:$(2)/final.odb,$(subst $(space),$(comma),$(BANK_MODE_SDCS)) \
	  --empty-cell $(SRAM_CELL) | tee $(VIEWS)/$(1)/wib_bank/check.txt; [ $$$${PIPESTATUS[0]} -eq 0 ]
	@$$(PYTHON_EXE) scripts/check_views.py --level wib_top --views $(VIEWS)/$(1)/wib_top --def $(3)/final.def \
	  --report $(3)/reports/eco_figures.txt --constraints $(TOP_MODE_SDCS) --liberty $(SLOW_LIBS) \
	  $(foreach mode,$(TOP_MODES),--reference-pins $(mode)=$(3)/reference_pins_$(mode).txt) \
	  --stamp $(3)/gds.sha256:$(3)/final.odb,$(2)/final.gds \
	  --stamp $(3)/abstract.sha256:$(3)/final.odb,$(2)/wib_bank.lef,$(2)/wib_bank_slow.lib,$(2)/wib_bank_typical.lib,$(2)/wib_bank_fast.lib \
	  --stamp $(3)/reference_pins.sha256:$(3)/final.odb,$(2)/wib_bank_slow.lib,$(subst $(space),$(comma),$(TOP_MODE_SDCS)) \
	  --partition wib_bank --empty-cell $(SRAM_CELL) | tee $(VIEWS)/$(1)/wib_top/check.txt; [ $$$${PIPESTATUS[0]} -eq 0 ]
endef

comma := ,
space := $(subst ,, )

$(eval $(call revision_views,base,$(BUILD)/wib_bank,$(BUILD)/wib_top))
$(eval $(call revision_views,rev2,$(BUILD)/wib_bank_rev2,$(BUILD)/wib_top_rev2,$(TOP_REV2_VARS)))

# the view check must reject a LEF with a missing and a moved pin, a netlist with an extra port, timing views
# whose fast corner has the slow clock-to-output, parasitics without a port, constraints with a budget that
# differs from the checkout's, a reference pin that is no register clock pin of the netlist nor the recorded
# one, constraints that still source the helper, and a stamp made from other contents
VIEW_BAD_CASE := tests/cases/views_bad
VIEW_BAD_RULES := lef.pins netlist.ports liberty.corners spef.slow sdc sdc.reference sdc.record sdc.standalone \
  'stamp final.sha256'

.PHONY: check-views-bad
check-views-bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON_EXE) scripts/check_views.py --level wib_case --views $(VIEW_BAD_CASE) \
	    --def $(VIEW_BAD_CASE)/wib_case.def --constraints $(VIEW_BAD_CASE)/wib_case.func.sdc $(VIEW_BAD_CASE)/wib_case.shift.sdc \
	    --liberty $(SLOW_LIBS) --reference-pins func=$(VIEW_BAD_CASE)/reference_pins_func.txt \
	    --stamp $(VIEW_BAD_CASE)/final.sha256:$(VIEW_BAD_CASE)/wib_case.def --no-gds > $(BUILD)/views_bad.txt 2>&1; then \
	  echo "check_views.py passed $(VIEW_BAD_CASE)"; exit 1; \
	fi; \
	for rule in $(VIEW_BAD_RULES); do \
	  grep -q "^FAIL $$rule:" $(BUILD)/views_bad.txt || { cat $(BUILD)/views_bad.txt; echo "check_views.py missed rule $$rule"; exit 1; }; \
	done; \
	echo "check_views.py rejected $(VIEW_BAD_CASE) at rules $(VIEW_BAD_RULES), as it should"
