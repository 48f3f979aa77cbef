# Reference model: the bench's vectors and the model's own tests

VECTOR_RUNS := workload dyn_load idle two_tiles streams ordering refill exchange
MODEL_SOURCES := $(wildcard model/*.py model/kernels/*.py)

.PHONY: vectors vectors-check model-test

# Writes tb/data/NAME/ for every program-driven run
vectors:
	python3 -m model.gen_vectors --out tb/data $(VECTOR_RUNS)

# The committed vectors must be what the model writes now
vectors-check:
	@rm -rf build/model/data && mkdir -p build/model
	@python3 -m model.gen_vectors --out build/model/data $(VECTOR_RUNS) > build/model/vectors.log
	@for run in $(VECTOR_RUNS); do \
	  diff -r -q tb/data/$$run build/model/data/$$run > /dev/null \
	    || { echo "vectors-check: tb/data/$$run is out of date, run make vectors"; exit 1; }; \
	done; echo "vectors-check: tb/data matches the model"

model-test:
	python3 -m unittest discover -s model/tests -t .

ci: model-test vectors-check
