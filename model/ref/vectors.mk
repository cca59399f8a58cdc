# ============================================================================
# vectors.mk : test vectors and self-test of the reference model
# ============================================================================

VECTOR_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
VECTOR_PYTHON ?= python3
VECTOR_CHECK  := build/model/cases

.PHONY: vectors vectors-check model-selftest

model-selftest:
	cd $(VECTOR_ROOT) && $(VECTOR_PYTHON) -m model.ref.selftest

vectors: model-selftest
	cd $(VECTOR_ROOT) && $(VECTOR_PYTHON) -m model.ref.cases --out tests/cases

# Regenerates into build/ and compares each generated set, so stale
# committed vectors fail.  The hand-written bad inputs beside them are not
# the model's.
vectors-check: model-selftest
	cd $(VECTOR_ROOT) && rm -rf $(VECTOR_CHECK)
	cd $(VECTOR_ROOT) && $(VECTOR_PYTHON) -m model.ref.cases --out $(VECTOR_CHECK)
	cd $(VECTOR_ROOT) && for set in $$(ls $(VECTOR_CHECK)); do \
	    diff -r -q -x README.rst tests/cases/$$set $(VECTOR_CHECK)/$$set || exit 1; \
	done
	cd $(VECTOR_ROOT) && $(VECTOR_PYTHON) -m model.ref.selftest --files tests/cases
