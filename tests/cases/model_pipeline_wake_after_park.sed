# ==========================================================================
# model_pipeline_wake_after_park.sed: grant completions counted only once parked
# ==========================================================================
# expect: every request is answered" violated
s/^  WAKE_AFTER_PARKING  : false;/  WAKE_AFTER_PARKING  : true;/
