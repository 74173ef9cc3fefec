# ----------------------------------------------------------------------------
# tile_bench.mk
# Scan-enable run of the tile's bench in the simulator
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif
ifeq ($(filter %tools/checks.mk,$(MAKEFILE_LIST)),)
include tools/checks.mk
endif

BUILD_DIR ?= $(abspath build)

.PHONY: tile-scan-gate tile-scan-gate-fault

TILE_BENCH_DIR     = $(BUILD_DIR)/tile_bench
TILE_BENCH_THREADS := 3
TILE_BENCH_RUN     := +test=scan_enable +period_ns=0.8
TILE_BENCH_RTL     := rtl/banff_tile_input.sv rtl/banff_tile_xbar.sv rtl/banff_tile.sv

tile-scan-gate tile-scan-gate-fault: CHECK_THREADS := $(TILE_BENCH_THREADS)

# $(call tile_scan_gate,LOG,CLOCK_GATE): the run ends in BENCH FAIL with
# status 0, so its last line is judged as well as the simulator's status.
tile_scan_gate = $(call simulate_cells,banff_tile_tb,$(1),$(2) $(TILE_BENCH_RTL) tb/banff_tile_tb.sv,\
                     $(TILE_BENCH_RUN)) && \
                 grep -E "^scan_enable:|^ERROR|^banff_tile_tb: finished" $(1) && \
                 { test "$$(tail -1 $(1))" = "BENCH PASS" \
                   || { echo "tile-scan-gate: the scan_enable run did not pass"; exit 1; }; }

tile-scan-gate:
	@mkdir -p $(TILE_BENCH_DIR)
	@$(call tile_scan_gate,$(TILE_BENCH_DIR)/scan_enable.log,rtl/banff_clock_gate.sv)

# A deliberate fault, which this target must fail on: the clock gate's
# scan-enable input tied low in a copy of its wrapper
tile-scan-gate-fault:
	@mkdir -p $(TILE_BENCH_DIR)/fault
	sed 's/\.SE *(scan_en)/.SE   (1'"'"'b0)/' rtl/banff_clock_gate.sv \
	    > $(TILE_BENCH_DIR)/fault/banff_clock_gate.sv
	@! cmp -s rtl/banff_clock_gate.sv $(TILE_BENCH_DIR)/fault/banff_clock_gate.sv \
	    || { echo "tile-scan-gate-fault: the clock gate's SE pin was not found"; exit 1; }
	@$(call tile_scan_gate,$(TILE_BENCH_DIR)/fault/scan_enable.log,$(TILE_BENCH_DIR)/fault/banff_clock_gate.sv)
