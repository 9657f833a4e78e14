# ============================================================================
# messages-aligner-stall.sed  Rule 4 chooses no record half the range apart
# ============================================================================
# expect: aligner holds two records neither of which is behind the other
s/^  HALF_RANGE_CHOICE : true;/  HALF_RANGE_CHOICE : false;/
