# MAINLAND-IFEC build: RTL checks, flow stages of both levels, sign-off

SHELL := /bin/bash
VARIANT ?= base
THREADS ?= 8

.PHONY: help test ci signoff

help:
	@echo "make ci                 what CI runs: make test, the lane through placement with its checks,"
	@echo "                        and the early sign-off run of both levels"
	@echo "make test               lock, design, bench, coverage and mutant checks of both levels"
	@echo "make signoff            every level to GDS and the full sign-off run"
	@echo "make model              Murphi models of the mode switch (outside CI)"
	@echo "flow targets are listed in flow/*.mk"

test:
	signoff run signoff/ifec_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-test/ifec_lane
	signoff run signoff/ifec_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-test/ifec_top

ci: test ci-lane-place signoff-early-top

# The lane's whole run comes first: the top's levels check reads it.
signoff: lane top
	signoff run signoff/ifec_lane.toml -j $(THREADS) --out build/signoff/ifec_lane-$(VARIANT) -D variant=$(VARIANT)
	signoff run signoff/ifec_top.toml -j $(THREADS) --out build/signoff/ifec_top-$(VARIANT) -D variant=$(VARIANT)
	$(MAKE) scan-shift-lane vt-share-lane scan-shift-top vt-share-top flat-timing-top
	bash scripts/xcheck_reset.sh

-include flow/*.mk
-include model/model.mk
