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

# Every fault switch of both models must give an error of its own kind, an
# assertion, an invariant or a deadlock, and not only a cover left unreached
MURPHI_FAULT_RUNS := $(foreach fault,$(MURPHI_FAULTS_messages),messages:$(fault)) \
	$(foreach fault,$(MURPHI_FAULTS_ports),ports:$(fault))

model-faults:
	@mkdir -p $(MURPHI_BUILD)/faults
	@for run in $(MURPHI_FAULT_RUNS); do \
	  model=$${run%:*}; fault=$${run#*:}; name=$(MURPHI_BUILD)/faults/$${model}_$$fault; \
	  case $$model in messages) options="$(MURPHI_OPTIONS_messages)";; *) options="$(MURPHI_OPTIONS_ports)";; esac; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" $(MURPHI_DIR)/$$model.m > $$name.m; \
	  rumur --quiet --colour off --threads $(MURPHI_THREADS) $$options -o $$name.c $$name.m || exit 1; \
	  cc $(MURPHI_CFLAGS) -o $$name $$name.c -lpthread || exit 1; \
	  $$name > $$name.log 2>&1; \
	  found=$$(grep -m1 -E 'Assertion failed|deadlock|invariant .* failed' $$name.log | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //'); \
	  if [ -z "$$found" ]; then echo "model-faults: $$model fault $$fault was not found"; exit 1; fi; \
	  echo "model-faults: $$model fault $$fault: $$found"; \
	done
