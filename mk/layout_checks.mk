# ----------------------------------------------------------------------
# layout_checks.mk: east pin table guards and final SLVT share
# ----------------------------------------------------------------------

.PHONY: test-pins-table check-final-ffe_lane test-check-tile-slvt-ffe_lane

# ----------------------------------------------------------------------
# East pin table
# ----------------------------------------------------------------------

# The top's pins stage runs in a folder of its own on a copy of the grid
# stage. A table without the row of rst_n and a table with a row for
# adc_valid_0, which is a sample port, must each stop at its own guard.
# The flow's table must then give the flow's own 4_pins.def.
PINS_TABLE := $(BUILD)/ffe_array/pins_table

test-pins-table: $(BUILD)/ffe_array/3_power_grid.odb $(BUILD)/ffe_array/4_pins.odb flow/ffe_array/east_pins.tsv
	@rm -rf $(PINS_TABLE) && mkdir -p $(PINS_TABLE)
	cp $(BUILD)/ffe_array/3_power_grid.odb $(PINS_TABLE)/

	grep -v -P '^rst_n\t' flow/ffe_array/east_pins.tsv > $(PINS_TABLE)/missing_row.tsv
	$(call layout_check_fails,$(PINS_TABLE),flow/ffe_array/pins.tcl,missing_row,EAST_PIN_TABLE=$(PINS_TABLE)/missing_row.tsv)
	grep -h 'pins: .*/missing_row.tsv has no row for rst_n$$' $(PINS_TABLE)/checks/missing_row.log

	{ cat flow/ffe_array/east_pins.tsv; grep -P '^rst_n\t' flow/ffe_array/east_pins.tsv | sed 's/^rst_n/adc_valid_0/'; } \
	    > $(PINS_TABLE)/extra_row.tsv
	$(call layout_check_fails,$(PINS_TABLE),flow/ffe_array/pins.tcl,extra_row,EAST_PIN_TABLE=$(PINS_TABLE)/extra_row.tsv)
	grep -h 'pins: .*/extra_row.tsv names adc_valid_0, which is no east port$$' $(PINS_TABLE)/checks/extra_row.log

	$(call layout_check,$(PINS_TABLE),flow/ffe_array/pins.tcl,flow_table,EAST_PIN_TABLE=flow/ffe_array/east_pins.tsv)
	cmp $(PINS_TABLE)/4_pins.def $(BUILD)/ffe_array/4_pins.def
	@echo "test-pins-table: both bad tables refused, the flow's table gives the flow's 4_pins.def"

# ----------------------------------------------------------------------
# SLVT share of the final tile
# ----------------------------------------------------------------------

# The final DEF holds the timing ECO's cells. The top's share is held by
# check-final-ffe_array and test-check-array-slvt-ffe_array.
check-final-ffe_lane: $(BUILD)/ffe_lane/final.def
	$(call layout_check,$(BUILD)/ffe_lane,tests/flow/check_tile.tcl,tile_final,CHECK_KIND=placed CHECK_DEF=$(BUILD)/ffe_lane/final.def)
	@grep -h '^check_tile: SLVT' $(BUILD)/ffe_lane/checks/tile_final.log

# The same check with the SLVT cap set to 1% of cells must fail on it.
test-check-tile-slvt-ffe_lane: $(BUILD)/ffe_lane/final.def
	$(call layout_check_fails,$(BUILD)/ffe_lane,tests/flow/check_tile.tcl,tile_slvt_cap,CHECK_KIND=placed CHECK_DEF=$(BUILD)/ffe_lane/final.def CHECK_SLVT_CAP=0.01)
	grep -h '^FAIL SLVT share .* is over 0.01$$' $(BUILD)/ffe_lane/checks/tile_slvt_cap.log
