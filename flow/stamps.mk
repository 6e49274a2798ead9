# Content stamps
# A stage depends on a stamp in the grade's build folder that holds the
# checksums of its inputs. The stamp is rewritten only when a checksum
# changes, so a stage is redone when the content of an input changes, not its
# date. A fresh checkout gives every file
# a new date and rebuilds nothing that is still current.

STAMPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STAMPS = $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# $(1) stamp name, $(2) input files, $(3) input files that another flow makes
# and that must only exist here (their checksums count, but make does not set
# off their flow)
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@cd $(STAMPS_ROOT) && sha256sum $(patsubst $(STAMPS_ROOT)/%,%,$(2) $(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
