# Block top build

TOP := $(BUILD)/$(TOP_LEVEL)
TOP_OWN_RTL := rtl/eq_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ahb_slave.sv \
	rtl/cfg_crossing.sv rtl/reply_group.sv rtl/global_config.sv rtl/sample_port.sv rtl/tile_link.sv rtl/symbol_port.sv \
	rtl/eq_top.sv
ifneq ($(REV),)
TOP_OWN_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_OWN_RTL))
endif
TOP_RTL := $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_OWN_RTL))
TOP_SDC := $(wildcard constraints/eq_top_*.sdc) constraints/grades.sdc

# Tile views that the top is built on
# They are copied from the routed tile's views, or from the folder that make
# is given, as in make final-eq_top TILE_SOURCE_VIEWS=FOLDER, so that a
# rebuild of the tile cannot change them under a stage or a sign-off run.
TILE_SOURCE_VIEWS ?= $(TILE)/views
TILE_VIEWS := $(TOP)/tile_views
export EQ_TILE_VIEWS := $(TILE_VIEWS)
TILE_VIEW_FILES := eq_tile.lef eq_tile_ss.lib eq_tile_tt.lib eq_tile_ff.lib eq_tile.gds eq_tile.v eq_tile.spef

$(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES)): $(TILE_VIEWS)/%: $(TILE_SOURCE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

tile-views-eq_top: $(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES))

TOP_COMMON := flow/common/platform.tcl flow/common/outlines.tcl flow/common/stage.tcl flow/common/scan.tcl flow/eq_top/settings.tcl tools/pnr_hook.tcl tools/tools.mk \
	$(TILE_VIEWS)/eq_tile.lef $(TILE_VIEWS)/eq_tile_ss.lib
ifneq ($(REV),)
TOP_COMMON += flow/eq_top/revision_$(REV).tcl
endif

.PHONY: tile-views-eq_top synth-eq_top top-synth place-eq_top route-eq_top final-eq_top views-eq_top top-place-ci early-eq_top \
	signoff-eq_top signoff-slack-eq_top clean-eq_top

# Stage scripts of the release run on an ECO's layouts in a folder of its
# own, and an ECO takes the block's synthesis and stages from the release
TOP_RUN_FOLDER := $(if $(ECO),cd $(TOP)/root &&)
TOP_RUN_MADE := $(if $(ECO),$(TOP)/root/made)

ifeq ($(ECO),)
# Top synthesis, with the tile a black box timed by its slow view
$(TOP)/stamps/synth.sha: $(TOP_RTL) $(TOP_SDC) $(TILE_VIEWS)/eq_tile_ss.lib tools/synth.tcl tools/tools.mk \
		flow/common/platform.tcl flow/common/outlines.tcl FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/stamps/synth.sha
	@mkdir -p $(TOP)/logs
	RESETS="rst_n hresetn" BLACKBOXES=eq_tile MACRO_LIBS=$(TILE_VIEWS)/eq_tile_ss.lib \
	    $(SYNTHESIZE) eq_top $(TOP) constraints/eq_top_func.sdc $(THREADS) $(TOP_RTL) 2>&1 | tee $(TOP)/logs/synth.log

synth-eq_top top-synth: $(TOP)/synth.v tile-views-eq_top

# Top layout stages
# As for the tile, each stage reads the database of the one before, and its
# stamp takes in the stamp before it.
top_output = $(if $(filter synth,$(1)),$(TOP)/synth.v,$(TOP)/$(1).odb)

# A fourth argument pins the stage's thread count in place of THREADS.
define top_stage
$(TOP)/stamps/$(1).sha: $(TOP)/stamps/$(3).sha flow/eq_top/$(2).tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$$(stamp)

$(TOP)/$(1).odb: private THREADS := $(or $(4),$(THREADS))
$(TOP)/$(1).odb: $(TOP)/stamps/$(1).sha | $(call top_output,$(3))
	@mkdir -p $(TOP)/logs
	$$(PLACE_ROUTE) flow/eq_top/$(2).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,1_floorplan,floorplan,synth))
$(eval $(call top_stage,2_pins,pins,1_floorplan))
$(eval $(call top_stage,3_grid,grid,2_pins))
$(eval $(call top_stage,4_scan_swap,scan_swap,3_grid))
$(eval $(call top_stage,5_place_first,place_first,4_scan_swap))
$(eval $(call top_stage,6_scan_stitch,scan_stitch,5_place_first))
$(eval $(call top_stage,7_place_global,place_global,6_scan_stitch))
$(eval $(call top_stage,8_repair,repair,7_place_global))
$(eval $(call top_stage,9_placed,place_detail,8_repair))
$(eval $(call top_stage,10_clock_tree,clock_tree,9_placed))
$(eval $(call top_stage,11_tree_repair,tree_repair,10_clock_tree,$(LONG_THREADS)))
$(eval $(call top_stage,12_global_route,global_route,11_tree_repair,$(LONG_THREADS)))
$(eval $(call top_stage,13_route,route,12_global_route,$(LONG_THREADS)))
$(eval $(call top_stage,14_eco,eco,13_route,$(LONG_THREADS)))
$(eval $(call top_stage,15_fill,fill,14_eco,$(LONG_THREADS)))
$(eval $(call top_stage,final,final,15_fill,$(LONG_THREADS)))

# Stages that extract the routed wires
$(addprefix $(TOP)/stamps/,13_route.sha 14_eco.sha final.sha): flow/common/extraction.tcl flow/common/extract_routed.tcl

