TOP_DIR := build/ifec_top/$(VARIANT)
TOP_KEYS := $(TOP_DIR)/keys
TOP_RTL = rtl/ifec_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) rtl/lane/ifec_lane.sv $(sort $(wildcard rtl/top/*.sv))
# The top is laid out against the abstract and timing models of the partition's first ECO round
# (make lane-views-eco), so that it can be built beside the partition's last round, which keeps the
# pins and adds only hold and slew buffers and clock-leaf copies. Sign-off of the top reads the
# partition's final views. A top balanced to the early views of the global-routed partition
# (LANE_VIEWS=$(TOP_DIR)/lane_abstract, make top-lane-abstract) would take a clock insertion that
# the routed partition does not have; LANE_VIEWS=build/ifec_lane/$(VARIANT)/views names the final
# ones.
LANE_VIEWS ?= build/ifec_lane/$(VARIANT)/views_eco
# The ECO and the final database are judged against the partition's final views, as sign-off is:
# its last rounds changed port arcs by up to 62 ps (sts_locked's clock-to-output at the slow corner)
# while its abstract and clock insertion stayed the same (run top-base-15).
LANE_FINAL_VIEWS ?= build/ifec_lane/$(VARIANT)/views
LANE_FINAL_LIBS = $(LANE_FINAL_VIEWS)/ifec_lane_slow.lib $(LANE_FINAL_VIEWS)/ifec_lane_fast.lib
LANE_GRT = build/ifec_lane/$(VARIANT)/6_grt.odb
LANE_LEF ?= $(LANE_VIEWS)/ifec_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/ifec_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/ifec_lane_fast.lib
TOP_OPENROAD = VARIANT=$(VARIANT) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
  openroad -no_init -no_splash -exit
TOP_FINAL_OPENROAD = VARIANT=$(VARIANT) LANE_LEF=$(LANE_FINAL_VIEWS)/ifec_lane.lef \
  LANE_LIB_SLOW=$(LANE_FINAL_VIEWS)/ifec_lane_slow.lib LANE_LIB_FAST=$(LANE_FINAL_VIEWS)/ifec_lane_fast.lib \
  openroad -no_init -no_splash -exit
STAMP ?= flow/common/stamp.sh
TOP_COMMON = flow/common/kit.tcl flow/common/views.tcl flow/ifec_top/anchors.tcl

# As for the lane, a stage's key holds the hash of its inputs and of its sections of config.tcl,
# and not of the whole file, so that a later stage's setting reruns that stage alone.
top_settings = awk -v keep='|$(1)|' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } section == "" || index(keep, "|" section "|")' flow/ifec_top/config.tcl

.PHONY: top top-synth top-lane-abstract top-floorplan top-pdn top-place top-cts top-repair top-grt top-drt top-fill top-eco-vt top-final \
	top-eco top-eco-hold top-gds top-bumps flat-timing-top flat-timing-top-bad check-channels-top check-channels-top-bad signoff-early-top ci-top-place FORCE

# Everything sign-off and the flat timing check read: the final database, its GDS with the lanes
# merged, and the hand-off views (netlist, SDC, SPEF of each corner).
top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.odb $(TOP_DIR)/final.png $(TOP_DIR)/6_grt_congestion.png top-bumps

top-synth: $(TOP_DIR)/synth.v
top-lane-abstract: $(TOP_DIR)/lane_abstract/ifec_lane.lef $(TOP_DIR)/lane_abstract/ifec_lane_fast.lib

# EARLY PARTITION VIEWS
$(TOP_DIR)/lane_abstract/views.sdc: flow/ifec_lane/func.sdc
	@mkdir -p $(@D) $(TOP_DIR)/logs
	grep -v '^set_driving_cell' $< > $@

$(TOP_DIR)/lane_abstract/ifec_lane_%.lib: $(LANE_GRT) $(TOP_DIR)/lane_abstract/views.sdc flow/ifec_lane/abstract_early.tcl
	VARIANT=$(VARIANT) VIEW_ROLE=$* ABSTRACT_DIR=$(TOP_DIR)/lane_abstract openroad -no_init -no_splash -exit \
	  flow/ifec_lane/abstract_early.tcl > $(TOP_DIR)/logs/lane_abstract_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/lane_abstract_$*.log; exit 1; }
	@grep '^early abstract' $(TOP_DIR)/logs/lane_abstract_$*.log

$(TOP_DIR)/lane_abstract/ifec_lane.lef: $(TOP_DIR)/lane_abstract/ifec_lane_slow.lib
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.png

# SYNTHESIS
$(TOP_KEYS)/synth: FORCE
	@mkdir -p $(TOP_KEYS)
	@$(call top_settings,SYNTHESIS) | $(STAMP) $@ - $(TOP_RTL) flow/ifec_top/synth.tcl flow/common/kit.tcl

$(TOP_DIR)/synth.v: $(TOP_KEYS)/synth
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	VARIANT=$(VARIANT) yosys -c flow/ifec_top/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }
	@cat $(TOP_DIR)/reports/synth_count.txt

# FLOORPLAN
$(TOP_KEYS)/floorplan: $(TOP_DIR)/synth.v $(LANE_LEF) FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|SCAN|FLOORPLAN|PINS) | $(STAMP) $@ - $(TOP_DIR)/synth.v $(LANE_LEF) \
	  flow/ifec_top/floorplan.tcl flow/pin_order.tcl flow/common/scan.tcl $(TOP_COMMON)

$(TOP_DIR)/2_floorplan.odb: $(TOP_KEYS)/floorplan
	$(TOP_OPENROAD) flow/ifec_top/floorplan.tcl > $(TOP_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/floorplan.log; exit 1; }
	@cat $(TOP_DIR)/reports/floorplan.txt

# POWER GRID
$(TOP_KEYS)/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(call top_settings,LANE PARTITION|FLOORPLAN|POWER GRID) | $(STAMP) $@ - $(TOP_DIR)/2_floorplan.odb \
	  flow/ifec_top/pdn.tcl $(TOP_COMMON)

$(TOP_DIR)/3_pdn.odb: $(TOP_KEYS)/pdn
	$(TOP_OPENROAD) flow/ifec_top/pdn.tcl > $(TOP_DIR)/logs/pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/pdn.log; exit 1; }

# PLACEMENT
$(TOP_KEYS)/place: $(TOP_DIR)/3_pdn.odb $(LANE_LIB_SLOW) $(LANE_LIB_FAST) FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|SCAN|POWER GRID|PLACEMENT) | $(STAMP) $@ - $(TOP_DIR)/3_pdn.odb \
	  $(LANE_LIB_SLOW) $(LANE_LIB_FAST) flow/ifec_top/place.tcl flow/ifec_top/place_chains.tcl \
	  flow/ifec_top/func.sdc flow/ifec_top/scan_chains.tcl flow/common/scan.tcl $(TOP_COMMON)

# Global placement, then the chains and repair in a session of their own.
$(TOP_DIR)/4_place.odb: $(TOP_KEYS)/place
	$(TOP_OPENROAD) flow/ifec_top/place.tcl > $(TOP_DIR)/logs/place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/place.log; exit 1; }
	$(TOP_OPENROAD) flow/ifec_top/place_chains.tcl > $(TOP_DIR)/logs/place_chains.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/place_chains.log; exit 1; }
	@cat $(TOP_DIR)/reports/place_summary.txt

# CLOCK TREE
top-cts: $(TOP_DIR)/5_cts.odb
TOP_TIMING = flow/ifec_top/timing.tcl flow/ifec_top/flow_sdc.tcl flow/ifec_top/func.sdc $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
TOP_FINAL_TIMING = flow/ifec_top/timing.tcl flow/ifec_top/flow_sdc.tcl flow/ifec_top/func.sdc $(LANE_FINAL_LIBS)

$(TOP_KEYS)/cts: $(TOP_DIR)/4_place.odb FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|POWER GRID|PLACEMENT|CLOCK TREE) | $(STAMP) $@ - $(TOP_DIR)/4_place.odb \
	  flow/ifec_top/cts.tcl $(TOP_TIMING) $(TOP_COMMON)

$(TOP_DIR)/5_cts.odb: $(TOP_KEYS)/cts
	$(TOP_OPENROAD) flow/ifec_top/cts.tcl > $(TOP_DIR)/logs/cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/cts.log; exit 1; }
	@cat $(TOP_DIR)/reports/cts.txt

# TIMING AND HOLD REPAIR
top-repair: $(TOP_DIR)/5_repair.odb

$(TOP_KEYS)/repair: $(TOP_DIR)/5_cts.odb FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|POWER GRID|PLACEMENT|CLOCK TREE|REPAIR) | $(STAMP) $@ - $(TOP_DIR)/5_cts.odb \
	  flow/ifec_top/repair.tcl $(TOP_TIMING) $(TOP_COMMON)

$(TOP_DIR)/5_repair.odb: $(TOP_KEYS)/repair
	$(TOP_OPENROAD) flow/ifec_top/repair.tcl > $(TOP_DIR)/logs/repair.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/repair.log; exit 1; }
	@cat $(TOP_DIR)/reports/repair.txt

# GLOBAL ROUTE
# No overflow is allowed. The picture shows each routing cell's usage on its fullest layer.
top-grt: $(TOP_DIR)/6_grt.odb $(TOP_DIR)/6_grt_congestion.png

$(TOP_KEYS)/grt: $(TOP_DIR)/5_repair.odb FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|POWER GRID|PLACEMENT|CLOCK TREE|REPAIR|GLOBAL ROUTE) | $(STAMP) $@ \
	  $(TOP_DIR)/5_repair.odb flow/ifec_top/grt.tcl $(TOP_TIMING) $(TOP_COMMON)

$(TOP_DIR)/6_grt.odb: $(TOP_KEYS)/grt
	$(TOP_OPENROAD) flow/ifec_top/grt.tcl > $(TOP_DIR)/logs/grt.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/grt.log; exit 1; }
	@grep -A14 'Final congestion report' $(TOP_DIR)/logs/grt.log | tail -15 > $(TOP_DIR)/reports/grt_congestion.txt
	@cat $(TOP_DIR)/reports/grt_congestion.txt $(TOP_DIR)/reports/grt.txt

$(TOP_DIR)/6_grt_congestion.png: $(TOP_DIR)/6_grt.odb flow/common/congestion_image.py
	$${PYTHON_EXE:-python3} flow/common/congestion_image.py $(TOP_DIR)/reports/grt_usage.csv $(TOP_DIR)/6_grt.def \
	  $@ $(TOP_CELL_LEFS)

# DETAILED ROUTE
top-drt: $(TOP_DIR)/7_drt.odb

$(TOP_KEYS)/drt: $(TOP_DIR)/6_grt.odb FORCE
	@$(call top_settings,PLACEMENT|DETAILED ROUTE) | $(STAMP) $@ - $(TOP_DIR)/6_grt.odb flow/ifec_top/drt.tcl $(TOP_COMMON)

$(TOP_DIR)/7_drt.odb: $(TOP_KEYS)/drt
	$(TOP_OPENROAD) flow/ifec_top/drt.tcl > $(TOP_DIR)/logs/drt.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/drt.log; exit 1; }
	@cat $(TOP_DIR)/reports/drt.txt

# FILL
top-fill: $(TOP_DIR)/8_fill.odb

$(TOP_KEYS)/fill: $(TOP_DIR)/7_drt.odb FORCE
	@$(call top_settings,FILL) | $(STAMP) $@ - $(TOP_DIR)/7_drt.odb flow/ifec_top/fill.tcl $(TOP_COMMON)

$(TOP_DIR)/8_fill.odb: $(TOP_KEYS)/fill
	$(TOP_OPENROAD) flow/ifec_top/fill.tcl > $(TOP_DIR)/logs/fill.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/fill.log; exit 1; }
	@cat $(TOP_DIR)/reports/fill.txt

# ECO
# Slew, setup and hold repaired on the filled database against an extraction of it, and only the
# touched nets routed again; final.odb comes from its result. Its route reworks the whole die and
# takes about 23 GB, which the partition's run beside it may not leave (run top-base-12). The flow extracts in a session of its own; ECO_SPEF_DIR, if given,
# names sign-off's extraction of the same database, which is then read instead.
top-eco: $(TOP_DIR)/9_eco.odb
TOP_ECO_SPEF = $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))

$(TOP_KEYS)/eco: $(TOP_DIR)/8_fill.odb $(LANE_FINAL_LIBS) FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|PLACEMENT|REPAIR|DETAILED ROUTE|FILL|ECO) | $(STAMP) $@ - \
	  $(TOP_DIR)/8_fill.odb flow/ifec_top/eco.tcl flow/ifec_top/eco_parasitics.tcl flow/ifec_top/eco_route.tcl flow/ifec_top/net_names.tcl \
	  flow/common/repair_retry.tcl $(TOP_ECO_SPEF) $(TOP_FINAL_TIMING) $(TOP_COMMON)

$(TOP_DIR)/9_eco.odb: $(TOP_KEYS)/eco
	$(TOP_FINAL_OPENROAD) flow/ifec_top/eco_parasitics.tcl > $(TOP_DIR)/logs/eco_parasitics.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_parasitics.log; exit 1; }
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(TOP_FINAL_OPENROAD) flow/ifec_top/eco.tcl > $(TOP_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco.log; exit 1; }
	$(TOP_FINAL_OPENROAD) flow/ifec_top/eco_route.tcl > $(TOP_DIR)/logs/eco_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_route.log; exit 1; }
	@cat $(TOP_DIR)/reports/eco.txt

# HOLD ECO
# Slew, hold and setup repaired on the ECO's routed result against its extraction, and only the
# touched signal nets routed again, so that the clock wires stay as routed (eco_hold.tcl).
top-eco-hold: $(TOP_DIR)/10_eco.odb

$(TOP_KEYS)/eco_hold: $(TOP_DIR)/9_eco.odb $(LANE_FINAL_LIBS) FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|PLACEMENT|REPAIR|DETAILED ROUTE|FILL|ECO|HOLD ECO) | $(STAMP) $@ - \
	  $(TOP_DIR)/9_eco.odb flow/ifec_top/eco_hold.tcl flow/ifec_top/net_names.tcl flow/common/repair_retry.tcl \
	  $(TOP_FINAL_TIMING) $(TOP_COMMON)

$(TOP_DIR)/eco_parasitics/9_eco.spef: $(TOP_DIR)/9_eco.odb $(TOP_KEYS)/eco_hold
	ECO_HOLD_STEP=extract $(TOP_FINAL_OPENROAD) flow/ifec_top/eco_hold.tcl > $(TOP_DIR)/logs/eco_hold_parasitics.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_hold_parasitics.log; exit 1; }

$(TOP_DIR)/10_eco.odb: $(TOP_KEYS)/eco_hold | $(TOP_DIR)/eco_parasitics/9_eco.spef
	$(TOP_FINAL_OPENROAD) flow/ifec_top/eco_hold.tcl > $(TOP_DIR)/logs/eco_hold.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_hold.log; exit 1; }
	ECO_HOLD_STEP=route $(TOP_FINAL_OPENROAD) flow/ifec_top/eco_hold.tcl > $(TOP_DIR)/logs/eco_hold_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_hold_route.log; exit 1; }
	@cat $(TOP_DIR)/reports/eco_hold.txt

# THRESHOLD-VOLTAGE ECO
# Cells on paths short of a margin change flavour (LVT, RVT, SLVT: same outline and pins), against
# the extraction of the hold round's routed result, which no wire change invalidates (eco_vt.tcl).
top-eco-vt: $(TOP_DIR)/11_eco.odb

$(TOP_KEYS)/eco_vt: $(TOP_DIR)/10_eco.odb $(LANE_FINAL_LIBS) FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|VT ECO) | $(STAMP) $@ - \
	  $(TOP_DIR)/10_eco.odb flow/ifec_top/eco_vt.tcl flow/ifec_top/vt_libs.tcl flow/ifec_top/net_names.tcl \
	  $(TOP_FINAL_TIMING) $(TOP_COMMON)

$(TOP_DIR)/eco_parasitics/10_eco.spef: $(TOP_DIR)/10_eco.odb $(TOP_KEYS)/eco_vt
	ECO_VT_STEP=extract $(TOP_FINAL_OPENROAD) flow/ifec_top/eco_vt.tcl > $(TOP_DIR)/logs/eco_vt_parasitics.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_vt_parasitics.log; exit 1; }

$(TOP_DIR)/11_eco.odb: $(TOP_KEYS)/eco_vt | $(TOP_DIR)/eco_parasitics/10_eco.spef
	$(TOP_FINAL_OPENROAD) flow/ifec_top/eco_vt.tcl > $(TOP_DIR)/logs/eco_vt.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_vt.log; exit 1; }
	@cat $(TOP_DIR)/reports/eco_vt.txt

# FINAL DATABASE
# final.odb and the netlist, SDC and SPEF views, from the threshold-voltage ECO's database.
top-final: $(TOP_DIR)/final.odb
TOP_FINAL_SOURCE = $(TOP_DIR)/11_eco.odb

$(TOP_KEYS)/final: $(TOP_FINAL_SOURCE) $(LANE_FINAL_LIBS) FORCE
	@$(call top_settings,LANE PARTITION|SYNTHESIS|POWER GRID|PLACEMENT|VT ECO) | $(STAMP) $@ - $(TOP_FINAL_SOURCE) flow/ifec_top/final.tcl flow/ifec_top/net_names.tcl \
	  flow/ifec_top/vt_libs.tcl $(TOP_FINAL_TIMING) $(TOP_COMMON)

$(TOP_DIR)/final.odb: $(TOP_KEYS)/final
	$(TOP_FINAL_OPENROAD) flow/ifec_top/final.tcl > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }
	@cat $(TOP_DIR)/reports/final.txt

# GDS
# The top is streamed with the platform's layer map and cell layouts, the partitions left empty,
# and each partition's own stream then replaces its empty cell.
top-gds: $(TOP_DIR)/final.gds
LANE_GDS ?= build/ifec_lane/$(VARIANT)/final.gds

$(TOP_DIR)/top_only.gds: $(TOP_DIR)/final.odb flow/common/stream_gds.py
	$${PYTHON_EXE:-python3} flow/common/stream_gds.py --def $(TOP_DIR)/final.def --top ifec_top \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_CELL_LEFS) \
	  --gds $(KIT_GDS)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_R_220121a.gds \
	  $(KIT_GDS)/asap7sc7p5t_28_SL_220121a.gds --allow-empty 'ifec_lane$$' \
	  --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }

$(TOP_DIR)/final.gds: $(TOP_DIR)/top_only.gds $(LANE_GDS) flow/ifec_top/merge_gds.py
	$${PYTHON_EXE:-python3} flow/ifec_top/merge_gds.py --top ifec_top --gds $< --block $(LANE_GDS) \
	  --allow-empty "fakeregfile_128x64 fakeregfile_32x46" --out $@ >> $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -2 $(TOP_DIR)/logs/gds.log

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/common/layout_image.py
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(TOP_DIR)/final.def $@ $(TOP_CELL_LEFS)

# BUMPS
# Feed points on the M9 straps under each bump, which then replace the sources in the sign-off
# configuration.
$(TOP_KEYS)/bumps: $(TOP_DIR)/3_pdn.odb FORCE
	@$(call top_settings,BUMPS) | $(STAMP) $@ - $(TOP_DIR)/3_pdn.odb flow/ifec_top/bumps.tcl $(TOP_COMMON)

$(TOP_DIR)/bumps.toml: $(TOP_KEYS)/bumps
	$(TOP_OPENROAD) flow/ifec_top/bumps.tcl > $(TOP_DIR)/logs/bumps.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/bumps.log; exit 1; }
	@grep -E '^(VDD|VSS):' $(TOP_DIR)/logs/bumps.log

top-bumps: $(TOP_DIR)/bumps.toml
	$${PYTHON_EXE:-python3} flow/ifec_top/copy_bumps.py $(TOP_DIR)/bumps.toml signoff/ifec_top_power_$(VARIANT).toml $(VARIANT)

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds
TOP_CELL_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LANE_LEF)
$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb flow/common/layout_image.py
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(TOP_DIR)/4_place.def $@ \
	  $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LANE_LEF)

# CHECKS
check-channels-top: $(TOP_DIR)/4_place.odb
	set -o pipefail; ODB=$(TOP_DIR)/4_place.odb $(TOP_OPENROAD) scripts/check_channels.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/check_channels.log | grep -E '^(PASS|FAIL|check)'

# The same check on a copy with lane 5 moved 4 um east and one rsd pin moved to the north edge
# must fail.
check-channels-top-bad: $(TOP_DIR)/4_place.odb
	ODB=$(TOP_DIR)/4_place.odb CHECK_DAMAGE=1 $(TOP_OPENROAD) scripts/check_channels.tcl \
	  > $(TOP_DIR)/logs/check_channels_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check)' $(TOP_DIR)/logs/check_channels_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a damaged floorplan"; exit 1; fi

# Flat timing of the top with its lanes in sta, one corner a session: each level's final netlist
# and parasitics from its sign-off run, else from its flow's views.
flat-timing-top:
	@mkdir -p $(TOP_DIR)/logs
	@set -o pipefail; for corner in slow fast; do \
	  VARIANT=$(VARIANT) FLAT_CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/flat_timing_$$corner.log | grep -E '^(top|lane|flat|PASS|FAIL)' || exit 1; \
	done

# The same at the slow corner with clk_lane cut to 600 ps must fail.
flat-timing-top-bad:
	@mkdir -p $(TOP_DIR)/logs
	sed 's/-period 846.2 /-period 600 /' flow/ifec_top/func.sdc > $(TOP_DIR)/flat_tight.sdc
	@VARIANT=$(VARIANT) FLAT_CORNER=slow FLAT_SDC=$(TOP_DIR)/flat_tight.sdc sta -no_init -no_splash -exit \
	  scripts/flat_timing.tcl > $(TOP_DIR)/logs/flat_timing_bad.log 2>&1; \
	  status=$$?; grep -E '^(flat|PASS|FAIL)' $(TOP_DIR)/logs/flat_timing_bad.log; \
	  if [ $$status -eq 0 ]; then echo "flat timing passed a 600 ps clock"; exit 1; fi

signoff-early-top: $(TOP_DIR)/synth.v
	signoff run signoff/ifec_top.toml -j 4 -D variant=$(VARIANT) --early $(TOP_DIR)/synth.v \
	  --out build/signoff-early-top

ci-top-place: $(TOP_DIR)/4_place.odb check-channels-top check-channels-top-bad signoff-early-top
