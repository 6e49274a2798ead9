# Release 2.3's own tests
# Every bench run is simulated on release 2.2's tree and on release 2.3's, and
# the ports must match at every clk and ring_clk edge (scripts/trace_compare.py
# with verif/port_trace.sv). The fault target applies a known bad change to a
# copy of release 2.3's tree and must see the comparison fail. The mutants are
# one-line changes of the lines that release 2.3's patch adds. TRACE_JOBS
# simulations run at once, each on one thread.
CHANGE_TESTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHANGE_TESTS_ROOT)/tools/trace.mk

PYTHON ?= python3
TRACE_JOBS ?= 3
CHANGE_TESTS_REFERENCE ?= $(GRADE_BUILD_900s)/eco2/tree
CHANGE_TESTS_TREE ?= $(GRADE_BUILD_900lp)/change/tree
CHANGE_TESTS_WORK ?= $(GRADE_BUILD_900lp)/change
CHANGE_TESTS_PATCH = $(CHANGE_TESTS_ROOT)/changes/2.3-sram-clock-gates.patch
CHANGE_TESTS_FAULT = $(CHANGE_TESTS_ROOT)/changes/faults/late_gate_enable.patch
TRACE_COMPARE = cd $(CHANGE_TESTS_ROOT) && $(PYTHON) scripts/trace_compare.py $(TRACE_SIMULATOR_ARGS) \
	--design designs/spm_column_eco2.json --reference $(CHANGE_TESTS_REFERENCE) --jobs $(TRACE_JOBS)

.PHONY: change-tests-trees trace-compare trace-compare-fault change-mutants

change-tests-trees:
	$(MAKE) --no-print-directory -C $(CHANGE_TESTS_ROOT) GRADE=900 SPARES=1 ECO_LEVEL=2 eco-tree
	$(MAKE) --no-print-directory -C $(CHANGE_TESTS_ROOT) GRADE=900 SPARES=1 LP=1 change-tree

trace-compare: change-tests-trees
	$(TRACE_COMPARE) --tree $(CHANGE_TESTS_TREE) --work $(CHANGE_TESTS_WORK)/trace

# The check must fail on the faulty copy with a trace difference. A pass, or a
# failure of another kind such as a crash, fails the target.
trace-compare-fault: change-tests-trees
	rm -rf $(CHANGE_TESTS_WORK)/trace_fault
	mkdir -p $(CHANGE_TESTS_WORK)/trace_fault
	cp -r $(CHANGE_TESTS_TREE) $(CHANGE_TESTS_WORK)/trace_fault/tree
	patch -p1 --forward --no-backup-if-mismatch -s -d $(CHANGE_TESTS_WORK)/trace_fault/tree < $(CHANGE_TESTS_FAULT)
	$(TRACE_COMPARE) --tree $(CHANGE_TESTS_WORK)/trace_fault/tree --work $(CHANGE_TESTS_WORK)/trace_fault/runs \
		> $(CHANGE_TESTS_WORK)/trace_fault/compare.log 2>&1; \
	status=$$?; cat $(CHANGE_TESTS_WORK)/trace_fault/compare.log; \
	if [ $$status -eq 1 ] && grep -q '^TRACE COMPARE FAIL$$' $(CHANGE_TESTS_WORK)/trace_fault/compare.log && \
		grep -q ' FAIL  trace differs at ' $(CHANGE_TESTS_WORK)/trace_fault/compare.log; then \
		echo "late_gate_enable.patch caught by the trace comparison"; \
	else \
		echo "late_gate_enable.patch not caught by the trace comparison (exit $$status)"; exit 1; \
	fi

change-mutants: change-tests-trees
	cd $(CHANGE_TESTS_ROOT) && $(PYTHON) scripts/change_mutants.py $(TRACE_SIMULATOR_ARGS) \
		--design designs/spm_column_eco2.json --reference $(CHANGE_TESTS_REFERENCE) --tree $(CHANGE_TESTS_TREE) \
		--patch $(CHANGE_TESTS_PATCH) --work $(CHANGE_TESTS_WORK)/mutants --jobs $(TRACE_JOBS)
