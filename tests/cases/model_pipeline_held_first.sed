# ==========================================================================
# model_pipeline_held_first.sed: held word wins over the S4 word
# ==========================================================================
# expect: lookup reads a stale word
s/^  HELD_BEFORE_S4      : false;/  HELD_BEFORE_S4      : true;/
