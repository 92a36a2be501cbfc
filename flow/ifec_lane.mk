LANE_DIR := build/ifec_lane/$(VARIANT)
LANE_KEYS := $(LANE_DIR)/keys
LANE_RTL = rtl/ifec_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_OPENROAD = VARIANT=$(VARIANT) openroad -no_init -no_splash -exit
STAMP = flow/common/stamp.sh
LANE_COMMON = flow/common/kit.tcl flow/common/views.tcl

# A stage's key holds the hash of its inputs and of its part of config.tcl, and is rewritten
# only when that changes, so a stage reruns when its inputs changed in content.
lane_settings = awk -v keep='|$(1)|$(if $(filter strip,$(VARIANT)),STRIP|)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } section == "" || index(keep, "|" section "|")' flow/ifec_lane/config.tcl

.PHONY: lane lane-macro-libs lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-grt lane-drt lane-fill lane-eco lane-eco-last lane-eco-hold lane-vt lane-strip-vt lane-final lane-gds \
	lane-views lane-views-eco lane-views-checks-bad lane-route-probe ci-lane-place check-floorplan-lane check-floorplan-lane-bad signoff-early-lane \
	lane-clean FORCE

# Everything the top and sign-off read: the final database, its GDS and the hand-off views.
lane: $(LANE_DIR)/final.gds $(LANE_DIR)/views/ifec_lane.lef $(LANE_DIR)/views/ifec_lane_slow.lib \
	$(LANE_DIR)/views/ifec_lane_fast.lib $(LANE_DIR)/final.png lane-macro-libs

# The register files' Liberty without its placeholder power, for sign-off, which adds the
# specification's power of each register file to what Liberty states.
LANE_KIT = build/ifec_lane/kit
lane-macro-libs: $(LANE_KIT)/fakeregfile_128x64.lib $(LANE_KIT)/fakeregfile_32x46.lib

$(LANE_KIT)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/common/macro_power_free.py
	@mkdir -p $(@D)
	$${PYTHON_EXE:-python3} flow/common/macro_power_free.py $< $@

lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-pdn: $(LANE_DIR)/3_pdn.odb
lane-place: $(LANE_DIR)/4_place.odb $(LANE_DIR)/4_place.png

# The strip revision (VARIANT=strip) takes its stages up to global routing from
# flow/ifec_lane_strip.mk, as an ECO of the base's databases, and the rest from here.
ifneq ($(VARIANT),strip)
# SYNTHESIS
$(LANE_KEYS)/synth: FORCE
	@$(call lane_settings,SYNTHESIS) | $(STAMP) $@ - $(LANE_RTL) flow/ifec_lane/synth.tcl flow/common/kit.tcl

$(LANE_DIR)/synth.v: $(LANE_KEYS)/synth
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	VARIANT=$(VARIANT) yosys -c flow/ifec_lane/synth.tcl > $(LANE_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/synth.log; exit 1; }
	@grep -E '^ +[0-9]+ .* cells$$' $(LANE_DIR)/reports/synth_stat.txt

# FLOORPLAN
$(LANE_KEYS)/floorplan: $(LANE_DIR)/synth.v FORCE
	@$(call lane_settings,SYNTHESIS|SCAN|FLOORPLAN|PINS) | $(STAMP) $@ - $(LANE_DIR)/synth.v \
	  flow/ifec_lane/floorplan.tcl flow/pin_order.tcl flow/common/scan.tcl $(LANE_COMMON)

$(LANE_DIR)/2_floorplan.odb: $(LANE_KEYS)/floorplan
	$(LANE_OPENROAD) flow/ifec_lane/floorplan.tcl > $(LANE_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/floorplan.log; exit 1; }
	@cat $(LANE_DIR)/reports/floorplan.txt

# POWER GRID
$(LANE_KEYS)/pdn: $(LANE_DIR)/2_floorplan.odb FORCE
	@$(call lane_settings,SYNTHESIS|FLOORPLAN|POWER GRID) | $(STAMP) $@ - $(LANE_DIR)/2_floorplan.odb \
	  flow/ifec_lane/pdn.tcl flow/ifec_lane/channel_straps.tcl $(LANE_COMMON)

