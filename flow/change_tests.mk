# Release 2.3's own tests
# Every bench run is simulated on release 2.2's tree and on release 2.3's, and
# the ports must match at every clk and ring_clk edge (scripts/trace_compare.py
# with verif/port_trace.sv). The fault target applies a known bad change to a
# copy of release 2.3's tree and must see the comparison fail. The gate clock
# test runs one slice of release 2.3 and holds every macro clock to its enable
# and scan_en at every clk edge (verif/gate_clock_tb.sv). The mutants are
# one-line changes of the lines that release 2.3's patch adds, each run on the
# bench runs that should catch it and on the gate clock test. TRACE_JOBS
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

.PHONY: change-tests-trees trace-compare trace-compare-fault gate-clock-test change-mutants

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

# Another tree can be given in GATE_CLOCK_TREE, such as a copy with a gate
# enable tied high, which must fail.
GATE_CLOCK_TREE ?= $(CHANGE_TESTS_TREE)
GATE_CLOCK_WORK ?= $(CHANGE_TESTS_WORK)/gate_clock

gate-clock-test: change-tests-trees
	rm -rf $(GATE_CLOCK_WORK)
	mkdir -p $(GATE_CLOCK_WORK)
	cd $(GATE_CLOCK_WORK) && $(GATE_CLOCK_SIMULATE) $(GATE_CLOCK_TREE)/rtl/sim/*.sv $(GATE_CLOCK_TREE)/rtl/spm_pkg.sv \
		$$(ls $(GATE_CLOCK_TREE)/rtl/*.sv | grep -v '/spm_pkg\.sv$$') $(CHANGE_TESTS_ROOT)/verif/gate_clock_tb.sv \
		> gate_clock.log 2>&1; \
	status=$$?; cat gate_clock.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATE CLOCK PASS$$' gate_clock.log; then \
		echo "gate clock test failed on $(GATE_CLOCK_TREE) (exit $$status)"; exit 1; \
	fi

change-mutants: change-tests-trees
	cd $(CHANGE_TESTS_ROOT) && $(PYTHON) scripts/change_mutants.py $(TRACE_SIMULATOR_ARGS) \
		--gate-clock-simulator '$(GATE_CLOCK_SIMULATE)' \
		--design designs/spm_column_eco2.json --reference $(CHANGE_TESTS_REFERENCE) --tree $(CHANGE_TESTS_TREE) \
		--patch $(CHANGE_TESTS_PATCH) --work $(CHANGE_TESTS_WORK)/mutants --jobs $(TRACE_JOBS)
