MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# MODEL_SWITCH names a boolean constant to set true (NO_BYPASS, LITERAL_HOLD, ...)
# and MODEL_EDIT is a sed expression applied to every model; both reproduce a counterexample
MODEL_SWITCH ?=
MODEL_EDIT ?=

MODEL_RUNS := lookup lookup_sets lookup_stamps lookup_stamps_sets lookup_stamps_refresh messages flow_context

model_source_lookup := lookup
model_source_lookup_sets := lookup
model_source_lookup_stamps := lookup
model_source_lookup_stamps_sets := lookup
model_source_lookup_stamps_refresh := lookup
model_source_messages := messages
model_source_flow_context := flow_context

model_edit_lookup_sets := s/^  CLIENTS: 2;/  CLIENTS: 1;/; s/^  SETS: 1;/  SETS: 2;/; s/^  TIMEOUT: 1;/  TIMEOUT: 2;/; \
                          s/^  UNSET_SESSION: false;/  UNSET_SESSION: true;/
model_edit_lookup_stamps := s/^  CLIENTS: 2;/  CLIENTS: 1;/; s/^  UNSET_SESSION: false;/  UNSET_SESSION: true;/; \
                            s/^  WRAP: false;/  WRAP: true;/; s/^  TICK_SPACING: 1;/  TICK_SPACING: 2;/
model_edit_lookup_stamps_sets := s/^  CLIENTS: 2;/  CLIENTS: 1;/; s/^  SETS: 1;/  SETS: 2;/; \
                                 s/^  WRAP: false;/  WRAP: true;/; s/^  TICK_SPACING: 1;/  TICK_SPACING: 2;/
model_edit_lookup_stamps_refresh := $(model_edit_lookup_stamps); s/^  TIMEOUT: 1;/  TIMEOUT: 2;/; s/^  STAMPS: 5;/  STAMPS: 8;/

model_edits = $(if $(model_edit_$*),-e '$(model_edit_$*)') \
              $(if $(MODEL_SWITCH),-e 's/^  $(MODEL_SWITCH): false;/  $(MODEL_SWITCH): true;/') \
              $(if $(MODEL_EDIT),-e '$(MODEL_EDIT)')

.PHONY: model $(MODEL_RUNS:%=model-%)

# one verifier at a time, each with MODEL_THREADS threads
model: model-lookup .WAIT model-lookup_sets .WAIT model-lookup_stamps .WAIT model-lookup_stamps_sets \
       .WAIT model-lookup_stamps_refresh .WAIT model-messages .WAIT model-flow_context

$(MODEL_RUNS:%=model-%): model-%:
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(model_edits) $(MODEL_SOURCE)/$(model_source_$*).m > $(MODEL_BUILD)/$*.m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	echo "model $*: $$(grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | tr -s ' \t' ' ')"
