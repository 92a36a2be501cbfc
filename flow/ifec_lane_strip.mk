STRIP_DIR = build/ifec_lane/strip
STRIP_KEYS = $(STRIP_DIR)/keys
STRIP_BASE = build/ifec_lane/base
STRIP_OPENROAD = VARIANT=strip openroad -no_init -no_splash -exit
STRIP_SCAN = flow/ifec_lane/strip_stage.tcl flow/ifec_lane/strip_scan.tcl

# The strip revision is an ECO on the base's databases, which the base flow must have built
# (make lane). They are inputs of the strip's keys, not prerequisites, so that a stale base stage
# is never rebuilt from here, and a missing one stops the stamp.
.PHONY: lane-strip lane-strip-floorplan lane-strip-pdn lane-strip-place lane-strip-cts lane-strip-grt lane-strip-route-probe \
	lane-strip-abstract check-utilisation-strip check-utilisation-strip-bad lane-strip-checks signoff-strip-try \
	lane-strip-clean

lane-strip: lane-strip-cts lane-strip-abstract
lane-strip-floorplan: $(STRIP_DIR)/2_floorplan.odb
lane-strip-pdn: $(STRIP_DIR)/3_pdn.odb
lane-strip-place: $(STRIP_DIR)/4_place.odb $(STRIP_DIR)/4_place.png
lane-strip-cts: $(STRIP_DIR)/5_cts.odb

# FLOORPLAN
# The base's floorplan database less the strip: outline, rows, taps and tracks cut, south pins
# moved up with the edge.
$(STRIP_KEYS)/floorplan: FORCE
	@$(call lane_settings,FLOORPLAN|STRIP) | $(STAMP) $@ - $(STRIP_BASE)/2_floorplan.odb \
	  flow/ifec_lane/strip_floorplan.tcl $(LANE_COMMON)

$(STRIP_DIR)/2_floorplan.odb: $(STRIP_KEYS)/floorplan
	@mkdir -p $(STRIP_DIR)/logs $(STRIP_DIR)/reports
	$(STRIP_OPENROAD) flow/ifec_lane/strip_floorplan.tcl > $(STRIP_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(STRIP_DIR)/logs/floorplan.log; exit 1; }
	@cat $(STRIP_DIR)/reports/floorplan.txt

# POWER GRID
$(STRIP_KEYS)/pdn: $(STRIP_DIR)/2_floorplan.odb FORCE
	@$(call lane_settings,SYNTHESIS|FLOORPLAN|POWER GRID|STRIP) | $(STAMP) $@ - $(STRIP_DIR)/2_floorplan.odb \
	  flow/ifec_lane/pdn.tcl flow/ifec_lane/channel_straps.tcl $(LANE_COMMON)

$(STRIP_DIR)/3_pdn.odb: $(STRIP_KEYS)/pdn
	$(STRIP_OPENROAD) flow/ifec_lane/pdn.tcl > $(STRIP_DIR)/logs/pdn.log 2>&1 \
	  || { tail -20 $(STRIP_DIR)/logs/pdn.log; exit 1; }

# PLACEMENT
# The base's stage, with the base's chains (from its clock-tree stage, strip_chain_stage) stitched in place of its own.
$(STRIP_KEYS)/place: $(STRIP_DIR)/3_pdn.odb FORCE
	@$(call lane_settings,SYNTHESIS|SCAN|PLACEMENT|STRIP) | $(STAMP) $@ - $(STRIP_DIR)/3_pdn.odb \
	  $(STRIP_BASE)/5_cts.odb flow/ifec_lane/place.tcl flow/ifec_lane/func.sdc flow/common/scan.tcl \
	  $(STRIP_SCAN) $(LANE_COMMON)

$(STRIP_DIR)/4_place.odb: $(STRIP_KEYS)/place
	STRIP_STAGE=flow/ifec_lane/place.tcl $(STRIP_OPENROAD) flow/ifec_lane/strip_stage.tcl \
	  > $(STRIP_DIR)/logs/place.log 2>&1 || { tail -20 $(STRIP_DIR)/logs/place.log; exit 1; }
	@cat $(STRIP_DIR)/reports/place.txt

$(STRIP_DIR)/4_place.png: $(STRIP_DIR)/4_place.odb flow/common/layout_image.py
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(STRIP_DIR)/4_place.def $@ $(LANE_CELL_LEFS)

# CLOCK TREE
# The base's stage, with the chains left as stitched.
$(STRIP_KEYS)/cts: $(STRIP_DIR)/4_place.odb FORCE
	@$(call lane_settings,SYNTHESIS|SCAN|PLACEMENT|CLOCK TREE|STRIP) | $(STAMP) $@ - $(STRIP_DIR)/4_place.odb \
	  flow/ifec_lane/cts.tcl flow/ifec_lane/ir_estimate.tcl flow/ifec_lane/func.sdc flow/common/scan.tcl \
	  $(STRIP_SCAN) $(LANE_COMMON)

