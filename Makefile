# Cashew-RX build

PROJECT_ROOT := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
export PLATFORM_DIR
export FLOW_DIR := $(PROJECT_ROOT)/flow

BUILD ?= build/cashew_rx
export BUILD_DIR := $(abspath $(BUILD))
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMP := flow/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

ALL_SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/mission.sdc constraints/flow.sdc

.PHONY: all synth floorplan spares place cts route final gds final-timing check-io-fill-bad check-gds-via-bad ci check-floorplan check-floorplan-bad check-scan scan-gate-bad picture layout-picture run clean size-split FORCE
# Every stage to the GDS, with the timing reports at placement and global route that judge the run
all: gds place route

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/pdn.odb
spares: $(BUILD_DIR)/spares.odb
place: $(BUILD_DIR)/reports/place_timing.rpt
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/reports/global_route_timing.rpt $(BUILD_DIR)/detail_route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Synthesis through the flow scripts
$(STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ $(VERILOG_FILES) LANE_COUNT=$(LANE_COUNT) \
	  SYNTH_HIERARCHICAL=$(SYNTH_HIERARCHICAL) SYNTH_HIER_SEPARATOR=$(SYNTH_HIER_SEPARATOR) \
	  ABC_AREA=$(ABC_AREA) ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS) \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" "ADDITIONAL_LIBS=$(ADDITIONAL_LIBS)"

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	rm -rf $(ORFS_WORK)
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  $(ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(BUILD_DIR)/reports
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Own stages, each rerun when the content of its inputs changes
$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/read_libraries.tcl flow/global_connect.tcl \
	  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
	  IO_PAD_WIDTH=$(IO_PAD_WIDTH) IO_PAD_DEPTH=$(IO_PAD_DEPTH) IO_CORNER_SIZE=$(IO_CORNER_SIZE) \
	  IO_OFFSET=$(IO_OFFSET) IO_SUPPLY_GAP=$(IO_SUPPLY_GAP) CORE_PAD_GAP=$(CORE_PAD_GAP) \
	  IO_BONDPAD_SIZE=$(IO_BONDPAD_SIZE) REMOVE_ABC_BUFFERS=$(REMOVE_ABC_BUFFERS) "ADDITIONAL_LEFS=$(ADDITIONAL_LEFS)"

$(STAMPS)/io_fill.hash: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/io_fill.tcl flow/global_connect.tcl

$(STAMPS)/macros.hash: $(BUILD_DIR)/io_fill.odb FORCE
	@$(STAMP) $@ $< flow/macros.tcl flow/read_libraries.tcl \
	  MACRO_CHANNEL_HIST=$(MACRO_CHANNEL_HIST) MACRO_GAP_HIST=$(MACRO_GAP_HIST) \
	  MACRO_CHANNEL_FFT=$(MACRO_CHANNEL_FFT) MACRO_CHANNEL_VITERBI=$(MACRO_CHANNEL_VITERBI) \
	  MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL_MOUTH=$(MACRO_CHANNEL_MOUTH) CAPTURE_WIDTH=$(CAPTURE_WIDTH)

$(STAMPS)/scan.hash: $(BUILD_DIR)/macros.odb FORCE
	@$(STAMP) $@ $< flow/scan.tcl flow/read_libraries.tcl flow/global_connect.tcl

$(STAMPS)/pdn.hash: $(BUILD_DIR)/scan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/read_libraries.tcl flow/global_connect.tcl \
	  PDN_TM1_WIDTH=$(PDN_TM1_WIDTH) PDN_TM2_WIDTH=$(PDN_TM2_WIDTH) PDN_STRAP_PITCH=$(PDN_STRAP_PITCH) \
	  PDN_RING_WIDTH=$(PDN_RING_WIDTH) PDN_MACRO_STRAP_WIDTH=$(PDN_MACRO_STRAP_WIDTH) \
	  PDN_MACRO_STRAP_PITCH=$(PDN_MACRO_STRAP_PITCH)

$(STAMPS)/spares.hash: $(BUILD_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/spares.tcl flow/read_libraries.tcl flow/global_connect.tcl SPARE_PITCH_X=$(SPARE_PITCH_X) \
	  SPARE_PITCH_Y=$(SPARE_PITCH_Y) SPARE_REACH=$(SPARE_REACH) "DONT_USE_CELLS=$(DONT_USE_CELLS)"

$(STAMPS)/global_place.hash: $(BUILD_DIR)/spares.odb FORCE
	@$(STAMP) $@ $< flow/spares.tcl flow/global_place.tcl flow/channels.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
	  $(FLOW_SDC) MACRO_HALO=$(MACRO_HALO) PLACE_DENSITY=$(PLACE_DENSITY) WRAPPER_NET_PINS=$(WRAPPER_NET_PINS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) "ROUTING_LAYER_ADJUSTMENTS=$(ROUTING_LAYER_ADJUSTMENTS)"

$(STAMPS)/scan_stitch.hash: $(BUILD_DIR)/global_place.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.tcl flow/test_clock.tcl flow/global_connect.tcl

$(STAMPS)/detail_place.hash: $(BUILD_DIR)/scan_stitch.odb FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl flow/channels.tcl flow/read_libraries.tcl flow/read_constraints.tcl $(FLOW_SDC)

$(STAMPS)/place_timing.hash: $(BUILD_DIR)/detail_place.odb FORCE
	@$(STAMP) $@ $< flow/report_timing.tcl flow/read_libraries.tcl flow/read_constraints.tcl $(ALL_SDC)

$(STAMPS)/cts.hash: $(BUILD_DIR)/detail_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/clock_sink_moves.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
	  flow/corner_slack.tcl flow/global_connect.tcl $(FLOW_SDC) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	  CLOCK_SINK_MAX_DISTANCE=$(CLOCK_SINK_MAX_DISTANCE) CLOCK_SINK_BUFFER=$(CLOCK_SINK_BUFFER) \
	  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) \
	  "CTS_BUF_LIST=$(CTS_BUF_LIST)" CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) \
	  CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) TNS_END_PERCENT=$(TNS_END_PERCENT) SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) \
	  HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) "DONT_USE_CELLS=$(DONT_USE_CELLS)"

$(STAMPS)/global_route.hash: $(BUILD_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/channels.tcl flow/read_libraries.tcl flow/read_constraints.tcl flow/corner_slack.tcl \
	  flow/repair_slew.tcl flow/global_connect.tcl $(FLOW_SDC) DIODE_CELL=$(DIODE_CELL) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) \
	  CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) "GLOBAL_ROUTE_ADJUSTMENTS=$(GLOBAL_ROUTE_ADJUSTMENTS)" \
	  TNS_END_PERCENT=$(TNS_END_PERCENT) SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) SLEW_MARGIN=$(SLEW_MARGIN)

$(STAMPS)/detail_route.hash: $(BUILD_DIR)/global_route.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl flow/global_connect.tcl "FILL_CELLS=$(FILL_CELLS)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) ROUTE_CORES=$(ROUTE_CORES)

$(STAMPS)/port_bypass_spef.hash: $(BUILD_DIR)/$(ECO_LAST).odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/read_libraries.tcl ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_C_SCALE=$(ECO_C_SCALE_slow)

