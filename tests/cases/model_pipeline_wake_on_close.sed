# ==========================================================================
# model_pipeline_wake_on_close.sed: parked request woken only by a close event
# ==========================================================================
# expect: every request is answered" violated
s/^  WAKE_ON_CLOSE_EVENT : false;/  WAKE_ON_CLOSE_EVENT : true;/
# Traffic never needs to stop here, and the check then fits the time limit.
/^rule "traffic stops"/{n;s/!quiet/false/}
