# Flat timing of the block

FLAT := $(BUILD)/flat$(LEVEL_SUFFIX)
REPORTS := $(BUILD)/reports$(LEVEL_SUFFIX)
FLAT_MODES := func shift
FLAT_CORNERS := ss ff

# Stages timed, and whether their clock trees are built
# Name later stages on make's command line, as in
# make flat-timing FLAT_TILE_STAGE=NAME FLAT_TOP_STAGE=NAME FLAT_CLOCKS=propagated
FLAT_TILE_STAGE ?= 10_placed
FLAT_TOP_STAGE ?= 9_placed
FLAT_CLOCKS ?= ideal

FLAT_TILE_NETLIST := $(TILE)/$(FLAT_TILE_STAGE).v
FLAT_TOP_NETLIST := $(TOP)/$(FLAT_TOP_STAGE).v
FLAT_LAYOUTS := $(TILE)/$(FLAT_TILE_STAGE).odb $(TOP)/$(FLAT_TOP_STAGE).odb $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)
FLAT_SCRIPTS := flow/common/flat_timing.tcl flow/common/platform.tcl flow/common/outlines.tcl flow/common/stage.tcl tools/pnr_hook.tcl

# Parasitics of a level at a corner: the stage's extracted SPEF where it
# exists (STAGE_ss.spef or STAGE.spef), else an estimate from its placement
flat_extracted = $(firstword $(wildcard $(1)/$(2)_$(3).spef $(1)/$(2).spef))
flat_spef = $(or $(call flat_extracted,$(1),$(2),$(3)),$(FLAT)/$(notdir $(1))_$(2).estimated.spef)
flat_tile_spef = $(call flat_spef,$(TILE),$(FLAT_TILE_STAGE),$(1))
flat_top_spef = $(call flat_spef,$(TOP),$(FLAT_TOP_STAGE),$(1))

.PHONY: flat-timing tap-loop

# Estimated parasitics, one level a session
$(FLAT)/eq_tile_%.estimated.spef: $(TILE)/%.odb $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT)/logs
	FLAT_ESTIMATE=$< FLAT_SPEF=$@ $(PLACE_ROUTE) flow/common/flat_timing.tcl 2>&1 | tee $(FLAT)/logs/eq_tile_$*.estimate.log

$(FLAT)/eq_top_%.estimated.spef: $(TOP)/%.odb $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT)/logs
	FLAT_ESTIMATE=$< FLAT_SPEF=$@ $(PLACE_ROUTE) flow/common/flat_timing.tcl 2>&1 | tee $(FLAT)/logs/eq_top_$*.estimate.log

# One session for each mode and corner
define flat_session
$(FLAT)/$(1)_$(2).txt: $(FLAT_LAYOUTS) $(call flat_tile_spef,$(2)) $(call flat_top_spef,$(2)) \
		constraints/eq_top_common.sdc constraints/eq_top_$(1).sdc constraints/grades.sdc $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT)/logs
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$$@ \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_TILE_SPEF=$(call flat_tile_spef,$(2)) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	    $(PLACE_ROUTE) flow/common/flat_timing.tcl 2>&1 | tee $(FLAT)/logs/$(1)_$(2).log
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))

# Summary of every session, which fails on a miss in any of them
flat-timing: $(FLAT_REPORTS)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        line=$$(grep -E "^flat_timing: $$mode (SS|FF): " $(FLAT)/logs/$${mode}_$$corner.log | tail -1); \
	        if [ -z "$$line" ]; then echo "flat_timing: no verdict for $$mode $$corner"; failed=1; continue; fi; \
	        echo "$$line"; \
	        case "$$line" in *": PASS") ;; *) failed=1 ;; esac; \
	    done; \
	done; \
	if [ $$failed = 0 ]; then echo "flat_timing: PASS"; else echo "flat_timing: FAIL"; exit 1; fi

# Tap-accumulate paths of every tile instance, on flat timing at SS
# The report always reads the final layouts of both levels with propagated
# clocks and their extracted parasitics, whatever flat-timing is given, since
# it is handed over with them. tap-loop fails on a negative slack.
TAP_LOOP_REPORT := $(REPORTS)/tap_loop.txt

