# Reference model and Murphi models

MODEL_PYTHON ?= python3
MODEL_OUT ?= build/model

.PHONY: model model-test model-vectors

# Murphi runs, about six minutes on four threads
model:
	$(MODEL_PYTHON) model/murphi/check.py --out $(MODEL_OUT)/murphi

model-test:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py

# Rewrite the committed prediction vectors
model-vectors:
	$(MODEL_PYTHON) model/gen_predict.py
