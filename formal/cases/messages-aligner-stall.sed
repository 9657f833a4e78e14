# ============================================================================
# messages-aligner-stall.sed  Aligner compares sample numbers with an exclusive half range
# ============================================================================
# expect: aligner holds two records neither of which is behind the other
s/^  BEHIND_INCLUSIVE  : true;/  BEHIND_INCLUSIVE  : false;/
