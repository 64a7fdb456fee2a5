# ==========================================================================
# model_pipeline_commit_reserves.sed: commit waits for two free table entries
# ==========================================================================
# expect: every request is answered" violated
# The table shrinks to 2 so that one back-invalidation fills it.
s/^  COMMIT_RESERVES     : false;/  COMMIT_RESERVES     : true;/
s/^  TABLE_SIZE  : 4;/  TABLE_SIZE  : 2;/
