# ============================================================================
# messages-gains-in-place.sed  Gains updated as elements arrive, not at the trailer
# ============================================================================
# expect: gains updated from a set that was not completed
s/^  GAINS_AT_TRAILER  : true;/  GAINS_AT_TRAILER  : false;/
