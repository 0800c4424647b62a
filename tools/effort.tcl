# Effort of a layout session

# Raise the session's effort
# laypnr's high effort adds to setup repair. It is not kept in the
# database, so each stage that repairs sets it again.
set_effort high