$(STAMPS)/port_bypass.hash: $(BUILD_DIR)/$(ECO_LAST).odb $(STAMPS)/port_bypass_spef.hash FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) ECO_LAST=$(ECO_LAST) flow/port_bypass.tcl flow/eco_common.tcl flow/read_libraries.tcl \
	  flow/read_constraints.tcl flow/global_connect.tcl $(FLOW_SDC) constraints/func.sdc constraints/test_off.sdc \
	  BYPASS_BUFFER=$(BYPASS_BUFFER) DIODE_CELL=$(DIODE_CELL) \
	  "FILL_CELLS=$(FILL_CELLS)" DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) ROUTE_CORES=$(ROUTE_CORES)

$(STAMPS)/clock_sinks.hash: $(BUILD_DIR)/input_trim.odb FORCE
	@$(STAMP) $@ $< flow/clock_sinks.tcl flow/clock_sink_moves.tcl flow/eco_common.tcl \
	  flow/read_libraries.tcl flow/global_connect.tcl \
	  CLOCK_SINK_MAX_DISTANCE=$(CLOCK_SINK_MAX_DISTANCE) CLOCK_SINK_BUFFER=$(CLOCK_SINK_BUFFER) DIODE_CELL=$(DIODE_CELL) \
	  "FILL_CELLS=$(FILL_CELLS)" DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) ROUTE_CORES=$(ROUTE_CORES)

$(STAMPS)/antenna_buffers.hash: $(BUILD_DIR)/clock_sinks.odb FORCE
	@$(STAMP) $@ $< flow/antenna_buffers.tcl flow/eco_common.tcl flow/read_libraries.tcl flow/global_connect.tcl \
	  ANTENNA_BUFFER=$(ANTENNA_BUFFER) DIODE_CELL=$(DIODE_CELL) \
	  "FILL_CELLS=$(FILL_CELLS)" DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) ROUTE_CORES=$(ROUTE_CORES)

$(STAMPS)/final.hash: $(BUILD_DIR)/$(FINAL_INPUT).odb FORCE
	@$(STAMP) $@ $< FINAL_INPUT=$(FINAL_INPUT) flow/final.tcl flow/read_libraries.tcl flow/read_constraints.tcl flow/corner_slack.tcl $(ALL_SDC)

$(BUILD_DIR)/%.odb: $(STAMPS)/%.hash
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) -log $(LOGS)/$*.log flow/$*.tcl

# Port-to-port paths off the hold delay cells of an input trunk, after the last ECO round, timed on the
# round's database extracted at the slow corner (flow/port_bypass.tcl)
$(BUILD_DIR)/port_bypass_slow.spef: $(STAMPS)/port_bypass_spef.hash
	mkdir -p $(LOGS)
	EXTRACT_INPUT=$(BUILD_DIR)/$(ECO_LAST).odb EXTRACT_SPEF=$@ CORNERS=slow \
	  $(OPENROAD) -log $(LOGS)/port_bypass_extract.log flow/extract.tcl

$(BUILD_DIR)/port_bypass.odb: $(STAMPS)/port_bypass.hash $(BUILD_DIR)/port_bypass_slow.spef
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	BYPASS_INPUT=$(ECO_LAST) BYPASS_OUTPUT=port_bypass BYPASS_SPEF=$(BUILD_DIR)/port_bypass_slow.spef CORNERS=slow \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(LOGS)/port_bypass.log flow/port_bypass.tcl

# Hold delay cells off the input-to-register paths that miss their mission bound, after the port bypass
# stage (flow/input_trim.tcl). The database is extracted at the slow and fast corners, and one session for
# each mode and corner writes the hold slack through every delay cell (flow/input_trim_report.tcl); five
# sessions of two threads run side by side.
TRIM_MODES := func bist jtag shift capture
TRIM_CORNERS := slow fast
TRIM_SLACK := $(foreach corner,$(TRIM_CORNERS),$(foreach mode,$(TRIM_MODES),$(BUILD_DIR)/input_trim_$(mode)_$(corner).txt))
.PRECIOUS: $(STAMPS)/input_trim_spef_%.hash
$(STAMPS)/input_trim_spef_%.hash: $(BUILD_DIR)/port_bypass.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/read_libraries.tcl ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_C_SCALE=$(ECO_C_SCALE_$*)

$(BUILD_DIR)/input_trim_%.spef: $(STAMPS)/input_trim_spef_%.hash
	mkdir -p $(LOGS)
	EXTRACT_INPUT=$(BUILD_DIR)/port_bypass.odb EXTRACT_SPEF=$@ CORNERS=$* \
	  $(OPENROAD) -log $(LOGS)/input_trim_$*_extract.log flow/extract.tcl

$(STAMPS)/input_trim_slack.hash: $(BUILD_DIR)/port_bypass.odb $(foreach corner,$(TRIM_CORNERS),$(BUILD_DIR)/input_trim_$(corner).spef) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/input_trim_report.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
	  $(ALL_SDC) "TRIM_MODES=$(TRIM_MODES)"

$(TRIM_SLACK) &: $(STAMPS)/input_trim_slack.hash
	mkdir -p $(LOGS)
	for corner in $(TRIM_CORNERS); do \
	  pids=""; \
	  for mode in $(TRIM_MODES); do \
	    TRIM_INPUT=port_bypass MODE=$$mode CORNERS=$$corner SPEF=$(BUILD_DIR)/input_trim_$$corner.spef \
	      TRIM_REPORT=$(BUILD_DIR)/input_trim_$${mode}_$$corner.txt \
	      openroad -no_init -no_splash -exit -threads 2 -log $(LOGS)/input_trim_$${mode}_$$corner.log \
	      flow/input_trim_report.tcl > /dev/null & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	done

$(STAMPS)/input_trim.hash: $(BUILD_DIR)/port_bypass.odb $(BUILD_DIR)/input_trim_slow.spef $(TRIM_SLACK) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/input_trim.tcl flow/eco_common.tcl flow/read_libraries.tcl \
	  flow/read_constraints.tcl flow/global_connect.tcl $(FLOW_SDC) constraints/func.sdc constraints/test_off.sdc \
	  TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) DIODE_CELL=$(DIODE_CELL) \
	  "FILL_CELLS=$(FILL_CELLS)" DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) ROUTE_CORES=$(ROUTE_CORES)

$(BUILD_DIR)/input_trim.odb: $(STAMPS)/input_trim.hash
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	TRIM_INPUT=port_bypass TRIM_OUTPUT=input_trim TRIM_SPEF=$(BUILD_DIR)/input_trim_slow.spef \
	  TRIM_SLACK="$(TRIM_SLACK)" CORNERS=slow \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(LOGS)/input_trim.log flow/input_trim.tcl

# Clock sinks far from their leaf buffer, after the input trim stage (flow/clock_sinks.tcl)
$(BUILD_DIR)/clock_sinks.odb: $(STAMPS)/clock_sinks.hash
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	CLOCK_SINK_INPUT=input_trim CLOCK_SINK_OUTPUT=clock_sinks \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(LOGS)/clock_sinks.log flow/clock_sinks.tcl