# As in the base, the static drop is estimated on the placed tree and stops the stage over the
# partition's share.
$(STRIP_DIR)/5_cts.odb: $(STRIP_KEYS)/cts
	STRIP_STAGE=flow/ifec_lane/cts.tcl $(STRIP_OPENROAD) flow/ifec_lane/strip_stage.tcl \
	  > $(STRIP_DIR)/logs/cts.log 2>&1 || { tail -20 $(STRIP_DIR)/logs/cts.log; exit 1; }
	@cat $(STRIP_DIR)/reports/cts.txt
	IR_STAGE=5_cts $(STRIP_OPENROAD) flow/ifec_lane/ir_estimate.tcl > $(STRIP_DIR)/logs/ir_5_cts.log 2>&1 \
	  || { tail -20 $(STRIP_DIR)/logs/ir_5_cts.log; mv -f $@ $(STRIP_DIR)/5_cts-ir.odb; exit 1; }
	@cat $(STRIP_DIR)/reports/ir_5_cts.txt

# GLOBAL ROUTE
lane-strip-grt: $(STRIP_DIR)/6_grt.odb

$(STRIP_KEYS)/grt: $(STRIP_DIR)/5_cts.odb FORCE
	@$(call lane_settings,SYNTHESIS|PLACEMENT|CLOCK TREE|GLOBAL ROUTE|STRIP) | $(STAMP) $@ - $(STRIP_DIR)/5_cts.odb \
	  flow/ifec_lane/strip_grt.tcl flow/ifec_lane/grt.tcl flow/ifec_lane/func.sdc $(LANE_COMMON)

$(STRIP_DIR)/6_grt.odb: $(STRIP_KEYS)/grt
	$(STRIP_OPENROAD) flow/ifec_lane/strip_grt.tcl > $(STRIP_DIR)/logs/grt.log 2>&1 \
	  || { tail -20 $(STRIP_DIR)/logs/grt.log; exit 1; }
	@grep -A14 'Final congestion report' $(STRIP_DIR)/logs/grt.log | tail -15 > $(STRIP_DIR)/reports/grt_congestion.txt
	@cat $(STRIP_DIR)/reports/grt_congestion.txt $(STRIP_DIR)/reports/grt.txt

# CHECKS
# Global routing of the placed database, outside the flow, for its overflow.
lane-strip-route-probe: $(STRIP_DIR)/4_place.odb
	$(STRIP_OPENROAD) flow/ifec_lane/route_probe.tcl > $(STRIP_DIR)/logs/route_probe.log 2>&1 \
	  || { tail -20 $(STRIP_DIR)/logs/route_probe.log; exit 1; }
	@grep -A12 'Final congestion report' $(STRIP_DIR)/logs/route_probe.log

# ABSTRACT
# From the latest stage database (final.odb once it exists), or DB.
STRIP_ABSTRACT_DB = $(or $(DB),$(lastword $(sort $(wildcard $(STRIP_DIR)/[4-9]_*.odb $(STRIP_DIR)/final.odb))))

lane-strip-abstract:
	@test -n "$(STRIP_ABSTRACT_DB)" || { echo "no strip database from placement on"; exit 1; }
	ABSTRACT_DB=$(STRIP_ABSTRACT_DB) $(STRIP_OPENROAD) flow/ifec_lane/strip_abstract.tcl \
	  > $(STRIP_DIR)/logs/abstract.log 2>&1 || { tail -20 $(STRIP_DIR)/logs/abstract.log; exit 1; }
	@grep '^abstract of' $(STRIP_DIR)/logs/abstract.log

# Cells and taps of the frozen netlist over the placed database's free area, against 55 %. On the
# base's placed database, at 50 %, the check must fail.
check-utilisation-strip: $(STRIP_DIR)/4_place.odb
	set -o pipefail; $(STRIP_OPENROAD) scripts/check_utilisation_strip.tcl 2>&1 \
	  | tee $(STRIP_DIR)/logs/check_utilisation.log | grep -E '^(PASS|FAIL|check|with)'

check-utilisation-strip-bad: $(STRIP_DIR)/4_place.odb
	@UTILISATION_DB=$(STRIP_BASE)/4_place.odb $(STRIP_OPENROAD) scripts/check_utilisation_strip.tcl \
	  > $(STRIP_DIR)/logs/check_utilisation_bad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check)' $(STRIP_DIR)/logs/check_utilisation_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL utilisation' $(STRIP_DIR)/logs/check_utilisation_bad.log; then \
	    echo "the utilisation check passed the base's placed database"; exit 1; \
	  fi

# The strip's own checks with their failing cases.
lane-strip-checks: check-utilisation-strip check-utilisation-strip-bad lane-strip-abstract check-pins-strip \
	check-pins-strip-bad

# SIGN-OFF TRIAL
# The frozen and equivalence checks on the latest stage database before the strip has a final one.
signoff-strip-try: lane-macro-libs
	@test -n "$(STRIP_ABSTRACT_DB)" || { echo "no strip database from placement on"; exit 1; }
	signoff run signoff/ifec_lane_strip.toml --only frozen,equiv -j 4 \
	  -D stage=$(basename $(notdir $(STRIP_ABSTRACT_DB))) --out build/signoff-strip-try

lane-strip-clean:
	rm -rf $(STRIP_DIR)
