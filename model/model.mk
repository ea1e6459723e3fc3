MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= $(BUILD)/model
MODEL_NAMES := wib_messages wib_pipeline wib_pipeline_merges wib_backlog

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# each checker takes four threads, so they run one after the other
.NOTPARALLEL: model

# the merge run of the pipeline model is a copy with four micro-ops, two walk credits a bank and the
# merge_run switch set
MERGE_RUN := -e 's/^  uops: 3;/  uops: 4;/' -e 's/^  entries: 4;/  entries: 5;/' \
  -e 's/^  walk_depth: 1;/  walk_depth: 2;/' -e 's/^  merge_run: 0;/  merge_run: 1;/'
model_file = $(if $(filter wib_pipeline_merges,$(1)),$(MODEL_BUILD)/wib_pipeline_merges.m,$(MODEL_SOURCE)$(1).m)

# a checker that errs, misses a cover or runs past ten minutes fails the target
$(MODEL_NAMES:%=model-%): model-%:
	mkdir -p $(MODEL_BUILD)
	$(if $(filter wib_pipeline_merges,$*),sed $(MERGE_RUN) $(MODEL_SOURCE)wib_pipeline.m > $(MODEL_BUILD)/wib_pipeline_merges.m && grep -q '^  merge_run: 1;' $(MODEL_BUILD)/wib_pipeline_merges.m)
	rumur --threads 4 --deadlock-detection stuttering --output $(MODEL_BUILD)/$*.c $(call model_file,$*)
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@status=0; start=$$(date +%s); \
	timeout 600 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: ran past ten minutes"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -v 'further liveness' $(MODEL_BUILD)/$*.log | tail -n 40; echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' '), $$(( $$(date +%s) - start )) s wall"

# planted faults: each planted copy of a model must stop on an error, not on the time limit;
# faults 4 and 7 of the pipeline model need the merge run
PIPELINE_FAULTS := 1 2 3 5 6 8 9 10 11 12 14
MERGE_FAULTS := 4 7
BACKLOG_FAULTS := 3

# $(call plant,NAME,SED_ARGS[,MODEL]): check a copy of a model, by default the pipeline model, edited by sed
define plant
name=$(MODEL_BUILD)/faults/$(1); \
source=$(MODEL_SOURCE)$(or $(3),wib_pipeline).m; \
sed $(2) $$source > $$name.m; \
cmp -s $$name.m $$source && { echo "$(1): not planted"; exit 1; }; \
rumur --threads 4 --deadlock-detection stuttering --output $$name.c $$name.m > /dev/null && \
cc -O2 -mcx16 -pthread -o $$name $$name.c || exit 1; \
status=0; timeout 300 $$name > $$name.log 2>&1 || status=$$?; \
if [ $$status -ne 124 ] && grep -q 'error(s) found' $$name.log; then \
  echo "$(1): caught, $$(grep -A2 'error trace for' $$name.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
else \
  echo "$(1): not caught, see $$name.log"; missed=1; \
fi
endef

.PHONY: model-faults

model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@missed=0; \
	for n in $(PIPELINE_FAULTS); do \
	  $(call plant,fault_$$n,-e "s/^  fault: 0;/  fault: $$n;/"); \
	done; \
	for n in $(MERGE_FAULTS); do \
	  $(call plant,fault_$$n,$(MERGE_RUN) -e "s/^  fault: 0;/  fault: $$n;/"); \
	done; \
	for n in $(BACKLOG_FAULTS); do \
	  $(call plant,backlog_fault_$$n,-e "s/^  fault: 0;/  fault: $$n;/",wib_backlog); \
	done; \
	exit $$missed