# Macro inputs that still break the antenna rules after the clock sink stage get a buffer beside them
# (flow/antenna_buffers.tcl)
$(BUILD_DIR)/antenna_buffers.odb: $(STAMPS)/antenna_buffers.hash
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	ANTENNA_BUFFER_INPUT=clock_sinks ANTENNA_BUFFER_OUTPUT=antenna_buffers \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(LOGS)/antenna_buffers.log flow/antenna_buffers.tcl

# Macro outputs over their capacitance limit after the antenna buffer stage get a buffer beside them,
# timed on that stage's database extracted at the slow corner (flow/macro_loads.tcl)
$(STAMPS)/macro_loads_spef.hash: $(BUILD_DIR)/antenna_buffers.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/read_libraries.tcl ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_C_SCALE=$(ECO_C_SCALE_slow)

$(BUILD_DIR)/macro_loads_slow.spef: $(STAMPS)/macro_loads_spef.hash
	mkdir -p $(LOGS)
	EXTRACT_INPUT=$(BUILD_DIR)/antenna_buffers.odb EXTRACT_SPEF=$@ CORNERS=slow \
	  $(OPENROAD) -log $(LOGS)/macro_loads_extract.log flow/extract.tcl

$(STAMPS)/macro_loads.hash: $(BUILD_DIR)/antenna_buffers.odb $(BUILD_DIR)/macro_loads_slow.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/macro_loads.tcl flow/eco_common.tcl flow/read_libraries.tcl \
	  flow/read_constraints.tcl flow/global_connect.tcl $(FLOW_SDC) constraints/func.sdc constraints/test_off.sdc \
	  MACRO_LOAD_BUFFER=$(MACRO_LOAD_BUFFER) DIODE_CELL=$(DIODE_CELL) \
	  "FILL_CELLS=$(FILL_CELLS)" DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) CLOCK_MAX_ROUTING_LAYER=$(CLOCK_MAX_ROUTING_LAYER) ROUTE_CORES=$(ROUTE_CORES)

$(BUILD_DIR)/macro_loads.odb: $(STAMPS)/macro_loads.hash
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	MACRO_LOAD_INPUT=antenna_buffers MACRO_LOAD_OUTPUT=macro_loads MACRO_LOAD_SPEF=$(BUILD_DIR)/macro_loads_slow.spef \
	  CORNERS=slow openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(LOGS)/macro_loads.log flow/macro_loads.tcl

# The detailed router alone gets more threads
$(BUILD_DIR)/detail_route.odb: $(STAMPS)/detail_route.hash
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(LOGS)/detail_route.log flow/detail_route.tcl

# Timing ECO on the routed database, in three rounds. A round extracts its input for each corner, runs
# repair sessions of one corner and one set of constraints each, every session replaying the changes of
# those before it, and one routing session that replays all of them. Each round repairs with the flow
# constraints at the slow corner (slew, setup, hold), the test constraints at the slow corner (hold), then
# both at the fast corner (hold), and routes only the nets it touches. Each later round repairs the routes
# of the one before, whose new nets had only estimated parasitics in the sessions: on the build of commit
# 629fe95 the second round's own view read -0.063 ns of setup where sign-off read -0.429 ns, and a third
# round brought sign-off to -0.163 ns (runs/signoff_fifth.rst). A full reroute in place of the incremental
# one lengthened 22 nets at the history macros three to seven times (runs/eco_rounds.rst).
ECO_EDIT_INPUTS := flow/eco_edit.tcl flow/eco_netlist.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
  flow/corner_slack.tcl flow/repair_slew.tcl $(FLOW_SDC) constraints/test.sdc TNS_END_PERCENT=$(TNS_END_PERCENT) \
  SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
  SLEW_MARGIN=$(SLEW_MARGIN) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
eco_changes = $(foreach session,$(2),$(BUILD_DIR)/$(1)_$(session)_changes.tcl)

# eco_extract round input
define eco_extract
.PRECIOUS: $$(STAMPS)/$(1)_%_spef.hash
$$(STAMPS)/$(1)_%_spef.hash: $$(BUILD_DIR)/$(2).odb FORCE
	@$$(STAMP) $$@ $$< flow/extract.tcl flow/read_libraries.tcl ECO_RCX_RULES=$$(ECO_RCX_RULES) ECO_C_SCALE=$$(ECO_C_SCALE_$$*)

$$(BUILD_DIR)/$(1)_%_input.spef: $$(STAMPS)/$(1)_%_spef.hash
	mkdir -p $$(LOGS)
	EXTRACT_INPUT=$$(BUILD_DIR)/$(2).odb EXTRACT_SPEF=$$@ CORNERS=$$* \
	  $$(OPENROAD) -log $$(LOGS)/$(1)_$$*_extract.log flow/extract.tcl
endef

