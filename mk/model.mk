# Reference model tests and the testbench cases it writes

MODEL_PYTHON ?= python3

.PHONY: model-check cases

model-check:
	cd model && $(MODEL_PYTHON) -B -m unittest test_model

cases:
	cd model && $(MODEL_PYTHON) -B cases.py

# Design descriptions for the sign-off command, from rtl/ and tb/runs.txt
.PHONY: designs
designs:
	$(MODEL_PYTHON) scripts/designs.py
