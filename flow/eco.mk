# ECO 1: the patched copy of the released sources
# The released RTL, bench, model and constraints are copied under build/ and
# the patches in eco/ are applied in order. Release 1.0's files are never
# changed; the ECO's configuration reads the copy.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_TREE = $(ECO_ROOT)/build/eco/tree
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_COPIED = rtl tb model tests constraints
ECO_TREE_SOURCES = $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/rtl/sim/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/*.svh \
	$(ECO_ROOT)/tb/*/*.sv $(ECO_ROOT)/model/*.py $(ECO_ROOT)/tests/cases/* $(ECO_ROOT)/constraints/*.sdc)

.PHONY: eco-tree

$(eval $(call content_stamp,eco_tree,$(ECO_TREE_SOURCES) $(ECO_PATCHES)))
$(ECO_TREE)/.applied: $(STAMPS)/eco_tree.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$(basename $$patch)"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_TREE) < $$patch || exit 1; \
	done
	find $(ECO_TREE) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

eco-tree: $(ECO_TREE)/.applied
