# ============================================================================
# messages-no-settle.sed  Solver takes integrations formed before the new weights
# ============================================================================
# expect: solver uses beams formed with weights of another configuration
s/^  SETTLE_WEIGHTS    : true;/  SETTLE_WEIGHTS    : false;/
s/^  POWER_UP_WEIGHTS  : TAGS;/  POWER_UP_WEIGHTS  : 0;/
