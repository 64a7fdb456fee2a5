# ==========================================================================
# model_pipeline_no_forward.sed: no forward from the lookup one cycle ahead
# ==========================================================================
# expect: victim-buffer search missed a change
s/^  NO_FORWARD          : false;/  NO_FORWARD          : true;/
