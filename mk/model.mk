# Model checking of the read ordering protocol and the walk pipeline

.PHONY: model

model:
	model/run_models.sh
