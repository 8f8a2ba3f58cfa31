# Maps of the static drop

IR_MAP_VOLTS ?= 0.7
IR_MAP_IMAGES ?= doc/images
IR_MAP_WIDTH_xbar ?= 280
IR_MAP_WIDTH_xbar_tile ?= 200

# Voltage files of each level and mode: the sign-off runs of the functional peak and of sustained unicast, and the
# own check of the drop in shift
IR_MAP_RUN_xbar_func ?= $(BUILD)/signoff/xbar
IR_MAP_RUN_xbar_unicast ?= $(BUILD)/signoff/xbar_unicast
IR_MAP_RUN_xbar_tile_func ?= $(BUILD)/signoff/xbar_tile
IR_MAP_RUN_xbar_tile_unicast ?= $(BUILD)/signoff/xbar_tile_unicast
IR_MAP_LEVELS ?= xbar_tile xbar
IR_MAP_MODES ?= func unicast shift

.PHONY: ir-maps ir-maps-bad

# Draw every map, and go on past a missing one
ir-maps:
	@status=0; \
	for level in $(IR_MAP_LEVELS); do \
	  share=$$(if [ $$level = xbar ]; then echo $(SHIFT_IR_LIMIT_xbar); else echo $(SHIFT_IR_LIMIT_xbar_tile); fi); \
	  width=$$(if [ $$level = xbar ]; then echo $(IR_MAP_WIDTH_xbar); else echo $(IR_MAP_WIDTH_xbar_tile); fi); \
	  for mode in $(IR_MAP_MODES); do \
	    case $$level.$$mode in \
	      xbar.func) folder=$(IR_MAP_RUN_xbar_func)/ir; power=$(IR_MAP_RUN_xbar_func)/report.json ;; \
	      xbar.unicast) folder=$(IR_MAP_RUN_xbar_unicast)/ir; power=$(IR_MAP_RUN_xbar_unicast)/report.json ;; \
	      xbar_tile.func) folder=$(IR_MAP_RUN_xbar_tile_func)/ir; power=$(IR_MAP_RUN_xbar_tile_func)/report.json ;; \
	      xbar_tile.unicast) folder=$(IR_MAP_RUN_xbar_tile_unicast)/ir; power=$(IR_MAP_RUN_xbar_tile_unicast)/report.json ;; \
	      *.shift) folder=$(OWN_BUILD)/ir/$$level; power=$(OWN_BUILD)/ir/$$level/ir.log ;; \
	      *) echo "ir-maps: no mode $$mode"; status=1; continue ;; \
	    esac; \
	    python3 scripts/ir_map.py --vdd $$folder/VDD.voltage.csv --vss $$folder/VSS.voltage.csv \
	      --def $(BUILD)/$$level/results/final.def --volts $(IR_MAP_VOLTS) --share-pct $$share --power $$power \
	      --width $$width --name "$$level $$mode" --output $(IR_MAP_IMAGES)/ir_$${level}_$$mode.png || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "ir-maps: PASS"; else echo "ir-maps: FAIL"; fi; \
	exit $$status

# Show the map failing on a voltage file cut short in a line, on a missing one, and on VSS nodes solved at the supply
# Arguments: the VDD and VSS files, and a text that the failure prints.
ir_map_bad = log=$(BUILD)/ir_maps/bad.log; \
  if python3 scripts/ir_map.py --vdd $(1) --vss $(2) --def $(BUILD)/xbar_tile/results/final.def --name bad \
    --output $(BUILD)/ir_maps/bad.png > $$log 2>&1; then cat $$log; echo "ir-maps-bad: FAIL, $(2) was mapped"; exit 1; fi; \
  cat $$log; \
  grep -q '$(3)' $$log || { echo "ir-maps-bad: FAIL, $(2) failed for another reason"; exit 1; }

ir-maps-bad:
	@mkdir -p $(BUILD)/ir_maps
	@$(call ir_map_bad,tests/cases/ir_voltage_cut.csv,tests/cases/ir_voltage_cut.csv,line 5 is not read)
	@$(call ir_map_bad,$(BUILD)/ir_maps/missing.csv,$(BUILD)/ir_maps/missing.csv,cannot read $(BUILD)/ir_maps/missing.csv)
	@$(call ir_map_bad,tests/cases/ir_vss_at_supply/VDD.voltage.csv,tests/cases/ir_vss_at_supply/VSS.voltage.csv,VSS.voltage.csv line 2 lies 700.42 mV from the VSS level)
	@echo "ir-maps-bad: PASS, the cut, the missing and the VSS file at the supply failed, as they must"
