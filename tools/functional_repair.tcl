# Repair of the new logic in a functional ECO's placement

# The caller holds every released cell and net dont-touch, so only the new logic is sized, swapped and buffered.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
