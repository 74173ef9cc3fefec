# ----------------------------------------------------------------------------
# tile_power.mk
# Tile power under the router's power virus
# ----------------------------------------------------------------------------

.PHONY: tile-power tile-power-fault tile-virus-trace tile-virus-check tile-virus-check-fault

TILE_POWER_DIR     = $(BUILD_DIR)/tile_power
TILE_POWER_RESULTS = $(BUILD_DIR)/banff_tile/flow/results/asap7/banff_tile/base
TILE_POWER_SIGNOFF ?= build/signoff/banff_tile
TILE_POWER_THREADS := 4
TILE_POWER_PERIOD  := 0.8
TILE_POWER_RUN     := +test=power_virus +period_ns=$(TILE_POWER_PERIOD)

TILE_POWER_TILE_RTL  := $(addprefix rtl/, banff_clock_gate.sv banff_tile_input.sv \
                                          banff_tile_xbar.sv banff_tile.sv)
TILE_POWER_STRIP_RTL := $(filter-out $(TILE_POWER_TILE_RTL) rtl/banff_clock_mux.sv, \
                          $(sort $(wildcard rtl/*.sv)))

# ============================================================================
# Trace of u_tile0's pins in the router's power virus
# ============================================================================

# The tile's own power-virus run replays this trace at the tile's pins. It
# is written from the router's testbench and committed, and the check fails
# once the router's run no longer gives the committed trace.
TILE_VIRUS_DIR   = $(BUILD_DIR)/tile_virus
TILE_VIRUS_TRACE := tests/tile_virus/banff_tile_virus.hex
TILE_VIRUS_FILES  = $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard rtl/*.sv)) tb/banff_tb.sv \
                    tests/tile_virus/banff_tile_virus_probe.sv

tile_virus_record = mkdir -p $(TILE_VIRUS_DIR) && \
                    $(call simulate,banff_tile_virus_probe,$(TILE_VIRUS_DIR)/probe.log,\
                        $(TILE_VIRUS_FILES),$(TILE_POWER_RUN) +trace=$(TILE_VIRUS_DIR)/trace.hex) && \
                    { grep -qx "BENCH PASS" $(TILE_VIRUS_DIR)/probe.log \
                      || { echo "tile-virus: the router's power virus did not pass"; exit 1; }; } && \
                    tail -1 $(TILE_VIRUS_DIR)/probe.log

tile-virus-trace:
	@$(tile_virus_record)
	cp $(TILE_VIRUS_DIR)/trace.hex $(TILE_VIRUS_TRACE)

# $(call tile_virus_check,TRACE)
tile_virus_check = $(tile_virus_record) && \
                   { cmp -s $(TILE_VIRUS_DIR)/trace.hex $(1) \
                     || { echo "tile-virus-check: $(1) is stale, run make tile-virus-trace"; exit 1; }; } && \
                   echo "tile-virus-check: $(1) is what the router's power virus gives"

tile-virus-check:
	@$(call tile_virus_check,$(TILE_VIRUS_TRACE))

# A deliberate fault, which this target must fail on: the committed trace
# with digits 5 and a swapped in one cycle of the window, which complements
# its rx codes
tile-virus-check-fault:
	@mkdir -p $(TILE_VIRUS_DIR)/fault
	sed '1000y/5a/a5/' $(TILE_VIRUS_TRACE) > $(TILE_VIRUS_DIR)/fault/trace.hex
	@$(call tile_virus_check,$(TILE_VIRUS_DIR)/fault/trace.hex)

# ============================================================================
# Power of the routed tile under both viruses
# ============================================================================

# The router's power virus runs with the routed tile's netlist in every tile
# and the strip's RTL, and u_tile0's activity goes onto the tile's netlist at
# SS. The tile's own virus comes from the tile's last sign-off run, which
# must be on the same layout. Sign-off takes its parasitics from its own
# extraction, so the router's virus is measured on that extraction, for a
# like comparison, and on the flow's. The clock multiplexer's cells are
# renamed to the kit's RVT models, as in the netlist.
TILE_POWER_INPUTS = $(TILE_POWER_RESULTS)/6_final.v $(TILE_POWER_RESULTS)/6_final.spef \
                    $(TILE_POWER_RESULTS)/6_final.sdc $(TILE_POWER_RESULTS)/6_final.def \
                    $(TILE_POWER_SIGNOFF)/report.json $(TILE_POWER_SIGNOFF)/parasitics/SS.spef

# $(call tile_power_session,SPEF,REPORT)
tile_power_session = POWER_LIBS="$(SLOW_LIBS)" POWER_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
                     POWER_NETLIST=$(TILE_POWER_RESULTS)/6_final.v POWER_SPEF=$(1) \
                     POWER_SDC=$(TILE_POWER_RESULTS)/6_final.sdc \
                     POWER_ACTIVITY=$(TILE_POWER_DIR)/activity.tcl POWER_REPORT=$(2) \
                     openroad -no_init -threads $(TILE_POWER_THREADS) -exit scripts/tile_power.tcl \
                     > $(2:.txt=.log) 2>&1 || { tail -20 $(2:.txt=.log); exit 1; }

# $(call tile_power_report,SIGNOFF_POWER,FLOW_POWER,REPORT)
tile_power_report = $(PYTHON) scripts/tile_power.py report --signoff-power $(1) --flow-power $(2) \
                        --signoff-run $(TILE_POWER_SIGNOFF) \
                        --layout $(TILE_POWER_RESULTS)/6_final.def \
                        --netlist $(TILE_POWER_RESULTS)/6_final.v \
                        --signoff-spef $(TILE_POWER_SIGNOFF)/parasitics/SS.spef \
                        --flow-spef $(TILE_POWER_RESULTS)/6_final.spef \
                        --period-ns $(TILE_POWER_PERIOD) \
                        --top-saif $(TILE_POWER_DIR)/router_virus.saif \
                        --tile-saif $(TILE_POWER_DIR)/own_virus.saif --out $(3)

tile-power:
	@for file in $(TILE_POWER_INPUTS); do \
	    test -s $$file || { echo "tile-power: $$file is missing" >&2; exit 1; }; done
	@rm -rf $(TILE_POWER_DIR) && mkdir -p $(TILE_POWER_DIR)
	$(PYTHON) scripts/sim_netlist.py --netlist $(TILE_POWER_RESULTS)/6_final.v \
	    --out $(TILE_POWER_DIR)/banff_tile.v
	$(PYTHON) scripts/sim_netlist.py --netlist rtl/banff_clock_mux.sv \
	    --out $(TILE_POWER_DIR)/banff_clock_mux.sv

	$(call simulate_activity,banff_tb,$(TILE_POWER_DIR)/router_virus.log,\
	    $(TILE_POWER_DIR)/banff_tile.v $(TILE_POWER_DIR)/banff_clock_mux.sv \
	    $(TILE_POWER_STRIP_RTL) tb/banff_tb.sv,$(TILE_POWER_RUN),\
	    banff_tb.dut.u_tile0,$(TILE_POWER_DIR)/router_virus.saif)
	@grep -qx "BENCH PASS" $(TILE_POWER_DIR)/router_virus.log \
	    || { echo "tile-power: the router's power virus did not pass" >&2; exit 1; }
	$(call simulate_activity,banff_tile_tb,$(TILE_POWER_DIR)/own_virus.log,\
	    $(TILE_POWER_TILE_RTL) tb/banff_tile_tb.sv,$(TILE_POWER_RUN),\
	    banff_tile_tb.dut,$(TILE_POWER_DIR)/own_virus.saif)
	@grep -qx "BENCH PASS" $(TILE_POWER_DIR)/own_virus.log \
	    || { echo "tile-power: the tile's power virus did not pass" >&2; exit 1; }

	$(PYTHON) scripts/tile_power.py activity --saif $(TILE_POWER_DIR)/router_virus.saif \
	    --scope banff_tb/dut/u_tile0 --period-ns $(TILE_POWER_PERIOD) \
	    --out $(TILE_POWER_DIR)/activity.tcl
	$(call tile_power_session,$(TILE_POWER_SIGNOFF)/parasitics/SS.spef,$(TILE_POWER_DIR)/power_signoff.txt)
	$(call tile_power_session,$(TILE_POWER_RESULTS)/6_final.spef,$(TILE_POWER_DIR)/power_flow.txt)
	$(call tile_power_report,$(TILE_POWER_DIR)/power_signoff.txt,$(TILE_POWER_DIR)/power_flow.txt,\
	    $(TILE_POWER_DIR)/report.txt)

# A deliberate fault, which this target must fail on: the power report on
# the flow's parasitics without its Total row
tile-power-fault:
	@test -s $(TILE_POWER_DIR)/power_flow.txt || { echo "run make tile-power first"; exit 1; }
	@mkdir -p $(TILE_POWER_DIR)/fault
	sed '/^Total/d' $(TILE_POWER_DIR)/power_flow.txt > $(TILE_POWER_DIR)/fault/power_flow.txt
	$(call tile_power_report,$(TILE_POWER_DIR)/power_signoff.txt,$(TILE_POWER_DIR)/fault/power_flow.txt,\
	    $(TILE_POWER_DIR)/fault/report.txt)