$(LANE_DIR)/3_pdn.odb: $(LANE_KEYS)/pdn
	$(LANE_OPENROAD) flow/ifec_lane/pdn.tcl > $(LANE_DIR)/logs/pdn.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/pdn.log; exit 1; }

# PLACEMENT
$(LANE_KEYS)/place: $(LANE_DIR)/3_pdn.odb FORCE
	@$(call lane_settings,SYNTHESIS|SCAN|PLACEMENT) | $(STAMP) $@ - $(LANE_DIR)/3_pdn.odb \
	  flow/ifec_lane/place.tcl flow/ifec_lane/func.sdc flow/common/scan.tcl $(LANE_COMMON)

$(LANE_DIR)/4_place.odb: $(LANE_KEYS)/place
	$(LANE_OPENROAD) flow/ifec_lane/place.tcl > $(LANE_DIR)/logs/place.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/place.log; exit 1; }
	@cat $(LANE_DIR)/reports/place.txt

# CLOCK TREE
lane-cts: $(LANE_DIR)/5_cts.odb

$(LANE_KEYS)/cts: $(LANE_DIR)/4_place.odb FORCE
	@$(call lane_settings,SYNTHESIS|SCAN|POWER GRID|PLACEMENT|CLOCK TREE) | $(STAMP) $@ - $(LANE_DIR)/4_place.odb \
	  flow/ifec_lane/cts.tcl flow/ifec_lane/ir_estimate.tcl flow/ifec_lane/func.sdc flow/common/scan.tcl $(LANE_COMMON)

# The static drop is estimated on the placed tree, before routing; over the partition's share, the
# stage stops and its database is kept as 5_cts-ir.odb.
$(LANE_DIR)/5_cts.odb: $(LANE_KEYS)/cts
	$(LANE_OPENROAD) flow/ifec_lane/cts.tcl > $(LANE_DIR)/logs/cts.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/cts.log; exit 1; }
	@cat $(LANE_DIR)/reports/cts.txt
	IR_STAGE=5_cts $(LANE_OPENROAD) flow/ifec_lane/ir_estimate.tcl > $(LANE_DIR)/logs/ir_5_cts.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/ir_5_cts.log; mv -f $@ $(LANE_DIR)/5_cts-ir.odb; exit 1; }
	@cat $(LANE_DIR)/reports/ir_5_cts.txt

# GLOBAL ROUTE
lane-grt: $(LANE_DIR)/6_grt.odb $(LANE_DIR)/6_grt_congestion.png

$(LANE_KEYS)/grt: $(LANE_DIR)/5_cts.odb FORCE
	@$(call lane_settings,SYNTHESIS|PLACEMENT|CLOCK TREE|GLOBAL ROUTE) | $(STAMP) $@ - $(LANE_DIR)/5_cts.odb \
	  flow/ifec_lane/grt.tcl flow/ifec_lane/func.sdc $(LANE_COMMON)

$(LANE_DIR)/6_grt.odb: $(LANE_KEYS)/grt
	$(LANE_OPENROAD) flow/ifec_lane/grt.tcl > $(LANE_DIR)/logs/grt.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/grt.log; exit 1; }
	@grep -A14 'Final congestion report' $(LANE_DIR)/logs/grt.log | tail -15 > $(LANE_DIR)/reports/grt_congestion.txt
	@cat $(LANE_DIR)/reports/grt_congestion.txt $(LANE_DIR)/reports/grt.txt

endif

# Picture of the routing grid's usage over the placed cells.
$(LANE_DIR)/6_grt_congestion.png: $(LANE_DIR)/6_grt.odb flow/ifec_lane/congestion.tcl flow/common/congestion_image.py
	$(LANE_OPENROAD) flow/ifec_lane/congestion.tcl > $(LANE_DIR)/logs/congestion.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/congestion.log; exit 1; }
	$${PYTHON_EXE:-python3} flow/common/congestion_image.py $(LANE_DIR)/reports/grt_usage.csv $(LANE_DIR)/6_grt.def \
	  $@ $(LANE_CELL_LEFS)

