# Hand-off to chip integration

# Each grade hands off from a folder of its own
HANDOFF := $(BUILD)/handoff$(LEVEL_SUFFIX)
HANDOFF_WORK := $(BUILD)/handoff_work$(LEVEL_SUFFIX)
GRADE_PERIOD := $(shell echo 'set env(GRADE) $(GRADE); source constraints/grades.sdc; puts $$grade_period' | tclsh)
VIEWS_CHECK := $(HANDOFF_WORK)/views_check
HANDOFF_LEVELS := eq_tile eq_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
STA := sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: handoff block-lef views-check

# The project's constraints in OpenSTA, on the final netlist of a level and
# its parasitics, one session for each mode and corner. Each gives the slack
# of every port and the clock arrivals that the budgets count from.
define handoff_project
$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).project $(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(3).txt &: \
		$(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1).v $(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1).spef constraints/$(1)_common.sdc constraints/$(1)_$(2).sdc \
		constraints/grades.sdc flow/common/handoff_sdc_check.tcl flow/common/handoff_arrival.tcl
	@mkdir -p $(HANDOFF_WORK)/check $(HANDOFF_WORK)/logs
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=constraints/$(1)_$(2).sdc \
	    CHECK_NETLIST=$(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1).v CHECK_PARASITICS=$(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1).spef \
	    CHECK_FIGURES=$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).project CHECK_ARRIVALS=$(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(3).txt \
	    $(STA) flow/common/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/check_$(1)_$(2)_$(3)_project.log
endef

# Stand-alone constraints of each mode at each corner: plain SDC, with the
# arrivals that the budgets count from as numbers
define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(3).txt constraints/$(1)_common.sdc \
		constraints/$(1)_$(2).sdc constraints/grades.sdc flow/common/handoff_sdc.tcl
	tclsh flow/common/handoff_sdc.tcl constraints/$(1)_$(2).sdc $$@ $$<
endef

# The hand-off's constraints in OpenSTA, read with nothing set beforehand,
# which must read without a warning and give the project's setup and hold
# slack at every port
define handoff_check
$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).handoff: $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).project \
		$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc flow/common/handoff_sdc_check.tcl
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
	    CHECK_NETLIST=$(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1).v CHECK_PARASITICS=$(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1).spef \
	    CHECK_FIGURES=$$@ CHECK_REFERENCE=$$< \
	    $(STA) flow/common/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/check_$(1)_$(2)_$(3)_handoff.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(eval $(call handoff_sdc,$(level),$(mode),$(corner)))\
	    $(eval $(call handoff_project,$(level),$(mode),$(corner)))\
	    $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check/$(level)_$(mode)_$(corner).handoff)))

# Pins by edge and the supply in the block's abstract
BLOCK_LEF_CHECK := $(HANDOFF_WORK)/block_lef.txt

$(BLOCK_LEF_CHECK): $(TOP)/views/eq_top.lef $(TOP)/views/eq_top.v flow/eq_top/settings.tcl checks/block_lef.py \
		checks/layout.py checks/floorplan.py
	@mkdir -p $(@D)
	python3 checks/block_lef.py --lef $< --netlist $(TOP)/views/eq_top.v --settings flow/eq_top/settings.tcl 2>&1 | tee $@

block-lef: $(BLOCK_LEF_CHECK)

# Files handed off, and the make target and script that made each
HANDOFF_VIEWS := .gds .lef _ss.lib _tt.lib _ff.lib .v .spef
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level),$(HANDOFF_VIEWS)) $(call HANDOFF_SDCS,$(level)))

define handoff_made_by
handoff_made_by_$(1).gds := views-$(1), copy of final.gds (flow/common/gds_merge.py)
handoff_made_by_$(1).lef := views-$(1), flow/$(1)/views.tcl at SS
handoff_made_by_$(1)_ss.lib := views-$(1), flow/$(1)/views.tcl at SS
handoff_made_by_$(1)_tt.lib := views-$(1), flow/$(1)/views.tcl at TT
handoff_made_by_$(1)_ff.lib := views-$(1), flow/$(1)/views.tcl at FF
handoff_made_by_$(1).v := views-$(1), copy of final.v (flow/$(1)/final.tcl)
handoff_made_by_$(1).spef := views-$(1), copy of final.spef (flow/$(1)/final.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_made_by,$(level)))\
	$(foreach sdc,$(call HANDOFF_SDCS,$(level)),$(eval handoff_made_by_$(sdc) := handoff, flow/common/handoff_sdc.tcl)))

# Copy each view as its level's view stage wrote it, and each checked SDC
define handoff_copy
$(HANDOFF)/$(1)%: $(BUILD)/$(1)$(LEVEL_SUFFIX)/views/$(1)%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_%.sdc: $(HANDOFF_WORK)/sdc/$(1)_%.sdc $(HANDOFF_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(level))))

# Reports handed off with the views
HANDOFF_REPORTS := tap_loop.txt clocks_ss.txt clocks_tt.txt clocks_ff.txt
handoff_made_by_tap_loop.txt := tap-loop, flow/common/tap_loop_report.tcl
$(foreach corner,ss tt ff,$(eval handoff_made_by_clocks_$(corner).txt := clock-report, flow/common/clock_report.tcl))

