# ============================================================================
# messages-unframed-stream.sed  Correlation stream without header and trailer
# ============================================================================
# expect: solver receives a message that its state does not expect
s/^  FRAMED_STREAM     : true;/  FRAMED_STREAM     : false;/