# DETAILED ROUTE
lane-drt: $(LANE_DIR)/7_drt.odb

$(LANE_KEYS)/drt: $(LANE_DIR)/6_grt.odb FORCE
	@$(call lane_settings,PLACEMENT|DETAILED ROUTE) | $(STAMP) $@ - $(LANE_DIR)/6_grt.odb \
	  flow/ifec_lane/drt.tcl $(LANE_COMMON)

$(LANE_DIR)/7_drt.odb: $(LANE_KEYS)/drt
	$(LANE_OPENROAD) flow/ifec_lane/drt.tcl > $(LANE_DIR)/logs/drt.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/drt.log; exit 1; }
	@cat $(LANE_DIR)/reports/drt.txt

# FILL
lane-fill: $(LANE_DIR)/8_fill.odb

$(LANE_KEYS)/fill: $(LANE_DIR)/7_drt.odb FORCE
	@$(call lane_settings,FILL) | $(STAMP) $@ - $(LANE_DIR)/7_drt.odb flow/ifec_lane/fill.tcl $(LANE_COMMON)

$(LANE_DIR)/8_fill.odb: $(LANE_KEYS)/fill
	$(LANE_OPENROAD) flow/ifec_lane/fill.tcl > $(LANE_DIR)/logs/fill.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/fill.log; exit 1; }
	@cat $(LANE_DIR)/reports/fill.txt

# ECO
# Two rounds on the routed database, each against the flow's own extraction of its input (made in
# a session of its own, since extraction drops the router's patches from the database it reads).
# The first (eco.tcl, or against sign-off's extraction where ECO_SPEF_DIR names its parasitics
# folder) moves port registers and crowded sinks between clock leaves, repairs, and routes every
# signal wire again. The last (eco_last.tcl) splits leaves over the clock slew bound, buffers
# nets over the slew limit and long nets, repairs setup and hold with a margin for the reroute,
# and routes every wire again, clock wires too.
lane-eco: $(LANE_DIR)/9_eco.odb
LANE_ECO_SCRIPTS = flow/ifec_lane/eco.tcl flow/ifec_lane/eco_parasitics.tcl flow/ifec_lane/func.sdc flow/common/scan.tcl \
  flow/common/repair_retry.tcl $(LANE_STRIP_ECO)
# The strip revision runs the two full-reroute rounds through flow/ifec_lane/strip_eco.tcl, which
# lets their incremental global route end on congestion (see there); the base runs them directly.
ifeq ($(VARIANT),strip)
LANE_STRIP_ECO = flow/ifec_lane/strip_eco.tcl
LANE_STRIP_LAST = |STRIP LAST ECO
lane_eco_run = STRIP_ECO_STAGE=flow/ifec_lane/$(1) $(LANE_OPENROAD) flow/ifec_lane/strip_eco.tcl
else
lane_eco_run = $(LANE_OPENROAD) flow/ifec_lane/$(1)
endif
lane_eco_settings = { $(call lane_settings,SYNTHESIS|PLACEMENT|GLOBAL ROUTE|DETAILED ROUTE|FILL|ECO); echo "ECO_SPEF_DIR=$(ECO_SPEF_DIR)"; }

$(LANE_KEYS)/eco: $(LANE_DIR)/8_fill.odb FORCE
	@$(lane_eco_settings) | $(STAMP) $@ - $(LANE_DIR)/8_fill.odb $(LANE_ECO_SCRIPTS) \
	  $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef)) $(LANE_COMMON)

$(LANE_DIR)/9_eco.odb: $(LANE_KEYS)/eco
	$(LANE_OPENROAD) flow/ifec_lane/eco_parasitics.tcl > $(LANE_DIR)/logs/eco_parasitics.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/eco_parasitics.log; exit 1; }
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(call lane_eco_run,eco.tcl) > $(LANE_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/eco.log; exit 1; }
	@cat $(LANE_DIR)/reports/eco_1.txt

