# ----------------------------------------------------------------------------
# revb_flow.mk  Rev B layout in Rev A's outline and pins
# ----------------------------------------------------------------------------

REVB_FLOW_DIR ?= build/flow-revb

# Rev A's floorplan database gives the pins, which no later stage of Rev A
# moves (runs route-r14 and route-revb-r11 took them from there, and the
# floorplan's stamp reads the pin listing alone), so that Rev B's flow can
# run beside Rev A's; the outline and grid are the same settings.
# Rev B's ECO rounds push no neighbours aside: its second round with
# pushes moved 2,486 cells, and the incremental global route overflowed
# (GRT-0116, run route-revb-r6). Its sizing round after the skew stage
# pushes them up to 2.4 um (five sites): with none it undid every resize on
# its worst path and stayed at -0.121 ns, with 2.4 um it moved 71 cells and
# extracted at +0.021 ns (run revb-r23's trial of that round).
# Rev B's arbitration registers are placed at MATCH, and chains of repair
# buffers are removed at global routing.
REVB_SETTINGS  = FLOW_DIR=$(REVB_FLOW_DIR) RTL_FILE_LIST=$(REVB_DIR)/rtl/files.f \
                 PIN_SOURCE=$(FLOW_DIR)/2_floorplan.odb PLAN_UTILIZATION=0.54 ECO_MAX_SHIFT=0 \
                 GRT_CHAIN_LIMIT=4 RESIZE_MAX_SHIFT=2.4 \
                 PLACE_AT_LOADS='scrub_valid* u_recovery.probe_q* u_recovery.write_q* u_prt.write_slot_q* u_prt.write_valid_q*'

REVB_STAGES    = synth floorplan pdn place cts grt route eco skew resize final gds flow-checks floorplan-check

.PHONY: $(addprefix revb-,$(REVB_STAGES))

revb-synth: revb-rtl
	$(MAKE) --no-print-directory synth $(REVB_SETTINGS)

$(addprefix revb-,$(filter-out synth,$(REVB_STAGES))): revb-%: revb-rtl $(FLOW_DIR)/2_floorplan.odb
	$(MAKE) --no-print-directory $* $(REVB_SETTINGS)
