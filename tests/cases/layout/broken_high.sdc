
# PLANTED FAULT
# A command that does not exist stops the session, so its report is never written.
set_no_such_constraint 1
