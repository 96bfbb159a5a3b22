# ----------------------------------------------------------------------
# spares.mk: spare cell map and figures of both levels
# ----------------------------------------------------------------------

.PHONY: spare-map test-spare-map

# Run whose layouts the tables are read from, named in their titles
SPARES_RUN ?= 040
SPARES_OUT ?= doc/tables
SPARE_MAP  := tests/flow/spare_map.tcl

# $(call spare_map,LEVEL,DEF,TABLE,LOG)
define spare_map
	$(call layout_check,$(BUILD)/$(1),$(SPARE_MAP),$(4),MAP_LEVEL=$(1) MAP_DEF=$(2) MAP_TABLE=$(3) MAP_SOURCE=$(patsubst $(BUILD)/%,build/%,$(2)) MAP_RUN="$(SPARES_RUN)")
	@grep -h "^spare_map:" $(BUILD)/$(1)/checks/$(4).log > $(BUILD)/$(1)/reports/spare_map.rpt
endef

spare-map: $(BUILD)/ffe_lane/final.def $(BUILD)/ffe_array/final.def
	$(call spare_map,ffe_lane,$(BUILD)/ffe_lane/final.def,$(SPARES_OUT)/spares_ffe_lane.rst,spare_map)
	$(call spare_map,ffe_array,$(BUILD)/ffe_array/final.def,$(SPARES_OUT)/spares_ffe_array.rst,spare_map)

# A copy of the tile's DEF with every spare renamed must fail.
test-spare-map: $(BUILD)/ffe_lane/final.def
	@mkdir -p $(BUILD)/ffe_lane/checks
	sed 's/\bspare_/extra_/g' $< > $(BUILD)/ffe_lane/checks/no_spares.def
	! cmp -s $< $(BUILD)/ffe_lane/checks/no_spares.def
	$(call layout_check_fails,$(BUILD)/ffe_lane,$(SPARE_MAP),spare_map_none,MAP_LEVEL=ffe_lane MAP_DEF=$(BUILD)/ffe_lane/checks/no_spares.def MAP_TABLE=$(BUILD)/ffe_lane/checks/no_spares.rst)