# LAST ECO
lane-eco-last: $(LANE_DIR)/11_eco.odb

$(LANE_KEYS)/eco_last: $(LANE_DIR)/9_eco.odb FORCE
	@$(call lane_settings,SYNTHESIS|PLACEMENT|CLOCK TREE|GLOBAL ROUTE|DETAILED ROUTE|FILL|ECO|LAST ECO$(LANE_STRIP_LAST)) | $(STAMP) $@ - \
	  $(LANE_DIR)/9_eco.odb flow/ifec_lane/eco_last.tcl flow/ifec_lane/clock_split.tcl flow/ifec_lane/port_moves.tcl \
	  flow/ifec_lane/func.sdc flow/common/repair_retry.tcl $(LANE_COMMON) $(LANE_STRIP_ECO)

# The first round's extraction, in a session of its own, which the last round and the early views
# read.
$(LANE_DIR)/eco_parasitics/9_eco.spef: $(LANE_DIR)/9_eco.odb $(LANE_KEYS)/eco_last
	ECO_LAST_STEP=extract $(LANE_OPENROAD) flow/ifec_lane/eco_last.tcl > $(LANE_DIR)/logs/eco_last_parasitics.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/eco_last_parasitics.log; exit 1; }

$(LANE_DIR)/11_eco.odb: $(LANE_KEYS)/eco_last | $(LANE_DIR)/eco_parasitics/9_eco.spef
	$(call lane_eco_run,eco_last.tcl) > $(LANE_DIR)/logs/eco_last.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/eco_last.log; exit 1; }
	@cat $(LANE_DIR)/reports/eco_last.txt

# HOLD ECO
# Clock leaf copies, slew buffers and hold repair on the last round's routed result, against its
# extraction (made in a session of its own). The clock wires stay but for the leaves it changes;
# every signal wire is routed again.
lane-eco-hold: $(LANE_DIR)/12_eco.odb

# The strip revision runs it through flow/ifec_lane/strip_hold.tcl, which lets its incremental
# global route end on congestion (see there); the base runs it directly.
ifeq ($(VARIANT),strip)
LANE_STRIP_HOLD = flow/ifec_lane/strip_hold.tcl
lane_hold_run = $(LANE_OPENROAD) flow/ifec_lane/strip_hold.tcl
else
lane_hold_run = $(LANE_OPENROAD) flow/ifec_lane/eco_hold.tcl
endif

$(LANE_KEYS)/eco_hold: $(LANE_DIR)/11_eco.odb FORCE
	@$(call lane_settings,SYNTHESIS|PLACEMENT|CLOCK TREE|GLOBAL ROUTE|DETAILED ROUTE|FILL|ECO|LAST ECO|HOLD ECO) | $(STAMP) $@ - \
	  $(LANE_DIR)/11_eco.odb flow/ifec_lane/eco_hold.tcl flow/ifec_lane/port_moves.tcl flow/ifec_lane/clock_split.tcl \
	  flow/common/scan.tcl \
	  flow/ifec_lane/func.sdc flow/common/repair_retry.tcl $(LANE_COMMON) $(LANE_STRIP_HOLD)

$(LANE_DIR)/eco_parasitics/11_eco.spef: $(LANE_DIR)/11_eco.odb $(LANE_KEYS)/eco_hold
	ECO_HOLD_STEP=extract $(LANE_OPENROAD) flow/ifec_lane/eco_hold.tcl > $(LANE_DIR)/logs/eco_hold_parasitics.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/eco_hold_parasitics.log; exit 1; }

$(LANE_DIR)/12_eco.odb: $(LANE_KEYS)/eco_hold | $(LANE_DIR)/eco_parasitics/11_eco.spef
	$(lane_hold_run) > $(LANE_DIR)/logs/eco_hold.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/eco_hold.log; exit 1; }
	@cat $(LANE_DIR)/reports/eco_hold.txt