$(TAP_LOOP_REPORT): $(TILE)/final.odb $(TOP)/final.odb constraints/eq_top_common.sdc constraints/eq_top_func.sdc constraints/grades.sdc \
		flow/common/tap_loop_report.tcl $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT)/logs
	FLAT_CLOCKS=propagated TAP_LOOP_REPORT=$@ \
	    FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TOP_NETLIST=$(TOP)/final.v \
	    FLAT_TILE_SPEF=$(call flat_extracted,$(TILE),final,ss) FLAT_TOP_SPEF=$(call flat_extracted,$(TOP),final,ss) \
	    $(PLACE_ROUTE) flow/common/tap_loop_report.tcl 2>&1 | tee $(FLAT)/logs/tap_loop.log

tap-loop: $(TAP_LOOP_REPORT)
	@verdict=$$(grep '^Verdict: ' $< | tail -1 || true); \
	echo "tap_loop: $${verdict:-no verdict in $<}"; \
	[ "$$verdict" = "Verdict: PASS" ]

# Clock arrival at the registers of the block at each corner, on the final
# layouts, for the integration notes and the hand-off
CLOCK_REPORTS := $(foreach corner,ss tt ff,$(REPORTS)/clocks_$(corner).txt)

$(REPORTS)/clocks_%.txt: $(TILE)/final.odb $(TOP)/final.odb constraints/eq_top_common.sdc \
		constraints/eq_top_func.sdc constraints/grades.sdc flow/common/clock_report.tcl $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT)/logs $(@D)
	CLOCK_CORNER=$* CLOCK_REPORT=$@ FLAT_CLOCKS=propagated \
	    FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TOP_NETLIST=$(TOP)/final.v \
	    FLAT_TILE_SPEF=$(TILE)/final.spef FLAT_TOP_SPEF=$(TOP)/final.spef \
	    $(PLACE_ROUTE) flow/common/clock_report.tcl 2>&1 | tee $(FLAT)/logs/clocks_$*.log

.PHONY: clock-report
clock-report: $(CLOCK_REPORTS)
	@cat $^

# Timing gap by path class at the grade's period: setup at SS and hold at FF,
# on the final layouts of this grade or, as in make GRADE=g19 grade-gap
# GAP_LAYOUTS=g17, on those of another grade, with propagated clocks and
# extracted parasitics
# The build's own layouts keep its outline's folders.
GAP_LAYOUTS ?= $(GRADE)
GAP_SUFFIX := $(if $(filter $(GRADE),$(GAP_LAYOUTS)),$(LEVEL_SUFFIX),$(if $(filter g17,$(GAP_LAYOUTS)),,_$(GAP_LAYOUTS)))
GAP_TILE := $(BUILD)/eq_tile$(GAP_SUFFIX)
GAP_TOP := $(BUILD)/eq_top$(GAP_SUFFIX)
GAP_REPORTS := $(foreach corner,ss ff,$(REPORTS)/gap_$(GAP_LAYOUTS)_$(corner).txt)

$(REPORTS)/gap_$(GAP_LAYOUTS)_%.txt: $(GAP_TILE)/final.odb $(GAP_TOP)/final.odb constraints/eq_top_common.sdc \
		constraints/eq_top_func.sdc constraints/grades.sdc flow/common/grade_gap.tcl $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT)/logs $(@D)
	GAP_CORNER=$* GAP_REPORT=$@.new FLAT_CLOCKS=propagated \
	    FLAT_TILE_NETLIST=$(GAP_TILE)/final.v FLAT_TOP_NETLIST=$(GAP_TOP)/final.v \
	    FLAT_TILE_SPEF=$(GAP_TILE)/final.spef FLAT_TOP_SPEF=$(GAP_TOP)/final.spef \
	    $(PLACE_ROUTE) flow/common/grade_gap.tcl 2>&1 | tee $(FLAT)/logs/gap_$(GAP_LAYOUTS)_$*.log
	@mv $@.new $@

.PHONY: grade-gap
grade-gap: $(GAP_REPORTS)
	@for report in $^; do sed -n '1,/^tile, other/p' $$report; echo; done
