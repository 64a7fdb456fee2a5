# ==========================================================================
# model_messages_snooped_omitted.sed: invalidating grant names no snooped pair
# ==========================================================================
# expect: invariant "single writer" failed
s/^  GRANT_OMITS_SNOOPED         : false;/  GRANT_OMITS_SNOOPED         : true;/