# THRESHOLD-VOLTAGE ROUND
# The hold round's whole reroute moves slack after its repair (lane-strip-10, lane-base-17); this
# round swaps flavours on the routed database without touching a wire (eco_vt.tcl), against the
# extraction of the hold round's result, made in a session of its own.
lane-vt: $(LANE_DIR)/13_vt.odb
lane-strip-vt: lane-vt

# In the strip the clock pin is routed again first (strip_pins.tcl): the hold round's route left
# clk_lane's wire short of its pin, which sign-off's lvs found open (lane-strip-10).
$(LANE_KEYS)/pins: $(LANE_DIR)/12_eco.odb FORCE
	@$(call lane_settings,SYNTHESIS|DETAILED ROUTE|FILL) | $(STAMP) $@ - $(LANE_DIR)/12_eco.odb flow/ifec_lane/strip_pins.tcl \
	  $(LANE_COMMON)

$(LANE_DIR)/12_pins.odb: $(LANE_KEYS)/pins
	$(LANE_OPENROAD) flow/ifec_lane/strip_pins.tcl > $(LANE_DIR)/logs/pins.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/pins.log; exit 1; }
	@cat $(LANE_DIR)/reports/pins.txt

LANE_VT_SOURCE = $(if $(filter strip,$(VARIANT)),12_pins,12_eco)

$(LANE_KEYS)/vt: $(LANE_DIR)/$(LANE_VT_SOURCE).odb FORCE
	@$(call lane_settings,SYNTHESIS) | $(STAMP) $@ - $(LANE_DIR)/$(LANE_VT_SOURCE).odb flow/ifec_lane/eco_vt.tcl \
	  flow/ifec_lane/func.sdc $(LANE_COMMON)

$(LANE_DIR)/eco_parasitics/$(LANE_VT_SOURCE).spef: $(LANE_DIR)/$(LANE_VT_SOURCE).odb $(LANE_KEYS)/vt
	ECO_VT_STEP=extract $(LANE_OPENROAD) flow/ifec_lane/eco_vt.tcl > $(LANE_DIR)/logs/vt_parasitics.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/vt_parasitics.log; exit 1; }

$(LANE_DIR)/13_vt.odb: $(LANE_KEYS)/vt | $(LANE_DIR)/eco_parasitics/$(LANE_VT_SOURCE).spef
	$(LANE_OPENROAD) flow/ifec_lane/eco_vt.tcl > $(LANE_DIR)/logs/vt.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/vt.log; exit 1; }
	@cat $(LANE_DIR)/reports/vt.txt

# FINAL DATABASE
# final.odb and the netlist, SDC and SPEF views, from the threshold-voltage round's database,
# through final_vt.tcl (final.tcl unchanged).
lane-final: $(LANE_DIR)/final.odb
LANE_FINAL_SOURCE = 13_vt.odb
LANE_FINAL_WRAP = flow/ifec_lane/final_vt.tcl
lane_final_run = $(LANE_OPENROAD) flow/ifec_lane/final_vt.tcl

$(LANE_KEYS)/final: $(LANE_DIR)/$(LANE_FINAL_SOURCE) FORCE
	@$(call lane_settings,SYNTHESIS) | $(STAMP) $@ - $(LANE_DIR)/$(LANE_FINAL_SOURCE) flow/ifec_lane/final.tcl \
	  flow/ifec_lane/func.sdc $(LANE_COMMON) $(LANE_FINAL_WRAP)

$(LANE_DIR)/final.odb: $(LANE_KEYS)/final
	$(lane_final_run) > $(LANE_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/final.log; exit 1; }
	@cat $(LANE_DIR)/reports/final.txt

