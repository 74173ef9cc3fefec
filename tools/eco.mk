# ----------------------------------------------------------------------------
# eco.mk
# Simulator call of the metal-only changes
# ----------------------------------------------------------------------------

POPPY       ?= poppy
ECO_THREADS ?= 4

# $(call eco_simulate,LOG,FILES,PLUSARGS): one run of the top's bench. The
# exit status is the caller's to judge, together with the bench's last line,
# because a run that is meant to fail ends in BENCH FAIL with status 0.
eco_simulate = $(POPPY) sim --top banff_tb --threads $(ECO_THREADS) \
               --build-threads $(ECO_THREADS) $(2) $(3) > $(1) 2>&1
