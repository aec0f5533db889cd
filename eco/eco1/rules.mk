# ECO 1 build

RELEASE_TILE := $(BUILD)/eq_tile
RELEASE_TOP := $(BUILD)/eq_top

.PHONY: eco-release eco-proof eco-equiv eco-report eco-abstract eco-block

include eco/eco1/sources.mk

# Released layouts that the ECO starts from
# make builds them from the frozen scripts in their own folders, as it does
# without ECO, and the ECO's stages follow the content of what they read.
RELEASE_FILES := $(addprefix $(RELEASE_TILE)/,final.odb final.def final.spef final.v 5_scan_swap.def views/eq_tile.lef) \
	$(addprefix $(RELEASE_TOP)/,final.odb final.def final.spef final.v synth.v)

$(RELEASE_FILES): eco-release ;

eco-release:
	$(MAKE) --no-print-directory ECO= views-eq_tile views-eq_top

# Folder in which the frozen stage scripts run on the ECO's layouts
# The frozen scripts read and write build/eq_tile and build/eq_top; in this
# folder those names lead to the ECO's own folders, so the released scripts
# fill, finish and write the views of the ECO's layouts unchanged.
define run_root
$(1)/root/made:
	@mkdir -p $(1)/root/build
	for folder in flow constraints tools; do ln -sfn $(CURDIR)/$$$$folder $(1)/root/$$$$folder; done
	for name in $(2); do ln -sfn ../.. $(1)/root/build/$$$$name; done
	touch $$@
endef

$(eval $(call run_root,$(TILE),eq_tile $(TILE_LEVEL)))
$(eval $(call run_root,$(TOP),eq_top $(TOP_LEVEL)))

# Tile cells
ECO_TILE_COMMON := $(TILE_COMMON) $(TILE_SDC) eco/eco1/wiring.tcl

$(TILE)/stamps/15_eco1_cells.sha: $(RELEASE_TILE)/final.odb $(RELEASE_TILE)/final.spef eco/eco1/tile_cells.tcl \
		$(ECO_TILE_COMMON) FORCE
	$(stamp)

$(TILE)/15_eco1_cells.odb: $(TILE)/stamps/15_eco1_cells.sha
	@mkdir -p $(TILE)/logs
	ECO_START=$(RELEASE_TILE) ECO_BUILD=$(TILE) $(PLACE_ROUTE) eco/eco1/tile_cells.tcl 2>&1 | tee $(TILE)/logs/15_eco1_cells.log

# Proof of the ECO's netlist against the patched RTL, before the route
# The netlist is copied into a folder of its own, so that the proof takes
# no hints from the patched RTL's synthesis.
$(TILE)/stamps/proof.sha: $(TILE)/stamps/15_eco1_cells.sha $(TILE_RTL) tools/equivalence.sh tools/tools.mk FORCE
	$(stamp)

$(TILE)/proof/result.txt: $(TILE)/stamps/proof.sha | $(TILE)/15_eco1_cells.odb
	@mkdir -p $(TILE)/proof
	cp $(TILE)/15_eco1_cells.v $(TILE)/proof/eq_tile.v
	$(EQUIVALENCE) eq_tile $(TILE)/proof/eq_tile.v $(TILE)/proof/work $(TILE_RTL) 2>&1 | tee $(TILE)/logs/proof.log
	echo "proof: $(TILE)/15_eco1_cells.v equals the patched RTL" > $@

eco-proof: $(TILE)/proof/result.txt

# Proof of the final netlist against the patched RTL resynthesized
# The sign-off's own check of the same pair leaves the tap bank's products
# undecided, since synthesis builds them anew for the patched RTL; this
# proof stands in for it while that item is open (signoff/pending).
$(TILE)/stamps/final_proof.sha: $(TILE)/stamps/final.sha $(TILE)/stamps/synth.sha tools/equivalence.sh tools/tools.mk FORCE
	$(stamp)

$(TILE)/final_proof/result.txt: $(TILE)/stamps/final_proof.sha | $(TILE)/final.odb $(TILE)/synth.v
	@mkdir -p $(TILE)/final_proof
	cp $(TILE)/final.v $(TILE)/final_proof/eq_tile.v
	$(EQUIVALENCE) eq_tile $(TILE)/final_proof/eq_tile.v $(TILE)/final_proof/work $(TILE)/synth.v 2>&1 | tee $(TILE)/logs/final_proof.log
	echo "proof: $(TILE)/final.v equals $(TILE)/synth.v, the patched RTL resynthesized" > $@

eco-equiv: $(TILE)/final_proof/result.txt
	@cat $<

# Tile route below M5
$(TILE)/stamps/15_eco.sha: $(TILE)/stamps/proof.sha eco/eco1/tile_route.tcl $(ECO_TILE_COMMON) FORCE
	$(stamp)

