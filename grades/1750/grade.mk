# Release 2.0: the 1.75 GHz speed grade

G1750_BUILD := $(BUILD)/g1750
G1750_SRC := $(G1750_BUILD)/src
G1750_PERIOD_NS := 0.571
g1750_patches := $(wildcard grades/1750/rtl.patch)
g1750_constraints := $(foreach level,xbar_tile xbar,$(foreach mode,func shift,$(G1750_BUILD)/constraints/$(level).$(mode).sdc))

# Build the grade's levels with release 1.x's flow, under its own build folder
# The grade's constraints are its own period and budgets ahead of the release's files, and the top's sources are
# release 1.1's with the grade's patch.
g1750_make = $(MAKE) --no-print-directory BUILD=$(G1750_BUILD) CONSTRAINTS=$(G1750_BUILD)/constraints \
  LEVEL_RTL=$(G1750_SRC)/rtl XBAR_SYNTH_EXTRA=eco/drops/synth_extra.sdc GRADE_DIR=grades/1750 \
  CLOCK_TOP_MEAN_LIMIT=$(G1750_CLOCK_TOP_MEAN_LIMIT)

# Hold the top's mean clock arrival at SS to the grade's target
# The ingress window is 24 ps shorter than at 640 ps and the SDFHx1 SLVT port registers return about 12 ps of it.
# Each picosecond of mean arrival costs about 0.1 ps of derate and 0.14 ps of hold cells, so the other 12 ps take
# the target from 380 to 330 ps.
G1750_CLOCK_TOP_MEAN_LIMIT := 330

.PHONY: g1750-sources

# Copy release 1.1's sources and apply the grade's patch
g1750-sources: $(G1750_SRC)/design.json $(g1750_constraints)

$(G1750_BUILD)/stamps/sources.sha: FORCE
	@flow/common/stamp.sh $@ $(drops_released) designs/xbar_tile.json $(drops_patches) $(g1750_patches) \
	  eco/drops/design_file.py grades/1750/grade.mk

