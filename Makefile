# Covellite-EQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build

# Speed grade
# The same design closes at two compute clock periods, which
# constraints/grades.sdc gives: g17, release 1.0's grade at 941 ps, and g19 at
# 842 ps. make builds g17; make GRADE=g19 builds the other grade into folders
# of its own, named after its levels eq_tile_g19 and eq_top_g19, so that both
# grades can stand side by side. Every stage reads the grade from GRADE.
GRADES := g17 g19
GRADE ?= g17
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
export GRADE
GRADE_SUFFIX := $(if $(filter g17,$(GRADE)),,_$(GRADE))

# Outline
# The same design in another shape, with the sizes that
# flow/common/outlines.tcl gives: release, the outline of releases 1.0 and
# 1.1, and compact, release 1.2's derivative at the 17 GBd grade, whose tile
# makes the block about 2:1 without a padded west column. make builds the
# release outline; make OUTLINE=compact builds the derivative into folders of
# its own, named after its levels eq_tile_compact and eq_top_compact.
OUTLINES := release compact
OUTLINE ?= release
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES), not '$(OUTLINE)')
endif
ifeq ($(OUTLINE)-$(GRADE),compact-g19)
$(error the 19 GBd grade (GRADE=g19) on the compact outline is not part of any release; build the compact outline at GRADE=g17)
endif
export OUTLINE
OUTLINE_SUFFIX := $(if $(filter release,$(OUTLINE)),,_$(OUTLINE))

# Engineering change orders
# An ECO changes the function of released layouts by a script on their
# routed databases, with its RTL and test changes as patches under eco/,
# which make applies to a copy. make ECO=eco1 builds ECO 1, symmetric error
# saturation, on the 17 GBd layouts of the release outline, into folders of
# its own named after its levels eq_tile_eco1 and eq_top_eco1. It first
# builds the released layouts that it starts from, which stay as they are.
ECOS := eco1
ECO ?=
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO must be one of $(ECOS), not '$(ECO)')
endif
ifneq ($(GRADE)-$(OUTLINE),g17-release)
$(error ECO 1 (ECO=eco1) changes the 17 GBd layouts of the release outline only; build it without GRADE and OUTLINE)
endif
endif
ECO_SUFFIX := $(if $(ECO),_$(ECO))

# Revisions
# A revision builds the 17 GBd grade on the release outline anew, from
# synthesis, with the same ports, pins, outline, grid and limits. make REV=b
# builds revision B, which takes ECO 1's patched sources through the whole
# flow with its own power settings (flow/eq_tile/revision_b.tcl and
# flow/eq_top/revision_b.tcl), into folders of its own named after its levels
# eq_tile_revb and eq_top_revb. The stage scripts read the revision from REV.
REVS := b
REV ?=
ifneq ($(REV),)
ifeq ($(filter $(REV),$(REVS)),)
$(error REV must be one of $(REVS), not '$(REV)')
endif
ifneq ($(filter command line,$(origin GRADE) $(origin OUTLINE)),)
$(error revision B (REV=b) is the 17 GBd grade on the release outline; build it without GRADE and OUTLINE)
endif
ifneq ($(GRADE)-$(OUTLINE)-$(ECO),g17-release-)
$(error revision B (REV=b) takes ECO 1's function into a whole build; build it without GRADE, OUTLINE and ECO)
endif
endif
export REV
REV_SUFFIX := $(if $(REV),_rev$(REV))

# Each level's name and build folders end in the grade, the outline, the ECO
# or the revision
LEVEL_SUFFIX := $(GRADE_SUFFIX)$(OUTLINE_SUFFIX)$(ECO_SUFFIX)$(REV_SUFFIX)
VARIANT := $(patsubst _%,%,$(LEVEL_SUFFIX))
TILE_LEVEL := eq_tile$(LEVEL_SUFFIX)
TOP_LEVEL := eq_top$(LEVEL_SUFFIX)
TILE := $(BUILD)/$(TILE_LEVEL)
TILE_RTL := rtl/eq_pkg.sv rtl/clock_gate.sv rtl/config_register.sv rtl/carry_save_tree.sv \
	rtl/tap_accum.sv rtl/tap_bank.sv rtl/fir_butterfly.sv rtl/error_unit.sv rtl/tile_input.sv \
	rtl/delay_line.sv rtl/tile_config.sv rtl/eq_tile.sv

# An ECO's tile is synthesized from the patched copy, for its proofs, and
# revision B builds from a copy of its own, patched in the same way
ifneq ($(ECO),)
ECO_SOURCE := $(BUILD)/$(ECO)/src
TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))
endif
ifneq ($(REV),)
ECO_SOURCE := $(BUILD)/rev$(REV)/src
TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))
endif
TILE_SDC := $(wildcard constraints/eq_tile_*.sdc) constraints/grades.sdc
TILE_COMMON := flow/common/platform.tcl flow/common/outlines.tcl flow/common/stage.tcl flow/common/scan.tcl flow/eq_tile/settings.tcl \
	tools/pnr_hook.tcl tools/tools.mk
