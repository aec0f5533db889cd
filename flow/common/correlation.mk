# Slack on the flow's and on the sign-off's parasitics

CORRELATION := $(BUILD)/correlation$(LEVEL_SUFFIX)
CORRELATION_SCRIPTS := flow/common/correlation.tcl flow/common/platform.tcl flow/common/outlines.tcl flow/common/stage.tcl

.PHONY: correlation correlation-eq_tile correlation-eq_top

# One session for each level, corner and source of parasitics
# The sign-off's parasitics are those of the level's last whole sign-off run.
correlation_spef = $(if $(filter flow,$(3)),$(BUILD)/$(1)$(LEVEL_SUFFIX)/final.spef,$(BUILD)/signoff/$(1)$(LEVEL_SUFFIX)/parasitics/$(2).spef)

define correlation_session
$(CORRELATION)/$(1)_$(2)_$(3).txt: $(BUILD)/$(1)$(LEVEL_SUFFIX)/final.odb $(call correlation_spef,$(1),$(2),$(3)) $(CORRELATION_SCRIPTS)
	@mkdir -p $(CORRELATION)
	CORRELATION_LEVEL=$(1) CORRELATION_CORNER=$(2) CORRELATION_SPEF=$(call correlation_spef,$(1),$(2),$(3)) \
	    CORRELATION_REPORT=$$@ $(PLACE_ROUTE) flow/common/correlation.tcl 2>&1 | tee $(CORRELATION)/$(1)_$(2)_$(3).log
endef

$(foreach level,eq_tile eq_top,$(foreach corner,SS FF,$(foreach source,flow signoff,\
	$(eval $(call correlation_session,$(level),$(corner),$(source))))))

# Compare the 300 worst endpoints at the sign-off's parasitics, setup at SS
# and hold at FF, and the nets' capacitance
define correlation_level
correlation-$(1): $(foreach corner,SS FF,$(foreach source,flow signoff,$(CORRELATION)/$(1)_$(corner)_$(source).txt))
	for corner in SS FF; do \
	    python3 flow/common/correlation.py --label "$(1) $$$$corner" \
	        --flow $(CORRELATION)/$(1)_$$$${corner}_flow.txt --signoff $(CORRELATION)/$(1)_$$$${corner}_signoff.txt \
	        --flow-spef $(BUILD)/$(1)$(LEVEL_SUFFIX)/final.spef --signoff-spef $(BUILD)/signoff/$(1)$(LEVEL_SUFFIX)/parasitics/$$$$corner.spef; \
	done 2>&1 | tee $(CORRELATION)/$(1).txt
endef

$(foreach level,eq_tile eq_top,$(eval $(call correlation_level,$(level))))

correlation: correlation-eq_tile correlation-eq_top
