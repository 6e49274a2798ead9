# ECO 2's own tests
# Mutants of the lines that ECO 2 adds to the RTL, each run against the bench
# runs that should catch it in a copy of ECO 2's tree, which the design
# description names (the 900 MHz grade with spare cells). Each copy is built on
# one thread, and ECO2_MUTANT_JOBS copies are built and run at once.
ECO2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO2_MUTANTS_WORK ?= $(ECO2_ROOT)/build/g900s/eco2/mutants
ECO2_MUTANT_JOBS ?= 4

.PHONY: eco2-mutants

eco2-mutants:
	$(MAKE) --no-print-directory -C $(ECO2_ROOT) eco-tree GRADE=900 SPARES=1 ECO_LEVEL=2
	cd $(ECO2_ROOT) && $(PYTHON) scripts/eco2_mutants.py --design designs/spm_column_eco2.json \
		--work $(ECO2_MUTANTS_WORK) --jobs $(ECO2_MUTANT_JOBS)