# eco_session round input corner mode earlier-sessions
define eco_session
$$(STAMPS)/$(1)_$(3)_$(4).hash: $$(BUILD_DIR)/$(2).odb $$(BUILD_DIR)/$(1)_$(3)_input.spef $$(call eco_changes,$(1),$(5)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(ECO_EDIT_INPUTS) ECO_ESTIMATE=$$(ECO_ESTIMATE_$(1))

$$(BUILD_DIR)/$(1)_$(3)_$(4)_changes.tcl: $$(STAMPS)/$(1)_$(3)_$(4).hash
	ECO_MODE=$(4) ECO_ESTIMATE=$$(ECO_ESTIMATE_$(1)) ECO_PRIOR="$$(call eco_changes,$(1),$(5))" ECO_SPEF=$$(BUILD_DIR)/$(1)_$(3)_input.spef ECO_CHANGES=$$@ \
	  CORNERS=$(3) ECO_INPUT=$(2) $$(OPENROAD) -log $$(LOGS)/$(1)_$(3)_$(4)_edit.log flow/eco_edit.tcl
endef

# eco_route round input sessions
define eco_route
$$(STAMPS)/$(1).hash: $$(BUILD_DIR)/$(2).odb $$(call eco_changes,$(1),$(3)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/eco_route.tcl flow/eco_common.tcl flow/eco_netlist.tcl flow/read_libraries.tcl \
	  flow/global_connect.tcl DIODE_CELL=$$(DIODE_CELL) "FILL_CELLS=$$(FILL_CELLS)" \
	  DETAILED_ROUTE_END_ITERATION=$$(DETAILED_ROUTE_END_ITERATION) MIN_ROUTING_LAYER=$$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$$(MAX_ROUTING_LAYER) CLOCK_MIN_ROUTING_LAYER=$$(CLOCK_MIN_ROUTING_LAYER) \
	  CLOCK_MAX_ROUTING_LAYER=$$(CLOCK_MAX_ROUTING_LAYER) ROUTE_CORES=$$(ROUTE_CORES)

$$(BUILD_DIR)/$(1).odb: $$(STAMPS)/$(1).hash
	ECO_CHANGES="$$(call eco_changes,$(1),$(3))" CORNERS=slow ECO_INPUT=$(2) ECO_OUTPUT=$(1) \
	  openroad -no_init -no_splash -exit -threads $$(ROUTE_CORES) -log $$(LOGS)/$(1)_route.log flow/eco_route.tcl
endef

# eco_round round input: extraction, the four sessions in their order and the incremental route
eco_round = $(eval $(call eco_extract,$(1),$(2))) \
  $(eval $(call eco_session,$(1),$(2),slow,flow,)) \
  $(eval $(call eco_session,$(1),$(2),slow,test,slow_flow)) \
  $(eval $(call eco_session,$(1),$(2),fast,flow,slow_flow slow_test)) \
  $(eval $(call eco_session,$(1),$(2),fast,test,slow_flow slow_test fast_flow)) \
  $(eval $(call eco_route,$(1),$(2),slow_flow slow_test fast_flow fast_test))

$(call eco_round,eco,detail_route)
$(call eco_round,eco2,eco)
$(call eco_round,eco3,eco2)

# GDS from the final database: DEF, stream with every cell layout merged, seal ring, then fill
GDS_DIR := $(BUILD_DIR)/gds
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

$(STAMPS)/gds.hash: $(BUILD_DIR)/final.odb FORCE
	@$(STAMP) $@ $< flow/gds.tcl flow/gds.py flow/seal_ring.py flow/fill.py

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.hash
	mkdir -p $(GDS_DIR) $(LOGS)
	$(OPENROAD) -log $(LOGS)/gds_def.log flow/gds.tcl
	$(PYTHON_EXE) flow/gds.py --def $(GDS_DIR)/final.def --out $(GDS_DIR)/streamed.gds --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(GDS_LEFS) --gds $(GDS_LAYOUTS)
	$(PYTHON_EXE) flow/seal_ring.py --gds $(GDS_DIR)/streamed.gds --out $(GDS_DIR)/sealed.gds --top $(DESIGN_NAME) \
	  --work $(GDS_DIR)
	$(PYTHON_EXE) flow/fill.py --gds $(GDS_DIR)/sealed.gds --out $@ --top $(DESIGN_NAME) --threads $(NUM_CORES)

# The filler check must fail on a supply pad that abuts its neighbour, and refill a ring without fillers
check-io-fill-bad: $(BUILD_DIR)/floorplan.odb
	CHECK_DB=$< GAPS_DB=$(BUILD_DIR)/io_fill_gaps.odb ABUT_DB=$(BUILD_DIR)/io_fill_abut.odb \
	  $(OPENROAD) -log $(LOGS)/io_fill_bad.log tests/cases/io_fill_bad.tcl
	IO_FILL_INPUT=$(BUILD_DIR)/io_fill_gaps.odb IO_FILL_OUTPUT=$(BUILD_DIR)/io_fill_refilled.odb \
	  $(OPENROAD) -log $(LOGS)/io_fill_gaps.log flow/io_fill.tcl
	if IO_FILL_INPUT=$(BUILD_DIR)/io_fill_abut.odb IO_FILL_OUTPUT=$(BUILD_DIR)/io_fill_abut_out.odb \
	  $(OPENROAD) -log $(LOGS)/io_fill_abut.log flow/io_fill.tcl; then \
	  echo "io_fill passed an abutting supply pad"; exit 1; \
	else echo "io_fill failed the abutting supply pad as expected"; fi

# The stream must fail on a DEF whose via the reader cannot resolve
check-gds-via-bad:
	mkdir -p $(BUILD_DIR)
	$(PYTHON_EXE) flow/gds.py --def tests/cases/gds_via.def --out $(BUILD_DIR)/gds_via.gds \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(GDS_LEFS) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
	if $(PYTHON_EXE) flow/gds.py --def tests/cases/gds_via.def --out $(BUILD_DIR)/gds_via_bad.gds \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds; then \
	  echo "gds.py passed a lost via"; exit 1; \
	else echo "gds.py failed the lost via as expected"; fi

# Timing at placement, one session a mode
REPORT_MODES := func bist jtag shift capture
$(BUILD_DIR)/reports/place_timing.rpt: $(STAMPS)/place_timing.hash
	for mode in $(REPORT_MODES); do \
	  MODE=$$mode CORNERS=slow $(OPENROAD) -log $(LOGS)/place_timing_$$mode.log flow/report_timing.tcl \
	    > $(BUILD_DIR)/reports/place_timing_$$mode.rpt || exit 1; \
	done
	grep -h -A3 "^Mode" $(BUILD_DIR)/reports/place_timing_*.rpt > $@
	cat $@

# Timing at global route, the main modes at the slow corner
ROUTE_MODES := func bist
$(BUILD_DIR)/reports/global_route_timing.rpt: $(BUILD_DIR)/global_route.odb
	for mode in $(ROUTE_MODES); do \
	  STAGE=global_route MODE=$$mode CORNERS=slow $(OPENROAD) -log $(LOGS)/global_route_timing_$$mode.log \
	    flow/report_timing.tcl > $(BUILD_DIR)/reports/global_route_timing_$$mode.rpt || exit 1; \
	done
	grep -h -A3 "^Mode" $(BUILD_DIR)/reports/global_route_timing_*.rpt > $@
	cat $@

# Timing of the final database in every mode, one session a mode and corner
FINAL_CORNERS := slow fast
final-timing: $(BUILD_DIR)/final.odb
	for mode in $(REPORT_MODES); do \
	  for corner in $(FINAL_CORNERS); do \
	    STAGE=final MODE=$$mode CORNERS=$$corner $(OPENROAD) -log $(LOGS)/final_timing_$${mode}_$$corner.log \
	      flow/report_timing.tcl > $(BUILD_DIR)/reports/final_timing_$${mode}_$$corner.rpt || exit 1; \
	  done; \
	done
	grep -h -A3 "^Mode" $(BUILD_DIR)/reports/final_timing_*.rpt | tee $(BUILD_DIR)/reports/final_timing.rpt

# Continuous integration: flow through global placement, then its own checks
CHECK_MODES := flow func bist jtag shift capture
ci: $(BUILD_DIR)/global_place.odb
	for mode in $(CHECK_MODES); do \
	  CHECK_DB=$< MODE=$$mode CORNERS=slow $(OPENROAD) -log $(LOGS)/check_constraints_$$mode.log \
	    flow/check_constraints.tcl || exit 1; \
	done
	CHECK_DB=$< $(OPENROAD) -log $(LOGS)/check_layout.log flow/check_layout.tcl
	CHECK_DB=$< $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/detail_place.odb
	CHECK_DB=$< $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Scan chains of the latest database, against the stitch report
SCAN_DB ?= $(BUILD_DIR)/detail_place.odb
check-scan: $(SCAN_DB)
	CHECK_DB=$< SCAN_REPORT=$(BUILD_DIR)/reports/scan_chains.rpt $(OPENROAD) -log $(LOGS)/check_scan.log \
	  scripts/check_scan.tcl

# The floorplan check must fail on a database with a misplaced pad, a turned macro and spare groups missing,
# and name the spare count, mix and spread among its failures
check-floorplan-bad: $(BUILD_DIR)/global_place.odb
	CHECK_DB=$< BAD_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) -log $(LOGS)/floorplan_bad.log tests/cases/floorplan_bad.tcl
	if CHECK_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) -log $(LOGS)/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep -q "FAIL .* spare groups, planned" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL spare group .* has 0 xor2, planned 1" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL spare spread" $(LOGS)/check_floorplan_bad.log
	echo "check_floorplan failed the bad floorplan as expected"

