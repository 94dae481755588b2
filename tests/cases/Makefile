# Bench vectors under fhb/, written by the reference model

PYTHON ?= python3

vectors:
	cd ../.. && $(PYTHON) model/fhb_vectors.py

.PHONY: vectors
