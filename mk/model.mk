# PROTOCOL MODELS
# Runs outside CI. Each verifier is compiled with -O2 -mcx16 and runs on two
# threads, and a run past five minutes fails.

MODEL_BUILD ?= $(BUILD)/model
MODEL_PYTHON ?= python3

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found; install the Debian package rumur" >&2; exit 1; }
	$(MODEL_PYTHON) model/murphi/run_models.py --build $(MODEL_BUILD) $(if $(MODEL_RUNS),--only $(MODEL_RUNS))
