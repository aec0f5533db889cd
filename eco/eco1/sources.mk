# ECO 1's sources

# Patched copy of the sources
# The RTL, model and bench are copied under build/, the patches applied to
# the copy, and the copy's cases made again by its model. The ECO build and
# revision B each make their own copy (ECO_SOURCE), in the same way.
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f)) checks/reset_xcheck_cells.sv
ECO_SOURCE_STAMP := $(patsubst %/src,%,$(ECO_SOURCE))/stamps/sources.sha

.PHONY: eco-sources

$(ECO_SOURCE_STAMP): $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SOURCE)/applied: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/checks
	cp -r rtl model tb $(ECO_SOURCE)/
	cp checks/reset_xcheck_cells.sv $(ECO_SOURCE)/checks/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; \
	done
	python3 $(ECO_SOURCE)/model/make_cases.py --output $(ECO_SOURCE)/tests/cases
	touch $@

$(ECO_SOURCE)/rtl/%.sv: $(ECO_SOURCE)/applied ;

eco-sources: $(ECO_SOURCE)/applied
