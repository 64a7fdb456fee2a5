# ==========================================================================
# model_messages_forward_clean.sed: forwarded unique data taken as clean
# ==========================================================================
# expect: read returns a stale value|every copy holds the last written value
s/^  FORWARD_IS_CLEAN            : false;/  FORWARD_IS_CLEAN            : true;/
