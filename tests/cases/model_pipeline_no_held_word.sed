# ==========================================================================
# model_pipeline_no_held_word.sed: bypass without the held written word
# ==========================================================================
# expect: lookup reads a stale word
s/^  NO_HELD_BYPASS      : false;/  NO_HELD_BYPASS      : true;/
