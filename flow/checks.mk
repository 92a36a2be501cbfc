CHECKS_DIR = build/checks/$(VARIANT)
CHECKS_OPENROAD = openroad -no_init -no_splash -exit

# The latest stage database of a level (4_place.odb or later), unless DB is given.
latest_db = $(or $(wildcard build/$(1)/$(VARIANT)/final.odb),$(lastword $(sort $(wildcard build/$(1)/$(VARIANT)/[4-9]_*.odb))))
LANE_CHECK_DB = $(or $(DB),$(call latest_db,ifec_lane),build/ifec_lane/$(VARIANT)/4_place.odb)
TOP_CHECK_DB = $(or $(DB),$(call latest_db,ifec_top),build/ifec_top/$(VARIANT)/4_place.odb)
TOP_LANE_DB = $(or $(LANE_DB),$(call latest_db,ifec_lane),build/ifec_lane/$(VARIANT)/4_place.odb)

.PHONY: scan-shift-lane scan-shift-lane-bad vt-share-lane vt-share-lane-bad scan-shift-top vt-share-top xcheck-reset xcheck-reset-bad

# SCAN SHIFT
scan-shift-lane:
	scripts/scan_shift.sh --out $(CHECKS_DIR)/scan_shift_lane $(LANE_CHECK_DB)

# Three damaged copies must fail, each for its own reason: D and SI of one scan flop swapped, one
# scan flop bypassed, and one clock gate's test enable tied low (seen only by the simulation).
scan-shift-lane-bad:
	@for case in "si:does not reach" "skip:on no chain" "gate:bits wrong"; do \
	  damage=$${case%%:*}; reason=$${case#*:}; log=$(CHECKS_DIR)/scan_shift_lane_$$damage.log; \
	  mkdir -p $(CHECKS_DIR); \
	  scripts/scan_shift.sh --out $(CHECKS_DIR)/scan_shift_lane_$$damage --break $$damage $(LANE_CHECK_DB) > $$log 2>&1; \
	  status=$$?; grep -E 'damage:|FAIL|PASS' $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "$$reason" $$log; then \
	    echo "the scan shift did not fail on damage $$damage for its own reason"; exit 1; \
	  fi; \
	done

# The top's netlist holds the lane as a block, whose netlist comes from LANE_DB.
scan-shift-top:
	scripts/scan_shift.sh --out $(CHECKS_DIR)/scan_shift_top --block $(TOP_LANE_DB) $(TOP_CHECK_DB)

# VT SHARE
vt-share-lane:
	VT_DB=$(LANE_CHECK_DB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# 40 % of the LVT cells swapped to SLVT must fail.
vt-share-lane-bad:
	@if VT_DB=$(LANE_CHECK_DB) VT_DAMAGE=40 $(CHECKS_OPENROAD) scripts/vt_share.tcl; then \
	  echo "the Vt share check passed 40 % SLVT"; exit 1; \
	fi

vt-share-top:
	VT_DB=$(TOP_CHECK_DB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# FOUR-STATE RESET
xcheck-reset:
	bash scripts/xcheck_reset.sh

# With the lane reset held off in the bench, the lanes' control outputs stay unknown, which must fail.
xcheck-reset-bad:
	@if bash scripts/xcheck_reset.sh -DSKIP_LANE_RESET > build/xcheck_bad.log 2>&1; then \
	  tail -3 build/xcheck_bad.log; echo "the four-state check passed without a lane reset"; exit 1; \
	fi; tail -2 build/xcheck_bad.log

# STRIP PINS
# North and east pins of the strip revision's abstract against the base's final abstract. The
# strip's abstract comes from 'make lane-strip-abstract'.
.PHONY: check-pins-strip check-pins-strip-bad
STRIP_BASE_LEF ?= build/ifec_lane/base/views/ifec_lane.lef
# The final abstract of the hand-off views where it exists, else the latest from lane-strip-abstract.
STRIP_LEF ?= $(firstword $(wildcard build/ifec_lane/strip/views/ifec_lane.lef) build/ifec_lane/strip/abstract/ifec_lane.lef)
STRIP_CHECKS_DIR = build/checks/strip

check-pins-strip:
	$${PYTHON_EXE:-python3} scripts/check_pins_strip.py $(STRIP_BASE_LEF) $(STRIP_LEF)

# A copy of the strip's abstract with rst_lane_n one M4 track lower must fail on that pin.
check-pins-strip-bad:
	@mkdir -p $(STRIP_CHECKS_DIR)
	@$${PYTHON_EXE:-python3} scripts/check_pins_strip.py $(STRIP_BASE_LEF) $(STRIP_LEF) \
	  --move rst_lane_n 0 -0.048 $(STRIP_CHECKS_DIR)/pin_moved.lef > $(STRIP_CHECKS_DIR)/check_pins_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|copy)|rst_lane_n' $(STRIP_CHECKS_DIR)/check_pins_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'east: rst_lane_n at' $(STRIP_CHECKS_DIR)/check_pins_bad.log; then \
	    echo "the pin check did not fail on the moved pin"; exit 1; \
	  fi
