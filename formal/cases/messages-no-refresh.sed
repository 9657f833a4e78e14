# ============================================================================
# messages-no-refresh.sed  Commit boundary streams no correction set
# ============================================================================
# expect: liveness property "weights of the configuration in force reach the beamformer" violated
s/^  REFRESH_ON_COMMIT : true;/  REFRESH_ON_COMMIT : false;/
s/^  POWER_UP_WEIGHTS  : TAGS;/  POWER_UP_WEIGHTS  : 0;/
