# ==========================================================================
# model_messages_data_until_answer.sed: WriteBack data dropped once answered
# ==========================================================================
# expect: every request completes" violated|deadlock
s/^  DATA_KEPT_UNTIL_ANSWER      : false;/  DATA_KEPT_UNTIL_ANSWER      : true;/
