# Reset edges swept across clock edges on the top netlist with SDF delays,
# synthesized from the working tree into $(BUILD)/reset_timing/current. The
# design before the reset fixes is run with
#   make reset-timing RESET_TIMING_ARGS="--rev 952f117 --out build/reset_timing/old --expect-failure"

RESET_TIMING_CPUS ?= 4-8
RESET_TIMING_ARGS ?=

.PHONY: reset-timing
reset-timing:
	taskset -c $(RESET_TIMING_CPUS) python3 scripts/reset_timing.py --out $(BUILD)/reset_timing/current $(RESET_TIMING_ARGS)