# The stitching stage and the chain check must both stop on clock gates whose test enable takes test_mode
SCAN_GATE_BAD := $(BUILD_DIR)/bad/gate_enable
scan-gate-bad: $(BUILD_DIR)/global_place.odb $(SCAN_DB)
	mkdir -p $(SCAN_GATE_BAD)/reports $(LOGS)
	CHECK_DB=$< BAD_DB=$(SCAN_GATE_BAD)/global_place.odb $(OPENROAD) -log $(LOGS)/gate_enable_bad.log \
	  tests/cases/gate_enable_bad.tcl
	! BUILD_DIR=$(SCAN_GATE_BAD) $(OPENROAD) flow/scan_stitch.tcl > $(SCAN_GATE_BAD)/scan_stitch.log 2>&1
	grep -q "test enable of clock gate .* not from the scan_en pad alone" $(SCAN_GATE_BAD)/scan_stitch.log
	CHECK_DB=$(SCAN_DB) BAD_DB=$(SCAN_GATE_BAD)/stitched.odb $(OPENROAD) -log $(LOGS)/gate_enable_bad_stitched.log \
	  tests/cases/gate_enable_bad.tcl
	! CHECK_DB=$(SCAN_GATE_BAD)/stitched.odb $(OPENROAD) -log $(SCAN_GATE_BAD)/check_scan.log scripts/check_scan.tcl
	grep -q "FAIL: clock gate .* not the scan_en pad alone" $(SCAN_GATE_BAD)/check_scan.log
	echo "the stitching stage and the chain check stopped on the clock gates as expected"

picture: $(BUILD_DIR)/detail_place.odb
	$(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl
	klayout -zz -r flow/picture.py -rd shapes_file=$(BUILD_DIR)/reports/place_shapes.txt \
	  -rd png_file=runs/placement.png

# Routed layout picture, the signal metals of the sealed GDS before fill
layout-picture: $(BUILD_DIR)/final.gds
	klayout -zz -r flow/layout_picture.py -rd gds_file=$(GDS_DIR)/sealed.gds \
	  -rd lyp_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png_file=runs/layout.png

# Hand-off views of the final build: the signed-off stream, abstract, netlists, and timing views by corner
# (Liberty in func mode, SPEF) and by mode (SDC). Each timing view is written in a session of its own.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist jtag shift capture
HANDOFF_TEXT_VIEWS := $(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_VIEWS := $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME)_pg.v $(HANDOFF_TEXT_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).spef)
HANDOFF_SCRIPT := flow/handoff.tcl flow/corner_libraries.tcl flow/read_constraints.tcl

TEST_PINS_TABLES := $(addprefix $(HANDOFF_DIR)/,test_pins_pads.inc test_pins_chains.inc)

.PHONY: handoff handoff-commit handoff-check handoff-check-bad test-pins host-bus-table check-spi-read \
  check-spi-read-build check-spi-read-bad
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(TEST_PINS_TABLES)

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(BUILD_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT)
	mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=netlist HANDOFF_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/handoff_netlist.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_pg.v: $(BUILD_DIR)/final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/final_pg.v $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT)
	mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/handoff_lef.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT)
	mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=spef HANDOFF_CORNER=$* HANDOFF_OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/handoff_spef_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_SCRIPT) flow/handoff_host.sdc $(ALL_SDC)
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/handoff_liberty_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT) $(ALL_SDC)
	mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/handoff_sdc_$*.log flow/handoff.tcl

# Test pin map tables for doc/test_pins.rst, from the final database and the stitch report
$(TEST_PINS_TABLES) &: $(BUILD_DIR)/final.odb $(BUILD_DIR)/reports/scan_chains.rpt scripts/test_pins.tcl
	mkdir -p $(HANDOFF_DIR) $(LOGS)
	TEST_PINS_DB=$(BUILD_DIR)/final.odb SCAN_REPORT=$(BUILD_DIR)/reports/scan_chains.rpt TEST_PINS_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(LOGS)/test_pins.log scripts/test_pins.tcl

test-pins: $(TEST_PINS_TABLES)
	cp $^ doc/

# Copy the small text views and the pin map tables into the repository, where sign-off compares them with
# the built ones
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT_VIEWS)) test-pins
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT_VIEWS)) handoff/

# Rows of the host bus table in doc/integration.rst, from the committed Liberty views at the 10 pF board
# load and a host period of four core periods
host-bus-table:
	python3 scripts/host_bus_table.py 10 $(shell python3 -c "print(4 * $(ABC_CLOCK_PERIOD_IN_PS) / 1000)") \
	  $(foreach corner,$(HANDOFF_CORNERS),handoff/$(DESIGN_NAME)_$(corner).lib)

# SPI read timing at the pins from the slow Liberty view, against the bounds of the mission constraints: the
# committed view in CI, the build's own view among the own checks
check-spi-read:
	python3 scripts/check_spi_read.py constraints/mission.sdc handoff/$(DESIGN_NAME)_slow_1p08V_125C.lib

check-spi-read-build: $(HANDOFF_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.lib
	python3 scripts/check_spi_read.py constraints/mission.sdc $<

check-spi-read-bad:
	status=0; out=$$(python3 scripts/check_spi_read.py constraints/mission.sdc tests/cases/spi_read_bad.lib) || status=$$?; \
	echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q "^SPI READ CHECK FAIL: falling SCLK to MISO .*, eighth rising SCLK"

# Read every view back in the tool that uses it, and compare its slack in every mode and corner, and the
# output slack of the host bus timed from each Liberty view, with the figures of a whole sign-off run
HANDOFF_REFERENCE ?= $(SIGNOFF_OUT)/whole/report.json
HANDOFF_JOBS ?= 4
HANDOFF_CHECK = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) HANDOFF_JOBS=$(HANDOFF_JOBS) \
  tclsh scripts/handoff_check.tcl
handoff-check: handoff
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODES="$(HANDOFF_MODES)" $(HANDOFF_CHECK)

# The read-back must fail on a Liberty view with a wrong arc, on one with host_clk on the wrong clk_core edge and on
# a truncated SPEF, timing func mode alone
HANDOFF_BAD_DIR := $(BUILD_DIR)/handoff_bad
handoff-check-bad: handoff
	tests/cases/handoff_bad.sh $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	if HANDOFF_DIR=$(HANDOFF_BAD_DIR) HANDOFF_MODES=func $(HANDOFF_CHECK) > $(LOGS)/handoff_check_bad.log 2>&1; then \
	  cat $(LOGS)/handoff_check_bad.log; echo "handoff_check passed bad views"; exit 1; \
	fi
	cat $(LOGS)/handoff_check_bad.log
	grep -q "liberty typ_1p20V_25C has other arcs" $(LOGS)/handoff_check_bad.log
	grep -q "host bus fast_1p32V_m40C: setup slack of host_" $(LOGS)/handoff_check_bad.log
	grep -q -E "func slow_1p08V_125C: [0-9]+ drivers without parasitics|timing:func:slow_1p08V_125C did not finish" \
	  $(LOGS)/handoff_check_bad.log
	echo "handoff_check failed the three bad views as expected"

