# ==========================================================================
# model_pipeline_no_slots.sed: issue on either bank in any cycle
# ==========================================================================
# expect: lookup reads a stale word|read meets write on one bank
s/^  NO_BANK_SLOTS       : false;/  NO_BANK_SLOTS       : true;/
