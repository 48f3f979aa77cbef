# Model checks of the dynamic network protocol and the core's port pipeline,
# run outside CI. Each model must finish clean, and each known fault that a
# model can switch on must be reported.

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS ?= 2
MURPHI_CFLAGS := -O2 -mcx16

# The message model ends in a finished state with nothing left to do, so only
# a state with no move at all is a deadlock there. The pipeline model restarts
# after each program and keeps the default check.
MURPHI_OPTIONS_messages := --deadlock-detection stuck
MURPHI_OPTIONS_ports :=
MURPHI_FAULTS_messages := 1 2 3 4 5 6 7 8 9
MURPHI_FAULTS_ports := 1 2 3 4 5 6 7

.PHONY: model model-faults model-messages model-ports

model: model-messages model-ports

model-messages model-ports: model-%:
	@mkdir -p $(MURPHI_BUILD)
	@rumur --quiet --colour off --threads $(MURPHI_THREADS) $(MURPHI_OPTIONS_$*) -o $(MURPHI_BUILD)/$*.c $(MURPHI_DIR)/$*.m
	@cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@$(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 \
		|| { grep -E "failed|deadlock|not hit" $(MURPHI_BUILD)/$*.log; echo "model: $* FAIL"; exit 1; }
	@echo "model: $* $$(grep -E 'states, ' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# Every fault switch of both models must give an error
model-faults:
	@mkdir -p $(MURPHI_BUILD)/faults
	@for model in messages ports; do \
	  for fault in $(MURPHI_FAULTS_messages); do \
	    [ $$model = ports ] && ! echo " $(MURPHI_FAULTS_ports) " | grep -q " $$fault " && continue; \
	    name=$(MURPHI_BUILD)/faults/$${model}_$$fault; \
	    sed "s/^  FAULT : 0;/  FAULT : $$fault;/" $(MURPHI_DIR)/$$model.m > $$name.m; \
	    options=""; [ $$model = messages ] && options="$(MURPHI_OPTIONS_messages)"; \
	    rumur --quiet --colour off --threads $(MURPHI_THREADS) $$options -o $$name.c $$name.m || exit 1; \
	    cc $(MURPHI_CFLAGS) -o $$name $$name.c -lpthread || exit 1; \
	    if $$name > $$name.log 2>&1; then \
	      echo "model-faults: $$model fault $$fault was not found"; exit 1; \
	    fi; \
	    echo "model-faults: $$model fault $$fault: $$(grep -m1 -E 'Assertion failed|deadlock|invariant' $$name.log | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //')"; \
	  done; \
	done