# GDS
# Streamed with the platform's layer map and its cell layouts. The register files have no layout.
lane-gds: $(LANE_DIR)/final.gds
KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb flow/common/stream_gds.py
	$${PYTHON_EXE:-python3} flow/common/stream_gds.py --def $(LANE_DIR)/final.def --top ifec_lane \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(LANE_CELL_LEFS) \
	  --gds $(foreach vt,L R SL,$(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty "$$(sed -n 's/^set gds_allow_empty {\(.*\)}/\1/p' flow/ifec_lane/config.tcl)" \
	  --out $@ > $(LANE_DIR)/logs/gds.log 2>&1 || { tail -20 $(LANE_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -2 $(LANE_DIR)/logs/gds.log

$(LANE_DIR)/final.png: $(LANE_DIR)/final.odb flow/common/layout_image.py
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(LANE_DIR)/final.def $@ $(LANE_CELL_LEFS)

# VIEWS
# Each corner's Liberty in a session of its own, from func.sdc without its driving cell. The
# typical session also writes the abstract. A second session a corner then times each input's
# setup and hold arcs again with the constraints' derates, which write_timing_model leaves out
# (views_checks.tcl).
lane-views: $(LANE_DIR)/views/ifec_lane.lef $(LANE_DIR)/views/ifec_lane_slow.lib $(LANE_DIR)/views/ifec_lane_fast.lib

$(LANE_DIR)/views/views.sdc: flow/ifec_lane/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_DIR)/views/ifec_lane_%.lib: $(LANE_DIR)/final.odb $(LANE_DIR)/views/views.sdc flow/ifec_lane/views.tcl \
	flow/ifec_lane/abstract_origin.tcl flow/ifec_lane/views_checks.tcl
	VIEW_ROLE=$* $(LANE_OPENROAD) flow/ifec_lane/views.tcl > $(LANE_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_$*.log; rm -f $@; exit 1; }
	VIEW_ROLE=$* $(LANE_OPENROAD) flow/ifec_lane/views_checks.tcl > $(LANE_DIR)/logs/views_checks_$*.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_checks_$*.log; rm -f $@; exit 1; }
	@cat $(LANE_DIR)/views/checks_$*.txt

$(LANE_DIR)/views/ifec_lane.lef: $(LANE_DIR)/views/ifec_lane_typical.lib

# The derated checks must stop on a model whose arc is more pessimistic than the partition's
# derated paths: a copy of the fast model with one hold arc raised by 50 ps, which no derate
# explains.
lane-views-checks-bad: $(LANE_DIR)/views/ifec_lane_fast.lib
	@rm -rf $(LANE_DIR)/views_bad && mkdir -p $(LANE_DIR)/views_bad
	cp $(LANE_DIR)/views/views.sdc $(LANE_DIR)/views_bad/
	awk '/timing_type : hold_rising/ && !done { hold = 1 } hold && /values\("/ && !done { \
	  match($$0, /values\("[^"]+"/); value = substr($$0, RSTART + 8, RLENGTH - 9); \
	  sub(/values\("[^"]+"/, "values(\"" value + 50 "\""); done = 1 } { print }' \
	  $(LANE_DIR)/views/ifec_lane_fast.lib > $(LANE_DIR)/views_bad/ifec_lane_fast.lib
	@if cmp -s $(LANE_DIR)/views/ifec_lane_fast.lib $(LANE_DIR)/views_bad/ifec_lane_fast.lib; then \
	  echo "the damaged copy equals the model"; exit 1; fi
	@if VIEW_ROLE=fast VIEWS_DIR=$(LANE_DIR)/views_bad VIEWS_SPEF=$(LANE_DIR)/views/ifec_lane_fast.spef \
	    $(LANE_OPENROAD) flow/ifec_lane/views_checks.tcl > $(LANE_DIR)/logs/views_checks_bad.log 2>&1; then \
	  echo "the derated checks passed a model with a hold arc 50 ps over the partition's"; exit 1; fi
	@grep -q 'below the model.s nominal' $(LANE_DIR)/logs/views_checks_bad.log \
	  || { tail -5 $(LANE_DIR)/logs/views_checks_bad.log; echo "the derated checks stopped for another reason"; exit 1; }
	@grep -o 'Error: .*below.*' $(LANE_DIR)/logs/views_checks_bad.log | head -1

# Early views of the first ECO round's database, on its extraction, so that the top can be laid
# out beside the last round: that round adds hold and slew buffers and clock-leaf copies and keeps
# the pins. Sign-off of the top reads the final views. They carry the derated input arcs and the
# input slew budgets as the final views do (views_checks.tcl): without the budgets, the top's
# repair before routing left 22 control inputs over 200 ps, on nets that its ECO rounds do not
# route again (top-base-20).
lane-views-eco: $(LANE_DIR)/views_eco/ifec_lane.lef $(LANE_DIR)/views_eco/ifec_lane_slow.lib $(LANE_DIR)/views_eco/ifec_lane_fast.lib

$(LANE_DIR)/views_eco/views.sdc: flow/ifec_lane/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_DIR)/views_eco/ifec_lane_%.lib: $(LANE_DIR)/9_eco.odb $(LANE_DIR)/eco_parasitics/9_eco.spef \
	$(LANE_DIR)/views_eco/views.sdc flow/ifec_lane/views.tcl flow/ifec_lane/abstract_origin.tcl flow/ifec_lane/views_checks.tcl
	VIEW_ROLE=$* VIEWS_DB=$(LANE_DIR)/9_eco.odb VIEWS_DIR=$(LANE_DIR)/views_eco VIEWS_SPEF=$(LANE_DIR)/eco_parasitics/9_eco.spef \
	  $(LANE_OPENROAD) flow/ifec_lane/views.tcl > $(LANE_DIR)/logs/views_eco_$*.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_eco_$*.log; rm -f $@; exit 1; }
	VIEW_ROLE=$* VIEWS_DB=$(LANE_DIR)/9_eco.odb VIEWS_DIR=$(LANE_DIR)/views_eco VIEWS_SPEF=$(LANE_DIR)/eco_parasitics/9_eco.spef \
	  $(LANE_OPENROAD) flow/ifec_lane/views_checks.tcl > $(LANE_DIR)/logs/views_eco_checks_$*.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_eco_checks_$*.log; rm -f $@; exit 1; }

