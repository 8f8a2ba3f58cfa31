# Project checks

.PHONY: test signoff check-floorplan check-floorplan-bad

test:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

# Views that the layout check reads
check_platform := $(FLOW_HOME)/platforms/asap7
check_lefs = $(check_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(check_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(check_platform)/lef/fakeregfile_128x64.lef $(if $(filter xbar,$(1)),$(BUILD)/xbar_tile/views/xbar_tile.lef)

# Run the floorplan and scan check on one level and stage, with the tile's chain list or the one given
check_layout = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_CONFIG=flow/$(1)/config.mk \
  CHECK_CHAINS=$(BUILD)/$(1)/results/scan_chains.tsv CHECK_TILE_CHAINS=$(or $(4),$(BUILD)/xbar_tile/results/scan_chains.tsv) \
  CHECK_LEFS='$(call check_lefs,$(1))' \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan:
	$(call check_layout,xbar_tile,floorplan,$(BUILD)/xbar_tile/results/2_floorplan.def)
	$(call check_layout,xbar_tile,placed,$(BUILD)/xbar_tile/results/3_place.def)
	$(call check_layout,xbar,floorplan,$(BUILD)/xbar/results/2_floorplan.def)
	$(call check_layout,xbar,placed,$(BUILD)/xbar/results/3_place.def)

# Show the check failing on a tile whose egress pin was moved to the spine edge, and on a top whose tile chains
# hold one flop each
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	bash scripts/make_bad_tile.sh $(BUILD)/xbar_tile/results/3_place.def $(BUILD)/checks/bad_tile.def
	! $(call check_layout,xbar_tile,placed,$(BUILD)/checks/bad_tile.def)
	@echo "check-floorplan-bad: the check failed on the moved pin, as it must"
	$(call check_layout,xbar,placed,$(BUILD)/xbar/results/3_place.def,tests/cases/tile_chains_short.tsv) \
	  > $(BUILD)/checks/short_tile_chains.log 2>&1; test $$? -eq 1
	grep 'FAIL  [0-9]* chain lengths within 10%' $(BUILD)/checks/short_tile_chains.log
	@echo "check-floorplan-bad: the balance failed on the short tile chains, as it must"
