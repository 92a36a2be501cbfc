# MAINLAND-IFEC build: RTL checks, flow stages of both levels, sign-off

SHELL := /bin/bash
VARIANT ?= base
THREADS ?= 8

.PHONY: help test ci signoff

help:
	@echo "make ci                 what CI runs: make test, the lane through placement with its checks,"
	@echo "                        and the early sign-off run of both levels"
	@echo "make test               lock, design, bench, coverage and mutant checks of both levels, and the"
	@echo "                        register port's sweep of lane resets (tests/unit/run_reg_reset.sh) and the test of"
	@echo "                        the ECO rounds' repair wrapper (tests/unit/run_repair_retry.sh)"
	@echo "make signoff            both revisions of both levels to GDS, the four sign-off runs, own checks, hand-off views"
	@echo "make handoff           hand-off views of one revision (VARIANT=base or strip) into build/handoff"
	@echo "make model              Murphi models of the mode switch (outside CI)"
	@echo "flow targets are listed in flow/*.mk"

test:
	signoff run signoff/ifec_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-test/ifec_lane
	signoff run signoff/ifec_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-test/ifec_top
	bash tests/unit/run_reg_reset.sh
	bash tests/unit/run_repair_retry.sh

ci: test ci-lane-place signoff-early-top

# Both revisions of both levels to GDS, the four whole sign-off runs, the own checks and the
# hand-off views of each revision (scripts/signoff_all.sh).
signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh

-include flow/*.mk
-include model/model.mk
