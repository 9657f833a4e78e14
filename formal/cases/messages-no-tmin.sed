# ============================================================================
# messages-no-tmin.sed  Boundary rule without the T_min time check
# ============================================================================
# expect: lanes write a bank that is being read
s/^  CHECK_TIME        : true;/  CHECK_TIME        : false;/