# Run an OpenROAD script of your own with the flow's settings
run:
	$(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Project test: sign-off's function checks, the model vectors, the flow through placement and its checks
SIGNOFF_CONFIG := signoff/cashew_rx.toml
SIGNOFF_OUT := build/signoff
TEST_CHECK_STEPS := test-vectors test-size-split-bad check-spi-read check-spi-read-bad test-function
TEST_FLOW_STEPS := test-flow test-floorplan-bad test-early
TEST_STEPS := $(TEST_CHECK_STEPS) $(TEST_FLOW_STEPS)

.PHONY: test test-checks test-flow-steps $(TEST_STEPS)
# Run each step of a list, go on past a failure, and count the results
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
done; \
echo "$(2)$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# The function checks read only the RTL and the bench, so they run beside the flow steps. Each group writes
# its own log, printed when both have ended; the test passes only when both groups pass.
test:
	@mkdir -p $(LOGS)
	@$(MAKE) --no-print-directory test-checks > $(LOGS)/test_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory test-flow-steps > $(LOGS)/test_flow.log 2>&1 & flow=$$!; \
	wait $$checks; checks_status=$$?; wait $$flow; flow_status=$$?; \
	cat $(LOGS)/test_checks.log $(LOGS)/test_flow.log; \
	echo "checks group exit $$checks_status, flow group exit $$flow_status"; \
	test $$checks_status -eq 0 && test $$flow_status -eq 0

test-checks:
	$(call run_steps,$(TEST_CHECK_STEPS),checks group: )

test-flow-steps:
	$(call run_steps,$(TEST_FLOW_STEPS),flow group: )

# Logic cells by unit for doc/spec.rst, from the build's synthesis statistics
SIZE_SPLIT_BUILD ?= commit $(shell git rev-parse --short HEAD)
size-split: $(BUILD_DIR)/1_synth.v
	python3 scripts/size_split.py $(BUILD_DIR)/reports/synth_stat.txt doc/size_split.inc "$(SIZE_SPLIT_BUILD)"

test-size-split-bad:
	mkdir -p $(BUILD_DIR)
	! python3 scripts/size_split.py tests/cases/synth_stat_bad.txt $(BUILD_DIR)/size_split_bad.inc bad

test-vectors:
	python3 model/check_cases.py

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

test-flow: ci

test-floorplan-bad: check-floorplan-bad

test-early: $(BUILD_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# RTL equivalence of the modules changed for the FFT and Viterbi control copies, against the release 1.2 RTL.
# The decoder's new hold inputs are tied to its rx_hold, and rx_core keeps its unchanged units as black boxes.
EQUIV_BASE ?= 5f67089
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_TIES := $(foreach port,step_hold trace_hold byte_hold port_hold,-t $(port)=rx_hold)
EQUIV_UNITS := $(foreach module,rx_clocks rx_capture rx_correlator rx_detector rx_demod rx_demapper rx_host rx_spi_regs \
  rx_tap rx_mbist rx_sram_2p512x32 rx_sram_1p256x64 rx_sram_1p256x32,-b $(module))
.PHONY: equiv-rtl equiv-rtl-bad
equiv-rtl:
	EQUIV_DIR=$(EQUIV_DIR) scripts/equiv_rtl.sh $(EQUIV_BASE) rx_fft
	EQUIV_DIR=$(EQUIV_DIR) scripts/equiv_rtl.sh $(EQUIV_TIES) $(EQUIV_BASE) rx_viterbi
	EQUIV_DIR=$(EQUIV_DIR) scripts/equiv_rtl.sh $(EQUIV_UNITS) $(EQUIV_BASE) rx_core

# The proof must fail on an FFT with one read field on the wrong bank and on a core whose decoder byte
# registers take the hold a cycle early
EQUIV_BAD := $(BUILD_DIR)/equiv_bad
equiv-rtl-bad:
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)/fft $(EQUIV_BAD)/core
	cp rtl/*.sv $(EQUIV_BAD)/fft/
	cp rtl/*.sv $(EQUIV_BAD)/core/
	sed -i 's/assign y_im = y_bank\[0\] ? buf_dout\[0\]\[15:0\] : buf_dout\[1\]\[15:0\];/assign y_im = y_bank[0] ? buf_dout[1][15:0] : buf_dout[0][15:0];/' \
	  $(EQUIV_BAD)/fft/rx_fft.sv
	sed -i 's/\.byte_hold      (hold_viterbi\[3\]),/.byte_hold      (rx_hold),/' $(EQUIV_BAD)/core/rx_core.sv
	! cmp -s rtl/rx_fft.sv $(EQUIV_BAD)/fft/rx_fft.sv
	! cmp -s rtl/rx_core.sv $(EQUIV_BAD)/core/rx_core.sv
	! EQUIV_DIR=$(EQUIV_BAD)/fft_proof scripts/equiv_rtl.sh -g $(EQUIV_BAD)/fft $(EQUIV_BASE) rx_fft
	grep -q "Unproven .*y_im_gold" $(EQUIV_BAD)/fft_proof/rx_fft/equiv.log
	! EQUIV_DIR=$(EQUIV_BAD)/core_proof scripts/equiv_rtl.sh -g $(EQUIV_BAD)/core $(EQUIV_UNITS) $(EQUIV_BASE) rx_core
	grep -q "Unproven .*u_viterbi.byte_value_gold" $(EQUIV_BAD)/core_proof/rx_core/equiv.log
	echo "equiv_rtl failed both bad designs as expected"

# The project's own checks beside sign-off, on the final netlist and the tree database
OWN_NETLIST ?= $(BUILD_DIR)/final.v
OWN_CHECKS := bist-sim bist-fault-sim bist-status-sim xprop-sim scan-sim clock-figures check-scan-final detect-latency \
  detect-latency-netlist check-bond-pads check-slew macro-antennas check-spi-read-build
SIM_CHECKS := scan-sim bist-sim bist-fault-sim xprop-sim detect-latency detect-latency-netlist
.PHONY: own-checks own-checks-bad bist-status-sim-bad sim-results signoff release path-table path-table-place $(OWN_CHECKS)

bist-sim: $(OWN_NETLIST)
	BIST_DIR=$(BUILD_DIR)/bist_sim scripts/bist_sim.sh $<

# Planted macro faults, each of which BIST_STATUS must report at its result and first failing address
BIST_BAD_WORD := 165
bist-fault-sim: $(OWN_NETLIST)
	BIST_DIR=$(BUILD_DIR)/bist_stuck_bit BIST_PLUSARGS="+fail_result=19 +fail_address=0" \
	  scripts/bist_sim.sh $< tests/cases/bist_bad_stuck_bit.v
	BIST_DIR=$(BUILD_DIR)/bist_bad_word \
	  BIST_PLUSARGS="+fault_address=$(BIST_BAD_WORD) +fail_result=19 +fail_address=$(BIST_BAD_WORD)" \
	  scripts/bist_sim.sh $< tests/cases/bist_bad_word.v

# BIST_STATUS polled over the TAP on the RTL, with synchronizers that resolve one edge late at random
bist-status-sim:
	BIST_STATUS_DIR=$(BUILD_DIR)/bist_status scripts/bist_status_sim.sh

xprop-sim: $(OWN_NETLIST)
	XPROP_DIR=$(BUILD_DIR)/xprop scripts/xprop_sim.sh $<

scan-sim: $(OWN_NETLIST)
	scripts/scan_sim.sh $< $(BUILD_DIR)/reports/scan_chains.rpt $(BUILD_DIR)/scan_sim

clock-figures: $(BUILD_DIR)/final.odb
	CHECK_DB=$< SPEF=$(BUILD_DIR)/final.spef CORNERS=slow $(OPENROAD) -log $(LOGS)/clock_figures.log scripts/clock_figures.tcl

# The ten worst setup paths of func and bist at the slow corner and the five worst hold paths at the fast corner,
# with their stages and place, on the parasitics of a whole sign-off run
PATH_PARASITICS ?= $(SIGNOFF_OUT)/whole/parasitics
path-table: $(BUILD_DIR)/final.odb
	for mode in func bist; do \
	  CHECK_DB=$< SPEF=$(PATH_PARASITICS)/slow_1p08V_125C.spef MODE=$$mode CORNERS=slow PATH_DELAY=max PATH_COUNT=10 \
	    $(OPENROAD) -log $(LOGS)/path_table_$${mode}_setup.log scripts/path_table.tcl || exit 1; \
	  CHECK_DB=$< SPEF=$(PATH_PARASITICS)/fast_1p32V_m40C.spef MODE=$$mode CORNERS=fast PATH_DELAY=min PATH_COUNT=5 \
	    $(OPENROAD) -log $(LOGS)/path_table_$${mode}_hold.log scripts/path_table.tcl || exit 1; \
	done

# The same table on the detailed placement with estimated parasitics and ideal core clocks, for a trial
# before the tree (PLACE_PATH_COUNT paths a mode)
PLACE_PATH_COUNT ?= 10
path-table-place: $(BUILD_DIR)/detail_place.odb
	for mode in func bist; do \
	  CHECK_DB=$< PARASITICS=placement MODE=$$mode CORNERS=slow PATH_DELAY=max PATH_COUNT=$(PLACE_PATH_COUNT) \
	    $(OPENROAD) -log $(LOGS)/path_table_place_$${mode}.log scripts/path_table.tcl || exit 1; \
	done

# The bond pads of the output pads stand in for sign-off's listed pad pins on the board load
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_CORNER_LIBS := $(addprefix $(IO_LIB_DIR)/sg13g2_io_,slow_1p08V_3p0V_125C.lib typ_1p2V_3p3V_25C.lib fast_1p32V_3p6V_m40C.lib)
check-bond-pads: $(HANDOFF_DIR)/$(DESIGN_NAME).v
	python3 scripts/check_bond_pads.py $< constraints/mission.sdc $(IO_CORNER_LIBS)

# Every pin but the bond pads and the pads' own pins within its slew limit at the slow corner, on the final
# database extracted as the ECO rounds extract it. Sign-off's slew items are pending whole on the bond pads' row.
$(STAMPS)/final_slow_check.hash: $(BUILD_DIR)/final.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/read_libraries.tcl CORNERS=slow

$(BUILD_DIR)/final_slow_check.spef: $(STAMPS)/final_slow_check.hash
	EXTRACT_INPUT=$(BUILD_DIR)/final.odb EXTRACT_SPEF=$@ CORNERS=slow $(OPENROAD) -log $(LOGS)/final_slow_extract.log flow/extract.tcl

check-slew: $(BUILD_DIR)/final_slow_check.spef
	CHECK_DB=$(BUILD_DIR)/final.odb SPEF=$< CORNERS=slow $(OPENROAD) -log $(LOGS)/check_slew.log scripts/check_slew.tcl

check-scan-final: $(BUILD_DIR)/final.odb
	$(MAKE) --no-print-directory check-scan SCAN_DB=$<

detect-latency:
	LATENCY_DIR=$(BUILD_DIR)/detect_latency scripts/detect_latency.sh

detect-latency-netlist: $(OWN_NETLIST)
	LATENCY_DIR=$(BUILD_DIR)/detect_latency_netlist scripts/detect_latency.sh -n $<

# Antennas across macro edges, from the drawn layout with each diode counted from the metal level that joins
# it. The deck takes about half an hour.
macro-antennas: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb
	CHECK_DB=$(BUILD_DIR)/final.odb ANTENNA_THREADS=$(NUM_CORES) \
	  scripts/macro_antennas.sh $< $(BUILD_DIR)/macro_antennas $(DESIGN_NAME)

own-checks:
	$(call run_steps,$(OWN_CHECKS),own checks: )

sim-results:
	MAKE="$(MAKE)" scripts/sim_results.sh $(BUILD_DIR)/reports/sim_results.txt $(abspath $(OWN_NETLIST)) $(LOGS) \
	  $(SIM_CHECKS)

# Each own check must fail on its bad input
own-checks-bad: $(OWN_NETLIST) $(BUILD_DIR)/cts.odb $(BUILD_DIR)/final_slow_check.spef
	mkdir -p $(BUILD_DIR)/bad
	! CHECK_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final_slow_check.spef EXTRA_SDC=tests/cases/slew_bad.sdc CORNERS=slow \
	  $(OPENROAD) -log $(BUILD_DIR)/bad/check_slew.log scripts/check_slew.tcl
	grep -q "^SLEW CHECK FAIL: .* pins over their slew limit" $(BUILD_DIR)/bad/check_slew.log
	! python3 scripts/check_bond_pads.py tests/cases/bond_pads_bad.v constraints/mission.sdc $(IO_CORNER_LIBS)
	$(MAKE) --no-print-directory check-spi-read-bad
	awk -v cell=RM_IHPSG13_2P_512x32_c2_bm_bist -v 'instance=g_hist[5]' -v pin=B_BIST_WEN -v "value=1'b0" \
	  -f tests/cases/cut_pin.awk $(OWN_NETLIST) > $(BUILD_DIR)/bad/bist_cut.v
	! BIST_DIR=$(BUILD_DIR)/bad/bist scripts/bist_sim.sh $(BUILD_DIR)/bad/bist_cut.v
	! BIST_DIR=$(BUILD_DIR)/bad/bist BIST_PLUSARGS="+fail_result=19 +fail_address=0" \
	  scripts/bist_sim.sh $(BUILD_DIR)/bad/bist_cut.v
	grep "planted fault at 0" $(BUILD_DIR)/bad/bist/run.log
	awk -v 'cell=sg13g2_sdfrbpq_[0-9]' -v instance=u_host/det_in_ -v stages=4 -f tests/cases/delay_pin.awk \
	  $(OWN_NETLIST) > $(BUILD_DIR)/bad/detect_delay.v
	! LATENCY_DIR=$(BUILD_DIR)/bad/detect_latency scripts/detect_latency.sh -n $(BUILD_DIR)/bad/detect_delay.v alldetect
	grep "^DETECT LATENCY FAIL: .* core cycles against 16" $(BUILD_DIR)/bad/detect_latency/alldetect.log
	awk -v 'cell=sg13g2_sdfrbpq_[0-9]' -v 'instance=divider[1]$$_DFF' -v pin=RESET_B -v "value=1'b1" \
	  -f tests/cases/cut_pin.awk $(OWN_NETLIST) > $(BUILD_DIR)/bad/xprop_cut.v
	! XPROP_DIR=$(BUILD_DIR)/bad/xprop scripts/xprop_sim.sh $(BUILD_DIR)/bad/xprop_cut.v
	CHECK_DB=$(BUILD_DIR)/cts.odb BAD_DB=$(BUILD_DIR)/bad/clock_bad.odb $(OPENROAD) -log $(LOGS)/clock_bad.log \
	  tests/cases/clock_bad.tcl
	! CHECK_DB=$(BUILD_DIR)/bad/clock_bad.odb CORNERS=slow $(OPENROAD) -log $(LOGS)/clock_figures_bad.log \
	  scripts/clock_figures.tcl
	$(PYTHON_EXE) tests/cases/antenna_bad.py --out $(BUILD_DIR)/bad/antenna_bad.gds
	status=0; ANTENNA_THREADS=1 scripts/macro_antennas.sh $(BUILD_DIR)/bad/antenna_bad.gds $(BUILD_DIR)/bad/antenna \
	  antenna_bad > $(BUILD_DIR)/bad/antenna.log 2>&1 || status=$$?; \
	cat $(BUILD_DIR)/bad/antenna.log; \
	test $$status -ne 0 && grep -q "^MACRO ANTENNAS FAIL: 2 nets over" $(BUILD_DIR)/bad/antenna.log
	! scripts/macro_antennas.sh $(BUILD_DIR)/bad/missing.gds $(BUILD_DIR)/bad/antenna_missing
	$(MAKE) --no-print-directory bist-status-sim-bad
	echo "every own check failed its bad input as expected"

# The RTL of commit a948872, whose TAP takes busy and done through separate synchronizers and qualifies the
# results on a done that a core reset does not clear
BIST_STATUS_BAD_COMMIT := a948872
bist-status-sim-bad:
	rm -rf $(BUILD_DIR)/bad/bist_status_rtl
	mkdir -p $(BUILD_DIR)/bad/bist_status_rtl
	git archive $(BIST_STATUS_BAD_COMMIT) rtl | tar -x -C $(BUILD_DIR)/bad/bist_status_rtl
	! BIST_STATUS_DIR=$(BUILD_DIR)/bad/bist_status scripts/bist_status_sim.sh -r $(BUILD_DIR)/bad/bist_status_rtl/rtl
	grep -q "FAULT rst_n .* before the capture: busy 0 done 1" $(BUILD_DIR)/bad/bist_status/run.log

# Rebuild the chip to GDS and its hand-off views, then run the whole sign-off, the own checks and the
# read-back of the views against the whole run
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff: all handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/whole || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# The release run: every check under the release bars, with nothing open allowed. It reads the same build
# as the whole run and compares its figures with runs/signoff.csv, so it follows a whole run made with
# SIGNOFF_FLAGS=--record (signoff refuses --record with --release).
release: all handoff
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release

# Each ECO round's timing of its input database, against a sign-off run on that database. The sign-off run of
# a round reads a folder laid out as a build whose final database is the round's input, and times it alone
# (--only slack). The round's side reads the round's own SPEF over its own estimate, as its repair sessions
# do, in every sign-off mode at the slow and fast corners. Every difference must stay within 2% of the core
# period, and every loaded net must carry the SPEF's parasitics.
ECO_CHECK_DIR := $(BUILD_DIR)/eco_check
ECO_ROUND_INPUTS := eco:detail_route eco2:eco eco3:eco2
ECO_CHECK = ECO_CHECK_DIR=$(ECO_CHECK_DIR) ECO_CHECK_JOBS=$(NUM_CORES) tclsh scripts/eco_round_check.tcl

# eco_check_signoff round input
define eco_check_signoff
$$(ECO_CHECK_DIR)/$(1)/so/report.json: $$(BUILD_DIR)/$(2).odb $$(BUILD_DIR)/1_synth.v $$(SIGNOFF_CONFIG) $$(ALL_SDC)
	rm -rf $$(ECO_CHECK_DIR)/$(1)
	mkdir -p $$(ECO_CHECK_DIR)/$(1)
	cp $$(BUILD_DIR)/$(2).odb $$(ECO_CHECK_DIR)/$(1)/final.odb
	cp $$(BUILD_DIR)/1_synth.v $$(ECO_CHECK_DIR)/$(1)/1_synth.v
	signoff run $$(SIGNOFF_CONFIG) --only slack -j $$(SIGNOFF_JOBS) -D build=$$(ECO_CHECK_DIR)/$(1) \
	  --out $$(ECO_CHECK_DIR)/$(1)/so > $$(ECO_CHECK_DIR)/$(1)/signoff.log 2>&1 || \
	  echo "sign-off of $(2).odb for round $(1) ended with status $$$$?, its misses are compared below"
	tail -n 3 $$(ECO_CHECK_DIR)/$(1)/signoff.log
	test -s $$@
endef
$(foreach pair,$(ECO_ROUND_INPUTS),$(eval $(call eco_check_signoff,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

ECO_CHECK_ROUNDS = $(foreach pair,$(ECO_ROUND_INPUTS),$(word 1,$(subst :, ,$(pair))))
ECO_CHECK_SPEFS = $(foreach round,$(ECO_CHECK_ROUNDS),$(BUILD_DIR)/$(round)_slow_input.spef $(BUILD_DIR)/$(round)_fast_input.spef)

.PHONY: eco-round-check eco-round-check-bad
eco-round-check: $(foreach round,$(ECO_CHECK_ROUNDS),$(ECO_CHECK_DIR)/$(round)/so/report.json) $(ECO_CHECK_SPEFS)
	ECO_CHECK_ROUNDS="$(ECO_ROUND_INPUTS)" ECO_CHECK_MODES="$(HANDOFF_MODES)" \
	  ECO_CHECK_CORNERS="slow_1p08V_125C fast_1p32V_m40C" $(ECO_CHECK)

# The check must fail when the second round reads the first round's SPEF, extracted before the first round
# routed its changes, in func mode at the slow corner
eco-round-check-bad: $(ECO_CHECK_DIR)/eco2/so/report.json $(BUILD_DIR)/eco_slow_input.spef
	mkdir -p $(LOGS)
	if ECO_CHECK_ROUNDS=eco2:eco ECO_CHECK_MODES=func ECO_CHECK_CORNERS=slow_1p08V_125C \
	    ECO_CHECK_SPEF=$(BUILD_DIR)/eco_slow_input.spef $(ECO_CHECK) > $(LOGS)/eco_round_check_bad.log 2>&1; then \
	  cat $(LOGS)/eco_round_check_bad.log; echo "eco_round_check passed the wrong SPEF"; exit 1; \
	fi
	cat $(LOGS)/eco_round_check_bad.log
	grep -q "eco2 func slow_1p08V_125C: [0-9]* loaded nets without parasitics from the SPEF" $(LOGS)/eco_round_check_bad.log
	echo "eco_round_check failed the wrong SPEF as expected"
