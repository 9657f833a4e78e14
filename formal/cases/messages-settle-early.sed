# ============================================================================
# messages-settle-early.sed  Settle time ignores beams still in the link FIFOs
# ============================================================================
# expect: solver uses beams formed with weights of another configuration
/^  for i := 0 to RECORDS - 1 do$/,/^  end;$/d
