# Hand-off to chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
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
		$(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef constraints/$(1)_common.sdc constraints/$(1)_$(2).sdc \
		flow/common/handoff_sdc_check.tcl flow/common/handoff_arrival.tcl
	@mkdir -p $(HANDOFF_WORK)/check $(HANDOFF_WORK)/logs
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=constraints/$(1)_$(2).sdc \
	    CHECK_NETLIST=$(BUILD)/$(1)/views/$(1).v CHECK_PARASITICS=$(BUILD)/$(1)/views/$(1).spef \
	    CHECK_FIGURES=$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).project CHECK_ARRIVALS=$(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(3).txt \
	    $(STA) flow/common/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/check_$(1)_$(2)_$(3)_project.log
endef

# Stand-alone constraints of each mode, with the arrivals of every corner
# as numbers
handoff_arrivals = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(corner).txt)

define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc: $(call handoff_arrivals,$(1),$(2)) constraints/$(1)_common.sdc \
		constraints/$(1)_$(2).sdc flow/common/handoff_sdc.tcl
	tclsh flow/common/handoff_sdc.tcl constraints/$(1)_$(2).sdc $$@ $(call handoff_arrivals,$(1),$(2))
endef

# The hand-off's constraints in OpenSTA, which must read without a warning
# and give the project's setup and hold slack at every port and corner
define handoff_check
$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).handoff: $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).project $(HANDOFF_WORK)/sdc/$(1)_$(2).sdc
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc \
	    CHECK_NETLIST=$(BUILD)/$(1)/views/$(1).v CHECK_PARASITICS=$(BUILD)/$(1)/views/$(1).spef \
	    CHECK_FIGURES=$$@ CHECK_REFERENCE=$$< \
	    $(STA) flow/common/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/check_$(1)_$(2)_$(3)_handoff.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_sdc,$(level),$(mode)))\
	$(foreach corner,$(HANDOFF_CORNERS),\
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
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level),$(HANDOFF_VIEWS) $(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES)))))

define handoff_made_by
handoff_made_by_$(1).gds := views-$(1), copy of final.gds (flow/common/gds_merge.py)
handoff_made_by_$(1).lef := views-$(1), flow/$(1)/views.tcl at SS
handoff_made_by_$(1)_ss.lib := views-$(1), flow/$(1)/views.tcl at SS
handoff_made_by_$(1)_tt.lib := views-$(1), flow/$(1)/views.tcl at TT
handoff_made_by_$(1)_ff.lib := views-$(1), flow/$(1)/views.tcl at FF
handoff_made_by_$(1).v := views-$(1), copy of final.v (flow/$(1)/final.tcl)
handoff_made_by_$(1).spef := views-$(1), copy of final.spef (flow/$(1)/final.tcl)
handoff_made_by_$(1)_func.sdc := handoff, flow/common/handoff_sdc.tcl
handoff_made_by_$(1)_shift.sdc := handoff, flow/common/handoff_sdc.tcl
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_made_by,$(level))))

# Copy each view as its level's view stage wrote it, and each checked SDC
define handoff_copy
$(HANDOFF)/$(1)%: $(BUILD)/$(1)/views/$(1)%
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

$(HANDOFF)/%.txt: $(BUILD)/reports/%.txt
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
	  echo "The SDC files give the project's slack in OpenSTA at every port, at SS, TT and FF."; \
	  echo "Set timing_corner before reading one, and time with propagated clocks."; \
	  echo; \
	  printf '%-18s %10s  %-64s  %s\n' File Bytes SHA-256 "Made by"; } > $@.new
	$(foreach file,$(HANDOFF_FILES) $(HANDOFF_REPORTS),$(call handoff_line,$(file)))
	@mv $@.new $@
	@echo "handoff: wrote $@ with $(words $(HANDOFF_FILES) $(HANDOFF_REPORTS)) files"

handoff: views-eq_tile views-eq_top $(HANDOFF)/MANIFEST

# Block timing views against flat timing, at SS and FF
# A flat run with the project's constraints measures the clock arrivals that
# the budgets count from. The wrapper around each view and a second flat run
# then get the same constraints with those arrivals as numbers.
VIEWS_CHECK := $(HANDOFF_WORK)/views_check
VIEWS_CHECK_CORNERS := ss ff
VIEWS_CHECK_FLAT_INPUTS := FLAT_CLOCKS=propagated FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TOP_NETLIST=$(TOP)/final.v \
	FLAT_TILE_SPEF=$(TILE)/final.spef FLAT_TOP_SPEF=$(TOP)/final.spef
VIEWS_CHECK_FLAT_FILES := $(TILE)/views/eq_tile.spef $(TOP)/views/eq_top.spef flow/common/flat_timing.tcl \
	flow/common/block_views_check.tcl

define views_check
$(VIEWS_CHECK)/project_$(1).txt $(VIEWS_CHECK)/arrivals_$(1).txt &: $(VIEWS_CHECK_FLAT_FILES) \
		constraints/eq_top_common.sdc constraints/eq_top_func.sdc flow/common/handoff_arrival.tcl
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_CHECK_STEP=arrivals VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_FIGURES=$(VIEWS_CHECK)/project_$(1).txt \
	    VIEWS_CHECK_ARRIVALS=$(VIEWS_CHECK)/arrivals_$(1).txt $(VIEWS_CHECK_FLAT_INPUTS) \
	    $(PLACE_ROUTE) flow/common/block_views_check.tcl 2>&1 | tee $(VIEWS_CHECK)/project_$(1).log

$(VIEWS_CHECK)/wrapper_$(1).sdc: $(VIEWS_CHECK)/arrivals_$(1).txt flow/common/handoff_sdc.tcl
	tclsh flow/common/handoff_sdc.tcl constraints/eq_top_func.sdc $$@ $$<

$(VIEWS_CHECK)/flat_$(1).txt: $(VIEWS_CHECK)/wrapper_$(1).sdc $(VIEWS_CHECK_FLAT_FILES)
	VIEWS_CHECK_STEP=flat VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_FIGURES=$$@ VIEWS_CHECK_SDC=$$< \
	    $(VIEWS_CHECK_FLAT_INPUTS) $(PLACE_ROUTE) flow/common/block_views_check.tcl 2>&1 | tee $(VIEWS_CHECK)/flat_$(1).log

$(VIEWS_CHECK)/table_$(1).txt: $(VIEWS_CHECK)/flat_$(1).txt $(VIEWS_CHECK)/project_$(1).txt $(VIEWS_CHECK)/wrapper_$(1).sdc \
		$(TOP)/views/eq_top_$(1).lib $(TOP)/views/eq_top.v flow/common/block_views_check.tcl
	VIEWS_CHECK_STEP=views VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_FIGURES=$(VIEWS_CHECK)/views_$(1).txt \
	    VIEWS_CHECK_NETLIST=$(TOP)/views/eq_top.v VIEWS_CHECK_LIB=$(TOP)/views/eq_top_$(1).lib \
	    VIEWS_CHECK_SDC=$(VIEWS_CHECK)/wrapper_$(1).sdc VIEWS_CHECK_FLAT=$(VIEWS_CHECK)/flat_$(1).txt \
	    VIEWS_CHECK_PROJECT=$(VIEWS_CHECK)/project_$(1).txt VIEWS_CHECK_TABLE=$$@ \
	    $(PLACE_ROUTE) flow/common/block_views_check.tcl 2>&1 | tee $(VIEWS_CHECK)/views_$(1).log
endef

$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call views_check,$(corner))))

views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/table_$(corner).txt)
	@cat $^
