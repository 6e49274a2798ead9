# Simulator for the port trace comparison and the mutants of release 2.3
# Poppy compiles and runs the bench in one call, in four states, on one thread.
# Its messages take two lines, the message and then its time and scope; compile
# notes name the file and line.
TRACE_POPPY ?= poppy
TRACE_SIMULATOR_ARGS = \
	--simulator '$(TRACE_POPPY) sim --threads 1 --build-threads 1 --seed 1 --timescale {timescale} --top {top}' \
	--include-option='-I{dir}' \
	--define-option='-D{name}={value}' \
	--report '^(?P<severity>INFO|WARNING|ERROR|FATAL): (?P<file>[^:]+):(?P<line>[0-9]+): (?P<text>.*)$$' \
	--report-place '^ +Time: (?P<time>[0-9]+) +Scope: (?P<scope>[^ ]+)$$' \
	--note '^(?P<file>[^: ]+):(?P<line>[0-9]+): (?P<severity>warning|error): '

# Gate clock test of one slice, sources appended
GATE_CLOCK_SIMULATE = $(TRACE_POPPY) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps --top gate_clock_tb
