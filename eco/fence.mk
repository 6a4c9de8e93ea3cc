ifndef ECO_DIR
include eco/eco.mk
endif

# The tile fence revision is patched on top of the mirroring revision. Its copy takes the same
# sources as the mirroring copy, then the mirroring patches, then its own: RTL, model and the
# grant-trace harness, in that order.
FENCE_DIR = build/fence
FENCE_SRC = $(FENCE_DIR)/src
FENCE_PATCHES = eco/fence/rtl.patch eco/fence/model.patch eco/fence/tests.patch

.PHONY: fence-rtl fence-cells fence-clean

# PATCHED COPY
# Every hunk must apply at its own line and without fuzz. The fence patch is made against the
# mirroring copy, so a change to the mirroring patches then stops the copy instead of moving a hunk.
$(FENCE_SRC)/patched.stamp: $(ECO_PATCHES) $(FENCE_PATCHES) $(ECO_COPIED_FILES)
	rm -rf $(FENCE_SRC)
	mkdir -p $(FENCE_SRC)
	cp -r $(ECO_COPIED) $(FENCE_SRC)/
	for patch in $(ECO_PATCHES) $(FENCE_PATCHES); do \
	  log=$(FENCE_DIR)/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch).log; \
	  patch -p1 -d $(FENCE_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 || \
	    { cat $$log; echo "$$patch does not apply"; exit 1; }; \
	  if grep -E "succeeded at .*(offset|fuzz)" $$log; then echo "$$patch does not apply exactly"; exit 1; fi; \
	done
	touch $@

fence-rtl: $(FENCE_SRC)/patched.stamp

# CELLS OF THE CHANGE
# The changed blocks are synthesized from the mirroring copy and from the fence copy, as the
# mirroring revision's blocks are. The top ring node is not among them, because its change is
# the engine's parameter that widens its write data from three bits to six.
FENCE_BLOCKS = wmr_dispatcher wmr_top_registers

define fence_block
$(FENCE_DIR)/cells/fence/$(1)/synth.v: $(FENCE_SRC)/patched.stamp $(ECO_BLOCK_SDC)
	$$(call synthesize,$(1),$(addprefix $(FENCE_SRC)/,$(ECO_BLOCK_FILES_$(1))),$(ECO_BLOCK_SDC),,$(ASAP7_SS_LIBS),$(ASAP7_DONT_USE_SYNTH),$$@,func)
endef
$(foreach block,$(FENCE_BLOCKS),$(eval $(call fence_block,$(block))))

FENCE_CELL_NETLISTS = $(foreach block,$(FENCE_BLOCKS),$(ECO_DIR)/cells/eco/$(block)/synth.v $(FENCE_DIR)/cells/fence/$(block)/synth.v)

# Each block's figures in both revisions, then the change. The dispatcher's count moves by some
# cells between two syntheses of nearly the same RTL, so its change is not the patch's size.
fence-cells: $(FENCE_CELL_NETLISTS)
	@for block in $(FENCE_BLOCKS); do \
	  for revision in mirroring fence; do \
	    if [ $$revision = mirroring ]; then folder=$(ECO_DIR)/cells/eco/$$block; else folder=$(FENCE_DIR)/cells/fence/$$block; fi; \
	    results=$$folder/reports/synth_results.txt; \
	    cells=$$(awk '$$1 == "cells" {print $$2}' $$results); \
	    registers=$$(awk '$$1 == "registers" {print $$2}' $$results); \
	    slack=$$(awk '$$1 == "worst" && $$2 == "slack" {print $$3}' $$results); \
	    test -n "$$cells" -a -n "$$registers" -a -n "$$slack" || { echo "no figures in $$results"; exit 1; }; \
	    echo "$$block, $$revision: $$cells cells, $$registers registers, worst slack $$slack ps"; \
	    if [ $$revision = mirroring ]; then base_cells=$$cells; base_registers=$$registers; fi; \
	  done; \
	  echo "$$block, change: $$((cells - base_cells)) cells, $$((registers - base_registers)) registers"; \
	done

fence-clean:
	rm -rf $(FENCE_DIR)