$(G1750_SRC)/design.json: $(G1750_BUILD)/stamps/sources.sha
	@echo "g1750: sources of release 2.0 under $(G1750_SRC)"
	@rm -rf $(G1750_SRC) && mkdir -p $(G1750_SRC)
	@cp -r rtl tb models $(G1750_SRC)/
	@for patch in $(drops_patches) $(g1750_patches); do \
	  patch -p1 -s -d $(G1750_SRC) < $$patch || { echo "g1750: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/drops/design_file.py designs/xbar_tile.json $(G1750_SRC) $(G1750_SRC)/xbar_tile.json $(G1750_PERIOD_NS) \
	  constraints/xbar_tile_1750.sdc
	python3 eco/drops/design_file.py design.json $(G1750_SRC) $@ $(G1750_PERIOD_NS) constraints/xbar_1750.sdc

# Put the grade's period and budgets ahead of each constraint file
$(G1750_BUILD)/constraints/xbar_tile.%.sdc: constraints/xbar_tile_1750.sdc constraints/xbar_tile.%.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

$(G1750_BUILD)/constraints/xbar.%.sdc: constraints/xbar_1750.sdc constraints/xbar.%.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

# Run any target of the flow or the checks on the grade, for example make g1750-final LEVEL=xbar_tile
g1750-%: g1750-sources
	$(g1750_make) $*

# Hand off the grade's two levels beside releases 1.0 and 1.1, each with its views, manifest, hold reports of both
# modes and drop maps of the functional peak and of shift
# The functional maps read the grade's sign-off runs, and the shift maps the grade's own checks.
G1750_HANDOFF = $(abspath $(BUILD))/handoff

.PHONY: g1750-handoff
g1750-handoff: g1750-sources
	@status=0; \
	for level in xbar_tile xbar; do \
	  dir=$(G1750_HANDOFF)/$${level}_1750; \
	  $(g1750_make) LEVEL=$$level handoff_dir=$$dir NUM_CORES=$(HANDOFF_THREADS) handoff-level || exit 1; \
	  $(g1750_make) LEVEL=$$level NUM_CORES=$(HANDOFF_THREADS) HOLD_DIR=$$dir/hold hold-reports-level || status=1; \
	  share=$$(if [ $$level = xbar ]; then echo $(SHIFT_IR_LIMIT_xbar); else echo $(SHIFT_IR_LIMIT_xbar_tile); fi); \
	  width=$$(if [ $$level = xbar ]; then echo $(IR_MAP_WIDTH_xbar); else echo $(IR_MAP_WIDTH_xbar_tile); fi); \
	  mkdir -p $$dir/maps; \
	  run=$(BUILD)/signoff/$${level}_1750; \
	  python3 scripts/ir_map.py --vdd $$run/ir/VDD.voltage.csv --vss $$run/ir/VSS.voltage.csv \
	    --def $(G1750_BUILD)/$$level/results/final.def --volts $(IR_MAP_VOLTS) --share-pct $$share --power $$run/report.json \
	    --width $$width --name "$${level}_1750 func" --output $$dir/maps/ir_$${level}_1750_func.png || exit 1; \
	  own=$(G1750_BUILD)/checks/ir/$$level; \
	  python3 scripts/ir_map.py --vdd $$own/VDD.voltage.csv --vss $$own/VSS.voltage.csv \
	    --def $(G1750_BUILD)/$$level/results/final.def --volts $(IR_MAP_VOLTS) --share-pct $$share --power $$own/ir.log \
	    --width $$width --name "$${level}_1750 shift" --output $$dir/maps/ir_$${level}_1750_shift.png || exit 1; \
	  echo "g1750-handoff: $${level}_1750 in $$dir"; \
	done; \
	if [ $$status -ne 0 ]; then echo "g1750-handoff: FAIL, a hold report above failed"; fi; \
	exit $$status

# Testbench beside the locked one
G1750_STAND_IN := $(G1750_BUILD)/stand_in
G1750_STAND_IN_PATCH := tests/cases/tb_1750_stand_in.patch

.PHONY: g1750-stand-in-bench

# Run the twelve runs on a stand-in testbench, at the grade's period unless BENCH_PERIOD is given
# The locked testbench fails egress_credit and ahb at 571 ps on its own stimulus, not on the RTL, so the stand-in
# fixes those two stimulus faults and nothing else.
g1750-stand-in-bench: BENCH_PERIOD = $(G1750_PERIOD_NS)
g1750-stand-in-bench: $(G1750_STAND_IN)/src/design.json
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(G1750_STAND_IN)/tb/verilator BENCH_PERIOD=$(BENCH_PERIOD) \
	  BENCH_DESIGN='$(addprefix $(G1750_STAND_IN)/src/,$(BENCH_DESIGN))' \
	  BENCH_SOURCES='$(addprefix $(G1750_STAND_IN)/src/,$(BENCH_SOURCES))'

# Copy the grade's sources and apply the stand-in's patch
$(G1750_STAND_IN)/src/design.json: $(G1750_SRC)/design.json $(G1750_STAND_IN_PATCH)
	@rm -rf $(G1750_STAND_IN)/src && mkdir -p $(G1750_STAND_IN)
	@cp -r $(G1750_SRC) $(G1750_STAND_IN)/src
	@patch -p1 -s -d $(G1750_STAND_IN)/src < $(G1750_STAND_IN_PATCH) || { rm -rf $(G1750_STAND_IN)/src; \
	  echo "g1750-stand-in-bench: $(G1750_STAND_IN_PATCH) does not apply"; exit 1; }

.PHONY: g1750-stand-in-signoff

# Run sign-off's function checks of both grade levels with the stand-in testbench in place of the locked one
# The copies of the two configurations differ from the grade's only in their design file, whose bench reads the
# stand-in's testbench, and each run writes under the stand-in's folder. These runs are no sign-off: the grade's
# own configurations keep the locked testbench, and its two failing runs stay pending. Sign-off reports each
# pending row of these checks that nothing fails under as a failure of its own, so the verdict is read item by
# item, and the target stops only where a run gave no verdict.
G1750_STAND_IN_CHECKS := bench,coverage,mutants,gatesim

g1750-stand-in-signoff: $(G1750_STAND_IN)/src/design.json
	@for level in xbar_tile xbar; do \
	  design=$$(if [ $$level = xbar ]; then echo design.json; else echo xbar_tile.json; fi); \
	  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    d['bench']['files'] = [f.replace(sys.argv[2], sys.argv[3]) for f in d['bench']['files']]; \
	    assert sys.argv[3] in d['bench']['files'], 'no testbench to replace'; \
	    json.dump(d, open(sys.argv[4], 'w'), indent=1)" \
	    $(G1750_SRC)/$$design $(G1750_SRC)/tb/xbar_tb.sv $(G1750_STAND_IN)/src/tb/xbar_tb.sv \
	    $(G1750_STAND_IN)/$$design || exit 1; \
	  sed 's#^design = .*#design = "$(G1750_STAND_IN)/'$$design'"#' signoff/$${level}_1750.toml \
	    > $(G1750_STAND_IN)/$${level}_1750.toml; \
	  grep -q '^design = "$(G1750_STAND_IN)/' $(G1750_STAND_IN)/$${level}_1750.toml || \
	    { echo "g1750-stand-in-signoff: no design line in signoff/$${level}_1750.toml"; exit 1; }; \
	done
	@status=0; for level in xbar_tile xbar; do \
	  echo "g1750-stand-in-signoff: $${level}_1750, $(G1750_STAND_IN_CHECKS)"; \
	  log=$(G1750_STAND_IN)/signoff_$${level}_1750.log; \
	  signoff run $(G1750_STAND_IN)/$${level}_1750.toml --only $(G1750_STAND_IN_CHECKS) \
	    --out $(G1750_STAND_IN)/signoff/$${level}_1750 > $$log 2>&1; \
	  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF ' $$log; \
	  grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN|FAIL) ' $$log || { echo "g1750-stand-in-signoff: no verdict in $$log"; status=1; }; \
	done; exit $$status
