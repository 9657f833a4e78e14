# ============================================================================
# lane_pipeline-short-period.sed  Vector period one cycle shorter than the walk
# ============================================================================
# expect: vector complete before the previous walk finished
s/^  VECTOR_PERIOD : 6;/  VECTOR_PERIOD : 5;/
