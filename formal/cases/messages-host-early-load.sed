# ============================================================================
# messages-host-early-load.sed  Host loads shadow tables before the weights settle
# ============================================================================
# expect: corrector reads a base weight set of another configuration
s/^  host = HOST_IDLE & !armed & settled$/  host = HOST_IDLE \& !armed/