place-eq_top: $(TOP)/9_placed.odb
route-eq_top: $(TOP)/13_route.odb
final-eq_top: $(TOP)/final.odb $(TOP)/final.gds
endif

# Top GDS, streamed from the final DEF with the kit's cell layouts and the
# tile's own GDS
TOP_GDS_SOURCES := $(TILE_VIEWS)/eq_tile.lef $(TILE_VIEWS)/eq_tile.gds

$(TOP)/stamps/gds.sha: $(TOP)/stamps/final.sha flow/common/gds_merge.py $(TOP_GDS_SOURCES) FORCE
	$(stamp)

$(TOP)/final.gds: $(TOP)/stamps/gds.sha | $(TOP)/final.odb
	$(GDS_MERGE) --def $(TOP)/final.def --out $@ \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_VIEWS)/eq_tile.lef \
	    --gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	        $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_VIEWS)/eq_tile.gds \
	    2>&1 | tee $(TOP)/logs/gds.log

# Block views for chip integration, one corner a session
# The parasitics' copy is touched to stand after the stamp, as the tile's.
TOP_VIEWS := $(TOP)/views
$(TOP)/stamps/views.sha: $(TOP)/stamps/final.sha flow/eq_top/views.tcl $(TOP_COMMON) $(TOP_SDC) \
		$(TILE_VIEWS)/eq_tile_tt.lib $(TILE_VIEWS)/eq_tile_ff.lib FORCE
	$(stamp)

$(TOP_VIEWS)/eq_top_ss.lib $(TOP_VIEWS)/eq_top.lef $(TOP_VIEWS)/eq_top.spef $(TOP_VIEWS)/eq_top.sdc &: \
		$(TOP)/stamps/views.sha | $(TOP)/final.odb $(TOP_RUN_MADE)
	@mkdir -p $(TOP)/logs
	($(TOP_RUN_FOLDER) VIEW_CORNER=SS $(PLACE_ROUTE) flow/eq_top/views.tcl) 2>&1 | tee $(TOP)/logs/views_ss.log
	touch $(TOP_VIEWS)/eq_top.spef

$(TOP_VIEWS)/eq_top_tt.lib: $(TOP)/stamps/views.sha | $(TOP)/final.odb $(TOP_RUN_MADE)
	@mkdir -p $(TOP)/logs
	($(TOP_RUN_FOLDER) VIEW_CORNER=TT $(PLACE_ROUTE) flow/eq_top/views.tcl) 2>&1 | tee $(TOP)/logs/views_tt.log

$(TOP_VIEWS)/eq_top_ff.lib: $(TOP)/stamps/views.sha | $(TOP)/final.odb $(TOP_RUN_MADE)
	@mkdir -p $(TOP)/logs
	($(TOP_RUN_FOLDER) VIEW_CORNER=FF $(PLACE_ROUTE) flow/eq_top/views.tcl) 2>&1 | tee $(TOP)/logs/views_ff.log

$(TOP_VIEWS)/eq_top.gds: $(TOP)/final.gds
	cp $< $@

$(TOP_VIEWS)/eq_top.v: $(TOP)/stamps/final.sha | $(TOP)/final.odb
	cp $(TOP)/final.v $@

views-eq_top: $(addprefix $(TOP_VIEWS)/,eq_top.lef eq_top_ss.lib eq_top_tt.lib eq_top_ff.lib eq_top.spef eq_top.sdc \
	eq_top.gds eq_top.v)

# Top flow for CI, through global placement
# It fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal tile or an unconnected supply, in every mode.
top-place-ci: $(TOP)/7_place_global.odb
	for mode in func shift flow; do \
	    CHECK_MODE=$$mode $(PLACE_ROUTE) flow/eq_top/check.tcl 2>&1 | tee $(TOP)/logs/check_$$mode.log; \
	done

# Top constraints and taps by the sign-off command, on the placed top
early-eq_top: $(TOP)/9_placed.odb tile-views-eq_top
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/9_placed.def -j $(THREADS) --out $(BUILD)/signoff/$(TOP_LEVEL).early

# Whole sign-off of the routed top, after the tile's own
# Run one whole sign-off on the machine at a time: it takes most of its memory.
signoff-eq_top: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds tile-views-eq_top
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(TOP_LEVEL)

# Slack and limits alone, between layouts
signoff-slack-eq_top: $(TOP)/final.odb tile-views-eq_top
	signoff run signoff/$(TOP_LEVEL).toml --only slack,electrical -j $(THREADS) --out $(BUILD)/signoff/$(TOP_LEVEL).slack

clean-eq_top:
	rm -rf $(TOP)

# Supply bump feed points of the outline, from the block's final layout
# The sign-off configurations of the outline's levels include the file.
BUMPS := signoff/eq_top$(OUTLINE_SUFFIX).bumps.toml
BUMP_LEVELS := $(if $(OUTLINE_SUFFIX),the compact outline (eq_top_compact),the release outline (eq_top, eq_top_g19))

# The compact block's centred rows put each VDD bump's feed points above the
# M8 VDD strap under its pad, and the sign-off's static IR analysis then
# read 2.36% on VDD against 1.29% on VSS. Its rows stand between the M8
# pairs instead, where the analysis read 1.24% and 1.30%.
BUMP_OPTIONS := $(if $(OUTLINE_SUFFIX),--rows-on-m8-pairs)

.PHONY: bumps
bumps: $(TOP)/final.odb
	python3 flow/eq_top/bumps.py --def $(TOP)/final.def $(BUMP_OPTIONS) --levels '$(BUMP_LEVELS)' > $(BUMPS).new
	mv $(BUMPS).new $(BUMPS)
