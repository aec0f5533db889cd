# Continuous integration and the project's own checks

CI_DIR := build/ci
CI_JOBS := 3
CI_STEP := checks/ci_step.sh $(CI_DIR) run
PYTHON := python3

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(addprefix $(KIT_LEF_DIR)/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef)

# Layouts, netlists and settings that the checks read
# An ECO's tile keeps the placement of the released tile that it starts from
TILE_SWAPPED_DEF := $(if $(ECO),$(BUILD)/eq_tile,$(TILE))/5_scan_swap.def
TILE_PLACED_DEF := $(TILE)/8_place_global.def
TILE_FINAL_DEF := $(TILE)/final.def
TILE_FINAL_NETLIST := $(TILE)/final.v
TILE_ABSTRACT := $(TILE)/views/eq_tile.lef
TILE_SETTINGS := $(wildcard flow/common/*.tcl flow/eq_tile/*.tcl)
TOP_NETLIST := $(TOP)/synth.v
TOP_FINAL_DEF := $(TOP)/final.def
TOP_FINAL_NETLIST := $(TOP)/final.v
TOP_SETTINGS := $(wildcard flow/common/*.tcl flow/eq_top/*.tcl)

# Options of the checks, from the specification's scan and floorplan plans
# The tile's die comes from the outline table. Every grade keeps its
# outline's tile; the grade that sized it at 58% utilization is held to that
# plan, and another reports its own. The compact block is also held to a
# west column of its least width, which its settings give.
OUTLINE_TILE_DIE := $(shell echo 'set env(OUTLINE) $(OUTLINE); source flow/common/outlines.tcl; \
	puts "$$outline_tile_die_width $$outline_tile_die_height"' | tclsh)
ifeq ($(words $(OUTLINE_TILE_DIE)),2)
else
$(error the outline table gives no tile die for OUTLINE=$(OUTLINE): '$(OUTLINE_TILE_DIE)')
endif
TILE_OUTLINE := --outline $(OUTLINE_TILE_DIE) $(if $(GRADE_SUFFIX),--kept-outline)
TOP_OUTLINE := $(if $(OUTLINE_SUFFIX),--least-west-column)
TILE_SCAN := --level eq_tile --chains clk:0-7
TOP_SCAN := --level eq_top --chains clk:0-4,hclk:5 --shortest hclk \
	--unscanned '^u_reset_sync[./]' --synchronizer '^(.*)[./](first|second)_stage' \
	--hard-chains eq_tile 8

CI_STEPS := bench-tile bench-top bench-gates tile-place tile-equiv tile-early top-synth top-early \
	vt-tile vt-top floorplan-tile scan-tile reset-xcheck selftest selftest-tile selftest-top \
	tile-place-g19 tile-early-g19 top-synth-g19 top-early-g19 \
	tile-place-compact tile-early-compact top-synth-compact top-early-compact \
	eco-sources eco-model eco-tile eco-top \
	revb-sources revb-tile revb-top revb-tile-place revb-tile-early revb-top-synth revb-top-early

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS)) checks bench-gates

ci:
	@rm -rf $(CI_DIR)/steps $(CI_DIR)/logs
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@checks/ci_step.sh $(CI_DIR) summary $(CI_STEPS)

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Benches on the RTL
ci-bench-tile:
	@$(CI_STEP) bench-tile -- signoff run signoff/eq_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/tile

ci-bench-top:
	@$(CI_STEP) bench-top -- signoff run signoff/eq_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/top

# Every bench run on the RTL with the clock-gate checks, which need the
# design's hierarchy and so stay out of the sign-off command's bench
BENCH_RUNS := workload schedule taps mse extremes modes ahb resets crossing random_start:1 random_start:2

bench-gates:
	@mkdir -p $(CI_DIR)
	@for run in $(BENCH_RUNS); do \
	    test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	    echo "bench-gates: $$test, seed $$seed"; \
	    $(SIMULATE) -f tb/eq_top_tb.f --top eq_top_tb +test=$$test +seed=$$seed > $(CI_DIR)/bench_gates_$${test}_$${seed}.log 2>&1 \
	        || { tail -20 $(CI_DIR)/bench_gates_$${test}_$${seed}.log; echo "bench-gates: $$test FAIL"; exit 1; }; \
	    grep -q "BENCH PASS" $(CI_DIR)/bench_gates_$${test}_$${seed}.log || { echo "bench-gates: $$test gave no BENCH PASS"; exit 1; }; \
	done; \
	echo "bench-gates: PASS"

ci-bench-gates:
	@$(CI_STEP) bench-gates -- $(MAKE) --no-print-directory bench-gates

# Tile flow through global placement, its proof and its constraints
ci-tile-place:
	@$(CI_STEP) tile-place -- $(MAKE) --no-print-directory tile-place-ci

ci-tile-equiv: ci-tile-place
	@$(CI_STEP) tile-equiv --after tile-place -- $(MAKE) --no-print-directory tile-equiv

ci-tile-early: ci-tile-place
	@$(CI_STEP) tile-early --after tile-place -- signoff run signoff/eq_tile.toml --early $(TILE_PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/tile-early

# Block synthesis and its constraints
# Steps that call make run one after another, since they share the tile's
# stamps and stages. The block's early run reads the tile's views at every
# corner, so the tile is taken to its views here.
ci-top-synth: ci-tile-equiv
	@$(CI_STEP) top-synth -- $(MAKE) --no-print-directory top-synth views-eq_tile

ci-top-early: ci-top-synth
	@$(CI_STEP) top-early --after top-synth -- signoff run signoff/eq_top.toml --early $(TOP_NETLIST) -j $(THREADS) --out $(CI_DIR)/top-early

# The 19 GBd grade's constraints and taps, on its own layouts in folders of
# their own, which the steps of g17 do not touch
ci-tile-place-g19:
	@$(CI_STEP) tile-place-g19 -- $(MAKE) --no-print-directory GRADE=g19 tile-place-ci

ci-tile-early-g19: ci-tile-place-g19
	@$(CI_STEP) tile-early-g19 --after tile-place-g19 -- signoff run signoff/eq_tile_g19.toml --early $(BUILD)/eq_tile_g19/8_place_global.def \
	    -j $(THREADS) --out $(CI_DIR)/tile-early-g19

ci-top-synth-g19: ci-tile-place-g19
	@$(CI_STEP) top-synth-g19 --after tile-place-g19 -- $(MAKE) --no-print-directory GRADE=g19 top-synth views-eq_tile

ci-top-early-g19: ci-top-synth-g19
	@$(CI_STEP) top-early-g19 --after top-synth-g19 -- signoff run signoff/eq_top_g19.toml --early $(BUILD)/eq_top_g19/synth.v \
	    -j $(THREADS) --out $(CI_DIR)/top-early-g19

# The compact outline's constraints and taps, likewise in folders of its own
ci-tile-place-compact:
	@$(CI_STEP) tile-place-compact -- $(MAKE) --no-print-directory OUTLINE=compact tile-place-ci

ci-tile-early-compact: ci-tile-place-compact
	@$(CI_STEP) tile-early-compact --after tile-place-compact -- signoff run signoff/eq_tile_compact.toml --early \
	    $(BUILD)/eq_tile_compact/8_place_global.def -j $(THREADS) --out $(CI_DIR)/tile-early-compact

ci-top-synth-compact: ci-tile-place-compact
	@$(CI_STEP) top-synth-compact --after tile-place-compact -- $(MAKE) --no-print-directory OUTLINE=compact top-synth views-eq_tile

ci-top-early-compact: ci-top-synth-compact
	@$(CI_STEP) top-early-compact --after top-synth-compact -- signoff run signoff/eq_top_compact.toml --early \
	    $(BUILD)/eq_top_compact/synth.v -j $(THREADS) --out $(CI_DIR)/top-early-compact

# ECO 1: its patches applied to a copy, the patched model's tests, and its
# levels' lock, design and bench (the tile's) on the patched RTL; the layout
# and the rest of sign-off are left to make ECO=eco1 signoff
ci-eco-sources:
	@$(CI_STEP) eco-sources -- $(MAKE) --no-print-directory ECO=eco1 eco-sources

ci-eco-model: ci-eco-sources
	@$(CI_STEP) eco-model --after eco-sources -- $(PYTHON) -m unittest discover -s $(BUILD)/eco1/src/model -p 'test_*.py'

ci-eco-tile: ci-eco-sources
	@$(CI_STEP) eco-tile --after eco-sources -- signoff run signoff/eq_tile_eco1.toml --only lock,design,bench -j $(THREADS) \
	    --out $(CI_DIR)/eco-tile

ci-eco-top: ci-eco-sources
	@$(CI_STEP) eco-top --after eco-sources -- signoff run signoff/eq_top_eco1.toml --only lock,design -j $(THREADS) \
	    --out $(CI_DIR)/eco-top

# Revision B: its copy of the patched sources, its levels' lock and design,
# the tile's bench on the patched RTL, and both levels' constraints and taps
# as for the other builds; the layouts and the rest of sign-off are left to
# make REV=b signoff
ci-revb-sources:
	@$(CI_STEP) revb-sources -- $(MAKE) --no-print-directory REV=b eco-sources

ci-revb-tile: ci-revb-sources
	@$(CI_STEP) revb-tile --after revb-sources -- signoff run signoff/eq_tile_revb.toml --only lock,design,bench -j $(THREADS) \
	    --out $(CI_DIR)/revb-tile

ci-revb-top: ci-revb-sources
	@$(CI_STEP) revb-top --after revb-sources -- signoff run signoff/eq_top_revb.toml --only lock,design -j $(THREADS) \
	    --out $(CI_DIR)/revb-top

ci-revb-tile-place: ci-revb-sources
	@$(CI_STEP) revb-tile-place --after revb-sources -- $(MAKE) --no-print-directory REV=b tile-place-ci

ci-revb-tile-early: ci-revb-tile-place
	@$(CI_STEP) revb-tile-early --after revb-tile-place -- signoff run signoff/eq_tile_revb.toml --early \
	    $(BUILD)/eq_tile_revb/8_place_global.def -j $(THREADS) --out $(CI_DIR)/revb-tile-early

ci-revb-top-synth: ci-revb-tile-place
	@$(CI_STEP) revb-top-synth --after revb-tile-place -- $(MAKE) --no-print-directory REV=b top-synth views-eq_tile

ci-revb-top-early: ci-revb-top-synth
	@$(CI_STEP) revb-top-early --after revb-top-synth -- signoff run signoff/eq_top_revb.toml --early $(BUILD)/eq_top_revb/synth.v \
	    -j $(THREADS) --out $(CI_DIR)/revb-top-early

# The project's own checks
ci-vt-tile: ci-tile-place
	@$(CI_STEP) vt-tile --pending --after tile-place -- $(PYTHON) checks/vt_mix.py --def $(TILE_PLACED_DEF) --level eq_tile

ci-vt-top: ci-top-synth
	@$(CI_STEP) vt-top --pending --after top-synth -- $(PYTHON) checks/vt_mix.py --netlist $(TOP_NETLIST) --top eq_top --hard eq_tile --level eq_top

ci-floorplan-tile: ci-tile-place
	@$(CI_STEP) floorplan-tile --pending --after tile-place -- $(PYTHON) checks/floorplan.py tile --def $(TILE_PLACED_DEF) --floorplan-def $(TILE_SWAPPED_DEF) --lef $(KIT_LEFS) --settings $(TILE_SETTINGS) $(TILE_OUTLINE)

ci-scan-tile: ci-tile-place
	@$(CI_STEP) scan-tile --pending --after tile-place -- $(PYTHON) checks/scan_chains.py --def $(TILE_PLACED_DEF) --lef $(KIT_LEFS) $(TILE_SCAN)

ci-reset-xcheck:
	@$(CI_STEP) reset-xcheck --pending -- $(PYTHON) checks/reset_xcheck.py --simulator "$(SIMULATE)" --out $(CI_DIR)/reset_xcheck

ci-selftest:
	@$(CI_STEP) selftest -- $(PYTHON) checks/selftest.py --samples --lef $(KIT_LEFS) --simulator "$(SIMULATE)" --out $(CI_DIR)/selftest

ci-selftest-tile: ci-tile-place
	@$(CI_STEP) selftest-tile --after tile-place -- $(PYTHON) checks/selftest.py --lef $(KIT_LEFS) --tile-def $(TILE_PLACED_DEF) --tile-floorplan-def $(TILE_SWAPPED_DEF) --tile-settings $(TILE_SETTINGS) --out $(CI_DIR)/selftest-tile

ci-selftest-top: ci-top-synth
	@$(CI_STEP) selftest-top --after top-synth -- $(PYTHON) checks/selftest.py --lef $(KIT_LEFS) --top-netlist $(TOP_NETLIST) --out $(CI_DIR)/selftest-top

# The same checks on the finished layouts, for a whole sign-off run
# A grade other than g17 or an outline other than release has its own folder,
# and its checks' names, by which a row in signoff/pending names them, end in
# the grade or outline
CHECKS_DIR := $(BUILD)/checks$(LEVEL_SUFFIX)
CHECK_TAG := $(if $(LEVEL_SUFFIX),-$(VARIANT))
CHECK_STEP := checks/ci_step.sh $(CHECKS_DIR) run
CHECKS := $(addsuffix $(CHECK_TAG),vt-tile vt-top floorplan-tile floorplan-abstract floorplan-top scan-tile scan-top \
	shift-tile shift-top reset-xcheck) $(if $(ECO),$(addsuffix $(CHECK_TAG),eco-abstract eco-block eco-equiv)) \
	$(if $(REV),abstract$(CHECK_TAG))
RESET_XCHECK_DESIGN := $(if $(ECO)$(REV),--design designs/$(TOP_LEVEL).json)

checks:
	@rm -rf $(CHECKS_DIR)/steps $(CHECKS_DIR)/logs
	@$(CHECK_STEP) vt-tile$(CHECK_TAG) --pending -- $(PYTHON) checks/vt_mix.py --def $(TILE_FINAL_DEF) --level $(TILE_LEVEL)
	@$(CHECK_STEP) vt-top$(CHECK_TAG) --pending -- $(PYTHON) checks/vt_mix.py --def $(TOP_FINAL_DEF) --hard eq_tile --level $(TOP_LEVEL)
	@$(CHECK_STEP) floorplan-tile$(CHECK_TAG) --pending -- $(PYTHON) checks/floorplan.py tile --def $(TILE_FINAL_DEF) --floorplan-def $(TILE_SWAPPED_DEF) --lef $(KIT_LEFS) --settings $(TILE_SETTINGS) $(TILE_OUTLINE)
	@$(CHECK_STEP) floorplan-abstract$(CHECK_TAG) --pending -- $(PYTHON) checks/floorplan.py tile-abstract --def $(TILE_FINAL_DEF) --abstract $(TILE_ABSTRACT) --lef $(KIT_LEFS)
	@$(CHECK_STEP) floorplan-top$(CHECK_TAG) --pending -- $(PYTHON) checks/floorplan.py top --def $(TOP_FINAL_DEF) --lef $(KIT_LEFS) $(TILE_ABSTRACT) --settings $(TOP_SETTINGS) $(TOP_OUTLINE)
	@$(CHECK_STEP) scan-tile$(CHECK_TAG) --pending -- $(PYTHON) checks/scan_chains.py --def $(TILE_FINAL_DEF) --lef $(KIT_LEFS) $(TILE_SCAN)
	@$(CHECK_STEP) scan-top$(CHECK_TAG) --pending -- $(PYTHON) checks/scan_chains.py --def $(TOP_FINAL_DEF) --lef $(KIT_LEFS) $(TILE_ABSTRACT) $(TOP_SCAN)
	@$(CHECK_STEP) shift-tile$(CHECK_TAG) --pending -- $(PYTHON) checks/scan_shift.py --netlist $(TILE_FINAL_NETLIST) --top eq_tile \
	    --chains scan_in:scan_out --clocks clk --hold rst_n=1 --out $(CHECKS_DIR)/scan_shift_tile
	@$(CHECK_STEP) shift-top$(CHECK_TAG) --pending -- $(PYTHON) checks/scan_shift.py --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	    --top eq_top --chains scan_in:scan_out --chains tile_scan_in:tile_scan_out --clocks clk,hclk \
	    --hold rst_n=1 --hold hresetn=1 --out $(CHECKS_DIR)/scan_shift_top
	@$(CHECK_STEP) reset-xcheck$(CHECK_TAG) --pending -- $(PYTHON) checks/reset_xcheck.py $(RESET_XCHECK_DESIGN) --simulator "$(SIMULATE)" \
	    --out $(CHECKS_DIR)/reset_xcheck
ifneq ($(ECO),)
	@$(CHECK_STEP) eco-abstract$(CHECK_TAG) --pending -- $(MAKE) --no-print-directory eco-abstract
	@$(CHECK_STEP) eco-block$(CHECK_TAG) --pending -- $(MAKE) --no-print-directory eco-block
	@$(CHECK_STEP) eco-equiv$(CHECK_TAG) --pending -- $(MAKE) --no-print-directory ECO=$(ECO) eco-equiv
endif
ifneq ($(REV),)
	@$(CHECK_STEP) abstract$(CHECK_TAG) --pending -- $(MAKE) --no-print-directory REV=$(REV) abstract-compare
endif
	@checks/ci_step.sh $(CHECKS_DIR) summary $(CHECKS)