ifneq ($(REV),)
TILE_COMMON += flow/eq_tile/revision_$(REV).tcl
endif

.PHONY: all synth-eq_tile place-eq_tile route-eq_tile final-eq_tile redo-eq_tile views-eq_tile equiv-eq_tile \
	tile-place-ci tile-equiv early-eq_tile signoff-eq_tile clean-eq_tile FORCE

all: views-eq_tile views-eq_top

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage follows the content of its inputs, not their dates, and
# a fresh checkout beside an earlier build/ redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(GRADE)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Tile synthesis
$(TILE)/stamps/synth.sha: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/common/platform.tcl flow/common/outlines.tcl FORCE
	$(stamp)

$(TILE)/synth.v: $(TILE)/stamps/synth.sha
	@mkdir -p $(TILE)/logs
	RESETS=rst_n $(SYNTHESIZE) eq_tile $(TILE) constraints/eq_tile_func.sdc $(THREADS) $(TILE_RTL) 2>&1 | tee $(TILE)/logs/synth.log

synth-eq_tile: $(TILE)/synth.v

# Tile layout stages
# Each stage reads the database of the one before, so any stage can be run
# again alone. A stage's stamp takes in the stamp before it. A fourth
# argument pins the stage's thread count in place of THREADS.
stage_output = $(if $(filter synth,$(1)),$(TILE)/synth.v,$(TILE)/$(1).odb)
LONG_THREADS := 8

define tile_stage
$(TILE)/stamps/$(1).sha: $(TILE)/stamps/$(3).sha flow/eq_tile/$(2).tcl $(TILE_COMMON) $(TILE_SDC) FORCE
	$$(stamp)

$(TILE)/$(1).odb: private THREADS := $(or $(4),$(THREADS))
$(TILE)/$(1).odb: $(TILE)/stamps/$(1).sha | $(call stage_output,$(3))
	@mkdir -p $(TILE)/logs
	$$(PLACE_ROUTE) flow/eq_tile/$(2).tcl 2>&1 | tee $(TILE)/logs/$(1).log
endef

# An ECO's stages come from its own rules instead
ifeq ($(ECO),)
$(eval $(call tile_stage,1_floorplan,floorplan,synth))
$(eval $(call tile_stage,2_pins,pins,1_floorplan))
$(eval $(call tile_stage,3_bands,bands,2_pins))
$(eval $(call tile_stage,4_grid,grid,3_bands))
$(eval $(call tile_stage,5_scan_swap,scan_swap,4_grid))
$(eval $(call tile_stage,6_place_first,place_first,5_scan_swap))
$(eval $(call tile_stage,7_scan_stitch,scan_stitch,6_place_first))
$(eval $(call tile_stage,8_place_global,place_global,7_scan_stitch))
$(eval $(call tile_stage,9_repair,repair,8_place_global))
$(eval $(call tile_stage,10_placed,place_detail,9_repair))
$(eval $(call tile_stage,11_clock_tree,clock_tree,10_placed,$(LONG_THREADS)))
$(eval $(call tile_stage,12_tree_repair,tree_repair,11_clock_tree,$(LONG_THREADS)))
$(eval $(call tile_stage,13_global_route,global_route,12_tree_repair,$(LONG_THREADS)))
$(eval $(call tile_stage,14_route,route,13_global_route,$(LONG_THREADS)))
$(eval $(call tile_stage,15_eco,eco,14_route,$(LONG_THREADS)))
$(eval $(call tile_stage,16_fill,fill,15_eco,$(LONG_THREADS)))
$(eval $(call tile_stage,final,final,16_fill,$(LONG_THREADS)))

