# ============================================================================
# pnr.mk
# Place-and-route tool command
# ============================================================================

PNR       ?= laypnr
PNR_BATCH ?= -no_splash -exit

# The tree builder spends skew on timing unless it is bounded
CTS_TOOL_ARGS ?= -max_skew 0.3
