MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	sh $(MODEL_DIR)murphi/run.sh