# Stages that extract the routed wires
$(addprefix $(TILE)/stamps/,14_route.sha 15_eco.sha final.sha): flow/common/extraction.tcl flow/common/extract_routed.tcl

place-eq_tile: $(TILE)/10_placed.odb
route-eq_tile: $(TILE)/14_route.odb
final-eq_tile: $(TILE)/final.odb $(TILE)/final.gds
endif

# Stage scripts of the release run on an ECO's layouts in a folder of its
# own, which its rules make (eco/ECO/rules.mk)
TILE_RUN_FOLDER := $(if $(ECO),cd $(TILE)/root &&)
TILE_RUN_MADE := $(if $(ECO),$(TILE)/root/made)

# Run the tile again from one stage on, as in make redo-eq_tile FROM=5_scan_swap
TILE_STAGES := 1_floorplan 2_pins 3_bands 4_grid 5_scan_swap 6_place_first 7_scan_stitch \
	8_place_global 9_repair 10_placed 11_clock_tree 12_tree_repair 13_global_route 14_route \
	15_eco 16_fill final

redo-eq_tile:
	@found=0; \
	for stage in $(TILE_STAGES); do \
	    if [ "$$stage" = "$(FROM)" ]; then found=1; fi; \
	    if [ $$found = 1 ]; then rm -f $(TILE)/$$stage.odb; fi; \
	done; \
	if [ $$found = 0 ]; then echo "redo: FROM must name one of $(TILE_STAGES)"; exit 1; fi
	$(MAKE) --no-print-directory final-eq_tile

# Tile GDS, streamed from the final DEF with the kit's cell layouts
GDS_MERGE := python3 flow/common/gds_merge.py

$(TILE)/stamps/gds.sha: $(TILE)/stamps/final.sha flow/common/gds_merge.py FORCE
	$(stamp)

$(TILE)/final.gds: $(TILE)/stamps/gds.sha | $(TILE)/final.odb
	$(GDS_MERGE) --def $(TILE)/final.def --out $@ 2>&1 | tee $(TILE)/logs/gds.log

# Tile views for the block, one corner a session
# The view script copies the parasitics with their date, so the copy is
# touched to stand after the stamp.
$(TILE)/stamps/views.sha: $(TILE)/stamps/final.sha flow/eq_tile/views.tcl $(TILE_COMMON) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/views/eq_tile_ss.lib $(TILE)/views/eq_tile.lef $(TILE)/views/eq_tile.spef &: $(TILE)/stamps/views.sha | $(TILE)/final.odb $(TILE_RUN_MADE)
	($(TILE_RUN_FOLDER) VIEW_CORNER=SS $(PLACE_ROUTE) flow/eq_tile/views.tcl) 2>&1 | tee $(TILE)/logs/views_ss.log
	touch $(TILE)/views/eq_tile.spef

$(TILE)/views/eq_tile_tt.lib: $(TILE)/stamps/views.sha | $(TILE)/final.odb $(TILE_RUN_MADE)
	($(TILE_RUN_FOLDER) VIEW_CORNER=TT $(PLACE_ROUTE) flow/eq_tile/views.tcl) 2>&1 | tee $(TILE)/logs/views_tt.log

$(TILE)/views/eq_tile_ff.lib: $(TILE)/stamps/views.sha | $(TILE)/final.odb $(TILE_RUN_MADE)
	($(TILE_RUN_FOLDER) VIEW_CORNER=FF $(PLACE_ROUTE) flow/eq_tile/views.tcl) 2>&1 | tee $(TILE)/logs/views_ff.log