$(HANDOFF)/%.txt: $(REPORTS)/%.txt
	@mkdir -p $(@D)
	cp $< $@

# List every file with its size, hash, commit and maker
define handoff_line
	@printf '%-18s %10s  %s  %s\n' $(1) $$(stat -c %s $(HANDOFF)/$(1)) \
	    $$(sha256sum $(HANDOFF)/$(1) | cut -d ' ' -f 1) '$(handoff_made_by_$(1))' >> $@.new

endef

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES) $(HANDOFF_REPORTS)) $(BLOCK_LEF_CHECK) FORCE
	@commit=$$(git rev-parse HEAD); \
	state=clean; if [ -n "$$(git status --porcelain)" ]; then state=modified; fi; \
	{ echo "Covellite-EQ hand-off"; \
	  echo "Commit $$commit, working tree $$state"; \
	  echo "Speed grade $(GRADE): compute clock clk at $(GRADE_PERIOD) ps"; \
	  echo "Outline $(OUTLINE): tile die $(OUTLINE_TILE_DIE) um"; \
	  echo "Each SDC file is plain SDC for one level, mode and corner (LEVEL_MODE_CORNER.sdc), and gives"; \
	  echo "the project's slack at every port with that corner's view (LEVEL_CORNER.lib), or with the"; \
	  echo "netlist and SPEF timed at that corner. Read it with nothing set; it sets propagated clocks."; \
	  echo; \
	  printf '%-18s %10s  %-64s  %s\n' File Bytes SHA-256 "Made by"; } > $@.new
	$(foreach file,$(HANDOFF_FILES) $(HANDOFF_REPORTS),$(call handoff_line,$(file)))
	@mv $@.new $@
	@echo "handoff: wrote $@ with $(words $(HANDOFF_FILES) $(HANDOFF_REPORTS)) files"

handoff: views-eq_tile views-eq_top $(HANDOFF)/MANIFEST

# The hand-off's constraints read alone: a fresh OpenSTA session for each
# file, with the hand-off's timing view of its level at its corner and the
# kit's cells, and nothing set before the file is read. The block's
# functional files at SS and FF must give the port slacks of the views check
# (make views-check), which reads the same file on the same view.
HANDOFF_ALONE := $(HANDOFF_WORK)/alone
handoff_alone_reference = $(if $(filter eq_top_func_ss eq_top_func_ff,$(1)_$(2)_$(3)),$(VIEWS_CHECK)/views_$(3).txt)

define handoff_alone
$(HANDOFF_ALONE)/$(1)_$(2)_$(3).txt: $(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)_$(3).lib $(HANDOFF)/$(1).v \
		flow/common/handoff_alone.tcl $(if $(call handoff_alone_reference,$(1),$(2),$(3)),$(VIEWS_CHECK)/table_$(3).txt)
	@mkdir -p $(HANDOFF_ALONE)
	ALONE_LEVEL=$(1) ALONE_MODE=$(2) ALONE_CORNER=$(3) ALONE_DIR=$(HANDOFF) ALONE_SDC=$(HANDOFF)/$(1)_$(2)_$(3).sdc \
	    ALONE_FIGURES=$$@.new $(if $(call handoff_alone_reference,$(1),$(2),$(3)),ALONE_REFERENCE=$(call handoff_alone_reference,$(1),$(2),$(3))) \
	    $(STA) flow/common/handoff_alone.tcl 2>&1 | tee $(HANDOFF_ALONE)/$(1)_$(2)_$(3).log
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_alone,$(level),$(mode),$(corner))))))

