# Model runs and tests

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) sh model/murphi/run.sh

.PHONY: model model-test

# The small_parent run breaks window rule 4 and must end in a deadlock. The
# two pipeline variants drop a bypass the slice needs and must lose an update.
model:
	$(MODEL_RUN) protocol windows_kept 0
	$(MODEL_RUN) protocol small_parent 1 "deadlock"
	$(MODEL_RUN) protocol reopen 2
	$(MODEL_RUN) pipeline as_specified 0
	$(MODEL_RUN) pipeline two_writes_forwarded 1 "operand differs from the accepted contributions"
	$(MODEL_RUN) pipeline read_during_stall 2 "operand differs from the accepted contributions"

model-test:
	python3 -m pytest -q model
