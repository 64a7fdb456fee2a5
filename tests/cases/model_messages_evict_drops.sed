# ==========================================================================
# model_messages_evict_drops.sed: evicted writable copy dropped at once
# ==========================================================================
# expect: to a pair without the line
s/^  EVICT_DROPS_UNIQUE_DATA     : false;/  EVICT_DROPS_UNIQUE_DATA     : true;/