$(LANE_DIR)/views_eco/ifec_lane.lef: $(LANE_DIR)/views_eco/ifec_lane_typical.lib

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LANE_CELL_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_32x46.lef
ifneq ($(VARIANT),strip)
$(LANE_DIR)/4_place.png: $(LANE_DIR)/4_place.odb flow/common/layout_image.py
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(LANE_DIR)/4_place.def $@ $(LANE_CELL_LEFS)
endif

# CHECKS
# Global routing of the placed database, outside the flow, for the overflow of the run table.
lane-route-probe: $(LANE_DIR)/4_place.odb
	$(LANE_OPENROAD) flow/ifec_lane/route_probe.tcl > $(LANE_DIR)/logs/route_probe.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/route_probe.log; exit 1; }
	@grep -A12 'Final congestion report' $(LANE_DIR)/logs/route_probe.log

check-floorplan-lane: $(LANE_DIR)/4_place.odb
	set -o pipefail; $(LANE_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LANE_DIR)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|check)'

# The same check on a copy with one macro turned and one east pin moved below the strip outline's
# midpoint must fail.
check-floorplan-lane-bad: $(LANE_DIR)/4_place.odb
	CHECK_DAMAGE=1 $(LANE_OPENROAD) scripts/check_floorplan.tcl > $(LANE_DIR)/logs/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check)' $(LANE_DIR)/logs/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a damaged floorplan"; exit 1; fi

signoff-early-lane: $(LANE_DIR)/4_place.odb lane-macro-libs
	signoff run signoff/ifec_lane.toml -j 4 -D variant=$(VARIANT) --early $(LANE_DIR)/4_place.odb \
	  --out build/signoff-early-lane

ci-lane-place: $(LANE_DIR)/4_place.odb check-floorplan-lane check-floorplan-lane-bad signoff-early-lane

lane-clean:
	rm -rf $(LANE_DIR)

FORCE:
