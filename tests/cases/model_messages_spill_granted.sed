# ==========================================================================
# model_messages_spill_granted.sed: spill of a victim with an open grant
# ==========================================================================
# expect: snoop overtook the grant of its line
# The table grows to 3 so that the reservation no longer hides the spill.
s/^  SPILL_IGNORES_GRANT         : false;/  SPILL_IGNORES_GRANT         : true;/
s/^  TABLE_SIZE : 2;/  TABLE_SIZE : 3;/
