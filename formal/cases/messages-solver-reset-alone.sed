# ============================================================================
# messages-solver-reset-alone.sed  Solver domain reset clears only its own toggle
# ============================================================================
# expect: corrector takes a correction half that holds no whole set
s/^  PAIRED_RESET      : true;/  PAIRED_RESET      : false;/
