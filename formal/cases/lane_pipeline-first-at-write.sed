# ============================================================================
# lane_pipeline-first-at-write.sed  Write stage uses the lane first-vector flag
# ============================================================================
# expect: accumulator holds a product of another integration
s/^  CARRY_FIRST   : true;/  CARRY_FIRST   : false;/