$(TILE)/views/eq_tile.gds: $(TILE)/final.gds
	cp $< $@

$(TILE)/views/eq_tile.v: $(TILE)/stamps/final.sha | $(TILE)/final.odb
	cp $(TILE)/final.v $@

views-eq_tile: $(addprefix $(TILE)/views/,eq_tile.lef eq_tile_ss.lib eq_tile_tt.lib eq_tile_ff.lib eq_tile.spef \
	eq_tile.gds eq_tile.v)

# Block top synthesis
# The top's reset synchronizer needs the kit's flop with clear, which the
# platform bars everywhere else.
$(BUILD)/$(TOP_LEVEL)/synth.v: export ASYNC_CLEAR := 1

# Tile equivalence with the RTL, of the synthesized and the placed netlist
equiv-eq_tile: $(TILE)/synth.v $(TILE)/10_placed.odb
	$(EQUIVALENCE) eq_tile $(TILE)/synth.v $(TILE)/equiv/synth $(TILE_RTL)
	$(EQUIVALENCE) eq_tile $(TILE)/10_placed.v $(TILE)/equiv/placed $(TILE_RTL)

# Tile flow for CI, through global placement
# It fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, in every mode.
tile-place-ci: $(TILE)/8_place_global.odb
	for mode in func shift flow; do \
	    CHECK_MODE=$$mode $(PLACE_ROUTE) flow/eq_tile/check.tcl 2>&1 | tee $(TILE)/logs/check_$$mode.log; \
	done

tile-equiv: $(TILE)/8_place_global.odb
	$(EQUIVALENCE) eq_tile $(TILE)/8_place_global.v $(TILE)/equiv/place_global $(TILE_RTL)

# Tile constraints and taps by the sign-off command, on the placed tile
early-eq_tile: $(TILE)/10_placed.odb
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE)/10_placed.def -j $(THREADS) --out $(BUILD)/signoff/$(TILE_LEVEL).early

# Whole sign-off of the routed tile
# Run one whole sign-off on the machine at a time: it takes most of its memory.
# Give make SIGNOFF_OPTIONS=--record to write the run's figures into runs/.
SIGNOFF_OPTIONS ?=
# A whole sign-off runs alone on the machine, so it takes most of its cores;
# the count is pinned so that runs repeat.
SIGNOFF_THREADS := 12

signoff-eq_tile: $(TILE)/synth.v $(TILE)/final.odb $(TILE)/final.gds
	signoff run signoff/$(TILE_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(TILE_LEVEL)

clean-eq_tile:
	rm -rf $(TILE)

FORCE:

-include flow/eq_top/rules.mk
-include flow/common/flat_timing.mk
-include flow/common/picture.mk
-include flow/common/correlation.mk
-include flow/common/handoff.mk
-include checks/ci.mk
ifneq ($(ECO),)
include eco/$(ECO)/rules.mk
endif
ifneq ($(REV),)
include eco/eco1/sources.mk

# Release 1.2's tile abstract, which the revision's is compared with
# Its pins must be the released ones, and the obstructions of each layer are
# reported beside the released ones.
.PHONY: revision-release abstract-compare
$(BUILD)/eq_tile/views/eq_tile.lef: revision-release ;

revision-release:
	$(MAKE) --no-print-directory REV= views-eq_tile

abstract-compare: $(TILE)/views/eq_tile.lef $(BUILD)/eq_tile/views/eq_tile.lef
	python3 checks/abstract_compare.py --released $(BUILD)/eq_tile/views/eq_tile.lef --abstract $(TILE)/views/eq_tile.lef
endif

# Whole sign-off of every level, then the project's own checks, and flat
# timing on the routed layouts
# Every part runs even when one before it fails, and the target fails at the
# end if any part did. The tile goes first, since the block's run reads its
# verdict.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory views-eq_tile signoff-eq_tile || status=1; \
	$(MAKE) --no-print-directory views-eq_top signoff-eq_top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory flat-timing tap-loop FLAT_TILE_STAGE=final FLAT_TOP_STAGE=final \
	    FLAT_CLOCKS=propagated || status=1; \
	exit $$status
