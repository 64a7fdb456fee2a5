# ==========================================================================
# model_messages_dirty_uncommitted.sed: InvAckDirty closes without a WriteMem
# ==========================================================================
# expect: read returns a stale value
s/^  DIRTY_ACK_SKIPS_COMMIT      : false;/  DIRTY_ACK_SKIPS_COMMIT      : true;/