# The check fails on a copy of a file with a Tcl variable in it, and on one
# that names a port that the level does not have
HANDOFF_ALONE_BAD := $(HANDOFF_ALONE)/bad
$(HANDOFF_ALONE)/selftest.txt: $(HANDOFF)/eq_tile_func_ss.sdc $(HANDOFF)/eq_tile_ss.lib $(HANDOFF)/eq_tile.v \
		flow/common/handoff_alone.tcl
	@mkdir -p $(HANDOFF_ALONE_BAD)
	cp $(HANDOFF)/eq_tile.v $(HANDOFF)/eq_tile_ss.lib $(HANDOFF_ALONE_BAD)/
	sed -e 's/^set_load 10 /set_load $$load /' $(HANDOFF)/eq_tile_func_ss.sdc > $(HANDOFF_ALONE_BAD)/variable.sdc
	sed -e 's/\[get_ports clk\]/[get_ports clock]/' $(HANDOFF)/eq_tile_func_ss.sdc > $(HANDOFF_ALONE_BAD)/port.sdc
	@cmp -s $(HANDOFF_ALONE_BAD)/variable.sdc $(HANDOFF)/eq_tile_func_ss.sdc && { echo "handoff_alone selftest: no variable planted"; exit 1; }; \
	cmp -s $(HANDOFF_ALONE_BAD)/port.sdc $(HANDOFF)/eq_tile_func_ss.sdc && { echo "handoff_alone selftest: no port renamed"; exit 1; }; \
	for bad in "variable:holds Tcl" "port:(warnings or errors|does not read)"; do \
	    name=$${bad%%:*}; says=$${bad#*:}; \
	    if ALONE_LEVEL=eq_tile ALONE_MODE=func ALONE_CORNER=ss ALONE_DIR=$(HANDOFF_ALONE_BAD) \
	        ALONE_SDC=$(HANDOFF_ALONE_BAD)/$$name.sdc ALONE_FIGURES=$(HANDOFF_ALONE_BAD)/$$name.txt \
	        $(STA) flow/common/handoff_alone.tcl > $(HANDOFF_ALONE_BAD)/$$name.log 2>&1; then \
	        echo "handoff_alone selftest: the check passed $$name.sdc"; exit 1; fi; \
	    grep -Eq "FAIL.*$$says" $(HANDOFF_ALONE_BAD)/$$name.log || { echo "handoff_alone selftest: $$name.sdc failed for another reason"; \
	        tail -3 $(HANDOFF_ALONE_BAD)/$$name.log; exit 1; }; \
	    echo "handoff_alone selftest: $$name.sdc fails: $$(grep -m1 FAIL $(HANDOFF_ALONE_BAD)/$$name.log)"; \
	done | tee $@.new
	@mv $@.new $@

HANDOFF_ALONE_CHECKS := $(HANDOFF_ALONE)/selftest.txt $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ALONE)/$(level)_$(mode)_$(corner).txt)))

.PHONY: handoff-alone
handoff-alone: $(HANDOFF_ALONE_CHECKS)
	@grep -h "PASS\|equal the reference" $(HANDOFF_ALONE)/*.log

# Block timing views against flat timing, at SS and FF
# A flat run with the project's constraints gives the project's port slacks.
# The wrapper around each view and a second flat run then get the hand-off's
# constraints of that corner, whose budgets count from the arrivals measured
# on the block's own netlist.
VIEWS_CHECK_CORNERS := ss ff
VIEWS_CHECK_FLAT_INPUTS := FLAT_CLOCKS=propagated FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TOP_NETLIST=$(TOP)/final.v \
	FLAT_TILE_SPEF=$(TILE)/final.spef FLAT_TOP_SPEF=$(TOP)/final.spef
VIEWS_CHECK_FLAT_FILES := $(TILE)/views/eq_tile.spef $(TOP)/views/eq_top.spef flow/common/flat_timing.tcl \
	flow/common/block_views_check.tcl

define views_check
$(VIEWS_CHECK)/project_$(1).txt $(VIEWS_CHECK)/arrivals_$(1).txt &: $(VIEWS_CHECK_FLAT_FILES) \
		constraints/eq_top_common.sdc constraints/eq_top_func.sdc constraints/grades.sdc flow/common/handoff_arrival.tcl
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_CHECK_STEP=arrivals VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_FIGURES=$(VIEWS_CHECK)/project_$(1).txt \
	    VIEWS_CHECK_ARRIVALS=$(VIEWS_CHECK)/arrivals_$(1).txt $(VIEWS_CHECK_FLAT_INPUTS) \
	    $(PLACE_ROUTE) flow/common/block_views_check.tcl 2>&1 | tee $(VIEWS_CHECK)/project_$(1).log

$(VIEWS_CHECK)/flat_$(1).txt: $(HANDOFF_WORK)/sdc/eq_top_func_$(1).sdc $(VIEWS_CHECK_FLAT_FILES)
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_CHECK_STEP=flat VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_FIGURES=$$@ VIEWS_CHECK_SDC=$$< \
	    $(VIEWS_CHECK_FLAT_INPUTS) $(PLACE_ROUTE) flow/common/block_views_check.tcl 2>&1 | tee $(VIEWS_CHECK)/flat_$(1).log

$(VIEWS_CHECK)/table_$(1).txt: $(VIEWS_CHECK)/flat_$(1).txt $(VIEWS_CHECK)/project_$(1).txt $(HANDOFF_WORK)/sdc/eq_top_func_$(1).sdc \
		$(TOP)/views/eq_top_$(1).lib $(TOP)/views/eq_top.v flow/common/block_views_check.tcl
	VIEWS_CHECK_STEP=views VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_FIGURES=$(VIEWS_CHECK)/views_$(1).txt \
	    VIEWS_CHECK_NETLIST=$(TOP)/views/eq_top.v VIEWS_CHECK_LIB=$(TOP)/views/eq_top_$(1).lib \
	    VIEWS_CHECK_SDC=$(HANDOFF_WORK)/sdc/eq_top_func_$(1).sdc VIEWS_CHECK_FLAT=$(VIEWS_CHECK)/flat_$(1).txt \
	    VIEWS_CHECK_PROJECT=$(VIEWS_CHECK)/project_$(1).txt VIEWS_CHECK_TABLE=$$@ \
	    $(PLACE_ROUTE) flow/common/block_views_check.tcl 2>&1 | tee $(VIEWS_CHECK)/views_$(1).log
endef

$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call views_check,$(corner))))

views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/table_$(corner).txt)
	@cat $^
