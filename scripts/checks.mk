# Project checks

.PHONY: test check-floorplan

test:
	bash scripts/ci.sh

check-floorplan:
	openroad -no_init -exit scripts/check_floorplan.tcl