$(TILE)/15_eco.odb: private THREADS := $(LONG_THREADS)
$(TILE)/15_eco.odb: $(TILE)/stamps/15_eco.sha | $(TILE)/proof/result.txt
	ECO_BUILD=$(TILE) $(PLACE_ROUTE) eco/eco1/tile_route.tcl 2>&1 | tee $(TILE)/logs/15_eco.log

# Tile fill and final stage, by the frozen scripts
$(TILE)/stamps/16_fill.sha: $(TILE)/stamps/15_eco.sha flow/eq_tile/fill.tcl $(TILE_COMMON) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/16_fill.odb: $(TILE)/stamps/16_fill.sha | $(TILE)/15_eco.odb $(TILE)/root/made
	(cd $(TILE)/root && $(PLACE_ROUTE) flow/eq_tile/fill.tcl) 2>&1 | tee $(TILE)/logs/16_fill.log

$(TILE)/stamps/final.sha: $(TILE)/stamps/16_fill.sha flow/eq_tile/final.tcl flow/common/extraction.tcl \
		flow/common/extract_routed.tcl $(TILE_COMMON) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/final.odb: private THREADS := $(LONG_THREADS)
$(TILE)/final.odb: $(TILE)/stamps/final.sha | $(TILE)/16_fill.odb $(TILE)/root/made
	(cd $(TILE)/root && $(PLACE_ROUTE) flow/eq_tile/final.tcl) 2>&1 | tee $(TILE)/logs/final.log

final-eq_tile: $(TILE)/final.odb $(TILE)/final.gds

# Setup and hold into the bit-0 flops, before and after
ECO_REPORT := $(TILE)/reports/eco1_tile.txt

$(ECO_REPORT): $(TILE)/stamps/final.sha eco/eco1/tile_report.tcl $(RELEASE_TILE)/final.odb | $(TILE)/final.odb
	@mkdir -p $(@D)
	rm -f $@.new $@.new.paths
	REPORT_LABEL="release 1.2" REPORT_LAYOUT=$(RELEASE_TILE) ECO_REPORT=$@.new $(PLACE_ROUTE) eco/eco1/tile_report.tcl 2>&1 \
	    | tee $(TILE)/logs/eco1_report_start.log
	REPORT_LABEL="ECO 1" REPORT_LAYOUT=$(TILE) ECO_REPORT=$@.new $(PLACE_ROUTE) eco/eco1/tile_report.tcl 2>&1 \
	    | tee $(TILE)/logs/eco1_report.log
	mv $@.new.paths $@.paths
	mv $@.new $@

eco-report: $(ECO_REPORT)

# The ECO'd tile's abstract against the released one
eco-abstract: $(TILE)/views/eq_tile.lef $(RELEASE_TILE)/views/eq_tile.lef
	@sha256sum $^
	@if cmp -s $^; then echo "eco-abstract: the abstract equals release 1.2's: PASS"; \
	else echo "eco-abstract: the abstract differs from release 1.2's: FAIL"; exit 1; fi

# The block's layout and netlist against release 1.2's
eco-block: $(addprefix $(TOP)/,final.def final.v) $(addprefix $(RELEASE_TOP)/,final.def final.v)
	@sha256sum $^
	@if cmp -s $(TOP)/final.def $(RELEASE_TOP)/final.def && cmp -s $(TOP)/final.v $(RELEASE_TOP)/final.v; then \
	    echo "eco-block: the block's DEF and netlist equal release 1.2's: PASS"; \
	else echo "eco-block: the block's DEF or netlist differs from release 1.2's: FAIL"; exit 1; fi

# Block: release 1.2's database, copied whole
TOP_START_FILES := final.odb final.def final.spef final.v synth.v

$(TOP)/stamps/final.sha: $(addprefix $(RELEASE_TOP)/,$(TOP_START_FILES)) FORCE
	$(stamp)

$(TOP)/final.odb: $(TOP)/stamps/final.sha
	@mkdir -p $(TOP)/logs
	for file in $(TOP_START_FILES); do cp $(RELEASE_TOP)/$$file $(TOP)/$$file; done

$(addprefix $(TOP)/,final.def final.spef final.v synth.v): $(TOP)/final.odb ;

final-eq_top: $(TOP)/final.odb $(TOP)/final.gds

all: eco-report

# Close-up of the tile with the clamp cells marked, for the documents
doc/images/eq_tile_eco1_close.png: $(TILE)/final.odb eco/eco1/picture.tcl $(PICTURE_SCRIPTS)
	@mkdir -p $(PICTURES)/logs
	PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/eco1/picture.tcl 2>&1 | tee $(PICTURES)/logs/eq_tile_eco1_close.log

pictures: doc/images/eq_tile_eco1_close.png
