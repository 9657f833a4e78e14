# ============================================================================
# lane_pipeline-bank-at-write.sed  Write stage uses the lane bank select
# ============================================================================
# expect: product written to a bank that holds another integration
s/^  CARRY_BANK    : true;/  CARRY_BANK    : false;/
