# ----------------------------------------------------------------------------
# unit_area.mk  Cell area by unit of the netlist
# ----------------------------------------------------------------------------

.PHONY: unit-area

# The units are scaled to the cell area of a flat floorplan, by default the
# one in the same folder.
FLAT_FLOW_DIR      ?= $(FLOW_DIR)
UNIT_AREA_SETTINGS  = DESIGN_NAME BLT_ENTRIES STDCELL_SLOW_LIB SRAM_SLOW_LIBS DONT_USE_CELLS ABC_DELAY_PS \
                      SYNC_MODULES TIE_HIGH TIE_LOW FLAT_FLOW_DIR

$(FLOW_DIR)/unit_area.stamp: FORCE
	$(call stamp,flow/unit_area.tcl flow/flop_map.v $(RTL_FILE_LIST) $(RTL_SOURCES),$(UNIT_AREA_SETTINGS))

unit-area: $(FLOW_DIR)/unit_area.txt
	@cat $<

$(FLOW_DIR)/unit_area.txt: $(FLOW_DIR)/unit_area.stamp $(FLAT_FLOW_DIR)/2_floorplan.odb
	FLAT_FLOW_DIR=$(FLAT_FLOW_DIR) $(YOSYS) -l $(FLOW_DIR)/unit_area.log -c flow/unit_area.tcl
