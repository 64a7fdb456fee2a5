# ==========================================================================
# model_messages_snoop_waits.sed: pair holds a snoop behind its request
# ==========================================================================
# expect: deadlock
s/^  SNOOP_WAITS_FOR_OWN_REQUEST : false;/  SNOOP_WAITS_FOR_OWN_REQUEST : true;/
